// =============================================================================
// jspf_bist.sv
// March C- memory test of every macro
// =============================================================================

module jspf_bist #(
  parameter int DFA_CONTEXTS = 2
) (
  input  logic                      clk,
  input  logic                      region_clk,
  output logic                      clock_request,
  input  logic                      rst,
  input  logic                      scan_en,

  // Start handshake
  input  logic                      bist_req,
  output logic                      bist_ack,
  output logic                      bist_error,

  // Refusal conditions
  input  logic                      ctl_enable,
  input  logic                      drained,

  // Common macro bus
  output logic                      bist_active,
  output logic                      bist_run_next,
  output logic                      bist_en,
  output logic                      bist_we,
  output logic [7:0]                bist_addr,
  output logic [127:0]              bist_wdata,
  output logic                      bist_rd_en,
  output logic [6:0]                bist_rd_addr,

  // Raw macro read data
  input  logic [4*64-1:0]           hash_rd_data,
  input  logic [2*128-1:0]          lit_rd_data,
  input  logic [4*64-1:0]           hist_rd_data,
  input  logic [DFA_CONTEXTS*128-1:0] dfa_rd_data,

  // Status
  output logic                      bist_busy,
  output logic                      bist_done,
  output logic                      bist_pass,
  output logic [12:0]               bist_result
);

  localparam int MACROS = 10 + DFA_CONTEXTS;

  logic              unused_enable;
  logic              gated_clk;
  logic              request_new;
  logic              refuse;

  // March position
  logic              running;
  logic [2:0]        element;
  logic [7:0]        step;
  logic              phase;
  logic [1:0]        drain;

  logic              two_ops;
  logic              descending;
  logic              op_write;
  logic              op_value;
  logic              last_step;
  logic              last_op;

  // Compare pipeline
  logic              pattern;
  logic              read_delayed;
  logic              hist_read_delayed;
  logic              expect_delayed;
  logic [MACROS-1:0] mismatch_now;
  logic [MACROS-1:0] mismatch;
  logic [MACROS-1:0] fail;

  // Root gate
  jspf_root_gate u_root_gate (
    .clk         (clk),
    .gate_clk    (region_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .enable_next (rst | bist_req | bist_ack | bist_busy),
    .enable      (unused_enable),
    .gated_clk   (gated_clk)
  );

  assign request_new = bist_req & !bist_ack;
  assign refuse      = ctl_enable | !drained | bist_busy;

  // Elements: 0 w0 up, 1 r0 w1 up, 2 r1 w0 up, 3 r0 w1 down, 4 r1 w0 down, 5 r0
  assign two_ops    = (element != 3'd0) & (element != 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign op_write   = (element == 3'd0) | (two_ops & phase);
  assign op_value   = ((element == 3'd1) | (element == 3'd3)) ? phase :
                      ((element == 3'd2) | (element == 3'd4)) ? !phase : 1'b0;
  assign last_step  = descending ? (step == 8'd0) : (step == 8'd255);
  assign last_op    = (element == 3'd5) & last_step;

  assign bist_wdata   = {128{pattern}};
  assign bist_rd_addr = bist_addr[6:0];

  // Start and sequence
  // Step s visits SRAM word {s[0], s[7:1]}, so the 128-word history banks
  // see each word twice in a row. Their read port acts only on the first
  // visit in the sweep direction, and the second visit rewrites the value
  // just written, so every history word gets a full march in both orders.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      bist_ack      <= 1'b0;
      bist_error    <= 1'b0;
      bist_busy     <= 1'b0;
      bist_active   <= 1'b0;
      bist_run_next <= 1'b0;
      running       <= 1'b0;
      element       <= '0;
      step          <= '0;
      phase         <= 1'b0;
      drain         <= '0;
      bist_done     <= 1'b0;
      bist_pass     <= 1'b0;
      bist_en       <= 1'b0;
      bist_we       <= 1'b0;
      bist_rd_en    <= 1'b0;
    end else begin
      if (request_new) begin
        bist_ack   <= 1'b1;
        bist_error <= refuse;
      end else if (bist_ack & !bist_req) begin
        bist_ack <= 1'b0;
      end

      if (request_new & !refuse) begin
        bist_busy     <= 1'b1;
        bist_active   <= 1'b1;
        bist_run_next <= 1'b1;
        running       <= 1'b1;
        element       <= '0;
        step          <= '0;
        phase         <= 1'b0;
        bist_done     <= 1'b0;
        bist_pass     <= 1'b0;
      end else if (running) begin
        if (last_op) begin
          running       <= 1'b0;
          bist_run_next <= 1'b0;
          drain         <= 2'd3;
        end else if (two_ops & !phase) begin
          phase <= 1'b1;
        end else if (last_step) begin
          phase   <= 1'b0;
          element <= element + 3'd1;
          step    <= ((element == 3'd2) | (element == 3'd3)) ? 8'd255 : 8'd0;
        end else begin
          phase <= 1'b0;
          step  <= descending ? step - 8'd1 : step + 8'd1;
        end
      end else if (drain != 2'd0) begin
        drain <= drain - 2'd1;
      end else if (bist_busy) begin
        bist_busy   <= 1'b0;
        bist_active <= 1'b0;
        bist_done   <= 1'b1;
        bist_pass   <= (fail == '0);
      end

      bist_en    <= running;
      bist_we    <= running & op_write;
      bist_rd_en <= running & !op_write & (step[0] == descending);
    end
  end

  // Bus address and pattern
  always_ff @(posedge gated_clk) begin
    if (running) begin
      bist_addr <= {step[0], step[7:1]};
      pattern   <= op_value;
    end
  end

  // Read compare, one cycle after the macro read
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      mismatch_now[index] = read_delayed &
        (expect_delayed ? !(&hash_rd_data[index*64 +: 64]) : |hash_rd_data[index*64 +: 64]);
    end
    for (int index = 0; index < 2; index++) begin
      mismatch_now[4 + index] = read_delayed &
        (expect_delayed ? !(&lit_rd_data[index*128 +: 128]) : |lit_rd_data[index*128 +: 128]);
    end
    for (int index = 0; index < 4; index++) begin
      mismatch_now[6 + index] = hist_read_delayed &
        (expect_delayed ? !(&hist_rd_data[index*64 +: 64]) : |hist_rd_data[index*64 +: 64]);
    end
    for (int index = 0; index < DFA_CONTEXTS; index++) begin
      mismatch_now[10 + index] = read_delayed &
        (expect_delayed ? !(&dfa_rd_data[index*128 +: 128]) : |dfa_rd_data[index*128 +: 128]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_delayed      <= 1'b0;
      hist_read_delayed <= 1'b0;
      expect_delayed    <= 1'b0;
      mismatch          <= '0;
      fail              <= '0;
    end else begin
      read_delayed      <= bist_en & !bist_we;
      hist_read_delayed <= bist_rd_en;
      expect_delayed    <= pattern;
      mismatch          <= mismatch_now;
      if (request_new & !refuse) begin
        fail <= '0;
      end else begin
        fail <= fail | mismatch;
      end
    end
  end

  assign bist_result = 13'(fail);

  // Demand on the region clock gate, any root gate of the unit opening
  assign clock_request = (rst | bist_req | bist_ack | bist_busy);

endmodule
