// Events at the status inputs around a status clear, with the partition read sides free.
module dsirx_status_events
  import dsirx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // PARTITION READ SIDES
  input  logic [3:0]       eb_avail,
  input  logic [3:0][15:0] eb_data,
  input  logic [3:0][3:0]  eb_tag,
  input  logic [3:0][6:0]  eb_fill,
  input  logic [3:0]       eb_reset,
  input  logic [3:0]       eb_overflow,

  // LINE-BUFFER READ PORT
  input  logic             lb_ready,
  input  logic [8:0][63:0] sram_read_data
);

  // DESKEW
  logic [3:0]      eb_rd_en;
  logic [3:0][2:0] eb_sync_type;
  logic            common_read;
  logic            burst_abort;
  logic            burst_active;
  logic            deskew_error;
  logic [3:0]      overflow_rise;
  logic            header_error;
  logic            header_mismatch;

  for (genvar trio = 0; trio < 4; trio++) begin : g_sync_type
    assign eb_sync_type[trio] = eb_data[trio][2:0];
  end

  dsirx_deskew u_deskew (
    .clk(clk),
    .rst_n(rst_n),
    .eb_avail(eb_avail),
    .eb_tag(eb_tag),
    .eb_sync_type(eb_sync_type),
    .eb_fill(eb_fill),
    .eb_reset(eb_reset),
    .eb_overflow(eb_overflow),
    .eb_rd_en(eb_rd_en),
    .header_error(header_error),
    .header_mismatch(header_mismatch),
    .common_read(common_read),
    .burst_abort(burst_abort),
    .burst_active(burst_active),
    .deskew_error(deskew_error),
    .overflow_rise(overflow_rise)
  );

  // MERGE
  logic        pay_valid;
  logic [63:0] pay_data;
  logic [3:0]  pay_count;
  logic [1:0]  pay_format;
  logic        pay_first;
  logic        pay_last;
  logic        line_commit;
  logic        line_abort;
  logic        line_lost;
  logic        crc_valid;
  logic        crc_first;
  logic        crc_last;
  logic [3:0]  crc_bytes;
  logic [15:0] crc_received;
  logic        packet_dcs;
  logic        end_good;
  logic        end_short;
  logic        end_long;
  logic        dcs_first;
  logic [15:0] packet_word_count;

  dsirx_merge u_merge (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .eb_data(eb_data),
    .eb_tag(eb_tag),
    .common_read(common_read),
    .burst_abort(burst_abort),
    .header_error(header_error),
    .header_mismatch(header_mismatch),
    .pay_valid(pay_valid),
    .pay_data(pay_data),
    .pay_count(pay_count),
    .pay_format(pay_format),
    .pay_first(pay_first),
    .pay_last(pay_last),
    .line_commit(line_commit),
    .line_abort(line_abort),
    .line_lost(line_lost),
    .crc_valid(crc_valid),
    .crc_first(crc_first),
    .crc_last(crc_last),
    .crc_bytes(crc_bytes),
    .crc_received(crc_received),
    .packet_dcs(packet_dcs),
    .end_good(end_good),
    .end_short(end_short),
    .end_long(end_long),
    .dcs_first(dcs_first),
    .packet_word_count(packet_word_count)
  );

  // PAYLOAD CRC
  logic dcs_write;
  logic crc_error;

  dsirx_payload_crc u_payload_crc (
    .clk(clk),
    .rst_n(rst_n),
    .word_valid(crc_valid),
    .word_first(crc_first),
    .word_last(crc_last),
    .word_bytes(crc_bytes),
    .word_data(pay_data),
    .received_crc(crc_received),
    .packet_dcs(packet_dcs),
    .end_good(end_good),
    .end_short(end_short),
    .end_long(end_long),
    .dcs_write(dcs_write),
    .crc_error(crc_error)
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

  dsirx_dcs_config u_dcs_config (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .dcs_first(dcs_first),
    .word_data(pay_data[39:0]),
    .word_count(packet_word_count),
    .write(dcs_write),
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
    .status_clear(status_clear)
  );

  // LINE BUFFER
  logic [8:0]       sram_enable;
  logic [8:0]       sram_write;
  logic [8:0][7:0]  sram_address;
  logic [8:0][63:0] sram_write_data;
  logic             lb_valid;
  logic [63:0]      lb_data;
  logic             line_written;
  logic             line_dropped;

  dsirx_line_buffer u_line_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .pay_valid(pay_valid),
    .pay_data(pay_data),
    .pay_count(pay_count),
    .pay_format(pay_format),
    .pay_first(pay_first),
    .pay_last(pay_last),
    .line_commit(line_commit),
    .line_abort(line_abort),
    .sram_enable(sram_enable),
    .sram_write(sram_write),
    .sram_address(sram_address),
    .sram_write_data(sram_write_data),
    .sram_read_data(sram_read_data),
    .lb_valid(lb_valid),
    .lb_ready(lb_ready),
    .lb_data(lb_data),
    .line_written(line_written),
    .line_dropped(line_dropped)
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

  // DISTANCE COUNTERS
  // Each counter gives the edges since its event was last asserted, and
  // stops at 31. The counters ignore the core reset.
  logic [4:0] since_clear = 5'd31;
  logic [4:0] since_written = 5'd31;
  logic [4:0] since_dropped = 5'd31;
  logic [4:0] since_lost = 5'd31;
  logic [4:0] since_crc = 5'd31;

  function automatic logic [4:0] distance(input logic event_now, input logic [4:0] distance_now);
    if (event_now)
      return 5'd1;
    else if (distance_now == 5'd31)
      return 5'd31;
    else
      return distance_now + 5'd1;
  endfunction

  always_ff @(posedge clk) begin
    since_clear <= distance(status_clear, since_clear);
    since_written <= distance(line_written, since_written);
    since_dropped <= distance(line_dropped, since_dropped);
    since_lost <= distance(line_lost, since_lost);
    since_crc <= distance(crc_error, since_crc);
  end

  // CLOSING READ
  logic [4:1] read_history;
  logic [4:1] marker_history;

  always_ff @(posedge clk) begin
    read_history <= {read_history[3:1], common_read};
    marker_history <= {marker_history[3:1], eb_tag[0][3:2] != KIND_DATA};
  end

  // PROPERTIES
  always_comb begin
    if (checked) begin
      drops_apart: assert (!(line_dropped && line_lost));

      if (status_clear) begin
        clear_four_edges: assert (read_history[4] && marker_history[4]);

        clear_without_written: assert (!line_written);
        clear_without_dropped: assert (!line_dropped);
        clear_without_lost: assert (!line_lost);
        clear_without_crc: assert (!crc_error);

        written_before_clear: assert (since_written >= 5'd9);
        dropped_before_clear: assert (since_dropped >= 5'd9);
        lost_before_clear: assert (since_lost >= 5'd11);
        crc_before_clear: assert (since_crc >= 5'd8);
      end

      if (line_written)
        written_after_clear: assert (since_clear >= 5'd9);
      if (line_dropped)
        dropped_after_clear: assert (since_clear >= 5'd8);
      if (line_lost)
        lost_after_clear: assert (since_clear >= 5'd6);
      if (crc_error)
        crc_after_clear: assert (since_clear >= 5'd9);
    end
  end

  // REACHABILITY
  // Each bound above is met exactly, and the three events that can meet a
  // clearing edge do.
  always_comb begin
    if (checked && rst_n) begin
      cover_written_before: cover (status_clear && since_written == 5'd9);
      cover_dropped_before: cover (status_clear && since_dropped == 5'd9);
      cover_lost_before: cover (status_clear && since_lost == 5'd11);
      cover_crc_before: cover (status_clear && since_crc == 5'd8);
      cover_written_after: cover (line_written && since_clear == 5'd9);
      cover_dropped_after: cover (line_dropped && since_clear == 5'd8);
      cover_lost_after: cover (line_lost && since_clear == 5'd6);
      cover_crc_after: cover (crc_error && since_clear == 5'd9);
      cover_header_at_clear: cover (status_clear && header_error);
      cover_deskew_at_clear: cover (status_clear && deskew_error);
      cover_overflow_at_clear: cover (status_clear && overflow_rise != 4'd0);
    end
  end

endmodule
