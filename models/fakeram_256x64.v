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

  localparam int ROWS = 256;

  // Test hook: +sram_fault=SPEC;SPEC;... plants a fault in each instance whose hierarchical name ends in a
  // SPEC's PATH (the first SPEC that names it), so that BIST can be seen to find each kind that March C-
  // covers. A SPEC is one of
  //   ROW:BIT:VALUE:PATH                     the cell reads as VALUE (stuck at the read port)
  //   rise:ROW:BIT:PATH, fall:ROW:BIT:PATH   a write leaves the cell at 0 (rise) or 1 (fall) where it should change
  //   couple:AROW:ABIT:VROW:VBIT:VALUE:PATH  a write that raises cell AROW:ABIT sets cell VROW:VBIT to VALUE
  //   alias:ROW:OTHER:PATH                   every access to row ROW reaches row OTHER
  // A flattened netlist escapes or renames the hierarchy in its instance names, so both names are compared with
  // backslashes and spaces dropped and every other character but a letter or digit read as "_".
  localparam int FAULT_NONE   = 0;
  localparam int FAULT_STUCK  = 1;
  localparam int FAULT_RISE   = 2;
  localparam int FAULT_FALL   = 3;
  localparam int FAULT_COUPLE = 4;
  localparam int FAULT_ALIAS  = 5;

  int        fault_kind;
  reg [7:0] fault_row;
  reg [5:0]  fault_bit;
  reg [7:0] fault_victim_row;
  reg [5:0]  fault_victim_bit;
  reg        fault_value;
  string     fault_list;
  string     fault_name;
  string     fault_instance;
  int        fault_start;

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

  function automatic bit in_range(input int value, input int limit);
    return value >= 0 && value < limit;
  endfunction

  task automatic take_fault(input string spec);
    string kind;
    string path;
    int    colon;
    int    fields;
    int    n [0:4];
    bit    valid;
    kind = "stuck";
    if (spec.len() > 0 && !(spec[0] >= "0" && spec[0] <= "9")) begin
      colon = 0;
      while (colon < spec.len() && spec[colon] != ":") colon++;
      if (colon == 0 || colon >= spec.len() - 1) return;
      kind = spec.substr(0, colon - 1);
      spec = spec.substr(colon + 1, spec.len() - 1);
    end
    valid = 1'b0;
    if (kind == "stuck") begin
      fields = $sscanf(spec, "%d:%d:%d:%s", n[0], n[1], n[2], path);
      valid = fields == 4 && in_range(n[0], ROWS) && in_range(n[1], 64) && in_range(n[2], 2);
    end else if (kind == "rise" || kind == "fall") begin
      fields = $sscanf(spec, "%d:%d:%s", n[0], n[1], path);
      valid = fields == 3 && in_range(n[0], ROWS) && in_range(n[1], 64);
    end else if (kind == "couple") begin
      fields = $sscanf(spec, "%d:%d:%d:%d:%d:%s", n[0], n[1], n[2], n[3], n[4], path);
      valid = fields == 6 && in_range(n[0], ROWS) && in_range(n[1], 64) && in_range(n[2], ROWS) &&
              in_range(n[3], 64) && in_range(n[4], 2) && (n[0] != n[2] || n[1] != n[3]);
    end else if (kind == "alias") begin
      fields = $sscanf(spec, "%d:%d:%s", n[0], n[1], path);
      valid = fields == 3 && in_range(n[0], ROWS) && in_range(n[1], ROWS) && n[0] != n[1];
    end
    if (!valid) return;
    path = plain_name(path);
    if (path.len() == 0 || fault_name.len() < path.len() ||
        fault_name.substr(fault_name.len() - path.len(), fault_name.len() - 1) != path) return;
    fault_row = n[0];
    if (kind == "stuck") begin
      fault_kind = FAULT_STUCK;
      fault_bit = n[1];
      fault_value = n[2] != 0;
      $display("sram fault: bit %0d of row %0d stuck at %0d in %s", fault_bit, fault_row, fault_value, fault_instance);
    end else if (kind == "rise" || kind == "fall") begin
      fault_kind = kind == "rise" ? FAULT_RISE : FAULT_FALL;
      fault_bit = n[1];
      $display("sram fault: bit %0d of row %0d can't %s in %s", fault_bit, fault_row, kind, fault_instance);
    end else if (kind == "couple") begin
      fault_kind = FAULT_COUPLE;
      fault_bit = n[1];
      fault_victim_row = n[2];
      fault_victim_bit = n[3];
      fault_value = n[4] != 0;
      $display("sram fault: raising bit %0d of row %0d sets bit %0d of row %0d to %0d in %s",
               fault_bit, fault_row, fault_victim_bit, fault_victim_row, fault_value, fault_instance);
    end else begin
      fault_kind = FAULT_ALIAS;
      fault_victim_row = n[1];
      $display("sram fault: row %0d reaches row %0d in %s", fault_row, fault_victim_row, fault_instance);
    end
  endtask

  initial begin
    fault_kind = FAULT_NONE;
    fault_row = '0;
    fault_bit = '0;
    fault_victim_row = '0;
    fault_victim_bit = '0;
    fault_value = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault_list)) begin
      fault_instance = $sformatf("%m");
      fault_name = plain_name(fault_instance);
      fault_start = 0;
      for (int k = 0; k <= fault_list.len(); k++) begin
        if (k == fault_list.len() || fault_list[k] == ";") begin
          if (k > fault_start && fault_kind == FAULT_NONE) take_fault(fault_list.substr(fault_start, k - 1));
          fault_start = k + 1;
        end
      end
    end
  end

  // row that an address reaches
  function automatic [7:0] row_of(input [7:0] address);
    return (fault_kind == FAULT_ALIAS && address === fault_row) ? fault_victim_row : address;
  endfunction

  // word that a write leaves in a row
  function automatic [63:0] written(input [7:0] row, input [63:0] old_word, input [63:0] new_word);
    written = new_word;
    if (row === fault_row && fault_kind == FAULT_RISE && old_word[fault_bit] === 1'b0) written[fault_bit] = 1'b0;
    if (row === fault_row && fault_kind == FAULT_FALL && old_word[fault_bit] === 1'b1) written[fault_bit] = 1'b1;
  endfunction

  // a write that raises the aggressor cell
  function automatic bit couples(input [7:0] row, input [63:0] old_word, input [63:0] new_word);
    return fault_kind == FAULT_COUPLE && row === fault_row && old_word[fault_bit] === 1'b0 && new_word[fault_bit] === 1'b1;
  endfunction

  // read data holds between reads, also through a write
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= mem[row_of(addr_in)];
      if (fault_kind == FAULT_STUCK && addr_in === fault_row) rd_out[fault_bit] <= fault_value;
    end else if (ce_in !== 1'b0 && we_in !== 1'b1) begin
      rd_out <= {64{1'bx}};
    end
  end

  // an unknown enable or address spoils every word it may have written
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      mem[row_of(addr_in)] <= written(row_of(addr_in), mem[row_of(addr_in)], wd_in);
      if (couples(row_of(addr_in), mem[row_of(addr_in)], wd_in)) mem[fault_victim_row][fault_victim_bit] <= fault_value;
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
