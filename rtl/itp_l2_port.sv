// East-edge L2 port: line reads, the 512-bit line register and PTE and payload select.
module itp_l2_port
  import itp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // L2 PINS
  output logic                   l2_req_valid,
  input  logic                   l2_req_ready,
  output logic [PA_W-1:6]        l2_req_addr,
  output logic [WALKER_ID_W-1:0] l2_req_id,
  input  logic                   l2_rsp_valid,
  output logic                   l2_rsp_ready,
  input  logic [WALKER_ID_W-1:0] l2_rsp_id,
  input  logic [511:0]           l2_rsp_data,

  // READS FROM THE WALKER POOL
  input  logic                   rd_valid,
  output logic                   rd_ready,
  input  logic [WALKER_ID_W-1:0] rd_id,
  input  logic [LINE_W-1:0]      rd_addr,
  input  logic [2:0]             rd_slot,
  input  logic                   rd_all,
  output logic                   pte_valid,
  output logic [WALKER_ID_W-1:0] pte_id,
  output logic [2:0]             pte_slot,
  output logic [63:0]            pte_data,
  output logic [PAYLOAD_W-1:0]   pte_payload,
  output logic                   pte_last,

  // MBIST
  input  logic                   mbist_close,
  output logic                   l2_quiet
);

endmodule
