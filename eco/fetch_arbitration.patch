--- a/rtl/bde_fetch.sv
+++ b/rtl/bde_fetch.sv
@@ -1,9 +1,10 @@
 // Descriptor fetch. Each queue fetches one started batch at a time, in bursts of at most eight
 // descriptors that never cross a 512-byte boundary. When no burst is in preparation and AR is
-// free, the queues with room in the array buffer are arbitrated: a queue that has lost 16
-// arbitrations in a row wins, otherwise the highest priority, round-robin among equals. The
-// burst size is worked out in the next cycle and the burst is issued, with its chunk reserved
-// in the array buffer, in the one after.
+// free, the queues with room in the array buffer are arbitrated: the highest priority wins,
+// round-robin among equals from a pointer kept for each priority level, and a queue that has
+// lost 16 arbitrations in a row wins whatever its priority, with a ninth pointer choosing the
+// level when several have. The burst size is worked out in the next cycle and the burst is
+// issued, with its chunk reserved in the array buffer, in the one after.
 module bde_fetch
   import bde_pkg::*;
 (
@@ -47,13 +48,21 @@
   // arbitration
   logic [QUEUES-1:0] eligible;
   logic [QUEUES-1:0] starved;
-  logic [QUEUES-1:0] candidates;
+  logic              any_starved;
+  logic [2:0]        queue_level [QUEUES];
   logic [7:0]        level_present;
   logic [2:0]        top_level;
+  logic [2:0]        level_pointer [8];
+  logic [2:0]        starved_pointer;
+  logic [2:0]        queue_pointer [QUEUES];
+  logic [QUEUES-1:0] first_eligible;
+  logic [QUEUES-1:0] first_starved_in_level;
+  logic [QUEUES-1:0] first_starved;
+  logic [2:0]        starved_level;
+  logic [QUEUES-1:0] grant;
   logic              arbitrate;
   logic [2:0]        winner;
-  logic [2:0]        last_winner;
-  logic [2:0]        turn;
+  logic [2:0]        winner_level;
   logic              idle;
 
   // burst preparation
@@ -75,21 +84,33 @@
 
   assign idle = !size_valid && !issue_valid && !axi_arvalid;
 
+  // true when queue a is met before queue b in the search that starts after the pointer
+  function automatic logic searched_before(logic [2:0] pointer, logic [2:0] a, logic [2:0] b);
+    logic [2:0] a_distance;
+    logic [2:0] b_distance;
+    a_distance = a - pointer - 3'd1;
+    b_distance = b - pointer - 3'd1;
+    return a_distance < b_distance;
+  endfunction
+
   // eligible queues
   always_comb begin
     for (int q = 0; q < QUEUES; q++) begin
+      queue_level[q] = queue_priority[q*3 +: 3];
       eligible[q] = fetch_valid[q] && queue_enable[q] && !abort_queue[q] && chunk_room[q]
                     && chunk_free && burst_room;
       starved[q] = eligible[q] && lost[q][4];
     end
   end
 
+  assign any_starved = |starved;
+
   // highest priority present
   always_comb begin
     for (int p = 0; p < 8; p++) begin
       level_present[p] = 1'b0;
       for (int q = 0; q < QUEUES; q++) begin
-        if (eligible[q] && (queue_priority[q*3 +: 3] == 3'(p))) begin
+        if (eligible[q] && (queue_level[q] == 3'(p))) begin
           level_present[p] = 1'b1;
         end
       end
@@ -100,31 +121,69 @@
         top_level = 3'(p);
       end
     end
+  end
+
+  // first queue of each search
+  // Each queue tests itself against the pointer of its own level, selected by its own priority
+  // register, so that the level search (top_level, starved_level) enters only the last gate.
+  always_comb begin
     for (int q = 0; q < QUEUES; q++) begin
-      if (|starved) begin
-        candidates[q] = starved[q];
-      end else begin
-        candidates[q] = eligible[q] && (queue_priority[q*3 +: 3] == top_level);
+      queue_pointer[q] = level_pointer[queue_level[q]];
+      first_eligible[q] = eligible[q];
+      first_starved_in_level[q] = starved[q];
+      first_starved[q] = starved[q];
+      for (int j = 0; j < QUEUES; j++) begin
+        if ((queue_level[j] == queue_level[q]) && searched_before(queue_pointer[q], 3'(j), 3'(q))) begin
+          if (eligible[j]) begin
+            first_eligible[q] = 1'b0;
+          end
+          if (starved[j]) begin
+            first_starved_in_level[q] = 1'b0;
+          end
+        end
+        if (starved[j] && searched_before(starved_pointer, 3'(j), 3'(q))) begin
+          first_starved[q] = 1'b0;
+        end
       end
     end
   end
 
-  // round-robin among the candidates, starting after the last winner
+  // level of the first starved queue after the starved pointer
   always_comb begin
-    winner = last_winner;
-    for (int i = QUEUES; i >= 1; i--) begin
-      turn = last_winner + 3'(i);
-      if (candidates[turn]) begin
-        winner = turn;
+    starved_level = '0;
+    for (int q = 0; q < QUEUES; q++) begin
+      if (first_starved[q]) begin
+        starved_level = starved_level | queue_level[q];
       end
     end
   end
 
+  // one-hot winner
+  always_comb begin
+    for (int q = 0; q < QUEUES; q++) begin
+      if (any_starved) begin
+        grant[q] = first_starved_in_level[q] && (queue_level[q] == starved_level);
+      end else begin
+        grant[q] = first_eligible[q] && (queue_level[q] == top_level);
+      end
+    end
+    winner = '0;
+    for (int q = 0; q < QUEUES; q++) begin
+      if (grant[q]) begin
+        winner = winner | 3'(q);
+      end
+    end
+  end
+
+  assign winner_level = any_starved ? starved_level : top_level;
   assign arbitrate = idle && (|eligible);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      last_winner <= '0;
+      for (int p = 0; p < 8; p++) begin
+        level_pointer[p] <= '0;
+      end
+      starved_pointer <= '0;
       size_valid <= 1'b0;
       size_queue <= '0;
       for (int q = 0; q < QUEUES; q++) begin
@@ -133,10 +192,13 @@
     end else begin
       size_valid <= arbitrate;
       if (arbitrate) begin
-        last_winner <= winner;
+        level_pointer[winner_level] <= winner;
+        if (any_starved) begin
+          starved_pointer <= winner;
+        end
         size_queue <= winner;
         for (int q = 0; q < QUEUES; q++) begin
-          if (3'(q) == winner) begin
+          if (grant[q]) begin
             lost[q] <= '0;
           end else if (eligible[q] && !lost[q][4]) begin
             lost[q] <= lost[q] + 5'd1;
