// Stitched partition netlist with planted scan faults: chain 1 has a flop whose
// scan enable is tied low, chain 2 mixes core_clk and rclk, and chain 3 ends on
// a synchroniser's first stage.
module dsirx_trio (core_clk,
    rclk,
    rst_core_n,
    rst_rclk_n,
    scan_en,
    scan_in,
    scan_out);
 input core_clk;
 input rclk;
 input rst_core_n;
 input rst_rclk_n;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire c0a;
 wire c0b;
 wire c0c;
 wire c1a;
 wire c1b;
 wire c1c;
 wire c2a;
 wire c2b;
 wire c3a;
 wire c3b;
 wire tie;
 wire free;

 SDFHx1_ASAP7_75t_R \chain0_a$_DFF_P_  (.CLK(rclk),
    .QN(c0a),
    .D(c0c),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \chain0_b$_DFF_P_  (.CLK(rclk),
    .QN(c0b),
    .D(c0a),
    .SE(scan_en),
    .SI(c0a));
 SDFHx1_ASAP7_75t_L \chain0_c$_DFF_P_  (.CLK(rclk),
    .QN(c0c),
    .D(c0b),
    .SE(scan_en),
    .SI(c0b));
 SDFHx1_ASAP7_75t_R \chain1_a$_DFF_P_  (.CLK(rclk),
    .QN(c1a),
    .D(c1c),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \chain1_b$_DFF_P_  (.CLK(rclk),
    .QN(c1b),
    .D(c1c),
    .SE(tie),
    .SI(c1a));
 SDFHx1_ASAP7_75t_SL \chain1_c$_DFF_P_  (.CLK(rclk),
    .QN(c1c),
    .D(c1b),
    .SE(scan_en),
    .SI(c1b));
 TIELOx1_ASAP7_75t_R tie_low (.L(tie));
 SDFHx1_ASAP7_75t_R \chain2_a$_DFF_P_  (.CLK(core_clk),
    .QN(c2a),
    .D(c2b),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R \chain2_b$_DFF_P_  (.CLK(rclk),
    .QN(c2b),
    .D(c0c),
    .SE(scan_en),
    .SI(c2a));
 SDFHx1_ASAP7_75t_R \chain3_a$_DFF_P_  (.CLK(core_clk),
    .QN(c3a),
    .D(c3b),
    .SE(scan_en),
    .SI(scan_in[3]));
 INVx1_ASAP7_75t_R \chain3_inverter  (.A(c3a),
    .Y(free));
 SDFHx1_ASAP7_75t_R \u_sync/stage1$_DFF_P_  (.CLK(core_clk),
    .QN(c3b),
    .D(c0c),
    .SE(scan_en),
    .SI(free));
 assign scan_out[0] = c0c;
 assign scan_out[1] = c1c;
 assign scan_out[2] = c2b;
 assign scan_out[3] = c3b;
endmodule
