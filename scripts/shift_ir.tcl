source scripts/check_design.tcl

set workload $::env(WORKLOAD)
set out $::env(OUT)
set sdc [dict get {shift shift load func} $workload]
set scope [dict get {shift shift_activity_tb/dut load zincite_itp_tb/dut} $workload]

load_routed TT
set ::clock_tree_built 1
read_sdc constraints/$sdc.sdc
set_propagated_clock [all_clocks]
read_activity shift_ir $scope $::env(SAIF)
puts [format "shift_ir: %s standard cells %.3f mW at TT" $workload [cell_power_mw shift_ir]]

# MACROS
# Each SRAM draws a fixed power in place of its Liberty, 0.3 mW in shift
# and the [power] section's figure at full load.
set macro_mw {}
set channel [open $out/macro_mw.txt]
foreach {master milliwatts} [read $channel] {
    dict set macro_mw $master [expr {$workload eq "shift" ? 0.3 : $milliwatts}]
}
close $channel
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_mw $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] * 1e-3}]
        incr macros
    }
}
if {$macros != 12} { fail shift_ir "$macros SRAM macros found, not 12" }

# LAYER RESISTANCE
# The kit's RC table stops at M7, so M8 and M9 take the resistance of the
# extraction rules at their drawn width.
source $platform/setRC.tcl
foreach layer {8 9} {
    set channel [open $platform/rcx_patterns.rules]
    set rules [read $channel]
    close $channel
    if {![regexp "Metal $layer RESOVER 0\nDIST count \\d+ width \\S+\n\\S+ \\S+ \\S+ (\\S+)" $rules -> resistance]} {
        fail shift_ir "no resistance of M$layer in the extraction rules"
    }
    set_layer_rc -layer M$layer -resistance $resistance
}

# RAILS
# Each rail is fed at the bump points of the [power] section only.
set supply 0.7
set limit_mv [expr {0.024 * $supply * 1e3}]
set failures 0
foreach {net voltage} [list VDD $supply VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $voltage
    analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/${workload}_$net.volt
    set worst 0.0
    set nodes 0
    set channel [open $out/${workload}_$net.volt]
    while {[gets $channel line] >= 0} {
        set fields [split [string map {" " ""} $line] ","]
        if {[llength $fields] < 4 || ![string is double -strict [lindex $fields end]]} continue
        set drop [expr {abs([lindex $fields end] - $voltage) * 1e3}]
        if {$drop > $worst} { set worst $drop }
        incr nodes
    }
    close $channel
    if {$nodes == 0} { fail shift_ir "no node voltages in $out/${workload}_$net.volt" }
    puts [format "shift_ir: %s %s worst static drop %.2f mV (%.2f%% of %.1f V) over %d nodes" \
        $workload $net $worst [expr {$worst / $supply / 10.0}] $supply $nodes]
    if {$worst > $limit_mv} { incr failures }
}

# The full-load drop is sign-off's to judge, and is reported here for its map only.
if {$workload eq "shift"} {
    if {$failures > 0} { fail shift_ir [format "static drop in shift above %.1f mV" $limit_mv] }
    puts "shift_ir: PASS"
}
