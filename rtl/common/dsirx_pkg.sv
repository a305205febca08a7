// Shared constants of the Dolores-DSIRX receiver.
package dsirx_pkg;

  // SIZING
  localparam int EB_ENTRIES_DEFAULT = 52;
  localparam int TRIOS = 4;
  localparam int TRIO_SCAN_CHAINS = 6;
  localparam int TOP_SCAN_CHAINS = 3;
  localparam int SCAN_CHAINS = TRIOS * TRIO_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // EB WORD TAG
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_SYNC = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;
  localparam logic [1:0] KIND_FILLER = 2'd3;

  // DATA TYPES
  localparam logic [7:0] DT_DCS_LONG_WRITE = 8'h39;
  localparam logic [7:0] DT_RGB888 = 8'h3E;
  localparam logic [7:0] DT_RGB101010 = 8'h0D;
  localparam logic [7:0] DT_COMPRESSED = 8'h0B;

  // LINE BUFFER
  localparam int LINE_PIXELS = 1440;
  localparam int LINE_WORDS = 720;
  localparam int LINE_SLOTS = 3;
  localparam int BANKS = 3;

endpackage
