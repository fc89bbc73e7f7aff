// ============================================================================
// jspf_expander.sv
// Splits beat vectors into candidates, two per cycle
// ============================================================================

module jspf_expander (
  input  logic        clk,
  input  logic        region_clk,
  output logic        clock_request,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        tw_valid_next,
  input  logic        bist_run_next,

  input  logic        in_valid,
  input  logic        in_valid_next,
  output logic        in_ready,
  input  logic [31:0] in_candidates,
  input  logic [5:0]  in_bit_count,
  input  logic [19:0] in_hashes,
  input  logic [87:0] in_window,
  input  logic [15:0] in_position,
  input  logic [31:0] in_offset,
  input  logic [15:0] in_tag,

  output logic        credit_return,

  input  logic [4:0]  queue_free,
  output logic [1:0]  out_count,
  output logic        out_valid_next,
  output logic [2:0]  out_bucket   [2],
  output logic [4:0]  out_hash     [2],
  output logic [63:0] out_bytes    [2],
  output logic [15:0] out_position [2],
  output logic [31:0] out_offset   [2],
  output logic [15:0] out_tag      [2],

  output logic        oldest_valid,
  output logic [15:0] oldest_position,
  output logic        empty
);

  // ---------------------------------------------------------------------------
  // Root clock gates
  // ---------------------------------------------------------------------------

  // The slot fields that only change when a vector is loaded or moved sit
  // behind a data gate. The valid bits and candidate bits stay on the
  // control gate, which follows the slots' next state.

  // Every gate's instance name ends in root_gate, by which the layout places
  // root gates and their enable registers at the clock entry.
  logic common_next;
  logic current_valid_next;
  logic next_valid_next;

  assign common_next = rst | tw_valid_next | bist_run_next;

  logic enable;
  logic gated_clk;

  jspf_root_gate u_root_gate (
    .clk         (clk),
    .gate_clk    (region_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .enable_next (common_next | in_valid_next | current_valid_next | next_valid_next),
    .enable      (enable),
    .gated_clk   (gated_clk)
  );

  logic data_enable;
  logic data_clk;

  jspf_root_gate u_data_root_gate (
    .clk         (clk),
    .gate_clk    (region_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .enable_next (common_next | in_valid_next | next_valid_next),
    .enable      (data_enable),
    .gated_clk   (data_clk)
  );

  // ---------------------------------------------------------------------------
  // Two vector slots: current (older) and next
  // ---------------------------------------------------------------------------

  // A slot is valid only while it holds at least one candidate bit, and the
  // next slot is valid only when the current one is. Each slot also keeps its
  // bits without the lowest one and its bit count, so that the selection and
  // the slot control start from registers.
  logic        current_valid;
  logic [31:0] current_candidates;
  logic [31:0] current_rest;
  logic [5:0]  current_count;
  logic [19:0] current_hashes;
  logic [87:0] current_window;
  logic [15:0] current_position;
  logic [31:0] current_offset;
  logic [15:0] current_tag;

  logic        next_valid;
  logic [31:0] next_candidates;
  logic [31:0] next_rest;
  logic [5:0]  next_count;
  logic [19:0] next_hashes;
  logic [87:0] next_window;
  logic [15:0] next_position;
  logic [31:0] next_offset;
  logic [15:0] next_tag;

  // lowest set bit
  function automatic logic [4:0] lowest_index(input logic [31:0] bits);
    lowest_index = 5'd0;
    for (int n = 31; n >= 0; n--) begin
      if (bits[n]) begin
        lowest_index = 5'(n);
      end
    end
  endfunction

  // Bit n is kept when a set bit lies below it. The prefix OR is built in
  // five levels instead of the borrow chain of bits - 1.
  function automatic logic [31:0] clear_lowest(input logic [31:0] bits);
    logic [31:0] below;
    below = {bits[30:0], 1'b0};
    for (int span = 1; span < 32; span = span * 2) begin
      below = below | (below << span);
    end
    clear_lowest = bits & below;
  endfunction

  // Bit n is kept when two set bits lie below it, by the same prefix scheme
  function automatic logic [31:0] clear_two_lowest(input logic [31:0] bits);
    logic [31:0] one_below;
    logic [31:0] two_below;
    one_below = {bits[30:0], 1'b0};
    two_below = '0;
    for (int span = 1; span < 32; span = span * 2) begin
      two_below = two_below | (two_below << span) | (one_below & (one_below << span));
      one_below = one_below | (one_below << span);
    end
    clear_two_lowest = bits & two_below;
  endfunction

  // candidates taken this cycle
  logic       current_has_two;
  logic [1:0] available;
  logic [1:0] room;
  logic [1:0] take;
  logic [1:0] take_current;
  logic       take_next;

  assign current_has_two = current_count >= 6'd2;

  always_comb begin
    if (!current_valid) begin
      available = 2'd0;
    end else if (current_has_two || next_valid) begin
      available = 2'd2;
    end else begin
      available = 2'd1;
    end

    if (!enable) begin
      room = 2'd0;
    end else if (queue_free >= 5'd2) begin
      room = 2'd2;
    end else begin
      room = queue_free[1:0];
    end

    take = (available < room) ? available : room;

    if (current_has_two) begin
      take_current = take;
      take_next    = 1'b0;
    end else begin
      take_current = (take != 2'd0) ? 2'd1 : 2'd0;
      take_next    = take == 2'd2;
    end
  end

  // slots after this cycle
  logic current_keeps;
  logic next_keeps;
  logic load_head;

  assign current_keeps = current_valid & (current_count > {4'd0, take_current});
  assign next_keeps    = next_valid & (next_count > {5'd0, take_next});
  assign load_head     = in_valid & in_ready;
  assign in_ready      = enable & data_enable & ~(current_keeps & next_keeps);

  // ---------------------------------------------------------------------------
  // Candidate fields
  // ---------------------------------------------------------------------------

  logic [4:0] pick_index [2];
  logic       pick_next  [2];

  always_comb begin
    pick_index[0] = lowest_index(current_candidates);
    pick_next[0]  = 1'b0;
    if (current_has_two) begin
      pick_index[1] = lowest_index(current_rest);
      pick_next[1]  = 1'b0;
    end else begin
      pick_index[1] = lowest_index(next_candidates);
      pick_next[1]  = 1'b1;
    end
  end

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      logic [1:0]  lane;
      logic [19:0] hashes;
      logic [87:0] window;
      logic [15:0] position;
      logic [31:0] offset;
      lane     = pick_index[n][4:3];
      hashes   = pick_next[n] ? next_hashes   : current_hashes;
      window   = pick_next[n] ? next_window   : current_window;
      position = pick_next[n] ? next_position : current_position;
      offset   = pick_next[n] ? next_offset   : current_offset;
      out_tag[n]      = pick_next[n] ? next_tag : current_tag;
      out_bucket[n]   = pick_index[n][2:0];
      out_hash[n]     = hashes[5*lane +: 5];
      out_bytes[n]    = window[8*(3-32'(lane)) +: 64];
      out_position[n] = position + {14'd0, lane};
      out_offset[n]   = offset + {30'd0, lane};
    end
  end

  assign out_count = take;

  // ---------------------------------------------------------------------------
  // Slot update
  // ---------------------------------------------------------------------------

  logic [31:0] current_rest_after_one;
  logic [31:0] next_rest_after_one;
  logic [31:0] head_rest;
  logic [5:0]  head_count;

  assign current_rest_after_one = clear_lowest(current_rest);
  assign next_rest_after_one    = clear_lowest(next_rest);
  assign head_rest              = clear_lowest(in_candidates);
  assign head_count             = in_bit_count;

  always_comb begin
    if (current_keeps) begin
      current_valid_next = 1'b1;
      next_valid_next    = next_keeps | load_head;
    end else if (next_keeps) begin
      current_valid_next = 1'b1;
      next_valid_next    = load_head;
    end else begin
      current_valid_next = load_head;
      next_valid_next    = 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      next_valid    <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      current_valid <= current_valid_next;
      next_valid    <= next_valid_next;
      credit_return <= load_head;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (current_keeps) begin
      if (take_current == 2'd1) begin
        current_candidates <= current_rest;
        current_rest       <= current_rest_after_one;
        current_count      <= current_count - 6'd1;
      end else if (take_current == 2'd2) begin
        current_candidates <= current_rest_after_one;
        current_rest       <= clear_two_lowest(current_rest);
        current_count      <= current_count - 6'd2;
      end
    end else if (next_keeps) begin
      current_candidates <= take_next ? next_rest : next_candidates;
      current_rest       <= take_next ? next_rest_after_one : next_rest;
      current_count      <= next_count - {5'd0, take_next};
    end else if (load_head) begin
      current_candidates <= in_candidates;
      current_rest       <= head_rest;
      current_count      <= head_count;
    end
  end

  always_ff @(posedge data_clk) begin
    if (~current_keeps & next_keeps) begin
      current_hashes   <= next_hashes;
      current_window   <= next_window;
      current_position <= next_position;
      current_offset   <= next_offset;
      current_tag      <= next_tag;
    end else if (~current_keeps & load_head) begin
      current_hashes   <= in_hashes;
      current_window   <= in_window;
      current_position <= in_position;
      current_offset   <= in_offset;
      current_tag      <= in_tag;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load_head & (current_keeps | next_keeps)) begin
      next_candidates <= in_candidates;
      next_rest       <= head_rest;
      next_count      <= head_count;
    end
  end

  always_ff @(posedge data_clk) begin
    if (load_head & (current_keeps | next_keeps)) begin
      next_hashes     <= in_hashes;
      next_window     <= in_window;
      next_position   <= in_position;
      next_offset     <= in_offset;
      next_tag        <= in_tag;
    end
  end

  // A candidate leaves only from a valid current slot, and a closed gate
  // holds the slots, so the current slot's next state is exact.
  assign out_valid_next = current_valid_next;

  assign oldest_valid    = current_valid;
  assign oldest_position = current_position;

  assign empty = ~current_valid & ~next_valid & ~credit_return;

  // Demand on the region clock gate, any root gate of the unit opening
  assign clock_request = (common_next | in_valid_next | current_valid_next | next_valid_next)
                       | (common_next | in_valid_next | next_valid_next);

endmodule
