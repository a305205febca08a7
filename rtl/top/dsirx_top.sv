// Four-trio C-PHY DSI-2 receiver with merge, unpack, configuration and line buffer.
module dsirx_top
  import dsirx_pkg::*;
(
  // CLOCK AND RESET
  input  logic        core_clk,
  input  logic        rst_core_n,

  // FRONT END
  input  logic        rclk0,
  input  logic        rst_rclk0_n,
  input  logic [41:0] fe0_state,
  input  logic        fe0_active,
  input  logic        rclk1,
  input  logic        rst_rclk1_n,
  input  logic [41:0] fe1_state,
  input  logic        fe1_active,
  input  logic        rclk2,
  input  logic        rst_rclk2_n,
  input  logic [41:0] fe2_state,
  input  logic        fe2_active,
  input  logic        rclk3,
  input  logic        rst_rclk3_n,
  input  logic [41:0] fe3_state,
  input  logic        fe3_active,

  // LINE-BUFFER READ PORT
  output logic        lb_valid,
  input  logic        lb_ready,
  output logic [63:0] lb_data,

  // CONFIGURATION
  output logic [7:0]  cfg_address_mode,
  output logic [7:0]  cfg_pixel_format,
  output logic [15:0] cfg_column_start,
  output logic [15:0] cfg_column_end,
  output logic [15:0] cfg_page_start,
  output logic [15:0] cfg_page_end,
  output logic [15:0] cfg_tear_scanline,
  output logic [15:0] cfg_brightness,
  output logic [7:0]  cfg_control_display,
  output logic        cfg_scramble_en,
  output logic        cfg_update,

  // STATUS
  output logic [15:0] sts_lines_written,
  output logic [15:0] sts_lines_dropped,
  output logic [15:0] sts_crc_errors,
  output logic [15:0] sts_header_errors,
  output logic [15:0] sts_deskew_errors,
  output logic [3:0]  sts_overflow,
  output logic        sts_busy,

  // SCAN
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // CORE RESET
  // The partitions synchronise rst_core_n themselves, so only the top logic
  // uses this copy.
  logic rst_n;

  dsirx_reset_sync u_reset_sync (
    .clk(core_clk),
    .rst_n(rst_core_n),
    .rst_sync_n(rst_n)
  );

  // TRIO PARTITIONS
  logic [3:0]       eb_rd_en;
  logic [3:0][15:0] eb_data;
  logic [3:0][3:0]  eb_tag;
  logic [3:0]       eb_avail;
  logic [3:0][6:0]  eb_fill;
  logic [3:0]       eb_reset;
  logic [3:0]       eb_overflow;
  logic [3:0][2:0]  eb_sync_type;

  dsirx_trio u_trio0 (
    .rclk(rclk0),
    .rst_rclk_n(rst_rclk0_n),
    .fe_state(fe0_state),
    .fe_active(fe0_active),
    .core_clk(core_clk),
    .rst_core_n(rst_core_n),
    .eb_rd_en(eb_rd_en[0]),
    .eb_data(eb_data[0]),
    .eb_tag(eb_tag[0]),
    .eb_avail(eb_avail[0]),
    .eb_fill(eb_fill[0]),
    .eb_reset(eb_reset[0]),
    .cfg_scramble_en(cfg_scramble_en),
    .sts_overflow(eb_overflow[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[5:0]),
    .scan_out(scan_out[5:0])
  );

  dsirx_trio u_trio1 (
    .rclk(rclk1),
    .rst_rclk_n(rst_rclk1_n),
    .fe_state(fe1_state),
    .fe_active(fe1_active),
    .core_clk(core_clk),
    .rst_core_n(rst_core_n),
    .eb_rd_en(eb_rd_en[1]),
    .eb_data(eb_data[1]),
    .eb_tag(eb_tag[1]),
    .eb_avail(eb_avail[1]),
    .eb_fill(eb_fill[1]),
    .eb_reset(eb_reset[1]),
    .cfg_scramble_en(cfg_scramble_en),
    .sts_overflow(eb_overflow[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:6]),
    .scan_out(scan_out[11:6])
  );

  dsirx_trio u_trio2 (
    .rclk(rclk2),
    .rst_rclk_n(rst_rclk2_n),
    .fe_state(fe2_state),
    .fe_active(fe2_active),
    .core_clk(core_clk),
    .rst_core_n(rst_core_n),
    .eb_rd_en(eb_rd_en[2]),
    .eb_data(eb_data[2]),
    .eb_tag(eb_tag[2]),
    .eb_avail(eb_avail[2]),
    .eb_fill(eb_fill[2]),
    .eb_reset(eb_reset[2]),
    .cfg_scramble_en(cfg_scramble_en),
    .sts_overflow(eb_overflow[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[17:12]),
    .scan_out(scan_out[17:12])
  );

  dsirx_trio u_trio3 (
    .rclk(rclk3),
    .rst_rclk_n(rst_rclk3_n),
    .fe_state(fe3_state),
    .fe_active(fe3_active),
    .core_clk(core_clk),
    .rst_core_n(rst_core_n),
    .eb_rd_en(eb_rd_en[3]),
    .eb_data(eb_data[3]),
    .eb_tag(eb_tag[3]),
    .eb_avail(eb_avail[3]),
    .eb_fill(eb_fill[3]),
    .eb_reset(eb_reset[3]),
    .cfg_scramble_en(cfg_scramble_en),
    .sts_overflow(eb_overflow[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:18]),
    .scan_out(scan_out[23:18])
  );

  // The top's own chains are stitched after placement.
  logic [2:0] unused_scan_in;

  assign unused_scan_in = scan_in[26:24];
  assign scan_out[26:24] = '0;

  for (genvar trio = 0; trio < 4; trio++) begin : g_sync_type
    assign eb_sync_type[trio] = eb_data[trio][2:0];
  end

  // DESKEW
  logic       common_read;
  logic       burst_abort;
  logic       burst_active;
  logic       deskew_error;
  logic [3:0] overflow_rise;
  logic       header_error;
  logic       header_mismatch;

  dsirx_deskew u_deskew (
    .clk(core_clk),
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
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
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
    .clk(core_clk),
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
  logic status_clear;

  dsirx_dcs_config u_dcs_config (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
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
  logic [8:0][63:0] sram_read_data;
  logic             line_written;
  logic             line_dropped;

  dsirx_line_buffer u_line_buffer (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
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

  // LINE-BUFFER SRAMS
  // Slot L, bank B is index 3L+B of the line buffer's SRAM ports.
  dsirx_sram_256x64 u_lb_line0_bank0 (
    .clk(core_clk),
    .enable(sram_enable[0]),
    .write(sram_write[0]),
    .address(sram_address[0]),
    .write_data(sram_write_data[0]),
    .read_data(sram_read_data[0])
  );

  dsirx_sram_256x64 u_lb_line0_bank1 (
    .clk(core_clk),
    .enable(sram_enable[1]),
    .write(sram_write[1]),
    .address(sram_address[1]),
    .write_data(sram_write_data[1]),
    .read_data(sram_read_data[1])
  );

  dsirx_sram_256x64 u_lb_line0_bank2 (
    .clk(core_clk),
    .enable(sram_enable[2]),
    .write(sram_write[2]),
    .address(sram_address[2]),
    .write_data(sram_write_data[2]),
    .read_data(sram_read_data[2])
  );

  dsirx_sram_256x64 u_lb_line1_bank0 (
    .clk(core_clk),
    .enable(sram_enable[3]),
    .write(sram_write[3]),
    .address(sram_address[3]),
    .write_data(sram_write_data[3]),
    .read_data(sram_read_data[3])
  );

  dsirx_sram_256x64 u_lb_line1_bank1 (
    .clk(core_clk),
    .enable(sram_enable[4]),
    .write(sram_write[4]),
    .address(sram_address[4]),
    .write_data(sram_write_data[4]),
    .read_data(sram_read_data[4])
  );

  dsirx_sram_256x64 u_lb_line1_bank2 (
    .clk(core_clk),
    .enable(sram_enable[5]),
    .write(sram_write[5]),
    .address(sram_address[5]),
    .write_data(sram_write_data[5]),
    .read_data(sram_read_data[5])
  );

  dsirx_sram_256x64 u_lb_line2_bank0 (
    .clk(core_clk),
    .enable(sram_enable[6]),
    .write(sram_write[6]),
    .address(sram_address[6]),
    .write_data(sram_write_data[6]),
    .read_data(sram_read_data[6])
  );

  dsirx_sram_256x64 u_lb_line2_bank1 (
    .clk(core_clk),
    .enable(sram_enable[7]),
    .write(sram_write[7]),
    .address(sram_address[7]),
    .write_data(sram_write_data[7]),
    .read_data(sram_read_data[7])
  );

  dsirx_sram_256x64 u_lb_line2_bank2 (
    .clk(core_clk),
    .enable(sram_enable[8]),
    .write(sram_write[8]),
    .address(sram_address[8]),
    .write_data(sram_write_data[8]),
    .read_data(sram_read_data[8])
  );

  // STATUS
  dsirx_status u_status (
    .clk(core_clk),
    .rst_n(rst_n),
    .clear(status_clear),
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

endmodule
