// Wrapper of one 128x64 macro with its MBIST mux, compare and shift-mode clock stop.
module itp_sram_128x64
  import itp_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  mbist_bus_t  mbist_bus,
  output logic        mbist_fail
);

endmodule
