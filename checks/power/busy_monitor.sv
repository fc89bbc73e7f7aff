// =============================================================================
// busy_monitor.sv
// Busy cycles of the DFA contexts and confirm lanes
// =============================================================================

// Each monitor counts the rising edges of the core clock inside the window
// given by +busy_from_ns and +busy_to_ns, both edges included, and the edges
// at which its unit was busy. Values are sampled before the edge.
module busy_monitor #(
  parameter int    WIDTH = 1,
  parameter string KIND  = "unit"
) (
  input logic             clk,
  input logic [WIDTH-1:0] busy,
  input logic [WIDTH-1:0] issue
);

  string  name;
  real    from_ns;
  real    to_ns;
  bit     counting;
  longint cycles = 0;
  longint busy_cycles  [WIDTH];
  longint issue_cycles [WIDTH];

  initial begin
    name = $sformatf("%m");
    counting = $value$plusargs("busy_from_ns=%f", from_ns) && $value$plusargs("busy_to_ns=%f", to_ns);
    foreach (busy_cycles[index]) begin
      busy_cycles[index] = 0;
      issue_cycles[index] = 0;
    end
  end

  // The window edges are printed to 0.1 ns, so a 1 ps margin takes both.
  clocking sampled @(posedge clk);
    input busy, issue;
  endclocking

  always @(sampled) begin
    if (counting && $realtime >= from_ns - 0.001 && $realtime <= to_ns + 0.001) begin
      cycles++;
      for (int index = 0; index < WIDTH; index++) begin
        if (sampled.busy[index] === 1'b1) busy_cycles[index]++;
        if (sampled.issue[index] === 1'b1) issue_cycles[index]++;
      end
    end
  end

  final begin
    if (counting) begin
      for (int index = 0; index < WIDTH; index++) begin
        $display("BUSY %s %s %0d cycles %0d busy %0d issue %0d", KIND, name, index, cycles, busy_cycles[index],
                 issue_cycles[index]);
      end
    end
  end

endmodule

// A context is busy while it holds a job or a result
bind jspf_dfa_context busy_monitor #(.WIDTH(1), .KIND("context")) u_busy_monitor (
  .clk   (clk),
  .busy  (busy),
  .issue (take)
);

// A lane is busy while a candidate sits in any of its three stages
bind jspf_confirm busy_monitor #(.WIDTH(2), .KIND("lane")) u_busy_monitor (
  .clk   (clk),
  .busy  (stage1_valid | stage2_valid | stage3_valid),
  .issue (stage1_valid)
);
