// Region-delta engine: payload decode, chained delta prefetch, learning and payload merges.
module itp_delta_engine
  import itp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // LEAF LINES FROM THE WALKER POOL
  input  logic                   leaf_valid,
  input  logic [1:0]             leaf_kind,
  input  logic [1:0]             leaf_depth,
  input  logic [ASID_W-1:0]      leaf_asid,
  // Only the region bits of the VPN are used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [VPN_W-1:0]       leaf_vpn,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LINE_W-1:0]      leaf_addr,
  input  logic [PAYLOAD_W-1:0]   leaf_payload,

  // DELTA WALKS
  output logic                   dw_valid,
  input  logic                   dw_ready,
  output logic [ASID_W-1:0]      dw_asid,
  output logic [REGION_W-1:0]    dw_region,
  output logic [1:0]             dw_depth,

  // PAYLOAD MERGES
  output logic                   l2_mrg_valid,
  input  logic                   l2_mrg_ready,
  output logic [PA_W-1:6]        l2_mrg_addr,
  output logic [PAYLOAD_W-1:0]   l2_mrg_payload,

  // CONTROL
  input  logic                   cfg_delta_en,
  input  logic                   cfg_learn_en,
  input  logic [1:0]             cfg_conf_thresh,
  input  logic [1:0]             cfg_depth_limit,
  input  logic                   inv_valid,
  input  logic                   mbist_close,
  input  logic                   mbist_clear,
  output logic                   delta_quiet,
  output logic                   ev_merge_sent,
  output logic                   ev_merge_drop
);

  localparam int SLOTS = 3;
  localparam int SLOT_W = 18;
  localparam int DELTA_W = 16;
  localparam int VISITED_DEPTH = 16;
  localparam int CANDIDATE_DEPTH = 8;
  localparam int MERGE_DEPTH = 4;

  // STATE
  logic [SLOTS-1:0]           target_valid_q;
  logic [REGION_W-1:0]        target_region_q [SLOTS];
  logic [ASID_W-1:0]          target_asid_q;
  logic [1:0]                 target_depth_q;

  logic [VISITED_DEPTH-1:0]   visited_valid_q;
  logic [ASID_W-1:0]          visited_asid_q [VISITED_DEPTH];
  logic [REGION_W-1:0]        visited_region_q [VISITED_DEPTH];
  logic [3:0]                 visited_next_q;

  typedef struct packed {
    logic [ASID_W-1:0]   asid;
    logic [REGION_W-1:0] region;
    logic [1:0]          depth;
  } candidate_t;

  typedef struct packed {
    logic [LINE_W-1:0]    addr;
    logic [PAYLOAD_W-1:0] payload;
  } merge_t;

  logic [CANDIDATE_DEPTH-1:0] cand_valid_q;                   // filled from entry 0 up
  candidate_t                 cand_q [CANDIDATE_DEPTH];

  logic                       record_valid_q;
  logic [ASID_W-1:0]          record_asid_q;
  logic [REGION_W-1:0]        record_region_q;
  logic [LINE_W-1:0]          record_addr_q;
  logic [PAYLOAD_W-1:0]       record_payload_q;

  logic                       learn_valid_q;
  logic [DELTA_W-1:0]         learn_step_q;
  logic [LINE_W-1:0]          learn_addr_q;
  logic [PAYLOAD_W-1:0]       learn_payload_q;

  logic [MERGE_DEPTH-1:0]     merge_valid_q;                  // filled from entry 0 up
  merge_t                     merge_q [MERGE_DEPTH];

  logic                       ev_merge_sent_q;
  logic                       ev_merge_drop_q;

  assign dw_valid = cand_valid_q[0];
  assign dw_asid = cand_q[0].asid;
  assign dw_region = cand_q[0].region;
  assign dw_depth = cand_q[0].depth;

  // Reset can rise in mid-cycle, so the merge valid is also forced low by rst itself.
  assign l2_mrg_valid = merge_valid_q[0] && !rst;
  assign l2_mrg_addr = merge_q[0].addr;
  assign l2_mrg_payload = merge_q[0].payload;

  assign ev_merge_sent = ev_merge_sent_q;
  assign ev_merge_drop = ev_merge_drop_q;
  assign delta_quiet = ~merge_valid_q[0] & ~learn_valid_q;

  // CLOCK GATE
  logic gclk;
  logic busy;

  assign busy = leaf_valid | inv_valid | mbist_clear | (|target_valid_q) | cand_valid_q[0]
              | learn_valid_q | merge_valid_q[0] | ev_merge_sent_q | ev_merge_drop_q;

  itp_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (busy | rst),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // LEAF EVENT
  logic [REGION_W-1:0] leaf_region;
  logic                leaf_demand;

  assign leaf_region = leaf_vpn[VPN_W-1:5];
  assign leaf_demand = leaf_kind == WALK_DEMAND;

  // PREFETCH TARGETS
  logic [2:0]          target_depth;
  logic                prefetch_event;
  logic [DELTA_W-1:0]  leaf_delta [SLOTS];
  logic [SLOTS-1:0]    slot_use;
  logic [SLOTS-1:0]    slot_first;
  logic [REGION_W-1:0] target_region [SLOTS];

  assign target_depth = leaf_demand ? 3'd1 : {1'b0, leaf_depth} + 3'd1;
  assign prefetch_event = leaf_valid & (leaf_demand | (leaf_kind == WALK_DELTA)) & cfg_delta_en
                        & (target_depth <= {1'b0, cfg_depth_limit}) & ~mbist_close;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      leaf_delta[k] = leaf_payload[SLOT_W*k +: DELTA_W];
      slot_use[k] = prefetch_event & (leaf_delta[k] != '0)
                  & (leaf_payload[SLOT_W*k+DELTA_W +: 2] >= cfg_conf_thresh);
      target_region[k] = leaf_region + {{(REGION_W-DELTA_W){leaf_delta[k][DELTA_W-1]}}, leaf_delta[k]};
    end
  end

  // The three slots of a leaf look up the visited filter together, as it stood before the leaf.
  // A slot that repeats a lower slot's delta is dropped here, because the lower slot covers it.
  assign slot_first[0] = slot_use[0];
  assign slot_first[1] = slot_use[1] & ~(slot_use[0] & (leaf_delta[0] == leaf_delta[1]));
  assign slot_first[2] = slot_use[2] & ~(slot_use[0] & (leaf_delta[0] == leaf_delta[2]))
                       & ~(slot_use[1] & (leaf_delta[1] == leaf_delta[2]));

  always_ff @(posedge gclk) begin
    if (rst | mbist_clear) begin
      target_valid_q <= '0;
    end else begin
      target_valid_q <= slot_first;
    end
  end

  always_ff @(posedge gclk) begin
    if (prefetch_event) begin
      target_region_q <= target_region;
      target_asid_q <= leaf_asid;
      target_depth_q <= target_depth[1:0];
    end
  end

  // VISITED FILTER LOOKUP
  logic [VISITED_DEPTH-1:0] visited_same_asid;
  logic [SLOTS-1:0]         target_new;

  always_comb begin
    for (int j = 0; j < VISITED_DEPTH; j++) begin
      visited_same_asid[j] = visited_valid_q[j] & (visited_asid_q[j] == target_asid_q);
    end
    for (int k = 0; k < SLOTS; k++) begin
      target_new[k] = target_valid_q[k];
      for (int j = 0; j < VISITED_DEPTH; j++) begin
        if (visited_same_asid[j] & (visited_region_q[j] == target_region_q[k])) begin
          target_new[k] = 1'b0;
        end
      end
    end
  end

  // VISITED FILTER INSERT
  // Every new target enters the filter, also one that the candidate FIFO then drops.
  logic [3:0]               visited_slot [SLOTS];
  logic [VISITED_DEPTH-1:0] visited_write [SLOTS];
  logic [VISITED_DEPTH-1:0] visited_write_any;

  assign visited_slot[0] = visited_next_q;
  assign visited_slot[1] = visited_slot[0] + {3'd0, target_new[0]};
  assign visited_slot[2] = visited_slot[1] + {3'd0, target_new[1]};

  always_comb begin
    visited_write_any = '0;
    for (int k = 0; k < SLOTS; k++) begin
      for (int j = 0; j < VISITED_DEPTH; j++) begin
        visited_write[k][j] = target_new[k] & (visited_slot[k] == 4'(j));
      end
      visited_write_any = visited_write_any | visited_write[k];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst | mbist_clear) begin
      visited_valid_q <= '0;
      visited_next_q <= '0;
    end else begin
      visited_valid_q <= visited_valid_q | visited_write_any;
      visited_next_q <= visited_slot[2] + {3'd0, target_new[2]};
    end
  end

  always_ff @(posedge gclk) begin
    for (int j = 0; j < VISITED_DEPTH; j++) begin
      if (visited_write_any[j]) begin
        visited_asid_q[j] <= target_asid_q;
      end
      if (visited_write[0][j]) begin
        visited_region_q[j] <= target_region_q[0];
      end else if (visited_write[1][j]) begin
        visited_region_q[j] <= target_region_q[1];
      end else if (visited_write[2][j]) begin
        visited_region_q[j] <= target_region_q[2];
      end
    end
  end

  // CANDIDATE FIFO
  // Space is counted before the pool's pop of this cycle.
  logic [SLOTS-1:0]           cand_push;
  logic [CANDIDATE_DEPTH-1:0] cand_count [SLOTS+1];
  logic [CANDIDATE_DEPTH-1:0] cand_kept [SLOTS+1];
  logic [CANDIDATE_DEPTH-1:0] cand_write [SLOTS];
  logic                       cand_pop;
  logic [CANDIDATE_DEPTH-1:0] cand_valid_above;
  candidate_t                 cand_above [CANDIDATE_DEPTH];
  candidate_t                 target_entry [SLOTS];

  assign cand_pop = cand_valid_q[0] & dw_ready;
  assign cand_valid_above = cand_valid_q >> 1;

  always_comb begin
    cand_count[0] = cand_valid_q;
    cand_kept[0] = cand_pop ? cand_valid_above : cand_valid_q;
    for (int k = 0; k < SLOTS; k++) begin
      cand_push[k] = target_new[k] & ~cand_count[k][CANDIDATE_DEPTH-1];
      cand_count[k+1] = cand_push[k] ? {cand_count[k][CANDIDATE_DEPTH-2:0], 1'b1} : cand_count[k];
      cand_kept[k+1] = cand_push[k] ? {cand_kept[k][CANDIDATE_DEPTH-2:0], 1'b1} : cand_kept[k];
      cand_write[k] = cand_push[k] ? (~cand_kept[k] & {cand_kept[k][CANDIDATE_DEPTH-2:0], 1'b1}) : '0;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst | mbist_clear) begin
      cand_valid_q <= '0;
    end else begin
      cand_valid_q <= cand_kept[SLOTS];
    end
  end

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      target_entry[k] = '{asid: target_asid_q, region: target_region_q[k], depth: target_depth_q};
    end
    for (int i = 0; i < CANDIDATE_DEPTH - 1; i++) begin
      cand_above[i] = cand_q[i+1];
    end
    cand_above[CANDIDATE_DEPTH-1] = '0;
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < CANDIDATE_DEPTH; i++) begin
      if (cand_write[0][i]) begin
        cand_q[i] <= target_entry[0];
      end else if (cand_write[1][i]) begin
        cand_q[i] <= target_entry[1];
      end else if (cand_write[2][i]) begin
        cand_q[i] <= target_entry[2];
      end else if (cand_pop & cand_valid_above[i]) begin
        cand_q[i] <= cand_above[i];
      end
    end
  end

  // LEARNING STEP
  // The record's tag moves to the new region at once, and its old line and payload travel
  // with the step, so back-to-back demand leaves each see their own predecessor.
  logic                learn_event;
  logic [REGION_W-1:0] region_step;
  logic                step_fits;
  logic                learn_go;

  assign learn_event = leaf_valid & leaf_demand & cfg_learn_en & ~mbist_close;
  assign region_step = leaf_region - record_region_q;
  assign step_fits = (&region_step[REGION_W-1:DELTA_W-1]) | ~(|region_step[REGION_W-1:DELTA_W-1]);
  assign learn_go = learn_event & record_valid_q & (leaf_asid == record_asid_q) & step_fits
                  & (region_step[DELTA_W-1:0] != '0) & ~inv_valid;

  always_ff @(posedge gclk) begin
    if (rst | mbist_clear | inv_valid) begin
      record_valid_q <= 1'b0;
    end else if (learn_event) begin
      record_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (learn_event) begin
      record_asid_q <= leaf_asid;
      record_region_q <= leaf_region;
      record_addr_q <= leaf_addr;
      record_payload_q <= leaf_payload;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst | mbist_clear | inv_valid) begin
      learn_valid_q <= 1'b0;
    end else begin
      learn_valid_q <= learn_go;
    end
  end

  always_ff @(posedge gclk) begin
    if (learn_go) begin
      learn_step_q <= region_step[DELTA_W-1:0];
      learn_addr_q <= record_addr_q;
      learn_payload_q <= record_payload_q;
    end
  end

  // PAYLOAD UPDATE
  logic [DELTA_W-1:0]   old_delta [SLOTS];
  logic [1:0]           old_conf [SLOTS];
  logic [SLOTS-1:0]     slot_match;
  logic [SLOTS-1:0]     slot_empty;
  logic [SLOTS-1:0]     lowest_match;
  logic [SLOTS-1:0]     lowest_empty;
  logic [SLOTS-1:0]     weakest;
  logic [SLOTS-1:0]     slot_pick;
  logic [PAYLOAD_W-1:0] new_payload;
  logic                 payload_changed;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      old_delta[k] = learn_payload_q[SLOT_W*k +: DELTA_W];
      old_conf[k] = learn_payload_q[SLOT_W*k+DELTA_W +: 2];
      slot_match[k] = old_delta[k] == learn_step_q;
      slot_empty[k] = old_delta[k] == '0;
    end
  end

  assign lowest_match[0] = slot_match[0];
  assign lowest_match[1] = slot_match[1] & ~slot_match[0];
  assign lowest_match[2] = slot_match[2] & ~slot_match[1] & ~slot_match[0];
  assign lowest_empty[0] = slot_empty[0];
  assign lowest_empty[1] = slot_empty[1] & ~slot_empty[0];
  assign lowest_empty[2] = slot_empty[2] & ~slot_empty[1] & ~slot_empty[0];
  assign weakest[0] = (old_conf[0] <= old_conf[1]) & (old_conf[0] <= old_conf[2]);
  assign weakest[1] = ~weakest[0] & (old_conf[1] <= old_conf[2]);
  assign weakest[2] = ~weakest[0] & ~weakest[1];

  always_comb begin
    if (|slot_match) begin
      slot_pick = lowest_match;
    end else if (|slot_empty) begin
      slot_pick = lowest_empty;
    end else begin
      slot_pick = weakest;
    end
  end

  always_comb begin
    new_payload = learn_payload_q;
    payload_changed = ~(|slot_match);
    for (int k = 0; k < SLOTS; k++) begin
      if (slot_pick[k]) begin
        if (|slot_match) begin
          if (old_conf[k] != 2'd3) begin
            new_payload[SLOT_W*k+DELTA_W +: 2] = old_conf[k] + 2'd1;
            payload_changed = 1'b1;
          end
        end else begin
          new_payload[SLOT_W*k +: DELTA_W] = learn_step_q;
          new_payload[SLOT_W*k+DELTA_W +: 2] = 2'd1;
        end
      end
    end
  end

  // MERGE QUEUE
  // A merge that finds four held at the start of its cycle is dropped, even if the L2 takes the
  // head at that edge, which keeps l2_mrg_ready off the push path.
  logic                   merge_push;
  logic                   merge_enqueue;
  logic                   merge_pop;
  logic [MERGE_DEPTH-1:0] merge_kept;
  logic [MERGE_DEPTH-1:0] merge_write;
  logic [MERGE_DEPTH-1:0] merge_valid_above;
  merge_t                 merge_above [MERGE_DEPTH];

  assign merge_push = learn_valid_q & payload_changed & ~inv_valid & ~mbist_clear;
  assign merge_enqueue = merge_push & ~merge_valid_q[MERGE_DEPTH-1];
  assign merge_pop = merge_valid_q[0] & l2_mrg_ready;
  assign merge_valid_above = merge_valid_q >> 1;
  assign merge_kept = merge_pop ? merge_valid_above : merge_valid_q;
  assign merge_write = merge_enqueue ? (~merge_kept & {merge_kept[MERGE_DEPTH-2:0], 1'b1}) : '0;

  // An invalidation also withdraws the merge offered at the port, because the line it names
  // may no longer be a page table.
  always_ff @(posedge gclk) begin
    if (rst | mbist_clear | inv_valid) begin
      merge_valid_q <= '0;
    end else if (merge_enqueue) begin
      merge_valid_q <= {merge_kept[MERGE_DEPTH-2:0], 1'b1};
    end else begin
      merge_valid_q <= merge_kept;
    end
  end

  always_comb begin
    for (int i = 0; i < MERGE_DEPTH - 1; i++) begin
      merge_above[i] = merge_q[i+1];
    end
    merge_above[MERGE_DEPTH-1] = '0;
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < MERGE_DEPTH; i++) begin
      if (merge_write[i]) begin
        merge_q[i] <= '{addr: learn_addr_q, payload: new_payload};
      end else if (merge_pop & merge_valid_above[i]) begin
        merge_q[i] <= merge_above[i];
      end
    end
  end

  // EVENTS
  always_ff @(posedge gclk) begin
    if (rst) begin
      ev_merge_sent_q <= 1'b0;
      ev_merge_drop_q <= 1'b0;
    end else begin
      ev_merge_sent_q <= merge_pop;
      ev_merge_drop_q <= merge_push & merge_valid_q[MERGE_DEPTH-1];
    end
  end

endmodule
