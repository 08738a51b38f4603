// Valid bits of one prefetch-TLB way, one flop a set.
module itp_ptlb_valid_bits (
  input  logic       clk,
  input  logic       rst,
  input  logic       clear_all,
  input  logic       set_en,
  input  logic [7:0] set_index,
  input  logic       clear_en,
  input  logic [7:0] clear_index,
  input  logic [7:0] look_index,
  output logic       look_valid,
  input  logic [7:0] drain_index,
  output logic       drain_valid
);

  logic [255:0] valid;

  always_ff @(posedge clk) begin
    if (rst || clear_all) begin
      valid <= '0;
    end else begin
      if (set_en) begin
        valid[set_index] <= 1'b1;
      end
      if (clear_en) begin
        valid[clear_index] <= 1'b0;
      end
    end
  end

  assign look_valid = valid[look_index];
  assign drain_valid = valid[drain_index];

endmodule
