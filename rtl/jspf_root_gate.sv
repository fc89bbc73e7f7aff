// =============================================================================
// jspf_root_gate.sv
// Unit root clock gate with registered enable
// =============================================================================

module jspf_root_gate (
  input  logic clk,
  input  logic gate_clk,
  input  logic rst,
  input  logic scan_en,
  input  logic enable_next,
  output logic enable,
  output logic gated_clk
);

  // Enable register on the ungated clock
  // Reset forces the gate open so that every flop behind it sees the reset.
  always_ff @(posedge clk) begin
    enable <= enable_next | rst;
  end

  // The gate passes its region's gated clock, while the enable register
  // stays on the free-running clock, so that a gate whose region was closed
  // still opens on the edge after its demand.
  jspf_clock_gate u_gate (
    .clk         (gate_clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

endmodule
