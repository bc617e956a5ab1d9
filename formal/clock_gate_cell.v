// Formal view of the library clock gate. The enable is sampled on the global clock while the
// clock is low, which matches the cell's latch and leaves no loop through the clock pin.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @($global_clock) begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
