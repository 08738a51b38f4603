source flow/settings.tcl
load_corners $build/5_1_chains.odb
read_sdc -mode func constraints/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer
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

# CLOCK TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

dict for {name net} $macro_clocks {
    [[$block findInst $name] findITerm clk] connect [$block findNet $net]
}

# EARLY SRAM CLOCKS
# Each macro clock gate moves up the register tree until the macro clock
# leads the mean register arrival by the lead. The macros' input hold is
# then met without buffers, and the read cycle gains the same time.
set ::clock_tree_built 1
set target [expr {[mean_clock_arrival core_clk slow] - $macro_clock_lead}]
proc middle_arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}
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
    $gate_pin disconnect
    $gate_pin connect $choice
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
