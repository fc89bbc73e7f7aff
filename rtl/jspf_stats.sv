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

  logic       event_beat;
  logic [1:0] event_candidates;
  logic       event_confirmed;
  logic       event_match;
  logic [3:0] event_next;

  // Event capture, on the ungated clock
  // The events come without advance notice, so they are held one cycle here
  // while the root gate of their counter opens.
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

  assign event_next[0] = stat_beat;
  assign event_next[1] = stat_candidates != 2'd0;
  assign event_next[2] = stat_confirmed;
  assign event_next[3] = stat_match;

  // Counters
  // Each counter has its own root gate and is clocked only on the edges at
  // which it counts, so the confirm and match counters rest while beats
  // stream. Only the low nibble is added on an edge. Bits 15:4 and 31:16 flip
  // under registered masks of the ones below each bit, with a registered flag
  // for bits 15:4 all ones, so the carry passes a few gates and no chain. The
  // masks are taken from the counter one of its edges late. That is exact,
  // because a carry out of the nibble takes at least 13 counts (7 edges at 2
  // an edge) after the previous one, and a carry out of bit 15 far more.
  logic [3:0][1:0]  count_event;
  logic [3:0][31:0] count_value;

  assign count_event[0] = {1'b0, event_beat};
  assign count_event[1] = event_candidates;
  assign count_event[2] = {1'b0, event_confirmed};
  assign count_event[3] = {1'b0, event_match};

  for (genvar c = 0; c < 4; c++) begin : g_counter
    logic [31:0] value;
    logic [11:0] middle_mask;
    logic        middle_full;
    logic [15:0] high_mask;
    logic        unused_enable;
    logic        counter_clk;

    jspf_root_gate u_root_gate (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .enable_next (rst | event_next[c]),
      .enable      (unused_enable),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      logic [4:0] nibble_sum;
      logic       nibble_carry;
      logic       middle_carry;
      logic       ones;
      nibble_sum   = {1'b0, value[3:0]} + {3'd0, count_event[c]};
      nibble_carry = nibble_sum[4];
      middle_carry = nibble_carry & middle_full;
      if (rst) begin
        value       <= '0;
        middle_mask <= 12'd1;
        middle_full <= 1'b0;
        high_mask   <= 16'd1;
      end else begin
        value[3:0]   <= nibble_sum[3:0];
        value[15:4]  <= value[15:4] ^ ({12{nibble_carry}} & middle_mask);
        value[31:16] <= value[31:16] ^ ({16{middle_carry}} & high_mask);

        // masks of the present value
        ones = 1'b1;
        for (int b = 0; b < 12; b++) begin
          middle_mask[b] <= ones;
          ones = ones & value[4+b];
        end
        middle_full <= ones;
        ones = 1'b1;
        for (int b = 0; b < 16; b++) begin
          high_mask[b] <= ones;
          ones = ones & value[16+b];
        end
      end
    end

    assign count_value[c] = value;
  end

  assign count_beats      = count_value[0];
  assign count_candidates = count_value[1];
  assign count_confirmed  = count_value[2];
  assign count_matches    = count_value[3];

endmodule
