// AHB-Lite registers on the fabric clock, with configuration and counter crossings to the core.
module itp_regs
  import itp_pkg::*;
(
  // FABRIC SIDE
  input  logic                   fab_clk,
  input  logic                   fab_rst,
  input  logic                   ahb_hsel,
  input  logic [31:0]            ahb_haddr,
  input  logic                   ahb_hwrite,
  // Lint waiver: htrans[0] only tells SEQ from NONSEQ, which are served alike.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]             ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]             ahb_hsize,
  // Lint waiver: no register field lies above bit 11 of the write data.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,

  // CORE SIDE
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  output logic                   cfg_lookahead_en,
  output logic                   cfg_delta_en,
  output logic                   cfg_learn_en,
  output logic [1:0]             cfg_conf_thresh,
  output logic [1:0]             cfg_depth_limit,
  output logic [3:0]             cfg_la_limit,
  input  logic                   ev_request,
  input  logic                   ev_hit,
  input  logic                   ev_walk_demand,
  input  logic                   ev_walk_lookahead,
  input  logic                   ev_walk_delta,
  input  logic                   ev_fill_drop,
  input  logic                   ev_merge_sent,
  input  logic                   ev_merge_drop
);

  localparam logic [31:0] ID_VALUE = 32'h2171_7001;
  localparam logic [1:0] CONF_THRESH_RESET = 2'd2;
  localparam logic [1:0] DEPTH_LIMIT_RESET = 2'd3;
  localparam logic [3:0] LA_LIMIT_RESET = 4'(NUM_WALKERS - 2);
  localparam int CFG_W = 11;

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_ACCESS,
    BUS_DONE,
    BUS_ERROR1,
    BUS_ERROR2
  } bus_state_t;

  // Configuration bundle: {la_limit, depth_limit, conf_thresh, learn_en, delta_en, lookahead_en}
  typedef logic [CFG_W-1:0] cfg_t;

  // CROSSINGS INTO THE FABRIC
  logic cfg_ack;
  logic cfg_fresh;
  logic snap_ack;
  logic cfg_ack_seen;
  logic cfg_fresh_seen;
  logic snap_ack_seen;

  itp_sync u_cfg_ack_sync (
    .clk (fab_clk),
    .rst (fab_rst),
    .d   (cfg_ack),
    .q   (cfg_ack_seen)
  );

  itp_sync u_cfg_fresh_sync (
    .clk (fab_clk),
    .rst (fab_rst),
    .d   (cfg_fresh),
    .q   (cfg_fresh_seen)
  );

  itp_sync u_snap_ack_sync (
    .clk (fab_clk),
    .rst (fab_rst),
    .d   (snap_ack),
    .q   (snap_ack_seen)
  );

  // FABRIC CLOCK GATE
  // The gate opens on the raw select, so the address phase is captured while
  // an idle bus stops the clock.
  bus_state_t bus_state;
  logic       fab_busy;
  logic       fab_gclk;
  logic       cfg_dirty;
  logic       cfg_req;
  logic       snap_pending;
  logic       snap_req;

  assign fab_busy = (bus_state != BUS_IDLE) | !ahb_hreadyout | cfg_dirty | cfg_req | cfg_ack_seen
                  | cfg_fresh_seen | snap_pending | snap_req | snap_ack_seen;

  itp_clock_gate u_fab_gate (
    .clk     (fab_clk),
    .en      (fab_rst | ahb_hsel | fab_busy),
    .test_en (scan_en),
    .gclk    (fab_gclk)
  );

  // ADDRESS PHASE
  logic        start;
  logic [31:0] addr_q;
  logic        write_q;
  logic [2:0]  size_q;
  logic [2:0]  wdata_low;
  logic [1:0]  wdata_depth;
  logic [3:0]  wdata_limit;

  assign start = ahb_hsel & ahb_hready & ahb_htrans[1];

  always_ff @(posedge fab_gclk) begin
    if (start) begin
      addr_q <= ahb_haddr;
      write_q <= ahb_hwrite;
      size_q <= ahb_hsize;
    end
  end

  // Write data is valid in the first data-phase cycle, which always waits.
  always_ff @(posedge fab_gclk) begin
    if (bus_state == BUS_ACCESS && write_q) begin
      wdata_low <= ahb_hwdata[2:0];
      wdata_depth <= ahb_hwdata[5:4];
      wdata_limit <= ahb_hwdata[11:8];
    end
  end

  // DECODE
  logic       bad_access;
  logic [9:0] word;

  assign bad_access = (size_q != 3'b010) || (addr_q[1:0] != 2'b00) || (addr_q[31:12] != 20'd0);
  assign word = addr_q[11:2];

  // REGISTERS
  logic        lookahead_en;
  logic        delta_en;
  logic        learn_en;
  logic [1:0]  conf_thresh;
  logic [1:0]  depth_limit;
  logic [3:0]  la_limit;
  logic [31:0] count_fab [8];
  logic [31:0] count_snap [8];
  logic        write_ctrl;
  logic        write_tune;
  logic        write_snap;
  logic        cfg_start;
  logic        snap_start;
  logic        snap_busy;
  logic        cfg_busy;
  cfg_t        cfg_now;
  cfg_t        cfg_send;

  assign write_ctrl = (bus_state == BUS_DONE) && write_q && (word == 10'h001);
  assign write_tune = (bus_state == BUS_DONE) && write_q && (word == 10'h002);
  assign write_snap = (bus_state == BUS_DONE) && write_q && (word == 10'h003) && wdata_low[0];
  assign cfg_now = {la_limit, depth_limit, conf_thresh, learn_en, delta_en, lookahead_en};
  assign cfg_start = (cfg_dirty || cfg_fresh_seen) && !cfg_req && !cfg_ack_seen;
  assign snap_start = snap_pending && !snap_req && !snap_ack_seen;
  assign snap_busy = snap_pending | snap_req | snap_ack_seen;
  assign cfg_busy = cfg_dirty | cfg_req | cfg_ack_seen | cfg_fresh_seen;

  always_ff @(posedge fab_gclk) begin
    if (fab_rst) begin
      lookahead_en <= 1'b1;
      delta_en <= 1'b1;
      learn_en <= 1'b1;
      conf_thresh <= CONF_THRESH_RESET;
      depth_limit <= DEPTH_LIMIT_RESET;
      la_limit <= LA_LIMIT_RESET;
    end else begin
      if (write_ctrl) begin
        lookahead_en <= wdata_low[0];
        delta_en <= wdata_low[1];
        learn_en <= wdata_low[2];
      end
      if (write_tune) begin
        conf_thresh <= wdata_low[1:0];
        depth_limit <= wdata_depth;
        la_limit <= wdata_limit;
      end
    end
  end

  // CONFIGURATION HANDSHAKE
  // A send starts after every register write and whenever the core reports a
  // fresh reset. The bundle stays in cfg_send until the core acknowledges.
  always_ff @(posedge fab_gclk) begin
    if (fab_rst) begin
      cfg_dirty <= 1'b1;
      cfg_req <= 1'b0;
    end else begin
      if (cfg_start) begin
        cfg_dirty <= 1'b0;
        cfg_req <= 1'b1;
      end else if (cfg_req && cfg_ack_seen) begin
        cfg_req <= 1'b0;
      end
      if (write_ctrl || write_tune) begin
        cfg_dirty <= 1'b1;
      end
    end
  end

  always_ff @(posedge fab_gclk) begin
    if (cfg_start) begin
      cfg_send <= cfg_now;
    end
  end

  // SNAPSHOT HANDSHAKE
  always_ff @(posedge fab_gclk) begin
    if (fab_rst) begin
      snap_pending <= 1'b0;
      snap_req <= 1'b0;
    end else begin
      if (snap_start) begin
        snap_pending <= 1'b0;
        snap_req <= 1'b1;
      end else if (snap_req && snap_ack_seen) begin
        snap_req <= 1'b0;
      end
      if (write_snap) begin
        snap_pending <= 1'b1;
      end
    end
  end

  // The core holds its snapshot from its acknowledge until the request falls.
  for (genvar index = 0; index < 8; index++) begin : g_count_fab
    always_ff @(posedge fab_gclk) begin
      if (fab_rst) begin
        count_fab[index] <= '0;
      end else if (snap_req && snap_ack_seen) begin
        count_fab[index] <= count_snap[index];
      end
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (word)
      10'h000: read_value = ID_VALUE;
      10'h001: read_value = {29'd0, learn_en, delta_en, lookahead_en};
      10'h002: read_value = {20'd0, la_limit, 2'd0, depth_limit, 2'd0, conf_thresh};
      10'h003: read_value = {30'd0, cfg_busy, snap_busy};
      10'h004: read_value = count_fab[0];
      10'h005: read_value = count_fab[1];
      10'h006: read_value = count_fab[2];
      10'h007: read_value = count_fab[3];
      10'h008: read_value = count_fab[4];
      10'h009: read_value = count_fab[5];
      10'h00a: read_value = count_fab[6];
      10'h00b: read_value = count_fab[7];
      default: read_value = 32'd0;
    endcase
  end

  // BUS RESPONSE
  // Every transfer waits one cycle so that the response comes from registered
  // inputs. An error response is one wait cycle and the two ERROR cycles.
  always_ff @(posedge fab_gclk) begin
    if (fab_rst) begin
      bus_state <= BUS_IDLE;
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
    end else begin
      case (bus_state)
        BUS_ACCESS: begin
          if (bad_access) begin
            bus_state <= BUS_ERROR1;
            ahb_hresp <= 1'b1;
          end else begin
            bus_state <= BUS_DONE;
            ahb_hreadyout <= 1'b1;
          end
        end

        BUS_ERROR1: begin
          bus_state <= BUS_ERROR2;
          ahb_hreadyout <= 1'b1;
        end

        default: begin
          ahb_hresp <= 1'b0;
          if (start) begin
            bus_state <= BUS_ACCESS;
            ahb_hreadyout <= 1'b0;
          end else begin
            bus_state <= BUS_IDLE;
            ahb_hreadyout <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge fab_gclk) begin
    if (fab_rst) begin
      ahb_hrdata <= '0;
    end else if (bus_state == BUS_ACCESS && !bad_access && !write_q) begin
      ahb_hrdata <= read_value;
    end
  end

  // CROSSINGS INTO THE CORE
  logic cfg_req_seen;
  logic snap_req_seen;

  itp_sync u_cfg_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (cfg_req),
    .q   (cfg_req_seen)
  );

  itp_sync u_snap_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (snap_req),
    .q   (snap_req_seen)
  );

  // CORE CLOCK GATE
  logic [7:0] events;
  logic [7:0] events_q;
  logic       core_gclk;

  assign events = {ev_merge_drop, ev_merge_sent, ev_fill_drop, ev_walk_delta,
                   ev_walk_lookahead, ev_walk_demand, ev_hit, ev_request};

  itp_clock_gate u_core_gate (
    .clk     (clk),
    .en      (rst | (|events) | (|events_q) | (cfg_req_seen ^ cfg_ack) | (snap_req_seen ^ snap_ack)),
    .test_en (scan_en),
    .gclk    (core_gclk)
  );

  // CONFIGURATION
  // After a core reset the defaults apply and cfg_fresh asks the fabric side
  // to send the programmed bundle again.
  always_ff @(posedge core_gclk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
      cfg_fresh <= 1'b1;
      cfg_lookahead_en <= 1'b1;
      cfg_delta_en <= 1'b1;
      cfg_learn_en <= 1'b1;
      cfg_conf_thresh <= CONF_THRESH_RESET;
      cfg_depth_limit <= DEPTH_LIMIT_RESET;
      cfg_la_limit <= LA_LIMIT_RESET;
    end else if (cfg_req_seen && !cfg_ack) begin
      cfg_ack <= 1'b1;
      cfg_fresh <= 1'b0;
      {cfg_la_limit, cfg_depth_limit, cfg_conf_thresh, cfg_learn_en, cfg_delta_en, cfg_lookahead_en} <= cfg_send;
    end else if (!cfg_req_seen && cfg_ack) begin
      cfg_ack <= 1'b0;
    end
  end

  // COUNTERS
  logic [31:0] count [8];

  always_ff @(posedge core_gclk) begin
    if (rst) begin
      events_q <= '0;
    end else begin
      events_q <= events;
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_count
    always_ff @(posedge core_gclk) begin
      if (rst) begin
        count[index] <= '0;
      end else if (events_q[index]) begin
        count[index] <= count[index] + 32'd1;
      end
    end
  end

  // SNAPSHOT
  always_ff @(posedge core_gclk) begin
    if (rst) begin
      snap_ack <= 1'b0;
    end else if (snap_req_seen && !snap_ack) begin
      snap_ack <= 1'b1;
    end else if (!snap_req_seen && snap_ack) begin
      snap_ack <= 1'b0;
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_count_snap
    always_ff @(posedge core_gclk) begin
      if (snap_req_seen && !snap_ack) begin
        count_snap[index] <= count[index];
      end
    end
  end

endmodule
