`timescale 1ns / 1ps

module dsirx_top_tb;
  import dsirx_pkg::*;
  import dsirx_tb_pkg::*;

  // SETTINGS
  localparam real LEAD_NS = 20.0;
  localparam real SPACING_MARGIN_NS = 1.0;
  localparam int QUIET_CYCLES = 64;
  localparam int SETTLE_LIMIT_CYCLES = 6000;
  localparam int ERROR_LIMIT = 40;
  localparam real WATCHDOG_NS = 200000.0;
  localparam real SATURATION_WATCHDOG_NS = 2000000.0;
  localparam real SATURATION_CLEAR_WATCHDOG_NS = 20000000.0;
  localparam int LB_HIGH = 0;
  localparam int LB_RANDOM = 1;
  localparam int LB_LOW = 2;
  localparam int LB_TAIL = 3;                   // low from four words before the end of a line
  localparam real SLOW_CORE_PERIOD_NS = 1.5;
  localparam real STALL_CORE_PERIOD_NS = 4.0;
  localparam int OVERFLOW_WAIT_CYCLES = 200;
  localparam int SATURATION_BURSTS = 16;
  localparam int SATURATION_PACKETS = 4095;           // CRC errors a burst
  localparam int SATURATION_EXTRA = 20;
  localparam int SATURATION_HEADER_BURSTS = 65540;    // header errors, one a burst
  localparam int SATURATION_CHECK_BURSTS = 4096;
  localparam int OVERFLOW_CLEAR_ATTEMPTS = 8;
  localparam int COUNTER_BURSTS = 1100;               // past 2^10 events on one counter
  localparam real TRIO_GBPS_MIN = 13.7;               // the specification's per-trio throughput

  // DCS write latency from the rclk edge that launches the closing word to the cfg_update edge:
  // more than 9 rclk and 9 core_clk periods, at most 10 and 11. The upper end has one cycle for the
  // synchroniser.
  localparam int DCS_LATENCY_MIN_RCLK = 9;
  localparam int DCS_LATENCY_MIN_CORE = 9;
  localparam int DCS_LATENCY_MAX_RCLK = 10;
  localparam int DCS_LATENCY_MAX_CORE = 11;

  string test_name;
  real core_period;
  real rclk_period [TRIOS];
  real rclk_phase [TRIOS];
  int seed;
  int earliest_trio;                  // trio that the largest skew puts first, -1 for a random one
  int latest_trio;
  real watchdog_ns;

  // DUT PORTS
  logic core_clk;
  logic rst_core_n;
  logic [TRIOS-1:0] rclk;
  logic [TRIOS-1:0] rst_rclk_n;
  logic [41:0] fe_state [TRIOS];
  logic [TRIOS-1:0] fe_active;
  logic lb_valid;
  logic lb_ready;
  logic [63:0] lb_data;
  logic [7:0] cfg_address_mode;
  logic [7:0] cfg_pixel_format;
  logic [15:0] cfg_column_start;
  logic [15:0] cfg_column_end;
  logic [15:0] cfg_page_start;
  logic [15:0] cfg_page_end;
  logic [15:0] cfg_tear_scanline;
  logic [15:0] cfg_brightness;
  logic [7:0] cfg_control_display;
  logic cfg_scramble_en;
  logic cfg_update;
  logic [15:0] sts_lines_written;
  logic [15:0] sts_lines_dropped;
  logic [15:0] sts_crc_errors;
  logic [15:0] sts_header_errors;
  logic [15:0] sts_deskew_errors;
  logic [3:0] sts_overflow;
  logic sts_busy;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  dsirx_top dut (
    .core_clk            (core_clk),
    .rst_core_n          (rst_core_n),
    .rclk0               (rclk[0]),
    .rst_rclk0_n         (rst_rclk_n[0]),
    .fe0_state           (fe_state[0]),
    .fe0_active          (fe_active[0]),
    .rclk1               (rclk[1]),
    .rst_rclk1_n         (rst_rclk_n[1]),
    .fe1_state           (fe_state[1]),
    .fe1_active          (fe_active[1]),
    .rclk2               (rclk[2]),
    .rst_rclk2_n         (rst_rclk_n[2]),
    .fe2_state           (fe_state[2]),
    .fe2_active          (fe_active[2]),
    .rclk3               (rclk[3]),
    .rst_rclk3_n         (rst_rclk_n[3]),
    .fe3_state           (fe_state[3]),
    .fe3_active          (fe_active[3]),
    .lb_valid            (lb_valid),
    .lb_ready            (lb_ready),
    .lb_data             (lb_data),
    .cfg_address_mode    (cfg_address_mode),
    .cfg_pixel_format    (cfg_pixel_format),
    .cfg_column_start    (cfg_column_start),
    .cfg_column_end      (cfg_column_end),
    .cfg_page_start      (cfg_page_start),
    .cfg_page_end        (cfg_page_end),
    .cfg_tear_scanline   (cfg_tear_scanline),
    .cfg_brightness      (cfg_brightness),
    .cfg_control_display (cfg_control_display),
    .cfg_scramble_en     (cfg_scramble_en),
    .cfg_update          (cfg_update),
    .sts_lines_written   (sts_lines_written),
    .sts_lines_dropped   (sts_lines_dropped),
    .sts_crc_errors      (sts_crc_errors),
    .sts_header_errors   (sts_header_errors),
    .sts_deskew_errors   (sts_deskew_errors),
    .sts_overflow        (sts_overflow),
    .sts_busy            (sts_busy),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // ERRORS
  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, message);
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // CLOCKS
  function automatic real to_ps_grid(real value);
    return $rtoi(value * 1000.0 + 0.5) / 1000.0;
  endfunction

  // Started from the main process once the periods and phases are drawn, so that no clock depends
  // on a bench variable that a gate-level run may fill at random.
  // The period is taken again at every cycle, so that a test can slow the core clock for a while.
  // Both phases use the period taken at the rising edge, because a test changes it just after that
  // edge and a shorter period would leave a negative low phase.
  task automatic run_core_clock();
    real period;
    real high;
    forever begin
      period = to_ps_grid(core_period);
      high = to_ps_grid(period / 2.0);
      core_clk = 1'b1;
      #(high);
      core_clk = 1'b0;
      #(period - high);
    end
  endtask

  // An rclk stays low until rclk_resume, so that a case replay can line up the four phases.
  real rclk_resume [TRIOS];

  initial begin
    for (int k = 0; k < TRIOS; k++) rclk_resume[k] = 0.0;
  end

  task automatic run_rclk(int trio);
    real high;
    #(rclk_phase[trio]);
    high = to_ps_grid(rclk_period[trio] / 2.0);
    forever begin
      if (rclk_resume[trio] > $realtime) #(rclk_resume[trio] - $realtime);
      rclk[trio] = 1'b1;
      #(high);
      rclk[trio] = 1'b0;
      #(to_ps_grid(rclk_period[trio]) - high);
    end
  endtask

  // FRONT END
  // Every trio launches its states at a fresh delay of 0.15 to 1.05 ns after its own rclk edge.
  FrontEnd fe [TRIOS];

  for (genvar k = 0; k < TRIOS; k++) begin : g_front_end
    initial begin
      fe_state[k] = '0;
      fe_active[k] = 1'b0;
    end

    always @(posedge rclk[k]) begin
      logic [41:0] states;
      logic active;
      real launch;
      if (fe[k] != null) begin
        fe[k].step($realtime, states, active);
        launch = 0.15 + $urandom_range(0, 900) / 1000.0;
        /* verilator lint_off ZERODLY */
        fe_state[k] <= #(launch) states;
        fe_active[k] <= #(launch) active;
        /* verilator lint_on ZERODLY */
      end
    end
  end

  function automatic bit front_end_idle();
    for (int k = 0; k < TRIOS; k++) begin
      if (fe[k].armed) return 0;
    end
    return 1;
  endfunction

  function automatic bit front_end_started();
    for (int k = 0; k < TRIOS; k++) begin
      if (fe[k].armed && !fe[k].running) return 0;
    end
    return 1;
  endfunction

  // LINE-BUFFER READY
  int lb_mode;
  int lb_low_run;

  initial begin
    lb_ready = 1'b0;
    lb_mode = LB_HIGH;
    lb_low_run = 0;
  end

  always @(negedge core_clk) begin
    case (lb_mode)
      LB_HIGH: lb_ready <= 1'b1;
      LB_LOW: lb_ready <= 1'b0;
      LB_TAIL: lb_ready <= (rx_count < LINE_WORDS - 4);
      default: begin
        if (lb_low_run > 0) begin
          lb_low_run <= lb_low_run - 1;
          lb_ready <= 1'b0;
        end else if ($urandom_range(0, 999) == 0) begin
          lb_low_run <= $urandom_range(50, 400);
          lb_ready <= 1'b0;
        end else begin
          lb_ready <= ($urandom_range(0, 9) < 6);
        end
      end
    endcase
  end

  // EXPECTATIONS
  // Counters are checked at each quiet point against a base taken at the previous one, so a
  // range allowed in one segment never carries into the next.
  LineExp expected [$];
  LineExp forbidden [$];
  ConfigExp config_plan;
  ConfigExp config_reset;
  int line_ids;
  int burst_ids;
  int lines_received;
  int lines_matched;                  // lines of the whole run that matched an expected line
  int drop_low;
  int drop_high;
  int crc_expected;
  int header_expected;
  int header_after_clear;             // header errors counted at or after a status clear in the same segment
  int deskew_after_clear;
  logic [3:0] overflow_after_clear;   // sts_overflow bits set at or after a status clear
  int deskew_low;
  int deskew_high;
  bit clear_pending;
  int updates_expected;
  int updates_seen;
  int base_written;
  int base_dropped;
  int base_crc;
  int base_header;
  int base_deskew;
  bit busy_seen;

  initial begin
    config_plan = new();
    config_reset = new();
    line_ids = 0;
    burst_ids = 0;
    lines_received = 0;
    lines_matched = 0;
    drop_low = 0;
    drop_high = 0;
    crc_expected = 0;
    header_expected = 0;
    header_after_clear = 0;
    deskew_after_clear = 0;
    overflow_after_clear = '0;
    deskew_low = 0;
    deskew_high = 0;
    clear_pending = 0;
    updates_expected = 0;
    updates_seen = 0;
    base_written = 0;
    base_dropped = 0;
    base_crc = 0;
    base_header = 0;
    base_deskew = 0;
    busy_seen = 0;
    errors = 0;
  end

  function automatic void account_missing(LineExp line);
    if (line.counted == COUNT_YES) begin
      drop_low++;
      drop_high++;
    end
  endfunction

  function automatic void submit(Burst burst);
    foreach (burst.lines[i]) begin
      if (burst.lines[i].arrive == ARRIVE_NEVER) begin
        forbidden.push_back(burst.lines[i]);
        account_missing(burst.lines[i]);
      end else begin
        expected.push_back(burst.lines[i]);
      end
    end
    crc_expected += burst.crc_errors;
    header_expected += burst.header_errors;
    deskew_low += burst.deskew_low;
    deskew_high += burst.deskew_high;
    if (burst.config_effective) begin
      config_plan = burst.config_after.copy();
      updates_expected += burst.updates;
      if (burst.clears) clear_pending = 1;
    end
  endfunction

  // Forget everything in flight: rst_core_n clears the line buffer, counters and registers.
  function automatic void expect_core_reset();
    expected.delete();
    overflow_expected = '0;
    config_plan.reset();
    lines_received = 0;
    drop_low = 0;
    drop_high = 0;
    crc_expected = 0;
    header_expected = 0;
    header_after_clear = 0;
    deskew_after_clear = 0;
    overflow_after_clear = '0;
    deskew_low = 0;
    deskew_high = 0;
    clear_pending = 0;
    updates_expected = 0;
    updates_seen = 0;
    base_written = 0;
    base_dropped = 0;
    base_crc = 0;
    base_header = 0;
    base_deskew = 0;
  endfunction

  // LINE-BUFFER MONITOR
  bit monitor_on;
  bit [63:0] rx_words [LINE_WORDS];
  int rx_count;
  bit hold_valid;
  logic [63:0] hold_data;
  logic reset_seen;
  logic reset_seen_before;
  logic [143:0] config_seen;
  bit overflow_reported;
  logic [3:0] overflow_expected;      // sts_overflow at the next quiet point
  logic [15:0] written_seen;
  int first_word_due;                 // cycles left for the first word of a completed line

  initial begin
    monitor_on = 0;
    rx_count = 0;
    hold_valid = 0;
    hold_data = '0;
    reset_seen = 1'b0;
    reset_seen_before = 1'b0;
    config_seen = '0;
    overflow_reported = 0;
    overflow_expected = '0;
    written_seen = '0;
    first_word_due = 0;
  end

  function automatic logic [143:0] config_vector();
    return {cfg_address_mode, cfg_pixel_format, cfg_column_start, cfg_column_end, cfg_page_start,
            cfg_page_end, cfg_tear_scanline, cfg_brightness, cfg_control_display, 7'd0,
            cfg_scramble_en};
  endfunction

  function automatic logic [143:0] config_expected(ConfigExp c);
    return {c.address_mode, c.pixel_format, c.column_start, c.column_end, c.page_start, c.page_end,
            c.tear_scanline, c.brightness, c.control_display, 7'd0, c.scramble_en};
  endfunction

  function automatic void line_done();
    int found;
    int bad;
    found = -1;
    foreach (expected[i]) begin
      if (expected[i].compare(rx_words, bad)) begin
        found = i;
        break;
      end
    end
    lines_received++;

    // A later expected line: every line passed over is missing, which only a line that may be dropped can be.
    if (found >= 0) begin
      for (int i = 0; i < found; i++) begin
        if (expected[0].arrive == ARRIVE_MUST) begin
          fail($sformatf("line %0d of burst %0d is missing: line %0d arrived in its place", expected[0].id,
                         expected[0].burst_id, expected[found - i].id));
        end else begin
          account_missing(expected[0]);
        end
        expected.pop_front();
      end
      $display("INFO %0.3f ns line %0d received", $realtime, expected[0].id);
      lines_matched++;
      expected[0].received = 1;
      expected.pop_front();
      return;
    end
    foreach (forbidden[i]) begin
      if (forbidden[i].compare(rx_words, bad)) begin
        fail($sformatf("line %0d arrived, but it must not (burst %0d)", forbidden[i].id, forbidden[i].burst_id));
        return;
      end
    end
    if (expected.size() == 0) begin
      fail($sformatf("a line arrived with none expected (word 0 = %h)", rx_words[0]));
      return;
    end
    void'(expected[0].compare(rx_words, bad));
    fail($sformatf("line %0d differs first at word %0d: %h, expected %h under mask %h", expected[0].id, bad,
                   rx_words[bad], expected[0].data[bad], expected[0].mask[bad]));
    expected.pop_front();
  endfunction

  // A reset asserted at the very time of a clock edge may or may not be taken at that edge, so the
  // monitor counts it from the next one. The time is noted by the process that drives the reset.
  real reset_fall_time;

  initial reset_fall_time = 0.0;

  task automatic assert_core_reset();
    reset_fall_time = $realtime;
    rst_core_n = 1'b0;
  endtask

  // A pulse of rst_core_n that falls and rises between two edges is seen by no edge, yet the reset
  // synchroniser holds the logic in reset for the next two edges.
  real last_edge_time;
  int pulse_cycles;

  initial begin
    last_edge_time = 0.0;
    pulse_cycles = 0;
  end

  always @(posedge core_clk) begin
    bit pulse_check;
    reset_seen_before <= reset_seen;
    reset_seen <= !rst_core_n && (reset_fall_time < $realtime);
    pulse_check = (pulse_cycles == 3);
    if (rst_core_n && reset_fall_time > last_edge_time) begin
      pulse_cycles = 3;
    end else if (pulse_cycles > 0) begin
      pulse_cycles--;
    end
    last_edge_time = $realtime;
    if (monitor_on) begin
      logic [143:0] config_now;
      config_now = config_vector();

      // reset values
      if (!rst_core_n && reset_seen || pulse_check) begin
        if (lb_valid !== 1'b0) fail("lb_valid is high during rst_core_n");
        if (config_now !== config_expected(config_reset)) fail("cfg_* not at reset values during rst_core_n");
        if (cfg_update !== 1'b0) fail("cfg_update high during rst_core_n");
        if ({sts_lines_written, sts_lines_dropped, sts_crc_errors, sts_header_errors, sts_deskew_errors,
             sts_overflow, sts_busy} !== '0) begin
          fail($sformatf("sts_* not at reset values during rst_core_n: %h %h %h %h %h %b %b", sts_lines_written,
                         sts_lines_dropped, sts_crc_errors, sts_header_errors, sts_deskew_errors, sts_overflow, sts_busy));
        end
      end

      if (rst_core_n && !reset_seen && pulse_cycles == 0) begin
        // read port
        if (hold_valid && lb_valid !== 1'b1) fail("lb_valid fell before its word transferred");
        if (hold_valid && lb_data !== hold_data) fail("lb_data changed before its word transferred");
        if (lb_valid === 1'b1 && lb_ready === 1'b1) begin
          rx_words[rx_count] = lb_data;
          rx_count++;
          if (rx_count == LINE_WORDS) begin
            line_done();
            rx_count = 0;
          end
        end
        hold_valid = (lb_valid === 1'b1) && (lb_ready !== 1'b1);
        hold_data = lb_data;

        // configuration
        if (!reset_seen_before) begin
          if (config_now !== config_seen && cfg_update !== 1'b1) fail("cfg_* changed without cfg_update");
        end
        if (cfg_update === 1'b1) updates_seen++;

        // status
        if ((sts_overflow & ~overflow_expected) !== 4'b0000 && !overflow_reported) begin
          fail($sformatf("sts_overflow = %b, expected at most %b", sts_overflow, overflow_expected));
          overflow_reported = 1;
        end
        if (sts_busy === 1'b1) busy_seen = 1;

        // A line found complete by sts_lines_written while the read port is idle must show its first
        // word within 12 cycles; the counter can only lag the completion, so this is never stricter.
        if (first_word_due > 0) begin
          if (lb_valid === 1'b1) begin
            first_word_due = 0;
          end else if (lb_mode != LB_HIGH) begin
            first_word_due = 0;
          end else begin
            first_word_due--;
            if (first_word_due == 0) fail("first word of a completed line not valid within 12 cycles");
          end
        end
        if (sts_lines_written > written_seen && !reset_seen_before && lb_valid !== 1'b1 && rx_count == 0 &&
            lb_mode == LB_HIGH) begin
          first_word_due = 12;
        end
      end else begin
        rx_count = 0;
        hold_valid = 0;
        first_word_due = 0;
      end
      written_seen = sts_lines_written;
      config_seen = config_now;
    end
  end

  // CONFIGURATION WRITES
  // Each cfg_update pulse is noted with the core_clk edge that raised it, together with the status
  // outputs before that edge, at it, and one and two edges after it. The outputs are sampled at
  // falling edges, and each edge is numbered at the falling edge that follows it.
  typedef struct packed {
    logic [15:0] written;
    logic [15:0] dropped;
    logic [15:0] crc;
    logic [15:0] header;
    logic [15:0] deskew;
    logic [3:0]  overflow;
  } status_t;

  real update_times [$];
  int core_edge;
  int update_edge;                    // edge of the last cfg_update pulse
  int overflow_edge [TRIOS];          // last edge at which each sts_overflow bit rose
  int deskew_edge;                    // last edge at which sts_deskew_errors rose
  int update_age;
  status_t status_previous;
  status_t status_before_update;
  status_t status_at_update;
  status_t status_after_update [2];

  function automatic status_t status_now();
    return {sts_lines_written, sts_lines_dropped, sts_crc_errors, sts_header_errors, sts_deskew_errors, sts_overflow};
  endfunction

  initial begin
    core_edge = 0;
    update_edge = -1;
    deskew_edge = -1;
    update_age = 0;
    for (int k = 0; k < TRIOS; k++) overflow_edge[k] = -1;
    status_previous = '0;
    status_before_update = '0;
    status_at_update = '0;
    status_after_update[0] = '0;
    status_after_update[1] = '0;
  end

  always @(negedge core_clk) begin
    status_t status;
    status = status_now();
    core_edge++;
    if (update_age > 0) begin
      status_after_update[2 - update_age] = status;
      update_age--;
    end
    if (cfg_update === 1'b1) begin
      update_times.push_back(last_edge_time);
      update_edge = core_edge;
      status_before_update = status_previous;
      status_at_update = status;
      update_age = 2;
    end
    for (int k = 0; k < TRIOS; k++) begin
      if (status.overflow[k] === 1'b1 && status_previous.overflow[k] !== 1'b1) overflow_edge[k] = core_edge;
    end
    if (status.deskew > status_previous.deskew) deskew_edge = core_edge;
    status_previous = status;
  end

  function automatic void forget_status_edges();
    update_times.delete();
    update_edge = -1;
    deskew_edge = -1;
    for (int k = 0; k < TRIOS; k++) overflow_edge[k] = -1;
  endfunction

  // QUIET POINT
  function automatic logic [15:0] saturated(int count);
    return (count > 65535) ? 16'hFFFF : 16'(count);
  endfunction

  task automatic wait_front_end();
    int cycles;
    cycles = 0;
    while (!front_end_idle()) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > 100000) begin
        fail("front end never finished its burst");
        finish_bench();
      end
    end
  endtask

  // Waits for the line buffer to fall quiet, then checks lines, counters and registers.
  task automatic settle(string label);
    int quiet;
    int cycles;
    int saved_mode;
    int written;
    int dropped;
    wait_front_end();
    saved_mode = lb_mode;
    lb_mode = LB_HIGH;
    quiet = 0;
    cycles = 0;
    while (quiet < QUIET_CYCLES) begin
      @(posedge core_clk);
      cycles++;
      if (lb_valid === 1'b1 || sts_busy === 1'b1 || expected.size() > 0 && expected[0].arrive == ARRIVE_MUST) begin
        quiet = 0;
      end else begin
        quiet++;
      end
      if (cycles > SETTLE_LIMIT_CYCLES) break;
    end
    @(negedge core_clk);

    // lines
    while (expected.size() > 0) begin
      if (expected[0].arrive == ARRIVE_MUST) begin
        fail($sformatf("%s: line %0d of burst %0d never arrived", label, expected[0].id, expected[0].burst_id));
      end else begin
        account_missing(expected[0]);
      end
      expected.pop_front();
    end
    if (rx_count != 0) fail($sformatf("%s: %0d words of a partial line on lb_data", label, rx_count));

    // counters
    if (clear_pending) begin
      base_written = 0;
      base_dropped = 0;
      base_crc = 0;
      base_header = 0;
      base_deskew = 0;
      crc_expected = 0;
      header_expected = header_after_clear;
      deskew_low = deskew_after_clear;
      deskew_high = deskew_after_clear;
      drop_low = 0;
      drop_high = 0;
      lines_received = 0;
    end
    written = base_written + lines_received;
    if (sts_lines_written !== saturated(written)) begin
      fail($sformatf("%s: sts_lines_written = %0d, expected %0d", label, sts_lines_written, saturated(written)));
    end
    dropped = int'(sts_lines_dropped) - base_dropped;
    if (dropped < drop_low || dropped > drop_high) begin
      fail($sformatf("%s: sts_lines_dropped rose by %0d, expected %0d to %0d", label, dropped, drop_low, drop_high));
    end
    if (sts_crc_errors !== saturated(base_crc + crc_expected)) begin
      fail($sformatf("%s: sts_crc_errors = %0d, expected %0d", label, sts_crc_errors,
                     saturated(base_crc + crc_expected)));
    end
    if (sts_header_errors !== saturated(base_header + header_expected)) begin
      fail($sformatf("%s: sts_header_errors = %0d, expected %0d", label, sts_header_errors,
                     saturated(base_header + header_expected)));
    end
    if (int'(sts_deskew_errors) < base_deskew + deskew_low || int'(sts_deskew_errors) > base_deskew + deskew_high) begin
      fail($sformatf("%s: sts_deskew_errors = %0d, expected %0d to %0d", label, sts_deskew_errors,
                     base_deskew + deskew_low, base_deskew + deskew_high));
    end
    if (clear_pending) overflow_expected = overflow_after_clear;
    if (sts_overflow !== overflow_expected) begin
      fail($sformatf("%s: sts_overflow = %b, expected %b", label, sts_overflow, overflow_expected));
    end
    if (sts_busy !== 1'b0) fail($sformatf("%s: sts_busy still high", label));
    if (lines_received > 0 && !busy_seen) fail($sformatf("%s: sts_busy never rose while lines arrived", label));

    // configuration
    if (config_vector() !== config_expected(config_plan)) begin
      fail($sformatf("%s: cfg_* = %h, expected %h", label, config_vector(), config_expected(config_plan)));
    end
    if (updates_seen != updates_expected) begin
      fail($sformatf("%s: cfg_update pulsed %0d times, expected %0d", label, updates_seen, updates_expected));
    end

    $display("INFO %0.3f ns %s settled: written %0d dropped %0d crc %0d header %0d deskew %0d", $realtime, label,
             sts_lines_written, sts_lines_dropped, sts_crc_errors, sts_header_errors, sts_deskew_errors);
    base_written = int'(sts_lines_written);
    base_dropped = int'(sts_lines_dropped);
    base_crc = int'(sts_crc_errors);
    base_header = int'(sts_header_errors);
    base_deskew = int'(sts_deskew_errors);
    lines_received = 0;
    drop_low = 0;
    drop_high = 0;
    crc_expected = 0;
    header_expected = 0;
    header_after_clear = 0;
    deskew_after_clear = 0;
    overflow_after_clear = '0;
    deskew_low = 0;
    deskew_high = 0;
    clear_pending = 0;
    busy_seen = 0;
    lb_mode = saved_mode;
  endtask

  // BURSTS
  function automatic Burst new_burst();
    Burst burst;
    burst = new(burst_ids, config_plan);
    burst_ids++;
    return burst;
  endfunction

  function automatic LineExp add_line(Burst burst, int fmt, int arrive, int counted);
    packet_opts_t opts;
    opts = default_opts();
    opts.sync_type = burst.sync_type_next();
    line_ids++;
    return burst.add_line(fmt, line_ids, arrive, counted, 5760, opts);
  endfunction

  function automatic LineExp add_line_opts(Burst burst, int fmt, int arrive, int counted, packet_opts_t opts);
    line_ids++;
    return burst.add_line(fmt, line_ids, arrive, counted, 5760, opts);
  endfunction

  function automatic LineExp add_short_line(Burst burst, int fmt, int byte_count);
    packet_opts_t opts;
    opts = default_opts();
    opts.sync_type = burst.sync_type_next();
    line_ids++;
    return burst.add_line(fmt, line_ids, ARRIVE_MUST, COUNT_YES, byte_count, opts);
  endfunction

  function automatic LineExp add_compressed(Burst burst, int byte_count, int arrive, int counted);
    packet_opts_t opts;
    opts = default_opts();
    opts.sync_type = burst.sync_type_next();
    line_ids++;
    return burst.add_line(FMT_COMPRESSED, line_ids, arrive, counted, byte_count, opts);
  endfunction

  function automatic void add_dcs(Burst burst, logic [7:0] command, logic [31:0] parameters, int count,
                                  bit bad_crc);
    logic [7:0] bytes [$];
    bytes.push_back(command);
    for (int i = 0; i < count; i++) bytes.push_back(parameters[8 * (count - 1 - i) +: 8]);
    void'(burst.add_dcs(bytes, bad_crc));
  endfunction

  function automatic int add_dcs_shaped(Burst burst, logic [7:0] command, logic [31:0] parameters, int count,
                                        int length_delta, bit closed);
    logic [7:0] bytes [$];
    bytes.push_back(command);
    for (int i = 0; i < count; i++) bytes.push_back(parameters[8 * (count - 1 - i) +: 8]);
    return burst.add_dcs(bytes, 0, length_delta, closed);
  endfunction

  // Start offsets in words: one trio at 0, another at the given skew, the rest between.
  task automatic skew_spread(real total, bit at_most, output real skew [TRIOS], output int modes [TRIOS]);
    int first;
    int last;
    first = $urandom_range(0, TRIOS - 1);
    last = (first + $urandom_range(1, TRIOS - 1)) % TRIOS;
    if (earliest_trio >= 0) first = earliest_trio;
    if (latest_trio >= 0) last = latest_trio;
    if (first == last) fail($sformatf("stimulus: trio %0d cannot be both earliest and latest", first));

    // The trios between stay clear of both ends, so that the two named trios are the earliest and latest.
    for (int k = 0; k < TRIOS; k++) begin
      skew[k] = total * $urandom_range(10, 990) / 1000.0;
      modes[k] = ROUND_NEAREST;
    end
    skew[first] = 0.0;
    skew[last] = total;
    modes[first] = at_most ? ROUND_LATE : ROUND_EARLY;
    modes[last] = at_most ? ROUND_EARLY : ROUND_LATE;
  endtask

  task automatic small_skew(real total, output real skew [TRIOS], output int modes [TRIOS]);
    for (int k = 0; k < TRIOS; k++) begin
      skew[k] = total * $urandom_range(0, 1000) / 1000.0;
      modes[k] = ROUND_NEAREST;
    end
  endtask

  function automatic void load_burst(Burst burst);
    for (int k = 0; k < TRIOS; k++) begin
      int lock;
      fe[k].load(burst.words[k], burst.scramble, burst.end_post[k]);
      fe[k].corrupt_at = burst.corrupt_symbol[k];
      fe[k].corrupt_kind = burst.corrupt_kind[k];
      fe[k].preamble_phase = burst.preamble_phase[k];
      lock = burst.lock_item[k];
      if (lock < 0) begin
        lock = 0;
        while (lock < burst.words[k].size() && item_kind(burst.words[k][lock]) != ITEM_SYNC) lock++;
      end
      if (fe[k].lock_symbol != WORD_SYMBOLS * lock) begin
        fail($sformatf("stimulus: trio %0d of burst %0d would lock at symbol %0d, not on item %0d", k, burst.id,
                       fe[k].lock_symbol, lock));
      end
    end
  endfunction

  task automatic arm_trio(int trio, real target, int mode, bit now);
    fe[trio].arm(target, mode, $urandom_range(0, 2), now);
  endtask

  task automatic wait_started();
    while (!front_end_started()) @(posedge core_clk);
  endtask

  function automatic int trio_at_end(bit latest);
    int found;
    found = 0;
    for (int k = 1; k < TRIOS; k++) begin
      if (latest ? (fe[k].sync_time > fe[found].sync_time) : (fe[k].sync_time < fe[found].sync_time)) found = k;
    end
    return found;
  endfunction

  function automatic real measured_skew();
    real low;
    real high;
    low = fe[0].sync_time;
    high = fe[0].sync_time;
    for (int k = 1; k < TRIOS; k++) begin
      if (fe[k].sync_time < low) low = fe[k].sync_time;
      if (fe[k].sync_time > high) high = fe[k].sync_time;
    end
    return (high - low) / (RCLK_PERIOD_NS / 2.0);
  endfunction

  // BURST SPACING
  // From the last word of a burst on any trio to the first sync word of the next on any trio, the
  // link leaves EB_ENTRIES words of time, counted at the slowest rclk of the run.
  function automatic real spacing_ns();
    real longest;
    longest = RCLK_PERIOD_NS;
    for (int k = 0; k < TRIOS; k++) begin
      if (fe[k].period > longest) longest = fe[k].period;
    end
    return EB_ENTRIES * longest / 2.0;
  endfunction

  function automatic real last_word_end();
    real latest;
    latest = 0.0;
    for (int k = 0; k < TRIOS; k++) begin
      if (fe[k].end_time > latest) latest = fe[k].end_time;
    end
    return latest;
  endfunction

  function automatic real next_start_allowed();
    return last_word_end() + spacing_ns() + SPACING_MARGIN_NS;
  endfunction

  // Holds the stimulus itself to the integration conditions of the specification.
  function automatic void check_burst_start(Burst burst, real previous_end, int trio_mask);
    real first;
    first = 1.0e12;
    for (int k = 0; k < TRIOS; k++) begin
      if (trio_mask[k]) begin
        if (fe[k].glued) fail($sformatf("stimulus: trio %0d of burst %0d rose with fe_active never low", k, burst.id));
        if (fe[k].sync_time < first) first = fe[k].sync_time;
      end
    end
    if (first - previous_end < spacing_ns()) begin
      fail($sformatf("stimulus: burst %0d starts %0.3f ns after the last word, under %0.3f ns", burst.id,
                     first - previous_end, spacing_ns()));
    end
  endfunction

  // Sends a burst on all four trios with the given start offsets in words and returns once all have started.
  task automatic send(Burst burst, real skew [TRIOS], int modes [TRIOS]);
    real start;
    real previous_end;
    wait_front_end();
    load_burst(burst);
    submit(burst);
    previous_end = last_word_end();
    start = $realtime + LEAD_NS;
    if (start < next_start_allowed()) start = next_start_allowed();
    for (int k = 0; k < TRIOS; k++) arm_trio(k, start + skew[k] * RCLK_PERIOD_NS / 2.0, modes[k], 0);
    wait_started();
    check_burst_start(burst, previous_end, 4'b1111);
    $display("INFO %0.3f ns burst %0d started, skew %0.2f words, first words at %0.3f %0.3f %0.3f %0.3f ns", $realtime,
             burst.id, measured_skew(), fe[0].sync_time, fe[1].sync_time, fe[2].sync_time, fe[3].sync_time);
  endtask

  task automatic send_plain(Burst burst, real total);
    real skew [TRIOS];
    int modes [TRIOS];
    small_skew(total, skew, modes);
    send(burst, skew, modes);
  endtask

  // Sends a burst that starts at the next rclk edge of every trio. The caller keeps the spacing.
  task automatic send_now(Burst burst);
    real previous_end;
    wait_front_end();
    load_burst(burst);
    submit(burst);
    previous_end = last_word_end();
    for (int k = 0; k < TRIOS; k++) arm_trio(k, $realtime, ROUND_NEAREST, 1);
    wait_started();
    check_burst_start(burst, previous_end, 4'b1111);
    $display("INFO %0.3f ns burst %0d started at once, skew %0.2f words", $realtime, burst.id, measured_skew());
  endtask

  // Sends a burst on one trio alone; the others stay idle.
  task automatic send_alone(Burst burst, int trio);
    real start;
    real previous_end;
    wait_front_end();
    load_burst(burst);
    submit(burst);
    previous_end = last_word_end();
    start = $realtime + LEAD_NS;
    if (start < next_start_allowed()) start = next_start_allowed();
    arm_trio(trio, start, ROUND_NEAREST, 0);
    wait_started();
    check_burst_start(burst, previous_end, 4'b0001 << trio);
    $display("INFO %0.3f ns burst %0d started on trio %0d alone, first word at %0.3f ns", $realtime, burst.id, trio,
             fe[trio].sync_time);
  endtask

  // EB OVERFLOW TIMING
  // Entry j holds words 2j and 2j+1 from the first sync word. It reaches the EB at the ninth rclk
  // edge after the edge that launches the last wire state of word 2j+1.
  function automatic real entry_write_time(int trio, int entry);
    real symbol_time;
    real start_edge;
    int last;
    symbol_time = fe[trio].period / CYCLE_SYMBOLS;
    start_edge = fe[trio].sync_time - fe[trio].lead_symbols * symbol_time;
    last = fe[trio].lead_symbols + WORD_SYMBOLS * (fe[trio].first_sync_item + 2 * entry + 2) - 1;
    return start_edge + (last / CYCLE_SYMBOLS + 9) * fe[trio].period;
  endfunction

  // The top reads nothing from the early trio before the burst start of every other trio has
  // reached its EB, and then one word a core cycle at most. The first entry that finds
  // 2 x EB_ENTRIES words unread by that count is dropped at the latest.
  function automatic real overflow_latest(int early);
    real reads_from;
    reads_from = 0.0;
    for (int k = 0; k < TRIOS; k++) begin
      if (k != early && entry_write_time(k, 0) > reads_from) reads_from = entry_write_time(k, 0);
    end
    for (int entry = EB_ENTRIES; 2 * entry < fe[early].word_count; entry++) begin
      real written;
      int reads;
      written = entry_write_time(early, entry);
      reads = (written < reads_from) ? 0 : $rtoi((written - reads_from) / core_period) + 1;
      if (2 * entry - reads >= 2 * EB_ENTRIES) begin
        $display("INFO overflow on trio %0d due by entry %0d at %0.3f ns", early, entry, written);
        return written;
      end
    end
    fail($sformatf("stimulus: no word of the burst on trio %0d is sure to overflow its EB", early));
    return entry_write_time(early, EB_ENTRIES);
  endfunction

  // Waits for the trio's sts_overflow bit. It must not rise before the rclk edge at which entry
  // EB_ENTRIES reaches the EB, and must be high within five core cycles of the edge latest.
  task automatic wait_overflow(int trio, real latest);
    real earliest;
    int cycles;
    bit late;
    earliest = entry_write_time(trio, EB_ENTRIES);
    cycles = 0;
    late = 0;
    while (sts_overflow[trio] !== 1'b1 && $realtime < latest + OVERFLOW_WAIT_CYCLES * core_period) begin
      @(posedge core_clk);
      cycles++;
      if (sts_overflow[trio] !== 1'b1 && $realtime > latest + 5.0 * core_period && !late) begin
        fail($sformatf("sts_overflow[%0d] still low %0.1f core cycles after the last drop allowed at %0.3f ns",
                       trio, ($realtime - latest) / core_period, latest));
        late = 1;
      end
    end
    if (sts_overflow[trio] !== 1'b1) begin
      fail($sformatf("no EB overflow on trio %0d", trio));
    end else if ($realtime <= earliest) begin
      fail($sformatf("sts_overflow[%0d] high at %0.3f ns, before entry %0d reached the EB at %0.3f ns", trio,
                     $realtime, EB_ENTRIES, earliest));
    end
    $display("INFO %0.3f ns sts_overflow = %b after %0d slow cycles, %0.1f core cycles after the last drop allowed",
             $realtime, sts_overflow, cycles, ($realtime - latest) / core_period);
  endtask

  task automatic wait_rclk(int trio, int count);
    repeat (count) begin
      case (trio)
        0: @(posedge rclk[0]);
        1: @(posedge rclk[1]);
        2: @(posedge rclk[2]);
        default: @(posedge rclk[3]);
      endcase
    end
  endtask

  task automatic wait_until(real when);
    if (when > $realtime) #(when - $realtime);
  endtask

  // RESETS
  // Every reset port rises and falls once before the first clock edge, so that the reset
  // synchronisers clear on a real edge whatever value a gate-level run gave them at the start.
  task automatic start_up();
    rst_core_n = 1'b1;
    rst_rclk_n = '1;
    #(1.0);
    rst_core_n = 1'b0;
    rst_rclk_n = '0;
    #(1.0);
    fork
      run_core_clock();
      run_rclk(0);
      run_rclk(1);
      run_rclk(2);
      run_rclk(3);
    join_none
    #(15.0 + $urandom_range(0, 3000) / 1000.0);
    monitor_on = 1;
    for (int k = 0; k < TRIOS; k++) begin
      #($urandom_range(0, 2000) / 1000.0);
      rst_rclk_n[k] = 1'b1;
    end
    #($urandom_range(0, 3000) / 1000.0);
    rst_core_n = 1'b1;
    #(30.0);
  endtask

  // LINE COMPLETIONS
  // The core_clk edge at which sts_lines_written counts each line.
  real completion_edges [$];
  logic [15:0] completions_seen;

  initial completions_seen = '0;

  always @(negedge core_clk) begin
    if (rst_core_n === 1'b1 && sts_lines_written !== completions_seen) completion_edges.push_back(last_edge_time);
    completions_seen = sts_lines_written;
  end

  // TESTS
  task automatic test_workload();
    Burst burst;
    real skew [TRIOS];
    int modes [TRIOS];
    LineExp lines [$];
    int first_edge;
    burst = new_burst();
    for (int i = 0; i < 6; i++) lines.push_back(add_line(burst, FMT_RGB101010, ARRIVE_MUST, COUNT_YES));
    burst.finish();
    first_edge = completion_edges.size();
    skew_spread(SKEW_ACCEPTED_WORDS, 1, skew, modes);
    send(burst, skew, modes);
    if (measured_skew() < SKEW_ACCEPTED_WORDS - 0.5 || measured_skew() > SKEW_ACCEPTED_WORDS) begin
      fail($sformatf("stimulus: skew %0.2f words, wanted %0d", measured_skew(), SKEW_ACCEPTED_WORDS));
    end
    if (earliest_trio >= 0 && trio_at_end(0) != earliest_trio || latest_trio >= 0 && trio_at_end(1) != latest_trio) begin
      fail($sformatf("stimulus: trio %0d earliest and trio %0d latest, not %0d and %0d", trio_at_end(0), trio_at_end(1),
                     earliest_trio, latest_trio));
    end
    settle("workload");
    $display("INFO skew %0.2f words, trio %0d earliest, trio %0d latest; %0d lines of %0d words checked, %0d words a trio",
             measured_skew(), trio_at_end(0), trio_at_end(1), lines_matched, LINE_WORDS, fe[0].word_count);

    throughput(burst, lines, first_edge);
  endtask

  // A line is counted when the core reads the word that closes it: the next line's first sync word,
  // or the post word. Between the first and the last count every trio gives the same number of words,
  // so the figure is 16 bits times those words over the time between the two counting edges.
  task automatic throughput(Burst burst, LineExp lines [$], int first_edge);
    int first_close;
    int last_close;
    real span;
    real rate;
    if (completion_edges.size() - first_edge != lines.size()) begin
      fail($sformatf("throughput: %0d lines counted in the burst, expected %0d", completion_edges.size() - first_edge,
                     lines.size()));
      return;
    end
    first_close = lines[1].first_item;
    last_close = burst.words[0].size() - 1;
    span = completion_edges[first_edge + lines.size() - 1] - completion_edges[first_edge];
    rate = 16.0 * (last_close - first_close) / span;
    $display("INFO lines 1 and %0d counted at %0.3f ns and %0.3f ns, %0d words a trio apart, %0.3f Gb/s a trio",
             lines.size(), completion_edges[first_edge], completion_edges[first_edge + lines.size() - 1],
             last_close - first_close, rate);
    if (rate < TRIO_GBPS_MIN) fail($sformatf("throughput %0.3f Gb/s a trio, below %0.1f Gb/s", rate, TRIO_GBPS_MIN));
    if (errors == 0) $display("FIGURE trio_gbps %0.3f", rate);
  endtask

  task automatic test_skew();
    Burst burst;
    real skew [TRIOS];
    int modes [TRIOS];

    // exactly the tolerated skew
    for (int i = 0; i < 4; i++) begin
      burst = new_burst();
      void'(add_line(burst, FMT_RGB101010, ARRIVE_MUST, COUNT_YES));
      burst.finish();
      skew_spread(SKEW_ACCEPTED_WORDS, 1, skew, modes);
      #($urandom_range(0, 5000) / 1000.0);
      send(burst, skew, modes);
    end
    settle("skew at the tolerated limit");

    // beyond the error band
    for (int i = 0; i < 2; i++) begin
      burst = new_burst();
      void'(add_line(burst, FMT_RGB101010, ARRIVE_NEVER, COUNT_NO));
      burst.deskew_low = 1;
      burst.deskew_high = 2;
      burst.finish();
      skew_spread(SKEW_REJECTED_WORDS + 1, 0, skew, modes);
      send(burst, skew, modes);
      settle("skew beyond the band");
    end

    burst = new_burst();
    void'(add_line(burst, FMT_RGB101010, ARRIVE_MUST, COUNT_YES));
    burst.finish();
    send_plain(burst, 8.0);
    settle("after skew errors");

    // short bursts whose start words differ in sync type take sts_deskew_errors past 0x400, so that
    // every bit up to bit 10 is seen to count
    for (int b = 0; b < COUNTER_BURSTS; b++) begin
      burst = new_burst();
      burst.add_short(8'h21, 16'($urandom));
      burst.finish();
      burst.words[$urandom_range(0, TRIOS - 1)][0] = make_item(ITEM_SYNC, 1);
      burst.deskew_low = 1;
      burst.deskew_high = 1;
      send_plain(burst, 4.0);
    end
    settle($sformatf("%0d short bursts with sync types that differ at the start", COUNTER_BURSTS));
    replay_cases();
  endtask

  task automatic test_early_end();
    Burst burst;
    int trio;
    int shortfall [2];
    shortfall[0] = 200;
    shortfall[1] = 12;
    for (int i = 0; i < 2; i++) begin
      burst = new_burst();
      void'(add_line(burst, FMT_RGB101010, ARRIVE_MUST, COUNT_YES));
      void'(add_line(burst, FMT_RGB101010, ARRIVE_NEVER, COUNT_YES));
      burst.deskew_low = 1;
      burst.deskew_high = 1;
      trio = $urandom_range(0, TRIOS - 1);
      repeat (shortfall[i]) void'(burst.words[trio].pop_back());

      // The first case lowers fe_active without a post word, the second sends the post early.
      burst.end_post[trio] = (i == 1);
      burst.finish();
      $display("INFO trio %0d ends %0d words early", trio, shortfall[i]);
      send_plain(burst, 8.0);
      settle("early end");

      burst = new_burst();
      void'(add_line(burst, FMT_RGB101010, ARRIVE_MUST, COUNT_YES));
      burst.finish();
      send_plain(burst, 8.0);
      settle("after an early end");
    end

    // One trio sends its post word where the others go on, at chosen points of a packet. A pixel
    // line counts as dropped only once its header is accepted, and a DCS write that is aborted at
    // its closing word writes nothing.
    for (int point = 0; point < 4; point++) begin
      LineExp line;
      int first;
      int items;
      string label;
      burst = new_burst();
      void'(add_line(burst, FMT_RGB101010, ARRIVE_MUST, COUNT_YES));
      case (point)
        0: begin
          line = add_line(burst, FMT_RGB888, ARRIVE_NEVER, COUNT_YES);
          items = line.first_item + 8;
          label = "early end after an accepted header";
        end
        1: begin
          line = add_line(burst, FMT_COMPRESSED, ARRIVE_NEVER, COUNT_NO);
          items = line.first_item + 6;
          label = "early end inside header copy 2";
        end
        2: begin
          first = burst.add_empty_line(DT_RGB101010);
          items = first + 9;
          label = "early end after a pixel packet without payload";
        end
        default: begin
          first = add_dcs_shaped(burst, 8'h51, $urandom, 2, 0, 0);
          items = first + 9;
          label = "early end after a DCS write";
        end
      endcase
      void'(add_line(burst, FMT_RGB101010, ARRIVE_NEVER, COUNT_NO));
      burst.finish();
      trio = $urandom_range(0, TRIOS - 1);
      burst.cut(trio, items);
      burst.deskew_low = 1;
      burst.deskew_high = 1;
      $display("INFO trio %0d ends after item %0d", trio, items);
      send_plain(burst, 8.0);
      settle(label);
    end
  endtask

  task automatic test_sync();
    Burst burst;
    LineExp line;
    FrontEnd probe;
    int tries;

    // corrupted first sync on trio 2, burst opening with a short packet
    probe = new(0);
    tries = 0;
    do begin
      burst = new_burst();
      burst.add_short(8'h21, 16'($urandom_range(0, 65535)));
      void'(add_line(burst, FMT_RGB101010, ARRIVE_NEVER, COUNT_NO));
      burst.finish();
      burst.words[2][0] = make_item(ITEM_RAW, 15618);     // symbols 3,0,4,4,4,4,3
      burst.lock_item[2] = 4;
      probe.load(burst.words[2], burst.scramble, 1);
      tries++;
    end while (probe.lock_symbol != 4 * WORD_SYMBOLS && tries < 20);
    burst.deskew_low = 1;
    burst.deskew_high = 1;
    send_plain(burst, 6.0);
    settle("corrupted first sync");

    // trio 2 misses its first sync and locks on the sync before header copy 2; the burst is aborted
    // before any header is accepted
    burst = new_burst();
    void'(add_line(burst, FMT_RGB101010, ARRIVE_NEVER, COUNT_NO));
    void'(add_line(burst, FMT_RGB101010, ARRIVE_NEVER, COUNT_NO));
    burst.finish();
    burst.words[2].delete(0);
    burst.lock_item[2] = 3;
    burst.deskew_low = 1;
    burst.deskew_high = 1;
    send_plain(burst, 6.0);
    settle("missing first sync");

    // last data word of every trio ends in symbol 3 right before the post word
    burst = new_burst();
    void'(add_line(burst, FMT_RGB101010, ARRIVE_MUST, COUNT_YES));
    line_ids++;
    void'(burst.add_line_tail3(line_ids, 5758));
    burst.finish();
    for (int k = 0; k < TRIOS; k++) begin
      int last;
      last = burst.words[k][burst.words[k].size() - 2];
      if (item_kind(last) != ITEM_DATA || word_symbol(item_value(last), 6) != 3) begin
        fail($sformatf("stimulus: trio %0d last data word %h does not end in symbol 3", k, item_value(last)));
      end
    end
    send_plain(burst, 8.0);
    settle("symbol 3 before the post word");

    // burst-start sync words of different types
    burst = new_burst();
    void'(add_compressed(burst, 400, ARRIVE_NEVER, COUNT_NO));
    burst.finish();
    burst.words[$urandom_range(0, TRIOS - 1)][0] = make_item(ITEM_SYNC, 1);
    burst.deskew_low = 1;
    burst.deskew_high = 1;
    send_plain(burst, 6.0);
    settle("burst starts of different types");

    // each trio in turn sends another type on the sync before header copy 2
    for (int k = 0; k < TRIOS; k++) begin
      burst = new_burst();
      void'(add_compressed(burst, 400, ARRIVE_MUST, COUNT_YES));
      line = add_compressed(burst, 400, ARRIVE_NEVER, COUNT_NO);
      burst.finish();
      burst.words[k][line.first_item + 4] = make_item(ITEM_SYNC, 2);
      burst.deskew_low = 1;
      burst.deskew_high = 1;
      send_plain(burst, 6.0);
      settle($sformatf("sync type differs on trio %0d", k));
    end

    // coding errors inside a line's payload: on one trio an early end, on all four a short payload
    for (int kind = CORRUPT_ZEROS; kind <= CORRUPT_REPEAT; kind++) begin
      int trio;
      int where;
      burst = new_burst();
      void'(add_compressed(burst, 400, ARRIVE_MUST, COUNT_YES));
      line = add_line(burst, FMT_RGB101010, ARRIVE_NEVER, COUNT_YES);
      void'(add_compressed(burst, 400, ARRIVE_NEVER, COUNT_NO));
      burst.finish();
      trio = $urandom_range(0, TRIOS - 1);
      where = WORD_SYMBOLS * (line.first_item + 8 + $urandom_range(0, 600)) + $urandom_range(0, WORD_SYMBOLS - 1);
      burst.corrupt_symbol[trio] = where;
      burst.corrupt_kind[trio] = kind;
      burst.deskew_low = 1;
      burst.deskew_high = 1;
      $display("INFO coding error %0d on trio %0d at symbol %0d", kind, trio, where);
      send_plain(burst, 6.0);
      settle("coding error on one trio");
    end
    burst = new_burst();
    void'(add_compressed(burst, 400, ARRIVE_MUST, COUNT_YES));
    line = add_line(burst, FMT_RGB888, ARRIVE_NEVER, COUNT_YES);
    burst.finish();
    begin
      int where;
      where = WORD_SYMBOLS * (line.first_item + 8 + $urandom_range(0, 500)) + $urandom_range(0, WORD_SYMBOLS - 1);
      for (int k = 0; k < TRIOS; k++) begin
        burst.corrupt_symbol[k] = where;
        burst.corrupt_kind[k] = $urandom_range(CORRUPT_ZEROS, CORRUPT_REPEAT);
      end
    end
    burst.crc_errors = 1;
    send_plain(burst, 6.0);
    settle("coding error on every trio");

    // An illegal state as the last state of the word that carries only the payload CRC, at each of
    // the 14 symbol positions of an rclk cycle: trio 3 loses its lock on that word, one word before
    // the post word of the others.
    for (int position = 0; position < CYCLE_SYMBOLS; position++) begin
      int symbol;
      burst = new_burst();
      line = add_compressed(burst, 8 * $urandom_range(10, 40) + 6, ARRIVE_NEVER, COUNT_YES);
      burst.finish();
      symbol = WORD_SYMBOLS * line.last_item + WORD_SYMBOLS - 1;
      burst.corrupt_symbol[3] = symbol;
      burst.corrupt_kind[3] = (position % 2) ? CORRUPT_ONES : CORRUPT_ZEROS;
      burst.preamble_phase[3] = (position - symbol % CYCLE_SYMBOLS + CYCLE_SYMBOLS) % CYCLE_SYMBOLS;
      burst.deskew_low = 1;
      burst.deskew_high = 1;
      send_plain(burst, 6.0);
      if ((fe[3].lead_symbols + symbol) % CYCLE_SYMBOLS != position) fail("stimulus: coding error not at its position");
      settle($sformatf("coding error in the CRC word of trio 3 at position %0d", position));
    end
    syncs_before_fall();
  endtask

  // FIRST SYNC WORD IN THE LAST ACTIVE CYCLE
  // Sends a burst on the trios of a mask, each starting at the same target time.
  task automatic send_on(Burst burst, int trio_mask);
    real start;
    real previous_end;
    wait_front_end();
    load_burst(burst);
    submit(burst);
    previous_end = last_word_end();
    start = $realtime + LEAD_NS;
    if (start < next_start_allowed()) start = next_start_allowed();
    for (int k = 0; k < TRIOS; k++) begin
      if (trio_mask[k]) arm_trio(k, start, ROUND_NEAREST, 0);
    end
    wait_started();
    check_burst_start(burst, previous_end, trio_mask);
  endtask

  // A burst of a preamble, its first sync word and the fall of fe_active, the sync word ending at
  // a given state of the last active cycle. Each trio that sends it writes one entry, the
  // burst-start sync word and an end word. On all four trios the header is cut short, which is a
  // header error. With one trio missing the burst, the wait timer expires instead.
  task automatic sync_before_fall(int position, int missing);
    Burst burst;
    int trio_mask;
    string label;
    label = (missing < 0) ? $sformatf("first sync word ending at state %0d of the last active cycle", position) :
                            $sformatf("first sync word ending at state %0d of the last active cycle, trio %0d missing",
                                      position, missing);
    burst = new_burst();
    for (int k = 0; k < TRIOS; k++) begin
      burst.words[k].push_back(make_item(ITEM_SYNC, 3));
      burst.end_post[k] = 0;
      burst.preamble_phase[k] = (position - (WORD_SYMBOLS - 1) + CYCLE_SYMBOLS) % CYCLE_SYMBOLS;

      // Where a whole word fits after the sync word, its first state is a coding error, so that the
      // word is an end word as it is after a late sync word.
      if (position < WORD_SYMBOLS) begin
        burst.corrupt_symbol[k] = WORD_SYMBOLS;
        burst.corrupt_kind[k] = $urandom_range(CORRUPT_ZEROS, CORRUPT_REPEAT);
      end
    end
    if (missing < 0) begin
      burst.header_errors = 1;
      trio_mask = 4'b1111;
    end else begin
      burst.deskew_low = 1;
      burst.deskew_high = 1;
      trio_mask = 4'b1111 & ~(1 << missing);
    end
    send_on(burst, trio_mask);
    for (int k = 0; k < TRIOS; k++) begin
      if (trio_mask[k] && (fe[k].lead_symbols + WORD_SYMBOLS - 1) % CYCLE_SYMBOLS != position) begin
        fail($sformatf("stimulus: trio %0d sync word ends at state %0d", k,
                       (fe[k].lead_symbols + WORD_SYMBOLS - 1) % CYCLE_SYMBOLS));
      end
    end

    // The wait timer starts only once the heads have crossed, and it outlasts the quiet time of settle.
    if (missing >= 0) begin
      wait_front_end();
      repeat (2 * QUIET_CYCLES) @(posedge core_clk);
    end
    settle(label);
  endtask

  task automatic syncs_before_fall();
    for (int position = 0; position < CYCLE_SYMBOLS; position++) begin
      sync_before_fall(position, -1);
      sync_before_fall(position, position % TRIOS);
    end
  endtask

  task automatic test_header_crc();
    Burst burst;
    LineExp second;
    packet_opts_t opts;

    burst = new_burst();
    opts = default_opts();
    opts.bad_copy1 = 4'b0001 << $urandom_range(0, 3);
    void'(add_line_opts(burst, FMT_RGB101010, ARRIVE_MUST, COUNT_YES, opts));
    opts = default_opts();
    opts.bad_copy1 = 4'b1111;
    void'(add_line_opts(burst, FMT_RGB101010, ARRIVE_MUST, COUNT_YES, opts));
    opts = default_opts();
    opts.bad_crc = 1;
    void'(add_line_opts(burst, FMT_RGB101010, ARRIVE_MUST, COUNT_YES, opts));
    burst.add_other_long(8'h29, 100, 0);
    burst.add_other_long(8'h19, 64, 1);
    burst.add_other_long(8'h29, 8 * $urandom_range(0, 30) + 7, 0);
    burst.add_other_long(8'h1A, 8 * $urandom_range(0, 30) + 7, 1);
    void'(add_compressed(burst, 8 * $urandom_range(100, 400) + 7, ARRIVE_MUST, COUNT_YES));
    opts = default_opts();
    opts.length_delta = 1;
    void'(add_line_opts(burst, FMT_RGB101010, ARRIVE_NEVER, COUNT_YES, opts));
    burst.crc_errors++;
    opts = default_opts();
    opts.length_delta = -1;
    void'(add_line_opts(burst, FMT_RGB101010, ARRIVE_NEVER, COUNT_YES, opts));
    burst.crc_errors++;
    void'(add_line(burst, FMT_RGB101010, ARRIVE_MUST, COUNT_YES));
    burst.finish();
    send_plain(burst, 8.0);
    settle("header copy and payload errors");

    // no good header copy on trio 3: header error, burst aborted, the line never in progress
    burst = new_burst();
    void'(add_line(burst, FMT_RGB101010, ARRIVE_MUST, COUNT_YES));
    opts = default_opts();
    opts.bad_copy1 = 4'b1000;
    opts.bad_copy2 = 4'b1000;
    void'(add_line_opts(burst, FMT_RGB101010, ARRIVE_NEVER, COUNT_NO, opts));
    void'(add_line(burst, FMT_RGB101010, ARRIVE_NEVER, COUNT_NO));
    burst.header_errors = 1;
    burst.finish();
    send_plain(burst, 8.0);
    settle("no good header copy");

    burst = new_burst();
    void'(add_line(burst, FMT_RGB101010, ARRIVE_MUST, COUNT_YES));
    burst.finish();
    send_plain(burst, 8.0);
    settle("after a header error");

    // pixel packets with no payload bytes between lines: no line, nothing counted
    burst = new_burst();
    void'(burst.add_empty_line(DT_RGB888));
    void'(add_line(burst, FMT_RGB888, ARRIVE_MUST, COUNT_YES));
    void'(burst.add_empty_line(DT_RGB101010));
    void'(add_compressed(burst, 800, ARRIVE_MUST, COUNT_YES));
    void'(burst.add_empty_line(DT_COMPRESSED));
    burst.finish();
    send_plain(burst, 8.0);
    settle("pixel packets without payload");

    // headers that differ between trios, each copy with a good CRC
    burst = new_burst();
    void'(add_line(burst, FMT_RGB101010, ARRIVE_MUST, COUNT_YES));
    second = add_line(burst, FMT_RGB101010, ARRIVE_NEVER, COUNT_NO);
    void'(add_line(burst, FMT_RGB101010, ARRIVE_NEVER, COUNT_NO));
    burst.finish();
    burst.set_header($urandom_range(0, TRIOS - 1), second.first_item, DT_RGB101010, 16'd5400 - 16'd8);
    burst.deskew_low = 1;
    burst.deskew_high = 1;
    send_plain(burst, 8.0);
    settle("headers differ between trios");

    // every trio ends inside header copy 1: no good copy anywhere, a header error and a normal end
    burst = new_burst();
    void'(add_line(burst, FMT_RGB101010, ARRIVE_MUST, COUNT_YES));
    second = add_line(burst, FMT_RGB101010, ARRIVE_NEVER, COUNT_NO);
    burst.finish();
    for (int k = 0; k < TRIOS; k++) burst.cut(k, second.first_item + 3);
    burst.header_errors = 1;
    send_plain(burst, 8.0);
    settle("burst ends inside a header");

    // short bursts of that kind take sts_header_errors past 0x400, so that every bit up to bit 10
    // is seen to count
    for (int b = 0; b < COUNTER_BURSTS; b++) begin
      burst = new_burst();
      burst.add_short(8'h21, 16'($urandom));
      burst.finish();
      for (int k = 0; k < TRIOS; k++) burst.cut(k, 3);
      burst.header_errors = 1;
      send_plain(burst, 4.0);
    end
    settle($sformatf("%0d short bursts that end inside a header", COUNTER_BURSTS));
  endtask

  task automatic test_formats();
    Burst burst;
    LineExp lines [$];
    bit dropped;

    // RGB888 with blanking packets between the lines
    burst = new_burst();
    for (int i = 0; i < 4; i++) begin
      void'(add_line(burst, FMT_RGB888, ARRIVE_MUST, COUNT_YES));
      burst.add_other_long((i % 2) ? 8'h09 : 8'h19, 1600, 0);
    end
    burst.finish();
    send_plain(burst, 10.0);
    settle("RGB888 with blanking");

    // RGB888 back to back: the read port falls behind and drops from about the eleventh line
    burst = new_burst();
    for (int i = 0; i < 13; i++) begin
      lines.push_back(add_line(burst, FMT_RGB888, (i < 8) ? ARRIVE_MUST : ARRIVE_MAY, COUNT_YES));
    end
    burst.finish();
    send_plain(burst, 10.0);
    settle("RGB888 back to back");
    if (int'(sts_lines_dropped) == 0) fail("RGB888 back to back dropped no line");

    // short RGB lines ending inside a pixel: their whole pixel pairs arrive and the next line
    // starts clean
    burst = new_burst();
    void'(add_short_line(burst, FMT_RGB888, 24 * $urandom_range(10, 150) + 8 * $urandom_range(1, 2)));
    void'(add_line(burst, FMT_RGB888, ARRIVE_MUST, COUNT_YES));
    void'(add_short_line(burst, FMT_RGB101010, 120 * $urandom_range(5, 40) + 8 * $urandom_range(1, 14)));
    void'(add_line(burst, FMT_RGB101010, ARRIVE_MUST, COUNT_YES));
    burst.finish();
    send_plain(burst, 10.0);
    settle("short RGB lines");

    // compressed lines, one short
    burst = new_burst();
    void'(add_compressed(burst, 5760, ARRIVE_MUST, COUNT_YES));
    void'(add_compressed(burst, 1000 + $urandom_range(0, 2000), ARRIVE_MUST, COUNT_YES));
    void'(add_compressed(burst, 5760, ARRIVE_MUST, COUNT_YES));
    burst.finish();
    send_plain(burst, 10.0);
    settle("compressed");
  endtask

  // DCS WRITE LATENCY
  // The rclk edge that launches the last wire state of an item, on the trio that launches it last.
  function automatic real item_launch_edge(int item);
    real latest;
    latest = 0.0;
    for (int k = 0; k < TRIOS; k++) begin
      real symbol_time;
      real launch;
      int last;
      symbol_time = fe[k].period / CYCLE_SYMBOLS;
      last = fe[k].lead_symbols + WORD_SYMBOLS * (item + 1) - 1;
      launch = fe[k].sync_time - fe[k].lead_symbols * symbol_time + (last / CYCLE_SYMBOLS) * fe[k].period;
      if (launch > latest) latest = launch;
    end
    return latest;
  endfunction

  // Sends a burst of DCS writes and holds the cfg_update edge of each register write to the window
  // after the rclk edge that launches its closing word.
  task automatic send_dcs(Burst burst, string label);
    real low;
    real high;
    low = DCS_LATENCY_MIN_RCLK * RCLK_PERIOD_NS + DCS_LATENCY_MIN_CORE * core_period;
    high = DCS_LATENCY_MAX_RCLK * RCLK_PERIOD_NS + DCS_LATENCY_MAX_CORE * core_period;
    update_times.delete();
    send_plain(burst, 10.0);
    settle(label);
    if (update_times.size() != burst.dcs_close.size()) begin
      fail($sformatf("%s: %0d cfg_update pulses for %0d register writes", label, update_times.size(),
                     burst.dcs_close.size()));
      return;
    end
    foreach (burst.dcs_close[i]) begin
      real latency;
      latency = update_times[i] - item_launch_edge(burst.dcs_close[i]);
      $display("INFO %s: write %0d takes effect %0.3f ns after its closing word", label, i, latency);
      if (latency < low + 0.0005 || latency > high + 0.0005) begin
        fail($sformatf("%s: write %0d takes effect %0.3f ns after its closing word, outside %0.3f to %0.3f ns", label,
                       i, latency, low, high));
      end
    end
  endtask

  // STATUS CLEAR AT A COUNTED EVENT
  // Under a core clock of 1.5 ns every EB holds words and the top reads one word a cycle, so an
  // event caused by the word read a given number of words after the sync that closes a DCS write
  // is counted at a fixed edge from that write's cfg_update edge. A header error from a post word
  // two words after the closing sync is counted at that edge, and a deskew error from a post word
  // on one trio alone three words after it. The counter is checked at the falling edges before,
  // at and after the cfg_update edge, where shift is the event's edge against it (-1, 0 or 1).
  function automatic void check_around_update(string label, string name, logic [15:0] seen_before,
                                              logic [15:0] seen_at, logic [15:0] seen_after, logic [15:0] base,
                                              bit clear, int shift);
    logic [15:0] expected_before;
    logic [15:0] expected_at;
    logic [15:0] expected_after;
    expected_before = base + 16'(shift < 0);
    expected_at = clear ? 16'(shift == 0) : base + 16'(shift <= 0);
    expected_after = clear ? 16'(shift >= 0) : base + 16'(shift <= 1);
    if (update_times.size() != 1) fail($sformatf("%s: %0d cfg_update pulses", label, update_times.size()));
    if (seen_before !== expected_before) begin
      fail($sformatf("%s: %s %0d before the write, expected %0d", label, name, seen_before, expected_before));
    end
    if (seen_at !== expected_at) begin
      fail($sformatf("%s: %s %0d at the write, expected %0d", label, name, seen_at, expected_at));
    end
    if (seen_after !== expected_after) begin
      fail($sformatf("%s: %s %0d after the write, expected %0d", label, name, seen_after, expected_after));
    end
  endfunction

  // A status clear, or a write of 0xB1 that clears nothing, followed by a packet whose header copy 1
  // the post word cuts short on every trio, a header error.
  task automatic clear_with_event(bit clear, int distance);
    Burst burst;
    int first;
    logic [15:0] base;
    string label;
    real nominal_period;
    label = $sformatf("header error %0d words after a write of 0xB1 with bit 0 = %0d", distance, clear);
    burst = new_burst();
    burst.add_other_long(8'h29, 200, 0);
    add_dcs(burst, 8'hB1, {31'd0, clear}, 1, 0);
    first = burst.words[0].size();
    burst.add_short(8'h21, 16'($urandom));
    burst.finish();
    for (int k = 0; k < TRIOS; k++) burst.cut(k, first + distance);
    if (!clear) begin
      burst.header_errors = 1;
    end else if (distance >= 2) begin
      header_after_clear = 1;
    end
    base = sts_header_errors;
    nominal_period = core_period;
    core_period = SLOW_CORE_PERIOD_NS;
    forget_status_edges();
    send_plain(burst, 4.0);
    wait_front_end();
    core_period = nominal_period;
    settle(label);
    check_around_update(label, "sts_header_errors", status_before_update.header, status_at_update.header,
                        status_after_update[0].header, base, clear, distance - 2);
  endtask

  // A status clear followed by a packet whose header one trio cuts short with its post word while
  // the others go on, a deskew error.
  task automatic clear_with_mismatch(int distance);
    Burst burst;
    int first;
    logic [15:0] base;
    string label;
    real nominal_period;
    label = $sformatf("deskew error %0d words after a status clear", distance);
    burst = new_burst();
    burst.add_other_long(8'h29, 200, 0);
    add_dcs(burst, 8'hB1, 32'h01, 1, 0);
    first = burst.words[0].size();
    burst.add_short(8'h21, 16'($urandom));
    burst.finish();
    burst.cut($urandom_range(0, TRIOS - 1), first + distance);
    if (distance >= 3) deskew_after_clear = 1;
    base = sts_deskew_errors;
    nominal_period = core_period;
    core_period = SLOW_CORE_PERIOD_NS;
    forget_status_edges();
    send_plain(burst, 4.0);
    wait_front_end();
    core_period = nominal_period;
    settle(label);
    check_around_update(label, "sts_deskew_errors", status_before_update.deskew, status_at_update.deskew,
                        status_after_update[0].deskew, base, 1, distance - 3);
  endtask

  // rst_core_n falls between two edges, at the second of which a header error would be counted, and
  // every counter reads zero after that edge. A write of 0x51 four words before the post word that
  // cuts the header shows the edge two cycles ahead. Without the reset, the same burst shows the
  // count at that edge.
  task automatic reset_at_event(bit reset);
    Burst burst;
    int first;
    int cycles;
    logic [15:0] base;
    string label;
    real nominal_period;
    label = reset ? "rst_core_n at the edge of a header error" : "header error two edges after a write";
    burst = new_burst();
    burst.add_other_long(8'h29, 200, 0);
    add_dcs(burst, 8'h51, $urandom, 2, 0);
    first = burst.words[0].size();
    burst.add_short(8'h21, 16'($urandom));
    burst.finish();
    for (int k = 0; k < TRIOS; k++) burst.cut(k, first + 4);
    burst.header_errors = 1;
    base = sts_header_errors;
    nominal_period = core_period;
    core_period = SLOW_CORE_PERIOD_NS;
    forget_status_edges();
    send_plain(burst, 4.0);
    if (!reset) begin
      wait_front_end();
      core_period = nominal_period;
      settle(label);
      if (update_times.size() != 1) fail($sformatf("%s: %0d cfg_update pulses", label, update_times.size()));
      if (status_after_update[0].header !== base || status_after_update[1].header !== base + 16'd1) begin
        fail($sformatf("%s: sts_header_errors %0d and %0d one and two edges after the write, expected %0d and %0d",
                       label, status_after_update[0].header, status_after_update[1].header, base, base + 16'd1));
      end
      return;
    end

    cycles = 0;
    do begin
      @(negedge core_clk);
      cycles++;
    end while (cfg_update !== 1'b1 && cycles < SETTLE_LIMIT_CYCLES);
    if (cfg_update !== 1'b1) fail($sformatf("%s: no cfg_update", label));
    @(negedge core_clk);
    assert_core_reset();
    expect_core_reset();
    @(negedge core_clk);
    if (status_now() !== '0 || sts_busy !== 1'b0) begin
      fail($sformatf("%s: sts_* not zero after the first edge of the reset: %h %h %h %h %h %b %b", label,
                     sts_lines_written, sts_lines_dropped, sts_crc_errors, sts_header_errors, sts_deskew_errors,
                     sts_overflow, sts_busy));
    end
    if (cfg_update !== 1'b0 || config_vector() !== config_expected(config_reset)) begin
      fail($sformatf("%s: cfg_* not at reset values after the first edge of the reset", label));
    end
    wait_front_end();
    core_period = nominal_period;
    #(10.0 + $urandom_range(0, 10000) / 1000.0);
    rst_core_n = 1'b1;
    burst = new_burst();
    void'(add_line(burst, FMT_RGB101010, ARRIVE_MUST, COUNT_YES));
    burst.finish();
    send_plain(burst, 10.0);
    settle("after rst_core_n at the edge of a header error");
  endtask

  // A status clear at the edge at which an EB overflow sets its sticky bit. Trio early starts 24
  // words ahead under a core clock of 4 ns and overflows inside a long packet, which the write of
  // 0xB1 precedes. A first write that clears nothing shows how many edges its cfg_update comes
  // before the overflow. Each later one is a clear, moved by as many words as it missed by, one word
  // being one edge, until its edge meets the overflow. At this clock a start one edge late moves the
  // overflow by little more than one edge against the reads, where at 1.5 ns it moves it by four.
  // The overflow is placed against the clear by its deskew error, counted one edge after it, when it
  // comes at or after the clear, and by the rise of the sticky bit when it comes before. A write that
  // the overflow aborts before its closing word takes no effect, and the next one moves eight words
  // earlier.
  task automatic clear_at_overflow(int early);
    Burst burst;
    real skew [TRIOS];
    int modes [TRIOS];
    real nominal_period;
    int pad;                          // words of the packet in front of the write
    bit met;
    nominal_period = core_period;
    pad = 0;
    met = 0;
    for (int attempt = 0; attempt < OVERFLOW_CLEAR_ATTEMPTS && !met; attempt++) begin
      bit clear;
      int shift;
      int cycles;
      string label;
      clear = (attempt > 0);
      label = $sformatf("%s meeting the overflow of trio %0d, attempt %0d", clear ? "status clear" : "write of 0xB1",
                        early, attempt);

      clear_status("status clear before an attempt");
      burst = new_burst();
      burst.add_other_long(8'h29, 8 * pad + 6, 0);
      add_dcs(burst, 8'hB1, {31'd0, clear}, 1, 0);
      burst.add_other_long(8'h29, 3200, 0);
      burst.deskew_low = 1;
      burst.deskew_high = 1;
      burst.config_effective = 0;
      burst.finish();
      for (int k = 0; k < TRIOS; k++) begin
        skew[k] = 24.0;
        modes[k] = ROUND_NEAREST;
      end
      skew[early] = 0.0;
      overflow_expected |= 4'b0001 << early;
      forget_status_edges();
      core_period = STALL_CORE_PERIOD_NS;
      send(burst, skew, modes);

      // the clock goes back to its period once the overflow has aborted the burst
      cycles = 0;
      while (sts_busy !== 1'b1 && cycles < SETTLE_LIMIT_CYCLES) begin
        @(posedge core_clk);
        cycles++;
      end
      while (sts_busy === 1'b1 && cycles < SETTLE_LIMIT_CYCLES) begin
        @(posedge core_clk);
        cycles++;
      end
      core_period = nominal_period;
      wait_front_end();
      if (update_times.size() > 1) fail($sformatf("%s: %0d cfg_update pulses", label, update_times.size()));
      if (update_times.size() == 0) begin
        $display("INFO %s: the overflow came before the write closed", label);
        settle(label);
        pad = (pad > 8) ? pad - 8 : 0;
        continue;
      end
      updates_expected++;
      clear_pending = clear;

      if (!clear) begin
        shift = overflow_edge[early] - update_edge;
        if (overflow_edge[early] < 0) fail($sformatf("%s: no overflow", label));
        settle(label);
      end else begin
        if (overflow_edge[early] >= 0 && overflow_edge[early] < update_edge) begin
          shift = overflow_edge[early] - update_edge;
        end else if (deskew_edge > update_edge) begin
          shift = deskew_edge - 1 - update_edge;
        end else begin
          fail($sformatf("%s: no overflow seen around the clear", label));
          settle(label);
          break;
        end
        deskew_after_clear = (shift >= -1) ? 1 : 0;
        overflow_after_clear = (shift >= 0) ? 4'b0001 << early : 4'b0000;
        if (status_at_update.overflow[early] !== (shift == 0)) begin
          fail($sformatf("%s: sts_overflow[%0d] = %b at the clear, %0d edges from the overflow", label, early,
                         status_at_update.overflow[early], shift));
        end
        if (status_at_update.deskew !== 16'(shift == -1)) begin
          fail($sformatf("%s: sts_deskew_errors = %0d at the clear, %0d edges from the overflow", label,
                         status_at_update.deskew, shift));
        end
        if (shift >= 0 && overflow_edge[early] < 0) begin
          fail($sformatf("%s: sts_overflow[%0d] never rose, its deskew error %0d edges after the clear", label, early,
                         shift + 1));
        end else if (shift >= 0 && overflow_edge[early] != update_edge + shift) begin
          fail($sformatf("%s: sts_overflow[%0d] rose %0d edges from the clear, its deskew error %0d", label, early,
                         overflow_edge[early] - update_edge, shift + 1));
        end
        settle(label);
        met = (shift == 0);
      end
      $display("INFO %s: the overflow came %0d edges after the write", label, shift);
      pad += shift;
      if (pad < 0) pad = 0;
    end
    if (!met) fail($sformatf("stimulus: no status clear met the overflow of trio %0d", early));
    clear_status("status clear after the overflow");
  endtask

  // A burst with a status clear alone, when any status output is not zero.
  task automatic clear_status(string label);
    Burst burst;
    if (status_now() === '0) return;
    burst = new_burst();
    add_dcs(burst, 8'hB1, 32'h01, 1, 0);
    burst.finish();
    send_plain(burst, 10.0);
    settle(label);
  endtask

  task automatic test_dcs();
    Burst burst;
    logic [7:0] bytes [$];

    // every register
    burst = new_burst();
    add_dcs(burst, 8'h36, $urandom, 1, 0);
    add_dcs(burst, 8'h3A, $urandom, 1, 0);
    add_dcs(burst, 8'h2A, $urandom, 4, 0);
    add_dcs(burst, 8'h2B, $urandom, 4, 0);
    add_dcs(burst, 8'h44, $urandom, 2, 0);
    add_dcs(burst, 8'h51, $urandom, 4, 0);                // two extra bytes
    add_dcs(burst, 8'h53, $urandom, 1, 0);
    bytes = {8'h2B, random_byte(), random_byte(), random_byte(), random_byte(), random_byte(), random_byte()};
    void'(burst.add_dcs(bytes, 0));
    burst.finish();
    send_dcs(burst, "DCS writes to every register");

    // writes that change nothing, and two writes to one register
    burst = new_burst();
    add_dcs(burst, 8'h2A, $urandom, 2, 0);
    add_dcs(burst, 8'h99, $urandom, 4, 0);
    add_dcs(burst, 8'h51, $urandom, 2, 1);
    add_dcs(burst, 8'h36, 0, 0, 0);
    add_dcs(burst, 8'h44, $urandom, 2, 0);
    add_dcs(burst, 8'h44, $urandom, 2, 0);
    void'(add_dcs_shaped(burst, 8'h53, $urandom, 1, 1, 1));
    void'(add_dcs_shaped(burst, 8'h2B, $urandom, 4, 2, 1));
    void'(add_dcs_shaped(burst, 8'h3A, $urandom, 1, -1, 1));
    burst.finish();
    send_dcs(burst, "DCS writes without effect");

    // status clear
    burst = new_burst();
    add_dcs(burst, 8'hB1, 32'h01, 1, 0);
    burst.finish();
    send_dcs(burst, "status clear");

    // scrambling on, then scrambled bursts with several sync types
    burst = new_burst();
    add_dcs(burst, 8'hB0, 32'h01, 1, 0);
    burst.finish();
    send_dcs(burst, "scrambling on");

    burst = new_burst();
    burst.sync_types = {0, 1, 2, 4, 3, 0};
    void'(add_line(burst, FMT_RGB101010, ARRIVE_MUST, COUNT_YES));
    burst.add_short(8'h21, 16'($urandom));
    add_dcs(burst, 8'h51, $urandom, 2, 0);
    burst.add_other_long(8'h29, 40, 0);
    void'(add_compressed(burst, 2000, ARRIVE_MUST, COUNT_YES));
    burst.finish();
    send_dcs(burst, "scrambled burst");

    burst = new_burst();
    burst.add_short(8'h01, 16'($urandom));
    void'(add_line(burst, FMT_RGB101010, ARRIVE_MUST, COUNT_YES));
    add_dcs(burst, 8'hB0, 32'h00, 1, 0);
    burst.finish();
    send_dcs(burst, "scrambling off");

    burst = new_burst();
    void'(add_line(burst, FMT_RGB101010, ARRIVE_MUST, COUNT_YES));
    burst.finish();
    send_dcs(burst, "plain burst after scrambling");

    // status clear and a counted event at one edge
    clear_with_event(0, 2);
    clear_with_event(1, 1);
    clear_with_event(1, 2);
    clear_with_event(1, 3);
    clear_with_mismatch(2);
    clear_with_mismatch(3);
    clear_with_mismatch(4);
    reset_at_event(0);
    reset_at_event(1);
  endtask

  task automatic test_backpressure();
    Burst burst;
    real skew [TRIOS];
    int modes [TRIOS];
    real nominal_period;
    nominal_period = core_period;

    // random ready: the first three lines find free slots, later ones may be dropped
    lb_mode = LB_RANDOM;
    burst = new_burst();
    for (int i = 0; i < 5; i++) begin
      void'(add_line(burst, FMT_RGB101010, (i < 3) ? ARRIVE_MUST : ARRIVE_MAY, COUNT_YES));
    end
    burst.finish();
    send_plain(burst, 10.0);
    wait_front_end();
    settle("random lb_ready");

    // ready held low: one slot is held for reading and the fourth line finds no free slot
    lb_mode = LB_LOW;
    burst = new_burst();
    for (int i = 0; i < 4; i++) begin
      void'(add_line(burst, FMT_RGB101010, (i < 3) ? ARRIVE_MUST : ARRIVE_NEVER, COUNT_YES));
    end
    burst.finish();
    send_plain(burst, 10.0);
    wait_front_end();
    repeat (200) @(posedge core_clk);
    if (lb_valid !== 1'b1) fail("lb_valid low while lines wait and lb_ready is low");
    lb_mode = LB_RANDOM;
    settle("lb_ready held low");

    // ready falls four words before the end of a line, so the reader has issued them all, and stays
    // low while three more lines complete
    lb_mode = LB_TAIL;
    burst = new_burst();
    void'(add_line(burst, FMT_RGB101010, ARRIVE_MUST, COUNT_YES));
    burst.finish();
    send_plain(burst, 10.0);
    burst = new_burst();
    for (int i = 0; i < 3; i++) void'(add_line(burst, FMT_COMPRESSED, (i < 2) ? ARRIVE_MUST : ARRIVE_MAY, COUNT_YES));
    burst.finish();
    send_plain(burst, 10.0);
    wait_front_end();
    repeat (300) @(posedge core_clk);
    if (rx_count != LINE_WORDS - 4) fail($sformatf("lb_ready low after word %0d of a line", rx_count));
    settle("lb_ready low at the end of a line");

    // A slower core clock lets every EB hold well over EB_ENTRIES - 12 words while none is empty,
    // which is no cause for an abort.
    lb_mode = LB_HIGH;
    core_period = SLOW_CORE_PERIOD_NS;
    burst = new_burst();
    void'(add_compressed(burst, 2000, ARRIVE_MUST, COUNT_YES));
    burst.finish();
    send_plain(burst, 4.0);
    wait_front_end();
    core_period = nominal_period;
    settle("EBs filled by a slow core clock");

    // rst_core_n while the EBs hold many words: the next burst finds them empty
    core_period = SLOW_CORE_PERIOD_NS;
    burst = new_burst();
    void'(add_line(burst, FMT_RGB101010, ARRIVE_NEVER, COUNT_NO));
    burst.finish();
    send_plain(burst, 4.0);
    repeat (200) @(posedge core_clk);
    #($urandom_range(100, 900) / 1000.0);
    assert_core_reset();
    expect_core_reset();
    core_period = nominal_period;
    #(10.0 + $urandom_range(0, 10000) / 1000.0);
    rst_core_n = 1'b1;
    burst = new_burst();
    void'(add_line(burst, FMT_RGB101010, ARRIVE_MUST, COUNT_YES));
    void'(add_line(burst, FMT_RGB101010, ARRIVE_MUST, COUNT_YES));
    burst.finish();
    send_plain(burst, 10.0);
    settle("rst_core_n with filled EBs");

    // The trio that starts first fills its EB under the slow core clock. Its overflow aborts the
    // burst once, and the clock is back at its period as soon as sts_overflow shows the overflow,
    // before any other trio can fill. The overflow is due by the first entry that finds
    // 2 x EB_ENTRIES words unread, counting the most reads the top can have made.
    for (int early = 0; early < TRIOS; early++) begin
      burst = new_burst();
      void'(add_line(burst, FMT_RGB101010, ARRIVE_NEVER, COUNT_YES));
      void'(add_line(burst, FMT_RGB101010, ARRIVE_NEVER, COUNT_NO));
      burst.deskew_low = 1;
      burst.deskew_high = 1;
      burst.finish();
      for (int k = 0; k < TRIOS; k++) begin
        skew[k] = 24.0;
        modes[k] = ROUND_NEAREST;
      end
      skew[early] = 0.0;
      overflow_expected |= 4'b0001 << early;
      core_period = SLOW_CORE_PERIOD_NS;
      send(burst, skew, modes);
      wait_overflow(early, overflow_latest(early));
      core_period = nominal_period;
      settle($sformatf("EB overflow on trio %0d", early));
    end

    // Bursts that end around the point where the first EB fills: each either arrives whole or
    // overflows, which drops its line and counts one deskew error.
    for (int i = 0; i < 13; i++) begin
      LineExp line;
      int early;
      int deskew_before;
      early = i % TRIOS;
      burst = new_burst();
      line = add_compressed(burst, 8 * (297 + 2 * i) - 2, ARRIVE_MAY, COUNT_YES);
      burst.deskew_low = 0;
      burst.deskew_high = 1;
      burst.finish();
      for (int k = 0; k < TRIOS; k++) begin
        skew[k] = 24.0;
        modes[k] = ROUND_NEAREST;
      end
      skew[early] = 0.0;
      deskew_before = int'(sts_deskew_errors);
      core_period = SLOW_CORE_PERIOD_NS;
      send(burst, skew, modes);
      wait_front_end();
      core_period = nominal_period;
      settle($sformatf("burst of %0d words ending near a full EB", burst.words[0].size()));
      if (int'(sts_deskew_errors) - deskew_before != (line.received ? 0 : 1)) begin
        fail($sformatf("line %s with %0d deskew errors", line.received ? "received" : "lost",
                       int'(sts_deskew_errors) - deskew_before));
      end
    end

    // the sticky bit stays through a good burst and falls at a status clear
    burst = new_burst();
    void'(add_line(burst, FMT_RGB888, ARRIVE_MUST, COUNT_YES));
    burst.finish();
    send_plain(burst, 10.0);
    settle("burst after an overflow");
    burst = new_burst();
    add_dcs(burst, 8'hB1, 32'h01, 1, 0);
    burst.finish();
    send_plain(burst, 10.0);
    settle("overflow cleared");
    clear_at_overflow($urandom_range(0, TRIOS - 1));

    // A trio alone under a core clock so slow that the wait timer outlasts the fill: its burst-start
    // head is never read, so entry EB_ENTRIES, with words 2 x EB_ENTRIES + 1 and + 2, is the first
    // one dropped.
    for (int early = 0; early < TRIOS; early++) begin
      burst = new_burst();
      void'(add_compressed(burst, 1000, ARRIVE_NEVER, COUNT_NO));
      burst.deskew_low = 1;
      burst.deskew_high = 1;
      burst.finish();
      overflow_expected |= 4'b0001 << early;
      core_period = STALL_CORE_PERIOD_NS;
      send_alone(burst, early);
      wait_overflow(early, entry_write_time(early, EB_ENTRIES));
      core_period = nominal_period;
      settle($sformatf("EB overflow on trio %0d alone", early));
    end
  endtask

  // CORE RESET PULSES AROUND A BURST START
  localparam int PULSE_STEPS = 12;
  localparam int RISE_STEPS = 6;
  localparam real PULSE_WIDTH_MIN_NS = 0.5;
  localparam real PULSE_WIDTH_MAX_NS = 6.0;
  localparam int SEARCH_PREAMBLE = 80;           // the first sync word ends about six cycles after the rise

  // With 22 symbols or more the first sync word ends two cycles after the rise, so that a pulse
  // after it releases at least two edges after fe_active is first sampled, whatever its width.
  localparam int LOCK_PREAMBLE_MIN = 22;
  localparam int LOCK_PREAMBLE_MAX = 27;

  real rclk_edge [TRIOS];                          // last rising edge of each rclk

  for (genvar k = 0; k < TRIOS; k++) begin : g_rclk_edge
    always @(posedge rclk[k]) rclk_edge[k] = $realtime;
  end

  // Step i of PULSE_STEPS over a range, drawn within its own slice so that every run covers the range.
  function automatic real pulse_step(int step, real low, real high);
    return low + (high - low) * (step + $urandom_range(0, 1000) / 1000.0) / PULSE_STEPS;
  endfunction

  function automatic real pulse_width(int step, int steps);
    return PULSE_WIDTH_MIN_NS + (PULSE_WIDTH_MAX_NS - PULSE_WIDTH_MIN_NS) * step / (steps - 1);
  endfunction

  // The rclk edge that launched fe_active high for the running burst.
  function automatic real rise_edge(int trio);
    return fe[trio].sync_time - fe[trio].lead_symbols * fe[trio].period / CYCLE_SYMBOLS;
  endfunction

  // A burst that rose before a pulse of rst_core_n is dropped whole, and the next burst arrives. The
  // pulse starts a delay after an edge of the trio that has that edge last: the edge that launches
  // fe_active high for a pulse in the sync search, else the edge that launches the last wire state
  // of the first sync word. With a trio named, the pulse is moved to just after that trio's next
  // rclk edge, because a pulse shorter than a period can then lie between two of its samples.
  task automatic pulse_in_burst(bit searching, real width, real delay, int edge_trio);
    Burst burst;
    real reference;
    real start;
    int preamble;
    string moment;
    string label;
    burst = new_burst();
    void'(add_compressed(burst, 400, ARRIVE_NEVER, COUNT_NO));
    burst.finish();
    preamble = searching ? SEARCH_PREAMBLE : $urandom_range(LOCK_PREAMBLE_MIN, LOCK_PREAMBLE_MAX);
    wait_front_end();
    wait_until(next_start_allowed());
    for (int k = 0; k < TRIOS; k++) fe[k].preamble_length = preamble;
    send_now(burst);

    reference = 0.0;
    for (int k = 0; k < TRIOS; k++) begin
      fe[k].preamble_length = 0;
      if (rise_edge(k) > reference) reference = rise_edge(k);
    end
    if (searching) begin
      moment = "the rise of fe_active";
    end else begin
      moment = "the first sync word";
      reference = item_launch_edge(0);
    end
    start = reference + delay;
    if (edge_trio >= 0) begin
      start = rclk_edge[edge_trio] + $ceil((start - rclk_edge[edge_trio]) / fe[edge_trio].period) * fe[edge_trio].period +
              $urandom_range(50, 300) / 1000.0;
    end
    label = $sformatf("rst_core_n for %0.3f ns, %0.3f ns after %s", width, start - reference, moment);
    if ($realtime > start) fail($sformatf("stimulus: %s comes too late", label));
    for (int k = 0; k < TRIOS; k++) begin
      if (start + width < rise_edge(k) + 2.0 * fe[k].period + 0.05) begin
        fail($sformatf("stimulus: %s releases within two rclk edges of the rise on trio %0d", label, k));
      end
    end
    wait_until(start);
    assert_core_reset();
    expect_core_reset();
    #(width);
    rst_core_n = 1'b1;
    $display("INFO %0.3f ns %s released", $realtime, label);

    burst = new_burst();
    void'(add_compressed(burst, 400, ARRIVE_MUST, COUNT_YES));
    burst.finish();
    send_plain(burst, 6.0);
    settle(label);
  endtask

  // True when the time lies at least margin away from every rclk edge.
  function automatic bit clear_of_rclk(real when, real margin);
    for (int k = 0; k < TRIOS; k++) begin
      real offset;
      offset = when - rclk_edge[k];
      offset = offset - $floor(offset / fe[k].period) * fe[k].period;
      if (offset < margin || offset > fe[k].period - margin) return 0;
    end
    return 1;
  endfunction

  // A pulse of rst_core_n on an idle link, and a burst that every trio launches at its last rclk
  // edge before the release, so that fe_active is first sampled high at the first edge after it.
  task automatic pulse_before_burst(real width);
    Burst burst;
    real release_time;
    real previous_end;
    string label;
    label = $sformatf("burst rising at the first rclk edge after rst_core_n for %0.3f ns", width);
    burst = new_burst();
    void'(add_compressed(burst, 400, ARRIVE_MUST, COUNT_YES));
    burst.finish();
    wait_front_end();
    wait_until(next_start_allowed());
    load_burst(burst);
    previous_end = last_word_end();
    do begin
      release_time = $realtime + width + 2.0 * RCLK_PERIOD_NS + $urandom_range(0, 2332) / 1000.0;
    end while (!clear_of_rclk(release_time, 0.05));

    fork
      begin
        wait_until(release_time - width);
        assert_core_reset();
        expect_core_reset();
        submit(burst);
        wait_until(release_time);
        rst_core_n = 1'b1;
      end
    join_none

    // Each trio is armed half a cycle before its last edge before the release, so that arming never
    // meets an edge of its own clock.
    for (int armed = 0; armed < TRIOS; armed++) begin
      int next;
      real next_time;
      next = -1;
      next_time = 0.0;
      for (int k = 0; k < TRIOS; k++) begin
        real launch;
        launch = rclk_edge[k] + $floor((release_time - rclk_edge[k]) / fe[k].period) * fe[k].period;
        if (!fe[k].armed && (next < 0 || launch < next_time)) begin
          next = k;
          next_time = launch;
        end
      end
      wait_until(next_time - fe[next].period / 2.0);
      arm_trio(next, $realtime, ROUND_NEAREST, 1);
    end
    wait_started();
    wait_until(release_time);
    check_burst_start(burst, previous_end, 4'b1111);
    for (int k = 0; k < TRIOS; k++) begin
      if (rise_edge(k) > release_time || rise_edge(k) + fe[k].period < release_time) begin
        fail($sformatf("stimulus: trio %0d launched fe_active at %0.3f ns, not at its last edge before %0.3f ns", k,
                       rise_edge(k), release_time));
      end
    end
    $display("INFO %0.3f ns %s", $realtime, label);
    settle(label);
  endtask

  task automatic pulses_around_burst_start();
    int order;
    for (int step = 0; step < PULSE_STEPS; step++) begin
      order = (5 * step) % PULSE_STEPS;
      pulse_in_burst(1, pulse_width(step, PULSE_STEPS), pulse_step(order, 5.5, 14.5), -1);
      pulse_in_burst(0, pulse_width(step, PULSE_STEPS), pulse_step(order, 2.0, 5.5), -1);
    end

    // pulses under a core cycle, each just after an rclk edge, in the sync search
    for (int step = 0; step < PULSE_STEPS; step++) begin
      pulse_in_burst(1, 0.5 + 0.5 * step / PULSE_STEPS, pulse_step(step, 5.5, 14.5 - RCLK_PERIOD_NS - 0.3), step % TRIOS);
    end
    for (int step = 0; step < RISE_STEPS; step++) pulse_before_burst(pulse_width(step, RISE_STEPS));
  endtask

  task automatic test_shortburst();
    Burst burst;
    int early;
    real release_time;
    real previous_end;
    logic [15:0] value;
    for (int i = 0; i < 2; i++) begin
      early = $urandom_range(0, TRIOS - 1);
      #($urandom_range(0, 3000) / 1000.0);
      assert_core_reset();
      expect_core_reset();
      #(20.0);

      // A short DCS burst that trio early starts before rst_core_n is released and the others after it.
      burst = new_burst();
      add_dcs(burst, 8'h51, $urandom, 2, 0);
      burst.finish();
      burst.config_effective = 0;
      burst.deskew_low = 1;
      burst.deskew_high = 1;
      load_burst(burst);
      submit(burst);
      previous_end = last_word_end();
      arm_trio(early, $realtime, ROUND_NEAREST, 1);
      while (!fe[early].running) @(posedge core_clk);
      wait_rclk(early, 2);
      #($urandom_range(0, 2300) / 1000.0);
      rst_core_n = 1'b1;
      release_time = $realtime;
      #(6 * RCLK_PERIOD_NS);
      for (int k = 0; k < TRIOS; k++) begin
        if (k != early) arm_trio(k, $realtime, ROUND_NEAREST, 1);
      end
      wait_started();
      check_burst_start(burst, previous_end, 4'b1111);
      $display("INFO %0.3f ns trio %0d started before the release at %0.3f ns", $realtime, early, release_time);
      settle("short burst missed by one trio");

      burst = new_burst();
      value = 16'($urandom);
      add_dcs(burst, 8'h51, {16'h0, value}, 2, 0);
      burst.finish();
      send_plain(burst, 6.0);
      settle("next burst alone");
    end

    // rst_core_n pulses shorter than a core cycle, at random phases of every clock, after traffic
    // has moved the EB pointers
    for (int i = 0; i < 16; i++) begin
      #($urandom_range(0, 5000) / 1000.0);
      assert_core_reset();
      expect_core_reset();
      #($urandom_range(100, 900) / 1000.0);
      rst_core_n = 1'b1;
      #(20.0);
      burst = new_burst();
      add_dcs(burst, 8'h44, $urandom, 2, 0);
      burst.add_other_long(8'h29, 8 * $urandom_range(1, 12), 0);
      burst.finish();
      send_plain(burst, 6.0);
      settle("burst after a short rst_core_n pulse");
    end
    pulses_around_burst_start();
  endtask

  // One reset alone in the middle of the second line of a burst. A long hold ends after the burst,
  // and the next burst then starts at the first rclk edge after the release.
  task automatic reset_event(int which, bit long_hold);
    Burst burst;
    LineExp second;
    real start;
    real stop;
    real assert_time;
    int trio;
    string label;
    label = (which == 0) ? "rst_core_n" : $sformatf("rst_rclk%0d_n", which - 1);
    trio = (which == 0) ? $urandom_range(0, TRIOS - 1) : which - 1;

    burst = new_burst();
    void'(add_compressed(burst, 1600 + $urandom_range(0, 400), (which == 0) ? ARRIVE_MAY : ARRIVE_MUST, COUNT_NO));
    second = add_line(burst, FMT_RGB101010, ARRIVE_NEVER, (which == 0) ? COUNT_NO : COUNT_YES);
    void'(add_line(burst, FMT_RGB101010, ARRIVE_NEVER, COUNT_NO));
    if (which != 0) begin
      burst.deskew_low = 1;
      burst.deskew_high = 1;
    end
    burst.finish();
    send_plain(burst, 8.0);
    start = fe[trio].item_time(second.first_item);
    stop = fe[trio].item_time(second.last_item);
    assert_time = start + (stop - start) * $urandom_range(300, 700) / 1000.0;
    wait_until(assert_time);
    if (which == 0) begin
      assert_core_reset();
      expect_core_reset();
    end else begin
      rst_rclk_n[trio] = 1'b0;
    end
    $display("INFO %0.3f ns %s asserted", $realtime, label);

    // A long hold ends once the next burst may start, so that burst rises at the first rclk edge
    // after the release.
    if (long_hold) begin
      wait_front_end();
      wait_until(next_start_allowed());
      #($urandom_range(0, 4000) / 1000.0);
    end else begin
      #(3.0 + $urandom_range(0, 27000) / 1000.0);
    end
    if (which == 0) begin
      rst_core_n = 1'b1;
    end else begin
      rst_rclk_n[trio] = 1'b1;
    end
    $display("INFO %0.3f ns %s released", $realtime, label);

    burst = new_burst();
    void'(add_line(burst, FMT_RGB101010, ARRIVE_MUST, COUNT_YES));
    burst.finish();
    if (long_hold) begin
      send_now(burst);
    end else begin
      send_plain(burst, 8.0);
    end
    settle($sformatf("%s %s", label, long_hold ? "held past the burst" : "in mid-burst"));
  endtask

  // rst_core_n while the burst start of one trio waits for the others. The reset is held past the
  // burst, and the next burst rises at the first rclk edge after the release.
  task automatic reset_while_waiting(int early);
    Burst burst;
    real skew [TRIOS];
    int modes [TRIOS];
    for (int k = 0; k < TRIOS; k++) begin
      skew[k] = SKEW_ACCEPTED_WORDS;
      modes[k] = ROUND_EARLY;
    end
    skew[early] = 0.0;
    modes[early] = ROUND_LATE;
    burst = new_burst();
    void'(add_compressed(burst, 800, ARRIVE_NEVER, COUNT_NO));
    burst.finish();
    send(burst, skew, modes);
    wait_until(fe[early].sync_time + 0.6 * SKEW_ACCEPTED_WORDS * RCLK_PERIOD_NS / 2.0 + $urandom_range(0, 999) / 1000.0);
    assert_core_reset();
    expect_core_reset();
    $display("INFO %0.3f ns rst_core_n asserted while trio %0d waits", $realtime, early);
    wait_front_end();
    wait_until(next_start_allowed());
    #($urandom_range(0, 4000) / 1000.0);
    rst_core_n = 1'b1;
    burst = new_burst();
    void'(add_compressed(burst, 800, ARRIVE_MUST, COUNT_YES));
    burst.finish();
    send_now(burst);
    settle($sformatf("rst_core_n while trio %0d waits", early));
  endtask

  task automatic test_resets();
    for (int i = 0; i < 2; i++) begin
      for (int which = 0; which <= TRIOS; which++) begin
        reset_event(which, (i + which) % 2 == 1);
      end
    end
    for (int k = 0; k < TRIOS; k++) reset_while_waiting(k);
  endtask

  // Short compressed lines with a wrong CRC, which a low lb_ready keeps out of the line buffer once
  // three lines hold its slots, take sts_crc_errors and sts_lines_dropped to 0xFFFF, where they stay.
  // A status clear then brings both to zero and keeps the header error of its own edge.
  task automatic test_saturation();
    Burst burst;
    int count;
    lb_mode = LB_LOW;
    count = 0;
    for (int b = 0; b <= SATURATION_BURSTS; b++) begin
      int packets;
      packets = (b < SATURATION_BURSTS) ? SATURATION_PACKETS : SATURATION_EXTRA;
      burst = new_burst();
      if (b == 0) begin
        for (int i = 0; i < 3; i++) void'(add_compressed(burst, 6, ARRIVE_MUST, COUNT_YES));
      end
      repeat (packets) begin
        logic [7:0] payload [$];
        packet_opts_t opts;
        for (int i = 0; i < 6; i++) payload.push_back(random_byte());
        opts = default_opts();
        opts.bad_crc = 1;
        void'(burst.add_packet(DT_COMPRESSED, 1, 16'd0, payload, opts));
      end
      burst.crc_errors += packets;
      burst.finish();
      send_plain(burst, 8.0);
      wait_front_end();
      repeat (2 * QUIET_CYCLES) @(posedge core_clk);
      count += packets;
      drop_low = int'(saturated(base_dropped + count)) - base_dropped;
      drop_high = drop_low;
      if (sts_crc_errors !== saturated(count) || sts_lines_dropped !== saturated(count)) begin
        fail($sformatf("sts_crc_errors = %0d, sts_lines_dropped = %0d after %0d short lines with a wrong CRC",
                       sts_crc_errors, sts_lines_dropped, count));
      end
    end
    lb_mode = LB_HIGH;
    settle($sformatf("%0d short lines with a wrong CRC", count));
    if (sts_crc_errors !== 16'hFFFF || sts_lines_dropped !== 16'hFFFF) begin
      fail($sformatf("sts_crc_errors = %h, sts_lines_dropped = %h after %0d errors", sts_crc_errors,
                     sts_lines_dropped, count));
    end
    $display("INFO sts_crc_errors = %h, sts_lines_dropped = %h after %0d CRC errors", sts_crc_errors,
             sts_lines_dropped, count);

    clear_with_event(1, 2);
    if (status_before_update.crc !== 16'hFFFF || status_before_update.dropped !== 16'hFFFF ||
        status_at_update.crc !== 16'h0000 || status_at_update.dropped !== 16'h0000) begin
      fail($sformatf("clear of saturated counters: sts_crc_errors %h to %h, sts_lines_dropped %h to %h",
                     status_before_update.crc, status_at_update.crc, status_before_update.dropped,
                     status_at_update.dropped));
    end
  endtask

  // Long run outside CI: bursts that end inside header copy 1 take sts_header_errors to 0xFFFF. A
  // status clear whose edge meets one more header error then leaves the counter at one.
  task automatic test_saturation_clear();
    Burst burst;
    for (int b = 1; b <= SATURATION_HEADER_BURSTS; b++) begin
      burst = new_burst();
      burst.add_short(8'h21, 16'($urandom));
      burst.finish();
      for (int k = 0; k < TRIOS; k++) burst.cut(k, 3);
      burst.header_errors = 1;
      send_plain(burst, 4.0);
      if (b % SATURATION_CHECK_BURSTS == 0 || b == SATURATION_HEADER_BURSTS) settle($sformatf("%0d header errors", b));
    end
    if (sts_header_errors !== 16'hFFFF) fail($sformatf("sts_header_errors = %h", sts_header_errors));
    clear_with_event(1, 2);
    if (status_before_update.header !== 16'hFFFF || status_at_update.header !== 16'h0001) begin
      fail($sformatf("saturated sts_header_errors went from %h to %h at a clear that meets a header error",
                     status_before_update.header, status_at_update.header));
    end
    $display("INFO sts_header_errors = %h before the clear, %h at it", status_before_update.header,
             status_at_update.header);
  endtask

  task automatic test_phases();
    Burst burst;
    for (int i = 0; i < 3; i++) begin
      burst = new_burst();
      void'(add_line(burst, FMT_RGB101010, ARRIVE_MUST, COUNT_YES));
      void'(add_line(burst, FMT_RGB101010, ARRIVE_MUST, COUNT_YES));
      burst.finish();
      send_plain(burst, SKEW_ACCEPTED_WORDS / 2);
    end
    settle("drifting rclk phases");
  endtask

  // CASE REPLAY
  // Each case of tests/cases runs as the reference model's own wire states, with the four rclks in
  // one phase so that the skew between trios is exactly the case's. A case starts from a reset of
  // every domain and ends at a quiet point that holds lines, registers and counters to the model's.
  task automatic replay_trio(int trio, int first, int cycles);
    for (int i = 0; i < cycles; i++) begin
      logic [43:0] cycle_state;
      real launch;
      wait_rclk(trio, 1);
      cycle_state = dsirx_tb_cases::CASE_STATES[first + i][44 * trio +: 44];
      launch = 0.15 + $urandom_range(0, 900) / 1000.0;
      /* verilator lint_off ZERODLY */
      fe_state[trio] <= #(launch) cycle_state[41:0];
      fe_active[trio] <= #(launch) cycle_state[42];
      /* verilator lint_on ZERODLY */
    end
  endtask

  // From the last active cycle of one burst to the first of the next, every trio idles for at least
  // EB_ENTRIES words, the spacing of the specification, before the preamble is counted.
  function automatic void check_case_spacing(int index);
    int idle;
    bit started;
    idle = 0;
    started = 0;
    for (int i = 0; i < dsirx_tb_cases::CASE_CYCLES[index]; i++) begin
      logic [175:0] cycle_state;
      bit active;
      cycle_state = dsirx_tb_cases::CASE_STATES[dsirx_tb_cases::CASE_FIRST_CYCLE[index] + i];
      active = cycle_state[42] | cycle_state[86] | cycle_state[130] | cycle_state[174];
      if (active && started && idle > 0 && 2 * idle < EB_ENTRIES) begin
        fail($sformatf("stimulus: case %s idles %0d cycles between bursts at cycle %0d", dsirx_tb_cases::case_name(index),
                       idle, i));
      end
      if (active) begin
        started = 1;
        idle = 0;
      end else begin
        idle++;
      end
    end
  endfunction

  // Every domain in reset while the rclks line up at a random phase against core_clk, then the
  // resets released as at start-up.
  task automatic reset_for_case();
    real align;
    assert_core_reset();
    rst_rclk_n = '0;
    expect_core_reset();
    align = to_ps_grid($realtime + 2.0 * RCLK_PERIOD_NS + $urandom_range(0, 2332) / 1000.0);
    for (int k = 0; k < TRIOS; k++) rclk_resume[k] = align;
    wait_until(align + 10.0 + $urandom_range(0, 3000) / 1000.0);
    for (int k = 0; k < TRIOS; k++) begin
      #($urandom_range(0, 2000) / 1000.0);
      rst_rclk_n[k] = 1'b1;
    end
    #($urandom_range(0, 3000) / 1000.0);
    rst_core_n = 1'b1;
    #(30.0);
  endtask

  task automatic replay_case(int index);
    dsirx_tb_cases::case_result_t result;
    FrontEnd transmitter [TRIOS];
    logic [3:0] overflow_wait;
    string label;
    real nominal_period;
    real stimulus_end;
    label = $sformatf("case %s", dsirx_tb_cases::case_name(index));
    result = dsirx_tb_cases::CASE_RESULT[index];
    overflow_wait = dsirx_tb_cases::CASE_OVERFLOW_WAIT[index];
    check_case_spacing(index);
    reset_for_case();

    // expected lines and results
    for (int l = 0; l < dsirx_tb_cases::CASE_LINES[index]; l++) begin
      LineExp line;
      line = new();
      line_ids++;
      line.id = line_ids;
      line.burst_id = -1;
      for (int j = 0; j < LINE_WORDS; j++) begin
        logic [64:0] word;
        word = dsirx_tb_cases::CASE_WORDS[dsirx_tb_cases::CASE_FIRST_WORD[index] + LINE_WORDS * l + j];
        line.data[j] = word[63:0];
        line.mask[j] = word[64] ? '1 : '0;
      end
      expected.push_back(line);
    end
    overflow_expected = result.overflow;
    drop_low = int'(result.lines_dropped);
    drop_high = drop_low;
    crc_expected = int'(result.crc_errors);
    header_expected = int'(result.header_errors);
    deskew_low = int'(result.deskew_errors);
    deskew_high = deskew_low;
    updates_expected = int'(result.updates);
    config_plan.address_mode = result.address_mode;
    config_plan.pixel_format = result.pixel_format;
    config_plan.column_start = result.column_start;
    config_plan.column_end = result.column_end;
    config_plan.page_start = result.page_start;
    config_plan.page_end = result.page_end;
    config_plan.tear_scanline = result.tear_scanline;
    config_plan.brightness = result.brightness;
    config_plan.control_display = result.control_display;
    config_plan.scramble_en = result.scramble_en;

    // The bench's transmitters stand aside while the case drives the front end.
    for (int k = 0; k < TRIOS; k++) begin
      transmitter[k] = fe[k];
      fe[k] = null;
    end
    nominal_period = core_period;
    if (dsirx_tb_cases::CASE_CORE_PERIOD_NS[index] > 0.0) core_period = dsirx_tb_cases::CASE_CORE_PERIOD_NS[index];
    wait_rclk(0, 1);
    #(RCLK_PERIOD_NS / 2.0);
    stimulus_end = $realtime + dsirx_tb_cases::CASE_CYCLES[index] * RCLK_PERIOD_NS;
    $display("INFO %0.3f ns %s: %0d cycles", $realtime, label, dsirx_tb_cases::CASE_CYCLES[index]);
    fork
      replay_trio(0, dsirx_tb_cases::CASE_FIRST_CYCLE[index], dsirx_tb_cases::CASE_CYCLES[index]);
      replay_trio(1, dsirx_tb_cases::CASE_FIRST_CYCLE[index], dsirx_tb_cases::CASE_CYCLES[index]);
      replay_trio(2, dsirx_tb_cases::CASE_FIRST_CYCLE[index], dsirx_tb_cases::CASE_CYCLES[index]);
      replay_trio(3, dsirx_tb_cases::CASE_FIRST_CYCLE[index], dsirx_tb_cases::CASE_CYCLES[index]);
      if (overflow_wait != '0) begin
        while ((sts_overflow & overflow_wait) !== overflow_wait && $realtime < stimulus_end) @(posedge core_clk);
        if ((sts_overflow & overflow_wait) !== overflow_wait) begin
          fail($sformatf("%s: sts_overflow = %b, no overflow on every trio of %b", label, sts_overflow, overflow_wait));
        end
        $display("INFO %0.3f ns %s: sts_overflow = %b, core_clk back to %0.3f ns", $realtime, label, sts_overflow,
                 nominal_period);
        core_period = nominal_period;
      end
    join
    core_period = nominal_period;
    for (int k = 0; k < TRIOS; k++) fe[k] = transmitter[k];

    settle(label);
    if (sts_lines_written !== result.lines_written) begin
      fail($sformatf("%s: sts_lines_written = %0d, the model gives %0d", label, sts_lines_written, result.lines_written));
    end
  endtask

  task automatic replay_cases();
    if (dsirx_tb_cases::CASE_EB_ENTRIES != EB_ENTRIES) begin
      fail($sformatf("the cases are written for %0d entries, the design has %0d", dsirx_tb_cases::CASE_EB_ENTRIES,
                     EB_ENTRIES));
      return;
    end
    lb_mode = LB_HIGH;
    for (int index = 0; index < dsirx_tb_cases::CASES; index++) replay_case(index);
  endtask

  // WATCHDOG
  initial begin
    #(1.0);
    #(watchdog_ns - 1.0);
    fail("watchdog expired");
    finish_bench();
  end

  // MAIN
  initial begin
    core_clk = 1'b0;
    rclk = '0;
    rst_core_n = 1'b0;
    rst_rclk_n = '0;
    scan_en = 1'b0;
    scan_in = '0;
    core_period = 1.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("earliest=%d", earliest_trio)) earliest_trio = -1;
    if (!$value$plusargs("latest=%d", latest_trio)) latest_trio = -1;
    case (test_name)
      "saturation": watchdog_ns = SATURATION_WATCHDOG_NS;
      "saturation_clear": watchdog_ns = SATURATION_CLEAR_WATCHDOG_NS;
      default: watchdog_ns = WATCHDOG_NS;
    endcase
    if (earliest_trio >= TRIOS || latest_trio >= TRIOS) begin
      fail($sformatf("no trio %0d", (earliest_trio >= TRIOS) ? earliest_trio : latest_trio));
      finish_bench();
    end
    void'($value$plusargs("period_ns=%f", core_period));
    for (int k = 0; k < TRIOS; k++) begin
      fe[k] = new(k);
      rclk_period[k] = RCLK_PERIOD_NS;
      rclk_phase[k] = $urandom_range(0, 2332) / 1000.0;
    end

    // The phases test runs the rclks up to 0.4% off nominal so that their phases drift.
    if (test_name == "phases") begin
      for (int k = 0; k < TRIOS; k++) begin
        rclk_period[k] = RCLK_PERIOD_NS * (1.0 + ($urandom_range(0, 800) - 400.0) / 100000.0);
        fe[k].period = to_ps_grid(rclk_period[k]);
      end
    end
    for (int k = 0; k < TRIOS; k++) begin
      fe[k].period = to_ps_grid(rclk_period[k]);
      $display("INFO rclk%0d period %0.3f ns phase %0.3f ns", k, fe[k].period, rclk_phase[k]);
    end
    $display("INFO test %s, core_clk %0.3f ns, EB_ENTRIES %0d, skew accepted %0d words, rejected beyond %0d words",
             test_name, core_period, EB_ENTRIES, SKEW_ACCEPTED_WORDS, SKEW_REJECTED_WORDS);

    start_up();
    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "skew": test_skew();
      "early_end": test_early_end();
      "sync": test_sync();
      "header_crc": test_header_crc();
      "formats": test_formats();
      "dcs": test_dcs();
      "backpressure": test_backpressure();
      "shortburst": test_shortburst();
      "phases": test_phases();
      "saturation": test_saturation();
      "saturation_clear": test_saturation_clear();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
