// Behavioural models of the ASAP7 cells that the RTL instantiates by name.

// CLOCK GATE
module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

// DELAY CELLS
// Rising-edge delays at SS with 0.3 fF of wire, as in the delay line.
module HB4xp67_ASAP7_75t_L (
  output logic Y,
  input  logic A
);

  assign #65ps Y = A;

endmodule

module HB3xp67_ASAP7_75t_L (
  output logic Y,
  input  logic A
);

  assign #57ps Y = A;

endmodule

// CLOCK MUX CELLS
module INVx1_ASAP7_75t_L (
  output logic Y,
  input  logic A
);

  assign Y = !A;

endmodule

module AO22x2_ASAP7_75t_L (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
