// ============================================================================
// jspf_back.sv
// Back end: history, dispatch, DFA contexts, match output
// ============================================================================

module jspf_back #(
  parameter int DFA_CONTEXTS = 2
) (
  input  logic                           clk,
  input  logic                           east_clk,
  input  logic                           north_clk,
  output logic                           east_request,
  output logic                           north_request,
  input  logic                           rst,
  input  logic                           scan_en,

  input  logic                           job_valid,
  input  logic                           job_valid_next,
  output logic                           job_ready,
  input  logic [15:0]                    job_end_pos,
  input  logic [15:0]                    job_start_pos,
  input  logic [31:0]                    job_offset,
  input  logic [15:0]                    job_tag,
  input  logic [15:0]                    job_rule,
  input  logic [7:0]                     job_state,

  input  logic                           hist_wr_valid,
  input  logic                           hist_wr_valid_next,
  input  logic [15:0]                    hist_wr_pos,
  input  logic [31:0]                    hist_wr_data,

  output logic                           back_oldest_valid,
  output logic [15:0]                    back_oldest_pos,

  output logic [63:0]                    m_axis_tdata,
  output logic                           m_axis_tvalid,
  input  logic                           m_axis_tready,
  output logic                           m_axis_tlast,

  output logic                           back_empty,

  input  logic                           tw_valid,
  input  logic                           tw_valid_next,
  input  logic [2:0]                     tw_table,
  input  logic [7:0]                     tw_addr,
  input  logic [127:0]                   tw_data,

  input  logic                           bist_active,
  input  logic                           bist_run_next,
  input  logic                           bist_en,
  input  logic                           bist_we,
  input  logic [7:0]                     bist_addr,
  input  logic [127:0]                   bist_wdata,
  input  logic                           bist_rd_en,
  input  logic [6:0]                     bist_rd_addr,
  output logic [4*64-1:0]                bist_hist_rd_data,
  output logic [DFA_CONTEXTS*128-1:0]    bist_dfa_rd_data,

  output logic                           stat_match
);

  logic                    dispatch_request;
  logic                    history_request;
  logic [DFA_CONTEXTS-1:0] context_request;
  logic                    match_request;

  // dispatch to contexts
  logic                           head_valid_next;
  logic [15:0]                    head_start_pos;
  logic [6:0]                     head_byte_last;
  logic [3:0]                     head_word_last;
  logic [31:0]                    head_offset;
  logic [15:0]                    head_tag;
  logic [15:0]                    head_rule;
  logic [7:0]                     head_state;
  logic [DFA_CONTEXTS-1:0]        context_idle;
  logic [DFA_CONTEXTS-1:0]        context_open;
  logic [DFA_CONTEXTS-1:0]        context_take;
  logic [DFA_CONTEXTS-1:0]        context_oldest_valid;
  logic [DFA_CONTEXTS-1:0][15:0]  context_oldest_pos;
  logic [DFA_CONTEXTS-1:0]        context_empty;
  logic                           dispatch_empty;

  // contexts to history
  logic [DFA_CONTEXTS-1:0]        read_pending;
  logic [DFA_CONTEXTS-1:0]        read_request;
  logic [DFA_CONTEXTS-1:0][8:0]   read_word;
  logic [DFA_CONTEXTS-1:0]        read_grant;
  logic [DFA_CONTEXTS-1:0][63:0]  read_data;

  // contexts to maps
  logic [DFA_CONTEXTS-1:0][7:0]   class_byte;
  logic [DFA_CONTEXTS-1:0][3:0]   class_value;
  logic [DFA_CONTEXTS-1:0][7:0]   accept_state;
  logic [DFA_CONTEXTS-1:0]        accept_value;

  // contexts to match output
  logic [DFA_CONTEXTS-1:0]        result_pending;
  logic [DFA_CONTEXTS-1:0]        result_valid;
  logic [DFA_CONTEXTS-1:0][63:0]  result_record;
  logic [DFA_CONTEXTS-1:0]        result_grant;
  logic                           match_empty;

  jspf_dispatch #(
    .DFA_CONTEXTS (DFA_CONTEXTS)
  ) u_dispatch (
    .clk                  (clk),
    .region_clk           (east_clk),
    .clock_request        (dispatch_request),
    .rst                  (rst),
    .scan_en              (scan_en),
    .job_valid            (job_valid),
    .job_valid_next       (job_valid_next),
    .job_ready            (job_ready),
    .job_end_pos          (job_end_pos),
    .job_start_pos        (job_start_pos),
    .job_offset           (job_offset),
    .job_tag              (job_tag),
    .job_rule             (job_rule),
    .job_state            (job_state),
    .head_valid_next      (head_valid_next),
    .head_start_pos       (head_start_pos),
    .head_byte_last       (head_byte_last),
    .head_word_last       (head_word_last),
    .head_offset          (head_offset),
    .head_tag             (head_tag),
    .head_rule            (head_rule),
    .head_state           (head_state),
    .context_idle         (context_idle),
    .context_open         (context_open),
    .context_take         (context_take),
    .context_oldest_valid (context_oldest_valid),
    .context_oldest_pos   (context_oldest_pos),
    .back_oldest_valid    (back_oldest_valid),
    .back_oldest_pos      (back_oldest_pos),
    .dispatch_empty       (dispatch_empty)
  );

  jspf_history #(
    .DFA_CONTEXTS (DFA_CONTEXTS)
  ) u_history (
    .clk                (clk),
    .region_clk         (east_clk),
    .clock_request      (history_request),
    .rst                (rst),
    .scan_en            (scan_en),
    .hist_wr_valid      (hist_wr_valid),
    .hist_wr_valid_next (hist_wr_valid_next),
    .hist_wr_pos        (hist_wr_pos),
    .hist_wr_data       (hist_wr_data),
    .read_pending       (read_pending),
    .read_request       (read_request),
    .read_word          (read_word),
    .read_grant         (read_grant),
    .read_data          (read_data),
    .bist_active        (bist_active),
    .bist_run_next      (bist_run_next),
    .bist_en            (bist_en),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr[6:0]),
    .bist_wdata         (bist_wdata[63:0]),
    .bist_rd_en         (bist_rd_en),
    .bist_rd_addr       (bist_rd_addr),
    .bist_rd_data       (bist_hist_rd_data)
  );

  jspf_dfa_maps #(
    .DFA_CONTEXTS (DFA_CONTEXTS)
  ) u_maps (
    .clk           (clk),
    .region_clk    (north_clk),
    .clock_request (north_request),
    .rst           (rst),
    .scan_en       (scan_en),
    .tw_valid      (tw_valid),
    .tw_valid_next (tw_valid_next),
    .tw_table      (tw_table),
    .tw_addr       (tw_addr),
    .tw_data       (tw_data),
    .class_byte    (class_byte),
    .class_value   (class_value),
    .accept_state  (accept_state),
    .accept_value  (accept_value)
  );

  // DFA contexts
  for (genvar index = 0; index < DFA_CONTEXTS; index++) begin : g_context
    jspf_dfa_context u_context (
      .clk             (clk),
      .region_clk      (east_clk),
      .clock_request   (context_request[index]),
      .rst             (rst),
      .scan_en         (scan_en),
      .head_valid_next (head_valid_next),
      .take_idle       (context_idle[index]),
      .take_open       (context_open[index]),
      .take            (context_take[index]),
      .head_start_pos  (head_start_pos),
      .head_byte_last  (head_byte_last),
      .head_word_last  (head_word_last),
      .head_offset     (head_offset),
      .head_tag        (head_tag),
      .head_rule       (head_rule),
      .head_state      (head_state),
      .history_pending (read_pending[index]),
      .history_request (read_request[index]),
      .history_word    (read_word[index]),
      .history_grant   (read_grant[index]),
      .history_data    (read_data[index]),
      .class_byte      (class_byte[index]),
      .class_value     (class_value[index]),
      .accept_state    (accept_state[index]),
      .accept_value    (accept_value[index]),
      .result_pending  (result_pending[index]),
      .result_valid    (result_valid[index]),
      .result_record   (result_record[index]),
      .result_grant    (result_grant[index]),
      .oldest_valid    (context_oldest_valid[index]),
      .oldest_pos      (context_oldest_pos[index]),
      .context_empty   (context_empty[index]),
      .tw_valid        (tw_valid),
      .tw_valid_next   (tw_valid_next),
      .tw_table        (tw_table),
      .tw_addr         (tw_addr),
      .tw_data         (tw_data),
      .bist_active     (bist_active),
      .bist_run_next   (bist_run_next),
      .bist_en         (bist_en),
      .bist_we         (bist_we),
      .bist_addr       (bist_addr),
      .bist_wdata      (bist_wdata),
      .bist_rd_data    (bist_dfa_rd_data[128*index +: 128])
    );
  end

  jspf_match_out #(
    .DFA_CONTEXTS (DFA_CONTEXTS)
  ) u_match_out (
    .clk            (clk),
    .region_clk     (east_clk),
    .clock_request  (match_request),
    .rst            (rst),
    .scan_en        (scan_en),
    .result_pending (result_pending),
    .result_valid   (result_valid),
    .result_record  (result_record),
    .result_grant   (result_grant),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .match_empty    (match_empty),
    .stat_match     (stat_match)
  );

  assign back_empty = dispatch_empty && (&context_empty) && match_empty;

  // Region clock demand
  assign east_request = dispatch_request | history_request | (|context_request) | match_request;

endmodule
