// =============================================================================
// macro_enable_monitor.sv
// Enable counts of every macro, bound to the models
// =============================================================================

package macro_enable_pkg;

  // Windows
  localparam int WINDOW_NONE = 0;
  localparam int WINDOW_IDLE = 1;
  localparam int WINDOW_WORK = 2;

  // The ungated core clock, driven by the bench: an enable counts in every
  // cycle it is high, whether or not the macro's own clock is running
  logic root_clock = 1'b0;

  int window = WINDOW_NONE;
  int idle_enables = 0;
  int unknown_operations = 0;
  int reads [string];
  int writes [string];

endpackage

module macro_enable_monitor #(
  parameter int ADDRESS_BITS = 8,
  parameter int DATA_BITS    = 64
) (
  input logic                    read_enable,
  input logic [ADDRESS_BITS-1:0] read_address,
  input logic                    write_enable,
  input logic [ADDRESS_BITS-1:0] write_address,
  input logic [DATA_BITS-1:0]    write_data
);

  import macro_enable_pkg::*;

  string name;

  initial begin
    name = $sformatf("%m");
  end

  // Values before the edge, free of races with the netlist's cells
  clocking sampled @(posedge root_clock);
    input read_enable, read_address, write_enable, write_address, write_data;
  endclocking

  always @(sampled) begin
    if (window == WINDOW_IDLE && (sampled.read_enable !== 1'b0 || sampled.write_enable !== 1'b0)) begin
      idle_enables++;
      if (idle_enables <= 10) begin
        $display("CHECK NOTE idle enable of %s: read %b write %b", name, sampled.read_enable, sampled.write_enable);
      end
    end
    if (window == WINDOW_WORK) begin
      if ($isunknown(sampled.read_enable) || $isunknown(sampled.write_enable) ||
          (sampled.read_enable === 1'b1 && $isunknown(sampled.read_address)) ||
          (sampled.write_enable === 1'b1 && ($isunknown(sampled.write_address) || $isunknown(sampled.write_data)))) begin
        unknown_operations++;
        if (unknown_operations <= 10) begin
          $display("CHECK NOTE unknown operation of %s: read %b at %h, write %b at %h", name,
                   sampled.read_enable, sampled.read_address, sampled.write_enable, sampled.write_address);
        end
      end
      if (sampled.read_enable === 1'b1) begin
        reads[name]++;
      end
      if (sampled.write_enable === 1'b1) begin
        writes[name]++;
      end
    end
  end

endmodule

// Single-port macros: a chip enable without write enable is a read
bind fakeram_256x64 macro_enable_monitor #(.ADDRESS_BITS(8), .DATA_BITS(64)) u_enable_monitor (
  .read_enable   (ce_in & !we_in),
  .read_address  (addr_in),
  .write_enable  (ce_in & we_in),
  .write_address (addr_in),
  .write_data    (wd_in)
);

bind fakeram_256x128 macro_enable_monitor #(.ADDRESS_BITS(8), .DATA_BITS(128)) u_enable_monitor (
  .read_enable   (ce_in & !we_in),
  .read_address  (addr_in),
  .write_enable  (ce_in & we_in),
  .write_address (addr_in),
  .write_data    (wd_in)
);

// Two-port banks
bind fakeregfile_128x64 macro_enable_monitor #(.ADDRESS_BITS(7), .DATA_BITS(64)) u_enable_monitor (
  .read_enable   (ren_in),
  .read_address  (raddr_in),
  .write_enable  (wen_in),
  .write_address (waddr_in),
  .write_data    (wdata_in & wmask_in)
);
