source flow/settings.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_detail"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
load_design $build/$stage.odb
load_timing constraints/$mode.sdc
estimate_parasitics -placement
file mkdir $build/reports
set report $build/reports/${stage}_${mode}_timing.rpt

# SUMMARY
set block [ord::get_db_block]
set scan_flops 0
set clock_gates 0
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { incr scan_flops }
    if {[string match ICG* $master]} { incr clock_gates }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} { dict incr flavours $flavour }
}
set cell_count [tcl::mathop::+ {*}[dict values $flavours]]
with_output_to_variable summary {
    puts "stage $stage, corner SS, constraints $mode, clocks ideal"
    puts "instances [llength [$block getInsts]], scan flops $scan_flops, clock gates $clock_gates"
    puts [format "cells LVT %d, RVT %d, SLVT %d (%.1f%%)" [dict get $flavours L] [dict get $flavours R] \
        [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / $cell_count}]]
    report_design_area
    report_worst_slack -max -digits 1
    report_tns -digits 1
    puts "worst paths (ps)"
    foreach end [lrange [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] 0 9] {
        puts [format "%8.1f  %s -> %s" [expr {[$end slack] * 1e12}] \
            [get_full_name [$end startpoint]] [get_full_name [$end endpoint]]]
    }
}
puts $summary

# PATHS
set channel [open $report w]
puts $channel "$summary\n"
close $channel
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
