module shift_activity_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real SHIFT_PERIOD = 4.0;
  localparam int  WINDOW_CYCLES = 250;

  // Shift mode throughout: every chain takes a new random bit each cycle,
  // launched 1 ns after the undelayed clock edge as the tester does.
  logic        core_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  int          fill_ns;
  int unsigned seed = 1;

  always #(SHIFT_PERIOD / 2.0) core_clk = ~core_clk;

  zincite_itp dut (
    .core_clk (core_clk), .core_rst_n (1'b1), .fab_clk (1'b0), .fab_rst_n (1'b1),
    .ftq_valid (1'b0), .ftq_ready (), .ftq_va0 ('0), .ftq_va1 ('0), .ftq_va1_valid (1'b0), .ftq_epoch ('0),
    .redir_valid (1'b0), .redir_ready (), .redir_epoch ('0),
    .itlb_req_valid (1'b0), .itlb_req_ready (), .itlb_req_va ('0), .itlb_req_asid ('0),
    .itlb_rsp_valid (), .itlb_rsp_ready (1'b1), .itlb_rsp_va (), .itlb_rsp_asid (), .itlb_rsp_ppn (),
    .itlb_rsp_attr (), .itlb_rsp_size (), .itlb_rsp_fault (), .itlb_rsp_retry (),
    .itlb_inv_valid (1'b0), .itlb_inv_ready (), .itlb_inv_kind ('0), .itlb_inv_va ('0), .itlb_inv_asid ('0),
    .itlb_ctx_valid (1'b0), .itlb_ctx_ready (), .itlb_ctx_asid ('0), .itlb_ctx_root ('0),
    .l2_req_valid (), .l2_req_ready (1'b1), .l2_req_addr (), .l2_req_id (),
    .l2_rsp_valid (1'b0), .l2_rsp_ready (), .l2_rsp_id ('0), .l2_rsp_data ('0),
    .l2_mrg_valid (), .l2_mrg_ready (1'b1), .l2_mrg_addr (), .l2_mrg_payload (),
    .l2_flush_req (), .l2_flush_ack (1'b0),
    .ahb_hsel (1'b0), .ahb_haddr ('0), .ahb_hwrite (1'b0), .ahb_htrans ('0), .ahb_hsize (3'd2),
    .ahb_hwdata ('0), .ahb_hready (1'b1), .ahb_hrdata (), .ahb_hreadyout (), .ahb_hresp (),
    .tck (1'b0), .trst_n (1'b0), .tms (1'b1), .tdi (1'b0), .tdo (),
    .test_mode (1'b1), .scan_en (1'b1), .scan_in (scan_in), .scan_out (scan_out)
  );

  // The activity window starts at +fill_ns, once every chain is full of
  // random bits, and lasts WINDOW_CYCLES.
  always begin
    @(posedge core_clk);
    #1.0;
    scan_in = $urandom();
  end

  initial begin
    if (!$value$plusargs("fill_ns=%d", fill_ns)) begin
      $error("shift activity: no +fill_ns");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #(fill_ns * 1ns);
    if ($isunknown(scan_out))
      $error("shift activity: scan_out is %b after the fill, the chains do not shift", scan_out);
    #(WINDOW_CYCLES * SHIFT_PERIOD * 1ns);
    $display("shift activity: %0d cycles from %0d ns, scan_out %b", WINDOW_CYCLES, fill_ns, scan_out);
    $finish;
  end

endmodule
