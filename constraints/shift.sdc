source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] budgets.tcl]

# CLOCKS
set core_period 4000
set fab_period 2000
set tck_period 40000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
create_clock -name tck -period $tck_period [get_ports tck]

# MODE
# Test mode: the fabric flops run on the core clock, and the reset
# synchronizers pass their pins through.
set_case_analysis 1 [get_ports test_mode]
# Shift: every group mux selects its delay-line tap, the scan flops take
# scan data and the SRAM wrappers stop their macro clocks.
set_case_analysis 1 [get_ports scan_en]

# STAGGER GROUP CLOCKS
# One clock on the output of each group mux, so that every port is judged
# against the mean arrival of its own group.
set group_clocks {}
foreach group {0 1 2 3} {
    set root [get_pins "*u_group_mux$group*u_mux/Y"]
    create_generated_clock -name core_clk_g$group -source [get_ports core_clk] -combinational $root
    lappend group_clocks core_clk_g$group
}
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks "core_clk $group_clocks"]
set_clock_uncertainty -setup [expr {0.03 * $fab_period}] [get_clocks fab_clk]
set_clock_uncertainty -setup [expr {0.03 * $tck_period}] [get_clocks tck]
set_clock_uncertainty -hold 8 [all_clocks]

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

# SCAN PORTS
# Chains cross every group, so their ports count from the undelayed clock
# where it reaches the lockup latches that take scan_in, as every other port
# counts from the clock at its own registers. at_mean_arrival weighs only
# edge-triggered registers and finds none on core_clk in this mode, so the
# reference is the clock pin of chain 0's latch: all sixteen hang on one
# buffer at the top of the tree, and their clocks arrive within 16 ps of each
# other (runs/09_stagger_lockup_shift.rst). Before the chains are stitched
# there are no latches, and the ports count from the clock's source.
#
# The tester changes scan_in at the core_clk edge at the block's pin, which
# comes 40 to 60 ps (FF) before the latches' clock. Counted from the latch
# pin, the hold repair left that gap open, and the timed shift simulation at
# FF lost a bit in 15 of 16 chains (runs/18_timed_shift.rst). The minimum
# input delay therefore counts from the pin's edge, so that the repair
# delays scan_in until the latches have closed.
set scan_ports [get_ports {test_mode scan_en scan_in* scan_out*}]
set reference [get_pins -quiet scan_lockup_0/CLK]
if {[llength $reference]} {
    set budget [expr {$core_period / 2.0}]
    foreach direction {input output} {
        set ports [get_ports -quiet -filter "direction == $direction" $scan_ports]
        set_${direction}_delay -clock core_clk -reference_pin $reference -max $budget $ports
        if {$direction eq "input"} {
            set_input_delay -clock core_clk -min 0 $ports
        } else {
            set_output_delay -clock core_clk -reference_pin $reference -min 0 $ports
        }
    }
} else {
    port_budget core_clk [expr {$core_period / 2.0}] $scan_ports
}

# GROUP PORTS
# Every other port counts from the group clock of the registers behind it.
# Where a port reaches registers of several groups, hold binds, because the
# groups span 750 ps and a budget of half the shift period still leaves
# 1.25 ns for setup: an input counts from the latest group among the registers that
# capture it, and an output from the earliest group among the registers that
# launch it. A port with no register behind it counts from group 3.
set group_of {}
foreach clock $group_clocks {
    foreach register [all_registers -clock $clock -cells] {
        dict set group_of [get_full_name $register] [lsearch $group_clocks $clock]
    }
}
proc port_group {group_of pins pick} {
    set groups {}
    foreach pin $pins {
        set name [get_full_name [get_cells -quiet -of_objects $pin]]
        if {[dict exists $group_of $name]} { lappend groups [dict get $group_of $name] }
    }
    if {![llength $groups]} { return 3 }
    return [tcl::mathfunc::$pick {*}$groups]
}
set ports_of {}
foreach port [get_ports -filter "direction == input" {ftq_* redir_* itlb_* l2_* ahb_* core_rst_n fab_rst_n}] {
    set group [port_group $group_of [get_fanout -from $port -endpoints_only -flat] max]
    dict lappend ports_of [lindex $group_clocks $group] [get_full_name $port]
}
foreach port [get_ports -filter "direction == output" {ftq_* redir_* itlb_* l2_* ahb_*}] {
    set group [port_group $group_of [get_fanin -to $port -startpoints_only -flat] min]
    dict lappend ports_of [lindex $group_clocks $group] [get_full_name $port]
}
dict for {clock names} $ports_of {
    port_budget $clock [expr {$core_period / 2.0}] $names
}

# TAP PORTS
port_budget tck [expr {$tck_period / 2.0}] {tms tdi trst_n}
# TDO changes on the falling edge of tck, so its budget counts from that edge.
set_output_delay {*}[at_mean_arrival tck] -clock_fall -max [expr {$tck_period / 2.0}] [get_ports tdo]
set_output_delay {*}[at_mean_arrival tck] -clock_fall -min 0 [get_ports tdo]

# CROSSINGS
# tck is asynchronous to the core clocks, and the MBIST handshake holds its
# data until acknowledged, so one core period bounds it. Hold across this
# crossing is meaningless, since the edges drift freely. The start level
# from the TAP ends at a scan flop's D pin, which this mode does not time, so
# only the crossing into tck is left.
set_max_delay -ignore_clock_latency -from [get_clocks "core_clk $group_clocks"] -to [get_clocks tck] $core_period
set_false_path -hold -from [get_clocks "core_clk $group_clocks"] -to [get_clocks tck]

# FUNCTIONAL INPUTS OF THE SCAN FLOPS
# With scan_en high every scan flop takes SI, so no path into its D pin is
# captured. The cells' D check arcs carry no scan-enable condition, so the
# timer would still check them: between stagger groups those paths differ by
# up to 750 ps and showed 5,228 hold misses, and from the ports, which count
# from one group's mean arrival, they asked for 4,706 hold buffers in the
# routed repair. This mode therefore disables the setup and hold arcs from
# CLK to D on the scan-flop masters, so that D is untimed in both checks
# alike and no port is left with setup timed and hold cut. Proof: an SDFH
# flop takes SI whenever SE is 1 (its Liberty function); every SDFH in the
# block is a chain flop, and check_layout.tcl's item scan/enable, run in the
# landing checks, traces each one's SE through buffers to scan_en, which this
# mode holds at 1. The shift simulation of the final netlist (make scan-sim)
# shows every chain shifting while its D pins change.
set_disable_timing -from CLK -to D [get_lib_cells {*/SDFHx1_ASAP7_75t_* */SDFHx2_ASAP7_75t_* */SDFHx3_ASAP7_75t_* */SDFHx4_ASAP7_75t_*}]
set launch_flops [all_registers -edge_triggered]

# CLOCK GATE ENABLES
# In shift every unit's clock gate is held open by its test enable, which
# scan_en drives, so the functional enable is not looked at. The gates of the
# SRAM wrappers tie their test enable low and take scan_en into their enable,
# which the case analysis above already holds.
set unit_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_false_path -hold -from $launch_flops -to [get_pins -of_objects $unit_gates -filter "name == ENA"]
