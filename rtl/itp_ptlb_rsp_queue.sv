// Response queue behind the ITLB response register, fed by hits and walk responses.
module itp_ptlb_rsp_queue #(
  parameter int WIDTH = 108,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             hit_valid,
  input  logic [WIDTH-1:0] hit_word,
  input  logic             walk_valid,
  input  logic [WIDTH-1:0] walk_word,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_word,
  input  logic             out_ready,
  output logic [3:0]       count,     // held words, output register included
  output logic             queued,    // a word waits behind the output register
  output logic             dequeue    // the oldest queued word moves to the register
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int PTR_N = PTR_W + 1;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PTR_W:0]   read_ptr;
  logic [PTR_W:0]   write_ptr;
  logic [PTR_W-1:0] walk_ptr;
  logic [PTR_W:0]   held;
  logic             out_free;
  logic             load_entry;
  logic             load_hit;
  logic             load_walk;
  logic             push_hit;
  logic             push_walk;
  logic             next_any;
  logic [WIDTH-1:0] next_word;

  // A free register takes a hit first, then the oldest queued word, then a walk response.
  // Queued words leave in order.
  assign held = write_ptr - read_ptr;
  assign out_free = !out_valid || out_ready;
  assign load_hit = out_free && hit_valid;
  assign load_entry = out_free && !hit_valid && held != '0;
  assign load_walk = out_free && !hit_valid && held == '0 && walk_valid;
  assign push_hit = hit_valid && !load_hit;
  assign push_walk = walk_valid && !load_walk;
  assign walk_ptr = write_ptr[PTR_W-1:0] + PTR_W'(push_hit);
  assign count = 4'(held) + 4'(out_valid);
  assign queued = held != '0;
  assign dequeue = load_entry;

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      read_ptr <= '0;
      write_ptr <= '0;
    end else begin
      out_valid <= (out_valid && !out_ready) || load_entry || load_hit || load_walk;
      read_ptr <= read_ptr + PTR_N'(load_entry);
      write_ptr <= write_ptr + PTR_N'(push_hit) + PTR_N'(push_walk);
    end
  end

  // OUTPUT REGISTER
  // The next word is chosen ahead, so that the ready pin only drives the load enable.
  assign next_any = held != '0 || hit_valid || walk_valid;
  assign next_word = hit_valid ? hit_word : (held != '0) ? entry[read_ptr[PTR_W-1:0]] : walk_word;

  always_ff @(posedge clk) begin
    if (out_free && next_any) begin
      out_word <= next_word;
    end
  end

  // QUEUE
  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (push_hit && write_ptr[PTR_W-1:0] == PTR_W'(k)) begin
        entry[k] <= hit_word;
      end else if (push_walk && walk_ptr == PTR_W'(k)) begin
        entry[k] <= walk_word;
      end
    end
  end

  // The credits in the parent keep the queue from overflowing.
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    held + PTR_N'(push_hit) + PTR_N'(push_walk) - PTR_N'(load_entry) <= PTR_N'(DEPTH));

endmodule
