// =============================================================================
// idle_enable_tb.sv
// No macro enabled while the engine idles
// =============================================================================

module idle_enable_tb;

  `include "bench_common.svh"

  import macro_enable_pkg::*;

  localparam int RECORDS          = 24;
  localparam int BEATS_PER_RECORD = 8;
  localparam int DRAIN_CYCLES     = 4000;
  localparam int IDLE_CYCLES      = 2000;

  localparam logic [7:0] REG_CNT_CANDIDATES = 8'h44;
  localparam logic [7:0] REG_CNT_CONFIRMED  = 8'h48;
  localparam logic [7:0] REG_CNT_MATCHES    = 8'h4C;

  // LIT row 0: one zero byte, rule 0x1234, start state 0, replay 4
  localparam logic [127:0] LITERAL_ZERO = (128'd1 << 64) | (128'h1234 << 68) | (128'd4 << 92);

  always @(core_clk) begin
    root_clock = core_clk;
  end

  longint beats_taken = 0;
  longint matches_taken = 0;

  // Stream side sampled just before the core edge
  task automatic core_before_edge();
    @(negedge core_clk);
    #0.4;
  endtask

  task automatic core_after_edge();
    @(posedge core_clk);
    #0.1;
  endtask

  always @(negedge core_clk) begin
    #0.4;
    if (m_axis_tvalid === 1'b1 && m_axis_tready) matches_taken++;
  end

  // Record: 16 random bytes, then 16 zero bytes that give candidates
  task automatic send_record(input int tag);
    for (int beat = 0; beat < BEATS_PER_RECORD; beat++) begin
      s_axis_tdata  = (beat < BEATS_PER_RECORD / 2) ? $urandom : 32'h0;
      s_axis_tkeep  = 4'b1111;
      s_axis_tlast  = (beat == BEATS_PER_RECORD - 1);
      s_axis_tuser  = 16'(tag);
      s_axis_tvalid = 1'b1;
      forever begin
        core_before_edge();
        if (s_axis_tready === 1'b1) break;
        if (core_cycle > 150000) check_fail("stream stuck");
      end
      beats_taken++;
      core_after_edge();
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
  endtask

  // Quiet window: stream stalled, control port quiet, clocks running
  task automatic idle_window(input string what);
    int earlier;
    earlier = idle_enables;
    window = WINDOW_IDLE;
    core_step(IDLE_CYCLES);
    window = WINDOW_NONE;
    if (idle_enables != earlier) begin
      check_fail($sformatf("%s: %0d macro enable cycles in %0d idle cycles", what, idle_enables - earlier, IDLE_CYCLES));
    end
    $display("CHECK NOTE %s: no macro enable in %0d idle cycles", what, IDLE_CYCLES);
  endtask

  function automatic bit contains(input string name, input string part);
    for (int at = 0; at + part.len() <= name.len(); at++) begin
      if (name.substr(at, at + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int sum_of(input int counts [string], input string part);
    int total;
    total = 0;
    foreach (counts[name]) begin
      if (contains(name, part)) total += counts[name];
    end
    return total;
  endfunction

  function automatic int count_of(input int counts [string], input string part);
    int found;
    found = 0;
    foreach (counts[name]) begin
      if (contains(name, part)) found++;
    end
    return found;
  endfunction

  initial begin
    logic [31:0] beats;
    logic [31:0] candidates;
    logic [31:0] confirmed;
    logic [31:0] match_count;
    logic [31:0] status;

    void'($urandom(7));
    reset_engine();
    idle_window("after reset");

    // Tables
    commit_rows(3, 0, 15, '0);
    commit_rows(4, 0, 0, 128'd1);
    commit_rows(4, 1, 0, 128'd0);
    commit_rows(2, 0, 255, '0);
    commit_rows(0, 0, 255, '1);
    commit_rows(0, 0, 0, {64'h0, 64'hFFFF_FFFF_FFFF_FF00});
    commit_rows(1, 0, 255, '0);
    commit_rows(1, 0, 0, LITERAL_ZERO);
    idle_window("after table loads");

    // Workload
    reg_write_okay(REG_CTRL, 32'h3);
    ctl_step(4);
    window = WINDOW_WORK;
    for (int record = 0; record < RECORDS; record++) begin
      send_record(record);
    end
    core_step(DRAIN_CYCLES);
    window = WINDOW_NONE;
    idle_window("after the stream, enabled");

    // Counters and drained state
    reg_read(REG_CNT_BEATS, beats);
    reg_read(REG_CNT_CANDIDATES, candidates);
    reg_read(REG_CNT_CONFIRMED, confirmed);
    reg_read(REG_CNT_MATCHES, match_count);
    reg_write_okay(REG_CTRL, 32'h0);
    ctl_step(4);
    reg_read(REG_STATUS, status);
    if (status[DRAINED] !== 1'b1) check_fail($sformatf("engine not drained after the stream: STATUS %h", status));
    $display("CHECK NOTE beats %0d, candidates %0d, confirmed %0d, matches %0d (%0d taken)",
             beats, candidates, confirmed, match_count, matches_taken);
    foreach (reads[name]) $display("CHECK NOTE workload reads %0d of %s", reads[name], name);
    foreach (writes[name]) $display("CHECK NOTE workload writes %0d of %s", writes[name], name);

    // Workload enables against the traffic
    if (unknown_operations != 0) check_fail($sformatf("%0d macro cycles with an unknown enable, address or data", unknown_operations));
    if (beats != 32'(beats_taken)) check_fail($sformatf("CNT_BEATS %0d, %0d beats sent", beats, beats_taken));
    if (confirmed == 0 || match_count != confirmed || matches_taken != match_count) check_fail("the workload reached no DFA context or lost matches");
    if (count_of(reads, "u_hash") != 4) check_fail($sformatf("%0d HASH replicas read", count_of(reads, "u_hash")));
    foreach (reads[name]) begin
      if (contains(name, "u_hash") && reads[name] != beats) begin
        check_fail($sformatf("%s read %0d times for %0d beats", name, reads[name], beats));
      end
    end
    if (sum_of(writes, "u_hist") != beats) check_fail($sformatf("history written %0d times for %0d beats", sum_of(writes, "u_hist"), beats));
    if (sum_of(reads, "u_lit") != candidates) check_fail($sformatf("LIT read %0d times for %0d candidates", sum_of(reads, "u_lit"), candidates));
    if (sum_of(writes, "u_lit") != 0 || sum_of(writes, "u_hash") != 0 || sum_of(writes, "u_dfa") != 0) check_fail("table macro written during the stream");
    if (sum_of(reads, "u_dfa") == 0 || sum_of(reads, "u_hist") == 0) check_fail("no DFA or history reads in the workload");

    idle_window("drained, disabled");
    $display("CHECK PASS idle_enable: no macro enable in %0d idle cycles; workload enables all real reads and writes",
             4 * IDLE_CYCLES);
    $finish;
  end

endmodule
