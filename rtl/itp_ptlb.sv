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

endmodule
