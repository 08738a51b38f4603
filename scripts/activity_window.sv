module activity_window;
  timeunit 1ns;
  timeprecision 1ps;

  longint end_ns;

  // The run ends at +window_end_ns, so that the activity covers one window only.
  initial begin
    if ($value$plusargs("window_end_ns=%d", end_ns)) begin
      #(end_ns * 1ns);
      $display("WINDOW END %0d ns", end_ns);
      $finish;
    end
  end

endmodule

bind zincite_itp_tb activity_window u_activity_window ();
