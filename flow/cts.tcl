source flow/settings.tcl
load_corners $build/5_1_chains.odb
read_sdc -mode func constraints/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set db [ord::get_db]
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The macros leave the tree while it is built, or the tree builder gives
# them a tree of their own and clocks them apart from their registers.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    dict set macro_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}

# STAGGER ROOT AND LOCKUP LATCHES
# The delay line's input and group 0's delayed input must share one net, or
# the first stagger step gains the delay between two leaves of the tree. The
# lockup latches sit beside the first flop of each chain, all over the die,
# so they leave the root net while the tree is built; on it they were
# balanced with the deepest registers, about 320 ps down the tree.
set mux_names {}
foreach group {0 1 2 3} { lappend mux_names u_clock_reset.u_group_mux$group.u_mux }
set root_pins {}
set lockup_pins {}
foreach iterm [[[[$block findInst [lindex $mux_names 0]] findITerm A1] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match scan_lockup_* [$inst getName]]} {
        lappend lockup_pins $iterm
        $inst setDoNotTouch 0
        $iterm disconnect
    } elseif {[$iterm isInputSignal]} {
        lappend root_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    }
}
puts "stagger root: [llength $root_pins] pins kept, [llength $lockup_pins] lockup latch clocks set aside"

# CLOCK TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

dict for {name net} $macro_clocks {
    [[$block findInst $name] findITerm clk] connect [$block findNet $net]
}

# Group 0's delayed input (B1, tap 0) joins the net of the delay line's
# first cell, so that the first step is the delay of one segment, as the
# others are. The undelayed inputs (A1) stay on the leaves that the tree
# builder chose to balance the four group trees in functional mode.
set line_first ""
foreach entry $root_pins {
    lassign $entry name pin
    if {[string match *u_delay_line* $name]} { set line_first [[$block findInst $name] findITerm $pin] }
}
if {$line_first eq ""} { error "stagger root: no delay line cell on the root net" }
set root_net [$line_first getNet]
set tap0 [[$block findInst [lindex $mux_names 0]] findITerm B1]
if {[$tap0 getNet] ne $root_net} {
    puts "stagger root: [lindex $mux_names 0]/B1 moved from [[$tap0 getNet] getName] to [$root_net getName]"
    set old_net [$tap0 getNet]
    set inst [$tap0 getInst]
    $inst setDoNotTouch 0
    $tap0 disconnect
    $tap0 connect $root_net
    $inst setDoNotTouch 1
    # A tree buffer left without loads goes.
    while {[llength [$old_net getITerms]] == 1} {
        set driver [[lindex [$old_net getITerms] 0] getInst]
        if {![string match clkbuf* [$driver getName]]} break
        set next [[$driver findITerm A] getNet]
        puts "stagger root: unloaded [$driver getName] removed"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        set old_net $next
    }
}

# The lockup latches take the undelayed clock from a buffer of their own on
# the root net, and the long wires to them are buffered. Their clock then
# comes early: scan_in counts from the undelayed clock at its port, so the
# latch's closing edge needs less hold delay on its data, and that delay
# does not reach the first flop's SI through the open latch.
# The buffer hangs on the highest net of the tree, the one that the port's
# buffer drives.
set top_net $root_net
while {1} {
    set driver ""
    foreach iterm [$top_net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set up [[$driver findITerm A] getNet]
    if {[llength [$up getBTerms]] > 0} break
    set top_net $up
}
puts "lockup clock: from [$top_net getName]"
lassign [[$line_first getInst] getLocation] x y
set lockup_buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] lockup_clock_buffer]
$lockup_buffer setLocation $x $y
$lockup_buffer setPlacementStatus PLACED
[$lockup_buffer findITerm A] connect $top_net
set lockup_net [odb::dbNet_create $block lockup_clock]
$lockup_net setSigType CLOCK
[$lockup_buffer findITerm Y] connect $lockup_net
foreach iterm $lockup_pins {
    $iterm connect $lockup_net
    [$iterm getInst] setDoNotTouch 1
}
repair_clock_nets

# EARLY SRAM CLOCKS
# Each macro clock gate moves up the register tree until the macro clock
# leads the mean register arrival by the lead. The macros' input hold is
# then met without buffers, and the read cycle gains the same time.
# The gates must not hang on a net of the built tree: their pins and the wire
# to them slowed every register below that net by up to 30 ps, and nothing
# balances the tree again. The gates that chose a net take a copy of its
# driver instead, beside it and on the same input, so they switch with it.
set ::clock_tree_built 1
set target [expr {[mean_clock_arrival core_clk slow] - $macro_clock_lead}]
proc middle_arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}
set hangers {}
dict for {name net} $macro_clocks {
    set macro_pin [get_pins $name/clk]
    set gate ""
    foreach iterm [[$block findNet $net] getITerms] { if {[$iterm isOutputSignal]} { set gate [$iterm getInst] } }
    set gate_pin [$gate findITerm CLK]
    set offset [expr {[middle_arrival $macro_pin] - [middle_arrival [get_pins [$gate getName]/CLK]]}]
    set choice [$gate_pin getNet]
    while {1} {
        set driver ""
        foreach iterm [$choice getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set arrival [middle_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
        if {$arrival + $offset <= $target} break
        set choice [[[$driver getInst] findITerm A] getNet]
    }
    if {$choice ne [$gate_pin getNet]} { dict lappend hangers [$choice getName] $gate_pin }
}

set copies 0
dict for {net_name gate_pins} $hangers {
    set choice [$block findNet $net_name]
    set driver ""
    foreach iterm [$choice getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        puts "macro clock: [llength $gate_pins] gates hang on $net_name, whose driver is no buffer"
        set branch $choice
    } else {
        set copy [odb::dbInst_create $block [$driver getMaster] macro_clock_buffer_$copies]
        lassign [$driver getLocation] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        [$copy findITerm A] connect [[$driver findITerm A] getNet]
        set branch [odb::dbNet_create $block macro_clock_$copies]
        $branch setSigType CLOCK
        [$copy findITerm Y] connect $branch
        puts "macro clock: [$copy getName] beside [$driver getName] drives [llength $gate_pins] gates"
        incr copies
    }
    foreach gate_pin $gate_pins {
        $gate_pin disconnect
        $gate_pin connect $branch
    }
}
foreach name [dict keys $macro_clocks] {
    puts [format "macro clock %s %.1f ps, target %.1f ps" $name [middle_arrival [get_pins $name/clk]] $target]
}

# TIMING WITH THE TREE
# The constraints are read again, so that port budgets count from the mean
# arrival of the built tree. Capture mode is repaired beside the functional
# one because the fabric registers run on the core clock there.
read_sdc -mode func constraints/func.sdc
read_sdc -mode capture constraints/capture.sdc
define_scene capture_slow -mode capture -liberty $slow_libs
define_scene capture_fast -mode capture -liberty $fast_libs
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

save_stage 5_2_cts
