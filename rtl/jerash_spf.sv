// =============================================================================
// jerash_spf.sv
// Hashed multi-literal search prefilter, top level
// =============================================================================

module jerash_spf #(
  parameter int DFA_CONTEXTS = 2
) (
  input  logic        core_clk,
  input  logic        ctl_clk,
  input  logic        core_rst_n,
  input  logic        ctl_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out,

  // Ingress stream
  input  logic [31:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic [15:0] s_axis_tuser,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // Match stream
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  // Control port
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready
);

  // Resets
  logic                          core_rst;
  logic                          ctl_rst;

  // Control levels
  logic                          ctl_enable;
  logic                          ctl_tables_valid;
  logic [2:0]                    tbl_select;
  logic [7:0]                    tbl_addr;
  logic [7:0]                    tbl_count;
  logic [127:0]                  tbl_data;
  logic                          commit_req;
  logic                          commit_ack;
  logic                          commit_error;
  logic                          bist_req;
  logic                          bist_ack;
  logic                          bist_error;

  // Engine status
  logic                          ingress_ready;
  logic                          record_open;
  logic                          front_empty;
  logic                          back_empty;
  logic                          drained;

  // Jobs and history
  logic                          job_valid;
  logic                          job_valid_next;
  logic                          job_ready;
  logic [15:0]                   job_end_pos;
  logic [15:0]                   job_start_pos;
  logic [31:0]                   job_offset;
  logic [15:0]                   job_tag;
  logic [15:0]                   job_rule;
  logic [7:0]                    job_state;
  logic                          hist_wr_valid;
  logic                          hist_wr_valid_next;
  logic [15:0]                   hist_wr_pos;
  logic [31:0]                   hist_wr_data;
  logic                          back_oldest_valid;
  logic [15:0]                   back_oldest_pos;

  // Table write bus
  logic                          tw_valid;
  logic                          tw_valid_next;
  logic [2:0]                    tw_table;
  logic [7:0]                    tw_addr;
  logic [127:0]                  tw_data;

  // BIST bus
  logic                          bist_active;
  logic                          bist_run_next;
  logic                          bist_en;
  logic                          bist_we;
  logic [7:0]                    bist_addr;
  logic [127:0]                  bist_wdata;
  logic                          bist_rd_en;
  logic [6:0]                    bist_rd_addr;
  logic [4*64-1:0]               bist_hash_rd_data;
  logic [2*128-1:0]              bist_lit_rd_data;
  logic [4*64-1:0]               bist_hist_rd_data;
  logic [DFA_CONTEXTS*128-1:0]   bist_dfa_rd_data;
  logic                          bist_busy;
  logic                          bist_done;
  logic                          bist_pass;
  logic [12:0]                   bist_result;

  // Statistics
  logic                          stat_beat;
  logic [1:0]                    stat_candidates;
  logic                          stat_confirmed;
  logic                          stat_match;
  logic [31:0]                   count_beats;
  logic [31:0]                   count_candidates;
  logic [31:0]                   count_confirmed;
  logic [31:0]                   count_matches;

  // Scan chains are stitched in layout
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = '0;

  // Reset synchronizers
  jspf_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  jspf_reset_sync u_ctl_reset (
    .clk       (ctl_clk),
    .rst_n     (ctl_rst_n),
    .test_mode (test_mode),
    .rst       (ctl_rst)
  );

  // Drained status
  // The registered tready stays high for one cycle after ENABLE clears, so it
  // is part of the stop condition.
  assign drained = !(ctl_enable & ctl_tables_valid) & !ingress_ready & !record_open &
                   front_empty & back_empty & !core_rst;

  assign s_axis_tready = ingress_ready;

  // STATUS.BACKPRESSURE
  // Set by a beat offered and refused while enabled with valid tables,
  // cleared by a core reset and by the CTRL update strobe, which wins over a
  // set at the same edge.
  logic backpressure;
  logic ctl_write;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      backpressure <= 1'b0;
    end else if (ctl_write) begin
      backpressure <= 1'b0;
    end else if (s_axis_tvalid & !s_axis_tready & ctl_enable & ctl_tables_valid) begin
      backpressure <= 1'b1;
    end
  end

  // Control registers
  jspf_ctl_regs #(
    .DFA_CONTEXTS (DFA_CONTEXTS)
  ) u_ctl_regs (
    .clk              (ctl_clk),
    .rst              (ctl_rst),
    .scan_en          (scan_en),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .ctl_enable       (ctl_enable),
    .ctl_tables_valid (ctl_tables_valid),
    .ctl_write        (ctl_write),
    .tbl_select       (tbl_select),
    .tbl_addr         (tbl_addr),
    .tbl_count        (tbl_count),
    .tbl_data         (tbl_data),
    .commit_req       (commit_req),
    .commit_ack       (commit_ack),
    .commit_error     (commit_error),
    .bist_req         (bist_req),
    .bist_ack         (bist_ack),
    .bist_error       (bist_error),
    .core_rst         (core_rst),
    .drained          (drained),
    .record_open      (record_open),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_pass        (bist_pass),
    .backpressure     (backpressure),
    .bist_result      (bist_result),
    .count_beats      (count_beats),
    .count_candidates (count_candidates),
    .count_confirmed  (count_confirmed),
    .count_matches    (count_matches)
  );

  // Region clock gates
  // Each gate stands at the clock entry and stops its region's trunk while
  // no root gate of the region is open. Its enable register takes the OR of
  // the root gates' demands on the same edge as theirs, so a region is open
  // whenever one of its gates is.
  logic west_clk;
  logic south_clk;
  logic east_clk;
  logic north_clk;
  logic west_request;
  logic south_request;
  logic east_request;
  logic maps_request;
  logic table_request;
  logic bist_request;
  logic stats_request;

  jspf_root_gate u_west_region_gate (
    .clk         (core_clk),
    .gate_clk    (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .enable_next (west_request),
    .enable      (),
    .gated_clk   (west_clk)
  );

  jspf_root_gate u_south_region_gate (
    .clk         (core_clk),
    .gate_clk    (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .enable_next (south_request),
    .enable      (),
    .gated_clk   (south_clk)
  );

  jspf_root_gate u_east_region_gate (
    .clk         (core_clk),
    .gate_clk    (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .enable_next (east_request),
    .enable      (),
    .gated_clk   (east_clk)
  );

  jspf_root_gate u_north_region_gate (
    .clk         (core_clk),
    .gate_clk    (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .enable_next (maps_request | table_request | bist_request | stats_request),
    .enable      (),
    .gated_clk   (north_clk)
  );

  // Table commits
  jspf_table_write u_table_write (
    .clk           (core_clk),
    .region_clk    (north_clk),
    .clock_request (table_request),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .commit_req    (commit_req),
    .commit_ack    (commit_ack),
    .commit_error  (commit_error),
    .tbl_select    (tbl_select),
    .tbl_addr      (tbl_addr),
    .tbl_count     (tbl_count),
    .tbl_data      (tbl_data),
    .ctl_enable    (ctl_enable),
    .drained       (drained),
    .bist_busy     (bist_busy),
    .tw_valid      (tw_valid),
    .tw_valid_next (tw_valid_next),
    .tw_table      (tw_table),
    .tw_addr       (tw_addr),
    .tw_data       (tw_data)
  );

  // Memory BIST
  jspf_bist #(
    .DFA_CONTEXTS (DFA_CONTEXTS)
  ) u_bist (
    .clk           (core_clk),
    .region_clk    (north_clk),
    .clock_request (bist_request),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .bist_req      (bist_req),
    .bist_ack      (bist_ack),
    .bist_error    (bist_error),
    .ctl_enable    (ctl_enable),
    .drained       (drained),
    .bist_active   (bist_active),
    .bist_run_next (bist_run_next),
    .bist_en       (bist_en),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_rd_en    (bist_rd_en),
    .bist_rd_addr  (bist_rd_addr),
    .hash_rd_data  (bist_hash_rd_data),
    .lit_rd_data   (bist_lit_rd_data),
    .hist_rd_data  (bist_hist_rd_data),
    .dfa_rd_data   (bist_dfa_rd_data),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_pass     (bist_pass),
    .bist_result   (bist_result)
  );

  // Counters
  jspf_stats u_stats (
    .clk              (core_clk),
    .region_clk       (north_clk),
    .clock_request    (stats_request),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .stat_beat        (stat_beat),
    .stat_candidates  (stat_candidates),
    .stat_confirmed   (stat_confirmed),
    .stat_match       (stat_match),
    .count_beats      (count_beats),
    .count_candidates (count_candidates),
    .count_confirmed  (count_confirmed),
    .count_matches    (count_matches)
  );

  // Ingress, filter, candidates and confirm
  jspf_front u_front (
    .clk                (core_clk),
    .west_clk           (west_clk),
    .south_clk          (south_clk),
    .west_request       (west_request),
    .south_request      (south_request),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tkeep       (s_axis_tkeep),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (ingress_ready),
    .ctl_enable         (ctl_enable),
    .ctl_tables_valid   (ctl_tables_valid),
    .record_open        (record_open),
    .front_empty        (front_empty),
    .job_valid          (job_valid),
    .job_valid_next     (job_valid_next),
    .job_ready          (job_ready),
    .job_end_pos        (job_end_pos),
    .job_start_pos      (job_start_pos),
    .job_offset         (job_offset),
    .job_tag            (job_tag),
    .job_rule           (job_rule),
    .job_state          (job_state),
    .hist_wr_valid      (hist_wr_valid),
    .hist_wr_valid_next (hist_wr_valid_next),
    .hist_wr_pos        (hist_wr_pos),
    .hist_wr_data       (hist_wr_data),
    .back_oldest_valid  (back_oldest_valid),
    .back_oldest_pos    (back_oldest_pos),
    .tw_valid           (tw_valid),
    .tw_valid_next      (tw_valid_next),
    .tw_table           (tw_table),
    .tw_addr            (tw_addr),
    .tw_data            (tw_data),
    .bist_active        (bist_active),
    .bist_run_next      (bist_run_next),
    .bist_en            (bist_en),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_wdata         (bist_wdata),
    .bist_hash_rd_data  (bist_hash_rd_data),
    .bist_lit_rd_data   (bist_lit_rd_data),
    .stat_beat          (stat_beat),
    .stat_candidates    (stat_candidates),
    .stat_confirmed     (stat_confirmed)
  );

  // History, DFA contexts and match output
  jspf_back #(
    .DFA_CONTEXTS (DFA_CONTEXTS)
  ) u_back (
    .clk                (core_clk),
    .east_clk           (east_clk),
    .north_clk          (north_clk),
    .east_request       (east_request),
    .north_request      (maps_request),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .job_valid          (job_valid),
    .job_valid_next     (job_valid_next),
    .job_ready          (job_ready),
    .job_end_pos        (job_end_pos),
    .job_start_pos      (job_start_pos),
    .job_offset         (job_offset),
    .job_tag            (job_tag),
    .job_rule           (job_rule),
    .job_state          (job_state),
    .hist_wr_valid      (hist_wr_valid),
    .hist_wr_valid_next (hist_wr_valid_next),
    .hist_wr_pos        (hist_wr_pos),
    .hist_wr_data       (hist_wr_data),
    .back_oldest_valid  (back_oldest_valid),
    .back_oldest_pos    (back_oldest_pos),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tready      (m_axis_tready),
    .m_axis_tlast       (m_axis_tlast),
    .back_empty         (back_empty),
    .tw_valid           (tw_valid),
    .tw_valid_next      (tw_valid_next),
    .tw_table           (tw_table),
    .tw_addr            (tw_addr),
    .tw_data            (tw_data),
    .bist_active        (bist_active),
    .bist_run_next      (bist_run_next),
    .bist_en            (bist_en),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_wdata         (bist_wdata),
    .bist_rd_en         (bist_rd_en),
    .bist_rd_addr       (bist_rd_addr),
    .bist_hist_rd_data  (bist_hist_rd_data),
    .bist_dfa_rd_data   (bist_dfa_rd_data),
    .stat_match         (stat_match)
  );

endmodule
