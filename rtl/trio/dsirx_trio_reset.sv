// Reset synchronisers and the elastic-buffer reset handshake of both clocks.
module dsirx_trio_reset (
  input  logic rclk,
  input  logic rst_rclk_n,
  input  logic core_clk,
  input  logic rst_core_n,
  output logic rclk_reset_n,  // rclk: receive pipeline reset
  output logic core_running,  // rclk: core reset released
  output logic write_hold,    // rclk: write side held
  output logic read_hold,     // core_clk: read side held
  output logic read_hold_next
);

  // OWN RESETS
  logic core_reset_n;

  dsirx_reset_sync u_rclk_reset_sync (
    .clk(rclk),
    .rst_n(rst_rclk_n),
    .rst_sync_n(rclk_reset_n)
  );

  dsirx_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n(rst_core_n),
    .rst_sync_n(core_reset_n)
  );

  // BURST START RULE
  // The core reset port has a synchroniser of its own on rclk. It clears at
  // once, so a pulse of any width reaches the burst in progress, and it
  // releases two rclk edges after the port, without the stretch below, so
  // that a burst rising just after the release is still taken.
  dsirx_reset_sync u_core_rclk_reset_sync (
    .clk(rclk),
    .rst_n(rst_core_n),
    .rst_sync_n(core_running)
  );

  // CORE RESET TOWARDS RCLK
  // The core reset is stretched to four core cycles after its release, so
  // rclk samples it at least once however short the pulse was.
  logic [3:0] core_stretch;
  logic       core_link_n;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_stretch <= '0;
    end else begin
      core_stretch <= {core_stretch[2:0], 1'b1};
    end
  end

  assign core_link_n = core_stretch[3];

  // CROSSINGS
  // Each side sees the other's own reset and the echo of its own one, and
  // never the other's combined hold, so the two holds cannot keep each other.
  logic core_seen_rclk_n;    // core reset as seen on rclk
  logic rclk_seen_core_n;    // rclk reset as seen on core_clk
  logic core_echo_n;         // core reset back from rclk
  logic rclk_echo_n;         // rclk reset back from core_clk

  dsirx_sync u_core_to_rclk (
    .clk(rclk),
    .d(core_link_n),
    .q(core_seen_rclk_n)
  );

  dsirx_sync u_rclk_to_core (
    .clk(core_clk),
    .d(rclk_reset_n),
    .q(rclk_seen_core_n)
  );

  dsirx_sync u_core_echo (
    .clk(core_clk),
    .d(core_seen_rclk_n),
    .q(core_echo_n)
  );

  dsirx_sync u_rclk_echo (
    .clk(rclk),
    .d(rclk_seen_core_n),
    .q(rclk_echo_n)
  );

  // HOLDS
  // The write side is released as soon as both resets are seen released; it
  // ignores full for a few cycles itself. The read side waits six more cycles
  // so that the write pointer, reset before, has settled in its synchroniser.
  logic       write_ready;
  logic       read_ready;
  logic [5:0] read_release;

  assign write_ready = rclk_reset_n && core_seen_rclk_n && rclk_echo_n;
  assign read_ready = core_reset_n && core_link_n && rclk_seen_core_n && core_echo_n;

  always_ff @(posedge rclk) begin
    write_hold <= !write_ready;
  end

  // The read side takes the next value of its hold, so that eb_avail falls at
  // the edge at which eb_reset rises.
  assign read_hold_next = !read_ready || !read_release[5];

  always_ff @(posedge core_clk) begin
    if (!read_ready) begin
      read_release <= '0;
    end else begin
      read_release <= {read_release[4:0], 1'b1};
    end
    read_hold <= read_hold_next;
  end

endmodule
