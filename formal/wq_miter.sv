// Miter of the work queues and dispatch against a copy with one line changed. Both copies share
// fetch, the array buffer and every input of the core. The shared units follow the original copy,
// which is sound while the copies' outputs agree, and the first cycle in which they differ fails
// the check. Batch contexts, the slot ring and the engines are left as free inputs.
module wq_miter
  import bde_pkg::*;
(
  (* gclk *) input logic            step,
  input  logic                      reset_request,
  input  logic [QUEUES-1:0]         queue_valid,
  input  logic [QUEUES*144-1:0]     queue_data,
  input  logic [QUEUES-1:0]         queue_enable,
  input  logic [QUEUES-1:0]         queue_abort,
  input  logic [QUEUES*3-1:0]       queue_priority,
  input  logic [QUEUES*PASID_W-1:0] queue_pasid,
  input  logic [10:0]               count_limit,
  input  logic                      bist_active,
  input  logic                      bist_ram_enable,
  input  logic                      bist_ram_write,
  input  logic [7:0]                bist_ram_address,
  input  logic [63:0]               bist_ram_write_data,

  input  logic                      free_any,
  input  logic [3:0]                free_context,
  input  logic [CONTEXTS-1:0]       in_use,
  input  logic [CONTEXTS*3-1:0]     context_queue,
  input  logic [CONTEXTS-1:0]       quiet_next,
  input  logic [CONTEXTS-1:0]       fault_next,
  input  logic [CONTEXTS-1:0]       aborted,
  input  logic                      ring_full,
  input  logic                      retire_next,
  input  logic [6:0]                write_pointer,
  input  logic [LINKS-1:0]          link_ready,

  input  logic                      axi_arready,
  input  logic                      axi_rvalid,
  input  logic [255:0]              axi_rdata,
  input  logic [1:0]                axi_rresp,
  input  logic                      axi_rlast
);

  // clock and reset
  logic       clk = 1'b0;
  logic [1:0] reset_count = 2'd0;
  logic       rst_n;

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

  // outputs of one copy
  typedef struct packed {
    logic [QUEUES-1:0]        queue_pop;
    logic [QUEUES-1:0]        abort_queue;
    logic [QUEUES-1:0]        abort_done;
    logic [QUEUES-1:0]        queue_busy;
    logic                     start_valid;
    logic [3:0]               start_context;
    logic [2:0]               start_queue;
    logic [15:0]              start_count;
    logic [58:0]              start_base;
    logic [57:0]              start_address;
    logic [1:0]               start_code;
    logic                     start_chained;
    logic [QUEUES-1:0]        advance;
    logic                     free_valid;
    logic [4:0]               free_chunk;
    logic                     read_valid;
    logic [7:0]               read_row;
    logic                     commit_valid;
    logic [3:0]               commit_context;
    logic                     commit_engine;
    logic                     commit_fault;
    logic [CONTEXTS-1:0]      head_done_set;
    logic                     alloc_valid;
    logic                     alloc_engine;
    logic [3:0]               alloc_context;
    logic [9:0]               alloc_index;
    logic [7:0]               alloc_code;
    logic [LINKS-1:0]         link_valid;
    logic [LINKS*528-1:0]     link_data;
  } pair_out_t;

  pair_out_t original;
  pair_out_t mutant;

  // shared fetch and array buffer
  logic [QUEUES-1:0]   fetch_valid;
  logic [QUEUES*4-1:0] fetch_context;
  logic                chunk_alloc_valid;
  logic [2:0]          chunk_alloc_queue;
  logic [2:0]          chunk_alloc_last;
  logic [3:0]          chunk_alloc_context;
  logic [QUEUES-1:0]   chunk_room;
  logic                chunk_free;
  logic                burst_room;
  logic [QUEUES-1:0]   head_valid;
  logic [QUEUES-1:0]   head_landed;
  logic [QUEUES*3-1:0] head_kind;
  logic [QUEUES*4-1:0] head_owner;
  logic [QUEUES*8-1:0] head_row;
  logic [QUEUES-1:0]   head_last;
  logic                read_busy;
  logic [511:0]        read_data;
  logic                axi_arvalid;
  logic [63:0]         axi_araddr;
  logic [7:0]          axi_arlen;
  logic [19:0]         axi_aruser;
  logic                axi_rready;

  bde_fetch u_fetch (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .start_valid   (original.start_valid && original.start_chained),
    .start_queue   (original.start_queue),
    .start_context (original.start_context),
    .start_address (original.start_address),
    .start_count   (original.start_count[10:0]),
    .fetch_valid   (fetch_valid),
    .fetch_context (fetch_context),
    .queue_enable  (queue_enable),
    .queue_priority(queue_priority),
    .queue_pasid   (queue_pasid),
    .abort_queue   (original.abort_queue),
    .chunk_room    (chunk_room),
    .chunk_free    (chunk_free),
    .burst_room    (burst_room),
    .alloc_valid   (chunk_alloc_valid),
    .alloc_queue   (chunk_alloc_queue),
    .alloc_last    (chunk_alloc_last),
    .alloc_context (chunk_alloc_context),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_aruser    (axi_aruser)
  );

  bde_array_buf u_array_buf (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast),
    .alloc_valid        (chunk_alloc_valid),
    .alloc_queue        (chunk_alloc_queue),
    .alloc_last         (chunk_alloc_last),
    .alloc_context      (chunk_alloc_context),
    .chunk_room         (chunk_room),
    .chunk_free         (chunk_free),
    .burst_room         (burst_room),
    .head_valid         (head_valid),
    .head_landed        (head_landed),
    .head_kind          (head_kind),
    .head_owner         (head_owner),
    .head_row           (head_row),
    .head_last          (head_last),
    .advance            (original.advance),
    .free_valid         (original.free_valid),
    .free_chunk         (original.free_chunk),
    .read_valid         (original.read_valid),
    .read_row           (original.read_row),
    .read_busy          (read_busy),
    .read_data          (read_data),
    .bist_active        (bist_active),
    .bist_ram_enable    (bist_ram_enable),
    .bist_ram_write     (bist_ram_write),
    .bist_ram_address   (bist_ram_address),
    .bist_ram_write_data(bist_ram_write_data)
  );

  // original copy
  logic [QUEUES-1:0]   original_dispatch_valid;
  logic [QUEUES*4-1:0] original_dispatch_context;
  logic [QUEUES-1:0]   original_dispatch_next_valid;
  logic [QUEUES*4-1:0] original_dispatch_next_context;
  logic [QUEUES-1:0]   original_dispatch_done;

  bde_wq u_original_wq (
    .clk                  (clk),
    .rst_n                (rst_n),
    .queue_valid          (queue_valid),
    .queue_data           (queue_data),
    .queue_pop            (original.queue_pop),
    .queue_enable         (queue_enable),
    .queue_abort          (queue_abort),
    .count_limit          (count_limit),
    .bist_active          (bist_active),
    .abort_queue          (original.abort_queue),
    .free_any             (free_any),
    .free_context         (free_context),
    .fetch_valid          (fetch_valid),
    .start_valid          (original.start_valid),
    .start_context        (original.start_context),
    .start_queue          (original.start_queue),
    .start_count          (original.start_count),
    .start_base           (original.start_base),
    .start_address        (original.start_address),
    .start_code           (original.start_code),
    .start_chained        (original.start_chained),
    .dispatch_valid       (original_dispatch_valid),
    .dispatch_context     (original_dispatch_context),
    .dispatch_next_valid  (original_dispatch_next_valid),
    .dispatch_next_context(original_dispatch_next_context),
    .dispatch_done        (original_dispatch_done),
    .in_use               (in_use),
    .context_queue        (context_queue),
    .abort_done           (original.abort_done),
    .queue_busy           (original.queue_busy)
  );

  bde_dispatch #(
    .NSLOTS(128),
    .SLOT_W(7)
  ) u_original_dispatch (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (1'b0),
    .dispatch_valid       (original_dispatch_valid),
    .dispatch_context     (original_dispatch_context),
    .dispatch_next_valid  (original_dispatch_next_valid),
    .dispatch_next_context(original_dispatch_next_context),
    .dispatch_done        (original_dispatch_done),
    .fetch_valid          (fetch_valid),
    .fetch_context        (fetch_context),
    .abort_queue          (original.abort_queue),
    .queue_pasid          (queue_pasid),
    .head_valid           (head_valid),
    .head_landed          (head_landed),
    .head_kind            (head_kind),
    .head_owner           (head_owner),
    .head_row             (head_row),
    .head_last            (head_last),
    .advance              (original.advance),
    .free_valid           (original.free_valid),
    .free_chunk           (original.free_chunk),
    .read_valid           (original.read_valid),
    .read_row             (original.read_row),
    .read_busy            (read_busy),
    .read_data            (read_data),
    .quiet_next           (quiet_next),
    .fault_next           (fault_next),
    .aborted              (aborted),
    .commit_valid         (original.commit_valid),
    .commit_context       (original.commit_context),
    .commit_engine        (original.commit_engine),
    .commit_fault         (original.commit_fault),
    .head_done_set        (original.head_done_set),
    .ring_full            (ring_full),
    .retire_next          (retire_next),
    .write_pointer        (write_pointer),
    .alloc_valid          (original.alloc_valid),
    .alloc_engine         (original.alloc_engine),
    .alloc_context        (original.alloc_context),
    .alloc_index          (original.alloc_index),
    .alloc_code           (original.alloc_code),
    .link_valid           (original.link_valid),
    .link_ready           (link_ready),
    .link_data            (original.link_data)
  );

  // mutated copy
  logic [QUEUES-1:0]   mutant_dispatch_valid;
  logic [QUEUES*4-1:0] mutant_dispatch_context;
  logic [QUEUES-1:0]   mutant_dispatch_next_valid;
  logic [QUEUES*4-1:0] mutant_dispatch_next_context;
  logic [QUEUES-1:0]   mutant_dispatch_done;

  bde_wq_mutant u_mutant_wq (
    .clk                  (clk),
    .rst_n                (rst_n),
    .queue_valid          (queue_valid),
    .queue_data           (queue_data),
    .queue_pop            (mutant.queue_pop),
    .queue_enable         (queue_enable),
    .queue_abort          (queue_abort),
    .count_limit          (count_limit),
    .bist_active          (bist_active),
    .abort_queue          (mutant.abort_queue),
    .free_any             (free_any),
    .free_context         (free_context),
    .fetch_valid          (fetch_valid),
    .start_valid          (mutant.start_valid),
    .start_context        (mutant.start_context),
    .start_queue          (mutant.start_queue),
    .start_count          (mutant.start_count),
    .start_base           (mutant.start_base),
    .start_address        (mutant.start_address),
    .start_code           (mutant.start_code),
    .start_chained        (mutant.start_chained),
    .dispatch_valid       (mutant_dispatch_valid),
    .dispatch_context     (mutant_dispatch_context),
    .dispatch_next_valid  (mutant_dispatch_next_valid),
    .dispatch_next_context(mutant_dispatch_next_context),
    .dispatch_done        (mutant_dispatch_done),
    .in_use               (in_use),
    .context_queue        (context_queue),
    .abort_done           (mutant.abort_done),
    .queue_busy           (mutant.queue_busy)
  );

  bde_dispatch #(
    .NSLOTS(128),
    .SLOT_W(7)
  ) u_mutant_dispatch (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (1'b0),
    .dispatch_valid       (mutant_dispatch_valid),
    .dispatch_context     (mutant_dispatch_context),
    .dispatch_next_valid  (mutant_dispatch_next_valid),
    .dispatch_next_context(mutant_dispatch_next_context),
    .dispatch_done        (mutant_dispatch_done),
    .fetch_valid          (fetch_valid),
    .fetch_context        (fetch_context),
    .abort_queue          (mutant.abort_queue),
    .queue_pasid          (queue_pasid),
    .head_valid           (head_valid),
    .head_landed          (head_landed),
    .head_kind            (head_kind),
    .head_owner           (head_owner),
    .head_row             (head_row),
    .head_last            (head_last),
    .advance              (mutant.advance),
    .free_valid           (mutant.free_valid),
    .free_chunk           (mutant.free_chunk),
    .read_valid           (mutant.read_valid),
    .read_row             (mutant.read_row),
    .read_busy            (read_busy),
    .read_data            (read_data),
    .quiet_next           (quiet_next),
    .fault_next           (fault_next),
    .aborted              (aborted),
    .commit_valid         (mutant.commit_valid),
    .commit_context       (mutant.commit_context),
    .commit_engine        (mutant.commit_engine),
    .commit_fault         (mutant.commit_fault),
    .head_done_set        (mutant.head_done_set),
    .ring_full            (ring_full),
    .retire_next          (retire_next),
    .write_pointer        (write_pointer),
    .alloc_valid          (mutant.alloc_valid),
    .alloc_engine         (mutant.alloc_engine),
    .alloc_context        (mutant.alloc_context),
    .alloc_index          (mutant.alloc_index),
    .alloc_code           (mutant.alloc_code),
    .link_valid           (mutant.link_valid),
    .link_ready           (link_ready),
    .link_data            (mutant.link_data)
  );

  // every output of the pair, in every step
  always_comb begin
    assert (original == mutant);
  end

endmodule
