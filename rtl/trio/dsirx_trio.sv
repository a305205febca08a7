// C-PHY trio receive pipeline and elastic buffer.
module dsirx_trio
  import dsirx_pkg::*;
#(
  parameter int EB_ENTRIES = EB_ENTRIES_DEFAULT
) (
  // FRONT END
  input  logic        rclk,
  input  logic        rst_rclk_n,
  input  logic [41:0] fe_state,
  input  logic        fe_active,

  // CORE SIDE
  input  logic        core_clk,
  input  logic        rst_core_n,
  input  logic        eb_rd_en,
  output logic [15:0] eb_data,
  output logic [3:0]  eb_tag,
  output logic        eb_avail,
  output logic [6:0]  eb_fill,
  output logic        eb_reset,
  input  logic        cfg_scramble_en,
  output logic        sts_overflow,

  // SCAN
  input  logic                        scan_en,
  input  logic [TRIO_SCAN_CHAINS-1:0] scan_in,
  output logic [TRIO_SCAN_CHAINS-1:0] scan_out
);

  assign scan_out = '0;

endmodule
