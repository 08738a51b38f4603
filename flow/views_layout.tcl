source flow/settings.tcl
set views $::env(VIEWS)
load_design $build/7_eco.odb
set block [ord::get_db_block]

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views/zincite_itp.lef

# PARASITICS
# The kit's extraction rules hold one corner (DensityModel 0), so every
# timing corner reads this one SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/zincite_itp.spef
puts "views: SPEF of [llength [$block getNets]] nets"
