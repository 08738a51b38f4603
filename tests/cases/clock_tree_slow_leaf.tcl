# The clock net that reaches a group 0 flop loaded with 100 fF more, as a
# weak or overloaded leaf would be: group 0's skew must then fail.
set flop_clock [get_pins {u_walker_pool.la_hold_valid$_SDFF_PP0_/CLK}]
set_load 100 [get_nets -of_objects $flop_clock]
