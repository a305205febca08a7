// Configuration registers written by DCS long writes with a good payload CRC.
module dsirx_dcs_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // FIRST PAYLOAD WORD OF A DCS WRITE
  input  logic        dcs_first,
  input  logic [39:0] word_data,
  input  logic [15:0] word_count,

  // PACKET CLOSED WITH ITS LENGTH AND CRC GOOD
  input  logic        write,

  // CONFIGURATION
  output logic [7:0]  cfg_address_mode,
  output logic [7:0]  cfg_pixel_format,
  output logic [15:0] cfg_column_start,
  output logic [15:0] cfg_column_end,
  output logic [15:0] cfg_page_start,
  output logic [15:0] cfg_page_end,
  output logic [15:0] cfg_tear_scanline,
  output logic [15:0] cfg_brightness,
  output logic [7:0]  cfg_control_display,
  output logic        cfg_scramble_en,
  output logic        cfg_update,
  output logic        status_clear
);

  // COMMAND DECODE
  // The command and up to four parameters sit in the first payload word. The
  // target register is chosen here and written when the packet's CRC is known.
  typedef enum int {
    SELECT_ADDRESS_MODE,
    SELECT_PIXEL_FORMAT,
    SELECT_COLUMN,
    SELECT_PAGE,
    SELECT_TEAR,
    SELECT_BRIGHTNESS,
    SELECT_CONTROL,
    SELECT_RECEIVER,
    SELECT_CLEAR,
    SELECTS
  } select_t;

  logic [7:0]  command;
  logic        one_parameter;
  logic        two_parameters;
  logic        four_parameters;
  logic [SELECTS-1:0] select_next;
  logic [SELECTS-1:0] select;
  logic [31:0] parameters;          // first parameter byte in bits 31:24

  assign command = word_data[7:0];
  assign one_parameter = word_count >= 16'd2;
  assign two_parameters = word_count >= 16'd3;
  assign four_parameters = word_count >= 16'd5;

  always_comb begin
    select_next = '0;
    select_next[SELECT_ADDRESS_MODE] = (command == 8'h36) & one_parameter;
    select_next[SELECT_PIXEL_FORMAT] = (command == 8'h3A) & one_parameter;
    select_next[SELECT_COLUMN] = (command == 8'h2A) & four_parameters;
    select_next[SELECT_PAGE] = (command == 8'h2B) & four_parameters;
    select_next[SELECT_TEAR] = (command == 8'h44) & two_parameters;
    select_next[SELECT_BRIGHTNESS] = (command == 8'h51) & two_parameters;
    select_next[SELECT_CONTROL] = (command == 8'h53) & one_parameter;
    select_next[SELECT_RECEIVER] = (command == 8'hB0) & one_parameter;
    select_next[SELECT_CLEAR] = (command == 8'hB1) & one_parameter;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= '0;
    end else if (dcs_first) begin
      select <= select_next;
    end
  end

  logic parameters_clk;

  dsirx_clock_gate u_parameters_gate (
    .clk(clk),
    .enable(dcs_first),
    .test_enable(scan_en),
    .gated_clk(parameters_clk)
  );

  always_ff @(posedge parameters_clk) begin
    parameters <= {word_data[15:8], word_data[23:16], word_data[31:24], word_data[39:32]};
  end

  // REGISTER WRITE
  assign status_clear = write & select[SELECT_CLEAR] & parameters[24];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_address_mode <= 8'h00;
      cfg_pixel_format <= 8'h77;
      cfg_tear_scanline <= 16'h0000;
      cfg_brightness <= 16'h0000;
      cfg_control_display <= 8'h00;
      cfg_scramble_en <= 1'b0;
      cfg_update <= 1'b0;
    end else begin
      cfg_update <= write & |select;
      if (write) begin
        if (select[SELECT_ADDRESS_MODE])
          cfg_address_mode <= parameters[31:24];
        if (select[SELECT_PIXEL_FORMAT])
          cfg_pixel_format <= parameters[31:24];
        if (select[SELECT_TEAR])
          cfg_tear_scanline <= parameters[31:16];
        if (select[SELECT_BRIGHTNESS])
          cfg_brightness <= parameters[31:16];
        if (select[SELECT_CONTROL])
          cfg_control_display <= parameters[31:24];
        if (select[SELECT_RECEIVER])
          cfg_scramble_en <= parameters[24];
      end
    end
  end

  // ADDRESS WINDOW REGISTERS
  // Each pair is one gated register. Its gate also opens during reset, because
  // the reset is taken at the D input.
  logic column_clk;
  logic page_clk;

  dsirx_clock_gate u_column_gate (
    .clk(clk),
    .enable(~rst_n | (write & select[SELECT_COLUMN])),
    .test_enable(scan_en),
    .gated_clk(column_clk)
  );

  dsirx_clock_gate u_page_gate (
    .clk(clk),
    .enable(~rst_n | (write & select[SELECT_PAGE])),
    .test_enable(scan_en),
    .gated_clk(page_clk)
  );

  always_ff @(posedge column_clk) begin
    if (!rst_n) begin
      cfg_column_start <= 16'h0000;
      cfg_column_end <= 16'h059F;
    end else begin
      cfg_column_start <= parameters[31:16];
      cfg_column_end <= parameters[15:0];
    end
  end

  always_ff @(posedge page_clk) begin
    if (!rst_n) begin
      cfg_page_start <= 16'h0000;
      cfg_page_end <= 16'h09FF;
    end else begin
      cfg_page_start <= parameters[31:16];
      cfg_page_end <= parameters[15:0];
    end
  end

endmodule
