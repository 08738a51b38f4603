source scripts/check_design.tcl

load_routed TT
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

proc window_power {saif} {
    read_activity idle_power zincite_itp_tb/dut $saif
    return [cell_power_mw idle_power]
}

set load [window_power $::env(ACTIVITY)/load.saif]
set idle [window_power $::env(ACTIVITY)/idle.saif]
if {$load <= 0.0} { fail idle_power "no load power" }
set ratio [expr {100.0 * $idle / $load}]
set limit 15.0

puts [format "idle_power: standard cells at TT, full load %.3f mW, idle %.3f mW, idle/full %.1f%% (limit %.0f%%)" $load $idle $ratio $limit]
if {$ratio > $limit} { fail idle_power [format "idle power is %.1f%% of full load" $ratio] }
puts "idle_power: PASS"
