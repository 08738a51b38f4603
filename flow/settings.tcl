# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set build build/flow
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set macro_masters {fakeram_256x64 fakeram7_128x64}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
foreach master $macro_masters { lappend cell_lefs $platform/lef/$master.lef }
set slow_libs {}
foreach vt {LVT SLVT RVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend slow_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach master $macro_masters { lappend slow_libs $platform/lib/NLDM/$master.lib }
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]

# FLOORPLAN
set site asap7sc7p5t
set utilization 0.53
set aspect 1.5                ;# core height over width
set core_margin 2.16          ;# die edge to core edge, 8 rows
set macro_pitch 2.16          ;# rows (0.27 um) and M4 tracks (0.048 um) coincide every 2.16 um
set macro_gap 14.0            ;# least channel beside a macro, so that its rows get taps
set ptlb_channel 18.0
set pde_channel 18.0
set macro_halo 1.08           ;# rows cut around each macro

# PINS
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# GRID
set bump_pitch 50.0
set bump_size 16.0

# PLACEMENT
set place_density 0.62
set dont_use {*/DFFHQx4_* */*x1p*_ASAP7* */*xp*_ASAP7*}
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set min_routing_layer M2
set max_routing_layer M7

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 30
set macro_clock_lead 60       ;# SRAM input hold of 50 ps and its derate
set hold_margin 10
set eco_hold_margin 15        ;# the routed repair keeps more in hand for sign-off's own extraction

# ROUTING AND FILL
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# LOADING
proc load_design {database} {
    global slow_libs threads dont_use
    foreach lib $slow_libs { read_liberty $lib }
    read_db $database
    set_thread_count $threads
    set_dont_use $dont_use
}

# Both corners in one session, for repair and reports after the clock tree.
proc load_corners {database} {
    global slow_libs fast_libs threads dont_use
    define_corners slow fast
    foreach lib $slow_libs { read_liberty -corner slow $lib }
    foreach lib $fast_libs { read_liberty -corner fast $lib }
    read_db $database
    set_thread_count $threads
    set_dont_use $dont_use
}

proc load_timing {sdc} {
    global platform
    read_sdc $sdc
    source $platform/setRC.tcl
}

# Flops that become scan flops: every DFFHQN but the TAP's, which keeps tck
# and stays off the chains.
proc scan_candidate {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} { return "" }
    if {[string match u_tap* [$inst getName]]} { return "" }
    return SDFHx${drive}_ASAP7_75t_$vt
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
}
