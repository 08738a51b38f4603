source flow/settings.tcl
set views $::env(VIEWS)
load_design $build/7_eco.odb
set block [ord::get_db_block]

proc fail {message} {
    puts "chains: FAIL $message"
    exit 1
}

# STAGGER GROUPS
# Each scan flop takes the group of the mux whose output reaches its clock
# pin, through buffers, inverters, clock gates and the fabric clock mux.
set group_of {}
set clock_net_of {}
foreach group {0 1 2 3} {
    set mux [$block findInst u_clock_reset.u_group_mux$group.u_mux]
    if {$mux eq "NULL"} { fail "no group mux $group" }
    set root [[$mux findITerm Y] getNet]
    dict set clock_net_of $group [$root getName]
    set pending [list $root]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            set next ""
            if {[string match SDFH* $master] && $pin eq "CLK"} {
                if {[dict exists $group_of [$inst getName]]} { fail "[$inst getName] is clocked by two groups" }
                dict set group_of [$inst getName] $group
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                set next [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master] || ([string match AO22* $master] && $pin in {A1 B1})} {
                set next [[$inst findITerm Y] getNet]
            }
            if {$next ne "" && $next ne "NULL"} { lappend pending $next }
        }
    }
}

# CHAIN WALK
# From each scan_in the walk follows the net's loads through buffers, delay
# cells and inverters to the one lockup latch D, scan flop SI or scan_out
# that takes the bit next. Functional ports behind a QN are passed by.
# Polarity counts the inversions since scan_in.
proc successors {net polarity} {
    set found {}
    set pending [list [list $net $polarity]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net polarity
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $polarity] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst $polarity]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend found [list latch $inst $polarity]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend pending [list [[$inst findITerm Y] getNet] $polarity]
            } elseif {[regexp {^INV} $master]} {
                lappend pending [list [[$inst findITerm Y] getNet] [expr {!$polarity}]]
            }
        }
    }
    return $found
}

proc sign {polarity} { expr {$polarity ? "-" : "+"} }

set chain_count 16
set chains {}
set flop_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} { fail "scan_in\[$chain\] is missing or unconnected" }
    set net [$scan_in getNet]
    set polarity 0
    set latch ""
    set flops {}
    set scan_out ""
    set visited {}
    while {$scan_out eq ""} {
        set next [successors $net $polarity]
        if {[llength $next] != 1} {
            fail "chain $chain: [llength $next] scan loads ([lmap item $next { lindex $item 0 }]) after [expr {[llength $flops] ? [[lindex $flops end 0] getName] : "scan_in\[$chain\]"}]"
        }
        lassign [lindex $next 0] kind target polarity
        switch $kind {
            port {
                set scan_out $target
            }
            latch {
                if {$latch ne "" || [llength $flops]} { fail "chain $chain: latch [$target getName] inside the chain" }
                set latch $target
                set net [[$target findITerm Q] getNet]
            }
            flop {
                if {$latch eq ""} { fail "chain $chain: [$target getName] ahead of the lockup latch" }
                if {[dict exists $visited [$target getName]]} { fail "chain $chain: loop at [$target getName]" }
                dict set visited [$target getName] 1
                if {![dict exists $group_of [$target getName]]} { fail "[$target getName] is clocked by no group" }
                lappend flops [list $target $polarity]
                set net [[$target findITerm QN] getNet]
                set polarity [expr {!$polarity}]
            }
        }
        if {$net eq "NULL"} { fail "chain $chain: open output after [llength $flops] flops" }
    }
    if {$scan_out ne "scan_out\[$chain\]"} { fail "chain $chain ends at $scan_out" }
    if {$latch eq ""} { fail "chain $chain has no lockup latch" }
    dict set chains $chain [list $latch $flops $polarity]
    incr flop_count [llength $flops]
}

# CHAIN FILE
set path $views/zincite_itp.chains
set out [open $path w]
puts $out "# Scan chains of zincite_itp, walked by flow/views_chains.tcl in $build/7_eco.odb"
puts $out "# group name clock_net delay_step"
foreach group {0 1 2 3} {
    puts $out "group G$group [dict get $clock_net_of $group] $group"
}
puts $out "# chain index scan_in lockup_latch scan_out length scan_out_polarity"
puts $out "# position instance group polarity"
dict for {chain entry} $chains {
    lassign $entry latch flops polarity
    puts $out "chain $chain scan_in\[$chain\] [$latch getName] scan_out\[$chain\] [llength $flops] [sign $polarity]"
    set position 0
    foreach flop $flops {
        lassign $flop inst state
        puts $out "$position [$inst getName] G[dict get $group_of [$inst getName]] [sign $state]"
        incr position
    }
}
close $out

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
puts "chains: $flop_count flops in $chain_count chains walked, $scan_flops scan flops in the layout"
if {$flop_count != $scan_flops} { fail "[expr {$scan_flops - $flop_count}] scan flops are on no chain" }
