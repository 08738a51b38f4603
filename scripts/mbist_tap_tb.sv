module mbist_tap_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 1.111;
  localparam int  DONE_POLLS = 40;       // status reads, about 4 us of MBIST apart
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_MBIST_CTRL = 4'b0100;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b0101;
  localparam bit [31:0] IDCODE = 32'h0171_7001;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic trst_n = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  initial begin
    #0.37;
    forever #1.0 fab_clk = ~fab_clk;
  end
  initial begin
    #3.1;
    forever #20.0 tck = ~tck;
  end

  // PORTS
  // Every request port stays idle, the L2 takes reads and merges and
  // answers the flush handshake.
  logic         ftq_ready;
  logic         redir_ready;
  logic         itlb_req_ready;
  logic         itlb_rsp_valid;
  logic [56:12] itlb_rsp_va;
  logic [11:0]  itlb_rsp_asid;
  logic [39:0]  itlb_rsp_ppn;
  logic [7:0]   itlb_rsp_attr;
  logic         itlb_rsp_size;
  logic         itlb_rsp_fault;
  logic         itlb_rsp_retry;
  logic         itlb_inv_ready;
  logic         itlb_ctx_ready;
  logic         l2_req_valid;
  logic [51:6]  l2_req_addr;
  logic [3:0]   l2_req_id;
  logic         l2_rsp_ready;
  logic         l2_mrg_valid;
  logic [51:6]  l2_mrg_addr;
  logic [55:0]  l2_mrg_payload;
  logic         l2_flush_req;
  logic         l2_flush_ack = 1'b0;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic [15:0]  scan_out;

  zincite_itp dut (
    .core_clk, .core_rst_n, .fab_clk, .fab_rst_n,
    .ftq_valid (1'b0), .ftq_ready, .ftq_va0 ('0), .ftq_va1 ('0), .ftq_va1_valid (1'b0), .ftq_epoch ('0),
    .redir_valid (1'b0), .redir_ready, .redir_epoch ('0),
    .itlb_req_valid (1'b0), .itlb_req_ready, .itlb_req_va ('0), .itlb_req_asid ('0),
    .itlb_rsp_valid, .itlb_rsp_ready (1'b1), .itlb_rsp_va, .itlb_rsp_asid, .itlb_rsp_ppn,
    .itlb_rsp_attr, .itlb_rsp_size, .itlb_rsp_fault, .itlb_rsp_retry,
    .itlb_inv_valid (1'b0), .itlb_inv_ready, .itlb_inv_kind ('0), .itlb_inv_va ('0), .itlb_inv_asid ('0),
    .itlb_ctx_valid (1'b0), .itlb_ctx_ready, .itlb_ctx_asid ('0), .itlb_ctx_root ('0),
    .l2_req_valid, .l2_req_ready (1'b1), .l2_req_addr, .l2_req_id,
    .l2_rsp_valid (1'b0), .l2_rsp_ready, .l2_rsp_id ('0), .l2_rsp_data ('0),
    .l2_mrg_valid, .l2_mrg_ready (1'b1), .l2_mrg_addr, .l2_mrg_payload,
    .l2_flush_req, .l2_flush_ack,
    .ahb_hsel (1'b0), .ahb_haddr ('0), .ahb_hwrite (1'b0), .ahb_htrans ('0), .ahb_hsize (3'd2),
    .ahb_hwdata ('0), .ahb_hready (1'b1), .ahb_hrdata, .ahb_hreadyout, .ahb_hresp,
    .tck, .trst_n, .tms, .tdi, .tdo,
    .test_mode (1'b0), .scan_en (1'b0), .scan_in ('0), .scan_out
  );

  always @(posedge core_clk) begin
    repeat (3) @(posedge core_clk);
    l2_flush_ack <= l2_flush_req === 1'b1;
  end

  int failures = 0;

  task automatic fail(string reason);
    failures++;
    $display("mbist: FAIL %s (at %0t)", reason, $realtime);
  endtask

  // TAP
  // TMS and TDI change at the falling edge of TCK and TDO is taken at the
  // rising edge. Every scan starts and ends in Run-Test/Idle.
  task automatic tap_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_scan(input bit ir, input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic bit_out;
    tap_step(1'b1, 1'b0, bit_out);
    if (ir)
      tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  task automatic tap_instruction(input bit [3:0] code);
    logic [63:0] captured;
    tap_scan(1'b1, 4, {60'b0, code}, captured);
    if (captured[3:0] !== 4'b0001)
      fail($sformatf("IR captured %b, not 0001", captured[3:0]));
  endtask

  // SEQUENCE
  logic [63:0] value;
  logic [11:0] fail_bits;
  bit          done;

  initial begin
    repeat (40) @(posedge core_clk);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    trst_n = 1'b1;
    wait (itlb_req_ready === 1'b1);

    // IDCODE
    repeat (5) tap_step(1'b1, 1'b0, value[0]);
    tap_step(1'b0, 1'b0, value[0]);
    tap_instruction(IR_IDCODE);
    tap_scan(1'b0, 32, '0, value);
    if (value[31:0] !== IDCODE)
      fail($sformatf("IDCODE reads %h", value[31:0]));
    $display("mbist: IDCODE %h", value[31:0]);

    // START
    tap_instruction(IR_MBIST_CTRL);
    tap_scan(1'b0, 1, 64'h1, value);
    if (value[0] !== 1'b0)
      fail($sformatf("MBIST_CTRL captured start %b before the start", value[0]));
    $display("mbist: start set at %0t", $realtime);

    // STATUS
    tap_instruction(IR_MBIST_STATUS);
    done = 1'b0;
    for (int poll = 0; poll < DONE_POLLS && !done; poll++) begin
      repeat (100) @(posedge core_clk);
      tap_scan(1'b0, 13, '0, value);
      if ($isunknown(value[12:0]))
        fail($sformatf("MBIST_STATUS reads %b", value[12:0]));
      done = value[0] === 1'b1;
    end
    fail_bits = value[12:1];
    if (!done)
      fail($sformatf("done never rose in %0d status reads", DONE_POLLS));
    else
      $display("mbist: done at %0t, fail bits %b (macro 11 to 0)", $realtime, fail_bits);
    for (int macro = 0; macro < 12; macro++)
      if (fail_bits[macro] !== 1'b0)
        fail($sformatf("macro %0d fails", macro));

    // The ports open again once done is high, and start is cleared.
    if (itlb_req_ready !== 1'b1 || itlb_ctx_ready !== 1'b1)
      fail("request ports still closed after done");
    tap_instruction(IR_MBIST_CTRL);
    tap_scan(1'b0, 1, 64'h0, value);
    if (value[0] !== 1'b1)
      fail($sformatf("MBIST_CTRL captured start %b while running", value[0]));

    $display("mbist: %0d failures", failures);
    if (failures != 0)
      $error("mbist: netlist fails");
    $finish;
  end

endmodule
