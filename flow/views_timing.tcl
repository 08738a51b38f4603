source flow/settings.tcl
set views $::env(VIEWS)
set corner $::env(CORNER)

# LIBRARIES OF ONE CORNER
# The SRAMs have one typical view, read at every corner.
foreach vt {LVT SLVT RVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
        if {[llength $found] != 1} { error "views: [llength $found] Liberty files of $group $vt at $corner" }
        read_liberty [lindex $found 0]
    }
}
foreach master $macro_masters { read_liberty $platform/lib/NLDM/$master.lib }
read_db $build/7_eco.odb
set_thread_count $threads

# ROUTED TIMING
set ::clock_tree_built 1
read_spef $views/zincite_itp.spef
read_sdc $views/func_model.sdc
report_checks -path_delay min_max -format end -group_path_count 1 -digits 1

write_timing_model -library_name zincite_itp_$corner $views/zincite_itp_$corner.lib
puts "views: timing model at $corner"
