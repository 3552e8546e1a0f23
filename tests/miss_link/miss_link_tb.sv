// Record latency and sustained rates of the miss links, slices to miss port.
module miss_link_tb;
  import qrx_pkg::*;

  // Slices of pipes 0 and 1 pass a link stage, the slice of pipe 4 does not.
  localparam int SLICES = 3;
  localparam int PIPE[SLICES] = '{0, 1, 4};
  localparam int STAGES[SLICES] = '{1, 1, 0};

  logic clk = 0;
  logic reset_n = 0;

  always #1 clk = ~clk;

  // SLICES AND LINKS
  logic [SLICES-1:0]                 miss_valid_in;
  logic [SLICES-1:0]                 link_valid;
  logic [SLICES-1:0]                 link_last;
  logic [SLICES-1:0][MISS_HALF-1:0]  link_data;
  logic [SLICES-1:0]                 slice_credit;
  logic [7:0]                        merge_valid;
  logic [7:0]                        merge_last;
  logic [7:0][MISS_HALF-1:0]         merge_data;
  logic [7:0]                        merge_credit;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic        credit_return;
    logic        pipe_cmd_valid;
    logic [3:0]  pipe_cmd_opcode;
    logic [87:0] pipe_cmd_data;
    logic        chain_all;
    logic        chain_any;
    logic        chain_hit;
    logic [31:0] chain_rdata;
    logic        pipe_reg_valid;
    logic        pipe_reg_write;
    logic [1:0]  pipe_reg_addr;
    logic [15:0] pipe_reg_wdata;

    qrx_slice #(.PIPE(PIPE[s])) u_slice (
      .clk, .reset_n, .scan_en(1'b0),
      .issue_valid(1'b0), .issue_data('0), .credit_return, .pipe_cmd_valid, .pipe_cmd_opcode, .pipe_cmd_data,
      .pipe_cmd_credit(1'b0),
      .pipe_miss_valid(miss_valid_in[s]), .pipe_miss_data({MISS_BITS{1'b1}}),
      .link_valid(link_valid[s]), .link_last(link_last[s]), .link_data(link_data[s]), .link_credit(slice_credit[s]),
      .evt_datagram(1'b0), .evt_bytes('0), .evt_packets('0), .evt_hit(1'b0), .evt_miss(1'b0), .evt_malformed(1'b0),
      .evt_close('0), .evt_descriptor(1'b0), .evt_cmd('0),
      .req_valid(1'b0), .req_write(1'b0), .req_addr('0), .req_wdata('0), .req_tag(1'b0),
      .chain_in_all(1'b0), .chain_in_any(1'b0), .chain_in_hit(1'b0), .chain_in_rdata('0),
      .chain_all, .chain_any, .chain_hit, .chain_rdata,
      .pipe_reg_valid, .pipe_reg_write, .pipe_reg_addr, .pipe_reg_wdata, .pipe_reg_rvalid(1'b0), .pipe_reg_rdata('0)
    );

    qrx_link_stages #(.WIDTH(MISS_HALF + 2), .STAGES(STAGES[s])) u_forward (
      .clk, .d({link_valid[s], link_last[s], link_data[s]}),
      .q({merge_valid[PIPE[s]], merge_last[PIPE[s]], merge_data[PIPE[s]]})
    );

    qrx_link_stages #(.WIDTH(1), .STAGES(STAGES[s])) u_credit (
      .clk, .d(merge_credit[PIPE[s]]), .q(slice_credit[s])
    );
  end

  // Pipes without a slice here stay idle.
  for (genvar n = 0; n < 8; n++) begin : g_idle
    if (n != 0 && n != 1 && n != 4) begin : g_none
      assign merge_valid[n] = 1'b0;
      assign merge_last[n]  = 1'b0;
      assign merge_data[n]  = '0;
    end
  end

  // MERGE
  // A queue behind a link stage takes the true value at its head.
  logic [63:0] miss_data;
  logic        miss_last;
  logic        miss_valid;

  qrx_miss_merge #(.HEAD_COMPLEMENT(8'b1111_1100)) u_merge (
    .clk, .reset_n, .open_next(reset_n), .scan_en(1'b0),
    .link_valid(merge_valid), .link_last(merge_last), .link_data(merge_data), .link_credit(merge_credit),
    .miss_data, .miss_last, .miss_valid, .miss_ready(1'b1)
  );

  // MEASUREMENT
  int cycle = 0;
  int records = 0;
  int first_record = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (miss_valid && miss_last) begin
      records <= records + 1;
      if (first_record < 0) first_record = cycle;
    end
  end

  // Each chosen slice gets a miss in every other cycle, a pipe's top rate.
  task automatic sustained(input logic [SLICES-1:0] chosen, input string name);
    int start;
    int counted;
    counted = records;
    start = cycle;
    repeat (1000) begin
      @(negedge clk) miss_valid_in = chosen;
      @(negedge clk) miss_valid_in = '0;
    end
    $display("LINK %s: %0d records in %0d cycles", name, records - counted, cycle - start);
    repeat (100) @(negedge clk);
  endtask

  initial begin
    int start;

    miss_valid_in = '0;
    repeat (40) @(negedge clk);
    reset_n = 1;
    repeat (300) @(negedge clk);

    foreach (PIPE[s]) begin
      if (s == 1) continue;
      first_record = -1;
      start = cycle;
      miss_valid_in[s] = 1'b1;
      @(negedge clk) miss_valid_in = '0;
      repeat (40) @(negedge clk);
      $display("LINK pipe %0d, %0d stages: first beat on the port %0d cycles after miss_valid", PIPE[s], STAGES[s],
               first_record - start - 1);
    end

    sustained(3'b001, "pipe 0 alone");
    sustained(3'b100, "pipe 4 alone");
    sustained(3'b011, "pipes 0 and 1");
    sustained(3'b101, "pipes 0 and 4");
    sustained(3'b111, "pipes 0, 1 and 4");
    $finish;
  end

endmodule
