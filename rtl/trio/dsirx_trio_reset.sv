// Reset synchronisers and the elastic-buffer reset handshake of both clocks.
module dsirx_trio_reset (
  input  logic rclk,
  input  logic rst_rclk_n,
  input  logic core_clk,
  input  logic rst_core_n,
  output logic write_hold,    // rclk: receive pipeline and write side held
  output logic read_hold      // core_clk: read side held
);

  // OWN RESETS
  logic rclk_reset_n;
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
  // Release waits three more cycles so that the other side's pointer, reset
  // before, has settled through its synchroniser.
  logic       write_ready;
  logic       read_ready;
  logic [2:0] write_release;
  logic [2:0] read_release;

  assign write_ready = rclk_reset_n && core_seen_rclk_n && rclk_echo_n;
  assign read_ready = core_reset_n && core_link_n && rclk_seen_core_n && core_echo_n;

  always_ff @(posedge rclk) begin
    if (!write_ready) begin
      write_release <= '0;
      write_hold <= 1'b1;
    end else begin
      write_release <= {write_release[1:0], 1'b1};
      write_hold <= !write_release[2];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!read_ready) begin
      read_release <= '0;
      read_hold <= 1'b1;
    end else begin
      read_release <= {read_release[1:0], 1'b1};
      read_hold <= !read_release[2];
    end
  end

endmodule
