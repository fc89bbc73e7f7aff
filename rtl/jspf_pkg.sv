// =============================================================================
// jspf_pkg.sv
// Shared constants of the search engine
// =============================================================================

package jspf_pkg;

  // Identification
  localparam logic [31:0] ID_VALUE = 32'h4A53_5046;

  // Table selects 0 to 4 are mapped
  localparam logic [2:0] TABLE_SELECT_LAST = 3'd4;

  // Register byte addresses
  localparam logic [7:0] ADDR_ID             = 8'h00;
  localparam logic [7:0] ADDR_CTRL           = 8'h04;
  localparam logic [7:0] ADDR_STATUS         = 8'h08;
  localparam logic [7:0] ADDR_CONFIG         = 8'h0C;
  localparam logic [7:0] ADDR_TBL_SELECT     = 8'h10;
  localparam logic [7:0] ADDR_TBL_ADDR       = 8'h14;
  localparam logic [7:0] ADDR_TBL_COUNT      = 8'h18;
  localparam logic [7:0] ADDR_TBL_DATA0      = 8'h20;
  localparam logic [7:0] ADDR_TBL_DATA1      = 8'h24;
  localparam logic [7:0] ADDR_TBL_DATA2      = 8'h28;
  localparam logic [7:0] ADDR_TBL_DATA3      = 8'h2C;
  localparam logic [7:0] ADDR_TBL_COMMIT     = 8'h30;
  localparam logic [7:0] ADDR_BIST_START     = 8'h34;
  localparam logic [7:0] ADDR_BIST_RESULT    = 8'h38;
  localparam logic [7:0] ADDR_CNT_BEATS      = 8'h40;
  localparam logic [7:0] ADDR_CNT_CANDIDATES = 8'h44;
  localparam logic [7:0] ADDR_CNT_CONFIRMED  = 8'h48;
  localparam logic [7:0] ADDR_CNT_MATCHES    = 8'h4C;

  // AXI responses
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

endpackage
