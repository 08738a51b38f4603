// Two-stage synchronizer for one level signal.
module itp_sync (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

endmodule
