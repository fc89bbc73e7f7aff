// =============================================================================
// fakeregfile_128x64.v
// Simulation model of the 128x64 two-port macro
// =============================================================================

// Access counts of all instances
// The testbench drives reference_clock with the ungated core clock. An enable
// is counted on each of its falling edges, also while the macro's own clocks
// are stopped, since the idle rule applies to the pins.
package fakeregfile_128x64_activity;
  bit     reference_clock = 1'b0;
  longint reads           = 0;
  longint writes          = 0;
  longint enabled_cycles  = 0;
endpackage

// Writes replace the bits selected by wmask_in. A read of the word written at
// the same edge returns the old word. Read data is registered and undefined
// after a cycle without read enable.
module fakeregfile_128x64 (
  output reg [63:0] rdata_out,
  input      [6:0]  raddr_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             wen_in,
  input             ren_in,
  input             wclk,
  input             rclk
);

  reg [63:0] mem [0:127];

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
      fakeregfile_128x64_activity::writes++;
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      fakeregfile_128x64_activity::reads++;
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

  // enable level
  always @(negedge fakeregfile_128x64_activity::reference_clock) begin
    if (wen_in !== 1'b0 || ren_in !== 1'b0) fakeregfile_128x64_activity::enabled_cycles++;
  end

endmodule
