// Connection-ID lookup: command queue, hashes, cuckoo tables, stash and insert engine.
module qrx_lookup
  import qrx_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                advance,

  input  logic                lookup_valid,
  input  logic [63:0]         lookup_cid,
  input  logic                lookup_cid_ok,

  output logic                result_valid,
  output logic                result_hit,
  output logic [15:0]         result_handle,
  output logic [7:0]          result_queue,

  input  logic                cmd_valid,
  input  logic [127:0]        cmd_data,
  output logic                cmd_credit,

  output logic [OUTCOMES-1:0] evt_cmd,
  output logic [10:0]         entries,
  output logic [2:0]          stash_count
);

  localparam int SRAMS = 4;                 // key0, key1, result0, result1

  // COMMAND QUEUE
  logic        head_valid;
  logic [3:0]  head_opcode;
  logic [87:0] head_operand;
  logic        pop;

  qrx_cmd_queue u_cmd_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cmd_valid    (cmd_valid),
    .cmd_data     (cmd_data),
    .cmd_credit   (cmd_credit),
    .pop          (pop),
    .head_valid   (head_valid),
    .head_opcode  (head_opcode),
    .head_operand (head_operand)
  );

  // INSERT ENGINE
  logic                  op_request;
  logic                  op_hash;
  logic [1:0]            op_write;
  logic [1:0][7:0]       op_bucket;
  logic                  op_issue;
  logic                  op_execute;
  logic [1:0][7:0]       hash_bucket;
  logic [1:0][127:0]     engine_key;
  logic [1:0][63:0]      engine_result;
  logic [1:0][127:0]     write_key;
  logic [1:0][63:0]      write_result;
  logic                  clearing;
  logic [7:0]            clear_address;
  logic                  key_stage;
  logic                  key_stage_select;
  logic [KEY_BITS-1:0]   key_stage_value;
  logic                  key_load;
  logic [63:0]           engine_cid;
  logic                  tables_ready;
  logic [3:0]            stash_valid;
  logic [3:0][63:0]      stash_cid;
  logic [3:0][23:0]      stash_result;
  logic                  inflight_valid;
  logic [63:0]           inflight_cid;
  logic [23:0]           inflight_result;

  qrx_insert u_insert (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_opcode      (head_opcode),
    .head_operand     (head_operand),
    .pop              (pop),
    .op_request       (op_request),
    .op_hash          (op_hash),
    .op_write         (op_write),
    .op_bucket        (op_bucket),
    .op_issue         (op_issue),
    .op_execute       (op_execute),
    .hash_bucket      (hash_bucket),
    .read_key         (engine_key),
    .read_result      (engine_result),
    .write_key        (write_key),
    .write_result     (write_result),
    .clearing         (clearing),
    .clear_address    (clear_address),
    .key_stage        (key_stage),
    .key_stage_select (key_stage_select),
    .key_stage_value  (key_stage_value),
    .key_load         (key_load),
    .engine_cid       (engine_cid),
    .tables_ready     (tables_ready),
    .stash_valid      (stash_valid),
    .stash_cid        (stash_cid),
    .stash_result     (stash_result),
    .inflight_valid   (inflight_valid),
    .inflight_cid     (inflight_cid),
    .inflight_result  (inflight_result),
    .evt_cmd          (evt_cmd),
    .entries          (entries),
    .stash_count      (stash_count)
  );

  // HASHES
  logic [1:0][KEY_BITS-1:0] hash_key;

  qrx_hash_keys u_hash_keys (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .stage        (key_stage),
    .stage_select (key_stage_select),
    .stage_key    (key_stage_value),
    .load         (key_load),
    .active_key   (hash_key)
  );

  // The engine borrows the hashes in cycles without a lookup request.
  logic [63:0] hash_cid;

  assign hash_cid = lookup_valid ? lookup_cid : engine_cid;

  for (genvar t = 0; t < 2; t++) begin : g_hash
    qrx_hash u_hash (
      .cid    (hash_cid),
      .key    (hash_key[t]),
      .bucket (hash_bucket[t])
    );
  end

  // ADDRESS STAGE
  // A lookup request always takes the stage, and the engine gets the
  // advancing cycles without one.
  logic                  stage1_lookup;     // lookup in the address stage
  logic                  stage1_read;       // lookup that reads the tables
  logic                  stage1_ok;
  logic                  stage1_engine;     // engine access in the address stage
  logic                  stage1_engine_read;
  logic [SRAMS-1:0]      sram_enable;
  logic [SRAMS-1:0]      sram_write;
  logic [SRAMS-1:0][7:0] sram_address;      // one copy beside each macro

  assign op_issue   = op_request && advance && !lookup_valid;
  assign op_execute = stage1_engine && advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_lookup      <= 1'b0;
      stage1_read        <= 1'b0;
      stage1_ok          <= 1'b0;
      stage1_engine      <= 1'b0;
      stage1_engine_read <= 1'b0;
      sram_enable        <= '0;
      sram_write         <= '0;
      sram_address       <= '0;
    end
    else if (advance) begin
      stage1_lookup      <= lookup_valid;
      stage1_read        <= lookup_valid && lookup_cid_ok && tables_ready;
      stage1_ok          <= lookup_valid && lookup_cid_ok;
      stage1_engine      <= op_issue;
      stage1_engine_read <= op_issue && op_hash;
      for (int m = 0; m < SRAMS; m++) begin
        if (lookup_valid) begin
          sram_enable[m]  <= lookup_cid_ok && tables_ready;
          sram_write[m]   <= 1'b0;
          sram_address[m] <= hash_bucket[m % 2];
        end
        else if (op_issue) begin
          sram_enable[m]  <= op_hash || op_write[m % 2];
          sram_write[m]   <= op_write[m % 2];
          sram_address[m] <= op_hash ? hash_bucket[m % 2] : op_bucket[m % 2];
        end
        else begin
          sram_enable[m]  <= 1'b0;
          sram_write[m]   <= 1'b0;
        end
      end
    end
  end

  logic        stage1_clk;
  logic [63:0] stage1_cid;

  qrx_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      ((advance && lookup_valid) || !rst_n),
    .scan_en     (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_cid <= lookup_cid;
  end

  // TABLES
  // The clear after reset takes the SRAM ports before the address stage.
  logic [SRAMS-1:0]        sram_chip_enable;
  logic [SRAMS-1:0]        sram_write_enable;
  logic [SRAMS-1:0][7:0]   sram_port_address;
  logic [1:0][127:0]       key_read_data;
  logic [1:0][63:0]        result_read_data;

  always_comb begin
    for (int m = 0; m < SRAMS; m++) begin
      sram_chip_enable[m]  = clearing || (sram_enable[m] && advance);
      sram_write_enable[m] = clearing || sram_write[m];
      sram_port_address[m] = clearing ? clear_address : sram_address[m];
    end
  end

  qrx_sram_256x128 u_key0 (
    .clk          (clk),
    .chip_enable  (sram_chip_enable[0]),
    .write_enable (sram_write_enable[0]),
    .address      (sram_port_address[0]),
    .write_data   (write_key[0]),
    .read_data    (key_read_data[0])
  );

  qrx_sram_256x128 u_key1 (
    .clk          (clk),
    .chip_enable  (sram_chip_enable[1]),
    .write_enable (sram_write_enable[1]),
    .address      (sram_port_address[1]),
    .write_data   (write_key[1]),
    .read_data    (key_read_data[1])
  );

  qrx_sram_256x64 u_res0 (
    .clk          (clk),
    .chip_enable  (sram_chip_enable[2]),
    .write_enable (sram_write_enable[2]),
    .address      (sram_port_address[2]),
    .write_data   (write_result[0]),
    .read_data    (result_read_data[0])
  );

  qrx_sram_256x64 u_res1 (
    .clk          (clk),
    .chip_enable  (sram_chip_enable[3]),
    .write_enable (sram_write_enable[3]),
    .address      (sram_port_address[3]),
    .write_data   (write_result[1]),
    .read_data    (result_read_data[1])
  );

  // READ DATA REGISTERS
  // Read data is valid only in the cycle after the read, so both registers
  // load then whether or not the pipe advances. Lookups and the engine keep
  // separate copies because an engine read can fall between a lookup's read
  // and its compare.
  logic lookup_read_done;
  logic engine_read_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_read_done <= 1'b0;
      engine_read_done <= 1'b0;
    end
    else begin
      lookup_read_done <= advance && stage1_read;
      engine_read_done <= advance && stage1_engine_read;
    end
  end

  logic              lookup_data_clk;
  logic              engine_data_clk;
  logic [1:0][127:0] lookup_key;
  logic [1:0][63:0]  lookup_result;

  qrx_clock_gate u_lookup_data_gate (
    .clk         (clk),
    .enable      (lookup_read_done || !rst_n),
    .scan_en     (scan_en),
    .gated_clk   (lookup_data_clk)
  );

  qrx_clock_gate u_engine_data_gate (
    .clk         (clk),
    .enable      (engine_read_done || !rst_n),
    .scan_en     (scan_en),
    .gated_clk   (engine_data_clk)
  );

  always_ff @(posedge lookup_data_clk) begin
    lookup_key    <= key_read_data;
    lookup_result <= result_read_data;
  end

  always_ff @(posedge engine_data_clk) begin
    engine_key    <= key_read_data;
    engine_result <= result_read_data;
  end

  // STASH AND IN-FLIGHT COMPARE
  // Compared in the address cycle, so that they and the tables are seen as
  // of the same clock edge.
  logic [4:0]  near_match;
  logic        near_hit;
  logic [23:0] near_result;

  always_comb begin
    near_result = '0;
    for (int i = 0; i < 4; i++) begin
      near_match[i] = stash_valid[i] && stash_cid[i] == stage1_cid;
    end
    near_match[4] = inflight_valid && inflight_cid == stage1_cid;
    for (int i = 0; i < 4; i++) begin
      near_result |= near_match[i] ? stash_result[i] : '0;
    end
    near_result |= near_match[4] ? inflight_result : '0;
    near_hit = stage1_ok && near_match != '0;
  end

  // SECOND AND THIRD STAGES
  // A second lookup reaches the second stage no sooner than two advancing
  // cycles later, so its payload is still valid at the compare.
  logic        stage2_lookup;
  logic        stage2_read;
  logic        stage3_lookup;
  logic        stage3_read;
  logic        stage2_clk;
  logic [63:0] stage2_cid;
  logic        stage2_near_hit;
  logic [23:0] stage2_near_result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_lookup <= 1'b0;
      stage2_read   <= 1'b0;
      stage3_lookup <= 1'b0;
      stage3_read   <= 1'b0;
    end
    else if (advance) begin
      stage2_lookup <= stage1_lookup;
      stage2_read   <= stage1_read;
      stage3_lookup <= stage2_lookup;
      stage3_read   <= stage2_read;
    end
  end

  qrx_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      ((advance && stage1_lookup) || !rst_n),
    .scan_en     (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    if (!rst_n) begin
      stage2_near_hit <= 1'b0;
    end
    else begin
      stage2_near_hit <= near_hit;
    end
  end

  always_ff @(posedge stage2_clk) begin
    stage2_cid         <= stage1_cid;
    stage2_near_result <= near_result;
  end

  // TABLE COMPARE AND SELECT
  logic [1:0][1:0] slot_match;
  logic            compare_hit;
  logic [23:0]     compare_result;

  always_comb begin
    compare_result = stage2_near_hit ? stage2_near_result : '0;
    for (int t = 0; t < 2; t++) begin
      for (int k = 0; k < 2; k++) begin
        slot_match[t][k] = stage3_read
                        && lookup_result[t][32*k+24]
                        && lookup_key[t][64*k +: 64] == stage2_cid;
        compare_result |= slot_match[t][k] ? lookup_result[t][32*k +: 24] : '0;
      end
    end
    compare_hit = stage3_lookup && (stage2_near_hit || slot_match != '0);
  end

  // RESULT STAGES
  logic        stage4_valid;
  logic        stage4_hit;
  logic [23:0] stage4_result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid  <= 1'b0;
      stage4_hit    <= 1'b0;
      stage4_result <= '0;
      result_valid  <= 1'b0;
      result_hit    <= 1'b0;
      result_handle <= '0;
      result_queue  <= '0;
    end
    else if (advance) begin
      stage4_valid  <= stage3_lookup;
      stage4_hit    <= compare_hit;
      stage4_result <= compare_hit ? compare_result : '0;
      result_valid  <= stage4_valid;
      result_hit    <= stage4_hit;
      result_handle <= stage4_result[15:0];
      result_queue  <= stage4_result[23:16];
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n)
    advance && lookup_valid |-> !stage1_lookup);
  assert property (@(posedge clk) disable iff (!rst_n)
    stage3_lookup |-> $onehot0({slot_match, stage2_near_hit}));

endmodule
