models/fakeram_256x64.sv
models/fakeram7_128x64.sv
tb/itp_bench_pkg.sv
tb/itp_page_memory.sv
tb/itp_ref_model.sv
tb/itp_l2_model.sv
tb/itp_itlb_scoreboard.sv
tb/itp_ahb_master.sv
tb/itp_tap_driver.sv
tb/zincite_itp_tb.sv
