// =============================================================================
// fakeram_256x128.v
// Simulation model of the 256x128 single-port macro
// =============================================================================

// Access counts of all instances
// The testbench drives reference_clock with the ungated core clock. An enable
// is counted on each of its falling edges, also while the macro's own clock is
// stopped, since the idle rule applies to the pin. The LIT and DFA tables
// share this type, so reads and writes are also counted by role, which an
// instance takes from its name (u_lit or u_dfa in its path, as in the RTL and
// the flat netlists). An instance with neither counts in the totals only.
package fakeram_256x128_activity;
  bit     reference_clock = 1'b0;
  longint reads           = 0;
  longint writes          = 0;
  longint enabled_cycles  = 0;
  longint lit_reads       = 0;
  longint lit_writes      = 0;
  longint dfa_reads       = 0;
  longint dfa_writes      = 0;

  // 1 for a LIT table, 2 for a DFA table, 0 for neither
  function automatic int role_of(input string path);
    for (int i = 0; i + 5 <= path.len(); i++) begin
      if (path.substr(i, i + 4) == "u_lit") return 1;
      if (path.substr(i, i + 4) == "u_dfa") return 2;
    end
    return 0;
  endfunction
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
  int role = 0;

  initial role = fakeram_256x128_activity::role_of($sformatf("%m"));

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        fakeram_256x128_activity::writes++;
        if (role == 1) fakeram_256x128_activity::lit_writes++;
        if (role == 2) fakeram_256x128_activity::dfa_writes++;
      end else begin
        fakeram_256x128_activity::reads++;
        if (role == 1) fakeram_256x128_activity::lit_reads++;
        if (role == 2) fakeram_256x128_activity::dfa_reads++;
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
