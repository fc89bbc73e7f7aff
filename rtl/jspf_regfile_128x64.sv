// =============================================================================
// jspf_regfile_128x64.sv
// 128x64 two-port macro with BIST muxes
// =============================================================================

module jspf_regfile_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask,
  input  logic        bist_active,
  input  logic        bist_rd_en,
  input  logic [6:0]  bist_rd_addr,
  input  logic        bist_wr_en,
  input  logic [6:0]  bist_wr_addr,
  input  logic [63:0] bist_wdata
);

  logic        read_enable;
  logic [6:0]  read_address;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  // Port select
  always_comb begin
    if (bist_active) begin
      read_enable   = bist_rd_en;
      read_address  = bist_rd_addr;
      write_enable  = bist_wr_en;
      write_address = bist_wr_addr;
      write_data    = bist_wdata;
      write_mask    = '1;
    end else begin
      read_enable   = rd_en;
      read_address  = rd_addr;
      write_enable  = wr_en;
      write_address = wr_addr;
      write_data    = wr_data;
      write_mask    = wr_mask;
    end
  end

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (write_enable & !scan_en),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rclk      (clk),
    .ren_in    (read_enable & !scan_en),
    .raddr_in  (read_address),
    .rdata_out (rd_data)
  );

endmodule
