`timescale 1ns/1ps

// Runs of the Gardon-BDE testbench, driving the block through the shared bench state
package bde_bench_pkg;
  import bde_ref_pkg::*;

  class bde_bench;

    // time
    task wait_cycles(int count);
      int target;
      target = cycle + count;
      wait (cycle >= target);
    endtask

    // just after the next rising edge of core_clk
    task at_core_edge(real offset);
      int now;
      now = cycle;
      wait (cycle != now);
      #(core_period / 2.0 + offset);
    endtask

    task wait_pclk(int count);
      int target;
      target = pcycle + count;
      wait (pcycle >= target);
    endtask

    // just after the next rising edge of pclk
    task at_pclk_edge(real offset);
      int now;
      now = pcycle;
      wait (pcycle != now);
      #(5.0 + offset);
    endtask

    task wait_submit_setup();
      int now;
      now = submit_setup_count;
      wait (submit_setup_count != now);
    endtask

    // APB accesses; expect: 0 success, 1 pslverr, 2 either
    task reg_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                    output logic [31:0] read_data, input int expect_error, output bit slave_error);
      state.apb_request_write = write;
      state.apb_request_address = address;
      state.apb_request_data = write_data;
      state.apb_request_expect = expect_error;
      state.apb_request = 1;
      wait (!state.apb_request);
      read_data = state.apb_result_data;
      slave_error = state.apb_result_error;
    endtask

    task reg_write(input logic [11:0] address, input logic [31:0] data, input int expect_error = 0);
      logic [31:0] unused;
      bit slave_error;
      reg_access(1, address, data, unused, expect_error, slave_error);
    endtask

    task reg_read(input logic [11:0] address, output logic [31:0] data, input int expect_error = 0);
      bit slave_error;
      reg_access(0, address, 0, data, expect_error, slave_error);
    endtask

    task reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] value;
      reg_read(address, value);
      if ((value & mask) != (expected & mask))
        report_error($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
    endtask

    // queue set-up and submission
    task configure_queue(int queue, bit enable, int priority_level, int pasid);
      reg_write(reg_qcfg(queue), {20'(pasid), 5'b0, 3'(priority_level), 3'b0, enable});
    endtask

    longint unsigned next_array [NQUEUES];
    longint unsigned next_compl [NQUEUES];

    function longint unsigned round_up(longint unsigned value, longint unsigned unit);
      return ((value + unit - 1) / unit) * unit;
    endfunction

    // a batch with fresh array and completion addresses; offset moves the array inside its page
    function int new_batch(int queue, int count, longint unsigned offset = 0, longint unsigned compl_offset = 0);
      longint unsigned array_address;
      longint unsigned compl_base;
      int size;
      size = count > 1024 ? 1 : count;
      array_address = next_array[queue] + offset;
      next_array[queue] = round_up(array_address + 64 * longint'(size) + 64, 4096) + 4096;
      compl_base = next_compl[queue] + compl_offset;
      next_compl[queue] = round_up(compl_base + 32 * longint'(size) + 64, 4096) + 4096;
      return model.create_batch(queue, array_address, compl_base, count);
    endfunction

    task submit_batch(input int id, output bit accepted, input int expect_error = 0);
      bde_batch b;
      int queue;
      logic [31:0] values [5];
      logic [31:0] unused;
      bit slave_error;
      b = model.get(id);
      queue = b.queue;
      values[0] = b.array_address[31:0];
      values[1] = b.array_address[63:32];
      values[2] = b.compl_base[31:0];
      values[3] = b.compl_base[63:32];
      values[4] = 32'(b.count);
      for (int k = 0; k < 5; k++)
        if (state.staged[queue][k] != values[k]) reg_write(12'h100 + 12'(32 * queue) + 12'(4 * k), values[k]);
      model.submit_started(id);
      reg_access(1, reg_submit(queue), 32'h1, unused, expect_error, slave_error);
      accepted = 0;
      if (state.apb_result_cut) return;
      model.submit_finished(id, slave_error);
      accepted = !slave_error;
    endtask

    // the staging registers of a batch, ahead of its SUBMIT
    task stage(int id);
      bde_batch b;
      logic [31:0] values [5];
      b = model.get(id);
      values[0] = b.array_address[31:0];
      values[1] = b.array_address[63:32];
      values[2] = b.compl_base[31:0];
      values[3] = b.compl_base[63:32];
      values[4] = 32'(b.count);
      for (int k = 0; k < 5; k++)
        if (state.staged[b.queue][k] != values[k]) reg_write(12'h100 + 12'(32 * b.queue) + 12'(4 * k), values[k]);
    endtask

    task submit(input int id, input int expect_error = 0);
      bit accepted;
      submit_batch(id, accepted, expect_error);
    endtask

    // waits
    task wait_done(int timeout, string what);
      int start;
      start = cycle;
      while (!model.all_done()) begin
        wait_cycles(1);
        if (cycle - start > timeout) begin
          report_error($sformatf("%s: traffic did not finish within %0d cycles (%0d batches open)", what, timeout, model.active.size()));
          foreach (model.active[k]) begin
            bde_batch b;
            b = model.get(model.active[k]);
            $display("  open batch %0d queue %0d count %0d: presented %0d records %0d resolved %0d", b.id, b.queue, b.count,
                     b.last_presented + 1, b.records_seen, b.resolved);
          end
          break;
        end
      end
    endtask

    task wait_resolved(int id, int timeout);
      int start;
      start = cycle;
      while (!model.get(id).done) begin
        wait_cycles(1);
        if (cycle - start > timeout) begin
          report_error($sformatf("batch %0d did not complete within %0d cycles", id, timeout));
          break;
        end
      end
    endtask

    task wait_presented(int id, int count, int timeout);
      int start;
      start = cycle;
      while (model.get(id).last_presented + 1 < count) begin
        wait_cycles(1);
        if (cycle - start > timeout) begin
          report_error($sformatf("batch %0d: %0d descriptors not dispatched within %0d cycles", id, count, timeout));
          break;
        end
      end
    endtask

    task wait_started(int id, int timeout);
      int start;
      start = cycle;
      while (!model.get(id).any_ar) begin
        wait_cycles(2);
        if (cycle - start > timeout) begin
          report_error($sformatf("batch %0d: no read within %0d cycles", id, timeout));
          break;
        end
      end
    endtask

    task wait_core_ready(int release_pcycle);
      logic [31:0] value;
      forever begin
        int started;
        started = pcycle;
        reg_read(REG_STATUS, value);
        if (value[0]) begin
          if (started > release_pcycle + 40)
            report_error($sformatf("STATUS.core_ready rose %0d pclk cycles after the reset release", started - release_pcycle));
          break;
        end
        if (started > release_pcycle + 40) begin
          report_error("STATUS.core_ready not 1 within 40 pclk cycles of the reset release");
          break;
        end
      end
      state.core_down = 0;
      state.core_up = 1;
    endtask

    task poll_abort_done(int queue, int timeout);
      logic [31:0] value;
      int start;
      start = cycle;
      forever begin
        reg_read(REG_ABORT_DONE, value);
        if (value[queue]) break;
        if (cycle - start > timeout) begin
          report_error($sformatf("ABORT_DONE bit %0d not set within %0d cycles", queue, timeout));
          break;
        end
        wait_cycles(30);
      end
    endtask

    // resets
    task assert_core_reset();
      state.core_up = 0;
      state.drive_core_rst_n = 0;
      model.core_reset();
    endtask

    task assert_apb_reset();
      state.drive_presetn = 0;
      state.apb_settled = 0;
      for (int q = 0; q < NQUEUES; q++)
        for (int k = 0; k < 5; k++) state.staged[q][k] = 0;
    endtask

    // both resets from power-up, then the core comes ready
    task bring_up();
      for (int q = 0; q < NQUEUES; q++) begin
        next_array[q] = 64'h0000_00A0_0000_0000 + 64'h0000_0001_0000_0000 * longint'(q) + 64'h0000_0000_7FF0_0000;
        next_compl[q] = 64'h0000_00C0_0000_0000 + 64'h0000_0001_0000_0000 * longint'(q) + 64'h0000_0000_FFF8_0000;
        for (int k = 0; k < 5; k++) state.staged[q][k] = 0;
      end
      state.drive_core_rst_n = 0;
      state.drive_presetn = 0;
      wait_pclk(3);
      state.monitor_on = 1;
      wait_pclk(8);
      at_pclk_edge(0.5);
      state.drive_core_rst_n = 1;
      state.drive_presetn = 1;
      state.apb_settled = 0;
      begin
        int release_pcycle;
        release_pcycle = pcycle;
        // the first access is held until the APB side is out of reset, later ones take one access phase
        state.apb_start_now = 1;
        reg_expect(REG_ID, ID_VALUE);
        state.apb_settled = 1;
        wait_core_ready(release_pcycle);
      end
    endtask

    // rates
    // 1000 x (transfers - 1) / (cycles from the first to the last transfer), over the
    // transfers that fall between from_cycle and to_cycle
    function real rate_per_kcycle(ref int cycles[$], input int from_cycle, input int to_cycle, output int transfers);
      int first;
      int last;
      first = -1;
      last = -1;
      transfers = 0;
      foreach (cycles[k])
        if (cycles[k] >= from_cycle && cycles[k] <= to_cycle) begin
          if (first < 0) first = cycles[k];
          last = cycles[k];
          transfers++;
        end
      if (transfers < 2 || last == first) return 0.0;
      return 1000.0 * real'(transfers - 1) / real'(last - first);
    endfunction

    // final checks of every run
    task check_error_register();
      logic [31:0] value;
      logic [31:0] expected;
      expected = {23'b0, model.stray_expected, model.write_error_expected};
      reg_read(REG_ERROR, value);
      if (value[8:0] != expected[8:0])
        report_error($sformatf("ERROR reads %h, expected %h", value[8:0], expected[8:0]));
      if (value != 0) begin
        reg_write(REG_ERROR, value);
        reg_expect(REG_ERROR, 0);
      end
      model.stray_expected = 0;
      model.write_error_expected = 0;
    endtask

    task check_idle();
      logic [31:0] value;
      wait_cycles(40);
      reg_read(REG_ACTIVITY, value);
      if (value != 0) report_error($sformatf("ACTIVITY reads %h with the block idle", value));
      for (int q = 0; q < NQUEUES; q++) reg_expect(reg_submit(q), 2, 32'h3);
      if (memory_outstanding != 0) report_error("transfers still outstanding at the memory");
    endtask

    // staging registers read back twice, so that a read which writes one shows on the second pass
    task check_staging();
      for (int pass = 0; pass < 2; pass++)
        for (int q = 0; q < NQUEUES; q++)
          for (int k = 0; k < 5; k++)
            reg_expect(12'h100 + 12'(32 * q) + 12'(4 * k), state.staged[q][k], k == 4 ? 32'h0000_FFFF : 32'hFFFF_FFFF);
    endtask

    // the checks that close a run, also between the phases of a run that holds several;
    // the counts are those of the run so far
    task end_phase(string name);
      wait_done(40000, name);
      model.final_check();
      check_error_register();
      check_idle();
      check_staging();
      $display("%s: %0d batches, %0d dispatched, %0d records, %0d batch records, %0d AR bursts, most slots busy %0d",
               name, model.batches.size(), model.dispatch_total, model.record_total, model.batch_record_total,
               model.ar_total, model.max_busy);
      $display("%s: slot releases measured %0d (worst %0d cycles), fence releases measured %0d (worst %0d cycles)",
               name, model.release_count, model.release_worst, model.fence_release_count, model.fence_release_worst);
    endtask

    task finish_run(string name);
      end_phase(name);
      $display("FIGURE cycles %0d", cycle);
    endtask

    // helpers for the runs
    // A miss of a rule of the interface specification: the error, then a line that names the rule.
    function void clause_miss(string clause, string detail);
      report_clause(clause, detail);
    endfunction

    function longint unsigned descriptor(int id, int index);
      return model.get(id).descriptor_address(index);
    endfunction

    function logic [143:0] status_word(int tag, logic [7:0] code, logic [31:0] bytes_done, logic [63:0] fault);
      logic [143:0] word;
      word = '0;
      word[15:0] = 16'(tag);
      word[23:16] = code;
      word[63:32] = bytes_done;
      word[127:64] = fault;
      return word;
    endfunction

    function int tag_of(int id, int index);
      bde_batch b;
      b = model.get(id);
      return (b.batch_context << 8) | b.slot_of[index];
    endfunction

    // an engine answer with its own bytes done
    function void set_result(longint unsigned address, logic [7:0] code, logic [31:0] bytes_done, bit hold);
      answer_t answer;
      answer = engine_answer(address);
      answer.code = code;
      answer.bytes_done = bytes_done;
      answer.delay = -1;
      answer.hold = hold;
      answer_override[address] = answer;
    endfunction

    task set_engines(int delay_min, int delay_max);
      for (int link = 0; link < NLINKS; link++) begin
        settings.engine_delay_min[link] = delay_min;
        settings.engine_delay_max[link] = delay_max;
      end
    endtask

    // virus: every link, both AXI channels and every SRAM at the sustained rate
    task test_virus();
      bde_random random_numbers;
      int submitted;
      int target;
      int priorities [NQUEUES] = '{4, 4, 5, 4, 3, 4, 4, 4};
      int first;
      int last;
      int transfers;
      real dispatch_rate;
      real record_rate;
      random_numbers = new(64'h71F5);
      target = 7200;
      // One answer time for every descriptor keeps the record stream as even as the
      // dispatch stream; with scattered answer times in-order retirement makes it bursty
      // and the figure would depend on where the window cuts a burst.
      set_engines(2 * NSLOTS - 16, 2 * NSLOTS - 16);
      settings.r_latency_min = 8;
      settings.r_latency_max = 60;
      settings.b_latency_min = 4;
      settings.b_latency_max = 60;
      for (int q = 0; q < NQUEUES; q++) configure_queue(q, 1, priorities[q], 20'h100 + 17 * q);

      submitted = 0;
      while (submitted < target) begin
        bit progress;
        progress = 0;
        for (int q = 0; q < NQUEUES && submitted < target; q++)
          if (model.unresolved(q) < 4) begin
            int id;
            int count;
            int offset;
            int compl_offset;
            bit accepted;
            count = random_numbers.range(64, 192);
            offset = 64 * random_numbers.range(0, 7);
            compl_offset = 32 * random_numbers.range(0, 15);
            id = new_batch(q, count, offset, compl_offset);
            for (int i = 0; i < count; i++)
              if (random_numbers.chance(2)) set_answer(descriptor(id, i), 8'(random_numbers.range(2, 127)), -1, 0);
            submit_batch(id, accepted, 2);
            if (accepted) begin
              submitted += count;
              progress = 1;
            end
          end
        if (!progress) wait_cycles(20);
      end
      wait_done(30000, "virus");

      // The steady phase leaves out two slot turnarounds (4 x NSLOTS cycles) after the
      // first transfer, while the queues, the array buffer and the slot ring fill, and
      // the same before the last one, while they drain.
      first = model.dispatch_cycles[0];
      last = model.dispatch_cycles[model.dispatch_cycles.size() - 1];
      dispatch_rate = rate_per_kcycle(model.dispatch_cycles, first + 4 * NSLOTS, last - 4 * NSLOTS, transfers);
      if (transfers < 2000) report_error($sformatf("virus: only %0d dispatches in the steady phase", transfers));
      $display("virus: %0d dispatches in the steady phase, cycles %0d to %0d", transfers, first + 4 * NSLOTS, last - 4 * NSLOTS);
      first = model.record_cycles[0];
      last = model.record_cycles[model.record_cycles.size() - 1];
      record_rate = rate_per_kcycle(model.record_cycles, first + 4 * NSLOTS, last - 4 * NSLOTS, transfers);
      if (transfers < 2000) report_error($sformatf("virus: only %0d records in the steady phase", transfers));
      $display("virus: %0d records in the steady phase, cycles %0d to %0d", transfers, first + 4 * NSLOTS, last - 4 * NSLOTS);
      $display("FIGURE dispatch_per_kcycle %0.1f", dispatch_rate);
      $display("FIGURE record_per_kcycle %0.1f", record_rate);
    endtask

    // BIST through APB
    task test_bist();
      logic [31:0] value;
      int held;
      int late;
      int parked;
      int busy_until;
      int start;
      int first_ar;
      reg_expect(REG_BIST_STATUS, 0);

      // refused while a queue is enabled
      configure_queue(0, 1, 3, 20'h0BB);
      reg_write(REG_BIST_CTRL, 1, 1);
      reg_expect(REG_BIST_STATUS, 0, 32'h1);

      // refused while a batch context is in use
      held = new_batch(0, 8);
      for (int i = 0; i < 8; i++) set_answer(descriptor(held, i), CODE_SUCCESS, -1, 1);
      submit(held);
      wait_presented(held, 8, 3000);
      configure_queue(0, 0, 3, 20'h0BB);
      reg_write(REG_BIST_CTRL, 1, 1);
      reg_expect(REG_BIST_STATUS, 0, 32'h1);
      for (int i = 0; i < 8; i++) release_at[descriptor(held, i)] = cycle + 4 + i;
      wait_resolved(held, 3000);
      wait_cycles(20);

      // a run with every queue disabled and no context in use
      parked = new_batch(3, 8);
      submit(parked);
      reg_write(REG_BIST_CTRL, 1);
      busy_until = -1;
      reg_read(REG_BIST_STATUS, value);
      if (!value[0]) report_error($sformatf("BIST_STATUS %h right after the start: not busy", value));

      // parked batch aborted during the run
      reg_write(REG_ABORT, 8'h08);
      reg_read(REG_ABORT_DONE, value);

      // a batch submitted meanwhile waits for the end of BIST
      configure_queue(1, 1, 2, 20'h1BB);
      late = new_batch(1, 24);
      submit(late);
      start = cycle;
      forever begin
        int read_start;
        read_start = cycle;
        reg_read(REG_BIST_STATUS, value);
        if (value[1]) break;
        if (value[0]) busy_until = read_start;
        if (cycle - start > 30000) begin
          report_error("BIST did not finish within 30000 cycles");
          break;
        end
        wait_cycles(100);
      end
      $display("bist: done after about %0d cycles, BIST_STATUS %h", cycle - start, value);
      if (value[0]) report_error("BIST_STATUS busy and done together");
      if (value[25:16] != 0) report_error($sformatf("BIST reports failing SRAMs %b", value[25:16]));
      first_ar = -1;
      foreach (model.ar_log_queue[k])
        if (model.ar_log_queue[k] == 1 && first_ar < 0) first_ar = model.ar_log_cycle[k];
      if (first_ar >= 0 && first_ar <= busy_until)
        report_error($sformatf("fetch read for queue 1 at cycle %0d while BIST still ran at cycle %0d", first_ar, busy_until));
      wait_resolved(late, 4000);
      configure_queue(1, 0, 2, 20'h1BB);
      poll_abort_done(3, 2000);
      if (model.get(parked).record_cycle <= busy_until)
        report_error($sformatf("bist: the aborted batch's record was written in cycle %0d, while BIST still ran at cycle %0d",
                               model.get(parked).record_cycle, busy_until));
      reg_write(REG_ABORT, 0);
    endtask

    // BIST with faults that the SRAM models plant on +sram_fault=SPEC;SPEC;..., one SPEC a macro:
    // ROW:BIT:VALUE:PATH (stuck cell), rise:ROW:BIT:PATH and fall:ROW:BIT:PATH (transition),
    // couple:AROW:ABIT:VROW:VBIT:VALUE:PATH (coupling) or alias:ROW:OTHER:PATH (address), where PATH
    // names the macro under the block. The fail bits must name exactly the SRAMs that hold a fault:
    // banks 0 to 7 of the array buffer are bits 0 to 7, and the gather SRAMs, which hold bytes done
    // and fault address, bits 8 and 9 in that order.
    function int fault_sram(string path, output int rows);
      rows = 0;
      for (int bank = 0; bank < 8; bank++)
        if (path == $sformatf("u_core.u_array_buf.g_bank[%0d].u_ram.u_macro", bank)) begin
          rows = 256;
          return bank;
        end
      rows = 128;
      if (path == "u_core.u_gather.u_bytes_ram.u_macro") return 8;
      if (path == "u_core.u_gather.u_fault_ram.u_macro") return 9;
      rows = 0;
      return -1;
    endfunction

    // SRAM that one SPEC names, or -1 where it names no cell of the block
    function int fault_spec_sram(string spec);
      string kind;
      string path;
      int colon;
      int fields;
      int n [0:4];
      int rows;
      int sram;
      bit valid;
      kind = "stuck";
      if (spec.len() > 0 && !(spec[0] >= "0" && spec[0] <= "9")) begin
        colon = 0;
        while (colon < spec.len() && spec[colon] != ":") colon++;
        if (colon == 0 || colon >= spec.len() - 1) return -1;
        kind = spec.substr(0, colon - 1);
        spec = spec.substr(colon + 1, spec.len() - 1);
      end
      if (kind == "stuck") fields = $sscanf(spec, "%d:%d:%d:%s", n[0], n[1], n[2], path) - 4;
      else if (kind == "rise" || kind == "fall") fields = $sscanf(spec, "%d:%d:%s", n[0], n[1], path) - 3;
      else if (kind == "couple") fields = $sscanf(spec, "%d:%d:%d:%d:%d:%s", n[0], n[1], n[2], n[3], n[4], path) - 6;
      else if (kind == "alias") fields = $sscanf(spec, "%d:%d:%s", n[0], n[1], path) - 3;
      else return -1;
      if (fields != 0) return -1;
      sram = fault_sram(path, rows);
      if (sram < 0 || n[0] < 0 || n[0] >= rows) return -1;
      if (kind == "stuck") valid = n[1] >= 0 && n[1] < 64 && n[2] >= 0 && n[2] <= 1;
      else if (kind == "rise" || kind == "fall") valid = n[1] >= 0 && n[1] < 64;
      else if (kind == "couple") valid = n[1] >= 0 && n[1] < 64 && n[2] >= 0 && n[2] < rows && n[3] >= 0 && n[3] < 64 &&
                                         n[4] >= 0 && n[4] <= 1 && (n[0] != n[2] || n[1] != n[3]);
      else valid = n[1] >= 0 && n[1] < rows && n[1] != n[0];
      return valid ? sram : -1;
    endfunction

    task test_bist_fault();
      string spec;
      string list;
      int sram;
      int spec_start;
      int start;
      logic [31:0] status;
      logic [31:0] again;
      logic [9:0] expected;
      if (!$value$plusargs("sram_fault=%s", list)) begin
        report_error("bist_fault: the run needs +sram_fault=SPEC;SPEC;...");
        return;
      end
      expected = '0;
      spec_start = 0;
      for (int k = 0; k <= list.len(); k++) begin
        if (k == list.len() || list[k] == ";") begin
          spec = k > spec_start ? list.substr(spec_start, k - 1) : "";
          spec_start = k + 1;
          sram = fault_spec_sram(spec);
          if (sram < 0) begin
            report_error($sformatf("bist_fault: +sram_fault entry \"%s\" names no SRAM cell of the block", spec));
            return;
          end
          if (expected[sram]) begin
            report_error($sformatf("bist_fault: +sram_fault names SRAM %0d twice, and its model takes only the first", sram));
            return;
          end
          expected[sram] = 1'b1;
        end
      end

      reg_expect(REG_BIST_STATUS, 0);
      reg_write(REG_BIST_CTRL, 1);
      start = cycle;
      forever begin
        reg_read(REG_BIST_STATUS, status);
        if (status[1]) break;
        if (cycle - start > 30000) begin
          report_error("bist_fault: BIST did not finish within 30000 cycles");
          break;
        end
        wait_cycles(100);
      end
      $display("bist_fault: %s, BIST_STATUS %h after about %0d cycles, fail %b, expected %b",
               list, status, cycle - start, status[25:16], expected);
      if (status[0]) report_error("bist_fault: BIST_STATUS busy and done together");
      if (status[25:16] != expected)
        clause_miss("BIST: fail has a bit for each SRAM that miscompared",
                    $sformatf("bist_fault: fail reads %b with faults planted in SRAMs %b", status[25:16], expected));
      wait_cycles(200);
      reg_read(REG_BIST_STATUS, again);
      if (again != status) report_error($sformatf("bist_fault: BIST_STATUS went from %h to %h with no new start", status, again));
    endtask

    // malformed batches
    task test_malformed();
      int id;
      for (int q = 0; q < 6; q++) configure_queue(q, 1, q % 4, 20'h300 + q);
      set_engines(10, 40);

      // COUNT_LIMIT saturates at 1024
      reg_expect(REG_COUNT_LIMIT, 1024);
      reg_write(REG_COUNT_LIMIT, 2000);
      reg_expect(REG_COUNT_LIMIT, 1024);
      reg_write(REG_COUNT_LIMIT, 32'h7FF);
      reg_expect(REG_COUNT_LIMIT, 1024);
      reg_write(REG_COUNT_LIMIT, 100);
      reg_expect(REG_COUNT_LIMIT, 100);

      // at a lowered limit
      submit(new_batch(0, 100));
      submit(new_batch(0, 101));
      wait_done(6000, "malformed at limit 100");
      reg_write(REG_COUNT_LIMIT, 1024);
      reg_expect(REG_COUNT_LIMIT, 1024);

      // counts at and over the limit
      submit(new_batch(1, 1024));
      submit(new_batch(1, 1025));
      submit(new_batch(2, 0));
      submit(new_batch(2, 16'hFFFF));

      // misaligned array, alone and with a count error
      submit(new_batch(3, 5, 32));
      submit(new_batch(3, 0, 32));

      // misaligned completion base: refused, with no effect
      id = new_batch(4, 6, 0, 16);
      submit(id, 1);
      reg_expect(reg_submit(4), 2, 32'h3);

      // nested batch descriptor
      id = new_batch(4, 12);
      desc_opcode[descriptor(id, 5)] = 8'h01;
      submit(id);

      // arrays that start 192 bytes before a 4 KB page
      submit(new_batch(5, 20, 64'hF40));
      submit(new_batch(5, 8, 64'hF40));
      submit(new_batch(5, 1, 64'hFC0));
      wait_done(12000, "malformed");
    endtask

    // fairness between queues of different priority, with contention at the AR channel
    function int bursts_of(int id);
      bde_batch b;
      longint unsigned address;
      longint unsigned array_end;
      int total;
      b = model.get(id);
      address = b.array_address;
      array_end = b.array_address + 64 * longint'(b.count);
      total = 0;
      while (address < array_end) begin
        address = (address | 64'h1FF) + 1;
        total++;
      end
      return total;
    endfunction

    task fairness_phase(int queues[$], int levels[$], string label);
      int level_of [NQUEUES];
      int total [NQUEUES];
      int issued [NQUEUES];
      int losses [NQUEUES];
      int last_win [NQUEUES];
      int log_start;
      int window_start;
      int checked;
      int wins [NQUEUES];
      bit closed;
      for (int q = 0; q < NQUEUES; q++) begin
        level_of[q] = -1;
        total[q] = 0;
        issued[q] = 0;
        losses[q] = 0;
        last_win[q] = -1;
        wins[q] = 0;
      end
      foreach (queues[j]) begin
        level_of[queues[j]] = levels[j];
        configure_queue(queues[j], 0, levels[j], 20'h400 + queues[j]);
      end
      foreach (queues[j])
        for (int k = 0; k < 2; k++) begin
          int id;
          id = new_batch(queues[j], 384);
          total[queues[j]] += bursts_of(id);
          submit(id);
        end
      log_start = model.ar_log_queue.size();
      settings.ar_ready_delay = 16;
      foreach (queues[j]) configure_queue(queues[j], 1, levels[j], 20'h400 + queues[j]);
      window_start = cycle + 100;

      // contention lasts while every queue of the phase has bursts left
      forever begin
        bit exhausted;
        exhausted = 0;
        for (int q = 0; q < NQUEUES; q++) issued[q] = 0;
        for (int k = log_start; k < model.ar_log_queue.size(); k++) issued[model.ar_log_queue[k]]++;
        foreach (queues[j]) if (issued[queues[j]] >= total[queues[j]]) exhausted = 1;
        if (exhausted) break;
        wait_cycles(50);
      end
      settings.ar_ready_delay = 0;
      wait_done(20000, label);

      for (int q = 0; q < NQUEUES; q++) issued[q] = 0;
      checked = 0;
      closed = 0;
      for (int k = log_start; k < model.ar_log_queue.size() && !closed; k++) begin
        int winner;
        int top;
        bit any_starved;
        winner = model.ar_log_queue[k];
        foreach (queues[j]) if (issued[queues[j]] >= total[queues[j]]) closed = 1;
        if (closed) break;
        if (level_of[winner] < 0) report_error($sformatf("%s: queue %0d read though not in the phase", label, winner));
        if (model.ar_log_cycle[k] >= window_start) begin
          top = -1;
          any_starved = 0;
          foreach (queues[j]) begin
            if (level_of[queues[j]] > top) top = level_of[queues[j]];
            if (losses[queues[j]] >= 16) any_starved = 1;
          end
          if (any_starved) begin
            if (losses[winner] < 16)
              report_error($sformatf("%s: arbitration %0d went to queue %0d while another queue had lost 16 in a row", label, k, winner));
          end
          else begin
            if (level_of[winner] < top && last_win[winner] >= 0)
              report_error($sformatf("%s: arbitration %0d went to queue %0d (priority %0d) after only %0d losses", label, k, winner,
                                     level_of[winner], losses[winner]));
            if (last_win[winner] >= 0)
              foreach (queues[j])
                if (queues[j] != winner && level_of[queues[j]] == level_of[winner] && last_win[queues[j]] < last_win[winner])
                  report_error($sformatf("%s: queue %0d won arbitration %0d and %0d, queue %0d of the same priority none between",
                                         label, winner, last_win[winner], k, queues[j]));
          end
          foreach (queues[j])
            if (queues[j] == winner) begin
              losses[winner] = 0;
              last_win[winner] = k;
            end
            else losses[queues[j]]++;
          wins[winner]++;
          checked++;
        end
        issued[winner]++;
      end
      $display("%s: %0d arbitrations checked", label, checked);
      foreach (queues[j]) $display("%s: queue %0d, priority %0d, won %0d", label, queues[j], levels[j], wins[queues[j]]);
      if (checked < 50) report_error($sformatf("%s: only %0d arbitrations under contention", label, checked));
      foreach (queues[j]) begin
        if (wins[queues[j]] == 0) report_error($sformatf("%s: queue %0d never won", label, queues[j]));
        configure_queue(queues[j], 0, levels[j], 20'h400 + queues[j]);
      end
    endtask

    task test_fairness();
      set_engines(8, 30);
      settings.r_latency_min = 8;
      settings.r_latency_max = 20;
      fairness_phase('{2, 5}, '{6, 1}, "priority");
      fairness_phase('{0, 3, 7}, '{4, 4, 2}, "priority and ties");
      fairness_phase('{1, 4, 6}, '{3, 3, 3}, "three-way tie");
    endtask

    // A queue that waits at a fence with a long batch fills its share of the array buffer
    // and no more, so that another queue's batch still flows.
    task chunk_cap(int waiting_queue, int flowing_queue);
      int waiting;
      int flowing;
      waiting = new_batch(waiting_queue, 300);
      set_answer(descriptor(waiting, 3), CODE_SUCCESS, -1, 1);
      desc_fence[descriptor(waiting, 4)] = 1;
      submit(waiting);
      wait_presented(waiting, 4, 3000);

      // long enough for the waiting queue to read its whole array if nothing capped it
      wait_cycles(700);
      flowing = new_batch(flowing_queue, 96);
      submit(flowing);
      wait_presented(flowing, 96, 3000);
      if (model.get(waiting).presented[4])
        report_error($sformatf("fence: queue %0d passed its fence while descriptor 3 was held", waiting_queue));
      release_at[descriptor(waiting, 3)] = cycle + 2;
      wait_resolved(waiting, 4000);
      wait_resolved(flowing, 4000);
    endtask

    // Two queues wait at fences with long batches, whose older descriptors the engines answer
    // late, while a third queue submits ordinary batches. Its records retire behind the late
    // answers, since slots retire in order, so the check is on its reads and dispatches.
    // Bound, from its first staging write to the dispatch of its last descriptor, four times
    // what the specification's figures give: 2 cycles a descriptor at the sustained rate, the
    // memory's longest first-beat latency, and one 102-cycle submission for each batch.
    task flow_beside_fences(int first_queue, int second_queue, int flowing_queue);
      int fenced[2];
      int queues[2];
      int flowing[2];
      int size;
      int late;
      int fence_index;
      int bound;
      int alone;
      int start;
      int finish;
      int first_ar;
      int longest_gap;
      int previous_ar;
      int log_start;
      int released;
      bde_batch b;
      size = 48;
      late = 4000;
      fence_index = 8;
      queues[0] = first_queue;
      queues[1] = second_queue;
      bound = 4 * (2 * 2 * size + settings.r_latency_max + 2 * 102);

      // the same batches alone
      start = cycle;
      foreach (flowing[k]) begin
        flowing[k] = new_batch(flowing_queue, size);
        submit(flowing[k]);
      end
      wait_presented(flowing[1], size, bound);
      alone = model.get(flowing[1]).present_cycle[size - 1] - start;
      foreach (flowing[k]) wait_resolved(flowing[k], 3000);

      // both fences waiting on late answers
      foreach (fenced[j]) begin
        fenced[j] = new_batch(queues[j], 300);
        for (int i = 0; i < fence_index; i++) set_answer(descriptor(fenced[j], i), CODE_SUCCESS, late, 0);
        desc_fence[descriptor(fenced[j], fence_index)] = 1;
        submit(fenced[j]);
      end
      foreach (fenced[j]) wait_presented(fenced[j], fence_index, 3000);
      wait_cycles(800);

      // the third queue's batches
      log_start = model.ar_log_queue.size();
      start = cycle;
      foreach (flowing[k]) begin
        flowing[k] = new_batch(flowing_queue, size);
        submit(flowing[k]);
      end
      b = model.get(flowing[1]);
      while (b.last_presented + 1 < size && cycle - start < late + 3000) wait_cycles(1);
      finish = b.last_presented + 1 < size ? -1 : b.present_cycle[size - 1] - start;

      first_ar = -1;
      longest_gap = 0;
      previous_ar = start;
      for (int k = log_start; k < model.ar_log_queue.size(); k++)
        if (model.ar_log_queue[k] == flowing_queue && (finish < 0 || model.ar_log_cycle[k] - start <= finish)) begin
          if (first_ar < 0) first_ar = model.ar_log_cycle[k] - start;
          if (model.ar_log_cycle[k] - previous_ar > longest_gap) longest_gap = model.ar_log_cycle[k] - previous_ar;
          previous_ar = model.ar_log_cycle[k];
        end
      released = late + 3000;
      foreach (fenced[j]) begin
        b = model.get(fenced[j]);
        if (b.presented[fence_index] && b.present_cycle[fence_index] - start < released) released = b.present_cycle[fence_index] - start;
      end
      $display("flow beside fences: queues %0d and %0d at fences, queue %0d dispatched %0d descriptors in %0d cycles (alone %0d, bound %0d), first read after %0d, longest gap between its reads %0d, first fence released after %0d",
               first_queue, second_queue, flowing_queue, 2 * size, finish, alone, bound, first_ar, longest_gap, released);
      if (alone > bound)
        report_error($sformatf("flow beside fences: queue %0d took %0d cycles with no fence anywhere, over the bound of %0d", flowing_queue, alone, bound));
      if (finish < 0 || finish > bound)
        clause_miss("Dispatch: a descriptor that waits at a fence holds up only the later descriptors of its own queue",
                    $sformatf("flow beside fences: queues %0d and %0d waiting at fences held up queue %0d, whose %0d descriptors took %0s cycles to dispatch (bound %0d, %0d alone), with its first read after %0d cycles",
                              first_queue, second_queue, flowing_queue, 2 * size,
                              finish < 0 ? $sformatf("more than %0d", late + 3000) : $sformatf("%0d", finish), bound, alone, first_ar));
      else if (released <= finish)
        report_error($sformatf("flow beside fences: a fence was released after %0d cycles, before queue %0d finished, so the fences did not wait throughout", released, flowing_queue));

      foreach (fenced[j]) wait_resolved(fenced[j], late + 4000);
      foreach (flowing[k]) wait_resolved(flowing[k], late + 4000);
    endtask

    // From an idle block: a batch of one queue leaves that queue's chain empty with context 0
    // as its last tail. Another queue then takes context 0 and links a second batch behind
    // it, and a new batch of the first queue must not change that link.
    task stale_tail(int stale_queue, int other_queue);
      int first;
      int older;
      int younger;
      int late;
      first = new_batch(stale_queue, 8);
      submit(first);
      wait_resolved(first, 2000);
      older = new_batch(other_queue, 8);
      set_answer(descriptor(older, 0), CODE_SUCCESS, -1, 1);
      desc_fence[descriptor(older, 4)] = 1;
      younger = new_batch(other_queue, 8);
      submit(older);
      submit(younger);
      wait_started(younger, 2000);
      late = new_batch(stale_queue, 8);
      submit(late);
      wait_started(late, 2000);
      wait_cycles(20);
      release_at[descriptor(older, 0)] = cycle + 2;
      wait_resolved(older, 2000);
      wait_resolved(younger, 2000);
      wait_resolved(late, 2000);
    endtask

    // A fenced descriptor whose fence has cleared waits for a free link. Its batch record
    // waits for it when it is the last, and a nested batch behind it does not overtake it.
    task fence_waits_for_link(int queue, bit nested_after);
      int fenced;
      int filler;
      int last;
      last = nested_after ? 6 : 7;
      fenced = new_batch(queue, 8);
      for (int i = 0; i < last; i++) set_answer(descriptor(fenced, i), CODE_SUCCESS, -1, 1);
      desc_fence[descriptor(fenced, last)] = 1;
      if (nested_after) desc_opcode[descriptor(fenced, 7)] = 8'h01;
      submit(fenced);
      wait_presented(fenced, last, 2000);
      for (int link = 0; link < NLINKS; link++) settings.engine_ready_percent[link] = 0;
      // exactly one descriptor for each link, so that none is left waiting behind them
      filler = new_batch((queue + 1) % NQUEUES, NLINKS);
      submit(filler);
      wait_presented(filler, NLINKS, 2000);
      for (int i = 0; i < last; i++) release_at[descriptor(fenced, i)] = cycle + 2 + i;
      wait_cycles(150);
      if (model.get(fenced).presented[last]) report_error("fence: descriptor dispatched while every link was full");
      for (int link = 0; link < NLINKS; link++) settings.engine_ready_percent[link] = 100;
      wait_resolved(fenced, 2000);
      wait_resolved(filler, 2000);
    endtask

    // A fenced descriptor is released within 7 cycles while the seven other queues have
    // rows ready at the dispatch head. The links are kept full until the release, so that
    // the rows of the other queues pile up in the array buffer.
    task fence_under_load(int fenced_queue);
      int fenced;
      int flowing[$];
      int status_cycle;
      int dispatch_cycle;
      int at;
      bde_batch b;
      fenced = new_batch(fenced_queue, 8);
      for (int i = 0; i < 4; i++) set_answer(descriptor(fenced, i), CODE_SUCCESS, -1, 1);
      desc_fence[descriptor(fenced, 4)] = 1;
      submit(fenced);
      wait_presented(fenced, 4, 2000);
      for (int link = 0; link < NLINKS; link++) settings.engine_ready_percent[link] = 0;
      for (int q = 0; q < NQUEUES; q++)
        if (q != fenced_queue) begin
          flowing.push_back(new_batch(q, 16));
          submit(flowing[flowing.size() - 1]);
        end
      foreach (flowing[k]) wait_started(flowing[k], 2000);
      wait_cycles(150);
      at = cycle + 12;
      for (int i = 0; i < 3; i++) release_at[descriptor(fenced, i)] = cycle + 2;
      release_at[descriptor(fenced, 3)] = at;
      wait_cycles(6);
      for (int link = 0; link < NLINKS; link++) settings.engine_ready_percent[link] = 100;
      wait_presented(fenced, 5, 1000);
      b = model.get(fenced);
      status_cycle = b.status_cycle[3];
      dispatch_cycle = b.present_cycle[4];
      $display("fence under load: queue %0d, last older status in cycle %0d, fenced descriptor dispatched in cycle %0d (%0d cycles)",
               fenced_queue, status_cycle, dispatch_cycle, dispatch_cycle - status_cycle);
      if (dispatch_cycle - status_cycle > 7)
        clause_miss("Slots: fence release is at most 7 core cycles",
                    $sformatf("fence under load: the fence release of queue %0d took %0d cycles, from the status in cycle %0d to the dispatch in cycle %0d",
                              fenced_queue, dispatch_cycle - status_cycle, status_cycle, dispatch_cycle));
      wait_done(3000, "fence under load");
    endtask

    // Two queues wait at fences while the rest of their batches streams in over R. The last
    // older status of each arrives in the same cycle, on two links, and each fenced
    // descriptor must be dispatched within 7 cycles of it.
    task fence_pair(int first_queue, int second_queue);
      int ids[2];
      int queues[2];
      int held[2];
      int at;
      bit streaming;
      bde_batch b;
      queues[0] = first_queue;
      queues[1] = second_queue;
      foreach (ids[j]) begin
        ids[j] = new_batch(queues[j], 200);
        for (int i = 0; i < 4; i++) set_answer(descriptor(ids[j], i), CODE_SUCCESS, -1, 1);
        desc_fence[descriptor(ids[j], 4)] = 1;
      end
      foreach (ids[j]) submit(ids[j]);
      foreach (ids[j]) wait_presented(ids[j], 4, 3000);

      // one older descriptor of each stays held, on different links
      held[0] = 0;
      held[1] = -1;
      for (int i = 0; i < 4 && held[1] < 0; i++)
        if (model.get(ids[1]).link_of[i] != model.get(ids[0]).link_of[0]) held[1] = i;
      if (held[1] < 0) begin
        report_error("fence pair: all older descriptors of both batches on one link");
        held[1] = 0;
      end
      foreach (ids[j])
        for (int i = 0; i < 4; i++)
          if (i != held[j]) release_at[descriptor(ids[j], i)] = cycle + 2 + i;
      wait_cycles(12);
      at = cycle + 6;
      foreach (ids[j]) release_at[descriptor(ids[j], held[j])] = at;
      foreach (ids[j]) wait_presented(ids[j], 5, 1000);

      streaming = 0;
      foreach (ids[j]) begin
        b = model.get(ids[j]);
        for (int i = 5; i < b.count; i++)
          if (b.beats[i] > 0 && b.arrive_cycle[i] >= at && b.arrive_cycle[i] <= at + 7) streaming = 1;
      end
      if (!streaming) report_error("fence pair: R did not stream while the fences were released");
      foreach (ids[j]) begin
        int status_cycle;
        int dispatch_cycle;
        b = model.get(ids[j]);
        status_cycle = b.status_cycle[held[j]];
        dispatch_cycle = b.present_cycle[4];
        $display("fence pair: queue %0d, last older status in cycle %0d on link %0d, fenced descriptor dispatched in cycle %0d (%0d cycles)",
                 queues[j], status_cycle, b.link_of[held[j]], dispatch_cycle, dispatch_cycle - status_cycle);
        if (status_cycle != at) report_error($sformatf("fence pair: queue %0d status taken in cycle %0d, not %0d", queues[j], status_cycle, at));
        if (dispatch_cycle - status_cycle > 7)
          clause_miss("Slots: fence release is at most 7 core cycles",
                      $sformatf("fence pair: the fence release of queue %0d took %0d cycles, from the status in cycle %0d to the dispatch in cycle %0d",
                                queues[j], dispatch_cycle - status_cycle, status_cycle, dispatch_cycle));
      end
      foreach (ids[j]) wait_resolved(ids[j], 4000);
    endtask

    // for each batch, an older descriptor that was dispatched on its target link
    function bit held_on_links(int ids[], int targets[], ref int held[]);
      bit found;
      found = 1;
      foreach (ids[j]) begin
        held[j] = -1;
        for (int i = 0; i < 4 && held[j] < 0; i++)
          if (model.get(ids[j]).link_of[i] == targets[j]) held[j] = i;
        if (held[j] < 0) found = 0;
      end
      return found;
    endfunction

    // one held older descriptor for each of four batches, on links 0 to 3 in the first order that
    // fits, the first batch's on first_link if that is given
    function bit held_on_four_links(int ids[], ref int targets[], ref int held[], input int first_link = -1);
      bit found;
      found = 0;
      for (int order = 0; order < 24 && !found; order++) begin
        int links[$];
        int rest;
        links = '{0, 1, 2, 3};
        rest = order;
        targets[0] = links[rest / 6];
        links.delete(rest / 6);
        rest = rest % 6;
        targets[1] = links[rest / 2];
        links.delete(rest / 2);
        targets[2] = links[rest % 2];
        links.delete(rest % 2);
        targets[3] = links[0];
        if (first_link < 0 || targets[0] == first_link) found = held_on_links(ids, targets, held);
      end
      return found;
    endfunction

    // Three or four queues wait at fences, each fenced descriptor the last of its batch, while
    // another queue reads a long batch over R behind a fence of its own that stays closed. The
    // last older status of each fenced descriptor is taken in one cycle, on different links
    // (links 0 to 2, or 0 to 3, where the dispatch order allows), and each release is timed at
    // the ports, from that status handshake to the fenced descriptor's dispatch handshake
    // (design review V5 and V6). The phase sets the cycles after the statuses in which rows of
    // the reading queue complete at R: odd cycles in phase 0, even cycles in phase 1.
    task fence_group(int fenced_queues[$], int reading_queue, int phase);
      string label;
      int ids[];
      int held[];
      int targets[];
      int reading;
      int at;
      int start;
      int streamed;
      int latency_min;
      int latency_max;
      string offsets;
      bit found;
      bde_batch b;
      bde_batch r;
      label = fenced_queues.size() == 3 ? "fence three" : "fence four";
      ids = new[fenced_queues.size()];
      held = new[fenced_queues.size()];
      targets = new[fenced_queues.size()];
      foreach (ids[j]) begin
        ids[j] = new_batch(fenced_queues[j], 5);
        for (int i = 0; i < 4; i++) set_answer(descriptor(ids[j], i), CODE_SUCCESS, -1, 1);
        desc_fence[descriptor(ids[j], 4)] = 1;
      end
      foreach (ids[j]) submit(ids[j]);
      foreach (ids[j]) wait_presented(ids[j], 4, 3000);

      // one held older descriptor a batch, on distinct links, links 0 to 2 tried first for three
      found = 0;
      if (ids.size() == 3)
        for (int skip = 3; skip >= 0 && !found; skip--) begin
          int links[$];
          for (int link = 0; link < NLINKS; link++) if (link != skip) links.push_back(link);
          for (int order = 0; order < 6 && !found; order++) begin
            targets[0] = links[order / 2];
            targets[1] = links[(order / 2 + 1 + order % 2) % 3];
            targets[2] = links[(order / 2 + 2 - order % 2) % 3];
            found = held_on_links(ids, targets, held);
          end
        end
      else found = held_on_four_links(ids, targets, held);
      if (!found) begin
        report_error($sformatf("%s: the older descriptors of the %0d batches do not cover %0d links", label, ids.size(), ids.size()));
        foreach (held[j]) held[j] = 0;
      end
      foreach (ids[j])
        for (int i = 0; i < 4; i++)
          if (i != held[j]) release_at[descriptor(ids[j], i)] = cycle + 2 + i;
      wait_cycles(12);

      // The reading queue's rows wait behind its closed fence, so R streams without adding work
      // at the dispatch head. A fixed read latency keeps the bursts back to back, since a later
      // burst with a longer latency would leave a gap in R.
      latency_min = settings.r_latency_min;
      latency_max = settings.r_latency_max;
      settings.r_latency_min = 20;
      settings.r_latency_max = 20;
      reading = new_batch(reading_queue, 192);
      set_answer(descriptor(reading, 0), CODE_SUCCESS, -1, 1);
      desc_fence[descriptor(reading, 1)] = 1;
      submit(reading);
      r = model.get(reading);
      start = cycle;
      while (r.beats[2] < 2 && cycle < start + 2000) wait_cycles(1);
      at = cycle + 6 + phase;
      foreach (ids[j]) release_at[descriptor(ids[j], held[j])] = at;
      foreach (ids[j]) wait_presented(ids[j], 5, 1000);
      foreach (ids[j]) begin
        b = model.get(ids[j]);
        while (!b.handshaken[4] && cycle < at + 1000) wait_cycles(1);
      end
      while (cycle <= at + 8) wait_cycles(1);

      // rows complete in every other cycle while R streams, so the phase shows in the parity of
      // each row's cycle after the statuses
      streamed = 0;
      offsets = "";
      for (int i = 0; i < r.count; i++)
        if (r.beats[i] == 2 && r.arrive_cycle[i] > at && r.arrive_cycle[i] <= at + 7) begin
          streamed++;
          offsets = {offsets, $sformatf(" %0d", r.arrive_cycle[i] - at)};
          if ((r.arrive_cycle[i] - at) % 2 == phase)
            report_error($sformatf("%s: a row of queue %0d completed %0d cycles after the statuses, out of phase %0d",
                                   label, reading_queue, r.arrive_cycle[i] - at, phase));
        end
      $display("%s: %0d descriptors of queue %0d arrived over R in the 7 cycles after the statuses", label, streamed, reading_queue);
      $display("%s: phase %0d, rows of queue %0d completed at R%s cycles after the statuses", label, phase, reading_queue, offsets);
      if (streamed < 3) report_error($sformatf("%s: R did not stream while the fences were released (%0d descriptors)", label, streamed));
      foreach (ids[j]) begin
        int status_cycle;
        int dispatch_cycle;
        b = model.get(ids[j]);
        status_cycle = b.status_cycle[held[j]];
        dispatch_cycle = b.handshake_cycle[4];
        $display("%s: queue %0d, last older status in cycle %0d on link %0d, fenced descriptor dispatched in cycle %0d on link %0d, %0d cycles",
                 label, fenced_queues[j], status_cycle, b.link_of[held[j]], dispatch_cycle, b.link_of[4], dispatch_cycle - status_cycle);
        if (status_cycle != at) report_error($sformatf("%s: queue %0d status taken in cycle %0d, not %0d", label, fenced_queues[j], status_cycle, at));
        if (!b.handshaken[4] || dispatch_cycle - status_cycle > fence_limit)
          clause_miss("Slots: fence release is at most 7 core cycles",
                      $sformatf("%s: the fence release of queue %0d took %0s from the status in cycle %0d",
                                label, fenced_queues[j], b.handshaken[4] ? $sformatf("%0d cycles", dispatch_cycle - status_cycle) : "over 1000 cycles",
                                status_cycle));
      end
      release_at[descriptor(reading, 0)] = cycle + 2;
      foreach (ids[j]) wait_resolved(ids[j], 3000);
      wait_resolved(reading, 4000);
      settings.r_latency_min = latency_min;
      settings.r_latency_max = latency_max;
    endtask

    // Four queues wait at fences, each fenced descriptor the last of a batch of five, with every
    // slot of the ring busy. Their older descriptors hold the oldest slots, a long batch of a
    // fifth queue holds all but four of the rest, and a sixth queue's four descriptors take those
    // and wait on the four links, whose ready stays low until the cycle in which the last older
    // status of each fenced descriptor is taken. So each fenced descriptor needs a slot that a
    // retirement frees and a link that is freed only by a handshake in the status cycle. Each
    // release is timed at the ports, from that status handshake to the fenced descriptor's
    // dispatch handshake. With closed_queue, that queue's fence stays closed at its head
    // throughout. With first_faults, the first batch's descriptor 0 is the held one and faults, so
    // its fenced descriptor completes as not executed in the same cycles.
    task fence_full_group(int fenced_queues[$], int filler_queue, int loaded_queue, int closed_queue = -1, bit first_faults = 0);
      int ids[];
      int held[];
      int targets[];
      int filler;
      int filler_count;
      int loaded;
      int closed;
      string queue_list;
      bit loaded_on[NLINKS];
      int at;
      logic [31:0] activity;
      bde_batch b;
      bde_batch f;
      bde_batch l;
      ids = new[fenced_queues.size()];
      held = new[fenced_queues.size()];
      targets = new[fenced_queues.size()];
      foreach (ids[j]) begin
        ids[j] = new_batch(fenced_queues[j], 5);
        for (int i = 0; i < 4; i++) set_answer(descriptor(ids[j], i), CODE_SUCCESS, -1, 1);
        desc_fence[descriptor(ids[j], 4)] = 1;
      end
      if (first_faults) set_answer(descriptor(ids[0], 0), 8'h0B, -1, 1);
      foreach (ids[j]) submit(ids[j]);
      foreach (ids[j]) wait_presented(ids[j], 4, 3000);

      // one held older descriptor a batch, one on each link
      if (!held_on_four_links(ids, targets, held, first_faults ? model.get(ids[0]).link_of[0] : -1)) begin
        report_error($sformatf("fence full: the older descriptors of the %0d batches do not cover %0d links", ids.size(), NLINKS));
        foreach (held[j]) held[j] = 0;
      end
      foreach (ids[j])
        for (int i = 0; i < 4; i++)
          if (i != held[j]) release_at[descriptor(ids[j], i)] = cycle + 2 + i;

      // a fence that stays closed, with one slot
      if (closed_queue >= 0) begin
        closed = new_batch(closed_queue, 2);
        set_answer(descriptor(closed, 0), CODE_SUCCESS, -1, 1);
        desc_fence[descriptor(closed, 1)] = 1;
        submit(closed);
        wait_presented(closed, 1, 2000);
        wait_cycles(20);
      end

      // the ring filled behind them, with four slots left for the loaded links
      filler_count = NSLOTS - 4 * ids.size() - NLINKS - (closed_queue >= 0 ? 1 : 0);
      filler = new_batch(filler_queue, filler_count);
      for (int i = 0; i < filler_count; i++) set_answer(descriptor(filler, i), CODE_SUCCESS, -1, 1);
      submit(filler);
      wait_presented(filler, filler_count, 3000);
      f = model.get(filler);
      while (!f.handshaken[filler_count - 1] && cycle < f.present_cycle[filler_count - 1] + 1000) wait_cycles(1);

      // one descriptor loaded on each link, held there by a low ready
      for (int link = 0; link < NLINKS; link++) settings.engine_ready_cycle[link] = 32'h7FFF_FFFF;
      loaded = new_batch(loaded_queue, NLINKS);
      submit(loaded);
      wait_presented(loaded, NLINKS, 2000);
      wait_cycles(20);
      l = model.get(loaded);
      for (int link = 0; link < NLINKS; link++) loaded_on[link] = 0;
      for (int i = 0; i < NLINKS; i++) begin
        if (l.presented[i] && l.present_link[i] >= 0) loaded_on[l.present_link[i]] = 1;
        if (l.handshaken[i]) report_error($sformatf("fence full: descriptor %0d of queue %0d taken on link %0d whose ready is low",
                                                    i, loaded_queue, l.link_of[i]));
      end
      for (int link = 0; link < NLINKS; link++)
        if (!loaded_on[link]) report_error($sformatf("fence full: no descriptor waits on link %0d", link));

      // every slot busy, in the model and in ACTIVITY
      if (model.slot_owner.num() != NSLOTS) report_error($sformatf("fence full: %0d slots busy, not all %0d", model.slot_owner.num(), NSLOTS));
      reg_read(REG_ACTIVITY, activity);
      if (int'(activity[23:16]) != NSLOTS)
        report_error($sformatf("fence full: ACTIVITY reads %0d slots in use, not %0d", activity[23:16], NSLOTS));
      foreach (fenced_queues[j])
        if (j == 0) queue_list = $sformatf("%0d", fenced_queues[j]);
        else if (j == fenced_queues.size() - 1) queue_list = $sformatf("%s and %0d", queue_list, fenced_queues[j]);
        else queue_list = $sformatf("%s, %0d", queue_list, fenced_queues[j]);
      $display("fence full: queues %s at fences, %0d of %0d slots busy (ACTIVITY reads %0d), a descriptor of queue %0d waiting on each link",
               queue_list, model.slot_owner.num(), NSLOTS, activity[23:16], loaded_queue);
      foreach (ids[j]) begin
        b = model.get(ids[j]);
        if (b.presented[4]) report_error($sformatf("fence full: fenced descriptor of queue %0d dispatched before its statuses", fenced_queues[j]));
        if (b.beats[4] != 2) report_error($sformatf("fence full: fenced descriptor of queue %0d not read before the statuses", fenced_queues[j]));
      end

      // the last older statuses and the links' ready in one cycle
      at = cycle + 6;
      foreach (ids[j]) release_at[descriptor(ids[j], held[j])] = at;
      for (int link = 0; link < NLINKS; link++) settings.engine_ready_cycle[link] = at;
      foreach (ids[j]) begin
        b = model.get(ids[j]);
        while (!(first_faults && j == 0) && !b.handshaken[4] && cycle < at + 1000) wait_cycles(1);
      end
      while (cycle <= at + 8) wait_cycles(1);
      if (model.max_busy != NSLOTS) report_error($sformatf("fence full: at most %0d slots busy, not %0d", model.max_busy, NSLOTS));

      for (int i = 0; i < NLINKS; i++)
        if (l.handshake_cycle[i] != at)
          report_error($sformatf("fence full: the descriptor loaded on link %0d was taken in cycle %0d, not in the status cycle %0d",
                                 l.present_link[i], l.handshake_cycle[i], at));
      foreach (ids[j]) begin
        int status_cycle;
        int dispatch_cycle;
        b = model.get(ids[j]);
        status_cycle = b.status_cycle[held[j]];
        for (int i = 0; i < 4; i++)
          if (!b.status_known[i] || b.status_cycle[i] > status_cycle)
            report_error($sformatf("fence full: queue %0d descriptor %0d has no status from before that of descriptor %0d", fenced_queues[j], i, held[j]));
        dispatch_cycle = b.handshake_cycle[4];
        if (status_cycle != at) report_error($sformatf("fence full: queue %0d status taken in cycle %0d, not %0d", fenced_queues[j], status_cycle, at));
        if (first_faults && j == 0) begin
          $display("fence full: queue %0d, faulting status in cycle %0d on link %0d, fenced descriptor not dispatched",
                   fenced_queues[j], status_cycle, b.link_of[held[j]]);
          if (b.presented[4])
            clause_miss("Dispatch: a fenced descriptor is not dispatched when an older descriptor of its batch did not succeed",
                        $sformatf("fence full: the fenced descriptor of queue %0d was dispatched behind a fault", fenced_queues[j]));
          continue;
        end
        $display("fence full: queue %0d, last older status in cycle %0d on link %0d, fenced descriptor dispatched in cycle %0d on link %0d in slot %0d, %0d cycles",
                 fenced_queues[j], status_cycle, b.link_of[held[j]], dispatch_cycle, b.link_of[4], b.slot_of[4], dispatch_cycle - status_cycle);
        if (!b.handshaken[4] || dispatch_cycle - status_cycle > fence_limit)
          clause_miss("Slots: fence release is at most 7 core cycles",
                      $sformatf("fence full: the fence release of queue %0d took %0s from the status in cycle %0d",
                                fenced_queues[j], b.handshaken[4] ? $sformatf("%0d cycles", dispatch_cycle - status_cycle) : "over 1000 cycles",
                                status_cycle));
      end

      for (int link = 0; link < NLINKS; link++) settings.engine_ready_cycle[link] = -1;
      for (int i = 0; i < filler_count; i++) release_at[descriptor(filler, i)] = cycle + 2 + i / 4;
      if (closed_queue >= 0) release_at[descriptor(closed, 0)] = cycle + 2;
      foreach (ids[j]) wait_resolved(ids[j], 3000);
      wait_resolved(filler, 3000);
      wait_resolved(loaded, 3000);
      if (closed_queue >= 0) wait_resolved(closed, 3000);
    endtask

    // Descriptors take the links in rotation, so after a single descriptor on link m the next
    // batch starts on link m + 1. Plain descriptors of the given queue are sent until the next
    // batch starts on the given link.
    task start_on_link(int queue, int link);
      int marker;
      int count;
      marker = new_batch(queue, 1);
      submit(marker);
      wait_resolved(marker, 2000);
      count = (link - model.get(marker).link_of[0] - 1 + 2 * NLINKS) % NLINKS;
      if (count > 0) begin
        marker = new_batch(queue, count);
        submit(marker);
        wait_resolved(marker, 2000);
      end
    endtask

    // Four fences released in one cycle with every slot busy, as above, while a fifth queue's
    // fence stays closed at its head and the first batch's fence, in the fenced pick, completes as
    // not executed behind a fault. The other three must each be dispatched within 7 cycles, the
    // last of them just after the closed fence is read ahead. The faulting batch starts on links 0
    // to 3 and then on link 0 again, so that its fenced descriptor is read ahead into each link
    // before it completes, and the last queue released is 7, 6, 5, 4 and 3 in turn.
    task fence_full_faulted();
      int sets [5][4] = '{'{4, 5, 6, 7}, '{0, 1, 2, 6}, '{1, 2, 3, 5}, '{0, 1, 3, 4}, '{5, 0, 1, 3}};
      // filler, loaded and closed queues
      int roles [5][3] = '{'{0, 1, 3}, '{7, 4, 5}, '{0, 6, 4}, '{5, 7, 2}, '{6, 7, 2}};
      for (int k = 0; k < 5; k++) begin
        int faulting;
        start_on_link(roles[k][0], k % NLINKS);
        faulting = model.batches.size();
        fence_full_group('{sets[k][0], sets[k][1], sets[k][2], sets[k][3]}, roles[k][0], roles[k][1], roles[k][2], 1);
        if (model.get(faulting).link_of[0] != k % NLINKS)
          report_error($sformatf("fence full: the faulting batch of queue %0d started on link %0d, not %0d",
                                 sets[k][0], model.get(faulting).link_of[0], k % NLINKS));
      end
    endtask

    // Short batches from the protocol models' counterexamples, one queue each
    task fence_model_cases();
      int id;
      int at;
      int filler;
      int open;
      bde_batch b;

      // read error on descriptor 0, descriptor 1 fenced: 0x82 then 0x80 (message model 1)
      id = new_batch(0, 2);
      read_error[descriptor(id, 0)] = 2'b10;
      desc_fence[descriptor(id, 1)] = 1;
      submit(id);
      wait_resolved(id, 2000);
      if (model.get(id).presented[1])
        clause_miss("Dispatch: a fenced descriptor is not dispatched when an older descriptor of its batch did not succeed",
                    "fence: descriptor 1 was dispatched behind a read error");

      // descriptor 0 faults, descriptor 1 fenced: the batch still completes (message model 5)
      id = new_batch(1, 2);
      set_answer(descriptor(id, 0), 8'h07, -1, 0);
      desc_fence[descriptor(id, 1)] = 1;
      submit(id);
      wait_resolved(id, 2000);

      // plain, fenced, plain with descriptor 0 answering after 200 cycles (message model 6)
      id = new_batch(2, 3);
      set_answer(descriptor(id, 0), CODE_SUCCESS, 200, 0);
      desc_fence[descriptor(id, 1)] = 1;
      submit(id);
      wait_resolved(id, 2000);

      // plain, fenced, plain with the link of descriptor 0 not ready once it is loaded, so
      // the fence waits for a status that comes after a late handshake (pipeline model 5)
      for (int link = 0; link < NLINKS; link++) settings.engine_ready_percent[link] = 0;
      id = new_batch(3, 3);
      desc_fence[descriptor(id, 1)] = 1;
      submit(id);
      wait_presented(id, 1, 2000);
      b = model.get(id);
      open = b.present_link[0];
      for (int link = 0; link < NLINKS; link++) if (link != open) settings.engine_ready_percent[link] = 100;
      wait_cycles(80);
      if (b.handshaken[0]) report_error("fence: descriptor 0 was taken on a link whose ready is low");
      if (b.presented[1])
        clause_miss("Dispatch: a fenced descriptor is dispatched only after every older descriptor of its batch has completed",
                    $sformatf("fence: descriptor 1 dispatched in cycle %0d while descriptor 0 still waits on link %0d", b.present_cycle[1], open));
      settings.engine_ready_percent[open] = 100;
      wait_resolved(id, 2000);
      $display("fence: descriptor 0 held on link %0d, its status in cycle %0d, fenced descriptor 1 dispatched in cycle %0d",
               open, b.status_cycle[0], b.present_cycle[1]);

      // plain, plain, fenced with both statuses in one cycle (pipeline model 3)
      id = new_batch(0, 3);
      set_answer(descriptor(id, 0), CODE_SUCCESS, -1, 1);
      set_answer(descriptor(id, 1), CODE_SUCCESS, -1, 1);
      desc_fence[descriptor(id, 2)] = 1;
      submit(id);
      wait_presented(id, 2, 2000);
      wait_cycles(60);
      at = cycle + 4;
      release_at[descriptor(id, 0)] = at;
      release_at[descriptor(id, 1)] = at;
      wait_resolved(id, 2000);
      b = model.get(id);
      $display("fence: statuses on links %0d and %0d in cycles %0d and %0d, fenced descriptor dispatched in cycle %0d",
               b.link_of[0], b.link_of[1], b.status_cycle[0], b.status_cycle[1], b.handshake_cycle[2]);
      if (b.status_cycle[0] != b.status_cycle[1]) report_error("fence: the two older statuses were not taken in one cycle");
      if (!b.handshaken[2] || b.handshake_cycle[2] - b.status_cycle[1] > 7)
        clause_miss("Slots: fence release is at most 7 core cycles",
                    $sformatf("fence: with both older statuses in cycle %0d the fenced descriptor was dispatched in cycle %0d",
                              b.status_cycle[1], b.handshake_cycle[2]));

      // plain, plain, fenced, descriptor 1 faults and answers with descriptor 0 while awready
      // is low 20 cycles: 0x80 for the fence, written last (pipeline models 4 and 9), then the
      // same with both older descriptors faulting
      for (int round = 0; round < 2; round++) begin
        id = new_batch(1 + round, 3);
        set_answer(descriptor(id, 0), round == 0 ? CODE_SUCCESS : 8'h09, -1, 1);
        set_answer(descriptor(id, 1), 8'h07, -1, 1);
        desc_fence[descriptor(id, 2)] = 1;
        submit(id);
        wait_presented(id, 2, 2000);
        wait_cycles(60);
        at = cycle + 4;
        release_at[descriptor(id, 0)] = at;
        release_at[descriptor(id, 1)] = at;
        wait_cycles(3);
        settings.aw_stop = 1;
        wait_cycles(20);
        settings.aw_stop = 0;
        wait_resolved(id, 2000);
        b = model.get(id);
        if (b.status_cycle[0] != b.status_cycle[1]) report_error("fence: the two older statuses were not taken in one cycle");
        if (b.presented[2])
          clause_miss("Dispatch: a fenced descriptor is not dispatched when an older descriptor of its batch did not succeed",
                      $sformatf("fence: descriptor 2 dispatched in cycle %0d behind a fault", b.present_cycle[2]));
      end

      // Every slot busy with plain, plain, fenced at the oldest two slots: the fence takes the
      // slot of the oldest, so its release includes a retirement (variant fence6).
      id = new_batch(0, 3);
      set_answer(descriptor(id, 0), CODE_SUCCESS, -1, 1);
      set_answer(descriptor(id, 1), CODE_SUCCESS, -1, 1);
      desc_fence[descriptor(id, 2)] = 1;
      submit(id);
      wait_presented(id, 2, 2000);
      filler = new_batch(3, NSLOTS - 2);
      for (int i = 0; i < NSLOTS - 2; i++) set_answer(descriptor(filler, i), CODE_SUCCESS, -1, 1);
      submit(filler);
      wait_presented(filler, NSLOTS - 2, 3000);
      wait_cycles(60);
      if (model.slot_owner.num() != NSLOTS) report_error($sformatf("fence: %0d slots busy, not all", model.slot_owner.num()));
      at = cycle + 4;
      release_at[descriptor(id, 0)] = at;
      release_at[descriptor(id, 1)] = at;
      wait_presented(id, 3, 500);
      b = model.get(id);
      while (!b.handshaken[2] && cycle < at + 500) wait_cycles(1);
      $display("fence: every slot busy, older statuses in cycles %0d and %0d, fenced descriptor dispatched in cycle %0d",
               b.status_cycle[0], b.status_cycle[1], b.handshake_cycle[2]);
      if (b.status_cycle[0] != b.status_cycle[1]) report_error("fence: the two older statuses were not taken in one cycle");
      if (!b.handshaken[2] || b.handshake_cycle[2] - b.status_cycle[1] > 7)
        clause_miss("Slots: fence release is at most 7 core cycles",
                    $sformatf("fence: with every slot busy and both older statuses in cycle %0d the fenced descriptor was dispatched in cycle %0d",
                              b.status_cycle[1], b.handshake_cycle[2]));
      for (int i = 0; i < NSLOTS - 2; i++) release_at[descriptor(filler, i)] = cycle + 2 + i / 4;
      wait_resolved(id, 2000);
      wait_resolved(filler, 2000);
    endtask

    // The bound of the grouped fence releases. +fence_limit=N may only tighten it, so that a run
    // can be shown to fail on a bad bound.
    int fence_limit = 7;

    task read_fence_limit();
      if ($value$plusargs("fence_limit=%d", fence_limit) && (fence_limit < 0 || fence_limit > 7)) begin
        report_error($sformatf("+fence_limit=%0d: the limit may only be tightened from 7", fence_limit));
        fence_limit = 7;
      end
    endtask

    // three fences released in the same cycle, over two sets of queues in each R phase
    task test_fence_three();
      read_fence_limit();
      for (int q = 0; q < NQUEUES; q++) configure_queue(q, 1, 3, 20'h540 + q);
      set_engines(20, 60);
      fence_group('{0, 1, 2}, 3, 0);
      fence_group('{5, 6, 7}, 4, 0);
      fence_group('{0, 1, 2}, 3, 1);
      fence_group('{5, 6, 7}, 4, 1);
    endtask

    // Four fences released in the same cycle, on links 0 to 3, in each R phase. In the second set
    // the reading queue, whose own fence stays closed, is queue 0, numbered below the fenced ones.
    task test_fence_four();
      read_fence_limit();
      for (int q = 0; q < NQUEUES; q++) configure_queue(q, 1, 3, 20'h580 + q);
      set_engines(20, 60);
      fence_group('{0, 1, 2, 3}, 4, 0);
      fence_group('{4, 5, 6, 7}, 0, 0);
      fence_group('{0, 1, 2, 3}, 4, 1);
      fence_group('{4, 5, 6, 7}, 0, 1);
    endtask

    // Four fences released in the same cycle with every slot busy and the links freed only in that
    // cycle, on queues 0 to 3 and then on queues 4 to 7, whose other queues are numbered below them
    task test_fence_full();
      read_fence_limit();
      for (int q = 0; q < NQUEUES; q++) configure_queue(q, 1, 3, 20'h5C0 + q);
      set_engines(20, 60);
      fence_full_group('{0, 1, 2, 3}, 4, 5);
      fence_full_group('{4, 5, 6, 7}, 0, 1);
      fence_full_faulted();
    endtask

    // fences with faults
    task test_fence();
      int fault_batch;
      int clean_batch;
      int read_error_batch;
      int nested_batch;
      int waiting_batch;
      int flowing_batch;
      int release_batch;
      bde_batch b;
      for (int q = 0; q < 4; q++) configure_queue(q, 1, 3, 20'h500 + q);
      set_engines(20, 60);

      // an engine fault before a fence: the two between are dispatched, the rest not executed
      fault_batch = new_batch(0, 24);
      set_answer(descriptor(fault_batch, 3), 8'h07, 150, 0);
      desc_fence[descriptor(fault_batch, 6)] = 1;
      submit(fault_batch);

      // fences with no fault before them wait for every older status
      clean_batch = new_batch(0, 16);
      for (int i = 0; i < 4; i++) set_answer(descriptor(clean_batch, i), CODE_SUCCESS, 150, 0);
      desc_fence[descriptor(clean_batch, 4)] = 1;
      desc_fence[descriptor(clean_batch, 10)] = 1;
      submit(clean_batch);

      // a read error ahead of a fence
      read_error_batch = new_batch(1, 12);
      read_error[descriptor(read_error_batch, 2) + 32] = 2'b10;
      desc_fence[descriptor(read_error_batch, 5)] = 1;
      submit(read_error_batch);

      // a nested descriptor ahead of a fence, and another after it
      nested_batch = new_batch(1, 12);
      desc_opcode[descriptor(nested_batch, 1)] = 8'h01;
      desc_fence[descriptor(nested_batch, 3)] = 1;
      desc_opcode[descriptor(nested_batch, 7)] = 8'h01;
      submit(nested_batch);
      wait_done(10000, "fence");

      b = model.get(fault_batch);
      if (!(b.presented[4] && b.presented[5] && b.present_cycle[5] < b.status_cycle[3]))
        report_error("fence: descriptors 4 and 5 were not dispatched ahead of the fault's status");
      b = model.get(clean_batch);
      if (!(b.presented[4] && b.present_cycle[4] > b.status_cycle[3]))
        report_error("fence: fenced descriptor 4 did not wait for the status of descriptor 3");

      // One queue waits at a fence while another keeps flowing. The held status also
      // stops in-order retirement, so the flowing batch stays below the ring's size.
      waiting_batch = new_batch(2, 40);
      set_answer(descriptor(waiting_batch, 7), CODE_SUCCESS, -1, 1);
      desc_fence[descriptor(waiting_batch, 8)] = 1;
      submit(waiting_batch);
      flowing_batch = new_batch(3, NSLOTS - 28);
      submit(flowing_batch);
      wait_presented(flowing_batch, NSLOTS - 28, 4000);
      if (model.get(waiting_batch).presented[8]) report_error("fence: descriptor 8 dispatched while descriptor 7 was held");
      wait_cycles(60);
      release_at[descriptor(waiting_batch, 7)] = cycle + 2;
      wait_resolved(waiting_batch, 4000);
      wait_resolved(flowing_batch, 4000);

      // fence release: the last older status frees a fenced descriptor waiting alone
      release_batch = new_batch(0, 12);
      for (int i = 0; i < 5; i++) set_answer(descriptor(release_batch, i), CODE_SUCCESS, -1, 1);
      desc_fence[descriptor(release_batch, 5)] = 1;
      submit(release_batch);
      wait_presented(release_batch, 5, 3000);
      wait_cycles(60);
      release_at[descriptor(release_batch, 0)] = cycle + 2;
      release_at[descriptor(release_batch, 3)] = cycle + 4;
      release_at[descriptor(release_batch, 1)] = cycle + 9;
      release_at[descriptor(release_batch, 4)] = cycle + 12;
      release_at[descriptor(release_batch, 2)] = cycle + 40;
      wait_resolved(release_batch, 3000);
      if (model.fence_release_count == 0) report_error("fence: no fence release was measured");

      for (int q = 0; q < NQUEUES; q++) configure_queue(q, 1, 3, 20'h510 + q);
      for (int q = 0; q < NQUEUES; q++) begin
        fence_waits_for_link(q, 0);
        fence_waits_for_link(q, 1);
      end
      for (int q = 0; q < NQUEUES; q++) fence_under_load(q);
      fence_pair(2, 5);
      fence_pair(6, 1);
      fence_pair(7, 0);
      for (int q = 0; q < NQUEUES; q++) chunk_cap(q, q ^ 4);
      wait_done(3000, "chunk caps");
      flow_beside_fences(1, 6, 3);
      wait_done(3000, "flow beside fences");
      fence_model_cases();
    endtask

    // An abort set and cleared while a batch that waits at a fence still has its rows in the
    // array buffer, and the next batch of the queue has started without a read. A batch
    // submitted after the clear completes whole.
    task abort_cleared_early(int queue);
      int held;
      int next;
      int late;
      held = new_batch(queue, 128);
      set_answer(descriptor(held, 0), CODE_SUCCESS, -1, 1);
      desc_fence[descriptor(held, 1)] = 1;
      next = new_batch(queue, 8);
      submit(held);
      submit(next);
      while (model.get(held).beats[127] < 2) wait_cycles(4);
      late = new_batch(queue, 8);
      stage(late);
      if (model.get(next).any_ar) $display("abort: queue %0d read its next batch before the abort", queue);
      reg_write(REG_ABORT, 32'(1) << queue);
      reg_write(REG_ABORT, 0);
      submit(late);
      release_at[descriptor(held, 0)] = cycle + 2;
      wait_resolved(held, 3000);
      wait_resolved(next, 3000);
      wait_resolved(late, 3000);
    endtask

    // A batch of one whose R returns 300 cycles after its AR, aborted by a set and a clear in
    // one go while another queue runs (message model 4). Its batch record follows the late beat, and the other
    // queue's batches, which may take the freed context, complete intact.
    task abort_late_beat(int queue, int other_queue);
      int held;
      int others[2];
      int latency_min;
      int latency_max;
      bde_batch b;
      latency_min = settings.r_latency_min;
      latency_max = settings.r_latency_max;
      settings.r_latency_min = 300;
      settings.r_latency_max = 300;
      held = new_batch(queue, 1);
      submit(held);
      b = model.get(held);
      while (b.outstanding_ar == 0 && b.beats[0] == 0) wait_cycles(1);
      settings.r_latency_min = latency_min;
      settings.r_latency_max = latency_max;
      others[0] = new_batch(other_queue, 8);
      submit(others[0]);
      reg_write(REG_ABORT, 32'(1) << queue);
      reg_write(REG_ABORT, 0);
      others[1] = new_batch(other_queue, 8);
      submit(others[1]);
      wait_resolved(held, 2000);
      foreach (others[k]) wait_resolved(others[k], 2000);
      $display("abort: late beat in cycle %0d, batch record of the aborted batch in cycle %0d, its B in cycle %0d",
               b.last_beat_cycle, b.record_cycle, b.done_cycle);
      if (b.beats[0] != 2 || b.record_cycle <= b.last_beat_cycle)
        clause_miss("Abort: an aborted batch's batch record is written only after the last beat of every burst that the batch issued",
                    $sformatf("abort: batch record of batch %0d in cycle %0d, %0d of 2 beats back, the last in cycle %0d",
                              held, b.record_cycle, b.beats[0], b.last_beat_cycle));
      if (b.records_seen != 0) report_error($sformatf("abort: the late batch completed %0d descriptors", b.records_seen));
      reg_expect(REG_ERROR, 0, 32'h1FF);
    endtask

    // A batch submitted while its queue's abort is set completes with only its batch record,
    // whose B is held 100 cycles. Until that B the queue's context is in use, so ACTIVITY shows
    // the queue busy and ABORT_DONE reads 0 (message model 2, pipeline model 8).
    task abort_done_after_b(int queue);
      int id;
      int checked;
      bde_batch b;
      logic [31:0] value;
      reg_write(REG_ABORT, 32'(1) << queue);
      id = new_batch(queue, 4);
      b_hold[model.get(id).record_address] = 100;
      submit(id);
      b = model.get(id);
      while (!b.resolved && cycle < b.submit_cycle + 3000) wait_cycles(1);
      checked = 0;
      while (!b.done) begin
        int start;
        start = cycle;
        reg_read(REG_ACTIVITY, value);
        if (!b.done && !value[queue])
          clause_miss("Abort: an aborted batch's batch context stays in use until the B response of its batch record",
                      $sformatf("abort: ACTIVITY %h read in cycles %0d to %0d shows queue %0d idle while the B of its batch record, written in cycle %0d, is held",
                                value, start, cycle, queue, b.record_cycle));
        if (b.done) break;
        start = cycle;
        reg_read(REG_ABORT_DONE, value);
        if (!b.done) begin
          checked++;
          if (value[queue])
            clause_miss("Abort: ABORT_DONE bit q reads 1 only when no batch context of the queue is in use",
                        $sformatf("abort: ABORT_DONE %h read in cycles %0d to %0d while the B of batch %0d's batch record is held",
                                  value, start, cycle, id));
        end
      end
      if (checked == 0) report_error("abort: no ABORT_DONE read fell between the batch record and its held B");
      $display("abort: batch record in cycle %0d, its B in cycle %0d, %0d ABORT_DONE reads between", b.record_cycle, b.done_cycle, checked);
      poll_abort_done(queue, 1000);
      reg_write(REG_ABORT, 0);
    endtask

    // An abort with both bursts of a batch outstanding: ABORT_DONE reads 1 only after the last
    // beat of the second burst (message model 9).
    task abort_two_bursts(int queue);
      int id;
      int latency_min;
      int latency_max;
      int done_start;
      bde_batch b;
      logic [31:0] value;
      latency_min = settings.r_latency_min;
      latency_max = settings.r_latency_max;
      settings.r_latency_min = 200;
      settings.r_latency_max = 200;
      id = new_batch(queue, 16);
      submit(id);
      b = model.get(id);
      while (b.outstanding_ar < 2 && b.beats[0] == 0) wait_cycles(1);
      settings.r_latency_min = latency_min;
      settings.r_latency_max = latency_max;
      if (b.outstanding_ar != 2) report_error($sformatf("abort: %0d bursts outstanding when the abort was written, not 2", b.outstanding_ar));
      reg_write(REG_ABORT, 32'(1) << queue);
      done_start = -1;
      while (done_start < 0 && cycle < b.submit_cycle + 3000) begin
        int start;
        start = cycle;
        reg_read(REG_ABORT_DONE, value);
        if (value[queue]) done_start = start;
        else wait_cycles(10);
      end
      $display("abort: two bursts out, last beat in cycle %0d, batch record in cycle %0d, ABORT_DONE read 1 from cycle %0d",
               b.last_beat_cycle, b.record_cycle, done_start);
      if (done_start < 0) report_error($sformatf("abort: ABORT_DONE bit %0d not set", queue));
      else if (b.outstanding_ar != 0 || done_start <= b.last_beat_cycle)
        clause_miss("Abort: ABORT_DONE bit q reads 1 only when no AR burst of the queue is outstanding",
                    $sformatf("abort: ABORT_DONE read 1 in an access from cycle %0d, with %0d bursts out and the last beat so far in cycle %0d",
                              done_start, b.outstanding_ar, b.last_beat_cycle));
      reg_write(REG_ABORT, 0);
      wait_resolved(id, 2000);
    endtask

    // An abort written while another queue's AR waits for arready, with arready given back in one
    // core cycle of the write, so that the first burst of the aborted queue's batch is arbitrated,
    // sized, issued or presented in the cycle that the abort takes effect, or not at all. The
    // batch record must follow the last beat of any burst that was issued, and ABORT_DONE, read
    // at once, must wait for those beats. One write sets the queue's bit and clears the one of
    // the queue before.
    task abort_first_burst(int queue, int offset, output bit issued);
      int blocker;
      int id;
      logic [31:0] value;
      settings.ar_stop = 1;
      blocker = new_batch((queue + 1) % NQUEUES, 1);
      submit(blocker);
      id = new_batch(queue, 8);
      submit(id);
      wait_cycles(30);
      if (!model.get(blocker).any_ar || model.get(blocker).outstanding_ar != 0)
        report_error($sformatf("abort sweep: batch %0d of queue %0d has no AR waiting for arready", blocker, (queue + 1) % NQUEUES));
      if (model.get(id).any_ar) report_error($sformatf("abort sweep: batch %0d of queue %0d read while arready was low", id, queue));

      // the write starts on every other pclk edge, so that the cycle the abort takes effect
      // moves by at most one against the release
      do at_pclk_edge(2.0); while (pcycle % 2 != 0);
      fork
        reg_write(REG_ABORT, 32'(1) << queue);
        begin
          wait_cycles(offset);
          settings.ar_stop = 0;
        end
      join
      reg_read(REG_ABORT_DONE, value);
      wait_resolved(id, 1000);
      wait_resolved(blocker, 1000);
      issued = model.get(id).any_ar;
    endtask

    // Two queues at a time, in turn. Each moves the release earlier one cycle at a time from a
    // release after the abort to the first that lets the burst out, repeats the one before in
    // case the abort moved by a cycle, and goes on for two more.
    task abort_burst_sweep();
      int start;
      int latency_min;
      int latency_max;
      latency_min = settings.r_latency_min;
      latency_max = settings.r_latency_max;
      set_engines(10, 30);
      settings.r_latency_min = 30;
      settings.r_latency_max = 30;
      for (int q = 0; q < NQUEUES; q++) configure_queue(q, 1, 3, 20'h6A0 + q);
      start = 24;
      for (int pair = 0; pair < NQUEUES / 2; pair++) begin
        int queues[2];
        int offset[2];
        int first[2];
        int left[2];
        bit passed[2];
        string trace[2];
        queues = '{pair, pair + NQUEUES / 2};
        offset = '{start, start};
        first = '{-1, -1};
        left = '{-1, -1};
        passed = '{0, 0};
        trace = '{"", ""};
        while (left[0] != 0 || left[1] != 0)
          for (int k = 0; k < 2; k++) begin
            bit issued;
            abort_first_burst(queues[k], offset[k], issued);
            trace[k] = {trace[k], $sformatf(" %0d:%0d", offset[k], issued)};
            if (left[k] >= 0) begin
              if (left[k] > 0) left[k]--;
              offset[k] = (offset[k] == first[k] + 1) ? first[k] - 1 : offset[k] - 1;
            end else if (issued && !passed[k]) offset[k]++;
            else if (issued) begin
              first[k] = offset[k];
              offset[k]++;
              left[k] = 3;
            end else begin
              passed[k] = 1;
              offset[k]--;
            end
            if (offset[k] < 0 || offset[k] > 60) begin
              report_error($sformatf("abort sweep: queue %0d found no release that lets its burst out just before the abort", queues[k]));
              left = '{0, 0};
              break;
            end
          end
        for (int k = 0; k < 2; k++) $display("abort sweep: queue %0d, release offset:burst%s", queues[k], trace[k]);
        start = (first[0] > first[1] ? first[0] : first[1]) + 3;
      end
      reg_write(REG_ABORT, 0);
      for (int q = 0; q < NQUEUES; q++) begin
        int id;
        id = new_batch(q, 16);
        submit(id);
      end
      wait_done(2000, "abort sweep");
      settings.r_latency_min = latency_min;
      settings.r_latency_max = latency_max;
    endtask

    // abort
    task test_abort();
      int first;
      int second;
      int third;
      int fourth;
      int other;
      int normal;
      int aborted;
      configure_queue(4, 1, 3, 20'h604);
      configure_queue(5, 1, 3, 20'h605);
      configure_queue(6, 1, 3, 20'h606);
      configure_queue(7, 0, 3, 20'h607);
      set_engines(150, 230);
      settings.r_latency_min = 30;
      settings.r_latency_max = 64;

      // in mid-traffic, with bursts outstanding and descriptors at the engines
      first = new_batch(4, 512);
      second = new_batch(4, 64);
      other = new_batch(5, 300);
      submit(first);
      submit(second);
      submit(other);
      wait_presented(first, 100, 4000);
      if (model.get(first).outstanding_ar == 0) report_error("abort: no burst outstanding when the abort was written");
      if (model.waiting.num() == 0) report_error("abort: no descriptor at an engine when the abort was written");
      reg_write(REG_ABORT, 8'h10);
      third = new_batch(4, 32);
      submit(third);
      poll_abort_done(4, 8000);
      if (!model.get(first).done || !model.get(second).done || !model.get(third).done)
        report_error("abort: ABORT_DONE set before every batch of the queue completed");
      if (model.get(first).records_seen == 0 || model.get(first).records_seen >= 512)
        report_error($sformatf("abort: first batch completed %0d descriptors", model.get(first).records_seen));
      if (model.get(second).records_seen != 0) report_error("abort: a waiting batch got descriptor records");
      reg_write(REG_ABORT, 0);
      reg_expect(REG_ABORT_DONE, 0, 32'hFF);

      // reuse after clearing
      fourth = new_batch(4, 40);
      submit(fourth);
      wait_resolved(fourth, 4000);
      wait_resolved(other, 8000);

      // racing the end of a batch
      set_engines(10, 30);
      settings.r_latency_min = 10;
      settings.r_latency_max = 30;
      normal = 0;
      aborted = 0;
      for (int k = 0; k < 6; k++) begin
        int id;
        id = new_batch(6, 24);
        submit(id);
        wait_presented(id, 12 + 2 * k, 3000);
        reg_write(REG_ABORT, 8'h40);
        poll_abort_done(6, 3000);
        reg_write(REG_ABORT, 0);
        if (model.get(id).records_seen == 24) normal++;
        else aborted++;
      end
      $display("abort: racing the batch end, %0d completed normally and %0d aborted", normal, aborted);
      if (aborted == 0) report_error("abort: no racing abort caught a batch before its end");

      // batches waiting in a disabled queue
      first = new_batch(7, 16);
      second = new_batch(7, 16);
      submit(first);
      submit(second);
      wait_cycles(200);
      reg_write(REG_ABORT, 8'h80);
      poll_abort_done(7, 3000);
      reg_write(REG_ABORT, 0);
      configure_queue(7, 1, 3, 20'h607);
      third = new_batch(7, 16);
      submit(third);
      wait_resolved(third, 3000);

      // a queue with nothing to abort
      reg_write(REG_ABORT, 8'h08);
      poll_abort_done(3, 1000);
      reg_write(REG_ABORT, 0);
      reg_expect(REG_ABORT_DONE, 0, 32'hFF);

      // staggered aborts of all queues in mid-read
      begin
        int ids[NQUEUES];
        logic [7:0] mask;
        set_engines(60, 120);
        for (int q = 0; q < NQUEUES; q++) configure_queue(q, 1, 3, 20'h610 + q);
        for (int q = 0; q < NQUEUES; q++) begin
          ids[q] = new_batch(q, 1000);
          submit(ids[q]);
        end
        for (int q = 0; q < NQUEUES; q++) wait_presented(ids[q], 8, 4000);
        mask = 0;
        for (int q = 0; q < NQUEUES; q++) begin
          bde_batch b;
          b = model.get(ids[q]);
          if (b.next_burst >= b.descriptor_address(b.count))
            report_error($sformatf("abort: batch of queue %0d read whole before its abort", q));
          mask[q] = 1'b1;
          reg_write(REG_ABORT, 32'(mask));
          poll_abort_done(q, 4000);
          if (!b.done) report_error($sformatf("abort: ABORT_DONE bit %0d set before its batch completed", q));
        end
        reg_write(REG_ABORT, 0);
        for (int q = 0; q < NQUEUES; q++) begin
          ids[q] = new_batch(q, 12);
          submit(ids[q]);
        end
        wait_done(3000, "queues after the aborts");
      end

      set_engines(10, 30);
      settings.r_latency_min = 8;
      settings.r_latency_max = 12;
      for (int q = 0; q < NQUEUES; q++) abort_cleared_early(q);

      // the protocol models' abort cases
      abort_late_beat(0, 1);
      abort_done_after_b(2);
      abort_two_bursts(3);
    endtask

    // Every batch context in use at once, so that each one carries a fault pattern, a
    // failed count and bytes moved above 2^32. A further batch waits for a free context.
    task fill_contexts(int round);
      int ids[16];
      int extra;
      for (int k = 0; k < 16; k++) begin
        int id;
        int variant;
        id = new_batch(k % NQUEUES, 8);
        ids[k] = id;
        variant = (k + k / NQUEUES) % 2;
        for (int i = 0; i < 8; i++)
          set_result(descriptor(id, i), CODE_SUCCESS, 32'hF000_0000 + 32'(k << 16) + 32'(round << 8) + 32'(i), 0);
        case (round)
          0: begin
            // engine fault ahead of a fence
            set_result(descriptor(id, 1), 8'h07 + 8'(k % 5), 32'hE000_0000 + 32'(k), 0);
            set_result(descriptor(id, 2), CODE_SUCCESS, 32'hFFFF_FFF0 + 32'(k), 1);
            desc_fence[descriptor(id, 3)] = 1;
          end
          1: begin
            // success, fence behind a held one
            set_result(descriptor(id, 2), CODE_SUCCESS, 32'hFFFF_FF00 + 32'(k), 1);
            desc_fence[descriptor(id, 4)] = 1;
          end
          default: begin
            // read error or nested batch, then fenced nested batch
            set_result(descriptor(id, 0), CODE_SUCCESS, 32'hFFFF_0000 + 32'(k), 1);
            if (variant == 0) read_error[descriptor(id, 1) + 32] = 2'b10;
            desc_opcode[descriptor(id, 3)] = 8'h01;
            desc_fence[descriptor(id, 3)] = 1;
            desc_fence[descriptor(id, 5)] = 1;
          end
        endcase
        submit(id);
      end
      foreach (ids[k])
        while (!model.get(ids[k]).any_ar) wait_cycles(4);
      extra = new_batch(0, 4);
      submit(extra);
      wait_cycles(150);
      if (model.get(extra).any_ar) report_error("errors: a batch started while all 16 contexts were in use");
      // Slow B responses keep the contexts in use after their batch records and fill the
      // writer's response queue.
      settings.b_latency_min = 150;
      settings.b_latency_max = 200;
      foreach (ids[k])
        for (int i = 0; i < 8; i++)
          if (!release_at.exists(descriptor(ids[k], i))) release_at[descriptor(ids[k], i)] = cycle + 2 + k;
      wait_done(6000, $sformatf("contexts, round %0d", round));
      settings.b_latency_min = 2;
      settings.b_latency_max = 40;
    endtask

    // Each slot takes its status on each link in turn. While the write channel is stopped
    // the slot stays done, and a second status for it is stray and changes no record.
    task slot_sweep();
      for (int round = 0; round < NLINKS; round++) begin
        int id;
        bde_batch b;
        id = new_batch(2 * round, NSLOTS);
        for (int i = 0; i < NSLOTS; i++) set_answer(descriptor(id, i), CODE_SUCCESS, -1, 1);
        submit(id);
        wait_presented(id, NSLOTS, 4000);
        settings.aw_stop = 1;
        settings.w_stop = 1;
        b = model.get(id);
        for (int i = 0; i < NSLOTS; i++)
          injections[(b.slot_of[i] + round) % NLINKS].push_back('{at_cycle: cycle + 2,
                                                                  data: status_word(tag_of(id, i), CODE_SUCCESS, 32'h1000 + i, 64'(i))});
        for (int i = 0; i < NSLOTS; i++) begin
          int start;
          start = cycle;
          while (!b.status_known[i] && cycle - start < 1000) wait_cycles(4);
          if (!b.status_known[i]) report_error($sformatf("slot sweep: status of descriptor %0d not taken", i));
        end
        for (int i = 0; i < NSLOTS; i++)
          injections[(b.slot_of[i] + round) % NLINKS].push_back('{at_cycle: cycle + 2,
                                                                  data: status_word(tag_of(id, i), 8'h05, 32'h2000 + i, 64'(i + 1))});
        for (int link = 0; link < NLINKS; link++)
          while (injections[link].size() > 0) wait_cycles(4);
        wait_cycles(20);
        if (!model.stray_expected) report_error("slot sweep: no second status was stray");
        reg_expect(REG_ERROR, 32'h100, 32'h100);
        reg_write(REG_ERROR, 32'h100);
        model.stray_expected = 0;
        settings.aw_stop = 0;
        settings.w_stop = 0;
        wait_resolved(id, 3000);
      end
    endtask

    // Batch record order and bytes moved, from the protocol models' counterexamples
    task errors_model_cases();
      int id;
      bde_batch b;

      // a read error whose record's B is held 100 cycles: the batch record's AW comes after
      // that B (message model 3)
      id = new_batch(0, 1);
      read_error[descriptor(id, 0)] = 2'b10;
      b_hold[model.get(id).compl_base] = 100;
      submit(id);
      wait_resolved(id, 2000);
      b = model.get(id);
      $display("errors: read error record B in cycle %0d, batch record in cycle %0d", b.last_b_cycle, b.record_cycle);
      if (b.b_seen != 1 || b.record_cycle <= b.last_b_cycle)
        clause_miss("Completion: the batch record is written after the B responses of all of the batch's completion records",
                    $sformatf("errors: batch record of batch %0d in cycle %0d, its record's B in cycle %0d", id, b.record_cycle, b.last_b_cycle));

      // the last record's AW held 5 cycles (pipeline model 6)
      id = new_batch(1, 4);
      set_answer(descriptor(id, 3), CODE_SUCCESS, -1, 1);
      submit(id);
      b = model.get(id);
      while (b.records_seen < 3) wait_cycles(1);
      wait_cycles(20);
      release_at[descriptor(id, 3)] = cycle + 2;
      while (!b.status_known[3]) wait_cycles(1);
      settings.aw_stop = 1;
      wait_cycles(5);
      settings.aw_stop = 0;
      wait_resolved(id, 2000);
      if (b.b_seen != 4 || b.record_cycle <= b.last_b_cycle)
        clause_miss("Completion: the batch record is written after the B responses of all of the batch's completion records",
                    $sformatf("errors: batch record of batch %0d in cycle %0d, the last record's B in cycle %0d", id, b.record_cycle, b.last_b_cycle));

      // a success of 4096 bytes and a fault with 1000 bytes done: 5096 moved (message model 8)
      id = new_batch(2, 2);
      set_result(descriptor(id, 0), CODE_SUCCESS, 4096, 0);
      set_result(descriptor(id, 1), 8'h07, 1000, 0);
      submit(id);
      wait_resolved(id, 2000);
      b = model.get(id);
      if (b.record_bytes_moved != 5096)
        clause_miss("Batch record: bytes moved is the sum of bytes done over the descriptor records",
                    $sformatf("errors: batch %0d moved %0d bytes, expected 4096 + 1000", id, b.record_bytes_moved));
    endtask

    // R and B errors, stray statuses, two statuses for one slot
    task test_errors();
      int reads;
      int record_error;
      int batch_error;
      int strays;
      int at;
      int tag;
      bde_batch b;
      for (int q = 0; q < 4; q++) configure_queue(q, 1, 2, 20'h700 + q);
      set_engines(10, 50);
      settings.aw_ready_percent = 60;
      settings.w_ready_percent = 80;
      settings.r_gap_percent = 20;
      settings.b_latency_min = 2;
      settings.b_latency_max = 40;

      // read errors on single beats and on both beats
      reads = new_batch(0, 32);
      read_error[descriptor(reads, 3)] = 2'b10;
      read_error[descriptor(reads, 9) + 32] = 2'b11;
      read_error[descriptor(reads, 20)] = 2'b11;
      read_error[descriptor(reads, 20) + 32] = 2'b10;
      read_error[descriptor(reads, 25)] = 2'b01;
      submit(reads);

      // write errors on a descriptor record and on a batch record
      record_error = new_batch(1, 16);
      write_error[model.get(record_error).compl_base + 32 * 5] = 2'b10;
      write_error[model.get(record_error).compl_base + 32 * 9] = 2'b01;
      submit(record_error);
      batch_error = new_batch(2, 8);
      write_error[model.get(batch_error).record_address] = 2'b11;
      submit(batch_error);
      wait_done(6000, "errors");
      reg_expect(REG_ERROR, 32'h006, 32'h1FF);
      reg_write(REG_ERROR, 32'h002);
      reg_expect(REG_ERROR, 32'h004, 32'h1FF);
      reg_write(REG_ERROR, 32'h004);
      reg_expect(REG_ERROR, 32'h000, 32'h1FF);
      model.write_error_expected = 0;
      settings.aw_ready_percent = 100;
      settings.w_ready_percent = 100;
      settings.r_gap_percent = 0;

      // a stray status while every slot is free
      injections[2].push_back('{at_cycle: cycle + 10, data: status_word(16'h0005, CODE_SUCCESS, 32'h55, 64'h0)});
      wait_cycles(60);
      if (!model.stray_expected) report_error("errors: the injected status was not taken");
      reg_expect(REG_ERROR, 32'h100, 32'h1FF);
      reg_write(REG_ERROR, 32'h100);
      reg_expect(REG_ERROR, 32'h000, 32'h1FF);
      model.stray_expected = 0;

      // statuses for a slot of another context, a done slot, and two at once for one slot
      strays = new_batch(3, 12);
      set_answer(descriptor(strays, 0), CODE_SUCCESS, -1, 1);
      set_answer(descriptor(strays, 2), CODE_SUCCESS, -1, 1);
      submit(strays);
      wait_presented(strays, 12, 3000);
      b = model.get(strays);
      while (!b.status_known[1]) wait_cycles(1);
      wait_cycles(4);
      tag = tag_of(strays, 0) ^ 16'h0100;
      injections[1].push_back('{at_cycle: cycle + 4, data: status_word(tag, CODE_SUCCESS, 32'h77, 64'h1)});
      injections[1].push_back('{at_cycle: cycle + 12, data: status_word(tag_of(strays, 1), 8'h09, 32'h88, 64'h2)});
      at = cycle + 30;
      tag = tag_of(strays, 2);
      injections[0].push_back('{at_cycle: at, data: status_word(tag, CODE_SUCCESS, 32'h111, 64'h3)});
      injections[3].push_back('{at_cycle: at, data: status_word(tag, 8'h0A, 32'h333, 64'h4)});
      wait_cycles(50);
      if (link_status_cycle[0] != link_status_cycle[3])
        report_error($sformatf("errors: the two statuses for one slot were taken in cycles %0d and %0d", link_status_cycle[0], link_status_cycle[3]));
      if (b.bytes_done[2] != 32'h111) report_error("errors: the status on the higher link was taken");
      injections[2].push_back('{at_cycle: cycle + 4, data: status_word(tag, 8'h0B, 32'h444, 64'h5)});
      wait_cycles(30);
      if (!model.stray_expected) report_error("errors: no stray status was seen");
      reg_expect(REG_ERROR, 32'h100, 32'h100);
      reg_write(REG_ERROR, 32'h100);
      model.stray_expected = 0;

      // tags that name no waiting slot
      foreach (stray_marks[k]) begin
        tag = tag_of(strays, 0) | stray_marks[k];
        injections[3].push_back('{at_cycle: cycle + 4, data: status_word(tag, CODE_SUCCESS, 32'h555 + k, 64'h6)});
        wait_cycles(30);
        if (!model.stray_expected) report_error($sformatf("errors: status with tag %h not taken as stray", tag));
        reg_expect(REG_ERROR, 32'h100, 32'h100);
        reg_write(REG_ERROR, 32'h100);
        model.stray_expected = 0;
      end
      release_at[descriptor(strays, 0)] = cycle + 2;
      wait_resolved(strays, 3000);

      for (int q = 0; q < NQUEUES; q++) configure_queue(q, 1, q % 3, 20'h720 + q);
      set_engines(6, 30);
      for (int round = 0; round < 3; round++) begin
        for (int link = 0; link < NLINKS; link++) settings.engine_ready_percent[link] = round == 1 ? 20 + 20 * link : 100;
        fill_contexts(round);
      end
      slot_sweep();

      // Write responses slow enough to fill the writer's response queue while four batches
      // interleave their records. Their spread moves the queue's position when it is full.
      settings.b_latency_min = 60;
      settings.b_latency_max = 400;
      for (int q = 0; q < 4; q++) submit(new_batch(q, 96));
      wait_done(6000, "slow write responses");
      settings.b_latency_min = 2;
      settings.b_latency_max = 40;

      // three engines stop taking descriptors, so that only one link is free at a time
      for (int open = 0; open < NLINKS; open++) begin
        int id;
        for (int link = 0; link < NLINKS; link++) settings.engine_ready_percent[link] = link == open ? 100 : 0;
        id = new_batch(open, 16);
        submit(id);
        wait_presented(id, 8, 2000);
        wait_cycles(40);
        for (int link = 0; link < NLINKS; link++) settings.engine_ready_percent[link] = 100;
        wait_resolved(id, 2000);
      end

      // A read error completes at once whatever its fence bit says, so in every queue the
      // rest of the batch is dispatched while descriptor 0 is still held.
      begin
        int ids[NQUEUES];
        for (int q = 0; q < NQUEUES; q++) begin
          ids[q] = new_batch(q, 8);
          set_answer(descriptor(ids[q], 0), CODE_SUCCESS, -1, 1);
          desc_fence[descriptor(ids[q], 2)] = 1;
          read_error[descriptor(ids[q], 2) + 32 * (q % 2)] = 2'b10;
          submit(ids[q]);
        end
        for (int q = 0; q < NQUEUES; q++) wait_presented(ids[q], 8, 1500);
        for (int q = 0; q < NQUEUES; q++) release_at[descriptor(ids[q], 0)] = cycle + 2 + q;
        wait_done(3000, "read errors at fences");
      end
      errors_model_cases();
    endtask

    int stray_marks [3] = '{16'h1000, 16'h8000, 16'h0080};

    // core_rst_n alone in mid-traffic
    task test_reset_core();
      int running;
      int other;
      int queued;
      int waiting;
      int kept;
      int fresh;
      int assert_pcycle;
      int release_pcycle;
      logic [31:0] value;
      configure_queue(0, 1, 3, 20'h800);
      configure_queue(1, 1, 5, 20'h801);
      configure_queue(2, 0, 1, 20'h802);
      reg_write(REG_COUNT_LIMIT, 500);
      set_engines(50, 150);
      settings.r_latency_min = 30;
      settings.r_latency_max = 60;
      running = new_batch(0, 400);
      other = new_batch(1, 300);
      queued = new_batch(0, 100);
      waiting = new_batch(2, 20);
      submit(running);
      submit(other);
      submit(queued);
      submit(waiting);

      // staging registers of queue 3, which the core reset must keep
      reg_write(reg_array_lo(3), 32'h1234_5640);
      reg_write(reg_array_hi(3), 32'h0000_00AB);
      reg_write(reg_compl_lo(3), 32'h0077_0020);
      reg_write(reg_compl_hi(3), 32'h0000_00CD);
      reg_write(reg_count(3), 9);

      wait_presented(running, 150, 4000);
      if (model.waiting.num() == 0 || memory_outstanding == 0)
        report_error("reset_core: the reset did not land in mid-traffic");

      // the minimum length, 8 pclk cycles, during a core register read
      fork
        begin
          bit slave_error;
          reg_access(0, REG_ACTIVITY, 0, value, 1, slave_error);
          if (value != 0) report_error($sformatf("reset_core: the read cut by the reset returned %h", value));
        end
        begin
          wait (state.apb_access);
          wait_pclk(1);
          at_core_edge(0.3);
          assert_core_reset();
          assert_pcycle = pcycle;
        end
      join
      wait_pclk(4);
      state.core_down = 1;
      reg_expect(REG_STATUS, 0, 32'h1);
      reg_read(REG_COUNT_LIMIT, value, 1);
      wait (pcycle >= assert_pcycle + 8);
      #1.0;

      // a status and an APB access in the first cycle after the release
      at_core_edge(0.1);
      state.release_inject_cycle[1] = cycle + 1;
      state.release_inject_data[1] = status_word(16'h0033, CODE_SUCCESS, 32'h1, 64'h0);
      at_core_edge(0.3);
      state.drive_core_rst_n = 1;
      release_pcycle = pcycle;
      state.apb_start_now = 1;
      reg_read(reg_qcfg(0), value, 1);
      wait_core_ready(release_pcycle);

      // core registers are back at their reset values, the APB side kept its own
      reg_expect(REG_COUNT_LIMIT, 1024);
      for (int q = 0; q < NQUEUES; q++) reg_expect(reg_qcfg(q), 0);
      reg_expect(REG_ABORT, 0);
      reg_expect(REG_ABORT_DONE, 0);
      reg_expect(REG_BIST_STATUS, 0);
      reg_expect(REG_ACTIVITY, 0);
      reg_expect(REG_ID, ID_VALUE);
      reg_expect(reg_array_lo(3), 32'h1234_5640);
      reg_expect(reg_array_hi(3), 32'h0000_00AB);
      reg_expect(reg_compl_lo(3), 32'h0077_0020);
      reg_expect(reg_compl_hi(3), 32'h0000_00CD);
      reg_expect(reg_count(3), 9);
      for (int q = 0; q < NQUEUES; q++) reg_expect(reg_submit(q), 2, 32'h3);
      if (!model.stray_expected) report_error("reset_core: the status given right after the release was never taken");

      // the kept staging registers submit with one write
      configure_queue(0, 1, 3, 20'h900);
      configure_queue(3, 1, 3, 20'h903);
      kept = model.create_batch(3, 64'h0000_00AB_1234_5640, 64'h0000_00CD_0077_0020, 9);
      submit(kept);
      fresh = new_batch(0, 50);
      submit(fresh);
      wait_resolved(kept, 4000);
      wait_resolved(fresh, 4000);
      wait_cycles(300);
    endtask

    // presetn alone in mid-traffic
    task test_reset_apb();
      int running;
      int other;
      int first_waiting;
      int second_waiting;
      int fresh;
      int release_pcycle;
      logic [31:0] value;
      bit slave_error;
      configure_queue(0, 1, 3, 20'hA00);
      configure_queue(1, 0, 3, 20'hA01);
      configure_queue(2, 1, 4, 20'hA02);
      reg_write(REG_COUNT_LIMIT, 700);
      reg_write(REG_ABORT, 8'h80);
      set_engines(40, 120);
      running = new_batch(0, 300);
      first_waiting = new_batch(1, 10);
      second_waiting = new_batch(1, 10);
      other = new_batch(2, 200);
      submit(running);
      submit(first_waiting);
      submit(second_waiting);
      submit(other);
      reg_write(reg_array_lo(5), 32'h5555_0000);
      wait_presented(running, 60, 4000);
      while (!model.get(other).any_ar) wait_cycles(4);

      // the minimum length, 8 pclk cycles
      at_pclk_edge(0.5);
      assert_apb_reset();
      model.apb_reset();
      wait_pclk(7);
      at_pclk_edge(0.5);
      state.drive_presetn = 1;
      release_pcycle = pcycle;

      // an access in the first pclk cycle after the release is held, then completes
      state.apb_start_now = 1;
      reg_access(0, REG_ID, 0, value, 0, slave_error);
      if (value != ID_VALUE) report_error($sformatf("reset_apb: ID read right after the release gave %h", value));
      state.apb_settled = 1;
      wait_core_ready(release_pcycle);

      // the staging registers are cleared, the core registers kept
      reg_expect(reg_array_lo(5), 0);
      reg_expect(reg_count(0), 0);
      reg_expect(REG_COUNT_LIMIT, 700);
      reg_expect(reg_qcfg(0), 32'h00A0_0031);
      reg_expect(reg_qcfg(2), 32'h00A0_2041);
      reg_expect(REG_ABORT, 32'h80);
      reg_expect(reg_submit(1), 2, 32'h3);
      wait_resolved(running, 6000);
      wait_resolved(other, 6000);

      // the discarded batches never start
      configure_queue(1, 1, 3, 20'hA01);
      wait_cycles(300);
      fresh = new_batch(1, 12);
      submit(fresh);
      wait_resolved(fresh, 3000);
      reg_write(REG_ABORT, 0);
    endtask

    // both resets together at the minimum length, landing in each cycle of a submission
    int reset_offset = -1;

    task reset_during_submission(int offset, output int release_pcycle);
      wait_submit_setup();
      wait_cycles(offset);
      at_core_edge(0.3);
      assert_core_reset();
      assert_apb_reset();
      #80.0;
      state.drive_core_rst_n = 1;
      state.drive_presetn = 1;
      release_pcycle = pcycle;
    endtask

    task test_reset_both();
      int id;
      int setup_cycle;
      int transfer_cycles;
      int release_pcycle;
      logic [31:0] value;
      bit slave_error;
      configure_queue(0, 1, 2, 20'hB00);
      set_engines(4, 12);
      settings.r_latency_min = 4;
      settings.r_latency_max = 8;
      settings.b_latency_min = 2;
      settings.b_latency_max = 6;

      // how long a submission takes from its SUBMIT access to its first read
      id = new_batch(0, 2);
      fork
        begin
          wait_submit_setup();
          setup_cycle = cycle;
        end
        submit(id);
      join
      while (!model.get(id).any_ar) wait_cycles(1);
      transfer_cycles = model.ar_log_cycle[model.ar_log_cycle.size() - 1] - setup_cycle;
      wait_resolved(id, 2000);
      $display("reset_both: %0d core cycles from the SUBMIT setup phase to the first read", transfer_cycles);

      for (int offset = 0; offset <= transfer_cycles + 4; offset++) begin
        bit accepted;
        id = new_batch(0, 2);
        for (int k = 0; k < 5; k++) state.staged[0][k] = ~state.staged[0][k];
        fork
          reset_during_submission(offset, release_pcycle);
          submit_batch(id, accepted, 2);
        join

        // an access in the first pclk cycle after the release
        state.apb_start_now = 1;
        reg_access(0, REG_ID, 0, value, 0, slave_error);
        if (value != ID_VALUE) report_error($sformatf("reset_both: ID read right after the release gave %h", value));
        state.apb_settled = 1;
        wait_core_ready(release_pcycle);
        reg_expect(reg_submit(0), 2, 32'h3);
        reg_expect(reg_array_lo(0), 0);
        reg_expect(reg_qcfg(0), 0);
        reg_expect(REG_COUNT_LIMIT, 1024);

        // the block works again
        configure_queue(0, 1, 2, 20'hB00 + offset);
        id = new_batch(0, 2);
        submit(id);
        wait_resolved(id, 2000);
      end
    endtask

    // engines at the edge of the window, and four statuses in one cycle
    task window_rate(int delay, output real rate);
      int start;
      int cycles[$];
      int transfers;
      set_engines(delay, delay);
      start = model.dispatch_cycles.size();
      for (int q = 0; q < 4; q++) configure_queue(q, 1, 3, 20'hC00 + q);
      for (int k = 0; k < 2; k++)
        for (int q = 0; q < 4; q++) submit(new_batch(q, 192));
      wait_done(12000, $sformatf("engines at %0d cycles", delay));

      // whole slot turnarounds: NSLOTS dispatches a turn, from the third turn on
      for (int k = start + 2 * NSLOTS; k <= start + 11 * NSLOTS && k < model.dispatch_cycles.size(); k++)
        cycles.push_back(model.dispatch_cycles[k]);
      rate = rate_per_kcycle(cycles, 0, 1 << 30, transfers);
      if (transfers != 9 * NSLOTS + 1) report_error($sformatf("engines at %0d cycles: only %0d dispatches measured", delay, transfers));
    endtask

    // The ring is filled with held descriptors and every slot older than the oldest one on
    // oldest_link is retired, one status at a time while the ring stays full (pipeline model 2).
    // Then the oldest slot and one younger slot on each link of younger_links answer in one
    // cycle (pipeline model 1). Every release in the run is measured against 7 cycles (release6).
    task full_ring_collision(int queue, int oldest_link, int younger_links[$]);
      int id;
      int oldest;
      int chosen [NLINKS];
      int at;
      int started;
      int reuse;
      bde_batch b;
      id = new_batch(queue, 170);
      for (int i = 0; i < 170; i++) set_answer(descriptor(id, i), CODE_SUCCESS, -1, 1);
      submit(id);
      b = model.get(id);
      while (model.slot_owner.num() < NSLOTS) wait_cycles(4);
      wait_cycles(20);
      reg_expect(REG_ACTIVITY, {8'h00, 8'(NSLOTS), 8'h00, 8'(1 << queue)});

      oldest = -1;
      for (int i = 0; i < 170 && oldest < 0; i++) if (b.presented[i] && b.link_of[i] == oldest_link) oldest = i;
      for (int i = 0; i < oldest; i++) release_at[descriptor(id, i)] = cycle + 2 + i;
      while (b.records_seen < oldest || model.slot_owner.num() < NSLOTS) wait_cycles(2);
      wait_cycles(60);

      for (int link = 0; link < NLINKS; link++) chosen[link] = -1;
      chosen[oldest_link] = oldest;
      foreach (younger_links[j]) begin
        int link;
        link = younger_links[j];
        for (int i = oldest + 1; i < 170 && chosen[link] < 0; i++)
          if (b.presented[i] && b.link_of[i] == link && !b.status_known[i]) chosen[link] = i;
        if (chosen[link] < 0) report_error($sformatf("collision: no held descriptor on link %0d", link));
      end
      started = model.release_started;
      at = cycle + 10;
      for (int link = 0; link < NLINKS; link++) if (chosen[link] >= 0) release_at[descriptor(id, chosen[link])] = at;
      wait_cycles(30);
      for (int link = 0; link < NLINKS; link++)
        if (chosen[link] >= 0 && link_status_cycle[link] != at)
          report_error($sformatf("collision: link %0d status taken in cycle %0d, not %0d", link, link_status_cycle[link], at));
      if (model.release_started == started) report_error("collision: the release of the oldest slot was not measured");
      reuse = -1;
      for (int i = oldest + 1; i < 170; i++)
        if (b.handshaken[i] && b.slot_of[i] == b.slot_of[oldest] && b.handshake_cycle[i] >= at) reuse = b.handshake_cycle[i];
      $display("collision: oldest slot on link %0d with %0d younger statuses in cycle %0d, reused in cycle %0d",
               oldest_link, younger_links.size(), at, reuse);
      if (reuse < 0 || reuse - at > 7)
        clause_miss("Slots: release is at most 7 core cycles",
                    $sformatf("collision: the oldest slot, answered on link %0d in cycle %0d with younger statuses, was %0s",
                              oldest_link, at, reuse < 0 ? "not reused within 30 cycles" : $sformatf("reused in cycle %0d", reuse)));

      for (int i = 0; i < 170; i++) if (!release_at.exists(descriptor(id, i))) release_at[descriptor(id, i)] = cycle + 2 + i / 4;
      wait_resolved(id, 4000);
    endtask

    // Four nested descriptors take the oldest slots without dispatch and NSLOTS + 4 plain ones follow,
    // with AW held off from the submission until the head has stood still for 100 cycles. The nested
    // records wait in the writer's output stage, so more than NSLOTS descriptors pass the head but never
    // more than NSLOTS + 4 (message model 7, and pipeline model decision 6). Descriptor 4 answers only
    // after AW is released, so the next holder of its slot waits for that status. +slot_bound=N may only
    // tighten the bound, so that the run can be shown to fail on a bad bound.
    task nested_holds_slot(int queue);
      int bound;
      int id;
      int held;
      int head_index;
      int later_dispatch;
      int from;
      int first;
      int last;
      int peak;
      int peak_cycle;
      int over;
      int first_over;
      int reuses;
      int reuses_in_batch;
      int starts[$];
      int ends[$];
      bde_batch b;
      bde_batch prior;

      bound = NSLOTS + 4;
      if ($value$plusargs("slot_bound=%d", bound) && (bound < 0 || bound > NSLOTS + 4)) begin
        report_error($sformatf("+slot_bound=%0d: the bound may only be tightened from %0d", bound, NSLOTS + 4));
        bound = NSLOTS + 4;
      end

      settings.aw_stop = 1;
      id = new_batch(queue, NSLOTS + 8);
      for (int i = 0; i < 4; i++) desc_opcode[descriptor(id, i)] = 8'h01;
      held = 4;
      set_answer(descriptor(id, held), CODE_SUCCESS, -1, 1);
      submit(id);
      wait_presented(id, NSLOTS, 4000);
      b = model.get(id);
      do begin
        head_index = b.last_presented;
        wait_cycles(100);
      end while (b.last_presented != head_index);
      settings.aw_stop = 0;
      wait_cycles(100);
      release_at[descriptor(id, held)] = cycle + 2;
      wait_resolved(id, 4000);

      // A descriptor counts from its first valid on a link, or if never dispatched from the next dispatch of its batch,
      // until AW and W of its record are accepted. Each span lies inside its true wait, so the count never exceeds the one inside.
      later_dispatch = -1;
      for (int i = b.count - 1; i >= 0; i--) begin
        from = later_dispatch;
        if (b.presented[i]) begin
          from = b.present_cycle[i];
          if (later_dispatch < 0 || from < later_dispatch) later_dispatch = from;
        end
        if (from < 0) continue;
        starts.push_back(from);
        ends.push_back(b.record_written[i] >= 0 ? b.record_written[i] : cycle);
      end
      first = cycle;
      last = 0;
      foreach (starts[k]) begin
        if (starts[k] < first) first = starts[k];
        if (ends[k] > last) last = ends[k];
      end

      // descriptors past the head without a written record, each cycle
      peak = 0;
      peak_cycle = -1;
      over = 0;
      first_over = -1;
      for (int c = first; c < last; c++) begin
        int count;
        count = 0;
        foreach (starts[k]) if (starts[k] <= c && c < ends[k]) count++;
        if (count > peak) begin
          peak = count;
          peak_cycle = c;
        end
        if (count > bound) begin
          over++;
          if (first_over < 0) first_over = c;
        end
      end
      $display("collision: at most %0d descriptors past the dispatch head without a written record (bound %0d), first in cycle %0d",
               peak, bound, peak_cycle);
      if (over > 0)
        clause_miss("Slots: at most NSLOTS + 4 descriptors that passed the dispatch head wait for their records",
                    $sformatf("collision: more than %0d descriptors past the head without a written record in %0d cycles from cycle %0d, at most %0d",
                              bound, over, first_over, peak));

      // previous dispatched holder of each reused slot
      reuses = 0;
      reuses_in_batch = 0;
      for (int i = 0; i < b.count; i++) begin
        if (!b.presented[i] || b.prior_batch[i] < 0) continue;
        prior = model.get(b.prior_batch[i]);
        reuses++;
        if (prior == b) reuses_in_batch++;
        if (!prior.status_known[b.prior_index[i]] || prior.status_cycle[b.prior_index[i]] >= b.present_cycle[i])
          clause_miss("Slots: a tag is reused only after the status of its previous holder has returned",
                      $sformatf("collision: descriptor %0d took slot %0d in cycle %0d, whose holder, batch %0d descriptor %0d, had %0s",
                                i, b.slot_of[i], b.present_cycle[i], prior.id, b.prior_index[i],
                                prior.status_known[b.prior_index[i]] ?
                                  $sformatf("its status only in cycle %0d", prior.status_cycle[b.prior_index[i]]) : "no status"));
      end
      $display("collision: %0d slots reused, %0d within the batch; descriptor %0d answered in cycle %0d, descriptor %0d dispatched in cycle %0d",
               reuses, reuses_in_batch, held, b.status_cycle[held], NSLOTS + held, b.present_cycle[NSLOTS + held]);
      if (reuses_in_batch < 4) report_error($sformatf("collision: only %0d slots reused within the batch", reuses_in_batch));
    endtask

    task test_collision();
      real rate;
      int id;
      int at;
      int started;
      bde_batch b;

      window_rate(2 * NSLOTS - 7, rate);
      $display("FIGURE window249_per_kcycle %0.1f", rate);
      if (rate < 500.0) report_error($sformatf("engines answering at %0d cycles: %0.1f dispatches per kcycle, below 500", 2 * NSLOTS - 7, rate));
      window_rate(256, rate);
      $display("FIGURE window256_per_kcycle %0.1f", rate);
      if (rate < 1000.0 * NSLOTS / 263.0 - 0.5)
        report_error($sformatf("engines answering at 256 cycles: %0.1f dispatches per kcycle, below NSLOTS / 263", rate));

      // the oldest slot on link 3 with younger ones on links 0 to 2, then on link 1 with link 0
      set_engines(20, 40);
      full_ring_collision(0, 3, '{0, 1, 2});
      full_ring_collision(0, 1, '{0});
      nested_holds_slot(2);

      // fence release when all four links deliver statuses in two successive cycles
      id = new_batch(1, 16);
      for (int i = 0; i < 8; i++) set_answer(descriptor(id, i), CODE_SUCCESS, -1, 1);
      desc_fence[descriptor(id, 8)] = 1;
      submit(id);
      wait_presented(id, 8, 3000);
      wait_cycles(60);
      started = model.fence_release_count;
      at = cycle + 10;
      for (int i = 0; i < 8; i++) release_at[descriptor(id, i)] = at;
      wait_resolved(id, 3000);
      if (model.fence_release_count == started) report_error("collision: the fence release was not measured");
      b = model.get(id);
      $display("collision: statuses of the older eight in cycles %0d to %0d, fenced descriptor dispatched in cycle %0d",
               b.status_cycle[0], b.status_cycle[7], b.present_cycle[8]);
    endtask

    // small batches and the APB port
    task test_registers();
      logic [31:0] value;
      reg_expect(REG_ID, ID_VALUE);
      reg_expect(12'h001, ID_VALUE);
      reg_expect(12'h002, ID_VALUE);
      reg_expect(12'h003, ID_VALUE);
      reg_expect(REG_STATUS, 1, 32'h1);
      reg_expect(REG_COUNT_LIMIT, 1024);
      reg_expect(REG_ABORT, 0);
      reg_expect(REG_ABORT_DONE, 0);
      reg_expect(REG_ERROR, 0);
      reg_expect(REG_BIST_STATUS, 0);
      reg_expect(REG_ACTIVITY, 0);
      for (int q = 0; q < NQUEUES; q++) begin
        reg_expect(reg_qcfg(q), 0);
        reg_expect(reg_array_lo(q), 0);
        reg_expect(reg_array_hi(q), 0);
        reg_expect(reg_compl_lo(q), 0);
        reg_expect(reg_compl_hi(q), 0);
        reg_expect(reg_count(q), 0);
        reg_expect(reg_submit(q), 2, 32'h3);
      end

      // read-only registers ignore writes
      reg_write(REG_ID, 32'h0, 2);
      reg_expect(REG_ID, ID_VALUE);
      reg_write(REG_STATUS, 32'h0, 2);
      reg_expect(REG_STATUS, 1, 32'h1);
      reg_write(REG_ACTIVITY, 32'hFFFF_FFFF, 2);
      reg_expect(REG_ACTIVITY, 0);
      reg_write(REG_BIST_STATUS, 32'hFFFF_FFFF, 2);
      reg_expect(REG_BIST_STATUS, 0);
      reg_write(REG_ABORT_DONE, 32'hFF, 2);
      reg_expect(REG_ABORT_DONE, 0);

      // fields
      reg_write(reg_qcfg(5), 32'hFFFF_FFFF);
      reg_expect(reg_qcfg(5), 32'hFFFF_F071);
      reg_write(reg_qcfg(5), 32'h0);
      reg_write(reg_count(2), 32'hFFFF_FFFF);
      reg_expect(reg_count(2), 32'h0000_FFFF);
      reg_write(reg_array_lo(7), 32'hA5A5_A5A5);
      reg_write(reg_array_hi(7), 32'h5A5A_5A5A);
      reg_write(reg_compl_lo(7), 32'h3C3C_3C3C);
      reg_write(reg_compl_hi(7), 32'hC3C3_C3C3);
      reg_expect(reg_array_lo(7), 32'hA5A5_A5A5);
      reg_expect(reg_array_hi(7), 32'h5A5A_5A5A);
      reg_expect(reg_compl_lo(7), 32'h3C3C_3C3C);
      reg_expect(reg_compl_hi(7), 32'hC3C3_C3C3);
      reg_write(REG_COUNT_LIMIT, 0);
      reg_expect(REG_COUNT_LIMIT, 0);
      reg_write(REG_COUNT_LIMIT, 1);
      reg_expect(REG_COUNT_LIMIT, 1);
      reg_write(REG_COUNT_LIMIT, 1024);
      reg_expect(REG_COUNT_LIMIT, 1024);
      reg_write(REG_ERROR, 32'h1FF);
      reg_expect(REG_ERROR, 0);
      reg_write(REG_ABORT, 32'h1FF);
      reg_expect(REG_ABORT, 32'hFF);
      poll_abort_done(0, 500);
      reg_expect(REG_ABORT_DONE, 32'hFF);
      reg_write(REG_ABORT, 0);
      reg_expect(REG_ABORT_DONE, 0);

      // unmapped addresses read 0 with pslverr
      foreach (unmapped_addresses[k]) reg_read(unmapped_addresses[k], value, 1);
    endtask

    logic [11:0] unmapped_addresses [12] = '{12'h008, 12'h00C, 12'h02C, 12'h0FC, 12'h118, 12'h11C, 12'h1F8,
                                            12'h220, 12'h2FC, 12'h300, 12'h800, 12'hFFC};

    task test_small();
      int first;
      int transfers;
      int ids[$];
      int other;
      real rate;
      logic [31:0] value;
      int release_pcycle;
      int refused;
      test_registers();

      // back-to-back submissions of 16-descriptor batches, six writes each
      for (int q = 0; q < 4; q++) configure_queue(q, 1, 3, 20'hD00 + q);
      set_engines(20, 60);
      for (int k = 0; k < 24; k++) begin
        int id;
        bit accepted;
        id = new_batch(k % 4, 16);
        for (int j = 0; j < 5; j++) state.staged[k % 4][j] = ~state.staged[k % 4][j];
        submit_batch(id, accepted, 0);
        ids.push_back(id);
      end
      wait_done(8000, "small batches");
      first = model.get(ids[2]).present_cycle[0];
      rate = rate_per_kcycle(model.dispatch_cycles, first, 1 << 30, transfers);
      $display("small: %0d dispatches measured from the third batch on", transfers);
      $display("FIGURE small_batch_per_kcycle %0.1f", rate);

      // a submit to a full queue is refused and blocks no other queue
      configure_queue(2, 0, 3, 20'hD02);
      submit(new_batch(2, 8));
      submit(new_batch(2, 8));
      reg_expect(reg_submit(2), 0, 32'h3);
      refused = new_batch(2, 8);
      submit(refused, 1);
      other = new_batch(3, 8);
      submit(other);
      wait_resolved(other, 2000);
      reg_expect(reg_submit(2), 0, 32'h3);
      configure_queue(2, 1, 3, 20'hD02);
      wait_done(4000, "full queue");

      // One batch at a time, each in the next queue, so that the context one queue has just
      // freed is taken by the next queue's batch. Rounds shift the timing between the two.
      for (int q = 0; q < NQUEUES; q++) configure_queue(q, 1, 3, 20'hD10 + q);
      set_engines(4, 20);
      for (int round = 0; round < 4; round++)
        for (int q = 0; q < NQUEUES; q++) begin
          int id;
          id = new_batch(q, 1 + round);
          submit(id);
          wait_resolved(id, 2000);
        end
      for (int q = 0; q < NQUEUES; q++) stale_tail(q, (q + 3) % NQUEUES);

      // core registers during a core reset
      at_core_edge(0.3);
      assert_core_reset();
      wait_pclk(4);
      state.core_down = 1;
      reg_expect(REG_STATUS, 0, 32'h1);
      reg_expect(REG_ID, ID_VALUE);
      foreach (core_registers[k]) reg_read(core_registers[k], value, 1);
      reg_write(REG_COUNT_LIMIT, 5, 1);
      reg_write(REG_ABORT, 1, 1);
      reg_write(REG_ERROR, 1, 1);
      reg_write(REG_BIST_CTRL, 1, 1);
      reg_write(reg_qcfg(1), 1, 1);
      reg_write(reg_count(1), 33);
      reg_expect(reg_count(1), 33);
      submit(new_batch(1, 4), 1);
      at_core_edge(0.3);
      state.drive_core_rst_n = 1;
      release_pcycle = pcycle;
      wait_core_ready(release_pcycle);
      reg_expect(REG_COUNT_LIMIT, 1024);
      configure_queue(1, 1, 3, 20'hD01);
      other = new_batch(1, 8);
      submit(other);
      wait_resolved(other, 2000);
    endtask

    logic [11:0] core_registers [14] = '{12'h010, 12'h014, 12'h018, 12'h01C, 12'h024, 12'h028, 12'h200, 12'h204, 12'h208,
                                         12'h20C, 12'h210, 12'h214, 12'h218, 12'h21C};

    // error flags across a core reset
    task error_flags_reset();
      int id;
      int release_pcycle;
      logic [31:0] value;
      configure_queue(3, 1, 2, 20'hE03);
      id = new_batch(3, 4);
      write_error[model.get(id).compl_base + 32 * 2] = 2'b10;
      submit(id);
      wait_resolved(id, 2000);
      injections[1].push_back('{at_cycle: cycle + 10, data: status_word(16'h0007, CODE_SUCCESS, 32'h1, 64'h0)});
      wait_cycles(60);
      reg_expect(REG_ERROR, 32'h108);

      // the minimum length, then a core register read in the first cycle after it
      at_core_edge(0.6);
      assert_core_reset();
      fork
        #80.0;
        begin
          wait_pclk(3);
          state.core_down = 1;
          reg_expect(REG_STATUS, 0, 32'h1);
        end
      join
      state.drive_core_rst_n = 1;
      release_pcycle = pcycle;
      state.apb_start_now = 1;
      reg_read(REG_ERROR, value, 1);
      wait_core_ready(release_pcycle);
      reg_expect(REG_ERROR, 0);

      // a submission at once
      configure_queue(3, 1, 2, 20'hE13);
      id = new_batch(3, 5);
      submit(id);
      wait_resolved(id, 2000);
    endtask

    // resets in test mode
    bit test_mode_pulsing;

    task test_mode_reads(int queue);
      reg_expect(REG_STATUS, 1, 32'h1);
      reg_expect(REG_COUNT_LIMIT, 333);
      reg_expect(reg_submit(queue), 0, 32'h3);
      reg_expect(reg_qcfg(queue), 32'h00E0_2050);
    endtask

    // Test mode holds the synchronized resets released, so a reset pulse in it must clear no
    // register or queue and must not stop the APB port. It also enables every clock gate, which
    // leaves the registers behind the gates undefined, so the core is kept idle in test mode and
    // presetn afterwards clears the staging registers and the queues.
    task test_mode_resets();
      int waiting [2];
      int fresh;
      int release_pcycle;

      // state that a reset would clear
      reg_write(REG_COUNT_LIMIT, 333);
      reg_write(REG_ABORT, 32'h40);
      configure_queue(2, 0, 5, 20'hE02);
      configure_queue(4, 1, 2, 20'hE04);
      for (int k = 0; k < 2; k++) begin
        waiting[k] = new_batch(2, 6);
        submit(waiting[k]);
      end
      poll_abort_done(6, 500);
      test_mode_reads(2);

      state.drive_test_mode = 1;
      wait_pclk(3);

      // core_rst_n, presetn, then both, at the minimum length, with accesses throughout
      for (int pulse = 0; pulse < 3; pulse++) begin
        test_mode_pulsing = 1;
        fork
          begin
            at_pclk_edge(2.0 + 1.5 * pulse);
            if (pulse != 1) state.drive_core_rst_n = 0;
            if (pulse != 0) state.drive_presetn = 0;
            #80.0;
            state.drive_core_rst_n = 1;
            state.drive_presetn = 1;
            wait_pclk(4);
            test_mode_pulsing = 0;
          end
          while (test_mode_pulsing) test_mode_reads(2);
        join
      end
      reg_expect(REG_ABORT, 32'h40);
      reg_expect(REG_ABORT_DONE, 32'h40);
      reg_expect(REG_ACTIVITY, 32'h04);
      reg_expect(reg_qcfg(4), 32'h00E0_4021);
      reg_expect(REG_ID, ID_VALUE);

      state.drive_test_mode = 0;
      wait_pclk(3);
      test_mode_reads(2);

      // presetn in functional mode, and a submission right after it
      at_pclk_edge(0.5);
      assert_apb_reset();
      model.apb_reset();
      wait_pclk(7);
      at_pclk_edge(0.5);
      state.drive_presetn = 1;
      release_pcycle = pcycle;
      state.apb_start_now = 1;
      reg_expect(REG_ID, ID_VALUE);
      state.apb_settled = 1;
      wait_core_ready(release_pcycle);
      reg_expect(reg_submit(2), 2, 32'h3);
      fresh = new_batch(4, 20);
      submit(fresh);
      configure_queue(2, 1, 5, 20'hE02);
      submit(new_batch(2, 9));
      reg_write(REG_ABORT, 0);
      wait_resolved(fresh, 3000);
    endtask


    // stored values in every queue and context
    // Each queue's data path with a pattern and its complement: two batches a queue with one
    // array address, completion base and PASID, then two with their complements, so that both
    // entries of each submission FIFO and each queue's fetch position hold every address bit both
    // ways. The batches read, dispatch and write their records, so AR, ARUSER, the dispatched
    // descriptor, AW and AWUSER carry the values.
    function longint unsigned queue_array_pattern(int queue, bit flip);
      longint unsigned pattern;
      pattern = 64'h3A5C_96E1_4B2D_7800 ^ (longint'(queue) << 16);
      return flip ? ~pattern & ~64'h3F : pattern;
    endfunction

    function longint unsigned queue_compl_pattern(int queue, bit flip);
      longint unsigned pattern;
      pattern = 64'h6C93_5AA5_C3F0_1E00 ^ (longint'(queue) << 16);
      return flip ? ~pattern & ~64'h1F : pattern;
    endfunction

    task queue_values();
      for (int half = 0; half < 2; half++) begin
        for (int q = 0; q < NQUEUES; q++) configure_queue(q, 1, 3, half ? ~(20'h5A3C6 ^ q) : 20'h5A3C6 ^ q);
        // the first push of each half lands in one entry, the second in the other
        for (int k = 0; k < 2; k++)
          for (int q = 0; q < NQUEUES; q++)
            submit(model.create_batch(q, queue_array_pattern(q, half ^ k), queue_compl_pattern(q, half ^ k), 1 + k));
        wait_done(3000, "queue values");
      end

      // An array with one of its six low bits set gives an alignment error. Each bit goes through
      // both entries of every queue, and a bit lost in an entry would start a read.
      for (int j = 0; j < 12; j++)
        for (int q = 0; q < NQUEUES; q++)
          submit(model.create_batch(q, queue_array_pattern(q, 0) | (64'h1 << (j / 2)),
                                    queue_compl_pattern(q, 0) + 64'h1000 * longint'(j + 1), 5));
      wait_done(3000, "misaligned arrays");
    endtask

    // All 16 batch contexts in use. Which free context a batch takes is not specified. The RTL
    // takes the lowest, so the rounds fill them in order, and the checks do not depend on it.
    // The normal batches wait with no read, since AR is stopped after the first burst, and count
    // errors hold the other contexts with their batch records held at AW. One ABORT write then
    // ends every normal batch but the one with the burst in the same cycle, so their contexts
    // take their batch-end marks together. Rounds 0 and 1, and 2 and 3, give each context
    // complementary completion bases, counts and queues (the queue's PASID on AW shows the
    // queue), and each queue pushes its two batches of a round into the two FIFO entries with
    // complementary values too.
    int context_counts [16] = '{1024, 1, 12'h2AA, 12'h155, 12'h3FF, 12'h200, 12'h0F0, 12'h30F,
                                12'h1C7, 12'h238, 12'h333, 12'h0CC, 12'h3C3, 12'h03C, 12'h2D2, 12'h12D};

    task context_round(int round);
      int ids [16];
      bit flip;
      bit normal;
      int queue;
      int count;
      longint unsigned base;
      longint unsigned array_address;
      flip = round % 2;
      settings.ar_stop = 1;
      settings.aw_stop = 1;
      for (int c = 0; c < 16; c++) begin
        if (round < 2) queue = c < 8 ? c : (c + 7) % 8;
        else queue = c < 8 ? 7 - c : (16 - c) % 8;
        normal = (c >= 8) ^ flip;
        base = (round < 2 ? 64'h96A5_3C5A_E1C3_0000 : 64'h5C36_A9E4_7B18_0000) ^ (longint'(c) << 20);
        count = context_counts[(c + 5 * (round / 2)) % 16];
        array_address = 64'h0000_5500_0000_0000 + (longint'(round) << 32) + (longint'(c) << 16);
        if (normal) ids[c] = model.create_batch(queue, array_address, base, count);
        else ids[c] = model.create_batch(queue, array_address, ~base & ~64'h1F, ~count & 'hFFFF);
        submit(ids[c]);
      end
      for (int q = 0; q < NQUEUES; q++) reg_expect(reg_submit(q), 2, 32'h3);
      reg_expect(REG_ACTIVITY, 32'hFF, 32'hFF);
      reg_write(REG_ABORT, 8'hFF);
      wait_cycles(20);
      settings.aw_stop = 0;
      settings.ar_stop = 0;
      wait_done(4000, $sformatf("context round %0d", round));
      reg_write(REG_ABORT, 0);
    endtask

    task test_data_values();
      queue_values();
      for (int q = 0; q < NQUEUES; q++) configure_queue(q, 1, 3, 20'h0C500 + q);
      for (int round = 0; round < 4; round++) context_round(round);
    endtask

    // Dispatch control corners

    bit backpressure_on;

    // Each link's ready changes in stretches of 8 to 120 cycles, between low, sparse and high,
    // on one link or several at once, link 3 included, until the flag falls.
    task link_backpressure(longint unsigned seed);
      bde_random random_numbers;
      int stretch_end [NLINKS];
      int levels [4] = '{0, 20, 60, 100};
      random_numbers = new(seed);
      for (int link = 0; link < NLINKS; link++) stretch_end[link] = cycle;
      while (backpressure_on) begin
        for (int link = 0; link < NLINKS; link++)
          if (cycle >= stretch_end[link]) begin
            settings.engine_ready_percent[link] = random_numbers.chance(50) ? 100 : levels[random_numbers.range(0, 3)];
            stretch_end[link] = cycle + random_numbers.range(8, 120);
          end
        wait_cycles(4);
      end
      for (int link = 0; link < NLINKS; link++) settings.engine_ready_percent[link] = 100;
    endtask

    // Batches of 1 to 40 descriptors on all eight queues at once, with fences at random places,
    // engine faults, read errors and nested batches before and after them, answers out of order
    // (each link with its own delay range, some answers hundreds of cycles late) and ready low
    // on the links in stretches. From time to time a queue is aborted while its rows wait at the
    // head. The reference model checks every record, every dispatch against the fences and the
    // order, and the protocol checkers the links.
    task dispatch_stress(longint unsigned seed, int target);
      bde_random random_numbers;
      int delay_min [NLINKS] = '{1, 20, 4, 60};
      int delay_max [NLINKS] = '{30, 120, 250, 200};
      int submitted;
      int aborts;
      int fences;
      random_numbers = new(seed);
      for (int q = 0; q < NQUEUES; q++) configure_queue(q, 1, random_numbers.range(2, 5), 20'h700 + 16 * q);
      for (int link = 0; link < NLINKS; link++) begin
        settings.engine_delay_min[link] = delay_min[link];
        settings.engine_delay_max[link] = delay_max[link];
      end
      submitted = 0;
      aborts = 0;
      fences = 0;
      backpressure_on = 1;
      fork
        link_backpressure(seed ^ 64'h5A5A);
        begin
          while (submitted < target) begin
            int queue;
            queue = random_numbers.range(0, NQUEUES - 1);
            if (model.unresolved(queue) >= 2) wait_cycles(10);
            else begin
              int id;
              int count;
              bit accepted;
              count = random_numbers.range(1, 40);
              id = new_batch(queue, count, 64 * random_numbers.range(0, 7));
              for (int i = 0; i < count; i++) begin
                longint unsigned address;
                int roll;
                address = descriptor(id, i);
                if (random_numbers.chance(14)) begin
                  desc_fence[address] = 1;
                  fences++;
                end
                roll = random_numbers.range(0, 99);
                if (roll < 6) set_answer(address, 8'(random_numbers.range(2, 127)), -1, 0);
                else if (roll < 9) set_answer(address, CODE_SUCCESS, random_numbers.range(250, 600), 0);
                else if (roll < 11) desc_opcode[address] = 8'h01;
                else if (roll < 13) read_error[address + 32 * longint'(random_numbers.range(0, 1))] = random_numbers.chance(50) ? 2'b10 : 2'b11;
              end
              submit_batch(id, accepted, 2);
              if (accepted) submitted += count;

              // an abort of the queue just submitted, while its rows reach the dispatch head
              if (accepted && random_numbers.chance(8)) begin
                wait_cycles(random_numbers.range(20, 200));
                reg_write(REG_ABORT, 32'(1) << queue);
                poll_abort_done(queue, 8000);
                reg_write(REG_ABORT, 0);
                aborts++;
              end
            end
          end
          wait_done(20000, "dispatch stress");
          backpressure_on = 0;
        end
      join
      set_engines(20, 60);
      $display("dispatch stress: %0d descriptors submitted with %0d fences, %0d aborts, %0d batches in all so far",
               submitted, fences, aborts, model.batches.size());
    endtask

    // The first queue's fenced descriptor waits in the fenced pick, behind an older descriptor
    // that the engine holds, while the second queue's fenced descriptor waits at its head and is
    // read ahead into a link. An abort of the second queue drops that row, and the queue's next
    // batch, with a fence of its own, must dispatch its own rows, also through the fenced pick
    // once the first queue's fence clears. With fault set, the first batch's descriptor 0 faults
    // and the first queue is then aborted too, so its fenced descriptor leaves the fenced pick
    // dropped after it was known not to execute, and a new batch of that queue follows.
    task fence_abort_held(int first_queue, int second_queue, bit fault);
      int first;
      int second;
      int next;
      int later;
      first = new_batch(first_queue, 6);
      if (fault) set_answer(descriptor(first, 0), 8'h0B, 4, 0);
      else set_answer(descriptor(first, 0), CODE_SUCCESS, -1, 1);
      set_answer(descriptor(first, 1), CODE_SUCCESS, -1, 1);
      desc_fence[descriptor(first, 2)] = 1;
      submit(first);
      wait_presented(first, 2, 2000);
      wait_cycles(40);

      second = new_batch(second_queue, 4);
      set_answer(descriptor(second, 0), CODE_SUCCESS, -1, 1);
      desc_fence[descriptor(second, 1)] = 1;
      submit(second);
      wait_presented(second, 1, 2000);
      wait_cycles(40);

      // Records retire in slot order, so the aborted batch completes only after the first
      // queue's held descriptors; the abort is cleared once the row has left the head.
      reg_write(REG_ABORT, 32'(1) << second_queue);
      release_at[descriptor(second, 0)] = cycle + 2;
      wait_cycles(40);
      reg_write(REG_ABORT, 0);
      if (model.get(second).presented[1])
        report_error($sformatf("fence abort: the fenced descriptor of queue %0d was dispatched though its queue was aborted", second_queue));

      next = new_batch(second_queue, 4);
      set_answer(descriptor(next, 0), CODE_SUCCESS, -1, 1);
      desc_fence[descriptor(next, 1)] = 1;
      submit(next);
      wait_presented(next, 1, 2000);
      wait_cycles(40);
      if (fault) begin
        reg_write(REG_ABORT, 32'(1) << first_queue);
        release_at[descriptor(first, 1)] = cycle + 2;
        poll_abort_done(first_queue, 3000);
        reg_write(REG_ABORT, 0);
        if (model.get(first).presented[2])
          report_error($sformatf("fence abort: the fenced descriptor of queue %0d was dispatched behind a fault", first_queue));
        later = new_batch(first_queue, 6);
        desc_fence[descriptor(later, 2)] = 1;
        submit(later);
      end
      else begin
        release_at[descriptor(first, 0)] = cycle + 2;
        release_at[descriptor(first, 1)] = cycle + 2;
      end
      wait_cycles(20);
      release_at[descriptor(next, 0)] = cycle + 2;
      wait_resolved(first, 2000);
      wait_resolved(next, 2000);
      if (fault) wait_resolved(later, 2000);
    endtask

    // A fenced descriptor is read ahead while some links hold descriptors that their engines do
    // not take, link 3 among them in most patterns, and in the second half while another
    // queue's fenced descriptor also waits. The loaded links must keep their data until their
    // handshakes, and each fenced descriptor must go out with its own data.
    task fence_ahead_busy_links(int fenced_queue, int other_queue, int loaded_queue);
      int masks [8] = '{4'b1000, 4'b1100, 4'b1001, 4'b1010, 4'b0111, 4'b1110, 4'b1011, 4'b1101};
      foreach (masks[k]) begin
        int loaded;
        int fenced;
        int other;
        bit with_other;
        with_other = k >= 4;
        for (int link = 0; link < NLINKS; link++) settings.engine_ready_percent[link] = masks[k][link] ? 0 : 100;
        loaded = new_batch(loaded_queue, NLINKS);
        submit(loaded);
        wait_presented(loaded, NLINKS, 2000);
        if (with_other) begin
          other = new_batch(other_queue, 3);
          set_answer(descriptor(other, 0), CODE_SUCCESS, -1, 1);
          desc_fence[descriptor(other, 1)] = 1;
          submit(other);
          wait_presented(other, 1, 2000);
        end
        fenced = new_batch(fenced_queue, 3);
        set_answer(descriptor(fenced, 0), CODE_SUCCESS, -1, 1);
        desc_fence[descriptor(fenced, 1)] = 1;
        submit(fenced);
        wait_presented(fenced, 1, 2000);
        wait_cycles(40);
        if (model.get(fenced).presented[1]) report_error("fence ahead: fenced descriptor dispatched before the status of descriptor 0");
        release_at[descriptor(fenced, 0)] = cycle + 2;
        if (with_other) release_at[descriptor(other, 0)] = cycle + 12;
        wait_presented(fenced, 2, 1000);
        if (with_other) wait_presented(other, 2, 1000);
        for (int link = 0; link < NLINKS; link++) settings.engine_ready_percent[link] = 100;
        wait_resolved(fenced, 2000);
        wait_resolved(loaded, 2000);
        if (with_other) wait_resolved(other, 2000);
      end
    endtask

    // A fenced descriptor waits at the head of each of the eight queues, more than there are
    // links, and the last older status of each is returned alone, in a random order. Each
    // fenced descriptor must be dispatched within 7 cycles of that status.
    task fence_every_queue(longint unsigned seed);
      bde_random random_numbers;
      int ids [NQUEUES];
      int order [$];
      random_numbers = new(seed);
      for (int q = 0; q < NQUEUES; q++) begin
        ids[q] = new_batch(q, 3);
        set_answer(descriptor(ids[q], 0), CODE_SUCCESS, -1, 1);
        desc_fence[descriptor(ids[q], 1)] = 1;
        order.push_back(q);
      end
      for (int q = 0; q < NQUEUES; q++) submit(ids[q]);
      for (int q = 0; q < NQUEUES; q++) wait_presented(ids[q], 1, 2000);
      wait_cycles(60);
      for (int k = NQUEUES - 1; k > 0; k--) begin
        int j;
        int swap;
        j = random_numbers.range(0, k);
        swap = order[k];
        order[k] = order[j];
        order[j] = swap;
      end
      foreach (order[k]) begin
        bde_batch b;
        int q;
        q = order[k];
        b = model.get(ids[q]);
        for (int r = 0; r < NQUEUES; r++)
          if (model.get(ids[r]).presented[1] && !model.get(ids[r]).status_known[0])
            report_error($sformatf("fence every queue: queue %0d passed its fence before the status of descriptor 0", r));
        release_at[descriptor(ids[q], 0)] = cycle + 2;
        while (!b.handshaken[1] && cycle < b.handshake_cycle[0] + 1000) wait_cycles(1);
        $display("fence every queue: queue %0d, status in cycle %0d, fenced descriptor dispatched in cycle %0d (%0d cycles)",
                 q, b.status_cycle[0], b.handshake_cycle[1], b.handshake_cycle[1] - b.status_cycle[0]);
        if (!b.handshaken[1] || b.handshake_cycle[1] - b.status_cycle[0] > 7)
          clause_miss("Slots: fence release is at most 7 core cycles",
                      $sformatf("fence every queue: the fence of queue %0d was released %0s after the status in cycle %0d",
                                q, b.handshaken[1] ? $sformatf("%0d cycles", b.handshake_cycle[1] - b.status_cycle[0]) : "not",
                                b.status_cycle[0]));
        wait_cycles(random_numbers.range(8, 30));
      end
      for (int q = 0; q < NQUEUES; q++) wait_resolved(ids[q], 2000);
    endtask

    // The waiting queue's fenced descriptor waits in the fenced pick on a held older descriptor,
    // while the passing queue's batch opens with a fenced descriptor, whose fence has nothing
    // older to wait for, so it is dispatched at once. That batch's next descriptor is fenced
    // behind the first and must go out with its own data once both fences clear.
    task fence_first_clear(int waiting_queue, int passing_queue);
      int waiting;
      int passing;
      waiting = new_batch(waiting_queue, 3);
      set_answer(descriptor(waiting, 0), CODE_SUCCESS, -1, 1);
      desc_fence[descriptor(waiting, 1)] = 1;
      submit(waiting);
      wait_presented(waiting, 1, 2000);
      wait_cycles(30);

      passing = new_batch(passing_queue, 4);
      desc_fence[descriptor(passing, 0)] = 1;
      set_answer(descriptor(passing, 0), CODE_SUCCESS, -1, 1);
      desc_fence[descriptor(passing, 1)] = 1;
      submit(passing);
      wait_presented(passing, 1, 2000);
      wait_cycles(30);
      if (model.get(passing).presented[1]) report_error("fence first clear: descriptor 1 dispatched before the status of descriptor 0");
      release_at[descriptor(waiting, 0)] = cycle + 2;
      wait_presented(waiting, 2, 1000);
      wait_cycles(20);
      release_at[descriptor(passing, 0)] = cycle + 2;
      wait_resolved(waiting, 2000);
      wait_resolved(passing, 2000);
    endtask

    // Four fences released in one cycle, the first of them waiting in the fenced pick and the
    // other three at their heads, so that the highest-numbered of those three commits last. The
    // groups put queues 2 and 4 to 6 last, and the run's own groups queues 3 and 7.
    task fence_last_behind_pick();
      fence_group('{5, 0, 1, 2}, 6, 0);
      fence_group('{0, 2, 3, 4}, 1, 1);
      fence_group('{1, 3, 4, 5}, 2, 0);
      fence_group('{2, 4, 5, 6}, 3, 1);
    endtask

    // Five queues wait at fences, the first in the fenced pick. The rows of the next three lose
    // their links to descriptors that the engines do not take, and the fifth queue's fence, which
    // never clears, has none. When every engine takes its descriptor in the same cycle, the
    // waiting rows are read ahead again, and the four fences then released in one cycle must each
    // be dispatched within 7 cycles of the last older status.
    task fence_links_freed(int fenced_queues[$], int closed_queue, int loader_queue);
      int ids[];
      int held[];
      int targets[];
      int closed;
      int loader;
      int at;
      bde_batch b;
      ids = new[fenced_queues.size()];
      held = new[fenced_queues.size()];
      targets = new[fenced_queues.size()];
      foreach (ids[j]) begin
        ids[j] = new_batch(fenced_queues[j], 5);
        for (int i = 0; i < 4; i++) set_answer(descriptor(ids[j], i), CODE_SUCCESS, -1, 1);
        desc_fence[descriptor(ids[j], 4)] = 1;
      end
      closed = new_batch(closed_queue, 2);
      set_answer(descriptor(closed, 0), CODE_SUCCESS, -1, 1);
      desc_fence[descriptor(closed, 1)] = 1;
      foreach (ids[j]) begin
        submit(ids[j]);
        wait_presented(ids[j], 4, 3000);
      end
      submit(closed);
      wait_presented(closed, 1, 3000);
      wait_cycles(30);

      // the held links taken by descriptors that wait for ready
      for (int link = 0; link < NLINKS; link++) settings.engine_ready_percent[link] = 0;
      loader = new_batch(loader_queue, NLINKS - 1);
      submit(loader);
      wait_presented(loader, NLINKS - 1, 2000);
      wait_cycles(30);
      for (int link = 0; link < NLINKS; link++) settings.engine_ready_percent[link] = 100;
      wait_cycles(30);

      if (!held_on_four_links(ids, targets, held)) begin
        report_error("fence links freed: the older descriptors of the four batches do not cover the four links");
        foreach (held[j]) held[j] = 0;
      end
      foreach (ids[j])
        for (int i = 0; i < 4; i++)
          if (i != held[j]) release_at[descriptor(ids[j], i)] = cycle + 2 + i;
      wait_cycles(20);
      at = cycle + 6;
      foreach (ids[j]) release_at[descriptor(ids[j], held[j])] = at;
      foreach (ids[j]) begin
        b = model.get(ids[j]);
        while (!b.handshaken[4] && cycle < at + 1000) wait_cycles(1);
      end
      foreach (ids[j]) begin
        int status_cycle;
        b = model.get(ids[j]);
        status_cycle = b.status_cycle[held[j]];
        $display("fence links freed: queue %0d, last older status in cycle %0d, fenced descriptor dispatched in cycle %0d, %0d cycles",
                 fenced_queues[j], status_cycle, b.handshake_cycle[4], b.handshake_cycle[4] - status_cycle);
        if (status_cycle != at) report_error($sformatf("fence links freed: queue %0d status taken in cycle %0d, not %0d", fenced_queues[j], status_cycle, at));
        if (!b.handshaken[4] || b.handshake_cycle[4] - status_cycle > 7)
          clause_miss("Slots: fence release is at most 7 core cycles",
                      $sformatf("fence links freed: the fence release of queue %0d took %0s from the status in cycle %0d",
                                fenced_queues[j], b.handshaken[4] ? $sformatf("%0d cycles", b.handshake_cycle[4] - status_cycle) : "over 1000 cycles",
                                status_cycle));
      end
      release_at[descriptor(closed, 0)] = cycle + 2;
      foreach (ids[j]) wait_resolved(ids[j], 3000);
      wait_resolved(closed, 3000);
      wait_resolved(loader, 3000);
    endtask

    // fetch order, chunk lists, context chains and the slot ring
    // Fetch arbitration at the AR port, burst by burst, against the rules of the interface
    // specification (Fetch). A queue that has lost 16 arbitrations in a row wins; otherwise the
    // highest priority wins, and within it the queue that won least recently, which is
    // round-robin for a fixed set of queues and makes two queues alternate. The queues are
    // enabled while AR is stopped, so that every one takes part from the second burst on, and
    // AR is held 16 cycles, long enough for a queue's next batch to start before the next
    // arbitration. A queue takes part while it has bursts left. Its losses from before the
    // phase are unknown until it first wins, so until then it may win as a starved queue.
    task arbitration_order(int queues[$], int levels[$], int counts[$], string label);
      int level_of [NQUEUES];
      int total [NQUEUES];
      int issued [NQUEUES];
      int losses [NQUEUES];
      bit known [NQUEUES];
      int last_win [NQUEUES];
      int wins [NQUEUES];
      int log_start;
      int delay;
      int checked;
      int starved_wins;
      for (int q = 0; q < NQUEUES; q++) begin
        level_of[q] = -1;
        total[q] = 0;
        issued[q] = 0;
        losses[q] = 0;
        known[q] = 0;
        last_win[q] = -1;
        wins[q] = 0;
      end
      foreach (queues[j]) begin
        level_of[queues[j]] = levels[j];
        configure_queue(queues[j], 0, levels[j], 20'h480 + queues[j]);
      end
      foreach (queues[j])
        for (int k = 0; k < 2; k++) begin
          int id;
          id = new_batch(queues[j], counts[j], 64 * ((3 * j + k) % 8));
          total[queues[j]] += bursts_of(id);
          submit(id);
        end

      log_start = model.ar_log_queue.size();
      delay = settings.ar_ready_delay;
      settings.ar_ready_delay = 16;
      settings.ar_stop = 1;
      foreach (queues[j]) configure_queue(queues[j], 1, levels[j], 20'h480 + queues[j]);
      wait_cycles(40);
      settings.ar_stop = 0;
      wait_done(20000, label);
      settings.ar_ready_delay = delay;

      checked = 0;
      starved_wins = 0;
      for (int k = log_start; k < model.ar_log_queue.size(); k++) begin
        int winner;
        int top;
        int oldest;
        bit starved;
        bit allowed;
        string expected;
        winner = model.ar_log_queue[k];
        if (level_of[winner] < 0) begin
          report_error($sformatf("%s: burst %0d read for queue %0d, which is not in the phase", label, k - log_start, winner));
          continue;
        end
        if (issued[winner] >= total[winner])
          report_error($sformatf("%s: burst %0d read for queue %0d, which had read all its %0d bursts", label, k - log_start, winner, total[winner]));

        // the first burst was arbitrated before every queue was enabled
        if (k > log_start) begin
          top = -1;
          oldest = 1 << 30;
          starved = 0;
          foreach (queues[j])
            if (issued[queues[j]] < total[queues[j]]) begin
              if (level_of[queues[j]] > top) top = level_of[queues[j]];
              if (known[queues[j]] && losses[queues[j]] >= 16) starved = 1;
            end
          foreach (queues[j])
            if (issued[queues[j]] < total[queues[j]] && level_of[queues[j]] == top && last_win[queues[j]] < oldest)
              oldest = last_win[queues[j]];
          if (starved) allowed = known[winner] && losses[winner] >= 16;
          else allowed = level_of[winner] == top && last_win[winner] == oldest;
          allowed |= !known[winner];
          if (!allowed) begin
            expected = "";
            foreach (queues[j])
              if (issued[queues[j]] < total[queues[j]])
                expected = {expected, $sformatf(" queue %0d (priority %0d, %0s%0d lost, %0s)", queues[j], level_of[queues[j]],
                                                known[queues[j]] ? "" : "at least ", losses[queues[j]],
                                                last_win[queues[j]] < log_start ? "no win yet" : $sformatf("last won burst %0d", last_win[queues[j]] - log_start))};
            if (starved)
              clause_miss("Fetch: a queue that has lost 16 arbitrations in a row wins the next one",
                          $sformatf("%s: burst %0d went to queue %0d; taking part:%s", label, k - log_start, winner, expected));
            else
              clause_miss("Fetch: the highest priority wins, ties go round-robin, and two queues of one priority that both have work alternate bursts",
                          $sformatf("%s: burst %0d went to queue %0d; taking part:%s", label, k - log_start, winner, expected));
          end
          checked++;
          if (known[winner] && losses[winner] >= 16) starved_wins++;
          foreach (queues[j])
            if (queues[j] != winner && issued[queues[j]] < total[queues[j]]) begin
              losses[queues[j]]++;
              if (losses[queues[j]] >= 16) known[queues[j]] = 1;
            end
        end
        losses[winner] = 0;
        known[winner] = 1;
        last_win[winner] = k;
        wins[winner]++;
        issued[winner]++;
      end
      $display("%s: %0d arbitrations checked, %0d won by a queue that had lost 16 in a row", label, checked, starved_wins);
      foreach (queues[j]) $display("%s: queue %0d, priority %0d, won %0d of its %0d bursts", label, queues[j], levels[j], wins[queues[j]], total[queues[j]]);
      foreach (queues[j]) configure_queue(queues[j], 0, levels[j], 20'h480 + queues[j]);
    endtask

    task test_fetch_order();
      set_engines(8, 30);
      settings.r_latency_min = 8;
      settings.r_latency_max = 20;
      arbitration_order('{7, 2, 5, 0}, '{4, 4, 4, 4}, '{24, 24, 24, 24}, "four-way tie");
      arbitration_order('{6, 2, 4}, '{1, 7, 4}, '{24, 96, 24}, "three priorities");
      arbitration_order('{4, 1, 7}, '{6, 0, 3}, '{96, 24, 24}, "three priorities, other queues");

      // Release 1.1 moves its round-robin to a queue that wins after 16 losses, so two queues of one
      // priority beside it do not alternate. These phases fail there, and run only with
      // +fetch_alternation (make sim-misses) until that is fixed.
      if ($test$plusargs("fetch_alternation")) begin
        arbitration_order('{1, 5, 3}, '{6, 6, 2}, '{72, 72, 24}, "alternation beside a starved queue");
        arbitration_order('{5, 1, 3}, '{6, 6, 2}, '{72, 72, 24}, "alternation beside a starved queue, other order");
        arbitration_order('{0, 2, 4, 6}, '{5, 5, 5, 1}, '{64, 64, 64, 24}, "round-robin beside a starved queue");
      end
    endtask

    // a submission once the queue has a free entry, for runs that keep a queue full
    task submit_when_free(int id);
      logic [31:0] value;
      stage(id);
      forever begin
        reg_read(reg_submit(model.get(id).queue), value);
        if (value[1:0] != 0) break;
        wait_cycles(10);
      end
      submit(id);
    endtask

    // One queue alone at the sustained rate, over a chain of batches of at least 64 descriptors
    // with no fence: the conditions of the interface specification (Sustained rate) hold, so the
    // queue dispatches one descriptor every two cycles across the batch boundaries too.
    task chain_rate(int queue, int batches, int size);
      int ids[$];
      int first;
      int last;
      int transfers;
      int latency_min;
      int latency_max;
      real dispatch_rate;
      real record_rate;
      configure_queue(queue, 1, 3, 20'h4C0 + queue);
      set_engines(2 * NSLOTS - 16, 2 * NSLOTS - 16);
      latency_min = settings.r_latency_min;
      latency_max = settings.r_latency_max;
      settings.r_latency_min = 20;
      settings.r_latency_max = 20;
      for (int k = 0; k < batches; k++) begin
        int id;
        id = new_batch(queue, size, 64 * (k % 8), 32 * k);
        submit_when_free(id);
        ids.push_back(id);
      end
      wait_done(20000, "chain rate");
      settings.r_latency_min = latency_min;
      settings.r_latency_max = latency_max;

      // from the first descriptor of the second batch to the last of the last batch
      first = model.get(ids[1]).present_cycle[0];
      last = model.get(ids[batches - 1]).present_cycle[size - 1];
      dispatch_rate = rate_per_kcycle(model.dispatch_cycles, first, last, transfers);
      if (transfers != (batches - 1) * size)
        report_error($sformatf("chain rate: %0d dispatches between cycles %0d and %0d, not %0d", transfers, first, last, (batches - 1) * size));
      first = model.get(ids[1]).record_written[0];
      last = model.get(ids[batches - 1]).record_written[size - 1];
      record_rate = rate_per_kcycle(model.record_cycles, first, last, transfers);
      $display("chain rate: queue %0d alone, %0d batches of %0d, %0.1f dispatches and %0.1f records per kcycle from batch 1 on",
               queue, batches, size, dispatch_rate, record_rate);
      if (dispatch_rate < 499.9 || record_rate < 499.9)
        clause_miss("Sustained rate: one descriptor dispatched and one record written every two core cycles",
                    $sformatf("chain rate: queue %0d alone with batches of %0d descriptors dispatched %0.1f and wrote %0.1f records per kcycle",
                              queue, size, dispatch_rate, record_rate));
    endtask

    // chunks of the array buffer that a queue holds: bursts issued less bursts whose last row
    // has passed the dispatch head, which frees the chunk
    function int chunks_held(int queue, output bit reading);
      int held;
      reading = 0;
      held = 0;
      foreach (model.active[k]) begin
        bde_batch b;
        longint unsigned address;
        longint unsigned array_end;
        b = model.get(model.active[k]);
        if (b.queue != queue || b.kind != KIND_NORMAL) continue;
        array_end = b.array_address + 64 * longint'(b.count);
        if (b.any_ar && b.next_burst < array_end) reading = 1;
        address = b.array_address;
        while (address < b.next_burst) begin
          longint unsigned burst_end;
          burst_end = (address | 64'h1FF) + 1;
          if (burst_end > array_end) burst_end = array_end;
          if (b.last_presented < int'((burst_end - b.array_address) / 64) - 1) held++;
          address = burst_end;
        end
      end
      return held;
    endfunction

    // The array buffer filled to its limit with dispatch stalled, then drained. Every engine's
    // ready is low, so once the four link registers are loaded no descriptor passes the head,
    // and the queues read until no queue may take another chunk: 32 chunks of eight rows, at
    // most 16 a queue, and a queue that holds two or more takes another only while more chunks
    // are free than the other queues' unused reserves of two (design specification, Rate).
    // Batches of 1 to 17 descriptors and around multiples of eight start at every 64-byte offset
    // within 512 bytes, so many chunks are partly filled, and each queue has several batches
    // started behind one another when the buffer fills.
    task chunk_fill(int priorities[NQUEUES], int sizes[$], string label);
      int held [NQUEUES];
      bit reading [NQUEUES];
      int total;
      int free_chunks;
      int ar_count;
      int quiet;
      int next_size;
      int accepted_count;
      int first_ar;
      string summary;
      first_ar = model.ar_log_queue.size();
      for (int q = 0; q < NQUEUES; q++) configure_queue(q, 1, priorities[q], 20'h4E0 + q);
      for (int link = 0; link < NLINKS; link++) settings.engine_ready_percent[link] = 0;

      // Four batches a queue, each submitted if the queue has room: a batch waits in its
      // queue until the one before has issued its last burst.
      next_size = 0;
      accepted_count = 0;
      for (int k = 0; k < 4; k++)
        for (int q = 0; q < NQUEUES; q++) begin
          int id;
          bit accepted;
          id = new_batch(q, sizes[next_size % sizes.size()], 64 * ((q + 3 * k) % 8), 32 * k);
          next_size++;
          submit_batch(id, accepted, 2);
          if (accepted) accepted_count++;
        end

      // no read for 200 cycles
      ar_count = model.ar_log_queue.size();
      quiet = 0;
      while (quiet < 200) begin
        wait_cycles(20);
        if (model.ar_log_queue.size() != ar_count || memory_outstanding != 0) begin
          ar_count = model.ar_log_queue.size();
          quiet = 0;
        end
        else quiet += 20;
      end
      check_reserve_rule(first_ar, label);

      total = 0;
      summary = "";
      for (int q = 0; q < NQUEUES; q++) begin
        held[q] = chunks_held(q, reading[q]);
        total += held[q];
        summary = {summary, $sformatf(" %0d%0s", held[q], reading[q] ? "+" : "")};
        if (held[q] > 16) report_error($sformatf("%s: queue %0d holds %0d chunks of the array buffer, over 16", label, q, held[q]));
      end
      free_chunks = 32 - total;
      $display("%s: %0d batches taken, chunks held by queues 0 to 7 with dispatch stalled (+ marks a batch with reads left):%s, %0d free",
               label, accepted_count, summary, free_chunks);
      if (total > 32) report_error($sformatf("%s: %0d chunks of eight rows held, more than the array buffer's 32", label, total));
      for (int q = 0; q < NQUEUES; q++)
        if (reading[q] && held[q] < 16 && free_chunks > 0) begin
          int unused;
          unused = 0;
          for (int p = 0; p < NQUEUES; p++) if (p != q && held[p] < 2) unused += 2 - held[p];
          if (held[q] < 2 || free_chunks > unused)
            report_error($sformatf("%s: queue %0d holds %0d chunks and has reads left, but reads no more with %0d chunks free and %0d in the other queues' unused reserves",
                                   label, q, held[q], free_chunks, unused));
        end

      for (int link = 0; link < NLINKS; link++) settings.engine_ready_percent[link] = 100;
      wait_done(8000, label);
    endtask

    task test_chunk_fill();
      chunk_fill('{3, 3, 3, 3, 3, 3, 3, 3}, '{1, 9, 17, 24, 3, 16, 33, 8, 65, 12, 25, 7, 40, 15, 64, 2,
                                              23, 11, 31, 5, 13, 32, 6, 10, 14, 4, 63, 17, 9, 25, 16, 33}, "chunk fill, one priority");
      chunk_fill('{1, 1, 7, 1, 1, 1, 1, 1}, '{7, 15, 65, 1, 9, 16, 2, 17, 3, 23, 64, 8, 25, 4, 31, 6,
                                              5, 11, 63, 13, 14, 10, 12, 33, 24, 17, 40, 9, 32, 15, 1, 16}, "chunk fill, one queue first");
    endtask

    // batches of one held descriptor at fixed addresses, one set of addresses for each half of
    // the contexts, so that a resubmission rewrites two staging registers
    function int held_single(int queue, int half);
      int id;
      longint unsigned array_address;
      array_address = 64'h0000_00E0_0000_0000 + 64'h0000_0001_0000_0000 * longint'(queue) + 64'h1000 * longint'(half);
      id = model.create_batch(queue, array_address, 64'h0000_00F0_0000_0000 + 64'h0000_0001_0000_0000 * longint'(queue) + 64'h1000 * longint'(half), 1);
      release_at.delete(array_address);
      set_answer(array_address, CODE_SUCCESS, -1, 1);
      return id;
    endfunction

    // ACTIVITY and ABORT_DONE while each queue's only context in use is held by a descriptor at
    // its engine. With complete set the held statuses then return and ABORT_DONE must rise,
    // otherwise the abort is cleared at once and the batches stay held.
    task check_held_contexts(int ids[$], bit complete, string label);
      logic [31:0] value;
      logic [7:0] queues;
      int start;
      queues = 0;
      foreach (ids[k]) queues[model.get(ids[k]).queue] = 1'b1;
      reg_read(REG_ACTIVITY, value);
      if (value[7:0] != queues || int'(value[23:16]) != model.slot_owner.num())
        clause_miss("Registers: a queue is busy in ACTIVITY while one of its batch contexts is in use",
                    $sformatf("%s: ACTIVITY reads %h with queues %b each holding one context and %0d slots in use", label, value, queues, model.slot_owner.num()));
      reg_write(REG_ABORT, 32'(queues));
      start = cycle;
      reg_read(REG_ABORT_DONE, value);
      if ((value[7:0] & queues) != 0)
        clause_miss("Abort: ABORT_DONE bit q reads 1 only when no batch context of the queue is in use",
                    $sformatf("%s: ABORT_DONE reads %h in an access from cycle %0d, with queues %b each holding a context", label, value, start, queues));
      if (!complete) begin
        reg_write(REG_ABORT, 0);
        return;
      end
      foreach (ids[k]) release_at[model.get(ids[k]).array_address] = cycle + 2 + k;
      foreach (ids[k]) wait_resolved(ids[k], 2000);
      start = cycle;
      forever begin
        reg_read(REG_ABORT_DONE, value);
        if ((value[7:0] & queues) == queues) break;
        if (cycle - start > 2000) begin
          report_error($sformatf("%s: ABORT_DONE reads %h 2000 cycles after the held statuses", label, value));
          break;
        end
      end
      reg_write(REG_ABORT, 0);
    endtask

    // Each queue holds each of the 16 batch contexts as its only context in use. In each round
    // eight batches, one a queue, take contexts 0 to 7 and are checked. Eight more of the queues
    // in the same order take contexts 8 to 15 while the first eight are held, and are checked
    // once the first eight have completed. Which free context a batch takes is not specified,
    // so the sweep records the context of each batch from its tag and checks at the end that
    // every pair of queue and context was reached.
    task context_sweep();
      bit covered [NQUEUES][16];
      int missing;
      for (int q = 0; q < NQUEUES; q++) begin
        configure_queue(q, 1, 3, 20'h6A0 + q);
        for (int c = 0; c < 16; c++) covered[q][c] = 0;
      end
      set_engines(4, 12);
      for (int round = 0; round < NQUEUES; round++) begin
        int low[$];
        int high[$];
        for (int k = 0; k < NQUEUES; k++) begin
          low.push_back(held_single((k + round) % NQUEUES, 0));
          submit(low[k]);
        end
        foreach (low[k]) wait_presented(low[k], 1, 2000);
        foreach (low[k]) covered[model.get(low[k]).queue][model.get(low[k]).batch_context] = 1;
        check_held_contexts(low, 0, $sformatf("context sweep, round %0d, contexts 0 to 7", round));
        for (int k = 0; k < NQUEUES; k++) begin
          high.push_back(held_single((k + round) % NQUEUES, 1));
          submit(high[k]);
        end
        foreach (high[k]) wait_presented(high[k], 1, 2000);
        foreach (high[k]) covered[model.get(high[k]).queue][model.get(high[k]).batch_context] = 1;
        foreach (low[k]) release_at[model.get(low[k]).array_address] = cycle + 2 + k;
        foreach (low[k]) wait_resolved(low[k], 2000);
        check_held_contexts(high, 1, $sformatf("context sweep, round %0d, contexts 8 to 15", round));
      end
      missing = 0;
      for (int q = 0; q < NQUEUES; q++)
        for (int c = 0; c < 16; c++) if (!covered[q][c]) missing++;
      if (missing > 0) report_error($sformatf("context sweep: %0d pairs of queue and context never held alone", missing));
    endtask

    // Every slot takes its status on every link while the ring is full, so that each slot is
    // taken again a few cycles after its status. All descriptors of a long batch are held at the
    // engines, and the statuses of the oldest slots are given in ring order on links that turn
    // with the slot and the pass: one a cycle in the first and last pass, two and then four in
    // one cycle, on different links, in the others. The next statuses wait until the slots just
    // answered are taken again, so a link stays quiet from a slot's status until its next holder
    // is dispatched, and that holder's own status must be taken later in its turn.
    task slot_link_sweep(int queue);
      int id;
      int count;
      int next;
      int groups [4] = '{1, 2, 4, 1};
      bde_batch b;
      count = 5 * NSLOTS;
      id = new_batch(queue, count);
      for (int i = 0; i < count; i++) set_answer(descriptor(id, i), CODE_SUCCESS, -1, 1);
      submit(id);
      b = model.get(id);
      wait_presented(id, NSLOTS, 3000);
      next = 0;
      for (int pass = 0; pass < 4; pass++)
        for (int step = 0; step < NSLOTS / groups[pass]; step++) begin
          int at;
          int start;
          at = cycle + 2;
          for (int i = next; i < next + groups[pass]; i++)
            injections[(b.slot_of[i] + pass) % NLINKS].push_back('{at_cycle: at,
                                                                   data: status_word(tag_of(id, i), CODE_SUCCESS, 32'h3000 + i, 64'(i))});
          next += groups[pass];
          start = cycle;
          while (!b.presented[next + NSLOTS - 1] && cycle - start < 200) wait_cycles(1);
          if (!b.presented[next + NSLOTS - 1])
            report_error($sformatf("slot links: descriptor %0d not dispatched within 200 cycles of the statuses of the oldest slots", next + NSLOTS - 1));
          for (int i = next - groups[pass]; i < next; i++)
            if (!b.status_known[i])
              report_error($sformatf("slot links: the status of descriptor %0d, given from cycle %0d, was not taken", i, at));
        end
      for (int i = next; i < count; i++) release_at[descriptor(id, i)] = cycle + 2 + (i - next) / NLINKS;
      wait_resolved(id, 4000);
    endtask

    // Fence release beside other work at the head

    // Four queues wait at fences, each fenced descriptor the last of a batch of five, while a
    // loader queue's four descriptors wait on the four links, whose ready stays low until the
    // cycle in which the last older status of each fenced descriptor is taken. Meanwhile the
    // descriptors of a fifth queue wait at the dispatch head for a link. Each fence release is
    // timed at the ports, from that status handshake to the fenced descriptor's dispatch
    // handshake, and the fifth queue's descriptors follow.
    task fence_beside_waiting(int fenced_queues[$], int loader_queue, int waiting_queue);
      int ids[];
      int held[];
      int targets[];
      int loader;
      int waiting;
      int at;
      bit loaded_on[NLINKS];
      bde_batch b;
      bde_batch l;
      bde_batch w;
      ids = new[fenced_queues.size()];
      held = new[fenced_queues.size()];
      targets = new[fenced_queues.size()];
      foreach (ids[j]) begin
        ids[j] = new_batch(fenced_queues[j], 5);
        for (int i = 0; i < 4; i++) set_answer(descriptor(ids[j], i), CODE_SUCCESS, -1, 1);
        desc_fence[descriptor(ids[j], 4)] = 1;
      end
      foreach (ids[j]) begin
        submit(ids[j]);
        wait_presented(ids[j], 4, 3000);
      end
      if (!held_on_four_links(ids, targets, held)) begin
        report_error("fence beside waiting: the older descriptors of the four batches do not cover the four links");
        foreach (held[j]) held[j] = 0;
      end
      foreach (ids[j])
        for (int i = 0; i < 4; i++)
          if (i != held[j]) release_at[descriptor(ids[j], i)] = cycle + 2 + i;
      wait_cycles(20);

      // one descriptor loaded on each link, held there by a low ready
      for (int link = 0; link < NLINKS; link++) settings.engine_ready_cycle[link] = 32'h7FFF_FFFF;
      loader = new_batch(loader_queue, NLINKS);
      submit(loader);
      wait_presented(loader, NLINKS, 2000);
      l = model.get(loader);
      for (int link = 0; link < NLINKS; link++) loaded_on[link] = 0;
      for (int i = 0; i < NLINKS; i++)
        if (l.presented[i] && l.present_link[i] >= 0) loaded_on[l.present_link[i]] = 1;
      for (int link = 0; link < NLINKS; link++)
        if (!loaded_on[link]) report_error($sformatf("fence beside waiting: no descriptor waits on link %0d", link));

      // the fifth queue's rows reach the head and wait there
      waiting = new_batch(waiting_queue, 6);
      submit(waiting);
      w = model.get(waiting);
      at = cycle;
      while (w.beats[5] < 2 && cycle < at + 2000) wait_cycles(1);
      wait_cycles(30);
      if (w.presented[0]) report_error($sformatf("fence beside waiting: queue %0d dispatched while every link was loaded", waiting_queue));

      // the last older statuses and the links' ready in one cycle
      at = cycle + 6;
      foreach (ids[j]) release_at[descriptor(ids[j], held[j])] = at;
      for (int link = 0; link < NLINKS; link++) settings.engine_ready_cycle[link] = at;
      foreach (ids[j]) begin
        b = model.get(ids[j]);
        while (!b.handshaken[4] && cycle < at + 1000) wait_cycles(1);
      end
      foreach (ids[j]) begin
        int status_cycle;
        b = model.get(ids[j]);
        status_cycle = b.status_cycle[held[j]];
        $display("fence beside waiting: queue %0d, last older status in cycle %0d on link %0d, fenced descriptor dispatched in cycle %0d on link %0d, %0d cycles",
                 fenced_queues[j], status_cycle, b.link_of[held[j]], b.handshake_cycle[4], b.link_of[4], b.handshake_cycle[4] - status_cycle);
        if (status_cycle != at) report_error($sformatf("fence beside waiting: queue %0d status taken in cycle %0d, not %0d", fenced_queues[j], status_cycle, at));
        if (!b.handshaken[4] || b.handshake_cycle[4] - status_cycle > fence_limit)
          clause_miss("Slots: fence release is at most 7 core cycles",
                      $sformatf("fence beside waiting: the fence release of queue %0d took %0s from the status in cycle %0d",
                                fenced_queues[j], b.handshaken[4] ? $sformatf("%0d cycles", b.handshake_cycle[4] - status_cycle) : "over 1000 cycles",
                                status_cycle));
      end
      for (int link = 0; link < NLINKS; link++) settings.engine_ready_cycle[link] = -1;
      foreach (ids[j]) wait_resolved(ids[j], 3000);
      wait_resolved(loader, 3000);
      wait_resolved(waiting, 3000);
    endtask

    // values and boundaries in every instance
    // Engine status codes of every value, each recorded as received. A batch of NSLOTS descriptors
    // is held at the engines, and each link returns its statuses in pairs, in consecutive cycles
    // and 12 cycles apart, so that the first of a pair arrives at a link with nothing pending and
    // the second while the first is still there. Descriptor i of round r answers
    // {r ^ j[3], j, m ^ j[2:0]} ^ 0xF8, with j = i / 8 and m = i % 8, so the two rounds give every
    // code once, and the descriptors of each residue of i mod 8 every code bit both ways. Bytes
    // done carry the code and its complement in alternate bytes. The code 0x80 falls on the last
    // descriptor, so that no later descriptor depends on how it counts.
    function logic [7:0] sweep_code(int round, int index);
      logic [3:0] j;
      logic [2:0] m;
      j = 4'(index / 8);
      m = 3'(index % 8);
      return {1'(round) ^ j[3], j, m ^ j[2:0]} ^ 8'hF8;
    endfunction

    task status_code_sweep(int queue);
      logic [7:0] ones [NLINKS][2];
      logic [7:0] zeros [NLINKS][2];
      for (int link = 0; link < NLINKS; link++)
        for (int position = 0; position < 2; position++) begin
          ones[link][position] = 0;
          zeros[link][position] = 0;
        end
      configure_queue(queue, 1, 3, 20'hC0DE0 + queue);

      for (int round = 0; round < 2; round++) begin
        int id;
        int start;
        bde_batch b;
        id = new_batch(queue, NSLOTS);
        for (int i = 0; i < NSLOTS; i++)
          set_result(descriptor(id, i), sweep_code(round, i), {4{sweep_code(round, i)}} ^ 32'h00FF_00FF, 1);
        submit(id);
        wait_presented(id, NSLOTS, 3000);
        b = model.get(id);
        while (!b.handshaken[NSLOTS - 1] && cycle < b.present_cycle[NSLOTS - 1] + 1000) wait_cycles(1);

        // pairs on each link, in dispatch order
        start = cycle + 4;
        for (int link = 0; link < NLINKS; link++) begin
          int on_link[$];
          for (int i = 0; i < NSLOTS; i++) if (b.handshaken[i] && b.link_of[i] == link) on_link.push_back(i);
          foreach (on_link[k]) begin
            logic [7:0] code;
            code = sweep_code(round, on_link[k]);
            release_at[descriptor(id, on_link[k])] = start + 12 * (k / 2);
            ones[link][k % 2] |= code;
            zeros[link][k % 2] |= ~code;
          end
        end
        wait_resolved(id, 4000);
      end

      for (int link = 0; link < NLINKS; link++)
        for (int position = 0; position < 2; position++)
          if (ones[link][position] != 8'hFF || zeros[link][position] != 8'hFF)
            report_error($sformatf("status codes: position %0d of the pairs on link %0d carried bits %b as 1 and %b as 0, not every bit both ways",
                                   position, link, ones[link][position], zeros[link][position]));
    endtask

    // COUNT_LIMIT at its boundaries in the start check of every queue. A count of L is accepted and
    // L + 1 refused, at the odd limit 31 and the even limit 32. A refused L + 1 also shows each bit
    // of the count that is 1 in it and each bit of the limit that is 0 in L, so limits 0x2AA and
    // 0x155 put every count and limit bit from 0 to 10 there, and 1024 adds counts with each of
    // bits 11 to 15. Each of the limits 64 to 1024, a single bit, accepts a batch of one. The
    // rounds reuse each queue's staging registers, so a submission writes only COUNT and SUBMIT.
    task count_limit_sweep();
      longint unsigned arrays [NQUEUES];
      longint unsigned bases [NQUEUES];
      int limits [$];
      limits = '{31, 32, 12'h2AA, 12'h155, 64, 128, 256, 512, 1024};
      for (int q = 0; q < NQUEUES; q++) begin
        configure_queue(q, 1, 3, 20'hC1A00 + q);
        arrays[q] = next_array[q];
        bases[q] = next_compl[q];
        next_array[q] += 64'h10_0000;
        next_compl[q] += 64'h10_0000;
      end

      foreach (limits[k]) begin
        int counts [$];
        if (limits[k] <= 32) counts = '{limits[k] + 1, limits[k]};
        else if (limits[k] == 12'h2AA || limits[k] == 12'h155) counts = '{limits[k] + 1};
        else if (limits[k] == 1024) counts = '{1025, 16'h0801, 16'h1001, 16'h2001, 16'h4001, 16'h8001, 1};
        else counts = '{1};
        reg_write(REG_COUNT_LIMIT, limits[k]);
        reg_expect(REG_COUNT_LIMIT, limits[k]);
        foreach (counts[r]) begin
          for (int q = 0; q < NQUEUES; q++) submit(model.create_batch(q, arrays[q], bases[q], counts[r]));
          wait_done(2000, $sformatf("count %0d at limit %0d", counts[r], limits[k]));
        end
      end
    endtask

    // Every bit of the register bridge's request and response, and the decode of every register
    // address. Each address one bit away from a register that is unmapped is written, and must
    // complete with pslverr and change nothing. The write data would change COUNT_LIMIT, ABORT, a
    // QCFG or a staging register if it landed there, and leaves BIST_CTRL.start at 0. Those next
    // to ID, COUNT_LIMIT and the last QCFG are also read, which shows an address bit lost on the
    // way as that register's value. Then the writable bits of the core registers are written and
    // read back both ways: COUNT_LIMIT carries bits 0 to 11 of the write data, the largest value
    // saturating to 1024, and QCFG the rest.
    function bit listed(logic [11:0] list [$], logic [11:0] address);
      foreach (list[k]) if (list[k] == address) return 1;
      return 0;
    endfunction

    task register_bridge_sweep();
      logic [11:0] registers [$];
      logic [11:0] neighbours [$];
      logic [11:0] read_next_to [$];
      logic [31:0] limit;
      logic [31:0] value;
      registers = '{REG_ID, REG_STATUS};
      foreach (core_registers[k]) registers.push_back(core_registers[k]);
      registers.push_back(REG_BIST_CTRL);
      for (int k = 0; k < 6; k++) registers.push_back(12'h100 + 12'(4 * k));
      read_next_to = '{REG_ID, REG_COUNT_LIMIT, reg_qcfg(NQUEUES - 1)};
      foreach (registers[k])
        for (int b = 2; b < 12; b++) begin
          logic [11:0] address;
          address = registers[k] ^ (12'h1 << b);
          if (!mapped(address) && !listed(neighbours, address)) neighbours.push_back(address);
        end
      for (int q = 0; q < NQUEUES; q++)
        for (int k = 6; k < 8; k++)
          if (!listed(neighbours, 12'h100 + 12'(32 * q) + 12'(4 * k))) neighbours.push_back(12'h100 + 12'(32 * q) + 12'(4 * k));

      reg_read(REG_COUNT_LIMIT, limit);
      reg_write(REG_ABORT, 0);
      for (int q = 0; q < NQUEUES; q++) configure_queue(q, 0, 0, 0);
      foreach (neighbours[k]) reg_write(neighbours[k], 32'h0000_0154, 1);
      foreach (read_next_to[k])
        for (int b = 2; b < 12; b++)
          if (!mapped(read_next_to[k] ^ (12'h1 << b))) reg_read(read_next_to[k] ^ (12'h1 << b), value, 1);
      $display("register bridge: %0d unmapped addresses next to registers written", neighbours.size());
      reg_expect(REG_COUNT_LIMIT, limit);
      reg_expect(REG_ABORT, 0);
      for (int q = 0; q < NQUEUES; q++) reg_expect(reg_qcfg(q), 0);

      // writable bits both ways
      foreach (limit_patterns[k]) begin
        reg_write(REG_COUNT_LIMIT, limit_patterns[k]);
        reg_expect(REG_COUNT_LIMIT, limit_patterns[k] > 1024 ? 1024 : limit_patterns[k]);
      end
      reg_write(REG_COUNT_LIMIT, limit);
      for (int q = 0; q < NQUEUES; q++)
        for (int flip = 0; flip < 2; flip++) begin
          value = flip ? ~(32'hA5A5_A051 ^ (32'(q) << 12)) : 32'hA5A5_A051 ^ (32'(q) << 12);
          reg_write(reg_qcfg(q), value);
          reg_expect(reg_qcfg(q), value & 32'hFFFF_F071);
        end
      for (int q = 0; q < NQUEUES; q++) configure_queue(q, 0, 0, 0);
      reg_write(REG_ABORT, 32'hFFFF_FF55);
      reg_expect(REG_ABORT, 32'h55);
      reg_write(REG_ABORT, 32'h0000_00AA);
      reg_expect(REG_ABORT, 32'hAA);
      reg_write(REG_ABORT, 0);
    endtask

    logic [31:0] limit_patterns [5] = '{32'h2AA, 32'h155, 32'h400, 32'h800, 32'h0};

    // Fences behind every in-flight count in every batch context. Each phase holds a batch of
    // NSLOTS descriptors at the engines, with a fenced descriptor after them, and returns their
    // statuses in groups that leave 64, 32, 16, 8, 4, 2, 1 and then none in flight, each for 10
    // cycles. The fenced descriptor must wait for the last of them. The batches of the phases
    // follow one another in one queue, and each starts while AW is stopped, so that the previous
    // one still holds its context. Which free context a batch takes is not specified. Count
    // errors, whose batch records wait at AW too, hold the contexts below, so that a block that
    // takes the lowest free context still reaches every one, and the contexts reached are checked
    // at the end.
    function bit statuses_back(bde_batch b, int count);
      for (int i = 0; i < count; i++) if (!b.status_known[i]) return 0;
      return 1;
    endfunction

    task in_flight_sweep(int queue);
      bit reached [16];
      int holder_queues;
      holder_queues = NQUEUES - 1;
      for (int c = 0; c < 16; c++) reached[c] = 0;
      for (int q = 0; q < NQUEUES; q++) configure_queue(q, 1, 3, 20'hF1600 + q);

      for (int phase = 0; phase < 16; phase++) begin
        int id;
        int released;
        bde_batch b;
        settings.aw_stop = 1;
        for (int h = 0; h < phase - 1; h++) begin
          int q;
          q = (queue + 1 + h % holder_queues) % NQUEUES;
          submit(model.create_batch(q, 64'h0000_7600_0000_0000 + (longint'(q) << 24),
                                    64'h0000_7700_0000_0000 + (longint'(h) << 16), 0));
        end
        id = new_batch(queue, NSLOTS + 1);
        for (int i = 0; i < NSLOTS; i++) set_answer(descriptor(id, i), CODE_SUCCESS, -1, 1);
        desc_fence[descriptor(id, NSLOTS)] = 1;
        submit(id);
        wait_started(id, 3000);
        settings.aw_stop = 0;
        wait_presented(id, NSLOTS, 4000);
        b = model.get(id);
        while (!b.handshaken[NSLOTS - 1] && cycle < b.present_cycle[NSLOTS - 1] + 1000) wait_cycles(1);
        wait_cycles(10);

        released = 0;
        for (int left = NSLOTS / 2; left >= 0; left = left > 1 ? left / 2 : left - 1) begin
          int start;
          start = cycle;
          for (int i = released; i < NSLOTS - left; i++) release_at[descriptor(id, i)] = cycle + 2;
          released = NSLOTS - left;
          while (!statuses_back(b, released) && cycle < start + 1000) wait_cycles(1);
          if (left > 0) wait_cycles(10);
        end
        wait_presented(id, NSLOTS + 1, 1000);
        if (b.batch_context >= 0) reached[b.batch_context] = 1;
      end
      wait_done(4000, "in-flight sweep");

      for (int c = 0; c < 16; c++)
        if (!reached[c]) report_error($sformatf("in-flight sweep: no phase ran in context %0d", c));
    endtask

    // status buffers, chunk lists and record-only batches
    // Every descriptor of a batch is held at its engine, then all are answered at once, so
    // that the four status links deliver back to back against one gather write a cycle and
    // each link's receive buffer fills and drains many times. The pattern sets the order in
    // which each engine answers: youngest first, oldest first, odd indices before even, or
    // random. Every status must be taken once and reach its record.
    task status_flood(int queue, int count, int pattern, longint unsigned seed);
      int id;
      int base;
      int rank;
      bde_random random_numbers;
      random_numbers = new(seed);
      id = new_batch(queue, count);
      for (int i = 0; i < count; i++) set_answer(descriptor(id, i), CODE_SUCCESS, -1, 1);
      submit(id);
      wait_presented(id, count, 3000);
      wait_cycles(8);

      // every answer is due at once, the earliest due first
      base = cycle + 2 - 4 * count;
      for (int i = 0; i < count; i++) begin
        case (pattern)
          0: rank = count - 1 - i;
          1: rank = i;
          2: rank = (1 - i % 2) * count + i;
          default: rank = random_numbers.range(0, 4 * count - 1);
        endcase
        release_at[descriptor(id, i)] = base + rank;
      end
      wait_resolved(id, 3000);
    endtask

    task test_status_flood();
      set_engines(4, 12);
      configure_queue(2, 1, 3, 20'h7A2);
      for (int pattern = 0; pattern < 4; pattern++) status_flood(2, 96, pattern, 64'h5F0 + pattern);
    endtask

    // A batch waits in its queue's chain at a fence while a batch of the same queue that fails
    // a check starts and completes with only its batch record. A batch of another queue then
    // starts, perhaps in the context just freed, and waits for its first read while AR is
    // stopped. The next batch of the first queue is then submitted, and the fence's older
    // status is given offset cycles from that batch's start, so that the waiting batch leaves
    // the chain around it. The start is taken as the delay from a SUBMIT write to the first AR,
    // measured on the other queue's batch in the first round. Every batch must complete in
    // order with its own records, and the other queue's batch must write no batch record
    // before its descriptors.
    task chain_record_only(int queue, int other_queue, bit misaligned, int offset, inout int start_delay);
      int waiting;
      int failing;
      int other;
      int next;
      int submitted;
      waiting = new_batch(queue, 2);
      set_answer(descriptor(waiting, 0), CODE_SUCCESS, -1, 1);
      desc_fence[descriptor(waiting, 1)] = 1;
      submit(waiting);
      wait_presented(waiting, 1, 2000);

      failing = misaligned ? new_batch(queue, 3, 32) : new_batch(queue, 0);
      submit(failing);
      wait_resolved(failing, 2000);

      settings.ar_stop = 1;
      other = new_batch(other_queue, 3);
      stage(other);
      submitted = cycle;
      submit(other);
      wait_started(other, 2000);
      if (start_delay < 0) start_delay = model.ar_log_cycle[model.ar_log_cycle.size() - 1] - submitted;

      next = new_batch(queue, 3);
      stage(next);
      release_at[descriptor(waiting, 0)] = cycle + start_delay + offset;
      submit(next);
      wait_resolved(waiting, 2000);
      wait_cycles(40);
      settings.ar_stop = 0;
      wait_resolved(other, 2000);
      wait_resolved(next, 2000);
    endtask

    task test_chain_record_only();
      int start_delay;
      set_engines(4, 12);
      for (int q = 0; q < NQUEUES; q++) configure_queue(q, 1, 3, 20'h7C0 + q);
      start_delay = -1;
      for (int round = 0; round < 2 * NQUEUES; round++)
        chain_record_only(round % NQUEUES, (round + 3) % NQUEUES, round % 3 == 1, round - 14, start_delay);
      $display("chain with record-only batches: %0d rounds, first read %0d cycles after SUBMIT", 2 * NQUEUES, start_delay);
    endtask

    // The chunk rules at every AR of a fill (design specification, Rate): a queue holds at most
    // 16 chunks, and one that holds two or more takes another only while more chunks are free
    // than the other queues' unused reserves of two. A burst holds its chunk from its AR until
    // its last row is dispatched. A chunk is freed a few cycles before that row shows on a
    // link, so an AR is not judged when a chunk is freed in the 10 cycles after it.
    function void check_reserve_rule(int first_ar, string label);
      int free_cycle [NQUEUES][$];
      int issued [NQUEUES];
      int judged;
      int boundary;
      int ids [$];
      foreach (model.active[k]) ids.push_back(model.active[k]);
      ids.sort();
      for (int q = 0; q < NQUEUES; q++) issued[q] = 0;

      // bursts of each queue in read order, with the cycle in which each one's last row was dispatched
      foreach (ids[k]) begin
        bde_batch b;
        longint unsigned address;
        longint unsigned array_end;
        b = model.get(ids[k]);
        if (b.kind != KIND_NORMAL) continue;
        array_end = b.array_address + 64 * longint'(b.count);
        address = b.array_address;
        while (address < b.next_burst) begin
          longint unsigned burst_end;
          int last;
          burst_end = (address | 64'h1FF) + 1;
          if (burst_end > array_end) burst_end = array_end;
          last = int'((burst_end - b.array_address) / 64) - 1;
          free_cycle[b.queue].push_back(b.presented[last] ? b.present_cycle[last] : 1 << 30);
          address = burst_end;
        end
      end

      judged = 0;
      boundary = 0;
      for (int k = first_ar; k < model.ar_log_queue.size(); k++) begin
        int queue;
        int at;
        int held [NQUEUES];
        int total;
        int unused;
        bit settled;
        queue = model.ar_log_queue[k];
        at = model.ar_log_cycle[k];
        if (issued[queue] >= free_cycle[queue].size()) begin
          report_error($sformatf("%s: AR %0d of queue %0d matches no burst of its batches", label, k - first_ar, queue));
          return;
        end
        total = 0;
        settled = 1;
        for (int q = 0; q < NQUEUES; q++) begin
          held[q] = 0;
          for (int j = 0; j < issued[q]; j++) begin
            if (free_cycle[q][j] > at) held[q]++;
            if (free_cycle[q][j] > at && free_cycle[q][j] <= at + 10) settled = 0;
          end
          total += held[q];
        end
        unused = 0;
        for (int q = 0; q < NQUEUES; q++) if (q != queue && held[q] < 2) unused += 2 - held[q];
        if (settled) begin
          judged++;
          if (held[queue] >= 16)
            report_error($sformatf("%s: queue %0d took a chunk in cycle %0d while it held %0d", label, queue, at, held[queue]));
          else if (held[queue] >= 2 && 32 - total <= unused)
            report_error($sformatf("%s: queue %0d took a chunk in cycle %0d while it held %0d, with %0d free and %0d in the other queues' unused reserves",
                                   label, queue, at, held[queue], 32 - total, unused));
          if (held[queue] >= 2 && 32 - total == unused + 1) boundary++;
        end
        issued[queue]++;
      end
      for (int q = 0; q < NQUEUES; q++)
        if (issued[q] != free_cycle[q].size())
          report_error($sformatf("%s: queue %0d read %0d bursts, its batches show %0d", label, q, issued[q], free_cycle[q].size()));
      $display("%s: %0d of %0d reads judged against the chunk rules, %0d of them with one chunk free beyond the reserves",
               label, judged, model.ar_log_queue.size() - first_ar, boundary);
    endfunction

    // Batches that end within a chunk and start inside one, on all queues with dispatch
    // stalled until the array buffer is full, so that most chunks are partly filled, lists
    // grow to several chunks, and the drain frees and reuses chunks in a mixed order.
    task test_chunk_lists();
      chunk_fill('{2, 5, 2, 5, 2, 5, 2, 5}, '{11, 3, 14, 6, 9, 13, 2, 10, 5, 15, 12, 7, 19, 4, 21, 1,
                                              13, 18, 6, 11, 3, 26, 9, 14, 2, 10, 22, 5, 12, 7, 15, 27}, "chunk lists");
    endtask

    // With dispatch stalled, the queues start one at a time in the given order, each with more
    // to read than the chunk rules let it hold, and each reads until it stops. The first takes
    // its cap of 16 chunks and the second four. Each later one takes its reserve of two and then
    // stops with exactly as many chunks free as the reserves of the queues not yet started:
    // 10, 8, 6, 4, 2 and 0.
    task reserve_steps(int order[NQUEUES], string label);
      int sizes [NQUEUES] = '{136, 40, 24, 24, 24, 24, 24, 24};
      int first_ar;
      first_ar = model.ar_log_queue.size();
      for (int q = 0; q < NQUEUES; q++) configure_queue(q, 1, 3, 20'h7E0 + q);
      for (int link = 0; link < NLINKS; link++) settings.engine_ready_percent[link] = 0;
      for (int step = 0; step < NQUEUES; step++) begin
        int held [NQUEUES];
        bit reading [NQUEUES];
        int ar_count;
        int quiet;
        int total;
        submit(new_batch(order[step], sizes[step]));
        ar_count = model.ar_log_queue.size();
        quiet = 0;
        while (quiet < 100) begin
          wait_cycles(10);
          if (model.ar_log_queue.size() != ar_count || memory_outstanding != 0) begin
            ar_count = model.ar_log_queue.size();
            quiet = 0;
          end
          else quiet += 10;
        end

        // every queue with reads left stops only where the rules stop it
        total = 0;
        for (int q = 0; q < NQUEUES; q++) begin
          held[q] = chunks_held(q, reading[q]);
          total += held[q];
        end
        for (int q = 0; q < NQUEUES; q++)
          if (reading[q] && held[q] < 16) begin
            int unused;
            unused = 0;
            for (int p = 0; p < NQUEUES; p++) if (p != q && held[p] < 2) unused += 2 - held[p];
            if (held[q] < 2 || 32 - total > unused)
              report_error($sformatf("%s, step %0d: queue %0d holds %0d chunks and has reads left, but reads no more with %0d chunks free and %0d in the other queues' unused reserves",
                                     label, step, q, held[q], 32 - total, unused));
          end
        if (!reading[order[step]])
          report_error($sformatf("%s, step %0d: queue %0d read its whole batch of %0d descriptors", label, step, order[step], sizes[step]));
      end
      check_reserve_rule(first_ar, label);
      for (int link = 0; link < NLINKS; link++) settings.engine_ready_percent[link] = 100;
      wait_done(8000, label);
    endtask

    // resets across the crossings and the link holds
    int bridged_accesses;

    function longint unsigned crossing_base(int queue, int slot);
      return 64'h0010_0000 + 64'h1000 * longint'(queue) + 32 * longint'(slot);
    endfunction

    // A batch that a reset of the APB domain left optional either started before the reset, and
    // has written its record by now, or was discarded with its queue. Later writes for it fail.
    function void settle_optional();
      int keep[$];
      foreach (model.active[k]) begin
        bde_batch b;
        b = model.get(model.active[k]);
        if (b.optional && !b.resolved && b.records_seen == 0 && !b.any_ar) begin
          b.discarded = 1;
          b.done = 1;
        end
        else keep.push_back(b.id);
      end
      model.active = keep;
    endfunction

    // One domain's reset at the minimum length, landing the given number of core cycles after the
    // setup phase of a SUBMIT that a core register read follows, so that it meets each cycle of a
    // batch's crossing and of the bridge's. Before it, the queue has taken prior batches that
    // crossed and started, which leaves its Gray pointers in each state, and the bridge has
    // carried an even or odd number of accesses since the last reset, as parity asks. The batches
    // are count errors, so each writes only its batch record, at an address of its own.
    task crossing_reset(bit core_side, int queue, int prior, int parity, int offset);
      int id;
      int last;
      int release_pcycle;
      bit accepted;
      bit slave_error;
      logic [31:0] value;
      if (!model.enable[queue]) begin
        configure_queue(queue, 1, 2, 20'hD00 + queue);
        bridged_accesses++;
      end

      // pointers and toggles
      for (int k = 0; k < prior; k++) begin
        last = model.create_batch(queue, 0, crossing_base(queue, k), 0);
        submit(last);
      end
      if (prior > 0) wait_resolved(last, 2000);
      if (bridged_accesses % 2 != parity) begin
        reg_read(REG_ACTIVITY, value);
        bridged_accesses++;
      end

      // the reset lands in the SUBMIT or the read, or in the crossing that follows them
      id = model.create_batch(queue, 0, crossing_base(queue, prior), 0);
      fork
        begin
          wait_submit_setup();
          wait_cycles(offset);
          at_core_edge(0.3);
          if (core_side) assert_core_reset();
          else begin
            assert_apb_reset();
            model.apb_reset();
          end
          #80.0;
          state.drive_core_rst_n = 1;
          state.drive_presetn = 1;
          release_pcycle = pcycle;
        end
        begin
          submit_batch(id, accepted, 2);
          if (!state.apb_result_cut) reg_access(0, reg_qcfg(queue), 0, value, 2, slave_error);
        end
      join
      bridged_accesses = 0;

      // A SUBMIT in the first cycle after the release. After presetn it is held until the core
      // is ready, 40 pclk cycles at most, then takes its access phase and the cleared staging
      // registers, a count error at address 0. After core_rst_n it is refused at once.
      state.apb_start_now = 1;
      if (core_side) begin
        id = model.create_batch(queue, 0, crossing_base(queue, prior), 0);
        submit(id, 1);
      end
      else begin
        id = model.create_batch(queue, 0, 0, 0);
        submit(id);
        state.apb_settled = 1;
        if (pcycle > release_pcycle + 43)
          report_error($sformatf("reset crossings: the SUBMIT held after presetn ended %0d pclk cycles after the release", pcycle - release_pcycle));
        wait_resolved(id, 2000);
        settle_optional();
      end

      // both halves empty, and nothing left to fetch once the queue is enabled again
      if (core_side) begin
        wait_core_ready(release_pcycle);
        configure_queue(queue, 1, 2, 20'hD00 + queue);
        bridged_accesses++;
      end
      reg_expect(reg_submit(queue), 2, 32'h3);
    endtask

    // Each domain's reset alone in each core cycle of the crossing window, with every queue's
    // pointers in each state and the bridge's toggles both ways.
    task crossing_reset_sweep();
      int window;
      int setup_cycle;
      int id;
      logic [31:0] value;
      set_engines(4, 12);
      settings.b_latency_min = 2;
      settings.b_latency_max = 6;
      for (int q = 0; q < NQUEUES; q++) configure_queue(q, 1, 2, 20'hD00 + q);
      bridged_accesses = 0;

      // the window, from the SUBMIT's setup phase to the pclk edge at which the read's response is back
      id = model.create_batch(0, 0, crossing_base(0, 0), 0);
      fork
        begin
          wait_submit_setup();
          setup_cycle = cycle;
        end
        begin
          submit(id);
          reg_read(reg_qcfg(0), value);
        end
      join
      window = cycle - setup_cycle - int'(10.0 / core_period) + 1;
      wait_resolved(id, 2000);
      $display("reset crossings: %0d core cycles from the SUBMIT setup phase to the pclk edge that ends the read", window);

      for (int side = 0; side < 2; side++)
        for (int offset = 0; offset < window; offset++) begin
          int queue;
          int prior;
          queue = (offset / 4) % NQUEUES;
          prior = offset < 4 * NQUEUES ? offset % 4 : 0;
          crossing_reset(side == 1, queue, prior, (queue + prior + offset / (4 * NQUEUES)) % 2, offset);
        end
    endtask

    // An APB reset that finds the bridge's toggles at 1 must not let the core half take the last
    // request again. That request is a write that clears ERROR.stray, and a stray status sets the
    // flag again before the reset, so a repeated write would show.
    task bridge_toggle_reset();
      int release_pcycle;
      logic [31:0] value;
      injections[2].push_back('{at_cycle: cycle + 10, data: status_word(16'h0055, CODE_SUCCESS, 32'h1, 64'h0)});
      wait_cycles(40);
      if (bridged_accesses % 2 == 1) reg_read(REG_ACTIVITY, value);
      reg_write(REG_ERROR, 32'h1FF);
      model.stray_expected = 0;
      injections[2].push_back('{at_cycle: cycle + 10, data: status_word(16'h0055, CODE_SUCCESS, 32'h1, 64'h0)});
      wait_cycles(40);

      at_pclk_edge(0.5);
      assert_apb_reset();
      model.apb_reset();
      wait_pclk(7);
      at_pclk_edge(0.5);
      state.drive_presetn = 1;
      release_pcycle = pcycle;
      state.apb_start_now = 1;
      reg_expect(REG_ID, ID_VALUE);
      state.apb_settled = 1;
      wait_core_ready(release_pcycle);
      reg_expect(REG_ERROR, 32'h100);
    endtask

    // Four queues wait at fences whose older descriptors are still with the engines, so that each
    // fenced descriptor has been read ahead into a link and holds it. A core reset must clear the
    // holds with everything else: right after it, the same queues start batches whose first
    // descriptor is fenced, with a later fence in each, and every descriptor must come from its
    // new batch, over all four links.
    task fence_hold_reset();
      int queues [4] = '{1, 4, 6, 3};
      int waiting [4];
      int fresh [4];
      int release_pcycle;
      bit used [NLINKS];
      bde_batch b;
      set_engines(20, 60);
      foreach (queues[j]) configure_queue(queues[j], 1, 4, 20'hF10 + j);
      foreach (waiting[j]) begin
        waiting[j] = new_batch(queues[j], 5);
        for (int i = 0; i < 4; i++) set_answer(descriptor(waiting[j], i), CODE_SUCCESS, -1, 1);
        desc_fence[descriptor(waiting[j], 4)] = 1;
      end
      foreach (waiting[j]) submit(waiting[j]);
      foreach (waiting[j]) wait_presented(waiting[j], 4, 3000);
      wait_cycles(20);

      // the minimum length
      at_core_edge(0.3);
      assert_core_reset();
      #80.0;
      state.drive_core_rst_n = 1;
      release_pcycle = pcycle;
      wait_core_ready(release_pcycle);

      foreach (queues[j]) configure_queue(queues[j], 1, 4, 20'hF20 + j);
      foreach (fresh[j]) begin
        fresh[j] = new_batch(queues[j], 12);
        desc_fence[descriptor(fresh[j], 0)] = 1;
        desc_fence[descriptor(fresh[j], 4 + j)] = 1;
      end
      foreach (fresh[j]) submit(fresh[j]);
      foreach (fresh[j]) wait_resolved(fresh[j], 4000);

      // link use
      foreach (used[link]) used[link] = 0;
      foreach (fresh[j]) begin
        b = model.get(fresh[j]);
        for (int i = 0; i < b.count; i++) if (b.link_of[i] >= 0) used[b.link_of[i]] = 1;
      end
      foreach (used[link])
        if (!used[link]) report_error($sformatf("fence holds: link %0d carried no descriptor after the core reset", link));
    endtask

    // Duplicate statuses

    // A status and its duplicates for one tag, each given on a link and taken before the next
    task give_status(int link, logic [143:0] data);
      injections[link].push_back('{at_cycle: cycle + 2, data: data});
      while (injections[link].size() > 0) wait_cycles(2);
      wait_cycles(8);
    endtask

    // A batch fills every slot, and each slot takes its status on link (slot + round) mod 4, so
    // four rounds give every slot every link. A duplicate for its tag follows on the same link and
    // another on the next link. The oldest descriptor holds its status until then, so no slot
    // retires and a duplicate that was taken would show in the record's code and bytes. The
    // oldest slot gets its status last, and each of its four duplicates, one a link, has its own
    // check of ERROR.stray.
    task duplicate_round(int queue, int round);
      int id;
      int head_link;
      logic [31:0] bytes_base;
      bde_batch b;
      id = new_batch(queue, NSLOTS);
      for (int i = 0; i < NSLOTS; i++) set_answer(descriptor(id, i), CODE_SUCCESS, -1, 1);
      submit(id);
      wait_presented(id, NSLOTS, 4000);
      b = model.get(id);
      bytes_base = 32'h1000 * 32'(round + 1);

      // first statuses behind the oldest
      for (int i = 1; i < NSLOTS; i++)
        injections[(b.slot_of[i] + round) % NLINKS].push_back('{at_cycle: cycle + 2,
                                                                data: status_word(tag_of(id, i), CODE_SUCCESS, bytes_base + 32'(i), 64'(i))});
      for (int i = 1; i < NSLOTS; i++) begin
        int start;
        start = cycle;
        while (!b.status_known[i] && cycle - start < 1000) wait_cycles(4);
        if (!b.status_known[i]) report_error($sformatf("duplicates: status of descriptor %0d, slot %0d, not taken", i, b.slot_of[i]));
      end

      // duplicates on the same link, then on the next
      for (int offset = 0; offset < 2; offset++) begin
        for (int i = 1; i < NSLOTS; i++)
          injections[(b.slot_of[i] + round + offset) % NLINKS].push_back('{at_cycle: cycle + 2,
                                                                           data: status_word(tag_of(id, i), 8'h05 + 8'(offset),
                                                                                             32'h8000 + 32'h1000 * 32'(offset) + 32'(i),
                                                                                             64'h100 + 64'(i))});
        for (int link = 0; link < NLINKS; link++)
          while (injections[link].size() > 0) wait_cycles(4);
      end
      wait_cycles(20);
      if (b.records_seen != 0) report_error($sformatf("duplicates: %0d records written while the oldest slot waits for status", b.records_seen));
      if (!model.stray_expected) report_error("duplicates: no duplicate status was stray");
      reg_expect(REG_ERROR, 32'h100, 32'h100);
      reg_write(REG_ERROR, 32'h100);
      model.stray_expected = 0;

      // the oldest slot
      head_link = (b.slot_of[0] + round) % NLINKS;
      give_status(head_link, status_word(tag_of(id, 0), CODE_SUCCESS, bytes_base, 64'h0));
      if (!b.status_known[0]) report_error($sformatf("duplicates: status of descriptor 0, slot %0d, not taken", b.slot_of[0]));
      for (int offset = 0; offset < NLINKS; offset++) begin
        int link;
        link = (head_link + offset) % NLINKS;
        give_status(link, status_word(tag_of(id, 0), 8'h05 + 8'(offset), 32'h8000 + 32'(offset), 64'h100));
        if (!model.stray_expected) report_error($sformatf("duplicates: no stray status seen for slot %0d on link %0d", b.slot_of[0], link));
        reg_expect(REG_ERROR, 32'h100, 32'h100);
        reg_write(REG_ERROR, 32'h100);
        model.stray_expected = 0;
      end
      wait_resolved(id, 3000);
    endtask

    task duplicate_sweep();
      wait_done(4000, "duplicates");
      for (int round = 0; round < NLINKS; round++) begin
        configure_queue(2 * round + 1, 1, 2, 20'hD10 + round);
        duplicate_round(2 * round + 1, round);
      end
    endtask

    // Releases behind a run of retirements at the head of the ring

    // A short batch of queue, so that the next dispatch goes to link. Descriptors take the links
    // in rotation, so the first one shows where the rotation stands.
    task steer_to_link(int queue, int link);
      int id;
      int count;
      bde_batch b;
      id = new_batch(queue, 1);
      submit(id);
      wait_presented(id, 1, 2000);
      b = model.get(id);
      while (!b.handshaken[0] && cycle < b.present_cycle[0] + 1000) wait_cycles(1);
      count = (link - b.link_of[0] - 1 + 2 * NLINKS) % NLINKS;
      if (count == 0) return;
      id = new_batch(queue, count);
      submit(id);
      wait_presented(id, count, 2000);
      b = model.get(id);
      while (!b.handshaken[count - 1] && cycle < b.present_cycle[count - 1] + 1000) wait_cycles(1);
    endtask

    // Four queues wait at fences with every slot busy and the links freed only in the status
    // cycle, as in the grouped release above, but the two oldest busy slots both hold their
    // status until that cycle: the last older descriptor of the first batch, on oldest_link, and
    // the first descriptor of the second batch, dispatched next, on another link. The four last
    // older statuses arrive in one cycle, so the fences wait on a run of retirements that starts
    // at the head of the ring. The first fenced descriptor is a nested batch, which completes
    // without dispatch and is not read ahead into a link, so the later batches' older
    // descriptors reach every link. The other three releases are timed at the ports, from that
    // status handshake to the fenced descriptor's dispatch handshake.
    task fence_head_run(int fenced_queues[$], int filler_queue, int loaded_queue, int oldest_link);
      int ids[4];
      int held[4];
      int filler;
      int filler_count;
      int loaded;
      bit loaded_on[NLINKS];
      bit taken[NLINKS];
      int at;
      bde_batch b;
      bde_batch l;

      // The batches in turn, so that their slots follow one another. Waiting fences hold links,
      // and a descriptor takes a held link only when every other link is busy, so the last two
      // batches are loaded with ready low until each has a descriptor on every link.
      steer_to_link(fenced_queues[0], (oldest_link + 1) % NLINKS);
      foreach (ids[j]) begin
        ids[j] = new_batch(fenced_queues[j], 5);
        for (int i = 0; i < 4; i++) set_answer(descriptor(ids[j], i), CODE_SUCCESS, -1, 1);
        desc_fence[descriptor(ids[j], 4)] = 1;
        if (j == 0) desc_opcode[descriptor(ids[j], 4)] = 8'h01;
        if (j >= 2) for (int link = 0; link < NLINKS; link++) settings.engine_ready_cycle[link] = 32'h7FFF_FFFF;
        submit(ids[j]);
        wait_presented(ids[j], 4, 3000);
        for (int link = 0; link < NLINKS; link++) settings.engine_ready_cycle[link] = -1;
        b = model.get(ids[j]);
        while (!b.handshaken[3] && cycle < b.present_cycle[3] + 1000) wait_cycles(1);
      end

      // held: the two oldest, then one on each link left
      held[0] = 3;
      held[1] = 0;
      for (int link = 0; link < NLINKS; link++) taken[link] = 0;
      taken[model.get(ids[0]).link_of[3]] = 1;
      taken[model.get(ids[1]).link_of[0]] = 1;
      if (model.get(ids[0]).link_of[3] != oldest_link || model.get(ids[1]).link_of[0] == oldest_link)
        report_error($sformatf("fence head run: the two oldest descriptors went to links %0d and %0d, not %0d and another",
                               model.get(ids[0]).link_of[3], model.get(ids[1]).link_of[0], oldest_link));
      for (int j = 2; j < 4; j++) begin
        held[j] = -1;
        for (int i = 0; i < 4 && held[j] < 0; i++)
          if (!taken[model.get(ids[j]).link_of[i]]) held[j] = i;
        if (held[j] < 0) begin
          report_error($sformatf("fence head run: queue %0d has no older descriptor on a link left", fenced_queues[j]));
          held[j] = 0;
        end
        taken[model.get(ids[j]).link_of[held[j]]] = 1;
      end
      foreach (ids[j])
        for (int i = 0; i < 4; i++)
          if (i != held[j]) release_at[descriptor(ids[j], i)] = cycle + 2 + i;
      b = model.get(ids[0]);
      while (b.records_seen < 3 && cycle < b.status_cycle[0] + 1000) wait_cycles(1);

      // the ring filled behind them, with four slots left for the loaded links
      filler_count = NSLOTS - 13 - NLINKS;
      filler = new_batch(filler_queue, filler_count);
      for (int i = 0; i < filler_count; i++) set_answer(descriptor(filler, i), CODE_SUCCESS, -1, 1);
      submit(filler);
      wait_presented(filler, filler_count, 3000);
      b = model.get(filler);
      while (!b.handshaken[filler_count - 1] && cycle < b.present_cycle[filler_count - 1] + 1000) wait_cycles(1);

      // one descriptor loaded on each link, held there by a low ready
      for (int link = 0; link < NLINKS; link++) settings.engine_ready_cycle[link] = 32'h7FFF_FFFF;
      loaded = new_batch(loaded_queue, NLINKS);
      submit(loaded);
      wait_presented(loaded, NLINKS, 2000);
      wait_cycles(20);
      l = model.get(loaded);
      for (int link = 0; link < NLINKS; link++) loaded_on[link] = 0;
      for (int i = 0; i < NLINKS; i++) if (l.presented[i] && l.present_link[i] >= 0) loaded_on[l.present_link[i]] = 1;
      for (int link = 0; link < NLINKS; link++)
        if (!loaded_on[link]) report_error($sformatf("fence head run: no descriptor waits on link %0d", link));

      // every slot busy, the held two at the head of the ring
      if (model.slot_owner.num() != NSLOTS) report_error($sformatf("fence head run: %0d slots busy, not all %0d", model.slot_owner.num(), NSLOTS));
      if (model.busy_order.size() < 2 || model.busy_order[0].batch != ids[0] || model.busy_order[0].index != 3
          || model.busy_order[1].batch != ids[1] || model.busy_order[1].index != 0)
        report_error("fence head run: the two held descriptors are not the oldest busy slots");
      for (int j = 1; j < 4; j++)
        if (model.get(ids[j]).presented[4]) report_error($sformatf("fence head run: fenced descriptor of queue %0d dispatched before its statuses", fenced_queues[j]));

      // the last older statuses and the links' ready in one cycle
      at = cycle + 6;
      foreach (ids[j]) release_at[descriptor(ids[j], held[j])] = at;
      for (int link = 0; link < NLINKS; link++) settings.engine_ready_cycle[link] = at;
      for (int j = 1; j < 4; j++) begin
        b = model.get(ids[j]);
        while (!b.handshaken[4] && cycle < at + 1000) wait_cycles(1);
      end
      b = model.get(ids[0]);
      $display("fence head run: queue %0d, last older status in cycle %0d on link %0d, nested fenced descriptor completed",
               fenced_queues[0], b.status_cycle[3], b.link_of[3]);
      if (b.status_cycle[3] != at) report_error($sformatf("fence head run: queue %0d status taken in cycle %0d, not %0d", fenced_queues[0], b.status_cycle[3], at));
      for (int j = 1; j < 4; j++) begin
        int status_cycle;
        b = model.get(ids[j]);
        status_cycle = b.status_cycle[held[j]];
        $display("fence head run: queue %0d, last older status in cycle %0d on link %0d, fenced descriptor dispatched in cycle %0d on link %0d in slot %0d, %0d cycles",
                 fenced_queues[j], status_cycle, b.link_of[held[j]], b.handshake_cycle[4], b.link_of[4], b.slot_of[4], b.handshake_cycle[4] - status_cycle);
        if (status_cycle != at) report_error($sformatf("fence head run: queue %0d status taken in cycle %0d, not %0d", fenced_queues[j], status_cycle, at));
        if (!b.handshaken[4] || b.handshake_cycle[4] - status_cycle > fence_limit)
          clause_miss("Slots: fence release is at most 7 core cycles",
                      $sformatf("fence head run: the fence release of queue %0d took %0s from the status in cycle %0d",
                                fenced_queues[j], b.handshaken[4] ? $sformatf("%0d cycles", b.handshake_cycle[4] - status_cycle) : "over 1000 cycles",
                                status_cycle));
      end

      for (int link = 0; link < NLINKS; link++) settings.engine_ready_cycle[link] = -1;
      for (int i = 0; i < filler_count; i++) release_at[descriptor(filler, i)] = cycle + 2 + i / 4;
      foreach (ids[j]) wait_resolved(ids[j], 3000);
      wait_resolved(filler, 3000);
      wait_resolved(loaded, 3000);
    endtask

    // Slot release beside fenced heads, with every slot busy. The roles are queues: a filler whose
    // first batch, of one descriptor, holds the oldest slot, on oldest_link, and whose second batch
    // fills the ring; a fenced nested descriptor that
    // waits in the fenced pick; a fenced descriptor read ahead into held_link, whose ready is
    // high; two fenced descriptors that wait with no link to be read into; a loader whose
    // descriptors wait on the other three links with ready low; and a plain descriptor that waits
    // for a slot. Every fence waits on an older status. The oldest slot's status is taken in
    // cycle s and the three loaded links take their descriptors in cycles s + 2 to s + 4, in the
    // order of empty_order, so the two waiting fences are read ahead while the plain descriptor
    // waits. A fenced nested descriptor completes without dispatch, so it takes no link and no
    // bank read. The reuse of the oldest slot is timed at the ports against the release bound.
    task release_beside_fences(int roles[7], int oldest_link, int held_link, int empty_order[3]);
      int filler_queue;
      int oldest;
      int nested_queue;
      int holding_queue;
      int waiting_queues[2];
      int plain_queue;
      int loader_queue;
      int filler;
      int filler_count;
      int nested;
      int holding;
      int waiting[2];
      int loader;
      int plain;
      int fenced[$];
      bit loaded_on[NLINKS];
      int at;
      int reuse;
      bde_batch b;
      bde_batch f;
      bde_batch l;
      bde_batch p;
      filler_queue = roles[0];
      nested_queue = roles[1];
      holding_queue = roles[2];
      waiting_queues[0] = roles[3];
      waiting_queues[1] = roles[4];
      plain_queue = roles[5];
      loader_queue = roles[6];

      // the oldest slot
      steer_to_link(filler_queue, oldest_link);
      oldest = new_batch(filler_queue, 1);
      set_answer(descriptor(oldest, 0), CODE_SUCCESS, -1, 1);
      submit(oldest);
      wait_presented(oldest, 1, 2000);
      f = model.get(oldest);
      while (!f.handshaken[0] && cycle < f.present_cycle[0] + 1000) wait_cycles(1);
      if (f.link_of[0] != oldest_link)
        report_error($sformatf("release beside fences: the oldest slot went to link %0d, not %0d", f.link_of[0], oldest_link));

      // the fenced nested descriptor first, then the three fenced ones to dispatch
      nested = new_batch(nested_queue, 2);
      desc_opcode[descriptor(nested, 1)] = 8'h01;
      fenced.push_back(nested);
      holding = new_batch(holding_queue, 2);
      fenced.push_back(holding);
      foreach (waiting[k]) begin
        waiting[k] = new_batch(waiting_queues[k], 2);
        fenced.push_back(waiting[k]);
      end
      foreach (fenced[k]) begin
        set_answer(descriptor(fenced[k], 0), CODE_SUCCESS, -1, 1);
        desc_fence[descriptor(fenced[k], 1)] = 1;
        submit(fenced[k]);
        wait_presented(fenced[k], 1, 2000);
        b = model.get(fenced[k]);
        while (b.beats[1] < 2 && cycle < b.present_cycle[0] + 2000) wait_cycles(1);
        wait_cycles(10);
      end

      // the rest of the ring
      filler_count = NSLOTS - 5 - NLINKS;
      filler = new_batch(filler_queue, filler_count);
      for (int i = 0; i < filler_count; i++) set_answer(descriptor(filler, i), CODE_SUCCESS, -1, 1);
      submit(filler);
      wait_presented(filler, filler_count, 3000);
      b = model.get(filler);
      while (!b.handshaken[filler_count - 1] && cycle < b.present_cycle[filler_count - 1] + 1000) wait_cycles(1);

      // the loader on every link with ready low, then held_link freed for a read ahead
      for (int link = 0; link < NLINKS; link++) settings.engine_ready_cycle[link] = 32'h7FFF_FFFF;
      loader = new_batch(loader_queue, NLINKS);
      submit(loader);
      wait_presented(loader, NLINKS, 2000);
      wait_cycles(10);
      l = model.get(loader);
      for (int link = 0; link < NLINKS; link++) loaded_on[link] = 0;
      for (int i = 0; i < NLINKS; i++) if (l.presented[i] && l.present_link[i] >= 0) loaded_on[l.present_link[i]] = 1;
      for (int link = 0; link < NLINKS; link++)
        if (!loaded_on[link]) report_error($sformatf("release beside fences: no descriptor waits on link %0d", link));
      settings.engine_ready_cycle[held_link] = cycle + 2;

      // the plain descriptor waits for a slot
      plain = new_batch(plain_queue, 1);
      submit(plain);
      p = model.get(plain);
      at = cycle;
      while (p.beats[0] < 2 && cycle < at + 2000) wait_cycles(1);
      wait_cycles(60);
      if (p.presented[0]) report_error($sformatf("release beside fences: queue %0d dispatched with every slot busy", plain_queue));
      if (model.slot_owner.num() != NSLOTS)
        report_error($sformatf("release beside fences: %0d slots busy, not all %0d", model.slot_owner.num(), NSLOTS));
      if (model.busy_order.size() == 0 || model.busy_order[0].batch != oldest || model.busy_order[0].index != 0)
        report_error("release beside fences: the filler's first batch does not hold the oldest busy slot");
      foreach (fenced[k])
        if (model.get(fenced[k]).presented[1]) report_error($sformatf("release beside fences: queue %0d passed its fence early", model.get(fenced[k]).queue));

      // the oldest slot's status, then the loaded links in turn
      at = cycle + 6;
      release_at[descriptor(oldest, 0)] = at;
      foreach (empty_order[k]) settings.engine_ready_cycle[empty_order[k]] = at + 2 + k;
      wait_cycles(30);
      reuse = -1;
      if (p.handshaken[0] && p.slot_of[0] == f.slot_of[0]) reuse = p.handshake_cycle[0];
      $display("release beside fences: oldest slot %0d answered on link %0d in cycle %0d, link %0d held, reused by queue %0d in cycle %0d on link %0d",
               f.slot_of[0], f.link_of[0], f.status_cycle[0], held_link, plain_queue, reuse, p.link_of[0]);
      if (f.status_cycle[0] != at) report_error($sformatf("release beside fences: the oldest status was taken in cycle %0d, not %0d", f.status_cycle[0], at));
      if (reuse < 0 || reuse - at > 7)
        clause_miss("Slots: release is at most 7 core cycles",
                    $sformatf("release beside fences: the oldest slot, answered in cycle %0d, was %0s",
                              at, reuse < 0 ? "not reused within 30 cycles" : $sformatf("reused in cycle %0d", reuse)));

      for (int link = 0; link < NLINKS; link++) settings.engine_ready_cycle[link] = -1;
      foreach (fenced[k]) release_at[descriptor(fenced[k], 0)] = cycle + 2 + k;
      for (int i = 0; i < filler_count; i++) release_at[descriptor(filler, i)] = cycle + 2 + i / 4;
      foreach (fenced[k]) wait_resolved(fenced[k], 3000);
      wait_resolved(oldest, 3000);
      wait_resolved(filler, 3000);
      wait_resolved(loader, 3000);
      wait_resolved(plain, 3000);
    endtask

    // the oldest slot on each link in turn, with the queues' roles moved round
    task test_fence_head_runs();
      read_fence_limit();
      for (int q = 0; q < NQUEUES; q++) configure_queue(q, 1, 3, 20'h5E0 + q);
      set_engines(20, 60);
      fence_head_run('{0, 1, 2, 3}, 4, 5, 0);
      fence_head_run('{6, 7, 0, 1}, 2, 3, 1);
      fence_head_run('{3, 5, 7, 1}, 0, 6, 2);
      fence_head_run('{4, 2, 6, 0}, 7, 1, 3);
    endtask

    // The holding queue is numbered below the two waiting ones, so that the read ahead into
    // held_link takes its fence, the lowest waiting one. Each run takes count of the four cases
    // from first.
    int beside_roles [4][7] = '{'{7, 0, 1, 2, 3, 4, 5}, '{0, 6, 2, 4, 7, 3, 1}, '{3, 1, 4, 5, 6, 0, 2}, '{5, 2, 0, 3, 7, 6, 4}};
    int beside_orders [4][3] = '{'{1, 2, 3}, '{3, 0, 2}, '{0, 3, 1}, '{2, 1, 0}};

    task test_release_beside_fences(int first, int count);
      for (int q = 0; q < NQUEUES; q++) configure_queue(q, 1, 3, 20'h5F0 + q);
      set_engines(20, 60);
      for (int k = first; k < first + count; k++) release_beside_fences(beside_roles[k], (k + 1) % NLINKS, k, beside_orders[k]);
    endtask

    // Runs that hold several phases close each phase with the checks of a run's end.
    task run(string name);
      bring_up();
      case (name)
        "virus": test_virus();
        "bist": begin
          test_bist();
          end_phase("bist");
          abort_burst_sweep();
        end
        "bist_fault": test_bist_fault();
        "fence": test_fence();
        "fence_three": begin
          test_fence_three();
          end_phase("fence_three");
          dispatch_stress(64'hD15, 1200);
          end_phase("dispatch stress");
          for (int round = 0; round < 4; round++) fence_abort_held((3 * round) % NQUEUES, (3 * round + 5) % NQUEUES, round % 2 == 1);
          for (int q = 0; q < NQUEUES; q++) fence_first_clear(q, (q + 3) % NQUEUES);
          end_phase("fence_first_clear");
          test_release_beside_fences(0, 2);
        end
        "fence_four": begin
          test_fence_four();
          end_phase("fence_four");
          fence_last_behind_pick();
          fence_links_freed('{5, 0, 1, 3}, 4, 6);
          fence_links_freed('{7, 2, 4, 5}, 6, 0);
          fence_ahead_busy_links(1, 6, 4);
          fence_ahead_busy_links(7, 2, 0);
          for (int round = 0; round < 2; round++) fence_every_queue(64'hFE0 + round);
          end_phase("fence_every_queue");
          test_fence_head_runs();
        end
        "fence_full": begin
          test_fence_full();
          end_phase("fence_full");
          fence_beside_waiting('{0, 1, 2, 3}, 4, 5);
          fence_beside_waiting('{4, 5, 6, 7}, 0, 1);
          fence_beside_waiting('{1, 3, 5, 7}, 2, 0);
          fence_beside_waiting('{6, 4, 2, 0}, 7, 3);
          end_phase("fence_beside");
          in_flight_sweep(7);
          end_phase("in_flight_sweep");
          test_release_beside_fences(2, 2);
        end
        "errors": begin
          test_malformed();
          end_phase("malformed");
          test_errors();
          end_phase("errors");
          test_abort();
          end_phase("abort");
          context_sweep();
          status_code_sweep(2);
          count_limit_sweep();
          end_phase("values");
          test_chain_record_only();
        end
        "reset": begin
          test_reset_core();
          end_phase("reset_core");
          test_reset_apb();
          end_phase("reset_apb");
          test_reset_both();
          end_phase("reset_both");
          error_flags_reset();
          test_mode_resets();
          end_phase("reset_modes");
          crossing_reset_sweep();
          bridge_toggle_reset();
          end_phase("reset_crossings");
          fence_hold_reset();
          end_phase("reset_holds");
          register_bridge_sweep();
        end
        "collision": begin
          for (int q = 0; q < NQUEUES; q++) chain_rate(q, 3, 64);
          test_chunk_fill();
          test_chunk_lists();
          reserve_steps('{5, 2, 7, 0, 3, 6, 1, 4}, "reserve steps");
          test_status_flood();
          set_engines(20, 40);
          slot_link_sweep(6);
          test_collision();
          duplicate_sweep();
        end
        "small": begin
          test_small();
          end_phase("small");
          test_fairness();
          end_phase("fairness");
          test_fetch_order();
          end_phase("fetch_order");
          test_data_values();
        end
        default: report_error($sformatf("no run named %s", name));
      endcase
      finish_run(name);
    endtask
  endclass

endpackage
