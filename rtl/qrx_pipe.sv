// One receive pipe: split, look up, batch and send on the datagrams of one ingress port.
module qrx_pipe #(
  parameter int BATCH_SLOTS = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out,

  input  logic [127:0] in_tdata,
  input  logic [15:0]  in_tkeep,
  input  logic         in_tlast,
  input  logic         in_tvalid,
  output logic         in_tready,

  output logic [127:0] out_tdata,
  output logic [15:0]  out_tkeep,
  output logic         out_tlast,
  output logic [31:0]  out_tuser,
  output logic         out_tvalid,
  input  logic         out_tready,

  output logic [127:0] desc_tdata,
  output logic         desc_tlast,
  output logic         desc_tvalid,
  input  logic         desc_tready,

  input  logic         cmd_valid,
  input  logic [3:0]   cmd_opcode,
  input  logic [87:0]  cmd_data,
  output logic         cmd_credit,

  output logic         miss_valid,
  output logic [97:0]  miss_data,

  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [1:0]   reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic         reg_rvalid,
  output logic [31:0]  reg_rdata,

  output logic         evt_datagram,
  output logic [15:0]  evt_bytes,
  output logic [7:0]   evt_packets,
  output logic         evt_hit,
  output logic         evt_miss,
  output logic         evt_malformed,
  output logic [3:0]   evt_close,
  output logic         evt_descriptor,
  output logic [8:0]   evt_cmd
);

  import qrx_pkg::*;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // RESET
  logic reset_pin;
  logic reset;
  logic lookup_rst_n;

  always_ff @(posedge clk) begin
    reset_pin    <= ~rst_n;
    reset        <= reset_pin;
    lookup_rst_n <= ~reset_pin;
  end

  // ADVANCE
  // The pipe moves only while both egress skids could take one more word, counting the word
  // pushed in this cycle and none drained. The readies stay out of this path, so a receiver
  // that waits for valid before raising ready cannot hold the pipe.
  logic       advance;
  logic       payload_push;
  logic       desc_push;
  logic [1:0] payload_level;
  logic [1:0] desc_level;

  always_ff @(posedge clk) begin
    if (reset) begin
      advance <= 1'b0;
    end else begin
      advance <= ({1'b0, payload_level} + {2'd0, payload_push} <= 3'd2) &
                 ({1'b0, desc_level} + {2'd0, desc_push} <= 3'd2);
    end
  end

  // INGRESS
  logic         head_valid;
  logic [127:0] head_data;
  logic [15:0]  head_keep;
  logic         head_last;
  logic         head_first;

  qrx_ingress u_ingress (
    .clk        (clk),
    .reset      (reset),
    .advance    (advance),
    .in_tdata   (in_tdata),
    .in_tkeep   (in_tkeep),
    .in_tlast   (in_tlast),
    .in_tvalid  (in_tvalid),
    .in_tready  (in_tready),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_keep  (head_keep),
    .head_last  (head_last),
    .head_first (head_first)
  );

  // PAYLOAD DELAY LINE, STAGES 1 TO 10
  localparam int STAGES    = 10;
  localparam int BEAT_BITS = 1 + 1 + 1 + 1 + 16 + 128;

  logic                 head_cid_length;
  logic [BEAT_BITS-1:0] beat [STAGES];

  assign head_cid_length = head_first & head_data[7] & ~(head_keep[5] & (head_data[47:40] == 8'd8));

  qrx_delay #(.WIDTH(BEAT_BITS), .DEPTH(STAGES)) u_delay (
    .clk     (clk),
    .reset   (reset),
    .advance (advance),
    .scan_en (scan_en),
    .in_word ({head_valid, head_first, head_last, head_cid_length, head_keep, head_data}),
    .stage   (beat)
  );

  function automatic logic beat_valid(input logic [BEAT_BITS-1:0] word);
    beat_valid = word[147];
  endfunction
  function automatic logic beat_first(input logic [BEAT_BITS-1:0] word);
    beat_first = word[146];
  endfunction
  function automatic logic beat_last(input logic [BEAT_BITS-1:0] word);
    beat_last = word[145];
  endfunction

  // SPLITTER
  logic         lookup_valid;
  logic [63:0]  lookup_cid;
  logic         lookup_cid_ok;
  logic         result_valid;
  logic [15:0]  result_sequence;
  logic [15:0]  result_length;
  logic [7:0]   result_packets;
  logic         result_malformed;
  logic         result_cid_differs;
  logic         result_cid_length;
  logic [63:0]  result_cid;

  qrx_splitter u_splitter (
    .clk                (clk),
    .reset              (reset),
    .advance            (advance),
    .scan_en            (scan_en),
    .head_valid         (head_valid),
    .head_data          (head_data),
    .head_keep          (head_keep),
    .head_first         (head_first),
    .s1_valid           (beat_valid(beat[0])),
    .s1_data            (beat[0][127:0]),
    .s1_keep            (beat[0][143:128]),
    .s1_last            (beat_last(beat[0])),
    .lookup_valid       (lookup_valid),
    .lookup_cid         (lookup_cid),
    .lookup_cid_ok      (lookup_cid_ok),
    .result_valid       (result_valid),
    .result_sequence    (result_sequence),
    .result_length      (result_length),
    .result_packets     (result_packets),
    .result_malformed   (result_malformed),
    .result_cid_differs (result_cid_differs),
    .result_cid_length  (result_cid_length),
    .result_cid         (result_cid)
  );

  // LOOKUP
  logic        found_valid;
  logic        found_hit;
  logic [15:0] found_handle;
  logic [7:0]  found_queue;
  logic [10:0] entries;
  logic [2:0]  stash_count;

  qrx_lookup u_lookup (
    .clk           (clk),
    .rst_n         (lookup_rst_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .lookup_valid  (lookup_valid),
    .lookup_cid    (lookup_cid),
    .lookup_cid_ok (lookup_cid_ok),
    .result_valid  (found_valid),
    .result_hit    (found_hit),
    .result_handle (found_handle),
    .result_queue  (found_queue),
    .cmd_valid     (cmd_valid),
    .cmd_data      ({cmd_opcode, 36'd0, cmd_data}),
    .cmd_credit    (cmd_credit),
    .evt_cmd       (evt_cmd),
    .entries       (entries),
    .stash_count   (stash_count)
  );

  // DATAGRAM RESULT, STAGES 5 TO 8
  // The walk result joins the last beat as it leaves stage 4.
  localparam int META_BITS = 16 + 16 + 8 + 1 + 1 + 1 + 64;

  logic [META_BITS-1:0] meta [4];

  qrx_delay #(.WIDTH(META_BITS), .DEPTH(4)) u_meta (
    .clk     (clk),
    .reset   (reset),
    .advance (advance),
    .scan_en (scan_en),
    .in_word ({result_sequence, result_length, result_packets, result_malformed,
               result_cid_differs, result_cid_length, result_cid}),
    .stage   (meta)
  );

  logic [15:0] meta_sequence   [4];
  logic [15:0] meta_length     [4];
  logic [7:0]  meta_packets    [4];
  logic        meta_malformed  [4];
  logic        meta_cid_differs[4];
  logic        meta_cid_length [4];
  logic [63:0] meta_cid        [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      {meta_sequence[i], meta_length[i], meta_packets[i], meta_malformed[i],
       meta_cid_differs[i], meta_cid_length[i], meta_cid[i]} = meta[i];
    end
  end

  // TUSER, STAGE 7
  // The lookup answers while the first beat is in stage 6, and later beats repeat it.
  logic        user_gated_clk;
  logic        held_hit;
  logic [15:0] held_handle;
  logic [7:0]  held_queue;
  logic        held_cid_length;
  logic [31:0] user7;
  logic        s6_first;
  logic        s6_last;
  logic        now_hit;
  logic [15:0] now_handle;
  logic [7:0]  now_queue;
  logic        now_cid_length;

  qrx_clock_gate u_user_gate (
    .clk       (clk),
    .enable    (advance | reset),
    .scan_en   (scan_en),
    .gated_clk (user_gated_clk)
  );

  assign s6_first       = beat_valid(beat[5]) & beat_first(beat[5]);
  assign s6_last        = beat_valid(beat[5]) & beat_last(beat[5]);
  assign now_hit        = s6_first ? found_hit    : held_hit;
  assign now_handle     = s6_first ? found_handle : held_handle;
  assign now_queue      = s6_first ? found_queue  : held_queue;
  assign now_cid_length = s6_first ? beat[5][144] : held_cid_length;

  always_ff @(posedge user_gated_clk) begin
    if (reset) begin
      held_hit        <= 1'b0;
      held_handle     <= '0;
      held_queue      <= '0;
      held_cid_length <= 1'b0;
      user7           <= '0;
    end else begin
      held_hit        <= now_hit;
      held_handle     <= now_handle;
      held_queue      <= now_queue;
      held_cid_length <= now_cid_length;
      user7           <= {4'd0,
                          s6_last & meta_cid_differs[1],
                          s6_last & meta_malformed[1],
                          now_cid_length,
                          now_hit,
                          now_hit ? now_queue : 8'd0,
                          now_hit ? now_handle : 16'd0};
    end
  end

  logic [31:0] user [3];   // stages 8 to 10

  qrx_delay #(.WIDTH(32), .DEPTH(3)) u_user (
    .clk     (clk),
    .reset   (reset),
    .advance (advance),
    .scan_en (scan_en),
    .in_word (user7),
    .stage   (user)
  );

  // BATCHER, STAGES 7 AND 8
  logic [15:0]  batch_timeout;
  logic         record_valid;
  logic         record_hit;
  logic         close_valid;
  logic [2:0]   close_reason;
  logic [127:0] desc_data;
  logic         desc_last;

  qrx_batcher #(.BATCH_SLOTS(BATCH_SLOTS)) u_batcher (
    .clk           (clk),
    .reset         (reset),
    .advance       (advance),
    .scan_en       (scan_en),
    .batch_timeout (batch_timeout),
    .beat_valid    (beat_valid(beat[6])),
    .beat_last     (beat_last(beat[6])),
    .beat_hit      (user7[24]),
    .beat_handle   (user7[15:0]),
    .beat_queue    (user7[23:16]),
    .beat_record   ({22'd0, meta_cid_differs[2], meta_malformed[2], meta_packets[2],
                     meta_length[2], meta_sequence[2]}),
    .record_valid  (record_valid),
    .record_hit    (record_hit),
    .close_valid   (close_valid),
    .close_reason  (close_reason),
    .desc_push     (desc_push),
    .desc_data     (desc_data),
    .desc_last     (desc_last)
  );

  // MISS RECORD AND EVENTS
  // These leave from free-running registers, so that a pulse is never repeated while the
  // pipe waits.
  logic datagram_now;

  assign datagram_now = advance & record_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      miss_valid    <= 1'b0;
      miss_data     <= '0;
      evt_datagram  <= 1'b0;
      evt_bytes     <= '0;
      evt_packets   <= '0;
      evt_hit       <= 1'b0;
      evt_miss      <= 1'b0;
      evt_malformed <= 1'b0;
      evt_close     <= '0;
    end else begin
      miss_valid    <= datagram_now & ~record_hit;
      miss_data     <= {meta_cid[3], meta_malformed[3], meta_cid_length[3], meta_sequence[3],
                        meta_length[3]};
      evt_datagram  <= datagram_now;
      evt_bytes     <= meta_length[3];
      evt_packets   <= meta_packets[3];
      evt_hit       <= datagram_now & record_hit;
      evt_miss      <= datagram_now & ~record_hit;
      evt_malformed <= datagram_now & meta_malformed[3];
      for (int i = 0; i < 4; i++) begin
        evt_close[i] <= advance & close_valid & (close_reason == 3'(i));
      end
    end
  end

  // EGRESS
  assign payload_push = advance & beat_valid(beat[9]);

  qrx_egress u_egress (
    .clk             (clk),
    .reset           (reset),
    .payload_push    (payload_push),
    .payload_data    (beat[9][127:0]),
    .payload_keep    (beat[9][143:128]),
    .payload_last    (beat_last(beat[9])),
    .payload_user    (user[2]),
    .out_tdata       (out_tdata),
    .out_tkeep       (out_tkeep),
    .out_tlast       (out_tlast),
    .out_tuser       (out_tuser),
    .out_tvalid      (out_tvalid),
    .out_tready      (out_tready),
    .desc_push       (desc_push),
    .desc_data       (desc_data),
    .desc_last       (desc_last),
    .desc_tdata      (desc_tdata),
    .desc_tlast      (desc_tlast),
    .desc_tvalid     (desc_tvalid),
    .desc_tready     (desc_tready),
    .payload_level   (payload_level),
    .desc_level      (desc_level),
    .descriptor_sent (evt_descriptor)
  );

  // REGISTERS
  qrx_pipe_regs u_regs (
    .clk           (clk),
    .reset         (reset),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rvalid    (reg_rvalid),
    .reg_rdata     (reg_rdata),
    .entries       (entries),
    .stash_count   (stash_count),
    .batch_timeout (batch_timeout)
  );

endmodule
