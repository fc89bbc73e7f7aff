// ============================================================================
//  jerash_spf_tb.sv
//  Self-checking top-level testbench of the search engine
// ============================================================================

module jerash_spf_tb;

  import jspf_model_pkg::*;
  import jspf_stimulus_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ------------------------------------------------------------------------
  //  Register map
  // ------------------------------------------------------------------------
  localparam logic [7:0] ADDR_ID             = 8'h00;
  localparam logic [7:0] ADDR_CTRL           = 8'h04;
  localparam logic [7:0] ADDR_STATUS         = 8'h08;
  localparam logic [7:0] ADDR_CONFIG         = 8'h0C;
  localparam logic [7:0] ADDR_TBL_SELECT     = 8'h10;
  localparam logic [7:0] ADDR_TBL_ADDR       = 8'h14;
  localparam logic [7:0] ADDR_TBL_COUNT      = 8'h18;
  localparam logic [7:0] ADDR_TBL_DATA0      = 8'h20;
  localparam logic [7:0] ADDR_TBL_COMMIT     = 8'h30;
  localparam logic [7:0] ADDR_BIST_START     = 8'h34;
  localparam logic [7:0] ADDR_BIST_RESULT    = 8'h38;
  localparam logic [7:0] ADDR_CNT_BEATS      = 8'h40;
  localparam logic [7:0] ADDR_CNT_CANDIDATES = 8'h44;
  localparam logic [7:0] ADDR_CNT_CONFIRMED  = 8'h48;
  localparam logic [7:0] ADDR_CNT_MATCHES    = 8'h4C;

  localparam logic [31:0] ID_VALUE = 32'h4A53_5046;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int         ANY_RESPONSE = -1;

  localparam int STATUS_DRAINED     = 0;
  localparam int STATUS_RECORD_OPEN = 1;
  localparam int STATUS_CORE_RESET  = 2;
  localparam int STATUS_BIST_BUSY   = 3;
  localparam int STATUS_BIST_DONE   = 4;
  localparam int STATUS_BIST_PASS   = 5;
  localparam int STATUS_BACKPRESSURE = 6;

  // output ready modes
  localparam int OUT_ALWAYS = 0;
  localparam int OUT_STALL  = 1;
  localparam int OUT_RANDOM = 2;
  localparam int OUT_PERIOD = 3;
  localparam int OUT_MANUAL = 4;

  // ------------------------------------------------------------------------
  //  Clocks, ctl_clk rising with every second core_clk edge
  // ------------------------------------------------------------------------
  real    period_ns = 1.0;
  logic   core_clk = 1'b0;
  logic   ctl_clk = 1'b0;
  longint cycle = 0;
  longint ctl_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
      if (core_clk) ctl_clk = ~ctl_clk;
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;
  always @(posedge ctl_clk) ctl_cycle <= ctl_cycle + 1;

  // ------------------------------------------------------------------------
  //  Design under test
  // ------------------------------------------------------------------------
  logic        core_rst_n = 1'b0;
  logic        ctl_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

  logic [31:0] s_axis_tdata = '0;
  logic [3:0]  s_axis_tkeep = '0;
  logic        s_axis_tlast = 1'b0;
  logic [15:0] s_axis_tuser = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;

  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        m_axis_tlast;

  logic [7:0]  s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [7:0]  s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;

  jerash_spf dut (
    .core_clk       (core_clk),
    .ctl_clk        (ctl_clk),
    .core_rst_n     (core_rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready)
  );

  // ------------------------------------------------------------------------
  //  Run state
  // ------------------------------------------------------------------------
  string      test_name = "workload";
  int         seed = 1;
  int         contexts = 2;
  jspf_model  model;
  jspf_random bench_random;
  longint     watchdog_limit = 400000;
  bit         checks_on = 1'b0;
  longint     core_fall_cycle = 0;
  longint     ctl_fall_cycle = 0;

  bit failed = 1'b0;

  // failure ends the run at once
  function automatic void fail(input string message);
    if (!failed) $display("BENCH FAIL %s: %s (core cycle %0d, %0t)", test_name, message, cycle, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  always @(posedge core_clk) begin
    if (cycle >= watchdog_limit) fail($sformatf("watchdog expired after %0d core cycles", watchdog_limit));
  end

  task automatic core_steps(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // one point per ctl_clk cycle, a quarter period after its rising edge
  task automatic ctl_step();
    do @(negedge core_clk); while (ctl_clk !== 1'b1);
  endtask

  task automatic ctl_steps(input int count);
    repeat (count) ctl_step();
  endtask

  // ------------------------------------------------------------------------
  //  Ports low while a domain's synchronizer holds it in reset
  // ------------------------------------------------------------------------
  always @(negedge core_clk) begin
    if (!core_rst_n && cycle - core_fall_cycle >= 2) begin
      if (s_axis_tready !== 1'b0) fail("s_axis_tready high during core reset");
      if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid high during core reset");
    end
    if (ctl_clk && !ctl_rst_n && ctl_cycle - ctl_fall_cycle >= 2) begin
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_bvalid !== 1'b0 ||
          s_axil_arready !== 1'b0 || s_axil_rvalid !== 1'b0)
        fail("AXI4-Lite ready or valid high during control reset");
    end
  end

  // ------------------------------------------------------------------------
  //  STATUS.BACKPRESSURE, checked at every STATUS read
  // ------------------------------------------------------------------------
  // The monitor samples the ports at each core_clk edge before the edge acts,
  // follows the reset synchronizers and the CTRL writes answered OKAY, and
  // steps the model. A read returns the flag held before the edge at which
  // its valid rises. That rise is seen one core edge later, together with a
  // CTRL response raised at the same edge, so the value is final by then.
  jspf_backpressure backpressure = new();
  logic [1:0]  core_sync = 2'b00;
  logic [1:0]  ctl_sync = 2'b00;
  bit          monitor_bvalid = 1'b0;
  bit          monitor_rvalid = 1'b0;
  logic [7:0]  monitor_write_address = '0;
  logic [31:0] monitor_write_data = '0;
  bit          monitor_read_pending = 1'b0;
  logic [7:0]  monitor_read_address = '0;
  int          monitor_read_expected = FLAG_LOST;
  longint      status_reads_checked = 0;
  longint      status_reads_flagged = 0;
  longint      read_accept_edge = -1;
  longint      read_valid_edge = -1;
  longint      write_response_edge = -1;
  longint      write_accept_edge = -1;
  longint      core_reset_begin_edge = -1;
  longint      core_reset_end_edge = -1;
  bit          bist_may_run = 1'b0;
  bit          monitor_aw_taken = 1'b0;
  bit          monitor_w_taken = 1'b0;
  logic [4:0]  outputs_at_negedge = '0;

  always @(posedge core_clk) core_sync <= {core_sync[0], core_rst_n};
  always @(posedge ctl_clk) ctl_sync <= {ctl_sync[0], ctl_rst_n};

  always @(negedge core_clk) begin
    outputs_at_negedge = {s_axis_tready, s_axil_bvalid, s_axil_rvalid, s_axil_arready, s_axil_awready};
  end

  always @(posedge core_clk) begin
    longint edge_number;
    bit     ctl_edge;
    bit     core_in_reset;
    bit     ctl_in_reset;
    bit     core_reset_after;
    edge_number = cycle + 1;
    ctl_edge = (ctl_clk === 1'b1);
    core_in_reset = test_mode ? !core_rst_n : !core_sync[1];
    core_reset_after = test_mode ? !core_rst_n : !core_sync[0];
    ctl_in_reset = test_mode ? !ctl_rst_n : !ctl_sync[1];
    if (!core_in_reset && core_reset_after) core_reset_begin_edge = edge_number;
    if (core_in_reset && !core_reset_after) core_reset_end_edge = edge_number;
    if (core_in_reset) bist_may_run = 1'b0;

    // outputs must not have moved yet
    if (checks_on && outputs_at_negedge !== {s_axis_tready, s_axil_bvalid, s_axil_rvalid, s_axil_arready,
                                             s_axil_awready})
      fail("monitor: outputs changed between the falling edge and the sampling edge");

    // write response raised at the previous edge
    if (s_axil_bvalid === 1'b1 && !monitor_bvalid && !ctl_in_reset) begin
      write_response_edge = edge_number - 1;
      if (ctl_edge) fail("monitor: write response raised between ctl_clk edges");
      if (s_axil_bresp === OKAY && monitor_write_address == ADDR_CTRL)
        backpressure.ctrl_written(edge_number - 1, monitor_write_data,
                                  write_response_edge == write_accept_edge + 2 && !bist_may_run);
      else if (s_axil_bresp === OKAY && monitor_write_address == ADDR_BIST_START && monitor_write_data[0]) begin
        backpressure.bist_started();
        bist_may_run = 1'b1;
      end
    end
    monitor_bvalid = (s_axil_bvalid === 1'b1);

    backpressure.core_edge(edge_number, s_axis_tvalid === 1'b1, s_axis_tready === 1'b1, core_in_reset,
                           ctl_in_reset);

    // read valid raised at the previous edge
    if (s_axil_rvalid === 1'b1 && !monitor_rvalid && !ctl_in_reset) begin
      read_valid_edge = edge_number - 1;
      if (ctl_edge) fail("monitor: read valid raised between ctl_clk edges");
      if (monitor_read_pending && monitor_read_address == ADDR_STATUS) begin
        monitor_read_expected = backpressure.value_after(edge_number - 2);
        if (monitor_read_expected == FLAG_LOST) fail("monitor: flag history lost before a STATUS read was resolved");
        if (monitor_read_expected == FLAG_UNDECIDED)
          fail($sformatf("monitor: STATUS read valid raised at edge %0d, one core edge after a CTRL write that may still have been waiting",
                         read_valid_edge));
        if (s_axil_rdata[STATUS_BIST_BUSY] === 1'b0) bist_may_run = 1'b0;
      end
    end
    monitor_rvalid = (s_axil_rvalid === 1'b1);

    if (ctl_edge && ctl_in_reset) begin
      monitor_read_pending = 1'b0;
      monitor_aw_taken = 1'b0;
      monitor_w_taken = 1'b0;
    end
    else if (ctl_edge) begin
      if (s_axil_awvalid && s_axil_awready === 1'b1) begin
        monitor_write_address = s_axil_awaddr;
        monitor_aw_taken = 1'b1;
      end
      if (s_axil_wvalid && s_axil_wready === 1'b1) begin
        monitor_write_data = s_axil_wdata;
        monitor_w_taken = 1'b1;
      end
      if (monitor_aw_taken && monitor_w_taken) begin
        write_accept_edge = edge_number;
        monitor_aw_taken = 1'b0;
        monitor_w_taken = 1'b0;
      end
      if (s_axil_rvalid === 1'b1 && s_axil_rready && monitor_read_pending) begin
        monitor_read_pending = 1'b0;
        if (monitor_read_address == ADDR_STATUS) begin
          if (monitor_read_expected == FLAG_LOST) fail("monitor: STATUS data before the flag was resolved");
          if (monitor_read_expected == FLAG_UNKNOWN ? $isunknown(s_axil_rdata[STATUS_BACKPRESSURE])
              : s_axil_rdata[STATUS_BACKPRESSURE] !== 1'(monitor_read_expected))
            fail($sformatf("STATUS.BACKPRESSURE reads %b, expected %0d: read taken at edge %0d, valid raised at edge %0d, last refusal at edge %0d, last set at edge %0d, last CTRL write answered OKAY at edge %0d",
                           s_axil_rdata[STATUS_BACKPRESSURE], monitor_read_expected, read_accept_edge,
                           read_valid_edge, backpressure.last_refusal_edge, backpressure.last_set_edge,
                           backpressure.last_ctrl_edge));
          status_reads_checked++;
          if (monitor_read_expected == 1) status_reads_flagged++;
        end
      end
      if (s_axil_arvalid && s_axil_arready === 1'b1) begin
        monitor_read_pending = 1'b1;
        monitor_read_address = s_axil_araddr;
        monitor_read_expected = FLAG_LOST;
        read_accept_edge = edge_number;
      end
    end
  end

  // ------------------------------------------------------------------------
  //  Macro activity, counted by the macro models
  // ------------------------------------------------------------------------
  localparam int IDLE_CHECK_CYCLES = 16;

  // macro tables: HASH, the history banks and the two roles of the
  // fakeram_256x128 type
  localparam int MACRO_HASH    = 0;
  localparam int MACRO_LIT     = 1;
  localparam int MACRO_HISTORY = 2;
  localparam int MACRO_DFA     = 3;

  // March C- operations per macro of a BIST run
  localparam longint BIST_STEPS         = 1280;
  localparam longint BIST_HISTORY_READS = 640;

  // ungated core clock for the enable samples
  always @(core_clk) begin
    fakeram_256x64_activity::reference_clock = core_clk;
    fakeram_256x128_activity::reference_clock = core_clk;
    fakeregfile_128x64_activity::reference_clock = core_clk;
  end

  // Counts since the last core reset. The model gives the accesses of the
  // accepted beats, and commits and BIST starts add their own.
  longint reads_start [4] = '{0, 0, 0, 0};
  longint writes_start [4] = '{0, 0, 0, 0};
  longint reads_due [4] = '{0, 0, 0, 0};
  longint writes_due [4] = '{0, 0, 0, 0};
  longint dfa_extra_max = -1;
  longint dfa_extra_allowed = 0;

  // cycles with a record held at the output, and a few after
  localparam int OUTPUT_HOLD_SLACK = 3;
  localparam int JOB_OVERHEAD      = 8;
  longint output_held_cycles = 0;
  longint output_held_end = -1;

  // TBL_SELECT and TBL_COUNT as last written
  int table_select_written = 0;
  int table_count_written = 0;

  function automatic void read_access_counts(output longint reads [4], output longint writes [4]);
    reads[MACRO_HASH] = fakeram_256x64_activity::reads;
    reads[MACRO_LIT] = fakeram_256x128_activity::lit_reads;
    reads[MACRO_HISTORY] = fakeregfile_128x64_activity::reads;
    reads[MACRO_DFA] = fakeram_256x128_activity::dfa_reads;
    writes[MACRO_HASH] = fakeram_256x64_activity::writes;
    writes[MACRO_LIT] = fakeram_256x128_activity::lit_writes;
    writes[MACRO_HISTORY] = fakeregfile_128x64_activity::writes;
    writes[MACRO_DFA] = fakeram_256x128_activity::dfa_writes;
  endfunction

  function automatic void restart_access_counts();
    read_access_counts(reads_start, writes_start);
    reads_due = '{0, 0, 0, 0};
    writes_due = '{0, 0, 0, 0};
    output_held_cycles = 0;
  endfunction

  // commits and BIST starts that the engine took
  function automatic void count_control_write(input logic [7:0] address, input logic [31:0] data,
                                              input logic [1:0] response);
    longint rows;
    if (response != OKAY) return;
    case (address)
      ADDR_TBL_SELECT: table_select_written = int'(data[2:0]);
      ADDR_TBL_COUNT:  table_count_written = int'(data[7:0]);
      ADDR_TBL_COMMIT: begin
        rows = table_count_written + 1;
        case (table_select_written)
          TABLE_HASH: writes_due[MACRO_HASH] += 4 * rows;
          TABLE_LIT:  writes_due[MACRO_LIT] += 2 * rows;
          TABLE_DFA:  writes_due[MACRO_DFA] += contexts * rows;
          default:    ;
        endcase
      end
      ADDR_BIST_START: begin
        if (data[0]) begin
          reads_due[MACRO_HASH] += 4 * BIST_STEPS;
          writes_due[MACRO_HASH] += 4 * BIST_STEPS;
          reads_due[MACRO_LIT] += 2 * BIST_STEPS;
          writes_due[MACRO_LIT] += 2 * BIST_STEPS;
          reads_due[MACRO_DFA] += contexts * BIST_STEPS;
          writes_due[MACRO_DFA] += contexts * BIST_STEPS;
          reads_due[MACRO_HISTORY] += 4 * BIST_HISTORY_READS;
          writes_due[MACRO_HISTORY] += 4 * BIST_STEPS;
        end
      end
      default: ;
    endcase
  endfunction

  // registers back at 0
  always @(negedge ctl_rst_n) begin
    table_select_written = 0;
    table_count_written = 0;
  end

  // A drained engine has made every access of its accepted beats.
  function automatic void check_access_counts(input string what);
    longint reads [4];
    longint writes [4];
    longint expected;
    longint extra;
    longint allowed;
    // every fakeram_256x128 access falls to one role
    if (fakeram_256x128_activity::lit_reads + fakeram_256x128_activity::dfa_reads != fakeram_256x128_activity::reads
        || fakeram_256x128_activity::lit_writes + fakeram_256x128_activity::dfa_writes
           != fakeram_256x128_activity::writes)
      fail($sformatf("%s: fakeram_256x128 accesses without a LIT or DFA role: %0d reads, %0d writes", what,
                     fakeram_256x128_activity::reads - fakeram_256x128_activity::lit_reads
                       - fakeram_256x128_activity::dfa_reads,
                     fakeram_256x128_activity::writes - fakeram_256x128_activity::lit_writes
                       - fakeram_256x128_activity::dfa_writes));
    read_access_counts(reads, writes);
    foreach (reads[i]) begin
      reads[i] -= reads_start[i];
      writes[i] -= writes_start[i];
      if (writes[i] != writes_due[i])
        fail($sformatf("%s: %0d %s writes since the core reset, expected %0d", what, writes[i], macro_type(i),
                       writes_due[i]));
    end

    // four HASH replicas per beat
    expected = 4 * longint'(model.beats) + reads_due[MACRO_HASH];
    if (reads[MACRO_HASH] != expected)
      fail($sformatf("%s: %0d HASH reads since the core reset for %0d beats, expected %0d", what,
                     reads[MACRO_HASH], model.beats, expected));
    if (!model.counts_defined) begin
      note("LIT, DFA and history reads not checked: a record had an illegal tkeep");
      return;
    end

    // one history read per word of each job's replay window
    expected = longint'(model.history_words) + reads_due[MACRO_HISTORY];
    if (reads[MACRO_HISTORY] != expected)
      fail($sformatf("%s: %0d history reads since the core reset for %0d jobs, expected %0d", what,
                     reads[MACRO_HISTORY], model.confirmed, expected));

    // LIT once per candidate
    expected = longint'(model.candidates) + reads_due[MACRO_LIT];
    if (reads[MACRO_LIT] != expected)
      fail($sformatf("%s: %0d LIT reads since the core reset for %0d candidates, expected %0d", what,
                     reads[MACRO_LIT], model.candidates, expected));

    // DFA once per replayed byte, and besides at most once in each overhead
    // cycle of a job and each cycle a context waits on the output
    expected = longint'(model.replayed_bytes) + reads_due[MACRO_DFA];
    extra = reads[MACRO_DFA] - expected;
    allowed = JOB_OVERHEAD * longint'(model.confirmed) + contexts * output_held_cycles;
    if (extra > dfa_extra_max) begin
      dfa_extra_max = extra;
      dfa_extra_allowed = allowed;
    end
    if (extra < 0 || extra > allowed)
      fail($sformatf("%s: %0d DFA reads since the core reset for %0d replayed bytes and %0d jobs, expected %0d to %0d",
                     what, reads[MACRO_DFA], model.replayed_bytes, model.confirmed, expected, expected + allowed));
  endfunction

  function automatic string macro_type(input int index);
    case (index)
      MACRO_HASH: return "HASH (fakeram_256x64)";
      MACRO_LIT:  return "LIT (fakeram_256x128)";
      MACRO_DFA:  return "DFA (fakeram_256x128)";
      default:    return "history (fakeregfile_128x64)";
    endcase
  endfunction

  function automatic string macro_kind(input int index);
    case (index)
      0:       return "fakeram_256x64";
      1:       return "fakeram_256x128";
      default: return "fakeregfile_128x64";
    endcase
  endfunction

  function automatic void read_macro_counts(output longint enabled [3], output longint accesses [3]);
    enabled[0] = fakeram_256x64_activity::enabled_cycles;
    enabled[1] = fakeram_256x128_activity::enabled_cycles;
    enabled[2] = fakeregfile_128x64_activity::enabled_cycles;
    accesses[0] = fakeram_256x64_activity::reads + fakeram_256x64_activity::writes;
    accesses[1] = fakeram_256x128_activity::reads + fakeram_256x128_activity::writes;
    accesses[2] = fakeregfile_128x64_activity::reads + fakeregfile_128x64_activity::writes;
  endfunction

  // Every run moves data through all three macro types, so a count that
  // stays at 0 means the models are not counting.
  function automatic void check_counts_seen();
    longint enabled [3];
    longint accesses [3];
    read_macro_counts(enabled, accesses);
    foreach (enabled[i]) begin
      if (enabled[i] == 0 || accesses[i] == 0)
        fail($sformatf("%s counted %0d enabled cycles and %0d accesses in the run", macro_kind(i), enabled[i],
                       accesses[i]));
    end
  endfunction

  // stream stalled, control port quiet, no macro enabled
  task automatic check_idle_macros(input int cycles, input string what);
    longint enabled_before [3];
    longint enabled_after [3];
    longint accesses_before [3];
    longint accesses_after [3];
    string  found;
    read_macro_counts(enabled_before, accesses_before);
    core_steps(cycles);
    read_macro_counts(enabled_after, accesses_after);
    found = "";
    for (int i = 0; i < 3; i++) begin
      if (enabled_after[i] != enabled_before[i] || accesses_after[i] != accesses_before[i])
        found = {found, $sformatf(" %s enabled %0d, accessed %0d;", macro_kind(i),
                                  enabled_after[i] - enabled_before[i], accesses_after[i] - accesses_before[i])};
    end
    if (found != "") fail($sformatf("%s: macros enabled in %0d idle cycles:%s", what, cycles, found));
  endtask

  // ------------------------------------------------------------------------
  //  Input stream driver
  // ------------------------------------------------------------------------
  beat_t  beat_queue [$];
  beat_t  current_beat;
  bit     driver_holding = 1'b0;
  bit     driver_manual = 1'b0;
  int     gap_left = 0;
  longint pause_after_beats = -1;
  longint accepted_beats = 0;
  longint accepted_bytes = 0;
  longint first_accept_cycle = -1;
  longint last_accept_cycle = -1;
  bit     next_beat_first = 1'b1;
  bit     holding_first = 1'b0;
  longint last_accept_mark_beats [int];
  int     stalls_in_mark [int];
  longint record_cycle [logic [63:0]];

  // acceptance order of expected records
  longint record_sequence [logic [63:0]];
  longint next_sequence = 0;

  // beat taken at the coming core edge
  function automatic void take_beat(input beat_t beat);
    model.accept_beat(beat.data, beat.keep, beat.last, beat.user);
    foreach (model.last_records[i]) begin
      if (!record_cycle.exists(model.last_records[i])) record_cycle[model.last_records[i]] = cycle + 1;
      if (!record_sequence.exists(model.last_records[i])) begin
        record_sequence[model.last_records[i]] = next_sequence;
        next_sequence++;
      end
    end
    accepted_beats++;
    writes_due[MACRO_HISTORY]++;
    accepted_bytes += $countones(beat.keep);
    if (first_accept_cycle < 0) first_accept_cycle = cycle + 1;
    last_accept_cycle = cycle + 1;
    last_accept_mark_beats[beat.mark] = accepted_beats;
    next_beat_first = beat.last;
  endfunction

  always @(negedge core_clk) begin
    if (!driver_manual) begin
      if (!driver_holding && beat_queue.size() > 0 &&
          !(pause_after_beats >= 0 && accepted_beats >= pause_after_beats)) begin
        current_beat = beat_queue.pop_front();
        gap_left = current_beat.gap;
        driver_holding = 1'b1;
        holding_first = next_beat_first;
      end
      if (driver_holding && gap_left > 0) begin
        gap_left--;
        s_axis_tvalid = 1'b0;
      end
      else if (driver_holding) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = current_beat.data;
        s_axis_tkeep = current_beat.keep;
        s_axis_tlast = current_beat.last;
        s_axis_tuser = current_beat.user;
        if (s_axis_tready === 1'b1) begin
          take_beat(current_beat);
          driver_holding = 1'b0;
        end
        else if (current_beat.mark != 0) begin
          if (stalls_in_mark.exists(current_beat.mark)) stalls_in_mark[current_beat.mark]++;
          else stalls_in_mark[current_beat.mark] = 1;
        end
      end
      else s_axis_tvalid = 1'b0;
    end
  end

  task automatic send_beats(input beat_t beats [$]);
    foreach (beats[i]) beat_queue.push_back(beats[i]);
  endtask

  task automatic wait_sent(input longint total, input longint timeout_cycles, input string what);
    longint limit;
    limit = cycle + timeout_cycles;
    while (accepted_beats < total) begin
      @(negedge core_clk);
      if (cycle > limit) fail($sformatf("%s: %0d of %0d beats accepted", what, accepted_beats, total));
    end
  endtask

  // driver stuck on a held beat with tready low for this many cycles
  task automatic expect_held(input int cycles, input string what);
    longint start_beats;
    start_beats = accepted_beats;
    repeat (cycles) begin
      @(negedge core_clk);
      if (accepted_beats != start_beats) fail($sformatf("%s: a beat was accepted", what));
    end
    if (!driver_holding) fail($sformatf("%s: no beat was offered", what));
  endtask

  // ------------------------------------------------------------------------
  //  Output monitor
  // ------------------------------------------------------------------------
  int          out_mode = OUT_ALWAYS;
  int          out_percent = 100;
  int          out_period = 1;
  longint      out_ready_cycle = -1;
  int          out_burst_left = 0;
  bit          out_burst_ready = 1'b1;
  bit          out_pending = 1'b0;
  logic [63:0] out_pending_data = '0;
  longint      records_received = 0;
  longint      latency_max = 0;
  bit          latency_on = 1'b0;
  bit          overtakes_on = 1'b0;
  longint      transfer_cycle = -1;
  bit          received [logic [63:0]];
  string       take_message;

  // overtakes: younger records transferred before an older one
  longint      transferred_sequences [$];
  int          overtake_max = 0;
  logic [63:0] overtake_worst = '0;

  function automatic bit next_out_ready();
    case (out_mode)
      OUT_ALWAYS: return 1'b1;
      OUT_STALL:  return 1'b0;
      OUT_PERIOD: return (cycle % out_period) == 0;
      OUT_MANUAL: return cycle == out_ready_cycle;
      default: begin
        if (out_burst_left == 0) begin
          out_burst_ready = bench_random.percent(out_percent);
          out_burst_left = bench_random.between(1, 12);
        end
        out_burst_left--;
        return out_burst_ready;
      end
    endcase
  endfunction

  function automatic void count_overtakes(input logic [63:0] record);
    int overtakes;
    longint sequence_number;
    if (!record_sequence.exists(record)) return;
    sequence_number = record_sequence[record];
    overtakes = 0;
    foreach (transferred_sequences[i]) if (transferred_sequences[i] > sequence_number) overtakes++;
    if (overtakes > overtake_max) begin
      overtake_max = overtakes;
      overtake_worst = record;
    end
    transferred_sequences.push_back(sequence_number);
  endfunction

  always @(negedge core_clk) begin
    logic [63:0] record;
    m_axis_tready = checks_on ? next_out_ready() : 1'b0;
    if (m_axis_tvalid === 1'b1 && !m_axis_tready) output_held_end = cycle + OUTPUT_HOLD_SLACK;
    if (cycle <= output_held_end) output_held_cycles++;
    if (!core_rst_n) out_pending = 1'b0;
    else if (checks_on) begin
      if (out_pending && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== out_pending_data))
        fail($sformatf("m_axis record %h withdrawn or changed before tready", out_pending_data));
      if (m_axis_tvalid === 1'b1 && m_axis_tlast !== 1'b1) fail("m_axis_tlast low on a match record");
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        record = m_axis_tdata;
        take_message = model.take(record);
        if (take_message != "") fail(take_message);
        if (latency_on && record_cycle.exists(record) && cycle + 1 - record_cycle[record] > latency_max)
          latency_max = cycle + 1 - record_cycle[record];
        if (overtakes_on) count_overtakes(record);
        received[record] = 1'b1;
        transfer_cycle = cycle + 1;
        records_received++;
        out_pending = 1'b0;
      end
      else begin
        out_pending = (m_axis_tvalid === 1'b1);
        out_pending_data = m_axis_tdata;
      end
    end
  end

  // ------------------------------------------------------------------------
  //  Handshake rules at the design's outputs
  // ------------------------------------------------------------------------
  assert property (@(posedge core_clk) disable iff (!checks_on || !core_rst_n)
                   m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(m_axis_tdata))
    else fail("m_axis_tvalid dropped or m_axis_tdata changed before tready");

  assert property (@(posedge ctl_clk) disable iff (!checks_on || !ctl_rst_n)
                   s_axil_bvalid && !s_axil_bready |=> s_axil_bvalid && $stable(s_axil_bresp))
    else fail("s_axil_bvalid dropped or s_axil_bresp changed before bready");

  assert property (@(posedge ctl_clk) disable iff (!checks_on || !ctl_rst_n)
                   s_axil_rvalid && !s_axil_rready |=> s_axil_rvalid && $stable(s_axil_rdata) && $stable(s_axil_rresp))
    else fail("s_axil_rvalid dropped or read data changed before rready");

  // ------------------------------------------------------------------------
  //  AXI4-Lite master, stepping once per ctl_clk cycle
  // ------------------------------------------------------------------------
  bit     ctl_abort = 1'b0;
  bit     write_busy = 1'b0;
  bit     read_busy = 1'b0;
  bit     write_taken = 1'b0;
  longint write_taken_cycle = 0;
  longint write_done_cycle = 0;
  longint read_taken_cycle = 0;
  int     axil_timeout = 4000;

  always @(negedge core_clk) begin
    if (checks_on && ctl_clk && ctl_rst_n) begin
      if (s_axil_bvalid === 1'b1 && !write_busy) fail("write response without a write");
      if (s_axil_rvalid === 1'b1 && !read_busy) fail("read response without a read");
    end
  end

  // Each channel is driven by one process, and the tasks below hand it a
  // request. Tasks that wait are copied into every caller by the simulator,
  // so a channel body at each call site would make the build very long.
  bit          write_request = 1'b0;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  int          write_delays [3];
  logic [1:0]  write_response;
  bit          read_request = 1'b0;
  logic [7:0]  read_address;
  int          read_delays [2];
  logic [31:0] read_data;
  logic [1:0]  read_response;

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, input int aw_delay = 0, input int w_delay = 0,
                            input int b_delay = 0);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_delays = '{aw_delay, w_delay, b_delay};
    write_request = 1'b1;
    wait (!write_request);
    response = write_response;
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                           input int ar_delay = 0, input int r_delay = 0);
    read_address = address;
    read_delays = '{ar_delay, r_delay};
    read_request = 1'b1;
    wait (!read_request);
    data = read_data;
    response = read_response;
  endtask

  // write channel
  initial forever begin
    bit aw_done;
    bit w_done;
    int step;
    logic [1:0] held_response;
    bit held;
    wait (write_request);
    aw_done = 0;
    w_done = 0;
    step = 0;
    held = 0;
    held_response = '0;
    write_response = 2'b11;
    write_busy = 1'b1;
    write_taken = 1'b0;
    while (!(aw_done && w_done) && !ctl_abort) begin
      ctl_step();
      if (ctl_abort) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end
      else begin
        s_axil_bready = 1'b0;
        s_axil_awaddr = write_address;
        s_axil_wdata = write_data;
        s_axil_wstrb = write_strobe;
        s_axil_awvalid = !aw_done && step >= write_delays[0];
        s_axil_wvalid = !w_done && step >= write_delays[1];
        if (s_axil_bvalid === 1'b1) fail($sformatf("write response before the write to %h was taken", write_address));
        if (s_axil_awvalid && s_axil_awready === 1'b1) aw_done = 1;
        if (s_axil_wvalid && s_axil_wready === 1'b1) w_done = 1;
        step++;
        if (step > axil_timeout) fail($sformatf("write to %h not taken", write_address));
      end
    end
    if (!ctl_abort) begin
      write_taken = 1'b1;
      write_taken_cycle = ctl_cycle + 1;
      step = 0;
      forever begin
        ctl_step();
        if (ctl_abort) begin
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
          s_axil_bready = 1'b0;
          break;
        end
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        if (held && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== held_response))
          fail("write response withdrawn or changed before bready");
        s_axil_bready = step >= write_delays[2];
        if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
          write_response = s_axil_bresp;
          write_done_cycle = ctl_cycle + 1;
          count_control_write(write_address, write_data, write_response);
          break;
        end
        held = (s_axil_bvalid === 1'b1);
        held_response = s_axil_bresp;
        step++;
        if (step > axil_timeout) fail($sformatf("no write response from %h", write_address));
      end
    end
    if (!ctl_abort) begin
      ctl_step();
      s_axil_bready = 1'b0;
      write_busy = 1'b0;
      write_taken = 1'b0;
    end
    write_request = 1'b0;
  end

  // read channel
  initial forever begin
    int step;
    bit held;
    logic [33:0] held_value;
    bit taken;
    wait (read_request);
    step = 0;
    held = 0;
    held_value = '0;
    taken = 0;
    read_data = '0;
    read_response = 2'b11;
    read_busy = 1'b1;
    while (!taken && !ctl_abort) begin
      ctl_step();
      if (ctl_abort) s_axil_arvalid = 1'b0;
      else begin
        s_axil_rready = 1'b0;
        s_axil_araddr = read_address;
        s_axil_arvalid = step >= read_delays[0];
        if (s_axil_rvalid === 1'b1) fail($sformatf("read data before the read of %h was taken", read_address));
        step++;
        if (step > axil_timeout) fail($sformatf("read of %h not taken", read_address));
        taken = s_axil_arvalid && s_axil_arready === 1'b1;
      end
    end
    if (!ctl_abort) begin
      read_taken_cycle = ctl_cycle + 1;
      step = 0;
      forever begin
        ctl_step();
        if (ctl_abort) begin
          s_axil_arvalid = 1'b0;
          s_axil_rready = 1'b0;
          break;
        end
        s_axil_arvalid = 1'b0;
        if (held && (s_axil_rvalid !== 1'b1 || {s_axil_rresp, s_axil_rdata} !== held_value))
          fail("read data withdrawn or changed before rready");
        s_axil_rready = step >= read_delays[1];
        if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
          read_data = s_axil_rdata;
          read_response = s_axil_rresp;
          break;
        end
        held = (s_axil_rvalid === 1'b1);
        held_value = {s_axil_rresp, s_axil_rdata};
        step++;
        if (step > axil_timeout) fail($sformatf("no read data from %h", read_address));
      end
    end
    if (!ctl_abort) begin
      ctl_step();
      s_axil_rready = 1'b0;
      read_busy = 1'b0;
    end
    read_request = 1'b0;
  end

  task automatic write_expect(input logic [7:0] address, input logic [31:0] data, input int expected,
                              input string what, input logic [3:0] strobe = 4'b1111);
    logic [1:0] response;
    axil_write(address, data, strobe, response);
    if (expected != ANY_RESPONSE && response != 2'(expected))
      fail($sformatf("%s: write %h to %h gave response %b, expected %b", what, data, address, response, 2'(expected)));
  endtask

  task automatic read_expect(input logic [7:0] address, output logic [31:0] data, input int expected,
                             input string what);
    logic [1:0] response;
    longint     checked;
    checked = status_reads_checked;
    axil_read(address, data, response);
    if (address == ADDR_STATUS && !ctl_abort && status_reads_checked != checked + 1)
      fail($sformatf("%s: STATUS read without a BACKPRESSURE check", what));
    if (expected != ANY_RESPONSE && response != 2'(expected))
      fail($sformatf("%s: read of %h gave response %b, expected %b", what, address, response, 2'(expected)));
  endtask

  task automatic read_check(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    read_expect(address, data, OKAY, what);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_expect(ADDR_STATUS, status, OKAY, "STATUS");
  endtask

  task automatic set_ctrl(input bit enable, input bit tables_valid);
    write_expect(ADDR_CTRL, {30'h0, tables_valid, enable}, OKAY, "CTRL");
  endtask

  // A drained engine holds no match, so the first DRAINED finds none missing.
  task automatic wait_drained(input longint timeout_cycles, input string what);
    logic [31:0] status;
    longint limit;
    limit = cycle + timeout_cycles;
    forever begin
      read_status(status);
      if (status[STATUS_DRAINED]) break;
      if (cycle > limit) fail($sformatf("%s: engine not drained (STATUS %h)", what, status));
      ctl_steps(2);
    end
    if (status[STATUS_RECORD_OPEN]) fail($sformatf("%s: DRAINED with a record open (STATUS %h)", what, status));
    check_no_missing({what, ", at the first DRAINED"});
    check_access_counts(what);
    check_idle_macros(IDLE_CHECK_CYCLES, {what, ", after DRAINED"});
  endtask

  // response of a write whose AW and W were driven by hand
  task automatic wait_write_response(input logic [7:0] address, output logic [1:0] response);
    int step;
    step = 0;
    forever begin
      ctl_step();
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_bready = 1'b1;
      if (s_axil_bvalid === 1'b1) begin
        response = s_axil_bresp;
        count_control_write(address, s_axil_wdata, response);
        break;
      end
      step++;
      if (step > axil_timeout) fail($sformatf("no write response from %h", address));
    end
    ctl_step();
    s_axil_bready = 1'b0;
    write_busy = 1'b0;
  endtask

  // ------------------------------------------------------------------------
  //  Table loading with row fills
  // ------------------------------------------------------------------------
  int          shadow_select = 0;
  int          shadow_address = 0;
  int          shadow_count = 0;
  logic [31:0] shadow_data [4];
  bit          shadow_select_known = 1'b0;
  bit          shadow_address_known = 1'b0;
  bit          shadow_count_known = 1'b0;
  bit          shadow_data_known [4] = '{0, 0, 0, 0};
  int          commits_done = 0;

  function automatic void forget_shadow();
    shadow_select_known = 1'b0;
    shadow_address_known = 1'b0;
    shadow_count_known = 1'b0;
    foreach (shadow_data_known[i]) shadow_data_known[i] = 1'b0;
  endfunction

  task automatic set_table_registers(input int table_select, input int address, input int count,
                                     input row_t data, input int words);
    if (!shadow_select_known || shadow_select != table_select) begin
      write_expect(ADDR_TBL_SELECT, 32'(table_select), OKAY, "TBL_SELECT");
      shadow_select = table_select;
      shadow_select_known = 1'b1;
    end
    if (!shadow_address_known || shadow_address != address) begin
      write_expect(ADDR_TBL_ADDR, 32'(address), OKAY, "TBL_ADDR");
      shadow_address = address;
      shadow_address_known = 1'b1;
    end
    if (!shadow_count_known || shadow_count != count) begin
      write_expect(ADDR_TBL_COUNT, 32'(count), OKAY, "TBL_COUNT");
      shadow_count = count;
      shadow_count_known = 1'b1;
    end
    for (int word = 0; word < words; word++) begin
      if (!shadow_data_known[word] || shadow_data[word] != data[32 * word +: 32]) begin
        write_expect(ADDR_TBL_DATA0 + 8'(4 * word), data[32 * word +: 32], OKAY, "TBL_DATA");
        shadow_data[word] = data[32 * word +: 32];
        shadow_data_known[word] = 1'b1;
      end
    end
  endtask

  // the model takes the rows only when the engine answers OKAY
  task automatic commit_rows(input int table_select, input int address, input int count, input row_t data,
                             input int expected, input string what, output logic [1:0] response,
                             input logic [3:0] strobe = 4'b1111);
    int words;
    words = (table_select == TABLE_HASH || table_select == TABLE_CLASS) ? 2 : 4;
    set_table_registers(table_select, address, count, data, words);
    axil_write(ADDR_TBL_COMMIT, 32'h1, strobe, response);
    if (ctl_abort) return;
    if (response == OKAY) begin
      if (strobe != 4'b1111) fail($sformatf("%s: commit with wstrb %b answered OKAY", what, strobe));
      model.tables.commit(table_select, address, count, data);
      shadow_address = (address + count + 1) & 255;
      commits_done++;
    end
    else if (response != SLVERR) fail($sformatf("%s: commit response %b", what, response));
    if (expected != ANY_RESPONSE && response != 2'(expected))
      fail($sformatf("%s: commit to table %0d rows %0d+%0d answered %b, expected %b", what, table_select,
                     address, count, response, 2'(expected)));
  endtask

  // Once every row has been written, only rows that differ are committed.
  bit tables_known = 1'b0;

  task automatic load_table(jspf_tables target, input int table_select);
    int rows;
    int start;
    logic [1:0] response;
    row_t value;
    bit same;
    rows = target.row_count(table_select);
    start = 0;
    while (start < rows) begin
      int length;
      value = target.get_row(table_select, start);
      length = 1;
      while (start + length < rows && target.get_row(table_select, start + length) == value) length++;
      same = tables_known;
      for (int row = start; row < start + length; row++) begin
        if (model.tables.get_row(table_select, row) != value) same = 1'b0;
      end
      if (!same) commit_rows(table_select, start, length - 1, value, OKAY, "table load", response);
      start += length;
    end
  endtask

  task automatic load_tables(jspf_tables target);
    int first_commit;
    first_commit = commits_done;
    for (int table_select = TABLE_HASH; table_select <= TABLE_ACCEPT; table_select++) load_table(target, table_select);
    tables_known = 1'b1;
    for (int table_select = TABLE_HASH; table_select <= TABLE_ACCEPT; table_select++) begin
      for (int row = 0; row < target.row_count(table_select); row++) begin
        if (model.tables.get_row(table_select, row) != target.get_row(table_select, row))
          fail($sformatf("table %0d row %0d differs after load", table_select, row));
      end
    end
    note($sformatf("tables loaded with %0d commits", commits_done - first_commit));
  endtask

  // ------------------------------------------------------------------------
  //  Common checks
  // ------------------------------------------------------------------------
  task automatic check_no_missing(input string what);
    if (model.missing_count() != 0)
      fail($sformatf("%s: %0d expected match records missing:%s", what, model.missing_count(),
                     model.missing_list(8)));
    if (model.protocol_error != "") fail(model.protocol_error);
  endtask

  task automatic check_counters(input string what);
    logic [31:0] value;
    read_check(ADDR_CNT_BEATS, '1, 32'(model.beats), {what, ": CNT_BEATS"});
    if (model.counts_defined) begin
      read_check(ADDR_CNT_CANDIDATES, '1, 32'(model.candidates), {what, ": CNT_CANDIDATES"});
      read_check(ADDR_CNT_CONFIRMED, '1, 32'(model.confirmed), {what, ": CNT_CONFIRMED"});
    end
    else note("CNT_CANDIDATES and CNT_CONFIRMED not checked: a record had an illegal tkeep");
    read_check(ADDR_CNT_MATCHES, '1, 32'(records_received), {what, ": CNT_MATCHES"});
  endtask

  // engine stopped and empty, every expected record seen
  task automatic drain_and_check(input string what, input bit tables_valid = 1'b1);
    set_ctrl(1'b0, tables_valid);
    wait_drained(60000, what);
    check_no_missing(what);
    check_counters(what);
  endtask

  task automatic start_reset_core();
    core_rst_n = 1'b0;
    core_fall_cycle = cycle;
    model.core_reset_asserted();
  endtask

  task automatic end_reset_core();
    core_rst_n = 1'b1;
    model.core_reset_released();
    records_received = 0;
    restart_access_counts();
  endtask

  // ------------------------------------------------------------------------
  //  Runs
  // ------------------------------------------------------------------------

  function automatic real edge_ns(input longint edge_number);
    return (real'(edge_number) - 0.5) * period_ns;
  endfunction

  // ---------------------------------------------------------------- workload
  // Candidates run just under one per 4 bytes and confirmed literals just under
  // one per 320 / DFA_CONTEXTS bytes, with replay 64, so every context is busy.
  task automatic run_workload(input int gap);
    jspf_simple_builder builder;
    int     spacing;
    longint total;
    longint first_beats;
    real    rate;
    string  name;
    name = (gap == 0) ? "workload" : "partial";
    builder = new(64'(seed) + 64'd101, 0);
    spacing = (320 + contexts - 1) / contexts + 8;
    builder.replay_choices = '{64, 100};
    for (int r = 0; r < 12; r++) builder.add_even_record(1024, 16'h1000 + 16'(r), 15, 64, spacing);
    builder.push_gap(gap);
    load_tables(builder.tables);
    set_ctrl(1'b1, 1'b1);
    first_beats = accepted_beats;
    total = accepted_beats + builder.beats.size();
    first_accept_cycle = -1;
    accepted_bytes = 0;
    latency_on = 1'b1;
    send_beats(builder.beats);
    wait_sent(total, 400000, name);
    latency_on = 1'b0;
    rate = real'(accepted_bytes) / real'(last_accept_cycle - first_accept_cycle + 1);
    note($sformatf("%s: %0d bytes in %0d cycles, %0d candidates, %0d confirmed, %0d expected records",
                   name, accepted_bytes, last_accept_cycle - first_accept_cycle + 1, model.candidates,
                   model.confirmed, model.records_expected));
    if (model.candidates * 4 >= accepted_bytes)
      fail($sformatf("stream holds %0d candidates in %0d bytes, not under the bound", model.candidates, accepted_bytes));
    if (model.confirmed * 320 / contexts >= accepted_bytes)
      fail($sformatf("stream holds %0d confirmed literals in %0d bytes, not under the bound", model.confirmed,
                     accepted_bytes));
    if (builder.literals_made * spacing < accepted_bytes * 9 / 10)
      fail($sformatf("stream holds only %0d literals", builder.literals_made));
    $display("FIGURE %s_start_ns %0.1f", name, edge_ns(first_accept_cycle));
    $display("FIGURE %s_end_ns %0.1f", name, edge_ns(last_accept_cycle));
    if (gap == 0) begin
      $display("FIGURE bytes_per_cycle %0.4f", rate);
      $display("FIGURE match_latency_max_cycles %0d", latency_max);
      if (rate < 4.0) fail($sformatf("sustained rate %0.4f bytes per cycle is under 4.0", rate));
    end
    else $display("FIGURE partial_bytes_per_cycle %0.4f", rate);
    drain_and_check(name);
  endtask

  // ---------------------------------------------------------------- idle
  // Idle with the stream stalled and the control port quiet, then single
  // beats and single candidates leaving idle again and again.
  task automatic run_idle();
    jspf_simple_builder builder;
    int     plan [$];
    int     first [$];
    int     count [$];
    int     warm;
    beat_t  beats [$];
    longint total;
    longint limit;
    builder = new(64'(seed) + 64'd202, 0);
    builder.add_even_record(256, 16'h2000, 15, 64, 60);
    warm = builder.beats.size();
    for (int n = 0; n < 24; n++) begin
      int length;
      length = (n < 8) ? 4 : builder.random.between(1, 14);
      plan.delete();
      for (int i = 0; i < length - 1; i++) plan.push_back(PLAN_BACKGROUND);
      plan.push_back(PLAN_LITERAL);
      builder.start_choices = (n % 2 == 0) ? '{builder.state_always_accept()} : '{0, 2, 4};
      first.push_back(builder.beats.size());
      builder.add_planned_record(plan, 16'h2100 + 16'(n));
      count.push_back(builder.beats.size() - first[n]);
    end
    load_tables(builder.tables);
    set_ctrl(1'b1, 1'b1);

    // warm traffic, then drain
    for (int i = 0; i < warm; i++) beats.push_back(builder.beats[i]);
    total = accepted_beats + warm;
    send_beats(beats);
    wait_sent(total, 20000, "idle warm traffic");
    set_ctrl(1'b0, 1'b1);
    wait_drained(20000, "idle warm traffic");
    check_no_missing("idle warm traffic");
    set_ctrl(1'b1, 1'b1);

    // idle window
    core_steps(8);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    check_idle_macros(2000, "idle window");
    $display("FIGURE idle_end_ns %0.1f", $realtime);

    // leave idle with one record at a time, beats apart
    for (int n = 0; n < 24; n++) begin
      beats.delete();
      for (int i = 0; i < count[n]; i++) begin
        beat_t beat;
        beat = builder.beats[first[n] + i];
        beat.gap = (i == 0) ? 0 : builder.random.between(15, 160);
        beats.push_back(beat);
      end
      total = accepted_beats + count[n];
      send_beats(beats);
      wait_sent(total, 5000, $sformatf("idle record %0d", n));
      limit = cycle + 2000;
      while (model.missing_count() != 0) begin
        @(negedge core_clk);
        if (cycle > limit) check_no_missing($sformatf("record %0d after idle", n));
      end
      core_steps(builder.random.between(20, 300));
    end
    drain_and_check("idle");
  endtask

  // ---------------------------------------------------------------- out_stall
  // Match output stalled for thousands of cycles while matches pile up.
  task automatic run_out_stall();
    jspf_simple_builder builder;
    longint total;
    longint start_records;
    builder = new(64'(seed) + 64'd303, 0);
    builder.start_choices = '{1, 1, 0, 2};
    builder.replay_choices = '{0, 64};
    for (int r = 0; r < 8; r++) builder.add_even_record(512, 16'h5000 + 16'(r), 15, 64, 48);
    load_tables(builder.tables);
    set_ctrl(1'b1, 1'b1);
    out_mode = OUT_STALL;
    total = accepted_beats + builder.beats.size();
    start_records = records_received;
    send_beats(builder.beats);
    core_steps(4000);
    note($sformatf("output stalled: %0d beats taken, %0d records expected", accepted_beats, model.records_expected));
    if (records_received != start_records) fail("record transferred with tready low");
    out_mode = OUT_ALWAYS;
    core_steps(100);
    out_mode = OUT_STALL;
    core_steps(1500);
    out_mode = OUT_RANDOM;
    out_percent = 40;
    wait_sent(total, 100000, "out_stall stream");
    drain_and_check("out_stall");
  endtask

  // ---------------------------------------------------------------- bursts
  // Clustered candidates under the bound and bursts at twice the bound for
  // 40 beats, with tready required high throughout; then over the bound.
  task automatic run_bursts();
    jspf_simple_builder builder;
    int     plan [$];
    longint total;
    int     literal_gap;
    builder = new(64'(seed) + 64'd404, 0);
    builder.replay_choices = '{0, 64};
    builder.noise_literal_percent = 30;

    // warm-up
    builder.add_even_record(128, 16'h6000, 1, 8, 0);

    // one beat in four with three candidates
    plan.delete();
    literal_gap = 0;
    for (int beat = 0; beat < 128; beat++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (beat % 4 == 0 && lane < 3) begin
          if (lane == 2 && beat % 52 == 24) plan.push_back(PLAN_LITERAL);
          else plan.push_back(PLAN_NOISE);
        end
        else plan.push_back(PLAN_BACKGROUND);
      end
    end
    builder.add_planned_record(plan, 16'h6001, 1);

    // 40 beats of two candidates, 41 clean beats, three times
    plan.delete();
    for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
      for (int beat = 0; beat < 81; beat++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (beat < 40 && (lane == 0 || lane == 2)) begin
            if (beat == 20 && lane == 2) plan.push_back(PLAN_LITERAL);
            else plan.push_back(PLAN_NOISE);
          end
          else plan.push_back(PLAN_BACKGROUND);
        end
      end
    end
    builder.add_planned_record(plan, 16'h6002, 2);

    // over the bound, backpressure allowed
    plan.delete();
    for (int beat = 0; beat < 200; beat++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (beat < 100 || lane % 2 == 0) plan.push_back((beat % 10 == 5 && lane == 3) ? PLAN_LITERAL : PLAN_NOISE);
        else plan.push_back(PLAN_BACKGROUND);
      end
    end
    builder.add_planned_record(plan, 16'h6003, 3);
    builder.add_even_record(256, 16'h6004, 15, 64, 170);

    load_tables(builder.tables);
    set_ctrl(1'b1, 1'b1);
    total = accepted_beats + builder.beats.size();
    send_beats(builder.beats);
    wait_sent(total, 60000, "bursts stream");
    note($sformatf("bursts: %0d plan misses, stalls over the bound %0d", builder.plan_misses,
                   stalls_in_mark.exists(3) ? stalls_in_mark[3] : 0));
    if (builder.plan_misses != 0) fail($sformatf("burst plan missed %0d candidates", builder.plan_misses));
    if (stalls_in_mark.exists(1)) fail($sformatf("tready low %0d cycles in clustered candidates", stalls_in_mark[1]));
    if (stalls_in_mark.exists(2)) fail($sformatf("tready low %0d cycles in the two-candidate bursts", stalls_in_mark[2]));
    drain_and_check("bursts");
  endtask

  // ---------------------------------------------------------------- tables
  task automatic check_registers();
    logic [31:0] value;
    logic [31:0] written [4];
    logic [7:0]  read_only [8];
    logic [7:0]  unmapped [6];
    logic [1:0]  response;
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_CONFIG, ADDR_BIST_RESULT, ADDR_CNT_BEATS, ADDR_CNT_CANDIDATES,
                  ADDR_CNT_CONFIRMED, ADDR_CNT_MATCHES};
    unmapped = '{8'h1C, 8'h3C, 8'h50, 8'h7C, 8'hA0, 8'hFC};

    read_check(ADDR_STATUS, 32'h3F, 32'h01, "STATUS after reset");
    read_check(ADDR_BIST_RESULT, 32'h1FFF, 32'h0, "BIST_RESULT after reset");
    foreach (read_only[i]) write_expect(read_only[i], 32'hFFFF_FFFF, SLVERR, "write to a read-only register");
    read_check(ADDR_ID, '1, ID_VALUE, "ID after write");
    read_check(ADDR_CONFIG, 32'h3, 32'(contexts), "CONFIG after write");
    read_check(ADDR_CNT_BEATS, '1, 32'h0, "CNT_BEATS after write");
    read_check(ADDR_STATUS, 32'h3F, 32'h01, "STATUS after write");
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], value, SLVERR, "read of an unmapped address");
      if (value !== 32'h0) fail($sformatf("unmapped address %h reads %h", unmapped[i], value));
      write_expect(unmapped[i], 32'h1234_5678, SLVERR, "write to an unmapped address");
    end
    read_check(ADDR_TBL_COMMIT, '1, 32'h0, "TBL_COMMIT read");
    read_check(ADDR_BIST_START, '1, 32'h0, "BIST_START read");

    // read-write registers
    write_expect(ADDR_TBL_SELECT, 32'h5, OKAY, "TBL_SELECT");
    read_check(ADDR_TBL_SELECT, 32'h7, 32'h5, "TBL_SELECT");
    write_expect(ADDR_TBL_ADDR, 32'hA5, OKAY, "TBL_ADDR");
    read_check(ADDR_TBL_ADDR, 32'hFF, 32'hA5, "TBL_ADDR");
    write_expect(ADDR_TBL_COUNT, 32'h5A, OKAY, "TBL_COUNT");
    read_check(ADDR_TBL_COUNT, 32'hFF, 32'h5A, "TBL_COUNT");
    for (int word = 0; word < 4; word++) begin
      written[word] = bench_random.next();
      write_expect(ADDR_TBL_DATA0 + 8'(4 * word), written[word], OKAY, "TBL_DATA");
    end
    for (int word = 0; word < 4; word++) read_check(ADDR_TBL_DATA0 + 8'(4 * word), '1, written[word], "TBL_DATA");

    // address and data in either order
    axil_write(ADDR_TBL_DATA0 + 8'd4, 32'hCAFE_0001, 4'b1111, response, 3, 0, 0);
    if (response != OKAY) fail("write with data first");
    read_check(ADDR_TBL_DATA0 + 8'd4, '1, 32'hCAFE_0001, "write with data first");
    axil_write(ADDR_TBL_DATA0 + 8'd4, 32'hCAFE_0002, 4'b1111, response, 0, 3, 2);
    if (response != OKAY) fail("write with address first");
    read_check(ADDR_TBL_DATA0 + 8'd4, '1, 32'hCAFE_0002, "write with address first");

    // partial strobes change nothing
    write_expect(ADDR_TBL_DATA0, 32'h0F0F_0F0F, SLVERR, "TBL_DATA0 with wstrb 0111", 4'b0111);
    write_expect(ADDR_TBL_DATA0, 32'h0F0F_0F0F, SLVERR, "TBL_DATA0 with wstrb 1000", 4'b1000);
    write_expect(ADDR_TBL_DATA0, 32'h0F0F_0F0F, SLVERR, "TBL_DATA0 with wstrb 0000", 4'b0000);
    read_check(ADDR_TBL_DATA0, '1, written[0], "TBL_DATA0 after partial strobes");
    write_expect(ADDR_CTRL, 32'h3, SLVERR, "CTRL with wstrb 0001", 4'b0001);
    read_check(ADDR_CTRL, 32'h3, 32'h0, "CTRL after a partial strobe");
    forget_shadow();
  endtask

  // beats of one record with a new tag
  function automatic void retag(ref beat_t beats [$], input logic [15:0] tag);
    foreach (beats[i]) beats[i].user = tag;
  endfunction

  task automatic run_tables();
    jspf_simple_builder builder;
    jspf_simple_builder second;
    beat_t       traffic [$];
    beat_t       trial_literal [$];
    beat_t       trial_trap [$];
    beat_t       proof [$];
    int          plan [$];
    int          mark;
    logic [7:0]  trap_hash;
    logic [4:0]  trap_confirm;
    int          trap_bucket;
    logic [63:0] trap_bytes;
    logic [63:0] trap_row;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] read_value;
    logic [1:0]  response;
    logic [1:0]  read_response;
    longint      total;
    longint      expected_before;

    check_registers();

    // first table set and its streams
    builder = new(64'(seed) + 64'd505, 0);
    builder.replay_choices = '{0, 17, 64, 100};
    for (int r = 0; r < 4; r++) builder.add_even_record(300, 16'h3000 + 16'(r), 15, 64, 50);
    foreach (builder.beats[i]) traffic.push_back(builder.beats[i]);

    // record that ends on a literal with a long replay
    mark = builder.beats.size();
    plan.delete();
    for (int i = 0; i < 119; i++) plan.push_back(PLAN_BACKGROUND);
    plan.push_back(PLAN_LITERAL);
    builder.start_choices = '{builder.state_always_accept()};
    builder.replay_choices = '{64};
    trap_bucket = builder.literals_made;
    builder.add_planned_record(plan, 16'h3100);
    if (builder.literals_made != trap_bucket + 1) fail("drain trial record holds no literal");
    for (int i = mark; i < builder.beats.size(); i++) trial_literal.push_back(builder.beats[i]);

    // clean record whose last byte becomes a candidate only with a new hash row
    mark = builder.beats.size();
    plan.delete();
    for (int i = 0; i < 96; i++) plan.push_back(PLAN_CLEAN);
    builder.add_planned_record(plan, 16'h3200);
    for (int i = mark; i < builder.beats.size(); i++) trial_trap.push_back(builder.beats[i]);
    trap_hash = filter_hash(builder.previous(1), builder.previous(2), builder.previous(3), builder.previous(4));
    trap_confirm = confirm_hash(builder.previous(1), builder.previous(2), builder.previous(3), builder.previous(4));
    trap_bucket = -1;
    for (int b = 1; b < 8; b++) if (trap_bucket < 0 && !builder.lit_used[{b[2:0], trap_confirm}]) trap_bucket = b;
    if (trap_bucket < 0) fail("no free literal row for the drain trial");
    trap_bytes = '0;
    for (int i = 0; i < 8; i++) trap_bytes[8 * i +: 8] = builder.previous(i + 1);
    builder.tables.lit_rows[{trap_bucket[2:0], trap_confirm}] =
      lit_row(trap_bytes, 8, 16'h7777, builder.state_always_accept(), 0);
    trap_row = builder.tables.hash_rows[trap_hash];
    trap_row[8 * trap_bucket] = 1'b0;
    proof = trial_trap;
    retag(proof, 16'h3300);

    // load before any traffic
    load_tables(builder.tables);
    set_ctrl(1'b1, 1'b1);

    // commits while running are refused and change nothing
    total = accepted_beats + traffic.size();
    send_beats(traffic);
    wait_sent(accepted_beats + 120, 20000, "tables traffic");
    for (int table_select = TABLE_HASH; table_select <= TABLE_ACCEPT; table_select++) begin
      commit_rows(table_select, bench_random.below(256), bench_random.below(256),
                  {bench_random.word64(), bench_random.word64()}, SLVERR, "commit while enabled", response);
      read_check(ADDR_TBL_ADDR, 32'hFF, 32'(shadow_address), "TBL_ADDR after a refused commit");
    end
    write_expect(ADDR_BIST_START, 32'h1, SLVERR, "BIST start while enabled");
    wait_sent(total, 40000, "tables traffic");

    // commit right after the last beat of a record with a running job
    total = accepted_beats + trial_literal.size();
    pause_after_beats = total - 1;
    send_beats(trial_literal);
    wait_sent(total - 1, 20000, "drain trial");
    core_steps(20);
    set_ctrl(1'b0, 1'b1);
    read_check(ADDR_STATUS, 32'h3, 32'h2, "STATUS with a record open");
    commit_rows(TABLE_HASH, trap_hash, 0, {64'h0, trap_row}, SLVERR, "commit with a record open", response);
    write_expect(ADDR_BIST_START, 32'h1, SLVERR, "BIST start with a record open");
    pause_after_beats = -1;
    wait_sent(total, 20000, "drain trial last beat");
    axil_write(ADDR_TBL_COMMIT, 32'h1, 4'b1111, response);
    if (response != SLVERR) fail("commit right after the last beat, with a job in the engine, was not refused");
    wait_drained(20000, "drain trial");
    check_no_missing("drain trial");

    // A commit taken while the clean last beat is still in the filter would
    // turn it into a match, so either answer is checked against the records.
    set_ctrl(1'b1, 1'b1);
    total = accepted_beats + trial_trap.size();
    pause_after_beats = total - 1;
    send_beats(trial_trap);
    wait_sent(total - 1, 20000, "drain trial 2");
    set_ctrl(1'b0, 1'b1);
    set_table_registers(TABLE_HASH, trap_hash, 0, {64'h0, trap_row}, 2);
    pause_after_beats = -1;
    wait_sent(total, 20000, "drain trial 2 last beat");
    commit_rows(TABLE_HASH, trap_hash, 0, {64'h0, trap_row}, ANY_RESPONSE, "commit right after a clean beat", response);
    note($sformatf("commit right after a clean last beat answered %b", response));
    wait_drained(20000, "drain trial 2");
    check_no_missing("drain trial 2");
    if (response != OKAY) commit_rows(TABLE_HASH, trap_hash, 0, {64'h0, trap_row}, OKAY, "commit once drained", response);

    // unknown tables and partial strobes write nothing
    for (int table_select = 5; table_select < 8; table_select++) begin
      commit_rows(table_select, 0, 255, '1, SLVERR, "commit to an unknown table", response);
      read_check(ADDR_TBL_ADDR, 32'hFF, 32'h0, "TBL_ADDR after an unknown table");
    end
    commit_rows(TABLE_HASH, 0, 255, '1, SLVERR, "commit with wstrb 0111", response, 4'b0111);
    commit_rows(TABLE_LIT, 0, 255, '0, SLVERR, "commit with wstrb 1110", response, 4'b1110);
    read_check(ADDR_TBL_ADDR, 32'hFF, 32'h0, "TBL_ADDR after a partial strobe");

    // clean record matches with the new hash row
    expected_before = model.records_expected;
    set_ctrl(1'b1, 1'b1);
    total = accepted_beats + proof.size();
    send_beats(proof);
    wait_sent(total, 20000, "proof record");
    if (model.records_expected == expected_before) fail("drain trial record gives no match with the new hash row");

    // a read and a write to one register in the same cycle
    set_ctrl(1'b0, 1'b1);
    wait_drained(20000, "tables reload");
    check_no_missing("first table set");
    write_expect(ADDR_TBL_DATA0 + 8'd8, 32'h1111_1111, OKAY, "TBL_DATA2");
    for (int trial = 0; trial < 3; trial++) begin
      old_value = 32'h1111_1111 * (trial + 1);
      value = 32'h1111_1111 * (trial + 2);
      fork
        axil_write(ADDR_TBL_DATA0 + 8'd8, value, 4'b1111, response, 0, trial == 2 ? 1 : 0, 0);
        axil_read(ADDR_TBL_DATA0 + 8'd8, read_value, read_response, trial == 1 ? 1 : 0, 0);
      join
      if (response != OKAY || read_response != OKAY) fail("read beside a write was refused");
      if (read_taken_cycle <= write_taken_cycle && read_value !== old_value)
        fail($sformatf("read taken with or before a write returned %h, expected the old %h", read_value, old_value));
      if (read_taken_cycle > write_done_cycle && read_value !== value)
        fail($sformatf("read taken after a write answered returned %h, expected %h", read_value, value));
      if (read_value !== old_value && read_value !== value) fail($sformatf("read beside a write returned %h", read_value));
    end
    forget_shadow();

    // reload every table with new contents
    second = new(64'(seed) + 64'd606, 1);
    second.replay_choices = '{0, 64, 100};
    second.start_choices = '{130, 131, 132, 134};
    for (int r = 0; r < 5; r++) second.add_even_record(300, 16'h3400 + 16'(r), 15, 64, 50);
    load_tables(second.tables);
    read_check(ADDR_TBL_ADDR, 32'hFF, 32'(shadow_address), "TBL_ADDR after a fill");
    set_ctrl(1'b1, 1'b1);
    total = accepted_beats + second.beats.size();
    send_beats(second.beats);
    wait_sent(total, 40000, "second table set");
    drain_and_check("tables");
  endtask

  // ---------------------------------------------------------------- resets
  task automatic run_resets();
    jspf_simple_builder builder;
    beat_t       part_a [$];
    beat_t       part_b [$];
    longint      total;
    longint      limit;
    logic [31:0] value;
    logic [1:0]  response;
    builder = new(64'(seed) + 64'd707, 0);
    builder.replay_choices = '{0, 64};
    for (int r = 0; r < 10; r++) builder.add_even_record(400, 16'h7000 + 16'(r), 15, 64, 60);
    foreach (builder.beats[i]) part_a.push_back(builder.beats[i]);
    builder.beats.delete();
    for (int r = 0; r < 4; r++) builder.add_even_record(400, 16'h7100 + 16'(r), 15, 64, 60);
    foreach (builder.beats[i]) part_b.push_back(builder.beats[i]);
    load_tables(builder.tables);
    set_ctrl(1'b1, 1'b1);
    out_mode = OUT_RANDOM;
    out_percent = 70;
    total = accepted_beats + part_a.size();
    send_beats(part_a);

    // core reset alone, inside a record
    limit = cycle + 20000;
    while (!(accepted_beats >= 150 && !next_beat_first)) begin
      @(negedge core_clk);
      if (cycle > limit) fail("no point inside a record for the core reset");
    end
    start_reset_core();
    note("core reset asserted inside a record");
    ctl_steps(3);
    read_check(ADDR_STATUS, 32'h4, 32'h4, "STATUS.CORE_RESET during core reset");
    commit_rows(TABLE_DFA, 7, 0, model.tables.dfa_rows[7], SLVERR, "commit during core reset", response);
    write_expect(ADDR_BIST_START, 32'h1, SLVERR, "BIST start during core reset");
    while (cycle - core_fall_cycle < 40) @(negedge core_clk);
    if (!driver_holding) fail("no beat offered when the core reset ends");
    end_reset_core();
    note("core reset released with a beat offered");

    // control reset alone, with a read waiting for its data
    limit = cycle + 20000;
    while (accepted_beats < 300) begin
      @(negedge core_clk);
      if (cycle > limit) fail("traffic did not resume after the core reset");
    end
    fork
      begin
        logic [31:0] data;
        logic [1:0]  read_response;
        axil_read(ADDR_STATUS, data, read_response, 0, 10000);
      end
    join_none
    limit = cycle + 400;
    while (s_axil_rvalid !== 1'b1) begin
      ctl_step();
      if (cycle > limit) fail("no read data for the control reset trial");
    end
    ctl_step();
    ctl_rst_n = 1'b0;
    ctl_fall_cycle = ctl_cycle;
    ctl_abort = 1'b1;
    forget_shadow();
    note("control reset asserted with a read in progress");
    ctl_steps(10);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    write_busy = 1'b0;
    read_busy = 1'b0;
    ctl_rst_n = 1'b1;
    ctl_abort = 1'b0;

    // first cycle after the release: a read, then a write
    read_check(ADDR_CTRL, 32'h3, 32'h0, "CTRL after control reset");
    read_check(ADDR_TBL_COMMIT, '1, 32'h0, "read after control reset");

    // ingress stops at the record end, the core drains
    limit = cycle + 20000;
    while (!(driver_holding && holding_first)) begin
      @(negedge core_clk);
      if (cycle > limit) fail("record did not end after the control reset");
    end
    expect_held(200, "first beat of a record after the control reset");
    wait_drained(30000, "after control reset");
    check_no_missing("after control reset");
    check_counters("after control reset");
    set_ctrl(1'b1, 1'b1);
    wait_sent(total, 60000, "resets traffic");

    // a commit waiting on the core when the core reset comes
    set_ctrl(1'b0, 1'b1);
    wait_drained(30000, "before the commit trial");
    check_no_missing("before the commit trial");
    set_table_registers(TABLE_DFA, 7, 248, model.tables.dfa_rows[7], 4);
    fork
      axil_write(ADDR_TBL_COMMIT, 32'h1, 4'b1111, response);
      begin
        wait (write_taken);
        core_steps(12);
        start_reset_core();
        core_steps(30);
        end_reset_core();
      end
    join
    if (response != SLVERR) fail($sformatf("commit cut by a core reset answered %b", response));
    read_check(ADDR_TBL_ADDR, 32'hFF, 32'h7, "TBL_ADDR after a commit cut by core reset");
    ctl_steps(4);
    read_check(ADDR_STATUS, 32'h3F, 32'h01, "STATUS after core reset");
    commit_rows(TABLE_DFA, 7, 248, model.tables.dfa_rows[7], OKAY, "commit after core reset", response);
    check_counters("after the second core reset");

    // tables survive the core reset without a reload
    set_ctrl(1'b1, 1'b1);
    total = accepted_beats + part_b.size();
    send_beats(part_b);
    wait_sent(total, 40000, "traffic after core reset");
    drain_and_check("resets");
  endtask

  // ---------------------------------------------------------------- bist
  task automatic run_bist();
    jspf_simple_builder builder;
    beat_t       part_a [$];
    beat_t       part_b [$];
    beat_t       part_c [$];
    longint      total;
    longint      limit;
    logic [31:0] status;
    logic [31:0] value;
    logic [1:0]  response;
    builder = new(64'(seed) + 64'd808, 0);
    builder.replay_choices = '{0, 64};
    for (int r = 0; r < 6; r++) builder.add_even_record(300, 16'h8000 + 16'(r), 15, 64, 50);
    foreach (builder.beats[i]) part_a.push_back(builder.beats[i]);
    builder.beats.delete();
    builder.add_even_record(200, 16'h8100, 15, 64, 50);
    foreach (builder.beats[i]) part_b.push_back(builder.beats[i]);
    builder.beats.delete();
    for (int r = 0; r < 4; r++) builder.add_even_record(300, 16'h8200 + 16'(r), 15, 64, 50);
    foreach (builder.beats[i]) part_c.push_back(builder.beats[i]);
    load_tables(builder.tables);
    set_ctrl(1'b1, 1'b1);

    // refused while busy
    total = accepted_beats + part_a.size();
    send_beats(part_a);
    wait_sent(accepted_beats + 60, 20000, "bist traffic");
    write_expect(ADDR_BIST_START, 32'h1, SLVERR, "BIST start while busy");
    read_check(ADDR_STATUS, 32'h38, 32'h0, "STATUS after a refused BIST start");
    read_check(ADDR_CTRL, 32'h3, 32'h3, "CTRL after a refused BIST start");
    wait_sent(total, 40000, "bist traffic");

    // refused inside an open record until it ends
    total = accepted_beats + part_b.size();
    pause_after_beats = accepted_beats + 20;
    send_beats(part_b);
    wait_sent(pause_after_beats, 20000, "open record");
    set_ctrl(1'b0, 1'b1);
    read_check(ADDR_STATUS, 32'h3, 32'h2, "STATUS inside an open record");
    write_expect(ADDR_BIST_START, 32'h1, SLVERR, "BIST start inside an open record");
    ctl_steps(20);
    write_expect(ADDR_BIST_START, 32'h1, SLVERR, "BIST start inside an open record");
    pause_after_beats = -1;
    wait_sent(total, 20000, "open record end");
    send_beats(part_c);
    expect_held(100, "record start with ENABLE clear");
    wait_drained(30000, "before BIST");
    check_no_missing("before BIST");
    check_counters("before BIST");

    // bit 0 clear starts nothing
    write_expect(ADDR_BIST_START, 32'h0, OKAY, "BIST_START write of 0");
    read_check(ADDR_STATUS, 32'h38, 32'h0, "STATUS after a BIST_START write of 0");
    read_check(ADDR_CTRL, 32'h3, 32'h2, "CTRL after a BIST_START write of 0");

    // accepted once drained
    write_expect(ADDR_BIST_START, 32'h1, OKAY, "BIST start when drained");
    model.tables.clear();
    tables_known = 1'b0;
    read_check(ADDR_CTRL, 32'h3, 32'h0, "CTRL.TABLES_VALID after BIST start");
    read_status(status);
    if (!status[STATUS_BIST_BUSY] && !status[STATUS_BIST_DONE]) fail($sformatf("BIST not running: STATUS %h", status));
    if (status[STATUS_BIST_BUSY]) begin
      write_expect(ADDR_BIST_START, 32'h1, ANY_RESPONSE, "BIST start while BIST runs");
      commit_rows(TABLE_CLASS, 0, 15, '0, ANY_RESPONSE, "commit while BIST runs", response);
      read_status(status);
      if (response == OKAY && status[STATUS_BIST_BUSY]) fail("commit accepted while BIST runs");
      axil_write(ADDR_CTRL, 32'h3, 4'b1111, response);
      read_status(status);
      if (response == OKAY && status[STATUS_BIST_BUSY]) fail("CTRL write accepted while BIST runs");
      if (response == OKAY) set_ctrl(1'b0, 1'b0);
      else read_check(ADDR_CTRL, 32'h3, 32'h0, "CTRL after a write refused while BIST runs");
    end
    limit = cycle + 300000;
    forever begin
      read_status(status);
      if (status[STATUS_BIST_DONE]) break;
      if (!status[STATUS_BIST_BUSY]) fail($sformatf("BIST neither busy nor done: STATUS %h", status));
      if (cycle > limit) fail("BIST did not finish");
      ctl_steps(32);
    end
    note($sformatf("BIST done, STATUS %h", status));
    if (!status[STATUS_BIST_PASS] || status[STATUS_BIST_BUSY]) fail($sformatf("BIST result: STATUS %h", status));
    read_check(ADDR_BIST_RESULT, 32'h1FFF, 32'h0, "BIST_RESULT");

    // the next accepted start clears the result
    write_expect(ADDR_BIST_START, 32'h1, OKAY, "second BIST start");
    read_status(status);
    if (status[STATUS_BIST_DONE] && !status[STATUS_BIST_BUSY] && status[STATUS_BIST_PASS])
      note("second BIST already done at the first status read");
    else if (!status[STATUS_BIST_BUSY] || status[STATUS_BIST_DONE] || status[STATUS_BIST_PASS])
      fail($sformatf("STATUS %h after the second BIST start, expected busy without done or pass", status));
    limit = cycle + 300000;
    forever begin
      read_status(status);
      if (status[STATUS_BIST_DONE]) break;
      if (cycle > limit) fail("second BIST did not finish");
      ctl_steps(32);
    end
    if (!status[STATUS_BIST_PASS]) fail($sformatf("second BIST result: STATUS %h", status));

    // traffic held until tables are loaded and valid
    set_ctrl(1'b1, 1'b0);
    expect_held(200, "traffic after BIST with TABLES_VALID clear");
    set_ctrl(1'b0, 1'b0);
    load_tables(builder.tables);
    set_ctrl(1'b1, 1'b0);
    expect_held(100, "traffic after reload with TABLES_VALID clear");
    total = accepted_beats + part_c.size();
    set_ctrl(1'b1, 1'b1);
    wait_sent(total, 40000, "traffic after BIST");
    drain_and_check("bist");

    // a core reset clears the BIST result
    start_reset_core();
    core_steps(20);
    end_reset_core();
    ctl_steps(4);
    read_check(ADDR_STATUS, 32'h3F, 32'h01, "STATUS after core reset");
    read_check(ADDR_BIST_RESULT, 32'h1FFF, 32'h0, "BIST_RESULT after core reset");
  endtask

  // ---------------------------------------------------------------- history
  // The output stalls while jobs with replay 0 and 64 queue. Clean beats keep
  // coming and must not overwrite the history that the jobs replay.
  task automatic run_history();
    jspf_simple_builder builder;
    int     plan [$];
    longint total;
    longint last_beats;
    longint quiet;
    builder = new(64'(seed) + 64'd909, 0);
    builder.replay_choices = '{0, 64};
    builder.start_choices = '{1, 1, 0, 2, 4};
    builder.marker_percent = 3;
    builder.parity_percent = 6;
    for (int i = 0; i < 900; i++) plan.push_back((i >= 72 && i % 16 == 8) ? PLAN_LITERAL : PLAN_BACKGROUND);
    builder.add_planned_record(plan, 16'h9000);
    builder.marker_percent = 10;
    builder.parity_percent = 10;
    for (int r = 0; r < 4; r++) begin
      plan.delete();
      for (int i = 0; i < 1600; i++) plan.push_back(PLAN_BACKGROUND);
      builder.add_planned_record(plan, 16'h9100 + 16'(r));
    end
    load_tables(builder.tables);
    set_ctrl(1'b1, 1'b1);
    out_mode = OUT_STALL;
    total = accepted_beats + builder.beats.size();
    send_beats(builder.beats);
    last_beats = accepted_beats;
    quiet = 0;
    while (quiet < 600 && accepted_beats < total) begin
      @(negedge core_clk);
      if (accepted_beats != last_beats) quiet = 0;
      else quiet++;
      last_beats = accepted_beats;
    end
    note($sformatf("history: %0d of %0d beats taken with the output stalled, %0d records waiting",
                   accepted_beats, total, model.records_expected));
    core_steps(500);
    out_mode = OUT_ALWAYS;
    wait_sent(total, 60000, "history stream");
    drain_and_check("history");
  endtask

  // ---------------------------------------------------------------- random
  task automatic random_control_operation();
    logic [31:0] value;
    logic [1:0]  response;
    int          word;
    case (bench_random.below(8))
      0: begin
        read_status(value);
        if (value[STATUS_CORE_RESET] || value[STATUS_BIST_BUSY]) fail($sformatf("STATUS %h while running", value));
      end
      1: read_check(ADDR_ID, '1, ID_VALUE, "ID while running");
      2: begin
        read_expect(ADDR_CNT_BEATS, value, OKAY, "CNT_BEATS while running");
        if (64'(value) > model.beats) fail($sformatf("CNT_BEATS %0d above the %0d beats sent", value, model.beats));
      end
      3: begin
        word = bench_random.below(4);
        value = bench_random.next();
        axil_write(ADDR_TBL_DATA0 + 8'(4 * word), value, 4'b1111, response, bench_random.below(3),
                   bench_random.below(3), bench_random.below(3));
        if (response != OKAY) fail("TBL_DATA write while running");
        shadow_data[word] = value;
        shadow_data_known[word] = 1'b1;
      end
      4: commit_rows(bench_random.below(5), bench_random.below(256), bench_random.below(256),
                     {bench_random.word64(), bench_random.word64()}, SLVERR, "commit while running", response);
      5: write_expect(ADDR_BIST_START, 32'h1, SLVERR, "BIST start while running");
      6: read_check(ADDR_CONFIG, 32'h3, 32'(contexts), "CONFIG while running");
      default: ctl_steps(bench_random.between(1, 40));
    endcase
  endtask

  task automatic run_random();
    jspf_random_builder builder;
    longint total;
    longint next_change;
    int     records;
    int     mark;
    for (int phase = 0; phase < 2; phase++) begin
      builder = new(64'(seed) * 64'd7919 + 64'(phase) * 64'd104729 + 64'd11);
      records = 0;
      while (builder.beats.size() < 1600) begin
        int length;
        int pick;
        int gap_mode;
        pick = builder.random.below(10);
        length = (pick < 6) ? builder.random.between(1, 64) : (pick < 9) ? builder.random.between(65, 300)
                                                                         : builder.random.between(301, 700);
        mark = builder.beats.size();
        builder.add_random_record(length, 16'h4000 + 16'(phase * 4096 + records));
        gap_mode = builder.random.below(10);
        for (int i = mark; i < builder.beats.size(); i++) begin
          builder.beats[i].gap = (gap_mode < 5) ? 0 : (gap_mode < 8) ? builder.random.below(3)
                                                                      : builder.random.below(21);
        end
        records++;
      end
      if (phase == 1 && seed % 3 == 0) begin
        mark = builder.beats.size();
        builder.add_random_record(40, 16'h4FFE);
        builder.beats[mark + 4].keep = 4'b0110;
        mark = builder.beats.size();
        builder.add_random_record(23, 16'h4FFF);
        builder.beats[builder.beats.size() - 1].keep = 4'b0100;
        builder.add_random_record(100, 16'h4FFD);
        note("records with illegal tkeep added");
      end
      if (phase == 1) begin
        set_ctrl(1'b0, 1'b1);
        wait_drained(60000, "random phase end");
        check_no_missing("random phase 0");
      end
      load_tables(builder.tables);
      set_ctrl(1'b1, 1'b1);
      total = accepted_beats + builder.beats.size();
      send_beats(builder.beats);
      next_change = cycle;
      while (accepted_beats < total) begin
        if (cycle >= next_change) begin
          case (bench_random.below(5))
            0: out_mode = OUT_ALWAYS;
            1: begin out_mode = OUT_STALL; next_change = cycle + bench_random.between(50, 400); end
            default: begin out_mode = OUT_RANDOM; out_percent = bench_random.between(15, 95); end
          endcase
          if (out_mode != OUT_STALL) next_change = cycle + bench_random.between(100, 800);
        end
        random_control_operation();
        if (cycle > watchdog_limit - 1000) fail("random traffic did not finish");
      end
      out_mode = OUT_RANDOM;
      out_percent = 60;
      note($sformatf("random phase %0d: %0d records, %0d candidates, %0d confirmed so far", phase, records,
                     model.candidates, model.confirmed));
    end
    drain_and_check("random");
  endtask

  // ------------------------------------------------------------------------
  //  Literal tables: planted records and timed accesses
  // ------------------------------------------------------------------------
  task automatic check_planted(jspf_literal_builder builder, input string what);
    int missing;
    missing = 0;
    foreach (builder.planted[i]) begin
      if (!received.exists(builder.planted[i])) begin
        if (missing < 4) note($sformatf("%s: planted record %h not received", what, builder.planted[i]));
        missing++;
      end
    end
    if (missing != 0)
      fail($sformatf("%s: %0d of %0d planted literal records not received", what, missing, builder.planted.size()));
    note($sformatf("%s: all %0d planted literal records received", what, builder.planted.size()));
  endtask

  task automatic send_record_beats(jspf_literal_builder builder, input longint timeout_cycles, input string what);
    longint total;
    total = accepted_beats + builder.beats.size();
    send_beats(builder.beats);
    builder.beats.delete();
    wait_sent(total, timeout_cycles, what);
  endtask

  // The write is taken 2 * delay core edges after the last beat is accepted.
  task automatic timed_write_after_beat(input logic [7:0] address, input logic [31:0] data, input beat_t beat,
                                        input int delay, output logic [1:0] response, output longint beat_edge,
                                        output longint write_edge);
    longint start;
    longint write_cycle;
    longint beat_cycle;
    bit     aw_done;
    bit     beat_done;
    int     steps;

    // both ports driven by hand from a ctl_clk point
    wait (!driver_holding && beat_queue.size() == 0);
    driver_manual = 1'b1;
    ctl_step();
    start = cycle;
    write_cycle = start + 2 * delay;
    beat_cycle = start + 3;
    aw_done = 0;
    beat_done = 0;
    beat_edge = -1;
    write_edge = -1;
    write_busy = 1'b1;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'b1111;
    steps = 0;
    while (!(aw_done && beat_done)) begin
      if (cycle == write_cycle) begin
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
      end
      if (ctl_clk && s_axil_awvalid && s_axil_awready === 1'b1 && s_axil_wready === 1'b1) begin
        aw_done = 1;
        write_edge = cycle + 2;
      end
      else if (ctl_clk && s_axil_awvalid && (s_axil_awready === 1'b1 || s_axil_wready === 1'b1))
        fail("timed write: AW and W taken at different edges");
      if (!beat_done && cycle >= beat_cycle) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = beat.data;
        s_axis_tkeep = beat.keep;
        s_axis_tlast = beat.last;
        s_axis_tuser = beat.user;
        if (s_axis_tready === 1'b1) begin
          take_beat(beat);
          beat_done = 1;
          beat_edge = cycle + 1;
        end
      end
      @(negedge core_clk);
      if (beat_done) s_axis_tvalid = 1'b0;
      if (aw_done && ctl_clk) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end
      steps++;
      if (steps > 400) fail("timed write: write or beat not taken");
    end
    s_axis_tvalid = 1'b0;
    driver_manual = 1'b0;
    wait_write_response(address, response);
  endtask

  // ---------------------------------------------------------------- drain
  // A commit or BIST start taken while the last beat of the stream is still
  // inside the engine is refused and changes nothing.
  task automatic run_drain();
    jspf_literal_builder builder;
    int          minimum [8];
    int          trap_bucket;
    beat_t       record_beats [$];
    beat_t       last_beat;
    logic [1:0]  response;
    longint      beat_edge;
    longint      write_edge;
    longint      total;
    logic [31:0] status;
    logic [7:0]  trap_hash;
    logic [4:0]  trap_confirm;
    logic [63:0] trap_bytes;
    logic [63:0] old_row;
    logic [63:0] new_row;
    logic [15:0] tag;
    int          trial;

    builder = new(64'(seed) + 64'd1201);
    minimum = '{8, 8, 7, 6, 5, 4, 8, 8};
    builder.build_tight(minimum, 3, 5, 3);
    trap_bucket = 7;
    builder.close_bucket(trap_bucket);
    load_tables(builder.tables);
    set_ctrl(1'b1, 1'b1);
    out_mode = OUT_RANDOM;
    out_percent = 60;

    // warm traffic
    for (int r = 0; r < 6; r++) begin
      builder.begin_record(16'hD000 + 16'(r));
      for (int i = 0; i < 12; i++) begin
        builder.push_random(builder.random.between(3, 30));
        builder.plant(builder.random.below(builder.literal_bytes.size()));
      end
      builder.end_record();
    end
    send_record_beats(builder, 40000, "drain warm traffic");

    // long job in the last beat, commits and BIST starts up to 40 edges later
    trial = 0;
    for (int delay = 0; delay <= 20; delay++) begin
      for (int kind = 0; kind < 2; kind++) begin
        builder.begin_record(16'hD100 + 16'(trial));
        builder.push_random(80 + builder.random.below(4));
        builder.plant(builder.pick_length(8));
        builder.end_record();
        record_beats = builder.beats;
        builder.beats.delete();
        last_beat = record_beats.pop_back();
        set_ctrl(1'b1, 1'b1);
        total = accepted_beats + record_beats.size();
        send_beats(record_beats);
        wait_sent(total, 20000, "drain trial record");
        set_ctrl(1'b0, 1'b1);
        read_check(ADDR_STATUS, 32'h3, 32'h2, "STATUS inside the trial record");
        if (kind == 0) begin
          // an early commit would clear the accept flag of the job
          set_table_registers(TABLE_ACCEPT, 0, 1, '0, 4);
          timed_write_after_beat(ADDR_TBL_COMMIT, 32'h1, last_beat, delay, response, beat_edge, write_edge);
          if (response != SLVERR)
            fail($sformatf("commit taken %0d edges after the last beat (edge %0d), with its job in the engine, answered %b",
                           write_edge - beat_edge, write_edge, response));
          read_check(ADDR_TBL_ADDR, 32'hFF, 32'h0, "TBL_ADDR after a refused commit");
        end
        else begin
          timed_write_after_beat(ADDR_BIST_START, 32'h1, last_beat, delay, response, beat_edge, write_edge);
          if (response != SLVERR)
            fail($sformatf("BIST start taken %0d edges after the last beat (edge %0d), with its job in the engine, answered %b",
                           write_edge - beat_edge, write_edge, response));
          read_check(ADDR_CTRL, 32'h3, 32'h2, "CTRL after a refused BIST start");
          read_status(status);
          if (status[STATUS_BIST_BUSY] || status[STATUS_BIST_DONE])
            fail($sformatf("refused BIST start left STATUS %h", status));
        end
        if (write_edge - beat_edge != 2 * delay)
          fail($sformatf("trial timing: write %0d edges after the beat, planned %0d", write_edge - beat_edge, 2 * delay));
        wait_drained(20000, $sformatf("drain trial %0d", trial));
        trial++;
      end
    end
    note($sformatf("drain: %0d refused commits and BIST starts after a long last job", trial));

    // clean last beat, which an early commit would make a candidate
    for (int delay = 0; delay <= 1; delay++) begin
      for (int kind = 0; kind < 2; kind++) begin
        builder.begin_record(16'hD200 + 16'(delay * 2 + kind));
        builder.push_random(40 + builder.random.below(4));
        builder.end_record();
        record_beats = builder.beats;
        builder.beats.delete();
        last_beat = record_beats.pop_back();
        trap_hash = filter_hash(builder.previous(1), builder.previous(2), builder.previous(3), builder.previous(4));
        trap_confirm = confirm_hash(builder.previous(1), builder.previous(2), builder.previous(3), builder.previous(4));
        trap_bytes = '0;
        for (int i = 0; i < 8; i++) trap_bytes[8 * i +: 8] = builder.previous(i + 1);
        old_row = model.tables.hash_rows[trap_hash];
        new_row = old_row;
        new_row[8 * trap_bucket] = 1'b0;

        // literal row ready, hash row keeps the beat clean
        set_ctrl(1'b0, 1'b1);
        wait_drained(20000, "before the clean trial");
        commit_rows(TABLE_LIT, {3'(trap_bucket), trap_confirm}, 0,
                    lit_row(trap_bytes, 8, 16'h7700 + delay * 2 + kind, SINK_STATE, 0), OKAY, "trap literal", response);
        set_ctrl(1'b1, 1'b1);
        total = accepted_beats + record_beats.size();
        send_beats(record_beats);
        wait_sent(total, 20000, "clean trial record");
        set_ctrl(1'b0, 1'b1);
        if (kind == 0) begin
          set_table_registers(TABLE_HASH, trap_hash, 0, {64'h0, new_row}, 2);
          timed_write_after_beat(ADDR_TBL_COMMIT, 32'h1, last_beat, delay, response, beat_edge, write_edge);
          if (response != SLVERR)
            fail($sformatf("commit taken %0d edges after a clean last beat (edge %0d) answered %b",
                           write_edge - beat_edge, write_edge, response));
          read_check(ADDR_TBL_ADDR, 32'hFF, 32'(trap_hash), "TBL_ADDR after a refused commit");
        end
        else begin
          timed_write_after_beat(ADDR_BIST_START, 32'h1, last_beat, delay, response, beat_edge, write_edge);
          if (response != SLVERR)
            fail($sformatf("BIST start taken %0d edges after a clean last beat (edge %0d) answered %b",
                           write_edge - beat_edge, write_edge, response));
          read_check(ADDR_CTRL, 32'h3, 32'h2, "CTRL after a refused BIST start");
        end
        wait_drained(20000, "clean trial");

        // once drained, the same commit is taken and used
        commit_rows(TABLE_HASH, trap_hash, 0, {64'h0, new_row}, OKAY, "commit once drained", response);
        read_check(ADDR_TBL_ADDR, 32'hFF, 32'((trap_hash + 1) & 255), "TBL_ADDR after a commit");
        set_ctrl(1'b1, 1'b1);
        total = records_received;
        tag = 16'hD300 + 16'(delay * 2 + kind);
        foreach (record_beats[i]) begin
          beat_t beat;
          beat = record_beats[i];
          beat.user = tag;
          builder.beats.push_back(beat);
        end
        last_beat.user = tag;
        builder.beats.push_back(last_beat);
        send_beats(builder.beats);
        builder.beats.delete();
        set_ctrl(1'b0, 1'b1);
        wait_drained(20000, "proof record");
        if (records_received == total) fail("committed trap row gives no match");
        commit_rows(TABLE_HASH, trap_hash, 0, {64'h0, old_row}, OKAY, "trap row restore", response);
      end
    end

    // traffic again, every match checked
    set_ctrl(1'b1, 1'b1);
    for (int r = 0; r < 4; r++) begin
      builder.begin_record(16'hD400 + 16'(r));
      for (int i = 0; i < 10; i++) begin
        builder.push_random(builder.random.between(0, 20));
        builder.plant(builder.random.below(builder.literal_bytes.size()));
      end
      builder.end_record();
    end
    send_record_beats(builder, 40000, "drain final traffic");
    drain_and_check("drain");
    check_planted(builder, "drain");
  endtask

  // ---------------------------------------------------------------- drain race
  // The last record waits in the m_axis register and leaves between two edges
  // before and two edges after a commit is taken. DRAINED was 0 when the write
  // was taken in the later cases.
  task automatic run_drain_race();
    jspf_literal_builder builder;
    int          minimum [8];
    logic [1:0]  response;
    longint      write_edge;
    int          step;
    bit          done;

    builder = new(64'(seed) + 64'd1301);
    minimum = '{8, 8, 8, 8, 8, 8, 8, 8};
    builder.build_tight(minimum, 2, 3, 0);
    load_tables(builder.tables);
    for (int lag = -2; lag <= 2; lag++) begin
      set_ctrl(1'b1, 1'b1);
      out_mode = OUT_MANUAL;
      out_ready_cycle = -1;
      builder.begin_record(16'hE000 + 16'(lag + 2));
      builder.push_random(20);
      builder.plant(0);
      builder.push_random(8);
      builder.end_record();
      send_record_beats(builder, 20000, "race record");
      set_ctrl(1'b0, 1'b1);
      core_steps(300);
      if (m_axis_tvalid !== 1'b1) fail("race: no record held at the output");
      read_check(ADDR_STATUS, 32'h1, 32'h0, "STATUS with a record at the output");
      set_table_registers(TABLE_ACCEPT, 0, 1, model.tables.get_row(TABLE_ACCEPT, 0), 4);

      // write taken at write_edge, record leaves at write_edge + lag
      ctl_step();
      write_busy = 1'b1;
      s_axil_awaddr = ADDR_TBL_COMMIT;
      s_axil_wdata = 32'h1;
      s_axil_wstrb = 4'b1111;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      write_edge = cycle + 4;
      out_ready_cycle = write_edge + lag - 1;
      done = 0;
      step = 0;
      while (!done) begin
        @(negedge core_clk);
        if (ctl_clk && s_axil_awready === 1'b1) begin
          if (cycle + 2 != write_edge) fail("race: write timing");
          ctl_step();
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
          done = 1;
        end
        step++;
        if (step > 40) fail("race: write not taken");
      end
      while (cycle + 1 < write_edge + lag + 2) @(negedge core_clk);
      wait_write_response(ADDR_TBL_COMMIT, response);
      if (transfer_cycle != write_edge + lag)
        fail($sformatf("race: record left at edge %0d, planned %0d", transfer_cycle, write_edge + lag));
      note($sformatf("race: record leaves %0d edges after the commit is taken: %s", lag,
                     response == OKAY ? "OKAY" : "SLVERR"));
      if (lag > 0 && response != SLVERR)
        fail($sformatf("commit taken at edge %0d while the m_axis register held a record until edge %0d answered %b",
                       write_edge, write_edge + lag, response));
      if (lag < 0 && response != OKAY)
        fail($sformatf("commit taken at edge %0d on an engine drained since edge %0d answered %b",
                       write_edge, write_edge + lag, response));
      if (response == OKAY) begin
        shadow_address = (shadow_address + 2) & 255;
        commits_done++;
      end
      out_mode = OUT_ALWAYS;
      wait_drained(20000, "race");
    end
    drain_and_check("drain race");
    check_planted(builder, "drain race");
  endtask

  // ---------------------------------------------------------------- drained status
  task automatic expect_status(input logic [31:0] mask, input logic [31:0] value, input int reads,
                               input string what);
    repeat (reads) begin
      read_check(ADDR_STATUS, mask, value, what);
      ctl_steps(bench_random.between(0, 30));
    end
  endtask

  task automatic run_drained_status();
    jspf_literal_builder builder;
    int          minimum [8];
    beat_t       record_beats [$];
    longint      total;

    builder = new(64'(seed) + 64'd1401);
    minimum = '{4, 5, 6, 7, 8, 4, 6, 8};
    builder.build_tight(minimum, 2, 4, 2);

    // stopped and empty
    expect_status(32'h7, 32'h1, 3, "STATUS when stopped");
    load_tables(builder.tables);
    set_ctrl(1'b0, 1'b1);
    expect_status(32'h3, 32'h1, 2, "STATUS, ENABLE 0, TABLES_VALID 1");
    set_ctrl(1'b1, 1'b0);
    expect_status(32'h3, 32'h1, 2, "STATUS, ENABLE 1, TABLES_VALID 0");

    // ingress open with no traffic
    set_ctrl(1'b1, 1'b1);
    expect_status(32'h7, 32'h0, 12, "STATUS with ingress open and no traffic");
    core_steps(500);
    expect_status(32'h7, 32'h0, 4, "STATUS with ingress open after a quiet time");

    // traffic, then idle with ingress still open
    builder.begin_record(16'hA000);
    for (int i = 0; i < 20; i++) begin
      builder.push_random(builder.random.between(0, 12));
      builder.plant(builder.random.below(builder.literal_bytes.size()));
    end
    builder.end_record();
    send_record_beats(builder, 20000, "status traffic");
    core_steps(2000);
    check_no_missing("status traffic");
    expect_status(32'h3, 32'h0, 6, "STATUS with ingress open after traffic");

    // record held open, with ENABLE 1 and 0
    builder.begin_record(16'hA001);
    builder.push_random(90);
    builder.plant(0);
    builder.end_record();
    record_beats = builder.beats;
    builder.beats.delete();
    pause_after_beats = accepted_beats + 5;
    total = accepted_beats + record_beats.size();
    send_beats(record_beats);
    wait_sent(pause_after_beats, 20000, "open record");
    core_steps(300);
    expect_status(32'h3, 32'h2, 4, "STATUS inside a record, ENABLE 1");
    set_ctrl(1'b0, 1'b1);
    expect_status(32'h3, 32'h2, 4, "STATUS inside a record, ENABLE 0");
    set_ctrl(1'b1, 1'b0);
    expect_status(32'h3, 32'h2, 2, "STATUS inside a record, TABLES_VALID 0");
    set_ctrl(1'b1, 1'b1);
    expect_status(32'h3, 32'h2, 2, "STATUS inside a record, ingress open");
    pause_after_beats = -1;
    wait_sent(total, 20000, "open record end");
    core_steps(2000);
    check_no_missing("open record");
    expect_status(32'h3, 32'h0, 4, "STATUS between records, ingress open");

    // an idle engine shows DRAINED at the first read after the response
    set_ctrl(1'b0, 1'b1);
    read_check(ADDR_STATUS, 32'h7, 32'h1, "first STATUS after clearing ENABLE on an idle engine");
    set_ctrl(1'b1, 1'b1);
    read_check(ADDR_STATUS, 32'h7, 32'h0, "first STATUS after setting ENABLE");
    set_ctrl(1'b1, 1'b0);
    read_check(ADDR_STATUS, 32'h7, 32'h1, "first STATUS after clearing TABLES_VALID on an idle engine");
    set_ctrl(1'b1, 1'b1);
    read_check(ADDR_STATUS, 32'h7, 32'h0, "first STATUS after setting TABLES_VALID");

    // with work inside, DRAINED rises only once the engine is empty
    out_mode = OUT_STALL;
    builder.begin_record(16'hA002);
    for (int i = 0; i < 6; i++) begin
      builder.push_random(30);
      builder.plant(builder.random.below(builder.literal_bytes.size()));
    end
    builder.end_record();
    send_record_beats(builder, 20000, "stalled traffic");
    core_steps(400);
    expect_status(32'h3, 32'h0, 3, "STATUS with records held and ingress open");
    set_ctrl(1'b0, 1'b1);
    expect_status(32'h3, 32'h0, 3, "STATUS with records held and ENABLE 0");
    out_mode = OUT_RANDOM;
    out_percent = 30;
    wait_drained(20000, "stalled traffic");
    expect_status(32'h7, 32'h1, 3, "STATUS after draining");
    check_counters("drained status");
    check_planted(builder, "drained status");
    out_mode = OUT_ALWAYS;
  endtask

  // ---------------------------------------------------------------- tight filter
  task automatic run_tight_filter();
    jspf_literal_builder builder;
    int          minimum [8];
    int          tag;
    int          pick;
    int          other;
    logic [7:0]  value;
    longint      total;
    longint      confirmed_before;
    longint      received_before;

    confirmed_before = model.confirmed;
    received_before = records_received;
    for (int phase = 0; phase < 2; phase++) begin
      builder = new(64'(seed) * 64'd31 + 64'(phase) + 64'd1501);
      if (phase == 0) minimum = '{4, 5, 6, 7, 8, 4, 5, 6};
      else minimum = '{8, 7, 6, 5, 4, 8, 7, 4};
      builder.build_tight(minimum, 3, 6, 2);
      set_ctrl(1'b0, 1'b1);
      wait_drained(40000, "tight phase change");
      load_tables(builder.tables);
      note($sformatf("tight phase %0d: %0d literals", phase, builder.literal_bytes.size()));
      tag = 16'hB000 + phase * 16'h800;

      // each literal at every alignment, from record start, at record end
      foreach (builder.literal_bytes[l]) begin
        for (int prefix = 0; prefix < 8; prefix++) begin
          builder.begin_record(16'(tag));
          tag++;
          builder.push_random(prefix);
          builder.plant(l);
          builder.push_random((prefix * 3 + l) % 6);
          builder.end_record();
        end
      end

      // long records, literals at random spacing, back to back and near misses
      for (int r = 0; r < 6; r++) begin
        builder.begin_record(16'(tag));
        tag++;
        for (int i = 0; i < 40; i++) begin
          pick = builder.random.below(builder.literal_bytes.size());
          case (builder.random.below(6))
            1: begin
              builder.plant(pick);
              builder.plant(builder.random.below(builder.literal_bytes.size()));
            end
            2: begin
              // one byte changed
              other = builder.random.below(builder.literal_lengths[pick]);
              for (int j = builder.literal_lengths[pick] - 1; j >= 0; j--) begin
                value = builder.literal_bytes[pick][8 * j +: 8];
                if (j == other) value = value ^ 8'(1 << builder.random.below(8));
                builder.record_bytes.push_back(value);
              end
            end
            3: begin
              // literal without its first or last byte
              for (int j = builder.literal_lengths[pick] - 1; j >= 1; j--)
                builder.record_bytes.push_back(builder.literal_bytes[pick][8 * j +: 8]);
              builder.push_random(1);
              for (int j = builder.literal_lengths[pick] - 2; j >= 0; j--)
                builder.record_bytes.push_back(builder.literal_bytes[pick][8 * j +: 8]);
            end
            default: builder.plant(pick);
          endcase
          builder.push_random(builder.random.between(0, 9));
        end
        builder.end_record();
      end

      // literals cut by a record end, with no match across records
      for (int r = 0; r < 12; r++) begin
        pick = builder.random.below(builder.literal_bytes.size());
        other = builder.random.between(1, builder.literal_lengths[pick] - 1);
        builder.begin_record(16'(tag));
        tag++;
        builder.push_random(builder.random.between(0, 6));
        for (int j = builder.literal_lengths[pick] - 1; j >= other; j--)
          builder.record_bytes.push_back(builder.literal_bytes[pick][8 * j +: 8]);
        builder.end_record();
        builder.begin_record(16'(tag));
        tag++;
        for (int j = other - 1; j >= 0; j--) builder.record_bytes.push_back(builder.literal_bytes[pick][8 * j +: 8]);
        builder.push_random(builder.random.between(0, 6));
        builder.plant(pick);
        builder.end_record();
      end

      // bubbles on some beats
      foreach (builder.beats[i]) builder.beats[i].gap = builder.random.percent(15) ? builder.random.between(1, 4) : 0;
      set_ctrl(1'b1, 1'b1);
      out_mode = (phase == 0) ? OUT_ALWAYS : OUT_RANDOM;
      out_percent = 50;
      send_record_beats(builder, 100000, "tight filter traffic");
      drain_and_check($sformatf("tight filter phase %0d", phase));
      check_planted(builder, $sformatf("tight filter phase %0d", phase));
    end
    if (model.confirmed - confirmed_before != records_received - received_before)
      fail("tight filter: a confirmed literal gave no record");
    note($sformatf("tight filter: %0d confirmed, every one a record", model.confirmed - confirmed_before));
    out_mode = OUT_ALWAYS;
  endtask

  // ---------------------------------------------------------------- dense filter
  // Mask bits at every end offset, so that each shift-or term decides
  // candidates, and 1- and 2-byte literals that show them as records.
  task automatic run_dense_filter();
    jspf_literal_builder builder;
    logic [7:0]  alphabet [4];
    int          length;
    int          percent;

    for (int phase = 0; phase < 3; phase++) begin
      builder = new(64'(seed) * 64'd37 + 64'(phase) + 64'd1601);
      percent = (phase == 0) ? 20 : (phase == 1) ? 12 : 30;
      builder.build_dense(percent, alphabet);
      set_ctrl(1'b0, 1'b1);
      wait_drained(60000, "dense phase change");
      load_tables(builder.tables);
      for (int r = 0; r < 14; r++) begin
        builder.begin_record(16'hC000 + 16'(phase * 256 + r));
        length = builder.random.between(1, 260);
        for (int i = 0; i < length; i++) begin
          if (builder.random.percent(75)) builder.record_bytes.push_back(alphabet[builder.random.below(4)]);
          else builder.push_random(1);
        end
        builder.end_record();
      end
      foreach (builder.beats[i]) builder.beats[i].gap = builder.random.percent(10) ? builder.random.between(1, 3) : 0;
      set_ctrl(1'b1, 1'b1);
      out_mode = (phase == 1) ? OUT_RANDOM : OUT_ALWAYS;
      out_percent = 70;
      send_record_beats(builder, 100000, "dense traffic");
      note($sformatf("dense phase %0d: %0d candidates, %0d confirmed so far", phase, model.candidates, model.confirmed));
    end
    drain_and_check("dense filter");
    out_mode = OUT_ALWAYS;
  endtask

  // ---------------------------------------------------------------- counters
  // One candidate per beat, in lane 3, confirmed as a 1-byte literal with
  // replay 0 and accepted by the sink DFA, until all four counters have
  // carried into bit 16.
  localparam longint COUNTER_GOAL = 64'h1_0000 + 64;

  task automatic run_counters();
    jspf_literal_builder builder;
    beat_t       beat;
    logic [7:0]  target;
    logic [7:0]  value;
    logic [7:0]  lanes [3];
    logic [7:0]  folded;
    int          record;
    longint      start_cycle;

    builder = new(64'(seed) + 64'd1801);
    builder.tables.clear();
    builder.set_sink_dfa();
    target = 8'(builder.random.next());
    value = 8'(builder.random.next());
    for (int h = 0; h < 256; h++) builder.tables.hash_rows[h] = {56'hFF_FFFF_FFFF_FFFF, (h == target) ? 8'h00 : 8'h01};
    for (int c = 0; c < 32; c++) builder.tables.lit_rows[c] = lit_row({56'h0, value}, 1, 16'h3000 + c, SINK_STATE, 0);
    set_ctrl(1'b0, 1'b1);
    wait_drained(20000, "counters start");
    load_tables(builder.tables);
    set_ctrl(1'b1, 1'b1);
    start_cycle = cycle;
    record = 0;
    while (model.beats < COUNTER_GOAL || model.confirmed < COUNTER_GOAL || model.records_expected < COUNTER_GOAL) begin
      if (beat_queue.size() < 64) begin
        for (int i = 0; i < 256; i++) begin
          // lane 0 chosen so that the hash of lane 3 is the target row
          foreach (lanes[j]) lanes[j] = 8'(builder.random.next());
          folded = target ^ value ^ rotl8(lanes[2], 1) ^ rotl8(lanes[1], 3);
          lanes[0] = rotl8(folded, 3);
          beat.data = {value, lanes[2], lanes[1], lanes[0]};
          beat.keep = 4'b1111;
          beat.last = (i == 255);
          beat.user = 16'hF800 + 16'(record);
          beat.gap = 0;
          beat.mark = 0;
          beat_queue.push_back(beat);
        end
        record++;
      end
      core_steps(16);
      if (cycle > watchdog_limit - 1000) fail("counter traffic did not finish");
    end
    while (beat_queue.size() != 0 || driver_holding) core_steps(1);
    note($sformatf("counters: %0d beats, %0d candidates, %0d confirmed, %0d records in %0d cycles", model.beats,
                   model.candidates, model.confirmed, model.records_expected, cycle - start_cycle));
    drain_and_check("counters");
  endtask

  // ---------------------------------------------------------------- arbitration
  // Both contexts finish jobs close together while the output takes a record
  // now and then. Jobs leave dispatch in candidate order and records enter the
  // match FIFO as their jobs finish, so a younger record passes an older one
  // only by finishing first on another context. The older record's context
  // runs at most the job ahead of it and its own, each within 80 cycles, while
  // another context needs at least 8 cycles for a job of an 8-byte literal.
  // Bound per other context: 2 * ceil(80 / 8), plus a tie and a pick in flight.
  task automatic run_arbitration();
    jspf_literal_builder builder;
    int          minimum [8];
    int          bound;
    longint      total;
    longint      limit;
    int          mode_step;

    bound = (contexts - 1) * (2 * ((80 + 7) / 8) + 2);
    builder = new(64'(seed) + 64'd1701);
    minimum = '{8, 8, 8, 8, 8, 8, 8, 8};
    transferred_sequences.delete();
    overtake_max = 0;
    overtakes_on = 1'b1;
    for (int phase = 0; phase < 2; phase++) begin
      builder.planted.delete();
      builder.build_tight(minimum, 3, 4, phase);
      set_ctrl(1'b0, 1'b1);
      wait_drained(60000, "arbitration phase change");
      load_tables(builder.tables);
      for (int r = 0; r < 10; r++) begin
        builder.begin_record(16'hF000 + 16'(phase * 256 + r));
        while (builder.record_bytes.size() < 600) begin
          builder.push_random(builder.random.between(10, 30));
          builder.plant(builder.random.below(builder.literal_bytes.size()));
        end
        builder.end_record();
      end
      set_ctrl(1'b1, 1'b1);
      total = accepted_beats + builder.beats.size();
      send_beats(builder.beats);
      builder.beats.delete();

      // output at one record in 20 cycles, random duty, stalls and bursts
      mode_step = 0;
      limit = cycle + 200000;
      while (accepted_beats < total) begin
        case (mode_step % 4)
          0: begin out_mode = OUT_PERIOD; out_period = 20; end
          1: begin out_mode = OUT_RANDOM; out_percent = 25; end
          2: begin out_mode = OUT_PERIOD; out_period = 13; end
          default: out_mode = (mode_step % 8 == 3) ? OUT_STALL : OUT_ALWAYS;
        endcase
        core_steps((mode_step % 4 == 3) ? 150 : 2500);
        mode_step++;
        if (cycle > limit) fail("arbitration traffic did not finish");
      end
      out_mode = OUT_PERIOD;
      out_period = 20;
      drain_and_check($sformatf("arbitration phase %0d", phase));
      check_planted(builder, $sformatf("arbitration phase %0d", phase));
      note($sformatf("arbitration phase %0d: most younger records passing one: %0d (bound %0d)",
                     phase, overtake_max, bound));
    end
    overtakes_on = 1'b0;
    out_mode = OUT_ALWAYS;
    note($sformatf("arbitration: most younger records passing one record: %0d (record %h), bound %0d",
                   overtake_max, overtake_worst, bound));
    if (overtake_max > bound)
      fail($sformatf("record %h left after %0d younger records, more than %0d: a context is starved",
                     overtake_worst, overtake_max, bound));
  endtask

  // ---------------------------------------------------------------- guard
  // Jobs that wait only in the back, with the front empty and the output
  // stalled, while more than 4 KB of clean beats arrive. Each job accepts only
  // if its 64-byte replay still holds the marker placed 20 bytes ahead of its
  // literal, and the replay spans every history bank.
  task automatic run_guard();
    jspf_simple_builder builder;
    int     plan [$];
    longint total;
    longint last_beats;
    longint quiet;
    longint expected_before;
    logic [7:0] marker;
    builder = new(64'(seed) + 64'd919, 0);
    builder.replay_choices = '{64};
    builder.start_choices = '{builder.state_base};
    builder.begin_record(16'h9800);
    for (int job = 0; job < 12; job++) begin
      repeat (40) builder.add_planned(PLAN_CLEAN);
      while (!builder.try_byte(-1, KIND_MARKER, 0, marker)) builder.add_planned(PLAN_CLEAN);
      builder.record_bytes.push_back(marker);
      repeat (20) builder.add_planned(PLAN_CLEAN);
      builder.add_planned(PLAN_LITERAL);
    end
    builder.end_record();
    for (int r = 0; r < 4; r++) begin
      plan.delete();
      for (int i = 0; i < 1600; i++) plan.push_back(PLAN_CLEAN);
      builder.add_planned_record(plan, 16'h9900 + 16'(r));
    end
    if (builder.plan_misses != 0 || builder.literals_made != 12)
      fail($sformatf("guard plan made %0d of 12 literals", builder.literals_made));

    load_tables(builder.tables);
    set_ctrl(1'b1, 1'b1);
    out_mode = OUT_STALL;
    expected_before = model.records_expected;
    total = accepted_beats + builder.beats.size();
    send_beats(builder.beats);
    last_beats = accepted_beats;
    quiet = 0;
    while (quiet < 600 && accepted_beats < total) begin
      @(negedge core_clk);
      if (accepted_beats != last_beats) quiet = 0;
      else quiet++;
      last_beats = accepted_beats;
    end
    note($sformatf("guard: %0d of %0d beats taken with the output stalled, %0d records waiting",
                   accepted_beats, total, model.records_expected - expected_before));
    if (model.records_expected - expected_before != 12)
      fail($sformatf("guard: %0d of 12 jobs accept", model.records_expected - expected_before));
    core_steps(1000);
    out_mode = OUT_ALWAYS;
    wait_sent(total, 60000, "guard stream");
    drain_and_check("guard");
  endtask

  // ---------------------------------------------------------------- backpressure
  task automatic expect_flag(input bit value, input string what);
    logic [31:0] status;
    read_status(status);
    if (status[STATUS_BACKPRESSURE] !== value)
      fail($sformatf("%s: STATUS %h, BACKPRESSURE expected %b", what, status, value));
  endtask

  function automatic void present_beat(input beat_t beat);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = beat.data;
    s_axis_tkeep = beat.keep;
    s_axis_tlast = beat.last;
    s_axis_tuser = beat.user;
  endfunction

  // ingress driven by hand from here, between beats
  task automatic take_over_ingress();
    wait (!driver_holding && beat_queue.size() == 0);
    @(negedge core_clk);
    driver_manual = 1'b1;
    s_axis_tvalid = 1'b0;
  endtask

  // A beat is offered only while tready is 1, so none is refused, until
  // tready has stayed low for the given number of cycles.
  task automatic stall_ingress(ref beat_t beats [$], input int quiet_cycles, input string what);
    int quiet;
    int steps;
    quiet = 0;
    steps = 0;
    while (quiet < quiet_cycles) begin
      @(negedge core_clk);
      if (s_axis_tready === 1'b1) begin
        if (beats.size() == 0) fail($sformatf("%s: beats ran out before ingress stalled", what));
        present_beat(beats[0]);
        take_beat(beats.pop_front());
        quiet = 0;
      end
      else begin
        s_axis_tvalid = 1'b0;
        quiet++;
      end
      steps++;
      if (steps > 40000) fail($sformatf("%s: ingress did not stall", what));
    end
  endtask

  // hand the held beat to the engine once tready rises
  task automatic release_ingress(input beat_t beat, input bit held, input string what);
    int steps;
    steps = 0;
    while (held) begin
      @(negedge core_clk);
      if (s_axis_tready === 1'b1) begin
        take_beat(beat);
        held = 0;
      end
      steps++;
      if (steps > 20000) fail($sformatf("%s: held beat not taken", what));
    end
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
    driver_manual = 1'b0;
  endtask

  // STATUS read offered at a ctl_clk point, taken when arready allows
  task automatic hand_status_read(output logic [31:0] status);
    int steps;
    read_busy = 1'b1;
    s_axil_araddr = ADDR_STATUS;
    s_axil_arvalid = 1'b1;
    steps = 0;
    while (s_axil_arready !== 1'b1) begin
      ctl_step();
      steps++;
      if (steps > axil_timeout) fail("hand read of STATUS not taken");
    end
    ctl_step();
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    while (s_axil_rvalid !== 1'b1) begin
      ctl_step();
      steps++;
      if (steps > axil_timeout) fail("no data for the hand read of STATUS");
    end
    status = s_axil_rdata;
    ctl_step();
    s_axil_rready = 1'b0;
    read_busy = 1'b0;
  endtask

  // Edges from the completion of a CTRL write to its response and from the
  // acceptance of a read to its valid, measured once
  longint ctrl_response_lag = -1;
  longint read_valid_lag = -1;

  task automatic measure_ctrl_response(input logic [31:0] data);
    logic [31:0] status;
    write_expect(ADDR_CTRL, data, OKAY, "CTRL");
    ctrl_response_lag = write_response_edge - write_accept_edge;
    read_status(status);
    read_valid_lag = read_valid_edge - read_accept_edge;
    note($sformatf("CTRL write completed at edge %0d, response raised at edge %0d; STATUS read taken at edge %0d, valid raised at edge %0d",
                   write_accept_edge, write_response_edge, read_accept_edge, read_valid_edge));
    if (ctrl_response_lag < 2 || ctrl_response_lag % 2 != 0 || ctrl_response_lag > 8)
      fail($sformatf("CTRL response raised %0d edges after the write", ctrl_response_lag));
    if (read_valid_lag < 2 || read_valid_lag % 2 != 0 || read_valid_lag > 8)
      fail($sformatf("read valid raised %0d edges after the read was taken", read_valid_lag));
  endtask

  // A CTRL write whose response rises at write_edge, a ctl_clk edge, with a
  // beat offered from the cycle before write_edge + offset on. If asked, a
  // STATUS read whose valid rises at write_edge + read_offset, and a core
  // reset that begins at write_edge + reset_offset. ready_seen holds tready
  // after the edges write_edge - 2 to write_edge + 1.
  task automatic flag_trial(input logic [31:0] data, input logic [3:0] strobe, input beat_t beat, input int offset,
                            input bit with_read, input int read_offset, input bit with_reset, input int reset_offset,
                            output logic [1:0] response, output logic [31:0] status, output longint write_edge,
                            output logic [3:0] ready_seen, output bit held);
    longint accept_edge;
    longint read_edge;
    longint read_accept;
    longint offer_edge;
    longint reset_edge;
    bit     offered;
    bit     beat_taken;
    bit     write_done;
    bit     read_done;
    bit     b_seen;
    bit     r_seen;
    int     steps;
    if (ctrl_response_lag < 0 || read_valid_lag < 0) fail("flag trial: response lags not measured");
    ctl_step();
    accept_edge = cycle + 12;
    write_edge = accept_edge + ctrl_response_lag;
    offer_edge = write_edge + offset;
    read_edge = write_edge + read_offset;
    read_accept = read_edge - read_valid_lag;
    reset_edge = write_edge + reset_offset;
    if (with_read && (read_offset % 2 != 0 || read_accept < accept_edge - 8)) fail("flag trial: read offset");
    if (offer_edge < accept_edge - 8) fail("flag trial: offer offset");
    if (with_reset && reset_edge < accept_edge) fail("flag trial: reset offset");
    write_busy = 1'b1;
    read_busy = with_read;
    s_axil_awaddr = ADDR_CTRL;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_araddr = ADDR_STATUS;
    offered = 0;
    beat_taken = 0;
    write_done = 0;
    read_done = !with_read;
    b_seen = 0;
    r_seen = 0;
    ready_seen = '0;
    response = 2'b11;
    status = '0;
    steps = 0;
    while (!(write_done && read_done && cycle > write_edge + 2 && cycle > read_edge + 2)) begin
      // stream side
      if (beat_taken) s_axis_tvalid = 1'b0;
      else begin
        if (cycle == offer_edge - 1) begin
          present_beat(beat);
          offered = 1;
        end
        if (offered && s_axis_tready === 1'b1) begin
          take_beat(beat);
          beat_taken = 1;
        end
      end
      if (cycle >= write_edge - 2 && cycle <= write_edge + 1) ready_seen[cycle - (write_edge - 2)] = (s_axis_tready === 1'b1);

      // core reset pin, two synchronizer edges ahead
      if (with_reset && cycle == reset_edge - 2) start_reset_core();

      // control side, ready one ctl_clk cycle after valid
      if (cycle == accept_edge - 4) begin
        if (ctl_clk !== 1'b1) fail("flag trial: write edge is not a ctl_clk edge");
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
      end
      if (cycle == accept_edge - 2 && (s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1))
        fail("flag trial: write not ready at the planned edge");
      if (cycle == accept_edge) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b1;
      end
      if (with_read && cycle == read_accept - 4) s_axil_arvalid = 1'b1;
      if (with_read && cycle == read_accept - 2 && s_axil_arready !== 1'b1)
        fail("flag trial: read not ready at the planned edge");
      if (with_read && cycle == read_accept) begin
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b1;
      end
      if (cycle >= accept_edge && ctl_clk === 1'b1) begin
        if (b_seen) begin
          s_axil_bready = 1'b0;
          write_done = 1;
        end
        else if (s_axil_bvalid === 1'b1) begin
          response = s_axil_bresp;
          b_seen = 1;
        end
      end
      if (with_read && cycle >= read_accept && ctl_clk === 1'b1) begin
        if (r_seen) begin
          s_axil_rready = 1'b0;
          read_done = 1;
        end
        else if (s_axil_rvalid === 1'b1) begin
          status = s_axil_rdata;
          r_seen = 1;
        end
      end
      @(negedge core_clk);
      steps++;
      if (steps > 2 * axil_timeout) fail("flag trial: no response");
    end
    write_busy = 1'b0;
    read_busy = 1'b0;
    held = offered && !beat_taken;
    if (!offered) fail("flag trial: beat not offered");
    if (write_accept_edge != accept_edge)
      fail($sformatf("flag trial: CTRL write completed at edge %0d, planned %0d", write_accept_edge, accept_edge));
    if (write_response_edge != write_edge)
      fail($sformatf("flag trial: CTRL response raised at edge %0d, planned %0d", write_response_edge, write_edge));
    if (with_read && (read_accept_edge != read_accept || read_valid_edge != read_edge))
      fail($sformatf("flag trial: STATUS read taken at edge %0d with valid raised at edge %0d, planned %0d and %0d",
                     read_accept_edge, read_valid_edge, read_accept, read_edge));
    if (with_reset && core_reset_begin_edge != reset_edge)
      fail($sformatf("flag trial: core reset began at edge %0d, planned %0d", core_reset_begin_edge, reset_edge));
  endtask

  // one beat record of bytes with no literal
  function automatic beat_t plain_beat(jspf_literal_builder builder, input logic [15:0] tag);
    beat_t beat;
    builder.begin_record(tag);
    builder.push_random(4);
    builder.end_record();
    beat = builder.beats.pop_back();
    return beat;
  endfunction

  // Candidates under and over the bound of the specification's throughput
  // section, each stream started once tready is 1.
  task automatic run_flag_bounds();
    jspf_simple_builder builder;
    int     plan [$];
    longint total;
    longint refusals;
    logic [1:0] response;
    builder = new(64'(seed) + 64'd2101, 0);
    builder.replay_choices = '{0, 64};
    builder.noise_literal_percent = 30;

    // under the bound: three candidates in one beat of four, then bursts of
    // 40 beats at two candidates a beat
    builder.add_even_record(256, 16'h6100, 15, 64, 170);
    for (int beat = 0; beat < 96; beat++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (beat % 4 == 0 && lane < 3) plan.push_back(PLAN_NOISE);
        else plan.push_back(PLAN_BACKGROUND);
      end
    end
    builder.add_planned_record(plan, 16'h6101, 1);
    for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
      plan.delete();
      for (int beat = 0; beat < 81; beat++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (beat < 40 && (lane == 0 || lane == 2)) plan.push_back((beat == 20 && lane == 2) ? PLAN_LITERAL : PLAN_NOISE);
          else plan.push_back(PLAN_BACKGROUND);
        end
      end
      builder.add_planned_record(plan, 16'h6102 + 16'(repeat_index), 2);
    end
    load_tables(builder.tables);
    set_ctrl(1'b1, 1'b1);
    while (s_axis_tready !== 1'b1) @(negedge core_clk);
    refusals = backpressure.refusals;
    total = accepted_beats + builder.beats.size();
    send_beats(builder.beats);
    builder.beats.delete();
    expect_flag(1'b0, "stream under the bound, while it runs");
    wait_sent(total, 20000, "flag stream under the bound");
    core_steps(200);
    if (builder.plan_misses != 0) fail($sformatf("flag bound plan missed %0d candidates", builder.plan_misses));
    if (backpressure.refusals != refusals)
      fail($sformatf("%0d beats refused in a stream under the bound", backpressure.refusals - refusals));
    expect_flag(1'b0, "stream under the bound");

    // over the bound
    plan.delete();
    for (int beat = 0; beat < 160; beat++) begin
      for (int lane = 0; lane < 4; lane++) plan.push_back((beat % 10 == 5 && lane == 3) ? PLAN_LITERAL : PLAN_NOISE);
    end
    builder.add_planned_record(plan, 16'h6110, 3);
    total = accepted_beats + builder.beats.size();
    send_beats(builder.beats);
    builder.beats.delete();
    wait_sent(total, 20000, "flag stream over the bound");
    core_steps(400);
    if (backpressure.refusals == refusals) fail("no beat refused in a stream over the bound");
    note($sformatf("flag bounds: %0d beats refused over the bound", backpressure.refusals - refusals));
    expect_flag(1'b1, "stream over the bound");
    core_steps(1000);
    expect_flag(1'b1, "stream over the bound, 1,000 cycles later");

    // writes that leave the flag set
    write_expect(ADDR_CTRL, 32'h3, SLVERR, "CTRL with wstrb 0111", 4'b0111);
    expect_flag(1'b1, "after a CTRL write with wstrb 0111");
    write_expect(ADDR_CTRL, 32'h3, SLVERR, "CTRL with wstrb 0000", 4'b0000);
    expect_flag(1'b1, "after a CTRL write with wstrb 0000");
    write_expect(ADDR_CTRL + 8'd1, 32'h3, SLVERR, "CTRL + 1, an unmapped address");
    expect_flag(1'b1, "after a write to CTRL + 1");
    write_expect(ADDR_CTRL + 8'd3, 32'h3, SLVERR, "CTRL + 3, an unmapped address");
    expect_flag(1'b1, "after a write to CTRL + 3");
    begin
      logic [31:0] value;
      read_expect(ADDR_STATUS + 8'd1, value, SLVERR, "STATUS + 1, an unmapped address");
      if (value !== 32'h0) fail($sformatf("STATUS + 1 reads %h", value));
    end
    write_expect(ADDR_TBL_DATA0, 32'h5A5A_0001, OKAY, "TBL_DATA0 while the flag is set");
    forget_shadow();
    expect_flag(1'b1, "after a TBL_DATA0 write");
    write_expect(ADDR_STATUS, 32'h0, SLVERR, "write to STATUS");
    expect_flag(1'b1, "after a write to STATUS");
    write_expect(ADDR_BIST_START, 32'h0, OKAY, "BIST_START write of 0");
    expect_flag(1'b1, "after a BIST_START write of 0");
    write_expect(ADDR_BIST_START, 32'h1, SLVERR, "BIST start while enabled");
    commit_rows(TABLE_CLASS, 0, 0, '0, SLVERR, "commit while enabled", response);
    expect_flag(1'b1, "after refused BIST start and commit");
    read_check(ADDR_CTRL, 32'h3, 32'h3, "CTRL with the flag set");
    expect_flag(1'b1, "after a CTRL read");

    // a CTRL write answered OKAY clears it
    set_ctrl(1'b1, 1'b1);
    expect_flag(1'b0, "after a CTRL write of the same value");
    core_steps(300);
    expect_flag(1'b0, "300 cycles after the CTRL write");
  endtask

  // m_axis_tready low until the match path backs up into ingress
  task automatic run_flag_out_stall();
    jspf_simple_builder builder;
    longint total;
    longint refusals;
    longint limit;
    builder = new(64'(seed) + 64'd2201, 0);
    builder.start_choices = '{1, 1, 0, 2};
    builder.replay_choices = '{0, 64};
    for (int r = 0; r < 8; r++) builder.add_even_record(512, 16'h6200 + 16'(r), 15, 64, 48);
    set_ctrl(1'b0, 1'b1);
    wait_drained(40000, "flag out_stall start");
    load_tables(builder.tables);
    set_ctrl(1'b1, 1'b1);
    while (s_axis_tready !== 1'b1) @(negedge core_clk);
    out_mode = OUT_STALL;
    refusals = backpressure.refusals;
    total = accepted_beats + builder.beats.size();
    send_beats(builder.beats);
    expect_flag(1'b0, "output stalled, ingress still open");
    limit = cycle + 40000;
    while (backpressure.refusals == refusals) begin
      @(negedge core_clk);
      if (cycle > limit) fail("output stall did not reach ingress");
    end
    note($sformatf("flag out_stall: first refusal at edge %0d, %0d beats taken", backpressure.last_refusal_edge,
                   accepted_beats));
    expect_flag(1'b1, "output stall backed up into ingress");
    core_steps(500);
    out_mode = OUT_ALWAYS;
    wait_sent(total, 60000, "flag out_stall stream");
    core_steps(400);
    expect_flag(1'b1, "after the stall, with the output open again");
    drain_and_check("flag out_stall");
    expect_flag(1'b0, "after the drain");
  endtask

  // Refusals placed around the edge W at which a CTRL write is answered.
  // Each trial gives CTRL data, wstrb, the edge of the first offer, the edge
  // at which the valid of a STATUS read rises and the edge at which a core
  // reset begins, all relative to W (9 where there is none), then the flag
  // that read must give and the flag after the trial. A trial with a core
  // reset must come last, since the reset empties the stall.
  typedef int flag_trials_t [$][7];

  // Edge offset with its sign, for trial names (Verilator has no %+d)
  function automatic string edge_offset(input int offset);
    return (offset < 0) ? $sformatf("%0d", offset) : $sformatf("+%0d", offset);
  endfunction

  task automatic run_flag_edges(input flag_trials_t trials, input string what);
    jspf_literal_builder builder;
    int          minimum [8];
    beat_t       stall_beats [$];
    beat_t       beat;
    logic [1:0]  response;
    logic [31:0] status;
    longint      write_edge;
    logic [3:0]  ready_seen;
    bit          held;
    bit          with_reset;
    string       name;

    builder = new(64'(seed) + 64'd2301);
    minimum = '{4, 4, 4, 4, 4, 4, 4, 4};
    builder.build_tight(minimum, 2, 3, 0);
    for (int r = 0; r < 1200 * trials.size() / 10 + 600; r++) begin
      builder.begin_record(16'h6300 + 16'(r % 256));
      builder.plant(builder.pick_length(4));
      builder.end_record();
    end
    foreach (builder.beats[i]) stall_beats.push_back(builder.beats[i]);
    builder.beats.delete();
    set_ctrl(1'b0, 1'b1);
    wait_drained(40000, {what, " start"});
    load_tables(builder.tables);
    measure_ctrl_response(32'h3);
    out_mode = OUT_STALL;
    take_over_ingress();

    foreach (trials[t]) begin
      with_reset = (trials[t][4] != 9);
      if (with_reset && t != trials.size() - 1) fail({what, ": a core reset trial is not the last"});
      name = $sformatf("%s trial %0d (CTRL %0d, wstrb %b, beat from W%s, read valid at W%s, core reset from W%s)",
                       what, t, trials[t][0], 4'(trials[t][1]), edge_offset(trials[t][2]),
                       edge_offset(trials[t][3]), edge_offset(trials[t][4]));
      stall_ingress(stall_beats, 64, name);
      set_ctrl(1'b1, 1'b1);
      expect_flag(1'b0, {name, ": ingress stalled with no beat offered"});
      if (s_axis_tready !== 1'b0) fail({name, ": stall lost before the trial"});
      beat = plain_beat(builder, 16'h6400 + 16'(t));
      flag_trial(32'(trials[t][0]), 4'(trials[t][1]), beat, trials[t][2], trials[t][3] != 9, trials[t][3], with_reset,
                 trials[t][4], response, status, write_edge, ready_seen, held);
      name = {name, $sformatf(", W = %0d", write_edge)};
      if (response != ((trials[t][1] == 15) ? OKAY : SLVERR)) fail($sformatf("%s: CTRL write answered %b", name, response));
      if (ready_seen != 4'b0000 || !held) fail({name, ": stall ended during the trial"});
      if (trials[t][3] != 9 && status[STATUS_BACKPRESSURE] !== 1'(trials[t][5]))
        fail($sformatf("%s: STATUS read gives %h, BACKPRESSURE expected %0d", name, status, trials[t][5]));
      if (trials[t][3] != 9 && status[STATUS_CORE_RESET] !== 1'(with_reset && trials[t][3] > trials[t][4]))
        fail($sformatf("%s: STATUS read gives %h, CORE_RESET expected %0d", name, status,
                       with_reset && trials[t][3] > trials[t][4]));
      expect_flag(1'(trials[t][6]), {name, ": flag after the trial"});
      if (with_reset) begin
        while (cycle - core_fall_cycle < 8) @(negedge core_clk);
        end_reset_core();
      end
      if (trials[t][0] == 2) set_ctrl(1'b1, 1'b1);
      out_mode = OUT_ALWAYS;
      release_ingress(beat, held, name);
      driver_manual = 1'b1;
      core_steps(200);
      out_mode = OUT_STALL;
    end
    driver_manual = 1'b0;
    out_mode = OUT_ALWAYS;
    drain_and_check(what);
    expect_flag(1'b0, {what, ": after the trials"});
  endtask

  // The reads fall on both sides of the clears at W - 1 and W and of the
  // sets around them, so a read that returned the flag held before the edge
  // that takes it, or one ctl_clk cycle after its valid rises, gives another
  // value in at least one of them.
  task automatic run_flag_write_edges();
    flag_trials_t trials;
    trials = '{
      '{2, 15, -1, 9, 9, 0, 0},
      '{2, 15,  0, 9, 9, 0, 0},
      '{2, 15,  1, 9, 9, 0, 0},
      '{2, 15, -3, 9, 9, 0, 0},
      '{2, 15, -3, -2, 9, 1, 0},
      '{2, 15, -3, 0, 9, 0, 0},
      '{2, 15, -1, 0, 9, 0, 0},
      '{3, 15, -1, 0, 9, 0, 1},
      '{3, 15, -1, 2, 9, 1, 1},
      '{3, 15,  0, 2, 9, 1, 1},
      '{3, 15,  1, 2, 9, 1, 1},
      '{3, 15,  2, 2, 9, 0, 1},
      '{3,  7, -1, 9, 9, 0, 1},
      '{3, 14,  0, 9, 9, 0, 1},
      '{3,  7, -3, -2, 9, 1, 1},
      '{3,  7, -1, 0, 9, 1, 1},
      '{3,  7, -1, 2, 9, 1, 1},
      '{3, 15,  1, 2, 1, 1, 0}};
    run_flag_edges(trials, "flag edges");
  endtask

  // tready rises at the first edge after CTRL opens ingress, so a beat
  // offered before it is refused. Each trial gives CTRL before the write, the
  // edge of the first offer and the edge at which the valid of a STATUS read
  // rises, relative to the edge W that answers the write (no read where 9),
  // then the flag the read must give and the flag after the trial.
  task automatic run_flag_startup();
    jspf_literal_builder builder;
    beat_t       beat;
    logic [1:0]  response;
    logic [31:0] status;
    longint      write_edge;
    logic [3:0]  ready_seen;
    bit          held;
    string       name;
    int          trials [9][5] = '{
      '{2, -1, 9, 0, 1},
      '{2,  1, 9, 0, 1},
      '{2,  2, 9, 0, 0},
      '{1, -1, 9, 0, 1},
      '{1,  0, 0, 0, 1},
      '{1, -8, -2, 0, 1},
      '{2, -8, -2, 0, 1},
      '{2, -1, 2, 1, 1},
      '{2,  2, 2, 0, 0}};

    builder = new(64'(seed) + 64'd2401);
    measure_ctrl_response(32'h2);
    wait_drained(40000, "flag start-up");
    foreach (trials[t]) begin
      name = $sformatf("start-up trial %0d (CTRL %0d to 3, beat from W%s, read valid at W%s)", t,
                       trials[t][0], edge_offset(trials[t][1]), edge_offset(trials[t][2]));
      write_expect(ADDR_CTRL, 32'(trials[t][0]), OKAY, "CTRL before a start-up trial");
      expect_flag(1'b0, {name, ": ingress closed"});
      take_over_ingress();
      beat = plain_beat(builder, 16'h6500 + 16'(t));
      flag_trial(32'h3, 4'b1111, beat, trials[t][1], trials[t][2] != 9, trials[t][2], 1'b0, 0, response, status,
                 write_edge, ready_seen, held);
      name = {name, $sformatf(", W = %0d", write_edge)};
      if (response != OKAY) fail($sformatf("%s: CTRL write answered %b", name, response));
      if (ready_seen != 4'b1000)
        fail($sformatf("%s: tready after edges W-2 to W+1 was %b, expected low until W+1", name, ready_seen));
      if (trials[t][2] != 9 && status[STATUS_BACKPRESSURE] !== 1'(trials[t][3]))
        fail($sformatf("%s: STATUS read gives %h, BACKPRESSURE expected %0d", name, status, trials[t][3]));
      release_ingress(beat, held, name);
      expect_flag(1'(trials[t][4]), {name, ": flag after the trial"});
      set_ctrl(1'b0, 1'b1);
    end
    drain_and_check("flag start-up");
  endtask

  // CTRL writes refused while BIST runs leave the flag as it is, which is 0
  // since ENABLE has been 0 since the last CTRL write answered OKAY
  task automatic run_flag_bist();
    logic [31:0] status;
    logic [1:0]  response;
    longint      limit;
    set_ctrl(1'b0, 1'b1);
    wait_drained(40000, "flag BIST");
    write_expect(ADDR_BIST_START, 32'h1, OKAY, "BIST start");
    model.tables.clear();
    tables_known = 1'b0;
    read_status(status);
    if (!status[STATUS_BIST_BUSY]) fail($sformatf("flag BIST: STATUS %h, BIST not busy", status));
    write_expect(ADDR_CTRL, 32'h3, SLVERR, "CTRL while BIST runs");
    expect_flag(1'b0, "after a CTRL write refused while BIST runs");
    read_check(ADDR_CTRL, 32'h3, 32'h0, "CTRL after a write refused while BIST runs");
    limit = cycle + 20000;
    forever begin
      read_status(status);
      if (status[STATUS_BIST_DONE]) break;
      if (cycle > limit) fail("flag BIST did not finish");
      ctl_steps(32);
    end
    if (!status[STATUS_BIST_PASS]) fail($sformatf("flag BIST result: STATUS %h", status));
  endtask

  // ---------------------------------------------------------------- backpressure resets
  // Each reset alone, with the flag set by a stalled output, the beat held or
  // not, and a STATUS read taken at the first ctl_clk edge after the reset ends.
  task automatic flag_stalled_stream(input beat_t beats [$], input string what);
    longint refusals;
    longint limit;
    set_ctrl(1'b1, 1'b1);
    pause_after_beats = -1;
    out_mode = OUT_STALL;
    refusals = backpressure.refusals;
    send_beats(beats);
    limit = cycle + 40000;
    while (backpressure.refusals < refusals + 20) begin
      @(negedge core_clk);
      if (cycle > limit) fail($sformatf("%s: output stall did not reach ingress", what));
    end
    expect_flag(1'b1, {what, ": output stall backed up into ingress"});
  endtask

  // records with a confirmed literal every 48 bytes, one batch per trial
  function automatic void flag_batches(jspf_simple_builder builder, input int count, input logic [15:0] tag,
                                       ref beat_t batches [4][$]);
    for (int batch = 0; batch < count; batch++) begin
      builder.beats.delete();
      for (int r = 0; r < 6; r++) builder.add_even_record(400, tag + 16'(batch * 16 + r), 15, 64, 48);
      batches[batch] = builder.beats;
    end
    builder.beats.delete();
  endfunction

  // the driver stops between beats with the flag still set
  task automatic flag_pause_stream(input string what);
    longint limit;
    pause_after_beats = accepted_beats + 4;
    out_mode = OUT_ALWAYS;
    limit = cycle + 20000;
    while (driver_holding || accepted_beats < pause_after_beats) begin
      @(negedge core_clk);
      if (cycle > limit) fail($sformatf("%s: stream did not pause", what));
    end
    core_steps(2);
    if (s_axis_tvalid !== 1'b0) fail($sformatf("%s: tvalid high with the stream paused", what));
  endtask

  // A STATUS read offered at a ctl_clk edge, with the core reset pin moved so
  // that the reset begins or ends one or two core edges before the read
  // valid rises, which makes that rise the first ctl_clk edge after it.
  task automatic placed_reset_read(input bit assert_reset, input bit on_ctl_edge, output logic [31:0] status,
                                   output longint valid_edge, output longint reset_edge, input string what);
    longint accept_edge;
    if (test_mode) fail({what, ": placed reset read in test_mode"});
    if (read_valid_lag < 0) fail({what, ": read lag not measured"});
    do @(negedge core_clk); while (ctl_clk !== 1'b1);
    accept_edge = cycle + 4;
    valid_edge = accept_edge + read_valid_lag;
    reset_edge = on_ctl_edge ? valid_edge - 2 : valid_edge - 1;
    fork
      hand_status_read(status);
      begin
        while (cycle < reset_edge - 2) @(negedge core_clk);
        if (assert_reset) start_reset_core();
        else end_reset_core();
      end
    join
    if (read_accept_edge != accept_edge || read_valid_edge != valid_edge)
      fail($sformatf("%s: STATUS read taken at edge %0d with valid raised at edge %0d, planned %0d and %0d", what,
                     read_accept_edge, read_valid_edge, accept_edge, valid_edge));
    if ((assert_reset ? core_reset_begin_edge : core_reset_end_edge) != reset_edge)
      fail($sformatf("%s: core reset %s at edge %0d, planned %0d", what, assert_reset ? "began" : "ended",
                     assert_reset ? core_reset_begin_edge : core_reset_end_edge, reset_edge));
  endtask

  // Trial bits: 0 beat held, 1 reset ending on a ctl_clk edge, 2 reset
  // beginning on a ctl_clk edge
  task automatic run_flag_core_resets(input int trials [$]);
    jspf_simple_builder builder;
    beat_t       batches [4][$];
    logic [31:0] status;
    longint      reset_edge;
    longint      valid_edge;
    bit          expected;
    string       what;
    builder = new(64'(seed) + 64'd2501, 0);
    builder.replay_choices = '{0, 64};
    builder.start_choices = '{1, 1, 0, 2};
    flag_batches(builder, trials.size(), 16'h6700, batches);
    measure_ctrl_response(32'h2);
    wait_drained(40000, "core reset trials start");
    load_tables(builder.tables);

    foreach (trials[index]) begin
      bit hold_beat;
      bit end_on_edge;
      bit begin_on_edge;
      int trial;
      trial = trials[index];
      hold_beat = trial[0];
      end_on_edge = trial[1];
      begin_on_edge = trial[2];
      what = $sformatf("core reset trial %0d (beat %s, reset beginning %s and ending %s a ctl_clk edge)", trial,
                       hold_beat ? "held" : "not offered", begin_on_edge ? "on" : "between",
                       end_on_edge ? "on" : "between");
      flag_stalled_stream(batches[index], what);
      if (!hold_beat) flag_pause_stream(what);
      else if (!driver_holding) fail($sformatf("%s: no beat held", what));
      expect_flag(1'b1, {what, ": before the reset"});

      // first ctl_clk edge after the reset begins
      placed_reset_read(1'b1, begin_on_edge, status, valid_edge, reset_edge, what);
      expected = !begin_on_edge;
      if (status[STATUS_CORE_RESET] !== 1'b1 || status[STATUS_BACKPRESSURE] !== expected)
        fail($sformatf("%s: STATUS read valid at edge %0d, reset began at edge %0d, reads %h, CORE_RESET expected 1, BACKPRESSURE %b",
                       what, valid_edge, reset_edge, status, expected));
      core_steps(6);
      read_check(ADDR_STATUS, 32'h44, 32'h04, {what, ": during the reset"});
      out_mode = OUT_ALWAYS;
      while (cycle - core_fall_cycle < 12) @(negedge core_clk);

      // first ctl_clk edge after the reset ends
      placed_reset_read(1'b0, end_on_edge, status, valid_edge, reset_edge, what);
      expected = hold_beat && end_on_edge;
      if (status[STATUS_CORE_RESET] !== 1'b0 || status[STATUS_BACKPRESSURE] !== expected)
        fail($sformatf("%s: STATUS read valid at edge %0d, reset ended at edge %0d, reads %h, CORE_RESET expected 0, BACKPRESSURE %b",
                       what, valid_edge, reset_edge, status, expected));
      expect_flag(hold_beat, {what, ": after the reset"});
      pause_after_beats = -1;
      set_ctrl(1'b1, 1'b1);
      drain_and_check(what);
    end
  endtask

  task automatic run_flag_ctl_resets();
    jspf_simple_builder builder;
    beat_t       batches [4][$];
    logic [31:0] status;
    string       what;
    builder = new(64'(seed) + 64'd2601, 0);
    builder.replay_choices = '{0, 64};
    builder.start_choices = '{1, 1, 0, 2};
    flag_batches(builder, 2, 16'h6900, batches);
    set_ctrl(1'b0, 1'b1);
    wait_drained(40000, "control reset trials start");
    load_tables(builder.tables);

    for (int trial = 0; trial < 2; trial++) begin
      bit hold_beat;
      hold_beat = trial[0];
      what = $sformatf("control reset trial %0d (beat %s)", trial, hold_beat ? "held" : "not offered");
      flag_stalled_stream(batches[trial], what);
      if (!hold_beat) flag_pause_stream(what);
      expect_flag(1'b1, {what, ": before the reset"});

      // no transfer in progress
      ctl_step();
      ctl_rst_n = 1'b0;
      ctl_fall_cycle = ctl_cycle;
      forget_shadow();
      ctl_steps(6);
      ctl_rst_n = 1'b1;
      ctl_steps(2);
      hand_status_read(status);
      if (status[STATUS_BACKPRESSURE] !== 1'b0)
        fail($sformatf("%s: first STATUS read after the reset reads %h, BACKPRESSURE expected 0", what, status));
      read_check(ADDR_CTRL, 32'h3, 32'h0, {what, ": CTRL"});

      // refused beats with CTRL at 0 do not count
      core_steps(300);
      expect_flag(1'b0, {what, ": output still stalled"});
      out_mode = OUT_ALWAYS;
      if (hold_beat) begin
        while (!(driver_holding && holding_first)) @(negedge core_clk);
        expect_held(100, {what, ": next record"});
        expect_flag(1'b0, {what, ": ingress stopped at the record end"});
        set_ctrl(1'b1, 1'b1);
        expect_flag(1'b1, {what, ": start-up refusal of the held beat"});
      end
      else begin
        set_ctrl(1'b1, 1'b1);
        pause_after_beats = -1;
        core_steps(100);
        expect_flag(1'b0, {what, ": stream resumed once tready was 1"});
      end
      drain_and_check(what);
    end
  endtask

  // ---------------------------------------------------------------- BIST start cut by a core reset
  function automatic longint table_macro_writes();
    return fakeram_256x64_activity::writes + fakeram_256x128_activity::writes;
  endfunction

  function automatic string response_name(input logic [1:0] response);
    if (response == OKAY) return "OKAY";
    if (response == SLVERR) return "SLVERR";
    return $sformatf("%b", response);
  endfunction

  // A BIST start offered at a ctl_clk point and accepted at accept_edge. If
  // asked, a core reset begins reset_offset core edges after acceptance and
  // is held until the response has been taken.
  task automatic bist_start_trial(input bit with_reset, input int reset_offset, output logic [1:0] response,
                                  output longint accept_edge);
    longint reset_edge;
    bit     response_seen;
    bit     done;
    int     steps;
    ctl_step();
    accept_edge = cycle + 8;
    reset_edge = accept_edge + reset_offset;
    write_busy = 1'b1;
    s_axil_awaddr = ADDR_BIST_START;
    s_axil_wdata = 32'h1;
    s_axil_wstrb = 4'b1111;
    response = 2'b11;
    response_seen = 0;
    done = 0;
    steps = 0;
    while (!done) begin
      // core reset pin, two synchronizer edges ahead
      if (with_reset && cycle == reset_edge - 2) start_reset_core();

      // AW and W together, ready one ctl_clk cycle after valid
      if (cycle == accept_edge - 4) begin
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
      end
      if (cycle == accept_edge - 2 && (s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1))
        fail("BIST start trial: write not ready at the planned edge");
      if (cycle == accept_edge) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b1;
      end
      if (cycle >= accept_edge && ctl_clk === 1'b1) begin
        if (response_seen) begin
          s_axil_bready = 1'b0;
          done = 1;
        end
        else if (s_axil_bvalid === 1'b1) begin
          response = s_axil_bresp;
          response_seen = 1;
        end
      end
      @(negedge core_clk);
      steps++;
      if (steps > 2 * axil_timeout) fail("BIST start trial: no response");
    end
    count_control_write(ADDR_BIST_START, 32'h1, response);
    write_busy = 1'b0;
    if (write_accept_edge != accept_edge)
      fail($sformatf("BIST start trial: write completed at edge %0d, planned %0d", write_accept_edge, accept_edge));
    if (with_reset && core_reset_begin_edge != reset_edge)
      fail($sformatf("BIST start trial: core reset began at edge %0d, planned %0d", core_reset_begin_edge, reset_edge));
    if (with_reset) begin
      while (cycle - core_fall_cycle < 12) @(negedge core_clk);
      end_reset_core();
    end
  endtask

  // One start without a reset gives the edges from acceptance to response.
  // Then one start per core edge of that span, each with a core reset that
  // begins at that edge. After each, traffic sweeps every HASH row.
  task automatic run_bist_cut();
    jspf_simple_builder builder;
    beat_t       sweep [$];
    beat_t       beats [$];
    int          sweep_candidates;
    int          sweep_matches;
    int          lag;
    longint      candidates_before;
    longint      confirmed_before;
    longint      records_before;
    longint      accept_edge;
    longint      response_lag;
    longint      writes;
    longint      total;
    longint      limit;
    logic [31:0] value;
    logic [31:0] status;
    logic [1:0]  response;
    bit          tables_valid;
    string       what;
    string       outcomes;
    builder = new(64'(seed) + 64'd2801, 0);
    sweep_candidates = builder.add_row_sweep(16'h7A00, builder.state_always_accept());
    sweep_matches = builder.literals_made;
    sweep = builder.beats;
    if (sweep_matches != 7) fail($sformatf("row sweep holds %0d literals, 7 planned", sweep_matches));

    // beats still queued by the parts before go first
    note($sformatf("BIST cut trials: %0d queued beats sent first", beat_queue.size() + driver_holding));
    set_ctrl(1'b1, 1'b1);
    wait_sent(accepted_beats + beat_queue.size() + driver_holding, 40000, "beats queued before the BIST cut trials");
    drain_and_check("BIST cut trials start");
    load_tables(builder.tables);

    lag = 0;
    outcomes = "";
    for (int offset = -1; offset <= lag; offset++) begin
      what = (offset < 0) ? "BIST start without a core reset"
                          : $sformatf("BIST start with a core reset from edge %0d after acceptance", offset);
      writes = table_macro_writes();
      bist_start_trial(offset >= 0, offset, response, accept_edge);
      response_lag = write_response_edge - accept_edge;
      if (response != OKAY && response != SLVERR) fail($sformatf("%s: response %b", what, response));

      // the start without a reset runs to its end
      if (offset < 0) begin
        if (response != OKAY) fail($sformatf("%s: answered %s", what, response_name(response)));
        lag = int'(response_lag);
        limit = cycle + 20000;
        do begin
          read_status(status);
          if (cycle > limit) fail({what, ": BIST did not finish"});
          if (!status[STATUS_BIST_DONE]) ctl_steps(32);
        end while (!status[STATUS_BIST_DONE]);
        if (status[5:0] !== 6'b110001) fail($sformatf("%s: STATUS %h at the end of the run", what, status));
      end
      else begin
        ctl_steps(4);
        read_status(status);
        if (status[5:0] !== 6'b000001) fail($sformatf("%s: STATUS %h after the reset", what, status));
      end
      writes = table_macro_writes() - writes;
      read_expect(ADDR_CTRL, value, OKAY, {what, ": CTRL"});
      tables_valid = value[1];
      note($sformatf("%s: accepted at edge %0d, %s %0d edges later, %0d table macro writes, CTRL %h", what,
                     accept_edge, response_name(response), response_lag, writes, value));
      if (offset >= 0) outcomes = {outcomes, $sformatf(" %0d:%s/%0d", offset, response_name(response), tables_valid)};

      // TABLES_VALID cleared by an accepted start and by any write to a table
      if (value[0] !== 1'b0) fail($sformatf("%s: CTRL %h, ENABLE set", what, value));
      if (response == OKAY && tables_valid)
        fail($sformatf("%s: answered OKAY and left CTRL.TABLES_VALID at 1", what));
      if (tables_valid && writes != 0)
        fail($sformatf("%s: answered %s and left CTRL.TABLES_VALID at 1 after %0d writes to the table macros",
                       what, response_name(response), writes));

      // reload as after a BIST run
      if (!tables_valid) begin
        backpressure.bist_started();
        model.tables.clear();
        tables_known = 1'b0;
        load_tables(builder.tables);
      end

      // one candidate per hit row and one match per literal on intact tables
      beats = sweep;
      retag(beats, 16'h7A01 + 16'(offset + 1));
      candidates_before = model.candidates;
      confirmed_before = model.confirmed;
      records_before = records_received;
      set_ctrl(1'b1, 1'b1);
      total = accepted_beats + beats.size();
      send_beats(beats);
      wait_sent(total, 5000, {what, ": row sweep"});
      if (model.candidates - candidates_before != sweep_candidates
          || model.confirmed - confirmed_before != sweep_matches)
        fail($sformatf("%s: model gives %0d candidates and %0d confirmed for the row sweep, planned %0d and %0d", what,
                       model.candidates - candidates_before, model.confirmed - confirmed_before, sweep_candidates,
                       sweep_matches));
      set_ctrl(1'b0, 1'b1);
      limit = cycle + 20000;
      do begin
        read_status(status);
        if (cycle > limit) fail($sformatf("%s: engine not drained after the row sweep (STATUS %h)", what, status));
      end while (!status[STATUS_DRAINED]);
      read_check(ADDR_CNT_CANDIDATES, '1, 32'(candidates_before + sweep_candidates),
                 {what, ": CNT_CANDIDATES after the row sweep"});
      read_check(ADDR_CNT_MATCHES, '1, 32'(records_before + sweep_matches),
                 {what, ": CNT_MATCHES after the row sweep"});
      wait_drained(20000, what);
      check_counters(what);
    end
    note($sformatf("BIST starts cut by a core reset, offset:response/TABLES_VALID:%s", outcomes));
  endtask

  // ------------------------------------------------------------------------
  //  Run groups, one process each, which keeps every process short to build
  // ------------------------------------------------------------------------
  bit run_started = 1'b0;
  bit run_finished = 1'b0;

  initial begin
    wait (run_started);
    case (test_name)
      "workload": run_workload(0);
      "partial":  run_workload(3);
      "idle":     run_idle();
      default:    ;
    endcase
    if (test_name inside {"workload", "partial", "idle"}) run_finished = 1'b1;
  end

  initial begin
    wait (run_started);
    if (test_name == "out_stall") begin
      run_out_stall();
      run_arbitration();
      run_flag_bounds();
      run_flag_out_stall();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "history") begin
      run_history();
      run_guard();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "filters") begin
      run_bursts();
      run_tight_filter();
      run_dense_filter();
      run_counters();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "tables") begin
      run_tables();
      run_drain();
      run_drain_race();
      run_drained_status();
      run_flag_write_edges();
      run_flag_startup();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "resets") begin
      run_resets();
      run_flag_core_resets('{4, 5, 2, 3});
      run_flag_ctl_resets();
      run_bist_cut();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "bist") begin
      run_bist();
      run_flag_bist();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "random") begin
      run_random();
      run_finished = 1'b1;
    end
  end

  initial begin
    model = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    bench_random = new(64'(seed) * 64'd1000003 + 64'd17);

    // test_mode, if asked, is set before the resets and held
    begin
      int mode;
      if ($value$plusargs("test_mode=%d", mode)) test_mode = (mode != 0);
    end

    // both resets from time 0
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    core_steps(12);
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    restart_access_counts();
    checks_on = 1'b1;
    read_check(ADDR_ID, '1, ID_VALUE, "ID");
    read_check(ADDR_CTRL, 32'h3, 32'h0, "CTRL after reset");
    begin
      logic [31:0] value;
      read_expect(ADDR_CONFIG, value, OKAY, "CONFIG");
      contexts = int'(value[1:0]);
      if (contexts < 1 || contexts > 3) fail($sformatf("CONFIG gives %0d DFA contexts", contexts));
    end
    note($sformatf("run %s seed %0d, %0d DFA contexts, core period %0.3f ns, test_mode %b", test_name, seed, contexts,
                   period_ns, test_mode));

    case (test_name)
      "workload", "partial", "idle", "out_stall", "history", "filters", "tables", "resets", "bist", "random": ;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    run_started = 1'b1;
    wait (run_finished);

    check_counts_seen();
    if (!failed) begin
      $display("FIGURE cycles %0d", cycle);
      note($sformatf("STATUS reads: %0d with BACKPRESSURE checked, %0d of them set; %0d refusals while enabled",
                     status_reads_checked, status_reads_flagged, backpressure.refusals));
      note($sformatf("DFA reads beyond the minimum: at most %0d, with %0d allowed", dfa_extra_max,
                     dfa_extra_allowed));
      $display("%s: %0d beats, %0d match records, %0d commits", test_name, accepted_beats, records_received, commits_done);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
