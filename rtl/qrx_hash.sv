// Keyed Toeplitz hash of a CID to an 8-bit bucket index.
module qrx_hash (
  input  logic [63:0] cid,
  input  logic [70:0] key,
  output logic [7:0]  bucket
);

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      bucket[j] = ^(cid & key[j +: 64]);
    end
  end

endmodule
