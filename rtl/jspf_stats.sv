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
  // Only the low nibble is added each cycle. Bits 15:4 and 31:16 flip under
  // registered masks of the ones below each bit, with a registered flag for
  // bits 15:4 all ones, so the carry passes a few gates and no chain. Each
  // part loads only on the edges that change it, so idle counters and the
  // upper bits keep their clock gates closed.
  // The masks are taken on an event edge whose nibble is 6 or 7 before the
  // add. At most 2 a cycle, the nibble must pass one of these between two
  // carries out of it, and neither can carry, so the masks always hold the
  // present bits 31:4 when a carry comes.
  logic [3:0][1:0]  count_event;
  logic [3:0][31:0] count_value;
  logic [3:0][11:0] middle_mask;
  logic [3:0]       middle_full;
  logic [3:0][15:0] high_mask;

  assign count_event[0] = {1'b0, event_beat};
  assign count_event[1] = event_candidates;
  assign count_event[2] = {1'b0, event_confirmed};
  assign count_event[3] = {1'b0, event_match};

  always_ff @(posedge gated_clk) begin
    for (int c = 0; c < 4; c++) begin
      logic [4:0] nibble_sum;
      logic       nibble_carry;
      logic       middle_carry;
      logic       mask_load;
      logic       ones;
      nibble_sum   = {1'b0, count_value[c][3:0]} + {3'd0, count_event[c]};
      nibble_carry = nibble_sum[4];
      middle_carry = nibble_carry & middle_full[c];
      mask_load    = (count_event[c] != 2'd0) & (count_value[c][3:1] == 3'b011);
      if (rst) begin
        count_value[c] <= '0;
        middle_mask[c] <= 12'd1;
        middle_full[c] <= 1'b0;
        high_mask[c]   <= 16'd1;
      end else begin
        if (count_event[c] != 2'd0) begin
          count_value[c][3:0] <= nibble_sum[3:0];
        end
        if (nibble_carry) begin
          count_value[c][15:4] <= count_value[c][15:4] ^ middle_mask[c];
        end
        if (middle_carry) begin
          count_value[c][31:16] <= count_value[c][31:16] ^ high_mask[c];
        end

        // masks of the present value
        if (mask_load) begin
          ones = 1'b1;
          for (int b = 0; b < 12; b++) begin
            middle_mask[c][b] <= ones;
            ones = ones & count_value[c][4+b];
          end
          middle_full[c] <= ones;
          ones = 1'b1;
          for (int b = 0; b < 16; b++) begin
            high_mask[c][b] <= ones;
            ones = ones & count_value[c][16+b];
          end
        end
      end
    end
  end

  assign count_beats      = count_value[0];
  assign count_candidates = count_value[1];
  assign count_confirmed  = count_value[2];
  assign count_matches    = count_value[3];

endmodule
