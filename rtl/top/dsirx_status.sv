// Status counters and sticky bits.
module dsirx_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // EVENTS
  input  logic        line_written,
  input  logic        line_dropped,
  input  logic        line_lost,      // dropped before it reached the line buffer
  input  logic        crc_error,
  input  logic        header_error,
  input  logic        deskew_error,
  input  logic [3:0]  overflow_rise,
  input  logic        burst_active,

  // STATUS
  output logic [15:0] sts_lines_written,
  output logic [15:0] sts_lines_dropped,
  output logic [15:0] sts_crc_errors,
  output logic [15:0] sts_header_errors,
  output logic [15:0] sts_deskew_errors,
  output logic [3:0]  sts_overflow,
  output logic        sts_busy
);

  // SATURATING COUNTERS
  // Lines dropped can count two events in one cycle, one from the line buffer
  // and one from the merge. A status clear loads the events of its own edge,
  // so that none is lost.
  logic [4:0][1:0]  increment;
  logic [4:0][15:0] counters;

  assign increment[0] = {1'b0, line_written};
  assign increment[1] = {line_dropped & line_lost, line_dropped ^ line_lost};
  assign increment[2] = {1'b0, crc_error};
  assign increment[3] = {1'b0, header_error};
  assign increment[4] = {1'b0, deskew_error};

  for (genvar index = 0; index < 5; index++) begin : g_counter
    logic [16:0] sum;

    assign sum = {1'b0, counters[index]} + {15'd0, increment[index]};

    always_ff @(posedge clk) begin
      if (!rst_n)
        counters[index] <= '0;
      else if (clear)
        counters[index] <= {14'd0, increment[index]};
      else if (sum[16])
        counters[index] <= 16'hFFFF;
      else
        counters[index] <= sum[15:0];
    end
  end

  assign sts_lines_written = counters[0];
  assign sts_lines_dropped = counters[1];
  assign sts_crc_errors = counters[2];
  assign sts_header_errors = counters[3];
  assign sts_deskew_errors = counters[4];

  // STICKY AND LEVEL BITS
  always_ff @(posedge clk) begin
    if (!rst_n)
      sts_overflow <= '0;
    else if (clear)
      sts_overflow <= overflow_rise;
    else
      sts_overflow <= sts_overflow | overflow_rise;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      sts_busy <= 1'b0;
    else
      sts_busy <= burst_active;
  end

endmodule
