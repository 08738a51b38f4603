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
  input  logic [VPN_W-1:0]       leaf_vpn,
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

endmodule
