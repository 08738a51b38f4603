# MODE
# Placement repairs the functional and test paths together, so test_mode and
# scan_en stay free. The clocks are ideal until the tree is built, which
# keeps the stagger delay out of these paths.
source [file join [file dirname [info script]] func.sdc]
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# FABRIC PORTS IN TEST MODE
# The fabric registers capture on the core clock in test mode, where their
# ports have half the core period.
set test_outside [at_mean_arrival core_clk]
set fabric_inputs [get_ports -filter "direction == input" {ahb_* fab_rst_n}]
set fabric_outputs [get_ports -filter "direction == output" {ahb_*}]
set_input_delay {*}$test_outside -max [expr {$core_period / 2.0}] -add_delay $fabric_inputs
set_input_delay {*}$test_outside -min 0 -add_delay $fabric_inputs
set_output_delay {*}$test_outside -max [expr {$core_period / 2.0}] -add_delay $fabric_outputs
set_output_delay {*}$test_outside -min 0 -add_delay $fabric_outputs
