source flow/settings.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_detail"}]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $build/$stage.def

# The supply straps are left out so that the cells and macros show.
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/$stage.png
