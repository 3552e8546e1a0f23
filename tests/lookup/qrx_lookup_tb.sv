// Unit testbench of the lookup unit against a reference model of the table commands.
module qrx_lookup_tb;
  import qrx_pkg::*;

  logic        clk = 0;
  logic        rst_n = 0;
  logic        advance = 0;
  logic        lookup_valid = 0;
  logic        lookup_cid_ok = 0;
  logic [63:0] lookup_cid = 0;
  logic        result_valid, result_hit;
  logic [15:0] result_handle;
  logic [7:0]  result_queue;
  logic        cmd_valid = 0;
  logic [127:0] cmd_data = 0;
  logic        cmd_credit;
  logic [8:0]  evt_cmd;
  logic [10:0] entries;
  logic [2:0]  stash_count;

  always #5 clk = ~clk;

  qrx_lookup dut (.clk, .rst_n, .scan_en(1'b0), .advance, .lookup_valid, .lookup_cid, .lookup_cid_ok,
    .result_valid, .result_hit, .result_handle, .result_queue, .cmd_valid, .cmd_data, .cmd_credit,
    .evt_cmd, .entries, .stash_count);

  // REFERENCE MODEL
  typedef struct packed { logic valid; logic [63:0] cid; logic [23:0] result; } entry_t;
  entry_t          ref_table [2][256][2];
  entry_t          ref_stash [4];
  logic [1:0][70:0] ref_key, ref_staged;
  int              ref_entries;

  function automatic logic [7:0] hash(input logic [63:0] c, input logic [70:0] k);
    for (int j = 0; j < 8; j++) hash[j] = ^(c & k[j +: 64]);
  endfunction

  function automatic logic [7:0] bucket_of(int t, logic [63:0] c);
    return hash(c, ref_key[t]);
  endfunction

  function automatic int stash_used();
    int n = 0;
    for (int i = 0; i < 4; i++) n += ref_stash[i].valid;
    return n;
  endfunction

  int walk_steps_seen [9];

  function automatic int ref_apply(logic [127:0] c);
    logic [3:0] op = c[127:124];
    logic [63:0] x = c[63:0];
    logic [23:0] r = c[87:64];
    if (op == OP_INSTALL) begin
      entry_t e; int t;
      for (int tt = 0; tt < 2; tt++) begin
        logic [7:0] b = bucket_of(tt, x);
        for (int k = 0; k < 2; k++)
          if (ref_table[tt][b][k].valid && ref_table[tt][b][k].cid == x) begin
            ref_table[tt][b][k].result = r; return OUT_UPDATED;
          end
      end
      for (int i = 0; i < 4; i++)
        if (ref_stash[i].valid && ref_stash[i].cid == x) begin ref_stash[i].result = r; return OUT_UPDATED; end
      for (int tt = 0; tt < 2; tt++) begin
        logic [7:0] b = bucket_of(tt, x);
        for (int k = 0; k < 2; k++)
          if (!ref_table[tt][b][k].valid) begin
            ref_table[tt][b][k] = '{1'b1, x, r}; ref_entries++; return OUT_INSTALLED;
          end
      end
      if (stash_used() == 4) return OUT_REJECTED;
      e = '{1'b1, x, r}; t = 0;
      for (int s = 1; s <= 8; s++) begin
        logic [7:0] b = bucket_of(t, e.cid);
        entry_t v = ref_table[t][b][(s-1) % 2];
        ref_table[t][b][(s-1) % 2] = e;
        e = v; t = 1 - t;
        b = bucket_of(t, e.cid);
        for (int k = 0; k < 2; k++)
          if (!ref_table[t][b][k].valid) begin
            ref_table[t][b][k] = e; ref_entries++; walk_steps_seen[s]++; return OUT_INSTALLED;
          end
      end
      for (int i = 0; i < 4; i++)
        if (!ref_stash[i].valid) begin ref_stash[i] = e; ref_entries++; walk_steps_seen[8]++; return OUT_STASHED; end
      $fatal(1, "reference stash overflow");
    end
    else if (op == OP_REMOVE) begin
      for (int tt = 0; tt < 2; tt++) begin
        logic [7:0] b = bucket_of(tt, x);
        for (int k = 0; k < 2; k++)
          if (ref_table[tt][b][k].valid && ref_table[tt][b][k].cid == x) begin
            ref_table[tt][b][k] = '0; ref_entries--;
            for (int i = 0; i < 4; i++)
              if (ref_stash[i].valid && bucket_of(tt, ref_stash[i].cid) == b) begin
                ref_table[tt][b][k] = ref_stash[i]; ref_stash[i] = '0; moves++; break;
              end
            return OUT_REMOVED;
          end
      end
      for (int i = 0; i < 4; i++)
        if (ref_stash[i].valid && ref_stash[i].cid == x) begin ref_stash[i] = '0; ref_entries--; return OUT_REMOVED; end
      return OUT_NOT_FOUND;
    end
    else if (op == OP_STAGE_KEY) begin
      ref_staged[c[72]] = c[70:0];
      return -1;
    end
    else if (op == OP_LOAD_KEYS) begin
      if (ref_entries != 0) return OUT_KEY_REFUSE;
      ref_key = ref_staged;
      return OUT_KEY_LOADED;
    end
    return OUT_INVALID;
  endfunction

  function automatic logic ref_lookup(logic [63:0] x, output logic [23:0] r);
    r = 0;
    for (int t = 0; t < 2; t++) begin
      logic [7:0] b = bucket_of(t, x);
      for (int k = 0; k < 2; k++)
        if (ref_table[t][b][k].valid && ref_table[t][b][k].cid == x) begin r = ref_table[t][b][k].result; return 1; end
    end
    for (int i = 0; i < 4; i++)
      if (ref_stash[i].valid && ref_stash[i].cid == x) begin r = ref_stash[i].result; return 1; end
    return 0;
  endfunction

  // COUNTERS
  int errors = 0, moves = 0;
  int outcome_count [OUTCOMES];
  int lookups_checked = 0, lookups_skipped = 0, lookup_hits = 0, lookups_during_walk = 0;

  function automatic void fail(string what);
    errors++;
    if (errors < 20) $display("%t ERROR %s", $time, what);
  endfunction

  // COMMAND DRIVER
  // As the hub: four credits, one command per cycle at most.
  logic [127:0] send_queue [$];
  logic [127:0] outstanding [$];
  int credits = 4;

  always @(posedge clk) begin
    if (!rst_n) begin
      credits = 4;
      cmd_valid <= 0;
    end
    else begin
      if (cmd_credit) credits++;
      cmd_valid <= 0;
      if (credits > 0 && send_queue.size() > 0 && ($urandom % 4 != 0)) begin
        logic [127:0] next_command;
        next_command = send_queue.pop_front();
        cmd_data <= next_command;
        cmd_valid <= 1;
        outstanding.push_back(next_command);
        credits--;
      end
    end
  end

  // OUTCOME CHECK
  // The reference applies a command when its outcome arrives.
  task automatic complete_stage_keys();
    while (outstanding.size() > 0 && outstanding[0][127:124] == OP_STAGE_KEY) begin
      void'(ref_apply(outstanding.pop_front()));
    end
  endtask

  logic check_tables_each_command = 1;

  always @(posedge clk) if (rst_n) begin
    if (evt_cmd != 0) begin
      int expect_outcome;
      if (!$onehot(evt_cmd)) fail($sformatf("evt_cmd not one-hot %b", evt_cmd));
      complete_stage_keys();
      if (outstanding.size() == 0) fail("outcome without a command");
      else begin
        logic [127:0] c;
        c = outstanding.pop_front();
        expect_outcome = ref_apply(c);
        if (!evt_cmd[expect_outcome])
          fail($sformatf("command %h outcome %b expected bit %0d", c, evt_cmd, expect_outcome));
        outcome_count[expect_outcome]++;
        if (check_tables_each_command) compare_state();
      end
    end
  end

  // STATE COMPARE
  // Tables through the SRAM models, stash through the engine's ports.
  function automatic void compare_state();
    int n = 0;
    for (int b = 0; b < 256; b++) begin
      logic [127:0] k0 = dut.u_key0.u_ram.memory[b];
      logic [127:0] k1 = dut.u_key1.u_ram.memory[b];
      logic [63:0]  r0 = dut.u_res0.u_ram.memory[b];
      logic [63:0]  r1 = dut.u_res1.u_ram.memory[b];
      for (int k = 0; k < 2; k++) begin
        entry_t d0 = '{r0[32*k+24], k0[64*k +: 64], r0[32*k +: 24]};
        entry_t d1 = '{r1[32*k+24], k1[64*k +: 64], r1[32*k +: 24]};
        if (d0.valid !== ref_table[0][b][k].valid || (d0.valid && d0 !== ref_table[0][b][k]))
          fail($sformatf("table 0 bucket %0d slot %0d: %h expected %h", b, k, d0, ref_table[0][b][k]));
        if (d1.valid !== ref_table[1][b][k].valid || (d1.valid && d1 !== ref_table[1][b][k]))
          fail($sformatf("table 1 bucket %0d slot %0d: %h expected %h", b, k, d1, ref_table[1][b][k]));
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (dut.stash_valid[i] !== ref_stash[i].valid ||
          (ref_stash[i].valid && (dut.stash_cid[i] !== ref_stash[i].cid || dut.stash_result[i] !== ref_stash[i].result)))
        fail($sformatf("stash %0d differs", i));
    end
    if (dut.inflight_valid !== 0) fail("entry in flight after a command");
  endfunction

  // COUNTS
  // Compared three cycles after the last outcome.
  int quiet = 0;
  logic counts_checked = 1;
  always @(posedge clk) begin
    quiet = (rst_n && evt_cmd == 0) ? quiet + 1 : 0;
    if (evt_cmd != 0) counts_checked = 0;
    if (quiet == 3 && !counts_checked) begin
      counts_checked = 1;
      if (entries !== 11'(ref_entries) || stash_count !== 3'(stash_used()))
        fail($sformatf("entries %0d stash %0d, expected %0d %0d", entries, stash_count, ref_entries, stash_used()));
    end
  end

  // NO UNKNOWN OUTPUTS AFTER RESET
  always @(posedge clk) if (rst_n && $isunknown({result_valid, result_hit, result_handle, result_queue, cmd_credit,
                                                evt_cmd, entries, stash_count}))
    fail("unknown output after reset");

  // LOOKUPS
  // At most every other advancing cycle. A lookup is checked unless a queued
  // command names its CID, so every entry that a walk or a drain moves must
  // be found.
  int lookup_rate = 0;           // percent of allowed cycles that carry a lookup
  int advance_rate = 100;
  logic [63:0] lookup_pool [$];
  logic previous_lookup = 0;
  logic exp_check [$]; logic exp_hit [$]; logic [23:0] exp_res [$]; int exp_age [$]; logic [63:0] exp_cid [$];

  function automatic logic touched(logic [63:0] x);
    foreach (send_queue[i]) if (send_queue[i][127:124] inside {OP_INSTALL, OP_REMOVE} && send_queue[i][63:0] == x) return 1;
    foreach (outstanding[i]) if (outstanding[i][127:124] inside {OP_INSTALL, OP_REMOVE} && outstanding[i][63:0] == x) return 1;
    return 0;
  endfunction

  always @(posedge clk) if (rst_n) begin
    if (result_valid && advance) begin
      if (exp_hit.size() == 0) fail("result without a lookup");
      else begin
        if (exp_age[0] != 4) fail($sformatf("lookup latency %0d", exp_age[0] + 1));
        if (exp_check[0]) begin
          lookups_checked++;
          if (result_hit !== exp_hit[0] || {result_queue, result_handle} !== exp_res[0])
            fail($sformatf("lookup %h hit %b result %h, expected %b %h", exp_cid[0], result_hit, {result_queue, result_handle}, exp_hit[0], exp_res[0]));
        end
        else lookups_skipped++;
        lookup_hits += result_hit;
        void'(exp_check.pop_front()); void'(exp_hit.pop_front()); void'(exp_res.pop_front());
        void'(exp_age.pop_front()); void'(exp_cid.pop_front());
      end
    end
    if (advance) begin
      for (int q = 0; q < exp_age.size(); q++) exp_age[q]++;
      if (lookup_valid) begin
        logic [23:0] r; logic h;
        h = ref_lookup(lookup_cid, r);
        exp_check.push_back(!touched(lookup_cid));
        exp_hit.push_back(lookup_cid_ok && h);
        exp_res.push_back(lookup_cid_ok && h ? r : 0);
        exp_age.push_back(0);
        exp_cid.push_back(lookup_cid);
        if (dut.inflight_valid) lookups_during_walk++;
      end
      previous_lookup = lookup_valid;
    end
    advance <= ($urandom % 100) < advance_rate;
    if (!(lookup_valid && !advance)) begin
      lookup_valid <= 0;
      if (!previous_lookup && ($urandom % 100) < lookup_rate) begin
        lookup_valid <= 1;
        lookup_cid <= (lookup_pool.size() > 0 && $urandom % 8 != 0) ? lookup_pool[$urandom % lookup_pool.size()] : {$urandom, $urandom};
        lookup_cid_ok <= ($urandom % 16) != 0;
      end
    end
  end

  // COMMANDS AND CIDS
  function automatic logic [127:0] install(logic [63:0] x, logic [23:0] r);
    return {OP_INSTALL, 36'd0, r, x};
  endfunction
  function automatic logic [127:0] remove(logic [63:0] x);
    return {OP_REMOVE, 60'd0, x};
  endfunction
  function automatic logic [127:0] stage_key(int sel, logic [70:0] k);
    return {OP_STAGE_KEY, 51'd0, 1'(sel), 1'b0, k};
  endfunction
  function automatic logic [127:0] load_keys();
    return {OP_LOAD_KEYS, 124'd0};
  endfunction

  task automatic drain();
    int guard = 0;
    while ((send_queue.size() > 0 || outstanding.size() > 0) && guard < 200000) begin
      @(posedge clk); guard++;
      if (outstanding.size() > 0 && send_queue.size() == 0 && credits == 4) begin
        // Stage keys have no outcome, so they complete once the queue is empty.
        int only_stage = 1;
        foreach (outstanding[i]) if (outstanding[i][127:124] != OP_STAGE_KEY) only_stage = 0;
        if (only_stage) begin repeat (8) @(posedge clk); complete_stage_keys(); end
      end
    end
    if (guard >= 200000) fail("commands did not drain");
    repeat (10) @(posedge clk);
  endtask

  logic [63:0] installed [$];

  function automatic logic [63:0] random_cid();
    return {$urandom, $urandom};
  endfunction

  // CIDs whose buckets fall in a small set, to force walks and the stash
  function automatic logic [63:0] clustered_cid(int buckets0, int buckets1, int base);
    logic [63:0] x;
    do x = random_cid(); while (!(bucket_of(0, x) >= base && bucket_of(0, x) < base + buckets0 &&
                                  bucket_of(1, x) >= base && bucket_of(1, x) < base + buckets1));
    return x;
  endfunction

  // TESTS
  string test;
  initial begin
    ref_key = {KEY1_RESET, KEY0_RESET};
    ref_staged = ref_key;
    ref_entries = 0;
    for (int t = 0; t < 2; t++) for (int b = 0; b < 256; b++) for (int k = 0; k < 2; k++) ref_table[t][b][k] = '0;
    for (int i = 0; i < 4; i++) ref_stash[i] = '0;
    if (!$value$plusargs("test=%s", test)) test = "fill";
    repeat (40) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    lookup_rate = 100;
    advance_rate = 90;

    case (test)
      "fill": run_fill();
      "chosen": run_chosen();
      "walk": run_walk();
      "keys": run_keys();
      "misc": run_misc();
      "cases": run_cases();
      "reset": run_reset();
      default: fail("unknown test");
    endcase

    drain();
    $display("test %s: outcomes installed %0d updated %0d stashed %0d rejected %0d removed %0d not_found %0d loaded %0d refused %0d invalid %0d",
      test, outcome_count[0], outcome_count[1], outcome_count[2], outcome_count[3], outcome_count[4],
      outcome_count[5], outcome_count[6], outcome_count[7], outcome_count[8]);
    $display("walks ending at step 1..8: %0d %0d %0d %0d %0d %0d %0d %0d, moves back %0d",
      walk_steps_seen[1], walk_steps_seen[2], walk_steps_seen[3], walk_steps_seen[4],
      walk_steps_seen[5], walk_steps_seen[6], walk_steps_seen[7], walk_steps_seen[8], moves);
    $display("lookups checked %0d skipped %0d hits %0d during walks %0d; entries %0d", lookups_checked,
      lookups_skipped, lookup_hits, lookups_during_walk, entries);
    if (errors != 0) $error("FAIL %0d errors", errors);
    else $display("PASS");
    $finish;
  end

  // Random CIDs until the first rejection, then removes of half.
  task automatic run_fill();
    int rejected = 0, n = 0;
    check_tables_each_command = 0;
    while (rejected == 0 && n < 1100) begin
      logic [63:0] x = random_cid();
      send_queue.push_back(install(x, $urandom));
      lookup_pool.push_back(x);
      n++;
      if (n % 16 == 0) begin
        drain();
        rejected = outcome_count[OUT_REJECTED];
      end
    end
    compare_state();
    $display("first rejection after %0d installs, %0d entries", n, ref_entries);
    for (int i = 0; i < lookup_pool.size(); i += 2) send_queue.push_back(remove(lookup_pool[i]));
    drain();
    compare_state();
  endtask

  // CIDs chosen with a free slot in one bucket: every slot fills.
  task automatic run_chosen();
    check_tables_each_command = 0;
    for (int n = 0; n < 1024; n++) begin
      logic [63:0] x;
      logic ok;
      do begin
        x = random_cid();
        ok = 0;
        for (int t = 0; t < 2; t++) for (int k = 0; k < 2; k++) if (!pending_slot(t, x, k)) ok = 1;
      end while (!ok);
      send_queue.push_back(install(x, $urandom));
      lookup_pool.push_back(x);
      drain();
    end
    compare_state();
    if (ref_entries != 1024 || outcome_count[OUT_INSTALLED] != 1024) fail("chosen CIDs did not fill 1024 slots");
    for (int n = 0; n < 6; n++) begin
      logic [63:0] x = random_cid();
      send_queue.push_back(install(x, $urandom));
      lookup_pool.push_back(x);
    end
    drain();
    compare_state();
  endtask

  function automatic logic pending_slot(int t, logic [63:0] x, int k);
    return ref_table[t][bucket_of(t, x)][k].valid;
  endfunction

  // Clustered CIDs: eight-step walks, a full stash, rejections, removes with move-back.
  task automatic run_walk();
    logic [63:0] x;
    for (int round = 0; round < 3; round++) begin
      logic [63:0] cluster [$];
      cluster.delete();
      for (int n = 0; n < 16; n++) begin
        x = clustered_cid(1 + round % 2, 2, 16 * round);
        cluster.push_back(x);
        send_queue.push_back(install(x, $urandom));
        lookup_pool.push_back(x);
      end
      drain();
      // update in place, in tables and in the stash
      foreach (cluster[i]) send_queue.push_back(install(cluster[i], $urandom));
      drain();
      // remove in random order, with move-back
      cluster.shuffle();
      foreach (cluster[i]) begin
        send_queue.push_back(remove(cluster[i]));
        if (i % 3 == 0) send_queue.push_back(remove(cluster[i]));
      end
      drain();
    end
    // mixed random traffic on a crowded cluster
    for (int n = 0; n < 400; n++) begin
      x = (lookup_pool.size() > 0 && $urandom % 3 == 0) ? lookup_pool[$urandom % lookup_pool.size()] : clustered_cid(2, 2, 100);
      if ($urandom % 3 == 0) send_queue.push_back(remove(x));
      else begin send_queue.push_back(install(x, $urandom)); lookup_pool.push_back(x); end
      if (n % 8 == 0) drain();
    end
    drain();
  endtask

  // Key staging and loading: refused while not empty, then taken.
  task automatic run_keys();
    logic [70:0] k0 = {$urandom, $urandom, $urandom};
    logic [70:0] k1 = {$urandom, $urandom, $urandom};
    logic [63:0] x [$];
    for (int n = 0; n < 40; n++) begin x.push_back(random_cid()); send_queue.push_back(install(x[n], $urandom)); end
    send_queue.push_back(stage_key(0, k0));
    send_queue.push_back(stage_key(1, k1));
    send_queue.push_back(load_keys());
    lookup_pool = x;
    drain();
    foreach (x[i]) send_queue.push_back(remove(x[i]));
    send_queue.push_back(load_keys());
    drain();
    if (ref_key[0] != k0 || ref_key[1] != k1) fail("reference did not load");
    x.delete();
    for (int n = 0; n < 200; n++) begin x.push_back(random_cid()); send_queue.push_back(install(x[n], $urandom)); end
    lookup_pool = x;
    drain();
    repeat (400) @(posedge clk);
    // stage a key between queued installs: the load after them is refused
    send_queue.push_back(stage_key(0, KEY0_RESET));
    send_queue.push_back(install(random_cid(), 1));
    send_queue.push_back(load_keys());
    drain();
  endtask

  // The directed cases r1_inflight_lookup and r1_stash_order at the unit ports, in three phases.
  task automatic run_cases();
    logic [63:0] a = 64'hf2a74de452e6b438, b = 64'h99498ac4482cc78e, c = 64'h0278ae55b0f4a3a8;
    logic [63:0] d = 64'hfe1f308695fbfb64, x = 64'ha51607f5f54b9d7e;
    if (bucket_of(0, a) != 40 || bucket_of(1, a) != 119 || bucket_of(1, b) != 222 || bucket_of(0, x) != 40 || bucket_of(1, x) != 119)
      fail("case CIDs do not fall in the buckets of the case");
    for (int phase = 0; phase < 3; phase++) begin
      lookup_rate = 0;
      send_queue.push_back(install(a, 24'h01_0101));
      send_queue.push_back(install(b, 24'h02_0102));
      send_queue.push_back(install(c, 24'h03_0103));
      send_queue.push_back(install(d, 24'h04_0104));
      drain();
      lookup_pool = '{a, d, x};
      lookup_rate = phase == 2 ? 50 : 100;
      repeat (16 + phase) @(posedge clk);
      send_queue.push_back(install(x, 24'h05_0105));
      drain();
      if (ref_stash[0].cid != d || stash_used() != 1) fail("case walk did not leave D in the stash");
      for (int k = 1; k <= 8; k++) begin
        lookup_pool = '{d};
        repeat (k) @(posedge clk);
        send_queue.push_back(install(d, 24'h02_0204 + k));
        drain();
      end
      lookup_pool = '{d, b};
      repeat (16 + phase) @(posedge clk);
      send_queue.push_back(remove(b));
      drain();
      if (stash_used() != 0 || ref_table[0][40][1].cid != d) fail("case drain did not move D back");
      send_queue.push_back(remove(a));
      send_queue.push_back(remove(c));
      send_queue.push_back(remove(d));
      send_queue.push_back(remove(x));
      drain();
      if (ref_entries != 0) fail("case tables not empty");
    end
  endtask

  // A reset in the middle of a walk clears the tables, stash and counts.
  task automatic run_reset();
    for (int n = 0; n < 12; n++) send_queue.push_back(install(clustered_cid(1, 1, 9), $urandom));
    while (!dut.inflight_valid) @(posedge clk);
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 0;
    send_queue.delete();
    outstanding.delete();
    for (int t = 0; t < 2; t++) for (int b = 0; b < 256; b++) for (int k = 0; k < 2; k++) ref_table[t][b][k] = '0;
    for (int i = 0; i < 4; i++) ref_stash[i] = '0;
    ref_entries = 0;
    exp_check.delete(); exp_hit.delete(); exp_res.delete(); exp_age.delete(); exp_cid.delete();
    repeat (32) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    if (entries !== 0 || stash_count !== 0 || dut.stash_valid !== 0 || dut.inflight_valid !== 0) fail("state left after reset");
    repeat (300) @(posedge clk);
    compare_state();
    run_misc();
  endtask

  // Invalid opcodes, a remove of an absent CID and a cluster of one bucket per table.
  task automatic run_misc();
    logic [63:0] x;
    send_queue.push_back({4'd0, 124'd5});
    send_queue.push_back({4'd9, 124'd5});
    send_queue.push_back({4'd15, 124'd5});
    send_queue.push_back(remove(random_cid()));
    for (int n = 0; n < 12; n++) begin
      x = clustered_cid(1, 1, 7);
      send_queue.push_back(install(x, $urandom));
      lookup_pool.push_back(x);
    end
    drain();
  endtask

endmodule
