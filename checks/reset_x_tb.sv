// =============================================================================
// reset_x_tb.sv
// No unknown control output after both resets
// =============================================================================

module reset_x_tb;

  `include "bench_common.svh"

  localparam int RESET_CTL_CYCLES = 6;
  localparam int AFTER_CTL_CYCLES = 32;

  bit     watching = 1'b0;
  longint samples  = 0;

  // Control outputs, one bit each
  wire [13:0] control = {s_axis_tready, m_axis_tvalid, m_axis_tlast,
                         s_axil_awready, s_axil_wready, s_axil_arready,
                         s_axil_bvalid, s_axil_rvalid, s_axil_bresp, s_axil_rresp};

  // Sampled in the middle of each core cycle
  always @(negedge core_clk) begin
    if (watching) begin
      samples++;
      if ($isunknown(control)) begin
        check_fail($sformatf("control output unknown: tready %b m_tvalid %b m_tlast %b awready %b wready %b arready %b bvalid %b rvalid %b bresp %b rresp %b",
                             s_axis_tready, m_axis_tvalid, m_axis_tlast, s_axil_awready, s_axil_wready,
                             s_axil_arready, s_axil_bvalid, s_axil_rvalid, s_axil_bresp, s_axil_rresp));
      end
    end
  end

  // STATUS read after a reset: every bit known, and BACKPRESSURE (bit 6,
  // from release 1.4) clear
  task automatic status_after(input string reset_name);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if ($isunknown(status)) begin
      check_fail($sformatf("STATUS unknown after %s: %b", reset_name, status));
    end
    if (status[6] !== 1'b0) begin
      check_fail($sformatf("STATUS.BACKPRESSURE set after %s", reset_name));
    end
  endtask

  initial begin
    // Synchronizer output from the second edge, registers reset at the third
    ctl_step(3);
    watching = 1'b1;
    ctl_step(RESET_CTL_CYCLES);
    core_rst_n = 1'b1;
    ctl_rst_n  = 1'b1;
    ctl_step(AFTER_CTL_CYCLES);
    watching = 1'b0;
    status_after("both resets");

    // Each reset alone
    core_rst_n = 1'b0;
    ctl_step(RESET_CTL_CYCLES);
    core_rst_n = 1'b1;
    ctl_step(4);
    status_after("a core reset");
    ctl_rst_n = 1'b0;
    ctl_step(RESET_CTL_CYCLES);
    ctl_rst_n = 1'b1;
    ctl_step(4);
    status_after("a control reset");
    $display("CHECK PASS reset_x: %0d samples of %0d control outputs known, in reset and %0d control cycles after; STATUS known after both resets and each alone",
             samples, $bits(control), AFTER_CTL_CYCLES);
    $finish;
  end

endmodule
