`timescale 1ns/1ps

// Memory at the mesh stop: descriptor reads with latency and error injection, record writes with B
module bde_axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [63:0]  araddr,
  input  logic [7:0]   arlen,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  input  logic         awvalid,
  output logic         awready,
  input  logic [63:0]  awaddr,
  input  logic         wvalid,
  output logic         wready,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp
);
  import bde_ref_pkg::*;

  typedef struct {
    longint unsigned address;
    int beats;
    int start;
  } read_t;

  typedef struct {
    longint unsigned address;
    int due;
  } write_t;

  read_t reads[$];
  int beat_index = 0;
  int read_free = 0;
  int ar_wait = 0;
  int ar_delay_now = 0;

  longint unsigned aw_addresses[$];
  int w_count = 0;
  write_t responses[$];
  int last_b_due = 0;

  bde_random random_numbers = new(64'h3E3);

  logic arready_next = 1'b0;
  logic rvalid_next = 1'b0;
  logic [255:0] rdata_next = '0;
  logic [1:0] rresp_next = 2'b00;
  logic rlast_next = 1'b0;
  logic awready_next = 1'b0;
  logic wready_next = 1'b0;
  logic bvalid_next = 1'b0;
  logic [1:0] bresp_next = 2'b00;

  always @(posedge clk) begin
    if (!rst_n) begin
      reads.delete();
      beat_index = 0;
      read_free = 0;
      ar_wait = 0;
      aw_addresses.delete();
      w_count = 0;
      responses.delete();
      last_b_due = 0;
      arready_next = 1'b0;
      rvalid_next = 1'b0;
      rlast_next = 1'b0;
      awready_next = 1'b0;
      wready_next = 1'b0;
      bvalid_next = 1'b0;
    end
    else begin
      // read address
      if (arvalid && arready) begin
        read_t read;
        int first;
        first = cycle + random_numbers.range(settings.r_latency_min, settings.r_latency_max);
        if (first <= read_free) first = read_free + 1;
        read.address = araddr;
        read.beats = int'(arlen) + 1;
        read.start = first;
        read_free = first + read.beats - 1;
        reads.push_back(read);
        ar_wait = 0;
        ar_delay_now = settings.ar_ready_delay >= 0 ? settings.ar_ready_delay : random_numbers.range(0, 12);
      end
      else if (arvalid) ar_wait++;
      arready_next = !settings.ar_stop && (ar_delay_now == 0 || (arvalid && !arready && ar_wait >= ar_delay_now));

      // read data, back to back within and across queued bursts
      if (rvalid && rready) begin
        beat_index++;
        if (beat_index == reads[0].beats) begin
          void'(reads.pop_front());
          beat_index = 0;
        end
        rvalid_next = 1'b0;
      end
      if (!rvalid_next && reads.size() > 0 && reads[0].start <= cycle + 1 && !random_numbers.chance(settings.r_gap_percent)) begin
        longint unsigned address;
        address = reads[0].address + 32 * longint'(beat_index);
        rvalid_next = 1'b1;
        rdata_next = beat_data(address);
        rresp_next = read_error.exists(address) ? read_error[address] : 2'b00;
        rlast_next = beat_index == reads[0].beats - 1;
      end

      // write address and data, accepted in either order
      if (awvalid && awready) aw_addresses.push_back(awaddr);
      if (wvalid && wready) w_count++;
      while (aw_addresses.size() > 0 && w_count > 0) begin
        write_t write;
        int due;
        write.address = aw_addresses.pop_front();
        w_count--;
        due = cycle + random_numbers.range(settings.b_latency_min, settings.b_latency_max);
        if (b_hold.exists(write.address)) due += b_hold[write.address];
        if (due <= last_b_due) due = last_b_due + 1;
        last_b_due = due;
        write.due = due;
        responses.push_back(write);
      end
      awready_next = !settings.aw_stop && (settings.aw_ready_percent >= 100 || random_numbers.chance(settings.aw_ready_percent));
      wready_next = !settings.w_stop && (settings.w_ready_percent >= 100 || random_numbers.chance(settings.w_ready_percent));

      // write responses in AW order
      if (bvalid && bready) begin
        void'(responses.pop_front());
        bvalid_next = 1'b0;
      end
      if (!bvalid_next && responses.size() > 0 && responses[0].due <= cycle + 1) begin
        bvalid_next = 1'b1;
        bresp_next = write_error.exists(responses[0].address) ? write_error[responses[0].address] : 2'b00;
      end
    end
    memory_outstanding = reads.size() + responses.size() + aw_addresses.size() + w_count;
  end

  always @(negedge clk) begin
    arready <= arready_next;
    rvalid <= rvalid_next;
    rdata <= rdata_next;
    rresp <= rresp_next;
    rlast <= rlast_next;
    awready <= awready_next;
    wready <= wready_next;
    bvalid <= bvalid_next;
    bresp <= bresp_next;
  end

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rresp = 2'b00;
    rlast = 1'b0;
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bresp = 2'b00;
  end
endmodule
