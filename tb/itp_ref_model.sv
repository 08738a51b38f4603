package itp_ref_model;

  timeunit 1ns;
  timeprecision 1ps;
  import itp_bench_pkg::*;
  import itp_page_memory::*;

  // EXPECTED RESPONSE OF ONE REQUEST
  class itlb_request;
    bit [11:0]   asid;
    bit [44:0]   vpn;
    longint      accepted;
    bit          hot;        // the bench expects a prefetch-TLB hit
    xlate_t      allowed[$];

    function void allow(xlate_t x);
      foreach (allowed[i])
        if (xlate_same(allowed[i], x))
          return;
      allowed.push_back(x);
    endfunction

    function bit accepts(xlate_t x);
      foreach (allowed[i])
        if (xlate_same(allowed[i], x))
          return 1'b1;
      return 1'b0;
    endfunction

    function string allowed_text();
      string text = "";
      foreach (allowed[i])
        text = {text, (i == 0) ? "" : " | ", xlate_text(allowed[i])};
      return text;
    endfunction
  endclass

  class ref_model;
    page_memory  memory;
    bit [11:0]   ctx_asid;
    bit [39:0]   ctx_root;
    bit [39:0]   root_of [int unsigned];   // last root used with each ASID
    int unsigned generation;              // counts context changes

    // learning settings and state
    bit          learn_en;
    bit          record_valid;
    bit [11:0]   record_asid;
    bit [39:0]   record_region;
    bit [45:0]   record_line;
    bit [55:0]   record_payload;

    function new(page_memory memory);
      this.memory = memory;
      ctx_asid = '0;
      ctx_root = '0;
      generation = 0;
      learn_en = 1'b1;
      record_valid = 1'b0;
    endfunction

    // CONTEXT
    function void set_context(bit [11:0] asid, bit [39:0] root);
      ctx_asid = asid;
      ctx_root = root;
      root_of[asid] = root;
      generation++;
    endfunction

    // WALK
    function xlate_t translate(bit [39:0] root, bit [44:0] vpn);
      xlate_t    x = '0;
      bit [39:0] table_ppn = root;
      bit        rw = 1'b1;
      bit        us = 1'b1;
      bit        xd = 1'b0;
      for (int level = 5; level >= 1; level--) begin
        bit [63:0] pte = memory.read_pte(page_memory::entry_pa(table_ppn, vpn, level));
        bit        leaf;
        if (!pte[0] || (pte[7] && level >= 4)) begin
          x.fault = 1'b1;
          return x;
        end
        rw &= pte[1];
        us &= pte[2];
        xd |= pte[63];
        leaf = (level == 1) || pte[7];
        if (leaf) begin
          x.attr = {xd, pte[8], pte[6], pte[5], pte[4], pte[3], us, rw};
          if (level == 3) begin
            x.size = 1'b1;
            x.huge1g = 1'b1;
            x.ppn = {pte[51:30], vpn[17:9], 9'b0};
          end else if (level == 2) begin
            x.size = 1'b1;
            x.ppn = {pte[51:21], 9'b0};
          end else begin
            bit [51:0] pa = page_memory::entry_pa(table_ppn, vpn, 1);
            x.ppn = pte[51:12];
            x.leaf_4k = 1'b1;
            x.leaf_line = pa[51:6];
            x.leaf_payload = memory.line_payload(pa[51:6]);
          end
          return x;
        end
        table_ppn = pte[51:12];
      end
      return x;
    endfunction

    function xlate_t retry_result();
      xlate_t x = '0;
      x.retry = 1'b1;
      return x;
    endfunction

    // Every answer the block may give now. A request of another ASID may still hit, and a global
    // entry installed from any address space answers every ASID.
    function void expect_now(itlb_request request);
      if (request.asid == ctx_asid) begin
        request.allow(translate(ctx_root, request.vpn));
      end else begin
        request.allow(retry_result());
        if (root_of.exists(request.asid))
          request.allow(translate(root_of[request.asid], request.vpn));
      end
      foreach (root_of[asid]) begin
        xlate_t x = translate(root_of[asid], request.vpn);
        if (!x.fault && x.attr[6] && x.attr[4])
          request.allow(x);
      end
    endfunction

    // LEARNING
    static function bit [55:0] learn_update(bit [55:0] payload, bit [15:0] delta);
      bit [55:0] updated = payload;
      int        pick = -1;
      bit [1:0]  lowest = 2'd3;
      for (int k = 0; k < 3; k++)
        if (pick < 0 && payload[18*k +: 16] == delta)
          pick = k;
      if (pick >= 0) begin
        if (payload[18*pick+16 +: 2] != 2'd3)
          updated[18*pick+16 +: 2] = payload[18*pick+16 +: 2] + 2'd1;
        return updated;
      end
      for (int k = 0; k < 3; k++)
        if (pick < 0 && payload[18*k +: 16] == 16'd0)
          pick = k;
      if (pick < 0) begin
        for (int k = 0; k < 3; k++)
          if (payload[18*k+16 +: 2] < lowest)
            lowest = payload[18*k+16 +: 2];
        for (int k = 0; k < 3; k++)
          if (pick < 0 && payload[18*k+16 +: 2] == lowest)
            pick = k;
      end
      updated[18*pick +: 18] = {2'd1, delta};
      return updated;
    endfunction

    // One demand leaf event. Returns 1 with the merge that the engine must queue.
    function bit learn(bit [11:0] asid, bit [44:0] vpn, bit [45:0] line, bit [55:0] payload,
                       output bit [45:0] merge_line, output bit [55:0] merge_payload);
      bit [39:0] region = vpn[44:5];
      bit [39:0] diff;
      bit        merged = 1'b0;
      merge_line = '0;
      merge_payload = '0;
      if (!learn_en)
        return 1'b0;
      if (record_valid && record_asid == asid) begin
        diff = region - record_region;
        if (diff != 40'd0 && ($signed(diff) >= -40'sd32768) && ($signed(diff) <= 40'sd32767)) begin
          bit [55:0] updated = learn_update(record_payload, diff[15:0]);
          if (updated != record_payload) begin
            merge_line = record_line;
            merge_payload = updated;
            merged = 1'b1;
          end
        end
      end
      record_valid = 1'b1;
      record_asid = asid;
      record_region = region;
      record_line = line;
      record_payload = payload;
      return merged;
    endfunction

    function void forget_record();
      record_valid = 1'b0;
    endfunction
  endclass

endpackage
