set block [ord::get_db_block]

# MACRO FAULTS
[$block findInst u_ptlb.u_data0.u_macro] setPlacementStatus UNPLACED

set core [$block getCoreArea]
set moved [$block findInst u_ptlb.u_data1.u_macro]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[$core xMax] - 5400}] [[$moved getBBox] yMin]

set peer [[$block findInst u_ptlb.u_tag1.u_macro] getBBox]
set stacked [$block findInst u_ptlb.u_tag0.u_macro]
$stacked setPlacementStatus PLACED
$stacked setLocation [expr {[$peer xMin] + 1080}] [$peer yMin]

set shifted [$block findInst {u_walk_cache.g_way[3].u_tag.u_macro}]
$shifted setPlacementStatus PLACED
$shifted setLocation [expr {[[$shifted getBBox] xMin] + 1}] [[$shifted getBBox] yMin]

set turned [$block findInst {u_walk_cache.g_way[2].u_ptr.u_macro}]
set corner [$turned getBBox]
set x [$corner xMin]
set y [$corner yMin]
$turned setPlacementStatus PLACED
$turned setOrient R180
$turned setLocation $x $y

# The kit's manufacturing grid is one database unit, which no placement can
# miss, so the case coarsens it to two units. Every other macro stays on it.
[[ord::get_db] getTech] setManufacturingGrid 2

# SUPPLY FAULTS
# The first tap cell loses its VDD pin and the second has VSS on VDD.
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_L"} { lappend taps $inst }
    if {[llength $taps] == 2} break
}
[[lindex $taps 0] findITerm VDD] disconnect
[[lindex $taps 1] findITerm VSS] connect [$block findNet VDD]
