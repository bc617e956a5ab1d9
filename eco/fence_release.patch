--- a/rtl/bde_dispatch.sv
+++ b/rtl/bde_dispatch.sv
@@ -5,9 +5,10 @@
 // no descriptor in flight (two cycles after the last status). A picked row commits when a slot
 // is free and, for an engine, when a link is empty and the banks take the read; it loads the
 // link next cycle. A fenced row that waits is read ahead into an empty link, which it then holds,
-// so that its release needs no bank cycle and its commit, from either pick, sets the link valid at
-// once. Cleared fences go first, oldest first, for the pick, the read ahead and the banks. A row
-// whose queue or batch is aborted while it waits in a pick is dropped at its commit.
+// so that its release needs no bank cycle. Once cleared it sets that link valid at its commit,
+// from the fenced pick or straight from its head, one a cycle, oldest first. Cleared fences go
+// first for the read ahead and the banks. A row whose queue or batch is aborted while it waits
+// in a pick is dropped at its commit.
 module bde_dispatch
   import bde_pkg::*;
 #(
@@ -87,7 +88,9 @@
   logic [QUEUES-1:0] pending;
   logic [QUEUES-1:0] ready;
   logic [QUEUES-1:0] fenced;
+  logic [QUEUES-1:0] cleared;
   logic [QUEUES-1:0] urgent;
+  logic [QUEUES-1:0] launchable;
   logic [QUEUES-1:0] finished;
   logic [QUEUES-1:0] switching;
   logic [3:0]        row_context [QUEUES];
@@ -105,6 +108,7 @@
   logic [QUEUES-1:0] urgent_longer;
   logic [QUEUES-1:0] urgent_older;
   logic [QUEUES-1:0] urgent_oldest;
+  logic [QUEUES-1:0] clear_waiting;
   logic [2:0]        clear_winner;
   logic [2:0]        fenced_winner;
   logic [2:0]        urgent_winner;
@@ -121,6 +125,7 @@
   logic              pick_stop;
   logic              pick_drop;
   pick_t             pick_view;
+  pick_t             head_view;
   pick_t             committed;
   logic              pick_clk;
   logic              urgent_clk;
@@ -146,6 +151,7 @@
   logic [LINKS-1:0]  link_spare;
   logic [LINKS-1:0]  link_soon;
   logic [LINKS-1:0]  link_closed;
+  logic [1:0]        closed_index;
   logic [LINKS-1:0]  link_pool;
   logic [LINKS-1:0]  link_choice;
   logic [1:0]        link_index;
@@ -177,19 +183,10 @@
   logic              released;
   logic [2:0]        released_queue;
   logic [QUEUES-1:0] queue_held;
+  logic [QUEUES-1:0] linked;
   logic [QUEUES-1:0] waiting;
   logic              urgent_held;
   logic              urgent_held_next;
-  logic              pick_held;
-  logic              pick_claimed;
-  logic              pick_lost;
-  logic              pick_beside;
-  logic              pick_fence;
-  logic              pick_first;
-  logic [1:0]        pick_link;
-  logic              pick_launch;
-  logic              pick_claim;
-  logic [1:0]        claim_link;
   logic [1:0]        urgent_link;
   logic [1:0]        urgent_link_next;
   logic [2:0]        urgent_queue_next;
@@ -208,6 +205,14 @@
   logic [2:0]        ahead_queue;
   logic [7:0]        ahead_row;
 
+  // cleared fences that launch from their heads
+  logic [QUEUES-1:0] launch_set;
+  logic [QUEUES-1:0] head_grant;
+  logic [2:0]        head_queue;
+  logic [1:0]        head_link;
+  logic              head_any;
+  logic              head_fire;
+
   always_comb begin
     for (int q = 0; q < QUEUES; q++) begin
       pending[q] = (pick_valid && (pick.queue_id == 3'(q)))
@@ -245,7 +250,9 @@
       fault[q] = 1'b0;
       poison[q] = 1'b0;
       fenced[q] = 1'b0;
+      cleared[q] = 1'b0;
       urgent[q] = 1'b0;
+      launchable[q] = 1'b0;
       if (stopping) begin
         action[q] = ACTION_DROP;
       end else if (poisoned[q] && !switching[q]) begin
@@ -265,6 +272,7 @@
         end
       end else if (fence_row) begin
         fenced[q] = ready[q];
+        cleared[q] = ready[q];
         urgent[q] = ready[q];
         if (fence_fault[q]) begin
           code[q] = STATUS_NOT_EXECUTED;
@@ -273,7 +281,14 @@
           code[q] = STATUS_NESTED;
           fault[q] = 1'b1;
         end else begin
+          // A cleared fence that holds its row in a link launches from its head. One without a
+          // link is read ahead or taken by the fenced pick, and never waits in the round-robin
+          // pick, where its commit would follow the pick a cycle later.
           action[q] = ACTION_DISPATCH;
+          launchable[q] = ready[q] && linked[q] && !(pick_valid && (pick.queue_id == 3'(q)));
+          fenced[q] = ready[q] && !queue_held[q];
+          urgent[q] = 1'b0;
+          ready[q] = 1'b0;
         end
       end else if (nested_row) begin
         code[q] = STATUS_NESTED;
@@ -285,7 +300,8 @@
   end
 
   // Round-robin among ready rows, cleared fences first, and among those the ones that cleared one
-  // or two cycles earlier, so that fences leave in the order of their statuses.
+  // or two cycles earlier, so that fences leave in the order of their statuses. The same ages
+  // order the launches from the heads.
   assign urgent_older = urgent & urgent_before;
   assign urgent_oldest = urgent & urgent_longer;
 
@@ -306,8 +322,8 @@
       urgent_before <= '0;
       urgent_longer <= '0;
     end else begin
-      urgent_before <= urgent & ~grant;
-      urgent_longer <= urgent_older & ~grant;
+      urgent_before <= cleared & ~grant & ~head_grant;
+      urgent_longer <= cleared & urgent_before & ~grant & ~head_grant;
     end
   end
 
@@ -322,18 +338,20 @@
     clear_winner = '0;
     fenced_winner = '0;
     for (int q = QUEUES - 1; q >= 0; q--) begin
-      if (urgent[q]) begin
+      if (clear_waiting[q]) begin
         clear_winner = 3'(q);
       end
       if (fenced[q]) begin
         fenced_winner = 3'(q);
       end
     end
-    urgent_winner = (|urgent) ? clear_winner : fenced_winner;
+    urgent_winner = (|clear_waiting) ? clear_winner : fenced_winner;
   end
 
-  assign take_urgent = (|fenced) && (!urgent_valid || commit_urgent);
-  assign take_normal = !take_urgent && (|ready) && (!pick_valid || commit_normal);
+  // The heads' lookup takes one queue a cycle, so nothing is picked while a head may launch.
+  assign clear_waiting = fenced & cleared;
+  assign take_urgent = (|fenced) && (!urgent_valid || commit_urgent) && !head_any;
+  assign take_normal = !take_urgent && (|ready) && (!pick_valid || commit_normal) && !head_any;
   assign chosen = take_urgent ? urgent_winner : winner;
 
   always_comb begin
@@ -341,7 +359,7 @@
     grant[chosen] = take_urgent || take_normal;
   end
 
-  assign advance = grant;
+  assign advance = grant | head_grant;
 
   always_comb begin
     picked_row.queue_id = chosen;
@@ -370,9 +388,6 @@
 
   always_ff @(posedge pick_clk) begin
     pick <= picked_row;
-    pick_claimed <= pick_claim;
-    pick_link <= claim_link;
-    pick_fence <= |urgent;
   end
 
   // The round-robin pick waits for a slot, a link or the banks. An abort seen while it waits turns
@@ -414,7 +429,7 @@
       urgent_drop <= 1'b0;
       urgent_void <= 1'b0;
     end else if (take_urgent) begin
-      urgent_go <= |urgent;
+      urgent_go <= |clear_waiting;
       urgent_drop <= 1'b0;
       urgent_void <= 1'b0;
     end else if (commit_urgent || !urgent_valid) begin
@@ -461,14 +476,14 @@
         last_winner <= winner;
       end
       for (int q = 0; q < QUEUES; q++) begin
-        blocked[q] <= grant[q] || dispatch_done[q];
+        blocked[q] <= grant[q] || head_grant[q] || dispatch_done[q];
         if (grant[q] && switching[q]) begin
           consumed[q] <= 10'd1;
           poisoned[q] <= poison[q];
         end else if (dispatch_done[q]) begin
           consumed[q] <= '0;
           poisoned[q] <= 1'b0;
-        end else if (grant[q]) begin
+        end else if (grant[q] || head_grant[q]) begin
           consumed[q] <= consumed[q] + 10'd1;
           if (poison[q]) begin
             poisoned[q] <= 1'b1;
@@ -506,15 +521,19 @@
   always_comb begin
     for (int l = 0; l < LINKS; l++) begin
       link_closed[l] = link_free[l] && held[l] && !fence_clear[held_queue[l]] && !clear_next[held_queue[l]]
-                       && !(urgent_valid && (urgent_pick.queue_id == held_queue[l]))
-                       && !(pick_held && (pick_link == 2'(l)));
+                       && !(urgent_valid && (urgent_pick.queue_id == held_queue[l]));
+    end
+    closed_index = '0;
+    for (int l = LINKS - 1; l >= 0; l--) begin
+      if (link_closed[l]) begin
+        closed_index = 2'(l);
+      end
     end
   end
 
   // The fenced pick gives up its link next while its fence has not cleared, ahead of the links of
   // fences that have, since it commits before every other row and can still read its row then.
-  assign urgent_yield = urgent_valid && urgent_held && !urgent_go && !load[urgent_link]
-                        && !(pick_held && (pick_link == urgent_link));
+  assign urgent_yield = urgent_valid && urgent_held && !urgent_go && !load[urgent_link];
 
   // A link that the engine takes this cycle is empty when the load comes, so it is chosen before a
   // held one, though a commit still waits for an empty link.
@@ -532,8 +551,8 @@
   end
 
   // Links taken in turn, so that the engines share the work and their status links the load. A
-  // read ahead takes a spare link, and only a fence that has cleared takes the fenced pick's link
-  // when no link is spare.
+  // read ahead takes a spare link. When none is spare, a fence that has cleared takes a closed
+  // link, or else the fenced pick's.
   always_comb begin
     link_index = link_turn;
     spare_index = link_turn;
@@ -553,9 +572,11 @@
   // links held by fenced rows
   always_comb begin
     queue_held = '0;
+    linked = '0;
     for (int l = 0; l < LINKS; l++) begin
       if (held[l]) begin
         queue_held[held_queue[l]] = 1'b1;
+        linked[held_queue[l]] = linked[held_queue[l]] || !load[l];
       end
     end
   end
@@ -566,9 +587,9 @@
   assign ahead_waiting = waiting_valid && !blocked[waiting_queue];
   assign ahead_urgent = urgent_valid && !urgent_held && (urgent_view.action == ACTION_DISPATCH)
                         && !(ahead_waiting && waiting_cleared);
-  assign ahead_steal = !(|link_spare) && urgent_yield && ahead_waiting && waiting_cleared;
-  assign ahead_claim = (ahead_urgent || ahead_waiting) && ((|link_spare) || ahead_steal) && !read_busy && !pick_first;
-  assign ahead_index = (|link_spare) ? spare_index : urgent_link;
+  assign ahead_steal = !(|link_spare) && ((|link_closed) || urgent_yield) && ahead_waiting && waiting_cleared;
+  assign ahead_claim = (ahead_urgent || ahead_waiting) && ((|link_spare) || ahead_steal) && !read_busy;
+  assign ahead_index = (|link_spare) ? spare_index : ((|link_closed) ? closed_index : urgent_link);
 
   always_comb begin
     ahead_choice = '0;
@@ -592,10 +613,12 @@
     end
   end
 
+  // A fence that clears next cycle counts as cleared here, so that it is read ahead in the cycle it
+  // clears.
   always_ff @(posedge clk) begin
-    waiting_cleared <= |(waiting & urgent);
+    waiting_cleared <= |(waiting & (cleared | clear_next));
     for (int q = QUEUES - 1; q >= 0; q--) begin
-      if (waiting[q] && (urgent[q] || !(|(waiting & urgent)))) begin
+      if (waiting[q] && (cleared[q] || clear_next[q] || !(|(waiting & (cleared | clear_next))))) begin
         waiting_queue <= 3'(q);
         waiting_row <= head_row[q*8 +: 8];
       end
@@ -612,18 +635,18 @@
     endcase
   endfunction
 
-  // A row that holds its link commits without the banks, beside a read ahead, from either pick. A
-  // read ahead goes before the read of a normal pick, so each read ahead takes one bank read from
-  // the other queues, unless that pick holds a cleared fence with no link.
+  // Commit order: the fenced pick, a cleared fence at its head, the round-robin pick. A row that
+  // holds its link commits without the banks, beside a read ahead. A read ahead goes before the
+  // read of the round-robin pick, so each read ahead takes one bank read from the other queues.
   assign commit_urgent = urgent_go && can_commit(urgent_view.action, slot_free, (|link_free) || urgent_held,
                                                  read_busy && !urgent_held);
-  assign pick_first = pick_valid && pick_fence && !pick_held && !pick_drop && (pick.action == ACTION_DISPATCH);
-  assign commit_normal = pick_valid && !commit_urgent && !(ahead_claim && (pick.action == ACTION_DISPATCH) && !pick_held)
-                         && can_commit(pick.action, slot_free, |link_free, read_busy && !pick_held);
-  assign commit_fire = commit_urgent || commit_normal;
-  assign committed = commit_urgent ? urgent_view : pick_view;
+  assign head_fire = head_any && slot_free && !commit_urgent;
+  assign commit_normal = pick_valid && !commit_urgent && !head_any && !(ahead_claim && (pick.action == ACTION_DISPATCH))
+                         && can_commit(pick.action, slot_free, |link_free, read_busy);
+  assign commit_fire = commit_urgent || head_fire || commit_normal;
+  assign committed = commit_urgent ? urgent_view : (head_any ? head_view : pick_view);
   assign commit_dispatch = commit_fire && (committed.action == ACTION_DISPATCH);
-  assign commit_held = commit_dispatch && (commit_urgent ? urgent_held : pick_held);
+  assign commit_held = commit_dispatch && (commit_urgent ? urgent_held : head_fire);
 
   assign alloc_valid = commit_fire && (committed.action != ACTION_DROP);
   assign alloc_engine = (committed.action == ACTION_DISPATCH);
@@ -633,7 +656,7 @@
 
   // bank read: the fenced pick's, a read ahead, or the normal pick's
   assign urgent_read = commit_urgent && (urgent_view.action == ACTION_DISPATCH) && !urgent_held;
-  assign normal_read = commit_normal && (pick.action == ACTION_DISPATCH) && !pick_held;
+  assign normal_read = commit_normal && (pick.action == ACTION_DISPATCH);
   assign ahead_read = ahead_claim && !urgent_read;
   assign read_valid = urgent_read || normal_read || ahead_claim;
 
@@ -650,31 +673,68 @@
   assign free_chunk = committed.row[7:3];
 
   // A fenced row that holds its link sets the link valid at its commit, with PASID, context and
-  // slot taken straight from its pick, which saves the cycle of the load register. A slot
-  // freed in the cycle of the commit goes out with it too: its last holder's gather row is read in
-  // that cycle and its record is built in the next, when the tag reaches the link.
+  // slot taken straight from its pick or its head, which saves the cycle of the load register. A
+  // slot freed in the cycle of the commit goes out with it too: its last holder's gather row is
+  // read in that cycle and its record is built in the next, when the tag reaches the link.
   assign commit_launch = urgent_go && urgent_held && (urgent_view.action == ACTION_DISPATCH) && slot_free;
-  assign pick_launch = commit_normal && pick_held && (pick_view.action == ACTION_DISPATCH);
 
   always_comb begin
     launch = '0;
     if (commit_launch) begin
       launch[urgent_link] = 1'b1;
-    end else if (pick_launch) begin
-      launch[pick_link] = 1'b1;
+    end else if (head_fire) begin
+      launch[head_link] = 1'b1;
     end
   end
 
-  // The fenced pick launches whenever its fence has cleared and it holds a link, so the round-robin
-  // pick launches only outside those cycles, and the source needs no commit term.
-  assign launch_queue = (urgent_go && urgent_held) ? urgent_pick.queue_id : pick.queue_id;
-  assign launch_context = (urgent_go && urgent_held) ? urgent_pick.context_id : pick.context_id;
+  // The fenced pick launches whenever its fence has cleared and it holds a link, so a head
+  // launches only outside those cycles, and the source needs no commit term.
+  assign launch_queue = (urgent_go && urgent_held) ? urgent_pick.queue_id : head_queue;
+  assign launch_context = (urgent_go && urgent_held) ? urgent_pick.context_id : dispatch_context[head_queue*4 +: 4];
   assign launch_pasid = queue_pasid[launch_queue*PASID_W +: PASID_W];
 
+  // Cleared fences at their heads that hold their rows launch oldest first, and among those of one
+  // age the lowest queue first.
+  always_comb begin
+    if (|(launchable & urgent_longer)) begin
+      launch_set = launchable & urgent_longer;
+    end else if (|(launchable & urgent_before)) begin
+      launch_set = launchable & urgent_before;
+    end else begin
+      launch_set = launchable;
+    end
+    head_queue = '0;
+    for (int q = QUEUES - 1; q >= 0; q--) begin
+      if (launch_set[q]) begin
+        head_queue = 3'(q);
+      end
+    end
+    head_link = '0;
+    for (int l = 0; l < LINKS; l++) begin
+      if (held[l] && !load[l] && (held_queue[l] == head_queue)) begin
+        head_link = 2'(l);
+      end
+    end
+    head_grant = '0;
+    head_grant[head_queue] = head_fire;
+  end
+
+  assign head_any = |launchable;
+
+  always_comb begin
+    head_view.queue_id = head_queue;
+    head_view.context_id = dispatch_context[head_queue*4 +: 4];
+    head_view.index = consumed[head_queue];
+    head_view.action = ACTION_DISPATCH;
+    head_view.code = STATUS_NOT_EXECUTED;
+    head_view.fault = 1'b0;
+    head_view.row = head_row[head_queue*8 +: 8];
+    head_view.last = head_last[head_queue];
+  end
+
   // Next state of the link loads and holds. A link stops being held at its launch, in the cycle
-  // after its load, after its fenced row commits from either pick without a launch, or after that
-  // row leaves its head for neither pick. Whether each pick holds a link is kept in a register of
-  // its own, so that the commit does not wait for the compare.
+  // after its load, after its fenced row commits from the fenced pick without a launch, or after
+  // that row leaves its head without it.
   always_comb begin
     load_next = '0;
     if (commit_held) begin
@@ -691,8 +751,7 @@
       end else if (launch[l]
                    || load[l]
                    || (released && (held_queue[l] == released_queue))
-                   || (blocked[held_queue[l]] && !(urgent_valid && (urgent_pick.queue_id == held_queue[l]))
-                       && !(pick_held && (pick_link == 2'(l))))) begin
+                   || (blocked[held_queue[l]] && !(urgent_valid && (urgent_pick.queue_id == held_queue[l])))) begin
         held_next[l] = 1'b0;
       end
     end
@@ -707,42 +766,6 @@
     end
   end
 
-  // A link held for the queue when the round-robin pick takes its head row, or read ahead for it in
-  // that cycle, holds that row, unless the pick still has a row of that queue or its holds are let
-  // go. The pick keeps the link's number, and holds the link while it stays held for its queue and
-  // is not loaded. No other row of its queue is read ahead meanwhile. A hold once lost stays lost,
-  // so that a link held again for a later row of the queue is never taken for the pick's own. When
-  // the fenced pick takes the queue's next row while the hold stands, the hold is kept beside it
-  // (pick_beside), and the fenced pick's own hold of that link only stops it being read ahead.
-  always_comb begin
-    pick_claim = 1'b0;
-    claim_link = '0;
-    for (int l = 0; l < LINKS; l++) begin
-      if (held[l] && !load[l] && (held_queue[l] == winner)) begin
-        pick_claim = 1'b1;
-        claim_link = 2'(l);
-      end
-    end
-    pick_claim = pick_claim && !(pick_valid && (pick.queue_id == winner)) && !(released && (released_queue == winner));
-    if (ahead_read && (ahead_queue == winner)) begin
-      pick_claim = 1'b1;
-      claim_link = ahead_index;
-    end
-  end
-
-  assign pick_held = pick_valid && pick_claimed && !pick_lost && held[pick_link] && (held_queue[pick_link] == pick.queue_id)
-                     && !load[pick_link] && !(urgent_valid && (urgent_pick.queue_id == pick.queue_id) && !pick_beside);
-
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      pick_lost <= 1'b0;
-      pick_beside <= 1'b0;
-    end else begin
-      pick_lost <= !take_normal && (pick_lost || (pick_valid && pick_claimed && !pick_held));
-      pick_beside <= !take_normal && (pick_beside || (take_urgent && pick_held && (urgent_winner == pick.queue_id)));
-    end
-  end
-
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       commit_valid <= 1'b0;
@@ -756,14 +779,14 @@
     end else begin
       commit_valid <= alloc_valid;
       load <= load_next;
-      load_keep <= commit_held && !commit_launch && !pick_launch;
+      load_keep <= commit_held && !commit_launch && !head_fire;
       fill <= ahead_read ? ahead_choice : '0;
       if (ahead_read || (commit_dispatch && !commit_held)) begin
         link_turn <= ahead_read ? ahead_index : link_index;
       end
       held <= held_next;
       urgent_held <= urgent_held_next;
-      released <= commit_urgent || (commit_normal && pick_held);
+      released <= commit_urgent;
     end
   end
 
@@ -772,7 +795,7 @@
       held_queue[l] <= held_queue_next[l];
     end
     urgent_link <= urgent_link_next;
-    released_queue <= commit_urgent ? urgent_pick.queue_id : pick.queue_id;
+    released_queue <= urgent_pick.queue_id;
   end
 
   always_ff @(posedge clk) begin
--- a/tb/bde_bench.sv
+++ b/tb/bde_bench.sv
@@ -3629,8 +3629,11 @@
     // whose fence stays closed, and s falls stream_offset cycles after its first AR, so that R
     // streams and queue 5's descriptor 0 passes the head while the statuses return. Each released
     // fence is timed from its own status handshake to its dispatch handshake (interface
-    // specification, Slots).
-    task fence_release_order(string order, bit streaming, int stream_offset);
+    // specification, Slots). With loaded links, the descriptors 0 of queues 1 to 4 are submitted
+    // while every engine holds ready low, so that they wait in the four link registers, and the
+    // engines then take all four in one cycle. The links are then free for the read ahead of the
+    // waiting fences, which holds only four of the five.
+    task fence_release_order(string order, bit streaming, int stream_offset, bit loaded = 0);
       int queues [5] = '{0, 1, 2, 3, 4};
       int ids [5];
       int offsets [5];
@@ -3644,12 +3647,16 @@
       int start;
       int streamed;
       int released;
+      int taken;
+      bit [NLINKS-1:0] taken_links;
       string arrivals;
       string label;
       bde_batch b;
       bde_batch r;
       stream_queue = 5;
-      label = streaming ? $sformatf("fence order %s with R streaming", order) : $sformatf("fence order %s", order);
+      label = $sformatf("fence order %s", order);
+      if (loaded) label = {label, " from loaded links"};
+      if (streaming) label = {label, " with R streaming"};
       offsets[0] = -1;
       for (int j = 1; j < 5; j++) offsets[j] = order[j - 1] == "-" ? -1 : order[j - 1] - "0";
       delay_min = settings.engine_delay_min[0];
@@ -3664,10 +3671,51 @@
         set_answer(descriptor(ids[j], 0), CODE_SUCCESS, -1, 1);
         desc_fence[descriptor(ids[j], 1)] = 1;
       end
-      foreach (ids[j]) begin
-        submit(ids[j]);
-        wait_presented(ids[j], 1, 2000);
-      end
+      if (loaded) begin
+        settings.r_latency_min = 1;
+        settings.r_latency_max = 20;
+
+        // queue 0's fence in the fenced pick
+        submit(ids[0]);
+        wait_presented(ids[0], 1, 2000);
+        b = model.get(ids[0]);
+        while (!(b.handshaken[0] && b.beats[1] == 2) && cycle < b.submit_cycle + 2000) wait_cycles(1);
+        wait_cycles(20);
+
+        // descriptors 0 waiting on the four links
+        for (int link = 0; link < NLINKS; link++) settings.engine_ready_percent[link] = 0;
+        for (int j = 1; j < 5; j++) begin
+          submit(ids[j]);
+          wait_presented(ids[j], 1, 2000);
+        end
+        wait_cycles(10);
+        start = cycle;
+        for (int link = 0; link < NLINKS; link++) settings.engine_ready_percent[link] = 100;
+        for (int j = 1; j < 5; j++) begin
+          b = model.get(ids[j]);
+          while (!b.handshaken[0] && cycle < start + 1000) wait_cycles(1);
+        end
+
+        // all four taken in one cycle, one on each link
+        taken = model.get(ids[1]).handshake_cycle[0];
+        taken_links = '0;
+        for (int j = 1; j < 5; j++) begin
+          b = model.get(ids[j]);
+          if (!b.handshaken[0] || b.handshake_cycle[0] != taken || b.handshake_cycle[0] <= start)
+            report_error($sformatf("%s: queue %0d descriptor 0 taken %0s, not with the others once ready was raised in cycle %0d",
+                                   label, queues[j], b.handshaken[0] ? $sformatf("in cycle %0d", b.handshake_cycle[0]) : "never", start));
+          else taken_links[b.link_of[0]] = 1;
+        end
+        if (taken_links != '1)
+          report_error($sformatf("%s: the descriptors 0 of queues 1 to 4 were not taken on four different links (links %b)", label, taken_links));
+        $display("%s: descriptors 0 of queues 1 to 4 taken in cycle %0d on links %0d %0d %0d %0d", label, taken,
+                 model.get(ids[1]).link_of[0], model.get(ids[2]).link_of[0], model.get(ids[3]).link_of[0], model.get(ids[4]).link_of[0]);
+      end
+      else
+        foreach (ids[j]) begin
+          submit(ids[j]);
+          wait_presented(ids[j], 1, 2000);
+        end
       foreach (ids[j]) begin
         b = model.get(ids[j]);
         while (b.beats[1] < 2 && cycle < b.submit_cycle + 2000) wait_cycles(1);
@@ -3718,6 +3766,9 @@
                  !r.presented[0] ? "not yet" : $sformatf("in cycle s %0s %0d", r.present_cycle[0] < at ? "-" : "+",
                                                          r.present_cycle[0] < at ? at - r.present_cycle[0] : r.present_cycle[0] - at),
                  arrivals);
+        if (loaded)
+          $display("%s: queue %0d descriptor 0 completed at R in cycle s %0s %0d", label, stream_queue,
+                   r.arrive_cycle[0] < at ? "-" : "+", r.arrive_cycle[0] < at ? at - r.arrive_cycle[0] : r.arrive_cycle[0] - at);
         if (streamed < 3) report_error($sformatf("%s: R did not stream while the statuses returned (%0d descriptors)", label, streamed));
       end
       released = 0;
@@ -3732,8 +3783,11 @@
                  label, queues[j], b.link_of[0], b.status_cycle[0], b.status_cycle[0] - at, b.handshake_cycle[1], b.link_of[1],
                  b.handshake_cycle[1] - b.status_cycle[0]);
         // Two statuses due in one cycle on one link are taken in turn, so such an order is shifted.
+        // Loaded links put the four on four links, so there each must be taken when it is due.
         if (!b.status_known[0] || b.status_cycle[0] < at || b.status_cycle[0] >= at + NLINKS)
           report_error($sformatf("%s: the status of queue %0d descriptor 0 not taken in cycles %0d to %0d", label, queues[j], at, at + NLINKS - 1));
+        else if (loaded && b.status_cycle[0] != at + offsets[j])
+          report_error($sformatf("%s: the status of queue %0d descriptor 0 taken in s + %0d, not s + %0d", label, queues[j], b.status_cycle[0] - at, offsets[j]));
         else if (b.status_cycle[0] != at + offsets[j])
           $display("%s: queue %0d status taken in s + %0d, not s + %0d, behind another status on link %0d",
                    label, queues[j], b.status_cycle[0] - at, offsets[j], b.link_of[0]);
@@ -3776,10 +3830,11 @@
 
     // Two orders without R, queue 1's status held and then in s + 1, and two with R streaming, the
     // chosen one and three statuses in s + 1 beside queue 4's in s, with s a cycle nearer the AR.
-    // With +fence_order_only the run holds only the chosen order, with R streaming unless
-    // +fence_stream=0.
+    // Then four orders from loaded links. With +fence_order_only the run holds only the chosen
+    // order, with R streaming unless +fence_stream=0 and from loaded links with +fence_loaded=1.
     task test_fence_orders();
       int stream;
+      int loaded;
       read_fence_limit();
       if ($value$plusargs("fence_order=%s", fence_order) && !order_valid(fence_order)) begin
         report_error($sformatf("+fence_order=%s: four characters, each 0, 1 or -", fence_order));
@@ -3796,13 +3851,23 @@
       for (int q = 0; q < NQUEUES; q++) configure_queue(q, 1, 3, 20'h600 + q);
       if ($test$plusargs("fence_order_only")) begin
         if (!$value$plusargs("fence_stream=%d", stream)) stream = 1;
-        fence_release_order(fence_order, stream != 0, fence_stream_offset);
+        if (!$value$plusargs("fence_loaded=%d", loaded)) loaded = 0;
+        fence_release_order(fence_order, stream != 0, fence_stream_offset, loaded != 0);
         return;
       end
       fence_release_order("-010", 0, 0);
       fence_release_order("1010", 0, 0);
       fence_release_order(fence_order, 1, fence_stream_offset);
       fence_release_order("1110", 1, 39);
+
+      // All four statuses in s from loaded links, then three orders with R streaming. The offsets
+      // put queue 5's descriptor 0 at R in s, s - 1 and s - 3. The first two orders show a slow
+      // release only with that row in s, or in s or s - 1 for the second, so their offsets must
+      // stay as they are.
+      fence_release_order("0000", 0, 0, 1);
+      fence_release_order("1000", 1, 40, 1);
+      fence_release_order("1110", 1, 41, 1);
+      fence_release_order("0000", 1, 43, 1);
     endtask
 
     // Five queues wait at fences, the first in the fenced pick. The rows of the next three lose
