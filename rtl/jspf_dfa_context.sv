// ============================================================================
// jspf_dfa_context.sv
// DFA replay context with its own transition table
// ============================================================================

module jspf_dfa_context (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          head_valid_next,
  output logic          take_idle,
  output logic          take_open,
  input  logic          take,
  input  logic [15:0]   head_start_pos,
  input  logic [6:0]    head_byte_last,
  input  logic [3:0]    head_word_last,
  input  logic [31:0]   head_offset,
  input  logic [15:0]   head_tag,
  input  logic [15:0]   head_rule,
  input  logic [7:0]    head_state,

  output logic          history_pending,
  output logic          history_request,
  output logic [8:0]    history_word,
  input  logic          history_grant,
  input  logic [63:0]   history_data,

  output logic [7:0]    class_byte,
  input  logic [3:0]    class_value,
  output logic [7:0]    accept_state,
  input  logic          accept_value,

  output logic          result_pending,
  output logic          result_valid,
  output logic [63:0]   result_record,
  input  logic          result_grant,

  output logic          oldest_valid,
  output logic [15:0]   oldest_pos,
  output logic          context_empty,

  input  logic          tw_valid,
  input  logic          tw_valid_next,
  input  logic [2:0]    tw_table,
  input  logic [7:0]    tw_addr,
  input  logic [127:0]  tw_data,

  input  logic          bist_active,
  input  logic          bist_run_next,
  input  logic          bist_en,
  input  logic          bist_we,
  input  logic [7:0]    bist_addr,
  input  logic [127:0]  bist_wdata,
  output logic [127:0]  bist_rd_data
);

  localparam int FIFO_DEPTH = 4;

  function automatic logic older(input logic [12:0] first, input logic [12:0] second);
    logic signed [12:0] difference;
    difference = signed'(first - second);
    return difference < 0;
  endfunction

  // root clock gate
  logic enable;
  logic gated_clk;
  logic enable_next;
  logic busy;

  // job slots
  logic [1:0]  load_ptr;
  logic [1:0]  fetch_ptr;
  logic [1:0]  feed_ptr;
  logic [1:0]  loop_ptr;
  logic [1:0]  slot_count;
  logic [15:0] slot_start_pos [2];
  logic [6:0]  slot_byte_last [2];
  logic [3:0]  slot_word_last [2];
  logic [31:0] slot_offset [2];
  logic [15:0] slot_tag [2];
  logic [15:0] slot_rule [2];
  logic [7:0]  slot_state [2];

  // history fetch
  logic        fetch_active;
  logic [8:0]  fetch_word;
  logic [3:0]  fetch_left;
  logic [8:0]  fetch_word_now;
  logic [3:0]  fetch_left_now;
  logic        fetch_slot;
  logic [2:0]  reserved;
  logic        inflight;

  // word buffer
  logic [63:0] fifo_word [FIFO_DEPTH];
  logic [2:0]  fifo_write_ptr;
  logic [2:0]  fifo_read_ptr;
  logic        fifo_has_word;
  logic [63:0] fifo_head;

  // byte feed
  logic        feed_active;
  logic [2:0]  feed_index;
  logic [6:0]  feed_left;
  logic [2:0]  feed_index_now;
  logic [6:0]  feed_left_now;
  logic        feed_slot;
  logic        feed_last;
  logic        feed_go;
  logic        feed_pop;

  // byte stage
  logic        byte_valid;
  logic [7:0]  byte_value;
  logic        byte_last;
  logic        byte_move;

  // class stage
  logic        class_valid;
  logic [15:0] class_select;
  logic        class_last;
  logic        class_free;

  // transition loop
  logic         loop_run;
  logic         loop_slot;
  logic [7:0]   state_reg;
  logic [127:0] dfa_data;
  logic [7:0]   dfa_address;
  logic         dfa_read;
  logic [7:0]   next_state;
  logic [7:0]   start_state;
  logic         fire;
  logic         fire_last;
  logic         start_idle;
  logic         start_chain;
  logic         select_next;
  logic         select_start;

  // result stages
  logic        final_valid;
  logic [7:0]  final_state;
  logic [31:0] final_offset;
  logic [15:0] final_tag;
  logic [15:0] final_rule;
  logic        final_move;
  logic        record_load;

  // clock enable
  assign busy = (slot_count != 2'd0) || final_valid || result_valid;
  assign enable_next = rst
                    || tw_valid_next
                    || bist_run_next
                    || head_valid_next
                    || busy;

  jspf_root_gate u_root_gate (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .enable_next (enable_next),
    .enable      (enable),
    .gated_clk   (gated_clk)
  );

  // slot occupancy
  assign slot_count = load_ptr - loop_ptr;
  assign take_idle = enable && (slot_count == 2'd0);
  assign take_open = enable && (slot_count == 2'd1) && (fetch_ptr == load_ptr);
  assign history_pending = (slot_count != 2'd0) || take;
  assign context_empty = (slot_count == 2'd0) && !final_valid && !result_valid;

  // job slot load
  always_ff @(posedge gated_clk) begin
    if (take) begin
      slot_start_pos[load_ptr[0]] <= head_start_pos;
      slot_byte_last[load_ptr[0]] <= head_byte_last;
      slot_word_last[load_ptr[0]] <= head_word_last;
      slot_offset[load_ptr[0]] <= head_offset;
      slot_tag[load_ptr[0]] <= head_tag;
      slot_rule[load_ptr[0]] <= head_rule;
      slot_state[load_ptr[0]] <= head_state;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      load_ptr <= '0;
    end else if (take) begin
      load_ptr <= load_ptr + 2'd1;
    end
  end

  // history word fetch
  assign fetch_slot = fetch_ptr[0];
  assign fetch_word_now = fetch_active ? fetch_word : slot_start_pos[fetch_slot][11:3];
  assign fetch_left_now = fetch_active ? fetch_left : slot_word_last[fetch_slot];
  assign history_request = (fetch_ptr != load_ptr) && !reserved[2];
  assign history_word = fetch_word_now;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      fetch_ptr <= '0;
      fetch_active <= 1'b0;
      inflight <= 1'b0;
    end else begin
      inflight <= history_grant;
      if (history_grant) begin
        if (fetch_left_now == 4'd0) begin
          fetch_ptr <= fetch_ptr + 2'd1;
          fetch_active <= 1'b0;
        end else begin
          fetch_active <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (history_grant) begin
      fetch_word <= fetch_word_now + 9'd1;
      fetch_left <= fetch_left_now - 4'd1;
    end
  end

  // words granted and not yet consumed
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      reserved <= '0;
    end else if (history_grant && !feed_pop) begin
      reserved <= reserved + 3'd1;
    end else if (!history_grant && feed_pop) begin
      reserved <= reserved - 3'd1;
    end
  end

  // word buffer
  assign fifo_has_word = fifo_write_ptr != fifo_read_ptr;
  assign fifo_head = fifo_word[fifo_read_ptr[1:0]];

  always_ff @(posedge gated_clk) begin
    if (inflight) begin
      fifo_word[fifo_write_ptr[1:0]] <= history_data;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      fifo_write_ptr <= '0;
      fifo_read_ptr <= '0;
    end else begin
      if (inflight) begin
        fifo_write_ptr <= fifo_write_ptr + 3'd1;
      end
      if (feed_pop) begin
        fifo_read_ptr <= fifo_read_ptr + 3'd1;
      end
    end
  end

  // byte feed
  assign feed_slot = feed_ptr[0];
  assign feed_index_now = feed_active ? feed_index : slot_start_pos[feed_slot][2:0];
  assign feed_left_now = feed_active ? feed_left : slot_byte_last[feed_slot];
  assign feed_last = feed_left_now == 7'd0;
  assign byte_move = byte_valid && class_free;
  assign feed_go = fifo_has_word && (!byte_valid || byte_move);
  assign feed_pop = feed_go && (feed_last || (feed_index_now == 3'd7));

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      feed_ptr <= '0;
      feed_active <= 1'b0;
    end else if (feed_go) begin
      if (feed_last) begin
        feed_ptr <= feed_ptr + 2'd1;
        feed_active <= 1'b0;
      end else begin
        feed_active <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (feed_go) begin
      feed_index <= feed_index_now + 3'd1;
      feed_left <= feed_left_now - 7'd1;
    end
  end

  // byte stage
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      byte_valid <= 1'b0;
    end else if (feed_go) begin
      byte_valid <= 1'b1;
    end else if (byte_move) begin
      byte_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (feed_go) begin
      byte_value <= fifo_head[8*feed_index_now +: 8];
      byte_last <= feed_last;
    end
  end

  // class lookup stage
  assign class_byte = byte_value;
  assign class_free = !class_valid || fire;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      class_valid <= 1'b0;
    end else if (byte_move) begin
      class_valid <= 1'b1;
    end else if (fire) begin
      class_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (byte_move) begin
      class_select <= 16'd1 << class_value;
      class_last <= byte_last;
    end
  end

  // Transition loop. Read data reaches the address pins only through the
  // one-hot select and the address mux, and every select is registered.
  assign loop_slot = loop_ptr[0];
  assign fire = loop_run && class_valid && !(class_last && final_valid && result_valid);
  assign fire_last = fire && class_last;
  assign start_idle = !loop_run && (slot_count != 2'd0) && (byte_valid || class_valid);
  assign start_chain = fire_last && (slot_count == 2'd2);
  assign select_next = fire && !class_last;
  assign select_start = start_idle || start_chain;
  assign start_state = slot_state[loop_run ? !loop_slot : loop_slot];

  // next state by class
  always_comb begin
    next_state = '0;
    for (int class_index = 0; class_index < 16; class_index++) begin
      next_state = next_state | (dfa_data[8*class_index +: 8] & {8{class_select[class_index]}});
    end
  end

  // address mux, hold on pause
  always_comb begin
    if (select_next) begin
      dfa_address = next_state;
    end else if (select_start) begin
      dfa_address = start_state;
    end else begin
      dfa_address = state_reg;
    end
  end

  assign dfa_read = select_start || (loop_run && !fire_last);

  always_ff @(posedge gated_clk) begin
    if (dfa_read) begin
      state_reg <= dfa_address;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      loop_run <= 1'b0;
      loop_ptr <= '0;
    end else begin
      if (fire_last) begin
        loop_run <= slot_count == 2'd2;
        loop_ptr <= loop_ptr + 2'd1;
      end else if (start_idle) begin
        loop_run <= 1'b1;
      end
    end
  end

  jspf_sram_256x128 u_dfa (
    .clk         (gated_clk),
    .scan_en     (scan_en),
    .rd_en       (dfa_read),
    .rd_addr     (dfa_address),
    .rd_data     (dfa_data),
    .tw_en       (tw_valid && (tw_table == 3'd2)),
    .tw_addr     (tw_addr),
    .tw_data     (tw_data),
    .bist_active (bist_active),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  assign bist_rd_data = dfa_data;

  // final state and accept lookup
  assign accept_state = final_state;
  assign final_move = final_valid && (!accept_value || !result_valid || result_grant);
  assign record_load = final_valid && accept_value && (!result_valid || result_grant);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      final_valid <= 1'b0;
    end else if (fire_last) begin
      final_valid <= 1'b1;
    end else if (final_move) begin
      final_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fire_last) begin
      final_state <= next_state;
      final_offset <= slot_offset[loop_slot];
      final_tag <= slot_tag[loop_slot];
      final_rule <= slot_rule[loop_slot];
    end
  end

  // match record
  assign result_pending = final_valid || result_valid;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else if (record_load) begin
      result_valid <= 1'b1;
    end else if (result_grant) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (record_load) begin
      result_record <= {final_tag, final_rule, final_offset};
    end
  end

  // oldest replay start of the held jobs
  logic        oldest_first_live;
  logic        oldest_second_live;
  logic [15:0] oldest_first_pos;
  logic [15:0] oldest_second_pos;

  assign oldest_first_live = slot_count != 2'd0;
  assign oldest_second_live = slot_count == 2'd2;
  assign oldest_first_pos = slot_start_pos[loop_slot];
  assign oldest_second_pos = slot_start_pos[!loop_slot];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      oldest_valid <= 1'b0;
    end else begin
      oldest_valid <= oldest_first_live;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (oldest_second_live && older(oldest_second_pos[12:0], oldest_first_pos[12:0])) begin
      oldest_pos <= oldest_second_pos;
    end else begin
      oldest_pos <= oldest_first_pos;
    end
  end

endmodule
