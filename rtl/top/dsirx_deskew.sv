// Deskew of the four elastic buffers: burst start, lockstep read and abort.
module dsirx_deskew
  import dsirx_pkg::*;
#(
  parameter int EB_ENTRIES = EB_ENTRIES_DEFAULT
) (
  input  logic            clk,
  input  logic            rst_n,

  // PARTITION READ SIDES
  input  logic [3:0]      eb_avail,
  input  logic [3:0][3:0] eb_tag,
  input  logic [3:0][2:0] eb_sync_type,
  input  logic [3:0][6:0] eb_fill,
  input  logic [3:0]      eb_reset,
  input  logic [3:0]      eb_overflow,
  output logic [3:0]      eb_rd_en,

  // HEADER CHECK
  input  logic            header_error,
  input  logic            header_mismatch,

  // BURST CONTROL
  output logic            common_read,
  output logic            burst_abort,    // one cycle, the word read at the last edge is void
  output logic            burst_active,
  output logic            deskew_error,
  output logic [3:0]      overflow_rise
);

  localparam int WAIT_CYCLES = ((EB_ENTRIES - 12) * 7 + 3) / 6;
  localparam int FILL_LIMIT = EB_ENTRIES - 12;
  localparam int TIMER_BITS = $clog2(WAIT_CYCLES);

  logic lockstep;                 // reading all four buffers together
  logic flush;                    // one cycle after an abort
  logic lockstep_previous;
  logic [3:0] overflow_previous;
  logic [TIMER_BITS-1:0] timer;

  // HEAD DECODE
  logic [3:0] head_start;
  logic [3:0] head_kept;
  logic [3:0] fill_high;

  for (genvar trio = 0; trio < 4; trio++) begin : g_head
    assign head_start[trio] = eb_avail[trio] & (eb_tag[trio][3:2] == KIND_SYNC) & eb_tag[trio][1];
    assign head_kept[trio] = (eb_tag[trio][3:2] == KIND_SYNC) & eb_tag[trio][1] & ~flush;
    assign fill_high[trio] = eb_fill[trio] > 7'(FILL_LIMIT);
  end

  // READ ENABLE
  // This is the one-cycle loop through all four partitions, so the enable is
  // kept to an AND of the registered heads and the state flops. Every other
  // decision is registered and acts from the next cycle.
  logic all_avail;

  assign all_avail = &eb_avail;
  assign common_read = lockstep & all_avail;

  for (genvar trio = 0; trio < 4; trio++) begin : g_read
    assign eb_rd_en[trio] = lockstep ? all_avail : eb_avail[trio] & ~head_kept[trio];
  end

  // COMMON READ CHECK
  logic types_equal;
  logic kinds_equal;
  logic word_mismatch;
  logic burst_end;

  assign types_equal = (eb_sync_type[1] == eb_sync_type[0]) & (eb_sync_type[2] == eb_sync_type[0]) & (eb_sync_type[3] == eb_sync_type[0]);
  assign kinds_equal = (eb_tag[1][3:2] == eb_tag[0][3:2]) & (eb_tag[2][3:2] == eb_tag[0][3:2]) & (eb_tag[3][3:2] == eb_tag[0][3:2]);
  assign word_mismatch = ~kinds_equal | ((eb_tag[0][3:2] == KIND_SYNC) & ~types_equal);
  assign burst_end = kinds_equal & (eb_tag[0][3:2] == KIND_END);

  // ABORT CAUSES
  logic idle;
  logic any_start;
  logic all_start;
  logic waiting;
  logic trio_fault;
  logic lockstep_fault;
  logic idle_fault;
  logic merge_request;
  logic header_abort;
  logic deskew_abort;
  logic abort;
  logic start;

  assign idle = ~lockstep & ~flush;
  assign any_start = |head_start;
  assign all_start = &head_start;
  assign waiting = idle & any_start;
  assign overflow_rise = eb_overflow & ~overflow_previous;
  assign trio_fault = (lockstep | waiting) & (|eb_reset | |overflow_rise);
  assign lockstep_fault = lockstep & ((common_read & word_mismatch) | (~all_avail & |fill_high));

  // A header result reaches this block two cycles after its read. It is taken
  // only if the burst was already running then, so that the result of a word
  // from the end of one burst never aborts the next.
  assign merge_request = lockstep & lockstep_previous;
  assign header_abort = merge_request & header_error;
  assign idle_fault = waiting & (all_start ? ~types_equal : timer == TIMER_BITS'(WAIT_CYCLES - 1));
  assign deskew_abort = trio_fault | lockstep_fault | idle_fault | (merge_request & header_mismatch);
  assign abort = deskew_abort | header_abort;
  assign start = idle & all_start & types_equal & ~trio_fault;

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lockstep <= 1'b0;
      flush <= 1'b0;
      lockstep_previous <= 1'b0;
      overflow_previous <= '0;
      burst_abort <= 1'b0;
      deskew_error <= 1'b0;
      timer <= '0;
    end else begin
      lockstep <= ~abort & (lockstep ? ~(common_read & burst_end) : start);
      flush <= abort;
      lockstep_previous <= lockstep;
      overflow_previous <= eb_overflow;
      burst_abort <= abort;
      deskew_error <= deskew_abort;
      if (waiting & ~start & ~abort)
        timer <= timer + 1'b1;
      else
        timer <= '0;
    end
  end

  assign burst_active = lockstep;

endmodule
