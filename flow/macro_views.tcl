lassign $argv source target
set input [open $source]
set output [open $target w]

# POWER TABLES
# Internal power and leakage are dropped, because sign-off adds each macro's
# own power figure on top of what the view gives.
set depth 0
while {[gets $input line] >= 0} {
    if {$depth == 0 && [regexp {^\s*internal_power\s*\(} $line]} { set depth 1; continue }
    if {$depth > 0} {
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        continue
    }
    if {[regexp {^(\s*)cell_leakage_power\s*:} $line -> indent]} { set line "${indent}cell_leakage_power : 0;" }
    puts $output $line
}
close $input
close $output
