// Register stages on a long wire between two regions of the top.
module qrx_link_stages #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The stages have no reset term of their own. Every source is held at zero
  // while its reset is asserted, so the stages clear within STAGES cycles,
  // well inside the minimum reset length. Odd stages hold the complement, so
  // that each takes the inverted output of the stage before it.
  if (STAGES == 0) begin : g_wire
    assign q = d;
  end
  else begin : g_stages
    logic [STAGES-1:0][WIDTH-1:0] stage;

    always_ff @(posedge clk) begin
      stage[0] <= d;
      for (int i = 1; i < STAGES; i++) begin
        stage[i] <= ~stage[i-1];
      end
    end

    assign q = ((STAGES - 1) % 2 == 1) ? ~stage[STAGES-1] : stage[STAGES-1];
  end

endmodule
