`timescale 1ps / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int SHIFT_PERIOD = 4000;
  localparam int EXTRA_CYCLES = 64;

  logic              core_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs float. In shift every scan flop takes SI and every
  // clock gate is open through its test enable, so they cannot matter.
  zincite_itp dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .fab_clk    (1'b0),
    .fab_rst_n  (1'b1),
    .tck        (1'b0),
    .trst_n     (1'b0),
    .tms        (1'b0),
    .tdi        (1'b0),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(SHIFT_PERIOD / 2) core_clk = !core_clk;

  // FLUSH
  // Each chain gets its own pseudo-random stream. After its length in
  // cycles every bit must come out at scan_out, inverted where the chain
  // has an odd number of flops.
  int longest;
  int compared [CHAINS];
  int mismatched [CHAINS];
  bit sent [CHAINS][$];
  logic [31:0] lfsr [CHAINS];
  int failures;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      compared[chain] = 0;
      mismatched[chain] = 0;
    end

    for (int cycle = 0; cycle < longest + EXTRA_CYCLES; cycle++) begin
      @(posedge core_clk);
      #1000;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain].push_back(lfsr[chain][0]);
        scan_in[chain] = lfsr[chain][0];
      end

      // The macros stay stopped and disabled while the chains shift.
      if (macro_clock !== '0 || macro_enable !== '0) begin
        $error("cycle %0d: macro clocks %b, enables %b in shift", cycle, macro_clock, macro_enable);
      end

      #2500;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain])) begin
            mismatched[chain]++;
          end
        end
      end
    end

    // RESULT
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, LENGTH[chain], compared[chain], mismatched[chain]);
      if (mismatched[chain] != 0 || compared[chain] < EXTRA_CYCLES) begin
        failures++;
        $error("chain %0d does not shift its pattern through", chain);
      end
    end
    $display("scan shift: %0d chains, %0d failed", CHAINS, failures);
    $finish;
  end

endmodule
