module zincite_itp_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import itp_pkg::*;
  import itp_bench_pkg::*;
  import itp_page_memory::*;
  import itp_ref_model::*;

  // CLOCKS AND RESETS
  real  period_ns = 1.111;
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  logic trst_n = 1'b1;

  // Resets fall just after time 0, so that their asynchronous assertion is an edge.
  initial begin
    #0.05;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    trst_n = 1'b0;
  end

  // Test mode is set before the first clock edge and held.
  initial
    test_mode = $test$plusargs("test=capture") || $test$plusargs("test=shift");

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.37;
    forever #1.0 fab_clk = ~fab_clk;
  end

  initial begin
    #3.1;
    forever #20.0 tck = ~tck;
  end

  // PORTS
  logic               ftq_valid = 1'b0;
  logic               ftq_ready;
  logic [56:12]       ftq_va0 = '0;
  logic [56:12]       ftq_va1 = '0;
  logic               ftq_va1_valid = 1'b0;
  logic [3:0]         ftq_epoch = '0;
  logic               redir_valid = 1'b0;
  logic               redir_ready;
  logic [3:0]         redir_epoch = '0;
  logic               itlb_req_valid = 1'b0;
  logic               itlb_req_ready;
  logic [56:12]       itlb_req_va = '0;
  logic [11:0]        itlb_req_asid = '0;
  logic               itlb_rsp_valid;
  logic               itlb_rsp_ready = 1'b1;
  logic [56:12]       itlb_rsp_va;
  logic [11:0]        itlb_rsp_asid;
  logic [39:0]        itlb_rsp_ppn;
  logic [7:0]         itlb_rsp_attr;
  logic               itlb_rsp_size;
  logic               itlb_rsp_fault;
  logic               itlb_rsp_retry;
  logic               itlb_inv_valid = 1'b0;
  logic               itlb_inv_ready;
  logic [1:0]         itlb_inv_kind = '0;
  logic [56:12]       itlb_inv_va = '0;
  logic [11:0]        itlb_inv_asid = '0;
  logic               itlb_ctx_valid = 1'b0;
  logic               itlb_ctx_ready;
  logic [11:0]        itlb_ctx_asid = '0;
  logic [39:0]        itlb_ctx_root = '0;
  logic               l2_req_valid;
  logic               l2_req_ready;
  logic [51:6]        l2_req_addr;
  logic [3:0]         l2_req_id;
  logic               l2_rsp_valid;
  logic               l2_rsp_ready;
  logic [3:0]         l2_rsp_id;
  logic [511:0]       l2_rsp_data;
  logic               l2_mrg_valid;
  logic               l2_mrg_ready;
  logic [51:6]        l2_mrg_addr;
  logic [55:0]        l2_mrg_payload;
  logic               l2_flush_req;
  logic               l2_flush_ack;
  logic               ahb_hsel;
  logic [31:0]        ahb_haddr;
  logic               ahb_hwrite;
  logic [1:0]         ahb_htrans;
  logic [2:0]         ahb_hsize;
  logic [31:0]        ahb_hwdata;
  logic               ahb_hready;
  logic [31:0]        ahb_hrdata;
  logic               ahb_hreadyout;
  logic               ahb_hresp;
  logic               tms;
  logic               tdi;
  logic               tdo;
  logic               test_mode = 1'b0;
  logic               scan_en = 1'b0;
  logic [15:0]        scan_in = '0;
  logic [15:0]        scan_out;

  // DESIGN
  zincite_itp dut (.*);

  // BENCH STATE
  bit          monitors_on = 1'b0;
  bit          core_in_reset = 1'b1;
  bit          flush_seen = 1'b0;
  longint      reset_end_cycle = 0;
  longint      context_cycle = 0;
  longint      inval_cycle = 0;
  bit          mbist_window = 1'b0;      // request ports may close
  bit          mbist_closed_check = 1'b0;  // request ports must be closed
  bit          fetch_ports_open = 1'b0;
  bit          fab_in_reset = 1'b1;
  bit          tap_in_reset = 1'b1;
  longint      cycle = 0;
  string       test_name = "basic";
  int unsigned seed = 1;

  // INVALIDATION AGE
  int unsigned inv_age = 100;
  logic        inv_recent;

  always @(posedge core_clk) begin
    if (itlb_inv_valid === 1'b1 && itlb_inv_ready === 1'b1)
      inv_age <= 0;
    else if (inv_age < 100)
      inv_age <= inv_age + 1;
  end

  assign inv_recent = inv_age <= 4;

  // BENCH UNITS
  itp_l2_model u_l2 (
    .clk            (core_clk),
    .enable         (monitors_on),
    .in_reset       (core_in_reset),
    .inv_recent     (inv_recent),
    .l2_req_valid   (l2_req_valid),
    .l2_req_ready   (l2_req_ready),
    .l2_req_addr    (l2_req_addr),
    .l2_req_id      (l2_req_id),
    .l2_rsp_valid   (l2_rsp_valid),
    .l2_rsp_ready   (l2_rsp_ready),
    .l2_rsp_id      (l2_rsp_id),
    .l2_rsp_data    (l2_rsp_data),
    .l2_mrg_valid   (l2_mrg_valid),
    .l2_mrg_ready   (l2_mrg_ready),
    .l2_mrg_addr    (l2_mrg_addr),
    .l2_mrg_payload (l2_mrg_payload),
    .l2_flush_req   (l2_flush_req),
    .l2_flush_ack   (l2_flush_ack)
  );

  itp_itlb_scoreboard u_scoreboard (
    .clk            (core_clk),
    .enable         (monitors_on),
    .in_reset       (core_in_reset),
    .itlb_req_valid (itlb_req_valid),
    .itlb_req_ready (itlb_req_ready),
    .itlb_req_va    (itlb_req_va),
    .itlb_req_asid  (itlb_req_asid),
    .itlb_rsp_valid (itlb_rsp_valid),
    .itlb_rsp_ready (itlb_rsp_ready),
    .itlb_rsp_va    (itlb_rsp_va),
    .itlb_rsp_asid  (itlb_rsp_asid),
    .itlb_rsp_ppn   (itlb_rsp_ppn),
    .itlb_rsp_attr  (itlb_rsp_attr),
    .itlb_rsp_size  (itlb_rsp_size),
    .itlb_rsp_fault (itlb_rsp_fault),
    .itlb_rsp_retry (itlb_rsp_retry),
    .itlb_inv_valid (itlb_inv_valid),
    .itlb_inv_ready (itlb_inv_ready),
    .itlb_ctx_valid (itlb_ctx_valid),
    .itlb_ctx_ready (itlb_ctx_ready),
    .itlb_ctx_asid  (itlb_ctx_asid),
    .itlb_ctx_root  (itlb_ctx_root)
  );

  // In test mode the registers run on core_clk, and so does the master.
  logic ahb_clk;

  assign ahb_clk = test_mode ? core_clk : fab_clk;

  itp_ahb_master u_ahb (
    .hclk      (ahb_clk),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .hwrite    (ahb_hwrite),
    .htrans    (ahb_htrans),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  itp_tap_driver u_tap (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  page_memory      memory;
  ref_model        model;
  walk_cache_model caches;
  int unsigned     region_uses [bit [47:0]];   // walks so far in each {ASID, 2 MB region}

  // ADDRESS PLAN
  localparam bit [11:0] ASID_A = 12'h005;
  localparam bit [11:0] ASID_B = 12'h009;
  localparam bit [11:0] ASID_STRANGER = 12'h007;
  localparam bit [11:0] ASID_C = 12'h00C;         // even, on the tables of ASID_A
  localparam bit [63:0] LEAF = 64'h67;          // P, RW, US, A, D
  localparam bit [31:0] REG_ID = 32'h000;
  localparam bit [31:0] REG_CTRL = 32'h004;
  localparam bit [31:0] REG_TUNE = 32'h008;
  localparam bit [31:0] REG_SNAP = 32'h00C;
  localparam bit [31:0] REG_COUNT = 32'h010;
  localparam bit [3:0]  IR_IDCODE = 4'b0001;
  localparam bit [3:0]  IR_MBIST_CTRL = 4'b0100;
  localparam bit [3:0]  IR_MBIST_STATUS = 4'b0101;
  localparam bit [3:0]  IR_BYPASS = 4'b1111;

  bit [39:0] root_a;
  bit [39:0] root_b;

  // RESET TRACKING
  // The core pin passes two synchronizer stages, so the core logic takes the reset at the third
  // core_clk edge after the pin falls, or at the first in test mode, where the pin acts directly.
  // A transfer at that edge or before still happens at the pins. The core side counts as in
  // reset from that edge until the L2 flush handshake has ended.
  logic [1:0] core_pin_low = '0;    // pin low at the last two edges, the latest in bit 0
  logic       core_reset_taken;
  bit         core_reset_held = 1'b0;  // the core logic took the reset at the last edge

  assign core_reset_taken = test_mode ? !core_rst_n : core_pin_low[1];

  always @(posedge core_clk) begin
    cycle++;
    core_pin_low <= {core_pin_low[0], !core_rst_n};
    core_reset_held <= core_reset_taken;
    if (core_reset_taken) begin
      core_in_reset <= 1'b1;
      flush_seen <= 1'b0;
    end else if (core_in_reset) begin
      if (l2_flush_req === 1'b1)
        flush_seen <= 1'b1;
      if (flush_seen && l2_flush_req === 1'b0 && l2_flush_ack === 1'b0) begin
        core_in_reset <= 1'b0;
        reset_end_cycle <= cycle;
      end
    end
  end

  // PORT RULES
  logic [9:0] core_controls;
  assign core_controls = {ftq_ready, redir_ready, itlb_req_ready, itlb_rsp_valid, itlb_inv_ready, itlb_ctx_ready,
                          l2_req_valid, l2_rsp_ready, l2_mrg_valid, l2_flush_req};

  always @(posedge core_clk) begin
    if (monitors_on) begin
      if (core_in_reset) begin
        if ({ftq_ready, redir_ready, itlb_req_ready, itlb_inv_ready, itlb_ctx_ready, l2_rsp_ready} !== 6'b0)
          bench_fail($sformatf("a ready output is high while the core logic is in reset (ftq, redir, req, inv, ctx, l2_rsp: %b)",
                               {ftq_ready, redir_ready, itlb_req_ready, itlb_inv_ready, itlb_ctx_ready, l2_rsp_ready}));
        if ({itlb_rsp_valid, l2_req_valid, l2_mrg_valid} !== 3'b0)
          bench_fail($sformatf("a valid output is high while the core logic is in reset (rsp, l2_req, l2_mrg: %b)",
                               {itlb_rsp_valid, l2_req_valid, l2_mrg_valid}));
      end
      // l2_flush_req rises with the reset of the core logic and stays high while the synchronized
      // reset holds.
      if (core_reset_held && l2_flush_req !== 1'b1)
        bench_fail("l2_flush_req is low while the synchronized core reset is asserted");
      if (!core_in_reset && l2_flush_req !== 1'b0)
        bench_fail("l2_flush_req is high before the core logic takes the reset");
      // Outputs are known once a reset has reached the logic.
      if (!core_in_reset || core_rst_n || core_reset_held)
        if ($isunknown(core_controls))
          bench_fail($sformatf("core control outputs unknown after reset: %b", core_controls));
      // The block leaves reset a few cycles after the handshake, when these first rise.
      if (core_in_reset)
        fetch_ports_open <= 1'b0;
      else if (ftq_ready === 1'b1 && redir_ready === 1'b1)
        fetch_ports_open <= 1'b1;
      if (!core_in_reset && fetch_ports_open && !mbist_window
          && (ftq_ready !== 1'b1 || redir_ready !== 1'b1 || itlb_ctx_ready !== 1'b1))
        bench_fail("ftq_ready, redir_ready or itlb_ctx_ready low out of reset and MBIST");
    end
  end

  // The registers take the fabric pin through two synchronizer stages on fab_clk, or straight
  // from the pin on core_clk in test mode.
  logic [1:0] fab_pin_low = '0;
  logic       fab_reset_taken;
  bit         fab_reset_held = 1'b0;
  int unsigned tap_reset_cycles = 0;

  assign fab_reset_taken = test_mode ? !fab_rst_n : fab_pin_low[1];

  always @(posedge ahb_clk) begin
    if (monitors_on && !fab_in_reset && $isunknown({ahb_hreadyout, ahb_hresp}))
      bench_fail("AHB outputs unknown after the fabric reset");
    if (monitors_on && fab_reset_held && ahb_hreadyout !== 1'b0)
      bench_fail("ahb_hreadyout is not low during the fabric reset");
    fab_pin_low <= {fab_pin_low[0], !fab_rst_n};
    fab_reset_held <= fab_reset_taken;
  end

  always @(posedge tck) begin
    tap_reset_cycles = trst_n ? 0 : tap_reset_cycles + 1;
    if (monitors_on && !tap_in_reset && $isunknown(tdo))
      bench_fail("tdo unknown after the TAP reset");
    if (monitors_on && tap_reset_cycles >= 2 && tdo !== 1'b0)
      bench_fail("tdo is not low during the TAP reset");
  end

  // ITLB REQUEST DRIVER
  typedef struct {
    bit [11:0] asid;
    bit [44:0] vpn;
  } offer_t;

  offer_t      offers[$];
  int unsigned req_gap_pct = 0;
  int unsigned rsp_ready_pct = 100;
  bit          workload_on = 1'b0;

  always @(posedge core_clk)
    if (itlb_req_valid && itlb_req_ready === 1'b1 && !core_in_reset)
      void'(offers.pop_front());

  // Inputs change just after the rising edge, so that a root clock gate opened by a new request
  // latches its enable during the low phase.
  always @(posedge core_clk) begin
    #0.1;
    if (workload_on)
      while (offers.size() < 2)
        offers.push_back(workload_next());
    if (offers.size() > 0 && (itlb_req_valid || $urandom_range(99, 0) >= req_gap_pct)) begin
      itlb_req_valid = 1'b1;
      itlb_req_va = offers[0].vpn;
      itlb_req_asid = offers[0].asid;
    end else begin
      itlb_req_valid = 1'b0;
    end
    itlb_rsp_ready = $urandom_range(99, 0) < rsp_ready_pct;
  end

  // CONTEXT, INVALIDATION AND REDIRECT DRIVERS
  typedef struct {
    bit [11:0] asid;
    bit [39:0] root;
  } context_t;

  typedef struct {
    bit [1:0]  kind;
    bit [44:0] vpn;
    bit [11:0] asid;
  } inval_t;

  context_t contexts[$];
  inval_t   invals[$];
  bit [3:0] redirects[$];

  always @(posedge core_clk) begin
    if (itlb_ctx_valid && itlb_ctx_ready === 1'b1 && !core_in_reset) begin
      void'(contexts.pop_front());
      context_cycle = cycle;
    end
    if (itlb_inv_valid && itlb_inv_ready === 1'b1 && !core_in_reset) begin
      void'(invals.pop_front());
      inval_cycle = cycle;
    end
    if (redir_valid && redir_ready === 1'b1 && !core_in_reset)
      void'(redirects.pop_front());
    #0.1;
    itlb_ctx_valid = contexts.size() > 0;
    if (contexts.size() > 0) begin
      itlb_ctx_asid = contexts[0].asid;
      itlb_ctx_root = contexts[0].root;
    end
    itlb_inv_valid = invals.size() > 0;
    if (invals.size() > 0) begin
      itlb_inv_kind = invals[0].kind;
      itlb_inv_va = invals[0].vpn;
      itlb_inv_asid = invals[0].asid;
    end
    redir_valid = redirects.size() > 0;
    if (redirects.size() > 0)
      redir_epoch = redirects[0];
  end

  // RESET DRIVERS
  // Each reset pin follows its request a fraction of a period after an edge of its own clock,
  // so it is asserted and released between edges.
  bit core_reset_on = 1'b1;
  bit fab_reset_on = 1'b1;
  bit tap_reset_on = 1'b1;

  always @(posedge core_clk)
    if (core_rst_n == core_reset_on) begin
      #(period_ns * 0.37);
      core_rst_n = !core_reset_on;
    end

  always @(posedge fab_clk)
    if (fab_rst_n == fab_reset_on) begin
      #0.3;
      fab_rst_n = !fab_reset_on;
    end

  always @(posedge tck)
    if (trst_n == tap_reset_on) begin
      #3.0;
      trst_n = !tap_reset_on;
    end

  // SCAN DRIVERS
  // scan_en follows its request a quarter period after a falling edge, which at the shift period
  // is a time when every group clock is low. scan_in toggles just after each rising edge while
  // asked to.
  bit scan_shift_on = 1'b0;
  bit scan_toggle_on = 1'b0;

  always @(negedge core_clk)
    if (scan_en != scan_shift_on) begin
      #(period_ns * 0.25);
      scan_en = scan_shift_on;
    end

  always @(posedge core_clk) begin
    #0.1;
    scan_in = scan_toggle_on ? ~scan_in : '0;
  end

  // FETCH TARGET QUEUE DRIVER
  bit [3:0] epoch = 4'd0;

  typedef struct {
    bit [44:0] va0;
    bit [44:0] va1;
    bit        va1_valid;
    bit [3:0]  epoch;
  } beat_t;

  beat_t beats[$];

  always @(posedge core_clk)
    if (ftq_valid && ftq_ready === 1'b1 && !core_in_reset)
      void'(beats.pop_front());

  always @(posedge core_clk) begin
    #0.1;
    ftq_valid = beats.size() > 0;
    if (beats.size() > 0) begin
      ftq_va0 = beats[0].va0;
      ftq_va1 = beats[0].va1;
      ftq_va1_valid = beats[0].va1_valid;
      ftq_epoch = beats[0].epoch;
    end
  end

  // The model takes the reset context of the block once the edge at which the core logic takes
  // the reset has been sampled, so that a context transfer at that edge is lost with the rest.
  realtime core_reset_at = 0;

  always @(posedge core_in_reset) begin
    core_reset_at = $realtime;
    if (monitors_on) begin
      model.set_context(12'h000, 40'h0);
      model.forget_record();
    end
  end

  // MACRO FAULT
  // While armed, the prefetch TLB's way-1 translation macro (MBIST macro 3) reads all ones
  // (package itp_macro_fault of the macro model).
  localparam int    FAULT_MACRO = 3;
  localparam string FAULT_PATH = "u_data1.u_macro";

  // EXPECTED MERGES
  typedef struct {
    bit [45:0] line;
    bit [55:0] payload;
  } merge_expect_t;

  merge_expect_t merges_expected[$];

  // BACKGROUND TRAFFIC
  bit traffic_on = 1'b0;

  // MBIST END
  // The first request port that rises after MBIST closed them marks its end.
  longint      reopen_cycle = 0;
  int unsigned reads_before_reopen = 0;

  always @(posedge core_clk)
    if (mbist_closed_check && {itlb_req_ready, itlb_inv_ready, itlb_ctx_ready, ftq_ready, redir_ready} != 5'b0) begin
      reopen_cycle = cycle;
      reads_before_reopen = u_l2.reads_total;
      mbist_closed_check = 1'b0;
    end

  // RANDOM STRESS
  bit [44:0] stress_pages[$];
  bit        stress_remappable [bit [44:0]];
  bit        fetch_on = 1'b0;

  // SUSTAINED WORKLOAD
  // L2 reads are served at a fixed latency of 20 core cycles. A request is offered in every cycle
  // of the load window: hits on 128 pre-warmed pages and demand misses on cold pages, each in a
  // region of its own. Hot pages sit in way-0 sets 0 to 127 and way-1 sets 128 to 255. Cold, fetch
  // and delta pages use way-0 sets 128 to 255 and way-1 sets below 128, so no fill can evict a hot
  // page.
  localparam int WORKLOAD_LATENCY = 20;
  localparam int WORKLOAD_WINDOW = 2000;
  localparam int WORKLOAD_IDLE = 1000;
  localparam int WORKLOAD_MISSES = 4;       // cold walks kept in flight
  localparam int WORKLOAD_COLD = 256;
  localparam int WORKLOAD_TARGETS = 128;

  localparam int WORKLOAD_QUIET = 100;       // cycles without an L2 read that end the drain
  localparam int WORKLOAD_DRAIN_LIMIT = 8000;

  bit [44:0]   hot_pages[$];
  bit [44:0]   cold_pages[$];
  bit [45:0]   cold_lines [bit [44:0]];
  int unsigned cold_next = 0;
  bit          side_traffic_on = 1'b0;
  bit          buffer_stream_on = 1'b0;

  // UNPACED MISSES
  // Two more windows offer a request in every cycle with the misses drawn at random, whatever the
  // block's state: a warm page among the first UNPACED_WARM hot pages, or once in UNPACED_ODDS a
  // cold page whose PDE-level entry the walk cache holds, so that each walk reads one line.
  localparam int UNPACED_WARM = 48;
  localparam int UNPACED_ODDS = 16;
  localparam int UNPACED_ENTRIES = 8;       // PDE-level entries of each window
  localparam int UNPACED_PAGES = 32;        // cold pages of each entry, one leaf line each

  bit          unpaced_on = 1'b0;
  bit [44:0]   unpaced_cold[$];
  int unsigned unpaced_next = 0;

  // A walk response leaves the response pins only in a cycle without a hit, which at one request
  // a cycle is the cycle of a later miss. So a cold page is offered only to keep WORKLOAD_MISSES
  // walks in flight, or when an answered walk waits for such a cycle and no miss offered in the
  // last few cycles is already on its way to free one. A miss offered while nothing waits would
  // leave its own answer stranded for the rest of the window.
  function automatic offer_t workload_next();
    offer_t item;
    int     cold_out = 0;
    int     waiting = 0;
    int     freeing = 0;
    item.asid = ASID_A;
    if (unpaced_on) begin
      if ($urandom_range(UNPACED_ODDS - 1, 0) == 0 && unpaced_next < unpaced_cold.size()) begin
        item.vpn = unpaced_cold[unpaced_next];
        unpaced_next++;
      end else begin
        item.vpn = hot_pages[$urandom_range(UNPACED_WARM - 1, 0)];
      end
      return item;
    end
    foreach (u_scoreboard.outstanding[i])
      if (!u_scoreboard.outstanding[i].hot) begin
        cold_out++;
        if (u_l2.answer_age(cold_lines[u_scoreboard.outstanding[i].vpn]) >= 2)
          waiting++;
        if (u_scoreboard.cycle - u_scoreboard.outstanding[i].accepted < 5)
          freeing++;
      end
    foreach (offers[i])
      if (!u_scoreboard.hot.exists({offers[i].asid, offers[i].vpn})) begin
        cold_out++;
        freeing++;
      end
    if ((cold_out < WORKLOAD_MISSES || waiting > freeing) && cold_next < cold_pages.size()) begin
      item.vpn = cold_pages[cold_next];
      cold_next++;
    end else begin
      item.vpn = hot_pages[$urandom_range(hot_pages.size() - 1, 0)];
    end
    return item;
  endfunction

  // TEST STEPS
  // Steps are static methods, so each is compiled once rather than at every call.
  class bench;
    static function automatic bit [44:0] vpn_at(int i5, int i4, int i3, int i2, int i1);
      return {9'(i5), 9'(i4), 9'(i3), 9'(i2), 9'(i1)};
    endfunction

    static function automatic bit [39:0] ppn_for(bit [11:0] asid, bit [44:0] vpn);
      return {4'h8, asid[3:0], vpn[31:0]};
    endfunction

    static function automatic bit [39:0] root_for(bit [11:0] asid);
      return (asid == ASID_B) ? root_b : root_a;
    endfunction

    static function automatic void map4k(bit [11:0] asid, bit [44:0] vpn, bit [63:0] flags = LEAF);
      memory.map_page(root_for(asid), vpn, 1, ppn_for(asid, vpn), flags);
    endfunction

    static function automatic void map2m(bit [11:0] asid, bit [44:0] vpn, bit [63:0] flags = LEAF);
      bit [39:0] ppn = ppn_for(asid, vpn);
      memory.map_page(root_for(asid), vpn, 2, {ppn[39:9], 9'b0}, flags);
    endfunction

    static function automatic void map1g(bit [11:0] asid, bit [44:0] vpn, bit [63:0] flags = LEAF);
      bit [39:0] ppn = ppn_for(asid, vpn);
      memory.map_page(root_for(asid), vpn, 3, {ppn[39:18], 18'b0}, flags);
    endfunction

    static function automatic bit [45:0] leaf_of(bit [11:0] asid, bit [44:0] vpn);
      return memory.leaf_line(root_for(asid), vpn);
    endfunction

    static function automatic xlate_t expected(bit [11:0] asid, bit [44:0] vpn);
      return model.translate(root_for(asid), vpn);
    endfunction

    static task automatic offer(bit [11:0] asid, bit [44:0] vpn);
      offer_t item;
      item.asid = asid;
      item.vpn = vpn;
      offers.push_back(item);
    endtask

    static task automatic wait_cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    // Every offered request accepted and answered.
    static task automatic drain(string what, int limit = 4000);
      int waited = 0;
      while ((offers.size() > 0 || u_scoreboard.outstanding.size() > 0) && waited < limit) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= limit)
        bench_fail($sformatf("%s: %0d requests not offered and %0d not answered after %0d cycles", what,
                             offers.size(), u_scoreboard.outstanding.size(), limit));
    endtask

    static task automatic ask(bit [11:0] asid, bit [44:0] vpn, output xlate_t result, output int unsigned latency);
      int unsigned prior = u_scoreboard.responses(asid, vpn);
      int          waited = 0;
      offer(asid, vpn);
      while (u_scoreboard.responses(asid, vpn) == prior && waited < 3000) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 3000) begin
        bench_fail($sformatf("no response for asid %h vpn %h", asid, vpn));
        result = '0;
        latency = 0;
        return;
      end
      result = u_scoreboard.last_result[{asid, vpn}];
      latency = u_scoreboard.last_latency[{asid, vpn}];
    endtask

    // A hit answers in four cycles and reads nothing from the L2.
    static task automatic expect_hit(bit [11:0] asid, bit [44:0] vpn, string what);
      xlate_t      result;
      int unsigned latency;
      int unsigned reads = u_l2.reads_total;
      wait_cycles(2);
      ask(asid, vpn, result, latency);
      if (u_l2.reads_total != reads || latency != 4)
        bench_fail($sformatf("%s: expected a hit, saw %0d L2 reads and latency %0d", what, u_l2.reads_total - reads, latency));
    endtask

    // A miss reads the expected number of lines (any number when reads is negative).
    static task automatic expect_walk(bit [11:0] asid, bit [44:0] vpn, int reads, string what);
      xlate_t      result;
      int unsigned latency;
      int unsigned prior = u_l2.reads_total;
      ask(asid, vpn, result, latency);
      if (reads < 0 && u_l2.reads_total == prior)
        bench_fail($sformatf("%s: expected a walk, saw no L2 read", what));
      if (reads >= 0 && u_l2.reads_total - prior != reads)
        bench_fail($sformatf("%s: expected %0d L2 reads, saw %0d", what, reads, u_l2.reads_total - prior));
    endtask

    // A walk that finds its PDE-level entry reads the leaf line alone.
    static task automatic expect_pde(bit [11:0] asid, bit [44:0] vpn, bit hit, string what);
      xlate_t      result;
      int unsigned latency;
      int unsigned prior = u_l2.reads_total;
      map4k(asid, vpn);
      ask(asid, vpn, result, latency);
      if (hit && u_l2.reads_total - prior != 1)
        bench_fail($sformatf("%s: expected a PDE-level hit and 1 L2 read, saw %0d", what, u_l2.reads_total - prior));
      if (!hit && u_l2.reads_total - prior < 2)
        bench_fail($sformatf("%s: expected a PDE-level miss, saw %0d L2 reads", what, u_l2.reads_total - prior));
    endtask

    static task automatic expect_result(bit [11:0] asid, bit [44:0] vpn, xlate_t want, string what);
      xlate_t      result;
      int unsigned latency;
      ask(asid, vpn, result, latency);
      if (!xlate_same(result, want))
        bench_fail($sformatf("%s: got %s, expected %s", what, xlate_text(result), xlate_text(want)));
    endtask

    // CONTEXT AND INVALIDATION DRIVERS
    static task automatic send_context(bit [11:0] asid, bit [39:0] root);
      context_t item;
      int       waited = 0;
      item.asid = asid;
      item.root = root;
      contexts.push_back(item);
      while (contexts.size() > 0 && waited < 5000) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 5000)
        bench_fail("itlb_ctx never accepted");
    endtask

    static task automatic invalidate(bit [1:0] kind, bit [44:0] vpn, bit [11:0] asid);
      inval_t item;
      int     waited = 0;
      item.kind = kind;
      item.vpn = vpn;
      item.asid = asid;
      invals.push_back(item);
      while (invals.size() > 0 && waited < 5000) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 5000)
        bench_fail("itlb_inv never accepted");
      model.forget_record();
    endtask

    static task automatic ftq_push(bit [44:0] va0, bit [44:0] va1, bit va1_valid, bit [3:0] beat_epoch);
      beat_t beat;
      beat.va0 = va0;
      beat.va1 = va1;
      beat.va1_valid = va1_valid;
      beat.epoch = beat_epoch;
      beats.push_back(beat);
    endtask

    static task automatic ftq_send(bit [44:0] va0, bit [44:0] va1, bit va1_valid, bit [3:0] beat_epoch);
      int waited = 0;
      ftq_push(va0, va1, va1_valid, beat_epoch);
      while (beats.size() > 0 && waited < 5000) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 5000)
        bench_fail("FTQ beat never accepted");
    endtask

    static task automatic redirect(bit [3:0] new_epoch);
      int waited = 0;
      redirects.push_back(new_epoch);
      while (redirects.size() > 0 && waited < 5000) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 5000)
        bench_fail("redirect never accepted");
      epoch = new_epoch;
    endtask

    // REGISTER ACCESS
    static task automatic reg_read(bit [31:0] addr, output bit [31:0] data);
      bit error;
      u_ahb.read(addr, data, error);
      if (error)
        bench_fail($sformatf("AHB read of %h gave an ERROR response", addr));
    endtask

    static task automatic reg_write(bit [31:0] addr, bit [31:0] data);
      bit error;
      u_ahb.write(addr, data, error);
      if (error)
        bench_fail($sformatf("AHB write of %h gave an ERROR response", addr));
    endtask

    static task automatic reg_expect(bit [31:0] addr, bit [31:0] want, string what);
      bit [31:0] data;
      reg_read(addr, data);
      if (data != want)
        bench_fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, want));
    endtask

    static task automatic config_wait();
      bit [31:0] data;
      int        polls = 0;
      do begin
        reg_read(REG_SNAP, data);
        polls++;
      end while (data[1] && polls < 200);
      if (data[1])
        bench_fail("configuration send stays busy");
      wait_cycles(8);
    endtask

    static task automatic set_ctrl(bit lookahead, bit delta, bit learn);
      reg_write(REG_CTRL, {29'b0, learn, delta, lookahead});
      config_wait();
      model.learn_en = learn;
    endtask

    static task automatic set_tune(bit [1:0] thresh, bit [1:0] depth, bit [3:0] limit);
      reg_write(REG_TUNE, {20'b0, limit, 2'b0, depth, 2'b0, thresh});
      config_wait();
    endtask

    static task automatic snapshot(output bit [31:0] counts[8]);
      bit [31:0] data;
      int        polls = 0;
      reg_write(REG_SNAP, 32'd1);
      do begin
        reg_read(REG_SNAP, data);
        polls++;
      end while (data[0] && polls < 200);
      if (data[0])
        bench_fail("counter snapshot stays busy");
      for (int i = 0; i < 8; i++)
        reg_read(REG_COUNT + 32'(4 * i), counts[i]);
    endtask

    // TAP ACCESS
    static task automatic tap_read_idcode(string what);
      bit [3:0]  captured;
      bit [63:0] data;
      u_tap.shift_ir(IR_IDCODE, captured);
      u_tap.shift_dr(32, 64'd0, data);
      if (data[31:0] != 32'h0171_7001)
        bench_fail($sformatf("%s: IDCODE reads %h", what, data[31:0]));
    endtask

    static task automatic mbist_status(output bit done, output bit [11:0] fail);
      bit [3:0]  captured;
      bit [63:0] data;
      u_tap.shift_ir(IR_MBIST_STATUS, captured);
      u_tap.shift_dr(13, 64'd0, data);
      done = data[0];
      fail = data[12:1];
    endtask

    // MBIST_CTRL captures the level it holds, which must be the other one.
    static task automatic mbist_start_level(bit level);
      bit [3:0]  captured;
      bit [63:0] data;
      u_tap.shift_ir(IR_MBIST_CTRL, captured);
      u_tap.shift_dr(1, {63'd0, level}, data);
      if (data[0] == level)
        bench_fail($sformatf("MBIST_CTRL captured %0d before %0d was written", data[0], level));
    endtask

    // BRING-UP
    // Every reset is held over a few edges of every clock, because a flop that starts in its
    // reset state sees no reset edge and keeps its start value until its clock runs.
    static task automatic bring_up();
      int waited = 0;
      wait_cycles(4);
      monitors_on = 1'b1;
      repeat (3)
        @(posedge tck);
      fab_reset_on = 1'b0;
      tap_reset_on = 1'b0;
      core_reset_on = 1'b0;
      while ((core_in_reset || itlb_req_ready !== 1'b1) && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 2000)
        bench_fail("itlb_req_ready never rose after the power-up reset");
      fab_in_reset = 1'b0;
      tap_in_reset = 1'b0;
      u_tap.logic_reset();
      send_context(ASID_A, root_a);
    endtask

    // Core reset alone, asserted between clock edges. Returns when the flush handshake has ended.
    static task automatic pulse_core_reset(int cycles);
      int waited = 0;
      core_reset_on = 1'b1;
      while (core_rst_n !== 1'b0)
        @(posedge core_clk);
      wait_cycles(cycles);
      core_reset_on = 1'b0;
      while ((core_rst_n !== 1'b1 || core_in_reset) && waited < 3000) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 3000)
        bench_fail("the L2 flush handshake never ended after the core reset");
    endtask

    // DIRECTED: WALKS, HITS, JOINS, PAGE SIZES, FAULTS AND PERMISSIONS
    static task automatic test_basic();
      bit [44:0] p1 = vpn_at(1, 0, 0, 0, 0);
      bit [44:0] p2 = vpn_at(1, 0, 0, 0, 1);
      bit [44:0] p3 = vpn_at(1, 0, 0, 1, 0);
      bit [44:0] p4 = vpn_at(1, 0, 1, 0, 0);
      bit [44:0] p5 = vpn_at(1, 1, 0, 0, 0);
      bit [44:0] join_page = vpn_at(1, 0, 0, 0, 2);
      bit [44:0] miss_page = vpn_at(1, 0, 0, 0, 4);
      bit [44:0] page_a0 = vpn_at(1, 0, 0, 0, 20);
      bit [44:0] big2m = vpn_at(1, 0, 2, 5, 7);
      bit [44:0] big1g = vpn_at(1, 0, 3, 7, 5);
      bit [44:0] perm1 = vpn_at(6, 0, 0, 0, 0);
      bit [44:0] perm2 = vpn_at(6, 0, 0, 0, 1);
      bit [44:0] nearby[3];
      bit [44:0] global_page = vpn_at(1, 0, 0, 11, 77);
      bit [63:0] entry;
      xlate_t    want;
      int unsigned retries;

      set_ctrl(1'b0, 1'b0, 1'b0);
      for (int i = 0; i < 3; i++) begin
        nearby[i] = vpn_at(1, 0, 0, 7 + i, 40 + i);
        map4k(ASID_A, nearby[i]);
      end
      map4k(ASID_A, p1);
      map4k(ASID_A, p2);
      map4k(ASID_A, p3);
      map4k(ASID_A, p4);
      map4k(ASID_A, p5);
      map4k(ASID_A, join_page);
      map4k(ASID_A, miss_page);
      map4k(ASID_A, vpn_at(1, 0, 0, 0, 3));
      map4k(ASID_A, page_a0, 64'h07);
      map2m(ASID_A, big2m);
      map1g(ASID_A, big1g);
      map4k(ASID_B, p1);

      // walks from every level of the walk caches, each followed by a hit
      expect_walk(ASID_A, p1, 5, "walk from the root");
      expect_hit(ASID_A, p1, "hit p1");
      expect_walk(ASID_A, p2, 1, "walk from a PDE-level hit");
      expect_hit(ASID_A, p2, "hit p2");
      expect_walk(ASID_A, p3, 2, "walk from a PDPTE-level hit");
      expect_hit(ASID_A, p3, "hit p3");
      expect_walk(ASID_A, p4, 3, "walk from a PML4E-level hit");
      expect_hit(ASID_A, p4, "hit p4");
      expect_walk(ASID_A, p5, 5, "walk from the root after a PML4E-level miss");
      expect_hit(ASID_A, p5, "hit p5");
      expect_walk(ASID_A, nearby[0], -1, "warm a page for the hits");
      expect_walk(ASID_A, nearby[1], -1, "warm a page for the hits");

      // more upper-level tables than the PML4E- and PDPTE-level caches hold, twice round
      for (int i = 0; i < 20; i++)
        map4k(ASID_A, vpn_at(1, 2 + i, 3 + i, 0, 0));
      for (int round = 0; round < 2; round++) begin
        for (int i = 0; i < 20; i++)
          offer(ASID_A, vpn_at(1, 2 + i, 3 + i, 0, 0));
        drain("walk-cache replacement");
        invalidate(INV_VA, vpn_at(1, 2, 3, 0, 1), '0);
      end

      // two requests for one page share one walk
      begin
        int unsigned reads = u_l2.reads_of_line(leaf_of(ASID_A, join_page));
        offer(ASID_A, join_page);
        wait_reads(leaf_of(ASID_A, join_page), reads + 1, "join");
        offer(ASID_A, join_page);
        drain("join");
        if (u_l2.reads_of_line(leaf_of(ASID_A, join_page)) - reads != 1)
          bench_fail("two requests for one page did not share one walk");
      end

      // a miss is overtaken by the hits behind it
      u_l2.latency_min = 40;
      u_l2.latency_max = 40;
      offer(ASID_A, miss_page);
      offer(ASID_A, nearby[0]);
      offer(ASID_A, nearby[1]);
      offer(ASID_A, nearby[0]);
      drain("miss then hits");
      if (u_scoreboard.last_latency[{ASID_A, nearby[1]}] != 4 || u_scoreboard.last_latency[{ASID_A, miss_page}] < 40)
        bench_fail("hits behind a miss were not answered ahead of it");
      u_l2.latency_min = 20;
      u_l2.latency_max = 20;

      // 2 MB and 1 GB leaves
      want = expected(ASID_A, big2m);
      if (!want.size || want.ppn[8:0] != 0)
        bench_fail("reference model: 2 MB leaf");
      expect_walk(ASID_A, big2m, -1, "2 MB leaf");
      expect_hit(ASID_A, vpn_at(1, 0, 2, 5, 300), "hit in a 2 MB page");
      want = expected(ASID_A, big1g);
      if (!want.size || want.ppn[17:9] != 9'd7)
        bench_fail("reference model: 1 GB leaf");
      expect_walk(ASID_A, big1g, -1, "1 GB leaf");
      expect_hit(ASID_A, vpn_at(1, 0, 3, 7, 100), "hit in the 2 MB part of a 1 GB page");
      expect_walk(ASID_A, vpn_at(1, 0, 3, 8, 0), -1, "another 2 MB part of a 1 GB page");

      // A 2 MB fill answers from the fill buffer with its size. Hits on other pages in every
      // cycle keep it there until the first request inside the page compares it.
      map2m(ASID_A, vpn_at(1, 0, 2, 6, 7));
      offer(ASID_A, vpn_at(1, 0, 2, 6, 7));
      for (int i = 0; i < 90; i++)
        if (i >= 60 && i % 6 == 0)
          offer(ASID_A, vpn_at(1, 0, 2, 6, 100 + i));
        else
          offer(ASID_A, nearby[i % 2]);
      drain("2 MB page in the fill buffer");

      // faults at each level
      memory.set_entry(root_a, vpn_at(4, 2, 0, 0, 0), 4, 64'h0000_0000_0123_40A7);
      memory.set_entry(root_a, vpn_at(5, 0, 0, 0, 0), 5, 64'h0000_0000_0123_40A7);
      void'(memory.table_at(root_a, vpn_at(1, 0, 5, 0, 0), 3));
      want = model.retry_result();
      want.retry = 1'b0;
      want.fault = 1'b1;
      expect_result(ASID_A, vpn_at(3, 0, 0, 0, 0), want, "PML5E not present");
      expect_result(ASID_A, vpn_at(1, 0, 5, 0, 0), want, "PDPTE not present");
      expect_result(ASID_A, vpn_at(1, 0, 0, 0, 9), want, "PTE not present");
      expect_result(ASID_A, vpn_at(4, 2, 0, 0, 0), want, "PS set in a PML4E");
      expect_result(ASID_A, vpn_at(5, 0, 0, 0, 0), want, "PS set in a PML5E");
      expect_walk(ASID_A, vpn_at(1, 0, 0, 0, 9), 1, "a fault is never installed");

      // permissions combine from root to leaf
      memory.map_page(root_a, perm1, 1, ppn_for(ASID_A, perm1), 64'h12F);
      memory.map_page(root_a, perm2, 1, ppn_for(ASID_A, perm2), 64'h8000_0000_0000_0077);
      entry = memory.get_entry(root_a, perm1, 4);
      memory.set_entry(root_a, perm1, 4, entry & ~64'h2);
      entry = memory.get_entry(root_a, perm1, 3);
      memory.set_entry(root_a, perm1, 3, entry & ~64'h4);
      entry = memory.get_entry(root_a, perm1, 5);
      memory.set_entry(root_a, perm1, 5, entry | 64'h8000_0000_0000_0000);
      want = expected(ASID_A, perm1);
      if (want.attr != 8'hD4)
        bench_fail($sformatf("reference model: combined attributes %h", want.attr));
      expect_walk(ASID_A, perm1, -1, "combined permissions");
      expect_hit(ASID_A, perm1, "hit keeps the combined permissions");
      expect_walk(ASID_A, perm2, -1, "leaf PCD and XD");

      // A = 0 leaf is answered and never installed
      expect_walk(ASID_A, page_a0, 1, "A = 0 leaf");
      expect_walk(ASID_A, page_a0, 1, "A = 0 leaf again");

      // A global entry answers every ASID, from the fill buffer and from the prefetch TLB. Hits on
      // other pages in every cycle keep the fill in the buffer.
      memory.map_page(root_a, global_page, 1, ppn_for(ASID_A, global_page), LEAF | 64'h100);
      retries = u_scoreboard.retries;
      offer(ASID_A, global_page);
      for (int i = 0; i < 120; i++)
        if (i >= 90 && i % 10 == 0)
          offer(ASID_STRANGER, global_page);
        else
          offer(ASID_A, nearby[i % 2]);
      drain("global page in another ASID");
      wait_cycles(40);
      offer(ASID_STRANGER, global_page);
      drain("global page in another ASID");
      if (u_scoreboard.retries != retries)
        bench_fail("a global entry did not answer a request of another ASID");

      // ASID other than the context
      expect_result(ASID_STRANGER, p1, model.retry_result(), "request of another ASID");
      expect_walk(ASID_A, nearby[2], -1, "warm a page across the context switch");
      send_context(ASID_B, root_b);
      expect_walk(ASID_B, p1, -1, "same VA in a second address space");
      offer(ASID_A, p1);
      drain("old ASID after a context switch");
      send_context(ASID_A, root_a);
      expect_hit(ASID_A, nearby[2], "hit after switching back");

      // Responses held back fill every slot. The request port closes in time, and every request
      // accepted meanwhile is answered once.
      rsp_ready_pct = 0;
      for (int i = 0; i < 40; i++)
        offer(ASID_A, nearby[i % 3]);
      wait_cycles(60);
      if (offers.size() == 0)
        bench_fail("40 requests accepted while every response was held back");
      rsp_ready_pct = 100;
      drain("responses held back");

      pde_replacement();
      held_results();
      read_order();
      last_free_walker();
      held_walker_release();
      cam_replacement();
      pde_lru();
      pde_victims();
    endtask

    // PDE-level pseudo-LRU: the entry used last is never the next victim. Each set takes four
    // fills, a hit on one of them (a different way in each set under fill order), a fill that
    // must keep that entry, and two more fills of which the second must keep the first. The
    // sets have VA[25] set.
    static task automatic pde_replacement();
      for (int s = 0; s < 4; s++) begin
        bit [44:0] tag[7];
        int        use_order[10] = '{0, 1, 2, 3, s, 4, s, 5, 6, 5};
        bit        use_hit[10] = '{0, 0, 0, 0, 1, 0, 1, 0, 0, 1};
        for (int t = 0; t < 7; t++)
          tag[t] = vpn_at(22, 0, t / 4, 16 + s + 128 * (t % 4), 0);
        // Each use walks a page of its own, so the prefetch TLB never answers.
        for (int n = 0; n < 10; n++)
          expect_pde(ASID_A, tag[use_order[n]] + 45'(8 * n), use_hit[n],
                     $sformatf("PDE-level set %0d, use %0d of region %0d", 16 + s, n, use_order[n]));
      end
    endtask

    static function automatic bit [44:0] page_in(bit [39:0] region, int page);
      return {region, 5'(page)};
    endfunction

    static function automatic void map_region(bit [11:0] asid, bit [39:0] region);
      for (int k = 0; k < 32; k++)
        map4k(asid, page_in(region, k));
    endfunction

    static function automatic bit [55:0] slot(int index, bit [1:0] confidence, bit [15:0] delta);
      return 56'({confidence, delta}) << (18 * index);
    endfunction

    static function automatic int unsigned region_line_reads(bit [11:0] asid, bit [39:0] region);
      int unsigned total = 0;
      for (int line = 0; line < 4; line++)
        total += u_l2.reads_of_line(leaf_of(asid, page_in(region, 8 * line)));
      return total;
    endfunction

    static function automatic bit region_read_whole(bit [11:0] asid, bit [39:0] region);
      for (int line = 0; line < 4; line++)
        if (u_l2.reads_of_line(leaf_of(asid, page_in(region, 8 * line))) == 0)
          return 1'b0;
      return 1'b1;
    endfunction

    static task automatic wait_reads(bit [45:0] line, int unsigned count, string what);
      int waited = 0;
      while (u_l2.reads_of_line(line) < count && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 2000)
        bench_fail($sformatf("%s: line %h never read", what, line));
    endtask

    static task automatic wait_outstanding(int unsigned count, string what);
      int waited = 0;
      while (u_l2.outstanding() < count && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 2000)
        bench_fail($sformatf("%s: %0d L2 reads outstanding, expected %0d", what, u_l2.outstanding(), count));
    endtask

    static task automatic wait_offers_taken();
      int waited = 0;
      while (offers.size() > 0 && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      wait_cycles(2);
    endtask

    // DIRECTED: REVIEW FINDINGS
    // R6 is checked in +test=regs_mbist and R8 in +test=reset_core (and by the X monitor in every run).
    // R9 to R13 are shift, capture, power and layout matters that the bench cannot see at the ports:
    // R9 and R11 are covered by shift-mode timing and the netlist shift simulation, R10 by the power
    // runs on this workload, R12 by capture-mode timing and R13 by the shift-mode clock arrival report.
    static task automatic test_review();
      set_ctrl(1'b0, 1'b0, 1'b0);
      review_r1();
      review_r2();
      review_r3();
      review_r7();
      review_r5();
      review_r4();
      send_context(ASID_C, root_a);
      fill_buffer_burst(ASID_C);
      send_context(ASID_A, root_a);
      fill_buffer_positions();
      way_choice();
      pde_fill_tree();
      response_wait();
    endtask

    // RESPONSE WAIT BOUND
    // A miss, then a hit on one warm page in every cycle that the port takes it. The walk answer
    // has no response ahead of it and must be offered within RESPONSE_WAIT cycles of the L2 line
    // that ends its walk, however long the hits go on.
    localparam int RESPONSE_WAIT = 48;
    localparam int RESPONSE_WAIT_HITS = 3000;

    static task automatic response_wait();
      bit [44:0]   warm = vpn_at(30, 0, 0, 0, 0);
      bit [44:0]   miss = vpn_at(30, 0, 0, 0, 64);
      bit [45:0]   line;
      int unsigned taken;
      longint      waited;

      fast_l2(10);
      map4k(ASID_A, warm);
      map4k(ASID_A, miss);
      line = leaf_of(ASID_A, miss);
      expect_walk(ASID_A, warm, -1, "response wait: warm page");
      wait_cycles(40);
      expect_hit(ASID_A, warm, "response wait: warm page");
      wait_cycles(10);

      // miss first, then the hit stream
      taken = u_scoreboard.accepted;
      offer(ASID_A, miss);
      for (int i = 0; i <= RESPONSE_WAIT_HITS; i++) begin
        while (offers.size() < 2)
          offer(ASID_A, warm);
        @(posedge core_clk);
      end
      drain("response wait");
      $display("response wait: %0d requests accepted in the %0d cycles from the miss", u_scoreboard.accepted - taken,
               RESPONSE_WAIT_HITS + 1);

      if (u_l2.reads_of_line(line) != 1 || u_l2.answer_age(line) < 0
          || !u_scoreboard.last_offered.exists({ASID_A, miss})) begin
        bench_fail($sformatf("response wait: the miss read its leaf line %0d times and was %0sanswered",
                             u_l2.reads_of_line(line), u_scoreboard.last_offered.exists({ASID_A, miss}) ? "" : "not "));
      end else begin
        waited = u_scoreboard.last_offered[{ASID_A, miss}] - u_l2.answered_at[longint'(line)];
        $display("response wait: the walk answer was offered %0d cycles after its leaf line arrived", waited);
        if (waited > RESPONSE_WAIT)
          bench_fail($sformatf("response wait: the walk answer was offered %0d cycles after its leaf line arrived, the bound is %0d",
                               waited, RESPONSE_WAIT));
      end
      fast_l2(20);
    endtask

    // R1: two ASIDs map one VA to different PPNs, with a context switch while a walk of the
    // old ASID is in flight and another demand of it waits in the demand queue.
    static task automatic review_r1();
      bit [44:0] common_page = vpn_at(7, 1, 0, 0, 0);
      bit [44:0] queued = vpn_at(7, 1, 0, 0, 8);
      xlate_t    result;

      map4k(ASID_A, common_page);
      map4k(ASID_B, common_page);
      map4k(ASID_A, queued);
      map4k(ASID_B, queued);
      for (int i = 0; i < NUM_WALKERS - 1; i++)
        map4k(ASID_A, vpn_at(7, 2, 0, i, 0));
      map4k(ASID_A, vpn_at(7, 1, 0, 0, 16));
      expect_walk(ASID_A, vpn_at(7, 1, 0, 0, 16), -1, "R1 table warm-up");

      u_l2.hold_all = 1'b1;
      offer(ASID_A, common_page);
      for (int i = 0; i < NUM_WALKERS - 1; i++)
        offer(ASID_A, vpn_at(7, 2, 0, i, 0));
      wait_outstanding(NUM_WALKERS, "R1 every walker busy");
      offer(ASID_A, queued);
      wait_offers_taken();
      wait_cycles(10);
      send_context(ASID_B, root_b);
      wait_cycles(5);
      u_l2.hold_all = 1'b0;
      drain("R1");

      result = u_scoreboard.last_result[{ASID_A, queued}];
      if (!result.retry)
        bench_fail($sformatf("R1: demand queued across the context switch got %s, expected retry", xlate_text(result)));
      result = u_scoreboard.last_result[{ASID_A, common_page}];
      if (!xlate_same(result, expected(ASID_A, common_page)))
        bench_fail($sformatf("R1: walk dispatched before the switch got %s", xlate_text(result)));
      expect_result(ASID_B, common_page, expected(ASID_B, common_page), "R1 same VA in the new ASID");
      offer(ASID_A, common_page);
      offer(ASID_A, queued);
      drain("R1 old ASID after the switch");
      send_context(ASID_A, root_a);
      expect_result(ASID_A, queued, expected(ASID_A, queued), "R1 old ASID back in context");
      expect_result(ASID_A, common_page, expected(ASID_A, common_page), "R1 old ASID hit");
    endtask

    // R2: one miss followed by hits, matched by VPN and ASID.
    static task automatic review_r2();
      bit [44:0] miss = vpn_at(7, 3, 0, 0, 0);
      bit [44:0] hit0 = vpn_at(7, 3, 0, 1, 0);
      bit [44:0] hit1 = vpn_at(7, 3, 0, 1, 1);
      map4k(ASID_A, miss);
      map4k(ASID_A, hit0);
      map4k(ASID_A, hit1);
      expect_walk(ASID_A, hit0, -1, "R2 warm-up");
      expect_walk(ASID_A, hit1, -1, "R2 warm-up");
      wait_cycles(20);
      u_l2.latency_min = 60;
      u_l2.latency_max = 60;
      offer(ASID_A, miss);
      offer(ASID_A, hit0);
      offer(ASID_A, hit1);
      offer(ASID_A, hit0);
      drain("R2");
      u_l2.latency_min = 20;
      u_l2.latency_max = 20;
      if (u_scoreboard.last_latency[{ASID_A, hit1}] != 4 || u_scoreboard.last_latency[{ASID_A, miss}] < 60)
        bench_fail("R2: hits behind a miss were not answered ahead of it");
    endtask

    // R3: a second demand for a page placed from 4 cycles prior to 5 cycles after the final line
    // response of its walk gets one correct answer and starts no second walk.
    static task automatic review_r3();
      bit [44:0] base = vpn_at(7, 4, 0, 0, 0);
      map4k(ASID_A, base);
      expect_walk(ASID_A, base, -1, "R3 warm-up");
      for (int offset = -4; offset <= 5; offset++) begin
        bit [44:0]   page = vpn_at(7, 4, 0, 0, 8 * (offset + 6));
        bit [45:0]   line;
        int unsigned answers = u_scoreboard.responses(ASID_A, page);
        map4k(ASID_A, page);
        line = leaf_of(ASID_A, page);
        u_l2.hold_lines.push_back(line);
        offer(ASID_A, page);
        wait_reads(line, 1, "R3 first demand");
        wait_cycles(25);
        if (offset <= 0) begin
          offer(ASID_A, page);
          wait_cycles(-offset);
          u_l2.hold_lines.delete();
        end else begin
          u_l2.hold_lines.delete();
          wait_cycles(offset);
          offer(ASID_A, page);
        end
        drain("R3");
        if (u_l2.reads_of_line(line) != 1)
          bench_fail($sformatf("R3: offset %0d started a second walk", offset));
        if (u_scoreboard.responses(ASID_A, page) != answers + 2)
          bench_fail($sformatf("R3: offset %0d gave %0d answers to two requests", offset,
                               u_scoreboard.responses(ASID_A, page) - answers));
      end
    endtask

    // R7: ASID sweep while a stale demand restarts on a PDE-level set that the sweep has not reached.
    static task automatic review_r7();
      bit [44:0] page = vpn_at(10, 0, 0, 100, 0);
      bit [44:0] other = vpn_at(10, 0, 0, 100, 8);
      bit [39:0] new_table;
      bit [45:0] old_line;
      map4k(ASID_A, page);
      map4k(ASID_A, other);
      expect_walk(ASID_A, page, -1, "R7 warm-up");
      old_line = leaf_of(ASID_A, other);

      new_table = memory.alloc_table();
      memory.write_pte(page_memory::entry_pa(new_table, page, 1), {12'h0, ppn_for(ASID_A, page) ^ 40'h5_5000, 12'h067});
      memory.write_pte(page_memory::entry_pa(new_table, other, 1), {12'h0, ppn_for(ASID_A, other) ^ 40'h5_5000, 12'h067});

      u_l2.hold_lines.push_back(old_line);
      offer(ASID_A, other);
      wait_reads(old_line, 1, "R7 leaf read from the old table");
      memory.set_entry(root_a, page, 2, {12'h0, new_table, 12'h027});
      invalidate(INV_ASID, '0, ASID_A);
      u_l2.hold_lines.delete();
      drain("R7 restarted demand");
      if (!xlate_same(u_scoreboard.last_result[{ASID_A, other}], expected(ASID_A, other)))
        bench_fail($sformatf("R7: restarted demand got %s, expected %s",
                             xlate_text(u_scoreboard.last_result[{ASID_A, other}]), xlate_text(expected(ASID_A, other))));
      expect_result(ASID_A, page, expected(ASID_A, page), "R7 page after the sweep");
      expect_result(ASID_A, other, expected(ASID_A, other), "R7 restarted page later");
    endtask

    // R5: demands A page 13, then B page 20 and C page 9, where only B's third leaf line carries
    // the delta to C.
    static task automatic review_r5();
      bit [39:0] region_a = vpn_at(9, 0, 0, 0, 0) >> 5;
      bit [39:0] region_b = region_a + 40;
      bit [39:0] region_c = region_b - 7;
      set_ctrl(1'b0, 1'b1, 1'b0);
      map4k(ASID_A, page_in(region_a, 13));
      map_region(ASID_A, region_b);
      map_region(ASID_A, region_c);
      memory.set_payload(root_a, page_in(region_a, 13), slot(0, 2'd3, 16'd40));
      memory.set_payload(root_a, page_in(region_b, 16), slot(1, 2'd2, -16'sd7));
      expect_walk(ASID_A, page_in(region_a, 13), -1, "R5 demand in A");
      wait_cycles(400);
      if (!region_read_whole(ASID_A, region_b))
        bench_fail("R5: the delta walk did not read all four leaf lines of B");
      if (!region_read_whole(ASID_A, region_c))
        bench_fail("R5: the chain did not continue from B's third leaf line to C");
      expect_hit(ASID_A, page_in(region_b, 20), "R5 B page 20");
      expect_hit(ASID_A, page_in(region_c, 9), "R5 C page 9");
      set_ctrl(1'b0, 1'b0, 1'b0);
    endtask

    // R4: a burst of one request per cycle while lookahead fills arrive, then idle cycles in which
    // the fill buffer drains; every lookahead page then hits unless its fill was counted as dropped.
    static task automatic review_r4();
      bit [44:0]   hot[16];
      bit [44:0]   ahead[24];
      bit [31:0]   prior[8];
      bit [31:0]   after[8];
      int unsigned missed = 0;
      int unsigned skipped = 0;
      longint      start;
      int unsigned taken;

      for (int i = 0; i < 16; i++) begin
        hot[i] = vpn_at(8, 0, 0, 32 + i, i);
        map4k(ASID_A, hot[i]);
        offer(ASID_A, hot[i]);
      end
      for (int i = 0; i < 24; i++) begin
        ahead[i] = vpn_at(8, 0, 0, 1 + i, 16 + 8 * i);
        map4k(ASID_A, ahead[i]);
      end
      drain("R4 warm-up");
      set_ctrl(1'b1, 1'b0, 1'b0);
      redirect(4'd5);
      snapshot(prior);

      taken = u_scoreboard.accepted;
      start = cycle;
      for (int beat = 0; beat < 24 * 8; beat++)
        ftq_push(ahead[beat / 8], ahead[beat / 8], 1'b1, 4'd5);
      while (beats.size() > 0) begin
        while (offers.size() < 3)
          offer(ASID_A, hot[$urandom_range(15, 0)]);
        @(posedge core_clk);
      end
      while (offers.size() > 0)
        @(posedge core_clk);
      if (u_scoreboard.accepted - taken < 32'(cycle - start) - 4)
        bench_fail("R4: the request port stalled during the burst");
      drain("R4 burst");
      wait_cycles(200);
      snapshot(after);

      foreach (ahead[i]) begin
        if (u_l2.reads_of_line(leaf_of(ASID_A, ahead[i])) == 0) begin
          skipped++;
        end else begin
          xlate_t      result;
          int unsigned latency;
          int unsigned reads = u_l2.reads_total;
          ask(ASID_A, ahead[i], result, latency);
          if (u_l2.reads_total != reads)
            missed++;
        end
      end
      if (missed > after[5] - prior[5])
        bench_fail($sformatf("R4: %0d lookahead pages missed after the idle time, %0d fills counted as dropped",
                             missed, after[5] - prior[5]));
      $display("R4: %0d lookahead pages, %0d not walked, %0d missed, %0d fills dropped", 24, skipped, missed,
               after[5] - prior[5]);
      set_ctrl(1'b0, 1'b0, 1'b0);
    endtask

    // A delta walk fills the buffer while a request in every cycle keeps the macros busy, and the
    // buffer drains once the requests stop. Every page of the region then hits unless its fill was
    // counted as dropped. It runs in an even ASID, and the region uses way-0 sets of its own.
    static task automatic fill_buffer_burst(bit [11:0] asid);
      bit [44:0]   hot[16];
      bit [39:0]   source = vpn_at(23, 0, 0, 64, 0) >> 5;
      bit [39:0]   target = vpn_at(23, 0, 0, 65, 224) >> 5;
      bit [31:0]   prior[8];
      bit [31:0]   after[8];
      int unsigned missed = 0;

      invalidate(INV_ALL, '0, '0);
      for (int i = 0; i < 16; i++) begin
        hot[i] = vpn_at(23, 0, 0, 32 + i, i);
        map4k(asid, hot[i]);
        offer(asid, hot[i]);
      end
      map4k(asid, page_in(source, 0));
      map_region(asid, target);
      memory.set_payload(root_a, page_in(source, 0), slot(0, 2'd3, 16'(target - source)));
      drain("fill buffer burst warm-up");
      set_ctrl(1'b0, 1'b1, 1'b0);
      snapshot(prior);

      offer(asid, page_in(source, 0));
      for (int i = 0; i < 400; i++) begin
        while (offers.size() < 3)
          offer(asid, hot[$urandom_range(15, 0)]);
        @(posedge core_clk);
      end
      drain("fill buffer burst");
      wait_cycles(100);
      snapshot(after);
      if (!region_read_whole(asid, target))
        bench_fail("fill buffer burst: the delta walk did not read its region");

      for (int k = 0; k < 32; k++) begin
        xlate_t      result;
        int unsigned latency;
        int unsigned reads = u_l2.reads_total;
        ask(asid, page_in(target, k), result, latency);
        if (u_l2.reads_total != reads)
          missed++;
      end
      if (missed > after[5] - prior[5])
        bench_fail($sformatf("fill buffer burst: %0d delta pages missed, %0d fills counted as dropped", missed,
                             after[5] - prior[5]));
      $display("fill buffer burst: %0d delta pages missed, %0d fills dropped", missed, after[5] - prior[5]);
      set_ctrl(1'b0, 1'b0, 1'b0);
    endtask

    // DIRECTED: INVALIDATIONS
    // Each case warms the pages it checks right before its invalidation, in sets of their own.
    static task automatic test_inval();
      bit [44:0] page[8];
      bit [44:0] global_page = vpn_at(11, 0, 0, 1, 200);
      bit [44:0] huge_page = vpn_at(11, 0, 1, 3, 0);
      bit [44:0] stale = vpn_at(11, 0, 0, 0, 32);
      bit [44:0] stale_ctx = vpn_at(11, 0, 0, 0, 40);
      xlate_t    result;

      set_ctrl(1'b0, 1'b0, 1'b0);
      for (int i = 0; i < 8; i++) begin
        page[i] = vpn_at(11, 0, 0, 2 + i, 8 * i);
        map4k(ASID_A, page[i]);
        map4k(ASID_B, page[i]);
      end
      memory.map_page(root_a, global_page, 1, ppn_for(ASID_A, global_page), LEAF | 64'h100);
      memory.map_page(root_b, global_page, 1, ppn_for(ASID_A, global_page), LEAF | 64'h100);
      map1g(ASID_A, huge_page);
      map4k(ASID_A, stale);
      map4k(ASID_A, stale_ctx);

      // by VA, in every ASID
      send_context(ASID_B, root_b);
      expect_walk(ASID_B, page[0], -1, "warm B page 0");
      expect_walk(ASID_B, page[2], -1, "warm B page 2");
      send_context(ASID_A, root_a);
      expect_walk(ASID_A, page[0], -1, "warm A page 0");
      expect_walk(ASID_A, page[1], -1, "warm A page 1");
      invalidate(INV_VA, page[0], '0);
      expect_walk(ASID_A, page[0], -1, "page invalidated by VA");
      expect_hit(ASID_A, page[1], "other page kept by an invalidation by VA");
      expect_result(ASID_B, page[0], model.retry_result(), "other ASID's entry of the VA is invalidated too");
      expect_result(ASID_B, page[2], expected(ASID_B, page[2]), "other ASID's entry of another VA is kept");

      // by VA after a remap
      memory.map_page(root_a, page[3], 1, ppn_for(ASID_A, page[3]) ^ 40'h3_0000, LEAF);
      invalidate(INV_VA, page[3], '0);
      expect_result(ASID_A, page[3], expected(ASID_A, page[3]), "remapped page after an invalidation by VA");

      // by ASID, global entries and other ASIDs kept
      send_context(ASID_B, root_b);
      expect_walk(ASID_B, page[5], -1, "warm B page 5");
      send_context(ASID_A, root_a);
      expect_walk(ASID_A, page[4], -1, "warm A page 4");
      expect_walk(ASID_A, global_page, -1, "warm the global page");
      invalidate(INV_ASID, '0, ASID_A);
      while (itlb_req_ready !== 1'b1 && cycle - inval_cycle < 1000)
        @(posedge core_clk);
      if (cycle - inval_cycle < 200 || cycle - inval_cycle > 400)
        bench_fail($sformatf("ASID sweep kept itlb_req_ready low for %0d cycles, about 260 expected",
                             cycle - inval_cycle));
      expect_walk(ASID_A, page[4], -1, "page invalidated by ASID");
      expect_hit(ASID_A, global_page, "global page kept by an invalidation by ASID");
      expect_result(ASID_B, page[5], expected(ASID_B, page[5]), "other ASID kept by an invalidation by ASID");

      // all, and kind 3 as all
      invalidate(INV_ALL, '0, '0);
      expect_walk(ASID_A, global_page, -1, "global page after an invalidation of all");
      expect_result(ASID_B, page[5], model.retry_result(), "other ASID after an invalidation of all");
      expect_walk(ASID_A, page[6], -1, "warm before kind 3");
      invalidate(2'd3, page[0], ASID_B);
      expect_walk(ASID_A, page[6], -1, "kind 3 acts as all");

      // a 1 GB entry turns an invalidation by VA into one of all, once
      expect_walk(ASID_A, huge_page, -1, "1 GB leaf");
      expect_walk(ASID_A, page[7], -1, "warm before the 1 GB case");
      invalidate(INV_VA, page[0], '0);
      expect_walk(ASID_A, page[7], -1, "invalidation by VA with a 1 GB entry present");
      invalidate(INV_VA, page[0], '0);
      expect_hit(ASID_A, page[7], "invalidation by VA after the 1 GB entry went");

      // a stale demand walk restarts from the root
      u_l2.hold_lines.push_back(leaf_of(ASID_A, stale));
      offer(ASID_A, stale);
      wait_reads(leaf_of(ASID_A, stale), 1, "stale demand");
      memory.map_page(root_a, stale, 1, ppn_for(ASID_A, stale) ^ 40'h7_0000, LEAF);
      invalidate(INV_VA, stale, '0);
      u_l2.hold_lines.delete();
      drain("stale demand");
      result = u_scoreboard.last_result[{ASID_A, stale}];
      if (!xlate_same(result, expected(ASID_A, stale)))
        bench_fail($sformatf("stale demand walk answered %s, expected %s", xlate_text(result),
                             xlate_text(expected(ASID_A, stale))));

      // a stale demand that restarts in another context is retried
      u_l2.hold_lines.push_back(leaf_of(ASID_A, stale_ctx));
      offer(ASID_A, stale_ctx);
      wait_reads(leaf_of(ASID_A, stale_ctx), 1, "stale demand across a context switch");
      send_context(ASID_B, root_b);
      invalidate(INV_ALL, '0, '0);
      u_l2.hold_lines.delete();
      drain("stale demand across a context switch");
      if (!u_scoreboard.last_result[{ASID_A, stale_ctx}].retry)
        bench_fail("stale demand restarted in another context was not retried");
      send_context(ASID_A, root_a);

      walk_cache_reads();
      pde_invalidation();
    endtask

    static task automatic wait_sweep();
      while (itlb_req_ready !== 1'b1 && cycle - inval_cycle < 1000)
        @(posedge core_clk);
    endtask

    // L2 reads of each walk against what the walk caches hold: repeated PDE-level hits in one
    // 2 MB region, every kind of invalidation, and an ASID sweep beside the other ASID's entries.
    static task automatic walk_cache_reads();
      bit [44:0] page[11];
      bit [44:0] other = vpn_at(25, 1, 0, 0, 0);
      bit [44:0] elsewhere = vpn_at(25, 0, 0, 9, 0);

      for (int i = 0; i < 11; i++) begin
        page[i] = vpn_at(25, 0, 0, 3, 8 * i);
        map4k(ASID_A, page[i]);
      end
      map4k(ASID_B, other);
      map4k(ASID_B, other + 45'd8);
      map4k(ASID_A, elsewhere);

      expect_walk(ASID_A, page[0], 5, "walk cache: first walk in a 2 MB region");
      expect_walk(ASID_A, page[1], 1, "walk cache: second walk in the region");
      expect_walk(ASID_A, page[2], 1, "walk cache: third walk in the region");
      expect_walk(ASID_A, page[3], 1, "walk cache: fourth walk in the region");

      invalidate(INV_ALL, '0, '0);
      expect_walk(ASID_A, page[4], 5, "walk cache: first walk after an invalidation of all");
      expect_walk(ASID_A, page[5], 1, "walk cache: refilled after an invalidation of all");
      invalidate(INV_VA, elsewhere, '0);
      expect_walk(ASID_A, page[6], 5, "walk cache: first walk after an invalidation by VA of another page");
      expect_walk(ASID_A, page[7], 1, "walk cache: refilled after an invalidation by VA");

      send_context(ASID_B, root_b);
      expect_walk(ASID_B, other, 5, "walk cache: first walk of the other ASID");
      send_context(ASID_A, root_a);
      invalidate(INV_ASID, '0, ASID_B);
      wait_sweep();
      expect_walk(ASID_A, page[8], 1, "walk cache: entry kept by the sweep of another ASID");
      send_context(ASID_B, root_b);
      expect_walk(ASID_B, other + 45'd8, 5, "walk cache: swept ASID walks from the root");
      send_context(ASID_A, root_a);
      invalidate(INV_ASID, '0, ASID_A);
      wait_sweep();
      expect_walk(ASID_A, page[9], 5, "walk cache: first walk after the sweep of its ASID");
      expect_walk(ASID_A, page[10], 1, "walk cache: refilled after the sweep");
    endtask

    // DIRECTED: LOOKAHEAD SCANNER AND REDIRECTS
    static task automatic test_scanner();
      bit [44:0] page[16];
      bit [44:0] absent = vpn_at(12, 0, 0, 0, 200);
      bit [44:0] no_access = vpn_at(12, 0, 0, 0, 208);
      bit [44:0] limited[6];
      bit [31:0] prior[8];
      bit [31:0] after[8];

      for (int i = 0; i < 16; i++) begin
        page[i] = vpn_at(12, 0, 0, 0, 8 * i);
        map4k(ASID_A, page[i]);
      end
      for (int i = 0; i < 6; i++)
        limited[i] = vpn_at(12, 0, 0, 0, 136 + 8 * i);
      map4k(ASID_A, no_access, 64'h07);
      set_ctrl(1'b1, 1'b0, 1'b0);
      redirect(4'd1);
      snapshot(prior);

      // crossings become lookahead walks, two addresses on one page give one
      ftq_send(page[0], page[0], 1'b1, 4'd1);
      ftq_send(page[1], page[2], 1'b1, 4'd1);
      wait_cycles(300);
      for (int i = 0; i < 3; i++)
        if (u_l2.reads_of_line(leaf_of(ASID_A, page[i])) != 1)
          bench_fail($sformatf("lookahead: page %0d read %0d times", i, u_l2.reads_of_line(leaf_of(ASID_A, page[i]))));
      snapshot(after);
      if (after[3] - prior[3] != 3)
        bench_fail($sformatf("lookahead walks counted %0d, expected 3", after[3] - prior[3]));
      expect_hit(ASID_A, page[0], "lookahead page 0");
      expect_hit(ASID_A, page[1], "lookahead page 1");
      expect_hit(ASID_A, page[2], "lookahead page 2");

      // recent-page filter
      ftq_send(page[0], page[1], 1'b1, 4'd1);
      wait_cycles(100);
      if (u_l2.reads_of_line(leaf_of(ASID_A, page[0])) != 1)
        bench_fail("lookahead: a page in the recent-page filter was walked again");

      // beats of another epoch are dropped whole
      ftq_send(page[3], page[4], 1'b1, 4'd2);
      wait_cycles(100);
      if (u_l2.reads_of_line(leaf_of(ASID_A, page[3])) + u_l2.reads_of_line(leaf_of(ASID_A, page[4])) != 0)
        bench_fail("lookahead: a beat of another epoch was walked");

      // redirect
      redirect(4'd2);
      ftq_send(page[3], page[4], 1'b1, 4'd2);
      ftq_send(page[5], page[6], 1'b1, 4'd1);
      wait_cycles(200);
      if (u_l2.reads_of_line(leaf_of(ASID_A, page[3])) != 1 || u_l2.reads_of_line(leaf_of(ASID_A, page[4])) != 1)
        bench_fail("lookahead: beats of the new epoch were not walked");
      if (u_l2.reads_of_line(leaf_of(ASID_A, page[5])) + u_l2.reads_of_line(leaf_of(ASID_A, page[6])) != 0)
        bench_fail("lookahead: a beat of the old epoch was walked after the redirect");

      // disabled
      set_ctrl(1'b0, 1'b0, 1'b0);
      ftq_send(page[7], page[8], 1'b1, 4'd2);
      wait_cycles(100);
      if (u_l2.reads_of_line(leaf_of(ASID_A, page[7])) + u_l2.reads_of_line(leaf_of(ASID_A, page[8])) != 0)
        bench_fail("lookahead: walked with lookahead disabled");
      set_ctrl(1'b1, 1'b0, 1'b0);

      // a lookahead walk in flight across a redirect installs nothing
      u_l2.hold_lines.push_back(leaf_of(ASID_A, page[9]));
      ftq_send(page[9], page[9], 1'b0, 4'd2);
      wait_reads(leaf_of(ASID_A, page[9]), 1, "lookahead before the redirect");
      redirect(4'd3);
      wait_cycles(4);
      u_l2.hold_lines.delete();
      wait_cycles(100);
      expect_walk(ASID_A, page[9], 1, "page of a stale lookahead walk");

      // an invalidation clears the recent-page filter
      invalidate(INV_ALL, '0, '0);
      ftq_send(page[0], page[0], 1'b0, 4'd3);
      wait_cycles(200);
      if (u_l2.reads_of_line(leaf_of(ASID_A, page[0])) != 2)
        bench_fail("lookahead: the recent-page filter survived an invalidation");

      // faults and A = 0 leaves are never installed by lookahead
      ftq_send(absent, no_access, 1'b1, 4'd3);
      wait_cycles(200);
      expect_walk(ASID_A, absent, 1, "lookahead of an absent page");
      expect_walk(ASID_A, no_access, 1, "lookahead of an A = 0 page");

      // redirect and beat at one edge
      redirects.push_back(4'd6);
      ftq_push(page[10], page[10], 1'b0, 4'd6);
      while (redirects.size() > 0 || beats.size() > 0)
        @(posedge core_clk);
      epoch = 4'd6;
      wait_cycles(100);
      if (u_l2.reads_of_line(leaf_of(ASID_A, page[10])) != 1)
        bench_fail("lookahead: a beat taken with its redirect was not compared with the new epoch");

      // la_limit bounds the prefetch walkers, and a demand still gets one
      set_tune(2'd2, 2'd3, 4'd1);
      for (int i = 0; i < 4; i++) begin
        map4k(ASID_A, limited[i]);
        u_l2.hold_lines.push_back(leaf_of(ASID_A, limited[i]));
      end
      map4k(ASID_A, limited[4]);
      map4k(ASID_A, limited[5]);
      for (int i = 0; i < 4; i++)
        ftq_send(limited[i], limited[i], 1'b0, 4'd6);
      wait_cycles(60);
      if (u_l2.outstanding() != 1)
        bench_fail($sformatf("lookahead: %0d prefetch reads outstanding with la_limit 1", u_l2.outstanding()));
      expect_walk(ASID_A, limited[5], 1, "demand beside a full prefetch share");
      u_l2.hold_lines.delete();
      wait_cycles(300);
      for (int i = 0; i < 4; i++)
        if (u_l2.reads_of_line(leaf_of(ASID_A, limited[i])) != 1)
          bench_fail($sformatf("lookahead: page %0d behind la_limit 1 was not walked", i));

      // la_limit 0 holds queued work until the limit rises again
      set_tune(2'd2, 2'd3, 4'd0);
      ftq_send(limited[4], limited[4], 1'b0, 4'd6);
      wait_cycles(100);
      if (u_l2.reads_of_line(leaf_of(ASID_A, limited[4])) != 0)
        bench_fail("lookahead: walked with la_limit 0");
      set_tune(2'd2, 2'd3, 4'(NUM_WALKERS - 2));
      wait_cycles(100);
      if (u_l2.reads_of_line(leaf_of(ASID_A, limited[4])) != 1)
        bench_fail("lookahead: queued page not walked once la_limit rose");

      // the FTQ never stalls, even at one beat per cycle
      for (int i = 10; i < 16; i++)
        for (int j = 0; j < 4; j++)
          ftq_push(page[i], page[i], 1'b1, 4'd3);
      while (beats.size() > 0)
        @(posedge core_clk);
      wait_cycles(300);

      filter_order();
      set_ctrl(1'b0, 1'b0, 1'b0);
    endtask

    // The recent-page filter keeps the last 16 pages entered, first in first out. The pages sit
    // under a PDPT index with bit 7 set, so their VPN bit 25 is one.
    static task automatic filter_order();
      bit [44:0] page[17];
      for (int i = 0; i < 17; i++) begin
        page[i] = vpn_at(24, 0, 129, 0, 8 * i);
        map4k(ASID_A, page[i]);
      end
      invalidate(INV_ALL, '0, '0);
      for (int i = 0; i < 17; i++) begin
        ftq_send(page[i], page[i], 1'b0, epoch);
        wait_cycles(12);
      end
      wait_cycles(200);
      for (int i = 0; i < 17; i++)
        if (u_l2.reads_of_line(leaf_of(ASID_A, page[i])) != 1)
          bench_fail($sformatf("filter: lookahead page %0d read %0d times, expected once", i,
                               u_l2.reads_of_line(leaf_of(ASID_A, page[i]))));
      for (int i = 1; i < 17; i++)
        ftq_send(page[i], page[i], 1'b0, epoch);
      wait_cycles(200);
      for (int i = 1; i < 17; i++)
        if (u_l2.reads_of_line(leaf_of(ASID_A, page[i])) != 1)
          bench_fail($sformatf("filter: page %0d among the last 16 entered was walked again", i));
      ftq_send(page[0], page[0], 1'b0, epoch);
      wait_cycles(200);
      if (u_l2.reads_of_line(leaf_of(ASID_A, page[0])) != 2)
        bench_fail("filter: the oldest of 17 pages entered was not walked again");

      // Pages entered in pairs from ftq_va0 and ftq_va1, twice with the slot order shifted by one,
      // so that both addresses of a beat reach every filter entry.
      for (int shift = 0; shift < 2; shift++)
        filter_pairs(shift);
    endtask

    static task automatic filter_pairs(int shift);
      bit [44:0] pair[17];
      for (int i = 0; i < 17; i++) begin
        pair[i] = vpn_at(24, 0, 130 + shift, 0, 8 * i);
        map4k(ASID_A, pair[i]);
      end
      if (shift != 0) begin
        ftq_send(pair[16], pair[16], 1'b0, epoch);
        wait_cycles(12);
      end
      for (int i = 0; i < 8; i++) begin
        ftq_send(pair[2 * i], pair[2 * i + 1], 1'b1, epoch);
        wait_cycles(16);
      end
      wait_cycles(200);
      for (int i = 0; i < 16; i++)
        ftq_send(pair[i], pair[i], 1'b0, epoch);
      wait_cycles(200);
      for (int i = 0; i < 16; i++)
        if (u_l2.reads_of_line(leaf_of(ASID_A, pair[i])) != 1)
          bench_fail($sformatf("filter: page %0d entered in a pair (shift %0d) read %0d times, expected once", i, shift,
                               u_l2.reads_of_line(leaf_of(ASID_A, pair[i]))));
    endtask

    // One demand walk in a fresh page, with the merge that the model predicts for it.
    static task automatic learn_step(bit [11:0] asid, bit [44:0] vpn);
      xlate_t    want;
      bit [45:0] line;
      bit [55:0] payload;
      map4k(asid, vpn);
      want = expected(asid, vpn);
      if (model.learn(asid, vpn, want.leaf_line, want.leaf_payload, line, payload)) begin
        merge_expect_t merge;
        merge.line = line;
        merge.payload = payload;
        merges_expected.push_back(merge);
      end
      expect_walk(asid, vpn, -1, "learning demand");
      wait_cycles(30);
    endtask

    // Merges seen since a mark must be the expected ones in order. Returns how many were missing.
    static function automatic int merges_compare(int seen_from, int expected_from, bit exact, string what);
      int seen = seen_from;
      int missing = 0;
      for (int i = expected_from; i < merges_expected.size(); i++) begin
        if (seen < u_l2.merge_log.size() && u_l2.merge_log[seen].line == merges_expected[i].line
            && u_l2.merge_log[seen].payload == merges_expected[i].payload)
          seen++;
        else
          missing++;
      end
      if (seen != u_l2.merge_log.size())
        bench_fail($sformatf("%s: merge %0d to line %h payload %h was not expected", what, seen,
                             u_l2.merge_log[seen].line, u_l2.merge_log[seen].payload));
      if (exact && missing != 0)
        bench_fail($sformatf("%s: %0d expected merges missing", what, missing));
      return missing;
    endfunction

    static task automatic test_delta();
      bit [39:0] base = vpn_at(13, 0, 0, 0, 0) >> 5;
      bit [31:0] prior[8];
      bit [31:0] after[8];
      int        seen_mark;
      int        expected_mark;
      int        missing;

      // learning rule: increments, saturation, free slots, replacement, range and ASID
      set_ctrl(1'b0, 1'b0, 1'b1);
      memory.map_page(root_a, page_in(base, 0), 1, ppn_for(ASID_A, page_in(base, 0)), LEAF);
      memory.set_payload(root_a, page_in(base, 0), 56'h80_0000_0000_0000);
      snapshot(prior);
      learn_step(ASID_A, page_in(base, 0));
      learn_step(ASID_A, page_in(base + 1, 0));
      for (int pass = 1; pass < 4; pass++) begin
        learn_step(ASID_A, page_in(base, pass));
        learn_step(ASID_A, page_in(base + 1, pass));
      end
      learn_step(ASID_A, page_in(base + 2, 0));
      learn_step(ASID_A, page_in(base + 3, 0));
      learn_step(ASID_A, page_in(base + 1, 4));
      learn_step(ASID_A, page_in(base, 4));
      learn_step(ASID_A, page_in(base + 3, 1));
      learn_step(ASID_A, page_in(base + 1, 5));
      learn_step(ASID_A, page_in(base + 4, 0));
      learn_step(ASID_A, page_in(base + 2, 1));
      learn_step(ASID_A, page_in(base + 1, 6));
      learn_step(ASID_A, page_in(base + 5, 0));
      learn_step(ASID_A, page_in(base + 1, 7));
      learn_step(ASID_A, page_in(base, 8));
      learn_step(ASID_A, page_in(base + 40'h1_0000, 0));
      learn_step(ASID_A, page_in(base + 40'h8000, 0));
      learn_step(ASID_A, page_in(base + 40'h7FFF, 0));
      send_context(ASID_B, root_b);
      learn_step(ASID_B, page_in(base + 9, 0));
      send_context(ASID_A, root_a);
      learn_step(ASID_A, page_in(base + 6, 0));
      learn_step(ASID_A, page_in(base + 7, 0));
      wait_cycles(50);
      void'(merges_compare(0, 0, 1'b1, "learning"));
      snapshot(after);
      if (after[6] - prior[6] != u_l2.merge_log.size() || after[7] != prior[7])
        bench_fail($sformatf("merge counters %0d sent and %0d dropped, expected %0d and 0", after[6] - prior[6],
                             after[7] - prior[7], u_l2.merge_log.size()));

      // a full merge queue drops and counts
      u_l2.mrg_ready_pct = 0;
      seen_mark = u_l2.merge_log.size();
      expected_mark = merges_expected.size();
      snapshot(prior);
      for (int i = 0; i < 8; i++)
        learn_step(ASID_A, page_in(base + 40'd20 + 40'(2 * i), 0));
      u_l2.mrg_ready_pct = 100;
      wait_cycles(50);
      missing = merges_compare(seen_mark, expected_mark, 1'b0, "merge queue full");
      snapshot(after);
      if (missing == 0 || after[7] - prior[7] != missing)
        bench_fail($sformatf("merge queue full: %0d merges missing, %0d counted as dropped", missing, after[7] - prior[7]));

      // an invalidation drops queued merges and the previous-region record
      u_l2.mrg_ready_pct = 0;
      seen_mark = u_l2.merge_log.size();
      expected_mark = merges_expected.size();
      learn_step(ASID_A, page_in(base + 40'd60, 0));
      learn_step(ASID_A, page_in(base + 40'd61, 0));
      learn_step(ASID_A, page_in(base + 40'd62, 0));
      fork
        invalidate(INV_ALL, '0, '0);
      join_none
      // The invalidation withdraws the merge on offer and drops the queued ones.
      wait_cycles(20);
      u_l2.mrg_ready_pct = 100;
      wait_cycles(50);
      if (u_l2.merge_log.size() != seen_mark)
        bench_fail($sformatf("%0d merges reached the L2 across an invalidation, expected none",
                             u_l2.merge_log.size() - seen_mark));
      seen_mark = u_l2.merge_log.size();
      expected_mark = merges_expected.size();
      learn_step(ASID_A, page_in(base + 40'd63, 0));
      learn_step(ASID_A, page_in(base + 40'd64, 0));
      wait_cycles(50);
      void'(merges_compare(seen_mark, expected_mark, 1'b1, "learning after an invalidation"));

      delta_chain();
      learn_saturation();
      visited_pairs();
    endtask

    // A delta seen again in a slot at confidence 3 changes nothing, in each of the three slots.
    static task automatic learn_saturation();
      bit [39:0] home = vpn_at(26, 0, 0, 0, 0) >> 5;
      int        seen_mark = u_l2.merge_log.size();
      int        expected_mark = merges_expected.size();

      set_ctrl(1'b0, 1'b0, 1'b1);
      map4k(ASID_A, page_in(home, 0));
      memory.set_payload(root_a, page_in(home, 0), slot(0, 2'd3, 16'd3) | slot(1, 2'd3, 16'd5) | slot(2, 2'd3, 16'd7));
      for (int k = 0; k < 3; k++) begin
        learn_step(ASID_A, page_in(home, 1 + k));
        learn_step(ASID_A, page_in(home + 40'(3 + 2 * k), 0));
      end
      wait_cycles(50);
      void'(merges_compare(seen_mark, expected_mark, 1'b1, "confidence saturation"));
      set_ctrl(1'b0, 1'b0, 1'b0);
    endtask

    // Sixteen delta walks fill the visited-region filter. Each slot of later leaf events then
    // names a region in each filter entry and none is walked again, until a seventeenth region
    // pushes out the oldest.
    static task automatic visited_pairs();
      bit [39:0]   target = vpn_at(27, 0, 0, 0, 0) >> 5;
      bit [39:0]   source = vpn_at(27, 0, 0, 8, 0) >> 5;
      bit [39:0]   probe = vpn_at(27, 0, 0, 12, 0) >> 5;
      int unsigned reads[17];
      bit [55:0]   payload;

      set_ctrl(1'b0, 1'b1, 1'b0);
      for (int i = 0; i < 17; i++)
        map_region(ASID_A, target + 40'(i));

      for (int i = 0; i < 16; i++) begin
        map4k(ASID_A, page_in(source + 40'(i), 0));
        memory.set_payload(root_a, page_in(source + 40'(i), 0), slot(0, 2'd3, 16'(target + 40'(i) - source - 40'(i))));
        expect_walk(ASID_A, page_in(source + 40'(i), 0), -1, "visited filter: delta source");
        wait_cycles(20);
      end
      wait_cycles(300);
      for (int i = 0; i < 16; i++) begin
        if (!region_read_whole(ASID_A, target + 40'(i)))
          bench_fail($sformatf("visited filter: target region %0d was not walked", i));
        reads[i] = region_line_reads(ASID_A, target + 40'(i));
      end

      for (int e = 0; e < 16; e++) begin
        payload = '0;
        for (int k = 0; k < 3; k++)
          payload |= slot(k, 2'd3, 16'(target + 40'((e + k) % 16) - probe - 40'(e)));
        map4k(ASID_A, page_in(probe + 40'(e), 0));
        memory.set_payload(root_a, page_in(probe + 40'(e), 0), payload);
        expect_walk(ASID_A, page_in(probe + 40'(e), 0), -1, "visited filter: leaf naming visited regions");
      end
      wait_cycles(200);
      for (int i = 0; i < 16; i++)
        if (region_line_reads(ASID_A, target + 40'(i)) != reads[i])
          bench_fail($sformatf("visited filter: region %0d in the filter was walked again", i));

      map4k(ASID_A, page_in(source + 40'd16, 0));
      memory.set_payload(root_a, page_in(source + 40'd16, 0), slot(0, 2'd3, 16'(target + 40'd16 - source - 40'd16)));
      expect_walk(ASID_A, page_in(source + 40'd16, 0), -1, "visited filter: seventeenth region");
      wait_cycles(200);
      map4k(ASID_A, page_in(source + 40'd17, 0));
      memory.set_payload(root_a, page_in(source + 40'd17, 0), slot(0, 2'd3, 16'(target - source - 40'd17)));
      expect_walk(ASID_A, page_in(source + 40'd17, 0), -1, "visited filter: oldest region again");
      wait_cycles(200);
      if (!region_read_whole(ASID_A, target + 40'd16) || region_line_reads(ASID_A, target) == reads[0])
        bench_fail("visited filter: the oldest of 17 regions was not walked again");
      set_ctrl(1'b0, 1'b0, 1'b0);
    endtask

    // Chain Q0 -> Q1 -> Q2 -> Q3 -> Q4 with the depth limit at 3, a slot under the threshold,
    // the visited-region filter, and pages that a delta walk must not install.
    static task automatic delta_chain();
      bit [39:0] q0 = vpn_at(14, 0, 0, 0, 0) >> 5;
      bit [39:0] q1 = q0 + 40;
      bit [39:0] q2 = q1 - 7;
      bit [39:0] q3 = q2 + 100;
      bit [39:0] q4 = q3 + 3;
      bit [39:0] faint = q0 + 200;
      bit [39:0] z0 = vpn_at(15, 0, 0, 0, 0) >> 5;
      bit [31:0] prior[8];
      bit [31:0] after[8];
      int unsigned q1_reads;

      set_ctrl(1'b0, 1'b1, 1'b0);
      set_tune(2'd2, 2'd3, 4'(NUM_WALKERS - 2));
      map4k(ASID_A, page_in(q0, 13));
      map4k(ASID_A, page_in(q0, 14));
      map_region(ASID_A, q1);
      map_region(ASID_A, q2);
      map_region(ASID_A, q3);
      map_region(ASID_A, q4);
      map_region(ASID_A, faint);
      memory.map_page(root_a, page_in(q1, 5), 1, ppn_for(ASID_A, page_in(q1, 5)), 64'h0);
      memory.map_page(root_a, page_in(q1, 6), 1, ppn_for(ASID_A, page_in(q1, 6)), 64'h07);
      memory.set_payload(root_a, page_in(q0, 13), slot(0, 2'd3, 16'd40) | slot(1, 2'd1, 16'd200));
      memory.set_payload(root_a, page_in(q1, 0), slot(2, 2'd2, -16'sd7));
      memory.set_payload(root_a, page_in(q2, 24), slot(0, 2'd2, 16'd100));
      memory.set_payload(root_a, page_in(q3, 8), slot(1, 2'd3, 16'd3));
      snapshot(prior);

      expect_walk(ASID_A, page_in(q0, 13), -1, "delta source");
      wait_cycles(600);
      if (!region_read_whole(ASID_A, q1) || !region_read_whole(ASID_A, q2) || !region_read_whole(ASID_A, q3))
        bench_fail("delta chain: a region within the depth limit was not walked");
      if (region_line_reads(ASID_A, q4) != 0)
        bench_fail("delta chain: a region beyond the depth limit was walked");
      if (region_line_reads(ASID_A, faint) != 0)
        bench_fail("delta chain: a slot under the confidence threshold was followed");
      snapshot(after);
      if (after[4] - prior[4] != 3)
        bench_fail($sformatf("delta walks counted %0d, expected 3", after[4] - prior[4]));
      expect_hit(ASID_A, page_in(q1, 20), "delta page in Q1");
      expect_hit(ASID_A, page_in(q2, 9), "delta page in Q2");
      expect_hit(ASID_A, page_in(q3, 31), "delta page in Q3");
      expect_walk(ASID_A, page_in(q4, 0), -1, "page beyond the depth limit");
      expect_walk(ASID_A, page_in(q1, 5), 1, "absent page in a delta region");
      expect_walk(ASID_A, page_in(q1, 6), 1, "A = 0 page in a delta region");

      // a visited region is not walked again
      q1_reads = region_line_reads(ASID_A, q1);
      expect_walk(ASID_A, page_in(q0, 14), -1, "second delta source");
      wait_cycles(300);
      if (region_line_reads(ASID_A, q1) != q1_reads)
        bench_fail("delta: a region in the visited-region filter was walked again");

      // depth limit 1
      set_tune(2'd2, 2'd1, 4'(NUM_WALKERS - 2));
      map4k(ASID_A, page_in(z0, 0));
      map_region(ASID_A, z0 + 1);
      map_region(ASID_A, z0 + 2);
      memory.set_payload(root_a, page_in(z0, 0), slot(0, 2'd2, 16'd1));
      memory.set_payload(root_a, page_in(z0 + 1, 0), slot(0, 2'd2, 16'd1));
      expect_walk(ASID_A, page_in(z0, 0), -1, "delta source at depth limit 1");
      wait_cycles(300);
      if (!region_read_whole(ASID_A, z0 + 1) || region_line_reads(ASID_A, z0 + 2) != 0)
        bench_fail("delta: depth limit 1 not kept");
      // a target inside a 2 MB leaf installs that translation and reads no leaf line
      set_tune(2'd2, 2'd3, 4'(NUM_WALKERS - 2));
      map4k(ASID_A, page_in(z0 + 8, 0));
      map2m(ASID_A, vpn_at(15, 0, 0, 5, 0));
      memory.set_payload(root_a, page_in(z0 + 8, 0), slot(0, 2'd3, 16'(((vpn_at(15, 0, 0, 5, 64) >> 5) - (z0 + 8)))));
      expect_walk(ASID_A, page_in(z0 + 8, 0), -1, "delta source of a 2 MB target");
      wait_cycles(200);
      expect_hit(ASID_A, vpn_at(15, 0, 0, 5, 100), "2 MB page installed by a delta walk");

      // depth limit 0 disables delta walks
      set_tune(2'd2, 2'd0, 4'(NUM_WALKERS - 2));
      map4k(ASID_A, page_in(z0 + 16, 0));
      map_region(ASID_A, z0 + 17);
      memory.set_payload(root_a, page_in(z0 + 16, 0), slot(0, 2'd3, 16'd1));
      expect_walk(ASID_A, page_in(z0 + 16, 0), -1, "delta source at depth limit 0");
      wait_cycles(200);
      if (region_line_reads(ASID_A, z0 + 17) != 0)
        bench_fail("delta: walked with depth limit 0");
      set_tune(2'd2, 2'd3, 4'(NUM_WALKERS - 2));
      set_ctrl(1'b0, 1'b0, 1'b0);
    endtask

    // RESETS
    // Core reset alone in mid-traffic, with L2 reads outstanding past the reset and the flush
    // handshake. The context and a request wait at their ports for the first cycle after it.
    static task automatic test_reset_core();
      bit [44:0]   hot[8];
      bit [44:0]   miss[8];
      bit [44:0]   fetch[4];
      bit [31:0]   counts[8];
      int unsigned dropped;
      int unsigned taken;

      for (int i = 0; i < 8; i++) begin
        hot[i] = vpn_at(16, 0, 0, 0, i);
        miss[i] = vpn_at(16, 0, 0, 1, 8 * i);
        map4k(ASID_A, hot[i]);
        map4k(ASID_A, miss[i]);
      end
      for (int i = 0; i < 4; i++) begin
        fetch[i] = vpn_at(16, 0, 0, 2, 8 * i);
        map4k(ASID_A, fetch[i]);
      end
      set_ctrl(1'b0, 1'b1, 1'b1);
      reg_write(REG_TUNE, 32'h0000_0411);
      config_wait();
      for (int i = 0; i < 8; i++)
        offer(ASID_A, hot[i]);
      drain("reset warm-up");

      // traffic in flight
      u_l2.latency_min = 300;
      u_l2.latency_max = 300;
      req_gap_pct = 20;
      for (int i = 0; i < 8; i++) begin
        offer(ASID_A, miss[i]);
        offer(ASID_A, hot[i]);
      end
      ftq_push(fetch[0], fetch[1], 1'b1, 4'd0);
      wait_outstanding(2, "reads before the core reset");
      dropped = u_l2.reads_dropped;

      // Requests taken until the readies fall are lost with the reset and get no response.
      fork
        pulse_core_reset(6);
      join_none
      @(negedge core_rst_n);
      taken = u_scoreboard.accepted;
      req_gap_pct = 0;
      offer(ASID_A, hot[7]);
      while (!core_in_reset)
        @(posedge core_clk);
      if (u_scoreboard.accepted == taken)
        bench_fail("core reset: no request transferred between the fall of the pin and the fall of the readies");
      offers.delete();
      offer(ASID_A, hot[0]);
      u_l2.latency_min = 20;
      u_l2.latency_max = 20;
      send_context(ASID_A, root_a);
      // The ack is seen low through the L2 port register and a synchronizer.
      if (context_cycle - reset_end_cycle > 6)
        bench_fail($sformatf("core reset: the context port opened %0d cycles after the flush handshake",
                             context_cycle - reset_end_cycle));
      drain("first request after the core reset");
      req_gap_pct = 0;
      if (u_l2.reads_dropped == dropped)
        bench_fail("core reset: no L2 read was outstanding across the flush");

      // configuration resent from the registers
      reg_expect(REG_CTRL, 32'h6, "CTRL after a core reset");
      reg_expect(REG_TUNE, 32'h0000_0411, "TUNE after a core reset");
      redirect(4'd1);
      ftq_send(fetch[2], fetch[3], 1'b1, 4'd1);
      wait_cycles(200);
      if (u_l2.reads_of_line(leaf_of(ASID_A, fetch[2])) + u_l2.reads_of_line(leaf_of(ASID_A, fetch[3])) != 0)
        bench_fail("core reset: lookahead ran although the registers disable it");

      // counters cleared by the core reset
      expect_walk(ASID_A, hot[1], -1, "prefetch TLB empty after the core reset");
      snapshot(counts);
      if (counts[0] != u_scoreboard.accepted_since_reset)
        bench_fail($sformatf("core reset: request counter %0d, expected %0d", counts[0], u_scoreboard.accepted_since_reset));
    endtask

    static task automatic background_traffic(bit [44:0] pages[8]);
      while (traffic_on) begin
        if (offers.size() < 2)
          offer(ASID_A, pages[$urandom_range(7, 0)]);
        @(posedge core_clk);
      end
    endtask

    static task automatic test_reset_fab_tap();
      bit          done;
      bit [11:0]   fail;
      bit [44:0]   hot[8];
      bit [44:0]   fetch[4];
      bit [31:0]   data;
      bit [31:0]   counts[8];
      bit          error;
      bit [63:0]   shifted;
      bit [3:0]    captured;
      int unsigned low_cycles = 0;

      for (int i = 0; i < 8; i++) begin
        hot[i] = vpn_at(18, 0, 0, 0, i);
        map4k(ASID_A, hot[i]);
        offer(ASID_A, hot[i]);
      end
      for (int i = 0; i < 4; i++) begin
        fetch[i] = vpn_at(18, 0, 0, 1, 8 * i);
        map4k(ASID_A, fetch[i]);
      end
      drain("warm-up");
      set_ctrl(1'b0, 1'b0, 1'b0);
      set_tune(2'd1, 2'd2, 4'd4);

      traffic_on = 1'b1;
      req_gap_pct = 10;
      fork
        background_traffic(hot);
      join_none

      // the reset falls while CTRL is being sent to the core
      reg_write(REG_CTRL, 32'h0);
      fab_reset_on = 1'b1;
      fab_in_reset = 1'b1;
      while (fab_rst_n !== 1'b0)
        @(posedge fab_clk);
      repeat (5)
        @(posedge fab_clk);
      fab_reset_on = 1'b0;
      while (fab_rst_n !== 1'b1)
        @(posedge fab_clk);
      u_ahb.read(REG_CTRL, data, error);
      fab_in_reset = 1'b0;
      if (error || data != 32'h7)
        bench_fail($sformatf("CTRL in the first access after the fabric reset reads %h (error %0d)", data, error));
      reg_expect(REG_TUNE, {20'b0, 4'(NUM_WALKERS - 2), 8'h32}, "TUNE after the fabric reset");
      reg_expect(REG_COUNT, 32'h0, "COUNT0 before the first snapshot after the fabric reset");
      config_wait();
      model.learn_en = 1'b1;
      redirect(4'd2);
      ftq_send(fetch[0], fetch[1], 1'b1, 4'd2);
      wait_cycles(200);
      if (u_l2.reads_of_line(leaf_of(ASID_A, fetch[0])) != 1)
        bench_fail("fabric reset: default configuration (lookahead on) not resent to the core");
      snapshot(counts);
      if (counts[0] > u_scoreboard.accepted_since_reset || counts[0] + 200 < u_scoreboard.accepted_since_reset)
        bench_fail($sformatf("fabric reset: request counter %0d against %0d accepted", counts[0],
                             u_scoreboard.accepted_since_reset));
      set_ctrl(1'b0, 1'b0, 1'b0);

      // TAP reset with BYPASS loaded; core traffic goes on undisturbed
      u_tap.shift_ir(IR_BYPASS, captured);
      fork
        begin
          while (traffic_on) begin
            @(posedge core_clk);
            if (itlb_req_ready !== 1'b1)
              low_cycles++;
          end
        end
      join_none
      tap_reset_on = 1'b1;
      tap_in_reset = 1'b1;
      while (trst_n !== 1'b0)
        @(posedge tck);
      repeat (3)
        @(posedge tck);
      tap_reset_on = 1'b0;
      while (trst_n !== 1'b1)
        @(posedge tck);
      tap_in_reset = 1'b0;
      u_tap.idle_clock();
      u_tap.shift_dr(32, 64'd0, shifted);
      if (shifted[31:0] != 32'h0171_7001)
        bench_fail($sformatf("first DR scan after the TAP reset reads %h, expected IDCODE", shifted[31:0]));
      wait_cycles(100);
      traffic_on = 1'b0;
      req_gap_pct = 0;
      drain("traffic across the TAP reset");
      if (low_cycles > 40)
        bench_fail($sformatf("itlb_req_ready low for %0d cycles of hit traffic across the TAP reset", low_cycles));

      // TAP reset during an MBIST run: the run completes and clears the valid bits, without done
      expect_walk(ASID_A, fetch[3], -1, "page warmed before MBIST");
      mbist_window = 1'b1;
      mbist_start_level(1'b1);
      wait_cycles(500);
      tap_reset_on = 1'b1;
      tap_in_reset = 1'b1;
      while (trst_n !== 1'b0)
        @(posedge tck);
      repeat (2)
        @(posedge tck);
      tap_reset_on = 1'b0;
      while (trst_n !== 1'b1)
        @(posedge tck);
      tap_in_reset = 1'b0;
      u_tap.idle_clock();
      expect_walk(ASID_A, fetch[3], -1, "prefetch TLB cleared by the MBIST run cut short by the TAP reset");
      mbist_status(done, fail);
      if (done)
        bench_fail("MBIST raised done for a run whose start fell with the TAP reset");
      mbist_window = 1'b0;
    endtask

    // AHB REGISTERS, COUNTERS, TAP AND MBIST
    static task automatic test_regs_mbist();
      bit [31:0] data;
      bit        error;
      bit [31:0] prior[8];
      bit [31:0] after[8];
      bit [63:0] shifted;
      bit [3:0]  captured;
      bit [44:0] page[20];
      int unsigned taken;

      // register map
      reg_expect(REG_ID, 32'h2171_7001, "ID");
      reg_expect(REG_CTRL, 32'h7, "CTRL reset value");
      reg_expect(REG_TUNE, {20'b0, 4'(NUM_WALKERS - 2), 8'h32}, "TUNE reset value");
      reg_write(REG_ID, 32'h0);
      reg_expect(REG_ID, 32'h2171_7001, "ID is read-only");
      reg_write(REG_CTRL, 32'h5);
      reg_expect(REG_CTRL, 32'h5, "CTRL write");
      reg_write(REG_TUNE, 32'h0000_0A21);
      reg_expect(REG_TUNE, 32'h0000_0A21, "TUNE write");
      reg_write(REG_TUNE, 32'hFFFF_FFFF);
      reg_expect(REG_TUNE, 32'h0000_0F33, "TUNE reserved bits");
      reg_write(REG_CTRL, 32'hFFFF_FFF8);
      reg_expect(REG_CTRL, 32'h0, "CTRL reserved bits");
      reg_write(REG_CTRL, 32'h5);
      reg_write(REG_COUNT, 32'hFFFF_FFFF);
      reg_write(32'h030, 32'h1234_5678);
      reg_expect(32'h030, 32'h0, "unmapped offset 0x030");
      reg_expect(32'hFFC, 32'h0, "unmapped offset 0xFFC");
      u_ahb.transfer(1'b0, 32'h1000, 3'd2, 32'h0, data, error);
      if (!error)
        bench_fail("read outside the 4 KB window was not answered with ERROR");
      u_ahb.transfer(1'b1, REG_CTRL, 3'd0, 32'h0, data, error);
      if (!error)
        bench_fail("byte write was not answered with ERROR");
      u_ahb.transfer(1'b0, REG_CTRL, 3'd1, 32'h0, data, error);
      if (!error)
        bench_fail("halfword read was not answered with ERROR");
      reg_expect(REG_CTRL, 32'h5, "CTRL after refused accesses");
      set_ctrl(1'b0, 1'b0, 1'b0);
      set_tune(2'd2, 2'd3, 4'(NUM_WALKERS - 2));

      // counters
      for (int i = 0; i < 20; i++) begin
        page[i] = vpn_at(19, 0, 0, 1, 8 * i);
        map4k(ASID_A, page[i]);
      end
      snapshot(prior);
      taken = u_scoreboard.accepted;
      for (int i = 0; i < 4; i++)
        expect_walk(ASID_A, page[i], -1, "counted walk");
      wait_cycles(40);
      for (int i = 0; i < 4; i++)
        expect_hit(ASID_A, page[i], "counted hit");
      offer(ASID_A, page[4]);
      offer(ASID_A, page[4]);
      drain("counted join");
      snapshot(after);
      if (after[0] - prior[0] != u_scoreboard.accepted - taken || after[1] - prior[1] != 4 || after[2] - prior[2] != 5
          || after[3] != prior[3] || after[4] != prior[4] || after[5] != prior[5] || after[6] != prior[6]
          || after[7] != prior[7])
        bench_fail($sformatf("counters moved by %0d %0d %0d %0d %0d %0d %0d %0d, expected %0d 4 5 0 0 0 0 0",
                             after[0] - prior[0], after[1] - prior[1], after[2] - prior[2], after[3] - prior[3],
                             after[4] - prior[4], after[5] - prior[5], after[6] - prior[6], after[7] - prior[7],
                             u_scoreboard.accepted - taken));

      // TAP: IDCODE, BYPASS and unused instructions
      tap_read_idcode("IDCODE after reset");
      u_tap.shift_ir(IR_BYPASS, captured);
      if (captured != 4'b0001)
        bench_fail($sformatf("IR capture pattern %b", captured));
      u_tap.shift_dr(8, 64'hA5, shifted);
      if (shifted[7:0] != 8'h4A)
        bench_fail($sformatf("BYPASS shifted %h, expected 4a", shifted[7:0]));
      u_tap.shift_ir(4'b0110, captured);
      u_tap.shift_dr(8, 64'h5A, shifted);
      if (shifted[7:0] != 8'hB4)
        bench_fail($sformatf("unused instruction shifted %h, expected b4 as BYPASS", shifted[7:0]));
      u_tap.shift_ir_paused(IR_IDCODE, captured);
      u_tap.shift_dr_paused(32, 64'd0, shifted);
      if (shifted[31:0] != 32'h0171_7001)
        bench_fail($sformatf("IDCODE read through Pause-DR gives %h", shifted[31:0]));

      // a quiet run first, then R6: MBIST started with every walker out, the line responses held
      // back and two more misses accepted
      mbist_run(vpn_at(19, 0, 0, 3, 0), 1'b0, page);
      mbist_run(vpn_at(19, 0, 0, 4, 0), 1'b1, page);
      mbist_status_core_reset();
    endtask

    // MBIST STATUS ACROSS A CORE RESET
    // A run ends with a fail bit and start held high, so done is high. The core reset then falls
    // alone right after the TAP enters Select-DR-Scan with MBIST_STATUS in the IR, and the capture
    // two TCK edges later sees done still high through the TAP's synchronizer. Every capture that
    // shows done, in the reset and after it, must carry the fail bits of the run. With start still
    // high the block runs MBIST again after the reset, which finds the same fault.
    localparam int  STATUS_CAPTURES = 12;     // one every 17 TCK
    localparam int  STATUS_RESET_CYCLES = 1200;
    localparam real STATUS_FIRST_NS = 80.0;   // two TCK periods

    static task automatic mbist_status_core_reset();
      bit          done;
      bit [11:0]   fail;
      bit [11:0]   run_fail;
      bit [63:0]   captured[$];
      realtime     captured_at[$];
      int          polls = 0;
      int unsigned shown = 0;
      int unsigned wrong = 0;
      string       first_wrong = "";
      bit [44:0]   page = vpn_at(19, 0, 0, 5, 0);

      // a run that ends with a fail bit
      map4k(ASID_A, page);
      itp_macro_fault::path = FAULT_PATH;
      itp_macro_fault::armed = 1'b1;
      mbist_window = 1'b1;
      mbist_start_level(1'b1);
      done = 1'b0;
      while (!done && polls < 30) begin
        mbist_status(done, fail);
        polls++;
      end
      run_fail = fail;
      if (!done)
        bench_fail("MBIST with a faulty macro never reported done");
      else if (run_fail != 12'(1 << FAULT_MACRO))
        bench_fail($sformatf("MBIST with a fault in macro %0d reported fail bits %b", FAULT_MACRO, run_fail));

      // core reset as the TAP enters Select-DR-Scan, then back-to-back captures
      fork
        begin
          @(u_tap.dr_selected);
          pulse_core_reset(STATUS_RESET_CYCLES);
        end
      join_none
      u_tap.shift_dr_repeat(13, STATUS_CAPTURES, captured, captured_at);
      while (core_in_reset)
        @(posedge core_clk);

      if (captured_at.size() == 0 || captured_at[0] < core_reset_at || captured_at[0] - core_reset_at > STATUS_FIRST_NS) begin
        bench_fail("MBIST status across a core reset: the first capture did not fall within two TCK edges of the reset");
      end else begin
        foreach (captured[i]) begin
          if (captured[i][0]) begin
            shown++;
            if (captured[i][12:1] != run_fail) begin
              if (wrong == 0)
                first_wrong = $sformatf("capture %0d at %0.1f ns, %0.1f ns after the core logic took the reset, shows done with fail bits %b",
                                        i, captured_at[i], captured_at[i] - core_reset_at, captured[i][12:1]);
              wrong++;
            end
          end
        end
        $display("MBIST status across a core reset: %0d captures, %0d show done, first %0.1f ns after the core logic took the reset",
                 captured.size(), shown, captured_at[0] - core_reset_at);
        if (wrong > 0)
          bench_fail($sformatf("MBIST status across a core reset: %0d of %0d captures that show done carry other fail bits than the run's %b; %s",
                               wrong, shown, run_fail, first_wrong));
      end

      // the second run ends, then start falls
      polls = 0;
      done = 1'b0;
      while (!done && polls < 30) begin
        mbist_status(done, fail);
        polls++;
      end
      if (!done)
        bench_fail("MBIST started by the level held across a core reset never reported done");
      else if (fail != run_fail)
        bench_fail($sformatf("MBIST after the core reset reported fail bits %b, the fault gives %b", fail, run_fail));
      itp_macro_fault::armed = 1'b0;
      mbist_start_level(1'b0);
      wait_cycles(40);
      mbist_status(done, fail);
      if (done)
        bench_fail("MBIST done stays high after start fell");
      mbist_window = 1'b0;
      send_context(ASID_A, root_a);
      expect_walk(ASID_A, page, -1, "walk after MBIST across a core reset");
      expect_hit(ASID_A, page, "hit after MBIST across a core reset");
    endtask

    static task automatic mbist_run(bit [44:0] warm, bit loaded, bit [44:0] page[20]);
      bit        done;
      bit [11:0] fail;
      longint    start_cycle;
      longint    quiet_cycle;
      int unsigned reads_at_quiet;
      int        polls;
      bit [44:0] queued[2];

      map4k(ASID_A, warm);
      expect_walk(ASID_A, warm, -1, "page warmed before MBIST");
      if (loaded) begin
        u_l2.hold_all = 1'b1;
        for (int i = 0; i < NUM_WALKERS; i++)
          offer(ASID_A, page[5 + i]);
        wait_outstanding(NUM_WALKERS, "R6 every walker out");
        for (int i = 0; i < 2; i++) begin
          queued[i] = vpn_at(19, 0, 0, 2, 8 * i);
          map4k(ASID_A, queued[i]);
          offer(ASID_A, queued[i]);
        end
        wait_offers_taken();
      end
      mbist_window = 1'b1;
      mbist_start_level(1'b1);
      start_cycle = cycle;
      offer(ASID_A, warm);
      wait_cycles(60);
      mbist_closed_check = 1'b1;
      wait_cycles(100);
      u_l2.hold_all = 1'b0;
      polls = 0;
      while (u_scoreboard.outstanding.size() > 0 && polls < 3000) begin
        @(posedge core_clk);
        polls++;
      end
      if (polls >= 3000) begin
        bench_fail($sformatf("R6: %0d requests accepted before the MBIST start never answered",
                             u_scoreboard.outstanding.size()));
        return;
      end
      quiet_cycle = loaded ? cycle : start_cycle;
      wait_cycles(20);
      reads_at_quiet = u_l2.reads_total;

      polls = 0;
      done = 1'b0;
      while (!done && polls < 30) begin
        mbist_status(done, fail);
        polls++;
      end
      if (!done)
        bench_fail("MBIST never reported done");
      if (fail != 12'b0)
        bench_fail($sformatf("MBIST fail bits %b", fail));
      drain("first request after MBIST");
      if (mbist_closed_check)
        bench_fail("request ports never reopened after MBIST");
      // March C- makes ten accesses to each of 256 words, and the start was taken up to two TCK
      // earlier.
      if (reopen_cycle - quiet_cycle < 2400)
        bench_fail($sformatf("request ports reopened %0d cycles after the block went quiet, March C- takes 2560",
                             reopen_cycle - quiet_cycle));
      if (reads_at_quiet != reads_before_reopen)
        bench_fail("L2 read issued while MBIST ran");
      if (u_l2.reads_of_line(leaf_of(ASID_A, warm)) < 2)
        bench_fail("MBIST left a valid prefetch-TLB entry behind");
      mbist_start_level(1'b0);
      wait_cycles(40);
      mbist_status(done, fail);
      if (done)
        bench_fail("MBIST done stays high after start fell");
      mbist_window = 1'b0;
      expect_hit(ASID_A, warm, "hit after MBIST");
    endtask

    static task automatic stress_fetch();
      while (fetch_on) begin
        if (beats.size() < 2) begin
          bit [44:0] va0 = stress_pages[$urandom_range(stress_pages.size() - 1, 0)];
          bit [44:0] va1 = ($urandom_range(3, 0) == 0) ? stress_pages[$urandom_range(stress_pages.size() - 1, 0)] : va0;
          ftq_push(va0, va1, $urandom_range(1, 0), ($urandom_range(9, 0) == 0) ? epoch + 4'd1 : epoch);
        end
        @(posedge core_clk);
      end
    endtask

    static task automatic stress_remap();
      bit [44:0] vpn;
      bit [11:0] asid = ($urandom_range(1, 0) == 1) ? ASID_B : ASID_A;
      bit [63:0] pte;
      int        kind = $urandom_range(2, 0);
      do
        vpn = stress_pages[$urandom_range(stress_pages.size() - 1, 0)];
      while (!stress_remappable.exists(vpn));
      while (offers.size() > 0)
        @(posedge core_clk);
      @(posedge core_clk);
      pte = memory.get_entry(root_for(asid), vpn, 1);
      pte[31:12] = pte[31:12] ^ 20'($urandom_range(32'hFFFFF, 1));
      memory.set_entry(root_for(asid), vpn, 1, pte);
      if (kind == 0)
        invalidate(INV_VA, vpn, '0);
      else if (kind == 1)
        invalidate(INV_ASID, '0, asid);
      else
        invalidate(INV_ALL, '0, '0);
    endtask

    // Random latencies, back-pressure on every output, two address spaces, context switches,
    // redirects, invalidations of every kind, and remaps that follow the invalidation protocol.
    static task automatic test_stress();
      bit [11:0] ctx = ASID_A;
      longint    stop;

      for (int i = 0; i < 48; i++) begin
        bit [44:0] vpn = vpn_at(20, 0, 0, i % 3, (i * 37) % 256);
        stress_pages.push_back(vpn);
        if (i % 11 == 5)
          continue;
        if (i % 13 == 7) begin
          map4k(ASID_A, vpn, 64'h07);
          map4k(ASID_B, vpn, 64'h07);
        end else if (i % 17 == 3) begin
          memory.map_page(root_a, vpn, 1, ppn_for(ASID_A, vpn), LEAF | 64'h100);
          memory.map_page(root_b, vpn, 1, ppn_for(ASID_A, vpn), LEAF | 64'h100);
        end else begin
          map4k(ASID_A, vpn, LEAF ^ (64'($urandom_range(1, 0)) << 1) ^ (64'($urandom_range(1, 0)) << 63));
          if (i % 5 != 0)
            map4k(ASID_B, vpn);
          stress_remappable[vpn] = 1'b1;
        end
        if (i % 4 == 0)
          memory.set_payload(root_a, vpn, slot($urandom_range(2, 0), 2'($urandom_range(3, 0)),
                                               16'($urandom_range(6, 0)) - 16'd3));
      end
      for (int i = 0; i < 4; i++) begin
        bit [44:0] vpn = vpn_at(20, 0, 1, i, 5 * i);
        map2m(ASID_A, vpn);
        map2m(ASID_B, vpn);
        stress_pages.push_back(vpn);
        stress_pages.push_back(vpn + 45'd77);
      end
      map1g(ASID_A, vpn_at(20, 0, 2, 3, 3));
      stress_pages.push_back(vpn_at(20, 0, 2, 3, 3));
      stress_pages.push_back(vpn_at(20, 0, 2, 4, 9));

      set_tune(2'd1, 2'd3, 4'(NUM_WALKERS - 2));
      u_l2.latency_min = 5;
      u_l2.latency_max = 60;
      u_l2.req_ready_pct = 70;
      u_l2.rsp_gap_pct = 30;
      u_l2.mrg_ready_pct = 50;
      rsp_ready_pct = 60;
      req_gap_pct = 30;
      redirect(4'd1);
      fetch_on = 1'b1;
      fork
        stress_fetch();
      join_none

      stop = cycle + 2500;
      while (cycle < stop) begin
        int pick = $urandom_range(999, 0);
        if (offers.size() < 3) begin
          bit [11:0] asid = ($urandom_range(3, 0) == 0) ? ((ctx == ASID_A) ? ASID_B : ASID_A) : ctx;
          offer(asid, stress_pages[$urandom_range(stress_pages.size() - 1, 0)]);
        end
        if (pick < 6) begin
          redirect(epoch + 4'(1 + $urandom_range(3, 0)));
        end else if (pick < 11) begin
          invalidate(2'($urandom_range(3, 0)), stress_pages[$urandom_range(stress_pages.size() - 1, 0)],
                     ($urandom_range(1, 0) == 1) ? ASID_B : ASID_A);
        end else if (pick < 14) begin
          ctx = (ctx == ASID_A) ? ASID_B : ASID_A;
          send_context(ctx, root_for(ctx));
        end else if (pick < 17) begin
          stress_remap();
        end
        @(posedge core_clk);
      end
      fetch_on = 1'b0;
      drain("stress", 20000);
      u_l2.req_ready_pct = 100;
      u_l2.rsp_gap_pct = 0;
      u_l2.mrg_ready_pct = 100;
      rsp_ready_pct = 100;
      req_gap_pct = 0;
      $display("stress: %0d requests, %0d retries, %0d faults, %0d invalidations, %0d merges, %0d L2 reads",
               u_scoreboard.accepted, u_scoreboard.retries, u_scoreboard.faults, u_scoreboard.invalidations,
               u_l2.merge_log.size(), u_l2.reads_total);
    endtask

    // WALK-CACHE REFERENCE
    // Each walk runs alone and in a 4 KB page of its own, so the prefetch TLB misses and the walk
    // caches see its lookup and its fills in order.
    static task automatic cached_walk(bit [11:0] asid, bit [35:0] region, string what);
      bit [44:0]   vpn;
      xlate_t      result;
      int unsigned latency;
      int unsigned prior;
      int unsigned uses;
      string       wrong;
      uses = region_uses.exists({asid, region}) ? region_uses[{asid, region}] : 0;
      region_uses[{asid, region}] = uses + 1;
      vpn = {region, 9'(8 * uses + uses / 64)};
      map4k(asid, vpn);
      prior = u_l2.reads_total;
      ask(asid, vpn, result, latency);
      wrong = caches.walked(asid, vpn, u_l2.reads_total - prior);
      if (wrong != "")
        bench_fail($sformatf("%s, ASID %h page %h: %s", what, asid, vpn, wrong));
    endtask

    static task automatic cached_invalidate(bit [1:0] kind, bit [11:0] asid);
      invalidate(kind, vpn_at(26, 5, 5, 5, 5), asid);
      if (kind == INV_ASID)
        wait_sweep();
      caches.invalidated(kind, asid);
    endtask

    static task automatic cached_context(bit [11:0] asid);
      send_context(asid, root_for(asid));
    endtask

    static task automatic fast_l2(int unsigned latency);
      u_l2.latency_min = latency;
      u_l2.latency_max = latency;
    endtask

    // Tag t of PDE-level set s: VA[30:28] carries t, so tags 0 to 3 share one PDPTE-level entry.
    static function automatic bit [35:0] pde_region(int tag, int set);
      return {9'd26, 9'd0, 9'(tag / 4), 2'(tag % 4), 7'(set)};
    endfunction

    // The k-th of the four tags in the touch order of set s, one of 24 orders.
    static function automatic int touch_order(int set, int k);
      int left[$] = '{0, 1, 2, 3};
      int order[$];
      int code = set % 24;
      for (int i = 0; i < 4; i++) begin
        int step = (i == 0) ? 6 : (i == 1) ? 2 : 1;
        int pick = (code / step) % (4 - i);
        order.push_back(left[pick]);
        left.delete(pick);
      end
      return order[k];
    endfunction

    // PDE-level pseudo-LRU in every set: four tags fill the set, hit in an order of the set's own,
    // two more tags take the victims, and six probes find what each set kept. The probes start with
    // the two new tags, because a fill that did not touch the tree would make its own tag the next
    // victim.
    static task automatic pde_lru();
      fast_l2(2);
      cached_invalidate(INV_ALL, '0);
      for (int tag = 0; tag < 4; tag++)
        for (int set = 0; set < 128; set++)
          cached_walk(ASID_A, pde_region(tag, set), $sformatf("PDE-level fill, set %0d", set));
      for (int k = 0; k < 4; k++)
        for (int set = 0; set < 128; set++)
          cached_walk(ASID_A, pde_region(touch_order(set, k), set), $sformatf("PDE-level touch, set %0d", set));
      for (int tag = 4; tag < 6; tag++)
        for (int set = 0; set < 128; set++)
          cached_walk(ASID_A, pde_region(tag, set), $sformatf("PDE-level victim, set %0d", set));
      for (int k = 0; k < 6; k++)
        for (int set = 0; set < 128; set++)
          cached_walk(ASID_A, pde_region((k < 2) ? 4 + k : (set + k) % 4, set),
                      $sformatf("PDE-level probe, set %0d", set));
      fast_l2(20);
    endtask

    // PDE-level victims at ways 0 and 2 in every set, so that each tree bit is consulted at 0 and
    // the root at both values. Sets 16 apart take their first victim in opposite halves: the fill
    // order leaves way 0 first, and a hit on ways 0 and 1 leaves way 2 first where VA[25] is set.
    // The probes find the two new tags and the two old ones that must stay.
    static task automatic pde_victims();
      int kept[4] = '{6, 7, 1, 3};
      fast_l2(2);
      cached_invalidate(INV_ALL, '0);
      for (int tag = 0; tag < 4; tag++)
        for (int set = 0; set < 128; set++)
          cached_walk(ASID_A, pde_region(tag, set), $sformatf("PDE-level fill, set %0d", set));
      for (int tag = 0; tag < 2; tag++)
        for (int set = 16; set < 128; set++)
          if (set % 32 >= 16)
            cached_walk(ASID_A, pde_region(tag, set), $sformatf("PDE-level touch, set %0d", set));
      for (int tag = 6; tag < 8; tag++)
        for (int set = 0; set < 128; set++)
          cached_walk(ASID_A, pde_region(tag, set), $sformatf("PDE-level victim, set %0d", set));
      for (int k = 0; k < 4; k++)
        for (int set = 0; set < 128; set++)
          cached_walk(ASID_A, pde_region(kept[k], set), $sformatf("PDE-level probe of the kept tags, set %0d", set));
      fast_l2(20);
    endtask

    // A fill points the PDE-level tree away from its own way, at the root and in its pair. In
    // every set, after four fills, hits on ways 1 and 3 leave both pairs and the root pointing at
    // their lower way. Four new tags then fill ways 0, 2, 1 and 3 in turn, and the probes must
    // find the first two, which a fill that left any of the three bits alone would have evicted.
    static task automatic pde_fill_tree();
      fast_l2(2);
      cached_invalidate(INV_ALL, '0);
      for (int tag = 0; tag < 4; tag++)
        for (int set = 0; set < 128; set++)
          cached_walk(ASID_A, pde_region(tag, set), $sformatf("PDE-level fill, set %0d", set));
      for (int tag = 1; tag < 4; tag += 2)
        for (int set = 0; set < 128; set++)
          cached_walk(ASID_A, pde_region(tag, set), $sformatf("PDE-level touch, set %0d", set));
      for (int tag = 4; tag < 8; tag++)
        for (int set = 0; set < 128; set++)
          cached_walk(ASID_A, pde_region(tag, set), $sformatf("PDE-level fill after the touches, set %0d", set));
      for (int tag = 4; tag < 6; tag++)
        for (int set = 0; set < 128; set++)
          cached_walk(ASID_A, pde_region(tag, set), $sformatf("PDE-level probe of a new tag, set %0d", set));
      fast_l2(20);
    endtask

    // PDE-level valid bits in every set and way against each kind of invalidation. After an
    // invalidation of all every way is probed, and each ASID sweep finds two ways per set of its
    // own ASID and two of the other.
    static task automatic pde_invalidation();
      fast_l2(2);
      cached_invalidate(INV_ALL, '0);
      for (int tag = 0; tag < 4; tag++)
        for (int set = 0; set < 128; set++)
          cached_walk(ASID_A, pde_region(tag, set), "PDE-level fill");
      cached_invalidate(INV_ALL, '0);
      for (int tag = 0; tag < 4; tag++)
        for (int set = 0; set < 128; set++)
          cached_walk(ASID_A, pde_region(tag, set), "PDE-level probe after an invalidation of all");
      cached_invalidate(INV_VA, '0);
      for (int tag = 0; tag < 2; tag++)
        for (int set = 0; set < 128; set++)
          cached_walk(ASID_A, pde_region(tag, set), "PDE-level probe after an invalidation by VA");

      cached_context(ASID_B);
      for (int tag = 0; tag < 2; tag++)
        for (int set = 0; set < 128; set++)
          cached_walk(ASID_B, pde_region(tag, set), "PDE-level fill of the other ASID");
      for (int round = 0; round < 2; round++) begin
        bit [11:0] swept = (round == 0) ? ASID_B : ASID_A;
        bit [11:0] kept = (round == 0) ? ASID_A : ASID_B;
        cached_context(kept);
        cached_invalidate(INV_ASID, swept);
        for (int tag = 0; tag < 2; tag++)
          for (int set = 0; set < 128; set++)
            cached_walk(kept, pde_region(tag, set), $sformatf("PDE-level entry kept by the sweep of ASID %h", swept));
        cached_context(swept);
        for (int tag = 0; tag < 2; tag++)
          for (int set = 0; set < 128; set++)
            cached_walk(swept, pde_region(tag, set), $sformatf("PDE-level entry after the sweep of ASID %h", swept));
      end
      cached_context(ASID_A);
      fast_l2(20);
    endtask

    // PML4E- and PDPTE-level replacement: 20 PML4E-level and 40 PDPTE-level tags in random order,
    // each walk in a 2 MB region of its own, so that the read counts show every victim.
    static task automatic cam_replacement();
      fast_l2(2);
      cached_invalidate(INV_ALL, '0);
      for (int n = 0; n < 320; n++)
        cached_walk(ASID_A, {9'd30, 9'($urandom_range(19, 0)), 9'($urandom_range(1, 0)), 9'(n)}, "CAM replacement");
      fast_l2(20);
    endtask

    // L2 read order among demand walkers. Six walks from the root wait with the read port closed,
    // and each time their reads leave round-robin. Between rounds the lines of three chosen walkers
    // return one at a time, so that their reads take the stages in front of the arbiter in that
    // order, and then the other three return together. How many reads those stages hold is left
    // open: the reads leave as some of the chosen walkers in order, and then round-robin after the
    // last of them.
    static function automatic bit round_robin(bit [3:0] order[$], int arrival[$]);
      for (int held = 1; held <= arrival.size() && held <= order.size(); held++) begin
        bit [NUM_WALKERS-1:0] left = '1;
        int                   last = order[held - 1];
        bit                   agree = 1'b1;
        if (order[held - 1] != arrival[held - 1])
          return 1'b0;
        for (int i = 0; i < held; i++)
          left[order[i]] = 1'b0;
        for (int i = held; i < order.size() && agree; i++) begin
          int next = -1;
          for (int step = 1; step <= NUM_WALKERS && next < 0; step++)
            if (left[(last + step) % NUM_WALKERS])
              next = (last + step) % NUM_WALKERS;
          agree = order[i] == next;
          left[order[i]] = 1'b0;
          last = order[i];
        end
        if (agree && order.size() == NUM_WALKERS)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    static task automatic read_order();
      bit [44:0] page[6];
      int        chosen[4][3] = '{'{0, 1, 4}, '{5, 0, 2}, '{3, 4, 1}, '{2, 5, 3}};
      fast_l2(4);
      for (int i = 0; i < 6; i++) begin
        page[i] = vpn_at(40 + 8 * i, 1, 0, 0, 0);
        map4k(ASID_A, page[i]);
      end
      u_l2.req_ready_pct = 0;
      u_l2.hold_all = 1'b1;
      for (int i = 0; i < 6; i++)
        offer(ASID_A, page[i]);
      wait_cycles(60);
      for (int round = 0; round < 5; round++) begin
        int       start = u_l2.id_log.size();
        int       waited = 0;
        bit [3:0] order[$];
        int       arrival[$];
        u_l2.req_ready_pct = 100;
        while (u_l2.id_log.size() < start + 6 && waited < 200) begin
          @(posedge core_clk);
          waited++;
        end
        u_l2.req_ready_pct = 0;
        for (int k = start; k < u_l2.id_log.size(); k++)
          order.push_back(u_l2.id_log[k]);
        if (round == 0)
          arrival.push_back(order[0]);
        else
          for (int i = 0; i < 3; i++)
            arrival.push_back(chosen[round - 1][i]);
        if (!round_robin(order, arrival))
          bench_fail($sformatf("read order, round %0d: walkers %p, not round-robin after the first of %p", round,
                               order, arrival));
        if (round == 4)
          break;
        for (int i = 0; i < 3; i++) begin
          u_l2.hold_lines.delete();
          for (int k = start; k < start + 6; k++)
            if (!(u_l2.id_log[k] inside {chosen[round][0], chosen[round][1], chosen[round][2]})
                || (i < 2 && u_l2.id_log[k] == chosen[round][2]) || (i < 1 && u_l2.id_log[k] == chosen[round][1]))
              u_l2.hold_lines.push_back(u_l2.line_log[k]);
          u_l2.hold_all = 1'b0;
          wait_cycles(20);
        end
        u_l2.hold_lines.delete();
        wait_cycles(40);
        u_l2.hold_all = 1'b1;
      end
      u_l2.hold_all = 1'b0;
      u_l2.req_ready_pct = 100;
      drain("read order");
      fast_l2(20);
    endtask

    // A demand starts on the one free walker. Six demands take every walker, five of their leaf
    // lines are held in the L2, and once the walk of the sixth has answered, a new demand must
    // read its leaf line while the five are still held. Each walker in turn is the free one.
    static task automatic last_free_walker();
      bit [44:0] warm = vpn_at(42, 2, 0, 0, 511);
      fast_l2(4);
      map4k(ASID_A, warm);
      expect_walk(ASID_A, warm, -1, "warm a region for the last free walker");
      for (int walker = 0; walker < NUM_WALKERS; walker++) begin
        bit [44:0] page[7];
        bit [44:0] finished;
        int        start = u_l2.id_log.size();
        int        waited = 0;
        bit        found = 1'b0;
        for (int i = 0; i < 7; i++) begin
          page[i] = vpn_at(42, 2, 0, 0, 8 * (7 * walker + i));
          map4k(ASID_A, page[i]);
        end

        // every walker reads a leaf line
        u_l2.hold_all = 1'b1;
        for (int i = 0; i < 6; i++)
          offer(ASID_A, page[i]);
        while (u_l2.id_log.size() < start + 6 && waited < 200) begin
          @(posedge core_clk);
          waited++;
        end
        if (u_l2.id_log.size() < start + 6) begin
          bench_fail($sformatf("last free walker %0d: %0d of 6 demands read the L2", walker,
                               u_l2.id_log.size() - start));
          u_l2.hold_all = 1'b0;
          drain("last free walker");
          continue;
        end

        // release one walker
        for (int k = start; k < start + 6; k++)
          if (u_l2.id_log[k] == walker) begin
            found = 1'b1;
            for (int i = 0; i < 6; i++)
              if (leaf_of(ASID_A, page[i]) == u_l2.line_log[k])
                finished = page[i];
          end else begin
            u_l2.hold_lines.push_back(u_l2.line_log[k]);
          end
        if (!found)
          bench_fail($sformatf("last free walker: no read of walker %0d among six demands", walker));
        u_l2.hold_all = 1'b0;
        wait_answer(ASID_A, finished);
        wait_cycles(16);

        // a new demand on that walker alone
        start = u_l2.id_log.size();
        waited = 0;
        offer(ASID_A, page[6]);
        while (u_l2.id_log.size() == start && waited < 60) begin
          @(posedge core_clk);
          waited++;
        end
        if (u_l2.id_log.size() == start)
          bench_fail($sformatf("last free walker: no walk started with only walker %0d free", walker));
        u_l2.hold_lines.delete();
        drain("last free walker");
      end
      fast_l2(20);
    endtask

    // A walker whose result waits for a response slot past its linger is free once the result
    // leaves. Six demands take every walker, with their leaf lines held in the L2, a second request
    // joins the walk of one walker, and a seventh demand waits in the demand queue. With the
    // response port closed, eight hits take every slot that requests may use, so the walk's first
    // answer takes the last slot and its second waits. The port opens long after the linger has
    // run out, and the waiting demand must then read the L2 on that walker within RELEASE_READ
    // cycles. Each walker in turn is the one released, and the port opens at four delays two
    // cycles apart, since a linger count that restarted would free the walker only in every
    // eighth cycle.
    localparam int RELEASE_READ = 16;      // 8 from start to the read pin, the rest for the slot and the queue head

    static task automatic held_walker_release();
      bit [44:0] hot = vpn_at(43, 2, 1, 0, 3);
      longint    slowest = 0;
      fast_l2(4);
      map4k(ASID_A, hot);
      expect_walk(ASID_A, hot, -1, "warm a page for the held walker release");
      for (int delay = 0; delay < 8; delay += 2) begin
        bit [44:0] warm = vpn_at(43, 2, 0, delay, 511);
        map4k(ASID_A, warm);
        expect_walk(ASID_A, warm, -1, "warm a region for the held walker release");
        for (int walker = 0; walker < NUM_WALKERS; walker++) begin
          bit [44:0] page[7];
          int        start = u_l2.id_log.size();
          int        waited = 0;
          longint    opened;
          bit [44:0] joined = '0;
          for (int i = 0; i < 7; i++) begin
            page[i] = vpn_at(43, 2, 0, delay, 8 * (7 * walker + i));
            map4k(ASID_A, page[i]);
          end

          // every walker reads a leaf line
          u_l2.hold_all = 1'b1;
          for (int i = 0; i < 6; i++)
            offer(ASID_A, page[i]);
          while (u_l2.id_log.size() < start + 6 && waited < 200) begin
            @(posedge core_clk);
            waited++;
          end
          if (u_l2.id_log.size() < start + 6) begin
            bench_fail($sformatf("held walker release %0d: %0d of 6 demands read the L2", walker,
                                 u_l2.id_log.size() - start));
            u_l2.hold_all = 1'b0;
            drain("held walker release");
            continue;
          end
          for (int k = start; k < start + 6; k++)
            if (u_l2.id_log[k] != walker)
              u_l2.hold_lines.push_back(u_l2.line_log[k]);
            else
              for (int i = 0; i < 6; i++)
                if (leaf_of(ASID_A, page[i]) == u_l2.line_log[k])
                  joined = page[i];

          // a join, a demand waiting for a walker, and hits in every slot they may take
          offer(ASID_A, joined);
          offer(ASID_A, page[6]);
          wait_cycles(12);
          rsp_ready_pct = 0;
          for (int i = 0; i < 10; i++)
            offer(ASID_A, hot);
          wait_cycles(24);

          // the walk finishes and its result waits past the linger
          start = u_l2.id_log.size();
          u_l2.hold_all = 1'b0;
          wait_cycles(40 + delay);
          if (u_l2.id_log.size() != start)
            bench_fail($sformatf("held walker release %0d: the waiting demand read the L2 before its response port opened",
                                 walker));
          rsp_ready_pct = 100;
          opened = cycle;
          waited = 0;
          while (u_l2.id_log.size() == start && waited < 200) begin
            @(posedge core_clk);
            waited++;
          end
          if (u_l2.id_log.size() == start)
            bench_fail($sformatf("held walker release %0d: the waiting demand never read the L2", walker));
          else if (u_l2.id_log[start] != walker || cycle - opened > RELEASE_READ)
            bench_fail($sformatf("held walker release %0d, delay %0d: the waiting demand read the L2 on walker %0d %0d cycles after the response port opened, expected walker %0d within %0d",
                                 walker, delay, u_l2.id_log[start], cycle - opened, walker, RELEASE_READ));
          else
            slowest = (cycle - opened > slowest) ? cycle - opened : slowest;
          u_l2.hold_lines.delete();
          drain("held walker release");
        end
      end
      $display("held walker release: the waiting demand read the L2 at most %0d cycles after the response port opened",
               slowest);
      fast_l2(20);
    endtask

    // Results held in the walkers keep their own size. Five 2 MB walks and one 4 KB walk finish
    // while hits held back take every response slot, and the 4 KB leaf line arrives last. The 4 KB
    // walk goes first in one round and last in the other.
    static task automatic held_results();
      bit [44:0] hot = vpn_at(24, 0, 0, 1, 0);
      fast_l2(4);
      map4k(ASID_A, hot);
      expect_walk(ASID_A, hot, -1, "warm a page for held results");
      for (int round = 0; round < 2; round++) begin
        bit [44:0] page = vpn_at(24, 0, 0, 1, 8 * round + 1);
        bit [44:0] big[5];
        bit [51:0] leaf;
        map4k(ASID_A, page);
        leaf = memory.entry_of(root_a, page, 1);
        for (int i = 0; i < 5; i++) begin
          big[i] = vpn_at(24, 0, 0, 8 + 5 * round + i, 0);
          map2m(ASID_A, big[i]);
        end
        u_l2.hold_lines.push_back(leaf[51:6]);
        rsp_ready_pct = 0;
        if (round == 0)
          offer(ASID_A, page);
        for (int i = 0; i < 5; i++)
          offer(ASID_A, big[i]);
        if (round == 1)
          offer(ASID_A, page);
        for (int i = 0; i < 12; i++)
          offer(ASID_A, hot);
        wait_cycles(80);
        u_l2.hold_lines.delete();
        wait_cycles(40);
        rsp_ready_pct = 100;
        drain("held results");
      end
      fast_l2(20);
    endtask

    // A 2 MB fill answers with its size from every fill-buffer position. Hits on warm pages in
    // every cycle keep the macros busy, so the buffer does not drain, and a request of another ASID
    // every fourth cycle leaves the response port a free cycle for the walk answers. The walks run
    // one at a time, so each position has exactly the fills before it.
    static task automatic fill_buffer_positions();
      bit [44:0] hot[4];
      fast_l2(4);
      for (int i = 0; i < 4; i++) begin
        hot[i] = vpn_at(29, 0, 0, 2, 2 * i);
        map4k(ASID_A, hot[i]);
        expect_walk(ASID_A, hot[i], -1, "warm a page for the fill-buffer positions");
      end
      expect_walk(ASID_A, vpn_at(29, 0, 0, 1, 511), -1, "warm a region for the fill-buffer positions");
      wait_cycles(40);
      for (int position = 0; position < 16; position++) begin
        bit [44:0]   big = vpn_at(29, 1, 0, position, 0);
        bit [44:0]   probe = big + 45'(3 + position);
        int unsigned reads;
        map2m(ASID_A, big);
        wait_cycles(40);
        buffer_stream_on = 1'b1;
        fork
          buffer_stream(hot);
        join_none
        wait_cycles(8);
        for (int k = 0; k <= position; k++) begin
          bit [44:0] page = (k == position) ? big : vpn_at(29, 0, 0, 1, 16 * position + k);
          if (k < position)
            map4k(ASID_A, page);
          offer(ASID_A, page);
          wait_answer(ASID_A, page);
        end
        reads = u_l2.reads_total;
        offer(ASID_A, probe);
        wait_answer(ASID_A, probe);
        buffer_stream_on = 1'b0;
        drain("fill-buffer positions");
        if (u_l2.reads_total != reads)
          bench_fail($sformatf("2 MB page at fill-buffer position %0d: a request inside it read the L2", position));
      end
      fast_l2(20);
    endtask

    static task automatic wait_answer(bit [11:0] asid, bit [44:0] vpn);
      int waited = 0;
      while (u_scoreboard.responses(asid, vpn) == 0 && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 2000)
        bench_fail($sformatf("no response for asid %h vpn %h", asid, vpn));
    endtask

    static task automatic buffer_stream(bit [44:0] hot[4]);
      int n = 0;
      while (buffer_stream_on) begin
        while (offers.size() < 2) begin
          if (n % 4 == 3)
            offer(ASID_STRANGER, vpn_at(29, 3, 0, 0, n % 64));
          else
            offer(ASID_A, hot[n % 4]);
          n++;
        end
        @(posedge core_clk);
      end
    endtask

    // Prefetch-TLB way choice in every way-0 set. A 4 KB page takes way 0 while its slot there is
    // free, and a second page of the same way-0 set takes way 1 while its slot there is free, so
    // both stay. The pair differs in VA[20] and shares its way-1 set, which no other pair uses.
    static task automatic way_choice();
      fast_l2(4);
      invalidate(INV_ALL, '0, '0);
      for (int half = 0; half < 2; half++) begin
        for (int set = 0; set < 256; set++) begin
          bit [44:0] page = vpn_at(31, 0, 0, set, 256 * half + set);
          map4k(ASID_A, page);
          offer(ASID_A, page);
          if (set % 6 == 5)
            drain("way choice");
        end
        drain("way choice");
        wait_cycles(40);
      end
      begin
        int unsigned reads = u_l2.reads_total;
        for (int half = 0; half < 2; half++)
          for (int set = 0; set < 256; set++)
            offer(ASID_A, vpn_at(31, 0, 0, set, 256 * half + set));
        drain("way choice hits");
        if (u_l2.reads_total != reads)
          bench_fail($sformatf("way choice: %0d of 512 pages that both ways could hold were walked again",
                               u_l2.reads_total - reads));
      end
      fast_l2(20);
    endtask

    // Shift mode (test_mode and scan_en high) at the shift period: every stagger group takes its
    // delay-line tap. The RTL has no chains, so its flops still take their D inputs, and a core
    // reset pulsed in shift must raise l2_flush_req and complete the flush handshake on the tap
    // clocks. Once the layout has stitched the chains, scan_out carries them instead, so there
    // every chain must pass the alternating scan_in, and both resets then clear what it shifted in.
    localparam int  CHAIN_FLUSH = 1024;    // cycles, above the longest chain
    localparam real SHIFT_PERIOD = 4.0;    // ns

    static task automatic set_shift(bit on);
      scan_shift_on = on;
      while (scan_en !== on)
        @(posedge core_clk);
      wait_cycles(2);
    endtask

    static task automatic test_shift();
      bit [44:0] page = vpn_at(28, 0, 0, 1, 0);
      real       func_period = period_ns;
      bit [15:0] seen = '0;
      bit [15:0] toggled = '1;
      bit [15:0] last = '0;
      int        waited = 0;

      map4k(ASID_A, page);
      drain("before shift");
      wait_cycles(10);
      monitors_on = 1'b0;
      period_ns = SHIFT_PERIOD;
      wait_cycles(2);
      scan_toggle_on = 1'b1;
      set_shift(1'b1);
      for (int i = 0; i < CHAIN_FLUSH; i++) begin
        @(posedge core_clk);
        #0.3;
        seen |= scan_out;
        if (i >= CHAIN_FLUSH - 64)
          toggled &= scan_out ^ last;
        last = scan_out;
      end
      scan_toggle_on = 1'b0;

      if (seen == '0) begin
        monitors_on = 1'b1;
        pulse_core_reset(3);
        set_shift(1'b0);
        period_ns = func_period;
        send_context(ASID_A, root_a);
        expect_walk(ASID_A, page, 5, "walk after a core reset in shift mode");
        expect_hit(ASID_A, page, "hit after a core reset in shift mode");
        return;
      end

      // stitched chains
      if (toggled != '1)
        bench_fail($sformatf("shift: scan_out bits %b did not follow the alternating scan_in", ~toggled));
      else
        $display("shift: all 16 chains pass the alternating scan_in to scan_out");
      core_reset_on = 1'b1;
      fab_reset_on = 1'b1;
      while (core_rst_n !== 1'b0 || fab_rst_n !== 1'b0)
        @(posedge core_clk);
      set_shift(1'b0);
      period_ns = func_period;
      wait_cycles(10);
      model.set_context(12'h000, 40'h0);
      model.forget_record();
      fab_in_reset = 1'b1;
      monitors_on = 1'b1;
      core_reset_on = 1'b0;
      fab_reset_on = 1'b0;
      while ((core_in_reset || itlb_req_ready !== 1'b1) && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 2000)
        bench_fail("shift: itlb_req_ready never rose after the resets that followed the chain flush");
      fab_in_reset = 1'b0;
      send_context(ASID_A, root_a);
      expect_walk(ASID_A, page, 5, "walk after the chain flush and the resets");
    endtask

    // Capture mode (test_mode high, scan_en low): the reset pins act without synchronizers and the
    // registers run on core_clk. Walks, hits, registers and a core reset behave as in func mode.
    static task automatic test_capture();
      bit [44:0] page[4];
      bit [31:0] counts[8];

      for (int i = 0; i < 4; i++) begin
        page[i] = vpn_at(28, 0, 0, 0, 8 * i);
        map4k(ASID_A, page[i]);
      end
      reg_expect(REG_ID, 32'h2171_7001, "ID in capture mode");
      set_ctrl(1'b0, 1'b0, 1'b0);
      reg_expect(REG_CTRL, 32'h0, "CTRL written in capture mode");
      expect_walk(ASID_A, page[0], 5, "walk in capture mode");
      expect_hit(ASID_A, page[0], "hit in capture mode");
      expect_walk(ASID_A, page[1], 1, "PDE-level hit in capture mode");
      snapshot(counts);
      if (counts[0] != u_scoreboard.accepted_since_reset || counts[2] != 2)
        bench_fail($sformatf("capture mode: counters %0d requests and %0d demand walks, expected %0d and 2", counts[0],
                             counts[2], u_scoreboard.accepted_since_reset));

      pulse_core_reset(3);
      send_context(ASID_A, root_a);
      expect_walk(ASID_A, page[0], 5, "walk after a core reset in capture mode");
      expect_walk(ASID_A, page[2], 1, "PDE-level hit after a core reset in capture mode");
      reg_expect(REG_CTRL, 32'h0, "CTRL kept by a core reset in capture mode");
      test_shift();
    endtask

    static task automatic workload_fetch();
      int page = 0;
      while (fetch_on) begin
        bit [44:0] va = vpn_at(2, 0, 0, 16 + page / 128, 128 + page % 128);
        for (int beat = 0; beat < 8; beat++)
          ftq_push(va, va, 1'b1, 4'd1);
        while (beats.size() > 2)
          @(posedge core_clk);
        page = (page + 1) % 256;
      end
    endtask

    static task automatic workload_side();
      bit [31:0] counts[8];
      while (side_traffic_on) begin
        snapshot(counts);
        wait_cycles(20);
      end
    endtask

    static task automatic workload_tap();
      while (side_traffic_on)
        tap_read_idcode("IDCODE during the workload");
    endtask

    // Delta target regions, spread over four PDPT entries and two PDE-level sets so that their
    // walks keep missing the four ways of those sets.
    static function automatic bit [39:0] workload_target(int index);
      int pdpt[4] = '{2, 3, 5, 6};
      int pde[4] = '{100, 356, 101, 357};
      int start = index / 16 % 8;
      return vpn_at(3, 0, pdpt[index % 4], pde[index / 4 % 4], 128 + 32 * (start % 4) + 256 * (start / 4)) >> 5;
    endfunction

    // Trained tables: every cold leaf line names two target regions, slot 1 at confidence 3 and
    // slot 2 at 2, and leaves slot 0 for learning. Line 0 of every target names another target.
    // Deltas stay within 16 bits because sources and targets share PML4 entry 0 of PML5 entry 3.
    static task automatic workload_tables();
      bit [39:0] target[WORKLOAD_TARGETS];
      bit [39:0] source;

      for (int t = 0; t < WORKLOAD_TARGETS; t++) begin
        target[t] = workload_target(t);
        map_region(ASID_A, target[t]);
      end
      for (int t = 0; t < WORKLOAD_TARGETS; t++)
        memory.set_payload(root_a, page_in(target[t], 0),
                           slot(0, 2'd2, 16'(target[(t + 36) % WORKLOAD_TARGETS] - target[t])));

      for (int c = 0; c < WORKLOAD_COLD; c++) begin
        int        start = c % 8;
        bit [44:0] page = vpn_at(3, 0, 4, 40 + c / 8, 128 + 32 * (start % 4) + 256 * (start / 4));
        source = page >> 5;
        map4k(ASID_A, page);
        memory.set_payload(root_a, page,
                           slot(1, 2'd3, 16'(target[2 * c % WORKLOAD_TARGETS] - source))
                           | slot(2, 2'd2, 16'(target[(2 * c + 1) % WORKLOAD_TARGETS] - source)));
        cold_pages.push_back(page);
        cold_lines[page] = leaf_of(ASID_A, page);
      end
    endtask

    // L2 reads of the PD lines of the cold and target pages, each a PDE-level miss.
    static function automatic int unsigned workload_pde_reads();
      bit [45:0]   lines [bit [45:0]];
      int unsigned total = 0;
      bit [51:0]   entry;
      for (int t = 0; t < WORKLOAD_TARGETS; t++) begin
        entry = memory.entry_of(root_a, page_in(workload_target(t), 0), 2);
        lines[entry[51:6]] = entry[51:6];
      end
      foreach (cold_pages[c]) begin
        entry = memory.entry_of(root_a, cold_pages[c], 2);
        lines[entry[51:6]] = entry[51:6];
      end
      foreach (lines[line])
        total += u_l2.reads_of_line(line);
      return total;
    endfunction

    // Cold pages of unpaced window w: UNPACED_PAGES pages in each of PDE-level entries 80 + 8w to
    // 87 + 8w, trained as the paced cold pages are, and one warm page in each entry whose walk fills
    // that entry. The sets hold a hot page's entry and these two windows' only.
    static task automatic unpaced_tables(int window, output bit [44:0] warm[UNPACED_ENTRIES]);
      bit [39:0] source;
      int        c = 0;
      unpaced_cold.delete();
      unpaced_next = 0;
      for (int page = 0; page < UNPACED_PAGES; page++)
        for (int entry = 0; entry < UNPACED_ENTRIES; entry++) begin
          bit [44:0] vpn = vpn_at(3, 0, 4, 80 + UNPACED_ENTRIES * window + entry, 128 + 8 * (page % 16) + 256 * (page / 16));
          source = vpn >> 5;
          map4k(ASID_A, vpn);
          memory.set_payload(root_a, vpn,
                             slot(1, 2'd3, 16'(workload_target(2 * c % WORKLOAD_TARGETS) - source))
                             | slot(2, 2'd2, 16'(workload_target((2 * c + 1) % WORKLOAD_TARGETS) - source)));
          unpaced_cold.push_back(vpn);
          c++;
        end
      for (int entry = 0; entry < UNPACED_ENTRIES; entry++) begin
        warm[entry] = vpn_at(3, 0, 4, 80 + UNPACED_ENTRIES * window + entry, 132);
        map4k(ASID_A, warm[entry]);
      end
    endtask

    // until the L2 has seen no read for WORKLOAD_QUIET cycles
    static task automatic l2_quiet(string what);
      int unsigned quiet = 0;
      int unsigned waited = 0;
      int unsigned reads_seen;
      while (quiet < WORKLOAD_QUIET && waited < WORKLOAD_DRAIN_LIMIT) begin
        reads_seen = u_l2.reads_total;
        @(posedge core_clk);
        waited++;
        quiet = (u_l2.reads_total == reads_seen && u_l2.outstanding() == 0) ? quiet + 1 : 0;
      end
      if (quiet < WORKLOAD_QUIET)
        bench_fail($sformatf("%s: walks still running %0d cycles on", what, waited));
    endtask

    // The FTQ stream runs in both windows, so that they differ in the three enables only.
    static task automatic unpaced_window(int window, bit prefetch, output real rate);
      bit [44:0]   warm[UNPACED_ENTRIES];
      int unsigned taken;
      int unsigned reads_prior;
      string       what = $sformatf("workload unpaced, prefetch %0s", prefetch ? "on" : "off");

      // PDE-level entries, filled with the prefetchers off
      set_ctrl(1'b0, 1'b0, 1'b0);
      unpaced_tables(window, warm);
      foreach (warm[entry])
        expect_walk(ASID_A, warm[entry], -1, $sformatf("%s: PDE-level entry %0d", what, entry));
      set_ctrl(prefetch, prefetch, prefetch);
      l2_quiet(what);

      // window
      fetch_on = 1'b1;
      fork
        workload_fetch();
      join_none
      @(posedge core_clk);
      u_scoreboard.hit_latency_max = 0;
      taken = u_scoreboard.accepted;
      reads_prior = u_l2.reads_total;
      unpaced_on = 1'b1;
      workload_on = 1'b1;
      wait_cycles(WORKLOAD_WINDOW);
      rate = real'(u_scoreboard.accepted - taken) / real'(WORKLOAD_WINDOW);
      workload_on = 1'b0;
      unpaced_on = 1'b0;
      fetch_on = 1'b0;
      $display("%s: %0d requests in %0d cycles, %0d cold, %0d L2 reads, hits answered in at most %0d cycles", what,
               u_scoreboard.accepted - taken, WORKLOAD_WINDOW, unpaced_next, u_l2.reads_total - reads_prior,
               u_scoreboard.hit_latency_max);
      if (unpaced_next >= unpaced_cold.size())
        bench_fail($sformatf("%s: all %0d cold pages were used", what, unpaced_cold.size()));
      if (u_scoreboard.hit_latency_max > 4)
        bench_fail($sformatf("%s: a hit was answered after %0d cycles, the specification allows 4", what,
                             u_scoreboard.hit_latency_max));
      drain(what);
      l2_quiet(what);
    endtask

    static task automatic test_workload();
      bit [31:0]   prior[8];
      bit [31:0]   after[8];
      int unsigned taken;
      int unsigned produced;
      int unsigned reads_prior;
      int unsigned pde_prior;
      longint      reads_held = 0;
      real         rate_paced;
      real         rate;
      real         rate_plain;
      realtime     load_start;
      realtime     load_end;
      realtime     idle_start;
      realtime     idle_end = 0;
      int unsigned quiet = 0;
      int unsigned reads_seen;
      int unsigned reads_idle = 0;
      int unsigned idle_reads = 0;
      int unsigned drain_cycles = 0;
      int unsigned side_cycles = 0;

      for (int i = 0; i < 128; i++) begin
        hot_pages.push_back(vpn_at(2, 0, 0, 128 + i, i));
        map4k(ASID_A, hot_pages[i]);
      end
      for (int page = 0; page < 256; page++)
        map4k(ASID_A, vpn_at(2, 0, 0, 16 + page / 128, 128 + page % 128));
      workload_tables();

      // lookahead, delta walks and learning on, at the reset thresholds
      set_ctrl(1'b1, 1'b1, 1'b1);
      set_tune(2'd2, 2'd3, 4'(NUM_WALKERS - 2));

      u_l2.latency_min = WORKLOAD_LATENCY;
      u_l2.latency_max = WORKLOAD_LATENCY;
      foreach (hot_pages[i])
        offer(ASID_A, hot_pages[i]);
      drain("workload warm-up");
      wait_cycles(200);
      foreach (hot_pages[i])
        u_scoreboard.mark_hot(ASID_A, hot_pages[i]);
      redirect(4'd1);
      snapshot(prior);
      reads_prior = u_l2.reads_total;
      pde_prior = workload_pde_reads();

      // load window
      fetch_on = 1'b1;
      side_traffic_on = 1'b1;
      fork
        workload_fetch();
        workload_side();
        workload_tap();
      join_none
      @(posedge core_clk);
      u_scoreboard.hit_latency_max = 0;
      u_l2.reads_outstanding_max = 0;
      load_start = $realtime;
      taken = u_scoreboard.accepted;
      workload_on = 1'b1;
      repeat (WORKLOAD_WINDOW) begin
        @(posedge core_clk);
        reads_held += u_l2.outstanding();
      end
      rate_paced = real'(u_scoreboard.accepted - taken) / real'(WORKLOAD_WINDOW);
      load_end = $realtime;
      workload_on = 1'b0;
      fetch_on = 1'b0;
      side_traffic_on = 1'b0;

      // idle window: clocks running, no requests
      // It opens at the edge that takes the last request of the load window, and the FTQ beats
      // still queued are withdrawn. Walks queued during the load run on into it, as do the
      // register and TAP accesses in flight when the load ended. Each cycle is sampled just
      // after its closing edge, once the L2 model has counted that edge's read.
      #0.05;
      beats.delete();
      while (offers.size() > 0) begin
        @(posedge core_clk);
        #0.05;
      end
      idle_start = $realtime - 0.05;
      reads_idle = u_l2.reads_total;
      for (int cycles = 1; cycles <= WORKLOAD_IDLE || (drain_cycles == 0 && cycles <= WORKLOAD_DRAIN_LIMIT); cycles++) begin
        reads_seen = u_l2.reads_total;
        @(posedge core_clk);
        #0.05;
        quiet = (u_l2.reads_total == reads_seen && u_l2.outstanding() == 0) ? quiet + 1 : 0;
        if (quiet == WORKLOAD_QUIET && drain_cycles == 0)
          drain_cycles = cycles;
        if (side_cycles == 0 && !u_ahb.busy() && !u_tap.busy())
          side_cycles = cycles;
        if (cycles == WORKLOAD_IDLE) begin
          idle_end = $realtime - 0.05;
          idle_reads = u_l2.reads_total - reads_idle;
        end
      end
      if (drain_cycles == 0)
        bench_fail($sformatf("workload: walks still running %0d cycles after the last request", WORKLOAD_DRAIN_LIMIT));
      $display("workload: the register and TAP accesses of the load window ended %0d cycles into the idle window",
               side_cycles);
      while (u_ahb.busy() || u_tap.busy())
        @(posedge core_clk);
      drain("workload");
      snapshot(after);

      // Fills are produced by demand and lookahead walks (one page each) and delta walks (the 32
      // pages of a region, all mapped here). Those not dropped are written.
      produced = (after[2] - prior[2]) + (after[3] - prior[3]) + 32 * (after[4] - prior[4]);
      $display("FIGURE requests_per_cycle_paced %0.3f", rate_paced);
      $display("FIGURE hit_latency_max %0d", u_scoreboard.hit_latency_max);
      $display("FIGURE walks_outstanding_max %0d", u_l2.reads_outstanding_max);
      $display("FIGURE reads_outstanding_mean %0.2f", real'(reads_held) / real'(WORKLOAD_WINDOW));
      $display("FIGURE l2_reads %0d", u_l2.reads_total - reads_prior);
      $display("FIGURE pde_level_misses %0d", workload_pde_reads() - pde_prior);
      $display("FIGURE fills_written %0d", produced - (after[5] - prior[5]));
      $display("FIGURE fills_dropped %0d", after[5] - prior[5]);
      $display("FIGURE walks_demand %0d", after[2] - prior[2]);
      $display("FIGURE walks_lookahead %0d", after[3] - prior[3]);
      $display("FIGURE walks_delta %0d", after[4] - prior[4]);
      $display("FIGURE merges_sent %0d", after[6] - prior[6]);
      $display("FIGURE merges_dropped %0d", after[7] - prior[7]);
      $display("FIGURE drain_cycles %0d", drain_cycles);
      $display("FIGURE idle_l2_reads %0d", idle_reads);
      $display("FIGURE load_start_ns %0d", longint'(load_start));
      $display("FIGURE load_end_ns %0d", longint'(load_end));
      $display("FIGURE idle_start_ns %0d", longint'(idle_start));
      $display("FIGURE idle_end_ns %0d", longint'(idle_end));
      if (u_scoreboard.hit_latency_max > 4)
        bench_fail($sformatf("workload: a hit was answered after %0d cycles, the specification allows 4",
                             u_scoreboard.hit_latency_max));
      if (u_scoreboard.hits_timed == 0)
        bench_fail("workload: no hit was timed");

      // unpaced windows, with the prefetchers as configured above and then without them
      unpaced_window(0, 1'b1, rate);
      unpaced_window(1, 1'b0, rate_plain);
      $display("FIGURE requests_per_cycle %0.3f", rate);
      $display("FIGURE requests_per_cycle_plain %0.3f", rate_plain);
      if (rate < 1.0)
        $display("workload: requests per cycle %0.3f is under the specification's 1.0", rate);
    endtask
  endclass

  // TEST SELECTION
  initial begin
    memory = new();
    model = new(memory);
    caches = new();
    u_l2.memory = memory;
    u_scoreboard.model = model;
    root_a = memory.alloc_table();
    root_b = memory.alloc_table();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    bench::bring_up();
    case (test_name)
      "workload":      bench::test_workload();
      "basic":         bench::test_basic();
      "review":        bench::test_review();
      "inval":         bench::test_inval();
      "scanner":       bench::test_scanner();
      "delta":         bench::test_delta();
      "reset_core":    bench::test_reset_core();
      "reset_fab_tap": bench::test_reset_fab_tap();
      "regs_mbist":    bench::test_regs_mbist();
      "stress":        bench::test_stress();
      "capture":       bench::test_capture();
      "shift":         bench::test_shift();
      "walker_release": bench::held_walker_release();
      "pde_fill_tree": bench::pde_fill_tree();
      default:         bench_fail($sformatf("unknown test %s", test_name));
    endcase
    bench::drain("end of the test");
    bench::wait_cycles(20);
    if (u_scoreboard.outstanding.size() != 0)
      bench_fail("requests left without an answer");
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

  // WATCHDOG
  initial begin
    #200us;
    $display("BENCH FAIL watchdog: %s still running at %0t", test_name, $time);
    $finish;
  end

endmodule
