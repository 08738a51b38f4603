source scripts/check_design.tcl

# Utilization, clock insertion delay and skew of the routed layout, in the
# functional mode at SS with the project's extraction. Each register of a
# stagger group is read from the chain definitions (CHAINS), so the figures
# are per group. Limits: utilization at most 70% of the core (the bar of
# check_layout.tcl), and skew inside a group at most the 30 ps that the plan's
# timing budget allows. Skew here is the spread of the late rising arrival
# over the group's scan flops. A case file (CASE) may change the design after
# loading, to show the check failing.
load_routed {SS}
set chains_file $::env(CHAINS)
set skew_limit 30.0
set utilization_limit 0.70

# UTILIZATION
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set used [expr {($cell_area + $macro_area) / $core_area}]
set failures 0
puts [format "clock_tree: utilization %.1f%% of %.1f um2 (cells %.1f um2, macros %.1f um2), limit %.0f%%" \
    [expr {100 * $used}] $core_area $cell_area $macro_area [expr {100 * $utilization_limit}]]
if {$used > $utilization_limit} {
    puts "clock_tree: FAIL utilization over the limit"
    incr failures
}

# FUNCTIONAL CLOCKS
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CASE)]} { source $::env(CASE) }
report_wns > /dev/null

# GROUPS
set group_of {}
set channel [open $chains_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^\d+ (\S+) G(\d)} $line -> name group]} { dict set group_of $name $group }
}
close $channel
if {![dict size $group_of]} { fail clock_tree "no flops in $chains_file" }

# Only the registers on core_clk alone count: the fabric flops shift with G3
# but run on fab_clk in this mode.
set arrivals {}
set missing 0
set other 0
dict for {name group} $group_of {
    set pin [get_pins -quiet "$name/CLK"]
    if {[llength $pin] != 1} { incr missing; continue }
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {$clocks ne "core_clk"} { incr other; continue }
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || $time eq "INF"} { incr missing; continue }
    dict lappend arrivals $group $time
}
if {$missing > 0} { fail clock_tree "$missing flops of the chain file have no clock arrival" }

puts "clock_tree: late rising arrival at the scan flops on core_clk in func at SS (ps); $other flops on other clocks"
puts "clock_tree: group flops  min     mean    max     skew"
foreach group {0 1 2 3} {
    if {![dict exists $arrivals $group]} { fail clock_tree "group G$group has no flops" }
    set times [dict get $arrivals $group]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$high - $low}]
    puts [format "clock_tree: G%d    %5d  %6.1f  %6.1f  %6.1f  %6.1f" $group [llength $times] $low $mean $high $skew]
    if {$skew > $skew_limit} {
        puts [format "clock_tree: FAIL group G%d skew %.1f ps over %.0f ps" $group $skew $skew_limit]
        incr failures
    }
}
if {$failures > 0} {
    puts "clock_tree: FAIL $failures figures over their limits"
    exit 1
}
puts "clock_tree: PASS"
