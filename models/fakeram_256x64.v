// Simulation model of the 256x64 single-port SRAM macro.
module fakeram_256x64 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [63:0]  wd_in,
  output reg [63:0]  rd_out
);

  reg     [63:0]  memory [0:255];
  integer         word;
  wire            unknown_access = ce_in !== 1'b0 && (ce_in !== 1'b1 || we_in === 1'bx || ^addr_in === 1'bx);

  // A write replaces the whole word and returns no read data.
  // Read data is unknown after every cycle without chip enable.
  always @(posedge clk) begin
    if (unknown_access) begin
      for (word = 0; word < 256; word = word + 1)
        memory[word] <= {64{1'bx}};
      rd_out <= {64{1'bx}};
    end
    else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= {64{1'bx}};
    end
    else if (ce_in) begin
      rd_out <= memory[addr_in];
    end
    else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
