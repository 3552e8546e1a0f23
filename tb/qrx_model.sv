package qrx_model;

  import qrx_pkg::*;

  // SIZES
  localparam int PIPES         = 8;
  localparam int BUCKETS       = 256;
  localparam int SLOTS         = 2;
  localparam int STASH_ENTRIES = 4;
  localparam int SLOTS_LOW     = 4;          // supported range of BATCH_SLOTS
  localparam int SLOTS_HIGH    = 16;
  localparam int APPLY_CYCLES  = 512;        // a command is seen by every lookup this long after its handshake
  localparam int MISS_HELD     = 6;          // miss records a pipe holds while miss_ready is low

  // COUNTER INDICES
  localparam int CNT_DATAGRAMS = 0;
  localparam int CNT_BYTES     = 1;
  localparam int CNT_PACKETS   = 2;
  localparam int CNT_HITS      = 3;
  localparam int CNT_MISSES    = 4;
  localparam int CNT_DROPPED   = 5;
  localparam int CNT_MALFORMED = 6;
  localparam int CNT_CLOSE     = 7;          // 7 to 10 by close reason
  localparam int CNT_DESCS     = 11;
  localparam int CNT_OUTCOME   = 12;         // 12 to 20 by command outcome

  // REGISTER MAP
  localparam bit [15:0] REG_ID      = 16'h0000;
  localparam bit [15:0] REG_SCRATCH = 16'h0001;
  localparam bit [15:0] REG_TIMEOUT = 16'h0002;
  localparam bit [31:0] ID_VALUE    = 32'h5152_5801;
  localparam int        TIMEOUT_RESET = 512;

  // RING
  localparam bit [1:0] KIND_NONE     = 2'd0;
  localparam bit [1:0] KIND_READ     = 2'd1;
  localparam bit [1:0] KIND_WRITE    = 2'd2;
  localparam bit [1:0] KIND_RESPONSE = 2'd3;
  localparam bit [5:0] STATION       = 6'd1;
  localparam bit [1:0] ST_OK         = 2'd0;
  localparam bit [1:0] ST_ERROR      = 2'd1;
  localparam bit [1:0] ST_BUSY       = 2'd2;
  localparam bit [1:0] ST_BAD        = 2'd3;

  function automatic bit [15:0] counter_address(int pipe, int index);
    return 16'h1000 + 16'(pipe) * 16'h100 + 16'(index);
  endfunction

  function automatic bit [15:0] entries_address(int pipe);
    return 16'h2000 + 16'(pipe) * 16'h100;
  endfunction

  function automatic bit [15:0] stash_address(int pipe);
    return 16'h2001 + 16'(pipe) * 16'h100;
  endfunction

  function automatic bit [63:0] ring_message(bit [1:0] kind, bit [5:0] station, bit [15:0] address,
                                             bit [1:0] status, bit [5:0] tag, bit [31:0] data);
    return {kind, station, address, status, tag, data};
  endfunction

  // VARINTS
  function automatic int varint_size(byte unsigned first);
    return 1 << first[7:6];
  endfunction

  function automatic int varint_size_for(longint unsigned value);
    if (value < 64) return 1;
    if (value < 16384) return 2;
    if (value < 64'd1073741824) return 4;
    return 8;
  endfunction

  // DATAGRAM, BUILDER AND PARSER
  class qrx_datagram;
    byte unsigned data[];
    string        kind;                     // what the generator meant, for messages

    // parse
    int unsigned  length;
    bit [63:0]    cid;
    bit           cid_length;
    bit           malformed;
    int           packets_low;
    int           packets_high;
    bit           differs_low;
    bit           differs_high;

    // bench bookkeeping
    int           pipe;
    int           seq;
    int           index;                    // arrival index on its pipe
    longint       first_cycle;              // first beat accepted
    longint       last_cycle;               // last beat accepted
    int           version_low;              // commands surely applied at the first beat
    int           version_high;             // commands handshaked up to the first beat
    longint       out_cycle;                // last beat left egress
    bit           known;                    // lookup result seen at egress
    bit           hit;
    bit [15:0]    handle;
    bit [7:0]     queue;

    function new(int size = 0);
      data = new[size];
      kind = "";
      known = 0;
    endfunction

    function int beats();
      return (data.size() + 15) / 16;
    endfunction

    function byte unsigned at(longint position);
      if (position < 0 || position >= data.size()) return 8'h00;
      return data[position];
    endfunction

    function bit [63:0] cid_at(longint position);
      bit [63:0] value = 0;
      for (int k = 0; k < 8; k++) value = {value[55:0], at(position + k)};
      return value;
    endfunction

    function longint unsigned varint_at(longint position);
      longint unsigned value = at(position) & 8'h3f;
      int size = varint_size(at(position));
      for (int k = 1; k < size; k++) value = (value << 8) | at(position + k);
      return value;
    endfunction

    function bit [127:0] beat_data(int beat);
      bit [127:0] word = 0;
      for (int k = 0; k < 16; k++) word[8*k +: 8] = at(16 * beat + k);
      return word;
    endfunction

    function bit [15:0] beat_keep(int beat);
      int rest = data.size() - 16 * beat;
      if (rest >= 16) return 16'hffff;
      return 16'((32'd1 << rest) - 1);
    endfunction

    // Walk the packets as the specification's section Parsing says. The packet in which
    // a fault is found may or may not count, and its own DCID compare may or may not
    // count, so both are kept as ranges.
    function void parse();
      longint n = data.size();
      longint start = 0;
      int count = 0;
      bit fault = 0;
      bit first_long = at(0)[7];
      bit first_eight;
      length = data.size();
      cid = cid_at(first_long ? 6 : 1);
      cid_length = first_long && at(5) != 8;
      first_eight = !cid_length;
      differs_low = 0;
      differs_high = 0;
      while (1) begin
        longint stop = n;
        bit compared = 0;
        bit different = 0;
        count++;
        if (at(start)[7]) begin
          longint dcid_length, scid_length, position;
          bit [31:0] version;
          int packet_type;
          if (start + 5 >= n) begin
            fault = 1;
            if (start > 0) differs_high = 1;
            break;
          end
          dcid_length = at(start + 5);
          if (start > 0) begin
            compared = 1;
            different = dcid_length != 8 || cid_at(start + 6) != cid;
          end
          position = start + 6 + dcid_length;
          if (dcid_length > 20 || position >= n) fault = 1;
          else begin
            scid_length = at(position);
            if (scid_length > 20 || position + 1 + scid_length > n) fault = 1;
            position = position + 1 + scid_length;
          end
          if (!fault) begin
            version = {at(start + 1), at(start + 2), at(start + 3), at(start + 4)};
            packet_type = (at(start) >> 4) & 3;
            if (version == 0 || packet_type == 3) stop = n;
            else begin
              if (packet_type == 0) begin
                longint unsigned token;
                if (position >= n || position + varint_size(at(position)) > n) fault = 1;
                else begin
                  token = varint_at(position);
                  position += varint_size(at(position));
                  if (token > n || position + token > n) fault = 1;
                  else position += token;
                end
              end
              if (!fault) begin
                longint unsigned size;
                if (position >= n || position + varint_size(at(position)) > n) fault = 1;
                else begin
                  size = varint_at(position);
                  if (size < 20 || size > n) fault = 1;
                  else begin
                    stop = position + varint_size(at(position)) + size;
                    if (stop > n) fault = 1;
                  end
                end
              end
            end
          end
        end else begin
          if (start > 0) begin
            compared = 1;
            different = cid_at(start + 1) != cid;
          end
          if (start + 9 > n) fault = 1;
        end
        if (!fault && stop - start <= 16) fault = 1;
        if (compared && different) begin
          differs_high = 1;
          if (!fault && first_eight) differs_low = 1;
        end
        if (fault || stop >= n) break;
        start = stop;
      end
      malformed = fault;
      packets_high = count > 255 ? 255 : count;
      packets_low = fault ? count - 1 : count;
      if (packets_low > 255) packets_low = 255;
    endfunction

    function bit [63:0] record();
      return {22'd0, differs_low, malformed, 8'(packets_low), 16'(length), 16'(seq)};
    endfunction

    // Record as the design may write it, for a malformed datagram.
    function bit record_matches(bit [63:0] word);
      if (word[63:42] != 0) return 0;
      if (word[15:0] != 16'(seq) || word[31:16] != 16'(length) || word[40] != malformed) return 0;
      if (word[39:32] < packets_low || word[39:32] > packets_high) return 0;
      if (word[41] < differs_low || word[41] > differs_high) return 0;
      return 1;
    endfunction

    function string describe();
      return $sformatf("%s datagram seq %0d of %0d bytes on pipe %0d", kind, seq, length, pipe);
    endfunction
  endclass

  class qrx_builder;
    byte unsigned bytes[$];

    function void clear();
      bytes.delete();
    endfunction

    function void put(longint unsigned value, int size);
      for (int k = size - 1; k >= 0; k--) bytes.push_back(8'(value >> (8 * k)));
    endfunction

    function void put_varint(longint unsigned value, int size = 0);
      if (size < varint_size_for(value)) size = varint_size_for(value);
      case (size)
        1: put(value, 1);
        2: put(value | 16'h4000, 2);
        4: put(value | 32'h8000_0000, 4);
        default: put(value | 64'hc000_0000_0000_0000, 8);
      endcase
    endfunction

    function void put_random(longint count);
      for (longint k = 0; k < count; k++) bytes.push_back(8'($urandom));
    endfunction

    function void put_cid(bit [63:0] cid);
      put(cid, 8);
    endfunction

    // Long header. The Length varint covers packet number and payload unless a
    // length is forced, which builds an overrunning or short packet on purpose.
    function void long_packet(int packet_type, bit [63:0] dcid, int dcid_length = 8, int scid_length = 8,
                              int token = 0, int payload = 40, longint forced_length = -1,
                              int length_size = 2, bit [31:0] version = 32'h0000_0001);
      bytes.push_back(8'hc0 | 8'(packet_type << 4) | 8'h01);
      put(version, 4);
      bytes.push_back(8'(dcid_length));
      if (dcid_length == 8) put_cid(dcid);
      else put_random(dcid_length);
      bytes.push_back(8'(scid_length));
      put_random(scid_length);
      if (packet_type == 0) begin
        put_varint(token);
        put_random(token);
      end
      put_varint(forced_length >= 0 ? forced_length : payload, length_size);
      put_random(payload);
    endfunction

    function void retry_packet(bit [63:0] dcid, int token = 24);
      bytes.push_back(8'hf0 | 8'($urandom_range(0, 15)));
      put(32'h0000_0001, 4);
      bytes.push_back(8'd8);
      put_cid(dcid);
      bytes.push_back(8'd8);
      put_random(8);
      put_random(token + 16);
    endfunction

    function void version_negotiation(bit [63:0] dcid, int versions = 3);
      bytes.push_back(8'h80 | 8'($urandom_range(0, 127)));
      put(32'h0, 4);
      bytes.push_back(8'd8);
      put_cid(dcid);
      bytes.push_back(8'd8);
      put_random(8);
      for (int k = 0; k < versions; k++) put(k == 0 ? 32'h0000_0001 : 32'h6b33_43cf + k, 4);
    endfunction

    function void short_packet(bit [63:0] dcid, int payload);
      bytes.push_back(8'h40 | 8'($urandom_range(0, 63)));
      put_cid(dcid);
      put_random(payload);
    endfunction

    function qrx_datagram finish(string kind);
      qrx_datagram datagram = new(bytes.size());
      foreach (bytes[k]) datagram.data[k] = bytes[k];
      datagram.kind = kind;
      datagram.parse();
      bytes.delete();
      return datagram;
    endfunction
  endclass

  // TABLES
  typedef struct packed {
    bit        used;
    bit [63:0] cid;
    bit [15:0] handle;
    bit [7:0]  queue;
  } entry_t;

  class qrx_tables;
    entry_t    table_entry [2][BUCKETS][SLOTS];
    entry_t    stash [STASH_ENTRIES];
    bit [70:0] key [2];
    bit [70:0] staged [2];
    int        last_steps;                  // displacements of the last install

    // solver rows, one per pivot bit of the combined 16-bit bucket pair
    bit [15:0] basis_vector [16];
    bit [63:0] basis_cid [16];
    bit        basis_valid [16];

    function new();
      reset();
    endfunction

    function void reset();
      foreach (table_entry[t, b, s]) table_entry[t][b][s] = '0;
      foreach (stash[k]) stash[k] = '0;
      key[0] = KEY0_RESET;
      key[1] = KEY1_RESET;
      staged[0] = KEY0_RESET;
      staged[1] = KEY1_RESET;
      last_steps = 0;
      build_solver();
    endfunction

    function bit [7:0] hash(int t, bit [63:0] cid);
      bit [7:0] bucket;
      for (int j = 0; j < 8; j++) bucket[j] = ^(cid & key[t][j +: 64]);
      return bucket;
    endfunction

    function bit [15:0] pair(bit [63:0] cid);
      return {hash(1, cid), hash(0, cid)};
    endfunction

    // The hashes are linear over GF(2), so a CID with any bucket pair is found by elimination.
    function void build_solver();
      foreach (basis_valid[k]) basis_valid[k] = 0;
      for (int j = 0; j < 64; j++) begin
        bit [63:0] cid = 64'd1 << j;
        bit [15:0] vector = pair(cid);
        for (int bit_index = 15; bit_index >= 0; bit_index--) begin
          if (!vector[bit_index]) continue;
          if (basis_valid[bit_index]) begin
            vector ^= basis_vector[bit_index];
            cid ^= basis_cid[bit_index];
          end else begin
            basis_valid[bit_index] = 1;
            basis_vector[bit_index] = vector;
            basis_cid[bit_index] = cid;
            break;
          end
        end
      end
    endfunction

    function bit [63:0] cid_for(int bucket0, int bucket1);
      bit [63:0] cid = {$urandom, $urandom};
      bit [15:0] rest = pair(cid) ^ {8'(bucket1), 8'(bucket0)};
      for (int bit_index = 15; bit_index >= 0; bit_index--) begin
        if (!rest[bit_index]) continue;
        if (!basis_valid[bit_index]) $fatal(1, "hash keys leave bucket bit %0d unreachable", bit_index);
        rest ^= basis_vector[bit_index];
        cid ^= basis_cid[bit_index];
      end
      if (cid == 0) cid = cid_for(bucket0, bucket1);
      return cid;
    endfunction

    function int free_slot(int t, int bucket);
      for (int s = 0; s < SLOTS; s++) if (!table_entry[t][bucket][s].used) return s;
      return -1;
    endfunction

    function int free_stash();
      for (int k = 0; k < STASH_ENTRIES; k++) if (!stash[k].used) return k;
      return -1;
    endfunction

    function int entries();
      int count = 0;
      foreach (table_entry[t, b, s]) count += table_entry[t][b][s].used;
      return count + stash_count();
    endfunction

    function int stash_count();
      int count = 0;
      foreach (stash[k]) count += stash[k].used;
      return count;
    endfunction

    function bit find(bit [63:0] cid, output entry_t found);
      for (int t = 0; t < 2; t++) begin
        int bucket = hash(t, cid);
        for (int s = 0; s < SLOTS; s++)
          if (table_entry[t][bucket][s].used && table_entry[t][bucket][s].cid == cid) begin
            found = table_entry[t][bucket][s];
            return 1;
          end
      end
      foreach (stash[k])
        if (stash[k].used && stash[k].cid == cid) begin
          found = stash[k];
          return 1;
        end
      found = '0;
      return 0;
    endfunction

    function int install(bit [63:0] cid, bit [15:0] handle, bit [7:0] queue);
      entry_t moving;
      int t;
      last_steps = 0;

      // update in place
      for (int tt = 0; tt < 2; tt++) begin
        int bucket = hash(tt, cid);
        for (int s = 0; s < SLOTS; s++)
          if (table_entry[tt][bucket][s].used && table_entry[tt][bucket][s].cid == cid) begin
            table_entry[tt][bucket][s].handle = handle;
            table_entry[tt][bucket][s].queue = queue;
            return OUT_UPDATED;
          end
      end
      foreach (stash[k])
        if (stash[k].used && stash[k].cid == cid) begin
          stash[k].handle = handle;
          stash[k].queue = queue;
          return OUT_UPDATED;
        end

      // free slot in either bucket
      moving = '{used: 1'b1, cid: cid, handle: handle, queue: queue};
      for (int tt = 0; tt < 2; tt++) begin
        int bucket = hash(tt, cid);
        int s = free_slot(tt, bucket);
        if (s >= 0) begin
          table_entry[tt][bucket][s] = moving;
          return OUT_INSTALLED;
        end
      end
      if (free_stash() < 0) return OUT_REJECTED;

      // displacement walk
      t = 0;
      for (int step = 1; step <= 8; step++) begin
        int bucket = hash(t, moving.cid);
        int s = (step - 1) % 2;
        entry_t victim = table_entry[t][bucket][s];
        table_entry[t][bucket][s] = moving;
        moving = victim;
        last_steps = step;
        t = 1 - t;
        bucket = hash(t, moving.cid);
        s = free_slot(t, bucket);
        if (s >= 0) begin
          table_entry[t][bucket][s] = moving;
          return OUT_INSTALLED;
        end
      end
      stash[free_stash()] = moving;
      return OUT_STASHED;
    endfunction

    function int remove(bit [63:0] cid);
      for (int t = 0; t < 2; t++) begin
        int bucket = hash(t, cid);
        for (int s = 0; s < SLOTS; s++)
          if (table_entry[t][bucket][s].used && table_entry[t][bucket][s].cid == cid) begin
            table_entry[t][bucket][s] = '0;
            for (int k = 0; k < STASH_ENTRIES; k++)
              if (stash[k].used && hash(t, stash[k].cid) == bucket) begin
                table_entry[t][bucket][s] = stash[k];
                stash[k] = '0;
                break;
              end
            return OUT_REMOVED;
          end
      end
      foreach (stash[k])
        if (stash[k].used && stash[k].cid == cid) begin
          stash[k] = '0;
          return OUT_REMOVED;
        end
      return OUT_NOT_FOUND;
    endfunction

    function int load_keys();
      if (entries() != 0) return OUT_KEY_REFUSE;
      key = staged;
      build_solver();
      return OUT_KEY_LOADED;
    endfunction

    // Apply one command word; returns the outcome, or -1 for a command without one.
    function int apply(bit [127:0] word);
      case (word[127:124])
        OP_INSTALL:   return install(word[63:0], word[79:64], word[87:80]);
        OP_REMOVE:    return remove(word[63:0]);
        OP_STAGE_KEY: begin
          staged[word[72]] = word[70:0];
          return -1;
        end
        OP_LOAD_KEYS: return load_keys();
        default:      return OUT_INVALID;
      endcase
    endfunction
  endclass

  // COMMAND WORDS
  function automatic bit [127:0] install_word(bit [63:0] cid, bit [15:0] handle, bit [7:0] queue);
    bit [127:0] word = 0;
    word[127:124] = OP_INSTALL;
    word[87:80] = queue;
    word[79:64] = handle;
    word[63:0] = cid;
    return word;
  endfunction

  function automatic bit [127:0] remove_word(bit [63:0] cid);
    bit [127:0] word = 0;
    word[127:124] = OP_REMOVE;
    word[63:0] = cid;
    return word;
  endfunction

  function automatic bit [127:0] stage_word(int select, bit [70:0] value);
    bit [127:0] word = 0;
    word[127:124] = OP_STAGE_KEY;
    word[72] = select[0];
    word[70:0] = value;
    return word;
  endfunction

  function automatic bit [127:0] load_word();
    bit [127:0] word = 0;
    word[127:124] = OP_LOAD_KEYS;
    return word;
  endfunction

  // LOOKUP HISTORY
  // A CID's lookup result changes only through installs and removes of that CID, so
  // the result at any command count is found from its own short list of changes.
  typedef struct {
    int        version;
    bit        hit;
    bit [15:0] handle;
    bit [7:0]  queue;
  } change_t;

  typedef change_t change_list_t[$];

  class qrx_history;
    change_list_t changes [bit [63:0]];
    longint       handshake_cycle [$];     // per command
    longint       handshake_stall [$];     // stall count at the handshake
    int           applied;                 // commands surely seen by every lookup

    function void reset();
      changes.delete();
      handshake_cycle.delete();
      handshake_stall.delete();
      applied = 0;
    endfunction

    function int version();
      return handshake_cycle.size();
    endfunction

    function void command(qrx_tables tables, bit [127:0] word, longint cycle, longint stall);
      bit [63:0] cid = word[63:0];
      bit opcode_changes = word[127:124] == OP_INSTALL || word[127:124] == OP_REMOVE;
      handshake_cycle.push_back(cycle);
      handshake_stall.push_back(stall);
      if (opcode_changes) begin
        entry_t found;
        change_t change;
        change.version = version();
        change.hit = tables.find(cid, found);
        change.handle = found.handle;
        change.queue = found.queue;
        changes[cid].push_back(change);
      end
    endfunction

    // Advance the count of commands that every lookup must see by now.
    function void advance(longint cycle, longint stall);
      while (applied < version()) begin
        longint advancing = (cycle - handshake_cycle[applied]) - (stall - handshake_stall[applied]);
        if (advancing < APPLY_CYCLES) break;
        applied++;
      end
    endfunction

    function change_t at(bit [63:0] cid, int command_count);
      change_t result = '{version: 0, hit: 0, handle: 0, queue: 0};
      if (changes.exists(cid))
        foreach (changes[cid][k])
          if (changes[cid][k].version <= command_count) result = changes[cid][k];
      return result;
    endfunction
  endclass

  // BATCHER
  typedef struct {
    bit [15:0] handle;
    bit [7:0]  queue;
    int        count;
    bit [2:0]  reason;
    bit [63:0] records [16];
  } descriptor_t;

  // One pipe's batcher for one slot count, exact while no batch closes by timeout or on
  // a low free list.
  class qrx_batcher;
    int          slots;
    descriptor_t open [$];                // oldest first
    descriptor_t closed [$];              // in close order, not yet matched

    function new(int slot_count);
      slots = slot_count;
    endfunction

    function void close(int index, bit [2:0] reason);
      descriptor_t batch = open[index];
      batch.reason = reason;
      closed.push_back(batch);
      open.delete(index);
    endfunction

    function void add(bit [15:0] handle, bit [7:0] queue, bit [63:0] record);
      descriptor_t batch;
      foreach (open[k])
        if (open[k].handle == handle) begin
          open[k].records[open[k].count] = record;
          open[k].count++;
          if (open[k].count == RECORD_CAP) close(k, CLOSE_CAP);
          return;
        end
      if (open.size() == slots) close(0, CLOSE_EVICTED);
      batch.handle = handle;
      batch.queue = queue;
      batch.count = 1;
      batch.reason = 0;
      foreach (batch.records[k]) batch.records[k] = 0;
      batch.records[0] = record;
      open.push_back(batch);
    endfunction
  endclass

  // Descriptor beats from a batch, as the specification packs them.
  function automatic int descriptor_beats(int count);
    return 1 + count / 2;
  endfunction

endpackage
