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

endmodule
