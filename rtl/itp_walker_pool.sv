// Walker pool: demand queue, dispatch, joins, walk-cache and L2 read arbitration.
module itp_walker_pool
  import itp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // CONTEXT AND INVALIDATION
  input  logic [ASID_W-1:0]      ctx_asid,
  input  logic [PPN_W-1:0]       ctx_root,
  input  logic                   inv_valid,
  input  logic [1:0]             inv_kind,
  input  logic [VPN_W-1:0]       inv_vpn,
  input  logic [ASID_W-1:0]      inv_asid,

  // DEMANDS FROM THE PREFETCH TLB
  input  logic                   dmd_valid,
  input  logic [ASID_W-1:0]      dmd_asid,
  input  logic [VPN_W-1:0]       dmd_vpn,
  output logic [3:0]             dmd_free,

  // WALK RESPONSES TO THE ITLB
  output logic                   wrsp_valid,
  input  logic                   wrsp_ready,
  output logic [VPN_W-1:0]       wrsp_vpn,
  output logic [ASID_W-1:0]      wrsp_asid,
  output logic [PPN_W-1:0]       wrsp_ppn,
  output logic [ATTR_W-1:0]      wrsp_attr,
  output logic                   wrsp_size,
  output logic                   wrsp_fault,
  output logic                   wrsp_retry,

  // FILLS TO THE PREFETCH TLB
  output logic                   fill_valid,
  output logic [ASID_W-1:0]      fill_asid,
  output logic [VPN_W-1:0]       fill_vpn,
  output logic [PPN_W-1:0]       fill_ppn,
  output logic [ATTR_W-1:0]      fill_attr,
  output logic                   fill_size,
  output logic                   fill_huge1g,
  output logic                   fill_demand,

  // LOOKAHEAD WALKS
  input  logic                   la_valid,
  output logic                   la_ready,
  input  logic [VPN_W-1:0]       la_vpn,
  input  logic [EPOCH_W-1:0]     la_epoch,
  input  logic [EPOCH_W-1:0]     epoch_cur,

  // DELTA WALKS AND LEAF EVENTS
  input  logic                   dw_valid,
  output logic                   dw_ready,
  input  logic [ASID_W-1:0]      dw_asid,
  input  logic [REGION_W-1:0]    dw_region,
  input  logic [1:0]             dw_depth,
  output logic                   leaf_valid,
  output logic [1:0]             leaf_kind,
  output logic [1:0]             leaf_depth,
  output logic [ASID_W-1:0]      leaf_asid,
  output logic [VPN_W-1:0]       leaf_vpn,
  output logic [LINE_W-1:0]      leaf_addr,
  output logic [PAYLOAD_W-1:0]   leaf_payload,

  // WALK CACHE
  output logic                   wc_req_valid,
  input  logic                   wc_req_ready,
  output logic [WALKER_ID_W-1:0] wc_req_id,
  output logic [ASID_W-1:0]      wc_req_asid,
  output logic [VPN_W-1:0]       wc_req_vpn,
  input  logic                   wc_rsp_valid,
  input  logic [WALKER_ID_W-1:0] wc_rsp_id,
  input  logic [2:0]             wc_rsp_level,
  input  logic [PPN_W-1:0]       wc_rsp_ptr,
  input  logic [2:0]             wc_rsp_perm,
  output logic                   wc_fill_valid,
  output logic [2:0]             wc_fill_level,
  output logic [ASID_W-1:0]      wc_fill_asid,
  output logic [VPN_W-1:0]       wc_fill_vpn,
  output logic [PPN_W-1:0]       wc_fill_ptr,
  output logic [2:0]             wc_fill_perm,

  // L2 READS
  output logic                   rd_valid,
  input  logic                   rd_ready,
  output logic [WALKER_ID_W-1:0] rd_id,
  output logic [LINE_W-1:0]      rd_addr,
  output logic [2:0]             rd_slot,
  output logic                   rd_all,
  input  logic                   pte_valid,
  input  logic [WALKER_ID_W-1:0] pte_id,
  input  logic [2:0]             pte_slot,
  input  logic [63:0]            pte_data,
  input  logic [PAYLOAD_W-1:0]   pte_payload,
  input  logic                   pte_last,

  // CONFIGURATION, MBIST, EVENTS
  input  logic                   cfg_lookahead_en,
  input  logic                   cfg_delta_en,
  input  logic [3:0]             cfg_la_limit,
  input  logic                   mbist_close,
  input  logic                   mbist_clear,
  output logic                   pool_quiet,
  output logic                   ev_walk_demand,
  output logic                   ev_walk_lookahead,
  output logic                   ev_walk_delta
);

  localparam int LINGER = 6;
  localparam int DEMAND_W = ASID_W + VPN_W;
  localparam logic [NUM_WALKERS-1:0] ONE = {{(NUM_WALKERS - 1){1'b0}}, 1'b1};

  typedef struct packed {
    logic [1:0]        kind;
    logic              stale;
    logic              line_phase;
    logic [ASID_W-1:0] asid;
    logic [VPN_W-1:0]  vpn;
    logic [PPN_W-1:0]  ptr;
    logic [2:0]        level;
    logic [2:0]        perm;
    logic [4:0]        flags;
    logic              size;
    logic              fault;
    logic              retry;
    logic [1:0]        depth;
    logic [1:0]        line;
    logic [LINE_W-1:0] rd_addr;
    logic [2:0]        rd_slot;
  } walker_view_t;

  function automatic logic [WALKER_ID_W-1:0] onehot_id(input logic [NUM_WALKERS-1:0] onehot);
    logic [WALKER_ID_W-1:0] id;
    id = '0;
    for (int w = 0; w < NUM_WALKERS; w++) begin
      if (onehot[w])
        id = id | WALKER_ID_W'(w);
    end
    return id;
  endfunction

  // Flags hold {G, D, A, PCD, PWT} and permissions hold {XD, US, RW}.
  function automatic logic [ATTR_W-1:0] attributes(input logic [2:0] perm, input logic [4:0] flags);
    logic [ATTR_W-1:0] attr;
    attr[ATTR_RW] = perm[0];
    attr[ATTR_US] = perm[1];
    attr[ATTR_PWT] = flags[0];
    attr[ATTR_PCD] = flags[1];
    attr[ATTR_A] = flags[2];
    attr[ATTR_D] = flags[3];
    attr[ATTR_G] = flags[4];
    attr[ATTR_XD] = perm[2];
    return attr;
  endfunction

  // CLOCK GATE
  logic gclk;
  logic gate_en;
  logic clear;

  assign clear = rst || mbist_clear;

  itp_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // Every invalidation marks every walk stale, so its kind, page and ASID are not used here.
  // The enables act where candidates are made, and requests already sent are still walked.
  // PTE bits 62:52 reach the delta engine as the line payload. Verilator skips names with "unused".
  logic unused_inputs;
  assign unused_inputs = ^{inv_kind, inv_vpn, inv_asid, cfg_lookahead_en, cfg_delta_en, pte_data[62:52],
                           pte_data[11:9]};

  // DEMAND INPUT
  logic              dmd_in_valid;
  logic [ASID_W-1:0] dmd_in_asid;
  logic [VPN_W-1:0]  dmd_in_vpn;

  always_ff @(posedge gclk) begin
    if (clear)
      dmd_in_valid <= 1'b0;
    else
      dmd_in_valid <= dmd_valid;
  end

  always_ff @(posedge gclk) begin
    if (dmd_valid) begin
      dmd_in_asid <= dmd_asid;
      dmd_in_vpn <= dmd_vpn;
    end
  end

  // LINE BEAT INPUT
  // Beats are registered here, because the line register sits at the east edge.
  logic                   pte_in_valid;
  logic [WALKER_ID_W-1:0] pte_in_id;
  logic [2:0]             pte_in_slot;
  logic                   pte_in_last;
  logic [8:0]             pte_in_low;       // P through G
  logic [PPN_W-1:0]       pte_in_addr;
  logic                   pte_in_xd;
  logic [PAYLOAD_W-1:0]   pte_in_payload;

  always_ff @(posedge gclk) begin
    if (clear)
      pte_in_valid <= 1'b0;
    else
      pte_in_valid <= pte_valid;
  end

  always_ff @(posedge gclk) begin
    if (pte_valid) begin
      pte_in_id <= pte_id;
      pte_in_slot <= pte_slot;
      pte_in_last <= pte_last;
      pte_in_low <= pte_data[8:0];
      pte_in_addr <= pte_data[51:12];
      pte_in_xd <= pte_data[PTE_XD];
      pte_in_payload <= pte_payload;
    end
  end

  // WALKERS
  walker_view_t           view [NUM_WALKERS];
  logic [NUM_WALKERS-1:0] walker_busy;
  logic [NUM_WALKERS-1:0] walker_live;
  logic [NUM_WALKERS-1:0] walker_join_ok;
  logic [NUM_WALKERS-1:0] walker_prefetch;
  logic [NUM_WALKERS-1:0] walker_demand;
  logic [NUM_WALKERS-1:0] walker_wc_req;
  logic [NUM_WALKERS-1:0] walker_rd_req;
  logic [NUM_WALKERS-1:0] walker_rsp_req;
  logic [NUM_WALKERS-1:0] start;
  logic [NUM_WALKERS-1:0] join_arrival;
  logic [NUM_WALKERS-1:0] join_head;
  logic [NUM_WALKERS-1:0] wc_grant;
  logic [NUM_WALKERS-1:0] wc_rsp_hit;
  logic [NUM_WALKERS-1:0] rd_grant;
  logic [NUM_WALKERS-1:0] beat_sel;
  logic [NUM_WALKERS-1:0] beat_hit;
  logic [NUM_WALKERS-1:0] rsp_grant;
  logic [NUM_WALKERS-1:0] arrival_match;
  logic [NUM_WALKERS-1:0] cand_live;
  logic [NUM_WALKERS-1:0] cand_join;
  logic [NUM_WALKERS-1:0] cand_seen;

  logic [1:0]         start_kind;
  logic               start_retry;
  logic [ASID_W-1:0]  start_asid;
  logic [VPN_W-1:0]   start_vpn;
  logic [EPOCH_W-1:0] start_epoch;
  logic [1:0]         start_depth;
  logic [ASID_W-1:0]  cand_asid;
  logic [VPN_W-1:0]   cand_vpn;
  logic               cand_delta;

  logic               beat_continue;
  logic               beat_line_next;
  logic               beat_result;
  logic               beat_done;
  logic [PPN_W-1:0]   beat_ptr;
  logic [2:0]         beat_perm;
  logic [4:0]         beat_flags;
  logic               beat_size;
  logic               beat_fault;

  for (genvar w = 0; w < NUM_WALKERS; w++) begin : g_walker
    logic arrival_asid;
    logic arrival_page;
    logic cand_same_asid;
    logic cand_same_region;
    logic cand_same_page;

    assign wc_rsp_hit[w] = wc_rsp_valid && wc_rsp_id == WALKER_ID_W'(w);
    assign beat_sel[w] = pte_in_valid && pte_in_id == WALKER_ID_W'(w);
    assign beat_hit[w] = beat_sel[w] && pte_in_last;
    assign walker_demand[w] = view[w].kind == WALK_DEMAND;

    itp_walker_fsm #(
      .LINGER (LINGER)
    ) u_walker (
      .clk            (gclk),
      .rst            (clear),
      .start          (start[w]),
      .start_kind     (start_kind),
      .start_retry    (start_retry),
      .start_asid     (start_asid),
      .start_vpn      (start_vpn),
      .start_epoch    (start_epoch),
      .start_depth    (start_depth),
      .join_arrival   (join_arrival[w]),
      .join_head      (join_head[w]),
      .ctx_asid       (ctx_asid),
      .ctx_root       (ctx_root),
      .inv_valid      (inv_valid),
      .epoch_cur      (epoch_cur),
      .wc_grant       (wc_grant[w]),
      .wc_rsp_hit     (wc_rsp_hit[w]),
      .wc_rsp_level   (wc_rsp_level),
      .wc_rsp_ptr     (wc_rsp_ptr),
      .wc_rsp_perm    (wc_rsp_perm),
      .rd_grant       (rd_grant[w]),
      .beat_hit       (beat_hit[w]),
      .beat_continue  (beat_continue),
      .beat_line_next (beat_line_next),
      .beat_result    (beat_result),
      .beat_done      (beat_done),
      .beat_ptr       (beat_ptr),
      .beat_perm      (beat_perm),
      .beat_flags     (beat_flags),
      .beat_size      (beat_size),
      .beat_fault     (beat_fault),
      .rsp_grant      (rsp_grant[w]),
      .busy           (walker_busy[w]),
      .live           (walker_live[w]),
      .join_ok        (walker_join_ok[w]),
      .prefetch       (walker_prefetch[w]),
      .stale_now      (view[w].stale),
      .line_phase     (view[w].line_phase),
      .wc_req         (walker_wc_req[w]),
      .rd_req         (walker_rd_req[w]),
      .rsp_req        (walker_rsp_req[w]),
      .kind           (view[w].kind),
      .asid           (view[w].asid),
      .vpn            (view[w].vpn),
      .ptr            (view[w].ptr),
      .level          (view[w].level),
      .perm           (view[w].perm),
      .flags          (view[w].flags),
      .size           (view[w].size),
      .fault          (view[w].fault),
      .retry          (view[w].retry),
      .depth          (view[w].depth),
      .line           (view[w].line),
      .rd_addr        (view[w].rd_addr),
      .rd_slot        (view[w].rd_slot)
    );

    // Arrival compare, for joins
    assign arrival_asid = view[w].asid == dmd_in_asid;
    assign arrival_page = view[w].vpn == dmd_in_vpn;
    assign arrival_match[w] = dmd_in_valid && walker_join_ok[w] && arrival_asid && arrival_page;

    // Dispatch compare
    assign cand_same_asid = view[w].asid == cand_asid;
    assign cand_same_region = view[w].vpn[VPN_W-1:5] == cand_vpn[VPN_W-1:5];
    assign cand_same_page = view[w].vpn[4:0] == cand_vpn[4:0];
    assign cand_live[w] = walker_live[w] && cand_same_asid && cand_same_region && cand_same_page;
    assign cand_join[w] = cand_live[w] && walker_join_ok[w];
    assign cand_seen[w] = walker_busy[w] && cand_same_asid && cand_same_region
                          && (cand_same_page || view[w].kind == WALK_DELTA || cand_delta);
  end

  // ARRIVAL JOIN
  // A demand that meets a walk for its page joins it at once, so one that missed a fill
  // still being written finds the lingering walker.
  logic queue_push;

  assign join_arrival = arrival_match & (~arrival_match + ONE);
  assign queue_push = dmd_in_valid && arrival_match == '0;

  // DEMAND QUEUE
  logic                queue_pop;
  logic                head_valid;
  logic [DEMAND_W-1:0] head_data;
  logic                queue_full;
  logic [ASID_W-1:0]   head_asid;
  logic [VPN_W-1:0]    head_vpn;

  itp_walker_queue #(
    .DEPTH (DEMAND_QUEUE_DEPTH),
    .WIDTH (DEMAND_W)
  ) u_queue (
    .clk        (gclk),
    .rst        (clear),
    .push       (queue_push),
    .push_data  ({dmd_in_asid, dmd_in_vpn}),
    .pop        (queue_pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .full       (queue_full),
    .free       (dmd_free)
  );

  assign head_asid = head_data[DEMAND_W-1:VPN_W];
  assign head_vpn = head_data[VPN_W-1:0];

  // The prefetch TLB reserves a slot for every demand it sends.
  assert property (@(posedge gclk) disable iff (clear !== 1'b0) !(queue_push && queue_full && !queue_pop));

  // LOOKAHEAD AND DELTA REQUESTS
  logic                la_hold_valid;
  logic [VPN_W-1:0]    la_hold_vpn;
  logic [EPOCH_W-1:0]  la_hold_epoch;
  logic                la_take;
  logic                la_used;
  logic                la_hold_next;
  logic                dw_hold_valid;
  logic [ASID_W-1:0]   dw_hold_asid;
  logic [REGION_W-1:0] dw_hold_region;
  logic [1:0]          dw_hold_depth;
  logic                dw_take;
  logic                dw_used;
  logic                dw_hold_next;

  assign la_take = la_valid && la_ready;
  assign la_hold_next = (la_hold_valid && !la_used) || la_take;
  assign dw_take = dw_valid && dw_ready;
  assign dw_hold_next = (dw_hold_valid && !dw_used) || dw_take;

  always_ff @(posedge gclk) begin
    if (clear) begin
      la_hold_valid <= 1'b0;
      la_ready <= 1'b0;
      dw_hold_valid <= 1'b0;
      dw_ready <= 1'b0;
    end else begin
      la_hold_valid <= la_hold_next;
      la_ready <= !la_hold_next && !mbist_close;
      dw_hold_valid <= dw_hold_next;
      dw_ready <= !dw_hold_next && !mbist_close;
    end
  end

  always_ff @(posedge gclk) begin
    if (la_take) begin
      la_hold_vpn <= la_vpn;
      la_hold_epoch <= la_epoch;
    end
  end

  always_ff @(posedge gclk) begin
    if (dw_take) begin
      dw_hold_asid <= dw_asid;
      dw_hold_region <= dw_region;
      dw_hold_depth <= dw_depth;
    end
  end

  // DISPATCH
  // One candidate a cycle: the queue head first, else lookahead and delta requests in turn.
  logic                   prefer_delta;
  logic                   cand_demand;
  logic                   cand_lookahead;
  logic                   cand_ctx;
  logic [NUM_WALKERS-1:0] walker_free;
  logic [NUM_WALKERS-1:0] free_pick;
  logic [3:0]             prefetch_count;
  logic                   prefetch_room;
  logic                   head_join;
  logic                   head_start;
  logic                   la_drop;
  logic                   la_start;
  logic                   dw_drop;
  logic                   dw_start;
  logic                   start_any;

  assign cand_demand = head_valid;
  assign cand_lookahead = !head_valid && la_hold_valid && (!dw_hold_valid || !prefer_delta);
  assign cand_delta = !head_valid && dw_hold_valid && (!la_hold_valid || prefer_delta);

  always_comb begin
    if (cand_demand) begin
      cand_asid = head_asid;
      cand_vpn = head_vpn;
    end else if (cand_delta) begin
      cand_asid = dw_hold_asid;
      cand_vpn = {dw_hold_region, 5'b0};
    end else begin
      cand_asid = ctx_asid;
      cand_vpn = la_hold_vpn;
    end
  end

  assign cand_ctx = cand_asid == ctx_asid;
  assign walker_free = ~walker_busy;
  assign free_pick = walker_free & (~walker_free + ONE);

  always_comb begin
    prefetch_count = '0;
    for (int w = 0; w < NUM_WALKERS; w++)
      prefetch_count = prefetch_count + {3'b0, walker_prefetch[w]};
  end

  assign prefetch_room = prefetch_count < cfg_la_limit;

  // A demand that matches a walker it cannot join this cycle waits, so no page is walked twice.
  assign head_join = cand_demand && cand_join != '0;
  assign head_start = cand_demand && cand_live == '0 && walker_free != '0;
  assign join_head = head_join ? (cand_join & (~cand_join + ONE)) : '0;
  assign queue_pop = head_join || head_start;

  assign la_drop = cand_lookahead && (mbist_close || la_hold_epoch != epoch_cur || cand_seen != '0);
  assign la_start = cand_lookahead && !la_drop && walker_free != '0 && prefetch_room;
  assign la_used = la_drop || la_start;

  assign dw_drop = cand_delta && (mbist_close || !cand_ctx || cand_seen != '0);
  assign dw_start = cand_delta && !dw_drop && walker_free != '0 && prefetch_room;
  assign dw_used = dw_drop || dw_start;

  assign start_any = head_start || la_start || dw_start;
  assign start = start_any ? free_pick : '0;
  assign start_retry = cand_demand && !cand_ctx;
  assign start_asid = cand_asid;
  assign start_vpn = cand_vpn;
  assign start_epoch = la_hold_epoch;
  assign start_depth = dw_hold_depth;

  always_comb begin
    if (cand_demand)
      start_kind = WALK_DEMAND;
    else if (cand_delta)
      start_kind = WALK_DELTA;
    else
      start_kind = WALK_LOOKAHEAD;
  end

  always_ff @(posedge gclk) begin
    if (clear)
      prefer_delta <= 1'b0;
    else if (la_used)
      prefer_delta <= 1'b1;
    else if (dw_used)
      prefer_delta <= 1'b0;
  end

  // WALK-CACHE LOOKUPS
  logic                   wc_load;
  logic                   wc_any;
  logic [NUM_WALKERS-1:0] wc_pick;
  walker_view_t           wc_view;

  itp_walker_arbiter #(
    .WALKERS (NUM_WALKERS)
  ) u_wc_arbiter (
    .clk      (gclk),
    .rst      (clear),
    .req_high (walker_wc_req & walker_demand),
    .req_low  (walker_wc_req & ~walker_demand),
    .take     (wc_load),
    .grant    (wc_pick),
    .any      (wc_any)
  );

  assign wc_load = wc_any && (!wc_req_valid || wc_req_ready);
  assign wc_grant = wc_load ? wc_pick : '0;

  always_comb begin
    wc_view = '0;
    for (int w = 0; w < NUM_WALKERS; w++) begin
      if (wc_pick[w])
        wc_view = wc_view | view[w];
    end
  end

  always_ff @(posedge gclk) begin
    if (clear)
      wc_req_valid <= 1'b0;
    else if (!wc_req_valid || wc_req_ready)
      wc_req_valid <= wc_any;
  end

  always_ff @(posedge gclk) begin
    if (wc_load) begin
      wc_req_id <= onehot_id(wc_pick);
      wc_req_asid <= wc_view.asid;
      wc_req_vpn <= wc_view.vpn;
    end
  end

  // L2 READS
  logic                   rd_load;
  logic                   rd_any;
  logic [NUM_WALKERS-1:0] rd_pick;
  walker_view_t           rd_view;

  itp_walker_arbiter #(
    .WALKERS (NUM_WALKERS)
  ) u_rd_arbiter (
    .clk      (gclk),
    .rst      (clear),
    .req_high (walker_rd_req & walker_demand),
    .req_low  (walker_rd_req & ~walker_demand),
    .take     (rd_load),
    .grant    (rd_pick),
    .any      (rd_any)
  );

  assign rd_load = rd_any && (!rd_valid || rd_ready);
  assign rd_grant = rd_load ? rd_pick : '0;

  always_comb begin
    rd_view = '0;
    for (int w = 0; w < NUM_WALKERS; w++) begin
      if (rd_pick[w])
        rd_view = rd_view | view[w];
    end
  end

  always_ff @(posedge gclk) begin
    if (clear)
      rd_valid <= 1'b0;
    else if (!rd_valid || rd_ready)
      rd_valid <= rd_any;
  end

  always_ff @(posedge gclk) begin
    if (rd_load) begin
      rd_id <= onehot_id(rd_pick);
      rd_addr <= rd_view.rd_addr;
      rd_slot <= rd_view.rd_slot;
      rd_all <= rd_view.line_phase;
    end
  end

  // LINE BEATS
  walker_view_t     beat_view;
  logic             pte_present;
  logic             pte_ps;
  logic [2:0]       beat_combined;
  logic             beat_walk;
  logic             beat_demand;
  logic             beat_delta;
  logic             beat_upper;
  logic             beat_pointer;
  logic             beat_leaf_4k;
  logic             beat_leaf_2m;
  logic             beat_leaf_1g;
  logic             beat_leaf;
  logic [PPN_W-1:0] beat_ppn;

  always_comb begin
    beat_view = '0;
    for (int w = 0; w < NUM_WALKERS; w++) begin
      if (beat_sel[w])
        beat_view = beat_view | view[w];
    end
  end

  assign pte_present = pte_in_low[PTE_P];
  assign pte_ps = pte_in_low[PTE_PS];
  assign beat_combined = {beat_view.perm[2] || pte_in_xd,
                          beat_view.perm[1] && pte_in_low[PTE_US],
                          beat_view.perm[0] && pte_in_low[PTE_RW]};

  // Decode
  assign beat_walk = !beat_view.line_phase;
  assign beat_demand = beat_view.kind == WALK_DEMAND;
  assign beat_delta = beat_view.kind == WALK_DELTA;
  assign beat_upper = beat_view.level == 3'd5 || beat_view.level == 3'd4;
  assign beat_fault = beat_walk && (!pte_present || (pte_ps && beat_upper));
  assign beat_pointer = beat_walk && pte_present && !pte_ps && beat_view.level != 3'd1;
  assign beat_leaf_4k = beat_walk && pte_present && beat_view.level == 3'd1;
  assign beat_leaf_2m = beat_walk && pte_present && pte_ps && beat_view.level == 3'd2;
  assign beat_leaf_1g = beat_walk && pte_present && pte_ps && beat_view.level == 3'd3;
  assign beat_leaf = beat_leaf_4k || beat_leaf_2m || beat_leaf_1g;

  // Walker actions, taken on the last beat of a read that is not stale
  assign beat_continue = beat_pointer;
  assign beat_line_next = beat_view.line_phase && beat_view.line != 2'd3;
  assign beat_result = (beat_leaf && !beat_delta) || (beat_fault && beat_demand);
  assign beat_done = (beat_view.line_phase && beat_view.line == 2'd3) || (beat_leaf && beat_delta)
                     || (beat_fault && !beat_demand);

  // A 1 GB leaf is held as the 2 MB page that contains the VA.
  always_comb begin
    if (beat_leaf_1g)
      beat_ppn = {pte_in_addr[PPN_W-1:18], beat_view.vpn[17:9], 9'b0};
    else if (beat_leaf_2m)
      beat_ppn = {pte_in_addr[PPN_W-1:9], 9'b0};
    else
      beat_ppn = pte_in_addr;
  end

  assign beat_ptr = beat_fault ? '0 : beat_ppn;
  assign beat_perm = beat_fault ? '0 : beat_combined;
  assign beat_flags = beat_fault ? '0 : {pte_in_low[PTE_G], pte_in_low[PTE_D], pte_in_low[PTE_A],
                                         pte_in_low[PTE_PCD], pte_in_low[PTE_PWT]};
  assign beat_size = beat_leaf_2m || beat_leaf_1g;

  // FILLS, LEAF EVENTS AND WALK-CACHE FILLS
  // All three come from the beat of one walker, so they share the ASID, region and PPN registers.
  logic                fill_now;
  logic                leaf_now;
  logic                wc_fill_now;
  logic                beat_out;
  logic [ASID_W-1:0]   out_asid;
  logic [REGION_W-1:0] out_region;
  logic [4:0]          fill_page;
  logic [4:0]          leaf_page;
  logic [PPN_W-1:0]    out_ppn;

  assign fill_now = pte_in_valid && !beat_view.stale && pte_in_low[PTE_A]
                    && (beat_view.line_phase ? pte_present : beat_leaf);
  assign leaf_now = pte_in_valid && pte_in_last && !beat_view.stale
                    && (beat_view.line_phase || (beat_leaf_4k && beat_demand));
  // PML5 entries are not cached.
  assign wc_fill_now = pte_in_valid && !beat_view.stale && beat_pointer && beat_view.level != 3'd5;
  assign beat_out = fill_now || leaf_now || wc_fill_now;

  always_ff @(posedge gclk) begin
    if (clear) begin
      fill_valid <= 1'b0;
      leaf_valid <= 1'b0;
      wc_fill_valid <= 1'b0;
    end else begin
      fill_valid <= fill_now;
      leaf_valid <= leaf_now;
      wc_fill_valid <= wc_fill_now;
    end
  end

  always_ff @(posedge gclk) begin
    if (beat_out) begin
      out_asid <= beat_view.asid;
      out_region <= beat_view.vpn[VPN_W-1:5];
      fill_page <= beat_view.line_phase ? {beat_view.line, pte_in_slot} : beat_view.vpn[4:0];
      leaf_page <= beat_view.line_phase ? {beat_view.line, 3'b0} : beat_view.vpn[4:0];
      out_ppn <= beat_ppn;
      fill_attr <= attributes(beat_combined, beat_flags);
      fill_size <= beat_size;
      fill_huge1g <= beat_leaf_1g;
      fill_demand <= beat_demand;
      leaf_kind <= beat_view.line_phase ? WALK_DELTA : WALK_DEMAND;
      leaf_depth <= beat_view.line_phase ? beat_view.depth : 2'd0;
      leaf_addr <= {beat_view.ptr, beat_view.vpn[8:5], beat_view.line_phase ? beat_view.line
                                                                           : beat_view.vpn[4:3]};
      leaf_payload <= pte_in_payload;
      wc_fill_level <= beat_view.level;
      wc_fill_perm <= beat_combined;
    end
  end

  assign fill_asid = out_asid;
  assign fill_vpn = {out_region, fill_page};
  assign fill_ppn = out_ppn;
  assign leaf_asid = out_asid;
  assign leaf_vpn = {out_region, leaf_page};
  assign wc_fill_asid = out_asid;
  assign wc_fill_vpn = {out_region, fill_page};
  assign wc_fill_ptr = out_ppn;

  // RESPONSES
  logic                   rsp_load;
  logic                   rsp_any;
  logic [NUM_WALKERS-1:0] rsp_pick;
  walker_view_t           rsp_view;

  itp_walker_arbiter #(
    .WALKERS (NUM_WALKERS)
  ) u_rsp_arbiter (
    .clk      (gclk),
    .rst      (clear),
    .req_high (walker_rsp_req),
    .req_low  ('0),
    .take     (rsp_load),
    .grant    (rsp_pick),
    .any      (rsp_any)
  );

  assign rsp_load = rsp_any && (!wrsp_valid || wrsp_ready);
  assign rsp_grant = rsp_load ? rsp_pick : '0;

  always_comb begin
    rsp_view = '0;
    for (int w = 0; w < NUM_WALKERS; w++) begin
      if (rsp_pick[w])
        rsp_view = rsp_view | view[w];
    end
  end

  always_ff @(posedge gclk) begin
    if (clear)
      wrsp_valid <= 1'b0;
    else if (!wrsp_valid || wrsp_ready)
      wrsp_valid <= rsp_any;
  end

  always_ff @(posedge gclk) begin
    if (rsp_load) begin
      wrsp_vpn <= rsp_view.vpn;
      wrsp_asid <= rsp_view.asid;
      wrsp_ppn <= rsp_view.ptr;
      wrsp_attr <= attributes(rsp_view.perm, rsp_view.flags);
      wrsp_size <= rsp_view.size;
      wrsp_fault <= rsp_view.fault;
      wrsp_retry <= rsp_view.retry;
    end
  end

  // EVENTS
  always_ff @(posedge gclk) begin
    if (clear) begin
      ev_walk_demand <= 1'b0;
      ev_walk_lookahead <= 1'b0;
      ev_walk_delta <= 1'b0;
    end else begin
      ev_walk_demand <= head_start && !start_retry;
      ev_walk_lookahead <= la_start;
      ev_walk_delta <= dw_start;
    end
  end

  // QUIET AND CLOCK ENABLE
  logic quiet_now;
  logic idle;

  assign quiet_now = walker_busy == '0 && !head_valid && !dmd_in_valid && !pte_in_valid
                     && !la_hold_valid && !dw_hold_valid && !wrsp_valid && !wc_req_valid && !rd_valid
                     && !fill_valid && !leaf_valid && !wc_fill_valid;

  always_ff @(posedge gclk) begin
    if (clear)
      pool_quiet <= 1'b0;
    else
      pool_quiet <= quiet_now;
  end

  // The clock stops only once every flop holds its idle value.
  assign idle = quiet_now && pool_quiet && la_ready && dw_ready
                && !ev_walk_demand && !ev_walk_lookahead && !ev_walk_delta;
  assign gate_en = rst || mbist_close || mbist_clear || !idle || dmd_valid || la_valid || dw_valid
                   || wc_rsp_valid || pte_valid;

endmodule
