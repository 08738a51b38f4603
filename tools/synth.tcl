set netlist [lindex $argv 0]
set reports [lindex $argv 1]
set sources [lrange $argv 2 end]
set platform $env(FLOW_HOME)/platforms/asap7
set thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]

# LIBRARIES
# The slow corner, LVT first because the first library sets the units, then
# SLVT and RVT, and the macros last.
foreach vt {LVT SLVT RVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_128x64.lib

# CELLS
# DFFHQx4 has no scan twin, scan flops are swapped in after the floorplan,
# and only the clock gates that the RTL instantiates are wanted. The small
# xp cells are hard to reach on M1 and M2.
set_dont_use {*/DFFHQx4_* */SDF* */ICG* */*x1p*_ASAP7* */*xp*_ASAP7*}

# SETTINGS
set_thread_count $thread_count
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top zincite_itp {*}$sources
read_sdc -read_dir /opt/signoff constraints/func.sdc

# SYNTHESIS
# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -stages [file rootname $netlist]_stages

# RESULTS
file mkdir $reports
report_results > $reports/synth_results.rpt
report_cell_usage -flat > $reports/synth_cells.rpt
report_design_area > $reports/synth_area.rpt
report_checks -path_count 10 > $reports/synth_timing.rpt
write_netlist $netlist
