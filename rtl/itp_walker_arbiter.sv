// Round-robin pick among walkers, serving a high class ahead of a low one.
module itp_walker_arbiter #(
  parameter int WALKERS = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [WALKERS-1:0] req_high,
  input  logic [WALKERS-1:0] req_low,
  input  logic               take,
  output logic [WALKERS-1:0] grant,
  output logic               any
);

  localparam logic [WALKERS-1:0] ONE = {{(WALKERS - 1){1'b0}}, 1'b1};

  logic [WALKERS-1:0] requests;
  logic [WALKERS-1:0] masked;
  logic [WALKERS-1:0] after_last;   // walkers above the last grant

  // PICK
  assign requests = (|req_high) ? req_high : req_low;
  assign masked = requests & after_last;
  assign any = |requests;

  always_comb begin
    if (|masked)
      grant = masked & (~masked + ONE);
    else
      grant = requests & (~requests + ONE);
  end

  // POINTER
  always_ff @(posedge clk) begin
    if (rst)
      after_last <= '1;
    else if (take)
      after_last <= ~((grant << 1) - ONE);
  end

endmodule
