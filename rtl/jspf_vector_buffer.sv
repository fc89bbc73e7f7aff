// ============================================================================
// jspf_vector_buffer.sv
// Beat-vector FIFO between filter and expander
// ============================================================================

module jspf_vector_buffer #(
  parameter int DEPTH = 17
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        tw_valid_next,
  input  logic        bist_run_next,

  input  logic        in_valid,
  input  logic        in_valid_next,
  input  logic [31:0] in_candidates,
  input  logic [19:0] in_hashes,
  input  logic [87:0] in_window,
  input  logic [15:0] in_position,
  input  logic [31:0] in_offset,
  input  logic [15:0] in_tag,

  output logic        out_valid,
  output logic        out_valid_next,
  input  logic        out_ready,
  output logic [31:0] out_candidates,
  output logic [19:0] out_hashes,
  output logic [87:0] out_window,
  output logic [15:0] out_position,
  output logic [31:0] out_offset,
  output logic [15:0] out_tag,

  output logic        oldest_valid,
  output logic [15:0] oldest_position,
  output logic        empty
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Root clock gate
  // ---------------------------------------------------------------------------

  logic enable;
  logic enable_next;
  logic gated_clk;

  jspf_root_gate u_root_gate (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .enable_next (enable_next),
    .enable      (enable),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  logic [31:0] entry_candidates [DEPTH];
  logic [19:0] entry_hashes     [DEPTH];
  logic [87:0] entry_window     [DEPTH];
  logic [15:0] entry_position   [DEPTH];
  logic [31:0] entry_offset     [DEPTH];
  logic [15:0] entry_tag        [DEPTH];

  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;

  logic push;
  logic pop;

  // Credits guarantee a free entry for every vector, so a write never waits.
  assign push = in_valid & enable;
  assign pop  = out_valid & out_ready;

  assign count_next = count + {{(COUNT_BITS-1){1'b0}}, push} - {{(COUNT_BITS-1){1'b0}}, pop};

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    next_index = (index == INDEX_BITS'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      count <= count_next;
      if (push) begin
        write_index <= next_index(write_index);
      end
      if (pop) begin
        read_index <= next_index(read_index);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (push) begin
      entry_candidates[write_index] <= in_candidates;
      entry_hashes[write_index]     <= in_hashes;
      entry_window[write_index]     <= in_window;
      entry_position[write_index]   <= in_position;
      entry_offset[write_index]     <= in_offset;
      entry_tag[write_index]        <= in_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Head
  // ---------------------------------------------------------------------------

  assign out_valid      = (count != '0) & enable;
  // registered terms only, may lead the head by a cycle
  assign out_valid_next = (count != '0) | in_valid;
  assign out_candidates = entry_candidates[read_index];
  assign out_hashes     = entry_hashes[read_index];
  assign out_window     = entry_window[read_index];
  assign out_position   = entry_position[read_index];
  assign out_offset     = entry_offset[read_index];
  assign out_tag        = entry_tag[read_index];

  assign oldest_valid    = count != '0;
  assign oldest_position = entry_position[read_index];

  assign enable_next = rst | tw_valid_next | bist_run_next | in_valid_next | in_valid | (count != '0);

  assign empty = count == '0;

endmodule
