source flow/settings.tcl
set views $::env(VIEWS)
set mode $::env(MODE)
load_design $build/7_eco.odb

# The port budgets count from the routed clock arrival, so the extraction
# is read ahead of the constraints.
set ::clock_tree_built 1
read_spef $views/zincite_itp.spef
read_sdc constraints/$mode.sdc
write_sdc -digits 3 $views/zincite_itp_$mode.sdc
puts "views: constraints of mode $mode"
