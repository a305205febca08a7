// Merge of the four trio words into 64-bit payload words, with header selection and packet parser.
module dsirx_merge
  import dsirx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // PARTITION HEADS
  input  logic [3:0][15:0] eb_data,
  input  logic [3:0][3:0]  eb_tag,
  input  logic             common_read,
  input  logic             burst_abort,

  // HEADER CHECK
  output logic             header_error,
  output logic             header_mismatch,

  // LINE BUFFER
  output logic             pay_valid,
  output logic [63:0]      pay_data,
  output logic [3:0]       pay_count,
  output logic [1:0]       pay_format,
  output logic             pay_first,
  output logic             pay_last,
  output logic             line_commit,
  output logic             line_abort,
  output logic             line_lost,

  // PAYLOAD CHECK
  output logic             crc_valid,
  output logic             crc_first,
  output logic             crc_last,
  output logic [3:0]       crc_bytes,
  output logic [15:0]      crc_received,
  output logic             packet_dcs,
  output logic             end_good,
  output logic             end_short,
  output logic             end_long,

  // DCS
  output logic             dcs_first,
  output logic [15:0]      packet_word_count
);

  // INPUT REGISTERS
  // Edge 1: placed beside each partition. They load every cycle, and the valid
  // bit says that a common read happened at this edge.
  logic             in_valid;
  logic [3:0][15:0] in_data;
  logic [3:0][3:0]  in_tag;

  always_ff @(posedge clk) begin
    in_data <= eb_data;
    in_tag <= eb_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= common_read;
  end

  // WORD DECODE
  // The deskew aborts the burst in the cycle in which the four words of a read
  // differ in kind, so the kind of trio 0 stands for all four.
  logic        word_valid;
  logic        word_data;
  logic        word_sync;
  logic        word_marker;
  logic [63:0] merged;
  logic [7:0][7:0] merged_bytes;

  assign word_valid = in_valid & ~burst_abort;
  assign word_data = word_valid & (in_tag[0][3:2] == KIND_DATA);
  assign word_sync = word_valid & (in_tag[0][3:2] == KIND_SYNC);
  assign word_marker = word_valid & (in_tag[0][3:2] != KIND_DATA);
  assign merged = {in_data[3], in_data[2], in_data[1], in_data[0]};
  assign merged_bytes = merged;

  // PARSER STATE
  typedef enum logic [2:0] {
    PARSE_IDLE,
    PARSE_HEADER1,
    PARSE_SYNC2,
    PARSE_HEADER2,
    PARSE_PAYLOAD,
    PARSE_TRAIL
  } parse_state_t;

  parse_state_t state;
  logic [1:0]   header_index;
  logic [3:0]   copy1_good;
  logic [3:0][31:0] header;        // words 0 and 1 of the copy taken, {data identifier, 0x00, word count}
  logic [15:0]      word_count;

  // HEADER SELECTION AND COMPARE
  // Copy 2 overwrites the stored header of a trio only if copy 1 failed its
  // check, so after word 1 of copy 2 every trio holds the header it takes.
  logic        header_check;
  logic [3:0]  copy_good;
  logic        no_good_copy;
  logic        headers_differ;

  assign header_check = (state == PARSE_HEADER2) & (header_index == 2'd2) & word_data;

  for (genvar trio = 0; trio < 4; trio++) begin : g_copy
    assign copy_good[trio] = copy1_good[trio] | in_tag[trio][0];
  end

  assign no_good_copy = ~&copy_good;
  assign headers_differ = (header[1] != header[0]) | (header[2] != header[0]) | (header[3] != header[0]);

  // PACKET DECODE
  // Data types are matched without the virtual channel. DSI long packets are
  // the data types whose low nibble is 9 to E.
  logic [5:0]  data_type;
  logic        type_rgb888;
  logic        type_rgb101010;
  logic        type_compressed;
  logic        type_dcs;
  logic        type_long;
  logic [12:0] full_words;          // whole 8-byte words of payload bytes
  logic [2:0]  tail_bytes;          // payload bytes in the word after them
  logic [9:0]  line_words;
  logic        clipped;
  logic [9:0]  pixel_words_init;
  logic [2:0]  pixel_tail_init;

  assign data_type = header[0][29:24];
  assign word_count = header[0][15:0];
  assign type_rgb888 = data_type == DT_RGB888[5:0];
  assign type_rgb101010 = data_type == DT_RGB101010[5:0];
  assign type_compressed = data_type == DT_COMPRESSED[5:0];
  assign type_dcs = data_type == DT_DCS_LONG_WRITE[5:0];
  assign type_long = (data_type[3:0] >= 4'h9) & (data_type[3:0] <= 4'hE);
  assign full_words = word_count[15:3];
  assign tail_bytes = word_count[2:0];

  // Pixel bytes past 720 line-buffer words are not passed on. Every limit is
  // a whole number of 8-byte words.
  always_comb begin
    if (type_rgb888)
      line_words = 10'd540;
    else if (type_rgb101010)
      line_words = 10'd675;
    else
      line_words = 10'd720;
  end

  assign clipped = full_words >= {3'd0, line_words};
  assign pixel_words_init = clipped ? line_words : full_words[9:0];
  assign pixel_tail_init = clipped ? 3'd0 : tail_bytes;

  // PACKET REGISTERS
  logic        packet_pixel;
  logic        packet_long;
  logic [12:0] words_left;          // whole payload words still to come
  logic [2:0]  packet_tail;
  logic        crc_high_pending;
  logic [9:0]  pixel_words_left;
  logic [2:0]  pixel_tail;
  logic        payload_seen;
  logic        line_active;         // pixel line between its header and its end
  logic        line_open;           // its first word has gone to the line buffer
  logic [7:0]  crc_low_byte;
  logic [7:0]  crc_high_byte;

  // PAYLOAD WORD
  // The end flags of both counters are registered beside them, from a compare
  // of the value before the count, to keep the zero detect off the word path.
  logic        payload_word;
  logic        words_done;
  logic        pixel_words_done;
  logic        pixel_words_last;
  logic        pixel_word_full;
  logic        pixel_word_tail;
  logic        pixel_word;
  logic        crc_word;
  logic        crc_word_complete;

  assign payload_word = (state == PARSE_PAYLOAD) & word_data;
  assign pixel_word_full = packet_pixel & ~pixel_words_done;
  assign pixel_word_tail = packet_pixel & pixel_words_done & (pixel_tail != '0);
  assign pixel_word = payload_word & (pixel_word_full | pixel_word_tail);
  assign crc_word = ~crc_high_pending & words_done;
  assign crc_word_complete = crc_high_pending | (crc_word & (packet_tail != 3'd7));

  // PARSER
  // A header cut short by a sync or end word has no good copy. The parser
  // then waits for the next sync word, and the deskew aborts the burst.
  // A line that is lost before its first word reached the line buffer is
  // counted here, because the line buffer never saw it.
  logic header_good;
  logic line_start;
  logic header_cut;
  logic line_close_bad;
  parse_state_t marker_state;

  assign header_good = ~no_good_copy & ~headers_differ;

  // A pixel packet with no payload bytes is no line, so it is never counted.
  assign line_start = header_good & (type_rgb888 | type_rgb101010 | type_compressed) & (word_count != '0);

  assign header_cut = (((state == PARSE_HEADER1) | (state == PARSE_HEADER2)) & word_marker)
                    | ((state == PARSE_SYNC2) & word_valid & ~word_sync);
  assign line_close_bad = burst_abort | ((state == PARSE_PAYLOAD) & word_marker) | ((state == PARSE_TRAIL) & word_data);

  always_comb begin
    if (word_sync)
      marker_state = PARSE_HEADER1;
    else
      marker_state = PARSE_IDLE;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PARSE_IDLE;
      header_index <= '0;
      line_active <= 1'b0;
      line_open <= 1'b0;
      pay_valid <= 1'b0;
      pay_first <= 1'b0;
      pay_last <= 1'b0;
      line_commit <= 1'b0;
      line_abort <= 1'b0;
      line_lost <= 1'b0;
      header_error <= 1'b0;
      header_mismatch <= 1'b0;
      crc_valid <= 1'b0;
      end_good <= 1'b0;
      end_short <= 1'b0;
      end_long <= 1'b0;
      dcs_first <= 1'b0;
    end else begin
      pay_valid <= pixel_word;
      pay_first <= pixel_word & ~line_open;
      pay_last <= pixel_word & (pixel_word_tail | pixel_words_last);
      crc_valid <= payload_word;
      dcs_first <= payload_word & ~payload_seen & packet_dcs;
      header_error <= header_cut | (header_check & no_good_copy);
      header_mismatch <= header_check & ~no_good_copy & headers_differ;
      line_commit <= (state == PARSE_TRAIL) & word_marker & line_open;
      line_abort <= line_close_bad & line_open;
      line_lost <= line_close_bad & line_active & ~line_open;
      end_good <= (state == PARSE_TRAIL) & word_marker & packet_long;
      end_short <= (state == PARSE_PAYLOAD) & word_marker;
      end_long <= (state == PARSE_TRAIL) & word_data;

      if (pixel_word)
        line_open <= 1'b1;
      if (header_check)
        line_active <= line_start;
      if (line_close_bad | ((state == PARSE_TRAIL) & word_valid)) begin
        line_active <= 1'b0;
        line_open <= 1'b0;
      end

      if (word_marker)
        header_index <= '0;
      else if (word_data)
        header_index <= header_index + 2'd1;

      if (burst_abort | header_cut) begin
        state <= PARSE_IDLE;
      end else if (word_valid) begin
        case (state)
          PARSE_HEADER1: begin
            if (header_index == 2'd2)
              state <= PARSE_SYNC2;
          end

          PARSE_SYNC2: begin
            state <= PARSE_HEADER2;
          end

          PARSE_HEADER2: begin
            if (header_index == 2'd2) begin
              if (!header_good)
                state <= PARSE_IDLE;
              else if (type_long)
                state <= PARSE_PAYLOAD;
              else
                state <= PARSE_TRAIL;
            end
          end

          PARSE_PAYLOAD: begin
            if (word_marker)
              state <= marker_state;
            else if (crc_word_complete)
              state <= PARSE_TRAIL;
          end

          PARSE_TRAIL: begin
            if (word_marker)
              state <= marker_state;
            else
              state <= PARSE_IDLE;
          end

          default: begin
            if (word_marker)
              state <= marker_state;
          end
        endcase
      end
    end
  end

  // HEADER REGISTERS
  // Words 0 and 1 of a copy shift in, so that each trio's header is one
  // gated register.
  for (genvar trio = 0; trio < 4; trio++) begin : g_header
    logic        take;
    logic        header_clk;
    logic [31:0] taken;

    assign take = word_data & ~header_index[1] & ((state == PARSE_HEADER1) | ((state == PARSE_HEADER2) & ~copy1_good[trio]));

    dsirx_clock_gate u_header_gate (
      .clk(clk),
      .enable(take),
      .test_enable(scan_en),
      .gated_clk(header_clk)
    );

    always_ff @(posedge header_clk) begin
      taken <= {taken[15:0], in_data[trio]};
    end

    assign header[trio] = taken;

    always_ff @(posedge clk) begin
      if (word_data & (state == PARSE_HEADER1) & (header_index == 2'd2))
        copy1_good[trio] <= in_tag[trio][0];
    end
  end

  // PACKET SETUP AND PAYLOAD COUNTERS
  always_ff @(posedge clk) begin
    if (header_check) begin
      packet_pixel <= type_rgb888 | type_rgb101010 | type_compressed;
      packet_long <= type_long;
      packet_dcs <= type_dcs;
      words_left <= full_words;
      words_done <= full_words == '0;
      packet_tail <= tail_bytes;
      crc_high_pending <= 1'b0;
      pixel_words_left <= pixel_words_init;
      pixel_words_done <= pixel_words_init == '0;
      pixel_words_last <= (pixel_words_init == 10'd1) & (pixel_tail_init == '0);
      pixel_tail <= pixel_tail_init;
      payload_seen <= 1'b0;
      if (type_rgb888)
        pay_format <= 2'd0;
      else if (type_rgb101010)
        pay_format <= 2'd1;
      else
        pay_format <= 2'd2;
    end else if (payload_word) begin
      payload_seen <= 1'b1;
      if (~words_done) begin
        words_left <= words_left - 1'b1;
        words_done <= words_left == 13'd1;
      end
      if (crc_word & (packet_tail == 3'd7))
        crc_high_pending <= 1'b1;
      if (~pixel_words_done) begin
        pixel_words_left <= pixel_words_left - 1'b1;
        pixel_words_done <= pixel_words_left == 10'd1;
        pixel_words_last <= (pixel_words_left == 10'd2) & (pixel_tail == '0);
      end else begin
        pixel_tail <= '0;
      end
    end
  end

  // PAYLOAD WORD OUTPUTS
  always_ff @(posedge clk) begin
    pay_data <= merged;
    pay_count <= pixel_words_done ? {1'b0, pixel_tail} : 4'd8;
    crc_first <= ~payload_seen;
    crc_last <= crc_word_complete;
    if (crc_high_pending)
      crc_bytes <= 4'd0;
    else if (words_done)
      crc_bytes <= {1'b0, packet_tail};
    else
      crc_bytes <= 4'd8;
    if (payload_word & crc_word)
      crc_low_byte <= merged_bytes[packet_tail];
    if (payload_word & crc_word & (packet_tail != 3'd7))
      crc_high_byte <= merged_bytes[packet_tail + 3'd1];
    if (payload_word & crc_high_pending)
      crc_high_byte <= merged_bytes[0];
  end

  assign crc_received = {crc_high_byte, crc_low_byte};
  assign packet_word_count = word_count;

endmodule
