--- a/rtl/dmap.sv
+++ b/rtl/dmap.sv
@@ -225,6 +225,14 @@
   logic [7:0][15:0]  s09_bank_point;
   logic [7:0][27:0]  table_word;
 
+  // FREEZE SOURCES (release 1.1)
+  // Bank j takes bit k of its freeze term from the bank copy of SHIFT in the bank that field j of FREEZE_BIT<k>_BANK
+  // names, bank 7's field first; every bank copy loads the same value at the same lookup. The table follows the metal-only change,
+  // which taps a copy with room for one more load, so that equivalence matches the netlist register by register.
+  localparam logic [23:0] FREEZE_BIT1_BANK = {3'd6, 3'd6, 3'd4, 3'd5, 3'd3, 3'd3, 3'd1, 3'd1};
+  localparam logic [23:0] FREEZE_BIT2_BANK = {3'd6, 3'd7, 3'd5, 3'd5, 3'd3, 3'd3, 3'd1, 3'd1};
+  logic [7:0][2:1] s09_shift_high;
+
   for (genvar j = 0; j < 8; j++) begin : g_bank
     dmap_bank #(.INDEX(j)) u_bank (
       .clk              (clk),
@@ -239,6 +247,8 @@
       .lookup_point     (lookup_point),
       .lookup_decision  (lookup_decision),
       .shift            (shift),
+      .freeze_shift     ({s09_shift_high[FREEZE_BIT2_BANK[3 * j +: 3]][2], s09_shift_high[FREEZE_BIT1_BANK[3 * j +: 3]][1]}),
+      .s09_shift_high   (s09_shift_high[j]),
       .mag_inner        (mag_inner),
       .mag_outer45      (mag_outer45),
       .mag_outer15_i    (mag_outer15_i),
--- a/rtl/dmap_bank.sv
+++ b/rtl/dmap_bank.sv
@@ -14,6 +14,8 @@
   input  logic [15:0]     lookup_point,
   input  logic [3:0]      lookup_decision,
   input  logic [2:0]      shift,
+  input  logic [2:1]      freeze_shift,    // bits 2:1 of the bank copy of SHIFT that decides freeze
+  output logic [2:1]      s09_shift_high,  // bits 2:1 of this bank's copy, for the freeze of a bank
   input  logic [12:0]     mag_inner,
   input  logic [12:0]     mag_outer45,
   input  logic [12:0]     mag_outer15_i,
@@ -54,6 +56,18 @@
 
   logic [1:0][27:0] read_point;
 
+  // FREEZE (release 1.1)
+  // A symbol whose shift is 0 neither writes its update nor bypasses it. Since 1 is never stored, bits 2:1
+  // decide. The term gates the writeback match and so the write request and both bypass selects, never the
+  // data path and never the fill's writes. Its source is a bank copy of SHIFT loaded at the same lookup as
+  // this bank's (dmap.sv names which), stable for the whole slot.
+  logic            frozen;
+  logic            unfrozen_match;
+
+  assign s09_shift_high = s09_bank_shift[2:1];
+  assign frozen = ~(freeze_shift[2] | freeze_shift[1]);
+  assign unfrozen_match = (s09_bank_decision[3:1] == BANK) & ~frozen;
+
   assign read_point[0] = read_data[27:0];
   assign read_point[1] = read_data[59:32];
 
@@ -63,7 +77,7 @@
   for (genvar point = 0; point < 2; point++) begin : g_update
     assign updated[point][13:0] = update(s09_read_point[point][13:0], s09_bank_point[7:0], s09_bank_shift);
     assign updated[point][27:14] = update(s09_read_point[point][27:14], s09_bank_point[15:8], s09_bank_shift);
-    assign bypass[point] = bypass_enable & (s09_bank_decision == {BANK, 1'(point)});
+    assign bypass[point] = bypass_enable & unfrozen_match & (s09_bank_decision[0] == 1'(point));
   end
 
   // NOMINAL POINTS
@@ -98,7 +112,7 @@
   assign nominal[1] = {-{1'b0, nominal_mag_q}, nominal_i};
 
   // MACRO
-  assign bank_write = fill_write | (writeback_enable & (s09_bank_decision[3:1] == BANK));
+  assign bank_write = fill_write | (writeback_enable & unfrozen_match);
   assign write_data = fill_write ? {4'd0, nominal[1], 4'd0, nominal[0]} : {4'd0, updated[1], 4'd0, updated[0]};
 
   always_comb begin
--- a/rtl/dmap_ring_node.sv
+++ b/rtl/dmap_ring_node.sv
@@ -278,7 +278,8 @@
       ring_table_point <= 4'd0;
     end else if (register_write) begin
       case (address)
-        ADDRESS_SHIFT:                ring_shift <= ring_in_data[2:1] == 2'd0 ? 3'd2 : ring_in_data[2:0];
+        // Release 1.1: 0 is stored and freezes learning; 1 is stored as 2.
+        ADDRESS_SHIFT:                ring_shift <= ring_in_data[2:0] == 3'd1 ? 3'd2 : ring_in_data[2:0];
         ADDRESS_THRESHOLD_LO:         ring_threshold[7:0] <= ring_in_data;
         ADDRESS_THRESHOLD_HI:         ring_threshold[11:8] <= ring_in_data[3:0];
         ADDRESS_SCALE:                ring_scale <= ring_in_data;
