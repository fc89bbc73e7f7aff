// ============================================================================
// jspf_filter.sv
// Rolling hashes, hash-table reads and shift-or per beat
// ============================================================================

module jspf_filter (
  input  logic         clk,
  input  logic         region_clk,
  output logic         clock_request,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         tw_valid,
  input  logic         tw_valid_next,
  input  logic [2:0]   tw_table,
  input  logic [7:0]   tw_addr,
  input  logic [63:0]  tw_data,

  input  logic         bist_active,
  input  logic         bist_run_next,
  input  logic         bist_en,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [63:0]  bist_wdata,
  output logic [255:0] bist_hash_rd_data,

  input  logic         beat_valid,
  input  logic         beat_valid_next,
  output logic         beat_ready,
  input  logic [31:0]  beat_data,
  input  logic [3:0]   beat_keep,
  input  logic         beat_first,
  input  logic [15:0]  beat_position,
  input  logic [31:0]  beat_offset,
  input  logic [15:0]  beat_tag,

  output logic         vector_valid,
  output logic         vector_valid_next,
  output logic [31:0]  vector_candidates,
  output logic [19:0]  vector_hashes,
  output logic [87:0]  vector_window,
  output logic [15:0]  vector_position,
  output logic [31:0]  vector_offset,
  output logic [15:0]  vector_tag,

  output logic         credit_return,

  output logic         oldest_valid,
  output logic [15:0]  oldest_position,
  output logic         empty
);

  // ---------------------------------------------------------------------------
  // Hash functions
  // ---------------------------------------------------------------------------

  function automatic logic [7:0] filter_hash(input logic [7:0] x0, input logic [7:0] x1,
                                             input logic [7:0] x2, input logic [7:0] x3);
    filter_hash = x0 ^ {x1[6:0], x1[7]} ^ {x2[4:0], x2[7:5]} ^ {x3[2:0], x3[7:3]};
  endfunction

  function automatic logic [4:0] confirm_hash(input logic [7:0] x0, input logic [7:0] x1,
                                              input logic [7:0] x2, input logic [7:0] x3);
    logic [7:0] mixed;
    mixed        = {x0[3:0], x0[7:4]} ^ x1 ^ {x2[1:0], x2[7:2]} ^ {x3[5:0], x3[7:6]};
    confirm_hash = mixed[4:0] ^ {2'b00, mixed[7:5]};
  endfunction

  // ---------------------------------------------------------------------------
  // Root clock gates
  // ---------------------------------------------------------------------------

  // At one beat in four every stage is busy in some cycle, so one gate for
  // the whole pipeline never closes. The valid bits sit behind a control
  // gate, and each stage's registers behind a gate that opens only on the
  // edge at which that stage loads.

  // Every gate's instance name ends in root_gate, by which the layout places
  // root gates and their enable registers at the clock entry.
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;
  logic common_next;

  assign common_next = rst | tw_valid_next | bist_run_next;

  logic control_enable;
  logic control_clk;

  jspf_root_gate u_root_gate (
    .clk         (clk),
    .gate_clk    (region_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .enable_next (common_next | beat_valid_next | stage1_valid | stage2_valid | stage3_valid),
    .enable      (control_enable),
    .gated_clk   (control_clk)
  );

  logic stage1_enable;
  logic stage1_clk;

  jspf_root_gate u_stage1_root_gate (
    .clk         (clk),
    .gate_clk    (region_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .enable_next (common_next | beat_valid_next),
    .enable      (stage1_enable),
    .gated_clk   (stage1_clk)
  );

  // stage 2 registers and hash macros
  logic stage2_clk;
  logic stage2_enable;

  jspf_root_gate u_stage2_root_gate (
    .clk         (clk),
    .gate_clk    (region_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .enable_next (common_next | beat_valid),
    .enable      (stage2_enable),
    .gated_clk   (stage2_clk)
  );

  logic stage3_clk;
  logic stage3_enable;

  jspf_root_gate u_stage3_root_gate (
    .clk         (clk),
    .gate_clk    (region_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .enable_next (common_next | stage1_valid),
    .enable      (stage3_enable),
    .gated_clk   (stage3_clk)
  );

  logic stage4_clk;
  logic stage4_enable;

  jspf_root_gate u_stage4_root_gate (
    .clk         (clk),
    .gate_clk    (region_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .enable_next (common_next | stage2_valid),
    .enable      (stage4_enable),
    .gated_clk   (stage4_clk)
  );

  assign beat_ready = control_enable & stage1_enable;

  // later stages take no handshake
  logic unused_stage_enables;

  assign unused_stage_enables = ^{stage2_enable, stage3_enable, stage4_enable};

  // ---------------------------------------------------------------------------
  // Stage 1: window and hash addresses
  // ---------------------------------------------------------------------------

  // Window byte m is the byte at base + 3 - m (newest first), so the eight
  // bytes ending at base + i are the slice starting at byte 3 - i.
  logic [55:0] tail_q;
  logic [87:0] window_in;

  always_comb begin
    window_in[87:32] = beat_first ? 56'd0 : tail_q;
    window_in[31:24] = beat_data[7:0];
    window_in[23:16] = beat_data[15:8];
    window_in[15:8]  = beat_data[23:16];
    window_in[7:0]   = beat_data[31:24];
  end

  logic [7:0]  hash_in [4];
  logic [4:0]  confirm_in [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      hash_in[i]    = filter_hash(window_in[8*(3-i) +: 8], window_in[8*(4-i) +: 8],
                                  window_in[8*(5-i) +: 8], window_in[8*(6-i) +: 8]);
      confirm_in[i] = confirm_hash(window_in[8*(3-i) +: 8], window_in[8*(4-i) +: 8],
                                   window_in[8*(5-i) +: 8], window_in[8*(6-i) +: 8]);
    end
  end

  logic [7:0]  stage1_hash [4];
  logic [19:0] stage1_hashes;
  logic [87:0] stage1_window;
  logic [3:0]  stage1_keep;
  logic        stage1_first;
  logic [15:0] stage1_position;
  logic [31:0] stage1_offset;
  logic [15:0] stage1_tag;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= beat_valid;
    end
  end

  always_ff @(posedge stage1_clk) begin
    if (beat_valid) begin
      tail_q          <= window_in[55:0];
      stage1_hashes   <= {confirm_in[3], confirm_in[2], confirm_in[1], confirm_in[0]};
      stage1_window   <= window_in;
      stage1_keep     <= beat_keep;
      stage1_first    <= beat_first;
      stage1_position <= beat_position;
      stage1_offset   <= beat_offset;
      stage1_tag      <= beat_tag;
      for (int i = 0; i < 4; i++) begin
        stage1_hash[i] <= hash_in[i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Hash table replicas, one per byte position
  // ---------------------------------------------------------------------------

  logic        hash_write;
  logic [63:0] mask_read [4];

  assign hash_write = tw_valid & (tw_table == 3'd0);

  jspf_sram_256x64 u_hash0 (
    .clk         (stage2_clk),
    .scan_en     (scan_en),
    .rd_en       (stage1_valid),
    .rd_addr     (stage1_hash[0]),
    .rd_data     (mask_read[0]),
    .tw_en       (hash_write),
    .tw_addr     (tw_addr),
    .tw_data     (tw_data),
    .bist_active (bist_active),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  jspf_sram_256x64 u_hash1 (
    .clk         (stage2_clk),
    .scan_en     (scan_en),
    .rd_en       (stage1_valid),
    .rd_addr     (stage1_hash[1]),
    .rd_data     (mask_read[1]),
    .tw_en       (hash_write),
    .tw_addr     (tw_addr),
    .tw_data     (tw_data),
    .bist_active (bist_active),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  jspf_sram_256x64 u_hash2 (
    .clk         (stage2_clk),
    .scan_en     (scan_en),
    .rd_en       (stage1_valid),
    .rd_addr     (stage1_hash[2]),
    .rd_data     (mask_read[2]),
    .tw_en       (hash_write),
    .tw_addr     (tw_addr),
    .tw_data     (tw_data),
    .bist_active (bist_active),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  jspf_sram_256x64 u_hash3 (
    .clk         (stage2_clk),
    .scan_en     (scan_en),
    .rd_en       (stage1_valid),
    .rd_addr     (stage1_hash[3]),
    .rd_data     (mask_read[3]),
    .tw_en       (hash_write),
    .tw_addr     (tw_addr),
    .tw_data     (tw_data),
    .bist_active (bist_active),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  assign bist_hash_rd_data = {mask_read[3], mask_read[2], mask_read[1], mask_read[0]};

  // ---------------------------------------------------------------------------
  // Stage 2: macro read in flight
  // ---------------------------------------------------------------------------

  logic [19:0] stage2_hashes;
  logic [87:0] stage2_window;
  logic [3:0]  stage2_keep;
  logic        stage2_first;
  logic [15:0] stage2_position;
  logic [31:0] stage2_offset;
  logic [15:0] stage2_tag;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge stage2_clk) begin
    if (stage1_valid) begin
      stage2_hashes   <= stage1_hashes;
      stage2_window   <= stage1_window;
      stage2_keep     <= stage1_keep;
      stage2_first    <= stage1_first;
      stage2_position <= stage1_position;
      stage2_offset   <= stage1_offset;
      stage2_tag      <= stage1_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: registered masks and shift-or
  // ---------------------------------------------------------------------------

  logic [63:0] stage3_mask [4];
  logic [19:0] stage3_hashes;
  logic [87:0] stage3_window;
  logic [3:0]  stage3_keep;
  logic        stage3_first;
  logic [15:0] stage3_position;
  logic [31:0] stage3_offset;
  logic [15:0] stage3_tag;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge stage3_clk) begin
    if (stage2_valid) begin
      stage3_hashes   <= stage2_hashes;
      stage3_window   <= stage2_window;
      stage3_keep     <= stage2_keep;
      stage3_first    <= stage2_first;
      stage3_position <= stage2_position;
      stage3_offset   <= stage2_offset;
      stage3_tag      <= stage2_tag;
      for (int i = 0; i < 4; i++) begin
        stage3_mask[i] <= mask_read[i];
      end
    end
  end

  // Shift-or state after the previous beat of the record: bit 8b+k is the OR
  // of M(p-j)[8b+k+j] over j = 0..7-k, p the beat's last position.
  logic [63:0] shift_state_q;
  logic [63:0] shift_previous;
  logic [63:0] shift_state_next;
  logic [31:0] candidates;
  logic        any_candidate;

  assign shift_previous = stage3_first ? 64'd0 : shift_state_q;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < 4; i++) begin
        logic hit;
        hit = shift_previous[8*b + i + 1];
        for (int k = 0; k <= i; k++) begin
          hit = hit | stage3_mask[i-k][8*b + k];
        end
        candidates[8*i + b] = ~hit & stage3_keep[i];
      end
      for (int k = 0; k < 8; k++) begin
        logic seen;
        seen = (k <= 3) ? shift_previous[8*b + k + 4] : 1'b0;
        for (int j = 0; j < 4; j++) begin
          if (k + j <= 7) begin
            seen = seen | stage3_mask[3-j][8*b + k + j];
          end
        end
        shift_state_next[8*b + k] = seen;
      end
    end
  end

  assign any_candidate = |candidates;

  always_ff @(posedge stage4_clk) begin
    if (stage3_valid) begin
      shift_state_q <= shift_state_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: beat vector
  // ---------------------------------------------------------------------------

  logic        stage4_vector;
  logic        stage4_return;
  logic [15:0] stage4_position;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      stage4_vector <= 1'b0;
      stage4_return <= 1'b0;
    end else begin
      stage4_vector <= stage3_valid & any_candidate;
      stage4_return <= stage3_valid & ~any_candidate;
    end
  end

  always_ff @(posedge stage4_clk) begin
    if (stage3_valid) begin
      stage4_position <= stage3_position;
    end
  end

  always_ff @(posedge stage4_clk) begin
    if (stage3_valid & any_candidate) begin
      vector_candidates <= candidates;
      vector_hashes     <= stage3_hashes;
      vector_window     <= stage3_window;
      vector_offset     <= stage3_offset;
      vector_tag        <= stage3_tag;
    end
  end

  // Any beat in stage 3 may produce a vector. The candidate reduction stays
  // off the buffer's root enable, which the clock reaches early.
  assign vector_valid      = stage4_vector;
  assign vector_valid_next = stage3_valid;
  assign vector_position   = stage4_position;
  assign credit_return     = stage4_return;

  // ---------------------------------------------------------------------------
  // Oldest beat, gate enable, empty
  // ---------------------------------------------------------------------------

  always_comb begin
    oldest_valid    = 1'b1;
    oldest_position = stage4_position;
    if (stage4_vector | stage4_return) begin
      oldest_position = stage4_position;
    end else if (stage3_valid) begin
      oldest_position = stage3_position;
    end else if (stage2_valid) begin
      oldest_position = stage2_position;
    end else if (stage1_valid) begin
      oldest_position = stage1_position;
    end else begin
      oldest_valid = 1'b0;
    end
  end

  assign empty = ~(stage1_valid | stage2_valid | stage3_valid | stage4_vector | stage4_return);

  // Demand on the region clock gate, any root gate of the unit opening
  assign clock_request = (common_next | beat_valid_next | stage1_valid | stage2_valid | stage3_valid)
                       | (common_next | beat_valid_next)
                       | (common_next | beat_valid)
                       | (common_next | stage1_valid)
                       | (common_next | stage2_valid);

endmodule
