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

  // WALK-CACHE CAM
  // Sixteen entries and a tree pseudo-LRU in heap order. A node bit of 1 sends the victim to the
  // upper half below it, and a touch turns every node on its path away from the touched entry.
  class cam_model;
    bit        valid [16];
    bit [11:0] asid [16];
    bit [26:0] tag [16];
    bit [14:0] tree;

    function int find(bit [11:0] key_asid, bit [26:0] key_tag);
      for (int e = 0; e < 16; e++)
        if (valid[e] && asid[e] == key_asid && tag[e] == key_tag)
          return e;
      return -1;
    endfunction

    function void touch(int entry);
      for (int level = 0; level < 4; level++)
        tree[(1 << level) - 1 + (entry >> (4 - level))] = !entry[3 - level];
    endfunction

    function int victim();
      int node = 0;
      for (int level = 0; level < 4; level++)
        node = 2 * node + 1 + int'(tree[node]);
      return node - 15;
    endfunction

    function bit lookup(bit [11:0] key_asid, bit [26:0] key_tag);
      int entry = find(key_asid, key_tag);
      if (entry >= 0)
        touch(entry);
      return entry >= 0;
    endfunction

    function void fill(bit [11:0] key_asid, bit [26:0] key_tag);
      int entry = find(key_asid, key_tag);
      for (int e = 0; e < 16 && entry < 0; e++)
        if (!valid[e])
          entry = e;
      if (entry < 0)
        entry = victim();
      valid[entry] = 1'b1;
      asid[entry] = key_asid;
      tag[entry] = key_tag;
      touch(entry);
    endfunction

    function void flush(bit by_asid, bit [11:0] flush_asid);
      for (int e = 0; e < 16; e++)
        if (!by_asid || asid[e] == flush_asid)
          valid[e] = 1'b0;
    endfunction
  endclass

  // PDE-LEVEL SET
  // A set keeps every state that the reads seen so far allow, so that a fill the walk cache may
  // drop stays open until a read settles it. Tree bit 0 is the root and bits 1 and 2 the pairs,
  // and a 1 points at the upper way.
  typedef struct packed {
    bit [2:0]       tree;
    bit [3:0]       valid;
    bit [3:0][40:0] tag;     // {ASID, VA[56:28]}
  } pde_state_t;

  class pde_set_model;
    pde_state_t states[$];

    function new();
      pde_state_t empty = '0;
      states.push_back(empty);
    endfunction

    static function int way_of(pde_state_t state, bit [40:0] key);
      for (int w = 0; w < 4; w++)
        if (state.valid[w] && state.tag[w] == key)
          return w;
      return -1;
    endfunction

    static function pde_state_t written(pde_state_t state, int way, bit [40:0] key, bit fill);
      if (fill) begin
        state.valid[way] = 1'b1;
        state.tag[way] = key;
      end
      state.tree[0] = !way[1];
      state.tree[1 + way[1]] = !way[0];
      return state;
    endfunction

    static function void add(ref pde_state_t list[$], input pde_state_t state);
      foreach (list[i])
        if (list[i] == state)
          return;
      list.push_back(state);
    endfunction

    // 0 when every state misses, 1 when every state hits, 2 when they differ
    function int hit_kind(bit [40:0] key);
      int hits = 0;
      foreach (states[i])
        if (way_of(states[i], key) >= 0)
          hits++;
      return (hits == 0) ? 0 : (hits == states.size()) ? 1 : 2;
    endfunction

    // Keeps the states that agree with the lookup, touching the way that hit.
    function void observe(bit [40:0] key, bit hit);
      pde_state_t kept[$];
      foreach (states[i]) begin
        int way = way_of(states[i], key);
        if ((way >= 0) == hit)
          add(kept, hit ? written(states[i], way, key, 1'b0) : states[i]);
      end
      states = kept;
    endfunction

    // A fill lands on a matching way, else on the lowest free way, else on the tree's victim.
    function void fill(bit [40:0] key);
      pde_state_t next[$];
      foreach (states[i]) begin
        int way = way_of(states[i], key);
        if (way < 0 && states[i].valid != 4'hF) begin
          for (int w = 3; w >= 0; w--)
            if (!states[i].valid[w])
              way = w;
          add(next, written(states[i], way, key, 1'b1));
        end else begin
          if (way < 0)
            way = states[i].tree[0] ? (states[i].tree[2] ? 3 : 2) : (states[i].tree[1] ? 1 : 0);
          add(next, written(states[i], way, key, 1'b1));
        end
      end
      states = next;
    endfunction

    function void clear(bit by_asid, bit [11:0] asid);
      pde_state_t next[$];
      foreach (states[i]) begin
        pde_state_t state = states[i];
        for (int w = 0; w < 4; w++)
          if (!by_asid || state.tag[w][40:29] == asid) begin
            state.valid[w] = 1'b0;
            state.tag[w] = '0;
          end
        add(next, state);
      end
      states = next;
    endfunction
  endclass

  // WALK CACHES
  // L2 reads of one walk at a time: one on a PDE-level hit, else two, three or five as the PDPTE-
  // and PML4E-level caches hit. Every lookup touches the CAM entries it hits.
  class walk_cache_model;
    cam_model     pml4e;
    cam_model     pdpte;
    pde_set_model pde [128];

    function new();
      pml4e = new();
      pdpte = new();
      foreach (pde[s])
        pde[s] = new();
    endfunction

    // An empty string when the reads are allowed, else what was expected.
    function string walked(bit [11:0] asid, bit [44:0] vpn, int unsigned reads);
      bit [26:0] tag4 = 27'(vpn[44:27]);
      bit [26:0] tag3 = vpn[44:18];
      bit [40:0] tag2 = {asid, vpn[44:16]};
      int        set = int'(vpn[15:9]);
      bit        hit4 = pml4e.lookup(asid, tag4);
      bit        hit3 = pdpte.lookup(asid, tag3);
      int        miss_reads = hit3 ? 2 : hit4 ? 3 : 5;
      int        kind = pde[set].hit_kind(tag2);
      if ((reads == 1 && kind != 0) || (reads == miss_reads && kind != 1)) begin
        pde[set].observe(tag2, reads == 1);
        if (reads != 1) begin
          if (!hit3 && !hit4)
            pml4e.fill(asid, tag4);
          if (!hit3)
            pdpte.fill(asid, tag3);
          pde[set].fill(tag2);
        end
        return "";
      end
      return $sformatf("saw %0d L2 reads, expected %s", reads,
                       (kind == 1) ? "1" : (kind == 0) ? $sformatf("%0d", miss_reads) : $sformatf("1 or %0d", miss_reads));
    endfunction

    function void invalidated(bit [1:0] kind, bit [11:0] asid);
      bit by_asid = kind == 2'd1;
      pml4e.flush(by_asid, asid);
      pdpte.flush(by_asid, asid);
      foreach (pde[s])
        pde[s].clear(by_asid, asid);
    endfunction

    function bit holds(bit [11:0] asid, bit [44:0] vpn);
      return pde[int'(vpn[15:9])].hit_kind({asid, vpn[44:16]}) == 1;
    endfunction
  endclass

endpackage
