source flow/settings.tcl
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/4_global.odb"}]
set constraints [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/flow.sdc"}]
set listed 20                 ;# offenders printed for each check
set passed 0
set failed 0

# Every offender gets a line of its own, up to the listed count.
proc result {item offenders} {
    global passed failed listed
    if {![llength $offenders]} {
        incr passed
        puts "PASS $item"
        return
    }
    incr failed
    foreach offender [lrange $offenders 0 [expr {$listed - 1}]] { puts "FAIL $item: $offender" }
    if {[llength $offenders] > $listed} { puts "FAIL $item: [expr {[llength $offenders] - $listed}] more" }
}

proc finish {} {
    global passed failed
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

# DESIGN
foreach input [list $database $constraints] {
    if {![file exists $input]} {
        result inputs [list "$input is missing"]
        finish
    }
}
if {[catch {load_design $database} message]} {
    result inputs [list $message]
    finish
}
set block [ord::get_db_block]
if {[info exists ::env(FAULTS)]} { source $::env(FAULTS) }

# QUERY WRAPPERS
# The timer warns of a query that matches nothing, but not under -quiet,
# which port_budget uses for the input and output halves of its patterns.
# So while the constraints are read, each pattern of a quiet query in a
# project file is tried alone, without its filter.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query timer_$query
    proc $query args [string map [list QUERY $query] {
        set caller [info frame -1]
        set flags {}
        set patterns {}
        set quiet 0
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            switch -glob -- $word {
                -quiet { set quiet 1 }
                -filter { incr index }
                -hsc { lappend flags $word [lindex $args [incr index]] }
                -of_objects { set quiet 0; break }
                -* { lappend flags $word }
                default { lappend patterns {*}$word }
            }
        }
        if {$quiet && [dict exists $caller file] && [string match [pwd]/* [file normalize [dict get $caller file]]]} {
            set place "[file tail [dict get $caller file]]:[dict get $caller line]"
            foreach pattern $patterns {
                if {![dict exists $::unmatched "QUERY $pattern"] && ![llength [timer_QUERY -quiet {*}$flags $pattern]]} {
                    dict set ::unmatched "QUERY $pattern" "QUERY $pattern matches nothing ($place)"
                }
            }
        }
        timer_QUERY {*}$args
    }]
}

# CONSTRAINTS
set messages ""
set read_failed [catch {tee -quiet -variable messages [list load_timing $constraints]} message]
foreach query $queries {
    rename $query ""
    rename timer_$query $query
}
set no_match [dict values $unmatched]
set other {}
if {$read_failed} { lappend other "reading $constraints stopped: $message" }
foreach line [split $messages \n] {
    if {[string trim $line] eq "" || [string match {\[INFO *} $line]} continue
    if {[regexp {^\[WARNING STA-[0-9]+\] (.*(not found|does nothing).*)$} $line -> text]} {
        lappend no_match $text
    } else {
        lappend other $line
    }
}
result sdc/no_match $no_match
result sdc/messages $other

# UNCONSTRAINED ENDPOINTS
# The chains are stitched after global placement, so the SI pin of every
# scan flop is still open here and has no path that could be timed. Only an
# open SI is passed over. Once a chain drives it, it is judged like any data
# pin.
tee -quiet -variable report {check_setup -verbose -unconstrained_endpoints}
set endpoints {}
set expected 0
set unparsed {}
foreach line [split $report \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: There (?:are|is) ([0-9]+) unconstrained endpoints?\.$} $line -> count]} {
        incr expected $count
    } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
        lappend endpoints $pin
    } else {
        lappend unparsed "unparsed line '$line'"
    }
}
if {[llength $endpoints] != $expected} {
    lappend unparsed "the report counts $expected endpoints and lists [llength $endpoints]"
}
set open_scan 0
set unconstrained $unparsed
foreach pin $endpoints {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set term [string range $pin [expr {$slash + 1}] end]
    if {$term eq "SI" && $inst ne "NULL" && [string match SDF* [[$inst getMaster] getName]] &&
        [[$inst findITerm SI] getNet] eq "NULL"} {
        incr open_scan
        continue
    }
    lappend unconstrained $pin
}
puts "NOTE endpoints/unconstrained: $open_scan open scan inputs passed over"
result endpoints/unconstrained $unconstrained

# MACROS
set dbu [$block getDefUnits]
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set unplaced {}
set outside {}
set overlaps {}
set off_grid {}
set orientations {}
foreach inst $macros {
    set name [$inst getName]
    if {![$inst isPlaced]} {
        lappend unplaced "$name is [$inst getPlacementStatus]"
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside "$name spans ([um [$box xMin]] [um [$box yMin]]) to ([um [$box xMax]] [um [$box yMax]]), outside the core"
    }
    foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {$edge % $grid} {
            lappend off_grid "$name has an edge at [um $edge] um, off the manufacturing grid of [um $grid] um"
            break
        }
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        lappend off_grid "$name at ([um [$box xMin]] [um [$box yMin]]) is off the site grid of [um $site_width] x [um $row_height] um"
    }
    if {[$inst getOrient] ni {R0 MY}} { lappend orientations "$name is [$inst getOrient]" }
    foreach other $macros {
        if {[$other getName] <= $name || ![$other isPlaced]} continue
        set peer [$other getBBox]
        if {[$box xMax] > [$peer xMin] && [$peer xMax] > [$box xMin] && [$box yMax] > [$peer yMin] && [$peer yMax] > [$box yMin]} {
            lappend overlaps "$name overlaps [$other getName]"
        }
    }
}
if {![llength $macros]} { lappend unplaced "the design holds no macro" }
result macros/placed $unplaced
result macros/core $outside
result macros/overlap $overlaps
result macros/grid $off_grid
result macros/orientation $orientations

# SUPPLIES
# Power pins must sit on VDD and ground pins on VSS.
set rails {POWER VDD GROUND VSS}
set supply_terms {}
set unconnected {}
set checked 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $supply_terms $master_name]} {
        set terms {}
        foreach mterm [$master getMTerms] {
            if {[dict exists $rails [$mterm getSigType]]} { lappend terms [$mterm getName] [dict get $rails [$mterm getSigType]] }
        }
        dict set supply_terms $master_name $terms
    }
    foreach {term rail} [dict get $supply_terms $master_name] {
        incr checked
        set net [[$inst findITerm $term] getNet]
        set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
        if {$net_name ne $rail} { lappend unconnected "[$inst getName]/$term is on $net_name, not $rail" }
    }
}
puts "NOTE supply/pins: $checked supply pins of [llength [$block getInsts]] instances checked"
result supply/pins $unconnected

finish
