`timescale 1ns/1ps
// Control outputs of the final netlist after reset, in four states from an unknown start
module reset_x_tb;

  localparam int CONTROLS = 15;
  localparam string NAMES [CONTROLS] = '{
    "apb_pready",
    "apb_pslverr",
    "axi_arvalid",
    "axi_rready",
    "axi_awvalid",
    "axi_wvalid",
    "axi_bready",
    "eng_dsp0_valid",
    "eng_dsp1_valid",
    "eng_dsp2_valid",
    "eng_dsp3_valid",
    "eng_sts0_ready",
    "eng_sts1_ready",
    "eng_sts2_ready",
    "eng_sts3_ready"
  };

  logic                core_clk = 1'b0;
  logic                pclk = 1'b0;
  logic                core_rst_n = 1'b0;
  logic                presetn = 1'b0;
  logic [CONTROLS-1:0] control;
  int                  failures = 0;

  // core_clk at 850 MHz, pclk at 100 MHz
  always #0.588 core_clk = ~core_clk;
  always #5 pclk = ~pclk;

  gardon_bde dut (
    .core_clk       (core_clk),
    .pclk           (pclk),
    .core_rst_n     (core_rst_n),
    .presetn        (presetn),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      ('0),
    .apb_pwdata     ('0),
    .apb_prdata     (),
    .apb_pready     (control[0]),
    .apb_pslverr    (control[1]),
    .axi_arvalid    (control[2]),
    .axi_arready    (1'b0),
    .axi_araddr     (),
    .axi_arlen      (),
    .axi_aruser     (),
    .axi_rvalid     (1'b0),
    .axi_rready     (control[3]),
    .axi_rdata      ('0),
    .axi_rresp      ('0),
    .axi_rlast      (1'b0),
    .axi_awvalid    (control[4]),
    .axi_awready    (1'b0),
    .axi_awaddr     (),
    .axi_awuser     (),
    .axi_wvalid     (control[5]),
    .axi_wready     (1'b0),
    .axi_wdata      (),
    .axi_bvalid     (1'b0),
    .axi_bready     (control[6]),
    .axi_bresp      ('0),
    .eng_dsp0_valid (control[7]),
    .eng_dsp0_ready (1'b0),
    .eng_dsp0_data  (),
    .eng_dsp1_valid (control[8]),
    .eng_dsp1_ready (1'b0),
    .eng_dsp1_data  (),
    .eng_dsp2_valid (control[9]),
    .eng_dsp2_ready (1'b0),
    .eng_dsp2_data  (),
    .eng_dsp3_valid (control[10]),
    .eng_dsp3_ready (1'b0),
    .eng_dsp3_data  (),
    .eng_sts0_valid (1'b0),
    .eng_sts0_ready (control[11]),
    .eng_sts0_data  ('0),
    .eng_sts1_valid (1'b0),
    .eng_sts1_ready (control[12]),
    .eng_sts1_data  ('0),
    .eng_sts2_valid (1'b0),
    .eng_sts2_ready (control[13]),
    .eng_sts2_data  ('0),
    .eng_sts3_valid (1'b0),
    .eng_sts3_ready (control[14]),
    .eng_sts3_data  ('0)
  );


  // Every control output must be known at each edge of either clock from the end of reset on.
  task automatic check(string when);
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(control[i])) begin
        $error("%s is unknown %s", NAMES[i], when);
        failures++;
      end
    end
  endtask


  initial begin
    // Both resets together for 16 pclk cycles, longer than either reset's minimum
    repeat (16) @(posedge pclk);
    #1;
    check("at the end of reset");
    core_rst_n = 1'b1;
    presetn = 1'b1;
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(posedge core_clk);
      #0.1;
      check($sformatf("%0d core cycles after reset", cycle));
      if (failures > 20) break;
    end
    if (failures != 0) $fatal(1, "RESET X FAIL: %0d unknown control outputs", failures);
    $display("RESET X PASS: %0d control outputs known for 400 core cycles after reset", CONTROLS);
    $finish;
  end

endmodule
