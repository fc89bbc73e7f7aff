// Bad input of tools/proof_netlist.py: a lock-up latch that also feeds logic
module proof_case (clk, scan_en, a, b, y, q);
 input clk;
 input scan_en;
 input a;
 input b;
 output y;
 output q;
 wire latch_q;
 DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(clk),
    .D(a),
    .Q(latch_q));
 NAND2xp5_ASAP7_75t_R logic_0 (.A(latch_q),
    .B(b),
    .Y(y));
 SDFHx1_ASAP7_75t_R flop_0 (.CLK(clk),
    .D(b),
    .SE(scan_en),
    .SI(latch_q),
    .QN(q));
endmodule
