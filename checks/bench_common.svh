// =============================================================================
// bench_common.svh
// Clocks, engine instance and control port tasks
// =============================================================================

  timeunit 1ns;
  timeprecision 1ps;

  // Register addresses
  localparam logic [7:0] REG_CTRL        = 8'h04;
  localparam logic [7:0] REG_STATUS      = 8'h08;
  localparam logic [7:0] REG_TBL_SELECT  = 8'h10;
  localparam logic [7:0] REG_TBL_ADDR    = 8'h14;
  localparam logic [7:0] REG_TBL_COUNT   = 8'h18;
  localparam logic [7:0] REG_TBL_DATA0   = 8'h20;
  localparam logic [7:0] REG_TBL_COMMIT  = 8'h30;
  localparam logic [7:0] REG_BIST_START  = 8'h34;
  localparam logic [7:0] REG_BIST_RESULT = 8'h38;
  localparam logic [7:0] REG_CNT_BEATS   = 8'h40;

  // Status bits
  localparam int DRAINED   = 0;
  localparam int BIST_BUSY = 3;
  localparam int BIST_DONE = 4;
  localparam int BIST_PASS = 5;

  // Clocks: ctl_clk rises with every second core_clk rise
  logic core_clk = 1'b0;
  logic ctl_clk  = 1'b0;
  longint core_cycle = 0;

  initial begin
    forever begin
      #0.5;
      core_clk = !core_clk;
      if (core_clk) begin
        ctl_clk = !ctl_clk;
      end
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // Engine inputs at idle values
  logic        core_rst_n     = 1'b0;
  logic        ctl_rst_n      = 1'b0;
  logic        test_mode      = 1'b0;
  logic        scan_en        = 1'b0;
  logic [31:0] s_axis_tdata   = '0;
  logic [3:0]  s_axis_tkeep   = '0;
  logic        s_axis_tlast   = 1'b0;
  logic [15:0] s_axis_tuser   = '0;
  logic        s_axis_tvalid  = 1'b0;
  logic        m_axis_tready  = 1'b1;
  logic [7:0]  s_axil_awaddr  = '0;
  logic        s_axil_awvalid = 1'b0;
  logic [31:0] s_axil_wdata   = '0;
  logic [3:0]  s_axil_wstrb   = '0;
  logic        s_axil_wvalid  = 1'b0;
  logic        s_axil_bready  = 1'b0;
  logic [7:0]  s_axil_araddr  = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_rready  = 1'b0;

  // Engine outputs
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;

  // Scan ports sized by the engine: inputs held at 0, outputs open
  jerash_spf dut (
    .core_clk       (core_clk),
    .ctl_clk        (ctl_clk),
    .core_rst_n     (core_rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (),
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

  // Run limit
  initial begin
    #200us;
    $error("CHECK FAIL: run limit reached");
    $finish;
  end

  function automatic void check_fail(input string message);
    $error("CHECK FAIL: %s (core cycle %0d)", message, core_cycle);
    $finish;
  endfunction

  // Inputs change just after a rising edge of ctl_clk
  task automatic ctl_step(input int count = 1);
    repeat (count) begin
      @(posedge ctl_clk);
    end
    #0.1;
  endtask

  task automatic core_step(input int count = 1);
    repeat (count) begin
      @(posedge core_clk);
    end
    #0.1;
  endtask

  // Handshakes are sampled just before the edge that completes them
  task automatic ctl_before_edge();
    @(negedge ctl_clk);
    #0.9;
  endtask

  task automatic ctl_after_edge();
    @(posedge ctl_clk);
    #0.1;
  endtask

  // Control port write: AW and W together
  task automatic reg_write(input logic [7:0] address, input logic [31:0] data,
                           output logic [1:0] response);
    bit aw_taken;
    bit w_taken;
    int waited;
    waited         = 0;
    s_axil_awaddr  = address;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'b1111;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    while (s_axil_awvalid || s_axil_wvalid) begin
      ctl_before_edge();
      aw_taken = s_axil_awvalid && (s_axil_awready === 1'b1);
      w_taken  = s_axil_wvalid && (s_axil_wready === 1'b1);
      ctl_after_edge();
      if (aw_taken) s_axil_awvalid = 1'b0;
      if (w_taken) s_axil_wvalid = 1'b0;
      waited++;
      if (waited > 200) check_fail($sformatf("write to %h not taken", address));
    end
    s_axil_bready = 1'b1;
    forever begin
      ctl_before_edge();
      if (s_axil_bvalid === 1'b1) break;
      waited++;
      if (waited > 20000) check_fail($sformatf("no response to the write of %h", address));
    end
    response = s_axil_bresp;
    ctl_after_edge();
    s_axil_bready = 1'b0;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    int waited;
    waited         = 0;
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    forever begin
      ctl_before_edge();
      if (s_axil_arready === 1'b1) break;
      waited++;
      if (waited > 200) check_fail($sformatf("read of %h not taken", address));
    end
    ctl_after_edge();
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b1;
    forever begin
      ctl_before_edge();
      if (s_axil_rvalid === 1'b1) break;
      waited++;
      if (waited > 200) check_fail($sformatf("no data for the read of %h", address));
    end
    data = s_axil_rdata;
    if (s_axil_rresp !== 2'b00) check_fail($sformatf("read of %h answered %b", address, s_axil_rresp));
    ctl_after_edge();
    s_axil_rready = 1'b0;
  endtask

  task automatic reg_write_okay(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] response;
    reg_write(address, data, response);
    if (response !== 2'b00) check_fail($sformatf("write of %h to %h answered %b", data, address, response));
  endtask

  // Both resets for a few cycles, then released
  task automatic reset_engine();
    core_rst_n = 1'b0;
    ctl_rst_n  = 1'b0;
    ctl_step(8);
    core_rst_n = 1'b1;
    ctl_rst_n  = 1'b1;
    ctl_step(4);
  endtask

  task automatic wait_status(input int bit_index, input int limit, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[bit_index] === 1'b1) break;
      polls++;
      if (polls > limit) check_fail($sformatf("%s: STATUS %h", what, status));
      ctl_step(8);
    end
  endtask

  // One commit of the same row data to COUNT + 1 rows
  task automatic commit_rows(input int table_select, input int first, input int count,
                             input logic [127:0] data);
    reg_write_okay(REG_TBL_SELECT, 32'(table_select));
    reg_write_okay(REG_TBL_ADDR, 32'(first));
    reg_write_okay(REG_TBL_COUNT, 32'(count));
    for (int word = 0; word < 4; word++) begin
      reg_write_okay(REG_TBL_DATA0 + 8'(4 * word), data[32 * word +: 32]);
    end
    reg_write_okay(REG_TBL_COMMIT, 32'd1);
  endtask
