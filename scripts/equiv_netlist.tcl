source flow/settings.tcl
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/4_global.odb"}]
load_design $database
set block [ord::get_db_block]
if {[info exists ::env(FAULTS)]} { source $::env(FAULTS) }

# SCAN OUTPUTS
# The chains are not stitched yet, so scan_out is compared on neither side.
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}

# OPEN SCAN INPUTS
# The equivalence check refuses an input pin without a source. An open SI
# takes the SE net of its own flop, which the check holds at 0, so the flop
# loads D exactly as before and the logic compared is unchanged.
set tied 0
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL" || [$scan_input getNet] ne "NULL"} continue
    $scan_input connect [[$inst findITerm SE] getNet]
    incr tied
}
puts "netlist: $tied open scan inputs tied to their scan enable"

# The reference reads the same libraries, for the cells that the RTL instantiates.
set listing [open $::env(LIBRARIES) w]
puts $listing [join $slow_libs \n]
close $listing
write_verilog -remove_cells $tap_cell $::env(NETLIST)
