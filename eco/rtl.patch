--- a/rtl/jerash_spf.sv
+++ b/rtl/jerash_spf.sv
@@ -155,6 +155,21 @@
 
   assign s_axis_tready = ingress_ready;
 
+  // STATUS.BACKPRESSURE (release 1.4)
+  // Sticky: set at a core_clk edge at which a beat is offered and refused
+  // while CTRL.ENABLE = 1, CTRL.TABLES_VALID = 1 and the core domain is out
+  // of reset; cleared through its data input by a core reset and by the CTRL
+  // update strobe, which wins over a set at the same edge. The flop has no
+  // reset pin and no scan: it is a spare flop joined to the ungated core_clk
+  // by a metal-only change, and a core reset brings it to 0.
+  logic backpressure;
+  logic ctl_write;
+
+  always_ff @(posedge core_clk) begin
+    backpressure <= !core_rst & !ctl_write &
+                    (backpressure | (s_axis_tvalid & !s_axis_tready & ctl_enable & ctl_tables_valid));
+  end
+
   // Control registers
   jspf_ctl_regs #(
     .DFA_CONTEXTS (DFA_CONTEXTS)
@@ -181,6 +196,7 @@
     .s_axil_rready    (s_axil_rready),
     .ctl_enable       (ctl_enable),
     .ctl_tables_valid (ctl_tables_valid),
+    .ctl_write        (ctl_write),
     .tbl_select       (tbl_select),
     .tbl_addr         (tbl_addr),
     .tbl_count        (tbl_count),
@@ -197,6 +213,7 @@
     .bist_busy        (bist_busy),
     .bist_done        (bist_done),
     .bist_pass        (bist_pass),
+    .backpressure     (backpressure),
     .bist_result      (bist_result),
     .count_beats      (count_beats),
     .count_candidates (count_candidates),
--- a/rtl/jspf_ctl_regs.sv
+++ b/rtl/jspf_ctl_regs.sv
@@ -34,6 +34,7 @@
   // Control levels to the core
   output logic         ctl_enable,
   output logic         ctl_tables_valid,
+  output logic         ctl_write,
   output logic [2:0]   tbl_select,
   output logic [7:0]   tbl_addr,
   output logic [7:0]   tbl_count,
@@ -54,6 +55,7 @@
   input  logic         bist_busy,
   input  logic         bist_done,
   input  logic         bist_pass,
+  input  logic         backpressure,
   input  logic [12:0]  bist_result,
   input  logic [31:0]  count_beats,
   input  logic [31:0]  count_candidates,
@@ -199,7 +201,8 @@
     case (ar_addr)
       ADDR_ID:             read_data = ID_VALUE;
       ADDR_CTRL:           read_data = {30'd0, ctl_tables_valid, ctl_enable};
-      ADDR_STATUS:         read_data = {26'd0, bist_pass, bist_done, bist_busy, core_rst, record_open, drained};
+      ADDR_STATUS:         read_data = {25'd0, backpressure, bist_pass, bist_done, bist_busy, core_rst, record_open,
+                                        drained};
       ADDR_CONFIG:         read_data = {30'd0, 2'(DFA_CONTEXTS)};
       ADDR_TBL_SELECT:     read_data = {29'd0, tbl_select};
       ADDR_TBL_ADDR:       read_data = {24'd0, tbl_addr};
@@ -221,6 +224,11 @@
 
   assign read_start = ar_full & !rvalid_reg;
 
+  // CTRL update strobe, high through the control cycle that ends at the edge
+  // where CTRL takes a written value (a CTRL write answered OKAY) and through
+  // every cycle of a control reset. It clears STATUS.BACKPRESSURE.
+  assign ctl_write = rst | (write_start & w_strobe_ok & (aw_addr == ADDR_CTRL) & !bist_busy);
+
   // Handshake registers
   always_ff @(posedge clk) begin
     if (rst) begin
