// AHB-Lite registers on the fabric clock, with configuration and counter crossings to the core.
module itp_regs
  import itp_pkg::*;
(
  // FABRIC SIDE
  input  logic                   fab_clk,
  input  logic                   fab_rst,
  input  logic                   ahb_hsel,
  input  logic [31:0]            ahb_haddr,
  input  logic                   ahb_hwrite,
  input  logic [1:0]             ahb_htrans,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,

  // CORE SIDE
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  output logic                   cfg_lookahead_en,
  output logic                   cfg_delta_en,
  output logic                   cfg_learn_en,
  output logic [1:0]             cfg_conf_thresh,
  output logic [1:0]             cfg_depth_limit,
  output logic [3:0]             cfg_la_limit,
  input  logic                   ev_request,
  input  logic                   ev_hit,
  input  logic                   ev_walk_demand,
  input  logic                   ev_walk_lookahead,
  input  logic                   ev_walk_delta,
  input  logic                   ev_fill_drop,
  input  logic                   ev_merge_sent,
  input  logic                   ev_merge_drop
);

endmodule
