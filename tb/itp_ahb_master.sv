module itp_ahb_master (
  input  logic        hclk,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic        hwrite,
  output logic [1:0]  htrans,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  typedef struct {
    bit        write;
    bit [31:0] addr;
    bit [2:0]  size;
    bit [31:0] wdata;
  } command_t;

  command_t    commands[$];
  int unsigned issued = 0;
  int unsigned completed = 0;
  bit [31:0]   rdata_of [int unsigned];
  bit          error_of [int unsigned];
  bit          trace = 1'b0;

  // Single slave on the bus, so its own ready is the bus ready.
  assign hready = hreadyout;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    hwrite = 1'b0;
    htrans = IDLE;
    hsize = 3'd2;
    hwdata = '0;
    trace = $test$plusargs("trace");
  end

  function automatic bit busy();
    return commands.size() > 0;
  endfunction

  // Outputs change just after the rising edge, so that a clock gate opened by hsel latches its
  // enable in the low phase.
  always begin
    command_t command;
    int       guard;
    @(posedge hclk);
    if (commands.size() > 0) begin
      command = commands[0];
      guard = 0;

      // address phase
      #0.2;
      hsel = 1'b1;
      haddr = command.addr;
      hwrite = command.write;
      htrans = NONSEQ;
      hsize = command.size;
      do begin
        @(posedge hclk);
        guard++;
      end while (hreadyout !== 1'b1 && guard < 1000);

      // data phase
      #0.2;
      hsel = 1'b0;
      htrans = IDLE;
      hwrite = 1'b0;
      hwdata = command.wdata;
      do begin
        @(posedge hclk);
        guard++;
      end while (hreadyout !== 1'b1 && guard < 1000);
      rdata_of[completed + 1] = hrdata;
      error_of[completed + 1] = (hresp === 1'b1) || (guard >= 1000);
      if (trace)
        $display("%0t AHB %s %h size %0d wdata %h rdata %h error %0d", $time, command.write ? "write" : "read",
                 command.addr, command.size, command.wdata, hrdata, error_of[completed + 1]);
      void'(commands.pop_front());
      completed++;
    end
  end

  task automatic transfer(input bit write, input bit [31:0] addr, input bit [2:0] size, input bit [31:0] wdata,
                          output bit [31:0] rdata, output bit error);
    command_t    command;
    int unsigned ticket;
    command.write = write;
    command.addr = addr;
    command.size = size;
    command.wdata = wdata;
    commands.push_back(command);
    issued++;
    ticket = issued;
    while (completed < ticket)
      @(posedge hclk);
    rdata = rdata_of[ticket];
    error = error_of[ticket];
    rdata_of.delete(ticket);
    error_of.delete(ticket);
  endtask

  task automatic read(input bit [31:0] addr, output bit [31:0] data, output bit error);
    transfer(1'b0, addr, 3'd2, 32'd0, data, error);
  endtask

  task automatic write(input bit [31:0] addr, input bit [31:0] data, output bit error);
    bit [31:0] unused;
    transfer(1'b1, addr, 3'd2, data, unused, error);
  endtask

endmodule
