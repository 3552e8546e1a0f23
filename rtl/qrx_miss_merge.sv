// Per-pipe miss queues and the round-robin arbiter onto the miss port.
module qrx_miss_merge
  import qrx_pkg::*;
#(
  parameter int               PIPES           = 8,
  parameter int               DEPTH           = 2,    // records per queue
  parameter logic [PIPES-1:0] HEAD_COMPLEMENT = '1   // per queue, matches the link's polarity
) (
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 open_next,
  input  logic                                 scan_en,

  // links from the slices
  input  logic [PIPES-1:0]                     link_valid,
  input  logic [PIPES-1:0]                     link_last,
  input  logic [PIPES-1:0][MISS_HALF-1:0]      link_data,
  output logic [PIPES-1:0]                     link_credit,

  // miss port
  output logic [63:0]                          miss_data,
  output logic                                 miss_last,
  output logic                                 miss_valid,
  input  logic                                 miss_ready
);

  // QUEUES
  // Each pipe has one queue for the upper and one for the lower halves of
  // its records, and the link's last bit steers a beat into one of them. A
  // record is waiting once both heads are valid, and it leaves both queues
  // with its second beat on the port.
  logic [PIPES-1:0]                 upper_valid;
  logic [PIPES-1:0]                 lower_valid;
  logic [PIPES-1:0][MISS_HALF-1:0]  upper_data;
  logic [PIPES-1:0][MISS_HALF-1:0]  lower_data;
  logic [PIPES-1:0]                 upper_full;
  logic [PIPES-1:0]                 lower_full;
  logic [PIPES-1:0]                 upper_push;
  logic [PIPES-1:0]                 lower_push;
  logic [PIPES-1:0]                 head_valid;
  logic [PIPES-1:0]                 pop;

  for (genvar n = 0; n < PIPES; n++) begin : g_queue
    assign upper_push[n] = link_valid[n] && !link_last[n];
    assign lower_push[n] = link_valid[n] && link_last[n];
    assign head_valid[n] = upper_valid[n] && lower_valid[n];

    qrx_shift_fifo #(
      .WIDTH           (MISS_HALF),
      .DEPTH           (DEPTH),
      .HEAD_COMPLEMENT (HEAD_COMPLEMENT[n])
    ) u_upper (
      .clk        (clk),
      .reset_n    (reset_n),
      .scan_en    (scan_en),
      .push       (upper_push[n]),
      .push_data  (link_data[n]),
      .full       (upper_full[n]),
      .pop        (pop[n]),
      .head_valid (upper_valid[n]),
      .head_data  (upper_data[n])
    );

    qrx_shift_fifo #(
      .WIDTH           (MISS_HALF),
      .DEPTH           (DEPTH),
      .HEAD_COMPLEMENT (HEAD_COMPLEMENT[n])
    ) u_lower (
      .clk        (clk),
      .reset_n    (reset_n),
      .scan_en    (scan_en),
      .push       (lower_push[n]),
      .push_data  (link_data[n]),
      .full       (lower_full[n]),
      .pop        (pop[n]),
      .head_valid (lower_valid[n]),
      .head_data  (lower_data[n])
    );
  end

  // ROUND ROBIN
  // The search starts after the last pipe served, so a pipe with a waiting
  // record is served within the next eight records.
  logic [$clog2(PIPES)-1:0] pointer;
  logic [$clog2(PIPES)-1:0] pick;
  logic                     any_waiting;

  always_comb begin
    pick        = pointer;
    any_waiting = 1'b0;
    for (int i = PIPES - 1; i >= 0; i--) begin
      if (head_valid[$clog2(PIPES)'(pointer + i)]) begin
        pick        = $clog2(PIPES)'(pointer + i);
        any_waiting = 1'b1;
      end
    end
  end

  // BEAT SELECT
  // The merge makes a beat only while the skid register is empty, which is a
  // flop, so that miss_ready reaches the output registers alone and not the
  // queues' shift enables across the north strip.
  logic                     port_open;
  logic                     take;
  logic                     produce;
  logic                     second;         // beat 1 of the granted record is next
  logic [$clog2(PIPES)-1:0] grant;
  logic [$clog2(PIPES)-1:0] select;
  logic [MISS_BITS-1:0]     record;
  logic                     beat_last;
  logic [63:0]              beat_data;

  assign select    = second ? grant : pick;
  assign record    = {upper_data[select], lower_data[select]};
  assign produce   = take && (second || any_waiting);
  assign beat_last = second;
  assign beat_data = second ? {27'd0, record[33], record[32], 3'(grant), record[31:0]} : record[97:34];

  always_ff @(posedge clk) begin
    port_open <= open_next;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second  <= 1'b0;
      grant   <= '0;
      pointer <= '0;
    end
    else if (produce) begin
      if (second) begin
        second <= 1'b0;
      end
      else begin
        second  <= 1'b1;
        grant   <= pick;
        pointer <= pick + 1'b1;
      end
    end
  end

  // The record leaves its queue with its second beat.
  for (genvar n = 0; n < PIPES; n++) begin : g_pop
    assign pop[n] = produce && second && grant == n;
  end

  // OUTPUT AND SKID REGISTERS
  logic        out_valid;
  logic        out_free;
  logic        skid_valid;
  logic        skid_last;
  logic [63:0] skid_data;

  assign miss_valid = out_valid && port_open;
  assign out_free   = !out_valid || (port_open && miss_ready);
  assign take       = !skid_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid  <= 1'b0;
      miss_last  <= 1'b0;
      miss_data  <= '0;
      skid_valid <= 1'b0;
      skid_last  <= 1'b0;
      skid_data  <= '0;
    end
    else if (out_free) begin
      if (skid_valid) begin
        out_valid  <= 1'b1;
        miss_last  <= skid_last;
        miss_data  <= skid_data;
        skid_valid <= produce;
        skid_last  <= beat_last;
        skid_data  <= beat_data;
      end
      else begin
        out_valid <= produce;
        miss_last <= beat_last;
        miss_data <= beat_data;
      end
    end
    else if (produce) begin
      skid_valid <= 1'b1;
      skid_last  <= beat_last;
      skid_data  <= beat_data;
    end
  end

  // CREDITS
  // A credit goes back when the record's second beat leaves on the port, not
  // when it leaves its queue, so that a record waiting in the output or skid
  // register still counts against its link.
  logic port_last;

  assign port_last = miss_valid && miss_ready && miss_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_credit <= '0;
    end
    else begin
      for (int n = 0; n < PIPES; n++) begin
        link_credit[n] <= port_last && miss_data[34:32] == 3'(n);
      end
    end
  end

  // CHECKS
  // A credit stands for a whole record and is spent on its upper half, so
  // neither queue can overflow and the lower queue never runs ahead.
  for (genvar n = 0; n < PIPES; n++) begin : g_check
    assert property (@(posedge clk) disable iff (!reset_n) upper_push[n] |-> !upper_full[n]);
    assert property (@(posedge clk) disable iff (!reset_n) lower_push[n] |-> !lower_full[n]);
    assert property (@(posedge clk) disable iff (!reset_n) upper_push[n] |=> lower_push[n]);
    assert property (@(posedge clk) disable iff (!reset_n) lower_push[n] |-> $past(upper_push[n]));
    assert property (@(posedge clk) disable iff (!reset_n) lower_valid[n] |-> upper_valid[n]);
    assert property (@(posedge clk) disable iff (!reset_n) pop[n] |-> head_valid[n]);
  end

  assert property (@(posedge clk) disable iff (!reset_n) produce && !out_free |-> !skid_valid);

endmodule
