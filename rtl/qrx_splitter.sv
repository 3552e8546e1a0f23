// QUIC packet walk of each datagram and the lookup key of its first packet.
module qrx_splitter (
  input  logic         clk,
  input  logic         reset,
  input  logic         advance,
  input  logic         scan_en,

  input  logic         head_valid,           // beat about to enter stage 1
  input  logic [127:0] head_data,
  input  logic [15:0]  head_keep,
  input  logic         head_first,

  input  logic         s1_valid,             // beat in stage 1
  input  logic [127:0] s1_data,
  input  logic [15:0]  s1_keep,
  input  logic         s1_last,

  output logic         lookup_valid,
  output logic [63:0]  lookup_cid,
  output logic         lookup_cid_ok,

  output logic         result_valid,         // while the last beat is in stage 4
  output logic [15:0]  result_sequence,
  output logic [15:0]  result_length,
  output logic [7:0]   result_packets,
  output logic         result_malformed,
  output logic         result_cid_differs,
  output logic         result_cid_length,
  output logic [63:0]  result_cid
);

  localparam logic [2:0] KIND_D = 3'd0;   // packet start
  localparam logic [2:0] KIND_S = 3'd1;   // SCID length
  localparam logic [2:0] KIND_T = 3'd2;   // Token Length varint
  localparam logic [2:0] KIND_L = 3'd3;   // Length varint
  localparam logic [2:0] KIND_X = 3'd4;   // end of SCID of a packet that runs to the datagram end

  localparam logic [1:0] AFTER_X = 2'd0;    // kind after the SCID, low bits of the kind
  localparam logic [1:0] AFTER_T = 2'd2;
  localparam logic [1:0] AFTER_L = 2'd3;

  localparam logic [1:0] MODE_WALK = 2'd0;
  localparam logic [1:0] MODE_TAIL = 2'd1;  // the last packet runs to the datagram end
  localparam logic [1:0] MODE_STOP = 2'd2;  // malformed, no further split

  logic gated_clk;

  qrx_clock_gate u_gate (
    .clk       (clk),
    .enable    (advance | reset),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  function automatic logic [127:0] masked(input logic [127:0] data, input logic [15:0] keep);
    for (int i = 0; i < 16; i++) begin
      masked[8*i +: 8] = data[8*i +: 8] & {8{keep[i]}};
    end
  endfunction

  function automatic logic [4:0] byte_count(input logic [15:0] keep);
    byte_count = '0;
    for (int i = 0; i < 16; i++) begin
      byte_count = byte_count + {4'd0, keep[i]};
    end
  endfunction

  // LOOKUP KEY
  // The first packet's DCID sits in bytes 1 to 8 of a short header and bytes 6 to 13 of a
  // long header. Bytes past the end of a one-beat datagram read as zero.
  logic [127:0] head_bytes;
  logic         head_long;
  logic [63:0]  head_cid;

  assign head_bytes = masked(head_data, head_keep);
  assign head_long  = head_bytes[7];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      head_cid[63-8*i -: 8] = head_long ? head_bytes[8*(6+i) +: 8] : head_bytes[8*(1+i) +: 8];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      lookup_valid  <= 1'b0;
      lookup_cid    <= '0;
      lookup_cid_ok <= 1'b0;
    end else begin
      lookup_valid  <= head_valid & head_first;
      lookup_cid    <= head_cid;
      lookup_cid_ok <= ~head_long | (head_bytes[47:40] == 8'd8);
    end
  end

  // WALK BUFFER
  // Each beat is examined together with the next beat of its datagram, which may arrive
  // cycles later, so the newest beat waits here.
  logic         walk_valid;
  logic [127:0] walk_bytes;
  logic [15:0]  walk_keep;
  logic         walk_last;
  logic         examine;

  assign examine = walk_valid & (walk_last | s1_valid);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      walk_valid <= 1'b0;
      walk_bytes <= '0;
      walk_keep  <= '0;
      walk_last  <= 1'b0;
    end else if (s1_valid) begin
      walk_valid <= 1'b1;
      walk_bytes <= masked(s1_data, s1_keep);
      walk_keep  <= s1_keep;
      walk_last  <= s1_last;
    end else if (examine) begin
      walk_valid <= 1'b0;
    end
  end

  // FIELD DECODE AT EVERY BYTE POSITION
  // Every position of the beat is decoded as each kind of field, so that the walk below
  // only selects. Successor offsets are kept relative to the start of the next beat.
  // Fields decoded from the next datagram's bytes behind a last beat all lie past the end,
  // where the walk stops whatever their values, so only the DCID copy below masks them.
  logic [7:0]  window [32];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      window[i]    = walk_bytes[8*i +: 8];
      window[16+i] = s1_data[8*i +: 8] & {8{s1_keep[i]}};
    end
  end

  logic        decode_long      [16];
  logic [1:0]  decode_after_scid[16];   // kind that follows the SCID: T, L or X
  logic        decode_dcid_bad  [16];
  logic        decode_dcid_eight[16];
  logic        decode_scid_exit [16];   // successor of a packet start lies in a later beat
  logic [4:0]  decode_scid_next [16];   // its offset from the start of the next beat
  logic        decode_sl_bad    [16];
  logic        decode_sl_exit   [16];
  logic [4:0]  decode_sl_next   [16];
  logic        decode_var_huge  [16];   // varint points past any datagram
  logic        decode_var_small [16];   // varint below 20
  logic        decode_var_exit  [16];
  logic [15:0] decode_var_next  [16];

  always_comb begin
    for (int x = 0; x < 16; x++) begin
      logic [7:0]  first_byte;
      logic [7:0]  dcid_length;
      logic        version_zero;
      logic [5:0]  scid_position;
      logic [5:0]  sl_position;
      logic [63:0] raw;
      logic [16:0] value;
      logic        value_huge;
      logic [3:0]  value_bytes;
      logic [17:0] var_position;

      first_byte   = window[x];
      dcid_length  = window[x+5];
      version_zero = {window[x+1], window[x+2], window[x+3], window[x+4]} == 32'd0;

      decode_long[x]       = first_byte[7];
      decode_dcid_bad[x]   = dcid_length > 8'd20;
      decode_dcid_eight[x] = dcid_length == 8'd8;
      if (version_zero | (first_byte[5:4] == 2'd3)) begin
        decode_after_scid[x] = AFTER_X;
      end else if (first_byte[5:4] == 2'd0) begin
        decode_after_scid[x] = AFTER_T;
      end else begin
        decode_after_scid[x] = AFTER_L;
      end

      scid_position         = 6'(x) + 6'd6 + {1'b0, dcid_length[4:0]};
      decode_scid_exit[x]   = scid_position >= 6'd16;
      decode_scid_next[x]   = 5'(scid_position - 6'd16);

      decode_sl_bad[x]      = window[x] > 8'd20;
      sl_position           = 6'(x) + 6'd1 + {1'b0, window[x][4:0]};
      decode_sl_exit[x]     = sl_position >= 6'd16;
      decode_sl_next[x]     = 5'(sl_position - 6'd16);

      raw = {window[x], window[(x+1)], window[(x+2)], window[(x+3)],
             window[(x+4)], window[(x+5)], window[(x+6)], window[(x+7)]};
      case (raw[63:62])
        2'd0: begin
          value       = {11'd0, raw[61:56]};
          value_huge  = 1'b0;
          value_bytes = 4'd1;
        end
        2'd1: begin
          value       = {3'd0, raw[61:48]};
          value_huge  = 1'b0;
          value_bytes = 4'd2;
        end
        2'd2: begin
          value       = raw[48:32];
          value_huge  = raw[61:49] != '0;
          value_bytes = 4'd4;
        end
        default: begin
          value       = raw[16:0];
          value_huge  = raw[61:17] != '0;
          value_bytes = 4'd8;
        end
      endcase
      var_position          = 18'(x) + 18'(value_bytes) + {1'b0, value};
      decode_var_huge[x]    = value_huge | (var_position[17:16] != 2'd0);
      decode_var_small[x]   = value < 17'd20;
      decode_var_exit[x]    = var_position >= 18'd16;
      decode_var_next[x]    = 16'(var_position - 18'd16);
    end
  end

  // EXAMINE REGISTER
  logic        beat_valid;
  logic        beat_last;
  logic [15:0] beat_present;     // byte positions inside the datagram
  logic [4:0]  beat_count;       // bytes in a last beat
  logic        ahead_last;       // the next beat ends the datagram
  logic [4:0]  ahead_count;
  logic [7:0]  beat_window [1:28];

  logic        field_long      [16];
  logic [1:0]  field_after_scid[16];
  logic        field_dcid_bad  [16];
  logic        field_dcid_eight[16];
  logic        field_scid_exit [16];
  logic [4:0]  field_scid_next [16];
  logic        field_sl_bad    [16];
  logic        field_sl_exit   [16];
  logic [4:0]  field_sl_next   [16];
  logic        field_var_huge  [16];
  logic        field_var_small [16];
  logic        field_var_exit  [16];
  logic [15:0] field_var_next  [16];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      beat_valid   <= 1'b0;
      beat_last    <= 1'b0;
      beat_present <= '0;
      beat_count   <= '0;
      ahead_last   <= 1'b0;
      ahead_count  <= '0;
      for (int i = 1; i <= 28; i++) begin
        beat_window[i] <= '0;
      end
      for (int x = 0; x < 16; x++) begin
        field_long[x]       <= 1'b0;
        field_after_scid[x] <= '0;
        field_dcid_bad[x]   <= 1'b0;
        field_dcid_eight[x] <= 1'b0;
        field_scid_exit[x]  <= 1'b0;
        field_scid_next[x]  <= '0;
        field_sl_bad[x]     <= 1'b0;
        field_sl_exit[x]    <= 1'b0;
        field_sl_next[x]    <= '0;
        field_var_huge[x]   <= 1'b0;
        field_var_small[x]  <= 1'b0;
        field_var_exit[x]   <= 1'b0;
        field_var_next[x]   <= '0;
      end
    end else begin
      beat_valid   <= examine;
      beat_last    <= walk_last;
      beat_present <= walk_last ? walk_keep : 16'hffff;
      beat_count   <= byte_count(walk_keep);
      ahead_last   <= ~walk_last & s1_last;
      ahead_count  <= byte_count(s1_keep);
      for (int i = 1; i <= 28; i++) begin
        beat_window[i] <= (i >= 16 && walk_last) ? 8'd0 : window[i];
      end
      for (int x = 0; x < 16; x++) begin
        field_long[x]       <= decode_long[x];
        field_after_scid[x] <= decode_after_scid[x];
        field_dcid_bad[x]   <= decode_dcid_bad[x];
        field_dcid_eight[x] <= decode_dcid_eight[x];
        field_scid_exit[x]  <= decode_scid_exit[x];
        field_scid_next[x]  <= decode_scid_next[x];
        field_sl_bad[x]     <= decode_sl_bad[x];
        field_sl_exit[x]    <= decode_sl_exit[x];
        field_sl_next[x]    <= decode_sl_next[x];
        field_var_huge[x]   <= decode_var_huge[x];
        field_var_small[x]  <= decode_var_small[x];
        field_var_exit[x]   <= decode_var_exit[x];
        field_var_next[x]   <= decode_var_next[x];
      end
    end
  end

  // WALK STATE
  logic [2:0]  walk_kind;          // kind of the next field
  logic [15:0] walk_offset;        // its offset from the start of the beat being examined
  logic [15:0] walk_entry;         // the same offset one-hot, when it lies in that beat
  logic        walk_here;          // walk_entry is not empty
  logic [1:0]  walk_mode;
  logic [1:0]  walk_after_scid;    // kind after the SCID of the current packet
  logic        first_packet;       // the next packet start is the datagram's first
  logic [7:0]  packets;
  logic        cid_differs;
  logic        cid_length;
  logic [63:0] first_cid;
  logic [15:0] length_before;      // bytes in the earlier beats of the datagram
  logic [15:0] sequence_number;

  // ENTRY INTO THIS BEAT
  logic        entry_here;
  logic [15:0] entry;

  assign entry      = walk_entry & {16{walk_mode == MODE_WALK}};
  assign entry_here = walk_here & (walk_mode == MODE_WALK);

  // SUCCESSOR POSITIONS
  // The low four bits of a successor offset give its position both inside this beat and,
  // when it leaves, inside the next one.
  logic [15:0] next_of_d [16];
  logic [15:0] next_of_s [16];
  logic [15:0] next_of_v [16];

  always_comb begin
    for (int x = 0; x < 16; x++) begin
      for (int y = 0; y < 16; y++) begin
        next_of_d[x][y] = field_scid_next[x][3:0] == 4'(y);
        next_of_s[x][y] = field_sl_next[x][3:0] == 4'(y);
        next_of_v[x][y] = field_var_next[x][3:0] == 4'(y);
      end
    end
  end

  // FIELDS VISITED IN THIS BEAT
  // A packet start is only ever the first field of a beat, because a Length of 20 or more
  // carries the next start into a later beat.
  logic [15:0] visit_d;
  logic [15:0] visit_s;
  logic [15:0] visit_t;
  logic [15:0] visit_l;
  logic [15:0] visit_x;
  logic [15:0] pass_d;
  logic [15:0] pass_s;
  logic [15:0] pass_t;
  logic [15:0] from_d;
  logic [15:0] from_s;
  logic [15:0] from_t;
  logic [1:0]  after_scid;

  always_comb begin
    visit_d = entry & {16{walk_kind == KIND_D}};

    after_scid = walk_after_scid;
    if (walk_kind == KIND_D) begin
      after_scid = '0;
      for (int x = 0; x < 16; x++) begin
        after_scid = after_scid | (field_after_scid[x] & {2{entry[x]}});
      end
    end

    for (int x = 0; x < 16; x++) begin
      pass_d[x] = visit_d[x] & beat_present[x] & field_long[x] & ~field_dcid_bad[x];
    end
    from_d = '0;
    for (int x = 0; x < 16; x++) begin
      for (int y = 0; y < 16; y++) begin
        from_d[y] = from_d[y] | (pass_d[x] & ~field_scid_exit[x] & next_of_d[x][y]);
      end
    end
    visit_s = (entry & {16{walk_kind == KIND_S}}) | from_d;

    for (int x = 0; x < 16; x++) begin
      pass_s[x] = visit_s[x] & beat_present[x] & ~field_sl_bad[x];
    end
    from_s = '0;
    for (int x = 0; x < 16; x++) begin
      for (int y = 0; y < 16; y++) begin
        from_s[y] = from_s[y] | (pass_s[x] & ~field_sl_exit[x] & next_of_s[x][y]);
      end
    end
    visit_t = (entry & {16{walk_kind == KIND_T}}) | (from_s & {16{after_scid == AFTER_T}});
    visit_x = (entry & {16{walk_kind == KIND_X}}) | (from_s & {16{after_scid == AFTER_X}});

    for (int x = 0; x < 16; x++) begin
      pass_t[x] = visit_t[x] & beat_present[x] & ~field_var_huge[x];
    end
    from_t = '0;
    for (int x = 0; x < 16; x++) begin
      for (int y = 0; y < 16; y++) begin
        from_t[y] = from_t[y] | (pass_t[x] & ~field_var_exit[x] & next_of_v[x][y]);
      end
    end
    visit_l = (entry & {16{walk_kind == KIND_L}}) | (from_s & {16{after_scid == AFTER_L}}) | from_t;
  end

  // OUTCOME OF THIS BEAT
  // In the last beat a field is missing when its position is at or past the byte count. A
  // packet start or the end of a SCID that falls exactly on the end closes the walk cleanly.
  logic        stop;
  logic        tail;
  logic        leave;              // the walk continues in a later beat
  logic [2:0]  leave_kind;
  logic [15:0] leave_offset;
  logic [15:0] leave_entry;        // leave_offset one-hot, when it lies in the next beat
  logic        leave_near;
  logic        leave_on_end;       // lands on the start of the next beat as a packet start or SCID end
  logic        packet_here;
  logic        end_on_boundary [16];
  logic        tail_too_short [16];

  always_comb begin
    for (int x = 0; x < 16; x++) begin
      end_on_boundary[x] = beat_last & (beat_count == 5'(x));
      tail_too_short[x]  = beat_last | (ahead_last & (ahead_count <= 5'(x)));
    end

    stop         = 1'b0;
    tail         = 1'b0;
    leave        = 1'b0;
    leave_kind   = '0;
    leave_offset = '0;
    leave_entry  = '0;
    leave_near   = 1'b0;
    leave_on_end = 1'b0;
    packet_here  = 1'b0;

    for (int x = 0; x < 16; x++) begin
      if (visit_d[x]) begin
        if (!beat_present[x]) begin
          stop = stop | ~end_on_boundary[x];
        end else begin
          packet_here = 1'b1;
          if (!field_long[x]) begin
            stop = stop | tail_too_short[x];
            tail = tail | ~tail_too_short[x];
          end else if (field_dcid_bad[x]) begin
            stop = 1'b1;
          end else if (field_after_scid[x] == AFTER_X && tail_too_short[x]) begin
            stop = 1'b1;
          end
        end
      end
    end

    for (int x = 0; x < 16; x++) begin
      if (pass_d[x] & field_scid_exit[x]) begin
        leave        = 1'b1;
        leave_kind   = leave_kind | KIND_S;
        leave_offset = leave_offset | {11'd0, field_scid_next[x]};
        leave_entry  = leave_entry | (next_of_d[x] & {16{~field_scid_next[x][4]}});
        leave_near   = leave_near | ~field_scid_next[x][4];
      end
      if (visit_s[x] & ~beat_present[x]) begin
        stop = 1'b1;
      end
      if (visit_s[x] & beat_present[x] & field_sl_bad[x]) begin
        stop = 1'b1;
      end
      if (pass_s[x] & field_sl_exit[x]) begin
        leave        = 1'b1;
        leave_kind   = leave_kind | ((after_scid == AFTER_X) ? KIND_X : {1'b0, after_scid});
        leave_offset = leave_offset | {11'd0, field_sl_next[x]};
        leave_entry  = leave_entry | (next_of_s[x] & {16{~field_sl_next[x][4]}});
        leave_near   = leave_near | ~field_sl_next[x][4];
        leave_on_end = leave_on_end | ((after_scid == AFTER_X) & (field_sl_next[x] == '0));
      end
      if (visit_t[x] & (~beat_present[x] | field_var_huge[x])) begin
        stop = 1'b1;
      end
      if (pass_t[x] & field_var_exit[x]) begin
        leave        = 1'b1;
        leave_kind   = leave_kind | KIND_L;
        leave_offset = leave_offset | field_var_next[x];
        leave_entry  = leave_entry | (next_of_v[x] & {16{field_var_next[x][15:4] == '0}});
        leave_near   = leave_near | (field_var_next[x][15:4] == '0);
      end
      if (visit_l[x]) begin
        if (~beat_present[x] | field_var_huge[x] | field_var_small[x]) begin
          stop = 1'b1;
        end else begin
          leave        = 1'b1;
          leave_kind   = leave_kind | KIND_D;
          leave_offset = leave_offset | field_var_next[x];
          leave_entry  = leave_entry | (next_of_v[x] & {16{field_var_next[x][15:4] == '0}});
          leave_near   = leave_near | (field_var_next[x][15:4] == '0);
          leave_on_end = leave_on_end | (field_var_next[x] == '0);
        end
      end
      if (visit_x[x]) begin
        if (beat_present[x] | end_on_boundary[x]) begin
          tail = 1'b1;
        end else begin
          stop = 1'b1;
        end
      end
    end
  end

  // A walk that leaves the last beat must land exactly on its end, at a packet start or at
  // the end of a SCID.
  logic        pending;            // no field in this beat, the walk goes on later
  logic        lands_on_end;
  logic [15:0] next_offset;
  logic [15:0] next_entry;
  logic        overrun;

  assign pending      = (walk_mode == MODE_WALK) & ~entry_here;
  assign next_offset  = pending ? (walk_offset - 16'd16) : leave_offset;
  assign next_entry   = pending ? ((walk_offset[15:4] == 12'd1) ? 16'(1 << walk_offset[3:0]) : '0)
                                : leave_entry;
  assign lands_on_end = (beat_count == 5'd16) &
                        (pending ? ((walk_offset == 16'd16) & ((walk_kind == KIND_D) | (walk_kind == KIND_X)))
                                 : leave_on_end);
  assign overrun      = beat_last & (pending | (leave & ~stop)) & ~lands_on_end;

  // LATER PACKET DCID
  logic [63:0] beat_cid;
  logic        entry_long;
  logic        entry_dcid_eight;

  always_comb begin
    beat_cid         = '0;
    entry_long       = 1'b0;
    entry_dcid_eight = 1'b0;
    for (int x = 0; x < 16; x++) begin
      if (entry[x]) begin
        entry_long       = field_long[x];
        entry_dcid_eight = field_dcid_eight[x];
        for (int i = 0; i < 8; i++) begin
          beat_cid[63-8*i -: 8] = field_long[x] ? beat_window_at(x + 6 + i) : beat_window_at(x + 1 + i);
        end
      end
    end
  end

  function automatic logic [7:0] beat_window_at(input int position);
    beat_window_at = (position >= 1 && position <= 28) ? beat_window[position] : 8'd0;
  endfunction

  logic counted;                   // a packet starts in this beat while the walk is clean
  logic differs_here;

  assign counted      = beat_valid & packet_here;
  assign differs_here = counted & ~first_packet &
                        ((entry_long & ~entry_dcid_eight) | (beat_cid != first_cid));

  // WALK UPDATE
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      walk_kind       <= KIND_D;
      walk_offset     <= '0;
      walk_entry      <= 16'd1;
      walk_here       <= 1'b1;
      walk_mode       <= MODE_WALK;
      walk_after_scid <= '0;
      first_packet    <= 1'b1;
      packets         <= '0;
      cid_differs     <= 1'b0;
      cid_length      <= 1'b0;
      first_cid       <= '0;
      length_before   <= '0;
      sequence_number <= '0;
    end else if (beat_valid) begin
      if (beat_last) begin
        walk_kind       <= KIND_D;
        walk_offset     <= '0;
        walk_entry      <= 16'd1;
        walk_here       <= 1'b1;
        walk_mode       <= MODE_WALK;
        first_packet    <= 1'b1;
        packets         <= '0;
        cid_differs     <= 1'b0;
        length_before   <= '0;
        sequence_number <= sequence_number + 16'd1;
      end else begin
        length_before <= length_before + 16'd16;
        // The position is taken even when the walk ends here, since the mode then masks it.
        if (walk_mode == MODE_WALK) begin
          if (stop) begin
            walk_mode <= MODE_STOP;
          end else if (tail) begin
            walk_mode <= MODE_TAIL;
          end
          walk_kind       <= pending ? walk_kind : leave_kind;
          walk_offset     <= next_offset;
          walk_entry      <= next_entry;
          walk_here       <= pending ? (walk_offset[15:4] == 12'd1) : leave_near;
          walk_after_scid <= after_scid;
        end
        if (counted) begin
          first_packet <= 1'b0;
          packets      <= (packets == 8'hff) ? packets : packets + 8'd1;
          cid_differs  <= cid_differs | differs_here;
        end
      end
      if (counted & first_packet) begin
        first_cid  <= beat_cid;
        cid_length <= entry_long & ~entry_dcid_eight;
      end
    end
  end

  // RESULT
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      result_valid       <= 1'b0;
      result_sequence    <= '0;
      result_length      <= '0;
      result_packets     <= '0;
      result_malformed   <= 1'b0;
      result_cid_differs <= 1'b0;
      result_cid_length  <= 1'b0;
      result_cid         <= '0;
    end else begin
      result_valid       <= beat_valid & beat_last;
      result_sequence    <= sequence_number;
      result_length      <= length_before + {11'd0, beat_count};
      result_packets     <= (counted & (packets != 8'hff)) ? packets + 8'd1 : packets;
      result_malformed   <= (walk_mode == MODE_STOP) |
                            ((walk_mode == MODE_WALK) & (stop | overrun));
      result_cid_differs <= cid_differs | differs_here;
      result_cid_length  <= (counted & first_packet) ? (entry_long & ~entry_dcid_eight) : cid_length;
      result_cid         <= (counted & first_packet) ? beat_cid : first_cid;
    end
  end

endmodule
