source flow/settings.tcl
set layout [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build/5_detail.def"}]
set passed 0
set failed 0
set skipped 0

# ITEMS, when set, names the prefixes of the items to judge (for instance
# "scan/" on the final layout, where the floorplan's items do not apply);
# every other item is reported as skipped and counts neither way.
proc result {item ok {detail ""}} {
    global passed failed skipped
    if {[info exists ::env(ITEMS)]} {
        set wanted 0
        foreach prefix $::env(ITEMS) {
            if {[string match $prefix* $item]} { set wanted 1 }
        }
        if {!$wanted} {
            incr skipped
            puts "SKIP $item: not among ITEMS ($::env(ITEMS))"
            return
        }
    }
    if {$ok} {
        incr passed
        puts "PASS $item"
    } else {
        incr failed
        puts "FAIL $item: $detail"
    }
}

proc finish {} {
    global passed failed skipped
    puts "$passed passed, $failed failed, $skipped skipped"
    exit [expr {$failed > 0 || $passed == 0}]
}

if {![file exists $layout]} {
    result layout 0 "$layout is missing"
    finish
}
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
if {[catch {read_def $layout} message]} {
    result layout 0 $message
    finish
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {double($value) / $::dbu} }

# FLOW SETTINGS
set limits [open signoff/zincite_itp.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits
result settings/top_layer [expr {$max_routing_layer eq $top_layer}] "flow routes up to $max_routing_layer, limits say $top_layer"
result settings/utilization [expr {$utilization == 0.53}] "starting utilization is $utilization"
result settings/aspect [expr {$aspect == 1.5}] "aspect is $aspect"
result settings/macro_gap [expr {$macro_gap >= 14.0 && $ptlb_channel >= 14.0 && $pde_channel >= 14.0}] "channels below 14 um"
result settings/pin_layers [expr {$pin_layers_horizontal eq {M4 M6} && $pin_layers_vertical eq {M5 M7}}] "pin layers $pin_layers_horizontal / $pin_layers_vertical"

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set ratio [expr {$core_height / $core_width}]
result outline/aspect [expr {abs($ratio - $aspect) < 0.01}] [format "core %.2f x %.2f um, ratio %.3f" $core_width $core_height $ratio]
set area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { lappend macros $inst } else { lappend cells $inst }
}
set used [expr {$area / ($core_width * $core_height)}]
result outline/utilization [expr {$used >= $utilization - 0.01 && $used <= 0.70}] [format "%.1f%% of the core is used" [expr {100 * $used}]]

# MACROS
set counts {fakeram_256x64 0 fakeram7_128x64 0}
foreach inst $macros { dict incr counts [[$inst getMaster] getName] }
result macros/count [expr {[dict get $counts fakeram_256x64] == 4 && [dict get $counts fakeram7_128x64] == 8}] "found $counts"
set bad {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} { lappend bad "[$inst getName] [$inst getOrient]" }
    if {![$inst isFixed]} { lappend bad "[$inst getName] not fixed" }
}
result macros/orientation [expr {![llength $bad]}] [join $bad ", "]

# Pins face the channel: tag and way-0 macros mirrored, the others not.
set bad {}
foreach inst $macros {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        regexp {([0-9]+)[^0-9]*$} $name -> way
        set want [expr {$way == 0 ? "MY" : "R0"}]
    } else {
        set want [expr {[string match *tag* $name] ? "MY" : "R0"}]
    }
    if {[$inst getOrient] ne $want} { lappend bad "$name [$inst getOrient]" }
}
result macros/pins_face_channel [expr {![llength $bad]}] [join $bad ", "]

# KEEP-OUTS
# Two macros or a macro and the core edge either stand so close that their
# halos cover the gap, so no row there holds a cell, or leave at least the
# least channel between them.
proc gap_ok {gap} { expr {$gap <= 2 * $::macro_halo + 1e-6 || $gap >= $::macro_gap - 1e-6} }
set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    foreach {name gap} [list west [um [expr {[$box xMin] - [$core xMin]}]] east [um [expr {[$core xMax] - [$box xMax]}]] \
                             south [um [expr {[$box yMin] - [$core yMin]}]] north [um [expr {[$core yMax] - [$box yMax]}]]] {
        if {$gap < -1e-6 || ![gap_ok $gap]} { lappend bad [format "%s %.2f um from the %s edge" [$inst getName] $gap $name] }
    }
    foreach other $macros {
        if {[$other getName] <= [$inst getName]} continue
        set peer [$other getBBox]
        set dx [um [expr {max([$box xMin], [$peer xMin]) - min([$box xMax], [$peer xMax])}]]
        set dy [um [expr {max([$box yMin], [$peer yMin]) - min([$box yMax], [$peer yMax])}]]
        if {$dx < 0 && $dy < 0} {
            lappend bad "[$inst getName] overlaps [$other getName]"
        } elseif {$dx < 0 && ![gap_ok $dy] || $dy < 0 && ![gap_ok $dx]} {
            lappend bad [format "%s and %s %.2f um apart" [$inst getName] [$other getName] [expr {max($dx, $dy)}]]
        }
    }
}
result keepouts/channels [expr {![llength $bad]}] [join $bad ", "]

# No standard cell lies within the halo of a macro.
set halo [expr {round($macro_halo * $dbu) - 1}]
set bad {}
foreach cell $cells {
    if {![$cell isPlaced]} continue
    set box [$cell getBBox]
    foreach inst $macros {
        set keep [$inst getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            lappend bad "[$cell getName] by [$inst getName]"
        }
    }
}
result keepouts/halo [expr {![llength $bad]}] "[llength $bad] cells, such as [lrange $bad 0 2]"

# PINS
set die [$block getDieArea]
set bad {}
set placed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match VDD* $name] || [string match VSS* $name]} continue
    switch -glob $name {
        ftq_* - redir_* - itlb_* { set edge west }
        l2_* { set edge east }
        default { set edge south }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr placed
            set layer [[$box getTechLayer] getName]
            set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                            [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
            set layers [expr {$edge eq "south" ? $pin_layers_vertical : $pin_layers_horizontal}]
            if {$side ne $edge || $layer ni $layers} { lappend bad "$name on $side $layer" }
        }
    }
}
result pins/sides [expr {$placed > 0 && ![llength $bad]}] "[llength $bad] pins off their edge or layer, such as [lrange $bad 0 3]"

# ROUTING LAYERS
# No signal wire or via reaches above the top routing layer of the limits.
set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
set decoder [odb::dbWireDecoder]
set wired 0
set bad {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wired
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set level [[$decoder getLayer] getRoutingLevel]
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set level [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
        } else {
            continue
        }
        if {$level > $top_level} { lappend bad [$net getName]; break }
    }
}
result routing/layers [expr {![llength $bad]}] "[llength $bad] of $wired routed nets above $top_layer, such as [lrange $bad 0 2]"

# BUMP FEEDS
# Every power source that sign-off is given lies on an M9 strap of its rail.
set config [open signoff/zincite_itp.toml]
set sources {}
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*sources\.(\w+)\s*=\s*(.*)$} $line -> net points]} {
        foreach {- x y} [regexp -all -inline {\["M9",\s*([0-9.]+),\s*([0-9.]+)\]} $points] { lappend sources [list $net $x $y] }
    }
}
close $config
set bad {}
foreach source $sources {
    lassign $source name x y
    set found 0
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
                if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} { set found 1 }
            }
        }
    }
    if {!$found} { lappend bad "$name at $x $y" }
}
result grid/bump_feeds [expr {[llength $sources] > 0 && ![llength $bad]}] "[llength $sources] sources, [llength $bad] off their M9 strap, such as [lrange $bad 0 2]"

# SCAN
set plain {}
set scan {}
foreach cell $cells {
    set master [[$cell getMaster] getName]
    if {[string match DFFHQN* $master] && ![string match u_tap* [$cell getName]]} { lappend plain [$cell getName] }
    if {[string match SDFH* $master]} { lappend scan $cell }
}
result scan/swapped [expr {[llength $scan] > 0 && ![llength $plain]}] "[llength $scan] scan flops, [llength $plain] plain flops left, such as [lrange $plain 0 2]"

# The scan enable of every scan flop comes from scan_en through buffers and
# pairs of inverters only.
proc source_port {net} {
    set inverted 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [expr {$inverted ? "" : [$bterm getName]}] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^(INV|CKINV)} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^(BUF|HB)} $master]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}
set bad {}
set enables {}
foreach cell $scan {
    set net [[$cell findITerm SE] getNet]
    if {$net eq "NULL"} { lappend bad [$cell getName]; continue }
    if {![dict exists $enables [$net getName]]} { dict set enables [$net getName] [source_port $net] }
    if {[dict get $enables [$net getName]] ne "scan_en"} { lappend bad [$cell getName] }
}
result scan/enable [expr {![llength $bad]}] "[llength $bad] scan flops off scan_en, such as [lrange $bad 0 2]"

# Chains exist once any scan input is connected.
set stitched 0
foreach cell $scan {
    if {[[$cell findITerm SI] getNet] ne "NULL"} { set stitched 1; break }
}
if {!$stitched} {
    puts "NOTE scan/chains: not stitched yet, no scan input is connected"
    finish
}

# STAGGER GROUPS
# A flop's group is the group mux whose output reaches its clock pin through
# clock gates, buffers and the fabric clock mux.
set group_of {}
foreach group {0 1 2 3} {
    set mux [$block findInst u_clock_reset.u_group_mux$group.u_mux]
    if {$mux eq "NULL"} continue
    set pending [list [[$mux findITerm Y] getNet]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            set master [[$cell getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "CLK"} {
                dict set group_of [$cell getName] $group
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                lappend pending [[$cell findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master] || ([string match AO22* $master] && $pin in {A1 B1})} {
                lappend pending [[$cell findITerm Y] getNet]
            }
        }
    }
}

# Scan loads of a net: the SI pins, latch inputs and ports that it reaches
# through buffers and inverters, which hold repair may have put in. With
# others set, every other input pin that it reaches comes too, as kind other.
proc scan_loads {net {others 0}} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            set master [[$cell getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $cell]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend found [list latch $cell]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                lappend pending [[$cell findITerm Y] getNet]
            } elseif {$others} {
                lappend found [list other "[$cell getName]/$pin"]
            }
        }
    }
    return $found
}

# CHAIN WALK
set lengths {}
set on_chain {}
set broken {}
set lockups {}
set lockup_loads {}
set order_faults {}
set end_faults {}
for {set chain 0} {$chain < 16} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL"} {
        lappend broken "scan_in\[$chain\] missing"
        lappend lengths 0
        continue
    }

    # The chain opens with a lockup latch on the undelayed core clock. The
    # scan_in net reaches that latch alone, and the latch's output the first
    # flop's SI alone: the functional and capture constraints cut setup from
    # scan_in to the latch on that ground, with scan_en low (scan/enable).
    set loads [scan_loads [$scan_in getNet]]
    set net [$scan_in getNet]
    if {[llength $loads] == 1 && [lindex $loads 0 0] eq "latch"} {
        set latch [lindex $loads 0 1]
        if {[source_port [[$latch findITerm CLK] getNet]] ne "core_clk"} {
            lappend lockups "[$latch getName] not on the undelayed core_clk"
        }
        foreach load [concat [scan_loads $net 1] [scan_loads [[$latch findITerm Q] getNet] 1]] {
            if {[lindex $load 0] eq "other"} { lappend lockup_loads "chain $chain also reaches [lindex $load 1]" }
        }
        if {[llength [scan_loads [[$latch findITerm Q] getNet]]] != 1} {
            lappend lockup_loads "[$latch getName] drives [llength [scan_loads [[$latch findITerm Q] getNet]]] scan loads"
        }
        set net [[$latch findITerm Q] getNet]
    } else {
        lappend lockups "chain $chain has no lockup latch"
    }

    set cells {}
    set last ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend broken "chain $chain splits or stops after [llength $cells] flops, at [$net getName]"
            break
        }
        lassign [lindex $loads 0] kind item
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$chain\]"} { lappend broken "chain $chain ends on $item" }
            break
        }
        if {$kind ne "flop" || [dict exists $on_chain [$item getName]]} {
            lappend broken "chain $chain runs into [$item getName] again"
            break
        }
        dict set on_chain [$item getName] $chain
        lappend cells $item
        set net [[$item findITerm QN] getNet]
    }
    lappend lengths [llength $cells]

    # Groups run from G3 down to G0 along the chain.
    set previous 3
    foreach cell $cells {
        set group [expr {[dict exists $group_of [$cell getName]] ? [dict get $group_of [$cell getName]] : -1}]
        if {$group < 0 || $group > $previous} {
            lappend order_faults "[$cell getName] (G$group) after G$previous in chain $chain"
            break
        }
        set previous $group
    }
    if {[llength $cells] && [dict exists $group_of [[lindex $cells 0] getName]] && [dict get $group_of [[lindex $cells 0] getName]] != 3} {
        lappend order_faults "chain $chain starts in G[dict get $group_of [[lindex $cells 0] getName]]"
    }

    # A synchronizer's first stage never ends a chain.
    if {[llength $cells] && [regexp {_sync\.meta} [[lindex $cells end] getName]]} {
        lappend end_faults "chain $chain ends on [[lindex $cells end] getName]"
    }
}

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
result scan/chain_walk [expr {![llength $broken]}] [join [lrange $broken 0 3] ", "]
result scan/chain_balance [expr {$shortest > 0 && ($longest - $shortest) <= 0.02 * $longest}] "chain lengths $lengths"
result scan/chain_cover [expr {[dict size $on_chain] == [llength $scan]}] "[dict size $on_chain] of [llength $scan] scan flops on the chains"
result scan/lockup [expr {![llength $lockups]}] [join [lrange $lockups 0 3] ", "]
result scan/lockup_loads [expr {![llength $lockup_loads]}] [join [lrange $lockup_loads 0 3] ", "]
result scan/group_order [expr {![llength $order_faults]}] [join [lrange $order_faults 0 3] ", "]
result scan/chain_end [expr {![llength $end_faults]}] [join [lrange $end_faults 0 3] ", "]

finish
