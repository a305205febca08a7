// Line-buffer reader: completion order, SRAM reads and the read port.
module dsirx_lb_reader (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // SLOTS
  input  logic             complete_valid,
  input  logic [2:0]       complete_slot,
  output logic [2:0]       read_busy,

  // READ REQUEST
  output logic [8:0]       read_enable,     // index 3*slot+bank
  output logic [7:0]       read_row,
  input  logic [8:0][63:0] sram_read_data,

  // READ PORT
  output logic             lb_valid,
  input  logic             lb_ready,
  output logic [63:0]      lb_data
);

  logic [2:0][2:0] queue;                   // one-hot slots in completion order, zero when empty
  logic [2:0]      slot;                    // one-hot, zero while no line is being read
  logic [2:0]      bank;
  logic [7:0]      row;
  logic [2:0]      credit;                  // words read and not yet taken on the port
  logic [8:0]      read_stage1;             // SRAM input registers hold this read
  logic [8:0]      read_stage2;             // SRAM output shows this read
  logic            land;                    // a read word is on the SRAM output

  // READ ISSUE
  // The issue decision uses registered state only. The credit covers every
  // word from its read to its transfer, so the output register and the skid
  // entries can always take what is in flight.
  logic [2:0] line_slot;
  logic       issue;
  logic       last;
  logic       pop;

  assign line_slot = (slot != 3'd0) ? slot : queue[0];
  assign issue = !credit[2] && line_slot != 3'd0;
  assign last = bank[2] && row == 8'd239;
  assign pop = issue && slot == 3'd0;
  assign read_busy = slot | queue[0] | queue[1] | queue[2];
  assign read_row = row;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      for (int b = 0; b < 3; b++) begin
        read_enable[3*s+b] = issue && line_slot[s] && bank[b];
      end
    end
  end

  // COMPLETION QUEUE
  logic [2:0][2:0] shifted;
  logic [2:0][2:0] queue_next;

  assign shifted[0] = pop ? queue[1] : queue[0];
  assign shifted[1] = pop ? queue[2] : queue[1];
  assign shifted[2] = pop ? 3'd0 : queue[2];
  assign queue_next[0] = (complete_valid && shifted[0] == 3'd0) ? complete_slot : shifted[0];
  assign queue_next[1] = (complete_valid && shifted[0] != 3'd0 && shifted[1] == 3'd0) ? complete_slot : shifted[1];
  assign queue_next[2] = (complete_valid && shifted[1] != 3'd0) ? complete_slot : shifted[2];

  // READ STATE
  logic transfer;

  assign transfer = lb_valid && lb_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue <= '0;
      slot <= 3'd0;
      bank <= 3'b001;
      row <= 8'd0;
      credit <= 3'd0;
      read_stage1 <= 9'd0;
      read_stage2 <= 9'd0;
      land <= 1'b0;
    end else begin
      queue <= queue_next;
      if (issue && last) begin
        slot <= 3'd0;
        bank <= 3'b001;
        row <= 8'd0;
      end else if (issue) begin
        slot <= line_slot;
        bank <= {bank[1], bank[0], bank[2]};
        row <= row + {7'd0, bank[2]};
      end
      credit <= credit + {2'd0, issue} - {2'd0, transfer};
      read_stage1 <= read_enable;
      read_stage2 <= read_stage1;
      land <= read_stage1 != 9'd0;
    end
  end

  // READ DATA
  logic [63:0] land_data;

  always_comb begin
    land_data = 64'd0;
    for (int i = 0; i < 9; i++) begin
      land_data = land_data | ({64{read_stage2[i]}} & sram_read_data[i]);
    end
  end

  // SKID BUFFER
  // A word lands in the output register when it is free, else in the entry at
  // the write pointer. The entry is written on every landing so that lb_ready
  // reaches only the pointers and the output register.
  logic [2:0][63:0] skid;
  logic [2:0]       skid_write;             // one-hot pointers
  logic [2:0]       skid_read;
  logic [1:0]       skid_count;
  logic [63:0]      skid_head;
  logic             skid_empty;
  logic             output_free;
  logic             skid_push;
  logic             skid_pop;

  always_comb begin
    skid_head = 64'd0;
    for (int e = 0; e < 3; e++) begin
      skid_head = skid_head | ({64{skid_read[e]}} & skid[e]);
    end
  end

  assign skid_empty = skid_count == 2'd0;
  assign output_free = !lb_valid || lb_ready;
  assign skid_push = land && !(skid_empty && output_free);
  assign skid_pop = !skid_empty && output_free;

  for (genvar e = 0; e < 3; e++) begin : g_skid
    logic        entry_clk;
    logic [63:0] entry;

    dsirx_clock_gate u_entry_gate (
      .clk(clk),
      .enable(land && skid_write[e]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= land_data;
    end

    assign skid[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write <= 3'b001;
      skid_read <= 3'b001;
      skid_count <= 2'd0;
      lb_valid <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_write <= {skid_write[1:0], skid_write[2]};
      end
      if (skid_pop) begin
        skid_read <= {skid_read[1:0], skid_read[2]};
      end
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
      if (output_free) begin
        lb_valid <= land || !skid_empty;
      end
    end
  end

  // lb_ready reaches the output register only through its clock gate.
  logic output_clk;

  dsirx_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_free),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    lb_data <= skid_empty ? land_data : skid_head;
  end

  // READ CONTRACT
  always @(posedge clk) begin
    if (rst_n) begin
      assert (credit <= 3'd4);
      assert (!(skid_push && skid_count == 2'd3 && !skid_pop));
      assert (!(complete_valid && (complete_slot & read_busy) != 3'd0));
      assert (!(complete_valid && queue[2] != 3'd0 && !pop));
    end
  end

endmodule
