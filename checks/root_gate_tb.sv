// =============================================================================
// root_gate_tb.sv
// Root clock gates in shift, idle, traffic and resets
// =============================================================================

// ---------------------------------------------------------------- counts
package root_gate_pkg;

  // Cumulative per gate and per macro; the bench compares snapshots
  int gate_edges  [string];
  int root_edges  [string];
  int reset_edges [string];
  int unknown     [string];
  int enable_high [string];
  int macro_ops   [string];

  bit tracking = 1'b0;

  function automatic string short_name(input string path, input string tail);
    int first;
    first = 0;
    for (int at = 0; at + 4 <= path.len(); at++) begin
      if (path.substr(at, at + 3) == "dut.") begin
        first = at + 4;
        break;
      end
    end
    return path.substr(first, path.len() - tail.len() - 1);
  endfunction

endpackage

module root_gate_monitor (
  input logic clk,
  input logic rst,
  input logic enable,
  input logic gated_clk
);

  import root_gate_pkg::*;

  string name;

  initial begin
    name = short_name($sformatf("%m"), ".u_root_gate_monitor");
    gate_edges[name]  = 0;
    root_edges[name]  = 0;
    reset_edges[name] = 0;
    unknown[name]     = 0;
    enable_high[name] = 0;
  end

  // The reset is sampled as the gated flops see it at this edge
  always @(posedge gated_clk) begin
    gate_edges[name]++;
    if (rst === 1'b1) begin
      reset_edges[name]++;
    end
  end

  // A region gate closed above it hides an open root gate's edges, so the
  // enable is counted too.
  always @(posedge clk) begin
    root_edges[name]++;
    if (enable === 1'b1) begin
      enable_high[name]++;
    end
    if (tracking && $isunknown({enable, gated_clk})) begin
      unknown[name]++;
    end
  end

endmodule

bind jspf_root_gate root_gate_monitor u_root_gate_monitor (
  .clk       (clk),
  .rst       (rst),
  .enable    (enable),
  .gated_clk (gated_clk)
);

// Macro operations at the macro's own clock
module root_gate_macro_monitor (
  input logic clk,
  input logic write_clk,
  input logic read_enable,
  input logic write_enable
);

  import root_gate_pkg::*;

  string name;

  initial begin
    name = short_name($sformatf("%m"), ".u_root_gate_macro_monitor");
    macro_ops[name] = 0;
  end

  always @(posedge clk) begin
    if (read_enable === 1'b1) begin
      macro_ops[name]++;
    end
  end

  always @(posedge write_clk) begin
    if (write_enable === 1'b1) begin
      macro_ops[name]++;
    end
  end

endmodule

bind fakeram_256x64 root_gate_macro_monitor u_root_gate_macro_monitor (
  .clk (clk), .write_clk (clk), .read_enable (ce_in & !we_in), .write_enable (ce_in & we_in)
);

bind fakeram_256x128 root_gate_macro_monitor u_root_gate_macro_monitor (
  .clk (clk), .write_clk (clk), .read_enable (ce_in & !we_in), .write_enable (ce_in & we_in)
);

bind fakeregfile_128x64 root_gate_macro_monitor u_root_gate_macro_monitor (
  .clk (rclk), .write_clk (wclk), .read_enable (ren_in), .write_enable (wen_in)
);

// ---------------------------------------------------------------- bench
module root_gate_tb;

  `include "bench_common.svh"

  import root_gate_pkg::*;

  localparam int ROOT_GATES   = 38;
  localparam int SETTLE       = 300;
  localparam int IDLE_CYCLES  = 600;
  localparam int SHIFT_CYCLES = 64;
  localparam int RESET_CYCLES = 4;

  localparam logic [7:0] REG_CNT_CANDIDATES = 8'h44;
  localparam logic [7:0] REG_CNT_CONFIRMED  = 8'h48;
  localparam logic [7:0] REG_CNT_MATCHES    = 8'h4C;
  localparam int         CORE_RESET_BIT     = 2;

  // Bytes of the stream: half of them the one byte of class 1
  localparam byte unsigned LETTER = 8'h5A;
  localparam byte unsigned OTHERS [3] = '{8'h3C, 8'hC3, 8'h00};

  // ---------------------------------------------------------------- tables
  // The bench keeps its own copy of every table and judges matches on it.
  logic [63:0]  hash_table   [256];
  logic [127:0] lit_table    [256];
  logic [127:0] dfa_table    [256];
  logic [63:0]  class_table  [16];
  logic [127:0] accept_table [2];

  task automatic load_rows(input int table_select, input int first, input int count,
                           input logic [127:0] data);
    for (int row = first; row <= first + count; row++) begin
      case (table_select)
        0: hash_table[row % 256]  = data[63:0];
        1: lit_table[row % 256]   = data;
        2: dfa_table[row % 256]   = data;
        3: class_table[row % 16]  = data[63:0];
        4: accept_table[row % 2]  = data;
        default: ;
      endcase
    end
    commit_rows(table_select, first, count, data);
  endtask

  // HASH rows 0x30..0x3F clear bucket 0 at end offset 0, every other row sets
  // it, and no row clears a later end offset or another bucket. LIT bucket 0
  // holds one-byte literals, so a candidate confirms on the letter. The DFA
  // accepts after two letters in a row.
  task automatic load_tables();
    load_rows(0, 0, 255, {64'h0, 64'hFFFF_FFFF_FFFF_FF01});
    load_rows(0, 8'h30, 15, {64'h0, 64'hFFFF_FFFF_FFFF_FF00});
    load_rows(1, 0, 255, '0);
    for (int row = 0; row < 32; row++) begin
      load_rows(1, row, 0, (128'd4 << 92) | (128'(16'h0100 + row) << 68) | (128'd1 << 64) | 128'(LETTER));
    end
    load_rows(2, 0, 255, '0);
    load_rows(2, 0, 0, 128'h0100);
    load_rows(2, 1, 1, 128'h0200);
    load_rows(3, 0, 15, '0);
    load_rows(3, LETTER >> 4, 0, 128'd1 << (4 * (LETTER & 15)));
    load_rows(4, 0, 0, 128'd1 << 2);
    load_rows(4, 1, 0, '0);
  endtask

  // ---------------------------------------------------------------- records
  class Record;
    byte unsigned bytes [$];
    logic [15:0]  tag;
  endclass

  Record records [$];

  // The lead bytes 00 5A 5A 5A end in a candidate that confirms and matches.
  task automatic make_records(input int count, input int longest, input bit lead = 1'b0);
    records.delete();
    for (int n = 0; n < count; n++) begin
      Record record;
      int length;
      record = new();
      record.tag = 16'($urandom);
      if (lead) record.bytes = '{8'h00, LETTER, LETTER, LETTER};
      length = $urandom_range(4 * longest, 1);
      for (int at = 0; at < length; at++) begin
        record.bytes.push_back(($urandom_range(1) == 0) ? LETTER : OTHERS[$urandom_range(2)]);
      end
      records.push_back(record);
    end
  endtask

  // ---------------------------------------------------------------- model
  function automatic byte unsigned rotl(input byte unsigned value, input int amount);
    return 8'((value << amount) | (value >> (8 - amount)));
  endfunction

  function automatic byte unsigned byte_at(input Record record, input int offset);
    return (offset < 0) ? 8'h00 : record.bytes[offset];
  endfunction

  function automatic logic [63:0] mask_at(input Record record, input int offset);
    byte unsigned hash;
    if (offset < 0) return '0;
    hash = byte_at(record, offset) ^ rotl(byte_at(record, offset - 1), 1)
         ^ rotl(byte_at(record, offset - 2), 3) ^ rotl(byte_at(record, offset - 3), 5);
    return hash_table[hash];
  endfunction

  function automatic logic [4:0] confirm_hash(input Record record, input int offset);
    byte unsigned mixed;
    mixed = rotl(byte_at(record, offset), 4) ^ byte_at(record, offset - 1)
          ^ rotl(byte_at(record, offset - 2), 6) ^ rotl(byte_at(record, offset - 3), 2);
    return mixed[4:0] ^ {2'b00, mixed[7:5]};
  endfunction

  int expected [logic [63:0]];
  int taken    [logic [63:0]];
  int expected_total;
  int taken_total;
  int model_beats;
  int model_candidates;
  int model_confirmed;

  function automatic void model_clear();
    expected.delete();
    taken.delete();
    expected_total   = 0;
    taken_total      = 0;
    model_beats      = 0;
    model_candidates = 0;
    model_confirmed  = 0;
  endfunction

  function automatic void model_record(input Record record);
    model_beats += (record.bytes.size() + 3) / 4;
    for (int e = 0; e < record.bytes.size(); e++) begin
      for (int bucket = 0; bucket < 8; bucket++) begin
        logic         seen;
        logic [127:0] entry;
        int           length;
        int           replay;
        int           state;
        int           start;
        bit           confirmed;
        seen = 1'b0;
        for (int k = 0; k < 8; k++) begin
          logic [63:0] mask;
          mask = mask_at(record, e - k);
          seen |= mask[8 * bucket + k];
        end
        if (seen) continue;
        model_candidates++;

        entry  = lit_table[{3'(bucket), confirm_hash(record, e)}];
        length = int'(entry[67:64]);
        confirmed = (length >= 1) && (length <= 8) && (e >= length - 1);
        for (int i = 0; i < length && confirmed; i++) begin
          if (byte_at(record, e - i) != entry[8 * i +: 8]) confirmed = 1'b0;
        end
        if (!confirmed) continue;
        model_confirmed++;

        replay = (int'(entry[98:92]) > 64) ? 64 : int'(entry[98:92]);
        start  = e - length + 1 - replay;
        if (start < 0) start = 0;
        state  = int'(entry[91:84]);
        for (int offset = start; offset <= e; offset++) begin
          byte unsigned value;
          logic [63:0]  classes;
          int           class_index;
          logic [127:0] row;
          value       = record.bytes[offset];
          classes     = class_table[value >> 4];
          class_index = int'(classes[4 * (value & 15) +: 4]);
          row         = dfa_table[state];
          state       = int'(row[8 * class_index +: 8]);
        end
        if (accept_table[state >> 7][state & 127]) begin
          expected[{record.tag, entry[83:68], 32'(e)}]++;
          expected_total++;
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------- stream
  int out_mode = 0;
  int stall_left = 0;
  bit collecting = 1'b1;
  bit hold_new_records = 1'b0;

  always @(posedge core_clk) begin
    #0.1;
    if (out_mode == 0) begin
      m_axis_tready = 1'b1;
    end else if (stall_left > 0) begin
      stall_left--;
      m_axis_tready = 1'b0;
    end else if ($urandom_range(99) < 2) begin
      stall_left    = $urandom_range(200, 20);
      m_axis_tready = 1'b0;
    end else begin
      m_axis_tready = ($urandom_range(99) < 70);
    end
  end

  always @(negedge core_clk) begin
    #0.4;
    if (collecting && tracking && $isunknown({m_axis_tvalid, m_axis_tdata & {64{m_axis_tvalid}}})) begin
      check_fail("match output unknown");
    end
    if (collecting && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      taken[m_axis_tdata]++;
      taken_total++;
    end
  end

  task automatic core_before_edge();
    @(negedge core_clk);
    #0.4;
  endtask

  task automatic core_after_edge();
    @(posedge core_clk);
    #0.1;
  endtask

  // One record. Once hold_new_records is set, a first beat not taken within
  // 200 cycles is withdrawn.
  task automatic send_record(input Record record, input int gap_low, input int gap_high,
                             output bit sent);
    int length;
    int beats;
    length = record.bytes.size();
    beats  = (length + 3) / 4;
    sent   = 1'b1;
    for (int beat = 0; beat < beats; beat++) begin
      int waited;
      int kept;
      kept = (beat == beats - 1) ? length - 4 * beat : 4;
      for (int lane = 0; lane < 4; lane++) begin
        s_axis_tdata[8 * lane +: 8] = (lane < kept) ? record.bytes[4 * beat + lane] : 8'($urandom);
      end
      s_axis_tkeep  = 4'((1 << kept) - 1);
      s_axis_tlast  = (beat == beats - 1);
      s_axis_tuser  = record.tag;
      s_axis_tvalid = 1'b1;
      waited = 0;
      forever begin
        core_before_edge();
        if (s_axis_tready === 1'b1) break;
        if (s_axis_tready !== 1'b0) check_fail("s_axis_tready unknown");
        waited++;
        if (beat == 0 && hold_new_records && waited > 200) begin
          core_after_edge();
          s_axis_tvalid = 1'b0;
          sent = 1'b0;
          return;
        end
        if (waited > 20000) check_fail("stream stuck");
      end
      core_after_edge();
      s_axis_tvalid = 1'b0;
      s_axis_tlast  = 1'b0;
      if (gap_high > 0) core_step($urandom_range(gap_high, gap_low));
    end
  endtask

  // ---------------------------------------------------------------- counters
  logic [31:0] counter_base [4];

  task automatic read_counters(output logic [31:0] values [4]);
    reg_read(REG_CNT_BEATS, values[0]);
    reg_read(REG_CNT_CANDIDATES, values[1]);
    reg_read(REG_CNT_CONFIRMED, values[2]);
    reg_read(REG_CNT_MATCHES, values[3]);
  endtask

  task automatic run_start();
    model_clear();
    read_counters(counter_base);
  endtask

  // Results of the records sent since run_start, judged against the model
  // strength 1 asks for a match, 2 also for a confirmed candidate the DFA rejects
  task automatic run_check(input string what, input int strength = 1);
    logic [31:0] now [4];
    longint limit;
    int     last_total;
    limit  = core_cycle + 20000;
    last_total = taken_total;
    while (taken_total < expected_total) begin
      core_step(16);
      if (taken_total != last_total) begin
        limit  = core_cycle + 20000;
        last_total = taken_total;
      end
      if (core_cycle > limit) break;
    end
    core_step(SETTLE);
    read_counters(now);
    if (now[0] - counter_base[0] != 32'(model_beats)) begin
      check_fail($sformatf("%s: CNT_BEATS rose by %0d for %0d beats sent", what, now[0] - counter_base[0], model_beats));
    end
    if (now[1] - counter_base[1] != 32'(model_candidates)) begin
      check_fail($sformatf("%s: CNT_CANDIDATES rose by %0d, model %0d", what, now[1] - counter_base[1], model_candidates));
    end
    if (now[2] - counter_base[2] != 32'(model_confirmed)) begin
      check_fail($sformatf("%s: CNT_CONFIRMED rose by %0d, model %0d", what, now[2] - counter_base[2], model_confirmed));
    end
    if (now[3] - counter_base[3] != 32'(taken_total)) begin
      check_fail($sformatf("%s: CNT_MATCHES rose by %0d for %0d records taken", what, now[3] - counter_base[3], taken_total));
    end
    foreach (taken[record]) begin
      if (!expected.exists(record) || expected[record] != taken[record]) begin
        check_fail($sformatf("%s: match record %h taken %0d times, expected %0d", what, record, taken[record],
                             expected.exists(record) ? expected[record] : 0));
      end
    end
    foreach (expected[record]) begin
      if (!taken.exists(record)) check_fail($sformatf("%s: match record %h missing", what, record));
    end
    if ((strength >= 1 && expected_total == 0) || (strength >= 2 && model_confirmed == expected_total)) begin
      check_fail($sformatf("%s: the stimulus gave %0d matches of %0d confirmed, too weak to judge", what, expected_total, model_confirmed));
    end
    $display("CHECK NOTE %s: %0d beats, %0d candidates, %0d confirmed, %0d matches, all as the model",
             what, model_beats, model_candidates, model_confirmed, expected_total);
  endtask

  task automatic send_all(input string what, input int gap_low, input int gap_high, input int strength = 1);
    run_start();
    foreach (records[n]) begin
      bit sent;
      send_record(records[n], gap_low, gap_high, sent);
      model_record(records[n]);
    end
    run_check(what, strength);
  endtask

  // ---------------------------------------------------------------- gates
  int gate_mark  [string];
  int high_mark  [string];
  int root_mark  [string];
  int reset_mark [string];
  int ops_mark   [string];

  function automatic bit contains(input string name, input string part);
    for (int at = 0; at + part.len() <= name.len(); at++) begin
      if (name.substr(at, at + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit is_control(input string name);
    return contains(name, "u_ctl_regs");
  endfunction

  function automatic bit in_front(input string name);
    return (name.len() > 8) && (name.substr(0, 7) == "u_front.");
  endfunction

  function automatic void mark();
    high_mark  = enable_high;
    gate_mark  = gate_edges;
    root_mark  = root_edges;
    reset_mark = reset_edges;
    ops_mark   = macro_ops;
  endfunction

  function automatic void check_gate_count();
    if (gate_edges.num() != ROOT_GATES) begin
      check_fail($sformatf("%0d root gates found, %0d expected", gate_edges.num(), ROOT_GATES));
    end
  endfunction

  function automatic void check_known(input string what);
    foreach (unknown[name]) begin
      if (unknown[name] != 0) check_fail($sformatf("%s: %s has an unknown enable or clock in %0d cycles", what, name, unknown[name]));
    end
  endfunction

  // Quiet window: no stream, no control access, clocks running
  task automatic idle_window(input string what);
    string open;
    core_step(SETTLE);
    mark();
    core_step(IDLE_CYCLES);
    open = "";
    foreach (gate_edges[name]) begin
      if (gate_edges[name] != gate_mark[name] || enable_high[name] != high_mark[name]) begin
        open = {open, $sformatf(" %s (%0d)", name, gate_edges[name] - gate_mark[name])};
      end
    end
    if (open != "") check_fail($sformatf("%s: gates open in %0d idle cycles:%s", what, IDLE_CYCLES, open));
    check_known(what);
    $display("CHECK NOTE %s: all %0d root gates closed for %0d idle cycles", what, gate_edges.num(), IDLE_CYCLES);
  endtask

  // Every gate of the domain passes an edge in reset, no other gate does
  task automatic check_reset_edges(input string what, input bit control_domain);
    foreach (reset_edges[name]) begin
      int seen;
      seen = reset_edges[name] - reset_mark[name];
      if (is_control(name) == control_domain && seen == 0) begin
        check_fail($sformatf("%s: %s saw no clock edge in reset", what, name));
      end
      if (is_control(name) != control_domain && seen != 0) begin
        check_fail($sformatf("%s: %s saw %0d edges in the other domain's reset", what, name, seen));
      end
    end
  endtask

  task automatic core_reset_pulse();
    core_rst_n = 1'b0;
    core_step(RESET_CYCLES);
    core_rst_n = 1'b1;
    core_step(RESET_CYCLES);
  endtask

  task automatic ctl_reset_pulse();
    ctl_rst_n = 1'b0;
    ctl_step(RESET_CYCLES);
    ctl_rst_n = 1'b1;
    ctl_step(RESET_CYCLES);
  endtask

  // ---------------------------------------------------------------- parts
  task automatic shift_window();
    string closed;
    mark();
    test_mode = 1'b1;
    scan_en   = 1'b1;
    core_step(SHIFT_CYCLES);
    closed = "";
    foreach (gate_edges[name]) begin
      int passed;
      int offered;
      passed  = gate_edges[name] - gate_mark[name];
      offered = root_edges[name] - root_mark[name];
      if (offered == 0 || passed != offered) closed = {closed, $sformatf(" %s (%0d of %0d)", name, passed, offered)};
    end
    foreach (macro_ops[name]) begin
      if (macro_ops[name] != ops_mark[name]) check_fail($sformatf("shift: %s enabled %0d times", name, macro_ops[name] - ops_mark[name]));
    end
    scan_en   = 1'b0;
    test_mode = 1'b0;
    if (closed != "") check_fail($sformatf("shift: gates not passing every edge:%s", closed));
    $display("CHECK NOTE shift: all %0d root gates passed %0d core edges, no macro enabled", gate_edges.num(), SHIFT_CYCLES);
  endtask

  task automatic bist_run();
    logic [31:0] status;
    mark();
    reg_write_okay(REG_BIST_START, 32'd1);
    wait_status(BIST_DONE, 400, "BIST did not finish");
    reg_read(REG_STATUS, status);
    if (status[BIST_PASS] !== 1'b1) check_fail($sformatf("BIST failed: STATUS %h", status));
    // March C- on 256 words gives 2,560 operations; a history bank reads
    // only on the first of its two visits, so 1,280 writes and 640 reads.
    foreach (macro_ops[name]) begin
      int want;
      want = contains(name, "u_hist") ? 1920 : 2560;
      if (macro_ops[name] - ops_mark[name] != want) begin
        check_fail($sformatf("BIST: %s had %0d operations, %0d expected", name, macro_ops[name] - ops_mark[name], want));
      end
    end
    foreach (gate_edges[name]) begin
      $display("CHECK NOTE BIST: %s passed %0d edges", name, gate_edges[name] - gate_mark[name]);
    end
    $display("CHECK NOTE BIST: passed, every one of %0d macros had its full march", macro_ops.num());
  endtask

  // BIST stopped by a core reset with its gates open
  task automatic bist_reset();
    logic [31:0] status;
    reg_write_okay(REG_BIST_START, 32'd1);
    core_step(1500);
    mark();
    core_reset_pulse();
    check_reset_edges("core reset in BIST", 1'b0);
    reg_read(REG_STATUS, status);
    if (status[BIST_BUSY] !== 1'b0 || status[CORE_RESET_BIT] !== 1'b0) check_fail($sformatf("core reset in BIST: STATUS %h", status));
    $display("CHECK NOTE core reset in BIST: every core gate passed a reset edge");
  endtask

  // The spaced run drains between records, so every front gate opens and closes
  task automatic spaced_run();
    int    cycles;
    longint start;
    string stuck;
    make_records(12, 3, 1'b1);
    run_start();
    mark();
    start = core_cycle;
    foreach (records[n]) begin
      bit sent;
      send_record(records[n], 3, 9, sent);
      model_record(records[n]);
      core_step(400);
    end
    cycles = int'(core_cycle - start);
    stuck  = "";
    foreach (gate_edges[name]) begin
      int passed;
      passed = gate_edges[name] - gate_mark[name];
      if (in_front(name) && (passed == 0 || passed >= cycles / 2)) stuck = {stuck, $sformatf(" %s (%0d)", name, passed)};
    end
    if (stuck != "") check_fail($sformatf("spaced run: front gates not opening and closing in %0d cycles:%s", cycles, stuck));
    run_check("spaced run");
  endtask

  // Core reset with the gates open, then a full run from the reset state
  task automatic traffic_core_reset();
    logic [31:0] beats;
    make_records(30, 8);
    fork
      begin
        foreach (records[n]) begin
          bit sent;
          send_record(records[n], 0, 6, sent);
        end
      end
      begin
        core_step(700);
      end
    join_any
    disable fork;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    mark();
    core_reset_pulse();
    check_reset_edges("core reset in traffic", 1'b0);
    collecting = 1'b0;
    core_step(SETTLE);
    collecting = 1'b1;
    reg_read(REG_CNT_BEATS, beats);
    if (beats != 0) check_fail($sformatf("core reset in traffic: CNT_BEATS %0d after the reset", beats));
    idle_window("after a core reset in traffic");
    send_all("traffic after a core reset", 0, 6);
  endtask

  // Control reset with the control gate open, a write in flight
  task automatic control_reset_open();
    logic [31:0] value;
    s_axil_awaddr  = REG_TBL_DATA0;
    s_axil_wdata   = 32'hDEAD_BEEF;
    s_axil_wstrb   = 4'b1111;
    s_axil_awvalid = 1'b1;
    ctl_step(1);
    mark();
    ctl_rst_n      = 1'b0;
    s_axil_awvalid = 1'b0;
    ctl_step(RESET_CYCLES);
    ctl_rst_n = 1'b1;
    ctl_step(RESET_CYCLES);
    check_reset_edges("control reset in a write", 1'b1);
    reg_read(REG_TBL_DATA0, value);
    if (value != 0) check_fail($sformatf("control reset in a write: TBL_DATA0 %h", value));
    reg_write_okay(REG_TBL_DATA0, 32'h1234_5678);
    reg_read(REG_TBL_DATA0, value);
    if (value != 32'h1234_5678) check_fail($sformatf("control reset in a write: TBL_DATA0 %h after a new write", value));
    $display("CHECK NOTE control reset in a write: registers reset, next write taken");
  endtask

  // Control reset in traffic: the open record ends, later records wait for ENABLE
  task automatic traffic_control_reset();
    int         split;
    bit         stopped;
    make_records(40, 8);
    run_start();
    split   = 0;
    stopped = 1'b0;
    fork
      begin
        core_step(150);
        mark();
        ctl_reset_pulse();
        check_reset_edges("control reset in traffic", 1'b1);
        stopped          = 1'b1;
        hold_new_records = 1'b1;
      end
      begin
        foreach (records[n]) begin
          bit sent;
          send_record(records[n], 0, 4, sent);
          if (!sent) break;
          model_record(records[n]);
          split++;
        end
      end
    join
    hold_new_records = 1'b0;
    if (!stopped || split == records.size()) check_fail("control reset in traffic: ingress did not stop at a record end");
    $display("CHECK NOTE control reset in traffic: ingress stopped after record %0d of %0d", split, records.size());
    run_check("records before a control reset");
    reg_write_okay(REG_CTRL, 32'h3);
    ctl_step(4);
    model_clear();
    read_counters(counter_base);
    for (int n = split; n < records.size(); n++) begin
      bit sent;
      send_record(records[n], 0, 4, sent);
      model_record(records[n]);
    end
    run_check("records after a control reset");
  endtask

  // ---------------------------------------------------------------- sequence
  initial begin
    logic [31:0] value;
    logic [31:0] beats;
    int          seed;

    if (!$value$plusargs("seed=%d", seed)) seed = 11;
    void'($urandom(seed));
    reset_engine();
    tracking = 1'b1;
    check_gate_count();
    idle_window("after reset");

    // Shift opens every gate, from closed
    shift_window();
    reset_engine();
    idle_window("after shift");

    // BIST and a core reset inside it
    bist_run();
    idle_window("after BIST");
    bist_reset();
    idle_window("after a core reset in BIST");

    // Tables
    load_tables();
    idle_window("after table loads");
    reg_write_okay(REG_CTRL, 32'h3);

    // Traffic, each pattern against the model
    make_records(40, 10);
    send_all("back-to-back run", 0, 0, 2);
    idle_window("after the back-to-back run, enabled");

    out_mode = 1;
    make_records(40, 10);
    send_all("sparse run with output stalls", 0, 24, 2);
    out_mode = 0;
    idle_window("after the sparse run");

    // Every gap from 0 to 15 cycles between beats, records led by a match
    make_records(48, 6, 1'b1);
    for (int gap = 0; gap < 16; gap++) begin
      run_start();
      for (int n = 3 * gap; n < 3 * gap + 3; n++) begin
        bit sent;
        send_record(records[n], gap, gap, sent);
        model_record(records[n]);
      end
      run_check($sformatf("gap %0d run", gap));
    end

    spaced_run();
    idle_window("after the spaced run");

    // Core reset alone, gates closed
    reg_read(REG_CNT_BEATS, beats);
    if (beats == 0) check_fail("no beats counted before the core reset");
    mark();
    core_reset_pulse();
    check_reset_edges("core reset at idle", 1'b0);
    reg_read(REG_CTRL, value);
    if (value != 32'h3) check_fail($sformatf("core reset at idle: CTRL %h", value));
    reg_read(REG_CNT_BEATS, beats);
    if (beats != 0) check_fail($sformatf("core reset at idle: CNT_BEATS %0d", beats));
    idle_window("after a core reset at idle");
    make_records(20, 8);
    send_all("traffic after a core reset at idle", 0, 3);

    // Core reset alone, gates open
    traffic_core_reset();

    // Control reset alone, gate closed
    idle_window("before a control reset");
    reg_read(REG_CNT_BEATS, beats);
    mark();
    ctl_reset_pulse();
    check_reset_edges("control reset at idle", 1'b1);
    reg_read(REG_CTRL, value);
    if (value != 0) check_fail($sformatf("control reset at idle: CTRL %h", value));
    reg_read(REG_CNT_BEATS, value);
    if (value != beats) check_fail($sformatf("control reset at idle: CNT_BEATS %0d, %0d before", value, beats));
    idle_window("after a control reset at idle");

    // Control reset alone, gate open
    control_reset_open();
    idle_window("after a control reset in a write");
    reg_write_okay(REG_CTRL, 32'h3);
    traffic_control_reset();

    // Drained and disabled
    reg_write_okay(REG_CTRL, 32'h0);
    ctl_step(4);
    reg_read(REG_STATUS, value);
    if (value[DRAINED] !== 1'b1) check_fail($sformatf("not drained at the end: STATUS %h", value));
    idle_window("drained, disabled");
    check_known("end");

    $display("CHECK PASS root_gate: %0d root gates open in shift and in reset, closed at idle, no loss across gating and single-domain resets",
             gate_edges.num());
    $finish;
  end

endmodule
