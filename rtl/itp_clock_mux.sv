// Static clock mux built from kit cells.
module itp_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  // The select only changes while both clocks are stopped low, so an AND-OR
  // cell without glitch protection is enough. The shift constraints put a
  // generated clock on u_mux/Y.
  logic sel_n;

  INVx1_ASAP7_75t_L u_sel_inv (
    .A (sel),
    .Y (sel_n)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk0),
    .A2 (sel_n),
    .B1 (clk1),
    .B2 (sel),
    .Y  (clk_out)
  );

endmodule
