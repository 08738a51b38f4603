# PIN QUERIES
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
        }
    }
    return $names
}

set pin_block [ord::get_db_block]
set pin_core [$pin_block getCoreArea]
set pin_dbu [$pin_block getDefUnits]
set ptlb_top [$pin_core yMin]
foreach inst [$pin_block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} { set ptlb_top [expr {max($ptlb_top, [[$inst getBBox] yMax])}] }
}
set itlb_top [expr {double($ptlb_top) / $pin_dbu + $macro_gap}]
set edge_bottom [expr {double([$pin_core yMin]) / $pin_dbu}]
set edge_top [expr {double([$pin_core yMax]) / $pin_dbu}]

# WEST EDGE
# ITLB pins face the PTLB canyon, fetch and redirect pins lie north of them
# towards the scanner.
set_io_pin_constraint -pin_names [port_names {itlb_*}] -region [format "left:%.3f-%.3f" $edge_bottom $itlb_top]
set_io_pin_constraint -pin_names [port_names {ftq_* redir_*}] -region [format "left:%.3f-%.3f" $itlb_top $edge_top]

# EAST EDGE
set_io_pin_constraint -pin_names [port_names {l2_*}] -region right:*

# SOUTH EDGE
set_io_pin_constraint -pin_names [port_names {ahb_* fab_* tck tms tdi tdo trst_n test_mode scan_* core_clk core_rst_n}] -region bottom:*

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance $core_margin
