`timescale 1ns/1ps
// Scan shift through every chain of the final netlist
module scan_shift_tb;

  localparam int CHAINS = 32;
  localparam int LONGEST = 600;
  localparam int CYCLES = 2 * LONGEST + 100;

  logic              core_clk = 1'b0;
  logic              pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] shifted_in [CYCLES];
  logic [CHAINS-1:0] shifted_out [CYCLES];
  int                expected [CHAINS];

  // Both clocks shift from one source at 100 MHz.
  always #5 core_clk = ~core_clk;
  always #5 pclk = ~pclk;

  gardon_bde dut (
    .core_clk       (core_clk),
    .pclk           (pclk),
    .core_rst_n     (1'b1),
    .presetn        (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      ('0),
    .apb_pwdata     ('0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .axi_arvalid    (),
    .axi_arready    (1'b0),
    .axi_araddr     (),
    .axi_arlen      (),
    .axi_aruser     (),
    .axi_rvalid     (1'b0),
    .axi_rready     (),
    .axi_rdata      ('0),
    .axi_rresp      ('0),
    .axi_rlast      (1'b0),
    .axi_awvalid    (),
    .axi_awready    (1'b0),
    .axi_awaddr     (),
    .axi_awuser     (),
    .axi_wvalid     (),
    .axi_wready     (1'b0),
    .axi_wdata      (),
    .axi_bvalid     (1'b0),
    .axi_bready     (),
    .axi_bresp      ('0),
    .eng_dsp0_valid (),
    .eng_dsp0_ready (1'b0),
    .eng_dsp0_data  (),
    .eng_dsp1_valid (),
    .eng_dsp1_ready (1'b0),
    .eng_dsp1_data  (),
    .eng_dsp2_valid (),
    .eng_dsp2_ready (1'b0),
    .eng_dsp2_data  (),
    .eng_dsp3_valid (),
    .eng_dsp3_ready (1'b0),
    .eng_dsp3_data  (),
    .eng_sts0_valid (1'b0),
    .eng_sts0_ready (),
    .eng_sts0_data  ('0),
    .eng_sts1_valid (1'b0),
    .eng_sts1_ready (),
    .eng_sts1_data  ('0),
    .eng_sts2_valid (1'b0),
    .eng_sts2_ready (),
    .eng_sts2_data  ('0),
    .eng_sts3_valid (1'b0),
    .eng_sts3_ready (),
    .eng_sts3_data  ('0)
  );

  // Chain lengths from the layout's chain report: one line "chain N: L flops ..." for each chain
  task automatic read_lengths();
    string path;
    int    file;
    int    chain;
    int    length;
    string line;
    if (!$value$plusargs("lengths=%s", path)) $fatal(1, "no +lengths=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot read %s", path);
    foreach (expected[c]) expected[c] = -1;
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d: %d", chain, length) == 2) expected[chain] = length;
    end
    $fclose(file);
    foreach (expected[c]) begin
      if (expected[c] < 1) $fatal(1, "no length for chain %0d in %s", c, path);
    end
  endtask

  // A chain of length L shows at its output, before each edge, the bit that entered L edges earlier. The flops
  // have only an inverted output, so each chain may invert as a whole.
  function automatic bit shifts_by(int chain, int delay, bit inverted);
    for (int t = delay; t < CYCLES; t++) begin
      if (shifted_out[t][chain] !== (shifted_in[t - delay][chain] ^ inverted)) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    int failures;
    int seed;
    failures = 0;
    seed = 1;
    read_lengths();

    for (int t = 0; t < CYCLES; t++) begin
      scan_in = $random(seed);
      shifted_in[t] = scan_in;
      @(negedge core_clk);
      shifted_out[t] = scan_out;
      @(posedge core_clk);
      #1;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      bit inverted;
      found = -1;
      inverted = 1'b0;
      for (int delay = 1; delay <= LONGEST + 50 && found < 0; delay++) begin
        if (shifts_by(chain, delay, 1'b0)) begin
          found = delay;
        end else if (shifts_by(chain, delay, 1'b1)) begin
          found = delay;
          inverted = 1'b1;
        end
      end
      if (found != expected[chain]) begin
        $error("chain %0d: shifts through %0d flops, the layout has %0d", chain, found, expected[chain]);
        failures++;
      end else begin
        $display("chain %2d: %3d flops%s", chain, found, inverted ? ", inverted" : "");
      end
    end

    if (failures != 0) $fatal(1, "SCAN SHIFT FAIL: %0d chains", failures);
    $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
