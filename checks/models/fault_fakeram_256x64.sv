// =============================================================================
// fault_fakeram_256x64.sv
// fakeram_256x64 model with a plusarg-selected stuck bit
// =============================================================================

// The project's model of the macro, plus one stuck cell: +fault_macro=TEXT
// picks every instance whose path contains TEXT, and the bit +fault_bit of
// word +fault_address then stores +fault_value whatever is written.
module fakeram_256x64 (
  output reg [63:0]  rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [63:0]  wd_in,
  input              clk,
  input              ce_in
);

  import fault_path_pkg::*;

  reg [63:0] mem [0:255];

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

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (faulty && addr_in == fault_address[7:0]) begin
          mem[addr_in][fault_bit] <= fault_value[0];
        end
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
