// Elastic-buffer write control: write pointer, full and overflow.
module dsirx_trio_eb_write #(
  parameter int ENTRIES = 48,
  parameter int INDEX_BITS = 6,
  parameter int POSITION_BITS = 7,
  parameter int GRAY_OFFSET = 16
) (
  input  logic                     rclk,
  input  logic                     hold,
  input  logic                     entry_valid,
  input  logic                     entry_start,
  input  logic [POSITION_BITS-1:0] read_gray,      // core_clk domain
  output logic [ENTRIES-1:0]       write_enable,
  output logic [POSITION_BITS-1:0] write_gray,
  output logic                     overflow
);

  localparam logic [POSITION_BITS-1:0] FIRST = POSITION_BITS'(GRAY_OFFSET);
  localparam logic [POSITION_BITS-1:0] LAST = POSITION_BITS'(GRAY_OFFSET + 2 * ENTRIES - 1);
  localparam logic [POSITION_BITS-1:0] FULL_AHEAD = POSITION_BITS'(ENTRIES);
  localparam logic [POSITION_BITS-1:0] FULL_BEHIND = POSITION_BITS'((1 << POSITION_BITS) - ENTRIES);

  function automatic logic [POSITION_BITS-1:0] to_gray(input logic [POSITION_BITS-1:0] position);
    to_gray = position ^ (position >> 1);
  endfunction

  function automatic logic [POSITION_BITS-1:0] from_gray(input logic [POSITION_BITS-1:0] gray);
    from_gray[POSITION_BITS-1] = gray[POSITION_BITS-1];
    for (int i = POSITION_BITS - 2; i >= 0; i--) begin
      from_gray[i] = from_gray[i+1] ^ gray[i];
    end
  endfunction

  // READ POINTER
  logic [POSITION_BITS-1:0] read_gray_sync;
  logic [POSITION_BITS-1:0] read_position;

  for (genvar i = 0; i < POSITION_BITS; i++) begin : g_read_sync
    dsirx_sync u_sync (
      .clk(rclk),
      .d(read_gray[i]),
      .q(read_gray_sync[i])
    );
  end

  always_ff @(posedge rclk) begin
    if (hold) begin
      read_position <= FIRST;
    end else begin
      read_position <= from_gray(read_gray_sync);
    end
  end

  // FULL AND OVERFLOW
  // Both positions carry the same offset. Their difference modulo 2^n is the
  // fill, or the fill plus the unused codes once the write position has
  // wrapped below the read position.
  logic [POSITION_BITS-1:0] write_position;
  logic [INDEX_BITS-1:0]    write_index;
  logic [POSITION_BITS-1:0] distance;
  logic                     behind;
  logic [2:0]               settle;
  logic                     full;
  logic                     writing;
  logic                     take;
  logic                     accept;
  logic [POSITION_BITS-1:0] next_position;

  assign distance = write_position - read_position;
  assign behind = (write_position < read_position);
  assign full = settle[2] && (behind ? (distance == FULL_BEHIND) : (distance == FULL_AHEAD));
  assign take = entry_valid && !hold && (writing || entry_start);
  assign accept = take && !full;
  assign next_position = (write_position == LAST) ? FIRST : write_position + 1'b1;

  // The read pointer jumped to its first position when the reset began and
  // may still be settling in its synchroniser at the release. The buffer is
  // empty then, so full is ignored for three cycles.
  always_ff @(posedge rclk) begin
    if (hold) begin
      settle <= '0;
    end else begin
      settle <= {settle[1:0], 1'b1};
    end
  end

  // A burst is written from its first sync word on, so a burst whose start
  // came while the buffer was held is dropped whole.
  always_ff @(posedge rclk) begin
    if (hold) begin
      writing <= 1'b0;
      overflow <= 1'b0;
    end else if (take) begin
      writing <= !full;
      overflow <= full;
    end
  end

  // WRITE POINTER
  always_ff @(posedge rclk) begin
    if (hold) begin
      write_position <= FIRST;
      write_index <= '0;
      write_gray <= to_gray(FIRST);
    end else if (accept) begin
      write_position <= next_position;
      write_index <= (write_index == INDEX_BITS'(ENTRIES - 1)) ? '0 : write_index + 1'b1;
      write_gray <= to_gray(next_position);
    end
  end

  // ENTRY ENABLES
  for (genvar i = 0; i < ENTRIES; i++) begin : g_enable
    assign write_enable[i] = accept && (write_index == INDEX_BITS'(i));
  end

endmodule
