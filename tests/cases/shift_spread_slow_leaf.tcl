# The clock leaf net of a group 0 flop loaded with 1,000 fF more, as a
# broken leaf would be: the flops on that net then see their clock far from
# the group's mean, and the spread in shift must fail.
set flop_clock [get_pins {u_walker_pool.la_hold_valid$_SDFF_PP0_/CLK}]
set_load 1000 [get_nets -of_objects $flop_clock]
