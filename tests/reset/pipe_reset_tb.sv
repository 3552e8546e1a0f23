// Partition reset from an unknown state, with the control outputs checked after it.
`timescale 1ns/1ps
module pipe_reset_tb;

  localparam int RESET_CYCLES = 31;   // the pipe's rst_n under a core reset of 32 cycles
  localparam int CHECK_CYCLES = 1000;
  localparam int STALL_CYCLES = 500;  // egress readies low through reset and this long after it

  logic clk = 0;
  logic rst_n = 0;
  logic ready = 0;

  // 941 ps
  always begin
    #0.470 clk = 1;
    #0.471 clk = 0;
  end

  // OUTPUTS
  wire         in_tready;
  wire [127:0] out_tdata;
  wire [15:0]  out_tkeep;
  wire         out_tlast;
  wire [31:0]  out_tuser;
  wire         out_tvalid;
  wire [127:0] desc_tdata;
  wire         desc_tlast;
  wire         desc_tvalid;
  wire         cmd_credit;
  wire         miss_valid;
  wire [97:0]  miss_data;
  wire         reg_rvalid;
  wire [31:0]  reg_rdata;
  wire         evt_datagram;
  wire [15:0]  evt_bytes;
  wire [7:0]   evt_packets;
  wire         evt_hit;
  wire         evt_miss;
  wire         evt_malformed;
  wire [3:0]   evt_close;
  wire         evt_descriptor;
  wire [8:0]   evt_cmd;
  wire [9:0]   scan_out;

  // Inputs idle
  qrx_pipe u_pipe (
    .clk, .rst_n, .scan_en(1'b0), .scan_in(10'b0), .scan_out,
    .in_tdata(128'b0), .in_tkeep(16'b0), .in_tlast(1'b0), .in_tvalid(1'b0), .in_tready,
    .out_tdata, .out_tkeep, .out_tlast, .out_tuser, .out_tvalid, .out_tready(ready),
    .desc_tdata, .desc_tlast, .desc_tvalid, .desc_tready(ready),
    .cmd_valid(1'b0), .cmd_opcode(4'b0), .cmd_data(88'b0), .cmd_credit,
    .miss_valid, .miss_data,
    .reg_valid(1'b0), .reg_write(1'b0), .reg_addr(2'b0), .reg_wdata(16'b0), .reg_rvalid, .reg_rdata,
    .evt_datagram, .evt_bytes, .evt_packets, .evt_hit, .evt_miss, .evt_malformed, .evt_close,
    .evt_descriptor, .evt_cmd
  );

  // CHECKS
  // Outputs are checked from the edge at which rst_n rises.
  int    edge_count;
  int    failures;
  int    known_from;
  bit    controls [string];
  string reported [string];

  function automatic void report(string name, string what);
    failures++;
    if (reported.exists(name)) return;
    reported[name] = what;
    $display("RESET %s %s", name, what);
  endfunction

  function automatic void control(string name, logic [127:0] value);
    controls[name] = 1;
    if (edge_count >= RESET_CYCLES && $isunknown(value))
      report(name, $sformatf("unknown at edge %0d after rst_n rose", edge_count - RESET_CYCLES));
  endfunction

  function automatic void data(string name, logic valid, logic [127:0] value);
    if (edge_count >= RESET_CYCLES && valid === 1'b1 && $isunknown(value))
      report(name, $sformatf("unknown while valid at edge %0d after rst_n rose", edge_count - RESET_CYCLES));
  endfunction

  initial begin
    for (edge_count = 1; edge_count <= RESET_CYCLES + CHECK_CYCLES; edge_count++) begin
      @(negedge clk);
      if (edge_count == RESET_CYCLES) rst_n = 1;
      if (edge_count == RESET_CYCLES + STALL_CYCLES) ready = 1;
      control("in_tready", in_tready);
      control("out_tvalid", out_tvalid);
      control("out_tlast", out_tlast);
      control("desc_tvalid", desc_tvalid);
      control("desc_tlast", desc_tlast);
      control("cmd_credit", cmd_credit);
      control("miss_valid", miss_valid);
      control("reg_rvalid", reg_rvalid);
      control("evt_datagram", evt_datagram);
      control("evt_hit", evt_hit);
      control("evt_miss", evt_miss);
      control("evt_malformed", evt_malformed);
      control("evt_close", evt_close);
      control("evt_descriptor", evt_descriptor);
      control("evt_cmd", evt_cmd);
      data("out_tdata", out_tvalid, out_tdata);
      data("out_tkeep", out_tvalid, out_tkeep);
      data("out_tuser", out_tvalid, out_tuser);
      data("desc_tdata", desc_tvalid, desc_tdata);
      data("miss_data", miss_valid, miss_data);
      data("reg_rdata", reg_rvalid, reg_rdata);
      data("evt_bytes", evt_datagram, evt_bytes);
      data("evt_packets", evt_datagram, evt_packets);
      if ($isunknown({in_tready, out_tvalid, out_tlast, desc_tvalid, desc_tlast, cmd_credit, miss_valid, reg_rvalid, evt_datagram,
                      evt_hit, evt_miss, evt_malformed, evt_close, evt_descriptor, evt_cmd}))
        known_from = edge_count + 1;
    end
    if (failures)
      $error("RESET FAIL %0d failed samples on %0d outputs", failures, reported.num());
    else
      $display("RESET PASS %0d control outputs known for %0d cycles after a reset of %0d cycles, readies low for the first %0d, all known from edge %0d after rst_n fell",
               controls.num(), CHECK_CYCLES, RESET_CYCLES, STALL_CYCLES, known_from);
    $finish;
  end

endmodule
