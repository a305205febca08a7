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

  // Pointers run over 2 x EB_ENTRIES positions, offset to the middle of the
  // smallest power of two that holds them.
  localparam int POSITION_BITS = $clog2(2 * EB_ENTRIES);
  localparam int INDEX_BITS = $clog2(EB_ENTRIES);
  localparam int GRAY_OFFSET = ((1 << POSITION_BITS) - 2 * EB_ENTRIES) / 2;

  // RESETS
  // The receive pipeline takes the rclk reset alone and keeps running through
  // a core reset; the elastic buffer takes both.
  logic rclk_reset_n;
  logic core_running;
  logic pipeline_reset;
  logic write_hold;
  logic read_hold;
  logic read_hold_next;

  dsirx_trio_reset u_reset (
    .rclk(rclk),
    .rst_rclk_n(rst_rclk_n),
    .core_clk(core_clk),
    .rst_core_n(rst_core_n),
    .rclk_reset_n(rclk_reset_n),
    .core_running(core_running),
    .write_hold(write_hold),
    .read_hold(read_hold),
    .read_hold_next(read_hold_next)
  );

  assign pipeline_reset = !rclk_reset_n;

  // A core reset also empties the stages between the aligner and the EB, so
  // that no entry of a burst that rose before it is written after the hold.
  logic burst_reset;

  assign burst_reset = pipeline_reset || !core_running;
  assign eb_reset = read_hold;

  // CAPTURE AND DECODE
  logic [41:0] symbol;
  logic [13:0] symbol_error;
  logic        active;

  dsirx_trio_decode u_decode (
    .rclk(rclk),
    .fe_state(fe_state),
    .fe_active(fe_active),
    .symbol(symbol),
    .symbol_error(symbol_error),
    .active(active)
  );

  // SYNC SEARCH AND ALIGN
  logic        aligned_valid;
  logic        aligned_start;
  logic [20:0] aligned_a;
  logic        aligned_error_a;
  logic [20:0] aligned_b;
  logic        aligned_error_b;

  dsirx_trio_align u_align (
    .rclk(rclk),
    .reset(pipeline_reset),
    .core_running(core_running),
    .symbol(symbol),
    .symbol_error(symbol_error),
    .active(active),
    .entry_valid(aligned_valid),
    .entry_start(aligned_start),
    .word_a(aligned_a),
    .word_a_error(aligned_error_a),
    .word_b(aligned_b),
    .word_b_error(aligned_error_b)
  );

  // MAPPERS
  logic [15:0] value_a;
  logic        unmapped_a;
  logic        sync_a;
  logic        post_a;
  logic [2:0]  sync_type_a;
  logic        error_a;
  logic [15:0] value_b;
  logic        unmapped_b;
  logic        sync_b;
  logic        post_b;
  logic [2:0]  sync_type_b;
  logic        error_b;

  dsirx_trio_mapper u_mapper_a (
    .rclk(rclk),
    .symbols(aligned_a),
    .error(aligned_error_a),
    .value(value_a),
    .unmapped(unmapped_a),
    .sync(sync_a),
    .post(post_a),
    .sync_type(sync_type_a),
    .error_out(error_a)
  );

  dsirx_trio_mapper u_mapper_b (
    .rclk(rclk),
    .symbols(aligned_b),
    .error(aligned_error_b),
    .value(value_b),
    .unmapped(unmapped_b),
    .sync(sync_b),
    .post(post_b),
    .sync_type(sync_type_b),
    .error_out(error_b)
  );

  logic [1:0] mapped_valid;
  logic [1:0] mapped_start;

  always_ff @(posedge rclk) begin
    mapped_valid <= burst_reset ? 2'b00 : {mapped_valid[0], aligned_valid};
    mapped_start <= {mapped_start[0], aligned_start};
  end

  // FRAMING AND DESCRAMBLER
  logic        framed_valid;
  logic        framed_start;
  logic [15:0] framed_data_a;
  logic [3:0]  framed_tag_a;
  logic [15:0] framed_data_b;
  logic [3:0]  framed_tag_b;

  dsirx_trio_descrambler u_descrambler (
    .rclk(rclk),
    .reset(burst_reset),
    .cfg_scramble_en(cfg_scramble_en),
    .entry_valid(mapped_valid[1]),
    .entry_start(mapped_start[1]),
    .value_a(value_a),
    .unmapped_a(unmapped_a),
    .sync_a(sync_a),
    .post_a(post_a),
    .sync_type_a(sync_type_a),
    .error_a(error_a),
    .value_b(value_b),
    .unmapped_b(unmapped_b),
    .sync_b(sync_b),
    .post_b(post_b),
    .sync_type_b(sync_type_b),
    .error_b(error_b),
    .out_valid(framed_valid),
    .out_start(framed_start),
    .out_data_a(framed_data_a),
    .out_tag_a(framed_tag_a),
    .out_data_b(framed_data_b),
    .out_tag_b(framed_tag_b)
  );

  // HEADER CHECK
  logic        entry_valid;
  logic        entry_start;
  logic [39:0] entry;

  dsirx_trio_header u_header (
    .rclk(rclk),
    .reset(burst_reset),
    .in_valid(framed_valid),
    .in_start(framed_start),
    .in_data_a(framed_data_a),
    .in_tag_a(framed_tag_a),
    .in_data_b(framed_data_b),
    .in_tag_b(framed_tag_b),
    .entry_valid(entry_valid),
    .entry_start(entry_start),
    .entry(entry)
  );

  // ELASTIC BUFFER
  logic [EB_ENTRIES-1:0]    write_enable;
  logic [POSITION_BITS-1:0] write_gray;
  logic [POSITION_BITS-1:0] read_gray;
  logic [EB_ENTRIES-1:0]    read_select;
  logic [39:0]              read_data;
  logic                     overflow;

  dsirx_trio_eb_write #(
    .ENTRIES(EB_ENTRIES),
    .INDEX_BITS(INDEX_BITS),
    .POSITION_BITS(POSITION_BITS),
    .GRAY_OFFSET(GRAY_OFFSET)
  ) u_eb_write (
    .rclk(rclk),
    .hold(write_hold),
    .entry_valid(entry_valid),
    .entry_start(entry_start),
    .read_gray(read_gray),
    .write_enable(write_enable),
    .write_gray(write_gray),
    .overflow(overflow)
  );

  dsirx_trio_eb_array #(
    .ENTRIES(EB_ENTRIES)
  ) u_eb_array (
    .rclk(rclk),
    .scan_en(scan_en),
    .write_enable(write_enable),
    .write_data(entry),
    .read_select(read_select),
    .read_data(read_data)
  );

  dsirx_trio_eb_read #(
    .ENTRIES(EB_ENTRIES),
    .POSITION_BITS(POSITION_BITS),
    .GRAY_OFFSET(GRAY_OFFSET)
  ) u_eb_read (
    .core_clk(core_clk),
    .hold(read_hold_next),
    .eb_rd_en(eb_rd_en),
    .write_gray(write_gray),
    .overflow(overflow),
    .read_data(read_data),
    .read_select(read_select),
    .read_gray(read_gray),
    .eb_data(eb_data),
    .eb_tag(eb_tag),
    .eb_avail(eb_avail),
    .eb_fill(eb_fill),
    .sts_overflow(sts_overflow)
  );

  // SCAN
  // The chains are stitched after placement.
  assign scan_out = '0;

endmodule
