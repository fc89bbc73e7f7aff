// ============================================================================
//  jspf_extra_tb.sv
//  Drain, status, filter and arbitration checks
// ============================================================================

module jspf_extra_tb;

  import jspf_model_pkg::*;
  import jspf_stimulus_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ------------------------------------------------------------------------
  //  Register map
  // ------------------------------------------------------------------------
  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_CTRL        = 8'h04;
  localparam logic [7:0] ADDR_STATUS      = 8'h08;
  localparam logic [7:0] ADDR_CONFIG      = 8'h0C;
  localparam logic [7:0] ADDR_TBL_SELECT  = 8'h10;
  localparam logic [7:0] ADDR_TBL_ADDR    = 8'h14;
  localparam logic [7:0] ADDR_TBL_COUNT   = 8'h18;
  localparam logic [7:0] ADDR_TBL_DATA0   = 8'h20;
  localparam logic [7:0] ADDR_TBL_COMMIT  = 8'h30;
  localparam logic [7:0] ADDR_BIST_START  = 8'h34;
  localparam logic [7:0] ADDR_CNT_BEATS   = 8'h40;
  localparam logic [7:0] ADDR_CNT_CAND    = 8'h44;
  localparam logic [7:0] ADDR_CNT_CONF    = 8'h48;
  localparam logic [7:0] ADDR_CNT_MATCHES = 8'h4C;

  localparam logic [31:0] ID_VALUE = 32'h4A53_5046;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int STATUS_DRAINED     = 0;
  localparam int STATUS_RECORD_OPEN = 1;
  localparam int STATUS_CORE_RESET  = 2;
  localparam int STATUS_BIST_BUSY   = 3;
  localparam int STATUS_BIST_DONE   = 4;

  // output ready modes
  localparam int OUT_ALWAYS = 0;
  localparam int OUT_STALL  = 1;
  localparam int OUT_RANDOM = 2;
  localparam int OUT_PERIOD = 3;
  localparam int OUT_MANUAL = 4;

  // accepting sink state of every table set here
  localparam int SINK_STATE = 9;

  // ------------------------------------------------------------------------
  //  Clocks: ctl_clk rises with every second core_clk rising edge
  // ------------------------------------------------------------------------
  real    period_ns = 1.0;
  logic   core_clk = 1'b0;
  logic   ctl_clk = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
      if (core_clk) ctl_clk = ~ctl_clk;
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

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
  string      test_name = "drain";
  int         seed = 1;
  int         contexts = 2;
  jspf_model  model;
  jspf_random bench_random;
  longint     watchdog_limit = 600000;
  bit         checks_on = 1'b0;

  function automatic void fail(input string message);
    $display("BENCH FAIL %s: %s (core cycle %0d, %0t)", test_name, message, cycle, $realtime);
    $finish;
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // watchdog
  always @(posedge core_clk) begin
    if (cycle >= watchdog_limit) fail($sformatf("watchdog expired after %0d core cycles", watchdog_limit));
  end

  task automatic core_steps(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // one point per ctl_clk cycle, half a core period after its rising edge
  task automatic ctl_step();
    do @(negedge core_clk); while (ctl_clk !== 1'b1);
  endtask

  task automatic ctl_steps(input int count);
    repeat (count) ctl_step();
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

  // acceptance order of expected records
  longint record_sequence [logic [63:0]];
  longint next_sequence = 0;

  function automatic void take_beat(input beat_t beat);
    model.accept_beat(beat.data, beat.keep, beat.last, beat.user);
    foreach (model.last_records[i]) begin
      if (!record_sequence.exists(model.last_records[i])) begin
        record_sequence[model.last_records[i]] = next_sequence;
        next_sequence++;
      end
    end
    accepted_beats++;
  endfunction

  always @(negedge core_clk) begin
    if (!driver_manual) begin
      if (!driver_holding && beat_queue.size() > 0 &&
          !(pause_after_beats >= 0 && accepted_beats >= pause_after_beats)) begin
        current_beat = beat_queue.pop_front();
        gap_left = current_beat.gap;
        driver_holding = 1'b1;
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
  longint      transfer_cycle = -1;
  string       take_message;

  // overtakes: younger records transferred before an older one
  longint      transferred_sequences [$];
  int          overtake_max = 0;
  logic [63:0] overtake_worst = '0;
  bit          received [logic [63:0]];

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
    if (checks_on && core_rst_n) begin
      if (out_pending && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== out_pending_data))
        fail($sformatf("m_axis record %h withdrawn or changed before tready", out_pending_data));
      if (m_axis_tvalid === 1'b1 && m_axis_tlast !== 1'b1) fail("m_axis_tlast low on a match record");
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        record = m_axis_tdata;
        take_message = model.take(record);
        if (take_message != "") fail(take_message);
        count_overtakes(record);
        received[record] = 1'b1;
        records_received++;
        transfer_cycle = cycle + 1;
        out_pending = 1'b0;
      end
      else begin
        out_pending = (m_axis_tvalid === 1'b1);
        out_pending_data = m_axis_tdata;
      end
    end
  end

  // ------------------------------------------------------------------------
  //  AXI4-Lite master, stepping once per ctl_clk cycle
  // ------------------------------------------------------------------------
  int axil_timeout = 4000;

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response);
    bit aw_done;
    bit w_done;
    int step;
    aw_done = 0;
    w_done = 0;
    step = 0;
    response = 2'b11;
    while (!(aw_done && w_done)) begin
      ctl_step();
      s_axil_bready = 1'b0;
      s_axil_awaddr = address;
      s_axil_wdata = data;
      s_axil_wstrb = strobe;
      s_axil_awvalid = !aw_done;
      s_axil_wvalid = !w_done;
      if (s_axil_bvalid === 1'b1) fail($sformatf("write response before the write to %h was taken", address));
      if (s_axil_awvalid && s_axil_awready === 1'b1) aw_done = 1;
      if (s_axil_wvalid && s_axil_wready === 1'b1) w_done = 1;
      step++;
      if (step > axil_timeout) fail($sformatf("write to %h not taken", address));
    end
    wait_write_response(address, response);
  endtask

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
        break;
      end
      step++;
      if (step > axil_timeout) fail($sformatf("no write response from %h", address));
    end
    ctl_step();
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    int step;
    step = 0;
    data = '0;
    response = 2'b11;
    forever begin
      ctl_step();
      s_axil_rready = 1'b0;
      s_axil_araddr = address;
      s_axil_arvalid = 1'b1;
      if (s_axil_rvalid === 1'b1) fail($sformatf("read data before the read of %h was taken", address));
      step++;
      if (step > axil_timeout) fail($sformatf("read of %h not taken", address));
      if (s_axil_arready === 1'b1) break;
    end
    step = 0;
    forever begin
      ctl_step();
      s_axil_arvalid = 1'b0;
      s_axil_rready = 1'b1;
      if (s_axil_rvalid === 1'b1) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
        break;
      end
      step++;
      if (step > axil_timeout) fail($sformatf("no read data from %h", address));
    end
    ctl_step();
    s_axil_rready = 1'b0;
  endtask

  task automatic write_expect(input logic [7:0] address, input logic [31:0] data, input logic [1:0] expected,
                              input string what);
    logic [1:0] response;
    axil_write(address, data, 4'b1111, response);
    if (response != expected)
      fail($sformatf("%s: write %h to %h gave response %b, expected %b", what, data, address, response, expected));
  endtask

  task automatic read_check(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    logic [1:0]  response;
    axil_read(address, data, response);
    if (response != OKAY) fail($sformatf("%s: read of %h gave response %b", what, address, response));
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    logic [1:0] response;
    axil_read(ADDR_STATUS, status, response);
    if (response != OKAY) fail("STATUS read refused");
  endtask

  task automatic set_ctrl(input bit enable, input bit tables_valid);
    write_expect(ADDR_CTRL, {30'h0, tables_valid, enable}, OKAY, "CTRL");
  endtask

  // ------------------------------------------------------------------------
  //  Table loading
  // ------------------------------------------------------------------------
  int          shadow_select = -1;
  int          shadow_address = -1;
  int          shadow_count = -1;
  logic [31:0] shadow_data [4];
  bit          shadow_data_known [4] = '{0, 0, 0, 0};

  task automatic set_table_registers(input int table_select, input int address, input int count,
                                     input row_t data, input int words);
    if (shadow_select != table_select) begin
      write_expect(ADDR_TBL_SELECT, 32'(table_select), OKAY, "TBL_SELECT");
      shadow_select = table_select;
    end
    if (shadow_address != address) begin
      write_expect(ADDR_TBL_ADDR, 32'(address), OKAY, "TBL_ADDR");
      shadow_address = address;
    end
    if (shadow_count != count) begin
      write_expect(ADDR_TBL_COUNT, 32'(count), OKAY, "TBL_COUNT");
      shadow_count = count;
    end
    for (int word = 0; word < words; word++) begin
      if (!shadow_data_known[word] || shadow_data[word] != data[32 * word +: 32]) begin
        write_expect(ADDR_TBL_DATA0 + 8'(4 * word), data[32 * word +: 32], OKAY, "TBL_DATA");
        shadow_data[word] = data[32 * word +: 32];
        shadow_data_known[word] = 1'b1;
      end
    end
  endtask

  function automatic int row_words(input int table_select);
    return (table_select == TABLE_HASH || table_select == TABLE_CLASS) ? 2 : 4;
  endfunction

  // the model takes the rows only on OKAY
  task automatic commit_rows(input int table_select, input int address, input int count, input row_t data,
                             input logic [1:0] expected, input string what);
    logic [1:0] response;
    set_table_registers(table_select, address, count, data, row_words(table_select));
    axil_write(ADDR_TBL_COMMIT, 32'h1, 4'b1111, response);
    if (response == OKAY) begin
      model.tables.commit(table_select, address, count, data);
      shadow_address = (address + count + 1) & 255;
    end
    if (response != expected)
      fail($sformatf("%s: commit to table %0d rows %0d+%0d answered %b, expected %b", what, table_select,
                     address, count, response, expected));
  endtask

  task automatic load_tables(jspf_tables target);
    row_t value;
    for (int table_select = TABLE_HASH; table_select <= TABLE_ACCEPT; table_select++) begin
      int rows;
      int start;
      rows = target.row_count(table_select);
      start = 0;
      while (start < rows) begin
        int length;
        value = target.get_row(table_select, start);
        length = 1;
        while (start + length < rows && target.get_row(table_select, start + length) == value) length++;
        if (model.tables.get_row(table_select, start) != value || length > 1 ||
            model.tables.get_row(table_select, start + length - 1) != value) begin
          commit_rows(table_select, start, length - 1, value, OKAY, "table load");
        end
        start += length;
      end
    end
    for (int table_select = TABLE_HASH; table_select <= TABLE_ACCEPT; table_select++) begin
      for (int row = 0; row < target.row_count(table_select); row++) begin
        if (model.tables.get_row(table_select, row) != target.get_row(table_select, row))
          fail($sformatf("table %0d row %0d differs after load", table_select, row));
      end
    end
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
    read_check(ADDR_CNT_BEATS, '1, 32'(model.beats), {what, ": CNT_BEATS"});
    read_check(ADDR_CNT_CAND, '1, 32'(model.candidates), {what, ": CNT_CANDIDATES"});
    read_check(ADDR_CNT_CONF, '1, 32'(model.confirmed), {what, ": CNT_CONFIRMED"});
    read_check(ADDR_CNT_MATCHES, '1, 32'(records_received), {what, ": CNT_MATCHES"});
  endtask

  // a drained engine holds no match: the first DRAINED = 1 finds nothing missing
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
  endtask

  task automatic drain_and_check(input string what);
    set_ctrl(1'b0, 1'b1);
    wait_drained(60000, what);
    check_counters(what);
  endtask

  // ------------------------------------------------------------------------
  //  Tables built from literals
  // ------------------------------------------------------------------------
  // DFA: every state goes to the accepting sink
  function automatic void set_sink_dfa(jspf_tables tables);
    row_t row;
    for (int c = 0; c < 16; c++) row[8 * c +: 8] = 8'(SINK_STATE);
    for (int state = 0; state < 256; state++) tables.dfa_rows[state] = row;
    foreach (tables.class_rows[i]) tables.class_rows[i] = '0;
    tables.accept_rows[0] = '0;
    tables.accept_rows[1] = '0;
    tables.accept_rows[0][SINK_STATE] = 1'b1;
  endfunction

  logic [63:0] literal_bytes [$];
  int          literal_lengths [$];
  int          literal_buckets [$];
  int          literal_rules [$];
  int          bucket_min_length [8];

  // literal-derived masks, as tight as the candidate rule allows
  function automatic void build_tight_tables(jspf_tables tables, jspf_random random, input int minimum [8],
                                             input int count_low, input int count_high, input int replay_mode);
    bit          used [256];
    logic [63:0] bytes;
    logic [4:0]  confirm;
    logic [7:0]  hash;
    int          length;
    int          count;
    int          replay;
    tables.clear();
    set_sink_dfa(tables);
    literal_bytes.delete();
    literal_lengths.delete();
    literal_buckets.delete();
    literal_rules.delete();
    foreach (used[i]) used[i] = 0;
    for (int h = 0; h < 256; h++) tables.hash_rows[h] = '1;
    for (int b = 0; b < 8; b++) begin
      bucket_min_length[b] = minimum[b];
      for (int k = minimum[b] - 3; k < 8; k++) begin
        for (int h = 0; h < 256; h++) tables.hash_rows[h][8 * b + k] = 1'b0;
      end
      count = random.between(count_low, count_high);
      for (int n = 0; n < count; n++) begin
        length = (n == 0) ? minimum[b] : random.between(minimum[b], 8);
        bytes = '0;
        for (int i = 0; i < length; i++) bytes[8 * i +: 8] = 8'(random.next());
        confirm = confirm_hash(bytes[7:0], bytes[15:8], bytes[23:16], bytes[31:24]);
        if (!used[{b[2:0], confirm}]) begin
          used[{b[2:0], confirm}] = 1;
          case (replay_mode)
            0:       replay = 0;
            1:       replay = random.percent(50) ? 0 : 64;
            3:       replay = 64;
            default: replay = random.below(128);
          endcase
          tables.lit_rows[{b[2:0], confirm}] = lit_row(bytes, length, 16'h100 + literal_bytes.size(), SINK_STATE, replay);
          for (int k = 0; k <= length - 4; k++) begin
            hash = filter_hash(bytes[8 * k +: 8], bytes[8 * (k + 1) +: 8], bytes[8 * (k + 2) +: 8],
                               bytes[8 * (k + 3) +: 8]);
            tables.hash_rows[hash][8 * b + k] = 1'b0;
          end
          literal_rules.push_back(16'h100 + literal_bytes.size());
          literal_bytes.push_back(bytes);
          literal_lengths.push_back(length);
          literal_buckets.push_back(b);
        end
      end
    end
  endfunction

  // literal bytes in stream order, oldest first
  function automatic void push_literal(jspf_builder builder, input int pick);
    for (int i = literal_lengths[pick] - 1; i >= 0; i--) builder.record_bytes.push_back(literal_bytes[pick][8 * i +: 8]);
  endfunction

  function automatic void push_random(jspf_builder builder, input int count);
    repeat (count) builder.record_bytes.push_back(8'(builder.random.next()));
  endfunction

  // planted records that must arrive
  logic [63:0] planted [$];

  function automatic void plant(jspf_builder builder, input int pick);
    int end_offset;
    push_literal(builder, pick);
    end_offset = builder.record_bytes.size() - 1;
    planted.push_back({builder.record_tag, 16'(literal_rules[pick]), 32'(end_offset)});
  endfunction

  task automatic check_planted(input string what);
    int missing;
    missing = 0;
    foreach (planted[i]) begin
      if (!received.exists(planted[i])) begin
        if (missing < 4) note($sformatf("%s: planted record %h not received", what, planted[i]));
        missing++;
      end
    end
    if (missing != 0) fail($sformatf("%s: %0d of %0d planted literal records not received", what, missing, planted.size()));
    note($sformatf("%s: all %0d planted literal records received", what, planted.size()));
  endtask

  // ------------------------------------------------------------------------
  //  Timed commit: the write completes 2 * delay core edges after the last
  //  beat is accepted
  // ------------------------------------------------------------------------
  task automatic timed_write_after_beat(input logic [7:0] address, input logic [31:0] data, input beat_t beat,
                                        input int delay, output logic [1:0] response, output longint beat_edge,
                                        output longint write_edge);
    longint start;
    longint write_cycle;
    longint beat_cycle;
    bit     aw_done;
    bit     beat_done;
    int     steps;

    // drive by hand from a ctl_clk point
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
        fail("commit trial: AW and W taken at different edges");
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
      if (steps > 400) fail("commit trial: write or beat not taken");
    end
    s_axis_tvalid = 1'b0;
    driver_manual = 1'b0;
    wait_write_response(address, response);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
  endtask

  // ---------------------------------------------------------------- drain
  // Second review case 4: a commit or BIST start taken while the last beat of
  // the stream is still inside the engine is refused and changes nothing.
  task automatic run_drain();
    jspf_builder builder;
    int          minimum [8];
    int          trap_bucket;
    beat_t       record_beats [$];
    beat_t       last_beat;
    beat_t       warm [$];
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
    int          trial;
    int          pick;

    builder = new(64'(seed) + 64'd1201);
    minimum = '{8, 8, 7, 6, 5, 4, 8, 8};
    build_tight_tables(builder.tables, builder.random, minimum, 3, 5, 3);

    // bucket 7 fires only on rows that a trap commit clears
    trap_bucket = 7;
    for (int l = literal_bytes.size() - 1; l >= 0; l--) begin
      if (literal_buckets[l] == trap_bucket) begin
        literal_bytes.delete(l);
        literal_lengths.delete(l);
        literal_buckets.delete(l);
        literal_rules.delete(l);
      end
    end
    for (int h = 0; h < 256; h++) begin
      builder.tables.hash_rows[h][8 * trap_bucket +: 8] = 8'h01;
    end
    for (int c = 0; c < 32; c++) builder.tables.lit_rows[{3'(trap_bucket), 5'(c)}] = '0;
    load_tables(builder.tables);
    set_ctrl(1'b1, 1'b1);
    out_mode = OUT_RANDOM;
    out_percent = 60;

    // warm traffic
    for (int r = 0; r < 6; r++) begin
      builder.begin_record(16'hD000 + 16'(r));
      for (int i = 0; i < 12; i++) begin
        push_random(builder, builder.random.between(3, 30));
        plant(builder, builder.random.below(literal_bytes.size()));
      end
      builder.end_record();
    end
    total = accepted_beats + builder.beats.size();
    send_beats(builder.beats);
    builder.beats.delete();
    wait_sent(total, 40000, "drain warm traffic");

    // long job in the last beat: commits and BIST starts up to 40 edges later
    trial = 0;
    for (int delay = 0; delay <= 20; delay++) begin
      for (int kind = 0; kind < 2; kind++) begin
        // record ending on an 8-byte literal with replay 64
        do pick = builder.random.below(literal_bytes.size());
        while (literal_lengths[pick] != 8);
        builder.begin_record(16'hD100 + 16'(trial));
        push_random(builder, 80 + builder.random.below(4));
        plant(builder, pick);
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
          // a commit taken early would clear the accept flag of the job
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

    // clean last beat: a commit taken early would make it a candidate
    for (int delay = 0; delay <= 1; delay++) begin
      for (int kind = 0; kind < 2; kind++) begin
        builder.begin_record(16'hD200 + 16'(delay * 2 + kind));
        push_random(builder, 40 + builder.random.below(4));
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

        // the literal row is ready, the hash row keeps the beat clean
        set_ctrl(1'b0, 1'b1);
        wait_drained(20000, "before the clean trial");
        commit_rows(TABLE_LIT, {3'(trap_bucket), trap_confirm}, 0,
                    lit_row(trap_bytes, 8, 16'h7700 + delay * 2 + kind, SINK_STATE, 0), OKAY, "trap literal");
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

        // drained: the same commit is now taken and used
        commit_rows(TABLE_HASH, trap_hash, 0, {64'h0, new_row}, OKAY, "commit once drained");
        read_check(ADDR_TBL_ADDR, 32'hFF, 32'((trap_hash + 1) & 255), "TBL_ADDR after a commit");
        set_ctrl(1'b1, 1'b1);
        total = records_received;
        builder.begin_record(16'hD300 + 16'(delay * 2 + kind));
        foreach (record_beats[i]) begin
          beat_t beat;
          beat = record_beats[i];
          beat.user = 16'hD300 + 16'(delay * 2 + kind);
          builder.beats.push_back(beat);
        end
        last_beat.user = 16'hD300 + 16'(delay * 2 + kind);
        builder.beats.push_back(last_beat);
        send_beats(builder.beats);
        builder.beats.delete();
        set_ctrl(1'b0, 1'b1);
        wait_drained(20000, "proof record");
        if (records_received == total) fail("committed trap row gives no match");
        commit_rows(TABLE_HASH, trap_hash, 0, {64'h0, old_row}, OKAY, "trap row restore");
      end
    end

    // traffic again, every match checked
    set_ctrl(1'b1, 1'b1);
    for (int r = 0; r < 4; r++) begin
      builder.begin_record(16'hD400 + 16'(r));
      for (int i = 0; i < 10; i++) begin
        push_random(builder, builder.random.between(0, 20));
        plant(builder, builder.random.below(literal_bytes.size()));
      end
      builder.end_record();
    end
    total = accepted_beats + builder.beats.size();
    send_beats(builder.beats);
    builder.beats.delete();
    wait_sent(total, 40000, "drain final traffic");
    drain_and_check("drain");
    check_planted("drain");
  endtask

  // ---------------------------------------------------------------- drain_race
  // The last record sits in the m_axis register; it leaves one or two edges
  // after a commit is taken. DRAINED was 0 as the write was taken.
  task automatic run_drain_race();
    jspf_builder builder;
    int          minimum [8];
    logic [1:0]  response;
    longint      total;
    longint      write_edge;
    int          step;
    bit          done;

    builder = new(64'(seed) + 64'd1301);
    minimum = '{8, 8, 8, 8, 8, 8, 8, 8};
    build_tight_tables(builder.tables, builder.random, minimum, 2, 3, 0);
    load_tables(builder.tables);
    for (int lag = -2; lag <= 2; lag++) begin
      set_ctrl(1'b1, 1'b1);
      out_mode = OUT_MANUAL;
      out_ready_cycle = -1;
      builder.begin_record(16'hE000 + 16'(lag + 2));
      push_random(builder, 20);
      plant(builder, 0);
      push_random(builder, 8);
      builder.end_record();
      total = accepted_beats + builder.beats.size();
      send_beats(builder.beats);
      builder.beats.delete();
      wait_sent(total, 20000, "race record");
      set_ctrl(1'b0, 1'b1);
      core_steps(300);
      if (m_axis_tvalid !== 1'b1) fail("race: no record held at the output");
      read_check(ADDR_STATUS, 32'h1, 32'h0, "STATUS with a record at the output");
      set_table_registers(TABLE_ACCEPT, 0, 1, model.tables.get_row(TABLE_ACCEPT, 0), 4);

      // write taken at write_edge, record leaves at write_edge + lag
      ctl_step();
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
      if (transfer_cycle != write_edge + lag) fail($sformatf("race: record left at edge %0d, planned %0d",
                                                            transfer_cycle, write_edge + lag));
      note($sformatf("race: record leaves %0d edges after the commit is taken: %s", lag,
                     response == OKAY ? "OKAY" : "SLVERR"));
      if (lag > 0 && response != SLVERR)
        fail($sformatf("commit taken at edge %0d while the m_axis register held a record until edge %0d answered %b",
                       write_edge, write_edge + lag, response));
      if (lag < 0 && response != OKAY)
        fail($sformatf("commit taken at edge %0d on an engine drained since edge %0d answered %b",
                       write_edge, write_edge + lag, response));
      if (response == OKAY) shadow_address = (shadow_address + 2) & 255;
      out_mode = OUT_ALWAYS;
      wait_drained(20000, "race");
    end
    drain_and_check("drain_race");
    check_planted("drain_race");
  endtask

  // ---------------------------------------------------------------- drained_status
  task automatic expect_status(input logic [31:0] mask, input logic [31:0] value, input int reads,
                               input string what);
    repeat (reads) begin
      read_check(ADDR_STATUS, mask, value, what);
      ctl_steps(bench_random.between(0, 30));
    end
  endtask

  task automatic run_drained_status();
    jspf_builder builder;
    int          minimum [8];
    beat_t       record_beats [$];
    longint      total;
    logic [31:0] status;

    builder = new(64'(seed) + 64'd1401);
    minimum = '{4, 5, 6, 7, 8, 4, 6, 8};
    build_tight_tables(builder.tables, builder.random, minimum, 2, 4, 2);

    // from reset: stopped and empty
    expect_status(32'h7, 32'h1, 3, "STATUS after reset");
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
      push_random(builder, builder.random.between(0, 12));
      plant(builder, builder.random.below(literal_bytes.size()));
    end
    builder.end_record();
    total = accepted_beats + builder.beats.size();
    send_beats(builder.beats);
    builder.beats.delete();
    wait_sent(total, 20000, "status traffic");
    core_steps(2000);
    check_no_missing("status traffic");
    expect_status(32'h3, 32'h0, 6, "STATUS with ingress open after traffic");

    // a record held open: RECORD_OPEN 1, DRAINED 0, with ENABLE 1 and 0
    builder.begin_record(16'hA001);
    push_random(builder, 90);
    plant(builder, 0);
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

    // stopping an idle engine: DRAINED at the first read after the response
    set_ctrl(1'b0, 1'b1);
    read_check(ADDR_STATUS, 32'h7, 32'h1, "first STATUS after clearing ENABLE on an idle engine");
    set_ctrl(1'b1, 1'b1);
    read_check(ADDR_STATUS, 32'h7, 32'h0, "first STATUS after setting ENABLE");
    set_ctrl(1'b1, 1'b0);
    read_check(ADDR_STATUS, 32'h7, 32'h1, "first STATUS after clearing TABLES_VALID on an idle engine");
    set_ctrl(1'b1, 1'b1);
    read_check(ADDR_STATUS, 32'h7, 32'h0, "first STATUS after setting TABLES_VALID");

    // stopping with work inside: DRAINED rises only once the engine is empty
    out_mode = OUT_STALL;
    builder.begin_record(16'hA002);
    for (int i = 0; i < 6; i++) begin
      push_random(builder, 30);
      plant(builder, builder.random.below(literal_bytes.size()));
    end
    builder.end_record();
    total = accepted_beats + builder.beats.size();
    send_beats(builder.beats);
    builder.beats.delete();
    wait_sent(total, 20000, "stalled traffic");
    core_steps(400);
    expect_status(32'h3, 32'h0, 3, "STATUS with records held and ingress open");
    set_ctrl(1'b0, 1'b1);
    expect_status(32'h3, 32'h0, 3, "STATUS with records held and ENABLE 0");
    out_mode = OUT_RANDOM;
    out_percent = 30;
    wait_drained(20000, "stalled traffic");
    expect_status(32'h7, 32'h1, 3, "STATUS after draining");
    check_counters("drained_status");
    check_planted("drained_status");
  endtask

  // ---------------------------------------------------------------- tight_filter
  task automatic run_tight_filter();
    jspf_builder builder;
    int          minimum [8];
    int          tag;
    int          pick;
    int          other;
    logic [7:0]  value;
    longint      total;

    for (int phase = 0; phase < 2; phase++) begin
      builder = new(64'(seed) * 64'd31 + 64'(phase) + 64'd1501);
      if (phase == 0) minimum = '{4, 5, 6, 7, 8, 4, 5, 6};
      else minimum = '{8, 7, 6, 5, 4, 8, 7, 4};
      build_tight_tables(builder.tables, builder.random, minimum, 3, 6, 2);
      if (phase == 1) begin
        set_ctrl(1'b0, 1'b1);
        wait_drained(40000, "tight phase change");
      end
      load_tables(builder.tables);
      note($sformatf("tight phase %0d: %0d literals", phase, literal_bytes.size()));
      tag = 16'hB000 + phase * 16'h800;

      // each literal at every alignment, from record start, at record end
      foreach (literal_bytes[l]) begin
        for (int prefix = 0; prefix < 8; prefix++) begin
          builder.begin_record(16'(tag));
          tag++;
          push_random(builder, prefix);
          plant(builder, l);
          push_random(builder, (prefix * 3 + l) % 6);
          builder.end_record();
        end
      end

      // long records: literals at random spacing, back to back and near misses
      for (int r = 0; r < 6; r++) begin
        builder.begin_record(16'(tag));
        tag++;
        for (int i = 0; i < 40; i++) begin
          pick = builder.random.below(literal_bytes.size());
          case (builder.random.below(6))
            0: plant(builder, pick);
            1: begin
              plant(builder, pick);
              plant(builder, builder.random.below(literal_bytes.size()));
            end
            2: begin
              // one byte changed
              other = builder.random.below(literal_lengths[pick]);
              for (int j = literal_lengths[pick] - 1; j >= 0; j--) begin
                value = literal_bytes[pick][8 * j +: 8];
                if (j == other) value = value ^ 8'(1 << builder.random.below(8));
                builder.record_bytes.push_back(value);
              end
            end
            3: begin
              // literal without its first or last byte
              for (int j = literal_lengths[pick] - 1; j >= 1; j--) builder.record_bytes.push_back(literal_bytes[pick][8 * j +: 8]);
              push_random(builder, 1);
              for (int j = literal_lengths[pick] - 2; j >= 0; j--) builder.record_bytes.push_back(literal_bytes[pick][8 * j +: 8]);
            end
            default: plant(builder, pick);
          endcase
          push_random(builder, builder.random.between(0, 9));
        end
        builder.end_record();
      end

      // literals cut by a record end: no match across records
      for (int r = 0; r < 12; r++) begin
        pick = builder.random.below(literal_bytes.size());
        other = builder.random.between(1, literal_lengths[pick] - 1);
        builder.begin_record(16'(tag));
        tag++;
        push_random(builder, builder.random.between(0, 6));
        for (int j = literal_lengths[pick] - 1; j >= other; j--) builder.record_bytes.push_back(literal_bytes[pick][8 * j +: 8]);
        builder.end_record();
        builder.begin_record(16'(tag));
        tag++;
        for (int j = other - 1; j >= 0; j--) builder.record_bytes.push_back(literal_bytes[pick][8 * j +: 8]);
        push_random(builder, builder.random.between(0, 6));
        plant(builder, pick);
        builder.end_record();
      end

      // bubbles on some beats
      foreach (builder.beats[i]) builder.beats[i].gap = builder.random.percent(15) ? builder.random.between(1, 4) : 0;
      set_ctrl(1'b1, 1'b1);
      out_mode = (phase == 0) ? OUT_ALWAYS : OUT_RANDOM;
      out_percent = 50;
      total = accepted_beats + builder.beats.size();
      send_beats(builder.beats);
      builder.beats.delete();
      wait_sent(total, 100000, "tight filter traffic");
    end
    drain_and_check("tight_filter");
    check_planted("tight_filter");
    if (model.confirmed != records_received) fail("every confirmed literal should give a record");
    note($sformatf("tight_filter: %0d candidates, %0d confirmed", model.candidates, model.confirmed));
  endtask

  // ---------------------------------------------------------------- dense_filter
  // Mask bits at every end offset in use, so each shift-or term decides
  // candidates; 1- and 2-byte literals make candidates visible as records.
  task automatic run_dense_filter();
    jspf_builder builder;
    logic [7:0]  alphabet [4];
    int          length;
    int          percent;
    longint      total;
    logic [63:0] bytes;

    for (int phase = 0; phase < 3; phase++) begin
      builder = new(64'(seed) * 64'd37 + 64'(phase) + 64'd1601);
      builder.tables.clear();
      set_sink_dfa(builder.tables);
      percent = (phase == 0) ? 20 : (phase == 1) ? 12 : 30;
      foreach (alphabet[i]) alphabet[i] = 8'(builder.random.next());
      for (int h = 0; h < 256; h++) begin
        for (int bit_index = 0; bit_index < 64; bit_index++) builder.tables.hash_rows[h][bit_index] = builder.random.percent(percent);
      end
      for (int row = 0; row < 256; row++) begin
        length = builder.random.between(1, 2);
        bytes = '0;
        for (int i = 0; i < length; i++) bytes[8 * i +: 8] = alphabet[builder.random.below(4)];
        builder.tables.lit_rows[row] = lit_row(bytes, length, 16'h2000 + row, SINK_STATE, builder.random.below(10));
      end
      if (phase > 0) begin
        set_ctrl(1'b0, 1'b1);
        wait_drained(60000, "dense phase change");
      end
      load_tables(builder.tables);
      for (int r = 0; r < 14; r++) begin
        builder.begin_record(16'hC000 + 16'(phase * 256 + r));
        length = builder.random.between(1, 260);
        for (int i = 0; i < length; i++) begin
          if (builder.random.percent(75)) builder.record_bytes.push_back(alphabet[builder.random.below(4)]);
          else push_random(builder, 1);
        end
        builder.end_record();
      end
      foreach (builder.beats[i]) builder.beats[i].gap = builder.random.percent(10) ? builder.random.between(1, 3) : 0;
      set_ctrl(1'b1, 1'b1);
      out_mode = (phase == 1) ? OUT_RANDOM : OUT_ALWAYS;
      out_percent = 70;
      total = accepted_beats + builder.beats.size();
      send_beats(builder.beats);
      builder.beats.delete();
      wait_sent(total, 100000, "dense traffic");
      note($sformatf("dense phase %0d: %0d candidates, %0d confirmed so far", phase, model.candidates, model.confirmed));
    end
    drain_and_check("dense_filter");
  endtask

  // ---------------------------------------------------------------- arbitration
  // Both contexts finish jobs close together while the output takes a record
  // now and then. Jobs leave dispatch in candidate order (specification
  // sections 2.5 and 2.7) and records enter the match FIFO as their jobs
  // finish (section 2.8), so a younger record passes an older one only by
  // finishing first on another context. The older record's context runs at
  // most the job ahead of it and its own, each within 80 cycles of work
  // (section 2.7), while another context needs at least 8 cycles for a job of
  // an 8-byte literal. Bound per other context: 2 * ceil(80 / 8), plus a tie
  // and a pick in flight.
  task automatic run_arbitration();
    jspf_builder builder;
    int          minimum [8];
    int          bound;
    longint      total;
    longint      limit;
    int          mode_step;

    bound = (contexts - 1) * (2 * ((80 + 7) / 8) + 2);
    builder = new(64'(seed) + 64'd1701);
    minimum = '{8, 8, 8, 8, 8, 8, 8, 8};
    for (int phase = 0; phase < 2; phase++) begin
      build_tight_tables(builder.tables, builder.random, minimum, 3, 4, phase);
      if (phase == 1) begin
        set_ctrl(1'b0, 1'b1);
        wait_drained(60000, "arbitration phase change");
      end
      load_tables(builder.tables);
      for (int r = 0; r < 10; r++) begin
        builder.begin_record(16'hF000 + 16'(phase * 256 + r));
        while (builder.record_bytes.size() < 600) begin
          push_random(builder, builder.random.between(10, 30));
          plant(builder, builder.random.below(literal_bytes.size()));
        end
        builder.end_record();
      end
      set_ctrl(1'b1, 1'b1);
      total = accepted_beats + builder.beats.size();
      send_beats(builder.beats);
      builder.beats.delete();

      // output: one record in 20 cycles, random duty, stalls and bursts
      mode_step = 0;
      limit = cycle + 200000;
      while (accepted_beats < total) begin
        case (mode_step % 4)
          0: begin out_mode = OUT_PERIOD; out_period = 20; end
          1: begin out_mode = OUT_RANDOM; out_percent = 25; end
          2: begin out_mode = OUT_PERIOD; out_period = 13; end
          default: begin out_mode = (mode_step % 8 == 3) ? OUT_STALL : OUT_ALWAYS; end
        endcase
        core_steps((mode_step % 4 == 3) ? 150 : 2500);
        mode_step++;
        if (cycle > limit) fail("arbitration traffic did not finish");
      end
      out_mode = OUT_PERIOD;
      out_period = 20;
      note($sformatf("arbitration phase %0d: %0d records so far, most younger records passing one: %0d (bound %0d)",
                     phase, records_received, overtake_max, bound));
    end
    drain_and_check("arbitration");
    check_planted("arbitration");
    note($sformatf("arbitration: most younger records passing one record: %0d (record %h), bound %0d",
                   overtake_max, overtake_worst, bound));
    if (overtake_max > bound)
      fail($sformatf("record %h left after %0d younger records, more than %0d: a context is starved",
                     overtake_worst, overtake_max, bound));
  endtask

  initial begin
    model = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "drain";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    bench_random = new(64'(seed) * 64'd1000033 + 64'd29);

    // both resets from time 0
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    core_steps(12);
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    checks_on = 1'b1;
    read_check(ADDR_ID, '1, ID_VALUE, "ID");
    begin
      logic [31:0] value;
      logic [1:0]  response;
      axil_read(ADDR_CONFIG, value, response);
      contexts = int'(value[1:0]);
      if (response != OKAY || contexts < 1 || contexts > 3) fail($sformatf("CONFIG gives %0d DFA contexts", contexts));
    end
    note($sformatf("run %s seed %0d, %0d DFA contexts, core period %0.3f ns", test_name, seed, contexts, period_ns));

    case (test_name)
      "drain":          run_drain();
      "drain_race":     run_drain_race();
      "drained_status": run_drained_status();
      "tight_filter":   run_tight_filter();
      "dense_filter":   run_dense_filter();
      "arbitration":    run_arbitration();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d beats, %0d match records", test_name, accepted_beats, records_received);
    $display("BENCH PASS");
    $finish;
  end

endmodule
