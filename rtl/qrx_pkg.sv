// Encodings shared by the pipe and the top.
package qrx_pkg;

  // COMMAND OPCODES
  localparam logic [3:0] OP_INSTALL   = 4'd1;
  localparam logic [3:0] OP_REMOVE    = 4'd2;
  localparam logic [3:0] OP_STAGE_KEY = 4'd3;
  localparam logic [3:0] OP_LOAD_KEYS = 4'd4;

  // HASH KEYS
  localparam int          KEY_BITS = 71;
  localparam logic [70:0] KEY0_RESET = 71'h5A_C3F0_9E27_B14D_6E85;
  localparam logic [70:0] KEY1_RESET = 71'h33_8D1E_F64A_97C2_05BB;

  // COMMAND OUTCOMES (evt_cmd bit)
  localparam int OUT_INSTALLED  = 0;
  localparam int OUT_UPDATED    = 1;
  localparam int OUT_STASHED    = 2;
  localparam int OUT_REJECTED   = 3;
  localparam int OUT_REMOVED    = 4;
  localparam int OUT_NOT_FOUND  = 5;
  localparam int OUT_KEY_LOADED = 6;
  localparam int OUT_KEY_REFUSE = 7;
  localparam int OUT_INVALID    = 8;
  localparam int OUTCOMES       = 9;

  // BATCH CLOSE REASONS
  localparam logic [2:0] CLOSE_CAP     = 3'd0;
  localparam logic [2:0] CLOSE_TIMEOUT = 3'd1;
  localparam logic [2:0] CLOSE_EVICTED = 3'd2;
  localparam logic [2:0] CLOSE_LOW     = 3'd3;

  // SIZES
  localparam int CMD_DEPTH     = 4;
  localparam int MISS_BITS     = 98;
  localparam int MISS_HALF     = 49;        // miss record bits per link beat
  localparam int CMD_BITS      = 92;        // opcode and operands, without the reserved bits
  localparam int RECORD_CAP    = 16;
  localparam int RECORDS       = 128;
  localparam int FREE_LOW      = 8;
  localparam int LATENCY       = 12;
  localparam int PIPE_CHAINS   = 10;
  localparam int COUNTERS      = 21;

endpackage
