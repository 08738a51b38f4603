source flow/settings.tcl
load_design $build/5_4_route.odb

# FILL
# Fillers only: decaps beside routed wires can break their spacing.
filler_placement $filler_cells
global_connect
check_placement -verbose
set violations [detailed_route -check_only]
puts "router violations after fill: $violations"

save_stage 6_final
write_verilog $build/6_final.v
