// Completion records of hit datagrams, grouped into batches per connection handle.
module qrx_batcher #(
  parameter int BATCH_SLOTS = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         advance,
  input  logic         scan_en,
  input  logic [15:0]  batch_timeout,

  input  logic         beat_valid,          // beat in the record stage
  input  logic         beat_last,
  input  logic         beat_hit,
  input  logic [15:0]  beat_handle,
  input  logic [7:0]   beat_queue,
  input  logic [63:0]  beat_record,

  output logic         record_valid,        // last beat in the action stage
  output logic         record_hit,

  output logic         close_valid,         // a batch closed in this cycle
  output logic [2:0]   close_reason,

  output logic         desc_push,           // descriptor beat, when advance is high
  output logic [127:0] desc_data,
  output logic         desc_last
);

  import qrx_pkg::*;

  logic gated_clk;

  qrx_clock_gate u_gate (
    .clk       (clk),
    .enable    (advance | reset),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // OPEN BATCHES
  logic        slot_valid  [BATCH_SLOTS];
  logic [15:0] slot_handle [BATCH_SLOTS];
  logic [7:0]  slot_queue  [BATCH_SLOTS];
  logic [4:0]  slot_count  [BATCH_SLOTS];
  logic [6:0]  slot_head   [BATCH_SLOTS];
  logic [6:0]  slot_tail   [BATCH_SLOTS];
  logic [15:0] slot_age    [BATCH_SLOTS];
  logic        older       [BATCH_SLOTS][BATCH_SLOTS];   // row opened before column

  // MATCH STAGE
  logic                   match_valid;
  logic                   match_hit;
  logic [15:0]            match_handle;
  logic [7:0]             match_queue;
  logic [63:0]            match_record;
  logic [BATCH_SLOTS-1:0] match_slot;

  assign record_valid = match_valid;
  assign record_hit   = match_hit;

  // FREE RECORDS
  logic [RECORDS-1:0] free;
  logic [6:0]         spare_record;        // lowest free record, taken by the next allocation
  logic [RECORDS-1:0] spare_select;        // the same record one-hot, for the wide decodes
  logic               allocate;
  logic               release_valid;       // record read in the previous cycle goes back
  logic [6:0]         release_record;
  logic [RECORDS-1:0] free_next;

  always_comb begin
    free_next = free;
    if (allocate) begin
      free_next = free_next & ~spare_select;
    end
    if (release_valid) begin
      free_next[release_record] = 1'b1;
    end
  end

  logic [6:0]         lowest_free;
  logic [RECORDS-1:0] lowest_select;

  always_comb begin
    lowest_select = free_next & ~(free_next - 1'b1);
    lowest_free   = '0;
    for (int i = 0; i < RECORDS; i++) begin
      lowest_free = lowest_free | (7'(i) & {7{lowest_select[i]}});
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      free         <= '1;
      spare_record <= '0;
      spare_select <= 128'd1;
    end else begin
      free         <= free_next;
      spare_record <= lowest_free;
      spare_select <= lowest_select;
    end
  end

  // SLOT CHOICE FOR A NEW RECORD
  logic                   append;
  logic                   open_new;
  logic [BATCH_SLOTS-1:0] oldest;
  logic [BATCH_SLOTS-1:0] vacant;
  logic [BATCH_SLOTS-1:0] first_vacant;
  logic                   any_vacant;
  logic [BATCH_SLOTS-1:0] target;
  logic                   target_full;     // the batch reaches the record cap with this record
  logic [6:0]             target_tail;
  logic [6:0]             append_tail;     // tail of the matched batch, from the match alone
  logic [6:0]             target_head;
  logic [4:0]             target_count;
  logic [15:0]            target_handle;
  logic [7:0]             target_queue;

  always_comb begin
    for (int i = 0; i < BATCH_SLOTS; i++) begin
      vacant[i] = ~slot_valid[i];
      oldest[i] = slot_valid[i];
      for (int j = 0; j < BATCH_SLOTS; j++) begin
        if (j != i && slot_valid[j] && !older[i][j]) begin
          oldest[i] = 1'b0;
        end
      end
    end
    first_vacant = vacant & ~(vacant - 1'b1);
    any_vacant   = vacant != '0;

    append   = match_valid & match_hit & (match_slot != '0);
    open_new = match_valid & match_hit & (match_slot == '0);

    if (match_slot != '0) begin
      target = match_slot;
    end else if (any_vacant) begin
      target = first_vacant;
    end else begin
      target = oldest;
    end

    target_tail   = '0;
    target_head   = '0;
    target_count  = '0;
    target_handle = '0;
    target_queue  = '0;
    for (int i = 0; i < BATCH_SLOTS; i++) begin
      if (target[i]) begin
        target_tail   = target_tail   | slot_tail[i];
        target_head   = target_head   | slot_head[i];
        target_count  = target_count  | slot_count[i];
        target_handle = target_handle | slot_handle[i];
        target_queue  = target_queue  | slot_queue[i];
      end
    end
    target_full = append & (target_count == 5'(RECORD_CAP - 1));

    append_tail = '0;
    for (int i = 0; i < BATCH_SLOTS; i++) begin
      append_tail = append_tail | (slot_tail[i] & {7{match_slot[i]}});
    end
  end

  // CLOSE CHOICE
  // A record forces a close at the cap or on eviction. Timeout and low free list close a
  // batch only in a cycle without a record in the action stage and with no close waiting.
  logic [15:0]            open_records;
  logic                   waiting_empty;
  logic                   low;
  logic [BATCH_SLOTS-1:0] expired;
  logic [BATCH_SLOTS-1:0] first_expired;
  logic                   evict;
  logic                   close_now;
  logic [BATCH_SLOTS-1:0] close_slot;
  logic [2:0]             close_why;

  always_comb begin
    for (int i = 0; i < BATCH_SLOTS; i++) begin
      expired[i] = slot_valid[i] & (batch_timeout != 16'd0) & (slot_age[i] >= batch_timeout);
    end
    first_expired = expired & ~(expired - 1'b1);

    low   = open_records > 16'(RECORDS - FREE_LOW);
    evict = open_new & ~any_vacant;

    close_now  = 1'b0;
    close_slot = '0;
    close_why  = CLOSE_CAP;
    if (target_full) begin
      close_now  = 1'b1;
      close_slot = target;
      close_why  = CLOSE_CAP;
    end else if (evict) begin
      close_now  = 1'b1;
      close_slot = target;
      close_why  = CLOSE_EVICTED;
    end else if (!match_valid && waiting_empty && low && oldest != '0) begin
      close_now  = 1'b1;
      close_slot = oldest;
      close_why  = CLOSE_LOW;
    end else if (!match_valid && waiting_empty && expired != '0) begin
      close_now  = 1'b1;
      close_slot = first_expired;
      close_why  = CLOSE_TIMEOUT;
    end
  end

  assign close_valid  = close_now;
  assign close_reason = close_why;

  logic [6:0]  closing_head;
  logic [6:0]  closing_tail;
  logic [4:0]  closing_count;
  logic [15:0] closing_handle;
  logic [7:0]  closing_queue;

  always_comb begin
    closing_head   = '0;
    closing_tail   = '0;
    closing_count  = '0;
    closing_handle = '0;
    closing_queue  = '0;
    for (int i = 0; i < BATCH_SLOTS; i++) begin
      if (close_slot[i]) begin
        closing_head   = closing_head   | slot_head[i];
        closing_tail   = closing_tail   | slot_tail[i];
        closing_count  = closing_count  | slot_count[i];
        closing_handle = closing_handle | slot_handle[i];
        closing_queue  = closing_queue  | slot_queue[i];
      end
    end
    if (target_full) begin
      closing_tail  = spare_record;
      closing_count = 5'(RECORD_CAP);
    end
  end

  // MATCH FOR THE NEXT RECORD
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      match_valid  <= 1'b0;
      match_hit    <= 1'b0;
      match_handle <= '0;
      match_queue  <= '0;
      match_record <= '0;
      match_slot   <= '0;
    end else begin
      match_valid  <= beat_valid & beat_last;
      match_hit    <= beat_hit;
      match_handle <= beat_handle;
      match_queue  <= beat_queue;
      match_record <= beat_record;
      // Two records can follow each other, so the match is taken against the slots as the
      // record ahead of this one leaves them.
      for (int i = 0; i < BATCH_SLOTS; i++) begin
        if (open_new && target[i]) begin
          match_slot[i] <= match_handle == beat_handle;
        end else begin
          match_slot[i] <= slot_valid[i] & ~close_slot[i] & (slot_handle[i] == beat_handle);
        end
      end
    end
  end

  // SLOT UPDATE
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      for (int i = 0; i < BATCH_SLOTS; i++) begin
        slot_valid[i]  <= 1'b0;
        slot_handle[i] <= '0;
        slot_queue[i]  <= '0;
        slot_count[i]  <= '0;
        slot_head[i]   <= '0;
        slot_tail[i]   <= '0;
        slot_age[i]    <= '0;
        for (int j = 0; j < BATCH_SLOTS; j++) begin
          older[i][j] <= 1'b0;
        end
      end
      open_records <= '0;
    end else begin
      for (int i = 0; i < BATCH_SLOTS; i++) begin
        if (slot_valid[i] && slot_age[i] != 16'hffff) begin
          slot_age[i] <= slot_age[i] + 16'd1;
        end
        if (close_slot[i]) begin
          slot_valid[i] <= 1'b0;
        end
        if (append && target[i] && !target_full) begin
          slot_tail[i]  <= spare_record;
          slot_count[i] <= slot_count[i] + 5'd1;
        end
        if (open_new && target[i]) begin
          slot_valid[i]  <= 1'b1;
          slot_handle[i] <= match_handle;
          slot_queue[i]  <= match_queue;
          slot_count[i]  <= 5'd1;
          slot_head[i]   <= spare_record;
          slot_tail[i]   <= spare_record;
          slot_age[i]    <= '0;
          for (int j = 0; j < BATCH_SLOTS; j++) begin
            if (j != i) begin
              older[i][j] <= 1'b0;
              older[j][i] <= 1'b1;
            end
          end
        end
      end
      open_records <= open_records
                      + {15'd0, (append | open_new)}
                      - (close_now ? {11'd0, closing_count} : 16'd0);
    end
  end

  // CLOSE ACTION
  // A closed batch joins the readout chain behind a header word, written in a later cycle
  // without a record write. Records come at most two in a row, so at most three closes wait.
  localparam int CLOSE_BITS = 7 + 7 + 5 + 16 + 8 + 2;
  localparam int WAIT_DEPTH = 4;

  logic [CLOSE_BITS-1:0] waiting [WAIT_DEPTH];
  logic [2:0]            waiting_count;
  logic                  closing;        // header written in this cycle
  logic [6:0]            closed_head;
  logic [6:0]            closed_tail;
  logic [4:0]            closed_count;
  logic [15:0]           closed_handle;
  logic [7:0]            closed_queue;
  logic [1:0]            closed_reason;

  assign waiting_empty = waiting_count == 3'd0;
  assign closing       = ~waiting_empty & ~append & ~open_new;
  assign {closed_head, closed_tail, closed_count, closed_handle, closed_queue, closed_reason} = waiting[0];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      for (int i = 0; i < WAIT_DEPTH; i++) begin
        waiting[i] <= '0;
      end
      waiting_count <= '0;
    end else begin
      if (closing) begin
        for (int i = 0; i < WAIT_DEPTH - 1; i++) begin
          waiting[i] <= waiting[i+1];
        end
      end
      if (close_now) begin
        waiting[waiting_count[1:0]] <= {closing_head, closing_tail, closing_count, closing_handle,
                                        closing_queue, close_why[1:0]};
      end
      waiting_count <= waiting_count + {2'd0, close_now} - {2'd0, closing};
    end
  end

  assign allocate = append | open_new | closing;

  // RECORD LINKS
  logic [6:0] next_record [RECORDS];
  logic [6:0] chain_head;
  logic [6:0] chain_tail;
  logic [7:0] chain_words;
  logic       read_now;
  logic       chain_after_read;     // words left in the chain once this read is done

  assign chain_after_read = (chain_words - {7'd0, read_now}) != 8'd0;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      for (int i = 0; i < RECORDS; i++) begin
        next_record[i] <= '0;
      end
    end else begin
      for (int i = 0; i < RECORDS; i++) begin
        if (append && append_tail == 7'(i)) begin
          next_record[i] <= spare_record;
        end else if (closing && chain_after_read && chain_tail == 7'(i)) begin
          next_record[i] <= spare_record;
        end else if (closing && spare_select[i]) begin
          next_record[i] <= closed_head;
        end
      end
    end
  end

  // RECORD MEMORY
  logic        write_enable;
  logic [63:0] write_data;
  logic [63:0] read_data;

  assign write_enable = advance & (append | open_new | closing);
  assign write_data   = closing ? {33'd0, closed_reason, closed_count, closed_queue, closed_handle}
                                : match_record;

  qrx_regfile_128x64 u_rec (
    .clk           (clk),
    .read_enable   (read_now),
    .read_address  (chain_head),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (spare_record),
    .write_data    (write_data)
  );

  // READOUT
  // Read data is caught in the cycle after the read whether or not the pipe advances, and
  // waits in a two-word buffer for the descriptor assembly. A read is issued only when the
  // buffer has room for it.
  logic        read_pending;        // a read was issued in the previous cycle
  logic [63:0] caught [2];
  logic [1:0]  caught_count;
  logic        take;                // the assembly takes a word in this cycle

  assign take     = advance & (caught_count != 2'd0);
  assign read_now = advance & (chain_words != 8'd0) &
                    (({1'b0, caught_count} - {2'd0, take} + {2'd0, read_pending}) <= 3'd1);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      chain_head     <= '0;
      chain_tail     <= '0;
      chain_words    <= '0;
      release_valid  <= 1'b0;
      release_record <= '0;
    end else begin
      release_valid  <= read_now;
      release_record <= chain_head;
      if (closing && !chain_after_read) begin
        chain_head <= spare_record;
      end else if (read_now) begin
        chain_head <= next_record[chain_head];
      end
      if (closing) begin
        chain_tail <= closed_tail;
      end
      chain_words <= chain_words - {7'd0, read_now} + (closing ? {3'd0, closed_count} + 8'd1 : 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      caught[0]    <= '0;
      caught[1]    <= '0;
      caught_count <= '0;
    end else begin
      read_pending <= read_now;
      if (take && caught_count == 2'd2) begin
        caught[0] <= caught[1];
      end else if (read_pending && (caught_count == 2'd0 || (caught_count == 2'd1 && take))) begin
        caught[0] <= read_data;
      end
      if (read_pending && ((caught_count == 2'd2) || (caught_count == 2'd1 && !take))) begin
        caught[1] <= read_data;
      end
      caught_count <= caught_count + {1'b0, read_pending} - {1'b0, take};
    end
  end

  // DESCRIPTOR ASSEMBLY
  logic        in_batch;            // the header of the current batch has been taken
  logic [4:0]  records_left;
  logic [4:0]  record_index;
  logic [15:0] batch_handle;
  logic [7:0]  batch_queue;
  logic [4:0]  batch_count;
  logic [1:0]  batch_reason;
  logic [15:0] batch_sequence;
  logic [63:0] held_record;
  logic [63:0] word;

  assign word = caught[0];

  always_comb begin
    desc_push = 1'b0;
    desc_data = '0;
    desc_last = 1'b0;
    if (take && in_batch) begin
      desc_last = records_left == 5'd1;
      if (record_index == 5'd0) begin
        desc_push = 1'b1;
        desc_data = {16'd0, batch_sequence, 1'b0, batch_reason, batch_count, batch_queue, batch_handle, word};
      end else if (record_index[0]) begin
        desc_push = records_left == 5'd1;
        desc_data = {64'd0, word};
      end else begin
        desc_push = 1'b1;
        desc_data = {word, held_record};
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      in_batch       <= 1'b0;
      records_left   <= '0;
      record_index   <= '0;
      batch_handle   <= '0;
      batch_queue    <= '0;
      batch_count    <= '0;
      batch_reason   <= '0;
      batch_sequence <= '0;
      held_record    <= '0;
    end else if (take) begin
      if (!in_batch) begin
        in_batch     <= 1'b1;
        batch_handle <= word[15:0];
        batch_queue  <= word[23:16];
        batch_count  <= word[28:24];
        batch_reason <= word[30:29];
        records_left <= word[28:24];
        record_index <= '0;
      end else begin
        records_left <= records_left - 5'd1;
        record_index <= record_index + 5'd1;
        held_record  <= word;
        if (records_left == 5'd1) begin
          in_batch       <= 1'b0;
          batch_sequence <= batch_sequence + 16'd1;
        end
      end
    end
  end

endmodule
