// =============================================================================
// bist_tb.sv
// Memory BIST started over the control port
// =============================================================================

module bist_tb;

  `include "bench_common.svh"

  localparam logic [31:0] TABLES_VALID = 32'h2;

  initial begin
    logic [31:0] status;
    logic [31:0] result;
    logic [31:0] expected;
    logic [31:0] control;
    logic [1:0]  response;
    longint      started;

    // Fail bits expected, one per macro
    if (!$value$plusargs("expect_result=%h", expected)) expected = 32'h0;

    reset_engine();
    wait_status(DRAINED, 20, "drained after reset");
    reg_write_okay(REG_CTRL, TABLES_VALID);

    // Start
    reg_write(REG_BIST_START, 32'h1, response);
    if (response !== 2'b00) check_fail($sformatf("BIST start refused with %b", response));
    started = core_cycle;
    reg_read(REG_STATUS, status);
    if (status[BIST_DONE] !== 1'b0 || status[BIST_PASS] !== 1'b0) begin
      check_fail($sformatf("BIST_DONE or BIST_PASS set while running: STATUS %h", status));
    end
    wait_status(BIST_DONE, 1000, "BIST done");
    $display("CHECK NOTE BIST took about %0d core cycles", core_cycle - started);

    // Outcome
    reg_read(REG_STATUS, status);
    reg_read(REG_BIST_RESULT, result);
    reg_read(REG_CTRL, control);
    if (status[BIST_BUSY] !== 1'b0) check_fail($sformatf("BIST_BUSY with BIST_DONE: STATUS %h", status));
    if (result !== expected) check_fail($sformatf("BIST_RESULT %h, expected %h", result, expected));
    if (status[BIST_PASS] !== (expected == 0)) check_fail($sformatf("BIST_PASS %b with BIST_RESULT %h", status[BIST_PASS], result));
    if (control !== 32'h0) check_fail($sformatf("CTRL %h after BIST, TABLES_VALID must clear", control));
    $display("CHECK PASS bist: BIST_DONE, BIST_PASS %b, BIST_RESULT %h as expected", status[BIST_PASS], result);
    $finish;
  end

endmodule
