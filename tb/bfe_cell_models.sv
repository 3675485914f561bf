// Kit cell models for bench builds

module INVx2_ASAP7_75t_R (
    input  wire A,
    output wire Y
);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_R (
    input  wire A1,
    input  wire A2,
    input  wire B1,
    input  wire B2,
    output wire Y
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

// Latch open while CLK is low, as the Liberty view gives it
module ICGx2_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);
  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;
endmodule
