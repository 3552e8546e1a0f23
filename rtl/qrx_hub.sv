// Command hub and register-bus stage in the middle channel.
module qrx_hub
  import qrx_pkg::*;
#(
  parameter int PIPES   = 8,
  parameter int CREDITS = 4,                // entries of each pipe's command queue
  parameter int DEPTH   = 2                 // entries of the hub's input FIFO
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       open_next,
  input  logic                       scan_en,

  // commands from the port
  input  logic                       in_valid,
  input  logic [CMD_BITS-1:0]        in_data,
  output logic                       credit_return,

  // commands to the slices
  output logic                       issue_valid,
  output logic [CMD_BITS-1:0]        issue_data,
  input  logic [PIPES-1:0]           pipe_credit,

  // register requests from the master
  input  logic                       bus_valid,
  input  logic                       bus_write,
  input  logic [15:0]                bus_addr,
  input  logic [15:0]                bus_wdata,
  input  logic                       bus_tag,

  // register requests to the slices
  output logic                       req_valid,
  output logic                       req_write,
  output logic [15:0]                req_addr,
  output logic [15:0]                req_wdata,
  output logic                       req_tag,

  // register responses from the south and the north chain of slices
  input  logic [1:0]                 chain_all,
  input  logic [1:0]                 chain_any,
  input  logic [1:0]                 chain_hit,
  input  logic [1:0][31:0]           chain_rdata,

  // register response to the master
  output logic                       resp_all,
  output logic                       resp_any,
  output logic                       resp_hit,
  output logic [31:0]                resp_rdata
);

  localparam int CW = $clog2(CREDITS + 1);

  // INPUT STAGE
  logic                stage_valid;
  logic [CMD_BITS-1:0] stage_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
    end
    else begin
      stage_valid <= in_valid;
    end
    stage_data <= in_data;
  end

  // INPUT FIFO
  // The port holds one credit per entry, so the FIFO is never full on a push.
  // Its head holds the true value, because the slices keep the complement.
  logic         head_valid;
  logic         fifo_full;

  qrx_shift_fifo #(
    .WIDTH           (CMD_BITS),
    .DEPTH           (DEPTH),
    .HEAD_COMPLEMENT (1'b0)
  ) u_fifo (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .push       (stage_valid),
    .push_data  (stage_data),
    .full       (fifo_full),
    .pop        (issue_valid),
    .head_valid (head_valid),
    .head_data  (issue_data)
  );

  // PIPE CREDITS
  logic                       hub_open;
  logic [PIPES-1:0][CW-1:0]   credits;
  logic [PIPES-1:0]           has_credit;

  always_ff @(posedge clk) begin
    hub_open <= open_next;
  end

  for (genvar n = 0; n < PIPES; n++) begin : g_credit
    assign has_credit[n] = credits[n] != '0;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credits[n] <= CW'(CREDITS);
      end
      else begin
        credits[n] <= credits[n] - CW'(issue_valid) + CW'(pipe_credit[n]);
      end
    end
  end

  // ISSUE
  // A command leaves only when every pipe can take it, so all eight receive
  // it in the same cycle.
  assign issue_valid = head_valid && (&has_credit) && hub_open;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_return <= 1'b0;
    end
    else begin
      credit_return <= issue_valid;
    end
  end

  // REGISTER REQUEST STAGE
  // The master holds its request fields for the whole access, so the slices
  // read these fields directly and only the valid pulse is staged again.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_valid <= 1'b0;
    end
    else begin
      req_valid <= bus_valid;
    end
    req_write <= bus_write;
    req_addr  <= bus_addr;
    req_wdata <= bus_wdata;
    req_tag   <= bus_tag;
  end

  // REGISTER RESPONSE STAGE
  // The tags are levels, which the master compares with its own tag. Hits
  // and data arrive as pulses, each a cycle ahead of its slice's new tag,
  // and are collected from the request on, so the master finds every answer
  // of the access once it sees the last tag. The pulses of the access before
  // had all arrived when it ended.
  always_ff @(posedge clk) begin
    resp_all <= &chain_all;
    resp_any <= |chain_any;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || bus_valid) begin
      resp_hit   <= 1'b0;
      resp_rdata <= '0;
    end
    else begin
      resp_hit   <= resp_hit || (|chain_hit);
      resp_rdata <= resp_rdata | chain_rdata[0] | chain_rdata[1];
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!reset_n) stage_valid |-> !fifo_full);
  assert property (@(posedge clk) disable iff (!reset_n) issue_valid |-> (&has_credit));
  assert property (@(posedge clk) disable iff (!reset_n) resp_all |-> resp_any);
  assert property (@(posedge clk) disable iff (!reset_n) !resp_hit |-> resp_rdata == '0);

endmodule
