// Wire-state capture and symbol decode.
module dsirx_trio_decode (
  input  logic        rclk,
  input  logic [41:0] fe_state,
  input  logic        fe_active,
  output logic [41:0] symbol,       // symbol i in bits 3i+2:3i
  output logic [13:0] symbol_error,
  output logic        active
);

  // One symbol from two consecutive states, with the error flag in bit 3.
  function automatic logic [3:0] decode_symbol(input logic [2:0] from_state, input logic [2:0] to_state);
    logic       from_legal;
    logic       to_legal;
    logic       from_positive;
    logic       to_positive;
    logic [2:0] from_letter;
    logic [2:0] to_letter;
    logic       same_letter;
    logic       rotate;
    logic       polarity;
    logic       error;
    from_legal = (from_state != 3'b000) && (from_state != 3'b111);
    to_legal = (to_state != 3'b000) && (to_state != 3'b111);
    from_positive = (from_state == 3'b100) || (from_state == 3'b010) || (from_state == 3'b001);
    to_positive = (to_state == 3'b100) || (to_state == 3'b010) || (to_state == 3'b001);
    from_letter = from_positive ? from_state : ~from_state;
    to_letter = to_positive ? to_state : ~to_state;
    same_letter = (from_letter == to_letter);
    rotate = (to_letter == {from_letter[0], from_letter[2:1]});
    polarity = (from_positive != to_positive);
    error = !from_legal || !to_legal || (from_state == to_state);
    decode_symbol = same_letter ? {error, 3'd4} : {error, 1'b0, rotate, polarity};
  endfunction

  // CAPTURE
  logic [41:0] state_q;
  logic        active_q;
  logic [2:0]  last_state;   // state 13 of the cycle before

  always_ff @(posedge rclk) begin
    state_q <= fe_state;
    active_q <= fe_active;
    last_state <= state_q[41:39];
  end

  // DECODE
  logic [44:0] states;
  logic [55:0] decoded;

  assign states = {state_q, last_state};

  for (genvar i = 0; i < 14; i++) begin : g_symbol
    assign decoded[4*i +: 4] = decode_symbol(states[3*i +: 3], states[3*i+3 +: 3]);
  end

  always_ff @(posedge rclk) begin
    for (int i = 0; i < 14; i++) begin
      symbol[3*i +: 3] <= decoded[4*i +: 3];
      symbol_error[i] <= decoded[4*i+3];
    end
    active <= active_q;
  end

endmodule
