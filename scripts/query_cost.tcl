source scripts/check_design.tcl

# COST OF A PATH SEARCH
# Measures, on the routed layout at SS, how long the timer takes to read a
# mode's constraints, to time the whole design, and to answer the kinds of
# path search that an audit of the constraints makes one after another: all
# ends between two clocks, and the worst setup and hold path from one port.
# The session is set up as sign-off's timing sessions are (clocks
# propagated, on-chip variation, recovery, removal and gating checks), and
# the searches are then repeated with clock reconvergence pessimism removal
# (CRPR) off, which shows what share of their cost it takes. A measurement
# only: nothing here passes or fails the design.

set mode $::env(MODE)
load_routed SS
set ::clock_tree_built 1

proc lap {label start} {
    puts [format "query_cost: %s %s %.1f s" $::mode $label [expr {([clock milliseconds] - $start) / 1000.0}]]
    flush stdout
}

set start [clock milliseconds]
source constraints/$mode.sdc
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
lap constraints_read $start

# One clock pair and three ports: the first register clock of the mode, and
# an L2 data input, an AHB address input and an ITLB response output.
set pair_clock [expr {$mode eq "shift" ? "core_clk_g0" : "core_clk"}]
set ports [get_ports {l2_rsp_data[5] ahb_haddr[4] itlb_rsp_ppn[3]}]
if {[llength $ports] != 3} { fail query_cost "not every measured port exists" }

foreach crpr {1 0} {
    sta::set_crpr_enabled $crpr
    set start [clock milliseconds]
    sta::worst_slack_cmd max
    lap "crpr=$crpr whole_design" $start
    set start [clock milliseconds]
    set ends [sta::find_timing_paths -path_delay max -group_path_count 10000000 \
        -from [get_clocks $pair_clock] -to [get_clocks $pair_clock]]
    lap "crpr=$crpr pair_${pair_clock}_[llength $ends]_ends" $start
    foreach port $ports {
        set option [expr {[get_property $port direction] eq "output" ? "-to" : "-from"}]
        set start [clock milliseconds]
        sta::find_timing_paths -path_delay min_max $option [list $port]
        lap "crpr=$crpr port_[get_full_name $port]" $start
    }
}
puts "query_cost: $mode done"
