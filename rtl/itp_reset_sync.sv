// Reset synchronizer with asynchronous assertion and two-stage release.
module itp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] release_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // Test mode takes the reset straight from the pin, so the scan patterns
  // control it.
  assign rst = test_mode ? !rst_n : !release_stage[1];

endmodule
