// Zincite-ITP top level: instruction TLB prefetch and page-walk lookahead engine.
module zincite_itp
  import itp_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               fab_clk,
  input  logic               fab_rst_n,

  // FETCH TARGET QUEUE AND REDIRECT
  input  logic               ftq_valid,
  output logic               ftq_ready,
  input  logic [VA_W-1:12]   ftq_va0,
  input  logic [VA_W-1:12]   ftq_va1,
  input  logic               ftq_va1_valid,
  input  logic [EPOCH_W-1:0] ftq_epoch,
  input  logic               redir_valid,
  output logic               redir_ready,
  input  logic [EPOCH_W-1:0] redir_epoch,

  // ITLB
  input  logic               itlb_req_valid,
  output logic               itlb_req_ready,
  input  logic [VA_W-1:12]   itlb_req_va,
  input  logic [ASID_W-1:0]  itlb_req_asid,
  output logic               itlb_rsp_valid,
  input  logic               itlb_rsp_ready,
  output logic [VA_W-1:12]   itlb_rsp_va,
  output logic [ASID_W-1:0]  itlb_rsp_asid,
  output logic [PPN_W-1:0]   itlb_rsp_ppn,
  output logic [ATTR_W-1:0]  itlb_rsp_attr,
  output logic               itlb_rsp_size,
  output logic               itlb_rsp_fault,
  output logic               itlb_rsp_retry,
  input  logic               itlb_inv_valid,
  output logic               itlb_inv_ready,
  input  logic [1:0]         itlb_inv_kind,
  input  logic [VA_W-1:12]   itlb_inv_va,
  input  logic [ASID_W-1:0]  itlb_inv_asid,
  input  logic               itlb_ctx_valid,
  output logic               itlb_ctx_ready,
  input  logic [ASID_W-1:0]  itlb_ctx_asid,
  input  logic [PPN_W-1:0]   itlb_ctx_root,

  // L2
  output logic               l2_req_valid,
  input  logic               l2_req_ready,
  output logic [PA_W-1:6]    l2_req_addr,
  output logic [3:0]         l2_req_id,
  input  logic               l2_rsp_valid,
  output logic               l2_rsp_ready,
  input  logic [3:0]         l2_rsp_id,
  input  logic [511:0]       l2_rsp_data,
  output logic               l2_mrg_valid,
  input  logic               l2_mrg_ready,
  output logic [PA_W-1:6]    l2_mrg_addr,
  output logic [55:0]        l2_mrg_payload,
  output logic               l2_flush_req,
  input  logic               l2_flush_ack,

  // AHB-LITE
  input  logic               ahb_hsel,
  input  logic [31:0]        ahb_haddr,
  input  logic               ahb_hwrite,
  input  logic [1:0]         ahb_htrans,
  input  logic [2:0]         ahb_hsize,
  input  logic [31:0]        ahb_hwdata,
  input  logic               ahb_hready,
  output logic [31:0]        ahb_hrdata,
  output logic               ahb_hreadyout,
  output logic               ahb_hresp,

  // TAP
  input  logic               tck,
  input  logic               trst_n,
  input  logic               tms,
  input  logic               tdi,
  output logic               tdo,

  // SCAN
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic [15:0]        scan_in,
  output logic [15:0]        scan_out
);

  // CLOCKS AND RESETS
  logic [3:0] clk_g;
  logic       fab_clk_mux;
  logic       core_rst;
  logic       fab_rst;

  itp_clock_reset u_clock_reset (
    .core_clk     (core_clk),
    .fab_clk      (fab_clk),
    .core_rst_n   (core_rst_n),
    .fab_rst_n    (fab_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .clk_g        (clk_g),
    .fab_clk_mux  (fab_clk_mux),
    .core_rst     (core_rst),
    .fab_rst      (fab_rst),
    .l2_flush_req (l2_flush_req),
    .l2_flush_ack (l2_flush_ack)
  );

  // The layout flow stitches the chains and drives these.
  assign scan_out = '0;

  // CONTEXT AND INVALIDATION
  logic [ASID_W-1:0] ctx_asid;
  logic [PPN_W-1:0]  ctx_root;
  logic              inv_valid;
  logic [1:0]        inv_kind;
  logic [VPN_W-1:0]  inv_vpn;
  logic [ASID_W-1:0] inv_asid;
  logic              wc_sweep_busy;

  // DEMANDS, RESPONSES AND FILLS
  logic                   dmd_valid;
  logic [ASID_W-1:0]      dmd_asid;
  logic [VPN_W-1:0]       dmd_vpn;
  logic [3:0]             dmd_free;
  logic                   wrsp_valid;
  logic                   wrsp_ready;
  logic [VPN_W-1:0]       wrsp_vpn;
  logic [ASID_W-1:0]      wrsp_asid;
  logic [PPN_W-1:0]       wrsp_ppn;
  logic [ATTR_W-1:0]      wrsp_attr;
  logic                   wrsp_size;
  logic                   wrsp_fault;
  logic                   wrsp_retry;
  logic                   fill_valid;
  logic [ASID_W-1:0]      fill_asid;
  logic [VPN_W-1:0]       fill_vpn;
  logic [PPN_W-1:0]       fill_ppn;
  logic [ATTR_W-1:0]      fill_attr;
  logic                   fill_size;
  logic                   fill_huge1g;
  logic                   fill_demand;

  // LOOKAHEAD AND DELTA WALKS
  logic                   la_valid;
  logic                   la_ready;
  logic [VPN_W-1:0]       la_vpn;
  logic [EPOCH_W-1:0]     la_epoch;
  logic [EPOCH_W-1:0]     epoch_cur;
  logic                   dw_valid;
  logic                   dw_ready;
  logic [ASID_W-1:0]      dw_asid;
  logic [REGION_W-1:0]    dw_region;
  logic [1:0]             dw_depth;
  logic                   leaf_valid;
  logic [1:0]             leaf_kind;
  logic [1:0]             leaf_depth;
  logic [ASID_W-1:0]      leaf_asid;
  logic [VPN_W-1:0]       leaf_vpn;
  logic [LINE_W-1:0]      leaf_addr;
  logic [PAYLOAD_W-1:0]   leaf_payload;

  // WALK CACHE
  logic                   wc_req_valid;
  logic                   wc_req_ready;
  logic [WALKER_ID_W-1:0] wc_req_id;
  logic [ASID_W-1:0]      wc_req_asid;
  logic [VPN_W-1:0]       wc_req_vpn;
  logic                   wc_rsp_valid;
  logic [WALKER_ID_W-1:0] wc_rsp_id;
  logic [2:0]             wc_rsp_level;
  logic [PPN_W-1:0]       wc_rsp_ptr;
  logic [2:0]             wc_rsp_perm;
  logic                   wc_fill_valid;
  logic [2:0]             wc_fill_level;
  logic [ASID_W-1:0]      wc_fill_asid;
  logic [VPN_W-1:0]       wc_fill_vpn;
  logic [PPN_W-1:0]       wc_fill_ptr;
  logic [2:0]             wc_fill_perm;

  // L2 READS
  logic                   rd_valid;
  logic                   rd_ready;
  logic [WALKER_ID_W-1:0] rd_id;
  logic [LINE_W-1:0]      rd_addr;
  logic [2:0]             rd_slot;
  logic                   rd_all;
  logic                   pte_valid;
  logic [WALKER_ID_W-1:0] pte_id;
  logic [2:0]             pte_slot;
  logic [63:0]            pte_data;
  logic [PAYLOAD_W-1:0]   pte_payload;
  logic                   pte_last;

  // CONFIGURATION AND EVENTS
  logic       cfg_lookahead_en;
  logic       cfg_delta_en;
  logic       cfg_learn_en;
  logic [1:0] cfg_conf_thresh;
  logic [1:0] cfg_depth_limit;
  logic [3:0] cfg_la_limit;
  logic       ev_request;
  logic       ev_hit;
  logic       ev_fill_drop;
  logic       ev_walk_demand;
  logic       ev_walk_lookahead;
  logic       ev_walk_delta;
  logic       ev_merge_sent;
  logic       ev_merge_drop;

  // MBIST
  mbist_bus_t  mbist_bus;
  logic        mbist_close;
  logic        mbist_clear;
  logic        mbist_start;
  logic        mbist_done;
  logic [11:0] mbist_fail_raw;
  logic [11:0] mbist_fail_all;
  logic [3:0]  ptlb_mbist_fail;
  logic [7:0]  wc_mbist_fail;
  logic        ptlb_quiet;
  logic        pool_quiet;
  logic        l2_quiet;
  logic        delta_quiet;

  // G1: PREFETCH TLB
  itp_ptlb u_ptlb (
    .clk            (clk_g[1]),
    .rst            (core_rst),
    .scan_en        (scan_en),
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
    .itlb_inv_kind  (itlb_inv_kind),
    .itlb_inv_va    (itlb_inv_va),
    .itlb_inv_asid  (itlb_inv_asid),
    .itlb_ctx_valid (itlb_ctx_valid),
    .itlb_ctx_ready (itlb_ctx_ready),
    .itlb_ctx_asid  (itlb_ctx_asid),
    .itlb_ctx_root  (itlb_ctx_root),
    .ctx_asid       (ctx_asid),
    .ctx_root       (ctx_root),
    .inv_valid      (inv_valid),
    .inv_kind       (inv_kind),
    .inv_vpn        (inv_vpn),
    .inv_asid       (inv_asid),
    .wc_sweep_busy  (wc_sweep_busy),
    .dmd_valid      (dmd_valid),
    .dmd_asid       (dmd_asid),
    .dmd_vpn        (dmd_vpn),
    .dmd_free       (dmd_free),
    .wrsp_valid     (wrsp_valid),
    .wrsp_ready     (wrsp_ready),
    .wrsp_vpn       (wrsp_vpn),
    .wrsp_asid      (wrsp_asid),
    .wrsp_ppn       (wrsp_ppn),
    .wrsp_attr      (wrsp_attr),
    .wrsp_size      (wrsp_size),
    .wrsp_fault     (wrsp_fault),
    .wrsp_retry     (wrsp_retry),
    .fill_valid     (fill_valid),
    .fill_asid      (fill_asid),
    .fill_vpn       (fill_vpn),
    .fill_ppn       (fill_ppn),
    .fill_attr      (fill_attr),
    .fill_size      (fill_size),
    .fill_huge1g    (fill_huge1g),
    .fill_demand    (fill_demand),
    .mbist_bus      (mbist_bus),
    .mbist_fail     (ptlb_mbist_fail),
    .mbist_close    (mbist_close),
    .mbist_clear    (mbist_clear),
    .ptlb_quiet     (ptlb_quiet),
    .ev_request     (ev_request),
    .ev_hit         (ev_hit),
    .ev_fill_drop   (ev_fill_drop)
  );

  // G0: WALKER POOL
  itp_walker_pool u_walker_pool (
    .clk               (clk_g[0]),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .ctx_asid          (ctx_asid),
    .ctx_root          (ctx_root),
    .inv_valid         (inv_valid),
    .inv_kind          (inv_kind),
    .inv_vpn           (inv_vpn),
    .inv_asid          (inv_asid),
    .dmd_valid         (dmd_valid),
    .dmd_asid          (dmd_asid),
    .dmd_vpn           (dmd_vpn),
    .dmd_free          (dmd_free),
    .wrsp_valid        (wrsp_valid),
    .wrsp_ready        (wrsp_ready),
    .wrsp_vpn          (wrsp_vpn),
    .wrsp_asid         (wrsp_asid),
    .wrsp_ppn          (wrsp_ppn),
    .wrsp_attr         (wrsp_attr),
    .wrsp_size         (wrsp_size),
    .wrsp_fault        (wrsp_fault),
    .wrsp_retry        (wrsp_retry),
    .fill_valid        (fill_valid),
    .fill_asid         (fill_asid),
    .fill_vpn          (fill_vpn),
    .fill_ppn          (fill_ppn),
    .fill_attr         (fill_attr),
    .fill_size         (fill_size),
    .fill_huge1g       (fill_huge1g),
    .fill_demand       (fill_demand),
    .la_valid          (la_valid),
    .la_ready          (la_ready),
    .la_vpn            (la_vpn),
    .la_epoch          (la_epoch),
    .epoch_cur         (epoch_cur),
    .dw_valid          (dw_valid),
    .dw_ready          (dw_ready),
    .dw_asid           (dw_asid),
    .dw_region         (dw_region),
    .dw_depth          (dw_depth),
    .leaf_valid        (leaf_valid),
    .leaf_kind         (leaf_kind),
    .leaf_depth        (leaf_depth),
    .leaf_asid         (leaf_asid),
    .leaf_vpn          (leaf_vpn),
    .leaf_addr         (leaf_addr),
    .leaf_payload      (leaf_payload),
    .wc_req_valid      (wc_req_valid),
    .wc_req_ready      (wc_req_ready),
    .wc_req_id         (wc_req_id),
    .wc_req_asid       (wc_req_asid),
    .wc_req_vpn        (wc_req_vpn),
    .wc_rsp_valid      (wc_rsp_valid),
    .wc_rsp_id         (wc_rsp_id),
    .wc_rsp_level      (wc_rsp_level),
    .wc_rsp_ptr        (wc_rsp_ptr),
    .wc_rsp_perm       (wc_rsp_perm),
    .wc_fill_valid     (wc_fill_valid),
    .wc_fill_level     (wc_fill_level),
    .wc_fill_asid      (wc_fill_asid),
    .wc_fill_vpn       (wc_fill_vpn),
    .wc_fill_ptr       (wc_fill_ptr),
    .wc_fill_perm      (wc_fill_perm),
    .rd_valid          (rd_valid),
    .rd_ready          (rd_ready),
    .rd_id             (rd_id),
    .rd_addr           (rd_addr),
    .rd_slot           (rd_slot),
    .rd_all            (rd_all),
    .pte_valid         (pte_valid),
    .pte_id            (pte_id),
    .pte_slot          (pte_slot),
    .pte_data          (pte_data),
    .pte_payload       (pte_payload),
    .pte_last          (pte_last),
    .cfg_lookahead_en  (cfg_lookahead_en),
    .cfg_delta_en      (cfg_delta_en),
    .cfg_la_limit      (cfg_la_limit),
    .mbist_close       (mbist_close),
    .mbist_clear       (mbist_clear),
    .pool_quiet        (pool_quiet),
    .ev_walk_demand    (ev_walk_demand),
    .ev_walk_lookahead (ev_walk_lookahead),
    .ev_walk_delta     (ev_walk_delta)
  );

  // G2: WALK CACHE
  itp_walk_cache u_walk_cache (
    .clk           (clk_g[2]),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .wc_req_valid  (wc_req_valid),
    .wc_req_ready  (wc_req_ready),
    .wc_req_id     (wc_req_id),
    .wc_req_asid   (wc_req_asid),
    .wc_req_vpn    (wc_req_vpn),
    .wc_rsp_valid  (wc_rsp_valid),
    .wc_rsp_id     (wc_rsp_id),
    .wc_rsp_level  (wc_rsp_level),
    .wc_rsp_ptr    (wc_rsp_ptr),
    .wc_rsp_perm   (wc_rsp_perm),
    .wc_fill_valid (wc_fill_valid),
    .wc_fill_level (wc_fill_level),
    .wc_fill_asid  (wc_fill_asid),
    .wc_fill_vpn   (wc_fill_vpn),
    .wc_fill_ptr   (wc_fill_ptr),
    .wc_fill_perm  (wc_fill_perm),
    .inv_valid     (inv_valid),
    .inv_kind      (inv_kind),
    .inv_vpn       (inv_vpn),
    .inv_asid      (inv_asid),
    .wc_sweep_busy (wc_sweep_busy),
    .mbist_bus     (mbist_bus),
    .mbist_fail    (wc_mbist_fail),
    .mbist_clear   (mbist_clear)
  );

  // G2: L2 PORT
  itp_l2_port u_l2_port (
    .clk          (clk_g[2]),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .l2_req_valid (l2_req_valid),
    .l2_req_ready (l2_req_ready),
    .l2_req_addr  (l2_req_addr),
    .l2_req_id    (l2_req_id),
    .l2_rsp_valid (l2_rsp_valid),
    .l2_rsp_ready (l2_rsp_ready),
    .l2_rsp_id    (l2_rsp_id),
    .l2_rsp_data  (l2_rsp_data),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_id        (rd_id),
    .rd_addr      (rd_addr),
    .rd_slot      (rd_slot),
    .rd_all       (rd_all),
    .pte_valid    (pte_valid),
    .pte_id       (pte_id),
    .pte_slot     (pte_slot),
    .pte_data     (pte_data),
    .pte_payload  (pte_payload),
    .pte_last     (pte_last),
    .l2_quiet     (l2_quiet)
  );

  // G3: SCANNER
  itp_scanner u_scanner (
    .clk              (clk_g[3]),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .ftq_valid        (ftq_valid),
    .ftq_ready        (ftq_ready),
    .ftq_va0          (ftq_va0),
    .ftq_va1          (ftq_va1),
    .ftq_va1_valid    (ftq_va1_valid),
    .ftq_epoch        (ftq_epoch),
    .redir_valid      (redir_valid),
    .redir_ready      (redir_ready),
    .redir_epoch      (redir_epoch),
    .la_valid         (la_valid),
    .la_ready         (la_ready),
    .la_vpn           (la_vpn),
    .la_epoch         (la_epoch),
    .epoch_cur        (epoch_cur),
    .cfg_lookahead_en (cfg_lookahead_en),
    .inv_valid        (inv_valid),
    .mbist_close      (mbist_close),
    .mbist_clear      (mbist_clear)
  );

  // G3: DELTA ENGINE
  itp_delta_engine u_delta_engine (
    .clk             (clk_g[3]),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .leaf_valid      (leaf_valid),
    .leaf_kind       (leaf_kind),
    .leaf_depth      (leaf_depth),
    .leaf_asid       (leaf_asid),
    .leaf_vpn        (leaf_vpn),
    .leaf_addr       (leaf_addr),
    .leaf_payload    (leaf_payload),
    .dw_valid        (dw_valid),
    .dw_ready        (dw_ready),
    .dw_asid         (dw_asid),
    .dw_region       (dw_region),
    .dw_depth        (dw_depth),
    .l2_mrg_valid    (l2_mrg_valid),
    .l2_mrg_ready    (l2_mrg_ready),
    .l2_mrg_addr     (l2_mrg_addr),
    .l2_mrg_payload  (l2_mrg_payload),
    .cfg_delta_en    (cfg_delta_en),
    .cfg_learn_en    (cfg_learn_en),
    .cfg_conf_thresh (cfg_conf_thresh),
    .cfg_depth_limit (cfg_depth_limit),
    .inv_valid       (inv_valid),
    .mbist_close     (mbist_close),
    .mbist_clear     (mbist_clear),
    .delta_quiet     (delta_quiet),
    .ev_merge_sent   (ev_merge_sent),
    .ev_merge_drop   (ev_merge_drop)
  );

  // G3: REGISTERS
  itp_regs u_regs (
    .fab_clk           (fab_clk_mux),
    .fab_rst           (fab_rst),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_htrans        (ahb_htrans),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .clk               (clk_g[3]),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .cfg_lookahead_en  (cfg_lookahead_en),
    .cfg_delta_en      (cfg_delta_en),
    .cfg_learn_en      (cfg_learn_en),
    .cfg_conf_thresh   (cfg_conf_thresh),
    .cfg_depth_limit   (cfg_depth_limit),
    .cfg_la_limit      (cfg_la_limit),
    .ev_request        (ev_request),
    .ev_hit            (ev_hit),
    .ev_walk_demand    (ev_walk_demand),
    .ev_walk_lookahead (ev_walk_lookahead),
    .ev_walk_delta     (ev_walk_delta),
    .ev_fill_drop      (ev_fill_drop),
    .ev_merge_sent     (ev_merge_sent),
    .ev_merge_drop     (ev_merge_drop)
  );

  // G3: MBIST
  assign mbist_fail_raw = {wc_mbist_fail, ptlb_mbist_fail};

  itp_mbist u_mbist (
    .clk            (clk_g[3]),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .mbist_start    (mbist_start),
    .mbist_done     (mbist_done),
    .mbist_fail_all (mbist_fail_all),
    .mbist_close    (mbist_close),
    .mbist_clear    (mbist_clear),
    .ptlb_quiet     (ptlb_quiet),
    .pool_quiet     (pool_quiet),
    .l2_quiet       (l2_quiet),
    .delta_quiet    (delta_quiet),
    .mbist_bus      (mbist_bus),
    .mbist_fail     (mbist_fail_raw)
  );

  // TAP
  itp_tap u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .mbist_start    (mbist_start),
    .mbist_done     (mbist_done),
    .mbist_fail_all (mbist_fail_all)
  );

endmodule
