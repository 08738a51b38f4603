source flow/settings.tcl
suppress_message STA 1212

# Reads the routed design with its extracted parasitics at the named kit
# corners, with the macro views that sign-off reads.
proc load_routed {corners} {
    global slow_libs tech_lef cell_lefs macro_masters build
    if {[llength $corners] > 1} { define_corners {*}$corners }
    foreach corner $corners {
        foreach lib $slow_libs {
            set master [file rootname [file tail $lib]]
            if {$master in $macro_masters} { set lib $build/macros/$master.lib }
            set lib [string map [list _SS_ _${corner}_] $lib]
            # SEQ_LIB_DIR: a folder of sequential libraries to read in place
            # of the kit's, such as the copies that a sign-off run writes.
            if {[info exists ::env(SEQ_LIB_DIR)] && [string match *_SEQ_* [file tail $lib]]} {
                set lib [file join $::env(SEQ_LIB_DIR) [string map {.lib.gz .lib} [file tail $lib]]]
                if {![file exists $lib]} { fail load_routed "no $lib" }
            }
            if {[llength $corners] > 1} { read_liberty -corner $corner $lib } else { read_liberty $lib }
        }
    }
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_def $::env(DEF)
    set_thread_count $::env(THREADS)
    set start [clock seconds]
    read_spef $::env(SPEF)
    puts "load_routed: parasitics read in [expr {[clock seconds] - $start}] s"
}

proc fail {check message} {
    puts "$check: FAIL $message"
    exit 1
}

# Annotates the activity of one run, and fails unless it covers at least
# 95% of the pins.
proc read_activity {check scope saif} {
    if {![file exists $saif]} { fail $check "no activity file $saif" }
    read_saif -scope $scope $saif
    sta::redirect_string_begin
    report_activity_annotation
    set text [sta::redirect_string_end]
    if {![regexp {saif\s+(\d+)} $text -> annotated] || ![regexp {unannotated\s+(\d+)} $text -> unannotated]} {
        fail $check "no activity annotation from $saif"
    }
    set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
    puts [format "%s: %s annotates %.1f%% of the pins" $check [file tail $saif] $share]
    if {$share < 95.0} { fail $check [format "%s annotates only %.1f%% of the pins" $saif $share] }
}

# Standard-cell power in mW: the total less macros and pads, whose views
# carry no power of their own.
proc cell_power_mw {check} {
    sta::redirect_string_begin
    report_power -digits 6
    set text [sta::redirect_string_end]
    puts $text
    set power {}
    foreach line [split $text "\n"] {
        if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
            dict set power $group $total
        }
    }
    foreach group {Total Macro Pad} {
        if {![dict exists $power $group] || ![string is double -strict [dict get $power $group]]} {
            fail $check "no $group row in the power report"
        }
    }
    return [expr {1e3 * ([dict get $power Total] - [dict get $power Macro] - [dict get $power Pad])}]
}
