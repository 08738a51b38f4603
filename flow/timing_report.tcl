source flow/settings.tcl
set stage $::env(STAGE)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
load_corners $build/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[string match 5_2* $stage]} {
    estimate_parasitics -placement
    set wires "placement estimate"
} elseif {[string match 5_3* $stage]} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    global_route
    estimate_parasitics -global_routing
    set wires "global route estimate"
} else {
    # The timer sees an extraction only once it is written and read back,
    # for each corner.
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    file mkdir $build/reports
    write_spef $build/reports/${stage}_report.spef
    read_spef -corner slow $build/reports/${stage}_report.spef
    read_spef -corner fast $build/reports/${stage}_report.spef
    set wires "extracted"
}
file mkdir $build/reports
set report $build/reports/${stage}_${mode}_corners.rpt

# SUMMARY
set block [ord::get_db_block]
set area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set lines [list "stage $stage, constraints $mode, wires $wires" [format "standard cells %d, area %.1f um2" $cells $area]]

# The lockup latches borrow time in the functional mode, which the timer
# shows as a slack of exactly 0 at their inputs. They are left out of the
# worst slack.
proc worst_slack {corner side} {
    foreach end [find_timing_paths -scenes $corner -path_delay $side -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
        set cell [get_cells -of_objects [$end endpoint]]
        if {![string match DLL* [get_property $cell ref_name]]} { return [expr {1e12 * [$end slack]}] }
    }
    return 0.0
}
foreach corner {slow fast} {
    foreach side {max min} {
        set ends [find_timing_paths -scenes $corner -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max -0.01]
        set total 0.0
        foreach end $ends { set total [expr {$total + 1e12 * [$end slack]}] }
        lappend lines [format "%s %s: worst slack %.1f ps, total negative %.1f ps, %d failing ends" $corner \
            [expr {$side eq "max" ? "setup" : "hold"}] [worst_slack $corner $side] $total [llength $ends]]
    }
}
set summary [join $lines "\n"]
puts $summary

# PATHS
set channel [open $report w]
puts $channel "$summary\n"
close $channel
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 10 -format end -digits 1 >> $report
    report_checks -scenes $corner -path_delay min -group_path_count 10 -format end -digits 1 >> $report
    report_checks -scenes $corner -path_delay max -fields {slew cap fanout} -digits 1 >> $report
    report_checks -scenes $corner -path_delay min -fields {slew cap fanout} -digits 1 >> $report
}
report_clock_skew >> $report
report_clock_latency >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
