// ============================================================================
// jspf_cand_queue.sv
// Sixteen-entry candidate queue, two in and two out
// ============================================================================

module jspf_cand_queue (
  input  logic        clk,
  input  logic        region_clk,
  output logic        clock_request,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        tw_valid_next,
  input  logic        bist_run_next,

  input  logic [1:0]  in_count,
  input  logic        in_valid_next,
  output logic [4:0]  in_free,
  input  logic [2:0]  in_bucket   [2],
  input  logic [4:0]  in_hash     [2],
  input  logic [63:0] in_bytes    [2],
  input  logic [15:0] in_position [2],
  input  logic [31:0] in_offset   [2],
  input  logic [15:0] in_tag      [2],

  output logic [1:0]  out_available,
  output logic        out_valid_next,
  input  logic [1:0]  out_count,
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

  localparam int DEPTH = 16;

  // ---------------------------------------------------------------------------
  // Root clock gates
  // ---------------------------------------------------------------------------

  // Pointers and count behind the control gate, the entries behind a gate
  // that opens only on the edges at which a candidate may land.

  // Every gate's instance name ends in root_gate, by which the layout places
  // root gates and their enable registers at the clock entry.
  logic       common_next;
  logic [4:0] count;
  logic [4:0] count_next;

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

  logic [2:0]  entry_bucket   [DEPTH];
  logic [4:0]  entry_hash     [DEPTH];
  logic [63:0] entry_bytes    [DEPTH];
  logic [15:0] entry_position [DEPTH];
  logic [31:0] entry_offset   [DEPTH];
  logic [15:0] entry_tag      [DEPTH];

  logic [3:0] write_index;
  logic [3:0] read_index;

  // Pushes are sized by in_free and pops by out_available, both taken from
  // the registered count, so a push and a pop in one cycle never collide.
  assign count_next = count + {3'd0, in_count} - {3'd0, out_count};

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_index <= 4'd0;
      read_index  <= 4'd0;
      count       <= 5'd0;
    end else begin
      write_index <= write_index + {2'd0, in_count};
      read_index  <= read_index + {2'd0, out_count};
      count       <= count_next;
    end
  end

  always_ff @(posedge storage_clk) begin
    for (int n = 0; n < 2; n++) begin
      if (in_count > 2'(n)) begin
        entry_bucket[write_index + 4'(n)]   <= in_bucket[n];
        entry_hash[write_index + 4'(n)]     <= in_hash[n];
        entry_bytes[write_index + 4'(n)]    <= in_bytes[n];
        entry_position[write_index + 4'(n)] <= in_position[n];
        entry_offset[write_index + 4'(n)]   <= in_offset[n];
        entry_tag[write_index + 4'(n)]      <= in_tag[n];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Heads and flow control
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      out_bucket[n]   = entry_bucket[read_index + 4'(n)];
      out_hash[n]     = entry_hash[read_index + 4'(n)];
      out_bytes[n]    = entry_bytes[read_index + 4'(n)];
      out_position[n] = entry_position[read_index + 4'(n)];
      out_offset[n]   = entry_offset[read_index + 4'(n)];
      out_tag[n]      = entry_tag[read_index + 4'(n)];
    end
  end

  always_comb begin
    in_free       = 5'd0;
    out_available = 2'd0;
    if (enable & storage_enable) begin
      in_free = 5'(DEPTH) - count;
    end
    if (enable) begin
      out_available = (count >= 5'd2) ? 2'd2 : count[1:0];
    end
  end

  // Nonzero count after the edge, taken without the count adder because it
  // feeds root enables. Pops never exceed the count, and a closed gate
  // pushes and pops nothing, so this is exact.
  assign out_valid_next = (in_count != 2'd0) | (count > {3'd0, out_count});

  assign oldest_valid    = count != 5'd0;
  assign oldest_position = entry_position[read_index];

  assign empty = count == 5'd0;

  // Demand on the region clock gate, any root gate of the unit opening
  assign clock_request = (common_next | in_valid_next | out_valid_next)
                       | (common_next | in_valid_next);

endmodule
