--- a/design.json
+++ b/design.json
@@ -74,7 +74,10 @@
       "+test=bist +test_mode=1",
       "+test=random +seed=1",
       "+test=random +seed=2",
-      "+test=random +seed=3"
+      "+test=random +seed=3",
+      "+test=backpressure",
+      "+test=backpressure_resets",
+      "+test=backpressure_reads"
     ]
   },
   "spec": "doc/spec.rst",
--- a/tb/jspf_model.sv
+++ b/tb/jspf_model.sv
@@ -370,4 +370,88 @@
     endfunction
   endclass
 
+  // ==========================================================================
+  //  STATUS.BACKPRESSURE, one step per core_clk edge
+  // ==========================================================================
+  localparam int FLAG_HISTORY = 64;
+
+  class jspf_backpressure;
+    // CTRL as the engine holds it
+    bit     enable;
+    bit     tables_valid;
+
+    bit     flag;
+    bit     flag_after [FLAG_HISTORY];
+    longint flag_edge [FLAG_HISTORY];
+    longint last_edge;
+
+    longint refusals;
+    longint last_refusal_edge;
+    longint last_set_edge;
+    longint last_ctrl_edge;
+
+    function new();
+      enable = 0;
+      tables_valid = 0;
+      flag = 0;
+      last_edge = 0;
+      refusals = 0;
+      last_refusal_edge = -1;
+      last_set_edge = -1;
+      last_ctrl_edge = -1;
+      foreach (flag_edge[i]) begin
+        flag_after[i] = 0;
+        flag_edge[i] = -1;
+      end
+    endfunction
+
+    function void store(input longint edge_number, input bit value);
+      flag_after[edge_number % FLAG_HISTORY] = value;
+      flag_edge[edge_number % FLAG_HISTORY] = edge_number;
+    endfunction
+
+    // inputs as held just before the edge
+    function void core_edge(input longint edge_number, input bit valid, input bit ready, input bit core_in_reset,
+                            input bit ctl_in_reset);
+      bit refused;
+      if (ctl_in_reset) begin
+        enable = 0;
+        tables_valid = 0;
+      end
+      refused = valid && !ready && enable && tables_valid && !core_in_reset;
+      if (refused) begin
+        refusals++;
+        last_refusal_edge = edge_number;
+      end
+      if (core_in_reset || ctl_in_reset) flag = 0;
+      else if (refused) begin
+        if (!flag) last_set_edge = edge_number;
+        flag = 1;
+      end
+      last_edge = edge_number;
+      store(edge_number, flag);
+    endfunction
+
+    // CTRL write answered OKAY, its response raised at a ctl_clk edge. It is
+    // seen one core edge later, so the two clears are applied to the history.
+    function void ctrl_written(input longint edge_number, input logic [31:0] data);
+      enable = data[0];
+      tables_valid = data[1];
+      last_ctrl_edge = edge_number;
+      store(edge_number - 1, 0);
+      store(edge_number, 0);
+      if (last_edge == edge_number) flag = 0;
+    endfunction
+
+    function void bist_started();
+      tables_valid = 0;
+    endfunction
+
+    // value held after an edge_number, -1 once it has left the history
+    function int value_after(input longint edge_number);
+      if (flag_edge[edge_number % FLAG_HISTORY] != edge_number) return -1;
+      return int'(flag_after[edge_number % FLAG_HISTORY]);
+    endfunction
+  endclass
+
 endpackage
--- a/tb/jerash_spf_tb.sv
+++ b/tb/jerash_spf_tb.sv
@@ -42,6 +42,7 @@
   localparam int STATUS_BIST_BUSY   = 3;
   localparam int STATUS_BIST_DONE   = 4;
   localparam int STATUS_BIST_PASS   = 5;
+  localparam int STATUS_BACKPRESSURE = 6;
 
   // output ready modes
   localparam int OUT_ALWAYS = 0;
@@ -208,6 +209,114 @@
   end
 
   // ------------------------------------------------------------------------
+  //  STATUS.BACKPRESSURE, checked at every STATUS read
+  // ------------------------------------------------------------------------
+  // The monitor samples the ports at each core_clk edge before the edge acts,
+  // follows the reset synchronizers and the CTRL writes answered OKAY, and
+  // steps the model. A read returns the flag held before the edge that takes
+  // it, which the model gives once the clears of a write answered at that
+  // edge are known.
+  jspf_backpressure backpressure = new();
+  logic [1:0]  core_sync = 2'b00;
+  logic [1:0]  ctl_sync = 2'b00;
+  bit          monitor_bvalid = 1'b0;
+  logic [7:0]  monitor_write_address = '0;
+  logic [31:0] monitor_write_data = '0;
+  bit          monitor_read_pending = 1'b0;
+  logic [7:0]  monitor_read_address = '0;
+  longint      monitor_read_edge = 0;
+  int          monitor_read_expected = -1;
+  longint      status_reads_checked = 0;
+  longint      status_reads_flagged = 0;
+  longint      read_accept_edge = -1;
+  longint      write_response_edge = -1;
+  longint      write_accept_edge = -1;
+  bit          monitor_aw_taken = 1'b0;
+  bit          monitor_w_taken = 1'b0;
+  logic [4:0]  outputs_at_negedge = '0;
+
+  always @(posedge core_clk) core_sync <= {core_sync[0], core_rst_n};
+  always @(posedge ctl_clk) ctl_sync <= {ctl_sync[0], ctl_rst_n};
+
+  always @(negedge core_clk) begin
+    outputs_at_negedge = {s_axis_tready, s_axil_bvalid, s_axil_rvalid, s_axil_arready, s_axil_awready};
+  end
+
+  always @(posedge core_clk) begin
+    longint edge_number;
+    bit     ctl_edge;
+    bit     core_in_reset;
+    bit     ctl_in_reset;
+    edge_number = cycle + 1;
+    ctl_edge = (ctl_clk === 1'b1);
+    core_in_reset = test_mode ? !core_rst_n : !core_sync[1];
+    ctl_in_reset = test_mode ? !ctl_rst_n : !ctl_sync[1];
+
+    // outputs must not have moved yet
+    if (checks_on && outputs_at_negedge !== {s_axis_tready, s_axil_bvalid, s_axil_rvalid, s_axil_arready,
+                                             s_axil_awready})
+      fail("monitor: outputs changed between the falling edge and the sampling edge");
+
+    // write response raised at the previous edge
+    if (s_axil_bvalid === 1'b1 && !monitor_bvalid && !ctl_in_reset) begin
+      write_response_edge = edge_number - 1;
+      if (s_axil_bresp === OKAY && monitor_write_address[7:2] == ADDR_CTRL[7:2])
+        backpressure.ctrl_written(edge_number - 1, monitor_write_data);
+      else if (s_axil_bresp === OKAY && monitor_write_address[7:2] == ADDR_BIST_START[7:2] && monitor_write_data[0])
+        backpressure.bist_started();
+    end
+    monitor_bvalid = (s_axil_bvalid === 1'b1);
+
+    backpressure.core_edge(edge_number, s_axis_tvalid === 1'b1, s_axis_tready === 1'b1, core_in_reset,
+                           ctl_in_reset);
+
+    if (monitor_read_pending && monitor_read_expected < 0 && edge_number >= monitor_read_edge + 2) begin
+      monitor_read_expected = backpressure.value_after(monitor_read_edge - 1);
+      if (monitor_read_expected < 0) fail("monitor: flag history lost before a STATUS read was resolved");
+    end
+
+    if (ctl_edge && ctl_in_reset) begin
+      monitor_read_pending = 1'b0;
+      monitor_aw_taken = 1'b0;
+      monitor_w_taken = 1'b0;
+    end
+    else if (ctl_edge) begin
+      if (s_axil_awvalid && s_axil_awready === 1'b1) begin
+        monitor_write_address = s_axil_awaddr;
+        monitor_aw_taken = 1'b1;
+      end
+      if (s_axil_wvalid && s_axil_wready === 1'b1) begin
+        monitor_write_data = s_axil_wdata;
+        monitor_w_taken = 1'b1;
+      end
+      if (monitor_aw_taken && monitor_w_taken) begin
+        write_accept_edge = edge_number;
+        monitor_aw_taken = 1'b0;
+        monitor_w_taken = 1'b0;
+      end
+      if (s_axil_rvalid === 1'b1 && s_axil_rready && monitor_read_pending) begin
+        monitor_read_pending = 1'b0;
+        if (monitor_read_address[7:2] == ADDR_STATUS[7:2]) begin
+          if (monitor_read_expected < 0) fail("monitor: STATUS data before the flag was resolved");
+          if (s_axil_rdata[STATUS_BACKPRESSURE] !== 1'(monitor_read_expected))
+            fail($sformatf("STATUS.BACKPRESSURE reads %b, expected %0d: read taken at edge %0d, last refusal at edge %0d, last set at edge %0d, last CTRL write answered OKAY at edge %0d",
+                           s_axil_rdata[STATUS_BACKPRESSURE], monitor_read_expected, monitor_read_edge,
+                           backpressure.last_refusal_edge, backpressure.last_set_edge, backpressure.last_ctrl_edge));
+          status_reads_checked++;
+          if (monitor_read_expected == 1) status_reads_flagged++;
+        end
+      end
+      if (s_axil_arvalid && s_axil_arready === 1'b1) begin
+        monitor_read_pending = 1'b1;
+        monitor_read_address = s_axil_araddr;
+        monitor_read_edge = edge_number;
+        monitor_read_expected = -1;
+        read_accept_edge = edge_number;
+      end
+    end
+  end
+
+  // ------------------------------------------------------------------------
   //  Macro activity, counted by the macro models
   // ------------------------------------------------------------------------
   localparam int IDLE_CHECK_CYCLES = 16;
@@ -823,7 +932,11 @@
   task automatic read_expect(input logic [7:0] address, output logic [31:0] data, input int expected,
                              input string what);
     logic [1:0] response;
+    longint     checked;
+    checked = status_reads_checked;
     axil_read(address, data, response);
+    if (address[7:2] == ADDR_STATUS[7:2] && !ctl_abort && status_reads_checked != checked + 1)
+      fail($sformatf("%s: STATUS read without a BACKPRESSURE check", what));
     if (expected != ANY_RESPONSE && response != 2'(expected))
       fail($sformatf("%s: read of %h gave response %b, expected %b", what, address, response, 2'(expected)));
   endtask
@@ -2626,6 +2739,674 @@
     drain_and_check("guard");
   endtask
 
+  // ---------------------------------------------------------------- backpressure
+  task automatic expect_flag(input bit value, input string what);
+    logic [31:0] status;
+    read_status(status);
+    if (status[STATUS_BACKPRESSURE] !== value)
+      fail($sformatf("%s: STATUS %h, BACKPRESSURE expected %b", what, status, value));
+  endtask
+
+  function automatic void present_beat(input beat_t beat);
+    s_axis_tvalid = 1'b1;
+    s_axis_tdata = beat.data;
+    s_axis_tkeep = beat.keep;
+    s_axis_tlast = beat.last;
+    s_axis_tuser = beat.user;
+  endfunction
+
+  // ingress driven by hand from here, between beats
+  task automatic take_over_ingress();
+    wait (!driver_holding && beat_queue.size() == 0);
+    @(negedge core_clk);
+    driver_manual = 1'b1;
+    s_axis_tvalid = 1'b0;
+  endtask
+
+  // A beat is offered only while tready is 1, so none is refused, until
+  // tready has stayed low for the given number of cycles.
+  task automatic stall_ingress(ref beat_t beats [$], input int quiet_cycles, input string what);
+    int quiet;
+    int steps;
+    quiet = 0;
+    steps = 0;
+    while (quiet < quiet_cycles) begin
+      @(negedge core_clk);
+      if (s_axis_tready === 1'b1) begin
+        if (beats.size() == 0) fail($sformatf("%s: beats ran out before ingress stalled", what));
+        present_beat(beats[0]);
+        take_beat(beats.pop_front());
+        quiet = 0;
+      end
+      else begin
+        s_axis_tvalid = 1'b0;
+        quiet++;
+      end
+      steps++;
+      if (steps > 40000) fail($sformatf("%s: ingress did not stall", what));
+    end
+  endtask
+
+  // hand the held beat to the engine once tready rises
+  task automatic release_ingress(input beat_t beat, input bit held, input string what);
+    int steps;
+    steps = 0;
+    while (held) begin
+      @(negedge core_clk);
+      if (s_axis_tready === 1'b1) begin
+        take_beat(beat);
+        held = 0;
+      end
+      steps++;
+      if (steps > 20000) fail($sformatf("%s: held beat not taken", what));
+    end
+    @(negedge core_clk);
+    s_axis_tvalid = 1'b0;
+    driver_manual = 1'b0;
+  endtask
+
+  // STATUS read offered at a ctl_clk point, taken when arready allows
+  task automatic hand_status_read(output logic [31:0] status);
+    int steps;
+    read_busy = 1'b1;
+    s_axil_araddr = ADDR_STATUS;
+    s_axil_arvalid = 1'b1;
+    steps = 0;
+    while (s_axil_arready !== 1'b1) begin
+      ctl_step();
+      steps++;
+      if (steps > axil_timeout) fail("hand read of STATUS not taken");
+    end
+    ctl_step();
+    s_axil_arvalid = 1'b0;
+    s_axil_rready = 1'b1;
+    while (s_axil_rvalid !== 1'b1) begin
+      ctl_step();
+      steps++;
+      if (steps > axil_timeout) fail("no data for the hand read of STATUS");
+    end
+    status = s_axil_rdata;
+    ctl_step();
+    s_axil_rready = 1'b0;
+    read_busy = 1'b0;
+  endtask
+
+  // Edges from the completion of a CTRL write to its response, measured once
+  longint ctrl_response_lag = -1;
+
+  task automatic measure_ctrl_response(input logic [31:0] data);
+    write_expect(ADDR_CTRL, data, OKAY, "CTRL");
+    ctrl_response_lag = write_response_edge - write_accept_edge;
+    note($sformatf("CTRL write completed at edge %0d, response raised at edge %0d", write_accept_edge,
+                   write_response_edge));
+    if (ctrl_response_lag < 0 || ctrl_response_lag % 2 != 0 || ctrl_response_lag > 8)
+      fail($sformatf("CTRL response raised %0d edges after the write", ctrl_response_lag));
+  endtask
+
+  // A CTRL write whose response rises at write_edge, a ctl_clk edge, with a
+  // beat offered from the cycle before write_edge + offset on and, if asked,
+  // a STATUS read taken at write_edge + read_offset. ready_seen holds tready
+  // after the edges write_edge - 2 to write_edge + 1.
+  task automatic flag_trial(input logic [31:0] data, input logic [3:0] strobe, input beat_t beat, input int offset,
+                            input bit with_read, input int read_offset, output logic [1:0] response,
+                            output logic [31:0] status, output longint write_edge, output logic [3:0] ready_seen,
+                            output bit held);
+    longint accept_edge;
+    longint read_edge;
+    longint offer_edge;
+    bit     offered;
+    bit     beat_taken;
+    bit     write_done;
+    bit     read_done;
+    bit     b_seen;
+    bit     r_seen;
+    int     steps;
+    if (ctrl_response_lag < 0) fail("flag trial: CTRL response lag not measured");
+    ctl_step();
+    accept_edge = cycle + 10;
+    write_edge = accept_edge + ctrl_response_lag;
+    offer_edge = write_edge + offset;
+    read_edge = write_edge + read_offset;
+    if (with_read && (read_offset % 2 != 0 || read_offset < -2)) fail("flag trial: read offset");
+    write_busy = 1'b1;
+    read_busy = with_read;
+    s_axil_awaddr = ADDR_CTRL;
+    s_axil_wdata = data;
+    s_axil_wstrb = strobe;
+    s_axil_araddr = ADDR_STATUS;
+    offered = 0;
+    beat_taken = 0;
+    write_done = 0;
+    read_done = !with_read;
+    b_seen = 0;
+    r_seen = 0;
+    ready_seen = '0;
+    response = 2'b11;
+    status = '0;
+    steps = 0;
+    while (!(write_done && read_done && cycle > write_edge + 2 && cycle > read_edge + 2)) begin
+      // stream side
+      if (beat_taken) s_axis_tvalid = 1'b0;
+      else begin
+        if (cycle == offer_edge - 1) begin
+          present_beat(beat);
+          offered = 1;
+        end
+        if (offered && s_axis_tready === 1'b1) begin
+          take_beat(beat);
+          beat_taken = 1;
+        end
+      end
+      if (cycle >= write_edge - 2 && cycle <= write_edge + 1) ready_seen[cycle - (write_edge - 2)] = (s_axis_tready === 1'b1);
+
+      // control side, ready one ctl_clk cycle after valid
+      if (cycle == accept_edge - 4) begin
+        if (ctl_clk !== 1'b1) fail("flag trial: write edge is not a ctl_clk edge");
+        s_axil_awvalid = 1'b1;
+        s_axil_wvalid = 1'b1;
+      end
+      if (cycle == accept_edge - 2 && (s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1))
+        fail("flag trial: write not ready at the planned edge");
+      if (cycle == accept_edge) begin
+        s_axil_awvalid = 1'b0;
+        s_axil_wvalid = 1'b0;
+        s_axil_bready = 1'b1;
+      end
+      if (with_read && cycle == read_edge - 4) s_axil_arvalid = 1'b1;
+      if (with_read && cycle == read_edge - 2 && s_axil_arready !== 1'b1)
+        fail("flag trial: read not ready at the planned edge");
+      if (with_read && cycle == read_edge) begin
+        s_axil_arvalid = 1'b0;
+        s_axil_rready = 1'b1;
+      end
+      if (cycle >= accept_edge && ctl_clk === 1'b1) begin
+        if (b_seen) begin
+          s_axil_bready = 1'b0;
+          write_done = 1;
+        end
+        else if (s_axil_bvalid === 1'b1) begin
+          response = s_axil_bresp;
+          b_seen = 1;
+        end
+      end
+      if (with_read && cycle >= read_edge && ctl_clk === 1'b1) begin
+        if (r_seen) begin
+          s_axil_rready = 1'b0;
+          read_done = 1;
+        end
+        else if (s_axil_rvalid === 1'b1) begin
+          status = s_axil_rdata;
+          r_seen = 1;
+        end
+      end
+      @(negedge core_clk);
+      steps++;
+      if (steps > 2 * axil_timeout) fail("flag trial: no response");
+    end
+    write_busy = 1'b0;
+    read_busy = 1'b0;
+    held = offered && !beat_taken;
+    if (!offered) fail("flag trial: beat not offered");
+    if (write_accept_edge != accept_edge)
+      fail($sformatf("flag trial: CTRL write completed at edge %0d, planned %0d", write_accept_edge, accept_edge));
+    if (write_response_edge != write_edge)
+      fail($sformatf("flag trial: CTRL response raised at edge %0d, planned %0d", write_response_edge, write_edge));
+    if (with_read && read_accept_edge != read_edge)
+      fail($sformatf("flag trial: STATUS read taken at edge %0d, planned %0d", read_accept_edge, read_edge));
+  endtask
+
+  // one beat record of bytes with no literal
+  function automatic beat_t plain_beat(jspf_literal_builder builder, input logic [15:0] tag);
+    beat_t beat;
+    builder.begin_record(tag);
+    builder.push_random(4);
+    builder.end_record();
+    beat = builder.beats.pop_back();
+    return beat;
+  endfunction
+
+  // Candidates under and over the bound of the specification's throughput
+  // section, each stream started once tready is 1.
+  task automatic run_flag_bounds();
+    jspf_simple_builder builder;
+    int     plan [$];
+    longint total;
+    longint refusals;
+    logic [1:0] response;
+    builder = new(64'(seed) + 64'd2101, 0);
+    builder.replay_choices = '{0, 64};
+    builder.noise_literal_percent = 30;
+
+    // under the bound: three candidates in one beat of four, then bursts of
+    // 40 beats at two candidates a beat
+    builder.add_even_record(256, 16'h6100, 15, 64, 170);
+    for (int beat = 0; beat < 96; beat++) begin
+      for (int lane = 0; lane < 4; lane++) begin
+        if (beat % 4 == 0 && lane < 3) plan.push_back(PLAN_NOISE);
+        else plan.push_back(PLAN_BACKGROUND);
+      end
+    end
+    builder.add_planned_record(plan, 16'h6101, 1);
+    for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
+      plan.delete();
+      for (int beat = 0; beat < 81; beat++) begin
+        for (int lane = 0; lane < 4; lane++) begin
+          if (beat < 40 && (lane == 0 || lane == 2)) plan.push_back((beat == 20 && lane == 2) ? PLAN_LITERAL : PLAN_NOISE);
+          else plan.push_back(PLAN_BACKGROUND);
+        end
+      end
+      builder.add_planned_record(plan, 16'h6102 + 16'(repeat_index), 2);
+    end
+    load_tables(builder.tables);
+    set_ctrl(1'b1, 1'b1);
+    while (s_axis_tready !== 1'b1) @(negedge core_clk);
+    refusals = backpressure.refusals;
+    total = accepted_beats + builder.beats.size();
+    send_beats(builder.beats);
+    builder.beats.delete();
+    expect_flag(1'b0, "stream under the bound, while it runs");
+    wait_sent(total, 20000, "flag stream under the bound");
+    core_steps(200);
+    if (builder.plan_misses != 0) fail($sformatf("flag bound plan missed %0d candidates", builder.plan_misses));
+    if (backpressure.refusals != refusals)
+      fail($sformatf("%0d beats refused in a stream under the bound", backpressure.refusals - refusals));
+    expect_flag(1'b0, "stream under the bound");
+
+    // over the bound
+    plan.delete();
+    for (int beat = 0; beat < 160; beat++) begin
+      for (int lane = 0; lane < 4; lane++) plan.push_back((beat % 10 == 5 && lane == 3) ? PLAN_LITERAL : PLAN_NOISE);
+    end
+    builder.add_planned_record(plan, 16'h6110, 3);
+    total = accepted_beats + builder.beats.size();
+    send_beats(builder.beats);
+    builder.beats.delete();
+    wait_sent(total, 20000, "flag stream over the bound");
+    core_steps(400);
+    if (backpressure.refusals == refusals) fail("no beat refused in a stream over the bound");
+    note($sformatf("flag bounds: %0d beats refused over the bound", backpressure.refusals - refusals));
+    expect_flag(1'b1, "stream over the bound");
+    core_steps(1000);
+    expect_flag(1'b1, "stream over the bound, 1,000 cycles later");
+
+    // writes that leave the flag set
+    write_expect(ADDR_CTRL, 32'h3, SLVERR, "CTRL with wstrb 0111", 4'b0111);
+    expect_flag(1'b1, "after a CTRL write with wstrb 0111");
+    write_expect(ADDR_CTRL, 32'h3, SLVERR, "CTRL with wstrb 0000", 4'b0000);
+    expect_flag(1'b1, "after a CTRL write with wstrb 0000");
+    write_expect(ADDR_TBL_DATA0, 32'h5A5A_0001, OKAY, "TBL_DATA0 while the flag is set");
+    forget_shadow();
+    expect_flag(1'b1, "after a TBL_DATA0 write");
+    write_expect(ADDR_STATUS, 32'h0, SLVERR, "write to STATUS");
+    expect_flag(1'b1, "after a write to STATUS");
+    write_expect(ADDR_BIST_START, 32'h0, OKAY, "BIST_START write of 0");
+    expect_flag(1'b1, "after a BIST_START write of 0");
+    write_expect(ADDR_BIST_START, 32'h1, SLVERR, "BIST start while enabled");
+    commit_rows(TABLE_CLASS, 0, 0, '0, SLVERR, "commit while enabled", response);
+    expect_flag(1'b1, "after refused BIST start and commit");
+    read_check(ADDR_CTRL, 32'h3, 32'h3, "CTRL with the flag set");
+    expect_flag(1'b1, "after a CTRL read");
+
+    // a CTRL write answered OKAY clears it
+    set_ctrl(1'b1, 1'b1);
+    expect_flag(1'b0, "after a CTRL write of the same value");
+    core_steps(300);
+    expect_flag(1'b0, "300 cycles after the CTRL write");
+  endtask
+
+  // m_axis_tready low until the match path backs up into ingress
+  task automatic run_flag_out_stall();
+    jspf_simple_builder builder;
+    longint total;
+    longint refusals;
+    longint limit;
+    builder = new(64'(seed) + 64'd2201, 0);
+    builder.start_choices = '{1, 1, 0, 2};
+    builder.replay_choices = '{0, 64};
+    for (int r = 0; r < 8; r++) builder.add_even_record(512, 16'h6200 + 16'(r), 15, 64, 48);
+    set_ctrl(1'b0, 1'b1);
+    wait_drained(40000, "flag out_stall start");
+    load_tables(builder.tables);
+    set_ctrl(1'b1, 1'b1);
+    while (s_axis_tready !== 1'b1) @(negedge core_clk);
+    out_mode = OUT_STALL;
+    refusals = backpressure.refusals;
+    total = accepted_beats + builder.beats.size();
+    send_beats(builder.beats);
+    expect_flag(1'b0, "output stalled, ingress still open");
+    limit = cycle + 40000;
+    while (backpressure.refusals == refusals) begin
+      @(negedge core_clk);
+      if (cycle > limit) fail("output stall did not reach ingress");
+    end
+    note($sformatf("flag out_stall: first refusal at edge %0d, %0d beats taken", backpressure.last_refusal_edge,
+                   accepted_beats));
+    expect_flag(1'b1, "output stall backed up into ingress");
+    core_steps(500);
+    out_mode = OUT_ALWAYS;
+    wait_sent(total, 60000, "flag out_stall stream");
+    core_steps(400);
+    expect_flag(1'b1, "after the stall, with the output open again");
+    drain_and_check("flag out_stall");
+    expect_flag(1'b0, "after the drain");
+  endtask
+
+  // Refusals placed around the edge at which a CTRL write is answered. Each
+  // trial gives CTRL data, wstrb, the edge of the first offer and of a STATUS
+  // read relative to that edge (no read where 9), the flag that read must give
+  // and the flag after the trial.
+  typedef int flag_trials_t [$][6];
+
+  task automatic run_flag_edges(input flag_trials_t trials, input string what);
+    jspf_literal_builder builder;
+    int          minimum [8];
+    beat_t       stall_beats [$];
+    beat_t       beat;
+    logic [1:0]  response;
+    logic [31:0] status;
+    longint      write_edge;
+    logic [3:0]  ready_seen;
+    bit          held;
+    string       name;
+
+    builder = new(64'(seed) + 64'd2301);
+    minimum = '{4, 4, 4, 4, 4, 4, 4, 4};
+    builder.build_tight(minimum, 2, 3, 0);
+    for (int r = 0; r < 1200 * trials.size() / 10 + 600; r++) begin
+      builder.begin_record(16'h6300 + 16'(r % 256));
+      builder.plant(builder.pick_length(4));
+      builder.end_record();
+    end
+    foreach (builder.beats[i]) stall_beats.push_back(builder.beats[i]);
+    builder.beats.delete();
+    set_ctrl(1'b0, 1'b1);
+    wait_drained(40000, {what, " start"});
+    load_tables(builder.tables);
+    measure_ctrl_response(32'h3);
+    out_mode = OUT_STALL;
+    take_over_ingress();
+
+    foreach (trials[t]) begin
+      name = $sformatf("%s trial %0d (CTRL %0d, wstrb %b, beat from edge W%+0d, read at edge W%+0d)", what, t,
+                       trials[t][0], 4'(trials[t][1]), trials[t][2], trials[t][3]);
+      stall_ingress(stall_beats, 64, name);
+      set_ctrl(1'b1, 1'b1);
+      expect_flag(1'b0, {name, ": ingress stalled with no beat offered"});
+      if (s_axis_tready !== 1'b0) fail({name, ": stall lost before the trial"});
+      beat = plain_beat(builder, 16'h6400 + 16'(t));
+      flag_trial(32'(trials[t][0]), 4'(trials[t][1]), beat, trials[t][2], trials[t][3] != 9, trials[t][3], response,
+                 status, write_edge, ready_seen, held);
+      name = {name, $sformatf(", W = %0d", write_edge)};
+      if (response != ((trials[t][1] == 15) ? OKAY : SLVERR)) fail($sformatf("%s: CTRL write answered %b", name, response));
+      if (ready_seen != 4'b0000 || !held) fail({name, ": stall ended during the trial"});
+      if (trials[t][3] != 9 && status[STATUS_BACKPRESSURE] !== 1'(trials[t][4]))
+        fail($sformatf("%s: STATUS read gives %h, BACKPRESSURE expected %0d", name, status, trials[t][4]));
+      expect_flag(1'(trials[t][5]), {name, ": flag after the trial"});
+      if (trials[t][0] == 2) set_ctrl(1'b1, 1'b1);
+      out_mode = OUT_ALWAYS;
+      release_ingress(beat, held, name);
+      driver_manual = 1'b1;
+      core_steps(200);
+      out_mode = OUT_STALL;
+    end
+    driver_manual = 1'b0;
+    out_mode = OUT_ALWAYS;
+    drain_and_check(what);
+    expect_flag(1'b0, {what, ": after the trials"});
+  endtask
+
+  // Reads whose value does not depend on whether a read returns the flag
+  // held before the edge that takes it or one ctl_clk cycle later
+  task automatic run_flag_edges_settled();
+    flag_trials_t trials;
+    trials = '{
+      '{2, 15, -1, 9, 0, 0},
+      '{2, 15,  0, 9, 0, 0},
+      '{2, 15,  1, 9, 0, 0},
+      '{2, 15, -3, 9, 0, 0},
+      '{2, 15, -1, -2, 0, 0},
+      '{3, 15, -1, -2, 0, 1},
+      '{3, 15,  0, 9, 0, 1},
+      '{3, 15,  1, 9, 0, 1},
+      '{3, 15,  2, 9, 0, 1},
+      '{3,  7, -1, 9, 0, 1},
+      '{3, 14,  0, 9, 0, 1},
+      '{3,  7, -3, -2, 1, 1}};
+    run_flag_edges(trials, "flag edges");
+  endtask
+
+  // Reads taken at the edge that answers the CTRL write, which tell the flag
+  // held before that edge from the flag one ctl_clk cycle later
+  task automatic run_flag_edges_reads();
+    flag_trials_t trials;
+    trials = '{
+      '{2, 15, -3, 0, 0, 0},
+      '{3,  7, -1, 0, 1, 1},
+      '{3, 15, -1, 0, 0, 1},
+      '{3, 15,  0, 0, 0, 1}};
+    run_flag_edges(trials, "flag edge reads");
+  endtask
+
+  // tready rises at the first edge after CTRL opens ingress, so a beat
+  // offered before it is refused
+  task automatic run_flag_startup();
+    jspf_literal_builder builder;
+    beat_t       beat;
+    logic [1:0]  response;
+    logic [31:0] status;
+    longint      write_edge;
+    logic [3:0]  ready_seen;
+    bit          held;
+    // CTRL before, offset of the first offer, flag after
+    int          trials [5][3] = '{'{2, -1, 1}, '{2, 1, 1}, '{2, 2, 0}, '{1, -1, 1}, '{1, 0, 1}};
+
+    builder = new(64'(seed) + 64'd2401);
+    measure_ctrl_response(32'h2);
+    wait_drained(40000, "flag start-up");
+    foreach (trials[t]) begin
+      write_expect(ADDR_CTRL, 32'(trials[t][0]), OKAY, "CTRL before a start-up trial");
+      expect_flag(1'b0, "ingress closed");
+      take_over_ingress();
+      beat = plain_beat(builder, 16'h6500 + 16'(t));
+      flag_trial(32'h3, 4'b1111, beat, trials[t][1], 1'b0, 0, response, status, write_edge, ready_seen, held);
+      if (response != OKAY) fail($sformatf("start-up trial %0d: CTRL write answered %b", t, response));
+      if (ready_seen != 4'b1000)
+        fail($sformatf("start-up trial %0d: tready after edges %0d to %0d was %b, expected low until edge %0d", t,
+                       write_edge - 2, write_edge + 1, ready_seen, write_edge + 1));
+      release_ingress(beat, held, "start-up trial");
+      expect_flag(1'(trials[t][2]), $sformatf("start-up trial %0d (CTRL %0d to 3, beat from edge %0d, write at %0d)", t,
+                                             trials[t][0], write_edge + trials[t][1], write_edge));
+      set_ctrl(1'b0, 1'b1);
+    end
+    drain_and_check("flag start-up");
+  endtask
+
+  // CTRL writes refused while BIST runs leave the flag as it is, which is 0
+  // since ENABLE has been 0 since the last CTRL write answered OKAY
+  task automatic run_flag_bist();
+    logic [31:0] status;
+    logic [1:0]  response;
+    longint      limit;
+    set_ctrl(1'b0, 1'b1);
+    wait_drained(40000, "flag BIST");
+    write_expect(ADDR_BIST_START, 32'h1, OKAY, "BIST start");
+    model.tables.clear();
+    tables_known = 1'b0;
+    read_status(status);
+    if (!status[STATUS_BIST_BUSY]) fail($sformatf("flag BIST: STATUS %h, BIST not busy", status));
+    write_expect(ADDR_CTRL, 32'h3, SLVERR, "CTRL while BIST runs");
+    expect_flag(1'b0, "after a CTRL write refused while BIST runs");
+    read_check(ADDR_CTRL, 32'h3, 32'h0, "CTRL after a write refused while BIST runs");
+    limit = cycle + 20000;
+    forever begin
+      read_status(status);
+      if (status[STATUS_BIST_DONE]) break;
+      if (cycle > limit) fail("flag BIST did not finish");
+      ctl_steps(32);
+    end
+    if (!status[STATUS_BIST_PASS]) fail($sformatf("flag BIST result: STATUS %h", status));
+  endtask
+
+  // ---------------------------------------------------------------- backpressure resets
+  // Each reset alone, with the flag set by a stalled output, the beat held or
+  // not, and a STATUS read taken at the first ctl_clk edge after the reset ends.
+  task automatic flag_stalled_stream(input beat_t beats [$], input string what);
+    longint refusals;
+    longint limit;
+    set_ctrl(1'b1, 1'b1);
+    pause_after_beats = -1;
+    out_mode = OUT_STALL;
+    refusals = backpressure.refusals;
+    send_beats(beats);
+    limit = cycle + 40000;
+    while (backpressure.refusals < refusals + 20) begin
+      @(negedge core_clk);
+      if (cycle > limit) fail($sformatf("%s: output stall did not reach ingress", what));
+    end
+    expect_flag(1'b1, {what, ": output stall backed up into ingress"});
+  endtask
+
+  // records with a confirmed literal every 48 bytes, one batch per trial
+  function automatic void flag_batches(jspf_simple_builder builder, input int count, input logic [15:0] tag,
+                                       ref beat_t batches [4][$]);
+    for (int batch = 0; batch < count; batch++) begin
+      builder.beats.delete();
+      for (int r = 0; r < 6; r++) builder.add_even_record(400, tag + 16'(batch * 16 + r), 15, 64, 48);
+      batches[batch] = builder.beats;
+    end
+    builder.beats.delete();
+  endfunction
+
+  // the driver stops between beats with the flag still set
+  task automatic flag_pause_stream(input string what);
+    longint limit;
+    pause_after_beats = accepted_beats + 4;
+    out_mode = OUT_ALWAYS;
+    limit = cycle + 20000;
+    while (driver_holding || accepted_beats < pause_after_beats) begin
+      @(negedge core_clk);
+      if (cycle > limit) fail($sformatf("%s: stream did not pause", what));
+    end
+    core_steps(2);
+    if (s_axis_tvalid !== 1'b0) fail($sformatf("%s: tvalid high with the stream paused", what));
+  endtask
+
+  task automatic run_flag_core_resets(input int trials [$]);
+    jspf_simple_builder builder;
+    beat_t       batches [4][$];
+    logic [31:0] status;
+    longint      reset_end;
+    longint      accept_edge;
+    bit          expected;
+    string       what;
+    builder = new(64'(seed) + 64'd2501, 0);
+    builder.replay_choices = '{0, 64};
+    builder.start_choices = '{1, 1, 0, 2};
+    flag_batches(builder, trials.size(), 16'h6700, batches);
+    set_ctrl(1'b0, 1'b1);
+    wait_drained(40000, "core reset trials start");
+    load_tables(builder.tables);
+
+    foreach (trials[index]) begin
+      bit hold_beat;
+      bit on_ctl_edge;
+      int trial;
+      trial = trials[index];
+      hold_beat = trial[0];
+      on_ctl_edge = trial[1];
+      what = $sformatf("core reset trial %0d (beat %s, reset ending %s a ctl_clk edge)", trial,
+                       hold_beat ? "held" : "not offered", on_ctl_edge ? "on" : "between");
+      flag_stalled_stream(batches[index], what);
+      if (!hold_beat) flag_pause_stream(what);
+      else if (!driver_holding) fail($sformatf("%s: no beat held", what));
+      expect_flag(1'b1, {what, ": before the reset"});
+      start_reset_core();
+      core_steps(6);
+      read_check(ADDR_STATUS, 32'h44, 32'h04, {what, ": during the reset"});
+      out_mode = OUT_ALWAYS;
+
+      // The read is offered two ctl_clk edges before it is taken, and the
+      // pin rises so that the reset ends one or two edges before that.
+      do @(negedge core_clk); while (ctl_clk !== 1'b1);
+      accept_edge = cycle + 4;
+      reset_end = on_ctl_edge ? cycle + 2 : cycle + 3;
+      fork
+        hand_status_read(status);
+        begin
+          if (!on_ctl_edge) @(negedge core_clk);
+          end_reset_core();
+        end
+      join
+      if (read_accept_edge != accept_edge)
+        fail($sformatf("%s: STATUS read taken at edge %0d, planned %0d", what, read_accept_edge, accept_edge));
+      if (!test_mode && backpressure.value_after(reset_end - 1) != 0)
+        fail($sformatf("%s: the bench's synchronizer does not end the reset at edge %0d", what, reset_end));
+      expected = hold_beat && on_ctl_edge;
+      if (status[STATUS_BACKPRESSURE] !== expected)
+        fail($sformatf("%s: STATUS read taken at edge %0d, reset ended at edge %0d, reads %h, BACKPRESSURE expected %b",
+                       what, accept_edge, reset_end, status, expected));
+      expect_flag(hold_beat, {what, ": after the reset"});
+      pause_after_beats = -1;
+      set_ctrl(1'b1, 1'b1);
+      drain_and_check(what);
+    end
+  endtask
+
+  task automatic run_flag_ctl_resets();
+    jspf_simple_builder builder;
+    beat_t       batches [4][$];
+    logic [31:0] status;
+    string       what;
+    builder = new(64'(seed) + 64'd2601, 0);
+    builder.replay_choices = '{0, 64};
+    builder.start_choices = '{1, 1, 0, 2};
+    flag_batches(builder, 2, 16'h6900, batches);
+    set_ctrl(1'b0, 1'b1);
+    wait_drained(40000, "control reset trials start");
+    load_tables(builder.tables);
+
+    for (int trial = 0; trial < 2; trial++) begin
+      bit hold_beat;
+      hold_beat = trial[0];
+      what = $sformatf("control reset trial %0d (beat %s)", trial, hold_beat ? "held" : "not offered");
+      flag_stalled_stream(batches[trial], what);
+      if (!hold_beat) flag_pause_stream(what);
+      expect_flag(1'b1, {what, ": before the reset"});
+
+      // no transfer in progress
+      ctl_step();
+      ctl_rst_n = 1'b0;
+      ctl_fall_cycle = ctl_cycle;
+      forget_shadow();
+      ctl_steps(6);
+      ctl_rst_n = 1'b1;
+      ctl_steps(2);
+      hand_status_read(status);
+      if (status[STATUS_BACKPRESSURE] !== 1'b0)
+        fail($sformatf("%s: first STATUS read after the reset reads %h, BACKPRESSURE expected 0", what, status));
+      read_check(ADDR_CTRL, 32'h3, 32'h0, {what, ": CTRL"});
+
+      // refused beats with CTRL at 0 do not count
+      core_steps(300);
+      expect_flag(1'b0, {what, ": output still stalled"});
+      out_mode = OUT_ALWAYS;
+      if (hold_beat) begin
+        while (!(driver_holding && holding_first)) @(negedge core_clk);
+        expect_held(100, {what, ": next record"});
+        expect_flag(1'b0, {what, ": ingress stopped at the record end"});
+        set_ctrl(1'b1, 1'b1);
+        expect_flag(1'b1, {what, ": start-up refusal of the held beat"});
+      end
+      else begin
+        set_ctrl(1'b1, 1'b1);
+        pause_after_beats = -1;
+        core_steps(100);
+        expect_flag(1'b0, {what, ": stream resumed once tready was 1"});
+      end
+      drain_and_check(what);
+    end
+  endtask
+
   // ------------------------------------------------------------------------
   //  Run groups, one process each, which keeps every process short to build
   // ------------------------------------------------------------------------
@@ -2701,6 +3482,36 @@
 
   initial begin
     wait (run_started);
+    if (test_name == "backpressure") begin
+      run_flag_bounds();
+      run_flag_out_stall();
+      run_flag_edges_settled();
+      run_flag_startup();
+      run_flag_bist();
+      run_finished = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_started);
+    if (test_name == "backpressure_resets") begin
+      run_flag_core_resets('{0, 2, 3});
+      run_flag_ctl_resets();
+      run_finished = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_started);
+    if (test_name == "backpressure_reads") begin
+      run_flag_edges_reads();
+      run_flag_core_resets('{1});
+      run_finished = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_started);
     if (test_name == "random") begin
       run_random();
       run_finished = 1'b1;
@@ -2739,7 +3550,8 @@
                    period_ns, test_mode));
 
     case (test_name)
-      "workload", "partial", "idle", "out_stall", "history", "filters", "tables", "resets", "bist", "random": ;
+      "workload", "partial", "idle", "out_stall", "history", "filters", "tables", "resets", "bist", "random", "backpressure",
+      "backpressure_resets", "backpressure_reads": ;
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     run_started = 1'b1;
@@ -2748,6 +3560,8 @@
     check_counts_seen();
     if (!failed) begin
       $display("FIGURE cycles %0d", cycle);
+      note($sformatf("STATUS reads: %0d with BACKPRESSURE checked, %0d of them set; %0d refusals while enabled",
+                     status_reads_checked, status_reads_flagged, backpressure.refusals));
       note($sformatf("DFA reads beyond the minimum: at most %0d, with %0d allowed", dfa_extra_max,
                      dfa_extra_allowed));
       $display("%s: %0d beats, %0d match records, %0d commits", test_name, accepted_beats, records_received, commits_done);
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -18,6 +18,22 @@
 generators in ``jspf_stimulus.sv``, which use a seeded generator of their own,
 so a run repeats exactly.
 
+STATUS.BACKPRESSURE (Jerash-SPF Interface, section 5.7) is followed by a
+port monitor in the bench and a model of the flag (``jspf_backpressure`` in
+``jspf_model.sv``). At every core_clk edge the monitor samples the ports as
+held before the edge, runs its own two-flop copy of each reset synchronizer
+(the raw pins in test_mode), and steps the model. The model sets the flag on
+a refused beat while CTRL is 3, and clears it while either domain is in
+reset and at the two core edges that end at the rise of the response of a
+CTRL write answered OKAY, where it also takes the new CTRL value. An accepted
+BIST start clears its TABLES_VALID. The response is seen one core edge after
+it rises, so those two clears are applied to a short history of the flag.
+Every STATUS read on the port is checked: bit 6 must equal the flag held
+before the edge that takes the read (section 5.2). The masks of the
+existing STATUS checks leave bit 6 to the monitor, and a read through the
+bench's tasks fails if the monitor did not check it. The monitor also fails
+if an output moves between the falling edge and the sampling edge.
+
 Each macro model in ``tb/models`` counts the reads, writes and enabled cycles
 of all instances of its type in a package of its own (for example
 ``fakeram_256x64_activity``). The enable pins are sampled on every falling edge
@@ -103,6 +119,8 @@
                                        in the idle window of the idle run
 Macro counts                           A macro type has no enabled cycle or no
                                        access in the whole run
+STATUS.BACKPRESSURE                    Bit 6 of a STATUS read differs from the
+                                       flag model
 Watchdog                               A run passes 400,000 core cycles
 =====================================  ========================================
 
@@ -161,6 +179,24 @@
                              both streams, with control traffic; seed 3 adds
                              records with an illegal tkeep, whose matches are
                              not checked
+``+test=backpressure``       streams under the candidate bound leave the flag
+                             clear and one over it sets it; CTRL writes with a
+                             partial strobe and writes to other registers
+                             leave it set, a CTRL write answered OKAY clears
+                             it; m_axis_tready low until ingress refuses;
+                             edge trials; start-up trials; a CTRL write
+                             refused while BIST runs
+``+test=backpressure_resets``  core reset alone in mid-traffic with the flag
+                             set, the beat held or not and the reset ending
+                             on or between ctl_clk edges, with a STATUS read
+                             at the first ctl_clk edge after the end; control
+                             reset alone, the beat held or not, with a read
+                             offered in the first cycle after the end, then
+                             the start-up refusal of the held beat
+``+test=backpressure_reads`` STATUS reads taken at the edge that answers a
+                             CTRL write, and at the first ctl_clk edge after
+                             a core reset that ends between ctl_clk edges
+                             with a beat held
 ===========================  ===================================================
 
 The workload, partial and idle runs print the start and end of their windows
@@ -168,6 +204,42 @@
 workload also prints the longest time from the accepted beat that holds a
 match's last byte to the match on ``m_axis``.
 
+The edge trials put the engine in a stall with no beat offered. Beats are
+driven by hand and offered only while tready is 1, with m_axis_tready low,
+until tready has stayed low for 64 cycles. Each trial then makes a CTRL write
+whose response rises at a planned edge W, measured once per run from the
+write's completion, and offers one beat from the cycle before a planned edge
+on, which stays refused to the end of the trial. A STATUS read may be taken
+at a planned edge. The trials are listed below, with the flag expected from
+the read and after the trial.
+
+=====  ======  =====  ===========  ==========  ==========  ===========
+CTRL   wstrb   Resp.  Beat from    Read at     Read flag   Flag after
+=====  ======  =====  ===========  ==========  ==========  ===========
+2      1111    OKAY   W - 1                                0
+2      1111    OKAY   W                                    0
+2      1111    OKAY   W + 1                                0
+2      1111    OKAY   W - 3                                0
+2      1111    OKAY   W - 1        W - 2       0           0
+3      1111    OKAY   W - 1        W - 2       0           1
+3      1111    OKAY   W, W + 1,                            1
+                      W + 2
+3      0111    SLVERR W - 1                                1
+3      1110    SLVERR W                                    1
+3      0111    SLVERR W - 3        W - 2       1           1
+=====  ======  =====  ===========  ==========  ==========  ===========
+
+The reads of these trials give the same value whether a read returns the
+flag held before the edge that takes it or one ctl_clk cycle later. The
+backpressure_reads run takes reads at W itself, where the two differ: with
+the beat from W - 1 and CTRL 3, the flag held before W is 0 and the flag a
+cycle later is 1.
+
+The start-up trials write CTRL from 2 (or 1) to 3 with a beat offered from
+W - 1, W + 1 or W + 2 (W or W - 1 from 1), and expect tready low after W and
+high after W + 1, and the flag set unless the beat was first offered once
+tready was 1.
+
 In the arbitration part a younger record may pass an older one only by
 finishing first on another context. The older record's context runs at most
 the job ahead of it and its own, each within 80 cycles, while another context
@@ -275,6 +347,15 @@
 by the arbitration bound. Scan shift is not exercised, and test_mode is set
 only in the bist run.
 
+The ``backpressure_reads`` run fails on the RTL of release 1.4. A STATUS
+read taken at the edge W that answers a CTRL write of 3, with a beat refused
+from W - 1 on, reads BACKPRESSURE 1, where the flag held before W is 0
+(section 5.2). The flag itself follows the model at every edge. The read
+returns the flag held before the next ctl_clk edge. The same holds for a
+read taken at the first ctl_clk edge after a core reset that ends between
+ctl_clk edges with a beat held. The run is kept, and it fails until the RTL
+or the interface text is changed.
+
 Coverage is 99.5% of lines and 99.1% of branches. The four branches not
 reached are a commit or BIST start that the core refuses after the control
 side has let it through, a BIST start answered during a core reset, and a
@@ -298,6 +379,10 @@
 40 s. In the sign-off of R008 the gate-level runs shared the machine with
 other runs and took up to 11 minutes a start, so no new time is given.
 
+The three backpressure runs of release 1.4 took 0.7 to 1.3 s each on the
+RTL, so the design list of the 1.4 copy holds 15 runs, more than the 12 that
+the sign-off takes.
+
 Each AXI4-Lite channel is driven by one process, and each run group by one
 process. The simulator copies a task that waits into every caller, so a
 channel body at every call site, or every run in one process, makes the C++
