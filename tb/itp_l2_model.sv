module itp_l2_model
  import itp_pkg::*;
  import itp_bench_pkg::*;
  import itp_page_memory::*;
(
  input  logic         clk,
  input  logic         enable,         // outputs of the block are judged
  input  logic         in_reset,       // the block's core logic is in reset
  input  logic         inv_recent,     // an invalidation was accepted in the last four cycles

  input  logic         l2_req_valid,
  output logic         l2_req_ready,
  input  logic [51:6]  l2_req_addr,
  input  logic [3:0]   l2_req_id,
  output logic         l2_rsp_valid,
  input  logic         l2_rsp_ready,
  output logic [3:0]   l2_rsp_id,
  output logic [511:0] l2_rsp_data,
  input  logic         l2_mrg_valid,
  output logic         l2_mrg_ready,
  input  logic [51:6]  l2_mrg_addr,
  input  logic [55:0]  l2_mrg_payload,
  input  logic         l2_flush_req,
  output logic         l2_flush_ack
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    bit [3:0]   id;
    bit [45:0]  line;
    bit [511:0] data;
    longint     due;
  } read_t;

  typedef struct {
    bit [45:0] line;
    bit [55:0] payload;
    longint    cycle;
  } merge_t;

  page_memory memory;

  // SETTINGS
  int unsigned latency_min = 20;
  int unsigned latency_max = 20;
  int unsigned req_ready_pct = 100;
  int unsigned rsp_gap_pct = 0;
  int unsigned mrg_ready_pct = 100;
  bit          hold_all = 1'b0;
  bit [45:0]   hold_lines[$];

  // RECORDS
  longint      cycle = 0;
  read_t       pending[$];
  bit          presenting = 1'b0;
  read_t       current;
  int unsigned reads_total = 0;
  int unsigned reads_outstanding_max = 0;
  int unsigned reads_of [longint unsigned];
  longint      answered_at [longint unsigned];   // cycle of the last response for each line
  merge_t      merge_log[$];
  int unsigned reads_dropped = 0;
  bit [15:0]   id_busy = '0;
  bit [3:0]    id_log[$];       // walker of every accepted read, in order
  bit [45:0]   line_log[$];

  // FLUSH STATE
  int          flush_state = 0;
  int          flush_wait = 0;

  initial begin
    l2_req_ready = 1'b0;
    l2_rsp_valid = 1'b0;
    l2_rsp_id = '0;
    l2_rsp_data = '0;
    l2_mrg_ready = 1'b0;
    l2_flush_ack = 1'b0;
  end

  function automatic int unsigned outstanding();
    return pending.size() + (presenting ? 1 : 0);
  endfunction

  function automatic int unsigned reads_of_line(bit [45:0] line);
    if (reads_of.exists(longint'(line)))
      return reads_of[longint'(line)];
    return 0;
  endfunction

  // Cycles since the last response for a line was taken, or -1 before the first.
  function automatic longint answer_age(bit [45:0] line);
    if (!answered_at.exists(longint'(line)))
      return -1;
    return cycle - answered_at[longint'(line)];
  endfunction

  function automatic bit held(bit [45:0] line);
    if (hold_all)
      return 1'b1;
    foreach (hold_lines[i])
      if (hold_lines[i] == line)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void drop_all();
    reads_dropped += outstanding();
    pending.delete();
    presenting = 1'b0;
    id_busy = '0;
  endfunction

  // PORT RULES
  // An offered read or merge stays, unchanged, until the L2 takes it. A core reset may withdraw it.
  property held_until_taken(logic valid, logic ready, logic [101:0] payload);
    @(posedge clk) disable iff (!enable || in_reset)
      valid && !ready |=> valid && $stable(payload);
  endproperty

  assert property (held_until_taken(l2_req_valid, l2_req_ready, 102'({l2_req_addr, l2_req_id})))
    else bench_fail("l2_req dropped or changed before it was accepted");

  // An accepted invalidation withdraws the merge on offer, whose line may no longer be a page table.
  property merge_held_until_taken;
    @(posedge clk) disable iff (!enable || in_reset)
      l2_mrg_valid && !l2_mrg_ready |=> (l2_mrg_valid && $stable({l2_mrg_addr, l2_mrg_payload})) || inv_recent;
  endproperty

  assert property (merge_held_until_taken)
    else bench_fail("l2_mrg dropped or changed before it was accepted");

  // SAMPLE AT THE RISING EDGE
  always @(posedge clk) begin
    cycle++;
    if (enable && l2_req_valid === 1'b1 && l2_req_ready) begin
      read_t read;
      if (l2_flush_req !== 1'b0 || flush_state != 0)
        bench_fail("L2 read issued during the flush handshake");
      if (l2_req_id >= NUM_WALKERS)
        bench_fail($sformatf("L2 read id %0d is not a walker number", l2_req_id));
      if (id_busy[l2_req_id])
        bench_fail($sformatf("L2 read id %0d issued while its earlier read is outstanding", l2_req_id));
      id_busy[l2_req_id] = 1'b1;
      read.id = l2_req_id;
      read.line = l2_req_addr;
      read.data = memory.read_line(l2_req_addr);
      read.due = cycle + $urandom_range(latency_max, latency_min);
      pending.push_back(read);
      reads_total++;
      id_log.push_back(l2_req_id);
      line_log.push_back(l2_req_addr);
      if (reads_of.exists(longint'(l2_req_addr)))
        reads_of[longint'(l2_req_addr)]++;
      else
        reads_of[longint'(l2_req_addr)] = 1;
      if (outstanding() > reads_outstanding_max)
        reads_outstanding_max = outstanding();
    end

    if (presenting && l2_rsp_valid && l2_rsp_ready === 1'b1) begin
      presenting = 1'b0;
      id_busy[current.id] = 1'b0;
      answered_at[longint'(current.line)] = cycle;
    end

    // The L2 orders an accepted merge before every read that it accepts later.
    if (enable && l2_mrg_valid === 1'b1 && l2_mrg_ready) begin
      merge_t merge;
      merge.line = l2_mrg_addr;
      merge.payload = l2_mrg_payload;
      merge.cycle = cycle;
      merge_log.push_back(merge);
      memory.merge(l2_mrg_addr, l2_mrg_payload);
    end

    // FLUSH HANDSHAKE
    case (flush_state)
      0: if (enable && l2_flush_req === 1'b1) begin
        drop_all();
        flush_wait = $urandom_range(12, 3);
        flush_state = 1;
      end
      1: begin
        drop_all();
        flush_wait--;
        if (flush_wait <= 0)
          flush_state = 2;
      end
      2: if (l2_flush_req === 1'b0) begin
        flush_wait = $urandom_range(4, 1);
        flush_state = 3;
      end
      default: begin
        flush_wait--;
        if (flush_wait <= 0)
          flush_state = 0;
      end
    endcase
  end

  // DRIVE JUST AFTER THE RISING EDGE
  always @(posedge clk) begin
    #0.1;
    l2_flush_ack = (flush_state == 2) || (flush_state == 3);
    l2_req_ready = enable && ($urandom_range(99, 0) < req_ready_pct);
    l2_mrg_ready = enable && ($urandom_range(99, 0) < mrg_ready_pct);

    if (!presenting && flush_state == 0 && $urandom_range(99, 0) >= rsp_gap_pct) begin
      int pick;
      pick = -1;
      foreach (pending[i])
        if (pending[i].due <= cycle && !held(pending[i].line))
          if (pick < 0 || $urandom_range(1, 0) == 1)
            pick = i;
      if (pick >= 0) begin
        current = pending[pick];
        pending.delete(pick);
        presenting = 1'b1;
      end
    end
    l2_rsp_valid = presenting;
    l2_rsp_id = presenting ? current.id : 4'd0;
    l2_rsp_data = presenting ? current.data : '0;
  end

endmodule
