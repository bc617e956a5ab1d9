--- a/rtl/bde_dispatch.sv
+++ b/rtl/bde_dispatch.sv
@@ -5,7 +5,8 @@
 // no descriptor in flight (two cycles after the last status). A picked row commits when a slot
 // is free and, for an engine, when a link is empty and the banks take the read; it loads the
 // link next cycle. A fenced row that waits is read ahead into an empty link, which it then holds,
-// so that its release needs no bank cycle and its commit sets the link valid at once.
+// so that its release needs no bank cycle and its commit, from either pick, sets the link valid at
+// once. A row whose queue or batch is aborted while it waits in a pick is dropped at its commit.
 module bde_dispatch
   import bde_pkg::*;
 #(
@@ -111,6 +112,9 @@
   pick_t             pick;
   pick_t             urgent_pick;
   pick_t             urgent_view;
+  logic              pick_stop;
+  logic              pick_drop;
+  pick_t             pick_view;
   pick_t             committed;
   logic              pick_clk;
   logic              urgent_clk;
@@ -148,6 +152,8 @@
   logic              commit_launch;
   logic [LINKS-1:0]  launch;
   logic [19:0]       launch_pasid;
+  logic [2:0]        launch_queue;
+  logic [3:0]        launch_context;
   logic [3:0]        load_context;
   logic [SLOT_W-1:0] load_slot;
   logic [19:0]       load_pasid;
@@ -168,6 +174,12 @@
   logic [QUEUES-1:0] waiting;
   logic              urgent_held;
   logic              urgent_held_next;
+  logic              pick_held;
+  logic              pick_claimed;
+  logic [1:0]        pick_link;
+  logic              pick_launch;
+  logic              pick_claim;
+  logic [1:0]        claim_link;
   logic [1:0]        urgent_link;
   logic [1:0]        urgent_link_next;
   logic [2:0]        urgent_queue_next;
@@ -318,6 +330,28 @@
 
   always_ff @(posedge pick_clk) begin
     pick <= picked_row;
+    pick_claimed <= pick_claim;
+    pick_link <= claim_link;
+  end
+
+  // The round-robin pick waits for a slot, a link or the banks. An abort seen while it waits turns
+  // its row into a drop from the next cycle on, as in the fenced pick. The drop keeps the row's
+  // commit, and withholds its slot and its link.
+  assign pick_stop = abort_queue[pick.queue_id] || aborted[pick.context_id];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pick_drop <= 1'b0;
+    end else begin
+      pick_drop <= !take_normal && (pick_drop || (pick_valid && pick_stop));
+    end
+  end
+
+  always_comb begin
+    pick_view = pick;
+    if (pick_drop) begin
+      pick_view.action = ACTION_DROP;
+    end
   end
 
   always_ff @(posedge urgent_clk) begin
@@ -430,7 +464,8 @@
   always_comb begin
     for (int l = 0; l < LINKS; l++) begin
       link_closed[l] = link_free[l] && held[l] && !fence_clear[held_queue[l]]
-                       && !(urgent_valid && (urgent_pick.queue_id == held_queue[l]));
+                       && !(urgent_valid && (urgent_pick.queue_id == held_queue[l]))
+                       && !(pick_held && (pick_link == 2'(l)));
     end
   end
 
@@ -477,7 +512,7 @@
   always_comb begin
     for (int q = 0; q < QUEUES; q++) begin
       waiting[q] = fenced[q] && (action[q] == ACTION_DISPATCH) && !queue_held[q]
-                   && !(ahead_read && (ahead_queue == 3'(q)));
+                   && !(ahead_read && (ahead_queue == 3'(q))) && !(pick_valid && (pick.queue_id == 3'(q)));
     end
   end
 
@@ -508,16 +543,17 @@
     endcase
   endfunction
 
-  // A fenced row that holds its link commits without the banks. A read ahead goes before the
-  // read of a normal pick, so each read ahead takes one bank read from the other queues.
+  // A row that holds its link commits without the banks, beside a read ahead, from either pick. A
+  // read ahead goes before the read of a normal pick, so each read ahead takes one bank read from
+  // the other queues.
   assign commit_urgent = urgent_go && can_commit(urgent_view.action, slot_free, (|link_free) || urgent_held,
                                                  read_busy && !urgent_held);
-  assign commit_normal = pick_valid && !commit_urgent && !(ahead_claim && (pick.action == ACTION_DISPATCH))
-                         && can_commit(pick.action, slot_free, |link_free, read_busy);
+  assign commit_normal = pick_valid && !commit_urgent && !(ahead_claim && (pick.action == ACTION_DISPATCH) && !pick_held)
+                         && can_commit(pick.action, slot_free, |link_free, read_busy && !pick_held);
   assign commit_fire = commit_urgent || commit_normal;
-  assign committed = commit_urgent ? urgent_view : pick;
+  assign committed = commit_urgent ? urgent_view : pick_view;
   assign commit_dispatch = commit_fire && (committed.action == ACTION_DISPATCH);
-  assign commit_held = commit_dispatch && commit_urgent && urgent_held;
+  assign commit_held = commit_dispatch && (commit_urgent ? urgent_held : pick_held);
 
   assign alloc_valid = commit_fire && (committed.action != ACTION_DROP);
   assign alloc_engine = (committed.action == ACTION_DISPATCH);
@@ -527,7 +563,7 @@
 
   // bank read: the fenced pick's, a read ahead, or the normal pick's
   assign urgent_read = commit_urgent && (urgent_view.action == ACTION_DISPATCH) && !urgent_held;
-  assign normal_read = commit_normal && (pick.action == ACTION_DISPATCH);
+  assign normal_read = commit_normal && (pick.action == ACTION_DISPATCH) && !pick_held;
   assign ahead_read = ahead_claim && !urgent_read;
   assign read_valid = urgent_read || normal_read || ahead_claim;
 
@@ -544,26 +580,35 @@
   assign free_chunk = committed.row[7:3];
 
   // A fenced row that holds its link sets the link valid at its commit, with PASID, context and
-  // slot taken straight from the fenced pick, which saves the cycle of the load register. A slot
+  // slot taken straight from its pick, which saves the cycle of the load register. A slot
   // freed in the cycle of the commit goes out with it too: its last holder's gather row is read in
   // that cycle and its record is built in the next, when the tag reaches the link.
   assign commit_launch = urgent_go && urgent_held && (urgent_view.action == ACTION_DISPATCH) && slot_free;
+  assign pick_launch = commit_normal && pick_held && (pick_view.action == ACTION_DISPATCH);
 
   always_comb begin
     launch = '0;
-    launch[urgent_link] = commit_launch;
+    if (commit_launch) begin
+      launch[urgent_link] = 1'b1;
+    end else if (pick_launch) begin
+      launch[pick_link] = 1'b1;
+    end
   end
 
-  assign launch_pasid = queue_pasid[urgent_pick.queue_id*PASID_W +: PASID_W];
+  // The fenced pick launches whenever its fence has cleared and it holds a link, so the round-robin
+  // pick launches only outside those cycles, and the source needs no commit term.
+  assign launch_queue = (urgent_go && urgent_held) ? urgent_pick.queue_id : pick.queue_id;
+  assign launch_context = (urgent_go && urgent_held) ? urgent_pick.context_id : pick.context_id;
+  assign launch_pasid = queue_pasid[launch_queue*PASID_W +: PASID_W];
 
   // Next state of the link loads and holds. A link stops being held at its launch, in the cycle
-  // after its load, after its fenced row commits from the pick, or after that row leaves its head
-  // through the normal pick (dropped or completed). Whether the fenced pick holds a link is kept
-  // in a register of its own, so that the commit does not wait for the compare.
+  // after its load, after its fenced row commits from either pick without a launch, or after that
+  // row leaves its head for neither pick. Whether each pick holds a link is kept in a register of
+  // its own, so that the commit does not wait for the compare.
   always_comb begin
     load_next = '0;
     if (commit_held) begin
-      load_next[urgent_link] = !commit_launch;
+      load_next[urgent_link] = commit_urgent && !commit_launch;
     end else if (commit_dispatch) begin
       load_next = link_choice;
     end
@@ -576,7 +621,8 @@
       end else if (launch[l]
                    || load[l]
                    || (released && (held_queue[l] == released_queue))
-                   || (blocked[held_queue[l]] && !(urgent_valid && (urgent_pick.queue_id == held_queue[l])))) begin
+                   || (blocked[held_queue[l]] && !(urgent_valid && (urgent_pick.queue_id == held_queue[l]))
+                       && !(pick_held && (pick_link == 2'(l))))) begin
         held_next[l] = 1'b0;
       end
     end
@@ -591,6 +637,30 @@
     end
   end
 
+  // A link held for the queue when the round-robin pick takes its head row, or read ahead for it in
+  // that cycle, holds that row, unless the pick still has a row of that queue or its holds are let
+  // go. The pick keeps the link's number, and holds the link while it stays held for its queue and
+  // is not loaded. No other row of its queue is read ahead meanwhile, and the fenced pick taking a
+  // row of its queue ends the hold, so that a link held again is never taken for the pick's own.
+  always_comb begin
+    pick_claim = 1'b0;
+    claim_link = '0;
+    for (int l = 0; l < LINKS; l++) begin
+      if (held[l] && !load[l] && (held_queue[l] == winner)) begin
+        pick_claim = 1'b1;
+        claim_link = 2'(l);
+      end
+    end
+    pick_claim = pick_claim && !(pick_valid && (pick.queue_id == winner)) && !(released && (released_queue == winner));
+    if (ahead_read && (ahead_queue == winner)) begin
+      pick_claim = 1'b1;
+      claim_link = spare_index;
+    end
+  end
+
+  assign pick_held = pick_valid && pick_claimed && held[pick_link] && (held_queue[pick_link] == pick.queue_id)
+                     && !load[pick_link] && !(urgent_valid && (urgent_pick.queue_id == pick.queue_id));
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       commit_valid <= 1'b0;
@@ -604,14 +674,14 @@
     end else begin
       commit_valid <= alloc_valid;
       load <= load_next;
-      load_keep <= commit_held && !commit_launch;
+      load_keep <= commit_held && !commit_launch && !pick_launch;
       fill <= ahead_read ? spare_choice : '0;
       if (ahead_read || (commit_dispatch && !commit_held)) begin
         link_turn <= ahead_read ? spare_index : link_index;
       end
       held <= held_next;
       urgent_held <= urgent_held_next;
-      released <= commit_urgent;
+      released <= commit_urgent || (commit_normal && pick_held);
     end
   end
 
@@ -620,7 +690,7 @@
       held_queue[l] <= held_queue_next[l];
     end
     urgent_link <= urgent_link_next;
-    released_queue <= urgent_pick.queue_id;
+    released_queue <= commit_urgent ? urgent_pick.queue_id : pick.queue_id;
   end
 
   always_ff @(posedge clk) begin
@@ -676,7 +746,7 @@
     // a load and a launch never meet on one link
     always_ff @(posedge link_clk) begin
       pasid_q <= load[l] ? load_pasid : launch_pasid;
-      context_q <= load[l] ? load_context : urgent_pick.context_id;
+      context_q <= load[l] ? load_context : launch_context;
       slot_q <= load[l] ? load_slot : write_pointer;
     end
 
--- a/tb/bde_bench.sv
+++ b/tb/bde_bench.sv
@@ -1939,6 +1939,103 @@
       settings.r_latency_max = latency_max;
     endtask
 
+    // The checks of a batch whose descriptor kept waited at the dispatch head while its queue was
+    // aborted. The abort is taken within the access that writes it, long after that descriptor
+    // reached the head, so it must be dropped without a record.
+    task abort_head_check(string label, int id, int kept, int write_start, int write_end);
+      int reached;
+      bde_batch b;
+      b = model.get(id);
+      reached = b.present_cycle[kept - 1] > b.arrive_cycle[kept] ? b.present_cycle[kept - 1] : b.arrive_cycle[kept];
+      if (write_start < reached + 20)
+        report_error($sformatf("abort at head: %s, descriptor %0d reached the head by cycle %0d, too close to the abort write from cycle %0d",
+                               label, kept, reached, write_start));
+      $display("abort at head: %s, queue %0d, descriptor %0d at the head by cycle %0d, abort written in cycles %0d to %0d, descriptor %0d %0s",
+               label, b.queue, kept, reached, write_start, write_end, kept,
+               b.presented[kept] ? $sformatf("dispatched in cycle %0d on link %0d with tag %h, %0d cycles after the write completed",
+                                             b.present_cycle[kept], b.present_link[kept], tag_of(id, kept), b.present_cycle[kept] - write_end)
+                                 : "not dispatched");
+      $display("abort at head: %s, batch record status %h, completed %0d of %0d, expected status 03 and completed %0d",
+               label, b.record_status, b.record_completed, b.count, kept);
+      for (int i = kept; i < b.count; i++)
+        if (b.presented[i]) begin
+          clause_miss("Abort: while a queue's ABORT bit is 1, no further descriptor of the queue's batches passes the dispatch head",
+                      $sformatf("abort at head: %s, descriptor %0d of queue %0d dispatched in cycle %0d, %0d cycles after the abort write completed",
+                                label, i, b.queue, b.present_cycle[i], b.present_cycle[i] - write_end));
+          break;
+        end
+      if (!b.resolved || b.record_status != BATCH_ABORTED || b.record_completed != kept)
+        clause_miss("Abort: a descriptor that waits at the dispatch head when the abort is taken is dropped without a record",
+                    $sformatf("abort at head: %s, batch record of queue %0d %0s, expected status 03 and completed %0d",
+                              label, b.queue, b.resolved ? $sformatf("has status %h and completed %0d", b.record_status, b.record_completed)
+                                                         : "not written", kept));
+    endtask
+
+    // Descriptors 0 to 3 wait on the four links, whose ready is low, and descriptor 4 waits at the
+    // dispatch head for a link. The abort is written, and the links take their descriptors 40
+    // cycles after it completes.
+    task abort_waiting_for_link(int queue);
+      int id;
+      int write_start;
+      int write_end;
+      bde_batch b;
+      configure_queue(queue, 1, 3, 20'h640 + queue);
+      for (int link = 0; link < NLINKS; link++) settings.engine_ready_percent[link] = 0;
+      id = new_batch(queue, 20);
+      submit(id);
+      wait_presented(id, NLINKS, 2000);
+      b = model.get(id);
+      while (b.beats[NLINKS] < 2 && cycle < b.submit_cycle + 2000) wait_cycles(1);
+      wait_cycles(150);
+      if (b.presented[NLINKS]) report_error($sformatf("abort at head: descriptor %0d dispatched with every link loaded", NLINKS));
+      write_start = cycle;
+      reg_write(REG_ABORT, 32'(1) << queue);
+      write_end = cycle;
+      wait_cycles(40);
+      for (int link = 0; link < NLINKS; link++) settings.engine_ready_percent[link] = 100;
+      wait_resolved(id, 3000);
+      abort_head_check("waiting for a link", id, NLINKS, write_start, write_end);
+      poll_abort_done(queue, 2000);
+      reg_write(REG_ABORT, 0);
+    endtask
+
+    // Every slot is busy with descriptors 0 to NSLOTS - 1 of one batch, whose statuses the engines
+    // hold, and descriptor NSLOTS waits at the dispatch head for a slot. The abort is written, and
+    // the statuses return from 40 cycles after it completes.
+    task abort_waiting_for_slot(int queue);
+      int id;
+      int write_start;
+      int write_end;
+      bde_batch b;
+      configure_queue(queue, 1, 3, 20'h650 + queue);
+      id = new_batch(queue, NSLOTS + 16);
+      for (int i = 0; i < NSLOTS; i++) set_answer(descriptor(id, i), CODE_SUCCESS, -1, 1);
+      submit(id);
+      wait_presented(id, NSLOTS, 3000);
+      b = model.get(id);
+      while ((!b.handshaken[NSLOTS - 1] || b.beats[NSLOTS] < 2) && cycle < b.present_cycle[NSLOTS - 1] + 1000) wait_cycles(1);
+      wait_cycles(40);
+      if (model.slot_owner.num() != NSLOTS)
+        report_error($sformatf("abort at head: %0d slots busy, not all %0d", model.slot_owner.num(), NSLOTS));
+      if (b.presented[NSLOTS]) report_error($sformatf("abort at head: descriptor %0d dispatched with every slot busy", NSLOTS));
+      write_start = cycle;
+      reg_write(REG_ABORT, 32'(1) << queue);
+      write_end = cycle;
+      for (int i = 0; i < NSLOTS; i++) release_at[descriptor(id, i)] = cycle + 40 + i / NLINKS;
+      wait_resolved(id, 3000);
+      abort_head_check("waiting for a slot", id, NSLOTS, write_start, write_end);
+      poll_abort_done(queue, 2000);
+      reg_write(REG_ABORT, 0);
+    endtask
+
+    // descriptors waiting at the dispatch head when their queue is aborted
+    task test_abort_head();
+      wait_done(3000, "abort at head");
+      set_engines(10, 30);
+      abort_waiting_for_link(4);
+      abort_waiting_for_slot(5);
+    endtask
+
     // abort
     task test_abort();
       int first;
@@ -3463,6 +3560,67 @@
       fence_group('{2, 4, 5, 6}, 3, 1);
     endtask
 
+    // Queue 0's fenced descriptor waits in the fenced pick behind an older descriptor that its
+    // engine keeps, and the fences of queues 1 to 4 wait at their heads behind it, each batch
+    // plain, fenced, plain. The engines answer in 1 to 6 cycles. The last older statuses of those
+    // four fences return together, and each must be released within 7 cycles, from its own status
+    // handshake to the cycle its descriptor's valid rises.
+    task fence_beside_kept_pick();
+      int queues [5] = '{0, 1, 2, 3, 4};
+      int ids [5];
+      int delay_min;
+      int delay_max;
+      int at;
+      bde_batch b;
+      delay_min = settings.engine_delay_min[0];
+      delay_max = settings.engine_delay_max[0];
+      set_engines(1, 6);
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
+      wait_cycles(190);
+      foreach (ids[j])
+        if (model.get(ids[j]).presented[1])
+          report_error($sformatf("fence beside kept pick: the fence of queue %0d passed before the status of descriptor 0", queues[j]));
+
+      at = cycle + 6;
+      for (int j = 1; j < 5; j++) release_at[descriptor(ids[j], 0)] = at;
+      for (int j = 1; j < 5; j++) begin
+        b = model.get(ids[j]);
+        while (!b.presented[1] && cycle < at + 1000) wait_cycles(1);
+      end
+      wait_cycles(8);
+      for (int j = 1; j < 5; j++) begin
+        b = model.get(ids[j]);
+        $display("fence beside kept pick: queue %0d, descriptor 0 on link %0d, its status in cycle %0d, fence valid on link %0d in cycle %0d, %0d cycles",
+                 queues[j], b.link_of[0], b.status_cycle[0], b.present_link[1], b.present_cycle[1], b.present_cycle[1] - b.status_cycle[0]);
+        if (!b.status_known[0] || b.status_cycle[0] < at || b.status_cycle[0] >= at + NLINKS)
+          report_error($sformatf("fence beside kept pick: the status of queue %0d descriptor 0 not taken in cycles %0d to %0d",
+                                 queues[j], at, at + NLINKS - 1));
+        if (!b.presented[1] || b.present_cycle[1] - b.status_cycle[0] > 7)
+          clause_miss("Slots: fence release is at most 7 core cycles",
+                      $sformatf("fence beside kept pick: the fence release of queue %0d took %0s from the status in cycle %0d, with the fence of queue %0d kept in the fenced pick",
+                                queues[j], b.presented[1] ? $sformatf("%0d cycles", b.present_cycle[1] - b.status_cycle[0]) : "over 1000 cycles",
+                                b.status_cycle[0], queues[0]));
+      end
+      if (model.get(ids[0]).presented[1])
+        report_error($sformatf("fence beside kept pick: the fence of queue %0d passed while descriptor 0 was held", queues[0]));
+
+      release_at[descriptor(ids[0], 0)] = cycle + 2;
+      foreach (ids[j]) wait_resolved(ids[j], 2000);
+      set_engines(delay_min, delay_max);
+    endtask
+
     // Five queues wait at fences, the first in the fenced pick. The rows of the next three lose
     // their links to descriptors that the engines do not take, and the fifth queue's fence, which
     // never clears, has none. When every engine takes its descriptor in the same cycle, the
@@ -5840,6 +5998,7 @@
           test_fence_four();
           end_phase("fence_four");
           fence_last_behind_pick();
+          fence_beside_kept_pick();
           fence_links_freed('{5, 0, 1, 3}, 4, 6);
           fence_links_freed('{7, 2, 4, 5}, 6, 0);
           fence_ahead_busy_links(1, 6, 4);
@@ -5866,6 +6025,7 @@
           test_errors();
           end_phase("errors");
           test_abort();
+          test_abort_head();
           end_phase("abort");
           context_sweep();
           status_code_sweep(2);
--- a/tb/bde_ref_model.sv
+++ b/tb/bde_ref_model.sv
@@ -361,6 +361,8 @@
     int done_cycle;
     int last_beat_cycle;
     logic [63:0] record_bytes_moved;
+    logic [7:0] record_status;
+    int record_completed;
 
     function new(int id, int queue, longint unsigned array_address, longint unsigned compl_base, int count,
                  int pasid, int limit);
@@ -403,6 +405,8 @@
       done_cycle = -1;
       last_beat_cycle = -1;
       record_bytes_moved = 0;
+      record_status = 0;
+      record_completed = -1;
       if (kind == KIND_NORMAL) begin
         dclass = new[count];
         fence = new[count];
@@ -1255,6 +1259,8 @@
       b.resolved = 1;
       b.record_cycle = first_cycle;
       b.record_bytes_moved = w.data[127:64];
+      b.record_status = w.data[7:0];
+      b.record_completed = int'(w.data[63:32]);
       batch_record_total++;
     endfunction
 
--- a/tests/cases/bench_misses.txt
+++ b/tests/cases/bench_misses.txt
@@ -1 +1 @@
-# Bench runs of clauses that release 1.3's RTL does not meet, for make sim-misses; each line is a run's plusargs
+# Bench runs of clauses that release 1.4's RTL does not meet, for make sim-misses; each line is a run's plusargs
