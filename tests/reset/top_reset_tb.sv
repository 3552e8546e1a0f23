// Top and pipe reset from an unknown state, with the control outputs checked after it.
`timescale 1ns/1ps
module top_reset_tb;

  localparam int RESET_CYCLES = 32;       // rst_n, clk cycles
  localparam int RING_RESET_CYCLES = 8;   // ring_rst_n, ring_clk cycles
  localparam int CLOSE_EDGES = 3;         // ports closed after this many edges of a reset
  localparam int CHECK_CYCLES = 1000;
  localparam int RING_CHECK_CYCLES = 100;
  localparam int STALL_CYCLES = 500;      // egress and miss readies low through reset and this long after it

  logic clk = 0;
  logic ready = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;

  // clk at 941 ps, ring_clk at 10 ns from 2.3 ns
  always begin
    #0.470 clk = 1;
    #0.471 clk = 0;
  end
  initial #2.3 forever #5 ring_clk = ~ring_clk;

  // OUTPUTS
  wire [7:0]        ingress_tready;
  wire [7:0][127:0] egress_tdata;
  wire [7:0][15:0]  egress_tkeep;
  wire [7:0]        egress_tlast;
  wire [7:0][31:0]  egress_tuser;
  wire [7:0]        egress_tvalid;
  wire [7:0][127:0] egress_desc_tdata;
  wire [7:0]        egress_desc_tlast;
  wire [7:0]        egress_desc_tvalid;
  wire              cmd_ready;
  wire [63:0]       miss_data;
  wire              miss_last;
  wire              miss_valid;
  wire [63:0]       ring_out_data;
  wire              ring_out_valid;
  wire [95:0]       scan_out;

  // Inputs idle
`define PIPE_PORTS(n) \
    .ingress``n``_tdata(128'b0), .ingress``n``_tkeep(16'b0), .ingress``n``_tlast(1'b0), .ingress``n``_tvalid(1'b0), \
    .ingress``n``_tready(ingress_tready[n]), \
    .egress``n``_tdata(egress_tdata[n]), .egress``n``_tkeep(egress_tkeep[n]), .egress``n``_tlast(egress_tlast[n]), \
    .egress``n``_tuser(egress_tuser[n]), .egress``n``_tvalid(egress_tvalid[n]), .egress``n``_tready(ready), \
    .egress``n``_desc_tdata(egress_desc_tdata[n]), .egress``n``_desc_tlast(egress_desc_tlast[n]), \
    .egress``n``_desc_tvalid(egress_desc_tvalid[n]), .egress``n``_desc_tready(ready),

  qrx_top u_top (
    `PIPE_PORTS(0) `PIPE_PORTS(1) `PIPE_PORTS(2) `PIPE_PORTS(3)
    `PIPE_PORTS(4) `PIPE_PORTS(5) `PIPE_PORTS(6) `PIPE_PORTS(7)
    .clk, .rst_n, .ring_clk, .ring_rst_n,
    .cmd_data(128'b0), .cmd_valid(1'b0), .cmd_ready,
    .miss_data, .miss_last, .miss_valid, .miss_ready(ready),
    .ring_in_data(64'b0), .ring_in_valid(1'b0), .ring_out_data, .ring_out_valid,
    .scan_en(1'b0), .scan_in(96'b0), .scan_out
  );
`undef PIPE_PORTS

  // CHECKS
  // A control output is checked from the edge at which its domain's reset
  // releases. The ports that a reset closes must also be low from the third
  // edge of the reset until it releases.
  int    failures;
  string reported [string];
  bit    controls [string];
  int    known_from;
  int    ready_from = -1;

  function automatic void report(string name, string what);
    failures++;
    if (reported.exists(name)) return;
    reported[name] = what;
    $display("RESET %s %s", name, what);
  endfunction

  function automatic void control(string name, int edge_count, int release_edge, logic [127:0] value);
    controls[name] = 1;
    if (edge_count >= release_edge && $isunknown(value))
      report(name, $sformatf("unknown at edge %0d after its reset rose", edge_count - release_edge));
  endfunction

  function automatic void closed(string name, int edge_count, int release_edge, logic value);
    if (edge_count >= CLOSE_EDGES && edge_count < release_edge && value !== 1'b0)
      report(name, $sformatf("is %b at edge %0d of its reset, not closed", value, edge_count));
  endfunction

  function automatic void data(string name, int edge_count, int release_edge, logic valid, logic [127:0] value);
    if (edge_count >= release_edge && valid === 1'b1 && $isunknown(value))
      report(name, $sformatf("unknown while valid at edge %0d after its reset rose", edge_count - release_edge));
  endfunction

  bit core_done;
  bit ring_done;

  initial begin
    for (int edge_count = 1; edge_count <= RESET_CYCLES + CHECK_CYCLES; edge_count++) begin
      @(negedge clk);
      if (edge_count == RESET_CYCLES) rst_n = 1;
      if (edge_count == RESET_CYCLES + STALL_CYCLES) ready = 1;
      for (int n = 0; n < 8; n++) begin
        closed($sformatf("ingress%0d_tready", n), edge_count, RESET_CYCLES, ingress_tready[n]);
        closed($sformatf("egress%0d_tvalid", n), edge_count, RESET_CYCLES, egress_tvalid[n]);
        closed($sformatf("egress%0d_desc_tvalid", n), edge_count, RESET_CYCLES, egress_desc_tvalid[n]);
        control($sformatf("ingress%0d_tready", n), edge_count, RESET_CYCLES, ingress_tready[n]);
        control($sformatf("egress%0d_tvalid", n), edge_count, RESET_CYCLES, egress_tvalid[n]);
        control($sformatf("egress%0d_tlast", n), edge_count, RESET_CYCLES, egress_tlast[n]);
        control($sformatf("egress%0d_desc_tvalid", n), edge_count, RESET_CYCLES, egress_desc_tvalid[n]);
        control($sformatf("egress%0d_desc_tlast", n), edge_count, RESET_CYCLES, egress_desc_tlast[n]);
        data($sformatf("egress%0d_tdata", n), edge_count, RESET_CYCLES, egress_tvalid[n], egress_tdata[n]);
        data($sformatf("egress%0d_tkeep", n), edge_count, RESET_CYCLES, egress_tvalid[n], egress_tkeep[n]);
        data($sformatf("egress%0d_tuser", n), edge_count, RESET_CYCLES, egress_tvalid[n], egress_tuser[n]);
        data($sformatf("egress%0d_desc_tdata", n), edge_count, RESET_CYCLES, egress_desc_tvalid[n], egress_desc_tdata[n]);
      end
      closed("cmd_ready", edge_count, RESET_CYCLES, cmd_ready);
      closed("miss_valid", edge_count, RESET_CYCLES, miss_valid);
      control("cmd_ready", edge_count, RESET_CYCLES, cmd_ready);
      control("miss_valid", edge_count, RESET_CYCLES, miss_valid);
      control("miss_last", edge_count, RESET_CYCLES, miss_last);
      data("miss_data", edge_count, RESET_CYCLES, miss_valid, miss_data);
      if ($isunknown({ingress_tready, egress_tvalid, egress_tlast, egress_desc_tvalid, egress_desc_tlast, cmd_ready, miss_valid, miss_last}))
        known_from = edge_count + 1;
      if (ready_from < 0 && edge_count > RESET_CYCLES && &ingress_tready === 1'b1 && cmd_ready === 1'b1)
        ready_from = edge_count - RESET_CYCLES;
    end
    core_done = 1;
  end

  initial begin
    for (int edge_count = 1; edge_count <= RING_RESET_CYCLES + RING_CHECK_CYCLES; edge_count++) begin
      @(negedge ring_clk);
      if (edge_count == RING_RESET_CYCLES) ring_rst_n = 1;
      closed("ring_out_valid", edge_count, RING_RESET_CYCLES, ring_out_valid);
      control("ring_out_valid", edge_count, RING_RESET_CYCLES, ring_out_valid);
      data("ring_out_data", edge_count, RING_RESET_CYCLES, ring_out_valid, ring_out_data);
    end
    ring_done = 1;
  end

  initial begin
    wait (core_done && ring_done);
    if (failures)
      $error("RESET FAIL %0d failed samples on %0d outputs", failures, reported.num());
    else begin
      $write("RESET PASS %0d control outputs known for %0d clk and %0d ring_clk cycles after resets of %0d and %0d cycles, readies low for the first %0d, ",
             controls.num(), CHECK_CYCLES, RING_CHECK_CYCLES, RESET_CYCLES, RING_RESET_CYCLES, STALL_CYCLES);
      $display("closed ports low from edge %0d, core outputs all known from edge %0d after rst_n fell, readies up %0d edges after it rose",
               CLOSE_EDGES, known_from, ready_from);
    end
    $finish;
  end

endmodule
