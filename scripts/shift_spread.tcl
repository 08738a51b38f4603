source scripts/check_design.tcl

# Clock arrival spread in shift, on the routed layout at SS with the shift
# constraints as committed. For each clock, every edge-triggered register
# that it reaches is compared with the mean arrival of that clock's
# registers, the reference that the port budgets count from. Each
# register's latency is taken midway between its early and late rising
# arrival. Limit: 5% of the clock's period or 30 ps, whichever is larger.
# Every register is held to it, not only those on port paths, so the check
# is stricter than the port-register bound it stands in for. The sequential
# libraries come from SEQ_LIB_DIR, where clock gates whose enable is held at
# 1 pass the clock, so that the registers behind them are reached. A case
# file (CASE) may change the design after loading, to show the check failing.
load_routed {SS}
set ::clock_tree_built 1
set share 0.05
set least 30.0

set start [clock seconds]
source constraints/shift.sdc
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
if {[info exists ::env(CASE)]} { source $::env(CASE) }
puts "shift_spread: constraints read in [expr {[clock seconds] - $start}] s"

set latencies {}
set unclocked {}
foreach pin [all_registers -edge_triggered -rise_clock [all_clocks] -clock_pins] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} { lappend unclocked [get_full_name $pin]; continue }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        fail shift_spread "no rising arrival at [get_full_name $pin]"
    }
    foreach clock $clocks {
        dict lappend latencies [get_name $clock] [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
    }
}
if {![dict size $latencies]} { fail shift_spread "no clock reaches a register" }

set failures 0
puts "shift_spread: clock          registers  mean (ps)  furthest (ps)  limit (ps)  furthest register"
foreach clock [lsort [dict keys $latencies]] {
    set rows [dict get $latencies $clock]
    set times [lmap row $rows { lindex $row 0 }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set period [get_property [get_clocks $clock] period]
    set limit [expr {max($share * $period, $least)}]
    set far 0.0
    set far_pin ""
    foreach row $rows {
        lassign $row time name
        if {abs($time - $mean) > $far} { set far [expr {abs($time - $mean)}]; set far_pin $name }
    }
    puts [format "shift_spread: %-14s %9d  %9.1f  %13.1f  %10.1f  %s" $clock [llength $rows] $mean $far $limit $far_pin]
    if {$far > $limit} {
        puts [format "shift_spread: FAIL %s: %s is %.1f ps from the mean, over %.1f ps" $clock $far_pin $far $limit]
        incr failures
    }
}
puts "shift_spread: [llength $unclocked] edge-triggered registers reached by no clock, not judged:"
foreach name $unclocked { puts "shift_spread:   $name" }
if {$failures > 0} {
    puts "shift_spread: FAIL $failures clocks over their limits"
    exit 1
}
puts "shift_spread: PASS"
