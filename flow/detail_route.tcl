source flow/settings.tcl
load_corners $build/5_3_groute.odb
set ::clock_tree_built 1
read_sdc -mode func constraints/func.sdc
read_sdc -mode capture constraints/capture.sdc
define_scene capture_slow -mode capture -liberty $slow_libs
define_scene capture_fast -mode capture -liberty $fast_libs
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# DETAILED ROUTE
# The guides are made again from the saved placement, which gives the
# same routes as the global route stage.
global_route
# The macro pins lie between the M4 tracks, so wires may leave the tracks
# to reach them.
detailed_route -spread_off_track -output_drc $build/reports/5_4_route_drc.rpt -verbose 1
set violations [detailed_route -check_only]
puts "router violations: $violations"

save_stage 5_4_route
