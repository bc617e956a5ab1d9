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

  // Test hook: +sram_fault=ROW:BIT:VALUE:PATH makes bit BIT of row ROW read as VALUE in the instance
  // whose hierarchical name ends in PATH, so that BIST can be seen to find a stuck cell. A flattened
  // netlist escapes or renames the hierarchy in its instance names, so both names are compared with
  // backslashes and spaces dropped and every other character but a letter or digit read as "_".
  reg        fault_on;
  reg [6:0]  fault_row;
  reg [5:0]  fault_bit;
  reg        fault_value;
  string     fault_spec;
  string     fault_path;
  string     fault_name;
  integer    fault_fields;
  integer    fault_numbers [0:2];

  function automatic string plain_name(input string name);
    string result;
    result = "";
    for (int k = 0; k < name.len(); k++) begin
      if ((name[k] >= "a" && name[k] <= "z") || (name[k] >= "A" && name[k] <= "Z") || (name[k] >= "0" && name[k] <= "9"))
        result = {result, name.substr(k, k)};
      else if (name[k] != "\\" && name[k] != " ")
        result = {result, "_"};
    end
    return result;
  endfunction

  initial begin
    fault_on = 1'b0;
    fault_row = 7'd0;
    fault_bit = 6'd0;
    fault_value = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault_spec)) begin
      fault_fields = $sscanf(fault_spec, "%d:%d:%d:%s", fault_numbers[0], fault_numbers[1], fault_numbers[2], fault_path);
      fault_name = plain_name($sformatf("%m"));
      fault_path = plain_name(fault_path);
      if (fault_fields == 4 && fault_path.len() > 0 && fault_name.len() >= fault_path.len() &&
          fault_name.substr(fault_name.len() - fault_path.len(), fault_name.len() - 1) == fault_path &&
          fault_numbers[0] >= 0 && fault_numbers[0] < 128 && fault_numbers[1] >= 0 && fault_numbers[1] < 64) begin
        fault_on = 1'b1;
        fault_row = fault_numbers[0];
        fault_bit = fault_numbers[1];
        fault_value = fault_numbers[2] != 0;
        $display("sram fault: bit %0d of row %0d stuck at %0d in %m", fault_bit, fault_row, fault_value);
      end
    end
  end

  // a read in the cycle of a write to the same row returns the old word
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      rdata_out <= mem[raddr_in];
      if (fault_on && raddr_in == fault_row) rdata_out[fault_bit] <= fault_value;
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
