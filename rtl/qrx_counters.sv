// Event counters of one pipe, kept in a rotating bank with one shared adder.
module qrx_counters
  import qrx_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,

  // events
  input  logic                evt_datagram,
  input  logic [15:0]         evt_bytes,
  input  logic [7:0]          evt_packets,
  input  logic                evt_hit,
  input  logic                evt_miss,
  input  logic                evt_malformed,
  input  logic                evt_dropped,
  input  logic [3:0]          evt_close,
  input  logic                evt_descriptor,
  input  logic [OUTCOMES-1:0] evt_cmd,

  // counter that left the adder last cycle, with its value
  output logic [4:0]          read_index,
  output logic [31:0]         read_value
);

  // The 21 words pass one place per cycle, and the word at place 0 goes
  // through the adder into place 20. Each counter collects its events in a
  // narrow accumulator until its word comes round, at most 21 cycles later.
  // A reset clears the bank in 21 cycles because the adder output is held at
  // zero, which the minimum reset length covers.
  localparam int PRE_BITS = 21;             // 21 datagrams of 65,535 bytes

  function automatic int pre_width(int k);
    if (k == 1) return 21;                  // bytes
    if (k == 2) return 13;                  // packets, 21 x 255
    return 5;                               // one event per cycle at most
  endfunction

  // EVENTS
  logic [COUNTERS-1:0][15:0] increment;

  always_comb begin
    increment     = '0;
    increment[0]  = 16'(evt_datagram);
    increment[1]  = evt_datagram ? evt_bytes : '0;
    increment[2]  = evt_datagram ? 16'(evt_packets) : '0;
    increment[3]  = 16'(evt_datagram && evt_hit);
    increment[4]  = 16'(evt_datagram && evt_miss);
    increment[5]  = 16'(evt_dropped);
    increment[6]  = 16'(evt_datagram && evt_malformed);
    for (int r = 0; r < 4; r++) begin
      increment[7 + r] = 16'(evt_close[r]);
    end
    increment[11] = 16'(evt_descriptor);
    for (int c = 0; c < OUTCOMES; c++) begin
      increment[12 + c] = 16'(evt_cmd[c]);
    end
  end

  // PLACE POINTERS
  logic [4:0] capture_index;                // counter at place 1
  logic [4:0] head_index;                   // counter at place 0

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_index    <= 5'(COUNTERS - 1);
      head_index    <= 5'd0;
      capture_index <= 5'd1;
    end
    else begin
      read_index    <= head_index;
      head_index    <= capture_index;
      capture_index <= (capture_index == 5'(COUNTERS - 1)) ? 5'd0 : capture_index + 5'd1;
    end
  end

  // ACCUMULATORS
  // The capture index is five bits wide, so the unused codes read zero.
  logic [31:0][PRE_BITS-1:0] pre;

  assign pre[31:COUNTERS] = '0;

  for (genvar k = 0; k < COUNTERS; k++) begin : g_pre
    localparam int W = pre_width(k);
    logic [W-1:0] count;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        count <= '0;
      end
      else if (capture_index == 5'(k)) begin
        count <= W'(increment[k]);
      end
      else begin
        count <= count + W'(increment[k]);
      end
    end

    assign pre[k] = PRE_BITS'(count);
  end

  logic [PRE_BITS-1:0] pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= '0;
    end
    else begin
      pending <= pre[capture_index];
    end
  end

  // BANK
  // Even places hold the complement of their word, so each place loads the
  // inverted output of the next one and the rotation needs no inverters.
  logic [COUNTERS-1:0][31:0] place;
  logic [31:0]               head_value;

  assign head_value = ~place[0] + 32'(pending);
  assign read_value = ~place[COUNTERS-1];

  always_ff @(posedge clk) begin
    for (int j = 0; j < COUNTERS - 1; j++) begin
      place[j] <= ~place[j+1];
    end
    place[COUNTERS-1] <= reset_n ? ~head_value : '1;
  end

endmodule
