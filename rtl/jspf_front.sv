// ============================================================================
// jspf_front.sv
// Ingress, filter, candidate queue and confirm lanes
// ============================================================================

module jspf_front (
  input  logic           clk,
  input  logic           west_clk,
  input  logic           south_clk,
  output logic           west_request,
  output logic           south_request,
  input  logic           rst,
  input  logic           scan_en,

  input  logic [31:0]    s_axis_tdata,
  input  logic [3:0]     s_axis_tkeep,
  input  logic           s_axis_tlast,
  input  logic [15:0]    s_axis_tuser,
  input  logic           s_axis_tvalid,
  output logic           s_axis_tready,

  input  logic           ctl_enable,
  input  logic           ctl_tables_valid,
  output logic           record_open,
  output logic           front_empty,

  output logic           job_valid,
  output logic           job_valid_next,
  input  logic           job_ready,
  output logic [15:0]    job_end_pos,
  output logic [15:0]    job_start_pos,
  output logic [31:0]    job_offset,
  output logic [15:0]    job_tag,
  output logic [15:0]    job_rule,
  output logic [7:0]     job_state,

  output logic           hist_wr_valid,
  output logic           hist_wr_valid_next,
  output logic [15:0]    hist_wr_pos,
  output logic [31:0]    hist_wr_data,

  input  logic           back_oldest_valid,
  input  logic [15:0]    back_oldest_pos,

  input  logic           tw_valid,
  input  logic           tw_valid_next,
  input  logic [2:0]     tw_table,
  input  logic [7:0]     tw_addr,
  input  logic [127:0]   tw_data,

  input  logic           bist_active,
  input  logic           bist_run_next,
  input  logic           bist_en,
  input  logic           bist_we,
  input  logic [7:0]     bist_addr,
  input  logic [127:0]   bist_wdata,
  output logic [4*64-1:0]  bist_hash_rd_data,
  output logic [2*128-1:0] bist_lit_rd_data,

  output logic           stat_beat,
  output logic [1:0]     stat_candidates,
  output logic           stat_confirmed
);

  logic ingress_request;
  logic filter_request;
  logic vector_request;
  logic expander_request;
  logic queue_request;
  logic confirm_request;

  // Vector buffer depth: the 9-cycle credit loop plus 8 vectors of slack.
  localparam int VECTOR_DEPTH = 17;
  localparam int JOB_DEPTH    = 6;

  // Oldest byte a job can read: 7 literal bytes and 64 replay bytes back.
  localparam logic [15:0] REPLAY_REACH = 16'd71;

  // ---------------------------------------------------------------------------
  // Ingress
  // ---------------------------------------------------------------------------

  logic        beat_valid;
  logic        beat_valid_next;
  logic        beat_ready;
  logic [31:0] beat_data;
  logic [3:0]  beat_keep;
  logic        beat_first;
  logic [15:0] beat_position;
  logic [31:0] beat_offset;
  logic [15:0] beat_tag;

  logic        filter_credit_return;
  logic        expander_credit_return;
  logic        guard_valid;
  logic [15:0] guard_end;
  logic        ingress_empty;

  jspf_ingress #(
    .CREDITS      (VECTOR_DEPTH),
    .REPLAY_REACH (REPLAY_REACH)
  ) u_ingress (
    .clk                    (clk),
    .region_clk             (west_clk),
    .clock_request          (ingress_request),
    .rst                    (rst),
    .scan_en                (scan_en),
    .tw_valid_next          (tw_valid_next),
    .bist_run_next          (bist_run_next),
    .s_axis_tdata           (s_axis_tdata),
    .s_axis_tkeep           (s_axis_tkeep),
    .s_axis_tlast           (s_axis_tlast),
    .s_axis_tuser           (s_axis_tuser),
    .s_axis_tvalid          (s_axis_tvalid),
    .s_axis_tready          (s_axis_tready),
    .ctl_enable             (ctl_enable),
    .ctl_tables_valid       (ctl_tables_valid),
    .record_open            (record_open),
    .beat_valid             (beat_valid),
    .beat_valid_next        (beat_valid_next),
    .beat_ready             (beat_ready),
    .beat_data              (beat_data),
    .beat_keep              (beat_keep),
    .beat_first             (beat_first),
    .beat_position          (beat_position),
    .beat_offset            (beat_offset),
    .beat_tag               (beat_tag),
    .filter_credit_return   (filter_credit_return),
    .expander_credit_return (expander_credit_return),
    .guard_valid            (guard_valid),
    .guard_end              (guard_end),
    .back_oldest_valid      (back_oldest_valid),
    .back_oldest_pos        (back_oldest_pos),
    .hist_wr_valid          (hist_wr_valid),
    .hist_wr_valid_next     (hist_wr_valid_next),
    .hist_wr_pos            (hist_wr_pos),
    .hist_wr_data           (hist_wr_data),
    .empty                  (ingress_empty),
    .stat_beat              (stat_beat)
  );

  // ---------------------------------------------------------------------------
  // Filter
  // ---------------------------------------------------------------------------

  logic        vector_valid;
  logic        vector_valid_next;
  logic [31:0] vector_candidates;
  logic [19:0] vector_hashes;
  logic [87:0] vector_window;
  logic [15:0] vector_position;
  logic [31:0] vector_offset;
  logic [15:0] vector_tag;
  logic        filter_oldest_valid;
  logic [15:0] filter_oldest_position;
  logic        filter_empty;

  jspf_filter u_filter (
    .clk               (clk),
    .region_clk        (west_clk),
    .clock_request     (filter_request),
    .rst               (rst),
    .scan_en           (scan_en),
    .tw_valid          (tw_valid),
    .tw_valid_next     (tw_valid_next),
    .tw_table          (tw_table),
    .tw_addr           (tw_addr),
    .tw_data           (tw_data[63:0]),
    .bist_active       (bist_active),
    .bist_run_next     (bist_run_next),
    .bist_en           (bist_en),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_wdata        (bist_wdata[63:0]),
    .bist_hash_rd_data (bist_hash_rd_data),
    .beat_valid        (beat_valid),
    .beat_valid_next   (beat_valid_next),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data),
    .beat_keep         (beat_keep),
    .beat_first        (beat_first),
    .beat_position     (beat_position),
    .beat_offset       (beat_offset),
    .beat_tag          (beat_tag),
    .vector_valid      (vector_valid),
    .vector_valid_next (vector_valid_next),
    .vector_candidates (vector_candidates),
    .vector_hashes     (vector_hashes),
    .vector_window     (vector_window),
    .vector_position   (vector_position),
    .vector_offset     (vector_offset),
    .vector_tag        (vector_tag),
    .credit_return     (filter_credit_return),
    .oldest_valid      (filter_oldest_valid),
    .oldest_position   (filter_oldest_position),
    .empty             (filter_empty)
  );

  // ---------------------------------------------------------------------------
  // Vector buffer
  // ---------------------------------------------------------------------------

  logic        buffered_valid;
  logic        buffered_valid_next;
  logic        buffered_ready;
  logic [31:0] buffered_candidates;
  logic [5:0]  buffered_bit_count;
  logic [19:0] buffered_hashes;
  logic [87:0] buffered_window;
  logic [15:0] buffered_position;
  logic [31:0] buffered_offset;
  logic [15:0] buffered_tag;
  logic        buffer_oldest_valid;
  logic [15:0] buffer_oldest_position;
  logic        buffer_empty;

  jspf_vector_buffer #(
    .DEPTH (VECTOR_DEPTH)
  ) u_vector_buffer (
    .clk             (clk),
    .region_clk      (west_clk),
    .clock_request   (vector_request),
    .rst             (rst),
    .scan_en         (scan_en),
    .tw_valid_next   (tw_valid_next),
    .bist_run_next   (bist_run_next),
    .in_valid        (vector_valid),
    .in_valid_next   (vector_valid_next),
    .in_candidates   (vector_candidates),
    .in_hashes       (vector_hashes),
    .in_window       (vector_window),
    .in_position     (vector_position),
    .in_offset       (vector_offset),
    .in_tag          (vector_tag),
    .out_valid       (buffered_valid),
    .out_valid_next  (buffered_valid_next),
    .out_ready       (buffered_ready),
    .out_candidates  (buffered_candidates),
    .out_bit_count   (buffered_bit_count),
    .out_hashes      (buffered_hashes),
    .out_window      (buffered_window),
    .out_position    (buffered_position),
    .out_offset      (buffered_offset),
    .out_tag         (buffered_tag),
    .oldest_valid    (buffer_oldest_valid),
    .oldest_position (buffer_oldest_position),
    .empty           (buffer_empty)
  );

  // ---------------------------------------------------------------------------
  // Expander
  // ---------------------------------------------------------------------------

  logic [4:0]  queue_free;
  logic [1:0]  expanded_count;
  logic        expanded_valid_next;
  logic [2:0]  expanded_bucket   [2];
  logic [4:0]  expanded_hash     [2];
  logic [63:0] expanded_bytes    [2];
  logic [15:0] expanded_position [2];
  logic [31:0] expanded_offset   [2];
  logic [15:0] expanded_tag      [2];
  logic        expander_oldest_valid;
  logic [15:0] expander_oldest_position;
  logic        expander_empty;

  jspf_expander u_expander (
    .clk             (clk),
    .region_clk      (south_clk),
    .clock_request   (expander_request),
    .rst             (rst),
    .scan_en         (scan_en),
    .tw_valid_next   (tw_valid_next),
    .bist_run_next   (bist_run_next),
    .in_valid        (buffered_valid),
    .in_valid_next   (buffered_valid_next),
    .in_ready        (buffered_ready),
    .in_candidates   (buffered_candidates),
    .in_bit_count    (buffered_bit_count),
    .in_hashes       (buffered_hashes),
    .in_window       (buffered_window),
    .in_position     (buffered_position),
    .in_offset       (buffered_offset),
    .in_tag          (buffered_tag),
    .credit_return   (expander_credit_return),
    .queue_free      (queue_free),
    .out_count       (expanded_count),
    .out_valid_next  (expanded_valid_next),
    .out_bucket      (expanded_bucket),
    .out_hash        (expanded_hash),
    .out_bytes       (expanded_bytes),
    .out_position    (expanded_position),
    .out_offset      (expanded_offset),
    .out_tag         (expanded_tag),
    .oldest_valid    (expander_oldest_valid),
    .oldest_position (expander_oldest_position),
    .empty           (expander_empty)
  );

  assign stat_candidates = expanded_count;

  // ---------------------------------------------------------------------------
  // Candidate queue
  // ---------------------------------------------------------------------------

  logic [1:0]  queued_available;
  logic        queued_valid_next;
  logic [1:0]  queued_count;
  logic [2:0]  queued_bucket   [2];
  logic [4:0]  queued_hash     [2];
  logic [63:0] queued_bytes    [2];
  logic [15:0] queued_position [2];
  logic [31:0] queued_offset   [2];
  logic [15:0] queued_tag      [2];
  logic        queue_oldest_valid;
  logic [15:0] queue_oldest_position;
  logic        queue_empty;

  jspf_cand_queue u_cand_queue (
    .clk             (clk),
    .region_clk      (south_clk),
    .clock_request   (queue_request),
    .rst             (rst),
    .scan_en         (scan_en),
    .tw_valid_next   (tw_valid_next),
    .bist_run_next   (bist_run_next),
    .in_count        (expanded_count),
    .in_valid_next   (expanded_valid_next),
    .in_free         (queue_free),
    .in_bucket       (expanded_bucket),
    .in_hash         (expanded_hash),
    .in_bytes        (expanded_bytes),
    .in_position     (expanded_position),
    .in_offset       (expanded_offset),
    .in_tag          (expanded_tag),
    .out_available   (queued_available),
    .out_valid_next  (queued_valid_next),
    .out_count       (queued_count),
    .out_bucket      (queued_bucket),
    .out_hash        (queued_hash),
    .out_bytes       (queued_bytes),
    .out_position    (queued_position),
    .out_offset      (queued_offset),
    .out_tag         (queued_tag),
    .oldest_valid    (queue_oldest_valid),
    .oldest_position (queue_oldest_position),
    .empty           (queue_empty)
  );

  // ---------------------------------------------------------------------------
  // Confirm lanes
  // ---------------------------------------------------------------------------

  logic        confirm_oldest_valid;
  logic [15:0] confirm_oldest_position;
  logic        confirm_empty;

  jspf_confirm #(
    .JOB_DEPTH (JOB_DEPTH)
  ) u_confirm (
    .clk              (clk),
    .region_clk       (south_clk),
    .clock_request    (confirm_request),
    .rst              (rst),
    .scan_en          (scan_en),
    .tw_valid         (tw_valid),
    .tw_valid_next    (tw_valid_next),
    .tw_table         (tw_table),
    .tw_addr          (tw_addr),
    .tw_data          (tw_data),
    .bist_active      (bist_active),
    .bist_run_next    (bist_run_next),
    .bist_en          (bist_en),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_wdata       (bist_wdata),
    .bist_lit_rd_data (bist_lit_rd_data),
    .in_available     (queued_available),
    .in_valid_next    (queued_valid_next),
    .in_count         (queued_count),
    .in_bucket        (queued_bucket),
    .in_hash          (queued_hash),
    .in_bytes         (queued_bytes),
    .in_position      (queued_position),
    .in_offset        (queued_offset),
    .in_tag           (queued_tag),
    .job_valid        (job_valid),
    .job_valid_next   (job_valid_next),
    .job_ready        (job_ready),
    .job_end_pos      (job_end_pos),
    .job_start_pos    (job_start_pos),
    .job_offset       (job_offset),
    .job_tag          (job_tag),
    .job_rule         (job_rule),
    .job_state        (job_state),
    .oldest_valid     (confirm_oldest_valid),
    .oldest_position  (confirm_oldest_position),
    .empty            (confirm_empty),
    .stat_confirmed   (stat_confirmed)
  );

  // ---------------------------------------------------------------------------
  // History guard: oldest item in flight
  // ---------------------------------------------------------------------------

  // Items leave the units in stream order, so the oldest is the head of the
  // most downstream unit that holds one. The ingress takes the end position
  // and subtracts the replay reach after its input register.
  always_comb begin
    guard_valid = 1'b1;
    guard_end   = filter_oldest_position;
    if (confirm_oldest_valid) begin
      guard_end = confirm_oldest_position;
    end else if (queue_oldest_valid) begin
      guard_end = queue_oldest_position;
    end else if (expander_oldest_valid) begin
      guard_end = expander_oldest_position;
    end else if (buffer_oldest_valid) begin
      guard_end = buffer_oldest_position;
    end else if (filter_oldest_valid) begin
      guard_end = filter_oldest_position;
    end else begin
      guard_valid = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Empty
  // ---------------------------------------------------------------------------

  assign front_empty = ingress_empty & filter_empty & buffer_empty & expander_empty
                     & queue_empty & confirm_empty;

  // Region clock demands
  assign west_request  = ingress_request | filter_request | vector_request;
  assign south_request = expander_request | queue_request | confirm_request;

endmodule
