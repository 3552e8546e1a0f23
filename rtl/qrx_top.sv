// QRX top: eight receive pipes, command hub, slices, miss merge, register ring and reset control.
module qrx_top
  import qrx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // PIPE 0
  input  logic [127:0] ingress0_tdata,
  input  logic [15:0]  ingress0_tkeep,
  input  logic         ingress0_tlast,
  input  logic         ingress0_tvalid,
  output logic         ingress0_tready,
  output logic [127:0] egress0_tdata,
  output logic [15:0]  egress0_tkeep,
  output logic         egress0_tlast,
  output logic [31:0]  egress0_tuser,
  output logic         egress0_tvalid,
  input  logic         egress0_tready,
  output logic [127:0] egress0_desc_tdata,
  output logic         egress0_desc_tlast,
  output logic         egress0_desc_tvalid,
  input  logic         egress0_desc_tready,

  // PIPE 1
  input  logic [127:0] ingress1_tdata,
  input  logic [15:0]  ingress1_tkeep,
  input  logic         ingress1_tlast,
  input  logic         ingress1_tvalid,
  output logic         ingress1_tready,
  output logic [127:0] egress1_tdata,
  output logic [15:0]  egress1_tkeep,
  output logic         egress1_tlast,
  output logic [31:0]  egress1_tuser,
  output logic         egress1_tvalid,
  input  logic         egress1_tready,
  output logic [127:0] egress1_desc_tdata,
  output logic         egress1_desc_tlast,
  output logic         egress1_desc_tvalid,
  input  logic         egress1_desc_tready,

  // PIPE 2
  input  logic [127:0] ingress2_tdata,
  input  logic [15:0]  ingress2_tkeep,
  input  logic         ingress2_tlast,
  input  logic         ingress2_tvalid,
  output logic         ingress2_tready,
  output logic [127:0] egress2_tdata,
  output logic [15:0]  egress2_tkeep,
  output logic         egress2_tlast,
  output logic [31:0]  egress2_tuser,
  output logic         egress2_tvalid,
  input  logic         egress2_tready,
  output logic [127:0] egress2_desc_tdata,
  output logic         egress2_desc_tlast,
  output logic         egress2_desc_tvalid,
  input  logic         egress2_desc_tready,

  // PIPE 3
  input  logic [127:0] ingress3_tdata,
  input  logic [15:0]  ingress3_tkeep,
  input  logic         ingress3_tlast,
  input  logic         ingress3_tvalid,
  output logic         ingress3_tready,
  output logic [127:0] egress3_tdata,
  output logic [15:0]  egress3_tkeep,
  output logic         egress3_tlast,
  output logic [31:0]  egress3_tuser,
  output logic         egress3_tvalid,
  input  logic         egress3_tready,
  output logic [127:0] egress3_desc_tdata,
  output logic         egress3_desc_tlast,
  output logic         egress3_desc_tvalid,
  input  logic         egress3_desc_tready,

  // PIPE 4
  input  logic [127:0] ingress4_tdata,
  input  logic [15:0]  ingress4_tkeep,
  input  logic         ingress4_tlast,
  input  logic         ingress4_tvalid,
  output logic         ingress4_tready,
  output logic [127:0] egress4_tdata,
  output logic [15:0]  egress4_tkeep,
  output logic         egress4_tlast,
  output logic [31:0]  egress4_tuser,
  output logic         egress4_tvalid,
  input  logic         egress4_tready,
  output logic [127:0] egress4_desc_tdata,
  output logic         egress4_desc_tlast,
  output logic         egress4_desc_tvalid,
  input  logic         egress4_desc_tready,

  // PIPE 5
  input  logic [127:0] ingress5_tdata,
  input  logic [15:0]  ingress5_tkeep,
  input  logic         ingress5_tlast,
  input  logic         ingress5_tvalid,
  output logic         ingress5_tready,
  output logic [127:0] egress5_tdata,
  output logic [15:0]  egress5_tkeep,
  output logic         egress5_tlast,
  output logic [31:0]  egress5_tuser,
  output logic         egress5_tvalid,
  input  logic         egress5_tready,
  output logic [127:0] egress5_desc_tdata,
  output logic         egress5_desc_tlast,
  output logic         egress5_desc_tvalid,
  input  logic         egress5_desc_tready,

  // PIPE 6
  input  logic [127:0] ingress6_tdata,
  input  logic [15:0]  ingress6_tkeep,
  input  logic         ingress6_tlast,
  input  logic         ingress6_tvalid,
  output logic         ingress6_tready,
  output logic [127:0] egress6_tdata,
  output logic [15:0]  egress6_tkeep,
  output logic         egress6_tlast,
  output logic [31:0]  egress6_tuser,
  output logic         egress6_tvalid,
  input  logic         egress6_tready,
  output logic [127:0] egress6_desc_tdata,
  output logic         egress6_desc_tlast,
  output logic         egress6_desc_tvalid,
  input  logic         egress6_desc_tready,

  // PIPE 7
  input  logic [127:0] ingress7_tdata,
  input  logic [15:0]  ingress7_tkeep,
  input  logic         ingress7_tlast,
  input  logic         ingress7_tvalid,
  output logic         ingress7_tready,
  output logic [127:0] egress7_tdata,
  output logic [15:0]  egress7_tkeep,
  output logic         egress7_tlast,
  output logic [31:0]  egress7_tuser,
  output logic         egress7_tvalid,
  input  logic         egress7_tready,
  output logic [127:0] egress7_desc_tdata,
  output logic         egress7_desc_tlast,
  output logic         egress7_desc_tvalid,
  input  logic         egress7_desc_tready,

  // COMMANDS
  input  logic [127:0] cmd_data,
  input  logic         cmd_valid,
  output logic         cmd_ready,

  // MISSES
  output logic [63:0]  miss_data,
  output logic         miss_last,
  output logic         miss_valid,
  input  logic         miss_ready,

  // REGISTER RING
  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,

  // SCAN
  input  logic         scan_en,
  input  logic [95:0]  scan_in,
  output logic [95:0]  scan_out
);

  localparam int PIPES        = 8;
  localparam int HUB_LEAF     = 8;
  localparam int NORTH_LEAF   = 9;
  localparam int CORE_LEAVES  = 10;
  localparam int CMD_CREDITS  = 2;           // entries of the hub's input FIFO
  localparam int LINK_CREDITS = 2;           // entries of each miss queue in the north strip

  // Pipes 0 to 3 lie more than half the block away from the north strip, so
  // their miss links take one register stage in channel 3/4.
  function automatic int link_stages(int n);
    return (n < 4) ? 1 : 0;
  endfunction

  // A queue behind a link stage is fed from a flop that holds the true value,
  // so its tail holds the complement and its head the true value.
  function automatic logic [PIPES-1:0] queue_head_complement();
    for (int n = 0; n < PIPES; n++) begin
      queue_head_complement[n] = link_stages(n) == 0;
    end
  endfunction

  // PORT ARRAYS
  logic [PIPES-1:0][127:0] ingress_tdata;
  logic [PIPES-1:0][15:0]  ingress_tkeep;
  logic [PIPES-1:0]        ingress_tlast;
  logic [PIPES-1:0]        ingress_tvalid;
  logic [PIPES-1:0]        ingress_tready;
  logic [PIPES-1:0][127:0] egress_tdata;
  logic [PIPES-1:0][15:0]  egress_tkeep;
  logic [PIPES-1:0]        egress_tlast;
  logic [PIPES-1:0][31:0]  egress_tuser;
  logic [PIPES-1:0]        egress_tvalid;
  logic [PIPES-1:0]        egress_tready;
  logic [PIPES-1:0][127:0] desc_tdata;
  logic [PIPES-1:0]        desc_tlast;
  logic [PIPES-1:0]        desc_tvalid;
  logic [PIPES-1:0]        desc_tready;

  assign ingress_tdata  [0] = ingress0_tdata;
  assign ingress_tkeep  [0] = ingress0_tkeep;
  assign ingress_tlast  [0] = ingress0_tlast;
  assign ingress_tvalid [0] = ingress0_tvalid;
  assign egress_tready  [0] = egress0_tready;
  assign desc_tready    [0] = egress0_desc_tready;
  assign ingress0_tready        = ingress_tready[0];
  assign egress0_tdata          = egress_tdata[0];
  assign egress0_tkeep          = egress_tkeep[0];
  assign egress0_tlast          = egress_tlast[0];
  assign egress0_tuser          = egress_tuser[0];
  assign egress0_tvalid         = egress_tvalid[0];
  assign egress0_desc_tdata     = desc_tdata[0];
  assign egress0_desc_tlast     = desc_tlast[0];
  assign egress0_desc_tvalid    = desc_tvalid[0];

  assign ingress_tdata  [1] = ingress1_tdata;
  assign ingress_tkeep  [1] = ingress1_tkeep;
  assign ingress_tlast  [1] = ingress1_tlast;
  assign ingress_tvalid [1] = ingress1_tvalid;
  assign egress_tready  [1] = egress1_tready;
  assign desc_tready    [1] = egress1_desc_tready;
  assign ingress1_tready        = ingress_tready[1];
  assign egress1_tdata          = egress_tdata[1];
  assign egress1_tkeep          = egress_tkeep[1];
  assign egress1_tlast          = egress_tlast[1];
  assign egress1_tuser          = egress_tuser[1];
  assign egress1_tvalid         = egress_tvalid[1];
  assign egress1_desc_tdata     = desc_tdata[1];
  assign egress1_desc_tlast     = desc_tlast[1];
  assign egress1_desc_tvalid    = desc_tvalid[1];

  assign ingress_tdata  [2] = ingress2_tdata;
  assign ingress_tkeep  [2] = ingress2_tkeep;
  assign ingress_tlast  [2] = ingress2_tlast;
  assign ingress_tvalid [2] = ingress2_tvalid;
  assign egress_tready  [2] = egress2_tready;
  assign desc_tready    [2] = egress2_desc_tready;
  assign ingress2_tready        = ingress_tready[2];
  assign egress2_tdata          = egress_tdata[2];
  assign egress2_tkeep          = egress_tkeep[2];
  assign egress2_tlast          = egress_tlast[2];
  assign egress2_tuser          = egress_tuser[2];
  assign egress2_tvalid         = egress_tvalid[2];
  assign egress2_desc_tdata     = desc_tdata[2];
  assign egress2_desc_tlast     = desc_tlast[2];
  assign egress2_desc_tvalid    = desc_tvalid[2];

  assign ingress_tdata  [3] = ingress3_tdata;
  assign ingress_tkeep  [3] = ingress3_tkeep;
  assign ingress_tlast  [3] = ingress3_tlast;
  assign ingress_tvalid [3] = ingress3_tvalid;
  assign egress_tready  [3] = egress3_tready;
  assign desc_tready    [3] = egress3_desc_tready;
  assign ingress3_tready        = ingress_tready[3];
  assign egress3_tdata          = egress_tdata[3];
  assign egress3_tkeep          = egress_tkeep[3];
  assign egress3_tlast          = egress_tlast[3];
  assign egress3_tuser          = egress_tuser[3];
  assign egress3_tvalid         = egress_tvalid[3];
  assign egress3_desc_tdata     = desc_tdata[3];
  assign egress3_desc_tlast     = desc_tlast[3];
  assign egress3_desc_tvalid    = desc_tvalid[3];

  assign ingress_tdata  [4] = ingress4_tdata;
  assign ingress_tkeep  [4] = ingress4_tkeep;
  assign ingress_tlast  [4] = ingress4_tlast;
  assign ingress_tvalid [4] = ingress4_tvalid;
  assign egress_tready  [4] = egress4_tready;
  assign desc_tready    [4] = egress4_desc_tready;
  assign ingress4_tready        = ingress_tready[4];
  assign egress4_tdata          = egress_tdata[4];
  assign egress4_tkeep          = egress_tkeep[4];
  assign egress4_tlast          = egress_tlast[4];
  assign egress4_tuser          = egress_tuser[4];
  assign egress4_tvalid         = egress_tvalid[4];
  assign egress4_desc_tdata     = desc_tdata[4];
  assign egress4_desc_tlast     = desc_tlast[4];
  assign egress4_desc_tvalid    = desc_tvalid[4];

  assign ingress_tdata  [5] = ingress5_tdata;
  assign ingress_tkeep  [5] = ingress5_tkeep;
  assign ingress_tlast  [5] = ingress5_tlast;
  assign ingress_tvalid [5] = ingress5_tvalid;
  assign egress_tready  [5] = egress5_tready;
  assign desc_tready    [5] = egress5_desc_tready;
  assign ingress5_tready        = ingress_tready[5];
  assign egress5_tdata          = egress_tdata[5];
  assign egress5_tkeep          = egress_tkeep[5];
  assign egress5_tlast          = egress_tlast[5];
  assign egress5_tuser          = egress_tuser[5];
  assign egress5_tvalid         = egress_tvalid[5];
  assign egress5_desc_tdata     = desc_tdata[5];
  assign egress5_desc_tlast     = desc_tlast[5];
  assign egress5_desc_tvalid    = desc_tvalid[5];

  assign ingress_tdata  [6] = ingress6_tdata;
  assign ingress_tkeep  [6] = ingress6_tkeep;
  assign ingress_tlast  [6] = ingress6_tlast;
  assign ingress_tvalid [6] = ingress6_tvalid;
  assign egress_tready  [6] = egress6_tready;
  assign desc_tready    [6] = egress6_desc_tready;
  assign ingress6_tready        = ingress_tready[6];
  assign egress6_tdata          = egress_tdata[6];
  assign egress6_tkeep          = egress_tkeep[6];
  assign egress6_tlast          = egress_tlast[6];
  assign egress6_tuser          = egress_tuser[6];
  assign egress6_tvalid         = egress_tvalid[6];
  assign egress6_desc_tdata     = desc_tdata[6];
  assign egress6_desc_tlast     = desc_tlast[6];
  assign egress6_desc_tvalid    = desc_tvalid[6];

  assign ingress_tdata  [7] = ingress7_tdata;
  assign ingress_tkeep  [7] = ingress7_tkeep;
  assign ingress_tlast  [7] = ingress7_tlast;
  assign ingress_tvalid [7] = ingress7_tvalid;
  assign egress_tready  [7] = egress7_tready;
  assign desc_tready    [7] = egress7_desc_tready;
  assign ingress7_tready        = ingress_tready[7];
  assign egress7_tdata          = egress_tdata[7];
  assign egress7_tkeep          = egress_tkeep[7];
  assign egress7_tlast          = egress_tlast[7];
  assign egress7_tuser          = egress_tuser[7];
  assign egress7_tvalid         = egress_tvalid[7];
  assign egress7_desc_tdata     = desc_tdata[7];
  assign egress7_desc_tlast     = desc_tlast[7];
  assign egress7_desc_tvalid    = desc_tvalid[7];

  // RESETS
  logic                   core_open_next;
  logic [CORE_LEAVES-1:0] core_reset_n;
  logic                   ring_open_next;
  logic                   ring_reset_n;

  qrx_reset_ctrl #(
    .LEAVES (CORE_LEAVES)
  ) u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .open_next (core_open_next),
    .reset_n   (core_reset_n)
  );

  qrx_reset_ctrl #(
    .LEAVES (1)
  ) u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .open_next (ring_open_next),
    .reset_n   (ring_reset_n)
  );

  logic [PIPES-1:0] pipe_reset_n;

  assign pipe_reset_n = core_reset_n[PIPES-1:0];

  // DATAGRAM PORT GATES
  // One open flop at the west pins and one at the east pins of every pipe.
  logic [PIPES-1:0] ingress_open;
  logic [PIPES-1:0] egress_open;
  logic [PIPES-1:0] pipe_in_tvalid;
  logic [PIPES-1:0] pipe_in_tready;
  logic [PIPES-1:0] pipe_out_tvalid;
  logic [PIPES-1:0] pipe_out_tready;
  logic [PIPES-1:0] pipe_desc_tvalid;
  logic [PIPES-1:0] pipe_desc_tready;

  always_ff @(posedge clk) begin
    ingress_open <= {PIPES{core_open_next}};
    egress_open  <= {PIPES{core_open_next}};
  end

  assign pipe_in_tvalid   = ingress_tvalid & ingress_open;
  assign ingress_tready   = pipe_in_tready & ingress_open;
  assign egress_tvalid    = pipe_out_tvalid & egress_open;
  assign pipe_out_tready  = egress_tready & egress_open;
  assign desc_tvalid      = pipe_desc_tvalid & egress_open;
  assign pipe_desc_tready = desc_tready & egress_open;

  // COMMAND PORT
  logic         port_valid;
  logic [CMD_BITS-1:0] port_data;
  logic         port_credit;

  qrx_cmd_port #(
    .CREDITS (CMD_CREDITS)
  ) u_cmd_port (
    .clk           (clk),
    .reset_n       (core_reset_n[NORTH_LEAF]),
    .open_next     (core_open_next),
    .cmd_data      (cmd_data),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .credit_return (port_credit),
    .out_valid     (port_valid),
    .out_data      (port_data)
  );

  // HUB
  // The command port, the hub and the slices carry the opcode and operands
  // only, because the reserved bits 123:88 must not change any outcome.
  logic                   issue_valid;
  logic [CMD_BITS-1:0]    issue_data;
  logic [PIPES-1:0]       slice_credit;
  logic                   bus_valid;
  logic                   bus_write;
  logic [15:0]            bus_addr;
  logic [15:0]            bus_wdata;
  logic                   bus_tag;
  logic                   req_valid;
  logic                   req_write;
  logic [15:0]            req_addr;
  logic [15:0]            req_wdata;
  logic                   req_tag;
  logic [1:0]             chain_all;
  logic [1:0]             chain_any;
  logic [1:0]             chain_hit;
  logic [1:0][31:0]       chain_rdata;
  logic                   resp_all;
  logic                   resp_any;
  logic                   resp_hit;
  logic [31:0]            resp_rdata;

  qrx_hub #(
    .PIPES   (PIPES),
    .CREDITS (CMD_DEPTH),
    .DEPTH   (CMD_CREDITS)
  ) u_hub (
    .clk           (clk),
    .reset_n       (core_reset_n[HUB_LEAF]),
    .open_next     (core_open_next),
    .scan_en       (scan_en),
    .in_valid      (port_valid),
    .in_data       (port_data),
    .credit_return (port_credit),
    .issue_valid   (issue_valid),
    .issue_data    (issue_data),
    .pipe_credit   (slice_credit),
    .bus_valid     (bus_valid),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_tag       (bus_tag),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_tag       (req_tag),
    .chain_all     (chain_all),
    .chain_any     (chain_any),
    .chain_hit     (chain_hit),
    .chain_rdata   (chain_rdata),
    .resp_all      (resp_all),
    .resp_any      (resp_any),
    .resp_hit      (resp_hit),
    .resp_rdata    (resp_rdata)
  );

  // SLICES
  logic [PIPES-1:0]                pipe_cmd_valid;
  logic [PIPES-1:0][3:0]           pipe_cmd_opcode;
  logic [PIPES-1:0][87:0]          pipe_cmd_data;
  logic [PIPES-1:0]                pipe_cmd_credit;
  logic [PIPES-1:0]                pipe_miss_valid;
  logic [PIPES-1:0][MISS_BITS-1:0] pipe_miss_data;
  logic [PIPES-1:0]                pipe_reg_valid;
  logic [PIPES-1:0]                pipe_reg_write;
  logic [PIPES-1:0][1:0]           pipe_reg_addr;
  logic [PIPES-1:0][15:0]          pipe_reg_wdata;
  logic [PIPES-1:0]                pipe_reg_rvalid;
  logic [PIPES-1:0][31:0]          pipe_reg_rdata;
  logic [PIPES-1:0]                evt_datagram;
  logic [PIPES-1:0][15:0]          evt_bytes;
  logic [PIPES-1:0][7:0]           evt_packets;
  logic [PIPES-1:0]                evt_hit;
  logic [PIPES-1:0]                evt_miss;
  logic [PIPES-1:0]                evt_malformed;
  logic [PIPES-1:0][3:0]           evt_close;
  logic [PIPES-1:0]                evt_descriptor;
  logic [PIPES-1:0][OUTCOMES-1:0]  evt_cmd;

  logic [PIPES-1:0]                slice_link_valid;
  logic [PIPES-1:0]                slice_link_last;
  logic [PIPES-1:0][MISS_HALF-1:0] slice_link_data;
  logic [PIPES-1:0]                slice_link_credit;
  logic [PIPES-1:0]                merge_link_valid;
  logic [PIPES-1:0]                merge_link_last;
  logic [PIPES-1:0][MISS_HALF-1:0] merge_link_data;
  logic [PIPES-1:0]                merge_link_credit;

  // Response chains: slices 0 to 3 pass their words north and slices 7 to 4
  // south, each to its neighbour nearer the hub. The ends take the word of
  // an empty chain.
  logic [PIPES-1:0]                slice_all;
  logic [PIPES-1:0]                slice_any;
  logic [PIPES-1:0]                slice_hit;
  logic [PIPES-1:0][31:0]          slice_rdata;
  logic [PIPES-1:0]                outer_all;
  logic [PIPES-1:0]                outer_any;
  logic [PIPES-1:0]                outer_hit;
  logic [PIPES-1:0][31:0]          outer_rdata;

  for (genvar n = 0; n < PIPES; n++) begin : g_chain
    if (n == 0 || n == PIPES - 1) begin : g_end
      assign outer_all[n]   = 1'b1;
      assign outer_any[n]   = 1'b0;
      assign outer_hit[n]   = 1'b0;
      assign outer_rdata[n] = '0;
    end
    else begin : g_link
      localparam int OUTER = (n < PIPES / 2) ? n - 1 : n + 1;

      assign outer_all[n]   = slice_all[OUTER];
      assign outer_any[n]   = slice_any[OUTER];
      assign outer_hit[n]   = slice_hit[OUTER];
      assign outer_rdata[n] = slice_rdata[OUTER];
    end
  end

  assign chain_all   = {slice_all[PIPES/2], slice_all[PIPES/2-1]};
  assign chain_any   = {slice_any[PIPES/2], slice_any[PIPES/2-1]};
  assign chain_hit   = {slice_hit[PIPES/2], slice_hit[PIPES/2-1]};
  assign chain_rdata = {slice_rdata[PIPES/2], slice_rdata[PIPES/2-1]};

  for (genvar n = 0; n < PIPES; n++) begin : g_slice
    qrx_slice #(
      .PIPE         (n),
      .LINK_CREDITS (LINK_CREDITS)
    ) u_slice (
      .clk             (clk),
      .reset_n         (core_reset_n[n]),
      .scan_en         (scan_en),
      .issue_valid     (issue_valid),
      .issue_data      (issue_data),
      .credit_return   (slice_credit[n]),
      .pipe_cmd_valid  (pipe_cmd_valid[n]),
      .pipe_cmd_opcode (pipe_cmd_opcode[n]),
      .pipe_cmd_data   (pipe_cmd_data[n]),
      .pipe_cmd_credit (pipe_cmd_credit[n]),
      .pipe_miss_valid (pipe_miss_valid[n]),
      .pipe_miss_data  (pipe_miss_data[n]),
      .link_valid      (slice_link_valid[n]),
      .link_last       (slice_link_last[n]),
      .link_data       (slice_link_data[n]),
      .link_credit     (slice_link_credit[n]),
      .evt_datagram    (evt_datagram[n]),
      .evt_bytes       (evt_bytes[n]),
      .evt_packets     (evt_packets[n]),
      .evt_hit         (evt_hit[n]),
      .evt_miss        (evt_miss[n]),
      .evt_malformed   (evt_malformed[n]),
      .evt_close       (evt_close[n]),
      .evt_descriptor  (evt_descriptor[n]),
      .evt_cmd         (evt_cmd[n]),
      .req_valid       (req_valid),
      .req_write       (req_write),
      .req_addr        (req_addr),
      .req_wdata       (req_wdata),
      .req_tag         (req_tag),
      .chain_in_all    (outer_all[n]),
      .chain_in_any    (outer_any[n]),
      .chain_in_hit    (outer_hit[n]),
      .chain_in_rdata  (outer_rdata[n]),
      .chain_all       (slice_all[n]),
      .chain_any       (slice_any[n]),
      .chain_hit       (slice_hit[n]),
      .chain_rdata     (slice_rdata[n]),
      .pipe_reg_valid  (pipe_reg_valid[n]),
      .pipe_reg_write  (pipe_reg_write[n]),
      .pipe_reg_addr   (pipe_reg_addr[n]),
      .pipe_reg_wdata  (pipe_reg_wdata[n]),
      .pipe_reg_rvalid (pipe_reg_rvalid[n]),
      .pipe_reg_rdata  (pipe_reg_rdata[n])
    );

    // MISS LINK
    qrx_link_stages #(
      .WIDTH  (2 + MISS_HALF),
      .STAGES (link_stages(n))
    ) u_link_forward (
      .clk (clk),
      .d   ({slice_link_valid[n], slice_link_last[n], slice_link_data[n]}),
      .q   ({merge_link_valid[n], merge_link_last[n], merge_link_data[n]})
    );

    qrx_link_stages #(
      .WIDTH  (1),
      .STAGES (link_stages(n))
    ) u_link_credit (
      .clk (clk),
      .d   (merge_link_credit[n]),
      .q   (slice_link_credit[n])
    );
  end

  // MISS MERGE
  qrx_miss_merge #(
    .PIPES           (PIPES),
    .DEPTH           (LINK_CREDITS),
    .HEAD_COMPLEMENT (queue_head_complement())
  ) u_miss_merge (
    .clk         (clk),
    .reset_n     (core_reset_n[NORTH_LEAF]),
    .open_next   (core_open_next),
    .scan_en     (scan_en),
    .link_valid  (merge_link_valid),
    .link_last   (merge_link_last),
    .link_data   (merge_link_data),
    .link_credit (merge_link_credit),
    .miss_data   (miss_data),
    .miss_last   (miss_last),
    .miss_valid  (miss_valid),
    .miss_ready  (miss_ready)
  );

  // REGISTER MASTER AND RING STATION
  logic        cross_req;
  logic        cross_write;
  logic [15:0] cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic [1:0]  cross_status;
  logic [31:0] cross_rdata;
  logic        cross_ready;

  qrx_reg_master u_reg_master (
    .clk         (clk),
    .reset_n     (core_reset_n[NORTH_LEAF]),
    .open_next   (core_open_next),
    .ring_req    (cross_req),
    .ring_write  (cross_write),
    .ring_addr   (cross_addr),
    .ring_wdata  (cross_wdata),
    .core_ack    (cross_ack),
    .core_status (cross_status),
    .core_rdata  (cross_rdata),
    .core_ready  (cross_ready),
    .bus_valid   (bus_valid),
    .bus_write   (bus_write),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_tag     (bus_tag),
    .resp_all    (resp_all),
    .resp_any    (resp_any),
    .resp_hit    (resp_hit),
    .resp_rdata  (resp_rdata)
  );

  qrx_ring_station u_ring_station (
    .ring_clk       (ring_clk),
    .reset_n        (ring_reset_n),
    .open_next      (ring_open_next),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_req       (cross_req),
    .ring_write     (cross_write),
    .ring_addr      (cross_addr),
    .ring_wdata     (cross_wdata),
    .core_ack       (cross_ack),
    .core_status    (cross_status),
    .core_rdata     (cross_rdata),
    .core_ready     (cross_ready)
  );

  // SCAN
  // The top's own chains are stitched after synthesis.
  assign scan_out[95:80] = '0;

  // PIPES
  qrx_pipe u_pipe0 (
    .clk            (clk),
    .rst_n          (pipe_reset_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[10*0+:10]),
    .scan_out       (scan_out[10*0+:10]),
    .in_tdata       (ingress_tdata[0]),
    .in_tkeep       (ingress_tkeep[0]),
    .in_tlast       (ingress_tlast[0]),
    .in_tvalid      (pipe_in_tvalid[0]),
    .in_tready      (pipe_in_tready[0]),
    .out_tdata      (egress_tdata[0]),
    .out_tkeep      (egress_tkeep[0]),
    .out_tlast      (egress_tlast[0]),
    .out_tuser      (egress_tuser[0]),
    .out_tvalid     (pipe_out_tvalid[0]),
    .out_tready     (pipe_out_tready[0]),
    .desc_tdata     (desc_tdata[0]),
    .desc_tlast     (desc_tlast[0]),
    .desc_tvalid    (pipe_desc_tvalid[0]),
    .desc_tready    (pipe_desc_tready[0]),
    .cmd_valid      (pipe_cmd_valid[0]),
    .cmd_opcode     (pipe_cmd_opcode[0]),
    .cmd_data       (pipe_cmd_data[0]),
    .cmd_credit     (pipe_cmd_credit[0]),
    .miss_valid     (pipe_miss_valid[0]),
    .miss_data      (pipe_miss_data[0]),
    .reg_valid      (pipe_reg_valid[0]),
    .reg_write      (pipe_reg_write[0]),
    .reg_addr       (pipe_reg_addr[0]),
    .reg_wdata      (pipe_reg_wdata[0]),
    .reg_rvalid     (pipe_reg_rvalid[0]),
    .reg_rdata      (pipe_reg_rdata[0]),
    .evt_datagram   (evt_datagram[0]),
    .evt_bytes      (evt_bytes[0]),
    .evt_packets    (evt_packets[0]),
    .evt_hit        (evt_hit[0]),
    .evt_miss       (evt_miss[0]),
    .evt_malformed  (evt_malformed[0]),
    .evt_close      (evt_close[0]),
    .evt_descriptor (evt_descriptor[0]),
    .evt_cmd        (evt_cmd[0])
  );

  qrx_pipe u_pipe1 (
    .clk            (clk),
    .rst_n          (pipe_reset_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[10*1+:10]),
    .scan_out       (scan_out[10*1+:10]),
    .in_tdata       (ingress_tdata[1]),
    .in_tkeep       (ingress_tkeep[1]),
    .in_tlast       (ingress_tlast[1]),
    .in_tvalid      (pipe_in_tvalid[1]),
    .in_tready      (pipe_in_tready[1]),
    .out_tdata      (egress_tdata[1]),
    .out_tkeep      (egress_tkeep[1]),
    .out_tlast      (egress_tlast[1]),
    .out_tuser      (egress_tuser[1]),
    .out_tvalid     (pipe_out_tvalid[1]),
    .out_tready     (pipe_out_tready[1]),
    .desc_tdata     (desc_tdata[1]),
    .desc_tlast     (desc_tlast[1]),
    .desc_tvalid    (pipe_desc_tvalid[1]),
    .desc_tready    (pipe_desc_tready[1]),
    .cmd_valid      (pipe_cmd_valid[1]),
    .cmd_opcode     (pipe_cmd_opcode[1]),
    .cmd_data       (pipe_cmd_data[1]),
    .cmd_credit     (pipe_cmd_credit[1]),
    .miss_valid     (pipe_miss_valid[1]),
    .miss_data      (pipe_miss_data[1]),
    .reg_valid      (pipe_reg_valid[1]),
    .reg_write      (pipe_reg_write[1]),
    .reg_addr       (pipe_reg_addr[1]),
    .reg_wdata      (pipe_reg_wdata[1]),
    .reg_rvalid     (pipe_reg_rvalid[1]),
    .reg_rdata      (pipe_reg_rdata[1]),
    .evt_datagram   (evt_datagram[1]),
    .evt_bytes      (evt_bytes[1]),
    .evt_packets    (evt_packets[1]),
    .evt_hit        (evt_hit[1]),
    .evt_miss       (evt_miss[1]),
    .evt_malformed  (evt_malformed[1]),
    .evt_close      (evt_close[1]),
    .evt_descriptor (evt_descriptor[1]),
    .evt_cmd        (evt_cmd[1])
  );

  qrx_pipe u_pipe2 (
    .clk            (clk),
    .rst_n          (pipe_reset_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[10*2+:10]),
    .scan_out       (scan_out[10*2+:10]),
    .in_tdata       (ingress_tdata[2]),
    .in_tkeep       (ingress_tkeep[2]),
    .in_tlast       (ingress_tlast[2]),
    .in_tvalid      (pipe_in_tvalid[2]),
    .in_tready      (pipe_in_tready[2]),
    .out_tdata      (egress_tdata[2]),
    .out_tkeep      (egress_tkeep[2]),
    .out_tlast      (egress_tlast[2]),
    .out_tuser      (egress_tuser[2]),
    .out_tvalid     (pipe_out_tvalid[2]),
    .out_tready     (pipe_out_tready[2]),
    .desc_tdata     (desc_tdata[2]),
    .desc_tlast     (desc_tlast[2]),
    .desc_tvalid    (pipe_desc_tvalid[2]),
    .desc_tready    (pipe_desc_tready[2]),
    .cmd_valid      (pipe_cmd_valid[2]),
    .cmd_opcode     (pipe_cmd_opcode[2]),
    .cmd_data       (pipe_cmd_data[2]),
    .cmd_credit     (pipe_cmd_credit[2]),
    .miss_valid     (pipe_miss_valid[2]),
    .miss_data      (pipe_miss_data[2]),
    .reg_valid      (pipe_reg_valid[2]),
    .reg_write      (pipe_reg_write[2]),
    .reg_addr       (pipe_reg_addr[2]),
    .reg_wdata      (pipe_reg_wdata[2]),
    .reg_rvalid     (pipe_reg_rvalid[2]),
    .reg_rdata      (pipe_reg_rdata[2]),
    .evt_datagram   (evt_datagram[2]),
    .evt_bytes      (evt_bytes[2]),
    .evt_packets    (evt_packets[2]),
    .evt_hit        (evt_hit[2]),
    .evt_miss       (evt_miss[2]),
    .evt_malformed  (evt_malformed[2]),
    .evt_close      (evt_close[2]),
    .evt_descriptor (evt_descriptor[2]),
    .evt_cmd        (evt_cmd[2])
  );

  qrx_pipe u_pipe3 (
    .clk            (clk),
    .rst_n          (pipe_reset_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[10*3+:10]),
    .scan_out       (scan_out[10*3+:10]),
    .in_tdata       (ingress_tdata[3]),
    .in_tkeep       (ingress_tkeep[3]),
    .in_tlast       (ingress_tlast[3]),
    .in_tvalid      (pipe_in_tvalid[3]),
    .in_tready      (pipe_in_tready[3]),
    .out_tdata      (egress_tdata[3]),
    .out_tkeep      (egress_tkeep[3]),
    .out_tlast      (egress_tlast[3]),
    .out_tuser      (egress_tuser[3]),
    .out_tvalid     (pipe_out_tvalid[3]),
    .out_tready     (pipe_out_tready[3]),
    .desc_tdata     (desc_tdata[3]),
    .desc_tlast     (desc_tlast[3]),
    .desc_tvalid    (pipe_desc_tvalid[3]),
    .desc_tready    (pipe_desc_tready[3]),
    .cmd_valid      (pipe_cmd_valid[3]),
    .cmd_opcode     (pipe_cmd_opcode[3]),
    .cmd_data       (pipe_cmd_data[3]),
    .cmd_credit     (pipe_cmd_credit[3]),
    .miss_valid     (pipe_miss_valid[3]),
    .miss_data      (pipe_miss_data[3]),
    .reg_valid      (pipe_reg_valid[3]),
    .reg_write      (pipe_reg_write[3]),
    .reg_addr       (pipe_reg_addr[3]),
    .reg_wdata      (pipe_reg_wdata[3]),
    .reg_rvalid     (pipe_reg_rvalid[3]),
    .reg_rdata      (pipe_reg_rdata[3]),
    .evt_datagram   (evt_datagram[3]),
    .evt_bytes      (evt_bytes[3]),
    .evt_packets    (evt_packets[3]),
    .evt_hit        (evt_hit[3]),
    .evt_miss       (evt_miss[3]),
    .evt_malformed  (evt_malformed[3]),
    .evt_close      (evt_close[3]),
    .evt_descriptor (evt_descriptor[3]),
    .evt_cmd        (evt_cmd[3])
  );

  qrx_pipe u_pipe4 (
    .clk            (clk),
    .rst_n          (pipe_reset_n[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[10*4+:10]),
    .scan_out       (scan_out[10*4+:10]),
    .in_tdata       (ingress_tdata[4]),
    .in_tkeep       (ingress_tkeep[4]),
    .in_tlast       (ingress_tlast[4]),
    .in_tvalid      (pipe_in_tvalid[4]),
    .in_tready      (pipe_in_tready[4]),
    .out_tdata      (egress_tdata[4]),
    .out_tkeep      (egress_tkeep[4]),
    .out_tlast      (egress_tlast[4]),
    .out_tuser      (egress_tuser[4]),
    .out_tvalid     (pipe_out_tvalid[4]),
    .out_tready     (pipe_out_tready[4]),
    .desc_tdata     (desc_tdata[4]),
    .desc_tlast     (desc_tlast[4]),
    .desc_tvalid    (pipe_desc_tvalid[4]),
    .desc_tready    (pipe_desc_tready[4]),
    .cmd_valid      (pipe_cmd_valid[4]),
    .cmd_opcode     (pipe_cmd_opcode[4]),
    .cmd_data       (pipe_cmd_data[4]),
    .cmd_credit     (pipe_cmd_credit[4]),
    .miss_valid     (pipe_miss_valid[4]),
    .miss_data      (pipe_miss_data[4]),
    .reg_valid      (pipe_reg_valid[4]),
    .reg_write      (pipe_reg_write[4]),
    .reg_addr       (pipe_reg_addr[4]),
    .reg_wdata      (pipe_reg_wdata[4]),
    .reg_rvalid     (pipe_reg_rvalid[4]),
    .reg_rdata      (pipe_reg_rdata[4]),
    .evt_datagram   (evt_datagram[4]),
    .evt_bytes      (evt_bytes[4]),
    .evt_packets    (evt_packets[4]),
    .evt_hit        (evt_hit[4]),
    .evt_miss       (evt_miss[4]),
    .evt_malformed  (evt_malformed[4]),
    .evt_close      (evt_close[4]),
    .evt_descriptor (evt_descriptor[4]),
    .evt_cmd        (evt_cmd[4])
  );

  qrx_pipe u_pipe5 (
    .clk            (clk),
    .rst_n          (pipe_reset_n[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[10*5+:10]),
    .scan_out       (scan_out[10*5+:10]),
    .in_tdata       (ingress_tdata[5]),
    .in_tkeep       (ingress_tkeep[5]),
    .in_tlast       (ingress_tlast[5]),
    .in_tvalid      (pipe_in_tvalid[5]),
    .in_tready      (pipe_in_tready[5]),
    .out_tdata      (egress_tdata[5]),
    .out_tkeep      (egress_tkeep[5]),
    .out_tlast      (egress_tlast[5]),
    .out_tuser      (egress_tuser[5]),
    .out_tvalid     (pipe_out_tvalid[5]),
    .out_tready     (pipe_out_tready[5]),
    .desc_tdata     (desc_tdata[5]),
    .desc_tlast     (desc_tlast[5]),
    .desc_tvalid    (pipe_desc_tvalid[5]),
    .desc_tready    (pipe_desc_tready[5]),
    .cmd_valid      (pipe_cmd_valid[5]),
    .cmd_opcode     (pipe_cmd_opcode[5]),
    .cmd_data       (pipe_cmd_data[5]),
    .cmd_credit     (pipe_cmd_credit[5]),
    .miss_valid     (pipe_miss_valid[5]),
    .miss_data      (pipe_miss_data[5]),
    .reg_valid      (pipe_reg_valid[5]),
    .reg_write      (pipe_reg_write[5]),
    .reg_addr       (pipe_reg_addr[5]),
    .reg_wdata      (pipe_reg_wdata[5]),
    .reg_rvalid     (pipe_reg_rvalid[5]),
    .reg_rdata      (pipe_reg_rdata[5]),
    .evt_datagram   (evt_datagram[5]),
    .evt_bytes      (evt_bytes[5]),
    .evt_packets    (evt_packets[5]),
    .evt_hit        (evt_hit[5]),
    .evt_miss       (evt_miss[5]),
    .evt_malformed  (evt_malformed[5]),
    .evt_close      (evt_close[5]),
    .evt_descriptor (evt_descriptor[5]),
    .evt_cmd        (evt_cmd[5])
  );

  qrx_pipe u_pipe6 (
    .clk            (clk),
    .rst_n          (pipe_reset_n[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[10*6+:10]),
    .scan_out       (scan_out[10*6+:10]),
    .in_tdata       (ingress_tdata[6]),
    .in_tkeep       (ingress_tkeep[6]),
    .in_tlast       (ingress_tlast[6]),
    .in_tvalid      (pipe_in_tvalid[6]),
    .in_tready      (pipe_in_tready[6]),
    .out_tdata      (egress_tdata[6]),
    .out_tkeep      (egress_tkeep[6]),
    .out_tlast      (egress_tlast[6]),
    .out_tuser      (egress_tuser[6]),
    .out_tvalid     (pipe_out_tvalid[6]),
    .out_tready     (pipe_out_tready[6]),
    .desc_tdata     (desc_tdata[6]),
    .desc_tlast     (desc_tlast[6]),
    .desc_tvalid    (pipe_desc_tvalid[6]),
    .desc_tready    (pipe_desc_tready[6]),
    .cmd_valid      (pipe_cmd_valid[6]),
    .cmd_opcode     (pipe_cmd_opcode[6]),
    .cmd_data       (pipe_cmd_data[6]),
    .cmd_credit     (pipe_cmd_credit[6]),
    .miss_valid     (pipe_miss_valid[6]),
    .miss_data      (pipe_miss_data[6]),
    .reg_valid      (pipe_reg_valid[6]),
    .reg_write      (pipe_reg_write[6]),
    .reg_addr       (pipe_reg_addr[6]),
    .reg_wdata      (pipe_reg_wdata[6]),
    .reg_rvalid     (pipe_reg_rvalid[6]),
    .reg_rdata      (pipe_reg_rdata[6]),
    .evt_datagram   (evt_datagram[6]),
    .evt_bytes      (evt_bytes[6]),
    .evt_packets    (evt_packets[6]),
    .evt_hit        (evt_hit[6]),
    .evt_miss       (evt_miss[6]),
    .evt_malformed  (evt_malformed[6]),
    .evt_close      (evt_close[6]),
    .evt_descriptor (evt_descriptor[6]),
    .evt_cmd        (evt_cmd[6])
  );

  qrx_pipe u_pipe7 (
    .clk            (clk),
    .rst_n          (pipe_reset_n[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[10*7+:10]),
    .scan_out       (scan_out[10*7+:10]),
    .in_tdata       (ingress_tdata[7]),
    .in_tkeep       (ingress_tkeep[7]),
    .in_tlast       (ingress_tlast[7]),
    .in_tvalid      (pipe_in_tvalid[7]),
    .in_tready      (pipe_in_tready[7]),
    .out_tdata      (egress_tdata[7]),
    .out_tkeep      (egress_tkeep[7]),
    .out_tlast      (egress_tlast[7]),
    .out_tuser      (egress_tuser[7]),
    .out_tvalid     (pipe_out_tvalid[7]),
    .out_tready     (pipe_out_tready[7]),
    .desc_tdata     (desc_tdata[7]),
    .desc_tlast     (desc_tlast[7]),
    .desc_tvalid    (pipe_desc_tvalid[7]),
    .desc_tready    (pipe_desc_tready[7]),
    .cmd_valid      (pipe_cmd_valid[7]),
    .cmd_opcode     (pipe_cmd_opcode[7]),
    .cmd_data       (pipe_cmd_data[7]),
    .cmd_credit     (pipe_cmd_credit[7]),
    .miss_valid     (pipe_miss_valid[7]),
    .miss_data      (pipe_miss_data[7]),
    .reg_valid      (pipe_reg_valid[7]),
    .reg_write      (pipe_reg_write[7]),
    .reg_addr       (pipe_reg_addr[7]),
    .reg_wdata      (pipe_reg_wdata[7]),
    .reg_rvalid     (pipe_reg_rvalid[7]),
    .reg_rdata      (pipe_reg_rdata[7]),
    .evt_datagram   (evt_datagram[7]),
    .evt_bytes      (evt_bytes[7]),
    .evt_packets    (evt_packets[7]),
    .evt_hit        (evt_hit[7]),
    .evt_miss       (evt_miss[7]),
    .evt_malformed  (evt_malformed[7]),
    .evt_close      (evt_close[7]),
    .evt_descriptor (evt_descriptor[7]),
    .evt_cmd        (evt_cmd[7])
  );

endmodule
