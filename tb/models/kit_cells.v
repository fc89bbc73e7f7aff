// =============================================================================
// kit_cells.v
// Simulation models of instantiated kit cells
// =============================================================================

// Clock gate: the latch is transparent while CLK is low and closes at the
// rising edge. The latch updates only through a nonblocking assignment while
// CLK is low, so an enable that changes at the rising edge is not seen until
// CLK falls again.
/* verilator lint_off DECLFILENAME */
module ICGx2_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & latched;

endmodule
/* verilator lint_on DECLFILENAME */
