// Scan shift of the partition through its ten chains.
`timescale 1ns/1ps
module pipe_tb;

  logic       clk = 0;
  logic       scan_en = 1;
  logic [9:0] scan_in;
  wire  [9:0] scan_out;

  always #5 clk = ~clk;

  qrx_pipe u_pipe (.clk, .rst_n(1'b1), .scan_en, .scan_in, .scan_out);

  scan_shift #(.CHAINS(10)) u_shift (.clock({1'b0, clk}), .scan_in, .scan_out);

endmodule
