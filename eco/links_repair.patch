--- a/rtl/bde_dispatch.sv
+++ b/rtl/bde_dispatch.sv
@@ -6,7 +6,8 @@
 // is free and, for an engine, when a link is empty and the banks take the read; it loads the
 // link next cycle. A fenced row that waits is read ahead into an empty link, which it then holds,
 // so that its release needs no bank cycle and its commit, from either pick, sets the link valid at
-// once. A row whose queue or batch is aborted while it waits in a pick is dropped at its commit.
+// once. Cleared fences go first, oldest first, for the pick, the read ahead and the banks. A row
+// whose queue or batch is aborted while it waits in a pick is dropped at its commit.
 module bde_dispatch
   import bde_pkg::*;
 #(
@@ -80,6 +81,7 @@
   logic [QUEUES-1:0] poisoned;
   logic [QUEUES-1:0] blocked;
   logic [QUEUES-1:0] fence_clear;
+  logic [QUEUES-1:0] clear_next;
   logic [QUEUES-1:0] fence_fault;
 
   logic [QUEUES-1:0] pending;
@@ -99,6 +101,10 @@
   logic [2:0]        last_winner;
   logic [2:0]        turn;
   logic [QUEUES-1:0] contenders;
+  logic [QUEUES-1:0] urgent_before;
+  logic [QUEUES-1:0] urgent_longer;
+  logic [QUEUES-1:0] urgent_older;
+  logic [QUEUES-1:0] urgent_oldest;
   logic [2:0]        clear_winner;
   logic [2:0]        fenced_winner;
   logic [2:0]        urgent_winner;
@@ -138,11 +144,11 @@
   logic              slot_free;
   logic [LINKS-1:0]  link_free;
   logic [LINKS-1:0]  link_spare;
+  logic [LINKS-1:0]  link_soon;
   logic [LINKS-1:0]  link_closed;
   logic [LINKS-1:0]  link_pool;
   logic [LINKS-1:0]  link_choice;
   logic [1:0]        link_index;
-  logic [LINKS-1:0]  spare_choice;
   logic [1:0]        spare_index;
   logic [1:0]        link_turn;
   logic [1:0]        next_link;
@@ -176,6 +182,10 @@
   logic              urgent_held_next;
   logic              pick_held;
   logic              pick_claimed;
+  logic              pick_lost;
+  logic              pick_beside;
+  logic              pick_fence;
+  logic              pick_first;
   logic [1:0]        pick_link;
   logic              pick_launch;
   logic              pick_claim;
@@ -184,6 +194,11 @@
   logic [1:0]        urgent_link_next;
   logic [2:0]        urgent_queue_next;
   logic              waiting_valid;
+  logic              waiting_cleared;
+  logic              urgent_yield;
+  logic              ahead_steal;
+  logic [1:0]        ahead_index;
+  logic [LINKS-1:0]  ahead_choice;
   logic [2:0]        waiting_queue;
   logic [7:0]        waiting_row;
   logic              ahead_urgent;
@@ -197,6 +212,7 @@
     for (int q = 0; q < QUEUES; q++) begin
       pending[q] = (pick_valid && (pick.queue_id == 3'(q)))
                    || (urgent_valid && (urgent_pick.queue_id == 3'(q)));
+      clear_next[q] = quiet_next[dispatch_context[q*4 +: 4]] && !pending[q];
     end
   end
 
@@ -268,8 +284,32 @@
     end
   end
 
-  // round-robin among ready rows, fenced rows first
-  assign contenders = (|urgent) ? urgent : ready;
+  // Round-robin among ready rows, cleared fences first, and among those the ones that cleared one
+  // or two cycles earlier, so that fences leave in the order of their statuses.
+  assign urgent_older = urgent & urgent_before;
+  assign urgent_oldest = urgent & urgent_longer;
+
+  always_comb begin
+    if (|urgent_oldest) begin
+      contenders = urgent_oldest;
+    end else if (|urgent_older) begin
+      contenders = urgent_older;
+    end else if (|urgent) begin
+      contenders = urgent;
+    end else begin
+      contenders = ready;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      urgent_before <= '0;
+      urgent_longer <= '0;
+    end else begin
+      urgent_before <= urgent & ~grant;
+      urgent_longer <= urgent_older & ~grant;
+    end
+  end
 
   always_comb begin
     winner = last_winner;
@@ -332,6 +372,7 @@
     pick <= picked_row;
     pick_claimed <= pick_claim;
     pick_link <= claim_link;
+    pick_fence <= |urgent;
   end
 
   // The round-robin pick waits for a slot, a link or the banks. An abort seen while it waits turns
@@ -435,7 +476,7 @@
         end else if (commit_urgent && urgent_void && !urgent_drop && (urgent_pick.queue_id == 3'(q))) begin
           poisoned[q] <= 1'b1;
         end
-        fence_clear[q] <= quiet_next[dispatch_context[q*4 +: 4]] && !pending[q];
+        fence_clear[q] <= clear_next[q];
         fence_fault[q] <= fault_next[dispatch_context[q*4 +: 4]];
       end
     end
@@ -456,23 +497,43 @@
   // commit, the fenced row first
   assign link_free = ~link_valid & ~load;
   assign link_spare = link_free & ~held;
+  assign link_soon = link_valid & link_ready;
 
   // A read takes a link that no fenced row holds while there is one, so a held link goes to
   // another queue only when every other link is busy. It then takes the link of a fence that has
-  // not cleared, outside the fenced pick, so that the fences that are about to commit keep
-  // theirs.
+  // not cleared and does not clear next cycle, outside the fenced pick, so that the fences that
+  // are about to commit keep theirs.
   always_comb begin
     for (int l = 0; l < LINKS; l++) begin
-      link_closed[l] = link_free[l] && held[l] && !fence_clear[held_queue[l]]
+      link_closed[l] = link_free[l] && held[l] && !fence_clear[held_queue[l]] && !clear_next[held_queue[l]]
                        && !(urgent_valid && (urgent_pick.queue_id == held_queue[l]))
                        && !(pick_held && (pick_link == 2'(l)));
     end
   end
 
-  assign link_pool = (|link_spare) ? link_spare : ((|link_closed) ? link_closed : link_free);
+  // The fenced pick gives up its link next while its fence has not cleared, ahead of the links of
+  // fences that have, since it commits before every other row and can still read its row then.
+  assign urgent_yield = urgent_valid && urgent_held && !urgent_go && !load[urgent_link]
+                        && !(pick_held && (pick_link == urgent_link));
+
+  // A link that the engine takes this cycle is empty when the load comes, so it is chosen before a
+  // held one, though a commit still waits for an empty link.
+  always_comb begin
+    if (|(link_spare | link_soon)) begin
+      link_pool = link_spare | link_soon;
+    end else if (|link_closed) begin
+      link_pool = link_closed;
+    end else if (urgent_yield) begin
+      link_pool = '0;
+      link_pool[urgent_link] = 1'b1;
+    end else begin
+      link_pool = link_free;
+    end
+  end
 
   // Links taken in turn, so that the engines share the work and their status links the load. A
-  // read ahead takes only a spare link, so its choice does not wait for the held fences' state.
+  // read ahead takes a spare link, and only a fence that has cleared takes the fenced pick's link
+  // when no link is spare.
   always_comb begin
     link_index = link_turn;
     spare_index = link_turn;
@@ -487,8 +548,6 @@
     end
     link_choice = '0;
     link_choice[link_index] = 1'b1;
-    spare_choice = '0;
-    spare_choice[spare_index] = 1'b1;
   end
 
   // links held by fenced rows
@@ -501,11 +560,20 @@
     end
   end
 
-  // The fenced pick is read ahead first, then the lowest waiting fenced head found last cycle,
-  // which is still at the head unless its queue advanced since.
-  assign ahead_urgent = urgent_valid && !urgent_held && (urgent_view.action == ACTION_DISPATCH);
+  // A waiting fence that has cleared is read ahead first, then the fenced pick, then the lowest
+  // waiting fenced head. Waiting heads are found last cycle, and each is still at the head unless
+  // its queue advanced since.
   assign ahead_waiting = waiting_valid && !blocked[waiting_queue];
-  assign ahead_claim = (ahead_urgent || ahead_waiting) && (|link_spare) && !read_busy;
+  assign ahead_urgent = urgent_valid && !urgent_held && (urgent_view.action == ACTION_DISPATCH)
+                        && !(ahead_waiting && waiting_cleared);
+  assign ahead_steal = !(|link_spare) && urgent_yield && ahead_waiting && waiting_cleared;
+  assign ahead_claim = (ahead_urgent || ahead_waiting) && ((|link_spare) || ahead_steal) && !read_busy && !pick_first;
+  assign ahead_index = (|link_spare) ? spare_index : urgent_link;
+
+  always_comb begin
+    ahead_choice = '0;
+    ahead_choice[ahead_index] = 1'b1;
+  end
   assign ahead_queue = ahead_urgent ? urgent_pick.queue_id : waiting_queue;
   assign ahead_row = ahead_urgent ? urgent_pick.row : waiting_row;
 
@@ -525,8 +593,9 @@
   end
 
   always_ff @(posedge clk) begin
+    waiting_cleared <= |(waiting & urgent);
     for (int q = QUEUES - 1; q >= 0; q--) begin
-      if (waiting[q]) begin
+      if (waiting[q] && (urgent[q] || !(|(waiting & urgent)))) begin
         waiting_queue <= 3'(q);
         waiting_row <= head_row[q*8 +: 8];
       end
@@ -545,9 +614,10 @@
 
   // A row that holds its link commits without the banks, beside a read ahead, from either pick. A
   // read ahead goes before the read of a normal pick, so each read ahead takes one bank read from
-  // the other queues.
+  // the other queues, unless that pick holds a cleared fence with no link.
   assign commit_urgent = urgent_go && can_commit(urgent_view.action, slot_free, (|link_free) || urgent_held,
                                                  read_busy && !urgent_held);
+  assign pick_first = pick_valid && pick_fence && !pick_held && !pick_drop && (pick.action == ACTION_DISPATCH);
   assign commit_normal = pick_valid && !commit_urgent && !(ahead_claim && (pick.action == ACTION_DISPATCH) && !pick_held)
                          && can_commit(pick.action, slot_free, |link_free, read_busy && !pick_held);
   assign commit_fire = commit_urgent || commit_normal;
@@ -615,7 +685,7 @@
     for (int l = 0; l < LINKS; l++) begin
       held_next[l] = held[l];
       held_queue_next[l] = held_queue[l];
-      if (ahead_read && spare_choice[l]) begin
+      if (ahead_read && ahead_choice[l]) begin
         held_next[l] = 1'b1;
         held_queue_next[l] = ahead_queue;
       end else if (launch[l]
@@ -640,8 +710,10 @@
   // A link held for the queue when the round-robin pick takes its head row, or read ahead for it in
   // that cycle, holds that row, unless the pick still has a row of that queue or its holds are let
   // go. The pick keeps the link's number, and holds the link while it stays held for its queue and
-  // is not loaded. No other row of its queue is read ahead meanwhile, and the fenced pick taking a
-  // row of its queue ends the hold, so that a link held again is never taken for the pick's own.
+  // is not loaded. No other row of its queue is read ahead meanwhile. A hold once lost stays lost,
+  // so that a link held again for a later row of the queue is never taken for the pick's own. When
+  // the fenced pick takes the queue's next row while the hold stands, the hold is kept beside it
+  // (pick_beside), and the fenced pick's own hold of that link only stops it being read ahead.
   always_comb begin
     pick_claim = 1'b0;
     claim_link = '0;
@@ -654,12 +726,22 @@
     pick_claim = pick_claim && !(pick_valid && (pick.queue_id == winner)) && !(released && (released_queue == winner));
     if (ahead_read && (ahead_queue == winner)) begin
       pick_claim = 1'b1;
-      claim_link = spare_index;
+      claim_link = ahead_index;
     end
   end
 
-  assign pick_held = pick_valid && pick_claimed && held[pick_link] && (held_queue[pick_link] == pick.queue_id)
-                     && !load[pick_link] && !(urgent_valid && (urgent_pick.queue_id == pick.queue_id));
+  assign pick_held = pick_valid && pick_claimed && !pick_lost && held[pick_link] && (held_queue[pick_link] == pick.queue_id)
+                     && !load[pick_link] && !(urgent_valid && (urgent_pick.queue_id == pick.queue_id) && !pick_beside);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pick_lost <= 1'b0;
+      pick_beside <= 1'b0;
+    end else begin
+      pick_lost <= !take_normal && (pick_lost || (pick_valid && pick_claimed && !pick_held));
+      pick_beside <= !take_normal && (pick_beside || (take_urgent && pick_held && (urgent_winner == pick.queue_id)));
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -675,9 +757,9 @@
       commit_valid <= alloc_valid;
       load <= load_next;
       load_keep <= commit_held && !commit_launch && !pick_launch;
-      fill <= ahead_read ? spare_choice : '0;
+      fill <= ahead_read ? ahead_choice : '0;
       if (ahead_read || (commit_dispatch && !commit_held)) begin
-        link_turn <= ahead_read ? spare_index : link_index;
+        link_turn <= ahead_read ? ahead_index : link_index;
       end
       held <= held_next;
       urgent_held <= urgent_held_next;
--- a/tb/bde_bench.sv
+++ b/tb/bde_bench.sv
@@ -3621,6 +3621,190 @@
       set_engines(delay_min, delay_max);
     endtask
 
+    // Status orders beside a kept fenced pick, as above: queue 0's fence waits in the fenced pick
+    // behind a held descriptor 0 and the fences of queues 1 to 4 wait at their heads, each batch
+    // plain, fenced, plain and submitted once the previous one's descriptor 0 is dispatched. The
+    // order has one character for each of queues 1 to 4, the cycle of its descriptor 0's status:
+    // '0' for cycle s, '1' for s + 1 and '-' for none. With streaming, queue 5 first starts a batch
+    // whose fence stays closed, and s falls stream_offset cycles after its first AR, so that R
+    // streams and queue 5's descriptor 0 passes the head while the statuses return. Each released
+    // fence is timed from its own status handshake to its dispatch handshake (interface
+    // specification, Slots).
+    task fence_release_order(string order, bit streaming, int stream_offset);
+      int queues [5] = '{0, 1, 2, 3, 4};
+      int ids [5];
+      int offsets [5];
+      int stream_queue;
+      int reading;
+      int delay_min;
+      int delay_max;
+      int latency_min;
+      int latency_max;
+      int at;
+      int start;
+      int streamed;
+      int released;
+      string arrivals;
+      string label;
+      bde_batch b;
+      bde_batch r;
+      stream_queue = 5;
+      label = streaming ? $sformatf("fence order %s with R streaming", order) : $sformatf("fence order %s", order);
+      offsets[0] = -1;
+      for (int j = 1; j < 5; j++) offsets[j] = order[j - 1] == "-" ? -1 : order[j - 1] - "0";
+      delay_min = settings.engine_delay_min[0];
+      delay_max = settings.engine_delay_max[0];
+      latency_min = settings.r_latency_min;
+      latency_max = settings.r_latency_max;
+      set_engines(1, 6);
+
+      // the five fences, one batch at a time
+      foreach (ids[j]) begin
+        ids[j] = new_batch(queues[j], 3);
+        set_answer(descriptor(ids[j], 0), CODE_SUCCESS, -1, 1);
+        desc_fence[descriptor(ids[j], 1)] = 1;
+      end
+      foreach (ids[j]) begin
+        submit(ids[j]);
+        wait_presented(ids[j], 1, 2000);
+      end
+      foreach (ids[j]) begin
+        b = model.get(ids[j]);
+        while (b.beats[1] < 2 && cycle < b.submit_cycle + 2000) wait_cycles(1);
+      end
+
+      // R behind a closed fence
+      // The first beat comes 40 cycles after each AR, a fixed value inside the case's 30 to 60, so
+      // that s keeps its place against queue 5's first rows in every order.
+      if (streaming) begin
+        settings.r_latency_min = 40;
+        settings.r_latency_max = 40;
+        reading = new_batch(stream_queue, fence_stream_count);
+        set_answer(descriptor(reading, 0), CODE_SUCCESS, -1, 1);
+        desc_fence[descriptor(reading, 1)] = 1;
+        submit(reading);
+        r = model.get(reading);
+        start = cycle;
+        while (!r.any_ar && cycle < start + 2000) wait_cycles(1);
+        at = cycle + stream_offset;
+      end
+      else begin
+        wait_cycles(190);
+        at = cycle + 6;
+      end
+      foreach (ids[j])
+        if (model.get(ids[j]).presented[1])
+          report_error($sformatf("%s: the fence of queue %0d passed before the status of descriptor 0", label, queues[j]));
+      if (model.slot_owner.num() >= NSLOTS) report_error($sformatf("%s: every slot busy before the statuses", label));
+
+      // the statuses in s and s + 1
+      for (int j = 1; j < 5; j++)
+        if (offsets[j] >= 0) release_at[descriptor(ids[j], 0)] = at + offsets[j];
+      for (int j = 1; j < 5; j++) begin
+        b = model.get(ids[j]);
+        while (offsets[j] >= 0 && !b.handshaken[1] && cycle < at + 1000) wait_cycles(1);
+      end
+      while (cycle <= at + 16) wait_cycles(1);
+
+      if (streaming) begin
+        streamed = 0;
+        arrivals = "";
+        for (int i = 0; i < r.count; i++)
+          if (r.beats[i] == 2 && r.arrive_cycle[i] > at && r.arrive_cycle[i] <= at + 8) begin
+            streamed++;
+            arrivals = {arrivals, $sformatf(" %0d", r.arrive_cycle[i] - at)};
+          end
+        $display("%s: queue %0d descriptor 0 dispatched %0s, rows completed at R%s cycles after s", label, stream_queue,
+                 !r.presented[0] ? "not yet" : $sformatf("in cycle s %0s %0d", r.present_cycle[0] < at ? "-" : "+",
+                                                         r.present_cycle[0] < at ? at - r.present_cycle[0] : r.present_cycle[0] - at),
+                 arrivals);
+        if (streamed < 3) report_error($sformatf("%s: R did not stream while the statuses returned (%0d descriptors)", label, streamed));
+      end
+      released = 0;
+      for (int j = 1; j < 5; j++) begin
+        b = model.get(ids[j]);
+        if (offsets[j] < 0) begin
+          if (b.presented[1]) report_error($sformatf("%s: the fence of queue %0d passed with descriptor 0 held", label, queues[j]));
+          continue;
+        end
+        released++;
+        $display("%s: queue %0d, descriptor 0 on link %0d, its status in cycle %0d (s + %0d), fence dispatched in cycle %0d on link %0d, %0d cycles",
+                 label, queues[j], b.link_of[0], b.status_cycle[0], b.status_cycle[0] - at, b.handshake_cycle[1], b.link_of[1],
+                 b.handshake_cycle[1] - b.status_cycle[0]);
+        // Two statuses due in one cycle on one link are taken in turn, so such an order is shifted.
+        if (!b.status_known[0] || b.status_cycle[0] < at || b.status_cycle[0] >= at + NLINKS)
+          report_error($sformatf("%s: the status of queue %0d descriptor 0 not taken in cycles %0d to %0d", label, queues[j], at, at + NLINKS - 1));
+        else if (b.status_cycle[0] != at + offsets[j])
+          $display("%s: queue %0d status taken in s + %0d, not s + %0d, behind another status on link %0d",
+                   label, queues[j], b.status_cycle[0] - at, offsets[j], b.link_of[0]);
+        if (b.beats[1] != 2 || b.arrive_cycle[1] >= b.status_cycle[0])
+          report_error($sformatf("%s: the fenced descriptor of queue %0d did not arrive before its status", label, queues[j]));
+        if (!b.handshaken[1] || b.handshake_cycle[1] - b.status_cycle[0] > fence_limit)
+          clause_miss("Slots: fence release is at most 7 core cycles",
+                      $sformatf("%s: the fence release of queue %0d took %0s from the status in cycle %0d, with the fence of queue %0d kept in the fenced pick",
+                                label, queues[j], b.handshaken[1] ? $sformatf("%0d cycles", b.handshake_cycle[1] - b.status_cycle[0]) : "over 1000 cycles",
+                                b.status_cycle[0], queues[0]));
+      end
+      if (released == 0) report_error($sformatf("%s: no status returned, so no fence release was timed", label));
+      if (model.get(ids[0]).presented[1])
+        report_error($sformatf("%s: the fence of queue %0d passed while descriptor 0 was held", label, queues[0]));
+
+      // the held descriptors
+      foreach (ids[j])
+        if (j == 0 || offsets[j] < 0) release_at[descriptor(ids[j], 0)] = cycle + 2 + j;
+      if (streaming) release_at[descriptor(reading, 0)] = cycle + 2;
+      foreach (ids[j]) wait_resolved(ids[j], 2000);
+      if (streaming) wait_resolved(reading, 4000);
+      settings.r_latency_min = latency_min;
+      settings.r_latency_max = latency_max;
+      set_engines(delay_min, delay_max);
+    endtask
+
+    // The order of the streaming case, its offset and queue 5's count, which +fence_order,
+    // +fence_stream_offset and +fence_stream_count change for a sweep. A batch of eight is one
+    // burst, whose rows arrive from s + 2 to s + 16 at the default offset.
+    string fence_order = "1--0";
+    int fence_stream_offset = 40;
+    int fence_stream_count = 8;
+
+    function bit order_valid(string order);
+      if (order.len() != 4) return 0;
+      for (int k = 0; k < 4; k++)
+        if (order[k] != "0" && order[k] != "1" && order[k] != "-") return 0;
+      return 1;
+    endfunction
+
+    // Two orders without R, queue 1's status held and then in s + 1, and two with R streaming, the
+    // chosen one and three statuses in s + 1 beside queue 4's in s, with s a cycle nearer the AR.
+    // With +fence_order_only the run holds only the chosen order, with R streaming unless
+    // +fence_stream=0.
+    task test_fence_orders();
+      int stream;
+      read_fence_limit();
+      if ($value$plusargs("fence_order=%s", fence_order) && !order_valid(fence_order)) begin
+        report_error($sformatf("+fence_order=%s: four characters, each 0, 1 or -", fence_order));
+        fence_order = "1--0";
+      end
+      if ($value$plusargs("fence_stream_offset=%d", fence_stream_offset) && fence_stream_offset < 2) begin
+        report_error($sformatf("+fence_stream_offset=%0d: at least 2", fence_stream_offset));
+        fence_stream_offset = 40;
+      end
+      if ($value$plusargs("fence_stream_count=%d", fence_stream_count) && (fence_stream_count < 2 || fence_stream_count > 1024)) begin
+        report_error($sformatf("+fence_stream_count=%0d: 2 to 1024", fence_stream_count));
+        fence_stream_count = 8;
+      end
+      for (int q = 0; q < NQUEUES; q++) configure_queue(q, 1, 3, 20'h600 + q);
+      if ($test$plusargs("fence_order_only")) begin
+        if (!$value$plusargs("fence_stream=%d", stream)) stream = 1;
+        fence_release_order(fence_order, stream != 0, fence_stream_offset);
+        return;
+      end
+      fence_release_order("-010", 0, 0);
+      fence_release_order("1010", 0, 0);
+      fence_release_order(fence_order, 1, fence_stream_offset);
+      fence_release_order("1110", 1, 39);
+    endtask
+
     // Five queues wait at fences, the first in the fenced pick. The rows of the next three lose
     // their links to descriptors that the engines do not take, and the fifth queue's fence, which
     // never clears, has none. When every engine takes its descriptor in the same cycle, the
@@ -4911,6 +5095,108 @@
       wait_resolved(waiting, 3000);
     endtask
 
+    // Two fences wait with every slot busy. The pick queue's batch is plain, fenced, plain, and its
+    // fence waits in the fenced pick behind descriptor 0, which holds the oldest slot. The reading
+    // queue's batch is plain, fenced, fenced, plain, and its first fence waits at its head, read
+    // ahead into a link. A batch of the filler queue takes the rest of the ring. The status of the
+    // reading queue's descriptor 0 returns first, so its fence clears while no slot can free, and
+    // the oldest status 40 cycles later. Each descriptor of the reading batch must go to an engine
+    // once with its own bytes, and the second fence only after the first one's status.
+    task fences_behind_full_ring(int pick_queue, int reading_queue, int filler_queue);
+      int pick;
+      int reading;
+      int filler;
+      int filler_count;
+      int delay_min;
+      int delay_max;
+      int at;
+      int start;
+      string repeats;
+      bde_batch p;
+      bde_batch b;
+      bde_batch f;
+      delay_min = settings.engine_delay_min[0];
+      delay_max = settings.engine_delay_max[0];
+      set_engines(1, 6);
+
+      // the fence in the fenced pick
+      pick = new_batch(pick_queue, 3);
+      set_answer(descriptor(pick, 0), CODE_SUCCESS, -1, 1);
+      desc_fence[descriptor(pick, 1)] = 1;
+      submit(pick);
+      wait_presented(pick, 1, 2000);
+      p = model.get(pick);
+      while (p.beats[1] < 2 && cycle < p.present_cycle[0] + 2000) wait_cycles(1);
+      wait_cycles(10);
+
+      // two fences in a row behind a held descriptor
+      reading = new_batch(reading_queue, 4);
+      set_answer(descriptor(reading, 0), CODE_SUCCESS, -1, 1);
+      desc_fence[descriptor(reading, 1)] = 1;
+      desc_fence[descriptor(reading, 2)] = 1;
+      submit(reading);
+      wait_presented(reading, 1, 2000);
+      b = model.get(reading);
+      while (b.beats[3] < 2 && cycle < b.present_cycle[0] + 2000) wait_cycles(1);
+      wait_cycles(10);
+
+      // the rest of the ring
+      filler_count = NSLOTS - 2;
+      filler = new_batch(filler_queue, filler_count);
+      for (int i = 0; i < filler_count; i++) set_answer(descriptor(filler, i), CODE_SUCCESS, -1, 1);
+      submit(filler);
+      wait_presented(filler, filler_count, 3000);
+      f = model.get(filler);
+      while (!f.handshaken[filler_count - 1] && cycle < f.present_cycle[filler_count - 1] + 1000) wait_cycles(1);
+      wait_cycles(20);
+
+      if (model.slot_owner.num() != NSLOTS)
+        report_error($sformatf("fences behind full ring: %0d slots busy, not all %0d", model.slot_owner.num(), NSLOTS));
+      if (model.busy_order.size() == 0 || model.busy_order[0].batch != pick || model.busy_order[0].index != 0)
+        report_error($sformatf("fences behind full ring: descriptor 0 of queue %0d does not hold the oldest busy slot", pick_queue));
+      if (p.presented[1] || b.presented[1])
+        report_error("fences behind full ring: a fenced descriptor passed before the status of its descriptor 0");
+
+      // statuses, reading queue first
+      at = cycle + 6;
+      release_at[descriptor(reading, 0)] = at;
+      wait_cycles(46);
+      if (!b.status_known[0] || b.status_cycle[0] != at)
+        report_error($sformatf("fences behind full ring: the status of queue %0d descriptor 0 not taken in cycle %0d", reading_queue, at));
+      if (b.presented[1])
+        report_error($sformatf("fences behind full ring: the fence of queue %0d dispatched while every slot was busy", reading_queue));
+      release_at[descriptor(pick, 0)] = cycle + 2;
+      for (int i = 0; i < filler_count; i++) release_at[descriptor(filler, i)] = cycle + 4 + i / 4;
+
+      // each descriptor once, in order
+      start = cycle;
+      while (!b.presented[3] && cycle < start + 1000) wait_cycles(1);
+      wait_cycles(20);
+      repeats = "";
+      foreach (b.repeat_tag[k])
+        repeats = {repeats, $sformatf(", again in cycle %0d on link %0d with tag 0x%0h", b.repeat_cycle[k], b.repeat_link[k], b.repeat_tag[k])};
+      for (int i = 0; i < 4; i++)
+        if (b.presented[i])
+          $display("fences behind full ring: queue %0d descriptor %0d dispatched in cycle %0d on link %0d with tag 0x%0h, %0s",
+                   reading_queue, i, b.present_cycle[i], b.present_link[i], tag_of(reading, i),
+                   b.status_known[i] ? $sformatf("last status in cycle %0d", b.status_cycle[i]) : "no status yet");
+        else $display("fences behind full ring: queue %0d descriptor %0d not dispatched", reading_queue, i);
+      if (repeats != "" || !b.presented[1] || !b.presented[2] || !b.presented[3])
+        clause_miss("Dispatch: a descriptor that passes the head either goes to an engine or completes at once without dispatch",
+                    $sformatf("fences behind full ring: queue %0d descriptor 1 dispatched %0s%0s, descriptor 2 %0s, descriptor 3 %0s",
+                              reading_queue, b.presented[1] ? $sformatf("in cycle %0d with tag 0x%0h", b.present_cycle[1], tag_of(reading, 1)) : "never",
+                              repeats, b.presented[2] ? "dispatched" : "never dispatched", b.presented[3] ? "dispatched" : "never dispatched"));
+      if (b.presented[2] && (!b.status_known[1] || b.present_cycle[2] <= b.status_cycle[1]))
+        clause_miss("Dispatch: a fenced descriptor is dispatched only after every older descriptor of its batch has completed",
+                    $sformatf("fences behind full ring: queue %0d descriptor 2 dispatched in cycle %0d before the status of descriptor 1",
+                              reading_queue, b.present_cycle[2]));
+
+      wait_resolved(pick, 3000);
+      wait_resolved(reading, 3000);
+      wait_resolved(filler, 3000);
+      set_engines(delay_min, delay_max);
+    endtask
+
     // values and boundaries in every instance
     // Engine status codes of every value, each recorded as received. A batch of NSLOTS descriptors
     // is held at the engines, and each link returns its statuses in pairs, in consecutive cycles
@@ -5995,17 +6281,21 @@
           test_release_beside_fences(0, 2);
         end
         "fence_four": begin
-          test_fence_four();
-          end_phase("fence_four");
-          fence_last_behind_pick();
-          fence_beside_kept_pick();
-          fence_links_freed('{5, 0, 1, 3}, 4, 6);
-          fence_links_freed('{7, 2, 4, 5}, 6, 0);
-          fence_ahead_busy_links(1, 6, 4);
-          fence_ahead_busy_links(7, 2, 0);
-          for (int round = 0; round < 2; round++) fence_every_queue(64'hFE0 + round);
-          end_phase("fence_every_queue");
-          test_fence_head_runs();
+          if (!$test$plusargs("fence_order_only")) begin
+            test_fence_four();
+            end_phase("fence_four");
+            fence_last_behind_pick();
+            fence_beside_kept_pick();
+            fence_links_freed('{5, 0, 1, 3}, 4, 6);
+            fence_links_freed('{7, 2, 4, 5}, 6, 0);
+            fence_ahead_busy_links(1, 6, 4);
+            fence_ahead_busy_links(7, 2, 0);
+            for (int round = 0; round < 2; round++) fence_every_queue(64'hFE0 + round);
+            end_phase("fence_every_queue");
+            test_fence_head_runs();
+            end_phase("fence_head_runs");
+          end
+          test_fence_orders();
         end
         "fence_full": begin
           test_fence_full();
@@ -6018,6 +6308,8 @@
           in_flight_sweep(7);
           end_phase("in_flight_sweep");
           test_release_beside_fences(2, 2);
+          end_phase("release_beside_fences");
+          fences_behind_full_ring(0, 2, 6);
         end
         "errors": begin
           test_malformed();
--- a/tb/bde_ref_model.sv
+++ b/tb/bde_ref_model.sv
@@ -342,6 +342,9 @@
     int arrive_cycle[];
 
     int last_presented;
+    int repeat_link[$];
+    int repeat_tag[$];
+    int repeat_cycle[$];
     int records_seen;
     longint unsigned bytes_sum;
     int failed_sum;
@@ -952,6 +955,9 @@
         report_error($sformatf("link %0d: batch %0d descriptor %0d dispatched after the abort of queue %0d", link, id, index, b.queue));
       if (b.abort_zero) report_error($sformatf("link %0d: dispatch from batch %0d submitted while aborted", link, id));
       if (b.presented[index]) begin
+        b.repeat_link.push_back(link);
+        b.repeat_tag.push_back(int'(data[527:512]));
+        b.repeat_cycle.push_back(cycle);
         report_error($sformatf("link %0d: batch %0d descriptor %0d dispatched twice", link, id, index));
         return;
       end
