// Property check of fetch arbitration against the interface specification's rule (Fetch). Every
// input that arbitration reads is free, and the script cuts each queue's started-batch flag
// (fetch_valid) so that it is free as well. Each arbitration shows at the allocation port two
// cycles later, and nothing else does, so we read the winners there rather than inside fetch.
// Each one is compared with the winner of a reference of the nine pointers and the loss counts,
// which the observed wins move, and the 16-loss rule, the alternation of a pair of queues and the
// loss bound are checked on the observed wins directly.
module fetch_arbiter
  import bde_pkg::*;
(
  (* gclk *) input logic      step,
  input  logic                reset_request,
  input  logic [QUEUES-1:0]   queue_enable,
  input  logic [QUEUES*3-1:0] queue_priority,
  input  logic [QUEUES-1:0]   abort_queue,
  input  logic [QUEUES-1:0]   chunk_room,
  input  logic                chunk_free,
  input  logic                burst_room,
  input  logic                axi_arready,
  input  logic [2:0]          pair_first_choice,
  input  logic [2:0]          pair_second_choice
);

  // The clock toggles in each step of the global clock, on which the clock gates' formal view
  // samples its enable.
  logic       clk = 1'b0;
  logic [1:0] reset_count = 2'd0;
  logic       rst_n;
  logic       checking;

  always_ff @(posedge step) begin
    clk <= !clk;
  end

  // reset held for the first two clock cycles, and free after them
  always_ff @(posedge clk) begin
    if (reset_count != 2'd2) begin
      reset_count <= reset_count + 2'd1;
    end
  end

  assign rst_n = (reset_count == 2'd2) && !reset_request;
  assign checking = (reset_count == 2'd2);

  // fetch
  logic [QUEUES-1:0]   fetch_valid;
  logic [QUEUES*4-1:0] fetch_context;
  logic                alloc_valid;
  logic [2:0]          alloc_queue;
  logic [2:0]          alloc_last;
  logic [3:0]          alloc_context;
  logic                axi_arvalid;
  logic [63:0]         axi_araddr;
  logic [7:0]          axi_arlen;
  logic [19:0]         axi_aruser;

  // Batch starts are tied off: they feed only fetch_valid, which is cut, and the burst address.
  // The PASID feeds only ARUSER. Functional mode only, since scan shift does not arbitrate.
  bde_fetch u_fetch (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .start_valid   (1'b0),
    .start_queue   (3'd0),
    .start_context (4'd0),
    .start_address (58'd0),
    .start_count   (11'd0),
    .fetch_valid   (fetch_valid),
    .fetch_context (fetch_context),
    .queue_enable  (queue_enable),
    .queue_priority(queue_priority),
    .queue_pasid   ('0),
    .abort_queue   (abort_queue),
    .chunk_room    (chunk_room),
    .chunk_free    (chunk_free),
    .burst_room    (burst_room),
    .alloc_valid   (alloc_valid),
    .alloc_queue   (alloc_queue),
    .alloc_last    (alloc_last),
    .alloc_context (alloc_context),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_aruser    (axi_aruser)
  );

  // first member of a set in the order start+1, ..., start+7, start
  function automatic logic [2:0] first_after(logic [2:0] start, logic [QUEUES-1:0] members);
    logic found;
    first_after = start;
    found = 1'b0;
    for (int distance = 1; distance <= QUEUES; distance++) begin
      if (!found && members[3'(start + distance)]) begin
        first_after = 3'(start + distance);
        found = 1'b1;
      end
    end
  endfunction

  // place of a queue in the search after a pointer, 0 first and 7 last
  function automatic int place(logic [2:0] pointer, logic [2:0] queue);
    place = int'(3'(queue - pointer - 3'd1));
  endfunction

  function automatic int members(logic [QUEUES-1:0] set);
    members = 0;
    for (int q = 0; q < QUEUES; q++) begin
      members += int'(set[q]);
    end
  endfunction

  // Eligible queues and the arbitration cycle, as the specification gives them. The arbitration
  // shown at the port two cycles later ties this cycle to fetch's own.
  logic [QUEUES-1:0] eligible;
  logic              arbitration;
  logic [1:0]        record_age;
  logic              pending;
  logic              sizing;
  logic              judge;

  assign eligible = fetch_valid & queue_enable & ~abort_queue & chunk_room
                    & {QUEUES{chunk_free && burst_room}};
  assign arbitration = rst_n && (record_age == 2'd0) && !alloc_valid && !axi_arvalid && (|eligible);
  assign pending = (record_age != 2'd0);
  assign sizing = (record_age == 2'd1);
  assign judge = (record_age == 2'd2);

  // arbitration on its way to the allocation port
  logic [QUEUES-1:0]      record_eligible;
  logic [QUEUES-1:0][2:0] record_priority;
  logic [2:0]             winner;

  assign winner = alloc_queue;

  // reference state, moved by the observed wins
  logic [7:0][2:0]        level_pointer;
  logic [2:0]             starved_pointer;
  logic [QUEUES-1:0][4:0] loss;

  // reference winner of the recorded arbitration
  logic [QUEUES-1:0] starved;
  logic [2:0]        top_level;
  logic [2:0]        first_starved;
  logic [2:0]        search_level;
  logic [QUEUES-1:0] search_set;
  logic [2:0]        expected_winner;

  always_comb begin
    top_level = '0;
    for (int q = 0; q < QUEUES; q++) begin
      starved[q] = record_eligible[q] && (loss[q] == 5'd16);
      if (record_eligible[q] && (record_priority[q] > top_level)) begin
        top_level = record_priority[q];
      end
    end

    first_starved = first_after(starved_pointer, starved);
    search_level = (|starved) ? record_priority[first_starved] : top_level;
    for (int q = 0; q < QUEUES; q++) begin
      search_set[q] = ((|starved) ? starved[q] : record_eligible[q]) && (record_priority[q] == search_level);
    end
    expected_winner = first_after(level_pointer[search_level], search_set);
  end

  // Two queues, chosen freely in reset and held until the next one, for the direct alternation
  // check. The pair is open while both are eligible at each arbitration with one unchanged
  // priority. We also note whether a third queue of that level has won by the 16-loss rule since
  // the pair's last win, since such a win moves the level's pointer as well.
  logic [2:0] pair_first;
  logic [2:0] pair_second;
  logic       pair_open;
  logic [2:0] pair_level;
  logic       pair_won;
  logic [2:0] pair_last;
  logic       pair_passed;
  logic       pair_present;
  logic       pair_barred;

  assign pair_present = (pair_first != pair_second)
                        && record_eligible[pair_first] && record_eligible[pair_second]
                        && (record_priority[pair_first] == record_priority[pair_second])
                        && (!pair_open || (record_priority[pair_first] == pair_level));
  assign pair_barred = pair_present && pair_open && pair_won;

  // Losses in a row, the wins by the 16-loss rule among them and the queues that won so. A row
  // counts the arbitrations at which the queue is eligible, and one at which it is not ends it.
  logic [QUEUES-1:0][4:0]        losing_run;
  logic [QUEUES-1:0][3:0]        bypassed;
  logic [QUEUES-1:0][QUEUES-1:0] bypassing;

  // state update from the winner at the allocation port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_first <= pair_first_choice;
      pair_second <= pair_second_choice;
      record_age <= '0;
      level_pointer <= '0;
      starved_pointer <= '0;
      loss <= '0;
      losing_run <= '0;
      bypassed <= '0;
      bypassing <= '0;
      pair_open <= 1'b0;
      pair_won <= 1'b0;
      pair_passed <= 1'b0;
    end else begin
      if (arbitration) begin
        record_age <= 2'd1;
        record_eligible <= eligible;
        record_priority <= queue_priority;
      end else if (pending) begin
        record_age <= sizing ? 2'd2 : 2'd0;
      end

      if (judge) begin
        level_pointer[record_priority[winner]] <= winner;
        if (|starved) begin
          starved_pointer <= winner;
        end

        for (int q = 0; q < QUEUES; q++) begin
          if (3'(q) == winner) begin
            loss[q] <= '0;
          end else if (record_eligible[q] && (loss[q] != 5'd16)) begin
            loss[q] <= loss[q] + 5'd1;
          end

          if ((3'(q) == winner) || !record_eligible[q]) begin
            losing_run[q] <= '0;
            bypassed[q] <= '0;
            bypassing[q] <= '0;
          end else begin
            losing_run[q] <= losing_run[q] + 5'd1;
            if (starved[q] && starved[winner]) begin
              bypassed[q] <= bypassed[q] + 4'd1;
              bypassing[q][winner] <= 1'b1;
            end
          end
        end

        if (!pair_present) begin
          pair_open <= 1'b0;
          pair_won <= 1'b0;
          pair_passed <= 1'b0;
        end else begin
          pair_open <= 1'b1;
          pair_level <= record_priority[pair_first];
          if ((winner == pair_first) || (winner == pair_second)) begin
            pair_won <= 1'b1;
            pair_last <= winner;
            pair_passed <= 1'b0;
          end else if (!pair_open) begin
            pair_won <= 1'b0;
            pair_passed <= 1'b0;
          end else if ((|starved) && (record_priority[winner] == pair_level)) begin
            pair_passed <= 1'b1;
          end
        end
      end
    end
  end

  // properties of fetch's winner, at the allocation port
  always_comb begin
    if (checking) begin
      arbitration_shown: assert (alloc_valid == judge);

      if (judge) begin
        reference_winner: assert (winner == expected_winner);
        starved_wins: assert (!(|starved) || starved[winner]);

        // the pair's alternation, and the same where no third queue has passed them
        pair_alternates: assert (!(pair_barred && (winner == pair_last)));
        pair_alternates_unpassed: assert (!(pair_barred && !pair_passed && (winner == pair_last)));
      end
    end
  end

  // loss bound of the observed winners
  for (genvar q = 0; q < QUEUES; q++) begin : g_bound
    always_comb begin
      if (checking) begin
        loss_bound: assert (int'(losing_run[q]) <= 16 + int'(bypassed[q]));
        loss_limit: assert (losing_run[q] <= 5'd23);
      end
    end
  end

  // Lemmas, proven with the properties, which make them inductive. A queue that wins by the
  // 16-loss rule while q is starved has lost fewer arbitrations since than there have been such
  // wins, so none wins twice, and q's losses past 16 are at most 7.
  for (genvar q = 0; q < QUEUES; q++) begin : g_lemma
    always_comb begin
      if (checking) begin
        loss_range: assert (loss[q] <= 5'd16);
        run_losses: assert (int'(losing_run[q]) <= int'(loss[q]) + int'(bypassed[q]));
        bypass_count: assert (int'(bypassed[q]) == members(bypassing[q]));
        bypass_others: assert (!bypassing[q][q]);
        bypass_starved: assert ((loss[q] == 5'd16) || (bypassing[q] == '0));
      end
    end

    for (genvar r = 0; r < QUEUES; r++) begin : g_other
      always_comb begin
        if (checking && bypassing[q][r]) begin
          bypass_since: assert (int'(loss[r]) < int'(bypassed[q]));
        end
      end
    end
  end

  // The pair's last winner comes after the other queue in its level's search, unless a third
  // queue has passed them, and has lost no more arbitrations since.
  logic [2:0] pair_other;

  assign pair_other = (pair_last == pair_first) ? pair_second : pair_first;

  always_comb begin
    if (checking && pair_won) begin
      pair_member: assert ((pair_last == pair_first) || (pair_last == pair_second));
      if (pair_open) begin
        pair_losses: assert (loss[pair_other] >= loss[pair_last]);
        if (!pair_passed) begin
          pair_order: assert (place(level_pointer[pair_level], pair_other)
                              < place(level_pointer[pair_level], pair_last));
        end
      end
    end
  end

  // Fetch's own registers move at the arbitration, two cycles before the reference. While an
  // arbitration is on its way, they hold the reference's state moved by the reference's winner.
  always_comb begin
    if (checking) begin
      record_stage: assert (record_age != 2'd3);
      fetch_sizing: assert (u_fetch.size_valid == sizing);
      if (sizing) begin
        fetch_sized: assert (u_fetch.size_queue == expected_winner);
      end
    end
  end

  for (genvar q = 0; q < QUEUES; q++) begin : g_fetch
    always_comb begin
      if (checking) begin
        if (!pending) begin
          fetch_loss: assert (u_fetch.lost[q] == loss[q]);
        end else if (3'(q) == expected_winner) begin
          fetch_loss_won: assert (u_fetch.lost[q] == 5'd0);
        end else if (record_eligible[q] && (loss[q] != 5'd16)) begin
          fetch_loss_lost: assert (u_fetch.lost[q] == loss[q] + 5'd1);
        end else begin
          fetch_loss_kept: assert (u_fetch.lost[q] == loss[q]);
        end
      end
    end
  end

`ifdef LEVEL_POINTERS
  // the nine pointers, which only release 1.3 has
  always_comb begin
    if (checking) begin
      if (pending && (|starved)) begin
        fetch_starved_pointer_moved: assert (u_fetch.starved_pointer == expected_winner);
      end else begin
        fetch_starved_pointer: assert (u_fetch.starved_pointer == starved_pointer);
      end
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_pointer
    always_comb begin
      if (checking) begin
        if (pending && (record_priority[expected_winner] == 3'(p))) begin
          fetch_level_pointer_moved: assert (u_fetch.level_pointer[p] == expected_winner);
        end else begin
          fetch_level_pointer: assert (u_fetch.level_pointer[p] == level_pointer[p]);
        end
      end
    end
  end
`endif

endmodule
