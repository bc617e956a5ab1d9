--- a/rtl/bde_bist.sv
+++ b/rtl/bde_bist.sv
@@ -1,7 +1,8 @@
-// March C- over all ten SRAMs, one operation a cycle: the eight array buffer banks are driven
-// together over their 256 rows, and the two gather SRAMs with them over rows 0 to 127. Each read
-// is compared in the cycle after its data arrives, and a miscompare sets the fail bit of its SRAM.
-// busy stays high until the last compare has reached the fail bits.
+// March C- over all ten SRAMs, one operation a cycle, once for each of seven data backgrounds: the
+// eight array buffer banks are driven together over their 256 rows, and the two gather SRAMs with them
+// over rows 0 to 127. Each read is compared in the cycle after its data arrives, and a miscompare sets
+// the fail bit of its SRAM, which holds over all passes. busy stays high until the last compare of the
+// last pass has reached the fail bits.
 module bde_bist (
   input  logic         core_clk,
   input  logic         core_reset_n,
@@ -24,22 +25,23 @@
 
   // march elements: w0 up; r0 w1 up; r1 w0 up; r0 w1 down; r1 w0 down; r0 up
   localparam logic [2:0] LAST_ELEMENT = 3'd5;
+  localparam logic [2:0] LAST_BACKGROUND = 3'd6;
 
   logic       running;
   logic [2:0] element;
   logic       second;
   logic [7:0] row;
+  logic [2:0] background;
   logic       two_operations;
   logic       descending;
   logic       operation_write;
   logic       operation_value;
   logic [7:0] operation_address;
   logic       last_operation;
-  logic       write_value;
+  logic       last_pass;
   logic [6:0] rf_address;
   logic       compare_ram;
   logic       compare_rf;
-  logic       compare_value;
   logic       result_pending;
   logic [9:0] mismatch;
 
@@ -51,19 +53,22 @@
                                              : ((element == 3'd2) | (element == 3'd4));
   assign operation_address = descending ? ~row : row;
   assign last_operation    = (element == LAST_ELEMENT) & (row == 8'hFF);
+  assign last_pass         = (background == LAST_BACKGROUND);
 
   // sequencer
   always_ff @(posedge core_clk) begin
     if (!core_reset_n) begin
-      running <= 1'b0;
-      element <= 3'd0;
-      second  <= 1'b0;
-      row     <= 8'd0;
+      running    <= 1'b0;
+      element    <= 3'd0;
+      second     <= 1'b0;
+      row        <= 8'd0;
+      background <= 3'd0;
     end else if (start) begin
-      running <= 1'b1;
-      element <= 3'd0;
-      second  <= 1'b0;
-      row     <= 8'd0;
+      running    <= 1'b1;
+      element    <= 3'd0;
+      second     <= 1'b0;
+      row        <= 8'd0;
+      background <= 3'd0;
     end else if (running) begin
       if (two_operations && !second) begin
         second <= 1'b1;
@@ -71,10 +76,11 @@
         second <= 1'b0;
         row    <= row + 8'd1;
         if (row == 8'hFF) begin
-          element <= element + 3'd1;
+          element <= last_operation ? 3'd0 : element + 3'd1;
         end
         if (last_operation) begin
-          running <= 1'b0;
+          background <= background + 3'd1;
+          running    <= ~last_pass;
         end
       end
     end
@@ -97,11 +103,44 @@
     ram_write   <= operation_write;
     ram_address <= operation_address;
     rf_address  <= operation_address[6:0];
-    write_value <= operation_value;
   end
 
-  assign ram_write_data   = {64{write_value}};
-  assign rf_write_data    = {64{write_value}};
+  // Background k > 0 has bit j equal to bit k-1 of j, and background 0 is all zeros. Value 1 inverts it.
+  function automatic logic [63:0] background_word(logic [2:0] index, logic value);
+    logic [63:0] word;
+    for (int j = 0; j < 64; j++) begin
+      word[j] = value;
+      for (int k = 1; k <= 6; k++) begin
+        if ((index == 3'(k)) && (((j >> (k - 1)) & 1) == 1)) begin
+          word[j] = ~value;
+        end
+      end
+    end
+    return word;
+  endfunction
+
+  // Value and background of each SRAM group, one copy at the write stage and one at the compare stage.
+  // The read of row 255 that ends a pass is compared in the cycle in which row 0 of the next pass is
+  // written, so the two stages can hold different backgrounds. The bank and the gather SRAMs are far
+  // apart, and each group forms its own words from registers of its own.
+  logic       bank_write_value;
+  logic [2:0] bank_write_background;
+  logic       bank_compare_value;
+  logic [2:0] bank_compare_background;
+  logic       gather_write_value;
+  logic [2:0] gather_write_background;
+  logic       gather_compare_value;
+  logic [2:0] gather_compare_background;
+
+  always_ff @(posedge core_clk) begin
+    bank_write_value        <= operation_value;
+    bank_write_background   <= background;
+    gather_write_value      <= operation_value;
+    gather_write_background <= background;
+  end
+
+  assign ram_write_data   = background_word(bank_write_background, bank_write_value);
+  assign rf_write_data    = background_word(gather_write_background, gather_write_value);
   assign rf_write_address = rf_address;
   assign rf_read_address  = rf_address;
 
@@ -119,18 +158,23 @@
   end
 
   always_ff @(posedge core_clk) begin
-    compare_value <= write_value;
+    bank_compare_value        <= bank_write_value;
+    bank_compare_background   <= bank_write_background;
+    gather_compare_value      <= gather_write_value;
+    gather_compare_background <= gather_write_background;
   end
 
   for (genvar b = 0; b < 8; b++) begin : g_bank_compare
     always_ff @(posedge core_clk) begin
-      mismatch[b] <= compare_ram & (ram_read_data[64*b +: 64] != {64{compare_value}});
+      mismatch[b] <= compare_ram
+                     & (ram_read_data[64*b +: 64] != background_word(bank_compare_background, bank_compare_value));
     end
   end
 
   for (genvar s = 0; s < 2; s++) begin : g_gather_compare
     always_ff @(posedge core_clk) begin
-      mismatch[8+s] <= compare_rf & (rf_read_data[64*s +: 64] != {64{compare_value}});
+      mismatch[8+s] <= compare_rf
+                       & (rf_read_data[64*s +: 64] != background_word(gather_compare_background, gather_compare_value));
     end
   end
 
