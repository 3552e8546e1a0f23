// Delay line that moves payload beats one stage on every advancing cycle.
module qrx_delay #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             advance,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] in_word,
  output logic [WIDTH-1:0] stage [DEPTH]   // stage[0] is loaded from in_word
);

  logic gated_clk;

  qrx_clock_gate u_gate (
    .clk       (clk),
    .enable    (advance | reset),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      for (int i = 0; i < DEPTH; i++) begin
        stage[i] <= '0;
      end
    end else begin
      stage[0] <= in_word;
      for (int i = 1; i < DEPTH; i++) begin
        stage[i] <= stage[i-1];
      end
    end
  end

endmodule
