source flow/settings.tcl
load_corners $build/6_final.odb
set ::clock_tree_built 1
read_sdc -mode func constraints/func.sdc
read_sdc -mode capture constraints/capture.sdc
read_sdc -mode shift constraints/shift.sdc
define_scene capture_slow -mode capture -liberty $slow_libs
define_scene capture_fast -mode capture -liberty $fast_libs
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer
file mkdir $build/reports

# EXTRACTED TIMING
# The routed wires are extracted before any edit and read back for every
# scene, so the hold repair sees the delays that estimates missed (144 ends
# at SS, 170 at FF). Without the SPEF the repair fell back to placement
# estimates and judged hold nearly met; a scene that is not named gets no
# parasitics at all.
remove_fillers
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_eco_routed.spef
foreach scene {slow fast capture_slow capture_fast shift_slow shift_fast} {
    read_spef -corner $scene $build/7_eco_routed.spef
}

# HOLD REPAIR
# Functional, capture and shift modes at both corners. Shift brings the
# lockup latches' inputs, which count from the undelayed clock at scan_in,
# and the ports of each stagger group. The latches are kept untouchable for
# the rest of the flow, and are freed only while the repair buffers their
# inputs.
set lockups [get_cells -filter "ref_name =~ DLL*" scan_lockup_*]
unset_dont_touch $lockups
global_route -start_incremental

# SCAN INPUT BUFFERS
# Each scan_in fed its lockup latch straight from the pin unless the hold
# repair happened to put a cell there, and sign-off's port buffer check
# failed scan_in[1] and scan_in[10] so. Every scan_in gets a buffer beside
# its pin, as the other inputs have, ahead of the repair. A BUFx2 there
# drove the wire to the hold buffers near the latch with 0.33 ns of slew at
# SS, over the 0.32 ns limit, so it is a BUFx4.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port [get_ports scan_in*] {
    set name [get_full_name $port]
    set bbox [[$block findBTerm $name] getBBox]
    set x [expr {double([$bbox xMin] + [$bbox xMax]) / 2 / $dbu}]
    set y [expr {double([$bbox yMin] + [$bbox yMax]) / 2 / $dbu}]
    set base [string map {[ _ ] {}} $name]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects $port] -location [list $x $y] \
        -buffer_name ${base}_buffer -net_name ${base}_buffered
}

repair_timing -hold -hold_margin $eco_hold_margin

# LOCKUP LATCH INPUTS
# The repair may leave the latches' data inputs short (RSZ-0064): in shift
# the earliest scan_in change counts from the core_clk edge at the pin, 40 to
# 60 ps (FF) before the latches' clocks, so the new bit must be held back
# until they close. A delay cell goes in ahead of each latch that still
# misses, one at a time, up to three.
foreach latch $lockups {
    set name [get_full_name $latch]
    set pin [get_pins $name/D]
    for {set step 1} {$step <= 3} {incr step} {
        set slack [get_property $pin slack_min]
        if {$slack >= $eco_hold_margin} break
        insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $pin \
            -buffer_name ${name}_hold$step -net_name ${name}_hold$step
        puts [format "lockup hold: %s at %.1f ps, delay cell %d added" $name $slack $step]
    }
    puts [format "lockup hold: %s at %.1f ps" $name [get_property $pin slack_min]]
}
set_dont_touch $lockups
foreach scene {slow fast capture_slow capture_fast shift_slow shift_fast} {
    puts "hold after repair, scene $scene:"
    report_checks -scenes $scene -path_delay min -format end -group_path_count 1 -digits 1
}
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
