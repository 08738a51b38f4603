source flow/settings.tcl
load_corners $build/6_final.odb
set ::clock_tree_built 1
read_sdc -mode func constraints/func.sdc
read_sdc -mode capture constraints/capture.sdc
define_scene capture_slow -mode capture -liberty $slow_libs
define_scene capture_fast -mode capture -liberty $fast_libs
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer
file mkdir $build/reports

# EXTRACTED TIMING
# The routed wires are extracted before any edit and read back for both
# corners, so the hold repair sees the delays that estimates missed (144 ends at
# SS, 170 at FF). Without the SPEF the repair fell back to placement estimates
# and judged hold nearly met.
remove_fillers
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_eco_routed.spef
read_spef -corner slow $build/7_eco_routed.spef
read_spef -corner fast $build/7_eco_routed.spef

# HOLD REPAIR
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin

# LOCKUP LATCH INPUTS
# The repair leaves the lockup latches short of hold (RSZ-0064, -55 ps at SS):
# their data comes straight from scan_in while their clock comes about 270 ps
# down the tree. Two delay cells ahead of each latch close it at both corners.
# The latches stay untouchable for the rest of the flow, so they are freed
# only while the cells go in.
set lockups [get_cells scan_lockup_*]
unset_dont_touch $lockups
foreach latch $lockups {
    set name [get_full_name $latch]
    foreach step {1 2} {
        insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [get_pins $name/D] \
            -buffer_name ${name}_hold$step -net_name ${name}_hold$step
    }
}
set_dont_touch $lockups
detailed_placement
check_placement -verbose
global_route -end_incremental

# ROUTE THE CHANGED NETS
detailed_route -spread_off_track -output_drc $build/reports/7_eco_drc.rpt -verbose 1

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage 7_eco
write_verilog $build/7_eco.v
