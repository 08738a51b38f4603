set lib_file $::env(LIB)
read_liberty $lib_file
read_verilog $::env(WRAPPER)
link_design zincite_itp_wrapper
set cell [lindex [get_lib_cells */zincite_itp] 0]
if {$cell eq ""} {
    puts "views_check: FAIL liberty no cell zincite_itp in $lib_file"
    exit 1
}

# ARCS BY PORT
set roles {}
foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    foreach {end side} [list [$arc_set to] to [$arc_set from] from] {
        if {$end ne "NULL"} { dict lappend roles [$end name] "$side:$role" }
    }
}

set ports {}
set unconnected {}
set input [open $::env(PORTS)]
while {[gets $input line] >= 0} {
    lassign $line name direction state
    dict set ports $name $direction
    if {$state eq "unconnected"} { lappend unconnected $name }
}
close $input

# Ports that the functional mode holds by case analysis carry no arc, and
# neither do inputs that no cell of the netlist reads.
set held {test_mode scan_en}
set missing {}
set counts {}
dict for {name direction} $ports {
    set kinds [expr {[dict exists $roles $name] ? [lsort -unique [dict get $roles $name]] : {}}]
    if {$name in $held} {
        puts "views_check: liberty $name held in the functional mode, arcs: [llength $kinds]"
        continue
    }
    if {$name in $unconnected} {
        if {[llength $kinds]} { lappend missing "$name (unconnected, yet with arcs)" }
        continue
    }
    if {![llength $kinds]} {
        lappend missing $name
        continue
    }
    foreach kind $kinds { dict incr counts "$direction $kind" }
}
foreach key [lsort [dict keys $counts]] { puts "views_check: liberty   $key: [dict get $counts $key] ports" }
puts "views_check: liberty [llength [$cell timing_arc_sets]] arc sets over [dict size $ports] port bits, [llength $unconnected] of them unconnected inputs"

# The model must time in its top as well as load.
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_input_delay 0 -clock core_clk [lsearch -all -inline -not -exact [all_inputs] [get_ports core_clk]]
set_output_delay 0 -clock core_clk [get_ports -filter "direction == output" *]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "views_check: liberty in the top, worst setup %.1f ps, worst hold %.1f ps against core_clk" $setup $hold]

if {[llength $missing]} {
    puts "views_check: liberty no arc: [lsort -dictionary $missing]"
    puts "views_check: FAIL liberty [llength $missing] ports without an arc in $lib_file"
    exit 1
}
puts "views_check: PASS liberty $lib_file"
