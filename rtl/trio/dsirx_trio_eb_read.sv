// Elastic-buffer read side with first-word-fall-through head register.
module dsirx_trio_eb_read #(
  parameter int ENTRIES = 48,
  parameter int POSITION_BITS = 7,
  parameter int GRAY_OFFSET = 16
) (
  input  logic                     core_clk,
  input  logic                     hold,
  input  logic                     eb_rd_en,
  input  logic [POSITION_BITS-1:0] write_gray,     // rclk domain
  input  logic                     overflow,       // rclk domain
  input  logic [39:0]              read_data,
  output logic [ENTRIES-1:0]       read_select,
  output logic [POSITION_BITS-1:0] read_gray,
  output logic [15:0]              eb_data,
  output logic [3:0]               eb_tag,
  output logic                     eb_avail,
  output logic [6:0]               eb_fill,
  output logic                     sts_overflow
);

  localparam logic [POSITION_BITS-1:0] FIRST = POSITION_BITS'(GRAY_OFFSET);
  localparam logic [POSITION_BITS-1:0] LAST = POSITION_BITS'(GRAY_OFFSET + 2 * ENTRIES - 1);

  localparam int UNUSED_CODES = (1 << POSITION_BITS) - 2 * ENTRIES;
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  function automatic logic [POSITION_BITS-1:0] to_gray(input logic [POSITION_BITS-1:0] position);
    to_gray = position ^ (position >> 1);
  endfunction

  function automatic logic [POSITION_BITS-1:0] from_gray(input logic [POSITION_BITS-1:0] gray);
    from_gray[POSITION_BITS-1] = gray[POSITION_BITS-1];
    for (int i = POSITION_BITS - 2; i >= 0; i--) begin
      from_gray[i] = from_gray[i+1] ^ gray[i];
    end
  endfunction

  // WRITE POINTER
  // Arrivals are counted from the pointer difference, not from its changes,
  // so entries written while this side was held are counted too.
  logic [POSITION_BITS-1:0] write_gray_sync;
  logic [POSITION_BITS-1:0] write_gray_seen;
  logic [POSITION_BITS-1:0] write_position;
  logic [POSITION_BITS-1:0] write_position_last;
  logic [POSITION_BITS-1:0] write_step;
  logic [COUNT_BITS-1:0]    arrived;          // entries that arrived a cycle ago

  for (genvar i = 0; i < POSITION_BITS; i++) begin : g_write_sync
    dsirx_sync u_sync (
      .clk(core_clk),
      .d(write_gray[i]),
      .q(write_gray_sync[i])
    );
  end

  assign write_position = from_gray(write_gray_seen);
  assign write_step = write_position - write_position_last;

  always_ff @(posedge core_clk) begin
    if (hold) begin
      write_gray_seen <= to_gray(FIRST);
      write_position_last <= FIRST;
      arrived <= '0;
    end else begin
      write_gray_seen <= write_gray_sync;
      write_position_last <= write_position;
      if (write_position < write_position_last) begin
        arrived <= COUNT_BITS'(write_step - POSITION_BITS'(UNUSED_CODES));
      end else begin
        arrived <= COUNT_BITS'(write_step);
      end
    end
  end

  // PREFETCH
  // Whole entries are fetched into a ring of four words whenever two words
  // are free, counting as if nothing were read this cycle. The storage mux
  // therefore never lies on a path that eb_rd_en selects.
  logic [POSITION_BITS-1:0] fetch_position;
  logic [POSITION_BITS-1:0] fetch_gray;
  logic [POSITION_BITS-1:0] fetch_next;
  logic                     fetch;
  logic [19:0]              ring [4];
  logic                     ring_pair;        // pair written by the next fetch
  logic [1:0]               ring_head;        // oldest word in the ring
  logic [2:0]               ring_count;

  assign fetch = (fetch_gray != write_gray_seen) && (ring_count <= 3'd2);
  assign fetch_next = (fetch_position == LAST) ? FIRST : fetch_position + 1'b1;

  always_ff @(posedge core_clk) begin
    if (hold) begin
      fetch_position <= FIRST;
      fetch_gray <= to_gray(FIRST);
      read_select <= ENTRIES'(1);
      ring_pair <= 1'b0;
    end else if (fetch) begin
      fetch_position <= fetch_next;
      fetch_gray <= to_gray(fetch_next);
      read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      ring_pair <= !ring_pair;
    end
  end

  always_ff @(posedge core_clk) begin
    if (fetch && !ring_pair) begin
      ring[0] <= read_data[19:0];
      ring[1] <= read_data[39:20];
    end
    if (fetch && ring_pair) begin
      ring[2] <= read_data[19:0];
      ring[3] <= read_data[39:20];
    end
  end

  // HEAD
  // Both outcomes of every register that eb_rd_en touches are ready before
  // it arrives; it only selects between them at the D pins.
  logic [19:0] head;
  logic        head_valid;
  logic [19:0] ring_word;
  logic        ring_any;
  logic        load_stay;
  logic [19:0] head_stay;
  logic [19:0] head_take;
  logic        valid_stay;
  logic        valid_take;
  logic [1:0]  ring_head_stay;
  logic [1:0]  ring_head_take;
  logic [2:0]  ring_count_stay;
  logic [2:0]  ring_count_take;
  logic [6:0]  fill_stay;
  logic [6:0]  fill_take;

  assign ring_word = ring[ring_head];
  assign ring_any = (ring_count != 3'd0);
  assign load_stay = !head_valid && ring_any;

  always_comb begin
    head_stay = load_stay ? ring_word : head;
    head_take = ring_any ? ring_word : head;
    valid_stay = head_valid || ring_any;
    valid_take = ring_any;
    ring_head_stay = ring_head + {1'b0, load_stay};
    ring_head_take = ring_head + {1'b0, ring_any};
    ring_count_stay = ring_count + {fetch, 1'b0} - {2'b00, load_stay};
    ring_count_take = ring_count + {fetch, 1'b0} - {2'b00, ring_any};
    fill_stay = eb_fill + 7'({arrived, 1'b0});
    fill_take = fill_stay - 7'd1;
    if (!head_valid) begin
      head_take = head_stay;
      valid_take = valid_stay;
      ring_head_take = ring_head_stay;
      ring_count_take = ring_count_stay;
      fill_take = fill_stay;
    end
    if (hold) begin
      head_stay = '0;
      head_take = '0;
      valid_stay = 1'b0;
      valid_take = 1'b0;
      ring_head_stay = '0;
      ring_head_take = '0;
      ring_count_stay = '0;
      ring_count_take = '0;
      fill_stay = '0;
      fill_take = '0;
    end
  end

  // The select sits in its own module, which synthesis keeps, so that no
  // logic is folded in behind eb_rd_en.
  logic read_taken;
  logic take_read;
  logic stay_read;

  assign take_read = head_valid && !hold;
  assign stay_read = 1'b0;

  dsirx_trio_late_register #(
    .WIDTH(34)
  ) u_late (
    .clk(core_clk),
    .select(eb_rd_en),
    .take({head_take, valid_take, ring_head_take, ring_count_take, fill_take, take_read}),
    .stay({head_stay, valid_stay, ring_head_stay, ring_count_stay, fill_stay, stay_read}),
    .q({head, head_valid, ring_head, ring_count, eb_fill, read_taken})
  );

  assign eb_data = head[15:0];
  assign eb_tag = head[19:16];
  assign eb_avail = head_valid;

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
