// =============================================================================
// jspf_table_write.sv
// Core side of a table commit
// =============================================================================

module jspf_table_write
  import jspf_pkg::*;
(
  input  logic         clk,
  input  logic         region_clk,
  output logic         clock_request,
  input  logic         rst,
  input  logic         scan_en,

  // Commit handshake and staged row
  input  logic         commit_req,
  output logic         commit_ack,
  output logic         commit_error,
  input  logic [2:0]   tbl_select,
  input  logic [7:0]   tbl_addr,
  input  logic [7:0]   tbl_count,
  input  logic [127:0] tbl_data,

  // Refusal conditions
  input  logic         ctl_enable,
  input  logic         drained,
  input  logic         bist_busy,

  // Table write bus
  output logic         tw_valid,
  output logic         tw_valid_next,
  output logic [2:0]   tw_table,
  output logic [7:0]   tw_addr,
  output logic [127:0] tw_data
);

  logic       unused_enable;
  logic       gated_clk;
  logic       writing;
  logic [8:0] rows_left;
  logic       request_new;
  logic       refuse;

  // Root gate
  jspf_root_gate u_root_gate (
    .clk         (clk),
    .gate_clk    (region_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .enable_next (rst | commit_req | commit_ack | writing | tw_valid),
    .enable      (unused_enable),
    .gated_clk   (gated_clk)
  );

  // Row data stays in the control registers, which no write can change
  // until this commit is acknowledged.
  assign tw_data = tbl_data;

  assign request_new = commit_req & !commit_ack & !writing;
  assign refuse      = ctl_enable | !drained | bist_busy | (tbl_select > TABLE_SELECT_LAST);

  // Row sequencer
  // A request that drops before the acknowledge (control reset) stops the
  // rows that have not started yet.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      writing       <= 1'b0;
      rows_left     <= '0;
      tw_valid      <= 1'b0;
      tw_valid_next <= 1'b0;
      commit_ack    <= 1'b0;
      commit_error  <= 1'b0;
    end else begin
      tw_valid <= tw_valid_next;

      if (request_new & refuse) begin
        commit_ack   <= 1'b1;
        commit_error <= 1'b1;
      end else if (request_new) begin
        writing       <= 1'b1;
        rows_left     <= {1'b0, tbl_count} + 9'd1;
        tw_valid_next <= 1'b1;
      end else if (writing & !commit_req) begin
        writing       <= 1'b0;
        tw_valid_next <= 1'b0;
      end else if (writing & tw_valid_next) begin
        rows_left     <= rows_left - 9'd1;
        tw_valid_next <= (rows_left != 9'd1);
      end else if (writing) begin
        writing      <= 1'b0;
        commit_ack   <= 1'b1;
        commit_error <= 1'b0;
      end else if (commit_ack & !commit_req) begin
        commit_ack <= 1'b0;
      end
    end
  end

  // Row address and table
  always_ff @(posedge gated_clk) begin
    if (request_new) begin
      tw_table <= tbl_select;
      tw_addr  <= tbl_addr;
    end else if (tw_valid) begin
      tw_addr <= tw_addr + 8'd1;
    end
  end

  // Demand on the region clock gate, any root gate of the unit opening
  assign clock_request = (rst | commit_req | commit_ack | writing | tw_valid);

endmodule
