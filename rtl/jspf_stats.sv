// =============================================================================
// jspf_stats.sv
// Beat, candidate, confirm and match counters
// =============================================================================

module jspf_stats (
  input  logic        clk,
  input  logic        region_clk,
  output logic        clock_request,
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

  logic            event_beat;
  logic [1:0]      event_candidates;
  logic            event_confirmed;
  logic            event_match;
  logic [3:0][1:0] event_ahead;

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

  assign event_ahead[0] = {1'b0, stat_beat};
  assign event_ahead[1] = stat_candidates;
  assign event_ahead[2] = {1'b0, stat_confirmed};
  assign event_ahead[3] = {1'b0, stat_match};

  // Counters
  // Each counter has its own root gate and is clocked only on the edges at
  // which it counts, so the confirm and match counters rest while beats
  // stream. Only the low nibble is added on such an edge. Bits 31:4 sit
  // behind a second root gate and take their increment on the edges at which
  // the nibble carries, one in sixteen counts. That gate's enable is the
  // carry of the edge after next, from the nibble, the held event and the
  // event just arriving, so it opens on exactly those edges and in reset.
  logic [3:0][1:0]  count_event;
  logic [3:0][31:0] count_value;
  logic [3:0]       counter_request;

  assign count_event[0] = {1'b0, event_beat};
  assign count_event[1] = event_candidates;
  assign count_event[2] = {1'b0, event_confirmed};
  assign count_event[3] = {1'b0, event_match};

  for (genvar c = 0; c < 4; c++) begin : g_counter
    logic [3:0]  nibble;
    logic [27:0] upper;
    logic [4:0]  nibble_sum;
    logic [3:0]  nibble_next;
    logic        ahead_carry;
    logic        unused_enable;
    logic        counter_clk;
    logic        unused_upper_enable;
    logic        upper_clk;

    assign nibble_sum  = {1'b0, nibble} + {3'd0, count_event[c]};
    assign nibble_next = nibble_sum[3:0];
    assign ahead_carry = ({1'b0, nibble_next} + {3'd0, event_ahead[c]}) > 5'd15;

    jspf_root_gate u_root_gate (
      .clk         (clk),
      .gate_clk    (region_clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .enable_next (rst | (event_ahead[c] != 2'd0)),
      .enable      (unused_enable),
      .gated_clk   (counter_clk)
    );

    jspf_root_gate u_upper_root_gate (
      .clk         (clk),
      .gate_clk    (region_clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .enable_next (rst | ahead_carry),
      .enable      (unused_upper_enable),
      .gated_clk   (upper_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst) begin
        nibble <= 4'd0;
      end else begin
        nibble <= nibble_next;
      end
    end

    // The gate also opens on the edge after a reset, so the carry is tested
    // again here.
    always_ff @(posedge upper_clk) begin
      if (rst) begin
        upper <= 28'd0;
      end else if (nibble_sum[4]) begin
        upper <= upper + 28'd1;
      end
    end

    assign count_value[c]     = {upper, nibble};
    assign counter_request[c] = rst | (event_ahead[c] != 2'd0) | ahead_carry;
  end

  assign count_beats      = count_value[0];
  assign count_candidates = count_value[1];
  assign count_confirmed  = count_value[2];
  assign count_matches    = count_value[3];

  // Demand on the region clock gate, any root gate of the unit opening
  assign clock_request = |counter_request;

endmodule
