// Stagger delay lines and group muxes, test clock mux, reset synchronizers and the L2 flush handshake.
module itp_clock_reset (
  input  logic       core_clk,
  input  logic       fab_clk,
  input  logic       core_rst_n,
  input  logic       fab_rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] clk_g,
  output logic       fab_clk_mux,
  output logic       core_rst,
  output logic       fab_rst,
  output logic       l2_flush_req,
  input  logic       l2_flush_ack
);

endmodule
