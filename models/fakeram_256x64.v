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

  // Test hook: +sram_fault=ROW:BIT:VALUE:PATH makes bit BIT of row ROW read as VALUE in the instance
  // whose hierarchical name ends in PATH, so that BIST can be seen to find a stuck cell. A flattened
  // netlist escapes or renames the hierarchy in its instance names, so both names are compared with
  // backslashes and spaces dropped and every other character but a letter or digit read as "_".
  reg        fault_on;
  reg [7:0]  fault_row;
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
    fault_row = 8'd0;
    fault_bit = 6'd0;
    fault_value = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault_spec)) begin
      fault_fields = $sscanf(fault_spec, "%d:%d:%d:%s", fault_numbers[0], fault_numbers[1], fault_numbers[2], fault_path);
      fault_name = plain_name($sformatf("%m"));
      fault_path = plain_name(fault_path);
      if (fault_fields == 4 && fault_path.len() > 0 && fault_name.len() >= fault_path.len() &&
          fault_name.substr(fault_name.len() - fault_path.len(), fault_name.len() - 1) == fault_path &&
          fault_numbers[0] >= 0 && fault_numbers[0] < 256 && fault_numbers[1] >= 0 && fault_numbers[1] < 64) begin
        fault_on = 1'b1;
        fault_row = fault_numbers[0];
        fault_bit = fault_numbers[1];
        fault_value = fault_numbers[2] != 0;
        $display("sram fault: bit %0d of row %0d stuck at %0d in %m", fault_bit, fault_row, fault_value);
      end
    end
  end

  // read data holds between reads, also through a write
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= mem[addr_in];
      if (fault_on && addr_in == fault_row) rd_out[fault_bit] <= fault_value;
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
