// ===========================================================================
// tb.sv : bench of the small case; se is set in the timed start-up block, or
// once at time 0 with +define+ZERO_TIME
// ===========================================================================
`timescale 1ns/1ps
module tb;
  logic clk = 0, en, se;
  logic [7:0] din;
  wire [7:0] dout;
  int unsigned acc = 0;
  dut u (.clk, .en, .se, .din, .dout);
`ifdef ZERO_TIME
  initial se = 0;
`endif
  initial begin
    en = 1;
    din = 0;
`ifndef ZERO_TIME
    se = 0;
`endif
    #1;
    repeat (2000000) begin #5 clk = 1; #5 clk = 0; end
    $display("checksum %0d", acc);
    $finish;
  end
  always @(posedge clk) begin
    din <= din + 8'd37;
    en <= $urandom_range(0, 3) != 0;
    acc = acc * 3 + dout;
  end
endmodule
