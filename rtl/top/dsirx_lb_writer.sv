// Line-buffer writer: slot allocation, word address and bank select.
module dsirx_lb_writer (
  input  logic             clk,
  input  logic             rst_n,

  // LINE WORDS
  input  logic             word_valid,
  input  logic             word_pair,
  input  logic [63:0]      word0,
  input  logic [63:0]      word1,
  input  logic             word_first,
  input  logic             word_commit,
  input  logic             word_abort,

  // SLOTS
  input  logic [2:0]       read_busy,       // slots queued for or held by the reader
  output logic             complete_valid,
  output logic [2:0]       complete_slot,

  // WRITE REQUEST
  output logic [2:0]       write_slot,      // one-hot, slot whose addresses the writer drives
  output logic [8:0]       write_enable,    // index 3*slot+bank
  output logic [7:0]       write_row,       // row of banks 1 and 2
  output logic [7:0]       write_row_bank0,
  output logic [2:0][63:0] write_data,

  // EVENTS
  output logic             line_written,
  output logic             line_dropped
);

  logic [2:0] slot;                         // one-hot, zero while no line is being written
  logic [2:0] bank;                         // one-hot bank of the next word
  logic [7:0] row;

  // SLOT ALLOCATION
  logic [2:0] free;
  logic [2:0] allocate;
  logic [2:0] line_slot;

  assign free = ~(slot | read_busy);
  assign allocate[0] = free[0];
  assign allocate[1] = free[1] && !free[0];
  assign allocate[2] = free[2] && !free[1] && !free[0];
  assign line_slot = word_first ? allocate : slot;

  assign complete_valid = word_commit && (line_slot != 3'd0);
  assign complete_slot = line_slot;

  // BANK SELECT
  // Word0 goes to the bank of the next address and word1 to the bank after it.
  logic [2:0] bank_write;

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      bank_write[b] = (word_valid && bank[b]) || (word_pair && bank[(b+2)%3]);
      write_data[b] = bank[b] ? word0 : word1;
    end
  end

  assign write_row = row;
  assign write_row_bank0 = bank[2] ? row + 8'd1 : row;
  assign write_slot = line_slot;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      for (int b = 0; b < 3; b++) begin
        write_enable[3*s+b] = line_slot[s] && bank_write[b];
      end
    end
  end

  // LINE STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 3'd0;
      bank <= 3'b001;
      row <= 8'd0;
      line_written <= 1'b0;
      line_dropped <= 1'b0;
    end else begin
      line_written <= complete_valid;
      line_dropped <= (word_first && allocate == 3'd0) || (word_abort && line_slot != 3'd0);
      if (word_commit || word_abort) begin
        slot <= 3'd0;
        bank <= 3'b001;
        row <= 8'd0;
      end else begin
        slot <= line_slot;
        if (word_pair) begin
          bank <= {bank[0], bank[2], bank[1]};
          row <= row + {7'd0, bank[1] || bank[2]};
        end else if (word_valid) begin
          bank <= {bank[1], bank[0], bank[2]};
          row <= row + {7'd0, bank[2]};
        end
      end
    end
  end

  // LINE CONTRACT
  always @(posedge clk) begin
    if (rst_n && word_first) begin
      assert (slot == 3'd0 && bank == 3'b001 && row == 8'd0);
    end
    if (rst_n && bank_write[0] && line_slot != 3'd0) begin
      assert (write_row_bank0 < 8'd240);
    end
    if (rst_n && (bank_write[1] || bank_write[2]) && line_slot != 3'd0) begin
      assert (write_row < 8'd240);
    end
  end

endmodule
