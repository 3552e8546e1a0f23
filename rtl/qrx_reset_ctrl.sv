// Reset synchronizer, port-close sequence and reset leaves of one clock domain.
module qrx_reset_ctrl #(
  parameter int LEAVES = 1
) (
  input  logic              clk,
  input  logic              rst_n,          // asynchronous, from the pin

  output logic              open_next,      // D input of every port-open flop
  output logic [LEAVES-1:0] reset_n         // internal reset leaves
);

  // SYNCHRONIZER
  logic sync_n;

  qrx_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (sync_n)
  );

  // SEQUENCE
  // open_copy and leaf_copy follow every port-open flop and every leaf, so the
  // sequence is decided here. A leaf asserts only once the ports have closed,
  // and the ports open only once the leaves have released.
  logic open_copy;
  logic leaf_copy;
  logic leaf_next;

  assign leaf_next = sync_n || open_copy;
  assign open_next = sync_n && leaf_copy;

  always_ff @(posedge clk) begin
    open_copy <= open_next;
    leaf_copy <= leaf_next;
  end

  // LEAVES
  // One flop per region, so that each drives only its own region's reset.
  always_ff @(posedge clk) begin
    reset_n <= {LEAVES{leaf_next}};
  end

endmodule
