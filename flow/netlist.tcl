source flow/settings.tcl
load_design $build/$::env(STAGE).odb
write_verilog $build/$::env(STAGE).v
