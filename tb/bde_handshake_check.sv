`timescale 1ns/1ps

// Valid/ready rules on one channel: valid holds until its handshake, data holds with it
module bde_handshake_check #(
  parameter int WIDTH = 1,
  parameter string NAME = "channel"
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] data
);
  import bde_ref_pkg::*;

  logic previous_pending = 1'b0;
  logic [WIDTH-1:0] previous_data = '0;

  always @(posedge clk) begin
    if (!enable) previous_pending <= 1'b0;
    else begin
      if ($isunknown(valid) || (valid && $isunknown(ready)))
        report_error($sformatf("%s: valid or ready unknown", NAME));
      else if (previous_pending && !valid)
        report_error($sformatf("%s: valid fell before its handshake", NAME));
      else if (previous_pending && data !== previous_data)
        report_error($sformatf("%s: data changed before its handshake", NAME));
      previous_pending <= valid && !ready;
      previous_data <= data;
    end
  end
endmodule
