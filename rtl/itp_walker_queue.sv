// Demand queue of the walker pool, a shift register whose head is always entry 0.
module itp_walker_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 57
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full,
  output logic [3:0]       free
);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [3:0]       count;

  assign head_valid = count != 4'd0;
  assign head_data = entry[0];
  assign full = count == 4'(DEPTH);

  // COUNT AND FREE SLOTS
  // Pop is decided late in the cycle, so it only selects between values prepared from flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      free <= 4'(DEPTH);
    end else if (push && !pop) begin
      count <= count + 4'd1;
      free <= free - 4'd1;
    end else if (pop && !push) begin
      count <= count - 4'd1;
      free <= free + 4'd1;
    end
  end

  // ENTRIES
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic at_tail;
    logic past_tail;
    logic take_push;
    logic take_shift;

    assign at_tail = count == 4'(slot);
    assign past_tail = count == 4'(slot + 1);
    assign take_push = push && (pop ? past_tail : at_tail);
    if (slot < DEPTH - 1) begin : g_shift
      assign take_shift = pop && count > 4'(slot + 1);
    end else begin : g_last
      assign take_shift = 1'b0;
    end

    always_ff @(posedge clk) begin
      if (take_push)
        entry[slot] <= push_data;
      else if (take_shift)
        entry[slot] <= entry[(slot + 1) % DEPTH];
    end
  end

endmodule
