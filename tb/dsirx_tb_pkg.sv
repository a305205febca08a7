package dsirx_tb_pkg;
  import dsirx_pkg::*;

  // SKEW BAND
  localparam int EB_ENTRIES = EB_ENTRIES_DEFAULT;
  localparam int SKEW_ACCEPTED_WORDS = EB_ENTRIES - 16;
  localparam int SKEW_REJECTED_WORDS = EB_ENTRIES - 8;

  // FRONT END
  localparam real RCLK_PERIOD_NS = 2.333;
  localparam int CYCLE_SYMBOLS = 14;
  localparam int WORD_SYMBOLS = 7;
  localparam int PREAMBLE_MIN = 7;
  localparam int SYNC_N_BASE = 78103;
  localparam int POST_N = 78124;

  // WORD ITEMS
  localparam int ITEM_DATA = 0;
  localparam int ITEM_SYNC = 1;
  localparam int ITEM_POST = 2;
  localparam int ITEM_RAW = 3;        // any 7-symbol word by its number N, sent as is

  // LINE FORMATS
  localparam int FMT_RGB888 = 0;
  localparam int FMT_RGB101010 = 1;
  localparam int FMT_COMPRESSED = 2;

  // LINE OUTCOMES
  localparam int ARRIVE_MUST = 0;
  localparam int ARRIVE_MAY = 1;
  localparam int ARRIVE_NEVER = 2;
  localparam int COUNT_NO = 0;        // a missing line adds nothing to sts_lines_dropped
  localparam int COUNT_YES = 1;

  // CODING ERRORS
  localparam int CORRUPT_ZEROS = 0;   // state 000
  localparam int CORRUPT_ONES = 1;    // state 111
  localparam int CORRUPT_REPEAT = 2;  // the state before, repeated

  // START ROUNDING
  localparam int ROUND_NEAREST = 0;
  localparam int ROUND_EARLY = 1;
  localparam int ROUND_LATE = 2;

  function automatic int make_item(int kind, int value);
    return (kind << 20) | value;
  endfunction

  function automatic int item_kind(int item);
    return item >>> 20;
  endfunction

  function automatic int item_value(int item);
    return item & 32'h000F_FFFF;
  endfunction

  // CODING
  function automatic logic [15:0] crc16_byte(logic [15:0] crc, logic [7:0] data);
    logic [15:0] value;
    value = crc ^ {8'h00, data};
    for (int i = 0; i < 8; i++) begin
      value = value[0] ? ((value >> 1) ^ 16'h8408) : (value >> 1);
    end
    return value;
  endfunction

  function automatic logic [15:0] lfsr_advance(logic [15:0] value);
    for (int i = 0; i < 16; i++) begin
      value = {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
    end
    return value;
  endfunction

  function automatic logic [15:0] sync_seed(int sync_type);
    case (sync_type)
      0: return 16'h1D0B;
      1: return 16'h6A35;
      2: return 16'hB2C1;
      3: return 16'hE5F9;
      default: return 16'h3F47;
    endcase
  endfunction

  // Symbol of word N at time position i (w0 first); inverse of the base-5 number.
  function automatic int word_symbol(int n, int i);
    case (i)
      0: return n % 5;
      1: return (n / 15625) % 5;
      2: return (n / 3125) % 5;
      3: return (n / 625) % 5;
      4: return (n / 125) % 5;
      5: return (n / 25) % 5;
      default: return (n / 5) % 5;
    endcase
  endfunction

  function automatic logic [2:0] state_code(int letter, bit minus);
    logic [2:0] plus;
    plus = (letter == 0) ? 3'b100 : (letter == 1) ? 3'b010 : 3'b001;
    return minus ? ~plus : plus;
  endfunction

  // EXPECTED LINE
  class LineExp;
    int id;
    int arrive;
    int counted;
    int format;
    int byte_count;
    int burst_id;
    int first_item;                   // packet's first sync item on every trio
    int last_item;
    bit received;
    bit [63:0] data [LINE_WORDS];
    bit [63:0] mask [LINE_WORDS];

    function new();
      id = 0;
      arrive = ARRIVE_MUST;
      counted = COUNT_YES;
      format = FMT_RGB101010;
      byte_count = 0;
      burst_id = 0;
      first_item = 0;
      last_item = 0;
      received = 0;
      foreach (data[i]) begin
        data[i] = '0;
        mask[i] = '0;
      end
    endfunction

    function void fill(int fmt, logic [7:0] bytes [$]);
      logic [29:0] pixel [2];
      logic [119:0] group;
      format = fmt;
      byte_count = bytes.size();
      case (fmt)
        FMT_RGB888: begin
          for (int j = 0; j < LINE_WORDS && 6 * j + 5 < bytes.size(); j++) begin
            for (int h = 0; h < 2; h++) begin
              int p;
              logic [7:0] r;
              logic [7:0] g;
              logic [7:0] b;
              p = 2 * j + h;
              r = bytes[3 * p];
              g = bytes[3 * p + 1];
              b = bytes[3 * p + 2];
              pixel[h] = {r, r[7:6], g, g[7:6], b, b[7:6]};
            end
            data[j] = {2'b00, pixel[1], 2'b00, pixel[0]};
            mask[j] = '1;
          end
        end
        FMT_RGB101010: begin
          for (int j = 0; j < LINE_WORDS && (60 * j + 59) / 8 < bytes.size(); j++) begin
            for (int h = 0; h < 2; h++) begin
              int p;
              p = 2 * j + h;
              for (int b = 0; b < 15; b++) begin
                int index;
                index = 15 * (p / 4) + b;
                group[8 * b +: 8] = (index < bytes.size()) ? bytes[index] : 8'h00;
              end
              pixel[h] = group[30 * (p % 4) +: 30];
            end
            data[j] = {2'b00, pixel[1], 2'b00, pixel[0]};
            mask[j] = '1;
          end
        end
        default: begin
          for (int b = 0; b < bytes.size(); b++) begin
            data[b / 8][8 * (b % 8) +: 8] = bytes[b];
            mask[b / 8][8 * (b % 8) +: 8] = 8'hFF;
          end
        end
      endcase
    endfunction

    function bit compare(bit [63:0] words [LINE_WORDS], output int first_bad);
      first_bad = -1;
      for (int j = 0; j < LINE_WORDS; j++) begin
        if (((words[j] ^ data[j]) & mask[j]) != '0) begin
          first_bad = j;
          return 0;
        end
      end
      return 1;
    endfunction
  endclass

  // EXPECTED CONFIGURATION
  class ConfigExp;
    logic [7:0] address_mode;
    logic [7:0] pixel_format;
    logic [15:0] column_start;
    logic [15:0] column_end;
    logic [15:0] page_start;
    logic [15:0] page_end;
    logic [15:0] tear_scanline;
    logic [15:0] brightness;
    logic [7:0] control_display;
    logic scramble_en;

    function new();
      reset();
    endfunction

    function void reset();
      address_mode = 8'h00;
      pixel_format = 8'h77;
      column_start = 16'h0000;
      column_end = 16'h059F;
      page_start = 16'h0000;
      page_end = 16'h09FF;
      tear_scanline = 16'h0000;
      brightness = 16'h0000;
      control_display = 8'h00;
      scramble_en = 1'b0;
    endfunction

    function ConfigExp copy();
      ConfigExp other;
      other = new();
      other.address_mode = address_mode;
      other.pixel_format = pixel_format;
      other.column_start = column_start;
      other.column_end = column_end;
      other.page_start = page_start;
      other.page_end = page_end;
      other.tear_scanline = tear_scanline;
      other.brightness = brightness;
      other.control_display = control_display;
      other.scramble_en = scramble_en;
      return other;
    endfunction

    // Applies one DCS long write; returns 1 for a register write and sets clear for a status clear.
    function bit apply(logic [7:0] bytes [$], output bit clear);
      int params;
      clear = 0;
      if (bytes.size() == 0) return 0;
      params = bytes.size() - 1;
      case (bytes[0])
        8'h36: if (params >= 1) begin address_mode = bytes[1]; return 1; end
        8'h3A: if (params >= 1) begin pixel_format = bytes[1]; return 1; end
        8'h2A: if (params >= 4) begin
          column_start = {bytes[1], bytes[2]};
          column_end = {bytes[3], bytes[4]};
          return 1;
        end
        8'h2B: if (params >= 4) begin
          page_start = {bytes[1], bytes[2]};
          page_end = {bytes[3], bytes[4]};
          return 1;
        end
        8'h44: if (params >= 2) begin tear_scanline = {bytes[1], bytes[2]}; return 1; end
        8'h51: if (params >= 2) begin brightness = {bytes[1], bytes[2]}; return 1; end
        8'h53: if (params >= 1) begin control_display = bytes[1]; return 1; end
        8'hB0: if (params >= 1) begin scramble_en = bytes[1][0]; return 1; end
        8'hB1: if (params >= 1) begin clear = bytes[1][0]; return 1; end
        default: return 0;
      endcase
      return 0;
    endfunction
  endclass

  // PACKET OPTIONS
  typedef struct {
    int sync_type;
    logic [3:0] bad_copy1;            // per trio
    logic [3:0] bad_copy2;
    bit bad_crc;
    int length_delta;                 // payload words per trio beyond ceil((WC + 2) / 8)
  } packet_opts_t;

  function automatic packet_opts_t default_opts();
    packet_opts_t opts;
    opts.sync_type = 3;
    opts.bad_copy1 = '0;
    opts.bad_copy2 = '0;
    opts.bad_crc = 0;
    opts.length_delta = 0;
    return opts;
  endfunction

  function automatic logic [7:0] random_byte();
    return 8'($urandom_range(0, 255));
  endfunction

  // BURST
  class Burst;
    int id;
    int words [TRIOS][$];
    bit end_post [TRIOS];
    int lock_item [TRIOS];            // item on which each trio must lock, -1 for the first sync
    bit scramble;
    LineExp lines [$];
    ConfigExp config_after;
    bit config_effective;
    int updates;
    int dcs_close [$];                // item that closes each DCS write that updates a register
    bit clears;
    int crc_errors;
    int header_errors;
    int deskew_low;
    int deskew_high;
    int packets;
    int sync_types [$];               // sync types of the next scrambled packets, in order
    int corrupt_symbol [TRIOS];       // symbol from the first word that gets a coding error, -1 for none
    int corrupt_kind [TRIOS];
    int preamble_phase [TRIOS];       // preamble length modulo 14, -1 for any

    function new(int burst_id, ConfigExp config_before);
      id = burst_id;
      for (int k = 0; k < TRIOS; k++) begin
        end_post[k] = 1;
        lock_item[k] = -1;
        corrupt_symbol[k] = -1;
        corrupt_kind[k] = CORRUPT_ZEROS;
        preamble_phase[k] = -1;
      end
      scramble = config_before.scramble_en;
      config_after = config_before.copy();
      config_effective = 1;
      updates = 0;
      clears = 0;
      crc_errors = 0;
      header_errors = 0;
      deskew_low = 0;
      deskew_high = 0;
      packets = 0;
    endfunction

    function int sync_type_next();
      if (packets == 0 || !scramble) return 3;
      if (sync_types.size() > 0) return sync_types.pop_front();
      return $urandom_range(0, 4);
    endfunction

    function void add_header(int trio, logic [7:0] data_type, logic [15:0] word_count, bit bad);
      logic [15:0] header [3];
      logic [15:0] crc;
      crc = 16'hFFFF;
      crc = crc16_byte(crc, 8'h00);
      crc = crc16_byte(crc, data_type);
      crc = crc16_byte(crc, word_count[7:0]);
      crc = crc16_byte(crc, word_count[15:8]);
      header[0] = {data_type, 8'h00};
      header[1] = word_count;
      header[2] = crc;
      if (bad) begin
        int w;
        w = $urandom_range(0, 2);
        header[w] = header[w] ^ (16'h0001 << $urandom_range(0, 15));
      end
      for (int i = 0; i < 3; i++) begin
        words[trio].push_back(make_item(ITEM_DATA, header[i]));
      end
    endfunction

    // Adds a packet on every trio and returns the item index of its first sync word.
    function int add_packet(logic [7:0] data_type, bit long_packet, logic [15:0] word_count,
                            logic [7:0] payload [$], packet_opts_t opts);
      int first;
      logic [7:0] stream [$];
      logic [15:0] crc;
      first = words[0].size();
      if (long_packet) word_count = 16'(payload.size());
      for (int k = 0; k < TRIOS; k++) begin
        words[k].push_back(make_item(ITEM_SYNC, opts.sync_type));
        add_header(k, data_type, word_count, opts.bad_copy1[k]);
        words[k].push_back(make_item(ITEM_SYNC, opts.sync_type));
        add_header(k, data_type, word_count, opts.bad_copy2[k]);
      end
      if (long_packet) begin
        int count;
        crc = 16'hFFFF;
        foreach (payload[i]) begin
          crc = crc16_byte(crc, payload[i]);
          stream.push_back(payload[i]);
        end
        if (opts.bad_crc) crc = crc ^ 16'h5A5A;
        stream.push_back(crc[7:0]);
        stream.push_back(crc[15:8]);
        while (stream.size() % 8 != 0) stream.push_back(8'h00);
        count = stream.size() / 8 + opts.length_delta;
        while (stream.size() < 8 * count) stream.push_back(8'h00);
        for (int m = 0; m < count; m++) begin
          for (int k = 0; k < TRIOS; k++) begin
            words[k].push_back(make_item(ITEM_DATA, {stream[8 * m + 2 * k + 1], stream[8 * m + 2 * k]}));
          end
        end
      end
      packets++;
      return first;
    endfunction

    function LineExp add_line(int fmt, int line_id, int arrive, int counted, int byte_count,
                              packet_opts_t opts);
      LineExp line;
      logic [7:0] payload [$];
      logic [7:0] data_type;
      int size;
      line = new();
      case (fmt)
        FMT_RGB888: begin
          data_type = DT_RGB888;
          size = (byte_count < 3 * LINE_PIXELS) ? byte_count : 3 * LINE_PIXELS;
        end
        FMT_RGB101010: begin
          data_type = DT_RGB101010;
          size = (byte_count < LINE_PIXELS * 30 / 8) ? byte_count : LINE_PIXELS * 30 / 8;
        end
        default: begin
          data_type = DT_COMPRESSED;
          size = byte_count;
        end
      endcase
      for (int i = 0; i < size; i++) payload.push_back(random_byte());
      line.fill(fmt, payload);
      line.id = line_id;
      line.arrive = arrive;
      line.counted = counted;
      line.burst_id = id;
      line.first_item = add_packet(data_type, 1, 16'd0, payload, opts);
      line.last_item = words[0].size() - 1;
      if (opts.bad_crc) crc_errors++;
      lines.push_back(line);
      return line;
    endfunction

    // Compressed line whose last data word on every trio ends in symbol 3 before the post word.
    function LineExp add_line_tail3(int line_id, int byte_count);
      LineExp line;
      logic [7:0] payload [$];
      logic [15:0] crc;
      int tail;
      line = new();
      for (int i = 0; i < byte_count; i++) payload.push_back(random_byte());
      tail = byte_count - 6;
      for (int k = 0; k < 3; k++) begin
        logic [15:0] value;
        do begin
          value = 16'($urandom_range(0, 65535));
        end while (word_symbol(int'(value), 6) != 3);
        payload[tail + 2 * k] = value[7:0];
        payload[tail + 2 * k + 1] = value[15:8];
      end
      for (int v = 0; v < 256; v++) begin
        payload[0] = 8'(v);
        crc = 16'hFFFF;
        foreach (payload[i]) crc = crc16_byte(crc, payload[i]);
        if (word_symbol(int'(crc), 6) == 3) break;
      end
      line.fill(FMT_COMPRESSED, payload);
      line.id = line_id;
      line.burst_id = id;
      line.first_item = add_packet(DT_COMPRESSED, 1, 16'd0, payload, default_opts());
      line.last_item = words[0].size() - 1;
      lines.push_back(line);
      return line;
    endfunction

    // A write takes effect at the word that closes its packet, so one that is aborted there (closed
    // low) or whose payload length is wrong writes nothing.
    function int add_dcs(logic [7:0] bytes [$], bit bad_crc, int length_delta = 0, bit closed = 1);
      packet_opts_t opts;
      bit clear;
      int first;
      opts = default_opts();
      opts.sync_type = sync_type_next();
      opts.bad_crc = bad_crc;
      opts.length_delta = length_delta;
      first = add_packet(DT_DCS_LONG_WRITE, 1, 16'd0, bytes, opts);
      if (!closed) return first;
      if (bad_crc || length_delta != 0) begin
        crc_errors++;
      end else if (config_after.apply(bytes, clear)) begin
        updates++;
        dcs_close.push_back(words[0].size());
        if (clear) clears = 1;
      end
      return first;
    endfunction

    // A pixel packet with no payload bytes: its payload is the CRC word alone.
    function int add_empty_line(logic [7:0] data_type);
      logic [7:0] none [$];
      packet_opts_t opts;
      opts = default_opts();
      opts.sync_type = sync_type_next();
      return add_packet(data_type, 1, 16'd0, none, opts);
    endfunction

    // Replaces both header copies of the packet at item first on one trio, each with a good CRC.
    function void set_header(int trio, int first, logic [7:0] data_type, logic [15:0] word_count);
      int kept [$];
      kept = words[trio];
      words[trio].delete();
      for (int i = 0; i <= first; i++) words[trio].push_back(kept[i]);
      add_header(trio, data_type, word_count, 0);
      words[trio].push_back(kept[first + 4]);
      add_header(trio, data_type, word_count, 0);
      for (int i = first + 8; i < kept.size(); i++) words[trio].push_back(kept[i]);
    endfunction

    // Ends one trio after its first items words with a post word, the others running on.
    function void cut(int trio, int items);
      while (words[trio].size() > items) void'(words[trio].pop_back());
      words[trio].push_back(make_item(ITEM_POST, 0));
    endfunction

    function void add_other_long(logic [7:0] data_type, int byte_count, bit bad_crc);
      logic [7:0] payload [$];
      packet_opts_t opts;
      for (int i = 0; i < byte_count; i++) payload.push_back(random_byte());
      opts = default_opts();
      opts.sync_type = sync_type_next();
      opts.bad_crc = bad_crc;
      void'(add_packet(data_type, 1, 16'd0, payload, opts));
      if (bad_crc) crc_errors++;
    endfunction

    function void add_short(logic [7:0] data_type, logic [15:0] parameters);
      logic [7:0] none [$];
      packet_opts_t opts;
      opts = default_opts();
      opts.sync_type = sync_type_next();
      void'(add_packet(data_type, 0, parameters, none, opts));
    endfunction

    function void finish();
      for (int k = 0; k < TRIOS; k++) begin
        if (end_post[k]) begin
          words[k].push_back(make_item(ITEM_POST, 0));
        end
      end
    endfunction
  endclass

  // FRONT END OF ONE TRIO
  class FrontEnd;
    int trio;
    real period;
    int symbols [$];
    int lead_symbols;                 // symbols before the first word: the preamble
    int word_count;                   // words from the first sync on
    int tail_symbol;
    bit armed;
    bit running;
    bit start_now;
    real sync_target;
    int round_mode;
    int extra_cycles;
    int tail_cycles;
    int letter;
    bit minus;
    int remaining;                    // symbols of real words still to send
    real sync_time;                   // start of the first word after the preamble
    real end_time;                    // end of the last word
    int first_sync_item;
    int lock_symbol;                  // where a sync search over the stream locks
    bit active_before;                // fe_active launched at the previous edge
    int corrupt_at;                   // symbol from the first word sent with a coding error, -1 for none
    int corrupt_kind;
    int preamble_phase;               // preamble length modulo 14, -1 for any
    int preamble_length;              // preamble in symbols, 0 for one drawn at the start
    int sent_symbols;
    logic [2:0] last_code;
    bit glued;                        // a burst began with no low cycle of fe_active before it

    function new(int index);
      trio = index;
      period = RCLK_PERIOD_NS;
      lead_symbols = 0;
      word_count = 0;
      tail_symbol = 4;
      armed = 0;
      running = 0;
      start_now = 0;
      sync_target = 0.0;
      round_mode = ROUND_NEAREST;
      extra_cycles = 0;
      tail_cycles = 0;
      letter = 0;
      minus = 0;
      remaining = 0;
      sync_time = 0.0;
      end_time = 0.0;
      first_sync_item = 0;
      lock_symbol = -1;
      active_before = 0;
      glued = 0;
      corrupt_at = -1;
      corrupt_kind = CORRUPT_ZEROS;
      preamble_phase = -1;
      preamble_length = 0;
      sent_symbols = 0;
      last_code = 3'b100;
    endfunction

    function void push_word(int n);
      for (int i = 0; i < WORD_SYMBOLS; i++) symbols.push_back(word_symbol(n, i));
    endfunction

    // Codes the trio's words into symbols, scrambling data words when asked.
    function void load(int items [$], bit scramble, bit post_end);
      logic [15:0] lfsr;
      symbols.delete();
      lfsr = 16'h0000;
      word_count = items.size();
      first_sync_item = -1;
      foreach (items[i]) begin
        int kind;
        int value;
        kind = item_kind(items[i]);
        value = item_value(items[i]);
        case (kind)
          ITEM_DATA: begin
            logic [15:0] sent;
            sent = 16'(value);
            if (scramble) begin
              sent = sent ^ lfsr;
              lfsr = lfsr_advance(lfsr);
            end
            push_word(int'(sent));
          end
          ITEM_SYNC: begin
            if (first_sync_item < 0) first_sync_item = i;
            if (scramble) lfsr = sync_seed(value);
            push_word(SYNC_N_BASE + 5 * value);
          end
          ITEM_POST: push_word(POST_N);
          default: push_word(value);
        endcase
      end
      remaining = symbols.size();
      tail_symbol = post_end ? 4 : 0;
      lock_symbol = find_sync(PREAMBLE_MIN);
    endfunction

    // First position where 3,4,4,4,4,4,s matches after a preamble of the given length.
    function int find_sync(int preamble);
      int stream [$];
      for (int i = 0; i < preamble; i++) stream.push_back(3);
      foreach (symbols[i]) stream.push_back(symbols[i]);
      for (int i = 0; i + WORD_SYMBOLS <= stream.size(); i++) begin
        if (stream[i] == 3 && stream[i + 1] == 4 && stream[i + 2] == 4 && stream[i + 3] == 4 &&
            stream[i + 4] == 4 && stream[i + 5] == 4) begin
          return i - preamble;
        end
      end
      return -1;
    endfunction

    function void arm(real target, int mode, int extra, bit now);
      sync_target = target;
      round_mode = mode;
      extra_cycles = extra;
      start_now = now;
      tail_cycles = $urandom_range(0, 1);
      armed = 1;
    endfunction

    function void advance(int symbol);
      if (symbol == 4) begin
        minus = ~minus;
      end else begin
        letter = (symbol & 2) ? (letter + 1) % 3 : (letter + 2) % 3;
        if (symbol & 1) minus = ~minus;
      end
    endfunction

    // One rclk cycle: the 14 wire states and fe_active launched at this edge.
    function void step(real edge_time, output logic [41:0] states, output logic active);
      real symbol_time;
      symbol_time = period / CYCLE_SYMBOLS;
      active = 0;
      if (armed && !running) begin
        real lead;
        bit go;
        lead = sync_target - edge_time;
        go = start_now || (lead < (extra_cycles + 1) * period + PREAMBLE_MIN * symbol_time);
        if (go) begin
          int preamble;
          if (start_now) begin
            preamble = PREAMBLE_MIN + $urandom_range(0, 27);
          end else begin
            real exact;
            exact = lead / symbol_time;
            case (round_mode)
              ROUND_EARLY: preamble = $rtoi(exact);
              ROUND_LATE: preamble = $rtoi(exact) + ((exact > $rtoi(exact)) ? 1 : 0);
              default: preamble = $rtoi(exact + 0.5);
            endcase
            if (preamble < PREAMBLE_MIN) preamble = PREAMBLE_MIN;
          end
          if (preamble_length > 0) preamble = preamble_length;
          if (preamble_phase >= 0) begin
            preamble += (preamble_phase - preamble % CYCLE_SYMBOLS + CYCLE_SYMBOLS) % CYCLE_SYMBOLS;
          end
          lead_symbols = preamble;
          glued = active_before;
          sent_symbols = 0;
          for (int i = 0; i < preamble; i++) symbols.push_front(3);
          sync_time = edge_time + preamble * symbol_time;
          remaining = symbols.size();
          while (symbols.size() % CYCLE_SYMBOLS != 0) symbols.push_back(tail_symbol);
          if (tail_symbol == 4) begin
            for (int i = 0; i < CYCLE_SYMBOLS * tail_cycles; i++) symbols.push_back(4);
          end
          running = 1;
        end
      end
      if (running) begin
        for (int i = 0; i < CYCLE_SYMBOLS; i++) begin
          logic [2:0] code;
          advance(symbols.pop_front());
          code = state_code(letter, minus);
          if (corrupt_at >= 0 && sent_symbols == lead_symbols + corrupt_at) begin
            case (corrupt_kind)
              CORRUPT_ZEROS: code = 3'b000;
              CORRUPT_ONES: code = 3'b111;
              default: code = last_code;
            endcase
          end
          states[3 * i +: 3] = code;
          last_code = code;
          sent_symbols++;
          if (remaining > 0) begin
            remaining--;
            if (remaining == 0) end_time = edge_time + (i + 1) * symbol_time;
          end
        end
        active = 1;
        if (symbols.size() == 0) begin
          running = 0;
          armed = 0;
        end
      end else begin
        for (int i = 0; i < CYCLE_SYMBOLS; i++) states[3 * i +: 3] = state_code(letter, minus);
      end
      active_before = active;
    endfunction

    // Start time of item i of the running burst; item 0 starts at sync_time.
    function real item_time(int item);
      return sync_time + item * WORD_SYMBOLS * period / CYCLE_SYMBOLS;
    endfunction
  endclass

endpackage
