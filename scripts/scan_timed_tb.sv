`timescale 1ps / 1ps

module scan_timed_tb;

  `include "scan_chains.svh"

  localparam int SHIFT_PERIOD = 4000;
  localparam int STROBE = 3900;

  logic              core_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs float, as in the untimed shift bench. In shift every
  // scan flop takes SI and every clock gate is open through its test enable.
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

  // DELAYS
  // Without annotated delays the clock would reach the latches with the
  // port's edge, and the run would prove nothing.
  realtime port_edge = -1.0;
  realtime latch_clock = -1.0;
  always @(posedge dut.scan_lockup_0.CLK) begin
    if (latch_clock < 0 && port_edge >= 0) latch_clock = $realtime - port_edge;
  end

  // SHIFT
  // The tester launches scan_in from the undelayed clock, so each new bit
  // is applied in the same time step as the rising edge at the core_clk
  // port, or +launch_ps after it. scan_out is strobed 100 ps before the
  // next rising edge. A chain of N flops must give the bit applied N cycles
  // earlier, inverted where N is odd. The bench also counts matches one
  // cycle early and one late, which tell a lost bit from a duplicated one.
  int cycles;
  int launch;
  int longest;
  int compared [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int early [CHAINS];
  int late [CHAINS];
  bit sent [CHAINS][$];
  logic [31:0] lfsr [CHAINS];
  int failures;

  function automatic bit expected(int chain, int cycle, int latency);
    return sent[chain][cycle - latency] ^ INVERT[chain];
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
      lfsr[chain] = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
      compared[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      early[chain] = 0;
      late[chain] = 0;
    end
    // One whole pattern in and out of the longest chain by default.
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 2 * longest + 4;
    if (!$value$plusargs("launch_ps=%d", launch)) launch = 0;
    $display("scan timed: %0d chains, %0d cycles of %0d ps, scan_in %0d ps after the rising edge", CHAINS, cycles,
             SHIFT_PERIOD, launch);

    #(SHIFT_PERIOD / 2);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      core_clk = 1'b1;
      if (port_edge < 0) port_edge = $realtime;
      if (launch > 0) #(launch);
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain].push_back(lfsr[chain][0]);
        scan_in[chain] = lfsr[chain][0];
      end
      #(SHIFT_PERIOD / 2 - launch);
      core_clk = 1'b0;
      #(STROBE - SHIFT_PERIOD / 2);

      // The macros stay stopped and disabled while the chains shift.
      if (macro_clock !== '0 || macro_enable !== '0) begin
        $error("cycle %0d: macro clocks %b, enables %b in shift", cycle, macro_clock, macro_enable);
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < LENGTH[chain] - 1) continue;
        if (scan_out[chain] === expected(chain, cycle, LENGTH[chain] - 1)) early[chain]++;
        if (cycle < LENGTH[chain]) continue;
        compared[chain]++;
        if ($isunknown(scan_out[chain])) unknown[chain]++;
        if (scan_out[chain] !== expected(chain, cycle, LENGTH[chain])) wrong[chain]++;
        if (cycle >= LENGTH[chain] + 1 && scan_out[chain] === expected(chain, cycle, LENGTH[chain] + 1)) late[chain]++;
      end
      #(SHIFT_PERIOD - STROBE);
    end

    // RESULT
    failures = 0;
    $display("scan timed: the clock reaches scan_lockup_0 %0.1f ps after the port", latch_clock);
    if (latch_clock <= 0) $error("no delay from the core_clk port to scan_lockup_0: the SDF delays are missing");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong, %0d unknown", chain, LENGTH[chain], compared[chain],
               wrong[chain], unknown[chain]);
      if (wrong[chain] != 0 || compared[chain] < LENGTH[chain]) begin
        failures++;
        if (compared[chain] > 0 && early[chain] >= compared[chain])
          $error("chain %0d does not shift its pattern through: it comes out one cycle early, a bit lost", chain);
        else if (compared[chain] > 1 && late[chain] >= compared[chain] - 1)
          $error("chain %0d does not shift its pattern through: it comes out one cycle late, a bit duplicated", chain);
        else
          $error("chain %0d does not shift its pattern through", chain);
      end
    end
    $display("scan timed: %0d chains, %0d failed", CHAINS, failures);
    $finish;
  end

endmodule
