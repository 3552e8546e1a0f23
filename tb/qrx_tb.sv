`timescale 1ns/1ps

module qrx_tb;

  import qrx_pkg::*;
  import qrx_model::*;

  // BOOKKEEPING CLASSES
  class beat_entry;
    qrx_datagram datagram;
    int          beat;
    longint      cycle;
    bit          clean;
  endclass

  class seen_descriptor;
    bit [127:0] beats [$];
    longint     cycle;
    longint     end_cycle;              // last beat taken
    longint     snapshot;
  endclass

  // Sign-off's simulator loses a push_back onto an element of an array of queues inside a
  // small function, so each counter keeps its events in an object of its own.
  typedef struct {
    longint earliest;
    longint latest;
    longint low;
    longint high;
  } counter_event_t;

  class counter_log;
    counter_event_t events [$];

    function void add(longint earliest, longint latest, longint low, longint high);
      counter_event_t entry;
      entry.earliest = earliest;
      entry.latest = latest;
      entry.low = low;
      entry.high = high;
      events.push_back(entry);
    endfunction

    function void clear();
      events.delete();
    endfunction
  endclass

  class seen_miss;
    bit [63:0] cid;
    bit [63:0] info;
    longint    cycle;
    longint    snapshot;
  endclass

  // MISMATCH LOG
  // Each kind of mismatch is reported three times and then only counted, so that one
  // fault seen on every beat does not hide the others. Numbers, hexadecimal ones
  // included, are left out of the kind.
  class qrx_errors;
    int count = 0;
    int printed = 0;              // $error calls
    int seen [string];

    function string kind_of(string text);
      string kind = "";
      string word = "";
      bit hex = 1;
      bit digit = 0;
      for (int k = 0; k <= text.len(); k++) begin
        byte c = k < text.len() ? text[k] : " ";
        if ((c >= "0" && c <= "9") || (c >= "a" && c <= "z") || (c >= "A" && c <= "Z") || c == "_") begin
          word = {word, string'(c)};
          if (c >= "0" && c <= "9") digit = 1;
          else if (!(c >= "a" && c <= "f")) hex = 0;
        end else begin
          if (word.len() > 0) kind = {kind, hex && (digit || word.len() > 4) ? "#" : word};
          kind = {kind, string'(c)};
          word = "";
          hex = 1;
          digit = 0;
        end
      end
      return kind;
    endfunction

    // Returns 1 once so many mismatches have been seen that the run should stop.
    function bit report(longint cycle, string text);
      string kind = kind_of(text);
      count++;
      if (!seen.exists(kind)) seen[kind] = 0;
      seen[kind]++;
      if (seen[kind] <= 3) begin
        printed++;
        $error("cycle %0d: %s", cycle, text);
      end
      return count >= 5000;
    endfunction

    function void summary();
      foreach (seen[kind]) if (seen[kind] > 3) $display("%0d more mismatches like: %s", seen[kind] - 3, kind);
    endfunction
  endclass

  // DATAGRAM AND CID GENERATOR
  // The plan is the table state once every command generated so far is applied, so
  // CIDs can be chosen for free slots and for hits.
  class qrx_generator;
    qrx_builder builder = new();
    qrx_tables  plan = new();
    bit [63:0]  live [$];

    function int note(bit [127:0] word);
      int outcome = plan.apply(word);
      bit [63:0] cid = word[63:0];
      if (word[127:124] == OP_INSTALL && (outcome == OUT_INSTALLED || outcome == OUT_STASHED)) live.push_back(cid);
      if (word[127:124] == OP_REMOVE && outcome == OUT_REMOVED)
        foreach (live[k]) if (live[k] == cid) begin
          live.delete(k);
          break;
        end
      return outcome;
    endfunction

    function void replan(bit [127:0] queued [$]);
      plan.reset();
      foreach (queued[k]) void'(plan.apply(queued[k]));
      live.delete();
      foreach (plan.table_entry[t, b, s]) if (plan.table_entry[t][b][s].used) live.push_back(plan.table_entry[t][b][s].cid);
      foreach (plan.stash[k]) if (plan.stash[k].used) live.push_back(plan.stash[k].cid);
    endfunction

    function bit [63:0] free_cid();
      entry_t found;
      for (int attempt = 0; attempt < 200; attempt++) begin
        bit [63:0] cid = {$urandom, $urandom};
        if (cid != 0 && !plan.find(cid, found) &&
            (plan.free_slot(0, plan.hash(0, cid)) >= 0 || plan.free_slot(1, plan.hash(1, cid)) >= 0))
          return cid;
      end
      for (int t = 0; t < 2; t++)
        for (int b = 0; b < BUCKETS; b++)
          if (plan.free_slot(t, b) >= 0)
            return t == 0 ? plan.cid_for(b, $urandom_range(255)) : plan.cid_for($urandom_range(255), b);
      return {$urandom, $urandom};
    endfunction

    function bit [63:0] random_cid();
      entry_t found;
      bit [63:0] cid;
      cid = 0;
      while (cid == 0 || plan.find(cid, found)) cid = {$urandom, $urandom};
      return cid;
    endfunction

    // DATAGRAM GENERATOR
    function qrx_datagram short_datagram(bit [63:0] cid, int size, string kind = "short");
      builder.short_packet(cid, size - 9);
      return builder.finish(kind);
    endfunction

    function qrx_datagram two_beat(bit [63:0] cid);
      return short_datagram(cid, $urandom_range(17, 32), "short");
    endfunction

    function qrx_datagram one_beat(bit [63:0] cid);
      int size = $urandom_range(1, 16);
      builder.short_packet(cid, 7);
      while (builder.bytes.size() > size) void'(builder.bytes.pop_back());
      if ($urandom_range(3) == 0) builder.bytes[0] = 8'hc0 | 8'($urandom_range(63));
      return builder.finish("one-beat");
    endfunction

    // Packets of one size until the end, which a short header fills.
    function qrx_datagram long_datagram(bit [63:0] cid, int total, int packet, string kind);
      if (packet <= 36) begin
        while (total - builder.bytes.size() > 2 * packet + 17) builder.long_packet(2, cid, 8, 0, 0, packet - 16, -1, 1);
      end else begin
        builder.long_packet(0, cid, 8, 8, 16, packet - 43, -1, 2);
        while (total - builder.bytes.size() > 2 * packet + 17) builder.long_packet(2, cid, 8, 8, 0, packet - 25, -1, 2);
      end
      builder.short_packet(cid, total - builder.bytes.size() - 9);
      return builder.finish(kind);
    endfunction

    function qrx_datagram coalesced(bit [63:0] cid, string kind);
      bit [63:0] other = random_cid();
      case (kind)
        "initial": begin
          builder.long_packet(0, cid, 8, $urandom_range(20), $urandom_range(1) ? 0 : $urandom_range(1, 90),
                              $urandom_range(1000, 1200), -1, $urandom_range(1) ? 2 : 4);
        end
        "initial+handshake": begin
          builder.long_packet(0, cid, 8, 8, $urandom_range(40), $urandom_range(200, 400));
          builder.long_packet(2, cid, 8, 8, 0, $urandom_range(40, 300));
        end
        "initial+handshake differs": begin
          builder.long_packet(0, cid, 8, 8, 0, $urandom_range(200, 400));
          builder.long_packet(2, other, 8, 8, 0, $urandom_range(40, 300));
        end
        "initial+0rtt+short": begin
          builder.long_packet(0, cid, 8, 8, 20, $urandom_range(100, 300));
          builder.long_packet(1, cid, 8, 8, 0, $urandom_range(100, 300), -1, 4);
          builder.short_packet(cid, $urandom_range(20, 200));
        end
        "handshake+short": begin
          builder.long_packet(2, cid, 8, 8, 0, $urandom_range(30, 120), -1, 1);
          builder.short_packet(cid, $urandom_range(8, 900));
        end
        "handshake+short differs": begin
          builder.long_packet(2, cid, 8, 8, 0, $urandom_range(30, 120));
          builder.short_packet(other, $urandom_range(8, 300));
        end
        "later dcid length 5": begin
          builder.long_packet(0, cid, 8, 8, 0, $urandom_range(100, 200));
          builder.long_packet(2, cid, 5, 8, 0, $urandom_range(40, 100));
        end
        "retry": builder.retry_packet(cid, $urandom_range(16, 60));
        "version negotiation": builder.version_negotiation(cid, $urandom_range(1, 6));
        "length overrun": begin
          builder.long_packet(0, cid, 8, 8, 0, $urandom_range(100, 300), 2000, 2);
        end
        "later length overrun": begin
          builder.long_packet(2, cid, 8, 8, 0, $urandom_range(40, 120));
          builder.long_packet(1, cid, 8, 8, 0, $urandom_range(40, 120), 1500, 2);
        end
        "token overrun": begin
          builder.long_packet(0, cid, 8, 8, 0, 0, 0, 1);
          builder.bytes[23] = 8'h7f;
          builder.bytes[24] = 8'hff;
          builder.put_random($urandom_range(30, 200));
        end
        "short later packet": begin
          builder.long_packet(2, cid, 8, 8, 0, $urandom_range(40, 120));
          builder.short_packet(cid, $urandom_range(0, 7));
        end
        "short first packet": begin
          builder.long_packet(2, cid, 8, 0, 0, 0, -1, 1);
          builder.short_packet(cid, $urandom_range(20, 80));
        end
        "dcid length 5": builder.long_packet(2, cid, 5, 8, 0, $urandom_range(40, 400));
        "dcid length 0": builder.long_packet(0, cid, 0, 8, 0, $urandom_range(40, 400));
        "dcid length 20": builder.long_packet(1, cid, 20, 8, 0, $urandom_range(40, 400));
        "dcid length 21": begin
          builder.long_packet(2, cid, 8, 8, 0, $urandom_range(40, 400));
          builder.bytes[5] = 8'd21;
        end
        "scid length 21": begin
          builder.long_packet(2, cid, 8, 8, 0, $urandom_range(40, 400));
          builder.bytes[14] = 8'd21;
        end
        "length varint 8": builder.long_packet(2, cid, 8, 8, 0, $urandom_range(40, 400), -1, 8);
        "truncated header": begin
          builder.long_packet(2, cid, 8, 20, 0, 0, -1, 1);
          while (builder.bytes.size() > 30) void'(builder.bytes.pop_back());
        end
        default: builder.short_packet(cid, $urandom_range(30, 1400));
      endcase
      return builder.finish(kind);
    endfunction

    // PACKET WALKS ACROSS BEAT EDGES
    // Small long-header packets of random shape, so that packet starts, SCID lengths,
    // Token Length and Length varints fall at every offset of a beat and the next field
    // often lies one or two beats ahead.
    function int random_varint_size(longint unsigned value);
      int size = 1 << $urandom_range(3);
      return size < varint_size_for(value) ? varint_size_for(value) : size;
    endfunction

    function int random_length();
      int pick = $urandom_range(9);
      if (pick < 3) return $urandom_range(20, 21);
      if (pick < 8) return $urandom_range(22, 60);
      return $urandom_range(64, 300);
    endfunction

    function void walk_packet(bit [63:0] cid, bit first, int length);
      int packet_type = $urandom_range(2);
      int dcid_length = (first || $urandom_range(1)) ? 8 : $urandom_range(20);
      int token = $urandom_range(3) == 0 ? 0 : $urandom_range(40);
      builder.long_packet(packet_type, cid, dcid_length, $urandom_range(20), token, length, -1,
                          random_varint_size(length));
    endfunction

    // The last long packet ends at offset `offset` of its last beat, exactly at the datagram
    // end, or past it when `overrun` is set.
    function void walk_last_packet(bit [63:0] cid, bit first, int offset, bit overrun);
      int packet_type = $urandom_range(2);
      int dcid_length = (first || $urandom_range(1)) ? 8 : $urandom_range(20);
      int scid_length = $urandom_range(20);
      int token = $urandom_range(3) == 0 ? 0 : $urandom_range(40);
      int size = 1 << $urandom_range(3);
      int header = 7 + dcid_length + scid_length + size + (packet_type == 0 ? varint_size_for(token) + token : 0);
      int length = 20 + (((offset - builder.bytes.size() - header - 20) % 16) + 16) % 16;
      if (size > 1) length += 16 * $urandom_range(3);
      builder.long_packet(packet_type, cid, dcid_length, scid_length, token, length, -1, size);
      if (overrun) repeat ($urandom_range(1, offset > 1 ? offset - 1 : 15)) void'(builder.bytes.pop_back());
    endfunction

    // Retry or version negotiation at the end, half of them with the SCID ending on a beat edge.
    function void walk_open_packet(bit [63:0] cid);
      bit negotiation = $urandom_range(1);
      int dcid_length = $urandom_range(1) ? 8 : $urandom_range(20);
      int scid_length = $urandom_range(20);
      int body = $urandom_range(40);
      builder.bytes.push_back(negotiation ? 8'h80 | 8'($urandom_range(127)) : 8'hf0 | 8'($urandom_range(15)));
      builder.put(negotiation ? 32'h0 : 32'h1, 4);
      builder.bytes.push_back(8'(dcid_length));
      if (dcid_length == 8) builder.put_cid(cid);
      else builder.put_random(dcid_length);
      if ($urandom_range(1)) begin
        scid_length = (16 - (builder.bytes.size() + 1) % 16) % 16;
        body = 0;
      end
      builder.bytes.push_back(8'(scid_length));
      builder.put_random(scid_length + body);
    endfunction

    // Initial that ends where its Token Length should be, or whose Token Length points past
    // any datagram.
    function void walk_token_fault(bit [63:0] cid);
      int scid_length = $urandom_range(20);
      builder.bytes.push_back(8'hc0 | 8'($urandom_range(15)));
      builder.put(32'h1, 4);
      builder.bytes.push_back(8'd8);
      builder.put_cid(cid);
      builder.bytes.push_back(8'(scid_length));
      builder.put_random(scid_length);
      if ($urandom_range(1)) begin
        builder.put_varint({$urandom} % 32'h3fff_0000 + 32'h1_0000, $urandom_range(1) ? 4 : 8);
        builder.put_random($urandom_range(20, 40));
      end
    endfunction

    // Initial packets whose Token Length sits at `offset` of a beat and whose token carries
    // the Length varint to each offset of the next beat in turn.
    function qrx_datagram token_sweep(bit [63:0] cid, int offset);
      for (int landing = 0; landing < 16; landing++) begin
        int scid_length = (((offset - builder.bytes.size() - 15) % 16) + 16) % 16;
        int token = 15 - offset + landing;
        builder.long_packet(0, cid, 8, scid_length, token, random_length(), -1, 1 << $urandom_range(3));
      end
      builder.short_packet(cid, $urandom_range(8, 40));
      return builder.finish($sformatf("token sweep at offset %0d", offset));
    endfunction

    // Later packets that all start at `offset` of a beat, with DCID lengths 0 to 20 in turn,
    // so that the SCID length lies in this beat, the next or the one after.
    function qrx_datagram start_sweep(bit [63:0] cid, int offset);
      int length = 20 + (((offset - 36) % 16) + 16) % 16;
      builder.long_packet(2, cid, 8, 0, 0, length, -1, 1);
      for (int dcid_length = 0; dcid_length <= 20; dcid_length++) begin
        int scid_length = $urandom_range(20);
        int size = 1 << $urandom_range(3);
        int header = 7 + dcid_length + scid_length + size;
        length = 20 + (((offset - (offset + header + 20)) % 16) + 16) % 16;
        builder.long_packet($urandom_range(1, 2), cid, dcid_length, scid_length, 0, length, -1, size);
      end
      builder.short_packet(cid, $urandom_range(8, 40));
      return builder.finish($sformatf("start sweep at offset %0d", offset));
    endfunction

    // One Length below 20 whose varint starts at `offset` of a beat, then a valid short header.
    function qrx_datagram small_length(bit [63:0] cid, int offset);
      int packet_type = $urandom_range(1, 2);
      int length = $urandom_range(1) ? 19 : $urandom_range(12, 19);
      int scid_length;
      if ($urandom_range(1)) walk_packet(cid, 1, random_length());
      scid_length = (((offset - builder.bytes.size() - 15) % 16) + 16) % 16;
      builder.long_packet(packet_type, cid, 8, scid_length, 0, length, -1, $urandom_range(1) ? 1 : 2);
      builder.short_packet(cid, $urandom_range(8, 40));
      return builder.finish($sformatf("Length %0d at offset %0d", length, offset));
    endfunction

    // Endings: 0 exact end, 1 overrun, 2 short header, 3 retry or version negotiation,
    // 4 Length below 20, 5 cut inside the last header, 6 Token Length missing or huge.
    function qrx_datagram walk_datagram(bit [63:0] cid, int offset, int ending);
      int packets = $urandom_range(0, 6);
      int cut;
      string kind;
      for (int k = 0; k < packets; k++) walk_packet(cid, k == 0, random_length());
      case (ending)
        0, 1: walk_last_packet(cid, packets == 0, offset, ending == 1);
        2: builder.short_packet(cid, $urandom_range(8, 40));
        3: walk_open_packet(cid);
        4: begin
          int length = $urandom_range(1) ? 19 : $urandom_range(19);
          builder.long_packet($urandom_range(2), cid, 8, $urandom_range(20), 0, length, -1, random_varint_size(length));
          if ($urandom_range(1)) builder.short_packet(cid, $urandom_range(8, 40));
        end
        6: walk_token_fault(cid);
        default: begin
          int length = random_length();
          cut = builder.bytes.size();
          walk_packet(cid, packets == 0, length);
          cut = $urandom_range(cut + 1, builder.bytes.size() - length);
          while (builder.bytes.size() > cut) void'(builder.bytes.pop_back());
        end
      endcase
      kind = $sformatf("walk of %0d packets, ending %0d at offset %0d", packets + 1, ending, offset);
      return builder.finish(kind);
    endfunction

    string kinds_valid [] = '{"initial", "initial+handshake", "initial+handshake differs", "initial+0rtt+short",
                              "handshake+short", "handshake+short differs", "later dcid length 5", "retry",
                              "version negotiation", "dcid length 5", "dcid length 0", "dcid length 20",
                              "length varint 8", "short"};
    string kinds_faulty [] = '{"length overrun", "later length overrun", "token overrun", "short later packet",
                               "short first packet", "dcid length 21", "scid length 21", "truncated header"};

    function qrx_datagram realistic(bit [63:0] cid);
      int pick = $urandom_range(99);
      if (pick < 45) return short_datagram(cid, $urandom_range(24, 1400));
      if (pick < 55) return two_beat(cid);
      if (pick < 92) return coalesced(cid, kinds_valid[$urandom_range(kinds_valid.size() - 1)]);
      if (pick < 96) return coalesced(cid, kinds_faulty[$urandom_range(kinds_faulty.size() - 1)]);
      return one_beat(cid);
    endfunction

    function bit [63:0] pick_cid(int miss_percent);
      if (live.size() == 0 || $urandom_range(99) < miss_percent) return random_cid();
      return live[$urandom_range(live.size() - 1)];
    endfunction

  endclass

  // RUN CONTROL
  string  test_name = "workload";
  int     seed = 1;
  real    period_ns = 0.941;
  int     errors = 0;
  longint cycle = 0;
  longint cycle_limit = 400000;
  bit     finished = 0;
  bit     started = 0;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // DUT PORTS
  logic [127:0] in_tdata [PIPES];
  logic [15:0]  in_tkeep [PIPES];
  logic         in_tlast [PIPES];
  logic         in_tvalid [PIPES];
  logic         in_tready [PIPES];
  logic [127:0] out_tdata [PIPES];
  logic [15:0]  out_tkeep [PIPES];
  logic         out_tlast [PIPES];
  logic [31:0]  out_tuser [PIPES];
  logic         out_tvalid [PIPES];
  logic         out_tready [PIPES];
  logic [127:0] desc_tdata [PIPES];
  logic         desc_tlast [PIPES];
  logic         desc_tvalid [PIPES];
  logic         desc_tready [PIPES];
  logic [127:0] cmd_data = '0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [63:0]  miss_data;
  logic         miss_last;
  logic         miss_valid;
  logic         miss_ready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [63:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;

  qrx_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ingress0_tdata(in_tdata[0]),
    .ingress0_tkeep(in_tkeep[0]),
    .ingress0_tlast(in_tlast[0]),
    .ingress0_tvalid(in_tvalid[0]),
    .ingress0_tready(in_tready[0]),
    .ingress1_tdata(in_tdata[1]),
    .ingress1_tkeep(in_tkeep[1]),
    .ingress1_tlast(in_tlast[1]),
    .ingress1_tvalid(in_tvalid[1]),
    .ingress1_tready(in_tready[1]),
    .ingress2_tdata(in_tdata[2]),
    .ingress2_tkeep(in_tkeep[2]),
    .ingress2_tlast(in_tlast[2]),
    .ingress2_tvalid(in_tvalid[2]),
    .ingress2_tready(in_tready[2]),
    .ingress3_tdata(in_tdata[3]),
    .ingress3_tkeep(in_tkeep[3]),
    .ingress3_tlast(in_tlast[3]),
    .ingress3_tvalid(in_tvalid[3]),
    .ingress3_tready(in_tready[3]),
    .ingress4_tdata(in_tdata[4]),
    .ingress4_tkeep(in_tkeep[4]),
    .ingress4_tlast(in_tlast[4]),
    .ingress4_tvalid(in_tvalid[4]),
    .ingress4_tready(in_tready[4]),
    .ingress5_tdata(in_tdata[5]),
    .ingress5_tkeep(in_tkeep[5]),
    .ingress5_tlast(in_tlast[5]),
    .ingress5_tvalid(in_tvalid[5]),
    .ingress5_tready(in_tready[5]),
    .ingress6_tdata(in_tdata[6]),
    .ingress6_tkeep(in_tkeep[6]),
    .ingress6_tlast(in_tlast[6]),
    .ingress6_tvalid(in_tvalid[6]),
    .ingress6_tready(in_tready[6]),
    .ingress7_tdata(in_tdata[7]),
    .ingress7_tkeep(in_tkeep[7]),
    .ingress7_tlast(in_tlast[7]),
    .ingress7_tvalid(in_tvalid[7]),
    .ingress7_tready(in_tready[7]),
    .egress0_tdata(out_tdata[0]),
    .egress0_tkeep(out_tkeep[0]),
    .egress0_tlast(out_tlast[0]),
    .egress0_tuser(out_tuser[0]),
    .egress0_tvalid(out_tvalid[0]),
    .egress0_tready(out_tready[0]),
    .egress0_desc_tdata(desc_tdata[0]),
    .egress0_desc_tlast(desc_tlast[0]),
    .egress0_desc_tvalid(desc_tvalid[0]),
    .egress0_desc_tready(desc_tready[0]),
    .egress1_tdata(out_tdata[1]),
    .egress1_tkeep(out_tkeep[1]),
    .egress1_tlast(out_tlast[1]),
    .egress1_tuser(out_tuser[1]),
    .egress1_tvalid(out_tvalid[1]),
    .egress1_tready(out_tready[1]),
    .egress1_desc_tdata(desc_tdata[1]),
    .egress1_desc_tlast(desc_tlast[1]),
    .egress1_desc_tvalid(desc_tvalid[1]),
    .egress1_desc_tready(desc_tready[1]),
    .egress2_tdata(out_tdata[2]),
    .egress2_tkeep(out_tkeep[2]),
    .egress2_tlast(out_tlast[2]),
    .egress2_tuser(out_tuser[2]),
    .egress2_tvalid(out_tvalid[2]),
    .egress2_tready(out_tready[2]),
    .egress2_desc_tdata(desc_tdata[2]),
    .egress2_desc_tlast(desc_tlast[2]),
    .egress2_desc_tvalid(desc_tvalid[2]),
    .egress2_desc_tready(desc_tready[2]),
    .egress3_tdata(out_tdata[3]),
    .egress3_tkeep(out_tkeep[3]),
    .egress3_tlast(out_tlast[3]),
    .egress3_tuser(out_tuser[3]),
    .egress3_tvalid(out_tvalid[3]),
    .egress3_tready(out_tready[3]),
    .egress3_desc_tdata(desc_tdata[3]),
    .egress3_desc_tlast(desc_tlast[3]),
    .egress3_desc_tvalid(desc_tvalid[3]),
    .egress3_desc_tready(desc_tready[3]),
    .egress4_tdata(out_tdata[4]),
    .egress4_tkeep(out_tkeep[4]),
    .egress4_tlast(out_tlast[4]),
    .egress4_tuser(out_tuser[4]),
    .egress4_tvalid(out_tvalid[4]),
    .egress4_tready(out_tready[4]),
    .egress4_desc_tdata(desc_tdata[4]),
    .egress4_desc_tlast(desc_tlast[4]),
    .egress4_desc_tvalid(desc_tvalid[4]),
    .egress4_desc_tready(desc_tready[4]),
    .egress5_tdata(out_tdata[5]),
    .egress5_tkeep(out_tkeep[5]),
    .egress5_tlast(out_tlast[5]),
    .egress5_tuser(out_tuser[5]),
    .egress5_tvalid(out_tvalid[5]),
    .egress5_tready(out_tready[5]),
    .egress5_desc_tdata(desc_tdata[5]),
    .egress5_desc_tlast(desc_tlast[5]),
    .egress5_desc_tvalid(desc_tvalid[5]),
    .egress5_desc_tready(desc_tready[5]),
    .egress6_tdata(out_tdata[6]),
    .egress6_tkeep(out_tkeep[6]),
    .egress6_tlast(out_tlast[6]),
    .egress6_tuser(out_tuser[6]),
    .egress6_tvalid(out_tvalid[6]),
    .egress6_tready(out_tready[6]),
    .egress6_desc_tdata(desc_tdata[6]),
    .egress6_desc_tlast(desc_tlast[6]),
    .egress6_desc_tvalid(desc_tvalid[6]),
    .egress6_desc_tready(desc_tready[6]),
    .egress7_tdata(out_tdata[7]),
    .egress7_tkeep(out_tkeep[7]),
    .egress7_tlast(out_tlast[7]),
    .egress7_tuser(out_tuser[7]),
    .egress7_tvalid(out_tvalid[7]),
    .egress7_tready(out_tready[7]),
    .egress7_desc_tdata(desc_tdata[7]),
    .egress7_desc_tlast(desc_tlast[7]),
    .egress7_desc_tvalid(desc_tvalid[7]),
    .egress7_desc_tready(desc_tready[7]),
    .cmd_data(cmd_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .miss_data(miss_data),
    .miss_last(miss_last),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  // MODELS
  qrx_tables    tables = new();
  qrx_history   history = new();
  qrx_generator generator = new();
  qrx_tables    plan = generator.plan;

  // READY PATTERNS
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_DMA    = 2;
  localparam int READY_HELD   = 3;

  // INGRESS STATE
  qrx_datagram send_queue [PIPES][$];
  qrx_datagram sending [PIPES];
  int          sending_beat [PIPES];
  int          gap_percent [PIPES];
  int          idle_after [PIPES];
  int          idle_left [PIPES];
  bit          drive_in_reset = 0;
  int          seq_next [PIPES];
  int          index_next [PIPES];
  longint      first_accepted [PIPES];
  longint      last_accepted [PIPES];
  longint      beats_accepted [PIPES];
  longint      one_beat_cycle [PIPES];
  beat_entry   expect_beats [PIPES][$];

  // EGRESS STATE
  int          out_mode [PIPES];
  int          desc_mode [PIPES];
  int          miss_mode = READY_ALWAYS;
  int          ready_percent = 60;
  bit          clean [PIPES];
  longint      backpressure_cycle [PIPES];
  longint      resolved [PIPES];
  int          version_floor [PIPES];
  longint      stall_count = 0;
  longint      latency_low = 0;
  longint      latency_high = 0;
  longint      latency_checked = 0;
  longint      beats_checked = 0;
  longint      descriptors_checked = 0;
  longint      records_checked = 0;
  longint      misses_checked = 0;
  longint      ring_checked = 0;
  bit          measure_latency = 0;
  bit          out_waiting [PIPES];
  bit [176:0]  out_held [PIPES];
  bit          desc_waiting [PIPES];
  bit [128:0]  desc_held [PIPES];
  bit          miss_waiting = 0;
  bit [64:0]   miss_held = '0;

  // DESCRIPTOR STATE
  bit [127:0]     desc_collect [PIPES][$];
  longint         desc_start [PIPES];
  longint         desc_snapshot [PIPES];
  seen_descriptor desc_seen [PIPES][$];
  qrx_datagram    pending_hits [PIPES][int];
  int             last_index_for_handle [PIPES][int];
  int             batch_seq_next [PIPES];
  qrx_batcher     candidates [PIPES][$];
  bit             strict_batches = 0;
  longint         low_possible_cycle [PIPES];
  longint         hits_resolved [PIPES];
  longint         records_delivered [PIPES];
  int             closes_seen [PIPES][4];
  int             timeout_value = TIMEOUT_RESET;
  int             timeout_floor = TIMEOUT_RESET;
  int             slots_seen = 0;

  // MISS STATE
  qrx_datagram expect_miss [PIPES][$];
  seen_miss    miss_seen [PIPES][$];
  longint      miss_cycles [$];
  longint      miss_last_served [PIPES];
  int          misses_skipped [PIPES];
  int          misses_delivered [PIPES];
  bit          miss_second = 0;
  bit [63:0]   miss_first = '0;
  longint      miss_start = 0;

  // COUNTER MODEL
  longint count_low [PIPES][COUNTERS];
  longint count_high [PIPES][COUNTERS];

  // COUNTER EVENT LOG
  // Each event is logged with the first and the last cycle in which its pipe can have
  // signalled it, so that a read taken under traffic can be judged once every event
  // up to its response is known.
  localparam int EVENT_STAGE = 9;           // counter events of a datagram leave its pipe at stage 9
  localparam int READ_MARGIN = 24;          // events this many cycles before the take are in a read

  typedef struct {
    int        pipe;
    int        index;
    longint    take;
    longint    response;
    bit [31:0] value;
  } counter_read_t;

  bit            log_events = 0;
  counter_log    counter_logs [PIPES][COUNTERS];
  counter_read_t counter_reads [$];

  function automatic void log_event(int p, int index, longint earliest, longint latest, longint low, longint high);
    if (log_events) counter_logs[p][index].add(earliest, latest, low, high);
  endfunction

  // COMMAND STATE
  bit [127:0] cmd_queue [$];
  int         handle_next = 1;
  longint     cmd_handshakes = 0;
  longint     cmd_wait = 0;

  // CORE RESET TRACKING
  int core_low_edges = 0;
  int core_high_edges = 0;

  // REGISTER MODEL
  bit [31:0] scratch_value = 0;

  // ERRORS
  qrx_errors fails = new();

  function automatic void mismatch(string text);
    errors++;
    if (fails.report(cycle, text) && !finished) begin
      finished = 1;
      fails.summary();
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // RESET OF THE CORE-SIDE MODEL
  // Commands not yet taken are sent again after the reset, so the plan replays them.
  function automatic void flush_core();
    tables.reset();
    generator.replan(cmd_queue);
    history.reset();
    for (int p = 0; p < PIPES; p++) begin
      if (sending[p] != null && sending_beat[p] != 0) sending[p] = null;
      sending_beat[p] = 0;
      seq_next[p] = 0;
      index_next[p] = 0;
      first_accepted[p] = 0;
      last_accepted[p] = 0;
      one_beat_cycle[p] = -10;
      expect_beats[p].delete();
      clean[p] = 1;
      resolved[p] = 0;
      version_floor[p] = 0;
      out_waiting[p] = 0;
      desc_waiting[p] = 0;
      desc_collect[p].delete();
      desc_seen[p].delete();
      pending_hits[p].delete();
      last_index_for_handle[p].delete();
      batch_seq_next[p] = 0;
      low_possible_cycle[p] = -100000;
      hits_resolved[p] = 0;
      records_delivered[p] = 0;
      foreach (closes_seen[p][r]) closes_seen[p][r] = 0;
      expect_miss[p].delete();
      miss_seen[p].delete();
      miss_last_served[p] = 0;
      misses_skipped[p] = 0;
      misses_delivered[p] = 0;
      for (int i = 0; i < COUNTERS; i++) begin
        count_low[p][i] = 0;
        count_high[p][i] = 0;
        if (counter_logs[p][i] == null) counter_logs[p][i] = new();
        counter_logs[p][i].clear();
      end
    end
    restart_candidates();
    counter_reads.delete();
    miss_cycles.delete();
    miss_second = 0;
    miss_waiting = 0;
    timeout_value = TIMEOUT_RESET;
    timeout_floor = TIMEOUT_RESET;
    scratch_value = 0;
  endfunction

  function automatic void restart_candidates();
    for (int p = 0; p < PIPES; p++) begin
      candidates[p].delete();
      if (strict_batches)
        for (int slots = SLOTS_LOW; slots <= SLOTS_HIGH; slots++) begin
          qrx_batcher batcher = new(slots);
          candidates[p].push_back(batcher);
        end
    end
  endfunction

  // LOOKUP RESULT AT THE FIRST BEAT
  function automatic void resolve(int p, qrx_datagram datagram, bit [31:0] user);
    resolved[p]++;
    datagram.known = 1;
    datagram.hit = 0;
    datagram.handle = 0;
    datagram.queue = 0;
    if (!datagram.cid_length) begin
      int low = datagram.version_low > version_floor[p] ? datagram.version_low : version_floor[p];
      int found = -1;
      for (int v = low; v <= datagram.version_high; v++) begin
        change_t state = history.at(datagram.cid, v);
        if (state.hit == user[24] && (!state.hit || (state.handle == user[15:0] && state.queue == user[23:16]))) begin
          found = v;
          break;
        end
      end
      if (found < 0) begin
        change_t state = history.at(datagram.cid, datagram.version_high);
        mismatch($sformatf("pipe %0d %s, cid %h: lookup gave hit %0d handle %h queue %h, expected hit %0d handle %h queue %h (commands %0d to %0d)",
                           p, datagram.describe(), datagram.cid, user[24], user[15:0], user[23:16],
                           state.hit, state.handle, state.queue, low, datagram.version_high));
        datagram.hit = user[24];
        datagram.handle = user[24] ? user[15:0] : 16'd0;
        datagram.queue = user[24] ? user[23:16] : 8'd0;
      end else begin
        version_floor[p] = found;
        datagram.hit = user[24];
        datagram.handle = user[24] ? user[15:0] : 16'd0;
        datagram.queue = user[24] ? user[23:16] : 8'd0;
      end
    end
    if (datagram.hit) begin
      hits_resolved[p]++;
      pending_hits[p][datagram.seq] = datagram;
      foreach (candidates[p][k]) candidates[p][k].add(datagram.handle, datagram.queue, datagram.record());
    end else begin
      expect_miss[p].push_back(datagram);
    end
  endfunction

  function automatic void count_datagram(int p, qrx_datagram datagram);
    count_low[p][CNT_DATAGRAMS]++;
    count_high[p][CNT_DATAGRAMS]++;
    count_low[p][CNT_BYTES] += datagram.length;
    count_high[p][CNT_BYTES] += datagram.length;
    count_low[p][CNT_PACKETS] += datagram.packets_low;
    count_high[p][CNT_PACKETS] += datagram.packets_high;
    count_low[p][datagram.hit ? CNT_HITS : CNT_MISSES]++;
    count_high[p][datagram.hit ? CNT_HITS : CNT_MISSES]++;
    count_low[p][CNT_MALFORMED] += datagram.malformed;
    count_high[p][CNT_MALFORMED] += datagram.malformed;

    begin
      longint earliest;
      earliest = datagram.last_cycle + EVENT_STAGE;
      log_event(p, CNT_DATAGRAMS, earliest, cycle, 1, 1);
      log_event(p, CNT_BYTES, earliest, cycle, datagram.length, datagram.length);
      log_event(p, CNT_PACKETS, earliest, cycle, datagram.packets_low, datagram.packets_high);
      log_event(p, datagram.hit ? CNT_HITS : CNT_MISSES, earliest, cycle, 1, 1);
      log_event(p, CNT_MALFORMED, earliest, cycle, datagram.malformed, datagram.malformed);
    end
  endfunction

  // EGRESS BEAT CHECK
  function automatic void check_beat(int p);
    beat_entry entry;
    qrx_datagram datagram;
    bit last;
    bit [127:0] mask;
    bit [31:0] user = out_tuser[p];
    if (expect_beats[p].size() == 0) begin
      mismatch($sformatf("pipe %0d: egress beat with no datagram in flight (tdata %h)", p, out_tdata[p]));
      return;
    end
    entry = expect_beats[p].pop_front();
    datagram = entry.datagram;
    beats_checked++;
    last = entry.beat == datagram.beats() - 1;
    for (int k = 0; k < 16; k++) mask[8*k +: 8] = {8{datagram.beat_keep(entry.beat)[k]}};
    if (out_tkeep[p] != datagram.beat_keep(entry.beat) || out_tlast[p] != last ||
        (out_tdata[p] & mask) != (datagram.beat_data(entry.beat) & mask))
      mismatch($sformatf("pipe %0d %s beat %0d: egress tdata %h tkeep %h tlast %0d, expected %h %h %0d",
                         p, datagram.describe(), entry.beat, out_tdata[p], out_tkeep[p], out_tlast[p],
                         datagram.beat_data(entry.beat), datagram.beat_keep(entry.beat), last));
    if (entry.beat == 0) resolve(p, datagram, user);
    if (user[31:28] != 0 || user[25] != datagram.cid_length || user[24] != datagram.hit ||
        user[23:16] != datagram.queue || user[15:0] != datagram.handle)
      mismatch($sformatf("pipe %0d %s beat %0d: tuser %h, expected hit %0d handle %h queue %h cid_length %0d",
                         p, datagram.describe(), entry.beat, user, datagram.hit, datagram.handle, datagram.queue,
                         datagram.cid_length));
    if (last) begin
      if (user[26] != datagram.malformed || user[27] < datagram.differs_low || user[27] > datagram.differs_high)
        mismatch($sformatf("pipe %0d %s: last tuser malformed %0d cid_differs %0d, expected %0d and %0d to %0d",
                           p, datagram.describe(), user[26], user[27], datagram.malformed,
                           datagram.differs_low, datagram.differs_high));
    end else if (user[27:26] != 0) begin
      mismatch($sformatf("pipe %0d %s beat %0d: malformed or cid_differs set before the last beat", p,
                         datagram.describe(), entry.beat));
    end
    if (entry.clean && clean[p]) begin
      longint latency = cycle - entry.cycle;
      if (latency != LATENCY)
        mismatch($sformatf("pipe %0d %s beat %0d: latency %0d cycles, expected %0d", p, datagram.describe(),
                           entry.beat, latency, LATENCY));
      if (entry.beat == 0 && measure_latency) begin
        if (latency_checked == 0 || latency < latency_low) latency_low = latency;
        if (latency_checked == 0 || latency > latency_high) latency_high = latency;
        latency_checked++;
      end
    end
    if (last) begin
      datagram.out_cycle = cycle;
      count_datagram(p, datagram);
    end
  endfunction

  // DESCRIPTOR CHECK
  function automatic void check_descriptor(int p, seen_descriptor seen);
    bit [127:0] first = seen.beats[0];
    int count = first[92:88];
    bit [2:0] reason = first[95:93];
    bit [15:0] handle = first[79:64];
    bit [7:0] queue = first[87:80];
    bit [63:0] records [$];
    qrx_datagram first_datagram = null;
    qrx_datagram last_datagram = null;
    int previous = last_index_for_handle[p].exists(handle) ? last_index_for_handle[p][handle] : -1;
    string where = $sformatf("pipe %0d descriptor %0d (handle %h, %0d records, reason %0d)", p, first[111:96],
                             handle, count, reason);

    if (count < 1 || count > RECORD_CAP) mismatch($sformatf("%s: record count out of range", where));
    if (seen.beats.size() != descriptor_beats(count))
      mismatch($sformatf("%s: %0d beats, expected %0d", where, seen.beats.size(), descriptor_beats(count)));
    if (first[127:112] != 0) mismatch($sformatf("%s: reserved bits set", where));
    if (first[111:96] != 16'(batch_seq_next[p]))
      mismatch($sformatf("%s: batch sequence %0d, expected %0d", where, first[111:96], 16'(batch_seq_next[p])));
    batch_seq_next[p] = first[111:96] + 1;

    descriptors_checked++;
    records_checked += count;
    records.push_back(first[63:0]);
    for (int k = 1; k < seen.beats.size(); k++) begin
      records.push_back(seen.beats[k][63:0]);
      records.push_back(seen.beats[k][127:64]);
    end
    for (int i = count; i < records.size(); i++)
      if (records[i] != 0) mismatch($sformatf("%s: record slot %0d beyond the count is not zero", where, i));

    for (int i = 0; i < count && i < records.size(); i++) begin
      int seq = records[i][15:0];
      qrx_datagram datagram;
      if (!pending_hits[p].exists(seq)) begin
        mismatch($sformatf("%s: record %0d (%h) names sequence %0d, which is no undelivered hit", where, i,
                           records[i], seq));
        continue;
      end
      datagram = pending_hits[p][seq];
      pending_hits[p].delete(seq);
      if (i == 0) first_datagram = datagram;
      last_datagram = datagram;
      if (datagram.handle != handle)
        mismatch($sformatf("%s: record %0d is %s of handle %h", where, i, datagram.describe(), datagram.handle));
      if (!datagram.record_matches(records[i]))
        mismatch($sformatf("%s: record %0d is %h, expected %h for %s", where, i, records[i], datagram.record(),
                           datagram.describe()));
      if (datagram.index <= previous)
        mismatch($sformatf("%s: record %0d (%s) out of arrival order", where, i, datagram.describe()));
      previous = datagram.index;
    end
    last_index_for_handle[p][handle] = previous;
    if (first_datagram != null && first_datagram.queue != queue)
      mismatch($sformatf("%s: queue %h, expected %h of the first record", where, queue, first_datagram.queue));

    case (reason)
      CLOSE_CAP:
        if (count != RECORD_CAP) mismatch($sformatf("%s: closed at the cap with fewer records", where));
      CLOSE_TIMEOUT:
        if (timeout_floor == 0 || (first_datagram != null && seen.cycle - first_datagram.last_cycle < timeout_floor))
          mismatch($sformatf("%s: closed by timeout before it could age %0d cycles", where, timeout_floor));
      CLOSE_EVICTED:
        if (count == RECORD_CAP) mismatch($sformatf("%s: evicted although it had reached the cap", where));
      CLOSE_LOW:
        if (seen.cycle - low_possible_cycle[p] > 1024)
          mismatch($sformatf("%s: closed on a low free list, which could not be low", where));
      default:
        mismatch($sformatf("%s: close reason %0d is not defined", where, reason));
    endcase
    if (reason < 4) closes_seen[p][reason]++;

    // a batch closes once its last record is written, and before its descriptor leaves
    if (reason < 4)
      log_event(p, CNT_CLOSE + reason, last_datagram == null ? 0 : last_datagram.last_cycle + EVENT_STAGE, seen.cycle, 1, 1);
    log_event(p, CNT_DESCS, seen.cycle, seen.end_cycle, 1, 1);

    if (strict_batches && candidates[p].size() > 0) begin
      string expected = "";
      for (int k = candidates[p].size() - 1; k >= 0; k--) begin
        qrx_batcher batcher = candidates[p][k];
        bit same = batcher.closed.size() > 0;
        if (same) begin
          descriptor_t model = batcher.closed.pop_front();
          same = model.handle == handle && model.queue == queue && model.count == count && model.reason == reason;
          for (int i = 0; same && i < count; i++) same = model.records[i][15:0] == records[i][15:0];
          if (batcher.slots == (slots_seen > 0 ? slots_seen : 8) || expected == "")
            expected = $sformatf("handle %h, %0d records from sequence %0d, reason %0d with %0d slots", model.handle,
                                 model.count, model.records[0][15:0], model.reason, batcher.slots);
        end
        if (!same) candidates[p].delete(k);
      end
      if (candidates[p].size() == 0)
        mismatch($sformatf("%s, first record sequence %0d: no slot count from %0d to %0d gives it; expected %s",
                           where, records[0][15:0], SLOTS_LOW, SLOTS_HIGH, expected == "" ? "no descriptor" : expected));
      else if (candidates[p].size() == 1) slots_seen = candidates[p][0].slots;
    end
  endfunction

  // MISS RECORD CHECK
  function automatic void check_miss(int p, seen_miss seen);
    int seq = seen.info[31:16];
    qrx_datagram datagram;
    longint waiting_from;
    int served = 0;
    // a record of a pipe that overtook an older one shows that the older was dropped
    while (expect_miss[p].size() > 0 && expect_miss[p][0].seq != seq) begin
      qrx_datagram dropped;
      dropped = expect_miss[p].pop_front();
      misses_skipped[p]++;
      log_event(p, CNT_DROPPED, dropped.last_cycle + EVENT_STAGE, seen.cycle, 1, 1);
    end
    if (expect_miss[p].size() == 0) begin
      mismatch($sformatf("pipe %0d: miss record %h %h names sequence %0d, which is no undelivered miss", p, seen.cid,
                         seen.info, seq));
      return;
    end
    datagram = expect_miss[p].pop_front();
    misses_delivered[p]++;
    misses_checked++;
    if (seen.cid != datagram.cid || seen.info[15:0] != 16'(datagram.length) || seen.info[34:32] != 3'(p) ||
        seen.info[35] != datagram.cid_length || seen.info[36] != datagram.malformed || seen.info[63:37] != 0)
      mismatch($sformatf("pipe %0d %s: miss record %h %h, expected cid %h length %0d cid_length %0d malformed %0d", p,
                         datagram.describe(), seen.cid, seen.info, datagram.cid, datagram.length,
                         datagram.cid_length, datagram.malformed));

    // fairness: the record was surely waiting at the top some cycles after its last beat left
    waiting_from = datagram.out_cycle + 32;
    if (miss_last_served[p] > waiting_from) waiting_from = miss_last_served[p];
    foreach (miss_cycles[k]) if (miss_cycles[k] > waiting_from && miss_cycles[k] < seen.cycle) served++;
    if (datagram.out_cycle > 0 && served > 8)
      mismatch($sformatf("pipe %0d: miss record of %s waited through %0d records of other pipes", p,
                         datagram.describe(), served));
    miss_last_served[p] = seen.cycle;
  endfunction

  // READY PATTERNS
  function automatic bit next_ready(int mode, bit valid, bit ready);
    case (mode)
      READY_RANDOM: return $urandom_range(99) < ready_percent;
      READY_DMA:    return valid;
      READY_HELD:   return 1'b0;
      default:      return 1'b1;
    endcase
  endfunction

  // CORE CLOCK PROCESS
  always @(posedge clk) core_edge();

  task automatic core_edge();
    cycle++;
    if (cycle > cycle_limit && !finished) begin
      mismatch($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
      for (int p = 0; p < PIPES; p++)
        $display("pipe %0d: %0d datagrams to send, %0d beats in flight, ready modes %0d %0d, ingress ready %0d",
                 p, send_queue[p].size() + (sending[p] != null), expect_beats[p].size(), out_mode[p], desc_mode[p], in_tready[p]);
      $display("commands: %0d queued, %0d of %0d applied, cmd_ready %0d", cmd_queue.size(), history.applied,
               history.version(), cmd_ready);
      finished = 1;
      fails.summary();
      $display("BENCH FAIL");
      $finish;
    end

    // reset tracking
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges == 1) flush_core();
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end

    // ports closed in reset
    if (core_low_edges >= 4) begin
      bit [3*PIPES-1:0] open;
      open = '0;
      for (int p = 0; p < PIPES; p++) open[3*p +: 3] = {in_tready[p], out_tvalid[p], desc_tvalid[p]};
      if (open != 0)
        mismatch($sformatf("ports open %0d edges into a core reset (ingress ready, egress valid, descriptor valid of each pipe: %b)",
                           core_low_edges, open));
      if (cmd_ready || miss_valid)
        mismatch($sformatf("cmd_ready %0d or miss_valid %0d high %0d edges into a core reset", cmd_ready, miss_valid,
                           core_low_edges));
    end

    // ports open after reset
    if (core_high_edges == 9) begin
      bit [PIPES-1:0] shut;
      shut = '0;
      for (int p = 0; p < PIPES; p++) shut[p] = !in_tready[p];
      if (shut != 0) mismatch($sformatf("ingress tready of pipes %b still low 9 edges after the core reset ended", shut));
      if (!cmd_ready) mismatch("cmd_ready low 9 edges after the core reset ended");
    end

    if (rst_n) begin
      // stalls, for the command window
      for (int p = 0; p < PIPES; p++)
        if (!out_tready[p] || !desc_tready[p]) begin
          clean[p] = 0;
          backpressure_cycle[p] = cycle;
        end
      for (int p = 0; p < PIPES; p++)
        if (!out_tready[p] || !desc_tready[p]) begin
          stall_count++;
          break;
        end

      // commands
      if (cmd_valid && cmd_ready) begin
        int outcome;
        outcome = tables.apply(cmd_data);
        history.command(tables, cmd_data, cycle, stall_count);
        // The outcome is taken as signalled by the time every lookup sees the command.
        if (outcome >= 0)
          for (int p = 0; p < PIPES; p++) begin
            count_low[p][CNT_OUTCOME + outcome]++;
            count_high[p][CNT_OUTCOME + outcome]++;
            log_event(p, CNT_OUTCOME + outcome, cycle, cycle + APPLY_CYCLES, 1, 1);
          end
        if (cmd_queue.size() > 0) void'(cmd_queue.pop_front());
        cmd_handshakes++;
        cmd_wait = 0;
      end else if (cmd_valid) begin
        cmd_wait++;
      end
      history.advance(cycle, stall_count);

      for (int p = 0; p < PIPES; p++) begin
        // ingress
        if (core_high_edges > 9 && cycle - backpressure_cycle[p] > 4) begin
          if (one_beat_cycle[p] == cycle - 1 && in_tready[p])
            mismatch($sformatf("pipe %0d: ingress ready in the cycle after a one-beat datagram", p));
          if (one_beat_cycle[p] != cycle - 1 && !in_tready[p])
            mismatch($sformatf("pipe %0d: ingress not ready without backpressure", p));
        end
        if (in_tvalid[p] && in_tready[p] && sending[p] != null) begin
          qrx_datagram datagram;
          beat_entry entry;
          datagram = sending[p];
          entry = new();
          if (sending_beat[p] == 0) begin
            datagram.pipe = p;
            datagram.seq = seq_next[p];
            seq_next[p] = (seq_next[p] + 1) & 16'hffff;
            datagram.index = index_next[p]++;
            datagram.first_cycle = cycle;
            datagram.version_low = history.applied;
            datagram.version_high = history.version();
            first_accepted[p]++;
          end
          entry.datagram = datagram;
          entry.beat = sending_beat[p];
          entry.cycle = cycle;
          entry.clean = clean[p];
          expect_beats[p].push_back(entry);
          beats_accepted[p]++;
          if (sending_beat[p] == datagram.beats() - 1) begin
            idle_left[p] = idle_after[p];
            datagram.last_cycle = cycle;
            last_accepted[p]++;
            if (datagram.beats() == 1) one_beat_cycle[p] = cycle;
            sending[p] = null;
            sending_beat[p] = 0;
          end else begin
            sending_beat[p]++;
          end
        end

        // payload egress
        if (out_waiting[p] && (!out_tvalid[p] || out_held[p] != {out_tdata[p], out_tkeep[p], out_tlast[p], out_tuser[p]}))
          mismatch($sformatf("pipe %0d: egress beat changed or withdrawn before it was taken", p));
        out_waiting[p] = out_tvalid[p] && !out_tready[p];
        out_held[p] = {out_tdata[p], out_tkeep[p], out_tlast[p], out_tuser[p]};
        if (out_tvalid[p] && out_tready[p]) check_beat(p);

        // descriptor egress
        if (desc_waiting[p] && (!desc_tvalid[p] || desc_held[p] != {desc_tdata[p], desc_tlast[p]}))
          mismatch($sformatf("pipe %0d: descriptor beat changed or withdrawn before it was taken", p));
        desc_waiting[p] = desc_tvalid[p] && !desc_tready[p];
        desc_held[p] = {desc_tdata[p], desc_tlast[p]};
        if (desc_tvalid[p] && desc_tready[p]) begin
          if (desc_collect[p].size() == 0) begin
            desc_start[p] = cycle;
            desc_snapshot[p] = first_accepted[p];
          end
          desc_collect[p].push_back(desc_tdata[p]);
          if (desc_tlast[p] || desc_collect[p].size() > descriptor_beats(RECORD_CAP)) begin
            seen_descriptor seen;
            seen = new();
            seen.beats = desc_collect[p];
            seen.cycle = desc_start[p];
            seen.end_cycle = cycle;
            seen.snapshot = desc_snapshot[p];
            desc_seen[p].push_back(seen);
            records_delivered[p] += desc_collect[p][0][92:88];
            desc_collect[p].delete();
          end
        end

        // free list bound
        if (hits_resolved[p] + (last_accepted[p] - resolved[p]) - records_delivered[p] > RECORDS - FREE_LOW)
          low_possible_cycle[p] = cycle;

        // pipe back to its unloaded latency
        if (!clean[p] && expect_beats[p].size() == 0 && out_tready[p] && desc_tready[p] &&
            cycle - backpressure_cycle[p] > 4)
          clean[p] = 1;
      end

      // misses
      if (miss_waiting && (!miss_valid || miss_held != {miss_data, miss_last}))
        mismatch("miss beat changed or withdrawn before it was taken");
      miss_waiting = miss_valid && !miss_ready;
      miss_held = {miss_data, miss_last};
      if (miss_valid && miss_ready) begin
        if (!miss_second) begin
          if (miss_last) mismatch("miss_last on the first beat of a miss record");
          miss_first = miss_data;
          miss_start = cycle;
          miss_second = 1;
        end else begin
          seen_miss seen;
          int p;
          seen = new();
          p = miss_data[34:32];
          if (!miss_last) mismatch("miss_last low on the second beat of a miss record");
          seen.cid = miss_first;
          seen.info = miss_data;
          seen.cycle = miss_start;
          seen.snapshot = first_accepted[p];
          miss_seen[p].push_back(seen);
          miss_cycles.push_back(miss_start);
          if (miss_cycles.size() > 64) void'(miss_cycles.pop_front());
          miss_second = 0;
        end
      end

      // deferred checks, once the lookups they depend on are known
      for (int p = 0; p < PIPES; p++) begin
        while (desc_seen[p].size() > 0 && resolved[p] >= desc_seen[p][0].snapshot)
          check_descriptor(p, desc_seen[p].pop_front());
        while (miss_seen[p].size() > 0 && resolved[p] >= miss_seen[p][0].snapshot)
          check_miss(p, miss_seen[p].pop_front());
      end
    end

    // next ingress beats
    for (int p = 0; p < PIPES; p++) begin
      if (sending[p] == null && idle_left[p] > 0) idle_left[p]--;
      else if (sending[p] == null && send_queue[p].size() > 0 && (rst_n || drive_in_reset) &&
               (gap_percent[p] == 0 || $urandom_range(99) >= gap_percent[p])) begin
        sending[p] = send_queue[p].pop_front();
        sending_beat[p] = 0;
      end
      if (sending[p] != null && (rst_n || drive_in_reset)) begin
        in_tvalid[p] <= 1'b1;
        in_tdata[p] <= sending[p].beat_data(sending_beat[p]);
        in_tkeep[p] <= sending[p].beat_keep(sending_beat[p]);
        in_tlast[p] <= sending_beat[p] == sending[p].beats() - 1;
      end else begin
        in_tvalid[p] <= 1'b0;
        in_tdata[p] <= '0;
        in_tkeep[p] <= '0;
        in_tlast[p] <= 1'b0;
      end
      out_tready[p] <= next_ready(out_mode[p], out_tvalid[p], out_tready[p]);
      desc_tready[p] <= next_ready(desc_mode[p], desc_tvalid[p], desc_tready[p]);
    end
    miss_ready <= next_ready(miss_mode, miss_valid, miss_ready);

    // next command
    if (cmd_queue.size() > 0 && (rst_n || drive_in_reset)) begin
      cmd_valid <= 1'b1;
      cmd_data <= cmd_queue[0];
    end else begin
      cmd_valid <= 1'b0;
      cmd_data <= '0;
    end
  endtask

  // RING MASTER AND STATION CHECKS
  localparam int RING_DROPPED = 4;
  localparam int RING_ABORTED = 5;
  localparam int RING_TIMEOUT = 6;

  longint    ring_edge = 0;
  bit [7:0]  ring_reset_history = '1;      // ring_rst_n at the last edges, newest in bit 0
  int        ring_high_edges = 0;
  int        core_low_ring_edges = 0;
  bit        core_maybe_unready = 1;
  int        ring_noise_percent = 0;
  bit        slot_valid [2] = '{0, 0};
  bit [63:0] slot_data [2] = '{0, 0};
  bit        slot_master [2] = '{0, 0};

  // the master's access
  bit        request_pending = 0;
  bit        request_sent = 0;
  bit        request_done = 0;
  bit        request_early = 0;            // may go out in the first cycle after a ring reset
  bit        request_pair = 0;             // a second request right behind, to draw busy
  bit [63:0] request_message = '0;
  int        request_status = 0;
  bit [31:0] request_data = '0;
  longint    request_edge = 0;
  int        pair_status = -1;
  bit [5:0]  tag_next = 0;
  longint    tag_aborted [64];

  // the access crossing to the core
  bit        crossing = 0;
  bit        crossing_maybe = 0;
  bit        crossing_reset = 0;
  bit [63:0] crossing_message = '0;
  longint    crossing_edge = 0;
  longint    last_completion_edge = -100;

  // core cycles of the last crossing, for reads judged against the counter events
  longint    ring_edge_cycle = 0;         // at the latest ring edge
  longint    take_cycle = 0;              // at the edge where the station took the request
  longint    response_cycle = 0;          // at the edge where its response was seen

  function automatic void complete(int status, bit [31:0] data);
    request_status = status;
    request_data = data;
    request_done = 1;
    request_sent = 0;
    last_completion_edge = ring_edge;
    if (status == ST_OK && rst_n && core_low_ring_edges == 0 && !crossing_reset) core_maybe_unready = 0;
  endfunction

  function automatic bit is_response_to(bit [63:0] response, bit [63:0] request);
    return response[63:62] == KIND_RESPONSE && response[61:56] == STATION && response[55:40] == request[55:40] &&
           response[37:32] == request[37:32];
  endfunction

  function automatic void ring_mismatch(string text);
    mismatch($sformatf("ring edge %0d: %s", ring_edge, text));
  endfunction

  always @(posedge ring_clk) ring_step();

  task automatic ring_step();
    bit window;
    bit closed;
    bit m_valid;
    bit [63:0] message;
    bit from_master;
    bit own;
    bit drive_valid;
    bit [63:0] drive_data;
    bit drive_master;
    longint previous_cycle;
    previous_cycle = ring_edge_cycle;
    ring_edge_cycle = cycle;
    m_valid = slot_valid[1];
    message = slot_data[1];
    from_master = slot_master[1];
    own = m_valid && (message[63:62] == KIND_READ || message[63:62] == KIND_WRITE) && message[61:56] == STATION;
    drive_valid = 0;
    drive_data = '0;
    drive_master = 0;

    ring_edge++;
    ring_reset_history = {ring_reset_history[6:0], ring_rst_n};
    ring_high_edges = ring_rst_n ? ring_high_edges + 1 : 0;
    if (!rst_n) begin
      core_low_ring_edges++;
      core_maybe_unready = 1;
      if (crossing) crossing_reset = 1;
    end else begin
      core_low_ring_edges = 0;
    end
    window = ring_reset_history[4:0] != 5'b11111;
    closed = ring_reset_history[3:0] == 4'b0000;
    if (!window && (m_valid || ring_out_valid)) ring_checked++;

    // a ring reset drops the access in flight
    if (!ring_rst_n) begin
      if (crossing) tag_aborted[crossing_message[37:32]] = ring_edge;
      if (request_sent && !request_done) complete(RING_ABORTED, 0);
      crossing = 0;
      crossing_maybe = 0;
      crossing_reset = 0;
    end

    if (closed && ring_out_valid) ring_mismatch("ring_out_valid high four edges into a ring reset");

    if (ring_out_valid && ring_out_data[63:62] == KIND_RESPONSE && ring_out_data[61:56] == STATION &&
        ring_edge - tag_aborted[ring_out_data[37:32]] < 400 && ring_edge - tag_aborted[ring_out_data[37:32]] > 3 &&
        !(m_valid && !own && ring_out_data == message))
      ring_mismatch($sformatf("response %h for an access dropped by a ring reset", ring_out_data));

    if (window) begin
      // the station drops what it samples in the three edges after the reset ends
      if (ring_reset_history[1] && ring_reset_history[4:2] != 3'b111 && ring_out_valid)
        ring_mismatch($sformatf("message %h out of a slot taken right after a ring reset (ring_rst_n at the last edges %b)",
                                ring_out_data, ring_reset_history));
      if (m_valid && from_master && own && !request_done) begin
        if (ring_out_valid && is_response_to(ring_out_data, message))
          complete(ring_out_data[39:38], ring_out_data[31:0]);
        else
          complete(RING_DROPPED, 0);
      end
    end else if (!m_valid) begin
      if (ring_out_valid) begin
        if (crossing && is_response_to(ring_out_data, crossing_message)) begin
          bit [1:0] status;
          status = ring_out_data[39:38];
          if (status == ST_BUSY || (status == ST_ERROR && !crossing_reset && !core_maybe_unready))
            ring_mismatch($sformatf("access %h answered with status %0d after it crossed", crossing_message, status));
          if (crossing_message[63:62] == KIND_WRITE && ring_out_data[31:0] != 0)
            ring_mismatch($sformatf("write response %h carries data", ring_out_data));
          crossing = 0;
          crossing_maybe = 0;
          crossing_reset = 0;
          response_cycle = cycle;
          if (!request_done) complete(status, ring_out_data[31:0]);
        end else begin
          ring_mismatch($sformatf("message %h in an empty slot", ring_out_data));
        end
      end
    end else if (own) begin
      if (ring_out_valid) begin
        bit [1:0] status;
        bit busy_allowed;
        status = ring_out_data[39:38];
        busy_allowed = crossing || ring_edge - last_completion_edge <= 8;
        if (!is_response_to(ring_out_data, message))
          ring_mismatch($sformatf("request %h answered in its slot by %h", message, ring_out_data));
        else if (!((status == ST_ERROR && core_maybe_unready) || (status == ST_BUSY && busy_allowed)))
          ring_mismatch($sformatf("request %h answered in its own slot with status %0d", message, status));
        if (from_master && !request_done) complete(status, ring_out_data[31:0]);
        else pair_status = status;
      end else begin
        if (crossing)
          ring_mismatch($sformatf("request %h taken while %h was outstanding", message, crossing_message));
        if (core_low_ring_edges >= 5)
          ring_mismatch($sformatf("request %h taken while the core was in reset", message));
        crossing = 1;
        crossing_maybe = 0;
        crossing_reset = !rst_n;
        crossing_message = message;
        crossing_edge = ring_edge;
        take_cycle = previous_cycle;
        if (!from_master) pair_status = -2;
      end
    end else begin
      if (!ring_out_valid || ring_out_data != message)
        ring_mismatch($sformatf("message %h passed as %0d %h", message, ring_out_valid, ring_out_data));
    end

    // an access that never came back
    if (crossing && ring_edge - crossing_edge > (crossing_maybe ? 300 : 3000)) begin
      if (!crossing_maybe) ring_mismatch($sformatf("no response to %h", crossing_message));
      crossing = 0;
      if (request_sent && !request_done) complete(crossing_maybe ? RING_DROPPED : RING_TIMEOUT, 0);
    end

    // next slot
    if (ring_rst_n && request_pending && !request_sent && !request_done && !crossing &&
        (ring_high_edges > 5 || request_early) && ring_edge - last_completion_edge >= 8) begin
      drive_valid = 1;
      drive_data = request_message;
      drive_master = 1;
      request_sent = 1;
      request_edge = ring_edge;
    end else if (request_pair && request_sent && !request_done && request_edge == ring_edge - 1) begin
      drive_valid = 1;
      drive_data = request_message;
      drive_data[37:32] = request_message[37:32] + 6'd32;
      drive_master = 0;
      request_pair = 0;
    end else if (ring_noise_percent > 0 && $urandom_range(99) < ring_noise_percent) begin
      bit [1:0] kind;
      bit [5:0] station;
      kind = 2'($urandom_range(3));
      station = 6'($urandom_range(63));
      if ((kind == KIND_READ || kind == KIND_WRITE) && station == STATION) station = 6'd2;
      drive_valid = 1;
      drive_data = {kind, station, 16'($urandom), 2'($urandom), 6'($urandom), 32'($urandom)};
    end
    slot_valid[1] = slot_valid[0];
    slot_data[1] = slot_data[0];
    slot_master[1] = slot_master[0];
    slot_valid[0] = drive_valid;
    slot_data[0] = drive_data;
    slot_master[0] = drive_master;
    ring_in_valid <= drive_valid;
    ring_in_data <= drive_data;
  endtask

  // RING ACCESS TASKS
  task automatic start_access(bit write, bit [15:0] address, bit [31:0] data, bit early = 0);
    tag_next = tag_next % 31 + 1;
    while (ring_edge - tag_aborted[tag_next] < 400) tag_next = tag_next % 31 + 1;
    request_message = ring_message(write ? KIND_WRITE : KIND_READ, STATION, address, 2'd0, tag_next, write ? data : 32'd0);
    request_early = early;
    request_done = 0;
    request_sent = 0;
    request_pending = 1;
  endtask

  task automatic finish_access(output int status, output bit [31:0] read_data);
    wait (request_done);
    request_pending = 0;
    request_early = 0;
    status = request_status;
    read_data = request_data;
    @(negedge ring_clk);
  endtask

  task automatic ring_access(bit write, bit [15:0] address, bit [31:0] data, output int status,
                             output bit [31:0] read_data, input bit early = 0);
    start_access(write, address, data, early);
    finish_access(status, read_data);
  endtask

  // Register accesses go through one process, which retries while the core is not
  // ready, with a bound.
  bit        access_go = 0;
  bit        access_done = 0;
  bit        access_write = 0;
  bit [15:0] access_address = 0;
  bit [31:0] access_data = 0;
  int        access_status = 0;
  bit [31:0] access_value = 0;

  initial forever begin
    int status;
    bit [31:0] value;
    wait (access_go);
    for (int attempt = 0; attempt < 400; attempt++) begin
      ring_access(access_write, access_address, access_data, status, value);
      if (status != ST_ERROR && status != ST_BUSY && status != RING_DROPPED && status != RING_ABORTED) break;
      if (attempt == 399) mismatch($sformatf("register %h: no ok response after 400 attempts (status %0d)", access_address, status));
      repeat (20) @(negedge ring_clk);
    end
    access_status = status;
    access_value = value;
    access_go = 0;
    access_done = 1;
  end

  task automatic register_access(bit write, bit [15:0] address, bit [31:0] data, output int status,
                                 output bit [31:0] read_data);
    access_write = write;
    access_address = address;
    access_data = data;
    access_done = 0;
    access_go = 1;
    wait (access_done);
    status = access_status;
    read_data = access_value;
  endtask

  task automatic register_read(bit [15:0] address, output bit [31:0] value);
    int status;
    register_access(0, address, 0, status, value);
    if (status != ST_OK) mismatch($sformatf("read of register %h gave status %0d", address, status));
  endtask

  task automatic register_expect(bit [15:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    register_read(address, value);
    if (value != expected) mismatch($sformatf("%s (register %h) reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic register_write(bit [15:0] address, bit [31:0] value);
    int status;
    bit [31:0] ignored;
    if (address == REG_TIMEOUT) begin
      if (value[15:0] != 0 && (timeout_floor == 0 || value[15:0] < timeout_floor)) timeout_floor = value[15:0];
      timeout_value = value[15:0];
    end
    register_access(1, address, value, status, ignored);
    if (status != ST_OK) mismatch($sformatf("write of register %h gave status %0d", address, status));
    if (address == REG_SCRATCH) scratch_value = value;
  endtask

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  function automatic bit pipes_idle();
    for (int p = 0; p < PIPES; p++)
      if (send_queue[p].size() > 0 || sending[p] != null || expect_beats[p].size() > 0) return 0;
    return 1;
  endfunction

  task automatic wait_idle();
    while (!pipes_idle()) @(negedge clk);
    wait_cycles(4);
  endtask

  task automatic wait_applied();
    while (cmd_queue.size() > 0 || history.applied < history.version()) @(negedge clk);
  endtask

  // Let every batch close and every descriptor and miss record come out, then hold the
  // bench's account of what is still owed.
  task automatic drain_now();
    longint start;
    bit done;
    wait_idle();
    wait_applied();
    if (timeout_value == 0) register_write(REG_TIMEOUT, TIMEOUT_RESET);
    start = cycle;
    done = 0;
    while (!done && cycle - start < timeout_value + 4000) begin
      wait_cycles(64);
      done = !miss_valid && !miss_second;
      for (int p = 0; p < PIPES; p++)
        if (pending_hits[p].size() > 0 || desc_seen[p].size() > 0 || desc_collect[p].size() > 0 ||
            miss_seen[p].size() > 0)
          done = 0;
    end
    wait_cycles(200);
    for (int p = 0; p < PIPES; p++) begin
      foreach (pending_hits[p][seq])
        mismatch($sformatf("pipe %0d: %s has no descriptor after the drain", p, pending_hits[p][seq].describe()));
      pending_hits[p].delete();
      if (desc_collect[p].size() > 0) mismatch($sformatf("pipe %0d: descriptor without desc_tlast", p));
      if (desc_seen[p].size() > 0 || miss_seen[p].size() > 0)
        mismatch($sformatf("pipe %0d: descriptors or miss records left unchecked", p));
      misses_skipped[p] += expect_miss[p].size();
      foreach (expect_miss[p][k]) log_event(p, CNT_DROPPED, expect_miss[p][k].last_cycle + EVENT_STAGE, cycle, 1, 1);
      expect_miss[p].delete();
    end
  endtask

  // COUNTERS AND TABLE REGISTERS
  task automatic check_counters_now(int p, int first, int last);
    for (int i = first; i <= last; i++) begin
      bit [31:0] value;
      longint low;
      longint high;
      low = count_low[p][i];
      high = count_high[p][i];
      if (i == CNT_DROPPED) begin
        low = misses_skipped[p];
        high = low;
      end
      if (i >= CNT_CLOSE && i < CNT_CLOSE + 4) begin
        low = closes_seen[p][i - CNT_CLOSE];
        high = low;
      end
      if (i == CNT_DESCS) begin
        low = batch_seq_next[p];
        high = low;
      end
      register_read(counter_address(p, i), value);
      if (value < 32'(low) || value > 32'(high))
        mismatch($sformatf("pipe %0d counter %0d reads %0d, expected %0d to %0d", p, i, value, 32'(low), 32'(high)));
    end
  endtask

  task automatic check_tables_now(int p);
    register_expect(entries_address(p), tables.entries(), $sformatf("pipe %0d entries", p));
    register_expect(stash_address(p), tables.stash_count(), $sformatf("pipe %0d stash", p));
  endtask

  // Drains and register checks run in one process of their own, which keeps the
  // test process small.
  localparam int SERVICE_DRAIN    = 0;
  localparam int SERVICE_COUNTERS = 1;
  localparam int SERVICE_TABLES   = 2;

  bit service_go = 0;
  bit service_done = 0;
  int service_kind = 0;
  int service_pipe = 0;
  int service_first = 0;
  int service_last = 0;

  initial forever begin
    wait (service_go);
    case (service_kind)
      SERVICE_DRAIN:    drain_now();
      SERVICE_COUNTERS: check_counters_now(service_pipe, service_first, service_last);
      default:          check_tables_now(service_pipe);
    endcase
    service_go = 0;
    service_done = 1;
  end

  task automatic service(int kind, int p = 0, int first = 0, int last = 0);
    service_kind = kind;
    service_pipe = p;
    service_first = first;
    service_last = last;
    service_done = 0;
    service_go = 1;
    wait (service_done);
  endtask

  task automatic drain();
    service(SERVICE_DRAIN);
  endtask

  task automatic check_counters(int p, int first = 0, int last = COUNTERS - 1);
    service(SERVICE_COUNTERS, p, first, last);
  endtask

  task automatic check_tables(int p);
    service(SERVICE_TABLES, p);
  endtask

  // RESETS
  // Resets are applied at arbitrary points of the clock cycles, as the pins are asynchronous.
  task automatic core_reset(int cycles = 32);
    #($urandom_range(900) * 0.001);
    rst_n = 0;
    #(cycles * period_ns + 0.05);
    rst_n = 1;
  endtask

  task automatic ring_reset(int cycles = 8);
    #($urandom_range(9900) * 0.001);
    ring_rst_n = 0;
    #(cycles * 10.0 + 0.05);
    ring_rst_n = 1;
  endtask

  task automatic reset_both(int core_cycles = 32, int ring_cycles = 8);
    fork
      core_reset(core_cycles);
      ring_reset(ring_cycles);
    join
    wait_cycles(8);
    wait_ring(6);
  endtask

  // RTL CHECKS
  // The checks are held off until the first reset of each domain has reached every leaf,
  // because from a random start the leaves begin released. The last to assert are the
  // pipes' internal reset at the sixth core edge and the ring leaf at the fourth ring edge.
  // A check samples the reset before the edge, so one edge more is waited in each domain.
  // Later resets leave the checks on, and the disable iff of each check decides there.
  initial begin
    $assertoff;
    fork
      wait (core_low_edges >= 7);
      wait (ring_reset_history[4:0] == 5'b00000);
    join
    $asserton;
  end

  // COMMANDS

  function automatic int command(bit [127:0] word);
    cmd_queue.push_back(word);
    return generator.note(word);
  endfunction

  function automatic int install(bit [63:0] cid, int handle = -1, int queue = -1);
    if (handle < 0) handle = handle_next++;
    if (queue < 0) queue = $urandom_range(255);
    return command(install_word(cid, 16'(handle), 8'(queue)));
  endfunction

  function automatic bit [63:0] install_new();
    bit [63:0] cid = generator.free_cid();
    void'(install(cid));
    return cid;
  endfunction

  task automatic send(int p, qrx_datagram datagram);
    send_queue[p].push_back(datagram);
  endtask

  // Every live CID once on every pipe, to compare the replicas.
  task automatic sweep(bit [63:0] extra [$] = {});
    bit [63:0] cids [$];
    cids = generator.live;
    foreach (extra[k]) cids.push_back(extra[k]);
    for (int p = 0; p < PIPES; p++) begin
      cids.shuffle();
      foreach (cids[k]) send(p, generator.two_beat(cids[k]));
    end
    wait_idle();
  endtask

  // RUN END
  task automatic finish_run();
    if (finished) return;
    finished = 1;
    $display("FIGURE cycles %0d", cycle);
    $display("checked %0d beats, %0d descriptors of %0d records, %0d miss records, %0d ring slots, %0d commands",
             beats_checked, descriptors_checked, records_checked, misses_checked, ring_checked, cmd_handshakes);
    if (slots_seen > 0) $display("batch slots inferred from the evictions: %0d", slots_seen);
    fails.summary();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // WORKLOAD
  task automatic test_workload();
    bit [63:0] hot [PIPES][$];
    longint beats_start [PIPES];
    longint datagrams_start [PIPES];
    longint window_start;
    real start_ns;
    real beats_rate;
    real datagram_rate;
    int warm_up;
    int window;
    int per_pipe;
    beats_rate = 1.0;
    datagram_rate = 1.0;
    warm_up = 400;
    window = 4000;
    per_pipe = (warm_up + window) / 2 + 120;

    reset_both(40, 10);
    repeat (320) void'(install_new());
    wait_applied();

    // each pipe serves a set of active connections in bursts, with a few misses
    for (int p = 0; p < PIPES; p++) begin
      for (int k = 0; k < 24; k++) hot[p].push_back(generator.live[$urandom_range(generator.live.size() - 1)]);
      while (send_queue[p].size() < per_pipe) begin
        bit [63:0] cid;
        cid = hot[p][$urandom_range(hot[p].size() - 1)];
        repeat ($urandom_range(1, 6))
          send(p, generator.two_beat($urandom_range(99) < 5 ? generator.random_cid() : cid));
      end
    end
    measure_latency = 1;

    // connection churn while the traffic runs
    fork
      for (int k = 0; k < 12; k++) begin
        wait_cycles(300);
        void'(install_new());
        void'(install(hot[k % PIPES][k], handle_next++, $urandom_range(255)));
      end
    join_none

    while (first_accepted[0] == 0) @(negedge clk);
    wait_cycles(warm_up);
    window_start = cycle;
    start_ns = $realtime;
    for (int p = 0; p < PIPES; p++) begin
      beats_start[p] = beats_accepted[p];
      datagrams_start[p] = first_accepted[p];
    end
    wait_cycles(window);
    for (int p = 0; p < PIPES; p++) begin
      real beats;
      real datagrams;
      beats = real'(beats_accepted[p] - beats_start[p]) / window;
      datagrams = real'(first_accepted[p] - datagrams_start[p]) / window;
      if (beats < beats_rate) beats_rate = beats;
      if (datagrams < datagram_rate) datagram_rate = datagrams;
    end
    $display("FIGURE window_start_ns %0.3f", start_ns);
    $display("FIGURE window_end_ns %0.3f", $realtime);
    $display("FIGURE ingress_beats_per_cycle %0.4f", beats_rate);
    $display("FIGURE ingress_datagrams_per_cycle %0.4f", datagram_rate);
    wait_idle();
    measure_latency = 0;
    if (latency_checked == 0) mismatch("no datagram latency was measured");
    $display("FIGURE datagram_latency_cycles %0d", latency_high);
    $display("FIGURE datagram_latency_spread_cycles %0d", latency_high - latency_low);

    drain();
    for (int p = 0; p < PIPES; p++) check_counters(p, 0, p == 0 ? COUNTERS - 1 : CNT_DESCS);
    check_tables(0);
  endtask

  // PARSE
  task automatic test_parse();
    reset_both();
    repeat (24) void'(install_new());
    wait_applied();

    // every kind on every pipe, hits and misses
    for (int p = 0; p < PIPES; p++) begin
      foreach (generator.kinds_valid[k]) send(p, generator.coalesced(generator.pick_cid(30), generator.kinds_valid[k]));
      foreach (generator.kinds_faulty[k]) send(p, generator.coalesced(generator.pick_cid(30), generator.kinds_faulty[k]));
      repeat (30) send(p, generator.realistic(generator.pick_cid(20)));
    end

    // packet walks ending at every offset of the last beat, exactly and past the end
    for (int p = 0; p < PIPES; p++) begin
      for (int offset = 0; offset < 16; offset++) begin
        send(p, generator.walk_datagram(generator.pick_cid(20), offset, 0));
        send(p, generator.walk_datagram(generator.pick_cid(20), offset, 1));
        send(p, generator.token_sweep(generator.pick_cid(20), offset));
        send(p, generator.small_length(generator.pick_cid(20), offset));
        send(p, generator.start_sweep(generator.pick_cid(20), offset));
      end
      repeat (30) send(p, generator.walk_datagram(generator.pick_cid(20), $urandom_range(15), $urandom_range(6)));
    end

    // one-beat datagrams back to back
    for (int p = 0; p < 2; p++) repeat (40) send(p, generator.one_beat(generator.pick_cid(30)));
    for (int p = 2; p < 4; p++) repeat (20) begin
      send(p, generator.one_beat(generator.pick_cid(30)));
      send(p, generator.two_beat(generator.pick_cid(30)));
    end

    // largest datagrams: long packets, packets of 17 bytes that saturate the count, and a plain 1,500
    send(4, generator.long_datagram(generator.pick_cid(0), 65535, 1350, "maximum, 1350-byte packets"));
    send(5, generator.long_datagram(generator.pick_cid(0), 65535, 36, "maximum, 36-byte packets"));
    send(6, generator.long_datagram(generator.pick_cid(0), 1500, 400, "1500 bytes"));
    send(6, generator.short_datagram(generator.pick_cid(0), 1500, "1500 bytes short"));
    for (int p = 4; p < 7; p++) repeat (10) send(p, generator.realistic(generator.pick_cid(20)));
    send(7, generator.long_datagram(generator.pick_cid(0), 65535, 1350, "maximum"));

    wait_idle();
    drain();
    for (int p = 0; p < PIPES; p++) check_counters(p, 0, CNT_MALFORMED);
    check_counters(4);
  endtask

  // TABLES
  task automatic test_tables();
    bit [63:0] rejected [$];
    bit [63:0] removed [$];
    int outcome;
    entry_t stashed [$];

    // random CIDs to the first rejection
    reset_both();
    outcome = OUT_INSTALLED;
    while (outcome != OUT_REJECTED) begin
      bit [63:0] cid;
      cid = generator.random_cid();
      outcome = install(cid);
      if (outcome == OUT_REJECTED) rejected.push_back(cid);
    end
    $display("FIGURE table_entries_at_first_rejection %0d", plan.entries());
    wait_applied();
    for (int p = 0; p < PIPES; p++) check_tables(p);
    sweep(rejected);
    drain();
    for (int p = 0; p < PIPES; p += 7) check_counters(p, CNT_OUTCOME, COUNTERS - 1);

    // chosen CIDs fill every slot, then walks fill the stash and the next is rejected
    reset_both();
    rejected.delete();
    repeat (BUCKETS * SLOTS * 2) begin
      outcome = install(generator.free_cid());
      if (outcome != OUT_INSTALLED) mismatch($sformatf("model gave outcome %0d for a chosen CID", outcome));
    end
    if (plan.entries() != 2 * BUCKETS * SLOTS) mismatch($sformatf("model holds %0d after the fill", plan.entries()));
    repeat (STASH_ENTRIES) void'(install(generator.random_cid()));
    begin
      bit [63:0] cid;
      cid = generator.random_cid();
      if (install(cid) != OUT_REJECTED) mismatch("model did not reject with a full stash");
      rejected.push_back(cid);
    end
    wait_applied();
    for (int p = 0; p < PIPES; p++) check_tables(p);
    sweep(rejected);

    // update in place, in a table and in the stash
    void'(install(generator.live[3], 16'hbeef, 8'h5a));
    foreach (plan.stash[k]) if (plan.stash[k].used) stashed.push_back(plan.stash[k]);
    void'(install(stashed[0].cid, 16'hcafe, 8'ha5));

    // removes that move stash entries back, a stash remove, a miss remove, invalid opcodes
    for (int k = 1; k < 3; k++) begin
      int bucket;
      bit [63:0] victim;
      bucket = plan.hash(k % 2, stashed[k].cid);
      victim = plan.table_entry[k % 2][bucket][0].cid;
      removed.push_back(victim);
      void'(command(remove_word(victim)));
    end
    removed.push_back(stashed[3].cid);
    void'(command(remove_word(stashed[3].cid)));
    void'(command(remove_word(generator.random_cid())));
    begin
      bit [127:0] word;
      word = {$urandom, $urandom, $urandom, $urandom};
      word[127:124] = 4'd0;
      void'(command(word));
      word[127:124] = 4'd5;
      void'(command(word));
      word[127:124] = 4'd15;
      void'(command(word));
    end
    if (plan.stash_count() != 1) mismatch($sformatf("model stash holds %0d after the move-back", plan.stash_count()));
    wait_applied();
    for (int p = 0; p < PIPES; p++) check_tables(p);
    sweep(removed);
    drain();
    for (int p = 0; p < PIPES; p++) check_counters(p, CNT_OUTCOME, COUNTERS - 1);
  endtask

  // WALK
  // Buckets a[1..5] of table 0 and b[0..4] of table 1 are laid out so that an install
  // of x displaces eight entries, one per step, and the last lands in a[5].
  task automatic build_walk(bit to_stash, output bit [63:0] x, output bit [63:0] drain_victim);
    int a [6];
    int b [5];
    int used [int];
    bit [63:0] spare;
    for (int k = 1; k <= 5; k++) begin
      a[k] = $urandom_range(255);
      while (used.exists(a[k])) a[k] = $urandom_range(255);
      used[a[k]] = 1;
    end
    used.delete();
    for (int k = 0; k <= 4; k++) begin
      b[k] = $urandom_range(255);
      while (used.exists(b[k])) b[k] = $urandom_range(255);
      used[b[k]] = 1;
    end
    begin
      int other;
      other = $urandom_range(255);
      while (used.exists(other)) other = $urandom_range(255);

      // table 0: chain entries in slot 0 of a[1..4], fillers elsewhere
      for (int k = 1; k <= 4; k++) begin
        void'(install(plan.cid_for(a[k], b[k])));
        void'(install(plan.cid_for(a[k], other)));
      end
      drain_victim = plan.cid_for(a[5], other);
      void'(install(drain_victim));
      spare = plan.cid_for(a[5], other);
      void'(install(spare));

      // table 1: slot 0 from fillers, slot 1 from chain entries
      for (int k = 0; k <= 4; k++) void'(install(plan.cid_for(a[1], b[k])));
      void'(install(plan.cid_for(a[1], b[0])));
      for (int k = 1; k <= 4; k++) void'(install(plan.cid_for(a[k + 1], b[k])));
    end
    if (!to_stash) begin
      void'(command(remove_word(spare)));
      drain_victim = plan.table_entry[0][a[1]][1].cid;
    end
    x = plan.cid_for(a[1], b[0]);
  endtask

  task automatic test_walk();
    for (int round = 0; round < 4; round++) begin
      bit [63:0] x, victim;
      bit [63:0] cids [$];
      int outcome;
      bit to_stash;
      to_stash = round % 2 == 0;

      if (round == 0) reset_both();
      else core_reset();
      wait_cycles(8);
      build_walk(to_stash, x, victim);
      cids = generator.live;
      cids.push_back(x);
      wait_applied();

      // line-rate lookups of every entry of the walk on every pipe, half the pipes a cycle later
      for (int p = 0; p < PIPES; p++) begin
        if (p == 4) wait_cycles(1);
        for (int k = 0; k < 220; k++) send(p, generator.short_datagram(cids[(k + 3 * p) % cids.size()], $urandom_range(17, 32)));
      end
      wait_cycles(40 + round);
      outcome = install(x);
      if (plan.last_steps != 8 || outcome != (to_stash ? OUT_STASHED : OUT_INSTALLED))
        mismatch($sformatf("walk layout gave %0d steps and outcome %0d", plan.last_steps, outcome));
      wait_cycles(120 + 3 * round);
      void'(command(remove_word(victim)));
      if (plan.stash_count() != 0) mismatch("model stash did not drain");
      wait_idle();
      wait_applied();
      if (round == 3) begin
        drain();
        for (int p = 0; p < PIPES; p++) check_tables(p);
        check_counters(0);
      end
    end
    case_inflight(16, 0);
    case_inflight(15, 0);
    case_inflight(16, 1);
    case_stash_order();
    drain();
  endtask

  // CASES OF THE PROTOCOL MODELS
  // The directed sequences of tests/cases, with cycle 0 at the handshake or acceptance
  // that each names. A datagram or command queued at a falling edge is taken two edges
  // later, so offsets between them hold.
  localparam bit [63:0] CASE_A = 64'hf2a74de452e6b438;
  localparam bit [63:0] CASE_B = 64'h99498ac4482cc78e;
  localparam bit [63:0] CASE_C = 64'h0278ae55b0f4a3a8;
  localparam bit [63:0] CASE_D = 64'hfe1f308695fbfb64;
  localparam bit [63:0] CASE_X = 64'ha51607f5f54b9d7e;

  function automatic qrx_datagram case_datagram(bit [63:0] cid);
    qrx_datagram datagram;
    datagram = generator.short_datagram(cid, 32, "case");
    datagram.data[0] = 8'h40;
    return datagram;
  endfunction

  task automatic case_setup(bit walk);
    core_reset();
    wait_cycles(8);
    void'(install(CASE_A, 16'h0101, 1));
    void'(install(CASE_B, 16'h0102, 2));
    void'(install(CASE_C, 16'h0103, 3));
    void'(install(CASE_D, 16'h0104, 4));
    if (walk) void'(install(CASE_X, 16'h0105, 5));
    wait_applied();
  endtask

  // In-flight lookups: A, D and X at line rate, or three cycles apart, while X walks.
  task automatic case_inflight(int lead, int idle);
    bit [63:0] cids [3];
    cids = '{CASE_A, CASE_D, CASE_X};
    case_setup(0);
    check_tables(0);
    idle_after[0] = idle;
    for (int k = 0; k < (600 + lead) / (2 + idle); k++) send(0, case_datagram(cids[k % 3]));
    wait_cycles(lead);
    if (install(CASE_X, 16'h0105, 5) != OUT_STASHED) mismatch("case model: X was not stashed");
    wait_idle();
    wait_applied();
    idle_after[0] = 0;
    for (int p = 0; p < PIPES; p += 7) check_tables(p);
  endtask

  // Updates of the stashed D against lookups of D, then a stash drain under lookups of D and B.
  task automatic case_stash_order();
    case_setup(1);
    for (int k = 1; k <= 8; k++) begin
      send(0, case_datagram(CASE_D));
      wait_cycles(k);
      void'(install(CASE_D, 16'h0204, 2));
      wait_applied();
      send(0, case_datagram(CASE_D));
      void'(install(CASE_D, 16'h0104, 4));
      wait_idle();
      wait_applied();
    end
    check_tables(0);
    for (int lead = 16; lead >= 15; lead--) begin
      if (lead == 15) case_setup(1);
      for (int k = 0; k < (600 + lead) / 2; k++) send(0, case_datagram(k % 2 ? CASE_B : CASE_D));
      wait_cycles(lead);
      if (command(remove_word(CASE_B)) != OUT_REMOVED) mismatch("case model: B was not removed");
      wait_idle();
      wait_applied();
      for (int p = 0; p < PIPES; p += 7) check_tables(p);
    end
    check_counters(0, CNT_OUTCOME, COUNTERS - 1);
  endtask

  // A key load behind installs that a held pipe has not applied yet.
  task automatic case_key_race(bit emptied);
    core_reset();
    wait_cycles(8);
    out_mode[3] = READY_HELD;
    repeat (20) send(3, case_datagram(CASE_A));
    wait_cycles(10);
    void'(install(CASE_A, 16'h0101, 1));
    wait_cycles(1);
    if (emptied) begin
      void'(command(remove_word(CASE_A)));
      wait_cycles(1);
      void'(command(stage_word(0, 71'h12_3456_789a_bcde_f012)));
      wait_cycles(1);
      void'(command(load_word()));
      wait_cycles(1);
      void'(install(CASE_A, 16'h0101, 1));
    end else begin
      void'(command(stage_word(0, 71'h12_3456_789a_bcde_f012)));
      wait_cycles(1);
      void'(command(stage_word(1, 71'h65_4321_0fed_cba9_8765)));
      wait_cycles(1);
      void'(command(load_word()));
      fork
        register_write(REG_TIMEOUT, 100);
      join_none
    end
    wait_cycles(96);
    out_mode[3] = READY_ALWAYS;
    wait_cycles(600);
    for (int p = 0; p < PIPES; p++) send(p, case_datagram(CASE_A));
    wait_idle();
    wait_applied();
    for (int p = 0; p < PIPES; p++) check_tables(p);
    check_counters(0, CNT_OUTCOME, COUNTERS - 1);
    check_counters(3, CNT_OUTCOME, COUNTERS - 1);
    if (!emptied) register_expect(REG_TIMEOUT, 100, "batch_timeout after the key race");
  endtask

  // BATCH
  task automatic test_batch();
    bit [63:0] cids [$];

    strict_batches = 1;
    reset_both();
    register_write(REG_TIMEOUT, 0);
    repeat (48) cids.push_back(install_new());
    wait_applied();

    // cap, back-to-back evictions, joins among a few handles, the same on every pipe at once
    for (int p = 0; p < PIPES; p++) begin
      repeat (20) send(p, generator.two_beat(cids[p]));
      for (int k = 8; k < 32; k++) send(p, generator.two_beat(cids[k]));
      repeat (40) send(p, generator.two_beat($urandom_range(9) == 0 ? generator.random_cid() : cids[32 + $urandom_range(5)]));
      for (int k = 8; k < 26; k++) send(p, generator.two_beat(cids[k]));
      repeat (17) send(p, generator.two_beat(cids[40]));
    end
    wait_idle();
    wait_cycles(100);
    if (slots_seen == 0) mismatch("the evictions did not settle the slot count");
    $display("FIGURE batch_slots_seen %0d", slots_seen);
    strict_batches = 0;
    restart_candidates();

    // every open batch closes on the timeout
    register_write(REG_TIMEOUT, 64);
    wait_cycles(400);
    for (int p = 0; p < PIPES; p++)
      if (pending_hits[p].size() > 0) mismatch($sformatf("pipe %0d: batches left open past the timeout", p));

    // staggered batches each close once they age
    for (int k = 0; k < 6; k++) begin
      for (int p = 0; p < PIPES; p++) send(p, generator.two_beat(cids[k]));
      wait_cycles(20);
    end
    wait_cycles(200);
    for (int p = 0; p < PIPES; p++)
      if (pending_hits[p].size() > 0) mismatch($sformatf("pipe %0d: staggered batches still open", p));

    // low free list: fifteen records for each open batch, then one more for each, which
    // closes it at the cap while the others still hold their records
    register_write(REG_TIMEOUT, 0);
    for (int p = 0; p < PIPES; p++) begin
      for (int k = 0; k < slots_seen; k++) repeat (15) send(p, generator.two_beat(cids[k]));
      for (int k = 0; k < slots_seen; k++) send(p, generator.two_beat(cids[k]));
    end
    wait_idle();
    register_write(REG_TIMEOUT, 200);
    wait_cycles(400);

    // descriptor backpressure on a mixed stream
    for (int p = 0; p < 6; p++) desc_mode[p] = p < 3 ? READY_RANDOM : READY_DMA;
    for (int p = 0; p < PIPES; p++) repeat (200) send(p, generator.two_beat($urandom_range(9) == 0 ? generator.random_cid() : cids[$urandom_range(20)]));
    wait_idle();
    for (int p = 0; p < PIPES; p++) desc_mode[p] = READY_ALWAYS;
    drain();
    for (int p = 0; p < PIPES; p++) begin
      if (closes_seen[p][CLOSE_LOW] == 0) $display("pipe %0d: no batch closed on a low free list", p);
      check_counters(p, CNT_HITS, CNT_DESCS);
    end
  endtask

  // KEYS
  task automatic test_keys();
    bit [63:0] cids [$];
    bit [70:0] key0;
    bit [70:0] key1;
    int load_outcome;
    key0 = {$urandom, $urandom, $urandom};
    key1 = {$urandom, $urandom, $urandom};

    reset_both();
    repeat (8) void'(install_new());
    wait_applied();

    // a held pipe has installs queued when the key load arrives, so the load is refused everywhere
    out_mode[3] = READY_HELD;
    for (int p = 0; p < PIPES; p++) repeat (p == 3 ? 40 : 300) send(p, generator.two_beat(generator.pick_cid(10)));
    wait_cycles(100);
    repeat (6) void'(install_new());
    void'(command(stage_word(0, key0)));
    void'(command(stage_word(1, key1)));
    load_outcome = command(load_word());
    if (load_outcome != OUT_KEY_REFUSE) mismatch("model loaded keys over full tables");
    repeat (2) void'(install_new());
    wait_cycles(800);
    out_mode[3] = READY_ALWAYS;
    wait_idle();
    wait_applied();
    sweep();
    for (int p = 0; p < PIPES; p++) check_tables(p);

    // empty the tables behind the held pipe, then load, then collide under the new keys
    out_mode[5] = READY_HELD;
    for (int p = 0; p < PIPES; p++) repeat (p == 5 ? 40 : 200) send(p, generator.two_beat(generator.pick_cid(10)));
    wait_cycles(60);
    begin
      bit [63:0] all [$];
      all = generator.live;
      foreach (all[k]) void'(command(remove_word(all[k])));
    end
    load_outcome = command(load_word());
    if (load_outcome != OUT_KEY_LOADED) mismatch("model refused keys over empty tables");
    begin
      int bucket0;
      int bucket1;
      bucket0 = $urandom_range(255);
      bucket1 = $urandom_range(255);
      repeat (5) cids.push_back(plan.cid_for(bucket0, bucket1));
      foreach (cids[k]) void'(install(cids[k]));
    end
    repeat (20) void'(install_new());
    wait_cycles(600);
    out_mode[5] = READY_ALWAYS;
    wait_idle();
    wait_applied();
    if (plan.stash_count() != 1) mismatch($sformatf("model stash holds %0d after the collisions", plan.stash_count()));
    for (int p = 0; p < PIPES; p++) check_tables(p);
    sweep();
    drain();
    for (int p = 0; p < PIPES; p++) check_counters(p, CNT_OUTCOME, COUNTERS - 1);
    case_key_race(0);
    case_key_race(1);
  endtask

  // RESETS
  task automatic traffic(int count, int miss_percent = 20);
    for (int p = 0; p < PIPES; p++) repeat (count) send(p, generator.realistic(generator.pick_cid(miss_percent)));
  endtask

  task automatic stop_traffic();
    for (int p = 0; p < PIPES; p++) send_queue[p].delete();
  endtask

  task automatic test_reset();
    int status;
    bit [31:0] value;
    bit [31:0] previous;

    // both resets at their minimum from the random start, with every port already driven
    drive_in_reset = 1;
    void'(install(generator.free_cid()));
    for (int p = 0; p < PIPES; p++) send(p, generator.two_beat(generator.live[0]));
    fork
      begin
        #(32 * period_ns + 0.05);
        rst_n = 1;
      end
      begin
        #(80.0 + 0.05 + $urandom_range(5000) * 0.001);
        ring_rst_n = 1;
      end
    join
    start_access(0, REG_ID, 0, 1);
    finish_access(status, value);
    if (status == ST_OK && value != ID_VALUE) mismatch($sformatf("id read %h right after the resets", value));
    register_expect(REG_ID, ID_VALUE, "id");

    // core reset alone in mid-traffic, with a ring access right after it ends
    ring_noise_percent = 20;
    repeat (20) void'(install_new());
    traffic(200);
    wait_cycles(700);
    core_reset();
    ring_access(0, REG_SCRATCH, 0, status, value);
    if (status != ST_OK && status != ST_ERROR) mismatch($sformatf("access after core reset gave status %0d", status));
    if (status == ST_OK && value != 0) mismatch("scratch survived the core reset");
    stop_traffic();
    wait_idle();

    // ring reset alone in mid-traffic, with an access in the first cycle after it ends
    register_write(REG_SCRATCH, 32'h1234_5678);
    repeat (10) void'(install_new());
    traffic(150);
    wait_cycles(400);
    ring_reset();
    ring_access(0, REG_SCRATCH, 0, status, value, 1);
    if (status == ST_OK && value != 32'h1234_5678) mismatch("scratch lost in a ring reset");
    register_expect(REG_SCRATCH, 32'h1234_5678, "scratch after the ring reset");
    stop_traffic();
    wait_idle();

    // egress held through a core reset: nothing from before may leave after it
    for (int p = 0; p < PIPES; p++) out_mode[p] = READY_HELD;
    traffic(40);
    wait_cycles(200);
    core_reset();
    stop_traffic();
    wait_cycles(20);
    for (int p = 0; p < PIPES; p++) out_mode[p] = READY_ALWAYS;
    wait_cycles(40);
    repeat (5) void'(install_new());
    traffic(30);
    wait_idle();

    // both together, in each order
    traffic(100);
    wait_cycles(300);
    reset_both();
    stop_traffic();
    traffic(60);
    wait_cycles(200);
    fork
      ring_reset();
      begin
        wait_ring(3);
        core_reset();
      end
    join
    stop_traffic();
    traffic(60);
    wait_cycles(200);
    fork
      core_reset();
      begin
        wait_cycles(20);
        ring_reset();
      end
    join
    stop_traffic();
    wait_idle();
    wait_ring(8);
    register_expect(REG_ID, ID_VALUE, "id after both resets");

    // a ring reset in each cycle of a write crossing to the core
    previous = 0;
    register_write(REG_SCRATCH, 0);
    for (int k = 0; k < 12; k++) begin
      bit [31:0] written;
      written = 32'hc0de_0000 + k;
      start_access(1, REG_SCRATCH, written);
      wait (request_sent);
      wait_ring(k);
      ring_low_then_release();
      finish_access(status, value);
      wait_ring(2);
      register_read(REG_SCRATCH, value);
      if (value != written && value != previous)
        mismatch($sformatf("scratch reads %h after a ring reset in cycle %0d of writing %h over %h", value, k,
                           written, previous));
      previous = value;
    end

    // a core reset in each cycle of a read crossing to the core and back
    for (int k = 0; k < 96; k += 2) begin
      start_access(0, REG_ID, 0);
      wait (request_sent);
      wait_cycles(k);
      core_reset();
      finish_access(status, value);
      if (status != ST_OK && status != ST_ERROR)
        mismatch($sformatf("access cut by a core reset in cycle %0d gave status %0d", k, status));
      if (status == ST_OK && value != ID_VALUE)
        mismatch($sformatf("id read %h, expected %h, with a core reset %0d cycles after the request went out", value, ID_VALUE, k));
      wait_ring(2);
    end
    register_expect(REG_ID, ID_VALUE, "id after the crossing sweeps");

    drive_in_reset = 0;
    repeat (10) void'(install_new());
    traffic(60);
    drain();
    check_counters(0);
    check_tables(0);
  endtask

  // A ring reset at its minimum, asserted right away.
  task automatic ring_low_then_release();
    ring_rst_n = 0;
    #(8 * 10.0 + 0.05);
    ring_rst_n = 1;
  endtask

  // RING
  task automatic test_ring();
    int status;
    bit [31:0] value;
    bit [15:0] read_only [];
    bit [15:0] bad [];
    read_only = '{REG_ID, counter_address(1, CNT_BYTES), entries_address(2), stash_address(7)};
    bad = '{16'h0003, 16'h0fff, 16'h1015, 16'h10ff, 16'h1800, 16'h2002, 16'h2800, 16'h3000, 16'hffff};

    reset_both();
    ring_noise_percent = 45;
    register_expect(REG_ID, ID_VALUE, "id");
    register_expect(REG_SCRATCH, 0, "scratch at reset");
    register_expect(REG_TIMEOUT, TIMEOUT_RESET, "batch_timeout at reset");
    register_write(REG_SCRATCH, 32'ha5a5_1234);
    register_expect(REG_SCRATCH, 32'ha5a5_1234, "scratch");
    register_write(REG_TIMEOUT, 32'hffff_0300);
    register_expect(REG_TIMEOUT, 32'h0000_0300, "batch_timeout");
    for (int p = 0; p < PIPES; p++) begin
      register_expect(counter_address(p, CNT_DATAGRAMS), 0, "datagrams at reset");
      check_tables(p);
    end

    // bad addresses read 0 and writes to them change nothing
    foreach (bad[k]) begin
      register_access(0, bad[k], 0, status, value);
      if (status != ST_BAD || value != 0)
        mismatch($sformatf("read of %h gave status %0d data %h, expected bad address", bad[k], status, value));
      register_access(1, bad[k], 32'hffff_ffff, status, value);
      if (status != ST_BAD) mismatch($sformatf("write of %h gave status %0d, expected bad address", bad[k], status));
    end
    register_expect(REG_SCRATCH, 32'ha5a5_1234, "scratch after bad writes");

    // writes to read-only registers are taken and change nothing
    foreach (read_only[k]) begin
      register_access(1, read_only[k], 32'h0bad_f00d, status, value);
      if (status != ST_OK) mismatch($sformatf("write of read-only %h gave status %0d", read_only[k], status));
    end
    register_expect(REG_ID, ID_VALUE, "id after a write");
    register_expect(counter_address(1, CNT_BYTES), 0, "bytes after a write");
    check_tables(2);

    // busy: a second request right behind the first
    for (int k = 0; k < 4; k++) begin
      request_pair = 1;
      pair_status = -1;
      register_expect(REG_ID, ID_VALUE, "id with a request behind it");
      if (pair_status != ST_BUSY) mismatch($sformatf("second request gave status %0d, expected busy", pair_status));
      request_pair = 0;
    end

    // counters under traffic
    repeat (32) void'(install_new());
    traffic(120);
    drain();
    for (int p = 0; p < 2; p++) check_counters(p);
    check_tables(1);

    // error while the core is in reset, then ok again
    fork
      begin
        #0.2;
        rst_n = 0;
        #(600 * period_ns);
        rst_n = 1;
      end
    join_none
    wait_cycles(120);
    for (int k = 0; k < 3; k++) begin
      ring_access(0, REG_ID, 0, status, value);
      if (status != ST_ERROR) mismatch($sformatf("access during core reset gave status %0d", status));
    end
    wait (rst_n);
    register_expect(REG_ID, ID_VALUE, "id after the core reset");
    register_expect(REG_SCRATCH, 0, "scratch after the core reset");
    ring_noise_percent = 0;
  endtask

  // STALL
  task automatic test_stall();
    reset_both();
    repeat (64) void'(install_new());
    wait_applied();
    out_mode[0] = READY_RANDOM;
    out_mode[1] = READY_RANDOM;
    out_mode[2] = READY_DMA;
    desc_mode[2] = READY_DMA;
    out_mode[3] = READY_DMA;
    desc_mode[4] = READY_RANDOM;
    desc_mode[5] = READY_RANDOM;
    out_mode[6] = READY_HELD;
    miss_mode = READY_RANDOM;
    gap_percent[7] = 30;
    traffic(250, 15);

    // commands while pipe 6 is held must wait for it and then complete
    wait_cycles(500);
    repeat (12) void'(install_new());
    repeat (6) void'(command(remove_word(generator.live[$urandom_range(generator.live.size() - 1)])));
    repeat (6) void'(install(generator.live[$urandom_range(generator.live.size() - 1)]));
    wait_cycles(2500);
    for (int p = 0; p < PIPES; p++) begin
      out_mode[p] = READY_ALWAYS;
      desc_mode[p] = READY_ALWAYS;
    end
    wait_applied();
    wait_idle();
    for (int p = 0; p < PIPES; p++) begin
      out_mode[p] = p % 2 ? READY_RANDOM : READY_ALWAYS;
      desc_mode[p] = p % 3 == 0 ? READY_DMA : READY_ALWAYS;
    end
    sweep();
    for (int p = 0; p < PIPES; p++) begin
      out_mode[p] = READY_ALWAYS;
      desc_mode[p] = READY_ALWAYS;
    end

    // commands against a stalling pipe 0, so that some table reads wait for the pipe to advance
    out_mode[0] = READY_RANDOM;
    for (int p = 0; p < 2; p++) repeat (60) send(p, generator.realistic(generator.pick_cid(15)));
    repeat (40) begin
      wait_cycles($urandom_range(5, 40));
      if ($urandom_range(3) == 0) void'(command(remove_word(generator.live[$urandom_range(generator.live.size() - 1)])));
      else void'(install_new());
    end
    wait_applied();
    wait_idle();
    out_mode[0] = READY_ALWAYS;
    miss_mode = READY_ALWAYS;
    drain();
    check_counters(6);
    check_counters(2, 0, CNT_DESCS);
  endtask

  // MISSES
  task automatic test_misses();
    reset_both();
    repeat (16) void'(install_new());
    wait_applied();

    // all-miss traffic at line rate overruns the shared miss bus
    for (int p = 0; p < PIPES; p++) repeat (400) send(p, generator.two_beat(generator.random_cid()));
    wait_idle();

    // flagged misses with a random miss_ready
    miss_mode = READY_RANDOM;
    for (int p = 0; p < PIPES; p++) repeat (120) begin
      int pick;
      pick = $urandom_range(9);
      if (pick < 5) send(p, generator.two_beat(generator.random_cid()));
      else if (pick < 7) send(p, generator.coalesced(generator.random_cid(), "dcid length 5"));
      else if (pick < 8) send(p, generator.one_beat(generator.random_cid()));
      else send(p, generator.realistic(generator.pick_cid(60)));
    end
    wait_idle();

    // miss bus held: each pipe keeps its first ten records and drops the rest
    drain();
    begin
      int delivered [PIPES];
      int skipped [PIPES];
      for (int p = 0; p < PIPES; p++) begin
        delivered[p] = misses_delivered[p];
        skipped[p] = misses_skipped[p];
      end
      miss_mode = READY_HELD;
      for (int p = 0; p < PIPES; p++) repeat (30) send(p, generator.two_beat(generator.random_cid()));
      wait_idle();
      wait_cycles(50);
      miss_mode = READY_ALWAYS;
      drain();
      for (int p = 0; p < PIPES; p++)
        if (misses_delivered[p] - delivered[p] != MISS_HELD || misses_skipped[p] - skipped[p] != 30 - MISS_HELD)
          mismatch($sformatf("pipe %0d: %0d miss records left and %0d were dropped while miss_ready was low, expected %0d and %0d",
                             p, misses_delivered[p] - delivered[p], misses_skipped[p] - skipped[p], MISS_HELD, 30 - MISS_HELD));
    end
    for (int p = 0; p < PIPES; p++) check_counters(p, 0, CNT_MALFORMED);
  endtask

  // COUNTERS UNDER TRAFFIC
  // Line-rate traffic of a few hot connections per pipe, with bursts of misses that
  // overrun the miss bus, so that most counters move while they are read.
  function automatic void counter_traffic(int p, int cycles, bit [63:0] hot [$]);
    int planned;
    planned = 0;
    while (planned < cycles) begin
      bit [63:0] cid;
      int kind;
      kind = $urandom_range(99);
      cid = hot[$urandom_range(hot.size() - 1)];
      repeat ($urandom_range(1, 20)) begin
        qrx_datagram datagram;
        int shape;
        shape = $urandom_range(99);
        if (kind < 12) datagram = generator.two_beat(generator.random_cid());
        else if (shape < 70) datagram = generator.two_beat(cid);
        else if (shape < 92) datagram = generator.short_datagram(cid, $urandom_range(33, 400));
        else datagram = generator.realistic(generator.pick_cid(30));
        send_queue[p].push_back(datagram);
        planned += datagram.beats() < 2 ? 2 : datagram.beats();
      end
    end
  endfunction

  task automatic read_counter(int p, int index);
    int status;
    bit [31:0] value;
    counter_read_t read;
    register_access(0, counter_address(p, index), 0, status, value);
    if (status != ST_OK) begin
      mismatch($sformatf("read of pipe %0d counter %0d gave status %0d", p, index, status));
      return;
    end
    if (response_cycle <= take_cycle)
      mismatch($sformatf("read of pipe %0d counter %0d answered in cycle %0d, not after its take in cycle %0d", p, index,
                         response_cycle, take_cycle));
    read.pipe = p;
    read.index = index;
    read.take = take_cycle;
    read.response = response_cycle;
    read.value = value;
    counter_reads.push_back(read);
  endtask

  // Each read must hold every event surely signalled READ_MARGIN cycles before its take and
  // may hold those that could have been signalled up to its response, modulo 2^32.
  function automatic void judge_counter_reads();
    int moving;
    longint time_low;
    longint time_high;
    moving = 0;
    time_low = 0;
    time_high = 0;
    foreach (counter_reads[r]) begin
      counter_read_t read;
      longint low;
      longint high;
      bit [31:0] above;
      counter_event_t events [$];
      read = counter_reads[r];
      events = counter_logs[read.pipe][read.index].events;
      low = 0;
      high = 0;
      foreach (events[k]) begin
        if (events[k].latest <= read.take - READ_MARGIN) low += events[k].low;
        if (events[k].earliest <= read.response) high += events[k].high;
      end
      above = read.value - 32'(low);
      if (high > low) moving++;
      if (r == 0 || read.response - read.take < time_low) time_low = read.response - read.take;
      if (r == 0 || read.response - read.take > time_high) time_high = read.response - read.take;
      if (above > high - low)
        mismatch($sformatf("pipe %0d counter %0d read %0d, taken in cycle %0d and answered in %0d, expected %0d to %0d",
                           read.pipe, read.index, read.value, read.take, read.response, 32'(low), 32'(high)));
    end
    $display("counter reads under traffic: %0d, %0d of them with more than one value allowed, %0d to %0d cycles from take to response",
             counter_reads.size(), moving, time_low, time_high);
    if (counter_reads.size() < COUNTERS || moving == 0)
      mismatch($sformatf("%0d counter reads under traffic, %0d of them while their counter moved", counter_reads.size(), moving));
  endfunction

  // COUNTERS
  task automatic test_counters();
    int index;
    int status_reads;
    log_events = 1;
    reset_both();
    ring_noise_percent = 20;

    // every command before the traffic, so that the outcome counters and the table
    // registers hold still under it
    void'(command(load_word()));
    repeat (40) void'(install_new());
    void'(install(generator.live[0], handle_next++, 8'h3c));
    void'(command(remove_word(generator.live[1])));
    void'(command(remove_word(generator.random_cid())));
    void'(command(load_word()));
    void'(command({4'd9, 124'd0}));
    wait_applied();
    register_write(REG_TIMEOUT, 160);

    for (int p = 0; p < PIPES; p++) begin
      bit [63:0] hot [$];
      repeat (6) hot.push_back(generator.live[$urandom_range(generator.live.size() - 1)]);
      counter_traffic(p, 16000, hot);
    end
    miss_mode = READY_RANDOM;

    // reads at random ring cycles until the traffic ends: every counter in turn, and between
    // them one of those that the traffic moves, each on a random pipe
    while (first_accepted[PIPES - 1] == 0) @(negedge clk);
    wait_cycles(64);
    index = 0;
    status_reads = 0;
    while (!pipes_idle()) begin
      int pick;
      int p;
      pick = $urandom_range(99);
      p = $urandom_range(PIPES - 1);
      wait_ring($urandom_range(3));
      if (pick < 76) begin
        read_counter(p, index % 2 ? $urandom_range(CNT_DESCS) : (index / 2) % COUNTERS);
        index++;
      end else begin
        status_reads++;
        if (pick < 86) begin
          check_tables(p);
        end else if (pick < 90) begin
          register_expect(REG_ID, ID_VALUE, "id under traffic");
        end else if (pick < 94) begin
          register_expect(REG_TIMEOUT, 160, "batch_timeout under traffic");
        end else if (pick < 97) begin
          bit [31:0] value;
          value = $urandom;
          register_write(REG_SCRATCH, value);
          register_expect(REG_SCRATCH, value, "scratch under traffic");
        end else begin
          int status;
          bit [31:0] value;
          bit [15:0] address;
          address = counter_address(p, $urandom_range(COUNTERS, 255));
          register_access(0, address, 0, status, value);
          if (status != ST_BAD || value != 0)
            mismatch($sformatf("read of %h under traffic gave status %0d data %h, expected bad address", address, status, value));
        end
      end
    end
    $display("status reads under traffic: %0d", status_reads);

    miss_mode = READY_ALWAYS;
    ring_noise_percent = 0;
    drain();
    judge_counter_reads();
  endtask

  // RUN
  initial begin
    foreach (tag_aborted[k]) tag_aborted[k] = -100000;
    for (int p = 0; p < PIPES; p++) begin
      sending[p] = null;
      gap_percent[p] = 0;
      idle_after[p] = 0;
      idle_left[p] = 0;
      out_mode[p] = READY_ALWAYS;
      desc_mode[p] = READY_ALWAYS;
      backpressure_cycle[p] = -100;
      beats_accepted[p] = 0;
      in_tvalid[p] = 1'b0;
      in_tdata[p] = '0;
      in_tkeep[p] = '0;
      in_tlast[p] = 1'b0;
      out_tready[p] = 1'b1;
      desc_tready[p] = 1'b1;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    flush_core();
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    if (!(test_name inside {"workload", "parse", "tables", "walk", "batch", "keys", "reset", "ring", "stall", "misses", "counters"})) begin
      mismatch($sformatf("no test named %s", test_name));
      finish_run();
    end
    started = 1;
  end

  // Each test is a process of its own, which keeps the compiled bench quick to build.
  initial begin
    wait (started);
    if (test_name == "workload") begin
      cycle_limit = 80000;
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "parse") begin
      cycle_limit = 80000;
      test_parse();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "tables") begin
      cycle_limit = 120000;
      test_tables();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "walk") begin
      cycle_limit = 60000;
      test_walk();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "batch") begin
      cycle_limit = 60000;
      test_batch();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "keys") begin
      cycle_limit = 60000;
      test_keys();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset") begin
      cycle_limit = 80000;
      test_reset();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "ring") begin
      cycle_limit = 60000;
      test_ring();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "stall") begin
      cycle_limit = 60000;
      test_stall();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "misses") begin
      cycle_limit = 60000;
      test_misses();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "counters") begin
      cycle_limit = 40000;
      test_counters();
      finish_run();
    end
  end

  // CLOCKS
  initial begin
    real high_ns;
    real low_ns;
    #0;
    low_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    high_ns = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - low_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

endmodule
