// ============================================================================
// jspf_vector_buffer.sv
// Beat-vector FIFO between filter and expander
// ============================================================================

module jspf_vector_buffer #(
  parameter int DEPTH = 17
) (
  input  logic        clk,
  input  logic        region_clk,
  output logic        clock_request,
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
  output logic [5:0]  out_bit_count,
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
  // Root clock gates
  // ---------------------------------------------------------------------------

  // Pointers and count behind the control gate. The entries have a gate of
  // their own that opens only on the edges at which a vector may land.

  // Every gate's instance name ends in root_gate, by which the layout places
  // root gates and their enable registers at the clock entry.
  logic                  common_next;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;

  assign common_next = rst | tw_valid_next | bist_run_next;

  logic enable;
  logic gated_clk;

  jspf_root_gate u_root_gate (
    .clk         (clk),
    .gate_clk    (region_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .enable_next (common_next | in_valid_next | out_valid_next),
    .enable      (enable),
    .gated_clk   (gated_clk)
  );

  logic storage_enable;
  logic storage_clk;

  jspf_root_gate u_storage_root_gate (
    .clk         (clk),
    .gate_clk    (region_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .enable_next (common_next | in_valid_next),
    .enable      (storage_enable),
    .gated_clk   (storage_clk)
  );

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  logic [31:0] entry_candidates [DEPTH];
  logic [5:0]  entry_bit_count  [DEPTH];
  logic [19:0] entry_hashes     [DEPTH];
  logic [87:0] entry_window     [DEPTH];
  logic [15:0] entry_position   [DEPTH];
  logic [31:0] entry_offset     [DEPTH];
  logic [15:0] entry_tag        [DEPTH];

  // The read side keeps a one-hot pointer: the head multiplexer needs no
  // decoder, and no read passes the end of the storage.
  logic [INDEX_BITS-1:0] write_index;
  logic [DEPTH-1:0]      read_select;

  logic push;
  logic pop;

  // Credits guarantee a free entry for every vector, so a write never waits.
  assign push = in_valid & enable & storage_enable;
  assign pop  = out_valid & out_ready;

  // Both neighbours of the count come from the register, so the late pop
  // only selects.
  logic [COUNT_BITS-1:0] count_up;
  logic [COUNT_BITS-1:0] count_down;

  assign count_up   = count + {{(COUNT_BITS-1){1'b0}}, 1'b1};
  assign count_down = count - {{(COUNT_BITS-1){1'b0}}, 1'b1};

  always_comb begin
    if (push & ~pop) begin
      count_next = count_up;
    end else if (~push & pop) begin
      count_next = count_down;
    end else begin
      count_next = count;
    end
  end

  // The candidate count is taken on the way in, which keeps it off the path
  // from the head to the expander slots.
  function automatic logic [5:0] bit_count(input logic [31:0] bits);
    bit_count = 6'd0;
    for (int n = 0; n < 32; n++) begin
      bit_count = bit_count + {5'd0, bits[n]};
    end
  endfunction

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    next_index = (index == INDEX_BITS'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  function automatic logic [DEPTH-1:0] next_select(input logic [DEPTH-1:0] select);
    next_select = {select[DEPTH-2:0], select[DEPTH-1]};
  endfunction

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_index <= '0;
      read_select <= DEPTH'(1);
      count       <= '0;
    end else begin
      count <= count_next;
      if (push) begin
        write_index <= next_index(write_index);
      end
      if (pop) begin
        read_select <= next_select(read_select);
      end
    end
  end

  always_ff @(posedge storage_clk) begin
    if (push) begin
      entry_candidates[write_index] <= in_candidates;
      entry_bit_count[write_index]  <= bit_count(in_candidates);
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
  // Nonzero count after the edge, taken without the count adder because it
  // feeds root enables. A closed gate pushes and pops nothing, so this is
  // exact and the expander opens only when it can load.
  assign out_valid_next = push | (count > COUNT_BITS'(1)) | ((count != '0) & ~pop);

  always_comb begin
    out_candidates = '0;
    out_bit_count  = '0;
    out_hashes     = '0;
    out_window     = '0;
    out_position   = '0;
    out_offset     = '0;
    out_tag        = '0;
    for (int e = 0; e < DEPTH; e++) begin
      out_candidates = out_candidates | ({32{read_select[e]}} & entry_candidates[e]);
      out_bit_count  = out_bit_count  | ({6{read_select[e]}} & entry_bit_count[e]);
      out_hashes     = out_hashes     | ({20{read_select[e]}} & entry_hashes[e]);
      out_window     = out_window     | ({88{read_select[e]}} & entry_window[e]);
      out_position   = out_position   | ({16{read_select[e]}} & entry_position[e]);
      out_offset     = out_offset     | ({32{read_select[e]}} & entry_offset[e]);
      out_tag        = out_tag        | ({16{read_select[e]}} & entry_tag[e]);
    end
  end

  assign oldest_valid    = count != '0;
  assign oldest_position = out_position;

  assign empty = count == '0;

  // Demand on the region clock gate, any root gate of the unit opening
  assign clock_request = (common_next | in_valid_next | out_valid_next)
                       | (common_next | in_valid_next);

endmodule
