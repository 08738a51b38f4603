source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(DEF)

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
puts "extract: [llength [get_nets *]] nets to $::env(SPEF)"
