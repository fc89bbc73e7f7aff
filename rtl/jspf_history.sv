// ============================================================================
// jspf_history.sv
// 4 KB history ring in four two-port banks
// ============================================================================

module jspf_history #(
  parameter int DFA_CONTEXTS = 2
) (
  input  logic                          clk,
  input  logic                          region_clk,
  output logic                          clock_request,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          hist_wr_valid,
  input  logic                          hist_wr_valid_next,
  input  logic [15:0]                   hist_wr_pos,
  input  logic [31:0]                   hist_wr_data,

  input  logic [DFA_CONTEXTS-1:0]       read_pending,
  input  logic [DFA_CONTEXTS-1:0]       read_request,
  input  logic [DFA_CONTEXTS-1:0][8:0]  read_word,
  output logic [DFA_CONTEXTS-1:0]       read_grant,
  output logic [DFA_CONTEXTS-1:0][63:0] read_data,

  input  logic                          bist_active,
  input  logic                          bist_run_next,
  input  logic                          bist_en,
  input  logic                          bist_we,
  input  logic [6:0]                    bist_addr,
  input  logic [63:0]                   bist_wdata,
  input  logic                          bist_rd_en,
  input  logic [6:0]                    bist_rd_addr,
  output logic [4*64-1:0]               bist_rd_data
);

  // root clock gate
  logic enable;
  logic gated_clk;
  logic enable_next;

  assign enable_next = rst
                    || bist_run_next
                    || hist_wr_valid_next
                    || |read_pending;

  jspf_root_gate u_root_gate (
    .clk         (clk),
    .gate_clk    (region_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .enable_next (enable_next),
    .enable      (enable),
    .gated_clk   (gated_clk)
  );

  // half-word write
  logic [3:0]       bank_write;
  logic [6:0]       write_row;
  logic [63:0]      write_data;
  logic [63:0]      write_mask;
  logic             unused_write_bits;

  assign write_row = hist_wr_pos[11:5];
  assign write_data = {hist_wr_data, hist_wr_data};
  assign write_mask = hist_wr_pos[2] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  assign unused_write_bits = ^{hist_wr_pos[15:12], hist_wr_pos[1:0]};

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_write[bank] = hist_wr_valid && (hist_wr_pos[4:3] == bank[1:0]);
    end
  end

  // Read arbitration per bank, lower context first. A read of the word that
  // is written in the same cycle waits, so that no result depends on the
  // macro's behaviour on a same-row read and write.
  logic [3:0]                    bank_read;
  logic [3:0][6:0]               bank_row;
  logic [3:0][63:0]              bank_data;
  logic [DFA_CONTEXTS-1:0]       collide;
  logic [DFA_CONTEXTS-1:0][1:0]  bank_select;

  always_comb begin
    for (int index = 0; index < DFA_CONTEXTS; index++) begin
      collide[index] = hist_wr_valid && (hist_wr_pos[11:3] == read_word[index]);
    end
  end

  always_comb begin
    bank_read = '0;
    bank_row = '0;
    read_grant = '0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < DFA_CONTEXTS; index++) begin
        if (enable && !bank_read[bank] && read_request[index] && !collide[index]
            && (read_word[index][1:0] == bank[1:0])) begin
          bank_read[bank] = 1'b1;
          bank_row[bank] = read_word[index][8:2];
          read_grant[index] = 1'b1;
        end
      end
    end
  end

  // read data return
  always_ff @(posedge gated_clk) begin
    for (int index = 0; index < DFA_CONTEXTS; index++) begin
      if (read_grant[index]) begin
        bank_select[index] <= read_word[index][1:0];
      end
    end
  end

  always_comb begin
    for (int index = 0; index < DFA_CONTEXTS; index++) begin
      read_data[index] = bank_data[bank_select[index]];
    end
  end

  // history banks
  jspf_regfile_128x64 u_hist0 (
    .clk          (gated_clk),
    .scan_en      (scan_en),
    .rd_en        (bank_read[0]),
    .rd_addr      (bank_row[0]),
    .rd_data      (bank_data[0]),
    .wr_en        (bank_write[0]),
    .wr_addr      (write_row),
    .wr_data      (write_data),
    .wr_mask      (write_mask),
    .bist_active  (bist_active),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_en && bist_we),
    .bist_wr_addr (bist_addr),
    .bist_wdata   (bist_wdata)
  );

  jspf_regfile_128x64 u_hist1 (
    .clk          (gated_clk),
    .scan_en      (scan_en),
    .rd_en        (bank_read[1]),
    .rd_addr      (bank_row[1]),
    .rd_data      (bank_data[1]),
    .wr_en        (bank_write[1]),
    .wr_addr      (write_row),
    .wr_data      (write_data),
    .wr_mask      (write_mask),
    .bist_active  (bist_active),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_en && bist_we),
    .bist_wr_addr (bist_addr),
    .bist_wdata   (bist_wdata)
  );

  jspf_regfile_128x64 u_hist2 (
    .clk          (gated_clk),
    .scan_en      (scan_en),
    .rd_en        (bank_read[2]),
    .rd_addr      (bank_row[2]),
    .rd_data      (bank_data[2]),
    .wr_en        (bank_write[2]),
    .wr_addr      (write_row),
    .wr_data      (write_data),
    .wr_mask      (write_mask),
    .bist_active  (bist_active),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_en && bist_we),
    .bist_wr_addr (bist_addr),
    .bist_wdata   (bist_wdata)
  );

  jspf_regfile_128x64 u_hist3 (
    .clk          (gated_clk),
    .scan_en      (scan_en),
    .rd_en        (bank_read[3]),
    .rd_addr      (bank_row[3]),
    .rd_data      (bank_data[3]),
    .wr_en        (bank_write[3]),
    .wr_addr      (write_row),
    .wr_data      (write_data),
    .wr_mask      (write_mask),
    .bist_active  (bist_active),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_en && bist_we),
    .bist_wr_addr (bist_addr),
    .bist_wdata   (bist_wdata)
  );

  assign bist_rd_data = {bank_data[3], bank_data[2], bank_data[1], bank_data[0]};

  // Demand on the region clock gate, any root gate of the unit opening
  assign clock_request = enable_next;

endmodule
