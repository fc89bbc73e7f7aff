// ============================================================================
// jspf_ingress.sv
// Stream skid, credits, record tracking and history writes
// ============================================================================

module jspf_ingress #(
  parameter int          CREDITS      = 17,
  parameter logic [15:0] REPLAY_REACH = 16'd71
) (
  input  logic        clk,
  input  logic        region_clk,
  output logic        clock_request,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        tw_valid_next,
  input  logic        bist_run_next,

  input  logic [31:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic [15:0] s_axis_tuser,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        ctl_enable,
  input  logic        ctl_tables_valid,
  output logic        record_open,

  output logic        beat_valid,
  output logic        beat_valid_next,
  input  logic        beat_ready,
  output logic [31:0] beat_data,
  output logic [3:0]  beat_keep,
  output logic        beat_first,
  output logic [15:0] beat_position,
  output logic [31:0] beat_offset,
  output logic [15:0] beat_tag,

  input  logic        filter_credit_return,
  input  logic        expander_credit_return,

  input  logic        guard_valid,
  input  logic [15:0] guard_end,
  input  logic        back_oldest_valid,
  input  logic [15:0] back_oldest_pos,

  output logic        hist_wr_valid,
  output logic        hist_wr_valid_next,
  output logic [15:0] hist_wr_pos,
  output logic [31:0] hist_wr_data,

  output logic        empty,
  output logic        stat_beat
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  // ---------------------------------------------------------------------------
  // Root clock gate
  // ---------------------------------------------------------------------------

  logic enable;
  logic enable_next;
  logic gated_clk;

  jspf_root_gate u_root_gate (
    .clk         (clk),
    .gate_clk    (region_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .enable_next (enable_next),
    .enable      (enable),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Ungated skid and acceptance state
  // ---------------------------------------------------------------------------

  // Acceptance state stays on the root clock, so tready follows credit
  // returns and the history guard while this unit's gate is closed.

  logic [31:0]            skid_data [2];
  logic [3:0]             skid_keep [2];
  logic                   skid_last [2];
  logic [15:0]            skid_tag  [2];
  logic [1:0]             skid_count;
  logic                   skid_write_index;
  logic                   skid_read_index;
  logic                   tready_q;
  logic [CREDIT_BITS-1:0] credit_count;
  logic                   record_open_q;
  logic [15:0]            next_position;
  logic                   guard_valid_q;
  logic [15:0]            guard_end_q;
  logic                   guard_valid_d;
  logic [15:0]            guard_position_d;
  logic [15:0]            front_distance_q;
  logic                   back_valid_q;
  logic [15:0]            back_position_q;
  logic [15:0]            back_distance_q;
  logic                   protect_valid;
  logic [15:0]            protect_position;
  logic                   stat_beat_q;

  logic                   accept;
  logic                   pop;

  assign s_axis_tready = tready_q & ~rst;
  assign accept        = s_axis_tvalid & s_axis_tready;
  assign record_open   = record_open_q;
  assign stat_beat     = stat_beat_q;

  // beat leaves the skid
  assign pop = (skid_count != 2'd0) & enable & beat_ready;

  // credits
  logic [CREDIT_BITS:0]   credit_sum;
  logic [CREDIT_BITS-1:0] credit_next;
  logic                   credit_ok;

  always_comb begin
    credit_sum = {1'b0, credit_count};
    credit_sum = credit_sum + {{CREDIT_BITS{1'b0}}, filter_credit_return};
    credit_sum = credit_sum + {{CREDIT_BITS{1'b0}}, expander_credit_return};
  end

  assign credit_next = credit_sum[CREDIT_BITS-1:0] - {{(CREDIT_BITS-1){1'b0}}, accept};
  assign credit_ok   = accept ? (credit_sum >= (CREDIT_BITS+1)'(2)) : (credit_sum != '0);

  // oldest protected position
  logic [15:0] front_distance;
  logic [15:0] back_distance;
  logic        take_back;
  logic        protect_valid_next;
  logic [15:0] protect_position_next;

  // The front guard is registered three times on its way to tready and the
  // back guard twice. A stale oldest position is never newer than the true
  // one, so the delay only adds margin. Both distances are registered before
  // the compare, which keeps the subtracts and the compare in separate cycles.
  assign front_distance = next_position - guard_end_q + REPLAY_REACH;
  assign back_distance  = next_position - back_oldest_pos;
  assign take_back      = back_valid_q & (~guard_valid_d | (back_distance_q > front_distance_q));

  assign protect_valid_next    = guard_valid_d | back_valid_q;
  assign protect_position_next = take_back ? back_position_q : guard_position_d;

  // history ring room for the next beat
  logic [15:0] room_distance_hold;
  logic [15:0] room_distance_step;
  logic        history_ok;

  assign room_distance_hold = next_position + 16'd4 - protect_position;
  assign room_distance_step = next_position + 16'd8 - protect_position;
  assign history_ok = ~protect_valid | (accept ? (room_distance_step <= 16'd4096) : (room_distance_hold <= 16'd4096));

  // record and enable
  logic record_open_next;
  logic start_allowed;
  logic tready_next;

  assign record_open_next = accept ? ~s_axis_tlast : record_open_q;
  assign start_allowed    = record_open_next | (ctl_enable & ctl_tables_valid);
  assign tready_next      = credit_ok & history_ok & start_allowed;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count       <= 2'd0;
      skid_write_index <= 1'b0;
      skid_read_index  <= 1'b0;
      tready_q         <= 1'b0;
      credit_count     <= CREDIT_BITS'(CREDITS);
      record_open_q    <= 1'b0;
      next_position    <= 16'd0;
      guard_valid_q    <= 1'b0;
      guard_end_q      <= REPLAY_REACH;
      guard_valid_d    <= 1'b0;
      guard_position_d <= 16'd0;
      front_distance_q <= 16'd0;
      back_valid_q     <= 1'b0;
      back_position_q  <= 16'd0;
      back_distance_q  <= 16'd0;
      protect_valid    <= 1'b0;
      protect_position <= 16'd0;
      stat_beat_q      <= 1'b0;
    end else begin
      guard_valid_q    <= guard_valid;
      guard_end_q      <= guard_end;
      guard_valid_d    <= guard_valid_q;
      guard_position_d <= guard_end_q - REPLAY_REACH;
      front_distance_q <= front_distance;
      back_valid_q     <= back_oldest_valid;
      back_position_q  <= back_oldest_pos;
      back_distance_q  <= back_distance;
      skid_count       <= skid_count + {1'b0, accept} - {1'b0, pop};
      skid_write_index <= skid_write_index ^ accept;
      skid_read_index  <= skid_read_index ^ pop;
      tready_q         <= tready_next;
      credit_count     <= credit_next;
      record_open_q    <= record_open_next;
      protect_valid    <= protect_valid_next;
      protect_position <= protect_position_next;
      stat_beat_q      <= accept;
      if (accept) begin
        next_position <= next_position + 16'd4;
      end
    end
  end

  // skid storage
  // The entry under the write index loads whenever tready is high and it is
  // free or popped at this edge, with or without tvalid, so that its clock
  // gate opens without any input port in the enable. A load that is not
  // accepted leaves the entry free, and a free entry is never popped.
  logic       skid_room;
  logic [1:0] skid_load;

  assign skid_room    = tready_q & (~skid_count[1] | pop);
  assign skid_load[0] = skid_room & ~skid_write_index;
  assign skid_load[1] = skid_room & skid_write_index;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (skid_load[e]) begin
        skid_data[e] <= s_axis_tdata;
        skid_keep[e] <= s_axis_tkeep;
        skid_last[e] <= s_axis_tlast;
        skid_tag[e]  <= s_axis_tuser;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Gated record tracking and history write
  // ---------------------------------------------------------------------------

  logic        first_q;
  logic [31:0] offset_q;
  logic [15:0] position_q;
  logic        hist_valid_q;
  logic [15:0] hist_position_q;
  logic [31:0] hist_data_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      first_q      <= 1'b1;
      offset_q     <= 32'd0;
      position_q   <= 16'd0;
      hist_valid_q <= 1'b0;
    end else begin
      hist_valid_q <= pop;
      if (pop) begin
        first_q    <= skid_last[skid_read_index];
        offset_q   <= skid_last[skid_read_index] ? 32'd0 : offset_q + 32'd4;
        position_q <= position_q + 16'd4;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pop) begin
      hist_position_q <= position_q;
      hist_data_q     <= skid_data[skid_read_index];
    end
  end

  // beat to the filter
  assign beat_valid      = pop;
  assign beat_valid_next = skid_count != 2'd0;
  assign beat_data       = skid_data[skid_read_index];
  assign beat_keep       = skid_keep[skid_read_index];
  assign beat_first      = first_q;
  assign beat_position   = position_q;
  assign beat_offset     = offset_q;
  assign beat_tag        = skid_tag[skid_read_index];

  assign hist_wr_valid      = hist_valid_q;
  assign hist_wr_valid_next = pop;
  assign hist_wr_pos        = hist_position_q;
  assign hist_wr_data       = hist_data_q;

  // The skid holds a beat that lands while this gate is closed, so the gate
  // opens on the skid's registered occupancy and no input port reaches it.
  assign enable_next = rst | tw_valid_next | bist_run_next | (skid_count != 2'd0);

  assign empty = (skid_count == 2'd0) & ~hist_valid_q & (credit_count == CREDIT_BITS'(CREDITS));

  // Demand on the region clock gate, any root gate of the unit opening
  assign clock_request = enable_next;

endmodule
