source flow/settings.tcl
load_design $build/1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMPS
# Bumps sit on a 50 um checkerboard, VDD where column plus row is even. One
# column runs down the PDE-level channel and one row across the middle of
# the PTLB canyon, so that each canyon has a bump of each rail nearby.
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
proc centre_of {pattern axis} {
    set low 1e9
    set high -1e9
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set low [expr {min($low, [$box ${axis}Min])}]
        set high [expr {max($high, [$box ${axis}Max])}]
    }
    expr {($low + $high) / 2.0 / [[ord::get_db_block] getDefUnits]}
}
set bump_x0 [expr {fmod([centre_of fakeram7_128x64 x] - $core_x0, $bump_pitch) + $core_x0}]
set bump_y0 [expr {fmod([centre_of fakeram_256x64 y] - $core_y0, $bump_pitch) + $core_y0}]

# M8 and M9 form a dense mesh of 2 um straps, VDD and VSS alternating every
# 4 um, because these layers are thin and a sparse mesh let the drop between
# bumps reach 3% of the supply. A VDD strap lies 2 um west of every bump
# column and 2 um south of every bump row.
set strap_width 2.0
set strap_spacing 2.0
set strap_pitch 8.0
set pair_offset [expr {($strap_width + $strap_spacing) / 2 + $strap_width / 2}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 1.0
set row_shift [expr {$bump_y0 - $core_y0 - $pair_offset}]
set column_shift [expr {$bump_x0 - $core_x0 - $pair_offset}]
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset [expr {$row_shift - $strap_pitch * floor($row_shift / $strap_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset [expr {$column_shift - $strap_pitch * floor($column_shift / $strap_pitch)}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between these straps break the V6 and V8 spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The macro columns draw most current per area, so M5 runs three times as
# dense over them and picks up every M4 supply rail of the macro.
define_pdn_grid -name macros -macro -cells $macro_masters -halo 0 -starts_with POWER
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# M8 and M9 have no resistance in the platform's rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CHECKS
foreach net {VDD VSS} { check_power_grid -net $net -floorplanning -dont_require_terminals }

# BUMP FEEDS
# Each bump feeds its rail at three points on every M9 strap of that rail
# under its pad, and sign-off takes these points as the rail's only sources.
set feeds [open $build/bump_feeds.txt w]
for {set column 0} {$bump_x0 + $column * $bump_pitch < $core_x1} {incr column} {
    for {set row 0} {$bump_y0 + $row * $bump_pitch < $core_y1} {incr row} {
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set x [expr {$bump_x0 + $column * $bump_pitch}]
        set y [expr {$bump_y0 + $row * $bump_pitch}]
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
                set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                if {abs($centre - $x) > $bump_size / 2} continue
                set low [expr {max($y - $bump_size / 2 + 2, double([$box yMin]) / $dbu + 1)}]
                set high [expr {min($y + $bump_size / 2 - 2, double([$box yMax]) / $dbu - 1)}]
                if {$low > $high} continue
                foreach point [list $low [expr {($low + $high) / 2}] $high] {
                    puts $feeds [format "%s %.3f %.3f" $net $centre $point]
                }
            }
        }
    }
}
close $feeds

save_stage 2_grid
