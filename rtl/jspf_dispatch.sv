// ============================================================================
// jspf_dispatch.sv
// DFA job queue, context assignment, oldest replay start
// ============================================================================

module jspf_dispatch #(
  parameter int DFA_CONTEXTS = 2
) (
  input  logic                          clk,
  input  logic                          region_clk,
  output logic                          clock_request,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          job_valid,
  input  logic                          job_valid_next,
  output logic                          job_ready,
  input  logic [15:0]                   job_end_pos,
  input  logic [15:0]                   job_start_pos,
  input  logic [31:0]                   job_offset,
  input  logic [15:0]                   job_tag,
  input  logic [15:0]                   job_rule,
  input  logic [7:0]                    job_state,

  output logic                          head_valid_next,
  output logic [15:0]                   head_start_pos,
  output logic [6:0]                    head_byte_last,
  output logic [3:0]                    head_word_last,
  output logic [31:0]                   head_offset,
  output logic [15:0]                   head_tag,
  output logic [15:0]                   head_rule,
  output logic [7:0]                    head_state,
  input  logic [DFA_CONTEXTS-1:0]       context_idle,
  input  logic [DFA_CONTEXTS-1:0]       context_open,
  output logic [DFA_CONTEXTS-1:0]       context_take,

  input  logic [DFA_CONTEXTS-1:0]       context_oldest_valid,
  input  logic [DFA_CONTEXTS-1:0][15:0] context_oldest_pos,
  output logic                          back_oldest_valid,
  output logic [15:0]                   back_oldest_pos,

  output logic                          dispatch_empty
);

  localparam int DEPTH       = 4;
  localparam int QUEUE_ITEMS = DEPTH + 1;
  localparam int FINAL_ITEMS = DFA_CONTEXTS + 2;

  // Ring positions compare as 13-bit signed differences. Every live replay
  // start lies within one 4 KB ring of the others.
  function automatic logic older(input logic [12:0] first, input logic [12:0] second);
    logic signed [12:0] difference;
    difference = signed'(first - second);
    return difference < 0;
  endfunction

  // root clock gate
  logic enable;
  logic gated_clk;
  logic enable_next;

  // queue storage
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic [DEPTH-1:0] entry_valid;
  logic [15:0] entry_start_pos [DEPTH];
  logic [6:0]  entry_byte_last [DEPTH];
  logic [3:0]  entry_word_last [DEPTH];
  logic [31:0] entry_offset [DEPTH];
  logic [15:0] entry_tag [DEPTH];
  logic [15:0] entry_rule [DEPTH];
  logic [7:0]  entry_state [DEPTH];

  logic        full;
  logic        head_valid;
  logic        push;
  logic        pop;
  logic        queue_oldest_valid;
  logic        unused_end_bits;
  logic [15:0] queue_oldest_pos;

  // queue flags
  assign full = (write_ptr[1:0] == read_ptr[1:0]) && (write_ptr[2] != read_ptr[2]);
  assign head_valid = write_ptr != read_ptr;
  assign job_ready = enable && !full;
  assign push = job_valid && job_ready;
  assign pop = |context_take;
  assign head_valid_next = head_valid || push;
  assign dispatch_empty = !head_valid;
  assign unused_end_bits = ^job_end_pos[15:7];

  // clock enable
  assign enable_next = rst
                    || job_valid_next
                    || head_valid_next
                    || queue_oldest_valid
                    || back_oldest_valid
                    || |context_oldest_valid;

  jspf_root_gate u_root_gate (
    .clk         (clk),
    .gate_clk    (region_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .enable_next (enable_next),
    .enable      (enable),
    .gated_clk   (gated_clk)
  );

  // queue pointers
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      entry_valid <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 3'd1;
        entry_valid[write_ptr[1:0]] <= 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 3'd1;
        entry_valid[read_ptr[1:0]] <= 1'b0;
      end
    end
  end

  // queue entries
  always_ff @(posedge gated_clk) begin
    if (push) begin
      entry_start_pos[write_ptr[1:0]] <= job_start_pos;
      entry_byte_last[write_ptr[1:0]] <= job_end_pos[6:0] - job_start_pos[6:0];
      entry_word_last[write_ptr[1:0]] <= job_end_pos[6:3] - job_start_pos[6:3];
      entry_offset[write_ptr[1:0]] <= job_offset;
      entry_tag[write_ptr[1:0]] <= job_tag;
      entry_rule[write_ptr[1:0]] <= job_rule;
      entry_state[write_ptr[1:0]] <= job_state;
    end
  end

  // head of queue
  assign head_start_pos = entry_start_pos[read_ptr[1:0]];
  assign head_byte_last = entry_byte_last[read_ptr[1:0]];
  assign head_word_last = entry_word_last[read_ptr[1:0]];
  assign head_offset = entry_offset[read_ptr[1:0]];
  assign head_tag = entry_tag[read_ptr[1:0]];
  assign head_rule = entry_rule[read_ptr[1:0]];
  assign head_state = entry_state[read_ptr[1:0]];

  // context assignment, idle contexts first
  always_comb begin
    logic assigned;
    assigned = 1'b0;
    context_take = '0;
    for (int index = 0; index < DFA_CONTEXTS; index++) begin
      if (head_valid && !assigned && context_idle[index]) begin
        context_take[index] = 1'b1;
        assigned = 1'b1;
      end
    end
    for (int index = 0; index < DFA_CONTEXTS; index++) begin
      if (head_valid && !assigned && context_open[index]) begin
        context_take[index] = 1'b1;
        assigned = 1'b1;
      end
    end
  end

  // Oldest replay start, two register stages. The arriving job enters both
  // stages directly, so the output covers it from the edge that lands it.
  logic [QUEUE_ITEMS-1:0]       queue_item_valid;
  logic [QUEUE_ITEMS-1:0][15:0] queue_item_pos;
  logic [QUEUE_ITEMS-1:0]       queue_item_wins;
  logic [15:0]                  queue_select_pos;

  // first stage items
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      queue_item_valid[index] = entry_valid[index];
      queue_item_pos[index] = entry_start_pos[index];
    end
    queue_item_valid[DEPTH] = push;
    queue_item_pos[DEPTH] = job_start_pos;
  end

  // first stage select
  always_comb begin
    queue_select_pos = '0;
    for (int first = 0; first < QUEUE_ITEMS; first++) begin
      queue_item_wins[first] = queue_item_valid[first];
      for (int second = 0; second < QUEUE_ITEMS; second++) begin
        if (second < first && queue_item_valid[second] && !older(queue_item_pos[first][12:0], queue_item_pos[second][12:0])) begin
          queue_item_wins[first] = 1'b0;
        end
        if (second > first && queue_item_valid[second] && older(queue_item_pos[second][12:0], queue_item_pos[first][12:0])) begin
          queue_item_wins[first] = 1'b0;
        end
      end
      queue_select_pos = queue_select_pos | ({16{queue_item_wins[first]}} & queue_item_pos[first]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      queue_oldest_valid <= 1'b0;
    end else begin
      queue_oldest_valid <= |queue_item_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (|queue_item_valid) begin
      queue_oldest_pos <= queue_select_pos;
    end
  end

  logic [FINAL_ITEMS-1:0]       final_item_valid;
  logic [FINAL_ITEMS-1:0][15:0] final_item_pos;
  logic [FINAL_ITEMS-1:0]       final_item_wins;
  logic [15:0]                  final_select_pos;

  // second stage items
  always_comb begin
    for (int index = 0; index < DFA_CONTEXTS; index++) begin
      final_item_valid[index] = context_oldest_valid[index];
      final_item_pos[index] = context_oldest_pos[index];
    end
    final_item_valid[DFA_CONTEXTS] = queue_oldest_valid;
    final_item_pos[DFA_CONTEXTS] = queue_oldest_pos;
    final_item_valid[DFA_CONTEXTS+1] = push;
    final_item_pos[DFA_CONTEXTS+1] = job_start_pos;
  end

  // second stage select
  always_comb begin
    final_select_pos = '0;
    for (int first = 0; first < FINAL_ITEMS; first++) begin
      final_item_wins[first] = final_item_valid[first];
      for (int second = 0; second < FINAL_ITEMS; second++) begin
        if (second < first && final_item_valid[second] && !older(final_item_pos[first][12:0], final_item_pos[second][12:0])) begin
          final_item_wins[first] = 1'b0;
        end
        if (second > first && final_item_valid[second] && older(final_item_pos[second][12:0], final_item_pos[first][12:0])) begin
          final_item_wins[first] = 1'b0;
        end
      end
      final_select_pos = final_select_pos | ({16{final_item_wins[first]}} & final_item_pos[first]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      back_oldest_valid <= 1'b0;
    end else begin
      back_oldest_valid <= |final_item_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (|final_item_valid) begin
      back_oldest_pos <= final_select_pos;
    end
  end

  // Demand on the region clock gate, any root gate of the unit opening
  assign clock_request = enable_next;

endmodule
