source flow/settings.tcl
set views $::env(VIEWS)
set mode $::env(MODE)
foreach lib $slow_libs { read_liberty $lib }
read_verilog $views/zincite_itp.v
link_design zincite_itp
puts "views_check: netlist [llength [get_cells *]] cells, [llength [get_nets *]] nets, [llength [get_ports *]] ports"

# PARASITICS
# Every driver with a load must be annotated. A driver whose net has no
# load has no wire, so the extraction leaves it out.
read_spef $views/zincite_itp.spef
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    puts $text
    puts "views_check: FAIL spef no annotation report"
    exit 1
}
set loaded {}
set dangling 0
foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+/\S+)$} $line -> name]} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net]] : 0}]
    if {$loads} { lappend loaded $name } else { incr dangling }
}
set drivers [llength [get_pins -hierarchical -filter "direction == output"]]
puts "views_check: spef $unannotated of $drivers drivers unannotated, $dangling of them without a load"
if {[llength $loaded] || $dangling != $unannotated} {
    puts "views_check: FAIL spef [expr {$unannotated - $dangling}] loaded drivers without parasitics, such as [lrange $loaded 0 4]"
    exit 1
}

# CONSTRAINTS
read_sdc $views/zincite_itp_$mode.sdc
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
puts "views_check: sdc $mode clocks $clocks"
foreach clock {core_clk fab_clk tck} {
    if {$clock ni $clocks} {
        puts "views_check: FAIL sdc $mode has no clock $clock"
        exit 1
    }
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "views_check: sdc %s worst setup %.1f ps, worst hold %.1f ps at SS" $mode $setup $hold]
puts "views_check: PASS spef and sdc $mode"
