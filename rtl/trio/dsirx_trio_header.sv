// Header copy CRC check.
module dsirx_trio_header
  import dsirx_pkg::*;
(
  input  logic        rclk,
  input  logic        reset,
  input  logic        in_valid,
  input  logic        in_start,
  input  logic [15:0] in_data_a,
  input  logic [3:0]  in_tag_a,
  input  logic [15:0] in_data_b,
  input  logic [3:0]  in_tag_b,
  output logic        entry_valid,
  output logic        entry_start,
  output logic [39:0] entry            // word A in bits 19:0, each word {tag, data}
);

  // CRC-16 x^16 + x^12 + x^5 + 1 over one word, low byte first and each byte
  // least significant bit first.
  function automatic logic [15:0] crc_word(input logic [15:0] crc, input logic [15:0] data);
    crc_word = crc;
    for (int i = 0; i < 16; i++) begin
      crc_word = (crc_word[0] ^ data[i]) ? ((crc_word >> 1) ^ 16'h8408) : (crc_word >> 1);
    end
  endfunction

  // HEADER WORD COUNT
  // index counts data words since the last sync word: 0 and 1 feed the CRC,
  // 2 is compared with it and 3 means no header copy is open.
  logic [1:0]  index;
  logic [15:0] crc;
  logic        data_a;
  logic        data_b;
  logic        sync_a;
  logic        sync_b;
  logic [1:0]  index_a;
  logic [15:0] crc_a;
  logic [1:0]  index_b;
  logic [15:0] crc_b;
  logic        good_a;
  logic        good_b;

  assign data_a = (in_tag_a[3:2] == KIND_DATA);
  assign data_b = (in_tag_b[3:2] == KIND_DATA);
  assign sync_a = (in_tag_a[3:2] == KIND_SYNC);
  assign sync_b = (in_tag_b[3:2] == KIND_SYNC);

  // WORD A
  assign good_a = data_a && (index == 2'd2) && (crc == in_data_a);

  always_comb begin
    index_a = index;
    crc_a = crc;
    if (sync_a) begin
      index_a = 2'd0;
    end else if (!data_a) begin
      index_a = 2'd3;
    end else if (index != 2'd3) begin
      index_a = index + 2'd1;
    end
    if (data_a && (index == 2'd0)) begin
      crc_a = crc_word(16'hFFFF, in_data_a);
    end else if (data_a && (index == 2'd1)) begin
      crc_a = crc_word(crc, in_data_a);
    end
  end

  // WORD B
  assign good_b = data_b && (index_a == 2'd2) && (crc_a == in_data_b);

  always_comb begin
    index_b = index_a;
    crc_b = crc_a;
    if (sync_b) begin
      index_b = 2'd0;
    end else if (!data_b) begin
      index_b = 2'd3;
    end else if (index_a != 2'd3) begin
      index_b = index_a + 2'd1;
    end
    if (data_b && (index_a == 2'd0)) begin
      crc_b = crc_word(16'hFFFF, in_data_b);
    end else if (data_b && (index_a == 2'd1)) begin
      crc_b = crc_word(crc_a, in_data_b);
    end
  end

  always_ff @(posedge rclk) begin
    if (reset) begin
      index <= 2'd3;
    end else if (in_valid) begin
      index <= index_b;
    end
    if (in_valid) begin
      crc <= crc_b;
    end
  end

  // ENTRY
  always_ff @(posedge rclk) begin
    entry_valid <= in_valid && !reset;
    entry_start <= in_start;
    entry <= {in_tag_b[3:1], in_tag_b[0] || good_b, in_data_b, in_tag_a[3:1], in_tag_a[0] || good_a, in_data_a};
  end

endmodule
