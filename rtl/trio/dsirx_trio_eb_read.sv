// Elastic-buffer read side with first-word-fall-through head registers.
module dsirx_trio_eb_read #(
  parameter int ENTRIES = 48,
  parameter int INDEX_BITS = 6,
  parameter int POSITION_BITS = 7,
  parameter int GRAY_OFFSET = 16
) (
  input  logic                     core_clk,
  input  logic                     hold,
  input  logic                     eb_rd_en,
  input  logic [POSITION_BITS-1:0] write_gray,     // rclk domain
  input  logic                     overflow,       // rclk domain
  input  logic [39:0]              read_data,
  output logic [INDEX_BITS-1:0]    read_index,
  output logic [POSITION_BITS-1:0] read_gray,
  output logic [15:0]              eb_data,
  output logic [3:0]               eb_tag,
  output logic                     eb_avail,
  output logic [6:0]               eb_fill,
  output logic                     sts_overflow
);

  localparam logic [POSITION_BITS-1:0] FIRST = POSITION_BITS'(GRAY_OFFSET);
  localparam logic [POSITION_BITS-1:0] LAST = POSITION_BITS'(GRAY_OFFSET + 2 * ENTRIES - 1);

  function automatic logic [POSITION_BITS-1:0] to_gray(input logic [POSITION_BITS-1:0] position);
    to_gray = position ^ (position >> 1);
  endfunction

  // WRITE POINTER
  logic [POSITION_BITS-1:0] write_gray_sync;
  logic [POSITION_BITS-1:0] write_gray_seen;
  logic [POSITION_BITS-1:0] write_gray_last;
  logic                     arrival;          // one entry arrived a cycle ago

  for (genvar i = 0; i < POSITION_BITS; i++) begin : g_write_sync
    dsirx_sync u_sync (
      .clk(core_clk),
      .d(write_gray[i]),
      .q(write_gray_sync[i])
    );
  end

  always_ff @(posedge core_clk) begin
    if (hold) begin
      write_gray_seen <= to_gray(FIRST);
      write_gray_last <= to_gray(FIRST);
      arrival <= 1'b0;
    end else begin
      write_gray_seen <= write_gray_sync;
      write_gray_last <= write_gray_seen;
      arrival <= (write_gray_seen != write_gray_last);
    end
  end

  // PREFETCH
  // One entry is fetched from the storage into its own register, so the
  // storage mux never lies on a path that eb_rd_en selects.
  logic [POSITION_BITS-1:0] fetch_position;
  logic [19:0]              fetch_first;
  logic [19:0]              fetch_second;
  logic                     fetch_valid;
  logic                     fetch_ready;
  logic                     fetch;
  logic                     move;

  // Head queue, head first: words held and their count as a thermometer.
  logic [19:0] head;
  logic [19:0] second;
  logic [19:0] third;
  logic        count_one;
  logic        count_two;
  logic        count_three;

  assign fetch_ready = (to_gray(fetch_position) != write_gray_seen);
  assign move = fetch_valid && !count_two;
  assign fetch = fetch_ready && (!fetch_valid || move);

  always_ff @(posedge core_clk) begin
    if (hold) begin
      fetch_position <= FIRST;
      read_index <= '0;
      fetch_valid <= 1'b0;
    end else begin
      if (fetch) begin
        fetch_position <= (fetch_position == LAST) ? FIRST : fetch_position + 1'b1;
        read_index <= (read_index == INDEX_BITS'(ENTRIES - 1)) ? '0 : read_index + 1'b1;
      end
      fetch_valid <= fetch || (fetch_valid && !move);
    end
  end

  always_ff @(posedge core_clk) begin
    if (fetch) begin
      fetch_first <= read_data[19:0];
      fetch_second <= read_data[39:20];
    end
  end

  // HEAD QUEUE
  // Both outcomes of every register that eb_rd_en touches are ready before
  // it arrives; it only selects between them at the D pins.
  logic [19:0] head_stay;
  logic [19:0] head_take;
  logic [19:0] second_stay;
  logic [19:0] second_take;
  logic [2:0]  count_stay;
  logic [2:0]  count_take;
  logic [6:0]  fill_stay;
  logic [6:0]  fill_take;

  always_comb begin
    head_stay = (count_one || !move) ? head : fetch_first;
    head_take = count_two ? second : fetch_first;
    second_stay = count_two ? second : (count_one ? fetch_first : fetch_second);
    second_take = count_three ? third : fetch_second;
    count_stay = {count_three || (move && count_one), count_two || move, count_one || move};
    count_take = {1'b0, count_three || move, count_two || move};
    fill_stay = eb_fill + (arrival ? 7'd2 : 7'd0);
    fill_take = arrival ? eb_fill + 7'd1 : eb_fill - 7'd1;
    if (!count_one) begin
      head_take = head_stay;
      second_take = second_stay;
      count_take = count_stay;
      fill_take = fill_stay;
    end
    if (hold) begin
      head_stay = '0;
      head_take = '0;
      count_stay = '0;
      count_take = '0;
      fill_stay = '0;
      fill_take = '0;
    end
  end

  logic read_taken;

  always_ff @(posedge core_clk) begin
    head <= eb_rd_en ? head_take : head_stay;
    second <= eb_rd_en ? second_take : second_stay;
    {count_three, count_two, count_one} <= eb_rd_en ? count_take : count_stay;
    eb_fill <= eb_rd_en ? fill_take : fill_stay;
    read_taken <= eb_rd_en ? count_one && !hold : 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (!count_two) begin
      third <= fetch_second;
    end
  end

  assign eb_data = head[15:0];
  assign eb_tag = head[19:16];
  assign eb_avail = count_one;

  // READ POINTER
  // An entry is freed when both its words are read; the pointer follows the
  // read by one cycle, so eb_rd_en does not reach the Gray register.
  logic [POSITION_BITS-1:0] read_position;
  logic [POSITION_BITS-1:0] read_next;
  logic                     word_select;

  assign read_next = (read_position == LAST) ? FIRST : read_position + 1'b1;

  always_ff @(posedge core_clk) begin
    if (hold) begin
      read_position <= FIRST;
      read_gray <= to_gray(FIRST);
      word_select <= 1'b0;
    end else if (read_taken) begin
      word_select <= !word_select;
      if (word_select) begin
        read_position <= read_next;
        read_gray <= to_gray(read_next);
      end
    end
  end

  // OVERFLOW STATUS
  logic overflow_sync;

  dsirx_sync u_overflow_sync (
    .clk(core_clk),
    .d(overflow),
    .q(overflow_sync)
  );

  always_ff @(posedge core_clk) begin
    sts_overflow <= overflow_sync && !hold;
  end

endmodule
