// March C- controller for all twelve macros, with port closing before the run.
module itp_mbist
  import itp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // TAP SIDE
  input  logic                   mbist_start,
  output logic                   mbist_done,
  output logic [11:0]            mbist_fail_all,

  // UNITS
  output logic                   mbist_close,
  output logic                   mbist_clear,
  input  logic                   ptlb_quiet,
  input  logic                   pool_quiet,
  input  logic                   l2_quiet,
  input  logic                   delta_quiet,
  output mbist_bus_t             mbist_bus,
  input  logic [11:0]            mbist_fail
);

endmodule
