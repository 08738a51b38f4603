// Wrapper of one 256x64 macro with its MBIST mux, compare and shift-mode clock stop.
module itp_sram_256x64
  import itp_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  mbist_bus_t  mbist_bus,
  output logic        mbist_fail
);

  // MBIST STAGE
  logic       test_run;
  logic       test_ce;
  logic       test_we;
  logic [7:0] test_addr;
  logic       test_wbit;
  logic       test_cmp;
  logic       test_ebit;
  logic       test_clear;

  always_ff @(posedge clk) begin
    test_run <= mbist_bus.run;
  end

  always_ff @(posedge clk) begin
    if (mbist_bus.run) begin
      test_ce <= mbist_bus.ce;
      test_we <= mbist_bus.we;
      test_addr <= mbist_bus.addr;
      test_wbit <= mbist_bus.wbit;
      test_cmp <= mbist_bus.cmp;
      test_ebit <= mbist_bus.ebit;
      test_clear <= mbist_bus.clear;
    end
  end

  // MACRO PORT
  logic        access;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic        macro_ce;
  logic        macro_clk;

  assign access = test_run ? test_ce : ce;
  assign macro_we = test_run ? test_we : we;
  assign macro_addr = test_run ? test_addr : addr;
  assign macro_wdata = test_run ? {64{test_wbit}} : wdata;

  // Nothing may reach the macro in shift, because its input hold checks have
  // no condition and the stagger groups launch up to 750 ps apart.
  assign macro_ce = access & !scan_en;

  itp_clock_gate u_macro_gate (
    .clk     (clk),
    .en      (macro_ce),
    .test_en (1'b0),
    .gclk    (macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (macro_clk),
    .ce_in   (macro_ce)
  );

  // COMPARE
  logic compare;
  logic expect_bit;

  always_ff @(posedge clk) begin
    compare <= test_run & test_ce & test_cmp & !test_we;
  end

  always_ff @(posedge clk) begin
    if (test_run) begin
      expect_bit <= test_ebit;
    end
  end

  always_ff @(posedge clk) begin
    if (test_run && test_clear) begin
      mbist_fail <= 1'b0;
    end else if (compare && rdata != {64{expect_bit}}) begin
      mbist_fail <= 1'b1;
    end
  end

endmodule
