// Line buffer of three slots with its unpack stage and read port.
module dsirx_line_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // PAYLOAD
  input  logic             pay_valid,
  input  logic [63:0]      pay_data,
  input  logic [3:0]       pay_count,
  input  logic [1:0]       pay_format,
  input  logic             pay_first,
  input  logic             pay_last,
  input  logic             line_commit,
  input  logic             line_abort,

  // SRAMS
  output logic [8:0]       sram_enable,
  output logic [8:0]       sram_write,
  output logic [8:0][7:0]  sram_address,
  output logic [8:0][63:0] sram_write_data,
  input  logic [8:0][63:0] sram_read_data,

  // READ PORT
  output logic             lb_valid,
  input  logic             lb_ready,
  output logic [63:0]      lb_data,

  // EVENTS
  output logic             line_written,
  output logic             line_dropped
);

  // UNPACK
  logic        word_valid;
  logic        word_pair;
  logic [63:0] word0;
  logic [63:0] word1;
  logic        word_first;
  logic        word_commit;
  logic        word_abort;

  dsirx_unpack u_unpack (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pay_valid(pay_valid),
    .pay_data(pay_data),
    .pay_count(pay_count),
    .pay_format(pay_format),
    .pay_first(pay_first),
    .pay_last(pay_last),
    .line_commit(line_commit),
    .line_abort(line_abort),
    .word_valid(word_valid),
    .word_pair(word_pair),
    .word0(word0),
    .word1(word1),
    .word_first(word_first),
    .word_commit(word_commit),
    .word_abort(word_abort)
  );

  // WRITER
  logic             complete_valid;
  logic [2:0]       complete_slot;
  logic [2:0]       read_busy;
  logic [2:0]       write_slot;
  logic [8:0]       write_enable;
  logic [7:0]       write_row;
  logic [7:0]       write_row_bank0;
  logic [2:0][63:0] write_data;

  dsirx_lb_writer u_writer (
    .clk(clk),
    .rst_n(rst_n),
    .word_valid(word_valid),
    .word_pair(word_pair),
    .word0(word0),
    .word1(word1),
    .word_first(word_first),
    .word_commit(word_commit),
    .word_abort(word_abort),
    .read_busy(read_busy),
    .complete_valid(complete_valid),
    .complete_slot(complete_slot),
    .write_slot(write_slot),
    .write_enable(write_enable),
    .write_row(write_row),
    .write_row_bank0(write_row_bank0),
    .write_data(write_data),
    .line_written(line_written),
    .line_dropped(line_dropped)
  );

  // READER
  logic [8:0] read_enable;
  logic [7:0] read_row;

  dsirx_lb_reader u_reader (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .complete_valid(complete_valid),
    .complete_slot(complete_slot),
    .read_busy(read_busy),
    .read_enable(read_enable),
    .read_row(read_row),
    .sram_read_data(sram_read_data),
    .lb_valid(lb_valid),
    .lb_ready(lb_ready),
    .lb_data(lb_data)
  );

  // SRAM INPUT REGISTERS
  // Write data is held once per bank and shared by the three slots, because
  // only the writer's slot has its write pin set. Banks 1 and 2 of a slot
  // always use the same row, so they share an address register.
  logic [2:0][63:0] bank_data;
  logic [2:0][7:0]  address_bank0;
  logic [2:0][7:0]  address_bank12;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= 9'd0;
      sram_write <= 9'd0;
    end else begin
      sram_enable <= write_enable | read_enable;
      sram_write <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      address_bank0[s] <= write_slot[s] ? write_row_bank0 : read_row;
      address_bank12[s] <= write_slot[s] ? write_row : read_row;
    end
    bank_data <= write_data;
  end

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      sram_address[3*s] = address_bank0[s];
      sram_address[3*s+1] = address_bank12[s];
      sram_address[3*s+2] = address_bank12[s];
      for (int b = 0; b < 3; b++) begin
        sram_write_data[3*s+b] = bank_data[b];
      end
    end
  end

  // PORT CONTRACT
  always @(posedge clk) begin
    if (rst_n) begin
      assert ((write_enable & read_enable) == 9'd0);
    end
  end

endmodule
