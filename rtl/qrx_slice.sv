// Slice of one pipe: command register, miss queue, counters and register-bus stage.
module qrx_slice
  import qrx_pkg::*;
#(
  parameter int PIPE         = 0,
  parameter int MISS_DEPTH   = 4,
  parameter int LINK_CREDITS = 2            // entries of the pipe's queue in the north strip
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  // commands
  input  logic                 issue_valid,
  input  logic [CMD_BITS-1:0]  issue_data,
  output logic                 credit_return,
  output logic                 pipe_cmd_valid,
  output logic [3:0]           pipe_cmd_opcode,
  output logic [87:0]          pipe_cmd_data,
  input  logic                 pipe_cmd_credit,

  // misses
  input  logic                 pipe_miss_valid,
  input  logic [MISS_BITS-1:0] pipe_miss_data,
  output logic                 link_valid,
  output logic                 link_last,     // second half of the record
  output logic [MISS_HALF-1:0] link_data,
  input  logic                 link_credit,

  // events
  input  logic                 evt_datagram,
  input  logic [15:0]          evt_bytes,
  input  logic [7:0]           evt_packets,
  input  logic                 evt_hit,
  input  logic                 evt_miss,
  input  logic                 evt_malformed,
  input  logic [3:0]           evt_close,
  input  logic                 evt_descriptor,
  input  logic [OUTCOMES-1:0]  evt_cmd,

  // register requests, fields held by the hub
  input  logic                 req_valid,
  input  logic                 req_write,
  input  logic [15:0]          req_addr,
  input  logic [15:0]          req_wdata,
  input  logic                 req_tag,

  // register responses, chained toward the hub
  input  logic                 chain_in_all,
  input  logic                 chain_in_any,
  input  logic                 chain_in_hit,
  input  logic [31:0]          chain_in_rdata,
  output logic                 chain_all,
  output logic                 chain_any,
  output logic                 chain_hit,
  output logic [31:0]          chain_rdata,

  // pipe registers
  output logic                 pipe_reg_valid,
  output logic                 pipe_reg_write,
  output logic [1:0]           pipe_reg_addr,
  output logic [15:0]          pipe_reg_wdata,
  input  logic                 pipe_reg_rvalid,
  input  logic [31:0]          pipe_reg_rdata
);

  localparam int LW = $clog2(LINK_CREDITS + 1);

  // COMMAND REGISTER
  // The data register holds the complement, so that it takes the hub's
  // inverted output and drives the pipe from its own, without inverters.
  logic [CMD_BITS-1:0] cmd_complement;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pipe_cmd_valid <= 1'b0;
      credit_return  <= 1'b0;
    end
    else begin
      pipe_cmd_valid <= issue_valid;
      credit_return  <= pipe_cmd_credit;
    end
    cmd_complement <= ~issue_data;
  end

  assign {pipe_cmd_opcode, pipe_cmd_data} = ~cmd_complement;

  // MISS QUEUE
  logic                 miss_push;
  logic                 miss_full;
  logic                 miss_dropped;
  logic                 head_valid;
  logic [MISS_BITS-1:0] head_data;
  logic                 link_start;
  logic                 link_second;
  logic [LW-1:0]        link_credits;

  assign miss_push    = pipe_miss_valid && reset_n;
  assign miss_dropped = miss_push && miss_full;

  qrx_shift_fifo #(
    .WIDTH (MISS_BITS),
    .DEPTH (MISS_DEPTH)
  ) u_miss_fifo (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .push       (miss_push),
    .push_data  (miss_push ? pipe_miss_data : '0),
    .full       (miss_full),
    .pop        (link_second),
    .head_valid (head_valid),
    .head_data  (head_data)
  );

  // MISS LINK
  // A record goes out in two beats, upper half first, from the head entry.
  // It takes its credit with the first beat, and the second beat always
  // follows in the next cycle, when the record leaves the queue. Each beat
  // leaves from the link register, so the wire to the next stage has the
  // whole cycle.
  assign link_start = head_valid && !link_second && link_credits != '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_second  <= 1'b0;
      link_credits <= LW'(LINK_CREDITS);
      link_valid   <= 1'b0;
      link_last    <= 1'b0;
    end
    else begin
      link_second  <= link_start;
      link_credits <= link_credits - LW'(link_start) + LW'(link_credit);
      link_valid   <= link_start || link_second;
      link_last    <= link_second;
    end
    link_data <= link_second ? head_data[MISS_HALF-1:0] : head_data[MISS_BITS-1:MISS_HALF];
  end

  // EVENT REGISTERS
  // The pipe's north-edge outputs are budgeted for a register right across
  // the channel, so every event is registered before it is counted.
  logic                 event_datagram;
  logic [15:0]          event_bytes;
  logic [7:0]           event_packets;
  logic                 event_hit;
  logic                 event_miss;
  logic                 event_malformed;
  logic                 event_dropped;
  logic [3:0]           event_close;
  logic                 event_descriptor;
  logic [OUTCOMES-1:0]  event_cmd;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_datagram   <= 1'b0;
      event_bytes      <= '0;
      event_packets    <= '0;
      event_hit        <= 1'b0;
      event_miss       <= 1'b0;
      event_malformed  <= 1'b0;
      event_dropped    <= 1'b0;
      event_close      <= '0;
      event_descriptor <= 1'b0;
      event_cmd        <= '0;
    end
    else begin
      event_datagram   <= evt_datagram;
      event_bytes      <= evt_bytes;
      event_packets    <= evt_packets;
      event_hit        <= evt_hit;
      event_miss       <= evt_miss;
      event_malformed  <= evt_malformed;
      event_dropped    <= miss_dropped;
      event_close      <= evt_close;
      event_descriptor <= evt_descriptor;
      event_cmd        <= evt_cmd;
    end
  end

  // COUNTERS
  logic [4:0]  read_index;
  logic [31:0] read_value;

  qrx_counters u_counters (
    .clk            (clk),
    .reset_n        (reset_n),
    .evt_datagram   (event_datagram),
    .evt_bytes      (event_bytes),
    .evt_packets    (event_packets),
    .evt_hit        (event_hit),
    .evt_miss       (event_miss),
    .evt_malformed  (event_malformed),
    .evt_dropped    (event_dropped),
    .evt_close      (event_close),
    .evt_descriptor (event_descriptor),
    .evt_cmd        (event_cmd),
    .read_index     (read_index),
    .read_value     (read_value)
  );

  // ADDRESS DECODE
  localparam logic [15:0] COUNTER_BASE = 16'h1000 + 16'(PIPE) * 16'h0100;
  localparam logic [15:0] ENTRIES_ADDR = 16'h2000 + 16'(PIPE) * 16'h0100;
  localparam logic [15:0] STASH_ADDR   = ENTRIES_ADDR + 16'h0001;
  localparam logic [15:0] TIMEOUT_ADDR = 16'h0002;

  logic is_counter;
  logic is_entries;
  logic is_stash;
  logic is_timeout;

  // Every pipe takes a batch_timeout write, and pipe 0 alone answers a read.
  assign is_counter = req_addr[15:8] == COUNTER_BASE[15:8] && req_addr[7:0] < 8'(COUNTERS);
  assign is_entries = req_addr == ENTRIES_ADDR;
  assign is_stash   = req_addr == STASH_ADDR;
  assign is_timeout = req_addr == TIMEOUT_ADDR && (req_write || PIPE == 0);

  // REGISTER STAGE
  // A slice answers every request once: at once for an address that needs
  // neither its pipe nor a counter value, otherwise when the pipe responds
  // or the counter comes round.
  typedef enum logic [1:0] {
    REG_IDLE,
    REG_PIPE,
    REG_COUNTER
  } reg_state_t;

  reg_state_t  reg_state;
  reg_state_t  reg_next;
  logic        request;
  logic        answer;
  logic        answer_hit;
  logic [31:0] answer_rdata;
  logic        own_tag;

  always_comb begin
    reg_next     = reg_state;
    answer       = 1'b0;
    answer_hit   = 1'b0;
    answer_rdata = '0;

    case (reg_state)
      REG_IDLE: begin
        if (request) begin
          if (is_entries || is_stash || is_timeout) begin
            reg_next = REG_PIPE;
          end
          else if (is_counter && !req_write) begin
            reg_next = REG_COUNTER;
          end
          else begin
            answer     = 1'b1;
            answer_hit = is_counter;
          end
        end
      end

      REG_PIPE: begin
        if (pipe_reg_rvalid) begin
          answer       = 1'b1;
          answer_hit   = 1'b1;
          answer_rdata = pipe_reg_rdata;
          reg_next     = REG_IDLE;
        end
      end

      REG_COUNTER: begin
        if (read_index == req_addr[4:0]) begin
          answer       = 1'b1;
          answer_hit   = 1'b1;
          answer_rdata = read_value;
          reg_next     = REG_IDLE;
        end
      end

      default: begin
        reg_next = REG_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request        <= 1'b0;
      reg_state      <= REG_IDLE;
      pipe_reg_valid <= 1'b0;
      pipe_reg_addr  <= 2'd0;
      own_tag        <= 1'b0;
    end
    else begin
      request        <= req_valid;
      reg_state      <= reg_next;
      pipe_reg_valid <= 1'b0;

      if (reg_state == REG_IDLE && reg_next == REG_PIPE) begin
        pipe_reg_valid <= 1'b1;
        pipe_reg_addr  <= is_timeout ? 2'd0 : is_entries ? 2'd1 : 2'd2;
      end

      if (answer) begin
        own_tag <= req_tag;
      end
    end
  end

  // The hub holds these fields through the access, so they are copied every cycle.
  always_ff @(posedge clk) begin
    pipe_reg_write <= req_write;
    pipe_reg_wdata <= req_wdata;
  end

  // RESPONSE CHAIN
  // Each stage adds this slice's part to the word from the slice further
  // out, so the hub sees the outer slices some cycles late. The tag is a
  // level, and a word shows a slice's new tag only once that slice has
  // answered. The master starts the next access only after every new tag
  // has reached it, and the stages load every cycle, so no older word is
  // left behind to end an access early. The hit and the data go out once,
  // as a pulse one cycle ahead of the new tag, and the hub collects them.
  // No reset: the slice's own part is zero during reset, and the chain then
  // clears within its length.
  always_ff @(posedge clk) begin
    chain_all   <= own_tag && chain_in_all;
    chain_any   <= own_tag || chain_in_any;
    chain_hit   <= (answer && answer_hit) || chain_in_hit;
    chain_rdata <= answer_rdata | chain_in_rdata;
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!reset_n) link_credits <= LW'(LINK_CREDITS));
  assert property (@(posedge clk) disable iff (!reset_n) link_second |-> head_valid);
  assert property (@(posedge clk) disable iff (!reset_n) link_valid && !link_last |=> link_valid && link_last);
  assert property (@(posedge clk) disable iff (!reset_n) !(answer && answer_hit) |-> answer_rdata == '0);
  assert property (@(posedge clk) disable iff (!reset_n) chain_all |-> chain_any);
  assert property (@(posedge clk) disable iff (!reset_n) !chain_hit |-> chain_rdata == '0);

endmodule
