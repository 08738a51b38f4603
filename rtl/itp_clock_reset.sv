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

  // STAGGER
  logic [3:0] tap;
  logic       shift;

  assign shift = test_mode & scan_en;

  itp_delay_line u_delay_line (
    .clk_in (core_clk),
    .tap    (tap)
  );

  // Group 0 also passes through a mux, so all four groups see the same cell.
  itp_clock_mux u_group_mux0 (
    .clk0    (core_clk),
    .clk1    (tap[0]),
    .sel     (shift),
    .clk_out (clk_g[0])
  );

  itp_clock_mux u_group_mux1 (
    .clk0    (core_clk),
    .clk1    (tap[1]),
    .sel     (shift),
    .clk_out (clk_g[1])
  );

  itp_clock_mux u_group_mux2 (
    .clk0    (core_clk),
    .clk1    (tap[2]),
    .sel     (shift),
    .clk_out (clk_g[2])
  );

  itp_clock_mux u_group_mux3 (
    .clk0    (core_clk),
    .clk1    (tap[3]),
    .sel     (shift),
    .clk_out (clk_g[3])
  );

  // FABRIC CLOCK
  itp_clock_mux u_fab_mux (
    .clk0    (fab_clk),
    .clk1    (clk_g[3]),
    .sel     (test_mode),
    .clk_out (fab_clk_mux)
  );

  // RESET SYNCHRONIZERS
  logic core_rst_sync;

  itp_reset_sync u_core_reset_sync (
    .clk       (clk_g[3]),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst_sync)
  );

  itp_reset_sync u_fab_reset_sync (
    .clk       (fab_clk_mux),
    .rst_n     (fab_rst_n),
    .test_mode (test_mode),
    .rst       (fab_rst)
  );

  // L2 FLUSH
  logic gclk;
  logic flush_ack_q;

  itp_clock_gate u_clock_gate (
    .clk     (clk_g[3]),
    .en      (core_rst_sync | core_rst),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // The request rises with the synchronized reset and falls once the L2 has
  // acknowledged. The core stays in reset until the acknowledge is low again.
  always_ff @(posedge gclk) begin
    flush_ack_q <= l2_flush_ack;
    if (core_rst_sync) begin
      l2_flush_req <= 1'b1;
      core_rst <= 1'b1;
    end else begin
      if (l2_flush_req && flush_ack_q) begin
        l2_flush_req <= 1'b0;
      end
      if (!l2_flush_req && !flush_ack_q) begin
        core_rst <= 1'b0;
      end
    end
  end

endmodule
