// March C- controller for all twelve macros, with port closing before the run.
module itp_mbist
  import itp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // TAP SIDE
  input  logic                   mbist_start,
  output logic                   mbist_done,
  output logic [11:0]            mbist_fail_all,

  // UNITS
  output logic                   mbist_close,
  output logic                   mbist_clear,
  input  logic                   ptlb_quiet,
  input  logic                   pool_quiet,
  input  logic                   l2_quiet,
  input  logic                   delta_quiet,
  output mbist_bus_t             mbist_bus,
  input  logic [11:0]            mbist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    CLOSE,
    RUN,
    DRAIN,
    FINISH,
    DONE
  } state_t;

  // START SYNCHRONIZER
  logic start;

  itp_sync u_start_sync (
    .clk (clk),
    .rst (rst),
    .d   (mbist_start),
    .q   (start)
  );

  // CLOCK GATE
  state_t state;
  logic   gclk;

  itp_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (rst | start | (state != IDLE)),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // MARCH SEQUENCE
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0.
  logic [2:0] element;
  logic [7:0] address;
  logic       phase;                 // second operation of a read-write element
  logic       two_ops;
  logic       read_op;
  logic       write_bit;
  logic       expect_bit;
  logic       down;
  logic       next_down;
  logic       last_address;
  logic       last_op;

  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign read_op = (element == 3'd5) || (two_ops && !phase);
  assign write_bit = (element == 3'd1) || (element == 3'd3);
  assign expect_bit = (element == 3'd2) || (element == 3'd4);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign next_down = (element == 3'd2) || (element == 3'd3);
  assign last_address = down ? (address == 8'd0) : (address == 8'd255);
  assign last_op = !two_ops || phase;

  // CONTROL
  logic       all_quiet;
  logic [1:0] quiet_count;
  logic [2:0] drain_count;

  always_ff @(posedge gclk) begin
    if (rst) begin
      state <= IDLE;
      mbist_close <= 1'b0;
      mbist_clear <= 1'b0;
      mbist_done <= 1'b0;
      mbist_bus <= '0;
      all_quiet <= 1'b0;
      quiet_count <= '0;
      drain_count <= '0;
      element <= '0;
      address <= '0;
      phase <= 1'b0;
    end else begin
      all_quiet <= ptlb_quiet & pool_quiet & l2_quiet & delta_quiet;
      case (state)
        IDLE: begin
          quiet_count <= '0;
          if (start) begin
            mbist_close <= 1'b1;
            state <= CLOSE;
          end
        end

        // Every unit must report quiet in four samples in a row, which covers
        // work that is still being handed from one unit to the next.
        CLOSE: begin
          if (!start) begin
            mbist_close <= 1'b0;
            state <= IDLE;
          end else if (!all_quiet) begin
            quiet_count <= '0;
          end else if (quiet_count != 2'd3) begin
            quiet_count <= quiet_count + 2'd1;
          end else begin
            mbist_bus <= '0;
            mbist_bus.run <= 1'b1;
            mbist_bus.clear <= 1'b1;
            element <= '0;
            address <= '0;
            phase <= 1'b0;
            state <= RUN;
          end
        end

        RUN: begin
          mbist_bus.clear <= 1'b0;
          mbist_bus.ce <= 1'b1;
          mbist_bus.we <= !read_op;
          mbist_bus.addr <= address;
          mbist_bus.wbit <= write_bit;
          mbist_bus.cmp <= read_op;
          mbist_bus.ebit <= expect_bit;
          if (!last_op) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (!last_address) begin
              address <= down ? address - 8'd1 : address + 8'd1;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              address <= next_down ? 8'd255 : 8'd0;
            end else begin
              drain_count <= '0;
              state <= DRAIN;
            end
          end
        end

        // The last read sets its sticky fail bit three cycles after it leaves
        // the bus (wrapper stage, macro read and compare). Six are allowed.
        DRAIN: begin
          mbist_bus.ce <= 1'b0;
          mbist_bus.cmp <= 1'b0;
          drain_count <= drain_count + 3'd1;
          if (drain_count == 3'd5) begin
            mbist_bus.run <= 1'b0;
            mbist_clear <= 1'b1;
            state <= FINISH;
          end
        end

        FINISH: begin
          mbist_clear <= 1'b0;
          mbist_close <= 1'b0;
          mbist_done <= 1'b1;
          state <= DONE;
        end

        DONE: begin
          if (!start) begin
            mbist_done <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // RESULT
  // The TAP reads the fail bits across clock domains whenever its synchronized done is
  // high, which lasts two tck edges past the fall of done. A reset therefore leaves
  // them alone, and they change only where a run ends, while done is low.
  always_ff @(posedge gclk) begin
    if (!rst && state == DRAIN && drain_count == 3'd5) begin
      mbist_fail_all <= mbist_fail;
    end
  end

endmodule
