source flow/settings.tcl

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $build/synth.v
link_design zincite_itp
set_thread_count $threads
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CLOCK STRUCTURE
# The delay line and the clock muxes set the stagger steps, so their cells
# and the nets between the delay cells are never resized or buffered.
set clock_cells [get_cells {*u_delay_line.* *u_group_mux*.* *u_fab_mux.*}]
set_dont_touch $clock_cells
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells *u_delay_line.*] -filter "direction == output"]]

# OUTLINE
# The core holds the cells, with scan flops in place of the flops they
# replace, and the macros at the starting utilization.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set scan [scan_candidate $inst]
    if {$scan ne ""} { set master [$db findMaster $scan] }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach lib [$db getLibs] {
    if {[set row_site [$lib findSite $site]] ne "NULL"} break
}
set site_width [expr {double([$row_site getWidth]) / $dbu}]
set row_height [expr {double([$row_site getHeight]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
# The height is a whole number of macro pitches, so the PDE-level columns that
# hang from the north edge also start on an M4 track.
set core_height [expr {ceil($aspect * $core_width / $macro_pitch) * $macro_pitch}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
source flow/macros.tcl

# PINS
source flow/pins.tcl

save_stage 1_floorplan
