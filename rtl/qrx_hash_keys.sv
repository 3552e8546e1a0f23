// Staged and active keys of the two CID hashes.
module qrx_hash_keys
  import qrx_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     stage,
  input  logic                     stage_select,
  input  logic [KEY_BITS-1:0]      stage_key,
  input  logic                     load,

  output logic [1:0][KEY_BITS-1:0] active_key
);

  localparam logic [1:0][KEY_BITS-1:0] RESET_KEY = {KEY1_RESET, KEY0_RESET};

  for (genvar t = 0; t < 2; t++) begin : g_key
    logic                staged_clk;
    logic                active_clk;
    logic [KEY_BITS-1:0] staged;
    logic [KEY_BITS-1:0] active;

    qrx_clock_gate u_staged_gate (
      .clk         (clk),
      .enable      ((stage && stage_select == 1'(t)) || !rst_n),
      .scan_en     (scan_en),
      .gated_clk   (staged_clk)
    );

    qrx_clock_gate u_active_gate (
      .clk         (clk),
      .enable      (load || !rst_n),
      .scan_en     (scan_en),
      .gated_clk   (active_clk)
    );

    always_ff @(posedge staged_clk) begin
      if (!rst_n) begin
        staged <= RESET_KEY[t];
      end
      else begin
        staged <= stage_key;
      end
    end

    always_ff @(posedge active_clk) begin
      if (!rst_n) begin
        active <= RESET_KEY[t];
      end
      else begin
        active <= staged;
      end
    end

    assign active_key[t] = active;
  end

endmodule
