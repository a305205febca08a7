// Burst framing, word tags and descrambler.
module dsirx_trio_descrambler
  import dsirx_pkg::*;
(
  input  logic        rclk,
  input  logic        reset,
  input  logic        cfg_scramble_en,    // core_clk domain, static
  input  logic        entry_valid,
  input  logic        entry_start,
  input  logic [15:0] value_a,
  input  logic        unmapped_a,
  input  logic        sync_a,
  input  logic        post_a,
  input  logic [2:0]  sync_type_a,
  input  logic        error_a,
  input  logic [15:0] value_b,
  input  logic        unmapped_b,
  input  logic        sync_b,
  input  logic        post_b,
  input  logic [2:0]  sync_type_b,
  input  logic        error_b,
  output logic        out_valid,
  output logic        out_start,
  output logic [15:0] out_data_a,
  output logic [3:0]  out_tag_a,
  output logic [15:0] out_data_b,
  output logic [3:0]  out_tag_b
);

  function automatic logic [15:0] lfsr_step(input logic [15:0] state);
    lfsr_step = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  function automatic logic [15:0] lfsr_advance(input logic [15:0] state, input int steps);
    lfsr_advance = state;
    for (int i = 0; i < steps; i++) begin
      lfsr_advance = lfsr_step(lfsr_advance);
    end
  endfunction

  function automatic logic [15:0] seed(input logic [2:0] sync_type);
    case (sync_type)
      3'd0: seed = 16'h1D0B;
      3'd1: seed = 16'h6A35;
      3'd2: seed = 16'hB2C1;
      3'd3: seed = 16'hE5F9;
      default: seed = 16'h3F47;
    endcase
  endfunction

  // SCRAMBLE ENABLE
  logic scramble_cfg;
  logic scramble_burst;
  logic scramble;

  dsirx_sync u_scramble_sync (
    .clk(rclk),
    .d(cfg_scramble_en),
    .q(scramble_cfg)
  );

  assign scramble = entry_start ? scramble_cfg : scramble_burst;

  always_ff @(posedge rclk) begin
    if (entry_valid && entry_start) begin
      scramble_burst <= scramble_cfg;
    end
  end

  // WORD KINDS
  // Coding errors and control words other than sync and post end the burst
  // abnormally; a repeated state decodes as symbol 4, so an error wins over post.
  logic       abnormal_a;
  logic       abnormal_b;
  logic [1:0] kind_a;
  logic [1:0] kind_b;
  logic       end_a;
  logic       end_b;

  assign abnormal_a = error_a || (unmapped_a && !sync_a && !post_a);
  assign abnormal_b = error_b || (unmapped_b && !sync_b && !post_b);

  always_comb begin
    if (abnormal_a || post_a) begin
      kind_a = KIND_END;
    end else if (sync_a) begin
      kind_a = KIND_SYNC;
    end else begin
      kind_a = KIND_DATA;
    end
    if (abnormal_b || post_b) begin
      kind_b = KIND_END;
    end else if (sync_b) begin
      kind_b = KIND_SYNC;
    end else begin
      kind_b = KIND_DATA;
    end
  end

  assign end_a = (kind_a == KIND_END);
  assign end_b = (kind_b == KIND_END);

  // FRAMING
  // A burst is open from its first sync word to its end word; the word after
  // an end word in the same entry is a filler.
  logic       open;
  logic       write;
  logic       data_a;
  logic       data_b;
  logic [1:0] emit_kind_b;

  assign write = entry_valid && (open || entry_start);
  assign data_a = write && (kind_a == KIND_DATA);
  assign data_b = write && !end_a && (kind_b == KIND_DATA);
  assign emit_kind_b = end_a ? KIND_FILLER : kind_b;

  always_ff @(posedge rclk) begin
    if (reset) begin
      open <= 1'b0;
    end else if (write) begin
      open <= !end_a && !end_b;
    end
  end

  // DESCRAMBLER
  logic [15:0] lfsr;
  logic [15:0] key_a;
  logic [15:0] key_b;
  logic [15:0] lfsr_next;
  logic [15:0] seed_a;
  logic [15:0] seed_b;

  assign seed_a = seed(sync_type_a);
  assign seed_b = seed(sync_type_b);
  assign key_a = lfsr;
  assign key_b = (kind_a == KIND_SYNC) ? seed_a : lfsr_advance(lfsr, 16);

  always_comb begin
    if (kind_b == KIND_SYNC) begin
      lfsr_next = seed_b;
    end else if (kind_a == KIND_SYNC) begin
      lfsr_next = data_b ? lfsr_advance(seed_a, 16) : seed_a;
    end else if (data_a && data_b) begin
      lfsr_next = lfsr_advance(lfsr, 32);
    end else if (data_a) begin
      lfsr_next = lfsr_advance(lfsr, 16);
    end else begin
      lfsr_next = lfsr;
    end
  end

  always_ff @(posedge rclk) begin
    if (write) begin
      lfsr <= lfsr_next;
    end
  end

  // OUTPUT WORDS
  always_ff @(posedge rclk) begin
    out_valid <= write && !reset;
    out_start <= entry_start;
    case (kind_a)
      KIND_DATA: out_data_a <= value_a ^ (scramble ? key_a : 16'h0000);
      KIND_SYNC: out_data_a <= {13'd0, sync_type_a};
      default: out_data_a <= 16'h0000;
    endcase
    out_tag_a <= {kind_a, (kind_a == KIND_SYNC) && entry_start, abnormal_a};
    case (emit_kind_b)
      KIND_DATA: out_data_b <= value_b ^ (scramble ? key_b : 16'h0000);
      KIND_SYNC: out_data_b <= {13'd0, sync_type_b};
      default: out_data_b <= 16'h0000;
    endcase
    out_tag_b <= {emit_kind_b, 1'b0, !end_a && abnormal_b};
  end

endmodule
