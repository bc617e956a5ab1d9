`timescale 1ns/1ps

// Self-checking top-level testbench of gardon_bde; the run is chosen by +test=NAME
module gardon_bde_tb;
  import bde_ref_pkg::*;
  import bde_bench_pkg::*;

  // clocks and resets
  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;
  logic monitor_enable = 1'b0;

  // The runs set these in class code, which a continuous assignment would not follow.
  always begin
    wait (core_rst_n != state.drive_core_rst_n);
    core_rst_n = state.drive_core_rst_n;
  end

  always begin
    wait (presetn != state.drive_presetn);
    presetn = state.drive_presetn;
  end

  always begin
    wait (test_mode != state.drive_test_mode);
    test_mode = state.drive_test_mode;
  end

  // test mode holds the block's synchronized resets released
  wire core_in_reset = !core_rst_n && !test_mode;
  wire apb_in_reset = !presetn && !test_mode;

  always begin
    wait (monitor_enable != state.monitor_on);
    monitor_enable = state.monitor_on;
  end

  always @(negedge core_clk) cycle = cycle + 1;
  always @(negedge pclk) pcycle = pcycle + 1;

  // block ports
  logic         axi_arvalid;
  logic         axi_arready;
  logic [63:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [19:0]  axi_aruser;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [63:0]  axi_awaddr;
  logic [19:0]  axi_awuser;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;

  logic         dispatch_valid [NLINKS];
  logic         dispatch_ready [NLINKS];
  logic [527:0] dispatch_data [NLINKS];
  logic         status_valid [NLINKS];
  logic         status_ready [NLINKS];
  logic [143:0] status_data [NLINKS];

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic [31:0]  scan_out;

  gardon_bde dut (
    .core_clk       (core_clk),
    .pclk           (pclk),
    .core_rst_n     (core_rst_n),
    .presetn        (presetn),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (32'h0),
    .scan_out       (scan_out),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_aruser     (axi_aruser),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_awuser     (axi_awuser),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .eng_dsp0_valid (dispatch_valid[0]),
    .eng_dsp0_ready (dispatch_ready[0]),
    .eng_dsp0_data  (dispatch_data[0]),
    .eng_dsp1_valid (dispatch_valid[1]),
    .eng_dsp1_ready (dispatch_ready[1]),
    .eng_dsp1_data  (dispatch_data[1]),
    .eng_dsp2_valid (dispatch_valid[2]),
    .eng_dsp2_ready (dispatch_ready[2]),
    .eng_dsp2_data  (dispatch_data[2]),
    .eng_dsp3_valid (dispatch_valid[3]),
    .eng_dsp3_ready (dispatch_ready[3]),
    .eng_dsp3_data  (dispatch_data[3]),
    .eng_sts0_valid (status_valid[0]),
    .eng_sts0_ready (status_ready[0]),
    .eng_sts0_data  (status_data[0]),
    .eng_sts1_valid (status_valid[1]),
    .eng_sts1_ready (status_ready[1]),
    .eng_sts1_data  (status_data[1]),
    .eng_sts2_valid (status_valid[2]),
    .eng_sts2_ready (status_ready[2]),
    .eng_sts2_data  (status_data[2]),
    .eng_sts3_valid (status_valid[3]),
    .eng_sts3_ready (status_ready[3]),
    .eng_sts3_data  (status_data[3])
  );

  // models, reset with core_rst_n like the mesh stop and the engine link ends
  bde_axi_memory memory (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awaddr  (axi_awaddr),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bresp   (axi_bresp)
  );

  for (genvar link = 0; link < NLINKS; link++) begin : engines
    bde_engine_model #(.LINK(link)) engine (
      .clk            (core_clk),
      .rst_n          (core_rst_n),
      .dispatch_valid (dispatch_valid[link]),
      .dispatch_ready (dispatch_ready[link]),
      .dispatch_data  (dispatch_data[link]),
      .status_valid   (status_valid[link]),
      .status_ready   (status_ready[link]),
      .status_data    (status_data[link])
    );
  end

  // protocol checkers
  int core_reset_cycles = 0;
  int apb_reset_cycles = 0;
  int core_release_cycles = 0;
  wire check_enable = monitor_enable && !core_in_reset && core_release_cycles > 2;

  bde_handshake_check #(.WIDTH(92), .NAME("AR")) ar_check (
    .clk(core_clk), .enable(check_enable), .valid(axi_arvalid), .ready(axi_arready),
    .data({axi_araddr, axi_arlen, axi_aruser}));
  bde_handshake_check #(.WIDTH(259), .NAME("R")) r_check (
    .clk(core_clk), .enable(check_enable), .valid(axi_rvalid), .ready(axi_rready),
    .data({axi_rdata, axi_rresp, axi_rlast}));
  bde_handshake_check #(.WIDTH(84), .NAME("AW")) aw_check (
    .clk(core_clk), .enable(check_enable), .valid(axi_awvalid), .ready(axi_awready),
    .data({axi_awaddr, axi_awuser}));
  bde_handshake_check #(.WIDTH(256), .NAME("W")) w_check (
    .clk(core_clk), .enable(check_enable), .valid(axi_wvalid), .ready(axi_wready), .data(axi_wdata));
  bde_handshake_check #(.WIDTH(2), .NAME("B")) b_check (
    .clk(core_clk), .enable(check_enable), .valid(axi_bvalid), .ready(axi_bready), .data(axi_bresp));

  for (genvar link = 0; link < NLINKS; link++) begin : link_checks
    bde_handshake_check #(.WIDTH(528), .NAME($sformatf("dispatch link %0d", link))) dispatch_check (
      .clk(core_clk), .enable(check_enable), .valid(dispatch_valid[link]), .ready(dispatch_ready[link]),
      .data(dispatch_data[link]));
    bde_handshake_check #(.WIDTH(144), .NAME($sformatf("status link %0d", link))) status_check (
      .clk(core_clk), .enable(check_enable), .valid(status_valid[link]), .ready(status_ready[link]),
      .data(status_data[link]));
  end

  // port monitor: every event of a cycle goes to the model in a fixed order, so that a
  // cause seen in the same cycle as its effect counts as too late (a record write and
  // the dispatch that reuses its slot may share a cycle)
  bit ar_pending = 0;
  bit dispatch_pending [NLINKS] = '{default: 0};

  always @(posedge core_clk) begin
    logic [3:0] ready_mask;
    if (core_in_reset) begin
      core_reset_cycles++;
      core_release_cycles = 0;
    end
    else begin
      core_reset_cycles = 0;
      core_release_cycles++;
    end

    if (state.monitor_on && (core_reset_cycles >= 3 || (core_reset_cycles == 0 && core_release_cycles <= 2 && core_release_cycles > 0 && !state.core_up))) begin
      bit any_high;
      any_high = axi_arvalid || axi_awvalid || axi_wvalid || axi_rready || axi_bready;
      for (int link = 0; link < NLINKS; link++) any_high |= dispatch_valid[link] || status_ready[link];
      if (any_high !== 1'b0) report_error("a valid or ready output is not low while the core is in reset");
    end

    if (check_enable) begin
      if ($isunknown({axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready}))
        report_error("an AXI control output is unknown");
      if (state.core_up && !axi_rready) report_error("axi_rready low while the core is out of reset");
      if (state.core_up && !axi_bready) report_error("axi_bready low while the core is out of reset");

      if (axi_arvalid && !ar_pending) model.on_ar_present(axi_araddr, int'(axi_arlen), axi_aruser);
      if (axi_arvalid && axi_arready) model.on_ar_handshake(axi_araddr, int'(axi_arlen));
      ar_pending = axi_arvalid && !axi_arready;
      if (axi_rvalid && axi_rready) model.on_r_beat(axi_rresp, axi_rlast);

      // a slot may be reused in the cycle its record is written
      if (axi_awvalid && axi_awready) model.on_aw(axi_awaddr, axi_awuser);
      if (axi_wvalid && axi_wready) model.on_w(axi_wdata);
      if (axi_bvalid && axi_bready) model.on_b(axi_bresp);

      // descriptors loaded in one cycle are taken in index order, since their order is not seen
      begin
        int order [$];
        order.delete();
        for (int link = 0; link < NLINKS; link++)
          if (dispatch_valid[link] && !dispatch_pending[link]) order.push_back(link);
        for (int j = 1; j < order.size(); j++)
          for (int k = j; k > 0 && dispatch_data[order[k]][127:64] < dispatch_data[order[k - 1]][127:64]; k--) begin
            int swap;
            swap = order[k];
            order[k] = order[k - 1];
            order[k - 1] = swap;
          end
        foreach (order[k]) model.on_dispatch_present(order[k], dispatch_data[order[k]]);
      end
      for (int link = 0; link < NLINKS; link++) begin
        if (dispatch_valid[link] && dispatch_ready[link]) model.on_dispatch_handshake(link, dispatch_data[link]);
        dispatch_pending[link] = dispatch_valid[link] && !dispatch_ready[link];
      end

      for (int link = 0; link < NLINKS; link++)
        if (status_valid[link] && status_ready[link]) begin
          model.on_status(link, status_data[link]);
          link_status_cycle[link] = cycle;
        end

      for (int link = 0; link < NLINKS; link++) ready_mask[link] = dispatch_ready[link];
      model.end_of_cycle(ready_mask, axi_awready && axi_wready);
    end
    else begin
      ar_pending = 0;
      for (int link = 0; link < NLINKS; link++) dispatch_pending[link] = 0;
    end
  end

  always @(posedge pclk) begin
    if (apb_in_reset) apb_reset_cycles++;
    else apb_reset_cycles = 0;
    if (state.monitor_on && apb_reset_cycles >= 2 && apb_pready !== 1'b0)
      report_error("apb_pready is not low while presetn is asserted");
    if (state.monitor_on && presetn && apb_psel && apb_penable && $isunknown(apb_pready))
      report_error("apb_pready unknown in an access phase");
  end

  // APB master: one process runs every transfer and its checks
  realtime apb_edge_time = 0;
  always @(posedge pclk) apb_edge_time = $realtime;


  // Reads and idle cycles carry random write data, and idle cycles a random address, so a
  // register that takes a write outside a write access is seen when it is read back.
  bde_random apb_noise = new(64'hA9B);

  initial begin : apb_master
    forever begin
      realtime since_edge;
      int start;
      bit write;
      logic [11:0] address;
      logic [11:0] word;
      logic [31:0] write_data;
      int waits;
      bit cut;
      wait (state.apb_request);
      write = state.apb_request_write;
      address = state.apb_request_address;
      word = {address[11:2], 2'b00};
      write_data = state.apb_request_data;
      since_edge = $realtime - apb_edge_time;
      if (state.apb_start_now) state.apb_start_now = 0;
      else if (since_edge < 0.499 || since_edge > 0.501) begin
        @(posedge pclk);
        #0.5;
      end
      start = cycle;
      if (write) model.write_started(word, write_data);
      if (write && word >= 12'h100 && word < 12'h200 && word[4:0] == 5'h14) submit_setup_count++;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = write ? write_data : 32'(apb_noise.next());
      @(posedge pclk);
      #0.5;
      apb_penable = 1'b1;
      state.apb_access = 1;
      waits = 0;
      cut = 0;
      forever begin
        @(posedge pclk);
        if (apb_in_reset) begin
          cut = 1;
          break;
        end
        if (apb_pready) break;
        waits++;
        if (waits > 2000) begin
          report_error($sformatf("APB access to %h never completed", address));
          break;
        end
      end
      state.apb_result_data = apb_prdata;
      state.apb_result_error = apb_pslverr;
      state.apb_result_cut = cut;
      if (trace) $display("%0d: APB %s %h data %h pslverr %0d waits %0d%s", cycle, write ? "write" : "read", address,
                          write ? write_data : apb_prdata, apb_pslverr, waits, cut ? " cut" : "");
      #0.5;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      state.apb_access = 0;
      apb_pwrite = apb_noise.chance(50);
      apb_paddr = 12'(apb_noise.next());
      apb_pwdata = 32'(apb_noise.next());

      if (!cut) begin
        if (state.apb_request_expect == 0 && state.apb_result_error)
          report_error($sformatf("APB %s of %h: unexpected pslverr", write ? "write" : "read", address));
        if (state.apb_request_expect == 1 && !state.apb_result_error)
          report_error($sformatf("APB %s of %h: pslverr expected", write ? "write" : "read", address));
        if (state.apb_settled && apb_side(address) && waits != 0)
          report_error($sformatf("APB access to %h, an APB-side register, took %0d wait states", address, waits));
        if (state.core_down && !apb_side(address) && mapped(address) && (!state.apb_result_error || waits != 0))
          report_error($sformatf("APB access to core register %h during core reset: pslverr %0d after %0d wait states",
                                 address, state.apb_result_error, waits));
        if (!write && !mapped(address) && (state.apb_result_data != 0 || !state.apb_result_error))
          report_error($sformatf("read of unmapped %h gave %h, pslverr %0d", address, state.apb_result_data, state.apb_result_error));
        if (!write && !state.apb_result_error && word == REG_ABORT_DONE) model.check_abort_done(state.apb_result_data[7:0], start);

        // what the model must know of completed writes
        if (write && !state.apb_result_error) begin
          if (word >= 12'h200 && word < 12'h220) model.set_qcfg(int'(word[4:2]), write_data);
          if (word == REG_ABORT) model.set_abort(write_data[7:0]);
          if (word == REG_COUNT_LIMIT) model.set_count_limit(write_data > 1024 ? 1024 : int'(write_data));
          if (word >= 12'h100 && word < 12'h200 && word[4:0] < 5'h14) state.staged[word[7:5]][word[4:2]] = write_data;
        end
      end
      model.write_ended();
      state.apb_request = 0;
    end
  end

  // run selection
  bde_bench bench;
  string test_name;
  int watchdog_cycles;

  initial begin
    model = new();
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.176;
    if (!$value$plusargs("test=%s", test_name)) test_name = "virus";
    trace = $test$plusargs("trace");
    case (test_name)
      "virus": watchdog_cycles = 60000;
      "bist": watchdog_cycles = 60000;
      "reset": watchdog_cycles = 100000;
      "fence": watchdog_cycles = 64000;
      "fence_full": watchdog_cycles = 50000;
      "errors": watchdog_cycles = 100000;
      "small": watchdog_cycles = 90000;
      "collision": watchdog_cycles = 70000;
      default: watchdog_cycles = 40000;
    endcase
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #0.37;
        forever #5.0 pclk = ~pclk;
      end
      begin
        wait (cycle >= watchdog_cycles);
        $display("watchdog: run %s still going after %0d core cycles", test_name, watchdog_cycles);
        $display("BENCH FAIL");
        $finish(0);
      end
    join_none

    bench = new();
    bench.run(test_name);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  end
endmodule
