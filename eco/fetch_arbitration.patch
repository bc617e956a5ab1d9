--- a/tb/bde_bench.sv
+++ b/tb/bde_bench.sv
@@ -3538,139 +3538,596 @@
     endtask
 
     // fetch order, chunk lists, context chains and the slot ring
-    // Fetch arbitration at the AR port, burst by burst, against the rules of the interface
-    // specification (Fetch). A queue that has lost 16 arbitrations in a row wins; otherwise the
-    // highest priority wins, and within it the queue that won least recently, which is
-    // round-robin for a fixed set of queues and makes two queues alternate. The queues are
-    // enabled while AR is stopped, so that every one takes part from the second burst on, and
-    // AR is held 16 cycles, long enough for a queue's next batch to start before the next
-    // arbitration. A queue takes part while it has bursts left. Its losses from before the
-    // phase are unknown until it first wins, so until then it may win as a starved queue.
-    task arbitration_order(int queues[$], int levels[$], int counts[$], string label);
-      int level_of [NQUEUES];
-      int total [NQUEUES];
-      int issued [NQUEUES];
-      int losses [NQUEUES];
-      bit known [NQUEUES];
-      int last_win [NQUEUES];
-      int wins [NQUEUES];
-      int log_start;
-      int delay;
-      int checked;
-      int starved_wins;
+    // Fetch arbitration at the AR port, burst by burst, against the rule of the interface
+    // specification (Fetch). The bench follows the arbiter's state from a core reset: a loss
+    // count for each queue, a pointer for each priority level and the starved pointer. It
+    // judges every arbitration after that reset, so it knows the state exactly while it knows
+    // which queues take part, and the phases arrange that at the port. Each queue reads one
+    // batch in a phase, so that no batch start falls between its bursts. AR is accepted 16
+    // cycles after it is presented, so that few chunks of the array buffer are held, and the
+    // bench checks that bound before each arbitration. AR is stopped while a queue is enabled,
+    // disabled, aborted, given a batch or another priority, so that the change reaches
+    // exactly the arbitration after the burst that waits. Where the state is not known, a
+    // winner is allowed if some state that agrees with what is known gives it, and such
+    // arbitrations are counted.
+    int fetch_losses [NQUEUES];
+    bit fetch_losses_known [NQUEUES];
+    bit [7:0] fetch_pointer [8];
+    bit [7:0] fetch_starved_pointer;
+    int fetch_run [NQUEUES];
+    bit [7:0] fetch_passed [NQUEUES];
+
+    // changes of the queues' set-up, each applying from an arbitration of the phase on
+    int change_at [$];
+    int change_queue [$];
+    int change_kind [$];
+    int change_value [$];
+
+    // the phase as judged
+    string fetch_label;
+    int fetch_log_start;
+    int fetch_log_end;
+    int fetch_handshakes_start;
+    int fetch_next;
+    int fetch_delay;
+    int fetch_queues [$];
+    int fetch_set_level [NQUEUES];
+    bit fetch_enabled [NQUEUES];
+    int fetch_level [NQUEUES];
+    bit fetch_aborted [NQUEUES];
+    int fetch_batch [NQUEUES];
+    int fetch_batch_bursts [NQUEUES];
+    int fetch_total [NQUEUES];
+    int fetch_issued [NQUEUES];
+    int fetch_wins [NQUEUES];
+    int burst_batch [$];
+    int burst_last [$];
+    int fetch_checked;
+    int fetch_rule_wins;
+    int fetch_unknown;
+    int fetch_longest;
+    int fetch_longest_bound;
+    int fetch_most_starved;
+    int fetch_most_held;
+    int fetch_pairs_starved;
+    int fetch_changes_starved;
+    int fetch_changes_pointed;
+
+    function void fetch_reset_state();
       for (int q = 0; q < NQUEUES; q++) begin
-        level_of[q] = -1;
-        total[q] = 0;
-        issued[q] = 0;
-        losses[q] = 0;
-        known[q] = 0;
-        last_win[q] = -1;
-        wins[q] = 0;
+        fetch_losses[q] = 0;
+        fetch_losses_known[q] = 1;
+        fetch_run[q] = 0;
+        fetch_passed[q] = 0;
+        fetch_enabled[q] = 0;
+        fetch_level[q] = 0;
+        fetch_aborted[q] = 0;
       end
-      foreach (queues[j]) begin
-        level_of[queues[j]] = levels[j];
-        configure_queue(queues[j], 0, levels[j], 20'h480 + queues[j]);
+      for (int level = 0; level < 8; level++) fetch_pointer[level] = 8'h01;
+      fetch_starved_pointer = 8'h01;
+      fetch_log_end = model.ar_log_queue.size();
+    endfunction
+
+    // the first queue of a set after a pointer, in the order pointer + 1, ..., pointer + 7, pointer
+    function int first_after(bit [7:0] queues, int pointer);
+      for (int step = 1; step <= 8; step++)
+        if (queues[(pointer + step) % 8]) return (pointer + step) % 8;
+      return -1;
+    endfunction
+
+    function bit [7:0] queues_at(bit [7:0] queues, int level);
+      bit [7:0] result;
+      result = 0;
+      for (int q = 0; q < NQUEUES; q++) result[q] = queues[q] && fetch_level[q] == level;
+      return result;
+    endfunction
+
+    // The winners that the rule gives among the queues that take part, over every state that
+    // agrees with what is known: by the 16-loss rule, and by priority.
+    function void fetch_rule(bit [7:0] taking_part, output bit [7:0] by_losses, output bit [7:0] by_priority);
+      bit [7:0] lost_16;
+      bit [7:0] maybe;
+      bit [7:0] subset;
+      int top;
+      lost_16 = 0;
+      maybe = 0;
+      top = -1;
+      by_losses = 0;
+      by_priority = 0;
+      for (int q = 0; q < NQUEUES; q++)
+        if (taking_part[q]) begin
+          if (fetch_losses[q] >= 16) lost_16[q] = 1;
+          else if (!fetch_losses_known[q]) maybe[q] = 1;
+          if (fetch_level[q] > top) top = fetch_level[q];
+        end
+
+      // every subset of the queues that may have lost 16
+      subset = maybe;
+      forever begin
+        bit [7:0] starved;
+        starved = lost_16 | subset;
+        if (starved == 0) begin
+          for (int pointer = 0; pointer < 8; pointer++)
+            if (fetch_pointer[top][pointer]) by_priority[first_after(queues_at(taking_part, top), pointer)] = 1;
+        end
+        else begin
+          for (int starved_pointer = 0; starved_pointer < 8; starved_pointer++)
+            if (fetch_starved_pointer[starved_pointer]) begin
+              int level;
+              level = fetch_level[first_after(starved, starved_pointer)];
+              for (int pointer = 0; pointer < 8; pointer++)
+                if (fetch_pointer[level][pointer]) by_losses[first_after(queues_at(starved, level), pointer)] = 1;
+            end
+        end
+        if (subset == 0) break;
+        subset = (subset - 1) & maybe;
       end
-      foreach (queues[j])
-        for (int k = 0; k < 2; k++) begin
-          int id;
-          id = new_batch(queues[j], counts[j], 64 * ((3 * j + k) % 8));
-          total[queues[j]] += bursts_of(id);
-          submit(id);
+    endfunction
+
+    function string pointer_text(bit [7:0] pointer);
+      if ($countones(pointer) == 1) return $sformatf("at queue %0d", first_after(pointer, 7));
+      return $sformatf("at one of %b", pointer);
+    endfunction
+
+    function string fetch_state_text(bit [7:0] taking_part);
+      string text;
+      bit [7:0] levels;
+      text = "taking part:";
+      levels = 0;
+      for (int q = 0; q < NQUEUES; q++)
+        if (taking_part[q]) begin
+          text = {text, $sformatf(" queue %0d (priority %0d, ", q, fetch_level[q]), fetch_losses_known[q] ? "" : "at least ",
+                  $sformatf("%0d lost)", fetch_losses[q])};
+          levels[fetch_level[q]] = 1;
         end
+      text = {text, "; pointers: starved ", pointer_text(fetch_starved_pointer)};
+      for (int level = 7; level >= 0; level--)
+        if (levels[level]) text = {text, $sformatf(", priority %0d ", level), pointer_text(fetch_pointer[level])};
+      return text;
+    endfunction
 
-      log_start = model.ar_log_queue.size();
-      delay = settings.ar_ready_delay;
-      settings.ar_ready_delay = 16;
-      settings.ar_stop = 1;
-      foreach (queues[j]) configure_queue(queues[j], 1, levels[j], 20'h480 + queues[j]);
-      wait_cycles(40);
-      settings.ar_stop = 0;
-      wait_done(20000, label);
-      settings.ar_ready_delay = delay;
+    // descriptor index of the last row of the n-th burst of a batch
+    function int last_of_burst(int id, int n);
+      bde_batch b;
+      longint unsigned address;
+      longint unsigned array_end;
+      b = model.get(id);
+      address = b.array_address;
+      array_end = b.array_address + 64 * longint'(b.count);
+      for (int k = 0; k <= n; k++) address = (address | 64'h1FF) + 1;
+      if (address > array_end) address = array_end;
+      return int'((address - b.array_address) / 64) - 1;
+    endfunction
+
+    function bit any_starved();
+      for (int q = 0; q < NQUEUES; q++)
+        if (fetch_enabled[q] && !fetch_aborted[q] && fetch_issued[q] < fetch_total[q] && fetch_losses[q] >= 16) return 1;
+      return 0;
+    endfunction
 
-      checked = 0;
-      starved_wins = 0;
-      for (int k = log_start; k < model.ar_log_queue.size(); k++) begin
+    function void apply_change(int k);
+      int queue;
+      int value;
+      bit [7:0] pointed;
+      queue = change_queue[k];
+      value = change_value[k];
+      pointed = fetch_pointer[fetch_level[queue]];
+      case (change_kind[k])
+        0: begin
+          if (!value && fetch_enabled[queue] && pointed == (8'h01 << queue)) fetch_changes_pointed++;
+          fetch_enabled[queue] = value;
+        end
+        1: begin
+          if (value != fetch_level[queue] && any_starved()) fetch_changes_starved++;
+          fetch_level[queue] = value;
+        end
+        2: begin
+          if (value && !fetch_aborted[queue] && pointed == (8'h01 << queue)) fetch_changes_pointed++;
+          fetch_aborted[queue] = value;
+        end
+        3: begin
+          fetch_batch[queue] = value;
+          fetch_batch_bursts[queue] = 0;
+          fetch_total[queue] = fetch_issued[queue] + bursts_of(value);
+        end
+      endcase
+    endfunction
+
+    // judges the bursts presented since the last call, in order
+    function void fetch_follow();
+      while (fetch_next < model.ar_log_queue.size()) begin
+        int index;
         int winner;
-        int top;
-        int oldest;
-        bit starved;
-        bit allowed;
-        string expected;
-        winner = model.ar_log_queue[k];
-        if (level_of[winner] < 0) begin
-          report_error($sformatf("%s: burst %0d read for queue %0d, which is not in the phase", label, k - log_start, winner));
-          continue;
-        end
-        if (issued[winner] >= total[winner])
-          report_error($sformatf("%s: burst %0d read for queue %0d, which had read all its %0d bursts", label, k - log_start, winner, total[winner]));
-
-        // the first burst was arbitrated before every queue was enabled
-        if (k > log_start) begin
-          top = -1;
-          oldest = 1 << 30;
-          starved = 0;
-          foreach (queues[j])
-            if (issued[queues[j]] < total[queues[j]]) begin
-              if (level_of[queues[j]] > top) top = level_of[queues[j]];
-              if (known[queues[j]] && losses[queues[j]] >= 16) starved = 1;
+        int held;
+        int starved;
+        bit [7:0] taking_part;
+        bit [7:0] by_losses;
+        bit [7:0] by_priority;
+        bit [7:0] levels_starved;
+        bit [7:0] levels_seen;
+        string text;
+        index = fetch_next - fetch_log_start;
+        winner = model.ar_log_queue[fetch_next];
+        foreach (change_at[k]) if (change_at[k] == index) apply_change(k);
+
+        // Bursts whose last descriptor was not dispatched two cycles before the previous AR
+        // bound the chunks held at this arbitration. With at most eight of the 32 held, every
+        // queue is under its cap of 16 and more chunks are free than all the reserves.
+        held = 0;
+        if (index > 0)
+          foreach (burst_batch[j]) begin
+            bde_batch b;
+            b = model.get(burst_batch[j]);
+            if (!b.handshaken[burst_last[j]] || b.handshake_cycle[burst_last[j]] > model.ar_log_cycle[fetch_next - 1] - 2) held++;
+          end
+        if (held > fetch_most_held) fetch_most_held = held;
+        if (held > 8)
+          report_error($sformatf("%s: before burst %0d up to %0d chunks of the array buffer may be held, so which queues take part is not known",
+                                 fetch_label, index, held));
+
+        taking_part = 0;
+        starved = 0;
+        levels_starved = 0;
+        levels_seen = 0;
+        for (int q = 0; q < NQUEUES; q++)
+          if (fetch_enabled[q] && !fetch_aborted[q] && fetch_issued[q] < fetch_total[q]) begin
+            taking_part[q] = 1;
+            if (fetch_losses[q] >= 16) begin
+              starved++;
+              if (levels_starved[fetch_level[q]]) levels_seen[fetch_level[q]] = 1;
+              levels_starved[fetch_level[q]] = 1;
             end
-          foreach (queues[j])
-            if (issued[queues[j]] < total[queues[j]] && level_of[queues[j]] == top && last_win[queues[j]] < oldest)
-              oldest = last_win[queues[j]];
-          if (starved) allowed = known[winner] && losses[winner] >= 16;
-          else allowed = level_of[winner] == top && last_win[winner] == oldest;
-          allowed |= !known[winner];
-          if (!allowed) begin
-            expected = "";
-            foreach (queues[j])
-              if (issued[queues[j]] < total[queues[j]])
-                expected = {expected, $sformatf(" queue %0d (priority %0d, %0s%0d lost, %0s)", queues[j], level_of[queues[j]],
-                                                known[queues[j]] ? "" : "at least ", losses[queues[j]],
-                                                last_win[queues[j]] < log_start ? "no win yet" : $sformatf("last won burst %0d", last_win[queues[j]] - log_start))};
-            if (starved)
-              clause_miss("Fetch: a queue that has lost 16 arbitrations in a row wins the next one",
-                          $sformatf("%s: burst %0d went to queue %0d; taking part:%s", label, k - log_start, winner, expected));
+          end
+        if (starved > fetch_most_starved) fetch_most_starved = starved;
+        if (levels_seen != 0) fetch_pairs_starved++;
+
+        if (!taking_part[winner]) begin
+          report_error($sformatf("%s: burst %0d read for queue %0d, which does not take part (%0s)", fetch_label, index, winner,
+                                 fetch_state_text(taking_part)));
+          by_losses = 0;
+          by_priority = 0;
+        end
+        else begin
+          fetch_rule(taking_part, by_losses, by_priority);
+          if ($countones(by_losses | by_priority) > 1) fetch_unknown++;
+          text = "";
+          for (int q = 0; q < NQUEUES; q++)
+            if (by_losses[q] || by_priority[q]) text = {text, text == "" ? "" : " or ", $sformatf("%0d", q)};
+          if (!by_losses[winner] && !by_priority[winner]) begin
+            if (by_losses != 0)
+              clause_miss("Fetch: a queue that has lost 16 wins, the starved pointer choosing the level and that level's pointer the queue",
+                          $sformatf("%s: burst %0d went to queue %0d, the rule gives queue %0s; %0s", fetch_label, index, winner, text,
+                                    fetch_state_text(taking_part)));
             else
-              clause_miss("Fetch: the highest priority wins, ties go round-robin, and two queues of one priority that both have work alternate bursts",
-                          $sformatf("%s: burst %0d went to queue %0d; taking part:%s", label, k - log_start, winner, expected));
+              clause_miss("Fetch: otherwise the highest priority wins, and among its queues the first after that level's pointer",
+                          $sformatf("%s: burst %0d went to queue %0d, the rule gives queue %0s; %0s", fetch_label, index, winner, text,
+                                    fetch_state_text(taking_part)));
           end
-          checked++;
-          if (known[winner] && losses[winner] >= 16) starved_wins++;
-          foreach (queues[j])
-            if (queues[j] != winner && issued[queues[j]] < total[queues[j]]) begin
-              losses[queues[j]]++;
-              if (losses[queues[j]] >= 16) known[queues[j]] = 1;
+        end
+        if (by_losses[winner] && !by_priority[winner]) fetch_rule_wins++;
+
+        // loss counts and runs of losses
+        for (int q = 0; q < NQUEUES; q++)
+          if (taking_part[q] && q != winner) begin
+            if (fetch_losses[q] >= 16 && (fetch_losses[winner] >= 16 || !fetch_losses_known[winner])) fetch_passed[q][winner] = 1;
+            fetch_run[q]++;
+            if (fetch_losses_known[q] && fetch_run[q] > fetch_longest) begin
+              fetch_longest = fetch_run[q];
+              fetch_longest_bound = 16 + $countones(fetch_passed[q]);
             end
+            if (fetch_losses_known[q] && fetch_run[q] > 16 + $countones(fetch_passed[q]))
+              clause_miss("Fetch: a queue that takes part loses at most 16 + K arbitrations in a row",
+                          $sformatf("%s: burst %0d: queue %0d has lost %0d in a row, while %0d other queues won by the 16-loss rule",
+                                    fetch_label, index, q, fetch_run[q], $countones(fetch_passed[q])));
+            fetch_losses[q]++;
+            if (fetch_losses[q] >= 16) begin
+              fetch_losses[q] = 16;
+              fetch_losses_known[q] = 1;
+            end
+          end
+
+        // pointers
+        if (by_losses[winner] && !by_priority[winner]) fetch_starved_pointer = 8'h01 << winner;
+        else if (by_losses[winner] || (by_losses == 0 && by_priority == 0)) fetch_starved_pointer |= 8'h01 << winner;
+        fetch_pointer[fetch_level[winner]] = 8'h01 << winner;
+        fetch_losses[winner] = 0;
+        fetch_losses_known[winner] = 1;
+        fetch_run[winner] = 0;
+        fetch_passed[winner] = 0;
+
+        if (fetch_batch[winner] >= 0) begin
+          burst_batch.push_back(fetch_batch[winner]);
+          burst_last.push_back(last_of_burst(fetch_batch[winner], fetch_batch_bursts[winner]));
+          fetch_batch_bursts[winner]++;
         end
-        losses[winner] = 0;
-        known[winner] = 1;
-        last_win[winner] = k;
-        wins[winner]++;
-        issued[winner]++;
-      end
-      $display("%s: %0d arbitrations checked, %0d won by a queue that had lost 16 in a row", label, checked, starved_wins);
-      foreach (queues[j]) $display("%s: queue %0d, priority %0d, won %0d of its %0d bursts", label, queues[j], levels[j], wins[queues[j]], total[queues[j]]);
-      foreach (queues[j]) configure_queue(queues[j], 0, levels[j], 20'h480 + queues[j]);
+        fetch_issued[winner]++;
+        fetch_wins[winner]++;
+        fetch_checked++;
+        fetch_next++;
+      end
+    endfunction
+
+    // A change applies from the arbitration after the last burst presented before the write
+    // starts: AR is held then, or no queue that could win has been enabled yet.
+    function void add_change(int at, int queue, int kind, int value);
+      change_at.push_back(at);
+      change_queue.push_back(queue);
+      change_kind.push_back(kind);
+      change_value.push_back(value);
+    endfunction
+
+    task fetch_configure(int queue, bit enable, int level);
+      int at;
+      at = model.ar_log_queue.size() - fetch_log_start;
+      configure_queue(queue, enable, level, 20'h480 + queue);
+      fetch_set_level[queue] = level;
+      add_change(at, queue, 0, enable);
+      add_change(at, queue, 1, level);
+    endtask
+
+    task fetch_abort(int queue, bit abort);
+      int at;
+      at = model.ar_log_queue.size() - fetch_log_start;
+      reg_write(REG_ABORT, 32'(abort) << queue);
+      add_change(at, queue, 2, abort);
+    endtask
+
+    task fetch_submit(int queue, int count, longint unsigned offset);
+      int id;
+      int at;
+      at = model.ar_log_queue.size() - fetch_log_start;
+      id = new_batch(queue, count, offset);
+      submit(id);
+      add_change(at, queue, 3, id);
+    endtask
+
+    // AR stopped with a burst waiting, so that no arbitration runs until fetch_go
+    task fetch_hold();
+      settings.ar_stop = 1;
+      if (model.ar_log_queue.size() - fetch_log_start <= model.ar_total - fetch_handshakes_start)
+        report_error($sformatf("%s: AR stopped after burst %0d with no burst waiting", fetch_label, model.ar_log_queue.size() - fetch_log_start));
+    endtask
+
+    // The specification gives no time for a batch to start once its queue is enabled or it is
+    // submitted; after either, the bench waits 64 cycles, many times what a start takes.
+    task fetch_go(bit start = 0);
+      if (start) wait_cycles(64);
+      settings.ar_stop = 0;
+    endtask
+
+    task fetch_wait_bursts(int count);
+      int target;
+      int start;
+      target = model.ar_log_queue.size() + count;
+      start = cycle;
+      while (model.ar_log_queue.size() < target) begin
+        wait_cycles(1);
+        if (cycle - start > 200 * count) begin
+          report_error($sformatf("%s: %0d more bursts not read within %0d cycles", fetch_label, count, 200 * count));
+          break;
+        end
+      end
+      fetch_follow();
+    endtask
+
+    // One batch per queue, each queue disabled at first. The first queue not in later is
+    // enabled alone and wins the first arbitration alone. The others, but those in later, are
+    // enabled while its burst waits at AR.
+    task fetch_open(string label, int queues[$], int levels[$], int counts[$], bit [7:0] later = 0);
+      int opener;
+      int start;
+      fetch_label = label;
+      if (model.ar_log_queue.size() != fetch_log_end)
+        report_error($sformatf("%s: %0d bursts read between the phases, so the arbiter's state is not known",
+                               label, model.ar_log_queue.size() - fetch_log_end));
+      fetch_log_start = model.ar_log_queue.size();
+      fetch_handshakes_start = model.ar_total;
+      fetch_next = fetch_log_start;
+      change_at.delete();
+      change_queue.delete();
+      change_kind.delete();
+      change_value.delete();
+      burst_batch.delete();
+      burst_last.delete();
+      fetch_queues = queues;
+      for (int q = 0; q < NQUEUES; q++) begin
+        fetch_enabled[q] = 0;
+        fetch_aborted[q] = 0;
+        fetch_batch[q] = -1;
+        fetch_batch_bursts[q] = 0;
+        fetch_total[q] = 0;
+        fetch_issued[q] = 0;
+        fetch_wins[q] = 0;
+      end
+      fetch_checked = 0;
+      fetch_rule_wins = 0;
+      fetch_unknown = 0;
+      fetch_longest = 0;
+      fetch_longest_bound = 16;
+      fetch_most_starved = 0;
+      fetch_most_held = 0;
+      fetch_pairs_starved = 0;
+      fetch_changes_starved = 0;
+      fetch_changes_pointed = 0;
+
+      // the PASID goes into each batch as it is made, and a queue's level is written when it is enabled
+      foreach (queues[j]) begin
+        if (model.enable[queues[j]] || model.pasid[queues[j]] != 20'h480 + queues[j]) fetch_configure(queues[j], 0, levels[j]);
+        fetch_submit(queues[j], counts[j], 64 * ((3 * j) % 8));
+      end
+      fetch_delay = settings.ar_ready_delay;
+      settings.ar_ready_delay = 16;
+      settings.ar_stop = 1;
+      opener = -1;
+      start = cycle;
+      foreach (queues[j])
+        if (opener < 0 && !later[queues[j]]) begin
+          opener = j;
+          fetch_configure(queues[j], 1, levels[j]);
+        end
+      while (model.ar_log_queue.size() == fetch_log_start && cycle - start < 400) wait_cycles(1);
+      if (model.ar_log_queue.size() == fetch_log_start) report_error($sformatf("%s: queue %0d, enabled alone, read nothing", label, queues[opener]));
+      fetch_follow();
+      foreach (queues[j])
+        if (j != opener && !later[queues[j]]) fetch_configure(queues[j], 1, levels[j]);
+      fetch_go(1);
+    endtask
+
+    task fetch_close(int least_rule_wins = 0);
+      wait_done(20000, fetch_label);
+      settings.ar_ready_delay = fetch_delay;
+      fetch_follow();
+      fetch_log_end = model.ar_log_queue.size();
+      foreach (fetch_queues[j])
+        if (fetch_issued[fetch_queues[j]] != fetch_total[fetch_queues[j]] && !fetch_aborted[fetch_queues[j]])
+          report_error($sformatf("%s: queue %0d read %0d of its %0d bursts", fetch_label, fetch_queues[j],
+                                 fetch_issued[fetch_queues[j]], fetch_total[fetch_queues[j]]));
+      $display("%s: %0d arbitrations checked, %0d won by the 16-loss rule, longest run of losses %0d (bound %0d), at most %0d queues had lost 16 at once",
+               fetch_label, fetch_checked, fetch_rule_wins, fetch_longest, fetch_longest_bound, fetch_most_starved);
+      $display("%s: at most %0d chunks of the array buffer held at an arbitration (the phase allows 8)", fetch_label, fetch_most_held);
+      if (fetch_pairs_starved > 0) $display("%s: %0d arbitrations with two queues of one priority that had both lost 16", fetch_label, fetch_pairs_starved);
+      if (fetch_changes_starved > 0) $display("%s: %0d priority changes while a queue that takes part had lost 16", fetch_label, fetch_changes_starved);
+      if (fetch_changes_pointed > 0) $display("%s: %0d queues disabled or aborted while their level's pointer was at them", fetch_label, fetch_changes_pointed);
+      if (fetch_unknown > 0) $display("%s: %0d arbitrations judged with part of the state not known", fetch_label, fetch_unknown);
+      foreach (fetch_queues[j])
+        $display("%s: queue %0d, priority %0d at the end, won %0d of its %0d bursts", fetch_label, fetch_queues[j],
+                 fetch_level[fetch_queues[j]], fetch_wins[fetch_queues[j]], fetch_total[fetch_queues[j]]);
+      if (fetch_rule_wins < least_rule_wins)
+        report_error($sformatf("%s: %0d wins by the 16-loss rule, the phase needs %0d", fetch_label, fetch_rule_wins, least_rule_wins));
+      foreach (fetch_queues[j]) configure_queue(fetch_queues[j], 0, fetch_set_level[fetch_queues[j]], 20'h480 + fetch_queues[j]);
+    endtask
+
+    task arbitration_order(int queues[$], int levels[$], int counts[$], string label);
+      fetch_open(label, queues, levels, counts);
+      fetch_close();
+    endtask
+
+    // Two queues of one priority that both lose 16 (the design review's case F1): queue 1 at
+    // priority 0, queues 2 and 3 at 3 and queue 4 at 7. Queue 2 wins once, then queue 4 fifteen
+    // times, so that queues 1 and 3 have lost 16 and queue 2, one burst later, too. With the
+    // starved pointer at queue 0, as the core reset leaves it, queue 1 wins, and then priority
+    // 3's pointer, at queue 2, gives queue 3 before queue 2. Queue 0 only opens the phase.
+    task starved_pair();
+      fetch_open("starved pair", '{0, 1, 2, 3, 4}, '{1, 0, 3, 3, 7}, '{8, 32, 32, 32, 256}, 8'b0001_0000);
+      fetch_wait_bursts(1);
+      fetch_hold();
+      fetch_configure(4, 1, 7);
+      fetch_go(1);
+      fetch_close(6);
+      if (fetch_pairs_starved == 0) report_error("starved pair: no arbitration had two queues of one priority that had both lost 16");
+    endtask
+
+    // Two queues of priority 2 beside queue 3 at priority 6, which has work now and then, for
+    // one to eighteen bursts at a time. Queue 3 lies between the two in the order, so a
+    // round-robin that restarts after its wins gives queue 5 twice in a row.
+    task intermittent_level();
+      int stretches [6] = '{1, 2, 1, 3, 18, 1};
+      fetch_open("intermittent higher level", '{1, 5, 3}, '{2, 2, 6}, '{96, 96, 192}, 8'b0000_1000);
+      foreach (stretches[k]) begin
+        fetch_wait_bursts(2 + k % 2);
+        fetch_hold();
+        fetch_configure(3, 1, 6);
+        fetch_go(k == 0);
+        fetch_wait_bursts(stretches[k]);
+        fetch_hold();
+        fetch_configure(3, 0, 6);
+        fetch_go();
+      end
+      fetch_wait_bursts(2);
+      fetch_hold();
+      fetch_configure(3, 1, 6);
+      fetch_go();
+      fetch_close(2);
+    endtask
+
+    // Priorities written while queues have lost 16. Queues 3 and 6 at priority 1 lose 16 to
+    // queue 2 at 6; queue 6 is then raised above every other and queue 3 lowered to 0. When
+    // queue 2 has lost 16 to queue 6, queue 6 is lowered to 6 and queue 3 raised to 6, beside it.
+    task priority_under_starved();
+      fetch_open("priorities changed beside starved queues", '{2, 3, 6}, '{6, 1, 1}, '{184, 64, 136});
+      while (fetch_losses[3] < 16 || fetch_losses[6] < 16) fetch_wait_bursts(1);
+      fetch_hold();
+      fetch_configure(6, 1, 7);
+      fetch_configure(3, 1, 0);
+      fetch_go();
+      fetch_wait_bursts(1);
+      while (fetch_losses[2] < 16) fetch_wait_bursts(1);
+      fetch_hold();
+      fetch_configure(6, 1, 6);
+      fetch_configure(3, 1, 6);
+      fetch_go();
+      fetch_close(4);
+      if (fetch_changes_starved < 4)
+        report_error($sformatf("priorities changed beside starved queues: %0d changes while a queue had lost 16, the phase needs 4",
+                               fetch_changes_starved));
+    endtask
+
+    // A queue disabled, and a queue aborted, just after it won, so that its level's pointer is at
+    // it. Queues 2, 5 and 6 share priority 3 beside queue 0 at 1, which wins by the 16-loss rule
+    // now and then, and which is disabled once after it has lost 16 and keeps that count.
+    task pointer_queue_removed();
+      fetch_open("queues removed at their level's pointer", '{0, 2, 5, 6}, '{1, 3, 3, 3}, '{48, 128, 128, 128});
+      while (model.ar_log_queue[model.ar_log_queue.size() - 1] != 5) fetch_wait_bursts(1);
+      fetch_hold();
+      fetch_configure(5, 0, 3);
+      fetch_go();
+      fetch_wait_bursts(5);
+      fetch_hold();
+      fetch_configure(5, 1, 3);
+      fetch_go();
+
+      while (model.ar_log_queue[model.ar_log_queue.size() - 1] != 6) fetch_wait_bursts(1);
+      fetch_hold();
+      fetch_abort(6, 1);
+      fetch_go();
+      poll_abort_done(6, 3000);
+      fetch_wait_bursts(1);
+      fetch_hold();
+      fetch_abort(6, 0);
+      fetch_submit(6, 96, 0);
+      fetch_go(1);
+
+      while (fetch_losses[0] < 16) fetch_wait_bursts(1);
+      fetch_hold();
+      fetch_configure(0, 0, 1);
+      fetch_go();
+      fetch_wait_bursts(4);
+      fetch_hold();
+      fetch_configure(0, 1, 1);
+      fetch_go();
+      fetch_close(2);
+      if (fetch_changes_pointed < 2)
+        report_error($sformatf("queues removed at their level's pointer: %0d removals at a pointer, the phase needs 2", fetch_changes_pointed));
     endtask
 
     task test_fetch_order();
+      int release_pcycle;
       set_engines(8, 30);
       settings.r_latency_min = 8;
       settings.r_latency_max = 20;
-      arbitration_order('{7, 2, 5, 0}, '{4, 4, 4, 4}, '{24, 24, 24, 24}, "four-way tie");
-      arbitration_order('{6, 2, 4}, '{1, 7, 4}, '{24, 96, 24}, "three priorities");
-      arbitration_order('{4, 1, 7}, '{6, 0, 3}, '{96, 24, 24}, "three priorities, other queues");
-
-      // Release 1.1 moves its round-robin to a queue that wins after 16 losses, so two queues of one
-      // priority beside it do not alternate. These phases fail there, and run only with
-      // +fetch_alternation (make sim-misses) until that is fixed.
-      if ($test$plusargs("fetch_alternation")) begin
-        arbitration_order('{1, 5, 3}, '{6, 6, 2}, '{72, 72, 24}, "alternation beside a starved queue");
-        arbitration_order('{5, 1, 3}, '{6, 6, 2}, '{72, 72, 24}, "alternation beside a starved queue, other order");
-        arbitration_order('{0, 2, 4, 6}, '{5, 5, 5, 1}, '{64, 64, 64, 24}, "round-robin beside a starved queue");
-      end
+
+      // a core reset, from which the arbiter's state is known
+      at_core_edge(0.3);
+      assert_core_reset();
+      wait_pclk(10);
+      at_core_edge(0.3);
+      state.drive_core_rst_n = 1;
+      release_pcycle = pcycle;
+      wait_core_ready(release_pcycle);
+      fetch_reset_state();
+
+      starved_pair();
+      arbitration_order('{7, 2, 5, 0}, '{4, 4, 4, 4}, '{48, 48, 48, 48}, "four-way tie");
+      arbitration_order('{6, 2, 4}, '{1, 7, 4}, '{48, 192, 48}, "three priorities");
+      arbitration_order('{4, 1, 7}, '{6, 0, 3}, '{192, 48, 48}, "three priorities, other queues");
+      arbitration_order('{1, 5, 3}, '{6, 6, 2}, '{112, 112, 32}, "alternation beside a starved queue");
+      arbitration_order('{5, 1, 3}, '{6, 6, 2}, '{112, 112, 32}, "alternation beside a starved queue, other order");
+      arbitration_order('{0, 2, 4, 6}, '{5, 5, 5, 1}, '{96, 96, 96, 32}, "round-robin beside a starved queue");
+      intermittent_level();
+      arbitration_order('{6, 0, 2, 5, 7, 1}, '{7, 2, 2, 4, 0, 4}, '{240, 16, 16, 16, 16, 16}, "five queues starved at once");
+      if (fetch_most_starved < 5) report_error($sformatf("five queues starved at once: at most %0d had lost 16 at once", fetch_most_starved));
+      priority_under_starved();
+      pointer_queue_removed();
     endtask
 
     // a submission once the queue has a free entry, for runs that keep a queue full
--- a/tb/gardon_bde_tb.sv
+++ b/tb/gardon_bde_tb.sv
@@ -407,7 +407,7 @@
       "fence": watchdog_cycles = 64000;
       "fence_full": watchdog_cycles = 50000;
       "errors": watchdog_cycles = 100000;
-      "small": watchdog_cycles = 90000;
+      "small": watchdog_cycles = 110000;
       "collision": watchdog_cycles = 70000;
       default: watchdog_cycles = 40000;
     endcase
--- a/tests/cases/bench_misses.txt
+++ b/tests/cases/bench_misses.txt
@@ -1,2 +1 @@
-# Bench runs of clauses that release 1.1's RTL does not meet, for make sim-misses; each line is a run's plusargs
-+test=small +fetch_alternation
+# Bench runs of clauses that release 1.3's RTL does not meet, for make sim-misses; each line is a run's plusargs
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
