// Scan shift of the top through its 96 chains, 80 of them through the pipes.
`timescale 1ns/1ps
module top_tb;

  logic        clk = 0;
  logic        ring_clk = 0;
  logic        scan_en = 1;
  logic [95:0] scan_in;
  wire  [95:0] scan_out;

  // Both clocks run at 10 ns in shift, the ring clock 3 ns behind.
  always #5 clk = ~clk;
  initial #3 forever #5 ring_clk = ~ring_clk;

  qrx_top u_top (.clk, .ring_clk, .rst_n(1'b1), .ring_rst_n(1'b1), .scan_en, .scan_in, .scan_out);

  scan_shift #(.CHAINS(96)) u_shift (.clock({ring_clk, clk}), .scan_in, .scan_out);

endmodule
