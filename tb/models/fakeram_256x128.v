// =============================================================================
// fakeram_256x128.v
// Simulation model of the 256x128 single-port macro
// =============================================================================

// Access counts of all instances
// The testbench drives reference_clock with the ungated core clock. An enable
// is counted on each of its falling edges, also while the macro's own clock is
// stopped, since the idle rule applies to the pin.
package fakeram_256x128_activity;
  bit     reference_clock = 1'b0;
  longint reads           = 0;
  longint writes          = 0;
  longint enabled_cycles  = 0;
endpackage

// Writes replace the addressed word. Read data is registered and undefined
// after a cycle without chip enable, as on the kit's view.
module fakeram_256x128 (
  output reg [127:0]  rd_out,
  input      [7:0]    addr_in,
  input               we_in,
  input      [127:0]  wd_in,
  input               clk,
  input               ce_in
);

  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        fakeram_256x128_activity::writes++;
      end else begin
        fakeram_256x128_activity::reads++;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

  // enable level
  always @(negedge fakeram_256x128_activity::reference_clock) begin
    if (ce_in !== 1'b0) fakeram_256x128_activity::enabled_cycles++;
  end

endmodule
