// One fully associative walk-cache level of sixteen entries in flops.
module itp_walk_cache_cam
  import itp_pkg::*;
#(
  parameter int TAG_W = 18
) (
  input  logic              clk,
  input  logic              rst,

  // KEY
  input  logic [ASID_W-1:0] key_asid,
  input  logic [TAG_W-1:0]  key_tag,
  input  logic              lookup,
  output logic              hit,
  output logic [PPN_W-1:0]  hit_ptr,
  output logic [2:0]        hit_perm,

  // FILL
  input  logic              fill,
  input  logic [PPN_W-1:0]  fill_ptr,
  input  logic [2:0]        fill_perm,

  // FLUSH
  input  logic              flush_all,
  input  logic              flush_asid,
  input  logic [ASID_W-1:0] flush_asid_value
);

  localparam int ENTRIES = 16;
  localparam int INDEX_W = 4;

  // ENTRIES
  logic               valid [ENTRIES];
  logic [ASID_W-1:0]  tag_asid [ENTRIES];
  logic [TAG_W-1:0]   tag_va [ENTRIES];
  logic [PPN_W-1:0]   ptr [ENTRIES];
  logic [2:0]         perm [ENTRIES];
  logic [ENTRIES-2:0] plru;             // tree, a node bit points at the older half

  // TREE PSEUDO-LRU
  function automatic logic [INDEX_W-1:0] plru_victim(input logic [ENTRIES-2:0] bits);
    logic [INDEX_W-1:0] victim;
    logic               direction;
    victim = '0;
    for (int level = 0; level < INDEX_W; level++) begin
      direction = 1'b0;
      for (int position = 0; position < (1 << level); position++) begin
        if ((int'(victim) >> (INDEX_W - level)) == position) begin
          direction = bits[(1 << level) - 1 + position];
        end
      end
      victim[INDEX_W - 1 - level] = direction;
    end
    return victim;
  endfunction

  function automatic logic [ENTRIES-2:0] plru_touch(input logic [ENTRIES-2:0] bits,
                                                    input logic [INDEX_W-1:0] index);
    logic [ENTRIES-2:0] result;
    result = bits;
    for (int level = 0; level < INDEX_W; level++) begin
      for (int position = 0; position < (1 << level); position++) begin
        if ((int'(index) >> (INDEX_W - level)) == position) begin
          result[(1 << level) - 1 + position] = ~index[INDEX_W - 1 - level];
        end
      end
    end
    return result;
  endfunction

  // MATCH
  logic [ENTRIES-1:0] match;
  logic [INDEX_W-1:0] match_index;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      match[e] = valid[e] & (tag_asid[e] == key_asid) & (tag_va[e] == key_tag);
    end
  end

  always_comb begin
    match_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (match[e]) begin
        match_index = INDEX_W'(e);
      end
    end
  end

  assign hit = |match;
  assign hit_ptr = ptr[match_index];
  assign hit_perm = perm[match_index];

  // REPLACEMENT
  // A fill that matches a valid entry rewrites it, so two walks that read the same entry leave one copy.
  logic               any_free;
  logic [INDEX_W-1:0] free_index;
  logic [INDEX_W-1:0] write_index;
  logic               touch;
  logic [INDEX_W-1:0] touch_index;

  always_comb begin
    any_free = 1'b0;
    free_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!valid[e]) begin
        any_free = 1'b1;
        free_index = INDEX_W'(e);
      end
    end
  end

  assign write_index = hit ? match_index : any_free ? free_index : plru_victim(plru);
  assign touch = fill | (lookup & hit);
  assign touch_index = fill ? write_index : match_index;

  // STATE
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (rst | flush_all | (flush_asid & (tag_asid[e] == flush_asid_value))) begin
        valid[e] <= 1'b0;
      end else if (fill & (write_index == INDEX_W'(e))) begin
        valid[e] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (fill & (write_index == INDEX_W'(e))) begin
        tag_asid[e] <= key_asid;
        tag_va[e] <= key_tag;
        ptr[e] <= fill_ptr;
        perm[e] <= fill_perm;
      end
    end
  end

  // Tree bits need no reset. Entries fill invalid slots first, and touching all sixteen writes every node
  // before the victim is ever consulted.
  always_ff @(posedge clk) begin
    if (touch) begin
      plru <= plru_touch(plru, touch_index);
    end
  end

endmodule
