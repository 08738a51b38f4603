source constraints/flow.sdc

# CLOCK LEFT OUT
# The TAP registers and tdo lose their clock and become unconstrained.
delete_clock [get_clocks tck]

# QUERIES THAT MATCH NOTHING
set_false_path -to [get_ports l2_rsp_datum*]
port_budget core_clk 500 {redirect_*}
