# MACRO QUERIES
# Instances of one macro master, sorted by name.
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Way number of a macro: the last number in its path (u_tag0.u_macro,
# g_way[3].u_ptr.u_macro).
proc way_of {inst} {
    if {![regexp {([0-9]+)[^0-9]*$} [$inst getName] -> way]} {
        error "no way number in the macro path [$inst getName]"
    }
    return $way
}

proc micron {value} { expr {double($value) / [[ord::get_db_block] getDefUnits]} }

proc snap {value origin step} { expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step} }

set core [$block getCoreArea]
set core_x0 [micron [$core xMin]]
set core_y0 [micron [$core yMin]]
set core_x1 [micron [$core xMax]]
set core_y1 [micron [$core yMax]]

# PTLB CANYON
# Way 0's tag and translation macros stack in the west column with their pins
# east, way 1's in the east column with their pins west. The lookup pipeline
# sits in the channel between them, and the west port registers in the strip
# between way 0 and the west edge.
set ptlb [macros_of fakeram_256x64]
if {[llength $ptlb] != 4} { error "expected four fakeram_256x64, found [llength $ptlb]" }
set ram_width [micron [[[lindex $ptlb 0] getMaster] getWidth]]
set ram_height [micron [[[lindex $ptlb 0] getMaster] getHeight]]
set ptlb_height [expr {ceil($ram_height / $macro_pitch) * $macro_pitch + $ram_height}]

# PDE-LEVEL CANYON
# Tag macros in the west column with pins east, pointer macros in the east
# column with pins west, way 0 at the top. The column tops lie on the core's
# north edge, which has no pins and so needs no rows.
set pde [macros_of fakeram7_128x64]
if {[llength $pde] != 8} { error "expected eight fakeram7_128x64, found [llength $pde]" }
set cache_width [micron [[[lindex $pde 0] getMaster] getWidth]]
set cache_height [micron [[[lindex $pde 0] getMaster] getHeight]]
# Macros sit on the 2.16 um pitch where rows and M4 tracks meet: their M4 pins
# are then on track, and the router finds an access point on every one.
# Stacked PDE-level macros keep one pitch apart: abutted, the lowest M4 pin of
# each macro had no way out past the macro below (six router markers).
set cache_step [expr {ceil($cache_height / $macro_pitch) * $macro_pitch + $macro_pitch}]
set pde_width [expr {2 * $cache_width + $pde_channel}]
set pde_bottom [expr {$core_y1 - 4 * $cache_step}]
# The canyon is centred a little east of the middle, which leaves the
# north-west corner to the scanner and keeps the walker pool below it.
set pde_x [snap [expr {$core_x0 + 0.55 * ($core_x1 - $core_x0) - $pde_width / 2}] $core_x0 $site_width]
if {$pde_x + $pde_width > $core_x1 - $macro_gap} {
    set pde_x [snap [expr {$core_x1 - $macro_gap - $pde_width}] $core_x0 $site_width]
}

# The PTLB canyon sits midway between the south edge and the PDE-level canyon.
set ptlb_span [expr {$pde_bottom - $macro_gap - $core_y0 - $macro_gap}]
if {$ptlb_span < $ptlb_height} {
    error [format "the core is %.2f um too short for both canyons" [expr {$ptlb_height - $ptlb_span}]]
}
set ptlb_y [snap [expr {$core_y0 + $macro_gap + ($ptlb_span - $ptlb_height) / 2}] $core_y0 $macro_pitch]
set ptlb_x [snap [expr {$core_x0 + $macro_gap}] $core_x0 $site_width]

# PLACEMENT
foreach inst $ptlb {
    set way [way_of $inst]
    set x [expr {$way == 0 ? $ptlb_x : [snap [expr {$ptlb_x + $ram_width + $ptlb_channel}] $core_x0 $site_width]}]
    set y [expr {[string match *tag* [$inst getName]] ? [snap [expr {$ptlb_y + $ram_height}] $core_y0 $macro_pitch] : $ptlb_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$way == 0 ? "MY" : "R0"}] -exact
}
foreach inst $pde {
    set way [way_of $inst]
    set tag [string match *tag* [$inst getName]]
    set x [expr {$tag ? $pde_x : [snap [expr {$pde_x + $cache_width + $pde_channel}] $core_x0 $site_width]}]
    set y [expr {$core_y1 - ($way + 1) * $cache_step}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$tag ? "MY" : "R0"}] -exact
}
foreach inst [concat $ptlb $pde] { $inst setPlacementStatus FIRM }
