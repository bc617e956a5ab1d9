--- a/design.json
+++ b/design.json
@@ -65,8 +65,8 @@
   "plusargs": [
    "+test=virus",
    "+test=bist",
-   "+test=bist_fault +sram_fault=rise:17:5:u_core.u_array_buf.g_bank[0].u_ram.u_macro;couple:40:9:200:33:1:u_core.u_array_buf.g_bank[2].u_ram.u_macro;alias:128:127:u_core.u_array_buf.g_bank[4].u_ram.u_macro;255:63:0:u_core.u_array_buf.g_bank[6].u_ram.u_macro;93:12:0:u_core.u_gather.u_bytes_ram.u_macro",
-   "+test=bist_fault +sram_fault=couple:250:0:3:0:0:u_core.u_array_buf.g_bank[1].u_ram.u_macro;alias:0:255:u_core.u_array_buf.g_bank[3].u_ram.u_macro;200:37:1:u_core.u_array_buf.g_bank[5].u_ram.u_macro;fall:0:0:u_core.u_array_buf.g_bank[7].u_ram.u_macro;couple:5:63:126:62:1:u_core.u_gather.u_fault_ram.u_macro",
+   "+test=bist_fault +sram_fault=rise:17:5:u_core.u_array_buf.g_bank[0].u_ram.u_macro;couple:40:9:200:33:1:u_core.u_array_buf.g_bank[2].u_ram.u_macro;alias:128:127:u_core.u_array_buf.g_bank[4].u_ram.u_macro;255:63:0:u_core.u_array_buf.g_bank[6].u_ram.u_macro;93:12:0:u_core.u_gather.u_bytes_ram.u_macro;couple:250:0:3:0:0:u_core.u_array_buf.g_bank[1].u_ram.u_macro;alias:0:255:u_core.u_array_buf.g_bank[3].u_ram.u_macro;200:37:1:u_core.u_array_buf.g_bank[5].u_ram.u_macro;fall:0:0:u_core.u_array_buf.g_bank[7].u_ram.u_macro;couple:5:63:126:62:1:u_core.u_gather.u_fault_ram.u_macro",
+   "+test=bist_fault +sram_fault=couple:11:0:11:1:1:u_core.u_array_buf.g_bank[0].u_ram.u_macro;couple:48:0:48:2:1:u_core.u_array_buf.g_bank[1].u_ram.u_macro;couple:85:0:85:4:1:u_core.u_array_buf.g_bank[2].u_ram.u_macro;couple:122:0:122:8:1:u_core.u_array_buf.g_bank[3].u_ram.u_macro;couple:159:0:159:16:1:u_core.u_array_buf.g_bank[4].u_ram.u_macro;couple:196:0:196:32:1:u_core.u_array_buf.g_bank[5].u_ram.u_macro;couple:233:1:233:0:1:u_core.u_array_buf.g_bank[6].u_ram.u_macro;couple:14:2:14:0:1:u_core.u_array_buf.g_bank[7].u_ram.u_macro;couple:51:4:51:0:1:u_core.u_gather.u_bytes_ram.u_macro;couple:88:8:88:0:1:u_core.u_gather.u_fault_ram.u_macro",
    "+test=fence",
    "+test=fence_three",
    "+test=fence_four",
--- a/models/fakeram_256x64.v
+++ b/models/fakeram_256x64.v
@@ -152,6 +152,33 @@
     return fault_kind == FAULT_COUPLE && row === fault_row && old_word[fault_bit] === 1'b0 && new_word[fault_bit] === 1'b1;
   endfunction
 
+  // BIST pass boundary. Release 1.2's BIST reads the last row at the end of each pass and writes
+  // row 0 of the next pass with its background, so where a read of the last row returns background
+  // k and the next operation writes row 0 with a nonzero background, that must be background k+1.
+  function automatic int background_of(input [63:0] word);
+    reg [63:0] pattern;
+    background_of = -1;
+    for (int k = 0; k <= 6; k++) begin
+      for (int j = 0; j < 64; j++) pattern[j] = (k > 0) && (((j >> (k - 1)) & 1) == 1);
+      if (word === pattern) background_of = k;
+    end
+  endfunction
+
+  reg        boundary_read;
+  reg [63:0] boundary_word;
+  initial boundary_read = 1'b0;
+
+  always @(posedge clk) begin
+    if (ce_in === 1'b1) begin
+      if (we_in === 1'b1 && addr_in === 8'd0 && boundary_read && background_of(boundary_word) >= 0
+          && background_of(wd_in) > 0 && background_of(wd_in) != background_of(boundary_word) + 1)
+        $error("%m: BIST pass boundary: row 0 written with background %0d after row 255 read background %0d",
+               background_of(wd_in), background_of(boundary_word));
+      boundary_read <= (we_in === 1'b0) && (addr_in === 8'd255);
+      boundary_word <= mem[addr_in];
+    end
+  end
+
   // read data holds between reads, also through a write
   always @(posedge clk) begin
     if (ce_in === 1'b1 && we_in === 1'b0) begin
--- a/models/fakeregfile_128x64.v
+++ b/models/fakeregfile_128x64.v
@@ -155,6 +155,36 @@
     return fault_kind == FAULT_COUPLE && row === fault_row && old_word[fault_bit] === 1'b0 && new_word[fault_bit] === 1'b1;
   endfunction
 
+  // BIST pass boundary. Release 1.2's BIST reads its last row (127) at the end of each pass and writes
+  // row 0 of the next pass with its background, so where a read of the last row returns background
+  // k and the next operation writes row 0 with a nonzero background, that must be background k+1.
+  function automatic int background_of(input [63:0] word);
+    reg [63:0] pattern;
+    background_of = -1;
+    for (int k = 0; k <= 6; k++) begin
+      for (int j = 0; j < 64; j++) pattern[j] = (k > 0) && (((j >> (k - 1)) & 1) == 1);
+      if (word === pattern) background_of = k;
+    end
+  endfunction
+
+  reg        boundary_read;
+  reg [63:0] boundary_word;
+  initial boundary_read = 1'b0;
+
+  // The last read of a pass is followed by idle cycles, so the boundary is the next operation.
+  always @(posedge wclk) begin
+    if (wen_in === 1'b1) begin
+      if (waddr_in === 7'd0 && boundary_read && background_of(boundary_word) >= 0
+          && background_of(wdata_in) > 0 && background_of(wdata_in) != background_of(boundary_word) + 1)
+        $error("%m: BIST pass boundary: row 0 written with background %0d after row 127 read background %0d",
+               background_of(wdata_in), background_of(boundary_word));
+      boundary_read <= 1'b0;
+    end else if (ren_in === 1'b1) begin
+      boundary_read <= (raddr_in === 7'd127);
+      boundary_word <= mem[raddr_in];
+    end
+  end
+
   // a read in the cycle of a write to the same row returns the old word
   always @(posedge rclk) begin
     if (ren_in === 1'b1) begin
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
 
--- a/tb/bde_bench.sv
+++ b/tb/bde_bench.sv
@@ -461,6 +461,7 @@
       int parked;
       int busy_until;
       int start;
+      int bist_start;
       int first_ar;
       reg_expect(REG_BIST_STATUS, 0);
 
@@ -484,6 +485,7 @@
       // a run with every queue disabled and no context in use
       parked = new_batch(3, 8);
       submit(parked);
+      bist_start = cycle;
       reg_write(REG_BIST_CTRL, 1);
       busy_until = -1;
       reg_read(REG_BIST_STATUS, value);
@@ -511,6 +513,10 @@
         wait_cycles(100);
       end
       $display("bist: done after about %0d cycles, BIST_STATUS %h", cycle - start, value);
+
+      // From the start of the APB write to the end of the first read that returns done, so an
+      // upper bound, about 200 cycles above the run itself
+      $display("FIGURE bist_cycles %0d", cycle - bist_start);
       if (value[0]) report_error("BIST_STATUS busy and done together");
       if (value[25:16] != 0) report_error($sformatf("BIST reports failing SRAMs %b", value[25:16]));
       first_ar = -1;
--- a/tests/cases/bench_faults.txt
+++ b/tests/cases/bench_faults.txt
@@ -10,8 +10,6 @@
 +test=bist +sram_fault=couple:40:9:200:33:1:u_core.u_array_buf.g_bank[2].u_ram.u_macro;alias:5:126:u_core.u_gather.u_fault_ram.u_macro | BIST reports failing SRAMs 1000000100
 +test=bist_fault +sram_fault=couple:40:9:200:33:1:u_core.u_array_buf.g_bank[2].u_ram.u_macro;alias:3:3:u_core.u_array_buf.g_bank[4].u_ram.u_macro | names no SRAM cell of the block
 +test=bist_fault +sram_fault=rise:17:5:u_core.u_array_buf.g_bank[0].u_ram.u_macro;fall:9:1:u_core.u_array_buf.g_bank[0].u_ram.u_macro | names SRAM 0 twice
-+test=bist_fault +sram_fault=couple:40:9:40:33:1:u_core.u_array_buf.g_bank[2].u_ram.u_macro | fail reads 0000000000 with faults planted in SRAMs 0000000100
 +test=fence_full +fence_limit=3 | fence full: the fence release of queue 0 took
 +test=fence_full +status_late=4 | slot 0 reused before the status of its previous holder, batch 0 descriptor 0, had returned
 +test=collision +slot_bound=130 | collision: more than 130 descriptors past the head without a written record
-+test=bist_fault +sram_fault=couple:11:0:11:1:1:u_core.u_array_buf.g_bank[0].u_ram.u_macro;couple:48:0:48:2:1:u_core.u_array_buf.g_bank[1].u_ram.u_macro;couple:85:0:85:4:1:u_core.u_array_buf.g_bank[2].u_ram.u_macro;couple:122:0:122:8:1:u_core.u_array_buf.g_bank[3].u_ram.u_macro;couple:159:0:159:16:1:u_core.u_array_buf.g_bank[4].u_ram.u_macro;couple:196:0:196:32:1:u_core.u_array_buf.g_bank[5].u_ram.u_macro;couple:233:1:233:0:1:u_core.u_array_buf.g_bank[6].u_ram.u_macro;couple:14:2:14:0:1:u_core.u_array_buf.g_bank[7].u_ram.u_macro;couple:51:4:51:0:1:u_core.u_gather.u_bytes_ram.u_macro;couple:88:8:88:0:1:u_core.u_gather.u_fault_ram.u_macro | fail reads 0000000000 with faults planted in SRAMs 1111111111
