# PORT BUDGET PROCS

# Input and output delays of every port that matches, counted from the mean
# clock arrival at the registers.
proc port_budget {clock budget patterns} {
    set outside [at_mean_arrival $clock]
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}
