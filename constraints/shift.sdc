source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] budgets.tcl]

# CLOCKS
set core_period 4000
set fab_period 2000
set tck_period 40000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
create_clock -name tck -period $tck_period [get_ports tck]

# MODE
# Test mode: the fabric flops run on the core clock, and the reset
# synchronizers pass their pins through.
set_case_analysis 1 [get_ports test_mode]
# Shift: every group mux selects its delay-line tap, the scan flops take
# scan data and the SRAM wrappers stop their macro clocks.
set_case_analysis 1 [get_ports scan_en]

# STAGGER GROUP CLOCKS
# One clock on the output of each group mux, so that every port is judged
# against the mean arrival of its own group.
set group_clocks {}
foreach group {0 1 2 3} {
    set root [get_pins "*u_group_mux$group*u_mux/Y"]
    create_generated_clock -name core_clk_g$group -source [get_ports core_clk] -combinational $root
    lappend group_clocks core_clk_g$group
}
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks "core_clk $group_clocks"]
set_clock_uncertainty -setup [expr {0.03 * $fab_period}] [get_clocks fab_clk]
set_clock_uncertainty -setup [expr {0.03 * $tck_period}] [get_clocks tck]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 6 [all_outputs]

# SCAN PORTS
# Chains cross every group, so their ports count from the undelayed clock.
port_budget core_clk [expr {$core_period / 2.0}] {test_mode scan_en scan_in* scan_out*}

# GROUP PORTS
# Every other port counts from the group clock of the register behind it.
set group_of {}
foreach clock $group_clocks {
    foreach register [all_registers -clock $clock -cells] {
        dict set group_of [get_full_name $register] $clock
    }
}
set ports_of {}
foreach port [get_ports -filter "direction == input" {ftq_* redir_* itlb_* l2_* ahb_* core_rst_n fab_rst_n}] {
    set clock core_clk_g3
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $group_of $name]} { set clock [dict get $group_of $name]; break }
    }
    dict lappend ports_of $clock [get_full_name $port]
}
foreach port [get_ports -filter "direction == output" {ftq_* redir_* itlb_* l2_* ahb_*}] {
    set clock core_clk_g3
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
        set name [get_full_name [get_cells -quiet -of_objects $pin]]
        if {[dict exists $group_of $name]} { set clock [dict get $group_of $name]; break }
    }
    dict lappend ports_of $clock [get_full_name $port]
}
dict for {clock names} $ports_of {
    port_budget $clock [expr {$core_period / 2.0}] $names
}

# TAP PORTS
port_budget tck [expr {$tck_period / 2.0}] {tms tdi trst_n}
# TDO changes on the falling edge of tck, so its budget counts from that edge.
set_output_delay {*}[at_mean_arrival tck] -clock_fall -max [expr {$tck_period / 2.0}] [get_ports tdo]
set_output_delay {*}[at_mean_arrival tck] -clock_fall -min 0 [get_ports tdo]

# CROSSINGS
# tck is asynchronous to the core clocks, and the MBIST handshake holds its
# data until acknowledged, so one core period bounds it.
set_max_delay -ignore_clock_latency -from [get_clocks "core_clk $group_clocks"] -to [get_clocks tck] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks "core_clk $group_clocks"] $core_period
# Hold across this crossing is meaningless, since the edges drift freely.
set_false_path -hold -from [get_clocks "core_clk $group_clocks"] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks "core_clk $group_clocks"]

# FUNCTIONAL INPUTS OF THE SCAN FLOPS
# With scan_en high every scan flop takes SI, so a path into its D pin launches
# nothing that is captured, yet the timer keeps the D checks (the cells' check
# arcs carry no scan-enable condition). Between stagger groups those paths
# differ by up to 750 ps and showed 5,228 hold misses. Only the hold of paths
# from registers is dropped: setup stays timed, which keeps the crossing bounds
# on synchronizer inputs, and ports keep their hold. The shift simulation of
# the stitched netlist (make scan-sim) proves that every chain shifts with them.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set launch_flops [all_registers -edge_triggered]
set_false_path -hold -from $launch_flops -to [get_pins -of_objects $scan_flops -filter "name == D"]

# CLOCK GATE ENABLES
# In shift every unit's clock gate is held open by its test enable, which
# scan_en drives, so the functional enable is not looked at. The gates of the
# SRAM wrappers tie their test enable low and take scan_en into their enable,
# which the case analysis above already holds.
set unit_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_false_path -hold -from $launch_flops -to [get_pins -of_objects $unit_gates -filter "name == ENA"]
