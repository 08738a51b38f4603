// Clock gate wrapper around the kit's integrated clock gate.
module itp_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // The cell is instantiated by name so that synthesis keeps the latch-based
  // gate and never builds one from generic logic.
  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
