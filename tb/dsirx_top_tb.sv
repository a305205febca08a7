// Placeholder bench shell.
module dsirx_top_tb;
  initial begin
    $display("BENCH FAIL bench not written");
    $finish;
  end
endmodule
