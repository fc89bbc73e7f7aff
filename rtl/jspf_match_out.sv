// ============================================================================
// jspf_match_out.sv
// Match record FIFO and AXI4-Stream master
// ============================================================================

module jspf_match_out #(
  parameter int DFA_CONTEXTS = 2
) (
  input  logic                          clk,
  input  logic                          region_clk,
  output logic                          clock_request,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic [DFA_CONTEXTS-1:0]       result_pending,
  input  logic [DFA_CONTEXTS-1:0]       result_valid,
  input  logic [DFA_CONTEXTS-1:0][63:0] result_record,
  output logic [DFA_CONTEXTS-1:0]       result_grant,

  output logic [63:0]                   m_axis_tdata,
  output logic                          m_axis_tvalid,
  input  logic                          m_axis_tready,
  output logic                          m_axis_tlast,

  output logic                          match_empty,
  output logic                          stat_match
);

  localparam int DEPTH = 4;
  localparam int INDEX_WIDTH = (DFA_CONTEXTS > 1) ? $clog2(DFA_CONTEXTS) : 1;

  // root clock gate
  logic enable;
  logic gated_clk;
  logic enable_next;

  // record FIFO
  logic [63:0] fifo_record [DEPTH];
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic        fifo_full;
  logic        fifo_has_record;
  logic        push;
  logic [63:0] push_record;

  // output register
  logic        out_valid;
  logic        port_valid;
  logic        port_last;
  logic [63:0] out_record;
  logic        transfer;
  logic        out_load;

  // round-robin pick
  logic [INDEX_WIDTH-1:0]  last_grant;
  logic [INDEX_WIDTH-1:0]  pick_index;
  logic [DFA_CONTEXTS-1:0] pick;

  assign fifo_has_record = write_ptr != read_ptr;
  assign fifo_full = (write_ptr[1:0] == read_ptr[1:0]) && (write_ptr[2] != read_ptr[2]);

  // clock enable
  assign enable_next = rst
                    || |result_pending
                    || fifo_has_record
                    || out_valid;

  jspf_root_gate u_root_gate (
    .clk         (clk),
    .gate_clk    (region_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .enable_next (enable_next),
    .enable      (enable),
    .gated_clk   (gated_clk)
  );

  // Context pick, after the last granted. Contexts are visited by constant
  // index, so no read passes the end of result_valid.
  always_comb begin
    logic found;
    int   candidate;
    found = 1'b0;
    pick = '0;
    pick_index = last_grant;
    for (int step = 1; step <= DFA_CONTEXTS; step++) begin
      candidate = int'(last_grant) + step;
      if (candidate >= DFA_CONTEXTS) begin
        candidate = candidate - DFA_CONTEXTS;
      end
      for (int index = 0; index < DFA_CONTEXTS; index++) begin
        if (!found && (candidate == index) && result_valid[index]) begin
          found = 1'b1;
          pick[index] = 1'b1;
          pick_index = INDEX_WIDTH'(index);
        end
      end
    end
  end

  assign result_grant = pick & {DFA_CONTEXTS{enable && !fifo_full}};
  assign push = |result_grant;

  always_comb begin
    push_record = '0;
    for (int index = 0; index < DFA_CONTEXTS; index++) begin
      push_record = push_record | ({64{pick[index]}} & result_record[index]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      last_grant <= '0;
    end else if (push) begin
      last_grant <= pick_index;
    end
  end

  // FIFO write and read
  always_ff @(posedge gated_clk) begin
    if (push) begin
      fifo_record[write_ptr[1:0]] <= push_record;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (out_load) begin
        read_ptr <= read_ptr + 3'd1;
      end
    end
  end

  // output register
  assign transfer = m_axis_tvalid && m_axis_tready;
  assign out_load = fifo_has_record && (!out_valid || transfer);

  // port_valid and port_last copy out_valid, one for each stream port, so
  // the port paths carry no internal load.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      port_valid <= 1'b0;
      port_last  <= 1'b0;
    end else if (out_load) begin
      out_valid  <= 1'b1;
      port_valid <= 1'b1;
      port_last  <= 1'b1;
    end else if (transfer) begin
      out_valid  <= 1'b0;
      port_valid <= 1'b0;
      port_last  <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (out_load) begin
      out_record <= fifo_record[read_ptr[1:0]];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stat_match <= 1'b0;
    end else begin
      stat_match <= transfer;
    end
  end

  // stream outputs
  assign m_axis_tvalid = port_valid && !rst;
  assign m_axis_tlast = port_last && !rst;
  assign m_axis_tdata = out_record;
  assign match_empty = !fifo_has_record && !out_valid;

  // Demand on the region clock gate, any root gate of the unit opening
  assign clock_request = enable_next;

endmodule
