// Register whose next value a late-arriving select picks.
module dsirx_trio_late_register #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             select,
  input  logic [WIDTH-1:0] take,      // next value when select is high
  input  logic [WIDTH-1:0] stay,      // next value when select is low
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    q <= select ? take : stay;
  end

endmodule
