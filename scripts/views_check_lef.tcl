source flow/settings.tcl
read_lef $tech_lef
read_lef $::env(LEF)
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    global failures
    puts "views_check: FAIL lef $message"
    incr failures
}

set master ""
foreach lib [$db getLibs] {
    set found [$lib findMaster zincite_itp]
    if {$found ne "NULL"} { set master $found }
}
if {$master eq ""} {
    puts "views_check: FAIL lef no macro zincite_itp in $::env(LEF)"
    exit 1
}
set width [$master getWidth]
set height [$master getHeight]
puts [format "views_check: lef macro zincite_itp %.3f x %.3f um" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

# SIGNAL PINS
# Every port bit of the netlist needs a pin on the pin layers, at an edge.
set ports {}
set input [open $::env(PORTS)]
while {[gets $input line] >= 0} {
    lassign $line name direction
    dict set ports $name $direction
}
close $input

set counts {}
set seen {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} continue
    dict set seen $name 1
    if {![dict exists $ports $name]} {
        fail "pin $name is not a port of the netlist"
        continue
    }
    set places {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            set side ""
            if {[$box xMin] <= 0} { set side W } elseif {[$box xMax] >= $width} { set side E } elseif {[$box yMin] <= 0} { set side S } elseif {[$box yMax] >= $height} { set side N }
            if {$layer ni [concat $pin_layers_horizontal $pin_layers_vertical]} { fail "pin $name on $layer" }
            if {$side eq ""} { fail "pin $name on $layer off the edges" }
            lappend places "$layer $side"
        }
    }
    if {![llength $places]} { fail "pin $name has no shape" }
    foreach place [lsort -unique $places] { dict incr counts $place }
}
foreach name [dict keys $ports] {
    if {![dict exists $seen $name]} { fail "port $name has no pin" }
}
puts "views_check: lef [dict size $seen] signal pins for [dict size $ports] port bits"
foreach place [lsort [dict keys $counts]] { puts "views_check: lef   pins on $place: [dict get $counts $place]" }

# POWER PINS
# The bumps land on the M8 and M9 straps.
foreach {net type} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL"} {
        fail "no $net pin"
        continue
    }
    if {[$mterm getSigType] ne $type} { fail "$net is [$mterm getSigType], not $type" }
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL"} { dict incr shapes [[$box getTechLayer] getName] }
        }
    }
    foreach layer {M8 M9} {
        if {![dict exists $shapes $layer]} { fail "$net has no shape on $layer" }
    }
    set summary [lmap layer {M8 M9} { expr {[dict exists $shapes $layer] ? "[dict get $shapes $layer] on $layer" : "none on $layer"} }]
    puts "views_check: lef $net ($type) [join $summary {, }]"
}

# OBSTRUCTIONS
set blocked {}
foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL"} { dict incr blocked [[$box getTechLayer] getName] }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $blocked $layer]} { fail "no obstruction on $layer" }
}
puts "views_check: lef obstructions on [lsort [dict keys $blocked]]"

if {$failures} {
    puts "views_check: FAIL lef $failures faults in $::env(LEF)"
    exit 1
}
puts "views_check: PASS lef $::env(LEF)"
