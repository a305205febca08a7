// Properties of the status block at a status clear, with every input free.
module dsirx_status_clear (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       line_written,
  input  logic       line_dropped,
  input  logic       line_lost,
  input  logic       crc_error,
  input  logic       header_error,
  input  logic       deskew_error,
  input  logic [3:0] overflow_rise,
  input  logic       burst_active
);

  logic [15:0] sts_lines_written;
  logic [15:0] sts_lines_dropped;
  logic [15:0] sts_crc_errors;
  logic [15:0] sts_header_errors;
  logic [15:0] sts_deskew_errors;
  logic [3:0]  sts_overflow;
  logic        sts_busy;

  dsirx_status u_status (.*);

  // EVENTS PER EDGE
  logic [4:0][15:0] count;
  logic [4:0][1:0]  events;

  assign count  = {sts_deskew_errors, sts_header_errors, sts_crc_errors, sts_lines_dropped, sts_lines_written};
  assign events = {{1'b0, deskew_error}, {1'b0, header_error}, {1'b0, crc_error},
                   2'(line_dropped) + 2'(line_lost), {1'b0, line_written}};

  // The registers start from any value. Every such state can be reached from
  // reset through the inputs, so the proof covers all reachable states and the
  // covers may start at a saturated counter.
  logic checked = 1'b0;

  always_ff @(posedge clk)
    checked <= 1'b1;

  // COUNTERS
  for (genvar index = 0; index < 5; index++) begin : g_counter
    logic [16:0] sum;
    logic [15:0] saturated;

    assign sum = 17'(count[index]) + 17'(events[index]);
    assign saturated = (sum > 17'hFFFF) ? 16'hFFFF : sum[15:0];

    always_ff @(posedge clk) begin
      if (checked) begin
        if (!$past(rst_n))
          counter_at_reset: assert (count[index] == 16'd0);
        else if ($past(clear))
          counter_at_clear: assert (count[index] == 16'($past(events[index])));
        else
          counter_counts: assert (count[index] == $past(saturated));
      end
    end
  end

  // TWO DROPS AT A CLEAR
  always_ff @(posedge clk) begin
    if (checked && $past(rst_n && clear && line_dropped && line_lost))
      two_drops_at_clear: assert (sts_lines_dropped == 16'd2);
  end

  // STICKY AND LEVEL BITS
  always_ff @(posedge clk) begin
    if (checked) begin
      if (!$past(rst_n))
        overflow_at_reset: assert (sts_overflow == 4'd0);
      else if ($past(clear))
        overflow_at_clear: assert (sts_overflow == $past(overflow_rise));
      else
        overflow_sticks: assert (sts_overflow == ($past(sts_overflow) | $past(overflow_rise)));

      busy_follows: assert (sts_busy == ($past(rst_n) && $past(burst_active)));
    end
  end

  // REACHABILITY
  always_ff @(posedge clk) begin
    if (checked) begin
      cover_two_drops_at_clear: cover ($past(rst_n && clear && line_dropped && line_lost && sts_lines_dropped > 16'd2)
                                       && sts_lines_dropped == 16'd2);
      cover_saturated_dropped_at_clear: cover ($past(rst_n && clear && line_dropped && line_lost
                                                     && sts_lines_dropped == 16'hFFFF) && sts_lines_dropped == 16'd2);
      cover_saturated_header_at_clear: cover ($past(rst_n && clear && header_error && sts_header_errors == 16'hFFFF)
                                              && sts_header_errors == 16'd1);
      cover_saturated_stays: cover ($past(rst_n && !clear && line_dropped && line_lost
                                          && sts_lines_dropped == 16'hFFFE) && sts_lines_dropped == 16'hFFFF);
      cover_reset_over_clear: cover ($past(!rst_n && clear && line_dropped && line_lost && sts_lines_dropped != 16'd0)
                                     && sts_lines_dropped == 16'd0);
      cover_overflow_at_clear: cover ($past(rst_n && clear && sts_overflow == 4'hF && overflow_rise == 4'b0100)
                                      && sts_overflow == 4'b0100);
    end
  end

endmodule
