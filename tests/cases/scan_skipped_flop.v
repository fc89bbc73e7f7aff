// =============================================================================
// scan_skipped_flop.v
// Two scan chains, the second skipping a flop
// =============================================================================

// Bad input of the scan shift check: the list in scan_skipped_flop_chains.txt
// gives chain 1 three flops, but b3 takes its scan input from b1, so the chain
// is one flop short and its output polarity is wrong.
module scan_case (core_clk, ctl_clk, core_rst_n, ctl_rst_n, test_mode, scan_en, scan_in, scan_out);
 input core_clk;
 input ctl_clk;
 input core_rst_n;
 input ctl_rst_n;
 input test_mode;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a1_qn;
 wire a2_qn;
 wire a3_qn;
 wire b1_qn;
 wire b2_qn;
 wire b3_qn;

 SDFHx1_ASAP7_75t_R a1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(a1_qn));
 SDFHx1_ASAP7_75t_L a2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(a1_qn), .QN(a2_qn));
 SDFHx1_ASAP7_75t_SL a3 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(a2_qn), .QN(a3_qn));
 BUFx4_ASAP7_75t_R scan_out_buffer_0 (.A(a3_qn), .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R b1 (.CLK(ctl_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(b1_qn));
 SDFHx1_ASAP7_75t_R b2 (.CLK(ctl_clk), .D(1'b0), .SE(scan_en), .SI(b1_qn), .QN(b2_qn));
 SDFHx1_ASAP7_75t_R b3 (.CLK(ctl_clk), .D(1'b0), .SE(scan_en), .SI(b1_qn), .QN(b3_qn));
 BUFx4_ASAP7_75t_R scan_out_buffer_1 (.A(b3_qn), .Y(scan_out[1]));
endmodule
