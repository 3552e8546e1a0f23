// Output register at the pins with a two-entry skid behind it.
module qrx_output_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             push,
  input  logic [WIDTH-1:0] push_word,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_word,
  input  logic             out_ready,

  output logic [1:0]       level            // words held, output register included
);

  logic [WIDTH-1:0] skid_word [2];
  logic [1:0]       skid_count;
  logic             load;
  logic             to_skid;

  assign load    = ~out_valid | out_ready;
  assign to_skid = push & ((skid_count != 2'd0) | ~load);
  assign level   = {1'b0, out_valid} + skid_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid    <= 1'b0;
      out_word     <= '0;
      skid_word[0] <= '0;
      skid_word[1] <= '0;
      skid_count   <= '0;
    end else begin
      if (load) begin
        out_valid <= (skid_count != 2'd0) | push;
        out_word  <= (skid_count != 2'd0) ? skid_word[0] : push_word;
      end

      if (load && skid_count != 2'd0) begin
        skid_word[0] <= (skid_count == 2'd2) ? skid_word[1] : push_word;
        if (skid_count == 2'd2 && to_skid) begin
          skid_word[1] <= push_word;
        end
      end else if (to_skid) begin
        if (skid_count == 2'd0) begin
          skid_word[0] <= push_word;
        end else begin
          skid_word[1] <= push_word;
        end
      end

      skid_count <= skid_count + {1'b0, to_skid} - {1'b0, load & (skid_count != 2'd0)};
    end
  end

endmodule
