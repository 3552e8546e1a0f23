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

  // The skid entries are written on every push and only their pointers follow the ready, so
  // the ready drives the output register and a few pointer flops, not the whole skid.
  logic [WIDTH-1:0] skid_word [2];
  logic [1:0]       skid_count;
  logic             write_pointer;
  logic             read_pointer;
  logic             load;
  logic             to_skid;
  logic             from_skid;

  assign load      = ~out_valid | out_ready;
  assign from_skid = load & (skid_count != 2'd0);
  assign to_skid   = push & ((skid_count != 2'd0) | ~load);
  assign level     = {1'b0, out_valid} + skid_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_word[0] <= '0;
      skid_word[1] <= '0;
    end else if (push) begin
      skid_word[write_pointer] <= push_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid     <= 1'b0;
      out_word      <= '0;
      skid_count    <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      if (load) begin
        out_valid <= (skid_count != 2'd0) | push;
        out_word  <= (skid_count != 2'd0) ? skid_word[read_pointer] : push_word;
      end
      if (to_skid) begin
        write_pointer <= ~write_pointer;
      end
      if (from_skid) begin
        read_pointer <= ~read_pointer;
      end
      skid_count <= skid_count + {1'b0, to_skid} - {1'b0, from_skid};
    end
  end

endmodule
