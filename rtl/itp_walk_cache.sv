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

endmodule
