// Fill buffer of the prefetch TLB, kept in age order with the oldest entry at position 0.
module itp_ptlb_fill_buffer
  import itp_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              flush,

  // FILLS
  input  logic              fill_valid,
  input  logic [ASID_W-1:0] fill_asid,
  input  logic [VPN_W-1:0]  fill_vpn,
  input  logic [PPN_W-1:0]  fill_ppn,
  input  logic [ATTR_W-1:0] fill_attr,
  input  logic              fill_size,
  input  logic              fill_demand,
  output logic              fill_drop,

  // LOOKUP
  input  logic [ASID_W-1:0] look_asid,
  input  logic [VPN_W-1:0]  look_vpn,
  output logic              look_hit,
  output logic [PPN_W-1:0]  look_ppn,
  output logic [ATTR_W-1:0] look_attr,
  output logic              look_size,

  // OLDEST ENTRY
  output logic              head_valid,
  output logic [ASID_W-1:0] head_asid,
  output logic [VPN_W-1:0]  head_vpn,
  output logic [PPN_W-1:0]  head_ppn,
  output logic [ATTR_W-1:0] head_attr,
  output logic              head_size,
  input  logic              drain
);

  typedef struct packed {
    logic              demand;
    logic              size;
    logic [ATTR_W-1:0] attr;
    logic [PPN_W-1:0]  ppn;
    logic [VPN_W-1:0]  vpn;
    logic [ASID_W-1:0] asid;
  } entry_t;

  logic [DEPTH-1:0] occupied;
  entry_t           entry [DEPTH];
  entry_t           entry_above [DEPTH];
  entry_t           fill_entry;

  // LOOKUP COMPARE
  logic [DEPTH-1:0] match;
  logic [DEPTH-1:0] oldest_match;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      match[i] = occupied[i]
                 && (entry[i].asid == look_asid || entry[i].attr[ATTR_G])
                 && entry[i].vpn[VPN_W-1:9] == look_vpn[VPN_W-1:9]
                 && (entry[i].size || entry[i].vpn[8:0] == look_vpn[8:0]);
    end
  end

  // Two fills of one page can both be present, so the oldest match is taken.
  assign oldest_match = match & (~match + DEPTH'(1));
  assign look_hit = |match;

  always_comb begin
    look_ppn = '0;
    look_attr = '0;
    look_size = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      look_ppn = look_ppn | (entry[i].ppn & {PPN_W{oldest_match[i]}});
      look_attr = look_attr | (entry[i].attr & {ATTR_W{oldest_match[i]}});
      look_size = look_size | (entry[i].size & oldest_match[i]);
    end
  end

  // OLDEST ENTRY
  assign head_valid = occupied[0];
  assign head_asid = entry[0].asid;
  assign head_vpn = entry[0].vpn;
  assign head_ppn = entry[0].ppn;
  assign head_attr = entry[0].attr;
  assign head_size = entry[0].size;

  // REMOVAL AND INSERTION
  logic             take;
  logic [DEPTH-1:0] prefetch;
  logic [DEPTH-1:0] victim;
  logic [DEPTH-1:0] shift;
  logic [DEPTH-1:0] move;
  logic [DEPTH-1:0] remaining;
  logic [DEPTH-1:0] place;

  assign take = fill_valid && !flush;
  assign fill_drop = take && occupied[DEPTH-1] && !drain;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      prefetch[i] = occupied[i] && !entry[i].demand;
    end
  end

  // With no prefetch entry left the oldest demand entry goes.
  assign victim = (prefetch == '0) ? DEPTH'(1) : prefetch & (~prefetch + DEPTH'(1));

  assign shift = drain ? '1 : fill_drop ? ~(victim - DEPTH'(1)) : '0;
  assign move = shift & (occupied >> 1);
  assign remaining = (drain || fill_drop) ? occupied >> 1 : occupied;
  assign place = take ? ~remaining & {remaining[DEPTH-2:0], 1'b1} : '0;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      occupied <= '0;
    end else begin
      occupied <= remaining | place;
    end
  end

  // ENTRIES
  assign fill_entry = '{
    demand: fill_demand,
    size:   fill_size,
    attr:   fill_attr,
    ppn:    fill_ppn,
    vpn:    fill_vpn,
    asid:   fill_asid
  };

  always_comb begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      entry_above[i] = entry[i+1];
    end
    entry_above[DEPTH-1] = entry[DEPTH-1];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (place[i]) begin
        entry[i] <= fill_entry;
      end else if (move[i]) begin
        entry[i] <= entry_above[i];
      end
    end
  end

endmodule
