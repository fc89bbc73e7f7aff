// =============================================================================
// jspf_reset_sync.sv
// Two-flop reset synchronizer with test bypass
// =============================================================================

module jspf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  // Assertion and release both synchronized
  always_ff @(posedge clk) begin
    stage1 <= !rst_n;
    stage2 <= stage1;
  end

  // Raw pin in test mode
  assign rst = test_mode ? !rst_n : stage2;

endmodule
