source flow/settings.tcl
load_corners $build/5_2_cts.odb
set ::clock_tree_built 1
read_sdc -mode func constraints/func.sdc
read_sdc -mode capture constraints/capture.sdc
define_scene capture_slow -mode capture -liberty $slow_libs
define_scene capture_fast -mode capture -liberty $fast_libs
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer
file mkdir $build/reports

# GLOBAL ROUTE
global_route -congestion_report_file $build/reports/5_3_congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file $build/reports/5_3_congestion.rpt

# ANTENNAS
# The kit's LEF has no antenna rules and the library no diode, so the check
# must come out empty and there is nothing to repair with.
set antennas [check_antennas -report_file $build/reports/5_3_antennas.rpt]
puts "antennas: $antennas violations"
if {$antennas > 0} { error "$antennas antenna violations and no diode cell" }

save_stage 5_3_groute
