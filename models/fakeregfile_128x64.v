// Simulation model of the fakeregfile_128x64 macro: one write port with a bit mask, one read port
module fakeregfile_128x64 (
  input             wclk,
  input             rclk,
  input             wen_in,
  input             ren_in,
  input      [6:0]  waddr_in,
  input      [6:0]  raddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  reg [63:0] mem [0:127];
  integer    row;

  // a read in the cycle of a write to the same row returns the old word
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      rdata_out <= mem[raddr_in];
    end else if (ren_in !== 1'b0) begin
      rdata_out <= {64{1'bx}};
    end
  end

  // an unknown enable or address spoils the masked bits of every row it may have written
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      if (^waddr_in === 1'bx) begin
        for (row = 0; row < 128; row = row + 1) begin
          mem[row] <= mem[row] ^ (wmask_in & {64{1'bx}});
        end
      end else begin
        mem[waddr_in] <= mem[waddr_in] ^ (wmask_in & {64{1'bx}});
      end
    end
  end

endmodule
