// Seven-symbol word to 16-bit value, in two pipeline stages.
module dsirx_trio_mapper (
  input  logic        rclk,
  input  logic [20:0] symbols,    // w0 in bits 2:0, w6 in bits 20:18
  input  logic        error,
  output logic [15:0] value,
  output logic        unmapped,
  output logic        sync,
  output logic        post,
  output logic [2:0]  sync_type,
  output logic        error_out
);

  // SYMBOLS
  logic [2:0] w0;
  logic [2:0] w1;
  logic [2:0] w2;
  logic [2:0] w3;
  logic [2:0] w4;
  logic [2:0] w5;
  logic [2:0] w6;

  assign w0 = symbols[2:0];
  assign w1 = symbols[5:3];
  assign w2 = symbols[8:6];
  assign w3 = symbols[11:9];
  assign w4 = symbols[14:12];
  assign w5 = symbols[17:15];
  assign w6 = symbols[20:18];

  // STAGE 1: TWO BASE-5 HALVES
  // N = upper * 5^4 + lower, upper = w1 w2 w3 and lower = w4 w5 w6 w0 in base 5.
  logic [6:0] upper_sum;
  logic [9:0] lower_sum;
  logic       sync_match;
  logic       post_match;

  assign upper_sum = 7'(w1) * 7'd25 + 7'(w2) * 7'd5 + 7'(w3);
  assign lower_sum = 10'(w4) * 10'd125 + 10'(w5) * 10'd25 + 10'(w6) * 10'd5 + 10'(w0);
  assign sync_match = (w0 == 3'd3) && (w1 == 3'd4) && (w2 == 3'd4) && (w3 == 3'd4) && (w4 == 3'd4) && (w5 == 3'd4);
  assign post_match = (w0 == 3'd4) && (w1 == 3'd4) && (w2 == 3'd4) && (w3 == 3'd4) && (w4 == 3'd4) && (w5 == 3'd4) && (w6 == 3'd4);

  logic [6:0] upper_q;
  logic [9:0] lower_q;
  logic       sync_q;
  logic       post_q;
  logic [2:0] type_q;
  logic       error_q;

  always_ff @(posedge rclk) begin
    upper_q <= upper_sum;
    lower_q <= lower_sum;
    sync_q <= sync_match;
    post_q <= post_match;
    type_q <= w6;
    error_q <= error;
  end

  // STAGE 2: FULL VALUE
  logic [16:0] word_value;

  assign word_value = 17'(upper_q) * 17'd625 + 17'(lower_q);

  always_ff @(posedge rclk) begin
    value <= word_value[15:0];
    unmapped <= word_value[16];
    sync <= sync_q;
    post <= post_q;
    sync_type <= type_q;
    error_out <= error_q;
  end

endmodule
