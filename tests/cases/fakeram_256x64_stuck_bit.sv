// The 256x64 SRAM model with bit 17 of word 0x5a stuck at 1.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  localparam logic [7:0] STUCK_WORD = 8'h5a;
  localparam int         STUCK_BIT = 17;

  logic [63:0] mem [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (addr_in == STUCK_WORD) begin
        rd_out[STUCK_BIT] <= 1'b1;
      end
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
