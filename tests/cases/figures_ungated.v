// ==============================================================================
// figures_ungated.v  Two flops, one without a clock gate
// ==============================================================================

module jerash_spf (core_clk, enable, d, q0, q1);
  input core_clk;
  input enable;
  input d;
  output q0;
  output q1;
  wire gated_clk;
  wire buffered_clk;
  wire tie_low;
  TIELOx1_ASAP7_75t_R tie (.L(tie_low));
  ICGx2_ASAP7_75t_R gate (.CLK(core_clk), .ENA(enable), .SE(tie_low), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R gated_flop (.CLK(gated_clk), .D(d), .QN(q0));
  BUFx2_ASAP7_75t_R clock_buffer (.A(core_clk), .Y(buffered_clk));
  DFFHQNx1_ASAP7_75t_R free_flop (.CLK(buffered_clk), .D(d), .QN(q1));
endmodule
