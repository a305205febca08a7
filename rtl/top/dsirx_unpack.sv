// Pixel gearboxes that turn merged payload words into line-buffer words.
module dsirx_unpack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // PAYLOAD
  input  logic        pay_valid,
  input  logic [63:0] pay_data,
  input  logic [3:0]  pay_count,
  input  logic [1:0]  pay_format,
  input  logic        pay_first,
  input  logic        pay_last,
  input  logic        line_commit,
  input  logic        line_abort,

  // LINE WORDS
  output logic        word_valid,   // word0 holds a line word
  output logic        word_pair,    // word1 holds the next line word
  output logic [63:0] word0,
  output logic [63:0] word1,
  output logic        word_first,
  output logic        word_commit,
  output logic        word_abort
);

  localparam logic [1:0] FORMAT_RGB888 = 2'd0;
  localparam logic [1:0] FORMAT_RGB101010 = 2'd1;
  localparam logic [1:0] FORMAT_COMPRESSED = 2'd2;

  logic [14:0] residual_length;   // one-hot, nibbles held from earlier words
  logic [55:0] residual;
  logic [3:0]  residual_age;      // edges since the residual entered the payload registers
  logic [4:0]  word_age;          // the same for the oldest byte of word0

  // BYTE MASK
  logic [63:0] data;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      data[8*b +: 8] = (pay_count > 4'(b)) ? pay_data[8*b +: 8] : 8'h00;
    end
  end

  // RGB888 STREAM
  // The residual of an RGB888 line is always 0, 2 or 4 bytes, so only three
  // positions of the one-hot length are used.
  logic [11:0][7:0] stream_888;

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      stream_888[i] = 8'h00;
      for (int k = 0; k < 3; k++) begin
        if (i < 2 * k) begin
          stream_888[i] = stream_888[i] | ({8{residual_length[4*k]}} & residual[8*i +: 8]);
        end else if (i - 2 * k < 8) begin
          stream_888[i] = stream_888[i] | ({8{residual_length[4*k]}} & data[8*(i-2*k) +: 8]);
        end
      end
    end
  end

  // RGB101010 STREAM
  logic [29:0][3:0] stream_101010;

  always_comb begin
    for (int i = 0; i < 30; i++) begin
      stream_101010[i] = 4'h0;
      for (int r = 0; r < 15; r++) begin
        if (i < r) begin
          stream_101010[i] = stream_101010[i] | ({4{residual_length[r]}} & residual[4*i +: 4]);
        end else if (i - r < 16) begin
          stream_101010[i] = stream_101010[i] | ({4{residual_length[r]}} & data[4*(i-r) +: 4]);
        end
      end
    end
  end

  // LINE WORD PACKING
  function automatic logic [29:0] widen(input logic [23:0] rgb);
    widen = {rgb[7:0], rgb[7:6], rgb[15:8], rgb[15:14], rgb[23:16], rgb[23:22]};
  endfunction

  function automatic logic [63:0] pack(input logic [59:0] pixels);
    pack = {2'b00, pixels[59:30], 2'b00, pixels[29:0]};
  endfunction

  logic [63:0] word0_888;
  logic [63:0] word1_888;
  logic [63:0] word0_101010;
  logic [63:0] word1_101010;

  assign word0_888 = pack({widen(stream_888[5:3]), widen(stream_888[2:0])});
  assign word1_888 = pack({widen(stream_888[11:9]), widen(stream_888[8:6])});
  assign word0_101010 = pack(stream_101010[14:0]);
  assign word1_101010 = pack(stream_101010[29:15]);

  // WORDS OUT
  // Word1 is valid when the residual and a full word together hold two pixel
  // pairs, or when the last word of a line leaves a partial second pair.
  logic pair_888;
  logic pair_101010;

  always_comb begin
    pair_888 = 1'b0;
    for (int k = 0; k < 3; k++) begin
      if (pay_last) begin
        pair_888 = pair_888 | (residual_length[4*k] && (5'(2 * k) + {1'b0, pay_count} > 5'd6));
      end else begin
        pair_888 = pair_888 | (residual_length[4*k] && k == 2);
      end
    end
  end

  always_comb begin
    pair_101010 = 1'b0;
    for (int r = 0; r < 15; r++) begin
      if (pay_last) begin
        pair_101010 = pair_101010 | (residual_length[r] && (5'(r) + {pay_count, 1'b0} > 5'd15));
      end else begin
        pair_101010 = pair_101010 | (residual_length[r] && r == 14);
      end
    end
  end

  // RESIDUAL
  always_ff @(posedge clk) begin
    if (!rst_n || line_abort || (pay_valid && pay_last)) begin
      residual_length <= 15'd1;
    end else if (pay_valid && pay_format == FORMAT_RGB888) begin
      residual_length <= {6'd0, residual_length[4], 3'd0, residual_length[0], 3'd0, residual_length[8]};
    end else if (pay_valid && pay_format == FORMAT_RGB101010) begin
      residual_length <= {residual_length[13:0], residual_length[14]};
    end
  end

  logic residual_clk;

  dsirx_clock_gate u_residual_gate (
    .clk(clk),
    .enable(pay_valid),
    .test_enable(scan_en),
    .gated_clk(residual_clk)
  );

  always_ff @(posedge residual_clk) begin
    residual[55:32] <= stream_101010[28:23];
    if (pay_format == FORMAT_RGB888) begin
      residual[31:0] <= stream_888[9:6];
    end else begin
      residual[31:0] <= stream_101010[22:15];
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_pair <= 1'b0;
      word_first <= 1'b0;
      word_commit <= 1'b0;
      word_abort <= 1'b0;
    end else begin
      word_valid <= pay_valid;
      word_pair <= pay_valid && ((pay_format == FORMAT_RGB888 && pair_888) || (pay_format == FORMAT_RGB101010 && pair_101010));
      word_first <= pay_valid && pay_first;
      word_commit <= line_commit;
      word_abort <= line_abort;
    end
  end

  always_ff @(posedge clk) begin
    case (pay_format)
      FORMAT_RGB888: begin
        word0 <= word0_888;
      end
      FORMAT_RGB101010: begin
        word0 <= word0_101010;
      end
      default: begin
        word0 <= data;
      end
    endcase
    word1 <= (pay_format == FORMAT_RGB888) ? word1_888 : word1_101010;
  end

  // LATENCY CHECK
  // A byte must be written at most six edges after it entered the payload
  // registers. Every line word is written exactly two edges after it leaves
  // this stage, so word0 may be at most four edges old here. The age
  // registers feed only the assertion and are removed by synthesis.
  always_ff @(posedge clk) begin
    if (pay_valid) begin
      residual_age <= 4'd1;
    end else if (residual_age != 4'hF) begin
      residual_age <= residual_age + 4'd1;
    end
    word_age <= residual_length[0] ? 5'd1 : {1'b0, residual_age} + 5'd1;
  end

  always @(posedge clk) begin
    if (rst_n && word_valid) begin
      assert (word_age <= 5'd4);
    end
  end

  // PAYLOAD CONTRACT
  always @(posedge clk) begin
    if (rst_n && pay_valid) begin
      assert (pay_count >= 4'd1 && pay_count <= 4'd8);
      assert (pay_last || pay_count == 4'd8);
      assert (!pay_first || residual_length[0]);
      assert (pay_format == FORMAT_RGB888 || pay_format == FORMAT_RGB101010 || pay_format == FORMAT_COMPRESSED);
    end
  end

endmodule
