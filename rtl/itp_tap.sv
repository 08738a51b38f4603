// IEEE 1149.1 TAP controller with IDCODE, BYPASS and the MBIST data registers.
module itp_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        mbist_start,
  input  logic        mbist_done,
  input  logic [11:0] mbist_fail_all
);

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;
  localparam logic [31:0] IDCODE = 32'h0171_7001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  // RESET AND DONE SYNCHRONIZERS
  // The TAP is not scanned, so its reset never bypasses the synchronizer. The
  // done synchronizer needs no reset and keeps the TAP reset purely
  // asynchronous.
  logic tap_rst;
  logic done_seen;

  itp_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_reset_sync (
    .clk       (tck),
    .rst_n     (trst_n),
    .test_mode (1'b0),
    .rst       (tap_rst)
  );

  itp_sync u_done_sync (
    .clk (tck),
    .rst (1'b0),
    .d   (mbist_done),
    .q   (done_seen)
  );

  // CONTROLLER
  state_t state;
  state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or posedge tap_rst) begin
    if (tap_rst) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir;
  logic [3:0] ir_shift;

  always_ff @(posedge tck or posedge tap_rst) begin
    if (tap_rst) begin
      ir_shift <= '0;
      ir <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: ir <= IR_IDCODE;
        CAPTURE_IR:       ir_shift <= 4'b0001;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        ir <= ir_shift;
        default:          ;
      endcase
    end
  end

  // DATA REGISTERS
  // One shift register serves every data register, with TDI entering at the
  // top bit of the selected length. MBIST_STATUS takes the fail bits only
  // once done has been seen, because they are stable only then.
  logic [31:0] dr_shift;

  always_ff @(posedge tck or posedge tap_rst) begin
    if (tap_rst) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE:       dr_shift <= IDCODE;
        IR_MBIST_CTRL:   dr_shift <= {31'd0, mbist_start};
        IR_MBIST_STATUS: dr_shift <= {19'd0, done_seen ? mbist_fail_all : 12'd0, done_seen};
        default:         dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE:       dr_shift <= {tdi, dr_shift[31:1]};
        IR_MBIST_STATUS: dr_shift[12:0] <= {tdi, dr_shift[12:1]};
        default:         dr_shift[0] <= tdi;
      endcase
    end
  end

  always_ff @(posedge tck or posedge tap_rst) begin
    if (tap_rst) begin
      mbist_start <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_start <= 1'b0;
    end else if (state == UPDATE_DR && ir == IR_MBIST_CTRL) begin
      mbist_start <= dr_shift[0];
    end
  end

  // TEST DATA OUT
  always_ff @(negedge tck or posedge tap_rst) begin
    if (tap_rst) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
