source scripts/check_design.tcl

set corner $::env(CORNER)
load_routed [list $corner]

# SHIFT MODE
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]

# ARRIVALS
# The rising clock edge at the four group mux outputs, and at each lockup
# latch with the earliest change of its data, all after the edge at the
# core_clk port, for the run record. The data's delay is taken from the
# scan_in pin, whatever edge its input delay counts from.
proc rising_arrival {pin} {
    sta::redirect_string_begin
    report_arrival -digits 1 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\((core_clk\S*) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        fail write_sdf "no clock arrival at [get_full_name $pin]:\n$text"
    }
    return [list $clock $early $late]
}

foreach group {0 1 2 3} {
    set pin [get_pins "u_clock_reset.u_group_mux$group.u_mux/Y"]
    lassign [rising_arrival $pin] clock early late
    puts [format "write_sdf: G%d clock %s at %s to %s ps" $group $clock $early $late]
}

set latches {}
foreach cell [get_cells -filter "ref_name =~ DLL*" scan_lockup_*] { lappend latches [get_full_name $cell] }
foreach latch [lsort -dictionary $latches] {
    lassign [rising_arrival [get_pins $latch/CLK]] clock early late
    set path [find_timing_paths -path_delay min -to [get_pins $latch/D]]
    if {[llength $path] != 1} { fail write_sdf "no hold path to $latch/D" }
    set points [get_property $path points]
    set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    puts [format "write_sdf: %s data at %.1f ps, clock at %s to %s ps" $latch $data $early $late]
}

# SDF
write_sdf -divider . -digits 4 -no_timestamp $::env(SDF)
set instances [llength [get_cells *]]
puts "write_sdf: $corner delays of $instances instances to $::env(SDF)"
