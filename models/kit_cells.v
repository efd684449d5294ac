module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latched;

  always @(*) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module AND2x2_ASAP7_75t_R (
  output wire Y,
  input  wire A,
  input  wire B
);

  assign Y = A & B;

endmodule

module OR2x2_ASAP7_75t_R (
  output wire Y,
  input  wire A,
  input  wire B
);

  assign Y = A | B;

endmodule
