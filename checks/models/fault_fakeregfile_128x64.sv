// =============================================================================
// fault_fakeregfile_128x64.sv
// fakeregfile_128x64 model with a plusarg-selected stuck bit
// =============================================================================

// The project's model of the macro, plus one stuck cell: +fault_macro=TEXT
// picks every instance whose path contains TEXT, and the bit +fault_bit of
// word +fault_address then stores +fault_value whatever is written.
module fakeregfile_128x64 (
  output reg [63:0] rdata_out,
  input      [6:0]  raddr_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             wen_in,
  input             ren_in,
  input             wclk,
  input             rclk
);

  import fault_path_pkg::*;

  reg [63:0] mem [0:127];

  // Fault selection
  string  fault_macro;
  integer fault_address = 0;
  integer fault_bit = 0;
  integer fault_value = 0;
  bit     faulty = 1'b0;

  initial begin
    if ($value$plusargs("fault_macro=%s", fault_macro)) begin
      faulty = fault_path_contains($sformatf("%m"), fault_macro);
      void'($value$plusargs("fault_address=%d", fault_address));
      void'($value$plusargs("fault_bit=%d", fault_bit));
      void'($value$plusargs("fault_value=%d", fault_value));
      if (faulty) $display("CHECK NOTE stuck-at-%0d on bit %0d of word %0d in %m", fault_value, fault_bit, fault_address);
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
      if (faulty && waddr_in == fault_address[6:0]) begin
        mem[waddr_in][fault_bit] <= fault_value[0];
      end
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
