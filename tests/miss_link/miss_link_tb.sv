// Record latency and sustained rate of one pipe's miss link, slice to miss port.
module miss_link_tb;
  import qrx_pkg::*;
  logic clk = 0, reset_n = 0;
  always #1 clk = ~clk;
  parameter int STAGES = 1;
  localparam logic [7:0] HEAD = STAGES == 0 ? 8'hFF : 8'hFE;
  logic pipe_miss_valid; logic [MISS_BITS-1:0] pipe_miss_data;
  logic link_valid, link_last, link_credit_slice; logic [MISS_HALF-1:0] link_data;
  logic [7:0] m_valid, m_last, m_credit; logic [7:0][MISS_HALF-1:0] m_data;
  logic [63:0] miss_data; logic miss_last, miss_valid, miss_ready;
  logic chain_all, chain_any, chain_hit; logic [31:0] chain_rdata;
  logic credit_return, pipe_cmd_valid, pipe_reg_valid, pipe_reg_write; logic [3:0] op; logic [87:0] cd; logic [1:0] ra; logic [15:0] rw;
  qrx_slice #(.PIPE(0)) s (.clk, .reset_n, .scan_en(1'b0), .issue_valid(1'b0), .issue_data('0), .credit_return, .pipe_cmd_valid,
    .pipe_cmd_opcode(op), .pipe_cmd_data(cd), .pipe_cmd_credit(1'b0), .pipe_miss_valid, .pipe_miss_data,
    .link_valid, .link_last, .link_data, .link_credit(link_credit_slice),
    .evt_datagram(1'b0), .evt_bytes('0), .evt_packets('0), .evt_hit(1'b0), .evt_miss(1'b0), .evt_malformed(1'b0), .evt_close('0), .evt_descriptor(1'b0), .evt_cmd('0),
    .req_valid(1'b0), .req_write(1'b0), .req_addr('0), .req_wdata('0), .req_tag(1'b0),
    .chain_in_all(1'b0), .chain_in_any(1'b0), .chain_in_hit(1'b0), .chain_in_rdata('0), .chain_all, .chain_any, .chain_hit, .chain_rdata,
    .pipe_reg_valid, .pipe_reg_write, .pipe_reg_addr(ra), .pipe_reg_wdata(rw), .pipe_reg_rvalid(1'b0), .pipe_reg_rdata('0));
  qrx_link_stages #(.WIDTH(MISS_HALF+2), .STAGES(STAGES)) f (.clk, .d({link_valid, link_last, link_data}), .q({m_valid[0], m_last[0], m_data[0]}));
  qrx_link_stages #(.WIDTH(1), .STAGES(STAGES)) c (.clk, .d(m_credit[0]), .q(link_credit_slice));
  assign m_valid[7:1] = '0; assign m_last[7:1] = '0; assign m_data[7:1] = '0;
  qrx_miss_merge #(.HEAD_COMPLEMENT(HEAD)) mm (.clk, .reset_n, .open_next(reset_n), .scan_en(1'b0), .link_valid(m_valid), .link_last(m_last), .link_data(m_data), .link_credit(m_credit),
    .miss_data, .miss_last, .miss_valid, .miss_ready);
  int cycle = 0, first_in = -1, first_out = -1, outs = 0, t0 = -1;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (miss_valid && miss_ready && miss_last) begin outs++; if (first_out < 0) first_out = cycle; end
  end
  initial begin
    pipe_miss_valid = 0; pipe_miss_data = '0; miss_ready = 1;
    repeat (40) @(posedge clk); reset_n = 1; repeat (300) @(posedge clk);
    @(negedge clk); pipe_miss_valid = 1; pipe_miss_data = {MISS_BITS{1'b1}}; first_in = cycle;
    @(negedge clk); pipe_miss_valid = 0;
    repeat (40) @(negedge clk);
    $display("LINK stages %0d: first beat on the port %0d cycles after miss_valid", STAGES, first_out - first_in - 1);
    // sustained: a miss every cycle from one pipe
    outs = 0; t0 = cycle;
    repeat (2000) begin @(negedge clk); pipe_miss_valid = 1; end
    $display("LINK stages %0d: %0.3f records a cycle from one pipe alone", STAGES, real'(outs) / real'(cycle - t0));
    $finish;
  end
endmodule
