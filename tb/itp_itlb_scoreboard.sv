module itp_itlb_scoreboard
  import itp_bench_pkg::*;
  import itp_ref_model::*;
(
  input  logic          clk,
  input  logic          enable,
  input  logic          in_reset,

  input  logic          itlb_req_valid,
  input  logic          itlb_req_ready,
  input  logic [56:12]  itlb_req_va,
  input  logic [11:0]   itlb_req_asid,
  input  logic          itlb_rsp_valid,
  input  logic          itlb_rsp_ready,
  input  logic [56:12]  itlb_rsp_va,
  input  logic [11:0]   itlb_rsp_asid,
  input  logic [39:0]   itlb_rsp_ppn,
  input  logic [7:0]    itlb_rsp_attr,
  input  logic          itlb_rsp_size,
  input  logic          itlb_rsp_fault,
  input  logic          itlb_rsp_retry,
  input  logic          itlb_inv_valid,
  input  logic          itlb_inv_ready,
  input  logic          itlb_ctx_valid,
  input  logic          itlb_ctx_ready,
  input  logic [11:0]   itlb_ctx_asid,
  input  logic [39:0]   itlb_ctx_root
);

  timeunit 1ns;
  timeprecision 1ps;

  ref_model     model;
  itlb_request  outstanding[$];
  bit           hot [bit [56:0]];

  // RESULTS
  longint       cycle = 0;
  int unsigned  accepted = 0;
  int unsigned  accepted_since_reset = 0;
  int unsigned  retries = 0;
  int unsigned  faults = 0;
  int unsigned  invalidations = 0;
  int unsigned  hit_latency_max = 0;
  int unsigned  hits_timed = 0;
  int unsigned  last_latency [bit [56:0]];
  longint       last_offered [bit [56:0]];   // cycle in which the last answer was first offered
  xlate_t       last_result [bit [56:0]];
  int unsigned  responses_of [bit [56:0]];
  int unsigned  seen_version = 0;
  int unsigned  seen_generation = 0;

  bit           trace = 1'b0;

  initial
    trace = $test$plusargs("trace");

  // RESPONSE PORT STATE
  bit           rsp_pending = 1'b0;
  longint       rsp_since = 0;
  bit [127:0]   rsp_held;

  function automatic bit [56:0] key(bit [11:0] asid, bit [44:0] vpn);
    return {asid, vpn};
  endfunction

  function automatic void refresh();
    foreach (outstanding[i])
      model.expect_now(outstanding[i]);
    seen_version = model.memory.version;
    seen_generation = model.generation;
  endfunction

  function automatic void mark_hot(bit [11:0] asid, bit [44:0] vpn);
    hot[key(asid, vpn)] = 1'b1;
  endfunction

  function automatic int unsigned responses(bit [11:0] asid, bit [44:0] vpn);
    if (responses_of.exists(key(asid, vpn)))
      return responses_of[key(asid, vpn)];
    return 0;
  endfunction

  function automatic void take_response();
    xlate_t      got = '0;
    int          accept_index = -1;
    int          key_index = -1;
    itlb_request done;
    int unsigned latency;
    bit [56:0]   request_key;
    got.fault = itlb_rsp_fault;
    got.retry = itlb_rsp_retry;
    got.size = itlb_rsp_size;
    got.ppn = itlb_rsp_ppn;
    got.attr = itlb_rsp_attr;
    if (trace)
      $display("%0t ITLB response asid %h va %h %s", $time, itlb_rsp_asid, itlb_rsp_va, xlate_text(got));
    for (int i = 0; i < outstanding.size(); i++)
      if (outstanding[i].asid == itlb_rsp_asid && outstanding[i].vpn == itlb_rsp_va) begin
        if (key_index < 0)
          key_index = i;
        if (accept_index < 0 && outstanding[i].accepts(got))
          accept_index = i;
      end
    if (key_index < 0) begin
      bench_fail($sformatf("ITLB response for asid %h va %h with no request outstanding", itlb_rsp_asid, itlb_rsp_va));
      return;
    end
    if (accept_index < 0) begin
      bench_fail($sformatf("ITLB response for asid %h va %h is %s, expected %s", itlb_rsp_asid, itlb_rsp_va,
                           xlate_text(got), outstanding[key_index].allowed_text()));
      outstanding.delete(key_index);
      return;
    end

    done = outstanding[accept_index];
    latency = 32'(rsp_since - done.accepted);
    request_key = key(done.asid, done.vpn);
    outstanding.delete(accept_index);
    if (got.retry)
      retries++;
    if (got.fault)
      faults++;
    last_latency[request_key] = latency;
    last_offered[request_key] = rsp_since;
    last_result[request_key] = got;
    if (responses_of.exists(request_key))
      responses_of[request_key]++;
    else
      responses_of[request_key] = 1;
    if (done.hot) begin
      if (trace && latency > 4)
        $display("%0t ITLB hit answered after %0d cycles", $time, latency);
      hits_timed++;
      if (latency > hit_latency_max)
        hit_latency_max = latency;
    end
  endfunction

  function automatic void take_request();
    itlb_request request = new();
    request.asid = itlb_req_asid;
    request.vpn = itlb_req_va;
    request.accepted = cycle;
    request.hot = hot.exists(key(itlb_req_asid, itlb_req_va));
    model.expect_now(request);
    if (trace)
      $display("%0t ITLB request asid %h va %h expects %s", $time, itlb_req_asid, itlb_req_va, request.allowed_text());
    outstanding.push_back(request);
    accepted++;
    accepted_since_reset++;
  endfunction

  always @(posedge clk) begin
    bit [127:0] rsp_now;
    cycle++;
    rsp_now = {itlb_rsp_va, itlb_rsp_asid, itlb_rsp_ppn, itlb_rsp_attr, itlb_rsp_size, itlb_rsp_fault, itlb_rsp_retry};

    if (!enable || in_reset) begin
      // A core reset drops every request in flight without an answer. in_reset is seen from the
      // edge after the one at which the readies and valids fall, so a transfer at that edge or
      // before still counts.
      outstanding.delete();
      rsp_pending = 1'b0;
      accepted_since_reset = 0;
    end else begin
      // valid and payload stay until the transfer
      if (rsp_pending && (itlb_rsp_valid !== 1'b1 || rsp_now != rsp_held))
        bench_fail("itlb_rsp dropped or changed before it was accepted");
      if (itlb_rsp_valid === 1'b1 && !rsp_pending)
        rsp_since = cycle;

      // RESPONSE
      if (itlb_rsp_valid === 1'b1 && itlb_rsp_ready)
        take_response();
      rsp_pending = itlb_rsp_valid === 1'b1 && !itlb_rsp_ready;
      rsp_held = rsp_now;

      // CONTEXT, INVALIDATION AND MEMORY CHANGES
      if (itlb_ctx_valid && itlb_ctx_ready === 1'b1)
        model.set_context(itlb_ctx_asid, itlb_ctx_root);
      if (itlb_inv_valid && itlb_inv_ready === 1'b1)
        invalidations++;
      if (model.memory.version != seen_version || model.generation != seen_generation)
        refresh();

      // REQUEST
      if (itlb_req_valid && itlb_req_ready === 1'b1)
        take_request();
    end
  end

endmodule
