// Lookahead scanner: FTQ input, page-crossing detect, recent-page filter and lookahead queue.
module itp_scanner
  import itp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // FETCH TARGET QUEUE AND REDIRECT
  input  logic                   ftq_valid,
  output logic                   ftq_ready,
  input  logic [VA_W-1:12]       ftq_va0,
  input  logic [VA_W-1:12]       ftq_va1,
  input  logic                   ftq_va1_valid,
  input  logic [EPOCH_W-1:0]     ftq_epoch,
  input  logic                   redir_valid,
  output logic                   redir_ready,
  input  logic [EPOCH_W-1:0]     redir_epoch,

  // LOOKAHEAD WALKS
  output logic                   la_valid,
  input  logic                   la_ready,
  output logic [VPN_W-1:0]       la_vpn,
  output logic [EPOCH_W-1:0]     la_epoch,
  output logic [EPOCH_W-1:0]     epoch_cur,

  // CONTROL
  input  logic                   cfg_lookahead_en,
  input  logic                   inv_valid,
  input  logic                   mbist_close,
  input  logic                   mbist_clear
);

endmodule
