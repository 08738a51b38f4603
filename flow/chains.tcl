source flow/settings.tcl
load_design $build/5_detail.odb
set block [ord::get_db_block]
set db [ord::get_db]

# STAGGER GROUPS
# A scan flop belongs to the group whose mux output reaches its clock pin,
# through clock gates, buffers and the fabric clock mux.
set group_of {}
foreach group {0 1 2 3} {
    set mux [$block findInst u_clock_reset.u_group_mux$group.u_mux]
    if {$mux eq "NULL"} { error "no group mux $group" }
    set pending [list [[$mux findITerm Y] getNet]]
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
            if {[string match SDFH* $master] && $pin eq "CLK"} {
                if {[dict exists $group_of [$inst getName]]} { error "[$inst getName] is reached by two groups" }
                dict set group_of [$inst getName] $group
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                lappend pending [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master] || ([string match AO22* $master] && $pin in {A1 B1})} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend pending $out }
            }
        }
    }
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set lost {}
foreach inst $flops {
    if {![dict exists $group_of [$inst getName]]} { lappend lost [$inst getName] }
}
if {[llength $lost]} { error "[llength $lost] scan flops on no group clock, such as [lrange $lost 0 2]" }

# SYNCHRONIZER PAIRS
# The first stage of a synchronizer is always followed by its own second
# stage, so that no chain ends on it and its output feeds only that flop.
set second_stage {}
foreach inst $flops {
    if {[regexp {^(.*_sync)\.meta\$} [$inst getName] -> prefix]} {
        foreach other $flops {
            if {[string match "$prefix.q\$*" [$other getName]]} { dict set second_stage [$inst getName] $other }
        }
        if {![dict exists $second_stage [$inst getName]]} { error "no second stage for [$inst getName]" }
    }
}
set followers {}
dict for {first second} $second_stage { dict set followers [$second getName] 1 }

# ORDER BY LOCATION
# Flops are ordered along a Hilbert curve over the core, so that each piece
# of a group cut from the order is compact and its path stays short.
set core [$block getCoreArea]
set span [expr {max([$core dx], [$core dy])}]
proc hilbert_index {x y} {
    set side 1024
    set index 0
    for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set units {}
foreach group {0 1 2 3} { dict set units $group {} }
foreach inst $flops {
    if {[dict exists $followers [$inst getName]]} continue
    lassign [centre $inst] x y
    set key [hilbert_index [expr {int(1023.0 * ($x - [$core xMin]) / $span)}] [expr {int(1023.0 * ($y - [$core yMin]) / $span)}]]
    set unit [list $inst]
    if {[dict exists $second_stage [$inst getName]]} { lappend unit [dict get $second_stage [$inst getName]] }
    dict lappend units [dict get $group_of [$inst getName]] [list $key $unit]
}

# CHAINS
# Every chain takes one sixteenth of each group, G3 first and G0 last. The
# remainders of the groups go to different chains, so that lengths differ
# by a few flops at most.
set chain_count 16
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} { dict set chains $chain {} }
set offset 0
foreach group {3 2 1 0} {
    set ordered [lsort -integer -index 0 [dict get $units $group]]
    set size 0
    foreach entry $ordered { incr size [llength [lindex $entry 1]] }
    set base [expr {$size / $chain_count}]
    set extra [expr {$size % $chain_count}]
    set chain 0
    set piece {}
    set target [expr {$base + (($chain - $offset + $chain_count) % $chain_count < $extra)}]
    foreach entry $ordered {
        lappend piece [lindex $entry 1]
        set filled [llength [concat {*}$piece]]
        if {$filled >= $target && $chain < $chain_count - 1} {
            dict lappend chains $chain [list $group $piece]
            set piece {}
            incr chain
            set target [expr {$base + (($chain - $offset + $chain_count) % $chain_count < $extra)}]
        }
    }
    dict lappend chains $chain [list $group $piece]
    set offset [expr {($offset + $extra) % $chain_count}]
}

# STITCHING
# Each piece runs from the end nearer the previous flop of its chain, and
# the first G3 piece from the end nearer its scan input. QN drives the next
# SI directly, so every flop inverts the data that it passes on.
proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }
proc pin_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set core_clock [[[$block findInst u_clock_reset.u_group_mux0.u_mux] findITerm A1] getNet]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# group clock_net shift_delay_step"
foreach group {0 1 2 3} {
    set net [[[$block findInst u_clock_reset.u_group_mux$group.u_mux] findITerm Y] getNet]
    puts $chain_file "group G$group [$net getName] $group"
}
puts $chain_file "# chain scan_in lockup_latch scan_out length scan_out_polarity"
puts $chain_file "# position instance group state qn, polarities relative to the bit at scan_in"
set lengths {}
dict for {chain pieces} $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set here [pin_centre $scan_in]
    set order {}
    foreach entry $pieces {
        lassign $entry group piece
        set head [lindex $piece 0 0]
        set tail [lindex $piece end end]
        if {[distance $here [centre $tail]] < [distance $here [centre $head]]} { set piece [lreverse $piece] }
        foreach unit $piece {
            foreach inst $unit { lappend order [list $inst $group] }
        }
        set here [centre [lindex $order end 0]]
    }
    set first [lindex $order 0 0]
    if {[lindex $order 0 1] != 3} { error "chain $chain does not start in G3" }

    # The lockup latch sits beside the first G3 flop. It passes a new bit
    # while the undelayed core clock is low, after the G3 flops have taken
    # the old one.
    if {[$scan_in getNet] eq "NULL"} { $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"] }
    set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
    lassign [centre $first] x y
    $lockup setLocation $x $y
    $lockup setPlacementStatus PLACED
    [$lockup findITerm D] connect [$scan_in getNet]
    [$lockup findITerm CLK] connect $core_clock
    set link [odb::dbNet_create $block "scan_lockup_q_$chain"]
    [$lockup findITerm Q] connect $link

    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $link
        set link [[$inst findITerm QN] getNet]
        if {$link eq "NULL"} {
            set link [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $link
        }
    }

    # The port buffer of scan_out takes the last QN in place of its tie.
    set driver ""
    foreach iterm [[$scan_out getNet] getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { error "scan_out\[$chain\] has no port buffer" }
    set tie_net [[$driver findITerm A] getNet]
    [$driver findITerm A] connect $link
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
    }

    set length [llength $order]
    lappend lengths $length
    puts $chain_file "chain $chain scan_in\[$chain\] [$lockup getName] scan_out\[$chain\] $length [expr {$length % 2 ? "-" : "+"}]"
    set position 0
    foreach entry $order {
        lassign $entry inst group
        set state [expr {$position % 2 ? "-" : "+"}]
        set qn [expr {$position % 2 ? "+" : "-"}]
        puts $chain_file "$position [$inst getName] G$group $state $qn"
        incr position
    }
}
close $chain_file

# CLOCK CELLS
# The delay line, the clock muxes and the lockup latches are kept as they
# are, because sizing or buffering them would move the stagger.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match scan_lockup_* $name] || [string match u_clock_reset.u_delay_line.* $name] ||
        [regexp {^u_clock_reset\.u_(group|fab)_mux[0-9]*\.} $name]} {
        $inst setDoNotTouch 1
    }
}
global_connect

detailed_placement
check_placement -verbose
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "chains: %d flops in %d chains of %d to %d (spread %.2f%%)" [llength $flops] $chain_count $shortest $longest \
    [expr {100.0 * ($longest - $shortest) / $longest}]]

save_stage 5_1_chains
