// Register ring station 1 and the ring side of the crossing to the core.
module qrx_ring_station (
  input  logic        ring_clk,
  input  logic        reset_n,
  input  logic        open_next,

  // ring
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,

  // crossing to the core; the words are held while ring_req is high
  output logic        ring_req,
  output logic        ring_write,
  output logic [15:0] ring_addr,
  output logic [31:0] ring_wdata,
  input  logic        core_ack,
  input  logic [1:0]  core_status,
  input  logic [31:0] core_rdata,
  input  logic        core_ready
);

  localparam logic [1:0] KIND_READ     = 2'd1;
  localparam logic [1:0] KIND_WRITE    = 2'd2;
  localparam logic [1:0] KIND_RESPONSE = 2'd3;
  localparam logic [5:0] STATION       = 6'd1;

  localparam logic [1:0] STATUS_ERROR  = 2'd1;
  localparam logic [1:0] STATUS_BUSY   = 2'd2;

  // SYNCHRONIZERS
  logic ack;
  logic ready;

  qrx_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk (ring_clk),
    .d   ({core_ack, core_ready}),
    .q   ({ack, ready})
  );

  // INCOMING MESSAGE
  logic [1:0]  in_kind;
  logic [5:0]  in_station;
  logic [15:0] in_addr;
  logic [5:0]  in_tag;
  logic        addressed;

  assign in_kind    = ring_in_data[63:62];
  assign in_station = ring_in_data[61:56];
  assign in_addr    = ring_in_data[55:40];
  assign in_tag     = ring_in_data[37:32];
  assign addressed  = ring_in_valid && in_station == STATION
                      && (in_kind == KIND_READ || in_kind == KIND_WRITE);

  // STATION STATE
  // An access stays outstanding until its response has left and the core has
  // dropped its acknowledge, also after a ring reset.
  logic        pending;                     // response waits for an empty slot
  logic [5:0]  tag;
  logic [1:0]  status;
  logic [31:0] rdata;
  logic        busy;
  logic        start;

  assign busy  = ring_req || pending || ack;
  assign start = addressed && ready && !busy;

  function automatic logic [63:0] response(logic [15:0] addr, logic [1:0] code,
                                           logic [5:0] resp_tag, logic [31:0] data);
    return {KIND_RESPONSE, STATION, addr, code, resp_tag, data};
  endfunction

  // CROSSING
  // A core reset clears the acknowledge, so an access still waiting when the
  // core is seen not ready is abandoned and answered with status error.
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      ring_req   <= 1'b0;
      ring_write <= 1'b0;
      ring_addr  <= '0;
      ring_wdata <= '0;
      tag        <= '0;
      pending    <= 1'b0;
      status     <= '0;
      rdata      <= '0;
    end
    else begin
      if (start) begin
        ring_req   <= 1'b1;
        ring_write <= in_kind == KIND_WRITE;
        ring_addr  <= in_addr;
        ring_wdata <= ring_in_data[31:0];
        tag        <= in_tag;
      end
      else if (ring_req && ack) begin
        ring_req <= 1'b0;
        pending  <= 1'b1;
        status   <= core_status;
        rdata    <= core_rdata;
      end
      else if (ring_req && !ready) begin
        ring_req <= 1'b0;
        pending  <= 1'b1;
        status   <= STATUS_ERROR;
        rdata    <= '0;
      end
      else if (pending && !ring_in_valid) begin
        pending <= 1'b0;
      end
    end
  end

  // OUTPUT REGISTER
  logic ring_open;
  logic out_valid;

  always_ff @(posedge ring_clk) begin
    ring_open <= open_next;
  end

  assign ring_out_valid = out_valid && ring_open;

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      out_valid     <= 1'b0;
      ring_out_data <= '0;
    end
    else if (addressed) begin
      out_valid     <= !start;
      ring_out_data <= response(in_addr, ready ? STATUS_BUSY : STATUS_ERROR, in_tag, '0);
    end
    else if (pending && !ring_in_valid) begin
      out_valid     <= 1'b1;
      ring_out_data <= response(ring_addr, status, tag, rdata);
    end
    else begin
      out_valid     <= ring_in_valid;
      ring_out_data <= ring_in_data;
    end
  end

endmodule
