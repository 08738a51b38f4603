// Prefetch TLB: west-edge ITLB ports, lookup pipeline, fill buffer and invalidation.
module itp_ptlb
  import itp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // ITLB REQUEST AND RESPONSE
  input  logic                   itlb_req_valid,
  output logic                   itlb_req_ready,
  input  logic [VA_W-1:12]       itlb_req_va,
  input  logic [ASID_W-1:0]      itlb_req_asid,
  output logic                   itlb_rsp_valid,
  input  logic                   itlb_rsp_ready,
  output logic [VA_W-1:12]       itlb_rsp_va,
  output logic [ASID_W-1:0]      itlb_rsp_asid,
  output logic [PPN_W-1:0]       itlb_rsp_ppn,
  output logic [ATTR_W-1:0]      itlb_rsp_attr,
  output logic                   itlb_rsp_size,
  output logic                   itlb_rsp_fault,
  output logic                   itlb_rsp_retry,

  // INVALIDATION AND CONTEXT PORTS
  input  logic                   itlb_inv_valid,
  output logic                   itlb_inv_ready,
  input  logic [1:0]             itlb_inv_kind,
  input  logic [VA_W-1:12]       itlb_inv_va,
  input  logic [ASID_W-1:0]      itlb_inv_asid,
  input  logic                   itlb_ctx_valid,
  output logic                   itlb_ctx_ready,
  input  logic [ASID_W-1:0]      itlb_ctx_asid,
  input  logic [PPN_W-1:0]       itlb_ctx_root,

  // CONTEXT AND INVALIDATION TO THE OTHER UNITS
  output logic [ASID_W-1:0]      ctx_asid,
  output logic [PPN_W-1:0]       ctx_root,
  output logic                   inv_valid,
  output logic [1:0]             inv_kind,
  output logic [VPN_W-1:0]       inv_vpn,
  output logic [ASID_W-1:0]      inv_asid,
  input  logic                   wc_sweep_busy,

  // DEMANDS TO THE WALKER POOL
  output logic                   dmd_valid,
  output logic [ASID_W-1:0]      dmd_asid,
  output logic [VPN_W-1:0]       dmd_vpn,
  input  logic [3:0]             dmd_free,

  // WALK RESPONSES FROM THE WALKER POOL
  input  logic                   wrsp_valid,
  output logic                   wrsp_ready,
  input  logic [VPN_W-1:0]       wrsp_vpn,
  input  logic [ASID_W-1:0]      wrsp_asid,
  input  logic [PPN_W-1:0]       wrsp_ppn,
  input  logic [ATTR_W-1:0]      wrsp_attr,
  input  logic                   wrsp_size,
  input  logic                   wrsp_fault,
  input  logic                   wrsp_retry,

  // FILLS FROM THE WALKER POOL
  input  logic                   fill_valid,
  input  logic [ASID_W-1:0]      fill_asid,
  input  logic [VPN_W-1:0]       fill_vpn,
  input  logic [PPN_W-1:0]       fill_ppn,
  input  logic [ATTR_W-1:0]      fill_attr,
  input  logic                   fill_size,
  input  logic                   fill_huge1g,
  input  logic                   fill_demand,

  // MBIST AND EVENTS
  input  mbist_bus_t             mbist_bus,
  output logic [3:0]             mbist_fail,
  input  logic                   mbist_close,
  input  logic                   mbist_clear,
  output logic                   ptlb_quiet,
  output logic                   ev_request,
  output logic                   ev_hit,
  output logic                   ev_fill_drop
);

  // WORD LAYOUTS
  // Tag word: VPN 44:0, ASID 56:45, G 57, page size 58 (1 = 2 MB), 63:59 zero.
  // Data word: PPN 39:0, attributes 47:40, 63:48 zero.
  localparam int TAG_ASID = VPN_W;
  localparam int TAG_G = VPN_W + ASID_W;
  localparam int TAG_SIZE = TAG_G + 1;
  localparam int RSP_W = VPN_W + ASID_W + PPN_W + ATTR_W + 3;
  localparam int RSP_SLOTS = 9;         // response register and eight queue entries
  localparam int RSP_WAIT_LIMIT = 32;   // cycles a response waits before the request port yields

  typedef enum logic [2:0] {
    IDLE,
    VA_READ,
    VA_CHECK,
    VA_CLEAR,
    SWEEP,
    SWEEP_WAIT
  } inv_state_t;

  // CLOCK GATE
  // The port registers, ready flops and macro wrappers stay on the free clock, so that a
  // closed gate never misses a transfer and MBIST needs no wake-up.
  logic gclk;
  logic busy;
  logic gate_en;

  assign gate_en = busy || rst;

  itp_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // REQUEST PORT
  logic              req_ready_q;
  logic              inv_ready_q;
  logic              ctx_ready_q;
  logic              req_fire;
  logic              s1_valid;
  logic [VPN_W-1:0]  s1_vpn;
  logic [ASID_W-1:0] s1_asid;

  assign req_fire = itlb_req_valid && req_ready_q && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= req_fire;
    end
  end

  // The request words are read only in the cycle after a transfer, so they load on the
  // pin valid alone and keep the ready flop out of this wide enable.
  always_ff @(posedge clk) begin
    if (itlb_req_valid) begin
      s1_vpn <= itlb_req_va;
      s1_asid <= itlb_req_asid;
    end
  end

  // INVALIDATION PORT
  logic       inv_fire;
  logic [1:0] inv_kind_in;
  logic       huge_present;
  logic       inv_after;
  logic       clear_all;

  assign inv_fire = itlb_inv_valid && inv_ready_q && !rst;

  // A 1 GB page is held as one of its 2 MB parts, so a VA invalidation cannot find the
  // others and becomes an invalidate-all while such an entry may be present.
  assign inv_kind_in = (itlb_inv_kind == INV_ASID) ? INV_ASID
                     : (itlb_inv_kind == INV_VA && !huge_present) ? INV_VA
                     : INV_ALL;

  always_ff @(posedge clk) begin
    if (rst) begin
      inv_valid <= 1'b0;
    end else begin
      inv_valid <= inv_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (inv_fire) begin
      inv_kind <= inv_kind_in;
      inv_vpn <= itlb_inv_va;
      inv_asid <= itlb_inv_asid;
    end
  end

  assign clear_all = mbist_clear || (inv_valid && inv_kind == INV_ALL);

  // CONTEXT PORT
  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_asid <= '0;
      ctx_root <= '0;
    end else if (itlb_ctx_valid && ctx_ready_q) begin
      ctx_asid <= itlb_ctx_asid;
      ctx_root <= itlb_ctx_root;
    end
  end

  // FILL BUFFER
  logic              fill_guard;
  logic              fill_take;
  logic              fill_drop;
  logic              buffer_flush;
  logic              buffer_hit;
  logic [PPN_W-1:0]  buffer_ppn;
  logic [ATTR_W-1:0] buffer_attr;
  logic              buffer_size;
  logic              head_valid;
  logic [ASID_W-1:0] head_asid;
  logic [VPN_W-1:0]  head_vpn;
  logic [PPN_W-1:0]  head_ppn;
  logic [ATTR_W-1:0] head_attr;
  logic              head_size;
  logic              drain_now;

  // Fills in the pulse cycle and the one after can come from reads that returned before
  // the walkers saw the invalidation, so they are discarded.
  assign fill_guard = inv_valid || inv_after;
  assign fill_take = fill_valid && !fill_guard;
  assign buffer_flush = inv_valid || mbist_clear;

  always_ff @(posedge gclk) begin
    if (rst) begin
      inv_after <= 1'b0;
    end else begin
      inv_after <= inv_valid;
    end
  end

  itp_ptlb_fill_buffer u_fill_buffer (
    .clk         (gclk),
    .rst         (rst),
    .flush       (buffer_flush),
    .fill_valid  (fill_take),
    .fill_asid   (fill_asid),
    .fill_vpn    (fill_vpn),
    .fill_ppn    (fill_ppn),
    .fill_attr   (fill_attr),
    .fill_size   (fill_size),
    .fill_demand (fill_demand),
    .fill_drop   (fill_drop),
    .look_asid   (s1_asid),
    .look_vpn    (s1_vpn),
    .look_hit    (buffer_hit),
    .look_ppn    (buffer_ppn),
    .look_attr   (buffer_attr),
    .look_size   (buffer_size),
    .head_valid  (head_valid),
    .head_asid   (head_asid),
    .head_vpn    (head_vpn),
    .head_ppn    (head_ppn),
    .head_attr   (head_attr),
    .head_size   (head_size),
    .drain       (drain_now)
  );

  always_ff @(posedge gclk) begin
    if (rst || clear_all) begin
      huge_present <= 1'b0;
    end else if (fill_take && fill_huge1g) begin
      huge_present <= 1'b1;
    end
  end

  // INVALIDATION SEQUENCE
  inv_state_t inv_state;
  inv_state_t inv_state_next;
  logic       check_valid;
  logic [7:0] sweep_set;
  logic       inv_read;
  logic [7:0] inv_set0;
  logic [7:0] inv_set1;

  always_comb begin
    inv_state_next = inv_state;
    case (inv_state)
      IDLE: begin
        if (inv_valid && inv_kind == INV_VA) begin
          inv_state_next = VA_READ;
        end else if (inv_valid && inv_kind == INV_ASID) begin
          inv_state_next = SWEEP;
        end
      end
      VA_READ: begin
        inv_state_next = VA_CHECK;
      end
      VA_CHECK: begin
        inv_state_next = VA_CLEAR;
      end
      VA_CLEAR: begin
        inv_state_next = IDLE;
      end
      SWEEP: begin
        if (sweep_set == 8'd255) begin
          inv_state_next = SWEEP_WAIT;
        end
      end
      SWEEP_WAIT: begin
        if (!check_valid && !wc_sweep_busy) begin
          inv_state_next = IDLE;
        end
      end
      default: begin
        inv_state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      inv_state <= IDLE;
    end else begin
      inv_state <= inv_state_next;
    end
  end

  // The counter wraps to 0 on the last set, ready for the next sweep.
  always_ff @(posedge gclk) begin
    if (rst) begin
      sweep_set <= 8'd0;
    end else if (inv_state == SWEEP) begin
      sweep_set <= sweep_set + 8'd1;
    end
  end

  assign inv_read = inv_state == VA_READ || inv_state == SWEEP;
  assign inv_set0 = (inv_state == SWEEP) ? sweep_set : inv_vpn[7:0];
  assign inv_set1 = (inv_state == SWEEP) ? sweep_set : inv_vpn[16:9];

  // MACRO PORT
  logic       drain_way1;
  logic       lookup_read;
  logic       head_way0_valid;
  logic       head_way1_valid;
  logic       head_way0_read;
  logic       head_way1_read;
  logic       set0_pending;
  logic       set1_pending;
  logic [7:0] set0_index;
  logic [7:0] set1_index;
  logic       way_toggle;
  logic [7:0] set0_addr;
  logic [7:0] set1_addr;
  logic       closed;
  logic       tag0_ce;
  logic       way0_we;
  logic       data0_ce;
  logic       tag1_ce;
  logic       way1_we;
  logic       data1_ce;
  logic [63:0] tag_wdata;
  logic [63:0] data_wdata;

  // The wrappers hand the macros back one cycle after MBIST run falls, so no drain runs
  // while MBIST holds the ports closed. mbist_clear then empties the buffer.
  assign closed = mbist_close || mbist_bus.run;

  // The macros drain the fill buffer whenever the stage-1 lookup does not need them.
  assign drain_now = head_valid
                     && !inv_valid
                     && inv_state == IDLE
                     && !closed
                     && !mbist_clear
                     && (!s1_valid || buffer_hit);
  assign lookup_read = s1_valid && !drain_now;

  // A 4 KB page goes to way 0, which holds no 2 MB pages, unless only way 1 has its slot
  // free. With both slots taken the ways alternate, because the macros keep no age.
  assign drain_way1 = head_size || (head_way0_valid && (!head_way1_valid || way_toggle));

  // A drain sets its valid bit one cycle later, and both readers of the bits see the
  // pending set, because the decoded write does not fit behind the way choice.
  assign head_way0_valid = head_way0_read || (set0_pending && set0_index == head_vpn[7:0]);
  assign head_way1_valid = head_way1_read || (set1_pending && set1_index == head_vpn[16:9]);

  always_ff @(posedge gclk) begin
    if (rst) begin
      set0_pending <= 1'b0;
      set1_pending <= 1'b0;
    end else begin
      set0_pending <= way0_we;
      set1_pending <= way1_we;
    end
  end

  always_ff @(posedge gclk) begin
    if (way0_we) begin
      set0_index <= head_vpn[7:0];
    end
    if (way1_we) begin
      set1_index <= head_vpn[16:9];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      way_toggle <= 1'b0;
    end else if (drain_now && !head_size && head_way0_valid && head_way1_valid) begin
      way_toggle <= !way_toggle;
    end
  end

  assign set0_addr = drain_now ? head_vpn[7:0] : inv_read ? inv_set0 : s1_vpn[7:0];
  assign set1_addr = drain_now ? head_vpn[16:9] : inv_read ? inv_set1 : s1_vpn[16:9];
  assign way0_we = drain_now && !drain_way1;
  assign way1_we = drain_now && drain_way1;
  assign tag0_ce = inv_read || lookup_read || way0_we;
  assign tag1_ce = inv_read || lookup_read || way1_we;
  assign data0_ce = lookup_read || way0_we;
  assign data1_ce = lookup_read || way1_we;
  assign tag_wdata = {5'b0, head_size, head_attr[ATTR_G], head_asid, head_vpn};
  assign data_wdata = {16'b0, head_attr, head_ppn};

  // MACROS
  // Index bits and spare bits of the read words are never compared.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] tag0_rdata;
  logic [63:0] data0_rdata;
  logic [63:0] tag1_rdata;
  logic [63:0] data1_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  itp_sram_256x64 u_tag0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .ce         (tag0_ce),
    .we         (way0_we),
    .addr       (set0_addr),
    .wdata      (tag_wdata),
    .rdata      (tag0_rdata),
    .mbist_bus  (mbist_bus),
    .mbist_fail (mbist_fail[0])
  );

  itp_sram_256x64 u_data0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .ce         (data0_ce),
    .we         (way0_we),
    .addr       (set0_addr),
    .wdata      (data_wdata),
    .rdata      (data0_rdata),
    .mbist_bus  (mbist_bus),
    .mbist_fail (mbist_fail[1])
  );

  itp_sram_256x64 u_tag1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .ce         (tag1_ce),
    .we         (way1_we),
    .addr       (set1_addr),
    .wdata      (tag_wdata),
    .rdata      (tag1_rdata),
    .mbist_bus  (mbist_bus),
    .mbist_fail (mbist_fail[2])
  );

  itp_sram_256x64 u_data1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .ce         (data1_ce),
    .we         (way1_we),
    .addr       (set1_addr),
    .wdata      (data_wdata),
    .rdata      (data1_rdata),
    .mbist_bus  (mbist_bus),
    .mbist_fail (mbist_fail[3])
  );

  // VALID BITS
  logic check_sweep;
  logic [7:0] check_set0;
  logic [7:0] check_set1;
  logic check_hit0;
  logic check_hit1;
  logic clear0_en;
  logic clear1_en;
  logic [7:0] clear0_set;
  logic [7:0] clear1_set;
  logic look0_valid;
  logic look1_valid;

  always_ff @(posedge gclk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= inv_read;
    end
  end

  always_ff @(posedge gclk) begin
    if (inv_read) begin
      check_sweep <= inv_state == SWEEP;
      check_set0 <= inv_set0;
      check_set1 <= inv_set1;
    end
  end

  assign check_hit0 = check_sweep
                    ? tag0_rdata[TAG_ASID +: ASID_W] == inv_asid && !tag0_rdata[TAG_G]
                    : tag0_rdata[VPN_W-1:8] == inv_vpn[VPN_W-1:8];
  assign check_hit1 = check_sweep
                    ? tag1_rdata[TAG_ASID +: ASID_W] == inv_asid && !tag1_rdata[TAG_G]
                    : tag1_rdata[VPN_W-1:17] == inv_vpn[VPN_W-1:17]
                      && (tag1_rdata[TAG_SIZE] || tag1_rdata[8:0] == inv_vpn[8:0]);

  // The compare result is registered before the clear, because the decoded write of 256
  // valid flops does not fit behind the macro read in one cycle.
  always_ff @(posedge gclk) begin
    if (rst) begin
      clear0_en <= 1'b0;
      clear1_en <= 1'b0;
    end else begin
      clear0_en <= check_valid && check_hit0;
      clear1_en <= check_valid && check_hit1;
    end
  end

  always_ff @(posedge gclk) begin
    if (check_valid) begin
      clear0_set <= check_set0;
      clear1_set <= check_set1;
    end
  end

  itp_ptlb_valid_bits u_valid0 (
    .clk         (gclk),
    .rst         (rst),
    .clear_all   (clear_all),
    .set_en      (set0_pending),
    .set_index   (set0_index),
    .clear_en    (clear0_en),
    .clear_index (clear0_set),
    .look_index  (s1_vpn[7:0]),
    .look_valid  (look0_valid),
    .drain_index (head_vpn[7:0]),
    .drain_valid (head_way0_read)
  );

  itp_ptlb_valid_bits u_valid1 (
    .clk         (gclk),
    .rst         (rst),
    .clear_all   (clear_all),
    .set_en      (set1_pending),
    .set_index   (set1_index),
    .clear_en    (clear1_en),
    .clear_index (clear1_set),
    .look_index  (s1_vpn[16:9]),
    .look_valid  (look1_valid),
    .drain_index (head_vpn[16:9]),
    .drain_valid (head_way1_read)
  );

  // STAGE 2 REGISTER
  logic              s2_valid;
  logic [VPN_W-1:0]  s2_vpn;
  logic [ASID_W-1:0] s2_asid;
  logic              s2_buffer_hit;
  logic [PPN_W-1:0]  s2_buffer_ppn;
  logic [ATTR_W-1:0] s2_buffer_attr;
  logic              s2_buffer_size;
  logic              s2_way0_valid;
  logic              s2_way1_valid;

  // Valid bits are read in stage 1, beside the macro read, with a pending drain set
  // forwarded. Only an invalidate-all can clear them in between, and then only for a
  // request accepted in the same cycle as the invalidation, which may see either state.
  always_ff @(posedge gclk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (s1_valid) begin
      s2_vpn <= s1_vpn;
      s2_asid <= s1_asid;
      s2_buffer_hit <= buffer_hit;
      s2_buffer_ppn <= buffer_ppn;
      s2_buffer_attr <= buffer_attr;
      s2_buffer_size <= buffer_size;
      s2_way0_valid <= look0_valid || (set0_pending && set0_index == s1_vpn[7:0]);
      s2_way1_valid <= look1_valid || (set1_pending && set1_index == s1_vpn[16:9]);
    end
  end

  // READ CYCLE
  logic              hit0;
  logic              hit1;
  logic [PPN_W-1:0]  select_ppn;
  logic [ATTR_W-1:0] select_attr;
  logic              select_size;

  assign hit0 = s2_way0_valid
                && (tag0_rdata[TAG_ASID +: ASID_W] == s2_asid || tag0_rdata[TAG_G])
                && tag0_rdata[VPN_W-1:8] == s2_vpn[VPN_W-1:8];
  assign hit1 = s2_way1_valid
                && (tag1_rdata[TAG_ASID +: ASID_W] == s2_asid || tag1_rdata[TAG_G])
                && tag1_rdata[VPN_W-1:17] == s2_vpn[VPN_W-1:17]
                && (tag1_rdata[TAG_SIZE] || tag1_rdata[8:0] == s2_vpn[8:0]);

  always_comb begin
    if (s2_buffer_hit) begin
      select_ppn = s2_buffer_ppn;
      select_attr = s2_buffer_attr;
      select_size = s2_buffer_size;
    end else if (hit0) begin
      select_ppn = data0_rdata[PPN_W-1:0];
      select_attr = data0_rdata[PPN_W +: ATTR_W];
      select_size = 1'b0;
    end else begin
      select_ppn = data1_rdata[PPN_W-1:0];
      select_attr = data1_rdata[PPN_W +: ATTR_W];
      select_size = tag1_rdata[TAG_SIZE];
    end
  end

  // STAGE 3 REGISTER
  logic              s3_valid;
  logic              s3_hit;
  logic [VPN_W-1:0]  s3_vpn;
  logic [ASID_W-1:0] s3_asid;
  logic [PPN_W-1:0]  s3_ppn;
  logic [ATTR_W-1:0] s3_attr;
  logic              s3_size;
  logic              s3_hit_valid;
  logic              s3_miss;

  always_ff @(posedge gclk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (s2_valid) begin
      s3_hit <= s2_buffer_hit || hit0 || hit1;
      s3_vpn <= s2_vpn;
      s3_asid <= s2_asid;
      s3_ppn <= select_ppn;
      s3_attr <= select_attr;
      s3_size <= select_size;
    end
  end

  assign s3_hit_valid = s3_valid && s3_hit;
  assign s3_miss = s3_valid && !s3_hit;

  // DEMANDS
  logic dmd_sent_before;

  always_ff @(posedge gclk) begin
    if (rst) begin
      dmd_valid <= 1'b0;
      dmd_sent_before <= 1'b0;
    end else begin
      dmd_valid <= s3_miss;
      dmd_sent_before <= dmd_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (s3_miss) begin
      dmd_vpn <= s3_vpn;
      dmd_asid <= s3_asid;
    end
  end

  // RESPONSE QUEUE
  logic             wrsp_fire;
  logic             rsp_fire;
  logic [RSP_W-1:0] hit_word;
  logic [RSP_W-1:0] walk_word;
  logic [RSP_W-1:0] rsp_word;
  logic [3:0]       rsp_count;
  logic             rsp_queued;
  logic             rsp_dequeue;
  logic             rsp_out_valid;

  assign wrsp_fire = wrsp_valid && wrsp_ready;
  assign rsp_fire = rsp_out_valid && itlb_rsp_ready;
  assign hit_word = {s3_vpn, s3_asid, s3_ppn, s3_attr, s3_size, 1'b0, 1'b0};
  assign walk_word = {wrsp_vpn, wrsp_asid, wrsp_ppn, wrsp_attr, wrsp_size, wrsp_fault, wrsp_retry};

  itp_ptlb_rsp_queue #(
    .WIDTH (RSP_W),
    .DEPTH (RSP_SLOTS - 1)
  ) u_rsp_queue (
    .clk        (gclk),
    .rst        (rst),
    .hit_valid  (s3_hit_valid),
    .hit_word   (hit_word),
    .walk_valid (wrsp_fire),
    .walk_word  (walk_word),
    .out_valid  (rsp_out_valid),
    .out_word   (rsp_word),
    .out_ready  (itlb_rsp_ready),
    .count      (rsp_count),
    .queued     (rsp_queued),
    .dequeue    (rsp_dequeue)
  );

  assign itlb_rsp_va = rsp_word[RSP_W-1 -: VPN_W];
  assign itlb_rsp_asid = rsp_word[RSP_W-VPN_W-1 -: ASID_W];
  assign itlb_rsp_ppn = rsp_word[PPN_W+ATTR_W+2 -: PPN_W];
  assign itlb_rsp_attr = rsp_word[ATTR_W+2 -: ATTR_W];
  assign itlb_rsp_size = rsp_word[2];
  assign itlb_rsp_fault = rsp_word[1];
  assign itlb_rsp_retry = rsp_word[0];

  // PORT CONTROL
  logic [5:0] rsp_wait_q;
  logic       rsp_starved;
  logic       lookup_block;
  logic       wrsp_waiting;
  logic       rsp_waiting;
  logic [3:0] used_base;
  logic [3:0] dmd_base;
  logic       req_room;
  logic       used_low;
  logic       used_last;
  logic       used_none;
  logic       dmd_room;
  logic       req_ready_next;
  logic       wrsp_ready_next;
  logic       inv_ready_next;
  logic       quiet_next;

  // Stage 1 stays empty from the invalidation reads until their last clear is written.
  assign lookup_block = inv_state_next inside {VA_READ, VA_CHECK, SWEEP, SWEEP_WAIT};

  assign wrsp_waiting = wrsp_valid && !wrsp_ready;

  // Every request in stages 1 to 3 holds a response slot until it misses, so that the
  // hit path never waits. A walk response takes a slot that a miss left free, and a
  // queued word leaves in a cycle without a hit. At one request a cycle only a miss
  // leaves such a cycle, so a response that has waited RSP_WAIT_LIMIT cycles, queued or
  // outside the queue, with no queued word leaving meanwhile, holds the request port
  // for one cycle. The hole reaches stage 3 four cycles later and lets the oldest
  // queued word out.
  assign used_base = 4'(s1_valid) + 4'(s2_valid) + 4'(s3_hit_valid) + 4'(rsp_count) + 4'(wrsp_fire);
  assign rsp_waiting = wrsp_waiting || rsp_queued;

  always_ff @(posedge clk) begin
    if (rst || !rsp_waiting || !req_ready_q || rsp_dequeue) begin
      rsp_wait_q <= '0;
    end else if (!rsp_starved) begin
      rsp_wait_q <= rsp_wait_q + 6'd1;
    end
  end

  assign rsp_starved = rsp_wait_q == 6'(RSP_WAIT_LIMIT);

  // The two pin terms arrive late, so each outcome is compared ahead and they only select.
  always_comb begin
    case ({req_fire, rsp_fire})
      2'b10: begin
        req_room = used_base <= 4'(RSP_SLOTS - 2);
        used_low = used_base <= 4'(RSP_SLOTS - 3);
        used_last = used_base == 4'(RSP_SLOTS - 2);
        used_none = 1'b0;
      end
      2'b01: begin
        req_room = used_base <= 4'(RSP_SLOTS);
        used_low = used_base <= 4'(RSP_SLOTS - 1);
        used_last = used_base == 4'(RSP_SLOTS);
        used_none = used_base == 4'd1;
      end
      default: begin
        req_room = used_base <= 4'(RSP_SLOTS - 1);
        used_low = used_base <= 4'(RSP_SLOTS - 2);
        used_last = used_base == 4'(RSP_SLOTS - 1);
        used_none = used_base == 4'd0 && !req_fire;
      end
    endcase
  end

  // Demands of this and the last cycle are not yet counted in dmd_free.
  assign dmd_base = 4'(dmd_valid) + 4'(dmd_sent_before) + 4'(s3_miss)
                    + 4'(s2_valid && !s2_buffer_hit) + 4'(s1_valid);
  assign dmd_room = req_fire ? dmd_free > dmd_base + 4'd1 : dmd_free > dmd_base;

  assign req_ready_next = !closed && !inv_fire && !lookup_block && !rsp_starved && req_room && dmd_room;
  assign wrsp_ready_next = used_low || (used_last && !req_ready_next);
  assign inv_ready_next = !closed && !inv_fire && inv_state_next == IDLE;
  assign quiet_next = used_none
                      && !s3_miss
                      && !dmd_valid
                      && !inv_fire
                      && !inv_valid
                      && inv_state == IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_ready_q <= 1'b0;
      inv_ready_q <= 1'b0;
      ctx_ready_q <= 1'b0;
      wrsp_ready <= 1'b0;
      ptlb_quiet <= 1'b0;
    end else begin
      req_ready_q <= req_ready_next;
      inv_ready_q <= inv_ready_next;
      ctx_ready_q <= !closed;
      wrsp_ready <= wrsp_ready_next;
      ptlb_quiet <= quiet_next;
    end
  end

  // Reset can rise in mid-cycle, so the readies and the response valid are also forced
  // low by rst itself.
  assign itlb_rsp_valid = rsp_out_valid && !rst;
  assign itlb_req_ready = req_ready_q && !rst;
  assign itlb_inv_ready = inv_ready_q && !rst;
  assign itlb_ctx_ready = ctx_ready_q && !rst;

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_request <= 1'b0;
    end else begin
      ev_request <= req_fire;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      ev_hit <= 1'b0;
      ev_fill_drop <= 1'b0;
    end else begin
      ev_hit <= s3_hit_valid;
      ev_fill_drop <= fill_drop;
    end
  end

  // GATE ENABLE
  assign busy = s1_valid
                || s2_valid
                || s3_valid
                || dmd_valid
                || dmd_sent_before
                || rsp_count != '0
                || head_valid
                || set0_pending
                || set1_pending
                || fill_valid
                || wrsp_valid
                || inv_valid
                || inv_after
                || inv_state != IDLE
                || ev_hit
                || ev_fill_drop
                || mbist_clear;

  // Assertions wait until the reset is known, two edges after the pin.
  // The invalidation reads are scheduled into cycles that hold no lookup.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(inv_read && s1_valid));

endmodule
