// One page walker: walk state, captured context and the result it holds for its demands.
module itp_walker_fsm
  import itp_pkg::*;
#(
  parameter int LINGER = 6
) (
  input  logic                  clk,
  input  logic                  rst,

  // DISPATCH AND JOINS
  input  logic                  start,
  input  logic [1:0]            start_kind,
  input  logic                  start_retry,
  input  logic [ASID_W-1:0]     start_asid,
  input  logic [VPN_W-1:0]      start_vpn,
  input  logic [EPOCH_W-1:0]    start_epoch,
  input  logic [1:0]            start_depth,
  input  logic                  join_arrival,
  input  logic                  join_head,

  // CONTEXT
  input  logic [ASID_W-1:0]     ctx_asid,
  input  logic [PPN_W-1:0]      ctx_root,
  input  logic                  inv_valid,
  input  logic [EPOCH_W-1:0]    epoch_cur,

  // WALK CACHE
  input  logic                  wc_grant,
  input  logic                  wc_rsp_hit,
  input  logic [2:0]            wc_rsp_level,
  input  logic [PPN_W-1:0]      wc_rsp_ptr,
  input  logic [2:0]            wc_rsp_perm,

  // L2 READS
  input  logic                  rd_grant,
  input  logic                  beat_hit,
  input  logic                  beat_continue,
  input  logic                  beat_line_next,
  input  logic                  beat_result,
  input  logic                  beat_done,
  input  logic [PPN_W-1:0]      beat_ptr,
  input  logic [2:0]            beat_perm,
  input  logic [4:0]            beat_flags,
  input  logic                  beat_size,
  input  logic                  beat_fault,

  // RESPONSES
  input  logic                  rsp_grant,

  // STATE
  output logic                  busy,
  output logic                  live,
  output logic                  join_ok,
  output logic                  prefetch,
  output logic                  stale_now,
  output logic                  line_phase,
  output logic                  wc_req,
  output logic                  rd_req,
  output logic                  rsp_req,
  output logic [1:0]            kind,
  output logic [ASID_W-1:0]     asid,
  output logic [VPN_W-1:0]      vpn,
  output logic [PPN_W-1:0]      ptr,
  output logic [2:0]            level,
  output logic [2:0]            perm,
  output logic [4:0]            flags,
  output logic                  size,
  output logic                  fault,
  output logic                  retry,
  output logic [1:0]            depth,
  output logic [1:0]            line,
  output logic [LINE_W-1:0]     rd_addr,
  output logic [2:0]            rd_slot
);

  typedef enum logic [2:0] {
    FREE,
    WC_REQ,
    WC_WAIT,
    RD_REQ,
    RD_WAIT,
    RESPOND
  } state_t;

  // Two joins can land in one cycle, so a join needs room for both.
  localparam logic [3:0] COUNT_ROOM = 4'd14;
  // The fill leaves the pool one cycle after the result is taken, and LINGER counts from there.
  localparam logic [2:0] LINGER_START = 3'(LINGER + 1);
  localparam logic [2:0] ROOT_PERM = 3'b011;

  state_t             state_q;
  state_t             state_d;
  logic [1:0]         kind_q;
  logic               stale_q;
  logic               retry_q;
  logic [3:0]         count_q;
  logic [3:0]         count_d;
  logic [2:0]         linger_q;
  logic [ASID_W-1:0]  asid_q;
  logic [VPN_W-1:0]   vpn_q;
  logic [EPOCH_W-1:0] epoch_q;
  logic [1:0]         depth_q;
  logic [PPN_W-1:0]   ptr_q;
  logic [2:0]         level_q;
  logic [2:0]         perm_q;
  logic [4:0]         flags_q;
  logic               size_q;
  logic               fault_q;
  logic [1:0]         line_q;

  // RETURNS
  // A stale demand restarts from the current root, and any other stale walk is dropped.
  logic demand;
  logic walk_return;
  logic stale_return;
  logic restart;
  logic retry_now;
  logic drop;
  logic wc_ok;
  logic wc_root;
  logic advance;
  logic finish;
  logic done;
  logic respond_done;

  assign demand = kind_q == WALK_DEMAND;
  assign stale_now = stale_q || inv_valid || (kind_q == WALK_LOOKAHEAD && epoch_q != epoch_cur);
  assign walk_return = wc_rsp_hit || beat_hit;
  assign stale_return = walk_return && stale_now;
  assign restart = stale_return && demand && asid_q == ctx_asid;
  assign retry_now = stale_return && demand && asid_q != ctx_asid;
  assign drop = stale_return && !demand;
  assign wc_ok = wc_rsp_hit && !stale_now;
  assign wc_root = wc_rsp_level == 3'd5;
  assign advance = beat_hit && !stale_now && (beat_continue || beat_line_next);
  assign finish = beat_hit && !stale_now && beat_result;
  assign done = beat_hit && !stale_now && beat_done;
  assign respond_done = count_d == 4'd0 && (linger_q == 3'd0 || stale_q);

  // STATE
  always_comb begin
    state_d = state_q;
    case (state_q)
      FREE: begin
        if (start && start_retry)
          state_d = RESPOND;
        else if (start)
          state_d = WC_REQ;
      end
      WC_REQ: begin
        if (wc_grant)
          state_d = WC_WAIT;
      end
      RD_REQ: begin
        if (rd_grant)
          state_d = RD_WAIT;
      end
      WC_WAIT,
      RD_WAIT: begin
        if (restart)
          state_d = WC_REQ;
        else if (retry_now || finish)
          state_d = RESPOND;
        else if (drop || done)
          state_d = FREE;
        else if (wc_ok || advance)
          state_d = RD_REQ;
      end
      RESPOND: begin
        if (respond_done)
          state_d = FREE;
      end
      default: state_d = FREE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst)
      state_q <= FREE;
    else
      state_q <= state_d;
  end

  // KIND, STALE AND RETRY
  always_ff @(posedge clk) begin
    if (rst)
      kind_q <= WALK_DEMAND;
    else if (start)
      kind_q <= start_kind;
    else if (join_arrival || join_head)
      kind_q <= WALK_DEMAND;
  end

  always_ff @(posedge clk) begin
    if (rst)
      stale_q <= 1'b0;
    else if (start || restart)
      stale_q <= 1'b0;
    else if (inv_valid && state_q != FREE)
      stale_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      retry_q <= 1'b0;
    else if (start)
      retry_q <= start_retry;
    else if (retry_now)
      retry_q <= 1'b1;
  end

  // RESPONSES OWED
  always_comb begin
    count_d = count_q;
    if (start && start_kind == WALK_DEMAND)
      count_d = 4'd1;
    else if (start)
      count_d = 4'd0;
    count_d = count_d + {3'b0, join_arrival} + {3'b0, join_head} - {3'b0, rsp_grant};
  end

  always_ff @(posedge clk) begin
    if (rst)
      count_q <= '0;
    else
      count_q <= count_d;
  end

  always_ff @(posedge clk) begin
    if (rst)
      linger_q <= '0;
    else if (finish)
      linger_q <= LINGER_START;
    else if (start || retry_now)
      linger_q <= '0;
    else if (state_q == RESPOND && linger_q != 3'd0)
      linger_q <= linger_q - 3'd1;
  end

  // WALK IDENTITY
  always_ff @(posedge clk) begin
    if (start) begin
      asid_q <= start_asid;
      vpn_q <= start_vpn;
      epoch_q <= start_epoch;
      depth_q <= start_depth;
    end
  end

  // TABLE POINTER, LEVEL AND PERMISSIONS
  always_ff @(posedge clk) begin
    if ((start && start_retry) || retry_now)
      ptr_q <= '0;
    else if (start || restart)
      ptr_q <= ctx_root;
    else if (wc_ok && !wc_root)
      ptr_q <= wc_rsp_ptr;
    else if (finish || (advance && beat_continue))
      ptr_q <= beat_ptr;
  end

  always_ff @(posedge clk) begin
    if (wc_ok)
      level_q <= wc_rsp_level;
    else if (advance && beat_continue)
      level_q <= level_q - 3'd1;
  end

  always_ff @(posedge clk) begin
    if ((start && start_retry) || retry_now)
      perm_q <= '0;
    else if (wc_ok && wc_root)
      perm_q <= ROOT_PERM;
    else if (wc_ok)
      perm_q <= wc_rsp_perm;
    else if (finish || (advance && beat_continue))
      perm_q <= beat_perm;
  end

  always_ff @(posedge clk) begin
    if (start)
      line_q <= '0;
    else if (advance && beat_line_next)
      line_q <= line_q + 2'd1;
  end

  // RESULT
  always_ff @(posedge clk) begin
    if ((start && start_retry) || retry_now) begin
      flags_q <= '0;
      size_q <= 1'b0;
      fault_q <= 1'b0;
    end else if (finish) begin
      flags_q <= beat_flags;
      size_q <= beat_size;
      fault_q <= beat_fault;
    end
  end

  // OUTPUTS
  assign busy = state_q != FREE;
  assign live = busy && kind_q != WALK_DELTA && !retry_q && !(state_q == RESPOND && stale_q);
  assign join_ok = live && count_q < COUNT_ROOM && !walk_return && !(state_q == RESPOND && inv_valid);
  assign prefetch = busy && kind_q != WALK_DEMAND;
  assign line_phase = kind_q == WALK_DELTA && level_q == 3'd1;
  assign wc_req = state_q == WC_REQ;
  assign rd_req = state_q == RD_REQ;
  assign rsp_req = state_q == RESPOND && count_q != 4'd0;
  assign kind = kind_q;
  assign asid = asid_q;
  assign vpn = vpn_q;
  assign ptr = ptr_q;
  assign level = level_q;
  assign perm = perm_q;
  assign flags = flags_q;
  assign size = size_q;
  assign fault = fault_q;
  assign retry = retry_q;
  assign depth = depth_q;
  assign line = line_q;

  // READ ADDRESS
  logic [8:0] index;

  always_comb begin
    case (level_q)
      3'd5: index = vpn_q[44:36];
      3'd4: index = vpn_q[35:27];
      3'd3: index = vpn_q[26:18];
      3'd2: index = vpn_q[17:9];
      default: index = vpn_q[8:0];
    endcase
  end

  assign rd_addr = line_phase ? {ptr_q, vpn_q[8:5], line_q} : {ptr_q, index[8:3]};
  assign rd_slot = index[2:0];

endmodule
