// Status clear of ECO 2 through the DCS block into the status block, with the decoder's inputs free.
module dsirx_clear_eco2 (
  input  logic        clk,
  input  logic        rst_n,

  // DCS DECODER
  input  logic        dcs_first,
  input  logic [39:0] word_data,
  input  logic [15:0] word_count,
  input  logic        write,

  // EVENTS
  input  logic        line_written,
  input  logic        line_dropped,
  input  logic        line_lost,
  input  logic        crc_error,
  input  logic        header_error,
  input  logic        deskew_error,
  input  logic [3:0]  overflow_rise,
  input  logic        burst_active
);

  // DCS CONFIGURATION
  logic [7:0]  cfg_address_mode;
  logic [7:0]  cfg_pixel_format;
  logic [15:0] cfg_column_start;
  logic [15:0] cfg_column_end;
  logic [15:0] cfg_page_start;
  logic [15:0] cfg_page_end;
  logic [15:0] cfg_tear_scanline;
  logic [15:0] cfg_brightness;
  logic [7:0]  cfg_control_display;
  logic        cfg_scramble_en;
  logic        cfg_update;
  logic        status_clear;
  logic        status_overflow_clear;

  dsirx_dcs_config u_dcs_config (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .dcs_first(dcs_first),
    .word_data(word_data),
    .word_count(word_count),
    .write(write),
    .cfg_address_mode(cfg_address_mode),
    .cfg_pixel_format(cfg_pixel_format),
    .cfg_column_start(cfg_column_start),
    .cfg_column_end(cfg_column_end),
    .cfg_page_start(cfg_page_start),
    .cfg_page_end(cfg_page_end),
    .cfg_tear_scanline(cfg_tear_scanline),
    .cfg_brightness(cfg_brightness),
    .cfg_control_display(cfg_control_display),
    .cfg_scramble_en(cfg_scramble_en),
    .cfg_update(cfg_update),
    .status_clear(status_clear),
    .overflow_clear(status_overflow_clear)
  );

  // STATUS
  logic [15:0] sts_lines_written;
  logic [15:0] sts_lines_dropped;
  logic [15:0] sts_crc_errors;
  logic [15:0] sts_header_errors;
  logic [15:0] sts_deskew_errors;
  logic [3:0]  sts_overflow;
  logic        sts_busy;

  dsirx_status u_status (
    .clk(clk),
    .rst_n(rst_n),
    .clear(status_clear),
    .overflow_clear(status_overflow_clear),
    .line_written(line_written),
    .line_dropped(line_dropped),
    .line_lost(line_lost),
    .crc_error(crc_error),
    .header_error(header_error),
    .deskew_error(deskew_error),
    .overflow_rise(overflow_rise),
    .burst_active(burst_active),
    .sts_lines_written(sts_lines_written),
    .sts_lines_dropped(sts_lines_dropped),
    .sts_crc_errors(sts_crc_errors),
    .sts_header_errors(sts_header_errors),
    .sts_deskew_errors(sts_deskew_errors),
    .sts_overflow(sts_overflow),
    .sts_busy(sts_busy)
  );

  // CORE RESET
  // Every register starts from any value, so the first cycle is a reset.
  logic checked = 1'b0;

  always_ff @(posedge clk)
    checked <= 1'b1;

  always_comb begin
    if (!checked)
      assume (!rst_n);
  end

  // WRITE OF 0xB1
  // The command and the first parameter byte of the last DCS write, taken
  // from the interface. A write with no parameter byte changes nothing, so
  // its row is 00, whatever byte follows the command.
  logic       clear_command;
  logic       clear_short;
  logic [1:0] clear_bits;
  logic [1:0] following_bits;           // bits 1:0 of the byte after the command

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_command <= 1'b0;
    end else if (dcs_first) begin
      clear_command <= word_data[7:0] == 8'hB1;
    end
  end

  always_ff @(posedge clk) begin
    if (dcs_first) begin
      clear_short <= word_count < 16'd2;
      clear_bits <= (word_count < 16'd2) ? 2'b00 : word_data[9:8];
      following_bits <= word_data[9:8];
    end
  end

  logic clearing;

  assign clearing = rst_n && write && clear_command;

  // COUNTERS AT THE EDGE
  logic [4:0][15:0] count;
  logic [4:0][15:0] kept;
  logic [4:0][15:0] counted;

  assign count = {sts_deskew_errors, sts_header_errors, sts_crc_errors, sts_lines_dropped, sts_lines_written};
  assign kept = {16'(deskew_error), 16'(header_error), 16'(crc_error), 16'(line_dropped) + 16'(line_lost),
                 16'(line_written)};

  for (genvar index = 0; index < 5; index++) begin : g_counted
    logic [16:0] sum;

    assign sum = 17'(count[index]) + 17'(kept[index]);
    assign counted[index] = sum[16] ? 16'hFFFF : sum[15:0];
  end

  // ONE ASSERTION PER ROW
  always_ff @(posedge clk) begin
    if (checked && $past(clearing)) begin
      if ($past(clear_bits[0]))
        row_x1: assert (count == $past(kept) && sts_overflow == $past(overflow_rise));
      else if ($past(clear_bits[1]))
        row_10: assert (count == $past(counted) && sts_overflow == $past(overflow_rise));
      else
        row_00: assert (count == $past(counted) && sts_overflow == ($past(sts_overflow) | $past(overflow_rise)));
    end
  end

  // REACHABILITY
  // Each row from counters above one and two sticky bits set, with an event
  // and a new overflow at the clearing edge.
  always_ff @(posedge clk) begin
    if (checked) begin
      cover_x1: cover ($past(clearing && clear_bits == 2'b01 && sts_overflow == 4'b0011 && overflow_rise == 4'b0100
                            && sts_deskew_errors == 16'd2 && deskew_error)
                       && sts_overflow == 4'b0100 && sts_deskew_errors == 16'd1);
      cover_11: cover ($past(clearing && clear_bits == 2'b11 && sts_overflow == 4'b0011 && sts_lines_written == 16'd2)
                       && sts_overflow == 4'b0000 && sts_lines_written == 16'd0);
      cover_10: cover ($past(clearing && clear_bits == 2'b10 && sts_overflow == 4'b0011 && overflow_rise == 4'b0100
                            && sts_header_errors == 16'd2 && header_error)
                       && sts_overflow == 4'b0100 && sts_header_errors == 16'd3);
      cover_00: cover ($past(clearing && clear_bits == 2'b00 && !clear_short && sts_overflow == 4'b0011
                            && sts_crc_errors == 16'd2 && crc_error)
                       && sts_overflow == 4'b0011 && sts_crc_errors == 16'd3);
      cover_no_parameter: cover ($past(clearing && clear_short && following_bits == 2'b11 && sts_overflow == 4'b0011
                                      && sts_lines_dropped == 16'd2)
                                 && sts_overflow == 4'b0011 && sts_lines_dropped == 16'd2);
    end
  end

endmodule
