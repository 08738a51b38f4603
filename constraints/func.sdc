source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] budgets.tcl]

# CLOCKS
set core_period 1111
set fab_period 2000
set tck_period 40000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $fab_period}] [get_clocks fab_clk]
set_clock_uncertainty -setup [expr {0.03 * $tck_period}] [get_clocks tck]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode: the group muxes pass the undelayed core clock and the
# fabric flops take fab_clk.
set_case_analysis 0 [get_ports test_mode]
# Scan flops capture their functional input and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 6 [all_outputs]

# CORE CLOCK PORTS
port_budget core_clk 500 {ftq_* redir_*}
port_budget core_clk 445 {itlb_*}
port_budget core_clk 610 {l2_*}
port_budget core_clk [expr {$core_period / 2.0}] {core_rst_n test_mode scan_en scan_in* scan_out*}

# SCAN LATCH INPUTS
# Setup from scan_in to the lockup latches has two core clock cycles in this
# mode, and hold stays at the launch edge. Reason: with scan_en at 0 (case
# analysis above) no bit that a latch holds is ever captured, so any number
# of cycles is true, while shift must delay scan_in at FF until the latches
# have closed (constraints/shift.sdc), and that delay broke the one-cycle
# setup check at SS here, which guards nothing (runs/18_timed_shift.rst). The
# path stays timed, so scan_in stays a synchronous input of this mode.
# Proof: each scan_in net reaches its chain's lockup latch alone, and the
# latch's output reaches only the SI pin of the chain's first flop
# (check_layout.tcl, item scan/lockup_loads, run on the final layout by make
# check-chains-final); that flop's SE comes from scan_en (item scan/enable);
# and an SDFH flop takes D whenever SE is 0 (its Liberty function). Before
# the chains are stitched there are no latches, and nothing is relaxed. The
# latches are found among all cells by their master and name, so that no
# query names a cell that the netlist does not have yet.
set lockup_inputs {}
foreach latch [get_cells -quiet -filter "ref_name =~ DLL*" *] {
    if {[string match scan_lockup_* [get_full_name $latch]]} {
        lappend lockup_inputs [get_pins [get_full_name $latch]/D]
    }
}
if {[llength $lockup_inputs]} {
    # Two cycles for setup: with scan_en at 0 the latches' bits are never captured (above).
    set_multicycle_path -setup 2 -from [get_ports scan_in*] -to $lockup_inputs
    # Hold back at the launch edge, where it was before the setup was moved.
    set_multicycle_path -hold 1 -from [get_ports scan_in*] -to $lockup_inputs
}

# FABRIC CLOCK PORTS
port_budget fab_clk 1000 {ahb_*}
port_budget fab_clk [expr {$fab_period / 2.0}] {fab_rst_n}

# RESET PINS
# core_rst_n and fab_rst_n fall and rise at any time, and in this mode each
# reaches only the first stage of its own two-stage synchronizer. The pin is
# asynchronous, so its path is bounded by one period of its clock and has no
# hold check.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_max_delay -ignore_clock_latency -from [get_ports fab_rst_n] $fab_period
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# TAP PORTS
port_budget tck [expr {$tck_period / 2.0}] {tms tdi trst_n}
# TDO changes on the falling edge of tck, so its budget counts from that edge.
set_output_delay {*}[at_mean_arrival tck] -clock_fall -max [expr {$tck_period / 2.0}] [get_ports tdo]
set_output_delay {*}[at_mean_arrival tck] -clock_fall -min 0 [get_ports tdo]

# CROSSINGS
# fab_clk and tck are asynchronous to core_clk. Every crossing goes through a
# four-phase handshake whose data is held until acknowledged, so the data only
# has to arrive within one period of the faster clock.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk] $core_period
# Hold across these crossings is meaningless, since the edges drift freely.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
