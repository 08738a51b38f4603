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
  output logic                   l2_quiet
);

  // STATE DECLARATIONS
  logic                   rd_ready_q;
  logic                   out_valid_q;        // request register at the pins
  logic                   skid_valid_q;
  logic [NUM_WALKERS-1:0] outstanding_q;
  logic                   rsp_ready_q;
  logic                   line_full_q;
  logic [2:0]             beat_q;
  logic                   pte_valid_q;
  logic                   quiet_q;

  // CLOCK GATE
  logic gclk;
  logic clock_en;

  assign clock_en = rst
                  | rd_valid
                  | l2_rsp_valid
                  | out_valid_q
                  | line_full_q
                  | pte_valid_q
                  | ~rd_ready_q
                  | ~rsp_ready_q;

  itp_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (clock_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // READ REQUEST QUEUE
  // The skid entry lets rd_ready come from a flop and still take a read in every cycle.
  logic                   rd_take;
  logic                   out_fire;
  logic                   out_load;
  logic [LINE_W-1:0]      out_addr_q;
  logic [WALKER_ID_W-1:0] out_id_q;
  logic [LINE_W-1:0]      skid_addr_q;
  logic [WALKER_ID_W-1:0] skid_id_q;
  logic                   out_valid_d;
  logic                   skid_valid_d;

  assign rd_take = rd_valid & rd_ready_q;
  assign out_fire = out_valid_q & l2_req_ready;
  assign out_load = ~out_valid_q | out_fire;
  assign out_valid_d = out_load ? (skid_valid_q | rd_take) : 1'b1;
  assign skid_valid_d = out_load ? (skid_valid_q & rd_take) : (skid_valid_q | rd_take);

  always_ff @(posedge gclk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      rd_ready_q <= 1'b0;
    end else begin
      out_valid_q <= out_valid_d;
      skid_valid_q <= skid_valid_d;
      rd_ready_q <= ~skid_valid_d;
    end
  end

  always_ff @(posedge gclk) begin
    if (out_load & skid_valid_q) begin
      out_addr_q <= skid_addr_q;
      out_id_q <= skid_id_q;
    end else if (out_load & rd_take) begin
      out_addr_q <= rd_addr;
      out_id_q <= rd_id;
    end
  end

  always_ff @(posedge gclk) begin
    if (rd_take & (skid_valid_q | ~out_load)) begin
      skid_addr_q <= rd_addr;
      skid_id_q <= rd_id;
    end
  end

  // Reset can rise in mid-cycle, so the pins are also forced low by rst itself.
  assign rd_ready = rd_ready_q;
  assign l2_req_valid = out_valid_q & ~rst;
  assign l2_req_addr = out_addr_q;
  assign l2_req_id = out_id_q;

  // WALKER TABLE
  logic [2:0] table_slot [NUM_WALKERS];
  logic       table_all [NUM_WALKERS];

  always_ff @(posedge gclk) begin
    for (int w = 0; w < NUM_WALKERS; w++) begin
      if (rd_take & (rd_id == WALKER_ID_W'(w))) begin
        table_slot[w] <= rd_slot;
        table_all[w] <= rd_all;
      end
    end
  end

  // LINE REGISTER
  logic                   line_load;
  logic [511:0]           line_q;
  logic [WALKER_ID_W-1:0] line_id_q;

  assign line_load = l2_rsp_valid & rsp_ready_q;

  always_ff @(posedge gclk) begin
    if (line_load) begin
      line_q <= l2_rsp_data;
      line_id_q <= l2_rsp_id;
    end
  end

  // BEAT SELECT
  // Beats after the first exist only for rd_all. The table is read on the first beat alone, so a new read
  // of the same walker may rewrite its entry while the later beats go out.
  logic       table_hit_all;
  logic [2:0] table_hit_slot;
  logic       beat_all;
  logic [2:0] beat_slot;
  logic       beat_last;

  always_comb begin
    table_hit_all = 1'b0;
    table_hit_slot = 3'd0;
    for (int w = 0; w < NUM_WALKERS; w++) begin
      if (line_id_q == WALKER_ID_W'(w)) begin
        table_hit_all = table_all[w];
        table_hit_slot = table_slot[w];
      end
    end
  end

  assign beat_all = (beat_q != 3'd0) | table_hit_all;
  assign beat_slot = beat_all ? beat_q : table_hit_slot;
  assign beat_last = ~beat_all | (beat_q == 3'd7);

  always_ff @(posedge gclk) begin
    if (rst) begin
      line_full_q <= 1'b0;
      beat_q <= 3'd0;
    end else if (line_load) begin
      line_full_q <= 1'b1;
      beat_q <= 3'd0;
    end else if (line_full_q) begin
      line_full_q <= ~beat_last;
      beat_q <= beat_last ? 3'd0 : beat_q + 3'd1;
    end
  end

  // PTE AND PAYLOAD
  logic [63:0]          pte_select;
  logic [PAYLOAD_W-1:0] payload_select;
  logic [WALKER_ID_W-1:0] pte_id_q;
  logic [2:0]             pte_slot_q;
  logic [63:0]            pte_data_q;
  logic [PAYLOAD_W-1:0]   pte_payload_q;
  logic                   pte_last_q;

  always_comb begin
    pte_select = '0;
    for (int k = 0; k < 8; k++) begin
      if (beat_slot == 3'(k)) begin
        pte_select = line_q[64*k +: 64];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      payload_select[7*k +: 7] = line_q[64*k + 52 +: 7];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      pte_valid_q <= 1'b0;
    end else begin
      pte_valid_q <= line_full_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (line_full_q) begin
      pte_id_q <= line_id_q;
      pte_slot_q <= beat_slot;
      pte_data_q <= pte_select;
      pte_payload_q <= payload_select;
      pte_last_q <= beat_last;
    end
  end

  assign pte_valid = pte_valid_q;
  assign pte_id = pte_id_q;
  assign pte_slot = pte_slot_q;
  assign pte_data = pte_data_q;
  assign pte_payload = pte_payload_q;
  assign pte_last = pte_last_q;

  // OUTSTANDING READS
  // A read counts from its acceptance here until the first beat of its response.
  logic [NUM_WALKERS-1:0] outstanding_d;

  always_comb begin
    for (int w = 0; w < NUM_WALKERS; w++) begin
      outstanding_d[w] = outstanding_q[w];
      if (line_full_q & (beat_q == 3'd0) & (line_id_q == WALKER_ID_W'(w))) begin
        outstanding_d[w] = 1'b0;
      end
      if (rd_take & (rd_id == WALKER_ID_W'(w))) begin
        outstanding_d[w] = 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      outstanding_q <= '0;
    end else begin
      outstanding_q <= outstanding_d;
    end
  end

  // RESPONSE READY
  // The walker of a new line is known only a cycle after the load. While any rd_all read is out, ready
  // therefore drops for that cycle, and then stays low until the seventh beat of an rd_all line.
  logic any_all;
  logic line_hold;

  always_comb begin
    any_all = 1'b0;
    for (int w = 0; w < NUM_WALKERS; w++) begin
      any_all = any_all | (outstanding_q[w] & table_all[w]);
    end
  end

  assign line_hold = line_load ? any_all : (line_full_q & beat_all & (beat_q < 3'd6));

  always_ff @(posedge gclk) begin
    if (rst) begin
      rsp_ready_q <= 1'b0;
    end else begin
      rsp_ready_q <= ~line_hold;
    end
  end

  assign l2_rsp_ready = rsp_ready_q & ~rst;

  // QUIET
  always_ff @(posedge gclk) begin
    if (rst) begin
      quiet_q <= 1'b1;
    end else begin
      quiet_q <= ~(|outstanding_d) & ~(line_load | (line_full_q & ~beat_last)) & ~line_full_q;
    end
  end

  assign l2_quiet = quiet_q;

endmodule
