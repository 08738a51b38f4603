// Walk caches: PML4E- and PDPTE-level CAMs in flops and the PDE-level cache in eight macros.
module itp_walk_cache
  import itp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // LOOKUP
  input  logic                   wc_req_valid,
  output logic                   wc_req_ready,
  input  logic [WALKER_ID_W-1:0] wc_req_id,
  input  logic [ASID_W-1:0]      wc_req_asid,
  input  logic [VPN_W-1:0]       wc_req_vpn,
  output logic                   wc_rsp_valid,
  output logic [WALKER_ID_W-1:0] wc_rsp_id,
  output logic [2:0]             wc_rsp_level,
  output logic [PPN_W-1:0]       wc_rsp_ptr,
  output logic [2:0]             wc_rsp_perm,

  // FILL
  input  logic                   wc_fill_valid,
  input  logic [2:0]             wc_fill_level,
  input  logic [ASID_W-1:0]      wc_fill_asid,
  input  logic [VPN_W-1:0]       wc_fill_vpn,
  input  logic [PPN_W-1:0]       wc_fill_ptr,
  input  logic [2:0]             wc_fill_perm,

  // INVALIDATION
  input  logic                   inv_valid,
  input  logic [1:0]             inv_kind,
  input  logic [VPN_W-1:0]       inv_vpn,
  input  logic [ASID_W-1:0]      inv_asid,
  output logic                   wc_sweep_busy,

  // MBIST
  input  mbist_bus_t             mbist_bus,
  output logic [7:0]             mbist_fail,
  input  logic                   mbist_clear
);

  localparam int SETS = 128;
  localparam int WAYS = 4;
  localparam int SET_W = 7;
  localparam int FILL_DEPTH = 2;
  localparam int FILL_PTR_W = 1;

  // Response levels name the next table to read, so a PDE-level hit answers level 1.
  localparam logic [2:0] NEXT_ROOT = 3'd5;
  localparam logic [2:0] NEXT_PDPTE = 3'd3;
  localparam logic [2:0] NEXT_PDE = 3'd2;
  localparam logic [2:0] NEXT_PTE = 3'd1;
  localparam logic [2:0] PERM_NONE = 3'b011;  // {XD, US, RW} before the first level

  typedef enum logic [2:0] {
    OP_LOOKUP,
    OP_SWEEP,
    OP_CHECK,
    OP_WRITE,
    OP_PML4E,
    OP_PDPTE
  } op_t;

  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_CHECK,
    FILL_READY
  } fill_state_t;

  // STATE DECLARATIONS
  logic                   req_ready_q;
  logic                   sweep_busy_q;
  logic                   sweep_issued_q;     // every set of this sweep has had its read
  logic [SET_W-1:0]       sweep_set_q;
  logic [ASID_W-1:0]      sweep_asid_q;
  logic [FILL_PTR_W:0]    fill_count_q;
  logic [FILL_PTR_W-1:0]  fill_head_q;
  logic [FILL_PTR_W-1:0]  fill_tail_q;
  fill_state_t            fill_state_q;
  logic [1:0]             fill_way_q;         // way chosen by the fill's check read
  logic                   s1_valid_q;
  logic                   s2_valid_q;
  logic                   rsp_valid_q;
  logic                   touch_q;            // PDE-level hit waiting to touch its tree bits
  logic [1:0]             mbist_tail_q;

  // CLOCK GATE
  logic gclk;
  logic unit_busy;
  logic clock_en;

  assign unit_busy = s1_valid_q
                   | s2_valid_q
                   | rsp_valid_q
                   | touch_q
                   | (fill_count_q != '0)
                   | sweep_busy_q
                   | ~req_ready_q;
  assign clock_en = rst
                  | wc_req_valid
                  | wc_fill_valid
                  | inv_valid
                  | mbist_clear
                  | mbist_bus.run
                  | mbist_bus.clear
                  | (|mbist_tail_q)
                  | unit_busy;

  itp_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (clock_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // The macro wrappers compare the last MBIST read a cycle or two after run falls, so the clock runs on
  // for two cycles.
  always_ff @(posedge gclk) begin
    if (rst) begin
      mbist_tail_q <= '0;
    end else begin
      mbist_tail_q <= {mbist_tail_q[0], mbist_bus.run};
    end
  end

  // INVALIDATION DECODE
  // A fill in flight when any invalidation or MBIST clear arrives came from a read before it, so it is dropped.
  logic kill;
  logic inv_by_asid;
  logic cam_flush_all;
  logic pde_clear_all;

  assign kill = inv_valid | mbist_clear;
  assign inv_by_asid = inv_valid & (inv_kind == INV_ASID);
  assign cam_flush_all = mbist_clear | (inv_valid & (inv_kind != INV_ASID));

  // A second ASID invalidation during a sweep clears the whole PDE level, because the sets the first sweep
  // has not reached would otherwise keep the earlier ASID.
  assign pde_clear_all = cam_flush_all | (inv_by_asid & sweep_busy_q);

  // FILL QUEUE
  logic [2:0]           fill_level [FILL_DEPTH];
  logic [ASID_W-1:0]    fill_asid [FILL_DEPTH];
  logic [VPN_W-1:9]     fill_vpn [FILL_DEPTH];
  logic [PPN_W-1:0]     fill_ptr [FILL_DEPTH];
  logic [2:0]           fill_perm [FILL_DEPTH];
  logic                 fill_level_ok;
  logic                 fill_blocked;
  logic                 fill_full;
  logic                 fill_push;
  logic                 fill_pop;

  assign fill_level_ok = (wc_fill_level == 3'd2) | (wc_fill_level == 3'd3) | (wc_fill_level == 3'd4);
  assign fill_blocked = sweep_busy_q & (wc_fill_asid == sweep_asid_q);
  assign fill_full = fill_count_q == (FILL_PTR_W + 1)'(FILL_DEPTH);
  assign fill_push = wc_fill_valid & fill_level_ok & ~fill_blocked & ~kill & (~fill_full | fill_pop);

  always_ff @(posedge gclk) begin
    if (fill_push) begin
      fill_level[fill_tail_q] <= wc_fill_level;
      fill_asid[fill_tail_q] <= wc_fill_asid;
      fill_vpn[fill_tail_q] <= wc_fill_vpn[VPN_W-1:9];
      fill_ptr[fill_tail_q] <= wc_fill_ptr;
      fill_perm[fill_tail_q] <= wc_fill_perm;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst | kill) begin
      fill_count_q <= '0;
      fill_head_q <= '0;
      fill_tail_q <= '0;
    end else begin
      if (fill_push) begin
        fill_tail_q <= fill_tail_q + 1'b1;
      end
      if (fill_pop) begin
        fill_head_q <= fill_head_q + 1'b1;
      end
      if (fill_push & ~fill_pop) begin
        fill_count_q <= fill_count_q + 1'b1;
      end else if (fill_pop & ~fill_push) begin
        fill_count_q <= fill_count_q - 1'b1;
      end
    end
  end

  // PORT ARBITRATION
  // Lookups take the macro port first, the sweep second and fills last. A PDE-level fill reads its set
  // before writing, so it lands on a matching way instead of making a second copy.
  logic lookup_take;
  logic sweep_want;
  logic sweep_take;
  logic fill_want;
  logic fill_take;
  op_t  fill_op;

  assign lookup_take = wc_req_valid & req_ready_q;
  assign sweep_want = sweep_busy_q & ~sweep_issued_q & ~kill;
  assign sweep_take = sweep_want & ~lookup_take;
  assign fill_want = (fill_count_q != '0) & (fill_state_q != FILL_CHECK) & ~kill;
  assign fill_take = fill_want & ~lookup_take & ~sweep_want;
  assign fill_pop = fill_take & (fill_op != OP_CHECK);

  always_comb begin
    if (fill_level[fill_head_q] == 3'd4) begin
      fill_op = OP_PML4E;
    end else if (fill_level[fill_head_q] == 3'd3) begin
      fill_op = OP_PDPTE;
    end else if (fill_state_q == FILL_READY) begin
      fill_op = OP_WRITE;
    end else begin
      fill_op = OP_CHECK;
    end
  end

  // The sweep would starve under a lookup in every cycle, so ready drops for one cycle after each lookup
  // that takes a cycle the sweep wanted.
  always_ff @(posedge gclk) begin
    if (rst) begin
      req_ready_q <= 1'b0;
    end else begin
      req_ready_q <= ~(sweep_want & lookup_take);
    end
  end

  assign wc_req_ready = req_ready_q;

  // S1: MACRO ACCESS AND CAM COMPARE
  op_t                    s1_op;
  logic [WALKER_ID_W-1:0] s1_id;
  logic [ASID_W-1:0]      s1_asid;
  logic [VPN_W-1:9]       s1_vpn;
  logic [PPN_W-1:0]       s1_ptr;
  logic [2:0]             s1_perm;
  logic [1:0]             s1_way;
  logic                   s1_last;
  logic                   s1_load;

  assign s1_load = lookup_take | sweep_take | fill_take;

  always_ff @(posedge gclk) begin
    if (rst) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= s1_load;
    end
  end

  always_ff @(posedge gclk) begin
    if (lookup_take) begin
      s1_op <= OP_LOOKUP;
      s1_id <= wc_req_id;
      s1_asid <= wc_req_asid;
      s1_vpn <= wc_req_vpn[VPN_W-1:9];
    end else if (sweep_take) begin
      s1_op <= OP_SWEEP;
      s1_asid <= sweep_asid_q;
      s1_vpn <= {29'd0, sweep_set_q};
      s1_last <= sweep_set_q == 7'd127;
    end else if (fill_take) begin
      s1_op <= fill_op;
      s1_asid <= fill_asid[fill_head_q];
      s1_vpn <= fill_vpn[fill_head_q];
      s1_ptr <= fill_ptr[fill_head_q];
      s1_perm <= fill_perm[fill_head_q];
      s1_way <= fill_way_q;
    end
  end

  logic [SET_W-1:0] s1_set;
  logic             s1_lookup;
  logic             s1_swept;

  assign s1_set = s1_vpn[15:9];
  assign s1_lookup = s1_valid_q & (s1_op == OP_LOOKUP);
  assign s1_swept = sweep_busy_q & (s1_asid == sweep_asid_q);

  // PML4E AND PDPTE LEVELS
  logic             pml4e_hit;
  logic [PPN_W-1:0] pml4e_ptr;
  logic [2:0]       pml4e_perm;
  logic             pdpte_hit;
  logic [PPN_W-1:0] pdpte_ptr;
  logic [2:0]       pdpte_perm;

  itp_walk_cache_cam #(
    .TAG_W (18)
  ) u_pml4e (
    .clk              (gclk),
    .rst              (rst),
    .key_asid         (s1_asid),
    .key_tag          (s1_vpn[44:27]),
    .lookup           (s1_lookup),
    .hit              (pml4e_hit),
    .hit_ptr          (pml4e_ptr),
    .hit_perm         (pml4e_perm),
    .fill             (s1_valid_q & (s1_op == OP_PML4E) & ~kill),
    .fill_ptr         (s1_ptr),
    .fill_perm        (s1_perm),
    .flush_all        (cam_flush_all),
    .flush_asid       (inv_by_asid),
    .flush_asid_value (inv_asid)
  );

  itp_walk_cache_cam #(
    .TAG_W (27)
  ) u_pdpte (
    .clk              (gclk),
    .rst              (rst),
    .key_asid         (s1_asid),
    .key_tag          (s1_vpn[44:18]),
    .lookup           (s1_lookup),
    .hit              (pdpte_hit),
    .hit_ptr          (pdpte_ptr),
    .hit_perm         (pdpte_perm),
    .fill             (s1_valid_q & (s1_op == OP_PDPTE) & ~kill),
    .fill_ptr         (s1_ptr),
    .fill_perm        (s1_perm),
    .flush_all        (cam_flush_all),
    .flush_asid       (inv_by_asid),
    .flush_asid_value (inv_asid)
  );

  // PDE-LEVEL VALID BITS AND PSEUDO-LRU
  logic [WAYS-1:0] pde_valid [SETS];
  logic [2:0]      pde_plru [SETS];       // 0 root, 1 ways 0 and 1, 2 ways 2 and 3
  logic [WAYS-1:0] valid_row;
  logic [2:0]      plru_row;
  logic [1:0]      write_way;
  logic            s1_write;

  assign valid_row = pde_valid[s1_set];
  assign plru_row = pde_plru[s1_set];
  assign write_way = s1_way;
  assign s1_write = s1_valid_q & (s1_op == OP_WRITE) & ~kill;

  // MACRO PORTS
  // Tag word {ASID, VA[56:28]} in bits 40:0 and pointer word {XD, US, RW, PPN} in bits 42:0, upper bits zero.
  logic [WAYS-1:0] tag_ce;
  logic [WAYS-1:0] ptr_ce;
  logic            mem_we;
  logic [63:0]     tag_wdata;
  logic [63:0]     ptr_wdata;
  logic [63:0]     tag_rdata [WAYS];
  logic [63:0]     ptr_rdata [WAYS];

  always_comb begin
    tag_ce = '0;
    ptr_ce = '0;
    mem_we = 1'b0;
    if (s1_valid_q) begin
      case (s1_op)
        OP_LOOKUP: begin
          tag_ce = '1;
          ptr_ce = '1;
        end
        OP_SWEEP,
        OP_CHECK: begin
          tag_ce = '1;
        end
        OP_WRITE: begin
          tag_ce[write_way] = ~kill;
          ptr_ce[write_way] = ~kill;
          mem_we = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  assign tag_wdata = {23'd0, s1_asid, s1_vpn[44:16]};
  assign ptr_wdata = {21'd0, s1_perm, s1_ptr};

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    itp_sram_128x64 u_tag (
      .clk        (gclk),
      .scan_en    (scan_en),
      .ce         (tag_ce[w]),
      .we         (mem_we),
      .addr       (s1_set),
      .wdata      (tag_wdata),
      .rdata      (tag_rdata[w]),
      .mbist_bus  (mbist_bus),
      .mbist_fail (mbist_fail[w])
    );

    itp_sram_128x64 u_ptr (
      .clk        (gclk),
      .scan_en    (scan_en),
      .ce         (ptr_ce[w]),
      .we         (mem_we),
      .addr       (s1_set),
      .wdata      (ptr_wdata),
      .rdata      (ptr_rdata[w]),
      .mbist_bus  (mbist_bus),
      .mbist_fail (mbist_fail[WAYS + w])
    );
  end

  // S2: TAG COMPARE
  op_t                    s2_op;
  logic [WALKER_ID_W-1:0] s2_id;
  logic [ASID_W-1:0]      s2_asid;
  logic [28:0]            s2_tag;
  logic [SET_W-1:0]       s2_set;
  logic [WAYS-1:0]        s2_valid_row;
  logic [2:0]             s2_plru_row;
  logic                   s2_swept;
  logic                   s2_last;
  logic                   s2_cam_hit;
  logic [2:0]             s2_cam_level;
  logic [PPN_W-1:0]       s2_cam_ptr;
  logic [2:0]             s2_cam_perm;

  always_ff @(posedge gclk) begin
    if (rst) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (s1_valid_q) begin
      s2_op <= s1_op;
      s2_id <= s1_id;
      s2_asid <= s1_asid;
      s2_tag <= s1_vpn[44:16];
      s2_set <= s1_set;
      s2_valid_row <= valid_row;
      s2_plru_row <= plru_row;
      s2_swept <= s1_swept;
      s2_last <= s1_last;
    end
  end

  // During an ASID sweep a hit on the swept ASID counts as a miss at every level.
  always_ff @(posedge gclk) begin
    if (s1_lookup) begin
      s2_cam_hit <= (pml4e_hit | pdpte_hit) & ~s1_swept;
      s2_cam_level <= pdpte_hit ? NEXT_PDE : NEXT_PDPTE;
      s2_cam_ptr <= pdpte_hit ? pdpte_ptr : pml4e_ptr;
      s2_cam_perm <= pdpte_hit ? pdpte_perm : pml4e_perm;
    end
  end

  logic [WAYS-1:0] asid_equal;
  logic [WAYS-1:0] way_hit;
  logic [1:0]      hit_way;
  logic            s2_lookup;
  logic            s2_sweep;
  logic            s2_check;
  logic            pde_hit;
  logic [42:0]     hit_word;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      asid_equal[w] = tag_rdata[w][40:29] == s2_asid;
      way_hit[w] = s2_valid_row[w] & asid_equal[w] & (tag_rdata[w][28:0] == s2_tag);
    end
  end

  always_comb begin
    hit_way = 2'd0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_hit[w]) begin
        hit_way = 2'(w);
      end
    end
  end

  assign s2_lookup = s2_valid_q & (s2_op == OP_LOOKUP);
  assign s2_sweep = s2_valid_q & (s2_op == OP_SWEEP);
  assign s2_check = s2_valid_q & (s2_op == OP_CHECK);
  assign pde_hit = s2_lookup & (|way_hit) & ~s2_swept;
  assign hit_word = ptr_rdata[hit_way][42:0];

  // Upper macro bits hold no field
  logic unused_rdata;

  always_comb begin
    unused_rdata = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      unused_rdata = unused_rdata ^ (^tag_rdata[w][63:41]) ^ (^ptr_rdata[w][63:43]);
    end
  end

  // RESPONSE
  logic [WALKER_ID_W-1:0] rsp_id_q;
  logic [2:0]             rsp_level_q;
  logic [PPN_W-1:0]       rsp_ptr_q;
  logic [2:0]             rsp_perm_q;

  always_ff @(posedge gclk) begin
    if (rst) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= s2_lookup;
    end
  end

  always_ff @(posedge gclk) begin
    if (s2_lookup) begin
      rsp_id_q <= s2_id;
      if (pde_hit) begin
        rsp_level_q <= NEXT_PTE;
        rsp_ptr_q <= hit_word[PPN_W-1:0];
        rsp_perm_q <= hit_word[42:40];
      end else if (s2_cam_hit) begin
        rsp_level_q <= s2_cam_level;
        rsp_ptr_q <= s2_cam_ptr;
        rsp_perm_q <= s2_cam_perm;
      end else begin
        rsp_level_q <= NEXT_ROOT;
        rsp_ptr_q <= '0;
        rsp_perm_q <= PERM_NONE;
      end
    end
  end

  assign wc_rsp_valid = rsp_valid_q;
  assign wc_rsp_id = rsp_id_q;
  assign wc_rsp_level = rsp_level_q;
  assign wc_rsp_ptr = rsp_ptr_q;
  assign wc_rsp_perm = rsp_perm_q;

  // FILL CHECK
  // The way is chosen at the check read: the matching way, else the first invalid one, else the tree's
  // victim. Only a sweep can change the set before the write, and it only frees ways.
  logic [1:0] free_way;
  logic [1:0] victim_way;

  always_comb begin
    free_way = 2'd0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (!s2_valid_row[w]) begin
        free_way = 2'(w);
      end
    end
  end

  assign victim_way = s2_plru_row[0] ? {1'b1, s2_plru_row[2]} : {1'b0, s2_plru_row[1]};

  always_ff @(posedge gclk) begin
    if (rst | kill) begin
      fill_state_q <= FILL_IDLE;
    end else if (fill_take & (fill_op == OP_CHECK)) begin
      fill_state_q <= FILL_CHECK;
    end else if (s2_check & (fill_state_q == FILL_CHECK)) begin
      fill_state_q <= FILL_READY;
    end else if (fill_take & (fill_op == OP_WRITE)) begin
      fill_state_q <= FILL_IDLE;
    end
  end

  always_ff @(posedge gclk) begin
    if (s2_check) begin
      fill_way_q <= (|way_hit) ? hit_way : ~&s2_valid_row ? free_way : victim_way;
    end
  end

  // PDE-LEVEL STATE UPDATE
  // A fill written in the cycle that the sweep clears its way carries a new tag, so the fill wins.
  always_ff @(posedge gclk) begin
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (rst | pde_clear_all) begin
          pde_valid[s][w] <= 1'b0;
        end else if (s1_write & (s1_set == SET_W'(s)) & (write_way == 2'(w))) begin
          pde_valid[s][w] <= 1'b1;
        end else if (s2_sweep & (s2_set == SET_W'(s)) & asid_equal[w]) begin
          pde_valid[s][w] <= 1'b0;
        end
      end
    end
  end

  // A hit touches its set one cycle late, off the tag compare path. A fill and a hit can touch one set in
  // the same cycle: the hit's node bits win where both write, and every touched bit is written alone, so no
  // set needs the old value.
  logic [SET_W-1:0] touch_set_q;
  logic [1:0]       touch_way_q;
  logic [2:0]       fill_mask;
  logic [2:0]       fill_bits;
  logic [2:0]       hit_mask;
  logic [2:0]       hit_bits;

  always_ff @(posedge gclk) begin
    if (rst) begin
      touch_q <= 1'b0;
    end else begin
      touch_q <= pde_hit;
    end
  end

  always_ff @(posedge gclk) begin
    if (pde_hit) begin
      touch_set_q <= s2_set;
      touch_way_q <= hit_way;
    end
  end

  assign fill_mask = write_way[1] ? 3'b101 : 3'b011;
  assign fill_bits = {~write_way[0], ~write_way[0], ~write_way[1]};
  assign hit_mask = touch_way_q[1] ? 3'b101 : 3'b011;
  assign hit_bits = {~touch_way_q[0], ~touch_way_q[0], ~touch_way_q[1]};

  // Tree bits need no reset. A set consults them only once its four ways are valid, and filling the four
  // ways writes all three bits.
  always_ff @(posedge gclk) begin
    for (int s = 0; s < SETS; s++) begin
      for (int b = 0; b < 3; b++) begin
        if (touch_q & (touch_set_q == SET_W'(s)) & hit_mask[b]) begin
          pde_plru[s][b] <= hit_bits[b];
        end else if (s1_write & (s1_set == SET_W'(s)) & fill_mask[b]) begin
          pde_plru[s][b] <= fill_bits[b];
        end
      end
    end
  end

  // ASID SWEEP
  always_ff @(posedge gclk) begin
    if (rst | mbist_clear) begin
      sweep_busy_q <= 1'b0;
      sweep_issued_q <= 1'b0;
      sweep_set_q <= '0;
    end else if (inv_by_asid) begin
      sweep_busy_q <= 1'b1;
      sweep_issued_q <= 1'b0;
      sweep_set_q <= '0;
    end else begin
      if (sweep_take) begin
        sweep_set_q <= sweep_set_q + 1'b1;
      end
      if (sweep_take & (sweep_set_q == 7'd127)) begin
        sweep_issued_q <= 1'b1;
      end
      if (s2_sweep & s2_last & sweep_issued_q) begin
        sweep_busy_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (inv_by_asid) begin
      sweep_asid_q <= inv_asid;
    end
  end

  assign wc_sweep_busy = sweep_busy_q;

  // Invalidation by VA clears the whole PDE level and both CAMs, so the VA itself is not needed. No level
  // is indexed below VA[21].
  logic unused_vpn;

  assign unused_vpn = ^{inv_vpn, wc_req_vpn[8:0], wc_fill_vpn[8:0]};

endmodule
