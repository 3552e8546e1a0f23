// Command input and ready registers at the command pins.
module qrx_cmd_port
  import qrx_pkg::*;
#(
  parameter int CREDITS = 2                 // entries of the hub's input FIFO
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         open_next,

  input  logic [127:0] cmd_data,
  input  logic         cmd_valid,
  output logic         cmd_ready,

  input  logic         credit_return,
  output logic         out_valid,
  output logic [CMD_BITS-1:0] out_data     // opcode and operands
);

  localparam int CW = $clog2(CREDITS + 1);

  logic          accept;
  logic [CW-1:0] credits;
  logic [CW-1:0] credits_next;

  assign accept       = cmd_valid && cmd_ready;
  assign credits_next = credits - CW'(accept) + CW'(credit_return);

  // CREDITS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= CW'(CREDITS);
    end
    else begin
      credits <= credits_next;
    end
  end

  // READY
  // The ready flop is itself a port-open flop, so it closes within three
  // edges of the pin reset without any gate after it.
  always_ff @(posedge clk) begin
    cmd_ready <= open_next && credits_next != '0;
  end

  // INPUT REGISTER
  // The register takes the pins in every cycle, and the hub loads it only
  // with out_valid, so cmd_valid does not steer 92 data bits. Data is zero
  // during reset, which clears the stages behind it. The register holds the
  // complement, so that the next stage takes its inverted output directly.
  // The reserved bits 123:88 are not taken.
  logic [CMD_BITS-1:0] data_complement;
  logic [CMD_BITS-1:0] command;

  assign command = {cmd_data[127:124], cmd_data[87:0]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= accept;
    end
    data_complement <= ~(reset_n ? command : '0);
  end

  assign out_data = ~data_complement;

endmodule
