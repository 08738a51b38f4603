// Lookahead scanner: FTQ input, page-crossing detect, recent-page filter and lookahead queue.
module itp_scanner
  import itp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // FETCH TARGET QUEUE AND REDIRECT
  input  logic                   ftq_valid,
  output logic                   ftq_ready,
  input  logic [VA_W-1:12]       ftq_va0,
  input  logic [VA_W-1:12]       ftq_va1,
  input  logic                   ftq_va1_valid,
  input  logic [EPOCH_W-1:0]     ftq_epoch,
  input  logic                   redir_valid,
  output logic                   redir_ready,
  input  logic [EPOCH_W-1:0]     redir_epoch,

  // LOOKAHEAD WALKS
  output logic                   la_valid,
  input  logic                   la_ready,
  output logic [VPN_W-1:0]       la_vpn,
  output logic [EPOCH_W-1:0]     la_epoch,
  output logic [EPOCH_W-1:0]     epoch_cur,

  // CONTROL
  input  logic                   cfg_lookahead_en,
  input  logic                   inv_valid,
  input  logic                   mbist_close,
  input  logic                   mbist_clear
);

  localparam int FILTER_DEPTH = 16;
  localparam int QUEUE_DEPTH = 8;

  // PORT REGISTERS
  logic               port_open_q;
  logic               beat_valid_q;
  logic [VPN_W-1:0]   beat_vpn0_q;
  logic [VPN_W-1:0]   beat_vpn1_q;
  logic               beat_vpn1_valid_q;
  logic [EPOCH_W-1:0] beat_epoch_q;
  logic               redir_valid_q;
  logic [EPOCH_W-1:0] redir_epoch_q;

  // The reset term drops ready in the same cycle that reset rises, so no transfer is taken on
  // the first edge of a reset, and raises it in the first cycle after reset ends.
  assign ftq_ready = port_open_q & ~rst;
  assign redir_ready = port_open_q & ~rst;

  always_ff @(posedge clk) begin
    port_open_q <= ~mbist_close;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid_q <= 1'b0;
      redir_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= ftq_valid & ftq_ready;
      redir_valid_q <= redir_valid & redir_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (ftq_valid & ftq_ready) begin
      beat_vpn0_q <= ftq_va0;
      beat_vpn1_q <= ftq_va1;
      beat_vpn1_valid_q <= ftq_va1_valid;
      beat_epoch_q <= ftq_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (redir_valid & redir_ready) begin
      redir_epoch_q <= redir_epoch;
    end
  end

  // STATE
  logic [EPOCH_W-1:0]      epoch_q;
  logic                    last_valid_q;
  logic [VPN_W-1:0]        last_vpn_q;
  logic [FILTER_DEPTH-1:0] filter_valid_q;
  logic [VPN_W-1:0]        filter_vpn_q [FILTER_DEPTH];
  logic [3:0]              filter_next_q;
  logic [QUEUE_DEPTH-1:0]  queue_valid_q;                 // filled from entry 0 up
  logic [VPN_W-1:0]        queue_vpn_q [QUEUE_DEPTH];

  assign la_valid = queue_valid_q[0];
  assign la_vpn = queue_vpn_q[0];
  assign la_epoch = epoch_q;
  assign epoch_cur = epoch_q;

  // CLOCK GATE
  // The port registers and ready stay ahead of the gate, because a beat or a redirect can arrive
  // in any cycle.
  logic gclk;
  logic busy;

  assign busy = beat_valid_q | redir_valid_q | queue_valid_q[0] | inv_valid | mbist_clear;

  itp_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (busy | rst),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // EPOCH
  // A beat that arrives together with a redirect is judged against the new epoch.
  logic [EPOCH_W-1:0] epoch_next;
  logic               epoch_change;

  assign epoch_next = redir_valid_q ? redir_epoch_q : epoch_q;
  assign epoch_change = redir_valid_q & (redir_epoch_q != epoch_q);

  // PAGE CROSSINGS
  logic beat_take;
  logic last_known;
  logic cross0;
  logic cross1;

  assign beat_take = beat_valid_q & (beat_epoch_q == epoch_next) & ~mbist_close;
  assign last_known = last_valid_q & ~redir_valid_q;
  assign cross0 = beat_take & (~last_known | (beat_vpn0_q != last_vpn_q));
  assign cross1 = beat_take & beat_vpn1_valid_q & (beat_vpn1_q != beat_vpn0_q);

  // FILTER AND QUEUE LOOKUP
  // The queue entries that an epoch change removes in this cycle no longer count.
  logic [FILTER_DEPTH-1:0] filter_live;
  logic [QUEUE_DEPTH-1:0]  queue_held;
  logic                    hit0;
  logic                    hit1;

  assign filter_live = inv_valid ? '0 : filter_valid_q;
  assign queue_held = epoch_change ? '0 : queue_valid_q;

  always_comb begin
    hit0 = 1'b0;
    hit1 = 1'b0;
    for (int j = 0; j < FILTER_DEPTH; j++) begin
      hit0 = hit0 | (filter_live[j] & (filter_vpn_q[j] == beat_vpn0_q));
      hit1 = hit1 | (filter_live[j] & (filter_vpn_q[j] == beat_vpn1_q));
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      hit0 = hit0 | (queue_held[i] & (queue_vpn_q[i] == beat_vpn0_q));
      hit1 = hit1 | (queue_held[i] & (queue_vpn_q[i] == beat_vpn1_q));
    end
  end

  // QUEUE INSERT
  // Space is counted before the pool's pop of this cycle, so a full queue drops even when its
  // head leaves at the same edge.
  logic                   push0;
  logic                   push1;
  logic                   pop;
  logic [QUEUE_DEPTH-1:0] count_after0;
  logic [QUEUE_DEPTH-1:0] kept;
  logic [QUEUE_DEPTH-1:0] kept_after0;
  logic [QUEUE_DEPTH-1:0] kept_after1;
  logic [QUEUE_DEPTH-1:0] write0;
  logic [QUEUE_DEPTH-1:0] write1;

  assign push0 = cross0 & ~hit0 & ~queue_held[QUEUE_DEPTH-1] & cfg_lookahead_en;
  assign count_after0 = push0 ? {queue_held[QUEUE_DEPTH-2:0], 1'b1} : queue_held;
  assign push1 = cross1 & ~hit1 & ~count_after0[QUEUE_DEPTH-1] & cfg_lookahead_en;

  assign pop = queue_held[0] & la_ready;
  assign kept = pop ? (queue_held >> 1) : queue_held;
  assign kept_after0 = push0 ? {kept[QUEUE_DEPTH-2:0], 1'b1} : kept;
  assign kept_after1 = push1 ? {kept_after0[QUEUE_DEPTH-2:0], 1'b1} : kept_after0;
  assign write0 = push0 ? (~kept & {kept[QUEUE_DEPTH-2:0], 1'b1}) : '0;
  assign write1 = push1 ? (~kept_after0 & {kept_after0[QUEUE_DEPTH-2:0], 1'b1}) : '0;

  always_ff @(posedge gclk) begin
    if (rst | mbist_clear) begin
      queue_valid_q <= '0;
    end else begin
      queue_valid_q <= kept_after1;
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
      if (write0[i]) begin
        queue_vpn_q[i] <= beat_vpn0_q;
      end else if (write1[i]) begin
        queue_vpn_q[i] <= beat_vpn1_q;
      end else if (pop & queue_held[i+1]) begin
        queue_vpn_q[i] <= queue_vpn_q[i+1];
      end
    end
    if (write0[QUEUE_DEPTH-1]) begin
      queue_vpn_q[QUEUE_DEPTH-1] <= beat_vpn0_q;
    end else if (write1[QUEUE_DEPTH-1]) begin
      queue_vpn_q[QUEUE_DEPTH-1] <= beat_vpn1_q;
    end
  end

  // FILTER INSERT
  logic [3:0]              filter_slot1;
  logic [FILTER_DEPTH-1:0] filter_write0;
  logic [FILTER_DEPTH-1:0] filter_write1;

  assign filter_slot1 = filter_next_q + {3'd0, push0};

  always_comb begin
    for (int j = 0; j < FILTER_DEPTH; j++) begin
      filter_write0[j] = push0 & (filter_next_q == 4'(j));
      filter_write1[j] = push1 & (filter_slot1 == 4'(j));
    end
  end

  always_ff @(posedge gclk) begin
    if (rst | mbist_clear) begin
      filter_valid_q <= '0;
      filter_next_q <= '0;
    end else begin
      filter_valid_q <= filter_live | filter_write0 | filter_write1;
      filter_next_q <= filter_slot1 + {3'd0, push1};
    end
  end

  always_ff @(posedge gclk) begin
    for (int j = 0; j < FILTER_DEPTH; j++) begin
      if (filter_write0[j]) begin
        filter_vpn_q[j] <= beat_vpn0_q;
      end else if (filter_write1[j]) begin
        filter_vpn_q[j] <= beat_vpn1_q;
      end
    end
  end

  // EPOCH AND LAST PAGE
  always_ff @(posedge gclk) begin
    if (rst) begin
      epoch_q <= '0;
    end else begin
      epoch_q <= epoch_next;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst | mbist_clear) begin
      last_valid_q <= 1'b0;
    end else if (beat_take) begin
      last_valid_q <= 1'b1;
    end else if (redir_valid_q) begin
      last_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (beat_take) begin
      last_vpn_q <= beat_vpn1_valid_q ? beat_vpn1_q : beat_vpn0_q;
    end
  end

endmodule
