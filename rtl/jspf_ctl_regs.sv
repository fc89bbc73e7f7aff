// =============================================================================
// jspf_ctl_regs.sv
// AXI4-Lite register slave on the control clock
// =============================================================================

module jspf_ctl_regs
  import jspf_pkg::*;
#(
  parameter int DFA_CONTEXTS = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // AXI4-Lite slave
  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [7:0]   s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // Control levels to the core
  output logic         ctl_enable,
  output logic         ctl_tables_valid,
  output logic         ctl_write,
  output logic [2:0]   tbl_select,
  output logic [7:0]   tbl_addr,
  output logic [7:0]   tbl_count,
  output logic [127:0] tbl_data,

  // Commit and BIST start handshakes
  output logic         commit_req,
  input  logic         commit_ack,
  input  logic         commit_error,
  output logic         bist_req,
  input  logic         bist_ack,
  input  logic         bist_error,

  // Core status, read on timed paths
  input  logic         core_rst,
  input  logic         drained,
  input  logic         record_open,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic         bist_pass,
  input  logic         backpressure,
  input  logic [12:0]  bist_result,
  input  logic [31:0]  count_beats,
  input  logic [31:0]  count_candidates,
  input  logic [31:0]  count_confirmed,
  input  logic [31:0]  count_matches
);

  logic        unused_enable;
  logic        gated_clk;

  // Handshake registers, on the ungated clock
  logic        awready_reg;
  logic        wready_reg;
  logic        arready_reg;
  logic        bvalid_reg;
  logic [1:0]  bresp_reg;
  logic        rvalid_reg;
  logic [1:0]  rresp_reg;

  // Held requests
  logic        aw_full;
  logic [7:0]  aw_addr;
  logic        w_full;
  logic [31:0] w_data;
  logic        w_strobe_ok;
  logic        ar_full;
  logic [7:0]  ar_addr;
  logic [31:0] rdata_reg;

  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  logic        b_fire;
  logic        r_fire;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;

  logic        handshake_idle;
  logic        engine_busy;
  logic        write_start;
  logic        write_finish;
  logic [1:0]  write_resp;
  logic        commit_finish;
  logic        bist_finish;
  logic        read_start;
  logic [31:0] read_data;
  logic        read_ok;

  // Transfers
  assign aw_fire = s_axil_awvalid & s_axil_awready;
  assign w_fire  = s_axil_wvalid & s_axil_wready;
  assign ar_fire = s_axil_arvalid & s_axil_arready;
  assign b_fire  = s_axil_bvalid & s_axil_bready;
  assign r_fire  = s_axil_rvalid & s_axil_rready;

  assign aw_full_next = aw_fire | (aw_full & !b_fire);
  assign w_full_next  = w_fire | (w_full & !b_fire);
  assign ar_full_next = ar_fire | (ar_full & !r_fire);

  // Root gate
  // The gate opens on any incoming valid, and a ready rises only after its
  // valid has been seen, so every capture lands on an open gate and the
  // readies need no enable qualifier.
  jspf_root_gate u_root_gate (
    .clk         (clk),
    .gate_clk    (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .enable_next (rst | s_axil_awvalid | s_axil_wvalid | s_axil_arvalid |
                  aw_full | w_full | ar_full | bvalid_reg | rvalid_reg),
    .enable      (unused_enable),
    .gated_clk   (gated_clk)
  );

  // Ports, gated by the control reset
  assign s_axil_awready = awready_reg & !rst;
  assign s_axil_wready  = wready_reg & !rst;
  assign s_axil_arready = arready_reg & !rst;
  assign s_axil_bvalid  = bvalid_reg & !rst;
  assign s_axil_bresp   = bresp_reg;
  assign s_axil_rvalid  = rvalid_reg & !rst;
  assign s_axil_rresp   = rresp_reg;
  assign s_axil_rdata   = rdata_reg;

  // Write execution
  // Commit and BIST start wait until the core has dropped its last
  // acknowledge, so each request starts a new four-phase handshake. The core
  // reset is read on a timed path and ends a waiting request with SLVERR.
  assign handshake_idle = !commit_req & !bist_req & !commit_ack & !bist_ack;
  assign write_start    = aw_full & w_full & !bvalid_reg & handshake_idle;
  assign commit_finish  = commit_req & (commit_ack | core_rst);
  assign bist_finish    = bist_req & (bist_ack | core_rst);

  always_comb begin
    write_finish = 1'b0;
    write_resp   = RESP_OKAY;
    if (commit_finish) begin
      write_finish = 1'b1;
      write_resp   = (core_rst | commit_error) ? RESP_SLVERR : RESP_OKAY;
    end else if (bist_finish) begin
      write_finish = 1'b1;
      write_resp   = (core_rst | bist_error) ? RESP_SLVERR : RESP_OKAY;
    end else if (write_start) begin
      if (!w_strobe_ok) begin
        write_finish = 1'b1;
        write_resp   = RESP_SLVERR;
      end else begin
        case (aw_addr)
          ADDR_CTRL: begin
            write_finish = 1'b1;
            write_resp   = bist_busy ? RESP_SLVERR : RESP_OKAY;
          end
          ADDR_TBL_SELECT,
          ADDR_TBL_ADDR,
          ADDR_TBL_COUNT,
          ADDR_TBL_DATA0,
          ADDR_TBL_DATA1,
          ADDR_TBL_DATA2,
          ADDR_TBL_DATA3: begin
            write_finish = 1'b1;
          end
          ADDR_TBL_COMMIT: begin
            write_finish = core_rst | engine_busy | (tbl_select > 3'd4);
            write_resp   = RESP_SLVERR;
          end
          ADDR_BIST_START: begin
            write_finish = core_rst | engine_busy | !w_data[0];
            write_resp   = (core_rst | (engine_busy & w_data[0])) ? RESP_SLVERR : RESP_OKAY;
          end
          default: begin
            write_finish = 1'b1;
            write_resp   = RESP_SLVERR;
          end
        endcase
      end
    end
  end

  // Read decode
  always_comb begin
    read_data = '0;
    read_ok   = 1'b1;
    case (ar_addr)
      ADDR_ID:             read_data = ID_VALUE;
      ADDR_CTRL:           read_data = {30'd0, ctl_tables_valid, ctl_enable};
      ADDR_STATUS:         read_data = {25'd0, backpressure, bist_pass, bist_done, bist_busy, core_rst, record_open,
                                        drained};
      ADDR_CONFIG:         read_data = {30'd0, 2'(DFA_CONTEXTS)};
      ADDR_TBL_SELECT:     read_data = {29'd0, tbl_select};
      ADDR_TBL_ADDR:       read_data = {24'd0, tbl_addr};
      ADDR_TBL_COUNT:      read_data = {24'd0, tbl_count};
      ADDR_TBL_DATA0:      read_data = tbl_data[31:0];
      ADDR_TBL_DATA1:      read_data = tbl_data[63:32];
      ADDR_TBL_DATA2:      read_data = tbl_data[95:64];
      ADDR_TBL_DATA3:      read_data = tbl_data[127:96];
      ADDR_TBL_COMMIT:     read_data = '0;
      ADDR_BIST_START:     read_data = '0;
      ADDR_BIST_RESULT:    read_data = {19'd0, bist_result};
      ADDR_CNT_BEATS:      read_data = count_beats;
      ADDR_CNT_CANDIDATES: read_data = count_candidates;
      ADDR_CNT_CONFIRMED:  read_data = count_confirmed;
      ADDR_CNT_MATCHES:    read_data = count_matches;
      default:             read_ok   = 1'b0;
    endcase
  end

  assign read_start = ar_full & !rvalid_reg;

  // CTRL update strobe, high through the control cycle that ends at the edge
  // where CTRL takes a written value (a CTRL write answered OKAY) and through
  // every cycle of a control reset. It clears STATUS.BACKPRESSURE.
  assign ctl_write = rst | (write_start & w_strobe_ok & (aw_addr == ADDR_CTRL) & !bist_busy);

  // Handshake registers
  always_ff @(posedge clk) begin
    if (rst) begin
      awready_reg <= 1'b0;
      wready_reg  <= 1'b0;
      arready_reg <= 1'b0;
      bvalid_reg  <= 1'b0;
      bresp_reg   <= RESP_OKAY;
      rvalid_reg  <= 1'b0;
      rresp_reg   <= RESP_OKAY;
    end else begin
      awready_reg <= s_axil_awvalid & !aw_full_next;
      wready_reg  <= s_axil_wvalid & !w_full_next;
      arready_reg <= s_axil_arvalid & !ar_full_next;

      if (write_finish) begin
        bvalid_reg <= 1'b1;
        bresp_reg  <= write_resp;
      end else if (b_fire) begin
        bvalid_reg <= 1'b0;
      end

      if (read_start) begin
        rvalid_reg <= 1'b1;
        rresp_reg  <= read_ok ? RESP_OKAY : RESP_SLVERR;
      end else if (r_fire) begin
        rvalid_reg <= 1'b0;
      end
    end
  end

  // Held requests
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      aw_full <= 1'b0;
      w_full  <= 1'b0;
      ar_full <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full  <= w_full_next;
      ar_full <= ar_full_next;
    end
  end

  // Refusal state at acceptance
  // A commit or BIST start is judged on the engine's state in the cycle that
  // completes its address and data, not when the core later takes it, so a
  // request that meets an undrained engine is refused even if it drains
  // before the core sees the request.
  always_ff @(posedge gated_clk) begin
    if (!(aw_full & w_full)) begin
      engine_busy <= core_rst | ctl_enable | !drained | bist_busy;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (aw_fire) begin
      aw_addr <= s_axil_awaddr;
    end
    if (w_fire) begin
      w_data      <= s_axil_wdata;
      w_strobe_ok <= &s_axil_wstrb;
    end
    if (ar_fire) begin
      ar_addr <= s_axil_araddr;
    end
  end

  // Read data, cleared so that the port is defined from reset
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      rdata_reg <= '0;
    end else if (read_start) begin
      rdata_reg <= read_data;
    end
  end

  // Registers
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      ctl_enable       <= 1'b0;
      ctl_tables_valid <= 1'b0;
      tbl_select       <= '0;
      tbl_addr         <= '0;
      tbl_count        <= '0;
      tbl_data         <= '0;
      commit_req       <= 1'b0;
      bist_req         <= 1'b0;
    end else begin
      if (write_start & w_strobe_ok) begin
        case (aw_addr)
          ADDR_CTRL: begin
            if (!bist_busy) begin
              ctl_enable       <= w_data[0];
              ctl_tables_valid <= w_data[1];
            end
          end
          ADDR_TBL_SELECT: tbl_select       <= w_data[2:0];
          ADDR_TBL_ADDR:   tbl_addr         <= w_data[7:0];
          ADDR_TBL_COUNT:  tbl_count        <= w_data[7:0];
          ADDR_TBL_DATA0:  tbl_data[31:0]   <= w_data;
          ADDR_TBL_DATA1:  tbl_data[63:32]  <= w_data;
          ADDR_TBL_DATA2:  tbl_data[95:64]  <= w_data;
          ADDR_TBL_DATA3:  tbl_data[127:96] <= w_data;
          ADDR_TBL_COMMIT: commit_req       <= !core_rst & !engine_busy & (tbl_select <= 3'd4);
          ADDR_BIST_START: bist_req         <= w_data[0] & !core_rst & !engine_busy;
          default: begin
          end
        endcase
      end

      if (commit_finish) begin
        commit_req <= 1'b0;
        if (!core_rst & !commit_error) begin
          tbl_addr <= tbl_addr + tbl_count + 8'd1;
        end
      end

      // The march begins at the edge at which the core takes the request,
      // before its acknowledge can be seen here, so a start ended by a core
      // reset may have written the macros and clears TABLES_VALID as well.
      if (bist_finish) begin
        bist_req <= 1'b0;
        if (core_rst | !bist_error) begin
          ctl_tables_valid <= 1'b0;
        end
      end
    end
  end

endmodule
