// Faulty reset synchroniser for the four-state check: its output never asserts.
module dsirx_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  assign rst_sync_n = 1'b1;

endmodule
