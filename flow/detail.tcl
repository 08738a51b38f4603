source flow/settings.tcl
load_design $build/4_global.odb
load_timing constraints/flow.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# PORT BUFFERS
# buffer_ports passes over the clock inputs, so those get their buffer by hand.
buffer_ports -inputs -outputs
foreach port {core_clk fab_clk tck} {
    insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${port}_buffer
}

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 5_detail
