// Insert engine: table commands, displacement walk, stash and entry in flight.
module qrx_insert
  import qrx_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                head_valid,
  input  logic [3:0]          head_opcode,
  input  logic [87:0]         head_operand,
  output logic                pop,

  output logic                op_request,
  output logic                op_hash,         // read both tables at the hashes of engine_cid
  output logic [1:0]          op_write,
  output logic [1:0][7:0]     op_bucket,
  input  logic                op_issue,
  input  logic                op_execute,
  input  logic [1:0][7:0]     hash_bucket,
  input  logic [1:0][127:0]   read_key,
  input  logic [1:0][63:0]    read_result,
  output logic [1:0][127:0]   write_key,
  output logic [1:0][63:0]    write_result,
  output logic                clearing,
  output logic [7:0]          clear_address,

  output logic                key_stage,
  output logic                key_stage_select,
  output logic [KEY_BITS-1:0] key_stage_value,
  output logic                key_load,
  output logic [63:0]         engine_cid,
  output logic                tables_ready,

  output logic [3:0]          stash_valid,
  output logic [3:0][63:0]    stash_cid,
  output logic [3:0][23:0]    stash_result,
  output logic                inflight_valid,
  output logic [63:0]         inflight_cid,
  output logic [23:0]         inflight_result,

  output logic [OUTCOMES-1:0] evt_cmd,
  output logic [10:0]         entries,
  output logic [2:0]          stash_count
);

  localparam int WALK_STEPS = 8;

  typedef enum logic [3:0] {
    IDLE,
    DECODE,
    READ,
    READ_WAIT,
    READ_DATA,
    CHECK,
    ACT,
    WRITE,
    WRITE_WAIT
  } state_t;

  typedef enum logic [2:0] {
    WRITE_UPDATE,       // result of a present CID
    WRITE_INSTALL,      // new CID into a free slot
    WRITE_DISPLACE,     // walk step, victim into the in-flight register
    WRITE_PLACE,        // in-flight entry into a free slot
    WRITE_REMOVE        // slot cleared or refilled from the stash
  } write_kind_t;

  state_t      state;
  write_kind_t write_kind;

  // TABLE CLEAR AFTER RESET
  // Every word of the four SRAMs is written with zeros in the first 256
  // cycles after reset, whether or not the pipe advances. Lookups do not read
  // the tables before the clear ends, so the SRAMs are free for it.
  logic clear_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing      <= 1'b0;
      clear_done    <= 1'b0;
      clear_address <= '0;
    end
    else if (!clear_done) begin
      clearing      <= 1'b1;
      clear_address <= clear_address + 8'(clearing);
      if (clearing && clear_address == 8'hff) begin
        clearing   <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  assign tables_ready = clear_done;

  // COMMAND AND ENTRY IN FLIGHT
  // The command's CID and result serve as the entry in flight during a walk.
  logic [3:0]       opcode;
  logic [63:0]      entry_cid;
  logic [23:0]      entry_result;
  logic             entry_clk;
  logic             displace_done;
  logic [1:0][7:0]  bucket;             // buckets of the entry, from its last read
  logic [3:0]       step;
  logic             walk_table;
  logic             write_table;
  logic             write_slot;
  logic             write_from_stash;
  logic             write_clear;
  logic [1:0]       write_stash;
  logic [63:0]      victim_cid;
  logic [23:0]      victim_result;

  assign pop = state == IDLE && tables_ready && head_valid;
  assign displace_done = state == WRITE_WAIT && op_execute && write_kind == WRITE_DISPLACE;

  always_comb begin
    victim_cid    = read_key[write_table][64*write_slot +: 64];
    victim_result = read_result[write_table][32*write_slot +: 24];
  end

  qrx_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (pop || displace_done || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (pop) begin
      opcode       <= head_opcode;
      entry_cid    <= head_operand[63:0];
      entry_result <= head_operand[87:64];
    end
    else begin
      entry_cid    <= victim_cid;
      entry_result <= victim_result;
    end
  end

  assign engine_cid      = entry_cid;
  assign inflight_cid    = entry_cid;
  assign inflight_result = entry_result;

  // KEY COMMANDS
  assign key_stage        = state == DECODE && opcode == OP_STAGE_KEY;
  assign key_stage_select = entry_result[8];
  assign key_stage_value  = {entry_result[6:0], entry_cid};
  assign key_load         = state == DECODE && opcode == OP_LOAD_KEYS && entries == '0;

  // BUCKET CHECK
  // Registered one cycle after the read data, to keep the 64-bit compares
  // apart from the decision.
  logic [1:0][1:0] slot_match;
  logic [1:0][1:0] slot_free;
  logic [3:0]      stash_match;
  logic [1:0][3:0] stash_home;           // stash entries whose bucket is that of the entry
  logic [1:0][7:0] stash_bucket [4];

  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      for (int t = 0; t < 2; t++) begin
        for (int k = 0; k < 2; k++) begin
          slot_free[t][k]  <= !read_result[t][32*k+24];
          slot_match[t][k] <= read_result[t][32*k+24] && read_key[t][64*k +: 64] == entry_cid;
        end
        for (int i = 0; i < 4; i++) begin
          stash_home[t][i] <= stash_valid[i] && stash_bucket[i][t] == bucket[t];
        end
      end
      for (int i = 0; i < 4; i++) begin
        stash_match[i] <= stash_valid[i] && stash_cid[i] == entry_cid;
      end
    end
  end

  // DECISION
  logic       match_table;
  logic       match_slot;
  logic [1:0] match_stash;
  logic [1:0] free_stash;
  logic [1:0] home_stash;
  logic       stash_full;

  always_comb begin
    match_table = slot_match[1] != '0;
    match_slot  = slot_match[match_table][1];
    match_stash = '0;
    free_stash  = '0;
    home_stash  = '0;
    for (int i = 3; i >= 0; i--) begin
      if (stash_match[i]) match_stash = 2'(i);
      if (!stash_valid[i]) free_stash = 2'(i);
      if (stash_home[match_table][i]) home_stash = 2'(i);
    end
    stash_full = stash_valid == '1;
  end

  // STATE MACHINE
  logic [OUTCOMES-1:0] outcome;
  logic                stash_in;
  logic                stash_update;
  logic [3:0]          stash_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state            <= IDLE;
      write_kind       <= WRITE_UPDATE;
      inflight_valid   <= 1'b0;
      bucket           <= '0;
      step             <= '0;
      walk_table       <= 1'b0;
      write_table      <= 1'b0;
      write_slot       <= 1'b0;
      write_from_stash <= 1'b0;
      write_clear      <= 1'b0;
      write_stash      <= '0;
    end
    else begin
      case (state)
        IDLE: begin
          if (pop) begin
            state      <= DECODE;
            step       <= '0;
            walk_table <= 1'b0;
          end
        end

        DECODE: begin
          state <= opcode == OP_INSTALL || opcode == OP_REMOVE ? READ : IDLE;
        end

        READ: begin
          if (op_issue) begin
            state  <= READ_WAIT;
            bucket <= hash_bucket;
          end
        end

        READ_WAIT: begin
          if (op_execute) begin
            state <= READ_DATA;
          end
        end

        READ_DATA: begin
          state <= CHECK;
        end

        CHECK: begin
          state <= ACT;
        end

        ACT: begin
          state            <= WRITE;
          write_from_stash <= 1'b0;
          write_clear      <= 1'b0;
          if (step != '0) begin
            if (slot_free[walk_table] != '0) begin
              write_kind  <= WRITE_PLACE;
              write_table <= walk_table;
              write_slot  <= !slot_free[walk_table][0];
            end
            else if (step == 4'(WALK_STEPS)) begin
              state          <= IDLE;
              inflight_valid <= 1'b0;
            end
            else begin
              write_kind  <= WRITE_DISPLACE;
              write_table <= walk_table;
              write_slot  <= walk_table;
            end
          end
          else if (opcode == OP_INSTALL) begin
            if (slot_match != '0) begin
              write_kind  <= WRITE_UPDATE;
              write_table <= match_table;
              write_slot  <= match_slot;
            end
            else if (stash_match != '0) begin
              state <= IDLE;
            end
            else if (slot_free[0] != '0) begin
              write_kind  <= WRITE_INSTALL;
              write_table <= 1'b0;
              write_slot  <= !slot_free[0][0];
            end
            else if (slot_free[1] != '0) begin
              write_kind  <= WRITE_INSTALL;
              write_table <= 1'b1;
              write_slot  <= !slot_free[1][0];
            end
            else if (stash_full) begin
              state <= IDLE;
            end
            else begin
              write_kind  <= WRITE_DISPLACE;
              write_table <= 1'b0;
              write_slot  <= 1'b0;
            end
          end
          else begin
            if (slot_match != '0) begin
              write_kind       <= WRITE_REMOVE;
              write_table      <= match_table;
              write_slot       <= match_slot;
              write_from_stash <= stash_home[match_table] != '0;
              write_clear      <= stash_home[match_table] == '0;
              write_stash      <= home_stash;
            end
            else begin
              state <= IDLE;
            end
          end
        end

        WRITE: begin
          if (op_issue) begin
            state <= WRITE_WAIT;
          end
        end

        WRITE_WAIT: begin
          if (op_execute) begin
            state <= IDLE;
            case (write_kind)
              WRITE_DISPLACE: begin
                state          <= READ;
                inflight_valid <= 1'b1;
                step           <= step + 4'd1;
                walk_table     <= !write_table;
              end
              WRITE_PLACE: begin
                inflight_valid <= 1'b0;
              end
              default: ;
            endcase
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // OUTCOMES AND STASH CHANGES
  always_comb begin
    outcome      = '0;
    stash_in     = 1'b0;
    stash_update = 1'b0;
    stash_out    = '0;
    case (state)
      DECODE: begin
        if (opcode == OP_LOAD_KEYS) begin
          outcome[key_load ? OUT_KEY_LOADED : OUT_KEY_REFUSE] = 1'b1;
        end
        else if (opcode != OP_INSTALL && opcode != OP_REMOVE && opcode != OP_STAGE_KEY) begin
          outcome[OUT_INVALID] = 1'b1;
        end
      end

      ACT: begin
        if (step != '0) begin
          if (slot_free[walk_table] == '0 && step == 4'(WALK_STEPS)) begin
            outcome[OUT_STASHED] = 1'b1;
            stash_in             = 1'b1;
          end
        end
        else if (opcode == OP_INSTALL) begin
          if (slot_match == '0 && stash_match != '0) begin
            outcome[OUT_UPDATED] = 1'b1;
            stash_update         = 1'b1;
          end
          else if (slot_match == '0 && slot_free == '0 && stash_full) begin
            outcome[OUT_REJECTED] = 1'b1;
          end
        end
        else if (slot_match == '0) begin
          if (stash_match != '0) begin
            outcome[OUT_REMOVED]   = 1'b1;
            stash_out[match_stash] = 1'b1;
          end
          else begin
            outcome[OUT_NOT_FOUND] = 1'b1;
          end
        end
      end

      WRITE_WAIT: begin
        if (op_execute) begin
          case (write_kind)
            WRITE_UPDATE:  outcome[OUT_UPDATED]   = 1'b1;
            WRITE_INSTALL: outcome[OUT_INSTALLED] = 1'b1;
            WRITE_PLACE:   outcome[OUT_INSTALLED] = 1'b1;
            WRITE_REMOVE: begin
              outcome[OUT_REMOVED]   = 1'b1;
              stash_out[write_stash] = write_from_stash;
            end
            default: ;
          endcase
        end
      end

      default: ;
    endcase
  end

  // The counts follow the registered outcome one cycle later, which is
  // still before the next command can test them.
  logic stash_added;
  logic stash_removed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_cmd       <= '0;
      stash_added   <= 1'b0;
      stash_removed <= 1'b0;
      entries       <= '0;
      stash_count   <= '0;
    end
    else begin
      evt_cmd       <= outcome;
      stash_added   <= stash_in;
      stash_removed <= stash_out != '0;
      entries       <= entries + 11'(evt_cmd[OUT_INSTALLED] || evt_cmd[OUT_STASHED]) - 11'(evt_cmd[OUT_REMOVED]);
      stash_count   <= stash_count + 3'(stash_added) - 3'(stash_removed);
    end
  end

  // STASH
  // An entry enters only from the in-flight register, and an update in place
  // rewrites it from the command, whose buckets are the entry's own.
  for (genvar i = 0; i < 4; i++) begin : g_stash
    logic            load;
    logic            stash_clk;
    logic [63:0]     cid;
    logic [23:0]     result;
    logic [1:0][7:0] home;

    assign load = (stash_in && free_stash == 2'(i)) || (stash_update && match_stash == 2'(i));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stash_valid[i] <= 1'b0;
      end
      else if (load) begin
        stash_valid[i] <= 1'b1;
      end
      else if (stash_out[i]) begin
        stash_valid[i] <= 1'b0;
      end
    end

    qrx_clock_gate u_gate (
      .clk       (clk),
      .enable    (load || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (stash_clk)
    );

    always_ff @(posedge stash_clk) begin
      cid    <= entry_cid;
      result <= entry_result;
      home   <= bucket;
    end

    assign stash_cid[i]    = cid;
    assign stash_result[i] = result;
    assign stash_bucket[i] = home;
  end

  // TABLE ACCESS
  assign op_request = state == READ || state == WRITE;
  assign op_hash    = state == READ;
  assign op_bucket  = bucket;

  always_comb begin
    op_write = '0;
    op_write[write_table] = state == WRITE;
  end

  // WRITE DATA
  // Both words of a bucket are written whole, the untouched slot from the
  // last read of that bucket.
  logic [63:0] new_cid;
  logic [31:0] new_result;

  always_comb begin
    new_cid    = write_from_stash ? stash_cid[write_stash] : entry_cid;
    new_result = {7'd0, 1'b1, write_from_stash ? stash_result[write_stash] : entry_result};
    if (write_clear) begin
      new_result = '0;
    end
    for (int t = 0; t < 2; t++) begin
      for (int k = 0; k < 2; k++) begin
        if (write_table == 1'(t) && write_slot == 1'(k)) begin
          write_key[t][64*k +: 64]    = new_cid;
          write_result[t][32*k +: 32] = new_result;
        end
        else begin
          write_key[t][64*k +: 64]    = read_key[t][64*k +: 64];
          write_result[t][32*k +: 32] = {7'd0, read_result[t][32*k +: 25]};
        end
      end
    end
    if (clearing) begin
      write_key    = '0;
      write_result = '0;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(outcome));
  assert property (@(posedge clk) disable iff (!rst_n) stash_in |-> !stash_full);
  assert property (@(posedge clk) disable iff (!rst_n) op_issue |-> op_request);

endmodule
