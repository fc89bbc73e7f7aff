// ============================================================================
// jspf_dfa_maps.sv
// Byte class and accept flag tables
// ============================================================================

module jspf_dfa_maps #(
  parameter int DFA_CONTEXTS = 2
) (
  input  logic                          clk,
  input  logic                          region_clk,
  output logic                          clock_request,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          tw_valid,
  input  logic                          tw_valid_next,
  input  logic [2:0]                    tw_table,
  input  logic [7:0]                    tw_addr,
  input  logic [127:0]                  tw_data,

  input  logic [DFA_CONTEXTS-1:0][7:0]  class_byte,
  output logic [DFA_CONTEXTS-1:0][3:0]  class_value,
  input  logic [DFA_CONTEXTS-1:0][7:0]  accept_state,
  output logic [DFA_CONTEXTS-1:0]       accept_value
);

  // root clock gate
  logic enable;
  logic gated_clk;
  logic enable_next;
  logic unused_enable;

  assign enable_next = rst || tw_valid_next;
  assign unused_enable = enable;

  jspf_root_gate u_root_gate (
    .clk         (clk),
    .gate_clk    (region_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .enable_next (enable_next),
    .enable      (enable),
    .gated_clk   (gated_clk)
  );

  // No reset on the table flops. The tables must survive a core reset.
  logic [3:0] class_table [256];
  logic       accept_table [256];
  logic       class_write;
  logic       accept_write;
  logic       unused_table_bits;

  assign class_write = tw_valid && (tw_table == 3'd3);
  assign accept_write = tw_valid && (tw_table == 3'd4);
  assign unused_table_bits = ^{tw_addr[7:4]};

  // class rows, 16 bytes each
  always_ff @(posedge gated_clk) begin
    if (class_write) begin
      for (int column = 0; column < 16; column++) begin
        class_table[{tw_addr[3:0], column[3:0]}] <= tw_data[4*column +: 4];
      end
    end
  end

  // accept rows, 128 states each
  always_ff @(posedge gated_clk) begin
    if (accept_write) begin
      for (int column = 0; column < 128; column++) begin
        accept_table[{tw_addr[0], column[6:0]}] <= tw_data[column];
      end
    end
  end

  // read ports
  always_comb begin
    for (int index = 0; index < DFA_CONTEXTS; index++) begin
      class_value[index] = class_table[class_byte[index]];
      accept_value[index] = accept_table[accept_state[index]];
    end
  end

  // Demand on the region clock gate, any root gate of the unit opening
  assign clock_request = enable_next;

endmodule
