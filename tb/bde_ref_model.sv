`timescale 1ns/1ps

// Reference model and scoreboard of the Gardon-BDE testbench
package bde_ref_pkg;

  localparam int NSLOTS = 128;
  localparam int NQUEUES = 8;
  localparam int NLINKS = 4;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_COUNT_LIMIT = 12'h010;
  localparam logic [11:0] REG_ABORT = 12'h014;
  localparam logic [11:0] REG_ABORT_DONE = 12'h018;
  localparam logic [11:0] REG_ERROR = 12'h01C;
  localparam logic [11:0] REG_BIST_CTRL = 12'h020;
  localparam logic [11:0] REG_BIST_STATUS = 12'h024;
  localparam logic [11:0] REG_ACTIVITY = 12'h028;
  localparam logic [31:0] ID_VALUE = 32'h4244_0001;

  function automatic logic [11:0] reg_array_lo(int queue); return 12'h100 + 12'(32 * queue); endfunction
  function automatic logic [11:0] reg_array_hi(int queue); return 12'h104 + 12'(32 * queue); endfunction
  function automatic logic [11:0] reg_compl_lo(int queue); return 12'h108 + 12'(32 * queue); endfunction
  function automatic logic [11:0] reg_compl_hi(int queue); return 12'h10C + 12'(32 * queue); endfunction
  function automatic logic [11:0] reg_count(int queue); return 12'h110 + 12'(32 * queue); endfunction
  function automatic logic [11:0] reg_submit(int queue); return 12'h114 + 12'(32 * queue); endfunction
  function automatic logic [11:0] reg_qcfg(int queue); return 12'h200 + 12'(4 * queue); endfunction

  function automatic bit apb_side(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return word == REG_ID || word == REG_STATUS || (word >= 12'h100 && word < 12'h200);
  endfunction

  function automatic bit mapped(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word <= REG_STATUS) return 1;
    if (word >= REG_COUNT_LIMIT && word <= REG_ACTIVITY) return 1;
    if (word >= 12'h100 && word < 12'h200) return word[4:0] <= 5'h14;
    if (word >= 12'h200 && word < 12'h220) return 1;
    return 0;
  endfunction

  // status codes
  localparam logic [7:0] CODE_SUCCESS = 8'h01;
  localparam logic [7:0] CODE_NOT_EXECUTED = 8'h80;
  localparam logic [7:0] CODE_NESTED = 8'h81;
  localparam logic [7:0] CODE_READ_ERROR = 8'h82;
  localparam logic [7:0] BATCH_SUCCESS = 8'h01;
  localparam logic [7:0] BATCH_FAILED = 8'h02;
  localparam logic [7:0] BATCH_ABORTED = 8'h03;
  localparam logic [7:0] BATCH_COUNT_ERROR = 8'h04;
  localparam logic [7:0] BATCH_ALIGN_ERROR = 8'h05;

  localparam int KIND_NORMAL = 0;
  localparam int KIND_COUNT_ERROR = 1;
  localparam int KIND_ALIGN_ERROR = 2;

  localparam byte CLASS_DISPATCH = 0;
  localparam byte CLASS_READ_ERROR = 1;
  localparam byte CLASS_NESTED = 2;

  // free-running cycle counts, advanced on the falling edges so that every
  // process sampling on a rising edge sees the same value
  int cycle = 0;
  int pcycle = 0;
  real core_period = 1.176;

  // Bench state that the runs write from class code sits in objects: a task that
  // writes a package variable twice can lose the first write as a dead store.
  class bde_bench_state;
    bit drive_core_rst_n;
    bit drive_presetn;
    bit drive_test_mode;
    bit monitor_on;
    bit core_up;
    bit core_down;
    bit apb_settled;
    bit apb_start_now;
    logic [31:0] staged[8][5];

    // APB requests, served one at a time by the top
    bit apb_request;
    bit apb_access;
    bit apb_request_write;
    logic [11:0] apb_request_address;
    logic [31:0] apb_request_data;
    int apb_request_expect;
    logic [31:0] apb_result_data;
    bit apb_result_error;
    bit apb_result_cut;

    // a status presented from the first cycle after core_rst_n is released
    int release_inject_cycle[4];
    logic [143:0] release_inject_data[4];

    function new();
      drive_core_rst_n = 0;
      drive_presetn = 0;
      drive_test_mode = 0;
      monitor_on = 0;
      core_up = 0;
      core_down = 0;
      apb_settled = 0;
      apb_start_now = 0;
      for (int q = 0; q < 8; q++)
        for (int k = 0; k < 5; k++) staged[q][k] = 0;
      apb_request = 0;
      apb_access = 0;
      apb_request_write = 0;
      apb_request_address = 0;
      apb_request_data = 0;
      apb_request_expect = 0;
      apb_result_data = 0;
      apb_result_error = 0;
      apb_result_cut = 0;
      for (int link = 0; link < 4; link++) begin
        release_inject_cycle[link] = -1;
        release_inject_data[link] = 0;
      end
    endfunction
  endclass

  bde_bench_state state = new;

  // written by the top and the models
  int link_status_cycle[4] = '{default: -1};
  int submit_setup_count = 0;
  int memory_outstanding = 0;

  // errors of the run
  int error_count = 0;
  bit trace = 0;
  int error_limit = 20;
  bit quiet = 0;

  function automatic void report_error(string text);
    error_count++;
    $display("ERROR at cycle %0d (%0.1f ns): %s", cycle, $realtime, text);
    if (error_count >= error_limit) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // A miss of a rule of the interface specification: the error, then a line that names the rule.
  function automatic void report_clause(string clause, string detail);
    report_error(detail);
    $display("BENCH FAIL %s (Gardon-BDE interface specification, %s)", detail, clause);
  endfunction

  // pseudo-random numbers
  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  class bde_random;
    longint unsigned state;
    function new(longint unsigned seed);
      state = seed;
    endfunction
    function longint unsigned next();
      state = state + 64'h9E37_79B9_7F4A_7C15;
      return mix64(state);
    endfunction
    // uniform in [low, high]
    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % longint'(high - low + 1));
    endfunction
    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // memory contents
  // Every descriptor carries its own address in bits 127:64, so the engines and the
  // scoreboard can tell which array entry a dispatched descriptor came from.
  byte unsigned desc_opcode[longint unsigned];
  bit desc_fence[longint unsigned];
  logic [1:0] read_error[longint unsigned];
  logic [1:0] write_error[longint unsigned];
  int b_hold[longint unsigned];         // extra cycles before the B of a write to this address

  function automatic logic [7:0] default_opcode(longint unsigned address);
    longint unsigned h;
    h = mix64(address ^ 64'h5151);
    return 8'h10 | 8'(h[3:0]) | (h[4] ? 8'h40 : 8'h00);
  endfunction

  function automatic logic [255:0] beat_data(longint unsigned address);
    logic [255:0] beat;
    longint unsigned descriptor;
    descriptor = address & ~64'h3F;
    for (int k = 0; k < 4; k++)
      beat[64*k +: 64] = mix64(address ^ (64'(k) << 60) ^ 64'hA5A5_0000);
    if (address[5] == 1'b0) begin
      beat[7:0] = desc_opcode.exists(descriptor) ? desc_opcode[descriptor] : default_opcode(descriptor);
      beat[8] = desc_fence.exists(descriptor) ? desc_fence[descriptor] : 1'b0;
      beat[127:64] = descriptor;
    end
    return beat;
  endfunction

  function automatic logic [511:0] descriptor_data(longint unsigned descriptor);
    return {beat_data(descriptor + 32), beat_data(descriptor)};
  endfunction

  // engine answers
  typedef struct {
    logic [7:0] code;
    logic [31:0] bytes_done;
    logic [63:0] fault_address;
    int delay;          // cycles from dispatch handshake to status handshake, -1 for the link's own
    bit hold;           // wait for release_at
  } answer_t;

  answer_t answer_override[longint unsigned];
  int release_at[longint unsigned];

  function automatic answer_t engine_answer(longint unsigned descriptor);
    answer_t answer;
    longint unsigned h;
    if (answer_override.exists(descriptor)) return answer_override[descriptor];
    h = mix64(descriptor ^ 64'h00E1_71E5);
    answer.code = CODE_SUCCESS;
    answer.bytes_done = {8'h00, h[23:0]};
    answer.fault_address = mix64(h);
    answer.delay = -1;
    answer.hold = 0;
    return answer;
  endfunction

  function automatic void set_answer(longint unsigned descriptor, logic [7:0] code, int delay, bit hold);
    answer_t answer;
    answer = engine_answer(descriptor);
    answer.code = code;
    answer.delay = delay;
    answer.hold = hold;
    answer_override[descriptor] = answer;
  endfunction

  // injected statuses, presented by the engine models at a given cycle
  typedef struct {
    int at_cycle;
    logic [143:0] data;
  } injection_t;

  injection_t injections[NLINKS][$];

  // model settings, held in an object: the runs change them from class code, and
  // writes through a handle are never dropped as dead stores
  class bde_settings;
    int engine_delay_min[NLINKS];
    int engine_delay_max[NLINKS];
    int engine_ready_percent[NLINKS];
    int engine_ready_cycle[NLINKS];   // ready low before this cycle and high from it, -1 for the percentage
    bit engine_stop[NLINKS];
    int ar_ready_delay;           // cycles of arvalid before arready, -1 for random
    bit ar_stop;
    int r_latency_min;
    int r_latency_max;
    int r_gap_percent;
    int aw_ready_percent;
    int w_ready_percent;
    bit aw_stop;
    bit w_stop;
    int b_latency_min;
    int b_latency_max;

    function new();
      for (int link = 0; link < NLINKS; link++) begin
        engine_delay_min[link] = 20;
        engine_delay_max[link] = 60;
        engine_ready_percent[link] = 100;
        engine_ready_cycle[link] = -1;
        engine_stop[link] = 0;
      end
      ar_ready_delay = 0;
      ar_stop = 0;
      r_latency_min = 10;
      r_latency_max = 40;
      r_gap_percent = 0;
      aw_ready_percent = 100;
      w_ready_percent = 100;
      aw_stop = 0;
      w_stop = 0;
      b_latency_min = 4;
      b_latency_max = 30;
    endfunction
  endclass

  bde_settings settings = new;

  // one submitted batch
  class bde_batch;
    int id;
    int queue;
    longint unsigned array_address;
    longint unsigned compl_base;
    int count;
    int pasid;
    int kind;
    longint unsigned record_address;

    bit accepted;
    bit refused;
    bit resolved;                 // batch record written
    bit done;                     // B of the batch record returned
    bit discarded;                // a reset dropped it: nothing more may be written
    bit optional;                 // a reset may have dropped it before it started
    bit abort_allowed;            // an abort covered it
    bit abort_zero;               // submitted while the abort was set
    bit started_possible;         // its queue was enabled while it was pending
    int submit_cycle;

    byte dclass[];
    bit fence[];
    bit presented[];
    int present_cycle[];
    int present_link[];
    bit handshaken[];
    int handshake_cycle[];
    int slot_of[];
    int link_of[];
    bit status_known[];
    logic [7:0] code[];
    logic [31:0] bytes_done[];
    logic [63:0] fault_address[];
    int status_cycle[];
    int record_written[];
    int prior_batch[];
    int prior_index[];
    int beats[];
    int arrive_cycle[];

    int last_presented;
    int records_seen;
    longint unsigned bytes_sum;
    int failed_sum;
    int b_seen;
    int last_b_cycle;
    int batch_context;
    int first_record_seq;
    int last_record_seq;
    bit any_ar;
    longint unsigned next_burst;
    int outstanding_ar;

    int fail_cursor;
    int fail_index;
    int noexec_start;
    int record_cycle;
    int done_cycle;
    int last_beat_cycle;
    logic [63:0] record_bytes_moved;

    function new(int id, int queue, longint unsigned array_address, longint unsigned compl_base, int count,
                 int pasid, int limit);
      this.id = id;
      this.queue = queue;
      this.array_address = array_address;
      this.compl_base = compl_base;
      this.count = count;
      this.pasid = pasid;
      if (count == 0 || count > limit) kind = KIND_COUNT_ERROR;
      else if (array_address[5:0] != 0) kind = KIND_ALIGN_ERROR;
      else kind = KIND_NORMAL;
      record_address = (count >= 1 && count <= limit) ? compl_base + 32 * longint'(count) : compl_base;
      accepted = 0;
      refused = 0;
      resolved = 0;
      done = 0;
      discarded = 0;
      optional = 0;
      abort_allowed = 0;
      abort_zero = 0;
      started_possible = 0;
      submit_cycle = 0;
      last_presented = -1;
      records_seen = 0;
      bytes_sum = 0;
      failed_sum = 0;
      b_seen = 0;
      last_b_cycle = -1;
      batch_context = -1;
      first_record_seq = -1;
      last_record_seq = -1;
      any_ar = 0;
      next_burst = array_address;
      outstanding_ar = 0;
      fail_cursor = 0;
      fail_index = count + 1;
      noexec_start = -1;
      record_cycle = -1;
      done_cycle = -1;
      last_beat_cycle = -1;
      record_bytes_moved = 0;
      if (kind == KIND_NORMAL) begin
        dclass = new[count];
        fence = new[count];
        presented = new[count];
        present_cycle = new[count];
        present_link = new[count];
        handshaken = new[count];
        handshake_cycle = new[count];
        slot_of = new[count];
        link_of = new[count];
        status_known = new[count];
        code = new[count];
        bytes_done = new[count];
        fault_address = new[count];
        status_cycle = new[count];
        record_written = new[count];
        prior_batch = new[count];
        prior_index = new[count];
        beats = new[count];
        arrive_cycle = new[count];
        for (int i = 0; i < count; i++) begin
          presented[i] = 0;
          present_cycle[i] = 0;
          present_link[i] = -1;
          handshaken[i] = 0;
          handshake_cycle[i] = -1;
          slot_of[i] = -1;
          link_of[i] = -1;
          status_known[i] = 0;
          code[i] = 0;
          bytes_done[i] = 0;
          fault_address[i] = 0;
          status_cycle[i] = 0;
          record_written[i] = -1;
          prior_batch[i] = -1;
          prior_index[i] = -1;
          beats[i] = 0;
          arrive_cycle[i] = 0;
          dclass[i] = CLASS_DISPATCH;
          fence[i] = 0;
        end
      end
    endfunction

    function longint unsigned descriptor_address(int index);
      return array_address + 64 * longint'(index);
    endfunction

    // static class of each descriptor, from memory contents and read errors as set at submission
    function void classify();
      if (kind != KIND_NORMAL) return;
      for (int i = 0; i < count; i++) begin
        longint unsigned d;
        logic [255:0] beat;
        d = descriptor_address(i);
        beat = beat_data(d);
        fence[i] = beat[8];
        if ((read_error.exists(d) && read_error[d][1]) || (read_error.exists(d + 32) && read_error[d + 32][1]))
          dclass[i] = CLASS_READ_ERROR;
        else if (beat[7:0] == 8'h01) dclass[i] = CLASS_NESTED;
        else dclass[i] = CLASS_DISPATCH;
      end
    endfunction

    // A fence bit counts unless a beat of its descriptor had a read error. A fenced
    // nested batch waits at its fence like any other fenced descriptor.
    function bit fenced(int index);
      return fence[index] && dclass[index] != CLASS_READ_ERROR;
    endfunction

    // Find where "not executed" starts: the first fence with a failure before it.
    // Stops at the first descriptor whose outcome is not known yet.
    function void advance();
      while (noexec_start < 0 && fail_cursor < count) begin
        int k;
        k = fail_cursor;
        if (fenced(k) && fail_index < k) begin
          noexec_start = k;
          break;
        end
        if (dclass[k] != CLASS_DISPATCH) begin
          if (fail_index > k) fail_index = k;
          fail_cursor++;
          continue;
        end
        if (status_known[k]) begin
          if (code[k] != CODE_SUCCESS && fail_index > k) fail_index = k;
          fail_cursor++;
          continue;
        end
        break;
      end
      if (noexec_start < 0 && fail_cursor >= count) noexec_start = count;
    endfunction

    function int next_dispatch_index(int after);
      for (int j = after + 1; j < count; j++)
        if (dclass[j] == CLASS_DISPATCH) return j;
      return count;
    endfunction
  endclass

  typedef struct {
    longint unsigned address;
    logic [19:0] user;
    int at_cycle;
  } aw_t;

  typedef struct {
    logic [255:0] data;
    int at_cycle;
  } w_t;

  typedef struct {
    int batch;          // -1 for a write that matched nothing
    bit batch_record;
    int queue;
  } pending_b_t;

  typedef struct {
    int batch;
    longint unsigned address;
    int beats;
    int beats_done;
  } burst_t;

  typedef struct {
    int batch;
    int index;
  } ref_t;

  typedef struct {
    int slot;
    int batch;
    int index;
    int start;
    bit fence_release;
    int ready_mask;
    bit write_ready;
  } release_check_t;

  class bde_ref_model;
    bde_batch batches[$];
    int active[$];

    int pasid[NQUEUES];
    bit enable[NQUEUES];
    bit enable_pending[NQUEUES];
    int priority_level[NQUEUES];
    bit abort[NQUEUES];
    int abort_cycle[NQUEUES];
    int disable_cycle[NQUEUES];
    int count_limit;

    ref_t waiting[int];
    ref_t slot_owner[int];
    ref_t last_dispatched[int];
    int context_owner[16];
    ref_t busy_order[$];

    aw_t aw_queue[$];
    w_t w_queue[$];
    pending_b_t b_queue[$];
    burst_t bursts[$];
    int outstanding_writes[NQUEUES];
    int last_clean_cycle[NQUEUES];
    int record_seq;

    bit stray_expected;
    bit [7:0] write_error_expected;

    int dispatch_cycles[$];
    int record_cycles[$];
    int ar_log_queue[$];
    int ar_log_cycle[$];
    int dispatch_total;
    int record_total;
    int batch_record_total;
    int ar_total;
    int max_busy;
    int release_worst;
    int release_started;
    int release_count;
    int fence_release_worst;
    int fence_release_count;

    // +status_late=N takes each status as returned N cycles after its handshake, only for the check of tag reuse,
    // so that a run can be shown to fail on a tag reused too early
    int status_late;

    release_check_t release_checks[$];

    function new();
      if (!$value$plusargs("status_late=%d", status_late)) status_late = 0;
      if (status_late < 0) begin
        report_error($sformatf("+status_late=%0d: a status may only be taken as late, not early", status_late));
        status_late = 0;
      end
      reset_all();
    endfunction

    function void reset_all();
      batches.delete();
      active.delete();
      for (int q = 0; q < NQUEUES; q++) begin
        pasid[q] = 0;
        enable[q] = 0;
        enable_pending[q] = 0;
        priority_level[q] = 0;
        abort[q] = 0;
        abort_cycle[q] = 0;
        disable_cycle[q] = 0;
        outstanding_writes[q] = 0;
        last_clean_cycle[q] = 0;
      end
      count_limit = 1024;
      stray_expected = 0;
      write_error_expected = 0;
      dispatch_total = 0;
      record_total = 0;
      batch_record_total = 0;
      ar_total = 0;
      max_busy = 0;
      release_worst = 0;
      release_started = 0;
      release_count = 0;
      fence_release_worst = 0;
      fence_release_count = 0;
      record_seq = 0;
      clear_core_state();
    endfunction

    // everything that core_rst_n clears
    function void clear_core_state();
      waiting.delete();
      slot_owner.delete();
      last_dispatched.delete();
      busy_order.delete();
      for (int c = 0; c < 16; c++) context_owner[c] = -1;
      aw_queue.delete();
      w_queue.delete();
      b_queue.delete();
      bursts.delete();
      release_checks.delete();
      for (int q = 0; q < NQUEUES; q++) outstanding_writes[q] = 0;
    endfunction

    function bde_batch get(int id);
      return batches[id];
    endfunction

    // submission
    function int create_batch(int queue, longint unsigned array_address, longint unsigned compl_base, int count);
      bde_batch b;
      b = new(batches.size(), queue, array_address, compl_base, count, pasid[queue], count_limit);
      if (trace) $display("%0d: batch %0d queue %0d array %h completion %h count %0d", cycle, b.id, queue, array_address, compl_base, count);
      batches.push_back(b);
      return b.id;
    endfunction

    function void submit_started(int id);
      bde_batch b;
      b = batches[id];
      b.classify();
      b.submit_cycle = cycle;
      b.accepted = 1;
      b.started_possible = enable[b.queue];
      // the block may write the batch record of a batch that meets a set abort before the SUBMIT access ends
      if (abort[b.queue]) begin
        b.abort_allowed = 1;
        b.abort_zero = 1;
      end
      active.push_back(id);
    endfunction

    function void submit_finished(int id, bit refused);
      bde_batch b;
      b = batches[id];
      if (refused) begin
        b.refused = 1;
        b.accepted = 0;
        if (b.any_ar || b.records_seen > 0 || b.resolved) report_error($sformatf("batch %0d refused but already seen at the ports", id));
        remove_active(id);
        return;
      end
      if (abort[b.queue]) begin
        b.abort_allowed = 1;
        b.abort_zero = 1;
      end
    endfunction

    function void remove_active(int id);
      foreach (active[k])
        if (active[k] == id) begin
          active.delete(k);
          return;
        end
    endfunction

    // A register write may take effect in any cycle of its access, so what it allows
    // starts with the access and what it forbids starts when it completes.
    function void write_started(logic [11:0] word, logic [31:0] value);
      if (word >= 12'h200 && word < 12'h220 && value[0]) enable_pending[word[4:2]] = 1;
      if (word == REG_ABORT)
        for (int q = 0; q < NQUEUES; q++)
          if (value[q])
            foreach (active[k])
              if (batches[active[k]].queue == q) batches[active[k]].abort_allowed = 1;
    endfunction

    function void write_ended();
      for (int q = 0; q < NQUEUES; q++) enable_pending[q] = 0;
    endfunction

    // register writes as they complete at the APB port
    function void set_qcfg(int queue, logic [31:0] value);
      bit was_enabled;
      was_enabled = enable[queue];
      enable[queue] = value[0];
      priority_level[queue] = value[6:4];
      pasid[queue] = value[31:12];
      if (was_enabled && !value[0]) disable_cycle[queue] = cycle;
      if (value[0])
        foreach (active[k])
          if (batches[active[k]].queue == queue) batches[active[k]].started_possible = 1;
    endfunction

    function void set_abort(logic [7:0] mask);
      for (int q = 0; q < NQUEUES; q++) begin
        if (mask[q] && !abort[q]) begin
          abort[q] = 1;
          abort_cycle[q] = cycle;
          foreach (active[k])
            if (batches[active[k]].queue == q) batches[active[k]].abort_allowed = 1;
        end
        if (!mask[q]) abort[q] = 0;
      end
    endfunction

    function void set_count_limit(int value);
      count_limit = value;
    endfunction

    // resets
    function void core_reset();
      if (trace) $display("%0d: core reset", cycle);
      foreach (active[k]) begin
        bde_batch b;
        b = batches[active[k]];
        if (!b.resolved) b.discarded = 1;
        b.done = 1;
      end
      active.delete();
      for (int q = 0; q < NQUEUES; q++) begin
        enable[q] = 0;
        priority_level[q] = 0;
        pasid[q] = 0;
        abort[q] = 0;
      end
      count_limit = 1024;
      stray_expected = 0;
      write_error_expected = 0;
      clear_core_state();
    endfunction

    // presetn alone: waiting batches are dropped, started ones run to completion
    function void apb_reset();
      int keep[$];
      foreach (active[k]) begin
        bde_batch b;
        b = batches[active[k]];
        if (b.resolved || b.any_ar) keep.push_back(b.id);
        else if (!b.started_possible) begin
          b.discarded = 1;
          b.done = 1;
        end
        else begin
          b.optional = 1;
          keep.push_back(b.id);
        end
      end
      active = keep;
    endfunction

    // lookups
    function int batch_of_descriptor(longint unsigned address);
      foreach (active[k]) begin
        bde_batch b;
        b = batches[active[k]];
        if (b.kind == KIND_NORMAL && address >= b.array_address && address < b.array_address + 64 * longint'(b.count))
          return b.id;
      end
      return -1;
    endfunction

    function int batch_of_record(longint unsigned address);
      foreach (active[k]) begin
        bde_batch b;
        b = batches[active[k]];
        if (b.kind == KIND_COUNT_ERROR) begin
          if (address == b.compl_base) return b.id;
        end
        else if (address >= b.compl_base && address <= b.compl_base + 32 * longint'(b.count))
          return b.id;
      end
      return -1;
    endfunction

    // AR channel
    function void on_ar_present(longint unsigned address, int len, logic [19:0] user);
      int id;
      bde_batch b;
      longint unsigned boundary;
      longint unsigned burst_end;
      longint unsigned array_end;
      int beats;
      if (trace) $display("%0d: AR %h len %0d user %h", cycle, address, len, user);
      if (address[4:0] != 0) report_error($sformatf("AR address %h not 32-byte aligned", address));
      if (len > 15) report_error($sformatf("AR length %0d over 15", len));
      if ((address >> 12) != ((address + 32 * longint'(len + 1) - 1) >> 12))
        report_error($sformatf("AR burst at %h of %0d beats crosses 4 KB", address, len + 1));
      if ((address >> 9) != ((address + 32 * longint'(len + 1) - 1) >> 9))
        report_error($sformatf("AR burst at %h of %0d beats crosses 512 bytes", address, len + 1));
      id = batch_of_descriptor(address);
      if (id < 0) begin
        report_error($sformatf("AR at %h matches no batch", address));
        return;
      end
      b = batches[id];
      if (user != 20'(b.pasid)) report_error($sformatf("AR at %h: aruser %h, queue %0d PASID %h", address, user, b.queue, b.pasid));
      if (b.discarded) report_error($sformatf("AR for discarded batch %0d", id));
      if (b.resolved)
        report_clause("Abort: an aborted batch's batch record is written only after the last beat of every burst that the batch issued",
                      $sformatf("batch %0d: AR at %h after its batch record", id, address));
      if (abort[b.queue] && cycle > abort_cycle[b.queue])
        report_error($sformatf("AR for queue %0d after its abort was set", b.queue));
      if (b.abort_zero) report_error($sformatf("AR for batch %0d submitted while its queue was aborted", id));
      if (!enable[b.queue] && !enable_pending[b.queue]) report_error($sformatf("AR for disabled queue %0d", b.queue));
      foreach (active[k]) begin
        bde_batch older;
        older = batches[active[k]];
        if (older.id < id && older.queue == b.queue && older.kind == KIND_NORMAL && !older.abort_allowed &&
            older.next_burst < older.array_address + 64 * longint'(older.count))
          report_error($sformatf("queue %0d: batch %0d read before batch %0d, submitted earlier, was read", b.queue, id, older.id));
      end
      if (!b.any_ar) begin
        int holding;
        holding = 0;
        foreach (active[k])
          if (active[k] != id && !batches[active[k]].done &&
              (batches[active[k]].any_ar || batches[active[k]].records_seen > 0 || batches[active[k]].resolved))
            holding++;
        if (holding >= 16) report_error($sformatf("batch %0d started while %0d batches held contexts", id, holding));
      end
      if (address != b.next_burst) begin
        report_error($sformatf("batch %0d: AR at %h, expected %h", id, address, b.next_burst));
        return;
      end
      boundary = (address | 64'h1FF) + 1;
      array_end = b.array_address + 64 * longint'(b.count);
      burst_end = boundary < array_end ? boundary : array_end;
      beats = int'((burst_end - address) / 32);
      if (len + 1 != beats) report_error($sformatf("batch %0d: AR at %h has %0d beats, expected %0d", id, address, len + 1, beats));
      b.next_burst = address + 32 * longint'(len + 1);
      b.any_ar = 1;
      ar_log_queue.push_back(b.queue);
      ar_log_cycle.push_back(cycle);
    endfunction

    function void on_ar_handshake(longint unsigned address, int len);
      burst_t burst;
      int id;
      id = batch_of_descriptor(address);
      burst.batch = id;
      burst.address = address;
      burst.beats = len + 1;
      burst.beats_done = 0;
      bursts.push_back(burst);
      ar_total++;
      if (id >= 0) batches[id].outstanding_ar++;
    endfunction

    function void on_r_beat(logic [1:0] resp, bit last);
      burst_t burst;
      longint unsigned address;
      if (bursts.size() == 0) begin
        report_error("R beat with no burst outstanding");
        return;
      end
      burst = bursts[0];
      address = burst.address + 32 * longint'(burst.beats_done);
      if (burst.batch >= 0) begin
        bde_batch b;
        int index;
        b = batches[burst.batch];
        if (b.resolved)
          report_clause("Abort: an aborted batch's batch record is written only after the last beat of every burst that the batch issued",
                        $sformatf("batch %0d: R beat at %h after its batch record, written in cycle %0d", b.id, address, b.record_cycle));
        b.last_beat_cycle = cycle;
        index = int'((address - b.array_address) / 64);
        if (index >= 0 && index < b.count) begin
          b.beats[index]++;
          b.arrive_cycle[index] = cycle;
        end
      end
      burst.beats_done++;
      if (last != (burst.beats_done == burst.beats)) report_error("rlast does not match the burst length");
      if (burst.beats_done == burst.beats) begin
        if (burst.batch >= 0) batches[burst.batch].outstanding_ar--;
        void'(bursts.pop_front());
      end
      else bursts[0] = burst;
    endfunction

    // dispatch links
    function void on_dispatch_present(int link, logic [527:0] data);
      longint unsigned d;
      int id;
      int index;
      int slot;
      int ctx;
      bde_batch b;
      logic [511:0] expected;
      d = data[127:64];
      id = batch_of_descriptor(d);
      if (id < 0) begin
        report_error($sformatf("link %0d dispatched a descriptor from %h, which is in no active batch", link, d));
        return;
      end
      b = batches[id];
      index = int'((d - b.array_address) / 64);
      slot = int'(data[519:512]);
      ctx = int'(data[523:520]);
      if (d[5:0] != 0) report_error($sformatf("link %0d: descriptor address field %h not aligned", link, d));
      expected = descriptor_data(d);
      expected[51:32] = 20'(b.pasid);
      if (data[511:0] !== expected)
        report_error($sformatf("link %0d: batch %0d descriptor %0d data differs from memory with the queue's PASID", link, id, index));
      if (data[527:524] != 0) report_error($sformatf("link %0d: tag bits 15:12 are %h", link, data[527:524]));
      if (slot >= NSLOTS) report_error($sformatf("link %0d: slot %0d out of range", link, slot));
      if (b.discarded) report_error($sformatf("link %0d: dispatch of discarded batch %0d", link, id));
      if (abort[b.queue] && cycle > abort_cycle[b.queue])
        report_error($sformatf("link %0d: batch %0d descriptor %0d dispatched after the abort of queue %0d", link, id, index, b.queue));
      if (b.abort_zero) report_error($sformatf("link %0d: dispatch from batch %0d submitted while aborted", link, id));
      if (b.presented[index]) begin
        report_error($sformatf("link %0d: batch %0d descriptor %0d dispatched twice", link, id, index));
        return;
      end
      if (index != b.next_dispatch_index(b.last_presented))
        report_error($sformatf("link %0d: batch %0d descriptor %0d dispatched, expected %0d next", link, id, index,
                               b.next_dispatch_index(b.last_presented)));
      if (b.dclass[index] != CLASS_DISPATCH)
        report_error($sformatf("link %0d: batch %0d descriptor %0d dispatched though it must complete without dispatch", link, id, index));
      b.advance();
      if (b.fence[index]) begin
        if (b.fail_cursor < index)
          report_error($sformatf("link %0d: fenced descriptor %0d of batch %0d dispatched before descriptor %0d completed",
                                 link, index, id, b.fail_cursor));
        else if (b.fail_index < index)
          report_error($sformatf("link %0d: fenced descriptor %0d of batch %0d dispatched after descriptor %0d failed",
                                 link, index, id, b.fail_index));
      end
      else if (b.noexec_start >= 0 && b.noexec_start <= index)
        report_error($sformatf("link %0d: descriptor %0d of batch %0d dispatched after fence %0d was not executed",
                               link, index, id, b.noexec_start));
      // every descriptor older than the latest fence before this one has completed
      for (int k = index - 1; k >= 0; k--)
        if (b.fenced(k)) begin
          if (b.fail_cursor < k)
            report_error($sformatf("link %0d: batch %0d descriptor %0d dispatched before descriptor %0d, older than fence %0d, completed",
                                   link, id, index, b.fail_cursor, k));
          break;
        end
      if (b.beats[index] != 2) report_error($sformatf("link %0d: batch %0d descriptor %0d dispatched before both beats arrived", link, id, index));
      // The previous holder's record may still be in the writer's output stage, so only its status is awaited.
      if (last_dispatched.exists(slot)) begin
        ref_t holder;
        bde_batch previous;
        holder = last_dispatched[slot];
        previous = batches[holder.batch];
        if (!previous.status_known[holder.index] || previous.status_cycle[holder.index] + status_late >= cycle)
          report_clause("Slots: a tag is reused only after the status of its previous holder has returned",
                        $sformatf("link %0d: slot %0d reused before the status of its previous holder, batch %0d descriptor %0d, had returned (%0s)",
                                  link, slot, holder.batch, holder.index,
                                  previous.status_known[holder.index] ?
                                    $sformatf("taken in cycle %0d%0s", previous.status_cycle[holder.index],
                                              status_late > 0 ? $sformatf(", counted %0d cycles later", status_late) : "") :
                                    "not taken"));
      end
      if (context_owner[ctx] >= 0 && context_owner[ctx] != id)
        report_error($sformatf("link %0d: context %0d of batch %0d also used by batch %0d", link, ctx, context_owner[ctx], id));
      if (b.batch_context >= 0 && b.batch_context != ctx)
        report_error($sformatf("link %0d: batch %0d moved from context %0d to %0d", link, id, b.batch_context, ctx));
      context_owner[ctx] = id;
      b.batch_context = ctx;
      slot_owner[slot] = '{batch: id, index: index};
      if (last_dispatched.exists(slot)) begin
        b.prior_batch[index] = last_dispatched[slot].batch;
        b.prior_index[index] = last_dispatched[slot].index;
      end
      last_dispatched[slot] = '{batch: id, index: index};
      b.slot_of[index] = slot;
      busy_order.push_back('{batch: id, index: index});
      if (slot_owner.num() > max_busy) max_busy = slot_owner.num();
      if (slot_owner.num() > NSLOTS) report_error($sformatf("%0d dispatched descriptors hold slots", slot_owner.num()));
      b.presented[index] = 1;
      b.present_cycle[index] = cycle;
      b.present_link[index] = link;
      b.last_presented = index;
    endfunction

    function void on_dispatch_handshake(int link, logic [527:0] data);
      int id;
      int index;
      int tag;
      longint unsigned d;
      if (trace) $display("%0d: dispatch link %0d descriptor %h tag %h", cycle, link, data[127:64], data[527:512]);
      d = data[127:64];
      tag = int'(data[527:512]);
      id = batch_of_descriptor(d);
      dispatch_total++;
      dispatch_cycles.push_back(cycle);
      if (id < 0) return;
      index = int'((d - batches[id].array_address) / 64);
      if (waiting.exists(tag))
        report_error($sformatf("link %0d: tag %h dispatched while it waits for status", link, tag));
      waiting[tag] = '{batch: id, index: index};
      batches[id].handshaken[index] = 1;
      batches[id].handshake_cycle[index] = cycle;
      batches[id].link_of[index] = link;
      foreach (release_checks[k])
        if (release_checks[k].slot == (tag & 'hFF) || (release_checks[k].fence_release &&
            release_checks[k].batch == id && release_checks[k].index == index)) begin
          int latency;
          latency = cycle - release_checks[k].start;
          if (release_checks[k].fence_release) begin
            fence_release_count++;
            if (latency > fence_release_worst) fence_release_worst = latency;
          end
          else begin
            release_count++;
            if (latency > release_worst) release_worst = latency;
          end
          release_checks.delete(k);
          break;
        end
    endfunction

    // status links
    function void on_status(int link, logic [143:0] data);
      int tag;
      ref_t r;
      bde_batch b;
      if (trace) $display("%0d: status link %0d tag %h code %h", cycle, link, data[15:0], data[23:16]);
      tag = int'(data[15:0]);
      if (!waiting.exists(tag)) begin
        stray_expected = 1;
        return;
      end
      r = waiting[tag];
      waiting.delete(tag);
      b = batches[r.batch];
      b.status_known[r.index] = 1;
      b.code[r.index] = data[23:16];
      b.bytes_done[r.index] = data[63:32];
      b.fault_address[r.index] = data[127:64];
      b.status_cycle[r.index] = cycle;
      start_release_checks(r, tag & 'hFF);
    endfunction

    // write channel
    function void on_aw(longint unsigned address, logic [19:0] user);
      int id;
      aw_queue.push_back('{address: address, user: user, at_cycle: cycle});
      id = batch_of_record(address);
      if (id >= 0) outstanding_writes[batches[id].queue]++;
      pair_writes();
    endfunction

    function void on_w(logic [255:0] data);
      w_queue.push_back('{data: data, at_cycle: cycle});
      pair_writes();
    endfunction

    function void pair_writes();
      while (aw_queue.size() > 0 && w_queue.size() > 0) begin
        aw_t aw;
        w_t w;
        aw = aw_queue.pop_front();
        w = w_queue.pop_front();
        process_write(aw, w);
      end
    endfunction

    function void process_write(aw_t aw, w_t w);
      int id;
      bde_batch b;
      pending_b_t pending;
      int first_cycle;
      if (trace) $display("%0d: write %h record %h", cycle, aw.address, w.data[159:0]);
      first_cycle = aw.at_cycle < w.at_cycle ? aw.at_cycle : w.at_cycle;
      if (aw.address[4:0] != 0) report_error($sformatf("AW address %h not 32-byte aligned", aw.address));
      id = batch_of_record(aw.address);
      pending.batch = id;
      pending.batch_record = 0;
      pending.queue = -1;
      if (id < 0) begin
        report_error($sformatf("write to %h matches no pending batch (record %h)", aw.address, w.data[63:0]));
        b_queue.push_back(pending);
        return;
      end
      b = batches[id];
      pending.queue = b.queue;
      if (aw.user != 20'(b.pasid)) report_error($sformatf("AW at %h: awuser %h, PASID %h", aw.address, aw.user, b.pasid));
      if (b.discarded) report_error($sformatf("write for batch %0d after a reset discarded it", id));
      if (b.resolved) report_error($sformatf("write to %h after the batch record of batch %0d", aw.address, id));
      if (w.data[15:8] == 8'h00) process_descriptor_record(b, aw, w);
      else if (w.data[15:8] == 8'h01) begin
        pending.batch_record = 1;
        process_batch_record(b, aw, w, first_cycle);
      end
      else report_error($sformatf("write to %h has record type %h", aw.address, w.data[15:8]));
      b_queue.push_back(pending);
    endfunction

    function void process_descriptor_record(bde_batch b, aw_t aw, w_t w);
      int index;
      logic [7:0] expect_code;
      logic [31:0] expect_bytes;
      logic [63:0] expect_fault;
      if (b.kind != KIND_NORMAL) begin
        report_error($sformatf("descriptor record for batch %0d, which must have only a batch record", b.id));
        return;
      end
      if (b.abort_zero) report_error($sformatf("descriptor record for batch %0d, submitted while aborted", b.id));
      index = int'((aw.address - b.compl_base) / 32);
      if (index >= b.count) begin
        report_error($sformatf("descriptor record at %h is at the batch record's address of batch %0d", aw.address, b.id));
        return;
      end
      if (int'(w.data[31:16]) != index)
        report_error($sformatf("record at %h carries index %0d", aw.address, w.data[31:16]));
      if (index != b.records_seen)
        report_error($sformatf("batch %0d: record %0d written, expected record %0d", b.id, index, b.records_seen));
      if (b.presented[index]) begin
        if (!b.status_known[index]) begin
          report_error($sformatf("batch %0d: record %0d written before its status returned", b.id, index));
          expect_code = w.data[7:0];
        end
        else expect_code = b.code[index];
        expect_bytes = b.bytes_done[index];
        expect_fault = b.fault_address[index];
        retire_slot(b.id, index);
      end
      else begin
        b.advance();
        expect_bytes = 0;
        expect_fault = 0;
        if (b.noexec_start >= 0 && b.noexec_start <= index) expect_code = CODE_NOT_EXECUTED;
        else if (b.fail_cursor < index) begin
          report_error($sformatf("batch %0d: record %0d written while an older descriptor is incomplete", b.id, index));
          expect_code = w.data[7:0];
        end
        else if (b.dclass[index] == CLASS_READ_ERROR) expect_code = CODE_READ_ERROR;
        else if (b.dclass[index] == CLASS_NESTED) expect_code = CODE_NESTED;
        else begin
          report_error($sformatf("batch %0d: record %0d written for a descriptor that was never dispatched", b.id, index));
          expect_code = w.data[7:0];
        end
      end
      if (w.data[7:0] != expect_code || w.data[63:32] != expect_bytes || w.data[127:64] != expect_fault || w.data[255:128] != 0)
        report_error($sformatf("batch %0d record %0d: status %h bytes %h fault %h, expected %h %h %h", b.id, index,
                               w.data[7:0], w.data[63:32], w.data[127:64], expect_code, expect_bytes, expect_fault));
      b.records_seen = index + 1;
      b.record_written[index] = aw.at_cycle > w.at_cycle ? aw.at_cycle : w.at_cycle;
      b.bytes_sum += longint'(w.data[63:32]);
      if (w.data[7:0] != CODE_SUCCESS) b.failed_sum++;
      if (b.first_record_seq < 0) b.first_record_seq = record_seq;
      b.last_record_seq = record_seq;
      record_seq++;
      record_total++;
      record_cycles.push_back(aw.at_cycle > w.at_cycle ? aw.at_cycle : w.at_cycle);
    endfunction

    // slots retire in the order they were taken, so dispatched descriptors get their
    // records in dispatch order (two loaded in the same cycle may go either way)
    function void retire_slot(int id, int index);
      int position;
      int slot;
      slot = batches[id].slot_of[index];
      if (slot_owner.exists(slot) && slot_owner[slot].batch == id && slot_owner[slot].index == index) slot_owner.delete(slot);
      position = -1;
      foreach (busy_order[k])
        if (busy_order[k].batch == id && busy_order[k].index == index) begin
          position = k;
          break;
        end
      if (position < 0) return;
      for (int k = 0; k < position; k++) begin
        ref_t r;
        r = busy_order[k];
        if (batches[r.batch].present_cycle[r.index] != batches[id].present_cycle[index]) begin
          report_error($sformatf("record of batch %0d descriptor %0d written before that of batch %0d descriptor %0d, dispatched earlier",
                                 id, index, r.batch, r.index));
          break;
        end
      end
      busy_order.delete(position);
    endfunction

    function void process_batch_record(bde_batch b, aw_t aw, w_t w, int first_cycle);
      logic [7:0] expect_status;
      int completed;
      completed = b.records_seen;
      if (aw.address != b.record_address)
        report_error($sformatf("batch %0d: batch record at %h, expected %h", b.id, aw.address, b.record_address));
      if (b.kind == KIND_COUNT_ERROR) expect_status = BATCH_COUNT_ERROR;
      else if (b.kind == KIND_ALIGN_ERROR) expect_status = BATCH_ALIGN_ERROR;
      else if (b.abort_zero) expect_status = BATCH_ABORTED;
      else if (completed == b.count) expect_status = b.failed_sum > 0 ? BATCH_FAILED : BATCH_SUCCESS;
      else begin
        expect_status = BATCH_ABORTED;
        if (!b.abort_allowed)
          report_error($sformatf("batch %0d: batch record (status %h, completed %0d) after %0d of %0d records, with no abort",
                                 b.id, w.data[7:0], w.data[63:32], completed, b.count));
      end
      if ((b.kind != KIND_NORMAL || b.abort_zero) && (completed != 0 || b.any_ar))
        report_error($sformatf("batch %0d must complete with only its batch record", b.id));
      if (w.data[7:0] != expect_status || w.data[31:16] != 16'(b.count) || w.data[63:32] != 32'(completed) ||
          w.data[127:64] != b.bytes_sum || w.data[159:128] != 32'(b.failed_sum) || w.data[255:160] != 0)
        report_error($sformatf("batch %0d record: status %h count %0d completed %0d bytes %0d failed %0d, expected %h %0d %0d %0d %0d",
                               b.id, w.data[7:0], w.data[31:16], w.data[63:32], w.data[127:64], w.data[159:128],
                               expect_status, b.count, completed, b.bytes_sum, b.failed_sum));
      if (b.outstanding_ar != 0 || b.last_beat_cycle >= first_cycle)
        report_clause("Abort: an aborted batch's batch record is written only after the last beat of every burst that the batch issued",
                      $sformatf("batch %0d: batch record (status %h) in cycle %0d with %0d bursts outstanding, last beat so far in cycle %0d",
                                b.id, w.data[7:0], first_cycle, b.outstanding_ar, b.last_beat_cycle));
      if (b.b_seen != completed || b.last_b_cycle >= first_cycle)
        report_error($sformatf("batch %0d: batch record issued with %0d of %0d record B responses back", b.id, b.b_seen, completed));
      if (b.kind == KIND_NORMAL)
        for (int i = completed; i < b.count; i++)
          if (b.presented[i]) begin
            report_error($sformatf("batch %0d: descriptor %0d was dispatched but has no record", b.id, i));
            break;
          end
      foreach (batches[k])
        if (k > b.id && batches[k].queue == b.queue && batches[k].accepted && batches[k].first_record_seq >= 0 &&
            batches[k].first_record_seq < b.last_record_seq)
          report_error($sformatf("queue %0d: records of batch %0d started before batch %0d finished", b.queue, k, b.id));
      b.resolved = 1;
      b.record_cycle = first_cycle;
      b.record_bytes_moved = w.data[127:64];
      batch_record_total++;
    endfunction

    function void on_b(logic [1:0] resp);
      pending_b_t pending;
      if (b_queue.size() == 0) begin
        report_error("B response with no write outstanding");
        return;
      end
      pending = b_queue.pop_front();
      if (pending.batch < 0) return;
      begin
        bde_batch b;
        b = batches[pending.batch];
        outstanding_writes[b.queue]--;
        if (resp[1]) write_error_expected[b.queue] = 1;
        if (pending.batch_record) begin
          b.done = 1;
          b.done_cycle = cycle;
          if (b.batch_context >= 0 && context_owner[b.batch_context] == b.id) context_owner[b.batch_context] = -1;
          remove_active(b.id);
        end
        else begin
          if (b.resolved) report_error($sformatf("batch %0d: record B response after the batch record", b.id));
          b.b_seen++;
          b.last_b_cycle = cycle;
        end
      end
    endfunction

    // release latency
    function int next_candidate(int queue, output int index);
      foreach (active[k]) begin
        bde_batch b;
        b = batches[active[k]];
        if (b.queue != queue || b.kind != KIND_NORMAL || b.resolved) continue;
        if (b.last_presented + 1 < b.count) begin
          index = b.last_presented + 1;
          return b.id;
        end
      end
      index = -1;
      return -1;
    endfunction

    function bit queue_ready(int queue, int at_cycle, output bit has_work);
      int id;
      int index;
      bde_batch b;
      has_work = 0;
      id = next_candidate(queue, index);
      if (id < 0) return 0;
      b = batches[id];
      has_work = 1;
      if (b.dclass[index] != CLASS_DISPATCH || b.fence[index]) return 0;
      if (b.beats[index] != 2 || b.arrive_cycle[index] > at_cycle - 32) return 0;
      return 1;
    endfunction

    function void start_release_checks(ref_t r, int slot);
      bit any_abort;
      bit any_ready;
      bit blocked;
      any_abort = 0;
      for (int q = 0; q < NQUEUES; q++) if (abort[q]) any_abort = 1;
      if (any_abort) return;

      // slot release: the ring is full and this was the oldest slot
      if (slot_owner.num() == NSLOTS && busy_order.size() > 0 && busy_order[0].batch == r.batch && busy_order[0].index == r.index) begin
        any_ready = 0;
        blocked = 0;
        for (int q = 0; q < NQUEUES; q++) begin
          bit has_work;
          if (queue_ready(q, cycle, has_work)) any_ready = 1;
          else if (has_work) begin
            int index;
            int id;
            id = next_candidate(q, index);
            if (batches[id].dclass[index] != CLASS_DISPATCH || batches[id].fence[index]) blocked = 1;
          end
        end
        if (any_ready && !blocked) release_started++;
        if (any_ready && !blocked)
          release_checks.push_back('{slot: slot, batch: r.batch, index: r.index, start: cycle, fence_release: 0,
                                     ready_mask: 'hF, write_ready: 1});
      end

      // fence release: this was the last older descriptor of a fenced one waiting alone at the head
      begin
        bde_batch b;
        int index;
        int id;
        int others;
        b = batches[r.batch];
        id = next_candidate(b.queue, index);
        if (id != r.batch || index < 0) return;
        if (!b.fence[index] || b.dclass[index] != CLASS_DISPATCH) return;
        if (b.beats[index] != 2 || b.arrive_cycle[index] > cycle - 32) return;
        b.advance();
        if (b.fail_cursor < index || b.fail_index < index) return;
        others = 0;
        for (int q = 0; q < NQUEUES; q++) begin
          bit has_work;
          void'(queue_ready(q, cycle, has_work));
          if (q != b.queue && has_work) others++;
        end
        if (others > 0) return;
        if (busy_upper_bound() >= NSLOTS) return;
        release_checks.push_back('{slot: -1, batch: r.batch, index: index, start: cycle, fence_release: 1,
                                   ready_mask: 'hF, write_ready: 1});
      end
    endfunction

    function int busy_upper_bound();
      int total;
      total = slot_owner.num();
      foreach (active[k]) begin
        bde_batch b;
        b = batches[active[k]];
        if (b.kind == KIND_NORMAL) total += b.count - b.records_seen;
      end
      return total;
    endfunction

    // called once a cycle after every event of the cycle
    function void end_of_cycle(logic [3:0] engine_ready, bit write_ready);
      for (int k = release_checks.size() - 1; k >= 0; k--) begin
        release_checks[k].ready_mask &= int'(engine_ready);
        release_checks[k].write_ready &= write_ready;
        if (cycle - release_checks[k].start >= 7) begin
          if (release_checks[k].ready_mask != 0 && release_checks[k].write_ready)
            report_error($sformatf("%s of batch %0d descriptor %0d took more than 7 cycles",
                                   release_checks[k].fence_release ? "fence release" : "slot release",
                                   release_checks[k].batch, release_checks[k].index));
          release_checks.delete(k);
        end
      end
      for (int q = 0; q < NQUEUES; q++)
        if (queue_clean(q)) last_clean_cycle[q] = cycle;
    endfunction

    function bit queue_clean(int queue);
      if (!abort[queue]) return 0;
      if (outstanding_writes[queue] != 0) return 0;
      if (w_queue.size() > 0) return 0;
      foreach (active[k]) if (batches[active[k]].queue == queue) return 0;
      foreach (bursts[k]) if (bursts[k].batch >= 0 && batches[bursts[k].batch].queue == queue) return 0;
      return 1;
    endfunction

    // ABORT_DONE read over [start, now]
    function void check_abort_done(logic [7:0] value, int start);
      for (int q = 0; q < NQUEUES; q++)
        if (value[q] && last_clean_cycle[q] < start)
          report_clause("Abort: ABORT_DONE bit q reads 1 only when no batch context of the queue is in use and no AR burst or record write of the queue is outstanding",
                        $sformatf("ABORT_DONE bit %0d read 1 in an access from cycle %0d while queue %0d still had a batch, a context or a transfer outstanding (clean since cycle %0d)",
                                  q, start, q, last_clean_cycle[q]));
    endfunction

    function bit all_done();
      return active.size() == 0 && bursts.size() == 0 && b_queue.size() == 0 && aw_queue.size() == 0 &&
             w_queue.size() == 0 && waiting.num() == 0;
    endfunction

    function int unresolved(int queue);
      int total;
      total = 0;
      foreach (active[k]) if (batches[active[k]].queue == queue) total++;
      return total;
    endfunction

    // a final look at what never completed
    function void final_check();
      foreach (batches[k]) begin
        bde_batch b;
        b = batches[k];
        if (!b.accepted || b.discarded) continue;
        if (b.optional && !b.resolved && b.records_seen == 0 && !b.any_ar) continue;
        if (!b.resolved) report_error($sformatf("batch %0d (queue %0d, count %0d) has no batch record (%0d records)",
                                                b.id, b.queue, b.count, b.records_seen));
        else if (!b.done) report_error($sformatf("batch %0d: no B for its batch record", b.id));
      end
      if (waiting.num() != 0) report_error($sformatf("%0d dispatched descriptors never returned status", waiting.num()));
      if (aw_queue.size() != 0 || w_queue.size() != 0) report_error("AW and W handshakes do not pair up");
    endfunction
  endclass

  bde_ref_model model;

endpackage
