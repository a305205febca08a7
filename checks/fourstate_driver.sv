`timescale 1ns/1ps
// Drives the top with idle inputs, then one burst, and reports unknown control outputs.
module fourstate_driver;

  // CLOCKS
  // The four rclk phases are spread over a period so that no two domains
  // share an edge.
  logic       core_clk = 1'b0;
  logic [3:0] rclk = '0;

  always #0.5 core_clk = !core_clk;

  for (genvar trio = 0; trio < 4; trio++) begin : g_clock
    initial begin
      #(0.13 + 0.57 * trio);
      forever #1.1665 rclk[trio] = !rclk[trio];
    end
  end

  // PORTS
  logic        rst_core_n = 1'b0;
  logic [3:0]  rst_rclk_n = '0;
  logic [3:0][41:0] fe_state;
  logic [3:0]  fe_active;
  logic        lb_ready = 1'b0;
  logic        scan_en = 1'b0;
  logic [26:0] scan_in = '0;

  logic        lb_valid;
  logic [63:0] lb_data;
  logic [7:0]  cfg_address_mode;
  logic [7:0]  cfg_pixel_format;
  logic [15:0] cfg_column_start;
  logic [15:0] cfg_column_end;
  logic [15:0] cfg_page_start;
  logic [15:0] cfg_page_end;
  logic [15:0] cfg_tear_scanline;
  logic [15:0] cfg_brightness;
  logic [7:0]  cfg_control_display;
  logic        cfg_scramble_en;
  logic        cfg_update;
  logic [15:0] sts_lines_written;
  logic [15:0] sts_lines_dropped;
  logic [15:0] sts_crc_errors;
  logic [15:0] sts_header_errors;
  logic [15:0] sts_deskew_errors;
  logic [3:0]  sts_overflow;
  logic        sts_busy;
  logic [26:0] scan_out;

  dsirx_top dut (
    .core_clk(core_clk),
    .rst_core_n(rst_core_n),
    .rclk0(rclk[0]),
    .rst_rclk0_n(rst_rclk_n[0]),
    .fe0_state(fe_state[0]),
    .fe0_active(fe_active[0]),
    .rclk1(rclk[1]),
    .rst_rclk1_n(rst_rclk_n[1]),
    .fe1_state(fe_state[1]),
    .fe1_active(fe_active[1]),
    .rclk2(rclk[2]),
    .rst_rclk2_n(rst_rclk_n[2]),
    .fe2_state(fe_state[2]),
    .fe2_active(fe_active[2]),
    .rclk3(rclk[3]),
    .rst_rclk3_n(rst_rclk_n[3]),
    .fe3_state(fe_state[3]),
    .fe3_active(fe_active[3]),
    .lb_valid(lb_valid),
    .lb_ready(lb_ready),
    .lb_data(lb_data),
    .cfg_address_mode(cfg_address_mode),
    .cfg_pixel_format(cfg_pixel_format),
    .cfg_column_start(cfg_column_start),
    .cfg_column_end(cfg_column_end),
    .cfg_page_start(cfg_page_start),
    .cfg_page_end(cfg_page_end),
    .cfg_tear_scanline(cfg_tear_scanline),
    .cfg_brightness(cfg_brightness),
    .cfg_control_display(cfg_control_display),
    .cfg_scramble_en(cfg_scramble_en),
    .cfg_update(cfg_update),
    .sts_lines_written(sts_lines_written),
    .sts_lines_dropped(sts_lines_dropped),
    .sts_crc_errors(sts_crc_errors),
    .sts_header_errors(sts_header_errors),
    .sts_deskew_errors(sts_deskew_errors),
    .sts_overflow(sts_overflow),
    .sts_busy(sts_busy),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // WIRE STATES
  // A symbol moves the state (letter x, y, z and a sign): 4 toggles the sign,
  // 0 to 3 step the letter up (bit 1 set) or down and toggle the sign on bit 0.
  // Between bursts the wires hold +x.
  function automatic logic [2:0] state_code(input int letter, input bit negative);
    logic [2:0] positive;
    positive = (letter == 0) ? 3'b100 : (letter == 1) ? 3'b010 : 3'b001;
    state_code = negative ? ~positive : positive;
  endfunction

  // Preamble of ten 3s, the burst-start sync 3444443, then data words of 0.
  function automatic int burst_symbol(input int index);
    if (index < 10) begin
      burst_symbol = 3;
    end else if (index == 10 || index == 16) begin
      burst_symbol = 3;
    end else if (index < 16) begin
      burst_symbol = 4;
    end else begin
      burst_symbol = 0;
    end
  endfunction

  logic burst = 1'b0;

  for (genvar trio = 0; trio < 4; trio++) begin : g_source
    int letter = 0;
    bit negative = 1'b0;
    int sent = 0;
    int symbol;

    initial begin
      fe_state[trio] = {14{3'b100}};
      fe_active[trio] = 1'b0;
    end

    // Data changes 0.3 ns after the rising edge, inside the front end's window.
    always @(posedge rclk[trio]) begin
      #0.3;
      if (burst) begin
        for (int position = 0; position < 14; position++) begin
          symbol = burst_symbol(sent);
          if (symbol == 4) begin
            negative = !negative;
          end else begin
            letter = symbol[1] ? (letter + 1) % 3 : (letter + 2) % 3;
            negative = negative ^ symbol[0];
          end
          fe_state[trio][3 * position +: 3] = state_code(letter, negative);
          sent++;
        end
        fe_active[trio] = 1'b1;
      end
    end
  end

  // CHECKING
  // Outputs are sampled on the falling core_clk edge, half a cycle away from
  // every update. lb_data counts only while lb_valid is high.
  string phase = "reset";
  bit checking = 1'b0;
  int samples = 0;
  int unknown_samples = 0;
  int printed = 0;
  int read_cycles = 0;
  int busy_cycles = 0;

  task automatic watch(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      unknown_samples++;
      if (printed < 200) begin
        $display("UNKNOWN %s %0t %s %b", phase, $time, name, value);
        printed++;
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      watch("lb_valid", lb_valid);
      if (lb_valid === 1'b1) begin
        watch("lb_data", lb_data);
      end
      watch("cfg_address_mode", cfg_address_mode);
      watch("cfg_pixel_format", cfg_pixel_format);
      watch("cfg_column_start", cfg_column_start);
      watch("cfg_column_end", cfg_column_end);
      watch("cfg_page_start", cfg_page_start);
      watch("cfg_page_end", cfg_page_end);
      watch("cfg_tear_scanline", cfg_tear_scanline);
      watch("cfg_brightness", cfg_brightness);
      watch("cfg_control_display", cfg_control_display);
      watch("cfg_scramble_en", cfg_scramble_en);
      watch("cfg_update", cfg_update);
      watch("sts_lines_written", sts_lines_written);
      watch("sts_lines_dropped", sts_lines_dropped);
      watch("sts_crc_errors", sts_crc_errors);
      watch("sts_header_errors", sts_header_errors);
      watch("sts_deskew_errors", sts_deskew_errors);
      watch("sts_overflow", sts_overflow);
      watch("sts_busy", sts_busy);

      // Partition outputs as the top sees them
      watch("eb_avail", dut.eb_avail);
      watch("eb_reset", dut.eb_reset);
      watch("eb_fill", dut.eb_fill);
      watch("eb_overflow", dut.eb_overflow);
      watch("eb_rd_en", dut.eb_rd_en);

      if (dut.eb_rd_en !== 4'b0000) begin
        read_cycles++;
      end
      if (sts_busy === 1'b1) begin
        busy_cycles++;
      end
    end
  end

  // SEQUENCE
  // Every reset is asserted with all clocks running and released one domain
  // after the other, the core last.
  initial begin
    $display("NOT_CHECKED scan_out");

    #40;
    for (int trio = 0; trio < 4; trio++) begin
      #3.1;
      rst_rclk_n[trio] = 1'b1;
    end
    #7.3;
    rst_core_n = 1'b1;
    @(negedge core_clk);
    phase = "idle";
    checking = 1'b1;
    repeat (300) @(negedge core_clk);
    $display("PHASE idle samples %0d unknown %0d", samples, unknown_samples);

    phase = "burst";
    lb_ready = 1'b1;
    burst = 1'b1;
    repeat (300) @(negedge core_clk);
    $display("PHASE burst samples %0d unknown %0d reads %0d busy %0d", samples, unknown_samples,
             read_cycles, busy_cycles);
    $display("DONE");
    $finish;
  end

endmodule
