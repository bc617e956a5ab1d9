// Simulation model of the fakeram_256x64 macro: single port, registered read, writes replace the word
module fakeram_256x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] mem [0:255];
  integer    row;

  // read data holds between reads, also through a write
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= mem[addr_in];
    end else if (ce_in !== 1'b0 && we_in !== 1'b1) begin
      rd_out <= {64{1'bx}};
    end
  end

  // an unknown enable or address spoils every word it may have written
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if (^addr_in === 1'bx) begin
        for (row = 0; row < 256; row = row + 1) begin
          mem[row] <= {64{1'bx}};
        end
      end else begin
        mem[addr_in] <= {64{1'bx}};
      end
    end
  end

endmodule
