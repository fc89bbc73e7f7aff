// =============================================================================
// jspf_sram_256x128.sv
// 256x128 single-port macro with table-write and BIST muxes
// =============================================================================

module jspf_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_data,
  input  logic         tw_en,
  input  logic [7:0]   tw_addr,
  input  logic [127:0] tw_data,
  input  logic         bist_active,
  input  logic         bist_en,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata
);

  logic         chip_enable;
  logic         write_enable;
  logic [7:0]   address;
  logic [127:0] write_data;

  // Port select
  // Table writes take priority over reads, which never overlap them.
  always_comb begin
    if (bist_active) begin
      chip_enable  = bist_en;
      write_enable = bist_we;
      address      = bist_addr;
      write_data   = bist_wdata;
    end else begin
      chip_enable  = tw_en | rd_en;
      write_enable = tw_en;
      address      = tw_en ? tw_addr : rd_addr;
      write_data   = tw_data;
    end
  end

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable & !scan_en),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (rd_data)
  );

endmodule
