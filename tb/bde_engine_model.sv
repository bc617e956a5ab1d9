`timescale 1ns/1ps

// One engine: takes descriptors on its dispatch link and answers on its own status link
module bde_engine_model #(
  parameter int LINK = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dispatch_valid,
  output logic         dispatch_ready,
  input  logic [527:0] dispatch_data,
  output logic         status_valid,
  input  logic         status_ready,
  output logic [143:0] status_data
);
  import bde_ref_pkg::*;

  typedef struct {
    longint unsigned descriptor;
    logic [15:0] tag;
    int due;
    bit hold;
    answer_t answer;
  } job_t;

  job_t jobs[$];
  bde_random random_numbers = new(64'hE0 + LINK);

  logic ready_next = 1'b0;
  logic valid_next = 1'b0;
  logic [143:0] data_next = '0;
  bit presenting_injection = 0;
  int presenting_job = -1;

  function automatic logic [143:0] status_word(logic [15:0] tag, answer_t answer);
    logic [143:0] word;
    word = '0;
    word[15:0] = tag;
    word[23:16] = answer.code;
    word[31:24] = 8'(random_numbers.next());
    word[63:32] = answer.bytes_done;
    word[127:64] = answer.fault_address;
    word[143:128] = 16'(random_numbers.next());
    return word;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      jobs.delete();
      valid_next = 1'b0;
      presenting_job = -1;
      presenting_injection = 0;
      ready_next = 1'b1;
      // The release falls between this edge and the next falling edge, so the status
      // is first seen by the block on the first edge after the release.
      if (state.release_inject_cycle[LINK] == cycle) begin
        data_next = state.release_inject_data[LINK];
        valid_next = 1'b1;
        presenting_injection = 1;
        state.release_inject_cycle[LINK] = -1;
      end
    end
    else begin
      // new descriptor
      if (dispatch_valid && dispatch_ready) begin
        job_t job;
        job.descriptor = dispatch_data[127:64];
        job.tag = dispatch_data[527:512];
        job.answer = engine_answer(job.descriptor);
        job.hold = job.answer.hold;
        if (job.answer.delay >= 1) job.due = cycle + job.answer.delay;
        else job.due = cycle + random_numbers.range(settings.engine_delay_min[LINK], settings.engine_delay_max[LINK]);
        jobs.push_back(job);
      end

      // status taken
      if (status_valid && status_ready) begin
        valid_next = 1'b0;
        if (!presenting_injection && presenting_job >= 0) jobs.delete(presenting_job);
        presenting_job = -1;
        presenting_injection = 0;
      end

      // next status: injections first, then the job due earliest
      if (!valid_next) begin
        if (injections[LINK].size() > 0 && injections[LINK][0].at_cycle <= cycle + 1) begin
          injection_t injection;
          injection = injections[LINK].pop_front();
          data_next = injection.data;
          valid_next = 1'b1;
          presenting_injection = 1;
        end
        else if (!settings.engine_stop[LINK]) begin
          int best;
          int best_due;
          best = -1;
          best_due = 0;
          foreach (jobs[k]) begin
            int due;
            if (jobs[k].hold) begin
              if (!release_at.exists(jobs[k].descriptor)) continue;
              due = release_at[jobs[k].descriptor];
            end
            else due = jobs[k].due;
            if (due <= cycle + 1 && (best < 0 || due < best_due)) begin
              best = k;
              best_due = due;
            end
          end
          if (best >= 0) begin
            data_next = status_word(jobs[best].tag, jobs[best].answer);
            valid_next = 1'b1;
            presenting_job = best;
          end
        end
      end

      if (settings.engine_ready_cycle[LINK] >= 0) ready_next = cycle + 1 >= settings.engine_ready_cycle[LINK];
      else ready_next = settings.engine_ready_percent[LINK] >= 100 ? 1'b1 : random_numbers.chance(settings.engine_ready_percent[LINK]);
    end
  end

  // inputs of the block change away from its clock edge
  always @(negedge clk) begin
    dispatch_ready <= ready_next;
    status_valid <= valid_next;
    status_data <= data_next;
  end

  initial begin
    dispatch_ready = 1'b0;
    status_valid = 1'b0;
    status_data = '0;
  end
endmodule
