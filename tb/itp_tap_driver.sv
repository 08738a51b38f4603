module itp_tap_driver
  import itp_bench_pkg::*;
(
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LOGIC_RESET = 0;
  localparam int SHIFT_IR = 1;
  localparam int SHIFT_DR = 2;
  localparam int IDLE_CLOCK = 3;
  localparam int SHIFT_DR_PAUSED = 4;
  localparam int SHIFT_IR_PAUSED = 5;
  localparam int SHIFT_DR_REPEAT = 6;

  typedef struct {
    int        kind;
    int        length;
    int        count;
    bit [63:0] data;
  } job_t;

  job_t        jobs[$];
  int unsigned issued = 0;
  int unsigned completed = 0;
  bit [63:0]   out_of [int unsigned];

  // REPEATED DR SCANS
  // dr_selected marks the edge that first enters Select-DR-Scan, and each
  // capture keeps the time of the edge that loads it.
  event        dr_selected;
  bit [63:0]   repeat_out[$];
  realtime     repeat_time[$];

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  function automatic bit busy();
    return jobs.size() > 0;
  endfunction

  // One TCK: new TMS and TDI at the falling edge, TDO taken at the rising edge. TDO is low in
  // every state but Shift-IR and Shift-DR.
  task automatic step(input bit tms_value, input bit tdi_value, input bit shifting, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    if (!shifting && tdo !== 1'b0)
      bench_fail("tdo is not low outside Shift-IR and Shift-DR");
  endtask

  always begin
    job_t      job;
    bit [63:0] data_out;
    bit        value;
    bit        paused;
    @(posedge tck);
    if (jobs.size() > 0) begin
      job = jobs[0];
      paused = (job.kind == SHIFT_DR_PAUSED) || (job.kind == SHIFT_IR_PAUSED);
      data_out = '0;
      case (job.kind)
        // Five TCK with TMS high reach Test-Logic-Reset from any state.
        LOGIC_RESET: begin
          repeat (5)
            step(1'b1, 1'b0, 1'b0, value);
          step(1'b0, 1'b0, 1'b0, value);
        end
        IDLE_CLOCK: step(1'b0, 1'b0, 1'b0, value);
        // Capture, Shift, Exit1, Update and straight back through Select-DR-Scan, without
        // Run-Test/Idle between the scans.
        SHIFT_DR_REPEAT: begin
          repeat_out.delete();
          repeat_time.delete();
          step(1'b1, 1'b0, 1'b0, value);
          -> dr_selected;
          for (int n = 0; n < job.count; n++) begin
            step(1'b0, 1'b0, 1'b0, value);
            step(1'b0, 1'b0, 1'b0, value);
            repeat_time.push_back($realtime);
            for (int i = 0; i < job.length; i++) begin
              step(i == job.length - 1, job.data[i], 1'b1, value);
              data_out[i] = value;
            end
            repeat_out.push_back(data_out);
            step(1'b1, 1'b0, 1'b0, value);
            step(n < job.count - 1, 1'b0, 1'b0, value);
          end
        end
        // From Run-Test/Idle through Shift to Run-Test/Idle, LSB first.
        default: begin
          step(1'b1, 1'b0, 1'b0, value);
          if (job.kind == SHIFT_IR || job.kind == SHIFT_IR_PAUSED)
            step(1'b1, 1'b0, 1'b0, value);
          step(1'b0, 1'b0, 1'b0, value);
          step(1'b0, 1'b0, 1'b0, value);
          for (int i = 0; i < job.length; i++) begin
            step(i == job.length - 1 || (paused && i == job.length / 2 - 1), job.data[i], 1'b1, value);
            data_out[i] = value;
            // Exit1, Pause twice, Exit2 and back to Shift halfway through.
            if (paused && i == job.length / 2 - 1) begin
              step(1'b0, 1'b0, 1'b0, value);
              step(1'b0, 1'b0, 1'b0, value);
              step(1'b1, 1'b0, 1'b0, value);
              step(1'b0, 1'b0, 1'b0, value);
            end
          end
          step(1'b1, 1'b0, 1'b0, value);
          step(1'b0, 1'b0, 1'b0, value);
        end
      endcase
      out_of[completed + 1] = data_out;
      void'(jobs.pop_front());
      completed++;
    end
  end

  task automatic run(input int kind, input int length, input bit [63:0] data_in, output bit [63:0] data_out,
                     input int count = 1);
    job_t        job;
    int unsigned ticket;
    job.kind = kind;
    job.length = length;
    job.count = count;
    job.data = data_in;
    jobs.push_back(job);
    issued++;
    ticket = issued;
    while (completed < ticket)
      @(posedge tck);
    data_out = out_of[ticket];
    out_of.delete(ticket);
  endtask

  task automatic logic_reset();
    bit [63:0] unused;
    run(LOGIC_RESET, 0, '0, unused);
  endtask

  task automatic idle_clock();
    bit [63:0] unused;
    run(IDLE_CLOCK, 0, '0, unused);
  endtask

  task automatic shift_ir(input bit [3:0] code, output bit [3:0] captured);
    bit [63:0] out;
    run(SHIFT_IR, 4, {60'b0, code}, out);
    captured = out[3:0];
  endtask

  task automatic shift_dr(input int length, input bit [63:0] data_in, output bit [63:0] data_out);
    run(SHIFT_DR, length, data_in, data_out);
  endtask

  task automatic shift_ir_paused(input bit [3:0] code, output bit [3:0] captured);
    bit [63:0] out;
    run(SHIFT_IR_PAUSED, 4, {60'b0, code}, out);
    captured = out[3:0];
  endtask

  task automatic shift_dr_paused(input int length, input bit [63:0] data_in, output bit [63:0] data_out);
    run(SHIFT_DR_PAUSED, length, data_in, data_out);
  endtask

  // Scans of one DR from Run-Test/Idle, back to back, each capture with the time of its edge.
  task automatic shift_dr_repeat(input int length, input int count, output bit [63:0] data_out[$],
                                 output realtime captured_at[$]);
    bit [63:0] unused;
    run(SHIFT_DR_REPEAT, length, '0, unused, count);
    data_out = repeat_out;
    captured_at = repeat_time;
  endtask

endmodule
