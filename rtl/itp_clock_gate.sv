// Clock gate wrapper around the kit's integrated clock gate.
module itp_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

endmodule
