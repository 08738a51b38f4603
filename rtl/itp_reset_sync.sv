// Reset synchronizer with a two-stage release and, for synchronous resets, a two-stage assertion.
module itp_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] release_stage;

  // Registers with a synchronous reset take the assertion through both stages too, so
  // that a pin falling inside an edge's window reaches no D input or clock gate enable
  // before it has settled.
  if (ASYNC_ASSERT) begin : g_async_assert
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        release_stage <= 2'b00;
      end else begin
        release_stage <= {release_stage[0], 1'b1};
      end
    end
  end else begin : g_sync_assert
    always_ff @(posedge clk) begin
      release_stage <= {release_stage[0], rst_n};
    end
  end

  // Test mode takes the reset straight from the pin, so the scan patterns
  // control it.
  assign rst = test_mode ? !rst_n : !release_stage[1];

endmodule
