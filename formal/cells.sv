// Kit cells of the lane clock mux, from their function, for the formal harness only

module INVx1_ASAP7_75t_SL (
  input  logic A,
  output logic Y
);
  assign Y = ~A;
endmodule

module OR2x2_ASAP7_75t_SL (
  input  logic A,
  input  logic B,
  output logic Y
);
  assign Y = A | B;
endmodule

module AO22x2_ASAP7_75t_SL (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

// The enable latch is transparent while CLK is low
module ICGx2_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_q;

  always_latch begin
    if (!CLK) begin
      enable_q = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_q;
endmodule
