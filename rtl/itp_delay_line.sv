// Clock delay line with taps at 0, 250, 500 and 750 ps at the slow corner.
module itp_delay_line (
  input  logic       clk_in,
  output logic [3:0] tap
);

  // Each segment is four HB4 cells, about 250 ps for a rising edge at SS on
  // the routed layout: with three HB4 cells and one HB3 cell the steps came
  // to 223 to 239 ps there. The layout must keep these cells as
  // instantiated, because resizing or buffering them moves the steps.
  logic [3:0] segment_in;
  logic [2:0] link [3];

  assign segment_in[0] = clk_in;

  for (genvar segment = 0; segment < 3; segment++) begin : g_segment
    HB4xp67_ASAP7_75t_L u_cell0 (
      .A (segment_in[segment]),
      .Y (link[segment][0])
    );
    HB4xp67_ASAP7_75t_L u_cell1 (
      .A (link[segment][0]),
      .Y (link[segment][1])
    );
    HB4xp67_ASAP7_75t_L u_cell2 (
      .A (link[segment][1]),
      .Y (link[segment][2])
    );
    HB4xp67_ASAP7_75t_L u_cell3 (
      .A (link[segment][2]),
      .Y (segment_in[segment + 1])
    );
  end

  assign tap = segment_in;

endmodule
