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

  assign scan_out = '0;

endmodule
