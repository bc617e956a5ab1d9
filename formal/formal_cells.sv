// Formal view of the array buffer macro

// The read port is left undriven, and the script makes it a free value in every step. The
// array buffer exists once in the miter, so both copies of dispatch see the same words.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
endmodule
