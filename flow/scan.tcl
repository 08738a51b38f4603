source flow/settings.tcl
load_design $build/2_grid.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of its drive and threshold, under its own
# name, and SE takes scan_en. SI stays open until the chains are stitched
# after global placement.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }
set flops {}
foreach inst [$block getInsts] {
    set scan [scan_candidate $inst]
    if {$scan ne ""} { lappend flops [list $inst $scan] }
}
foreach entry $flops {
    lassign $entry inst scan
    set name [$inst getName]
    set nets {}
    foreach term {CLK D QN} { dict set nets $term [[$inst findITerm $term] getNet] }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $scan] $name]
    dict for {term net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $term] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
}
global_connect
puts "scan: [llength $flops] flops swapped"

save_stage 3_scan
