// Register bus of one pipe: batch timeout and table occupancy.
module qrx_pipe_regs (
  input  logic        clk,
  input  logic        reset,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [1:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_rvalid,
  output logic [31:0] reg_rdata,

  input  logic [10:0] entries,
  input  logic [2:0]  stash_count,
  output logic [15:0] batch_timeout
);

  localparam logic [1:0] ADDR_TIMEOUT = 2'd0;
  localparam logic [1:0] ADDR_ENTRIES = 2'd1;
  localparam logic [1:0] ADDR_STASH   = 2'd2;

  // PIN REGISTERS
  logic        request_valid;
  logic        request_write;
  logic [1:0]  request_addr;
  logic [15:0] request_wdata;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_addr  <= '0;
      request_wdata <= '0;
    end else begin
      request_valid <= reg_valid;
      request_write <= reg_write;
      request_addr  <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      batch_timeout <= 16'd512;
    end else if (request_valid && request_write && request_addr == ADDR_TIMEOUT) begin
      batch_timeout <= request_wdata;
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (reset) begin
      reg_rvalid <= 1'b0;
      reg_rdata  <= '0;
    end else begin
      reg_rvalid <= request_valid;
      reg_rdata  <= '0;
      if (request_valid && !request_write) begin
        case (request_addr)
          ADDR_TIMEOUT: reg_rdata <= {16'd0, batch_timeout};
          ADDR_ENTRIES: reg_rdata <= {21'd0, entries};
          ADDR_STASH:   reg_rdata <= {29'd0, stash_count};
          default:      reg_rdata <= '0;
        endcase
      end
    end
  end

endmodule
