// IEEE 1149.1 TAP controller with IDCODE, BYPASS and the MBIST data registers.
module itp_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        mbist_start,
  input  logic        mbist_done,
  input  logic [11:0] mbist_fail_all
);

endmodule
