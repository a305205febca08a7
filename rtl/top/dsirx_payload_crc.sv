// Payload CRC-16 of long packets, eight bytes a cycle, and its check.
module dsirx_payload_crc (
  input  logic        clk,
  input  logic        rst_n,

  // PAYLOAD WORDS
  input  logic        word_valid,
  input  logic        word_first,
  input  logic        word_last,       // received CRC complete with this word
  input  logic [3:0]  word_bytes,      // payload bytes in this word, 0 to 8
  input  logic [63:0] word_data,
  input  logic [15:0] received_crc,
  input  logic        packet_dcs,

  // PACKET END
  input  logic        end_good,
  input  logic        end_short,
  input  logic        end_long,

  // RESULT
  output logic        dcs_write,       // a DCS write closed with its length and CRC good
  output logic        crc_error
);

  // PARALLEL UPDATE MATRICES
  // Each output bit of an n-byte update is the XOR of a fixed set of state and
  // data bits. The sets are found here by running the serial CRC on unit vectors.
  localparam int MATRIX_INPUTS = 80;

  function automatic logic [15:0] crc_serial(input logic [15:0] state, input logic [63:0] data, input int bytes);
    logic [15:0] crc;
    logic feedback;
    crc = state;
    for (int bit_index = 0; bit_index < 8 * bytes; bit_index++) begin
      feedback = crc[0] ^ data[bit_index];
      crc = crc >> 1;
      if (feedback)
        crc = crc ^ 16'h8408;
    end
    return crc;
  endfunction

  // Output bit o uses bits 80o+79 to 80o of a matrix, data in the upper 64.
  function automatic logic [16*MATRIX_INPUTS-1:0] crc_matrix(input int bytes);
    logic [16*MATRIX_INPUTS-1:0] matrix;
    logic [15:0] column;
    matrix = '0;
    for (int input_index = 0; input_index < 16; input_index++) begin
      column = crc_serial(16'(1) << input_index, 64'd0, bytes);
      for (int output_index = 0; output_index < 16; output_index++)
        matrix[output_index * MATRIX_INPUTS + input_index] = column[output_index];
    end
    for (int input_index = 0; input_index < 8 * bytes; input_index++) begin
      column = crc_serial(16'd0, 64'(1) << input_index, bytes);
      for (int output_index = 0; output_index < 16; output_index++)
        matrix[output_index * MATRIX_INPUTS + 16 + input_index] = column[output_index];
    end
    return matrix;
  endfunction

  function automatic logic [15:0] crc_apply(input logic [16*MATRIX_INPUTS-1:0] matrix, input logic [15:0] state, input logic [63:0] data);
    logic [15:0] result;
    for (int output_index = 0; output_index < 16; output_index++)
      result[output_index] = ^(matrix[output_index * MATRIX_INPUTS +: MATRIX_INPUTS] & {data, state});
    return result;
  endfunction

  localparam logic [16*MATRIX_INPUTS-1:0] MATRIX_1 = crc_matrix(1);
  localparam logic [16*MATRIX_INPUTS-1:0] MATRIX_2 = crc_matrix(2);
  localparam logic [16*MATRIX_INPUTS-1:0] MATRIX_3 = crc_matrix(3);
  localparam logic [16*MATRIX_INPUTS-1:0] MATRIX_4 = crc_matrix(4);
  localparam logic [16*MATRIX_INPUTS-1:0] MATRIX_8 = crc_matrix(8);

  // STAGE 1: WHOLE WORDS AND LOW HALVES
  // A word of 8 bytes is taken at once. A shorter word (only the last of a
  // packet) takes its first 4 bytes here and the remaining 0 to 3 in stage 2.
  logic [15:0] running_crc;
  logic [15:0] base_crc;
  logic [15:0] word_crc;
  logic [15:0] half_crc;
  logic [23:0] tail_data;
  logic [1:0]  tail_bytes;
  logic        tail_valid;
  logic [15:0] tail_received;

  assign base_crc = word_first ? 16'hFFFF : running_crc;
  assign word_crc = crc_apply(MATRIX_8, base_crc, word_data);
  assign half_crc = crc_apply(MATRIX_4, base_crc, {32'd0, word_data[31:0]});

  always_ff @(posedge clk) begin
    if (word_valid) begin
      if (word_bytes[3])
        running_crc <= word_crc;
      else if (word_bytes[2])
        running_crc <= half_crc;
      else
        running_crc <= base_crc;
    end
  end

  // When the payload ends at byte 7 of a word, the high CRC byte comes in the
  // next word, which has no payload bytes. The tail of the word before is then
  // kept for stage 2.
  always_ff @(posedge clk) begin
    if (word_valid & (word_first | (word_bytes != '0))) begin
      tail_data <= word_bytes[2] ? word_data[55:32] : word_data[23:0];
      tail_bytes <= word_bytes[1:0];
    end
  end

  always_ff @(posedge clk) begin
    tail_received <= received_crc;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      tail_valid <= 1'b0;
    else
      tail_valid <= word_valid & word_last;
  end

  // STAGE 2: LAST BYTES
  logic [15:0] final_crc;
  logic [15:0] checked_crc;
  logic [15:0] checked_received;
  logic        check_valid;

  always_comb begin
    case (tail_bytes)
      2'd1:    final_crc = crc_apply(MATRIX_1, running_crc, {56'd0, tail_data[7:0]});
      2'd2:    final_crc = crc_apply(MATRIX_2, running_crc, {48'd0, tail_data[15:0]});
      2'd3:    final_crc = crc_apply(MATRIX_3, running_crc, {40'd0, tail_data});
      default: final_crc = running_crc;
    endcase
  end

  always_ff @(posedge clk) begin
    checked_crc <= final_crc;
    checked_received <= tail_received;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      check_valid <= 1'b0;
    else
      check_valid <= tail_valid;
  end

  // COMPARE
  logic verdict_bad;

  always_ff @(posedge clk) begin
    if (check_valid)
      verdict_bad <= checked_crc != checked_received;
  end

  // PACKET CLOSE
  // The word that closes a packet can follow its last payload word directly,
  // two cycles before the verdict on that word, so the close events wait two
  // cycles here. The verdict is held until the close comes, however late. A
  // DCS write and the CRC error count both act four cycles after the read of
  // the closing word.
  logic [1:0] end_good_delayed;
  logic [1:0] end_dcs_delayed;
  logic [1:0] end_wrong_delayed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_good_delayed <= '0;
      end_dcs_delayed <= '0;
      end_wrong_delayed <= '0;
      crc_error <= 1'b0;
    end else begin
      end_good_delayed <= {end_good_delayed[0], end_good};
      end_dcs_delayed <= {end_dcs_delayed[0], end_good & packet_dcs};
      end_wrong_delayed <= {end_wrong_delayed[0], end_short | end_long};
      crc_error <= end_wrong_delayed[1] | (end_good_delayed[1] & verdict_bad);
    end
  end

  assign dcs_write = end_dcs_delayed[1] & ~verdict_bad;

endmodule
