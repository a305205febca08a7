// Elastic-buffer storage: one clock-gated flip-flop entry per position.
module dsirx_trio_eb_array #(
  parameter int ENTRIES = 48
) (
  // WRITE SIDE
  input  logic               rclk,
  input  logic               scan_en,
  input  logic [ENTRIES-1:0] write_enable,
  input  logic [39:0]         write_data,

  // READ SIDE
  input  logic [ENTRIES-1:0] read_select,    // one-hot
  output logic [39:0]         read_data
);

  logic [39:0] storage [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;

    dsirx_clock_gate u_gate (
      .clk(rclk),
      .enable(write_enable[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [39:0] data;

    always_ff @(posedge entry_clk) begin
      data <= write_data;
    end

    assign storage[i] = data;
  end

  // READ MUX
  // The select is a one-hot core_clk register, so the mux is a single AND-OR
  // tree with no decoder. An entry is stable for at least two core cycles
  // before its write pointer is seen on the read side.
  always_comb begin
    read_data = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      read_data = read_data | (storage[i] & {40{read_select[i]}});
    end
  end

endmodule
