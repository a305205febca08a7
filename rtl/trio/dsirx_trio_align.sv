// Sync search, word lock and word alignment.
module dsirx_trio_align (
  input  logic        rclk,
  input  logic        reset,
  input  logic        core_running,   // core reset released
  input  logic [41:0] symbol,
  input  logic [13:0] symbol_error,
  input  logic        active,
  output logic        entry_valid,
  output logic        entry_start,    // word A is the first sync word of the burst
  output logic [20:0] word_a,
  output logic        word_a_error,
  output logic [20:0] word_b,
  output logic        word_b_error
);

  // SYMBOL HISTORY
  // Each symbol is held as {error, value}.
  logic [55:0] current;
  logic [55:0] previous;
  logic [51:0] older;          // symbols 1 to 13 of the cycle before previous
  logic        active_previous;

  for (genvar i = 0; i < 14; i++) begin : g_pack
    assign current[4*i +: 4] = {symbol_error[i], symbol[3*i +: 3]};
  end

  always_ff @(posedge rclk) begin
    previous <= current;
    older <= previous[55:4];
    active_previous <= active;
  end

  // SYNC SEARCH
  // Window position j holds symbol j+1 of the previous cycle for j < 13 and
  // symbol j-13 of the current cycle above. A word starting at offset k ends
  // at position k+6, so the search needs positions 0 to 19.
  logic [75:0] search_window;
  logic [13:0] is_three;
  logic [18:1] is_four;
  logic [19:6] is_clean;
  logic [13:0] match;
  logic [3:0]  match_offset;
  logic        match_any;

  assign search_window = {current[23:0], previous[55:4]};

  for (genvar j = 6; j < 20; j++) begin : g_clean
    if (j < 13) begin : g_previous
      assign is_clean[j] = !previous[4*j+7];
    end else begin : g_current
      assign is_clean[j] = !current[4*j-49];
    end
  end

  for (genvar j = 0; j < 14; j++) begin : g_three
    assign is_three[j] = (search_window[4*j +: 4] == 4'b0011);
  end

  for (genvar j = 1; j < 19; j++) begin : g_four
    assign is_four[j] = (search_window[4*j +: 4] == 4'b0100);
  end

  for (genvar k = 0; k < 14; k++) begin : g_match
    assign match[k] = is_three[k] && (&is_four[k+5:k+1]) && is_clean[k+6];
  end

  always_comb begin
    match_offset = '0;
    for (int k = 13; k >= 0; k--) begin
      if (match[k]) begin
        match_offset = 4'(k);
      end
    end
  end

  assign match_any = |match;

  // LOCK
  // The search runs from the cycle after fe_active rises, so every window
  // holds burst symbols only; the preamble keeps the first sync word later.
  // A burst in progress while the core reset is low is dropped to its end.
  // The first check comes one cycle after the rise, which takes a burst
  // rising at the first rclk edge after the release and drops one rising two
  // edges before it.
  logic       rising;
  logic       match_early;
  logic       searching;
  logic       locked;
  logic [3:0] lock_offset;
  logic       lock_valid;
  logic       lock_start;
  logic       lock_cut_a;
  logic       lock_cut_b;
  logic [3:0] lock_window_offset;

  assign rising = active && !active_previous;
  assign match_early = |match[6:0];

  always_ff @(posedge rclk) begin
    lock_start <= 1'b0;
    lock_cut_a <= 1'b0;
    lock_cut_b <= 1'b0;
    if (reset) begin
      searching <= 1'b0;
      locked <= 1'b0;
      lock_valid <= 1'b0;
    end else if ((searching || locked) && !core_running) begin
      searching <= 1'b0;
      locked <= 1'b0;
      lock_valid <= 1'b0;
    end else if (locked) begin
      lock_valid <= 1'b1;
      lock_window_offset <= lock_offset;
      if (!active) begin
        locked <= 1'b0;
        lock_cut_a <= (lock_offset >= 4'd7);
        lock_cut_b <= 1'b1;
      end
    end else if (searching) begin
      lock_window_offset <= match_offset;
      if (active && match_any) begin
        searching <= 1'b0;
        locked <= 1'b1;
        lock_offset <= match_offset;
        lock_valid <= 1'b1;
        lock_start <= 1'b1;
      end else if (!active && match_early) begin
        // A first sync word that ended at symbol 7 or later of the last
        // active cycle is whole only now. It is the burst's only entry.
        searching <= 1'b0;
        lock_valid <= 1'b1;
        lock_start <= 1'b1;
        lock_cut_b <= 1'b1;
      end else begin
        searching <= active;
        lock_valid <= 1'b0;
      end
    end else begin
      searching <= rising;
      lock_valid <= 1'b0;
    end
  end

  // ALIGN
  // After fe_active falls, word A of the last entry is still whole when it
  // starts at offset 6 or below; the rest becomes the end of the burst.
  logic [107:0] align_window;
  logic [55:0]  aligned;
  logic [6:0]   error_a;
  logic [6:0]   error_b;

  assign align_window = {previous, older};
  assign aligned = align_window[{1'b0, lock_window_offset, 2'b00} +: 56];

  for (genvar i = 0; i < 7; i++) begin : g_word
    assign error_a[i] = aligned[4*i+3];
    assign error_b[i] = aligned[4*i+31];
  end

  always_ff @(posedge rclk) begin
    for (int i = 0; i < 7; i++) begin
      word_a[3*i +: 3] <= aligned[4*i +: 3];
      word_b[3*i +: 3] <= aligned[4*i+28 +: 3];
    end
    word_a_error <= (|error_a) || lock_cut_a;
    word_b_error <= (|error_b) || lock_cut_b;
    entry_valid <= lock_valid && !reset && core_running;
    entry_start <= lock_start && !reset;
  end

endmodule
