module xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 1.111;
  localparam int  RESET_CYCLES = 40;
  localparam int  READY_LIMIT = 200;     // core cycles from release to itlb_req_ready
  localparam int  WALK_LIMIT = 60;       // core cycles from the transfer to its L2 read
  localparam int  WATCH_CYCLES = 400;
  localparam bit [31:0] IDCODE = 32'h0171_7001;
  localparam bit [31:0] AHB_ID = 32'h2171_7001;

  // CLOCKS AND RESETS
  // Clocks run from time 0 and every flop starts unknown. The resets are
  // asserted at once and released together.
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
  logic         ftq_valid = 1'b0;
  logic         ftq_ready;
  logic [56:12] ftq_va0 = '0;
  logic [56:12] ftq_va1 = '0;
  logic         ftq_va1_valid = 1'b0;
  logic [3:0]   ftq_epoch = '0;
  logic         redir_valid = 1'b0;
  logic         redir_ready;
  logic [3:0]   redir_epoch = '0;
  logic         itlb_req_valid = 1'b0;
  logic         itlb_req_ready;
  logic [56:12] itlb_req_va = 45'h1234_5678;
  logic [11:0]  itlb_req_asid = '0;
  logic         itlb_rsp_valid;
  logic         itlb_rsp_ready = 1'b1;
  logic [56:12] itlb_rsp_va;
  logic [11:0]  itlb_rsp_asid;
  logic [39:0]  itlb_rsp_ppn;
  logic [7:0]   itlb_rsp_attr;
  logic         itlb_rsp_size;
  logic         itlb_rsp_fault;
  logic         itlb_rsp_retry;
  logic         itlb_inv_valid = 1'b0;
  logic         itlb_inv_ready;
  logic [1:0]   itlb_inv_kind = '0;
  logic [56:12] itlb_inv_va = '0;
  logic [11:0]  itlb_inv_asid = '0;
  logic         itlb_ctx_valid = 1'b0;
  logic         itlb_ctx_ready;
  logic [11:0]  itlb_ctx_asid = '0;
  logic [39:0]  itlb_ctx_root = '0;
  logic         l2_req_valid;
  logic         l2_req_ready = 1'b1;
  logic [51:6]  l2_req_addr;
  logic [3:0]   l2_req_id;
  logic         l2_rsp_valid = 1'b0;
  logic         l2_rsp_ready;
  logic [3:0]   l2_rsp_id = '0;
  logic [511:0] l2_rsp_data = '0;
  logic         l2_mrg_valid;
  logic         l2_mrg_ready = 1'b1;
  logic [51:6]  l2_mrg_addr;
  logic [55:0]  l2_mrg_payload;
  logic         l2_flush_req;
  logic         l2_flush_ack = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [31:0]  ahb_haddr = '0;
  logic         ahb_hwrite = 1'b0;
  logic [1:0]   ahb_htrans = '0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  zincite_itp dut (.*);

  // CONTROL OUTPUTS
  wire [12:0] control = {ftq_ready, redir_ready, itlb_req_ready, itlb_rsp_valid, itlb_inv_ready,
                         itlb_ctx_ready, l2_req_valid, l2_rsp_ready, l2_mrg_valid, l2_flush_req,
                         ahb_hreadyout, ahb_hresp, tdo};
  string names [13] = '{"ftq_ready", "redir_ready", "itlb_req_ready", "itlb_rsp_valid", "itlb_inv_ready",
                        "itlb_ctx_ready", "l2_req_valid", "l2_rsp_ready", "l2_mrg_valid", "l2_flush_req",
                        "ahb_hreadyout", "ahb_hresp", "tdo"};
  int failures = 0;
  int unknown_cycles [13];
  bit watching = 1'b0;

  task automatic fail(string reason);
    failures++;
    $display("xprop: FAIL %s (at %0t)", reason, $realtime);
  endtask

  // Every control output is sampled between core edges from the release on.
  always @(negedge core_clk) begin
    if (watching) begin
      for (int i = 0; i < 13; i++) begin
        if ($isunknown(control[12 - i])) begin
          if (unknown_cycles[i] == 0)
            fail($sformatf("%s is %b after reset", names[i], control[12 - i]));
          unknown_cycles[i]++;
        end
      end
    end
  end

  // L2 FLUSH HANDSHAKE
  always @(posedge core_clk) begin
    repeat (3) @(posedge core_clk);
    l2_flush_ack <= l2_flush_req === 1'b1;
  end

  // TAP
  task automatic tap_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_read_idcode(output logic [31:0] value);
    logic bit_out;
    repeat (5) tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);    // Run-Test/Idle
    tap_step(1'b1, 1'b0, bit_out);    // Select-DR
    tap_step(1'b0, 1'b0, bit_out);    // Capture-DR
    tap_step(1'b0, 1'b0, bit_out);    // Shift-DR
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 1'b0, bit_out);
      value[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);    // Update-DR
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  // FIRST ACCESSES
  // Each port is offered a transfer from the first cycle after the release
  // and must take it as soon as its logic leaves reset.
  task automatic itlb_first_request();
    int waited = 0;
    @(negedge core_clk);
    itlb_req_valid = 1'b1;
    @(posedge core_clk);
    while (itlb_req_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (itlb_req_ready !== 1'b1) begin
      fail($sformatf("the first ITLB request was not taken within %0d cycles", READY_LIMIT));
      return;
    end
    $display("xprop: first ITLB request taken %0d cycles after the release", waited + 1);
    @(negedge core_clk);
    itlb_req_valid = 1'b0;
    waited = 0;
    while (l2_req_valid !== 1'b1 && waited < WALK_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (l2_req_valid !== 1'b1)
      fail($sformatf("the first ITLB request read no page table within %0d cycles", WALK_LIMIT));
    else
      $display("xprop: its walk reads the L2 after %0d cycles", waited);
  endtask

  task automatic ahb_first_read();
    int waited = 0;
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 32'h0;
    ahb_hwrite = 1'b0;
    @(posedge fab_clk);
    while (ahb_hready !== 1'b1 && waited < READY_LIMIT) begin
      @(posedge fab_clk);
      waited++;
    end
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(posedge fab_clk);
    while (ahb_hready !== 1'b1 && waited < READY_LIMIT) begin
      @(posedge fab_clk);
      waited++;
    end
    if (ahb_hready !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== AHB_ID)
      fail($sformatf("the first AHB read of ID gave %h, response %b", ahb_hrdata, ahb_hresp));
    else
      $display("xprop: first AHB read of ID gave %h", ahb_hrdata);
  endtask

  task automatic tap_first_idcode();
    logic [31:0] value;
    tap_read_idcode(value);
    if (value !== IDCODE)
      fail($sformatf("IDCODE after the TAP reset reads %h", value));
    else
      $display("xprop: IDCODE %h", value);
  endtask

  // SEQUENCE
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    trst_n = 1'b1;
    watching = 1'b1;
    fork
      itlb_first_request();
      ahb_first_read();
      tap_first_idcode();
    join
    repeat (WATCH_CYCLES) @(posedge core_clk);
    for (int i = 0; i < 13; i++)
      if (unknown_cycles[i] != 0)
        $display("xprop: %s unknown in %0d cycles", names[i], unknown_cycles[i]);
    $display("xprop: %0d control outputs watched, %0d failures", 13, failures);
    if (failures != 0)
      $error("xprop: netlist fails");
    $finish;
  end

endmodule
