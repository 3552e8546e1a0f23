// Command pin register and four-entry command queue with credit return.
module qrx_cmd_queue
  import qrx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cmd_valid,
  input  logic [127:0] cmd_data,
  output logic         cmd_credit,

  input  logic         pop,
  output logic         head_valid,
  output logic [3:0]   head_opcode,
  output logic [87:0]  head_operand
);

  // PIN REGISTER
  // Bits 123:88 carry no operand and are not registered.
  logic        pin_valid;
  logic [3:0]  pin_opcode;
  logic [87:0] pin_operand;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end
    else begin
      pin_valid <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_opcode  <= cmd_data[127:124];
    pin_operand <= cmd_data[87:0];
  end

  // POINTERS AND FILL
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
      cmd_credit    <= 1'b0;
    end
    else begin
      write_pointer <= write_pointer + 2'(pin_valid);
      read_pointer  <= read_pointer + 2'(pop);
      fill          <= fill + 3'(pin_valid) - 3'(pop);
      cmd_credit    <= pop;
    end
  end

  assign head_valid = fill != 3'd0;

  // ENTRIES
  logic [CMD_DEPTH-1:0][3:0]  entry_opcode;
  logic [CMD_DEPTH-1:0][87:0] entry_operand;

  for (genvar i = 0; i < CMD_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [3:0]  opcode;
    logic [87:0] operand;

    qrx_clock_gate u_gate (
      .clk         (clk),
      .enable      ((pin_valid && write_pointer == 2'(i)) || !rst_n),
      .scan_en     (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      opcode  <= pin_opcode;
      operand <= pin_operand;
    end

    assign entry_opcode[i]  = opcode;
    assign entry_operand[i] = operand;
  end

  assign head_opcode  = entry_opcode[read_pointer];
  assign head_operand = entry_operand[read_pointer];

  // The hub holds four credits, so a full queue never sees a command.
  assert property (@(posedge clk) disable iff (!rst_n) pin_valid |-> fill < 3'(CMD_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) pop |-> head_valid);

endmodule
