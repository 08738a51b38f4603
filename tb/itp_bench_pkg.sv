package itp_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // TRANSLATION RESULT
  typedef struct packed {
    bit        fault;
    bit        retry;
    bit        size;      // 1 for 2 MB and 1 GB leaves
    bit        huge1g;
    bit [39:0] ppn;
    bit [7:0]  attr;
    bit        leaf_4k;   // a 4 KB leaf line was read (learning event)
    bit [45:0] leaf_line;
    bit [55:0] leaf_payload;
  } xlate_t;

  // FAILURE REPORTING
  int unsigned error_count = 0;
  int unsigned error_limit = 4;

  function automatic void bench_fail(string reason);
    error_count++;
    $display("BENCH FAIL %s (at %0t)", reason, $time);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL stopping after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic string xlate_text(xlate_t x);
    if (x.retry)
      return "retry";
    if (x.fault)
      return "fault";
    return $sformatf("ppn %h attr %h size %0d", x.ppn, x.attr, x.size);
  endfunction

  // Responses compare on the fields that the port carries.
  function automatic bit xlate_same(xlate_t a, xlate_t b);
    return a.fault == b.fault && a.retry == b.retry && a.size == b.size && a.ppn == b.ppn && a.attr == b.attr;
  endfunction

endpackage
