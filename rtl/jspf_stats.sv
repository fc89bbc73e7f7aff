// =============================================================================
// jspf_stats.sv
// Beat, candidate, confirm and match counters
// =============================================================================

module jspf_stats (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        stat_beat,
  input  logic [1:0]  stat_candidates,
  input  logic        stat_confirmed,
  input  logic        stat_match,

  output logic [31:0] count_beats,
  output logic [31:0] count_candidates,
  output logic [31:0] count_confirmed,
  output logic [31:0] count_matches
);

  logic       unused_enable;
  logic       gated_clk;
  logic       event_beat;
  logic [1:0] event_candidates;
  logic       event_confirmed;
  logic       event_match;
  logic       event_any;

  // Event capture, on the ungated clock
  // The events come without advance notice, so they are held one cycle here
  // while the root gate opens for the counters.
  always_ff @(posedge clk) begin
    if (rst) begin
      event_beat       <= 1'b0;
      event_candidates <= '0;
      event_confirmed  <= 1'b0;
      event_match      <= 1'b0;
    end else begin
      event_beat       <= stat_beat;
      event_candidates <= stat_candidates;
      event_confirmed  <= stat_confirmed;
      event_match      <= stat_match;
    end
  end

  assign event_any = stat_beat | (stat_candidates != 2'd0) | stat_confirmed | stat_match;

  // Root gate
  jspf_root_gate u_root_gate (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .enable_next (rst | event_any),
    .enable      (unused_enable),
    .gated_clk   (gated_clk)
  );

  // Counters
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      count_beats      <= '0;
      count_candidates <= '0;
      count_confirmed  <= '0;
      count_matches    <= '0;
    end else begin
      count_beats      <= count_beats + 32'(event_beat);
      count_candidates <= count_candidates + 32'(event_candidates);
      count_confirmed  <= count_confirmed + 32'(event_confirmed);
      count_matches    <= count_matches + 32'(event_match);
    end
  end

endmodule
