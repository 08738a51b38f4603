# Group 2's mux held on the undelayed clock, as a select stuck low would leave it.
set_case_analysis 1 [get_pins u_clock_reset.u_group_mux2.u_mux/A2]
set_case_analysis 0 [get_pins u_clock_reset.u_group_mux2.u_mux/B2]
