source flow/settings.tcl
set views $::env(VIEWS)
set corner $::env(CORNER)

# LIBRARIES OF ONE CORNER
# The cell libraries of the flow's SS set, at the named corner. The SRAMs
# have one typical view, read at every corner.
foreach lib $slow_libs {
    set master [file rootname [file tail $lib]]
    if {$master ni $macro_masters} { set lib [string map [list _SS_ _${corner}_] $lib] }
    if {![file exists $lib]} { error "views: no Liberty $lib" }
    read_liberty $lib
}
read_db $build/7_eco.odb
set_thread_count $threads

# ROUTED TIMING
set ::clock_tree_built 1
read_spef $views/zincite_itp.spef
read_sdc $views/func_model.sdc
report_checks -path_delay min_max -format end -group_path_count 1 -digits 1

write_timing_model -library_name zincite_itp_$corner $views/zincite_itp_$corner.lib
puts "views: timing model at $corner"
