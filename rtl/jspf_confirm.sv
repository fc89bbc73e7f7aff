// ============================================================================
// jspf_confirm.sv
// Two literal-confirm lanes and the job output buffer
// ============================================================================

module jspf_confirm #(
  parameter int JOB_DEPTH = 6
) (
  input  logic         clk,
  input  logic         region_clk,
  output logic         clock_request,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         tw_valid,
  input  logic         tw_valid_next,
  input  logic [2:0]   tw_table,
  input  logic [7:0]   tw_addr,
  input  logic [127:0] tw_data,

  input  logic         bist_active,
  input  logic         bist_run_next,
  input  logic         bist_en,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata,
  output logic [255:0] bist_lit_rd_data,

  input  logic [1:0]   in_available,
  input  logic         in_valid_next,
  output logic [1:0]   in_count,
  input  logic [2:0]   in_bucket   [2],
  input  logic [4:0]   in_hash     [2],
  input  logic [63:0]  in_bytes    [2],
  input  logic [15:0]  in_position [2],
  input  logic [31:0]  in_offset   [2],
  input  logic [15:0]  in_tag      [2],

  output logic         job_valid,
  output logic         job_valid_next,
  input  logic         job_ready,
  output logic [15:0]  job_end_pos,
  output logic [15:0]  job_start_pos,
  output logic [31:0]  job_offset,
  output logic [15:0]  job_tag,
  output logic [15:0]  job_rule,
  output logic [7:0]   job_state,

  output logic         oldest_valid,
  output logic [15:0]  oldest_position,
  output logic         empty,
  output logic         stat_confirmed
);

  localparam int JOB_COUNT_BITS = $clog2(JOB_DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Root clock gates
  // ---------------------------------------------------------------------------

  // A candidate every few cycles keeps some stage busy, so the valid bits,
  // job pointers and guard hold sit behind the control gate and each stage's
  // registers behind a gate that opens only on the edge at which it loads.
  // The job entries open on any compare, because the confirm result comes
  // from the macro too late for a root enable.

  // Every gate's instance name ends in root_gate, by which the layout places
  // root gates and their enable registers at the clock entry.
  logic [1:0] stage1_valid;
  logic [1:0] stage2_valid;
  logic [1:0] stage3_valid;
  logic [1:0] issue;
  logic       common_next;
  logic       enable_next;

  assign common_next = rst | tw_valid_next | bist_run_next;

  logic enable;
  logic gated_clk;

  jspf_root_gate u_root_gate (
    .clk         (clk),
    .gate_clk    (region_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .enable_next (enable_next),
    .enable      (enable),
    .gated_clk   (gated_clk)
  );

  logic stage1_enable;
  logic stage1_clk;

  jspf_root_gate u_stage1_root_gate (
    .clk         (clk),
    .gate_clk    (region_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .enable_next (common_next | in_valid_next),
    .enable      (stage1_enable),
    .gated_clk   (stage1_clk)
  );

  // stage 2 registers and literal macros
  logic stage2_enable;
  logic stage2_clk;

  jspf_root_gate u_stage2_root_gate (
    .clk         (clk),
    .gate_clk    (region_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .enable_next (common_next | (issue != 2'd0)),
    .enable      (stage2_enable),
    .gated_clk   (stage2_clk)
  );

  logic stage3_enable;
  logic stage3_clk;

  jspf_root_gate u_stage3_root_gate (
    .clk         (clk),
    .gate_clk    (region_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .enable_next (common_next | (stage1_valid != 2'b00)),
    .enable      (stage3_enable),
    .gated_clk   (stage3_clk)
  );

  logic job_enable;
  logic job_clk;

  jspf_root_gate u_job_root_gate (
    .clk         (clk),
    .gate_clk    (region_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .enable_next (common_next | (stage2_valid != 2'b00)),
    .enable      (job_enable),
    .gated_clk   (job_clk)
  );

  // later stages take no handshake
  logic unused_stage_enables;

  assign unused_stage_enables = ^{stage2_enable, stage3_enable, job_enable};

  // ---------------------------------------------------------------------------
  // Issue, reserving a job entry for every candidate in flight
  // ---------------------------------------------------------------------------

  logic [JOB_COUNT_BITS-1:0] job_count;
  logic [JOB_COUNT_BITS+1:0] reserved;
  logic [JOB_COUNT_BITS+1:0] issue_room;

  always_comb begin
    reserved = {2'b00, job_count};
    for (int l = 0; l < 2; l++) begin
      reserved = reserved + {{(JOB_COUNT_BITS+1){1'b0}}, stage1_valid[l]};
      reserved = reserved + {{(JOB_COUNT_BITS+1){1'b0}}, stage2_valid[l]};
      reserved = reserved + {{(JOB_COUNT_BITS+1){1'b0}}, stage3_valid[l]};
    end
    issue_room = (JOB_COUNT_BITS+2)'(JOB_DEPTH) - reserved;

    if (!(enable & stage1_enable)) begin
      issue = 2'd0;
    end else if (issue_room >= (JOB_COUNT_BITS+2)'(2)) begin
      issue = in_available;
    end else if ((issue_room == (JOB_COUNT_BITS+2)'(1)) && (in_available != 2'd0)) begin
      issue = 2'd1;
    end else begin
      issue = 2'd0;
    end
  end

  assign in_count = issue;

  // ---------------------------------------------------------------------------
  // Stage 1: literal-store address
  // ---------------------------------------------------------------------------

  logic [2:0]  stage1_bucket   [2];
  logic [4:0]  stage1_hash     [2];
  logic [63:0] stage1_bytes    [2];
  logic [15:0] stage1_position [2];
  logic [31:0] stage1_offset   [2];
  logic [15:0] stage1_tag      [2];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage1_valid <= 2'b00;
    end else begin
      stage1_valid <= {issue == 2'd2, issue != 2'd0};
    end
  end

  always_ff @(posedge stage1_clk) begin
    for (int l = 0; l < 2; l++) begin
      if (issue > 2'(l)) begin
        stage1_bucket[l]   <= in_bucket[l];
        stage1_hash[l]     <= in_hash[l];
        stage1_bytes[l]    <= in_bytes[l];
        stage1_position[l] <= in_position[l];
        stage1_offset[l]   <= in_offset[l];
        stage1_tag[l]      <= in_tag[l];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Literal store replicas, one per lane
  // ---------------------------------------------------------------------------

  logic         literal_write;
  logic [127:0] literal_read [2];

  assign literal_write = tw_valid & (tw_table == 3'd1);

  jspf_sram_256x128 u_lit0 (
    .clk         (stage2_clk),
    .scan_en     (scan_en),
    .rd_en       (stage1_valid[0]),
    .rd_addr     ({stage1_bucket[0], stage1_hash[0]}),
    .rd_data     (literal_read[0]),
    .tw_en       (literal_write),
    .tw_addr     (tw_addr),
    .tw_data     (tw_data),
    .bist_active (bist_active),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  jspf_sram_256x128 u_lit1 (
    .clk         (stage2_clk),
    .scan_en     (scan_en),
    .rd_en       (stage1_valid[1]),
    .rd_addr     ({stage1_bucket[1], stage1_hash[1]}),
    .rd_data     (literal_read[1]),
    .tw_en       (literal_write),
    .tw_addr     (tw_addr),
    .tw_data     (tw_data),
    .bist_active (bist_active),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  assign bist_lit_rd_data = {literal_read[1], literal_read[0]};

  // ---------------------------------------------------------------------------
  // Stage 2: compare against the literal entry
  // ---------------------------------------------------------------------------

  logic [63:0] stage2_bytes        [2];
  logic [15:0] stage2_position     [2];
  logic [7:0]  stage2_start_low    [2];
  logic [1:0]  stage2_start_borrow;
  logic [31:0] stage2_offset       [2];
  logic [15:0] stage2_tag          [2];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage2_valid <= 2'b00;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge stage2_clk) begin
    for (int l = 0; l < 2; l++) begin
      if (stage1_valid[l]) begin
        stage2_bytes[l]        <= stage1_bytes[l];
        stage2_position[l]     <= stage1_position[l];
        {stage2_start_borrow[l], stage2_start_low[l]} <= {1'b0, stage1_position[l][7:0]} - {1'b0, stage1_offset[l][7:0]};
        stage2_offset[l]       <= stage1_offset[l];
        stage2_tag[l]          <= stage1_tag[l];
      end
    end
  end

  logic [1:0]  confirmed;
  logic [6:0]  span  [2];
  logic [1:0]  short_replay;
  logic [15:0] record_start [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [3:0] length;
      logic [6:0] replay;
      logic [6:0] distance;
      logic       length_ok;
      logic       reach_ok;
      logic       bytes_ok;
      length    = literal_read[l][67:64];
      replay    = literal_read[l][98:92];
      length_ok = (length != 4'd0) & (length <= 4'd8);

      // bytes under the length
      bytes_ok = 1'b1;
      for (int i = 0; i < 8; i++) begin
        if ((4'(i) < length) && (stage2_bytes[l][8*i +: 8] != literal_read[l][8*i +: 8])) begin
          bytes_ok = 1'b0;
        end
      end

      // e >= length - 1
      reach_ok = (stage2_offset[l][31:4] != 28'd0) | ({1'b0, stage2_offset[l][3:0]} >= ({1'b0, length} - 5'd1));

      // replay start distance
      distance = (replay > 7'd64) ? 7'd64 : replay;
      span[l]  = {3'd0, length} - 7'd1 + distance;
      short_replay[l] = (stage2_offset[l][31:7] == 25'd0) & (stage2_offset[l][6:0] < span[l]);

      confirmed[l] = stage2_valid[l] & length_ok & bytes_ok & reach_ok;

      // Record start in two byte halves, the borrow registered between them,
      // so that no stage holds a 16-bit carry chain.
      record_start[l][7:0]  = stage2_start_low[l];
      record_start[l][15:8] = stage2_position[l][15:8] - stage2_offset[l][15:8] - {7'd0, stage2_start_borrow[l]};
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: replay start and job write
  // ---------------------------------------------------------------------------

  logic [15:0] stage3_position     [2];
  logic [8:0]  stage3_upper_less   [2];
  logic [15:0] stage3_record_start [2];
  logic [6:0]  stage3_span         [2];
  logic [1:0]  stage3_short;
  logic [31:0] stage3_offset       [2];
  logic [15:0] stage3_tag          [2];
  logic [15:0] stage3_rule         [2];
  logic [7:0]  stage3_state        [2];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage3_valid <= 2'b00;
    end else begin
      stage3_valid <= confirmed;
    end
  end

  always_ff @(posedge stage3_clk) begin
    for (int l = 0; l < 2; l++) begin
      if (confirmed[l]) begin
        stage3_position[l]     <= stage2_position[l];
        stage3_upper_less[l]   <= stage2_position[l][15:7] - 9'd1;
        stage3_record_start[l] <= record_start[l];
        stage3_span[l]         <= span[l];
        stage3_short[l]        <= short_replay[l];
        stage3_offset[l]       <= stage2_offset[l];
        stage3_tag[l]          <= stage2_tag[l];
        stage3_rule[l]         <= literal_read[l][83:68];
        stage3_state[l]        <= literal_read[l][91:84];
      end
    end
  end

  // The span is below 128, so the end position minus the span is a 7-bit
  // subtract whose borrow picks the upper bits or their registered decrement.
  logic [15:0] start_position [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [7:0]  lower;
      logic [15:0] reach_start;
      lower       = {1'b0, stage3_position[l][6:0]} - {1'b0, stage3_span[l]};
      reach_start = {lower[7] ? stage3_upper_less[l] : stage3_position[l][15:7], lower[6:0]};
      start_position[l] = stage3_short[l] ? stage3_record_start[l] : reach_start;
    end
  end

  // ---------------------------------------------------------------------------
  // Job buffer
  // ---------------------------------------------------------------------------

  logic [15:0] job_entry_end    [JOB_DEPTH];
  logic [15:0] job_entry_start  [JOB_DEPTH];
  logic [31:0] job_entry_offset [JOB_DEPTH];
  logic [15:0] job_entry_tag    [JOB_DEPTH];
  logic [15:0] job_entry_rule   [JOB_DEPTH];
  logic [7:0]  job_entry_state  [JOB_DEPTH];

  // One-hot pointers: the write enables and the head multiplexer need no
  // decoder, and every read index is in range.
  logic [JOB_DEPTH-1:0]      job_write_select;
  logic [JOB_DEPTH-1:0]      job_read_select;
  logic [JOB_COUNT_BITS-1:0] job_count_next;
  logic [1:0]                job_push;
  logic                      job_pop;
  logic [JOB_DEPTH-1:0]      lane_select [2];
  logic [JOB_DEPTH-1:0]      read_select_next;
  logic [15:0]               head_end_next;
  logic [15:0]               head_start_next;
  logic [15:0]               head_end;
  logic [15:0]               head_start;

  function automatic logic [JOB_DEPTH-1:0] rotate(input logic [JOB_DEPTH-1:0] select);
    rotate = {select[JOB_DEPTH-2:0], select[JOB_DEPTH-1]};
  endfunction

  assign job_push       = {1'b0, stage3_valid[0]} + {1'b0, stage3_valid[1]};
  assign job_pop        = job_valid & job_ready;
  assign job_count_next = job_count + {{(JOB_COUNT_BITS-2){1'b0}}, job_push} - {{(JOB_COUNT_BITS-1){1'b0}}, job_pop};
  assign lane_select[0] = job_write_select;
  assign lane_select[1] = stage3_valid[0] ? rotate(job_write_select) : job_write_select;

  always_comb begin
    if (rst) begin
      read_select_next = JOB_DEPTH'(1);
    end else if (job_pop) begin
      read_select_next = rotate(job_read_select);
    end else begin
      read_select_next = job_read_select;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      job_write_select <= JOB_DEPTH'(1);
      job_read_select  <= JOB_DEPTH'(1);
      job_count        <= '0;
    end else begin
      if (job_push == 2'd1) begin
        job_write_select <= rotate(job_write_select);
      end else if (job_push == 2'd2) begin
        job_write_select <= rotate(rotate(job_write_select));
      end
      job_count <= job_count_next;
    end
    job_read_select <= read_select_next;
  end

  always_ff @(posedge job_clk) begin
    for (int e = 0; e < JOB_DEPTH; e++) begin
      for (int l = 0; l < 2; l++) begin
        if (stage3_valid[l] && lane_select[l][e]) begin
          job_entry_end[e]    <= stage3_position[l];
          job_entry_start[e]  <= start_position[l];
          job_entry_offset[e] <= stage3_offset[l];
          job_entry_tag[e]    <= stage3_tag[l];
          job_entry_rule[e]   <= stage3_rule[l];
          job_entry_state[e]  <= stage3_state[l];
        end
      end
    end
  end

  // The head end and replay start are kept in their own registers, loaded
  // with the entry that the read pointer will select, the write of this cycle
  // included. The guard and the oldest-start compare behind them then start
  // at registers. The bypass is decided per lane, apart from the entry write
  // enables and their fan-out.
  logic [1:0]  head_bypass;
  logic [15:0] head_stored_end;
  logic [15:0] head_stored_start;

  always_comb begin
    head_stored_end   = '0;
    head_stored_start = '0;
    for (int e = 0; e < JOB_DEPTH; e++) begin
      head_stored_end   = head_stored_end   | ({16{read_select_next[e]}} & job_entry_end[e]);
      head_stored_start = head_stored_start | ({16{read_select_next[e]}} & job_entry_start[e]);
    end
    for (int l = 0; l < 2; l++) begin
      head_bypass[l] = stage3_valid[l] & ((read_select_next & lane_select[l]) != '0);
    end
    if (head_bypass[1]) begin
      head_end_next   = stage3_position[1];
      head_start_next = start_position[1];
    end else if (head_bypass[0]) begin
      head_end_next   = stage3_position[0];
      head_start_next = start_position[0];
    end else begin
      head_end_next   = head_stored_end;
      head_start_next = head_stored_start;
    end
  end

  // The head registers change only on a pop or on a write into the head
  // entry, so they load only while a job is held or landing. The enable is
  // taken from registers alone so that synthesis gates it, which it did not
  // with the reset or the pop in it. After a reset the head holds a stale
  // value until the first write, and every reader ignores it while job_valid
  // is low.
  logic head_load;

  assign head_load = (job_count != '0) | (stage3_valid != 2'b00);

  always_ff @(posedge gated_clk) begin
    if (head_load) begin
      head_end   <= head_end_next;
      head_start <= head_start_next;
    end
  end

  // head
  always_comb begin
    job_offset    = '0;
    job_tag       = '0;
    job_rule      = '0;
    job_state     = '0;
    for (int e = 0; e < JOB_DEPTH; e++) begin
      job_offset    = job_offset    | ({32{job_read_select[e]}} & job_entry_offset[e]);
      job_tag       = job_tag       | ({16{job_read_select[e]}} & job_entry_tag[e]);
      job_rule      = job_rule      | ({16{job_read_select[e]}} & job_entry_rule[e]);
      job_state     = job_state     | ({8{job_read_select[e]}} & job_entry_state[e]);
    end
  end

  assign job_end_pos    = head_end;
  assign job_start_pos  = head_start;
  assign job_valid      = job_count != '0;
  // registered terms only, may lead job_valid by a cycle
  assign job_valid_next = (job_count != '0) | (stage3_valid != 2'b00);

  assign stat_confirmed = job_pop;

  // ---------------------------------------------------------------------------
  // Hand-off hold for the history guard
  // ---------------------------------------------------------------------------

  // A job stays protected for three cycles after it leaves, so the guard has
  // no gap while the receiving side registers its oldest position.
  logic [1:0]  handoff_age;
  logic [15:0] handoff_position;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      handoff_age <= 2'd0;
    end else if (job_pop) begin
      handoff_age <= 2'd3;
    end else if (handoff_age != 2'd0) begin
      handoff_age <= handoff_age - 2'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (job_pop) begin
      handoff_position <= job_end_pos;
    end
  end

  // ---------------------------------------------------------------------------
  // Oldest item, gate enable, empty
  // ---------------------------------------------------------------------------

  always_comb begin
    oldest_valid    = 1'b1;
    oldest_position = handoff_position;
    if (handoff_age != 2'd0) begin
      oldest_position = handoff_position;
    end else if (job_valid) begin
      oldest_position = job_end_pos;
    end else if (stage3_valid != 2'b00) begin
      oldest_position = stage3_valid[0] ? stage3_position[0] : stage3_position[1];
    end else if (stage2_valid != 2'b00) begin
      oldest_position = stage2_position[0];
    end else if (stage1_valid != 2'b00) begin
      oldest_position = stage1_position[0];
    end else begin
      oldest_valid = 1'b0;
    end
  end

  // The queue's valid_next is exact, so the issue itself must open the gate
  // for the edge that moves the issued candidate on.
  assign enable_next = common_next | in_valid_next | (issue != 2'd0)
                     | (stage1_valid != 2'b00) | (stage2_valid != 2'b00) | (stage3_valid != 2'b00)
                     | (job_count != '0) | (handoff_age > 2'd1);

  assign empty = (job_count == '0) & (stage1_valid == 2'b00) & (stage2_valid == 2'b00)
               & (stage3_valid == 2'b00);

  // Demand on the region clock gate, any root gate of the unit opening
  assign clock_request = enable_next
                       | (common_next | in_valid_next)
                       | (common_next | (issue != 2'd0))
                       | (common_next | (stage1_valid != 2'b00))
                       | (common_next | (stage2_valid != 2'b00));

endmodule
