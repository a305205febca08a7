// Formal view of the kit's clock gate. The gate passes its enable instead of
// a clock, and a flop behind it becomes a flop of the formal step that loads
// only when that enable is set, which is what the gated clock does.
module \$dff (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;

  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire _TECHMAP_FAIL_ = CLK_POLARITY != 1'b1;

  \$ff #(
    .WIDTH(WIDTH)
  ) _TECHMAP_REPLACE_ (
    .D(CLK ? D : Q),
    .Q(Q)
  );
endmodule

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  assign GCLK = ENA | SE;
endmodule
