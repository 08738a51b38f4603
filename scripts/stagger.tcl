source scripts/check_design.tcl

set corners {SS TT FF}
load_routed $corners

# SHIFT MODE
# The core clock at the shift period with the shift mode's case values. The
# group clocks of the shift constraints are left out, because their latency
# settings would move the arrivals measured here.
create_clock -name core_clk -period 4000 [get_ports core_clk]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_propagated_clock [all_clocks]
if {[info exists ::env(CASE)]} { source $::env(CASE) }

# ARRIVALS
# Late rising and falling arrival of core_clk at each group mux output,
# without derate.
set target 250
set tolerance 0.10
set failures 0
set lines {}
foreach corner $corners {
    set arrivals {}
    foreach group {0 1 2 3} {
        set pins [get_pins -quiet "u_clock_reset.u_group_mux$group.u_mux/Y"]
        if {[llength $pins] != 1} {
            fail stagger "no single output of group mux $group"
        }
        sta::redirect_string_begin
        report_arrival -scene $corner -digits 1 $pins
        set text [sta::redirect_string_end]
        set rise {}
        set fall {}
        foreach line [split $text "\n"] {
            regexp {^\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early rise
            regexp {^\(core_clk v\) r \S+ f ([-0-9.]+):([-0-9.]+)} $line -> early fall
        }
        if {$rise eq "" || $fall eq ""} {
            fail stagger "no core_clk arrival at group mux $group in $corner:\n$text"
        }
        lappend arrivals [list $rise $fall]
    }

    # STEPS
    # The plan sets 250 ps at SS, within 10%; TT and FF are reported.
    set steps {}
    for {set group 1} {$group < 4} {incr group} {
        set step [expr {[lindex $arrivals $group 0] - [lindex $arrivals [expr {$group - 1}] 0]}]
        lappend steps [format %.1f $step]
        if {$corner eq "SS" && abs($step - $target) > $tolerance * $target} {
            puts [format "stagger: FAIL %s step G%d to G%d is %.1f ps, plan %d ps" $corner [expr {$group - 1}] $group $step $target]
            incr failures
        }
    }
    lappend lines [format "%-3s rise %s  fall %s  steps %s" $corner \
        [join [lmap arrival $arrivals { format %7.1f [lindex $arrival 0] }] ""] \
        [join [lmap arrival $arrivals { format %7.1f [lindex $arrival 1] }] ""] [join $steps " "]]
}

puts "stagger: arrival at the group mux outputs G0 G1 G2 G3 (ps), steps G0-G1 G1-G2 G2-G3"
puts [join $lines "\n"]
if {$failures > 0} {
    puts "stagger: FAIL $failures steps at SS off the plan by more than [expr {int($tolerance * 100)}]%"
    exit 1
}
puts "stagger: PASS"
