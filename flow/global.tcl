source flow/settings.tcl
load_design $build/3_scan.odb
load_timing constraints/flow.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# GLOBAL PLACEMENT
# A first pass without pins places the cells, the pins then move next to
# their logic on their own edge, and the second pass weights late nets.
global_placement -skip_io -density $place_density
source flow/pins.tcl
global_placement -timing_driven -density $place_density

save_stage 4_global
