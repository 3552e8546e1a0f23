// Fall-through FIFO whose entries shift toward the head, one clock gate per entry.
module qrx_shift_fifo #(
  parameter int WIDTH           = 8,
  parameter int DEPTH           = 2,
  parameter bit HEAD_COMPLEMENT = 1'b1      // entry 0 holds the complement
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,     // zero while reset_n is low
  output logic             full,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int TAIL = DEPTH - 1;

  logic [DEPTH-1:0]            valid;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  // SHIFT CONDITIONS
  // Entry i moves when it or any entry nearer the head is free, so a gap
  // closes by one place per cycle and a full FIFO still moves on a pop.
  logic [DEPTH-1:0] free;
  logic [DEPTH-1:0] incoming;
  logic [DEPTH-1:0] load;

  assign free[0] = !valid[0] || pop;

  for (genvar i = 1; i < DEPTH; i++) begin : g_free
    assign free[i] = !valid[i] || free[i-1];
  end

  assign incoming = {push, valid[DEPTH-1:1]};
  assign load     = free & incoming;
  assign full     = !free[TAIL];

  // VALID BITS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
    end
    else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (free[i]) begin
          valid[i] <= incoming[i];
        end
      end
    end
  end

  // ENTRIES
  // Neighbouring entries hold opposite polarities, so every entry loads the
  // inverted output of the one behind it. The kit's flops have only an
  // inverted output, and the shift then needs no inverter per bit.
  function automatic bit complement(int i);
    return ((i % 2) == 0) == HEAD_COMPLEMENT;
  endfunction

  // Every gate opens during reset, and the zero input then shifts through.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    qrx_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[i] || !reset_n),
      .scan_en     (scan_en),
      .gated_clk   (entry_clk)
    );

    if (i == TAIL) begin : g_tail
      always_ff @(posedge entry_clk) begin
        entry[i] <= complement(i) ? ~push_data : push_data;
      end
    end
    else begin : g_body
      always_ff @(posedge entry_clk) begin
        entry[i] <= ~entry[i+1];
      end
    end
  end

  assign head_valid = valid[0];
  assign head_data  = complement(0) ? ~entry[0] : entry[0];

endmodule
