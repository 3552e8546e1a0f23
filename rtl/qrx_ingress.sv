// Datagram input register at the west pins and its two-entry skid.
module qrx_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         advance,

  input  logic [127:0] in_tdata,
  input  logic [15:0]  in_tkeep,
  input  logic         in_tlast,
  input  logic         in_tvalid,
  output logic         in_tready,

  output logic         head_valid,   // beat taken by stage 1 when advance is high
  output logic [127:0] head_data,
  output logic [15:0]  head_keep,
  output logic         head_last,
  output logic         head_first
);

  localparam int BEAT_BITS = 128 + 16 + 1;

  // PIN REGISTER
  logic                 pin_valid;
  logic [BEAT_BITS-1:0] pin_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_valid <= 1'b0;
      pin_beat  <= '0;
    end else begin
      pin_valid <= in_tvalid & in_tready;
      pin_beat  <= {in_tlast, in_tkeep, in_tdata};
    end
  end

  // SKID
  logic                 take;              // stage 1 takes the head in this cycle
  logic [BEAT_BITS-1:0] skid_beat [2];
  logic [1:0]           skid_count;
  logic [1:0]           skid_count_next;
  logic                 push;
  logic                 pop;

  assign pop  = take & (skid_count != 2'd0);
  assign push = pin_valid & ((skid_count != 2'd0) | ~take);

  always_comb begin
    skid_count_next = skid_count;
    if (push & ~pop) begin
      skid_count_next = skid_count + 2'd1;
    end else if (pop & ~push) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count   <= 2'd0;
      skid_beat[0] <= '0;
      skid_beat[1] <= '0;
    end else begin
      skid_count <= skid_count_next;
      if (pop) begin
        skid_beat[0] <= (push & (skid_count == 2'd1)) ? pin_beat : skid_beat[1];
      end else if (push & (skid_count == 2'd0)) begin
        skid_beat[0] <= pin_beat;
      end
      if (push & ((skid_count == 2'd2) | ((skid_count == 2'd1) & ~pop))) begin
        skid_beat[1] <= pin_beat;
      end
    end
  end

  // HEAD OF LINE
  // Beats that waited in the skid can leave back to back, so a datagram start that follows
  // a one-beat datagram is held for one advancing cycle, keeping datagram starts two cycles
  // apart inside the pipe as well.
  logic [BEAT_BITS-1:0] head_beat;
  logic                 ready_beat;
  logic                 expect_first;      // the next beat to leave starts a datagram
  logic                 after_single;      // the beat that left last was a one-beat datagram

  assign ready_beat = (skid_count != 2'd0) | pin_valid;
  assign head_beat  = (skid_count != 2'd0) ? skid_beat[0] : pin_beat;
  assign head_valid = ready_beat & ~(after_single & expect_first);
  assign head_data  = head_beat[127:0];
  assign head_keep  = head_beat[143:128];
  assign head_last  = head_beat[144];
  assign head_first = expect_first;
  assign take       = advance & head_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      expect_first <= 1'b1;
      after_single <= 1'b0;
    end else if (advance) begin
      if (head_valid) begin
        expect_first <= head_last;
      end
      after_single <= head_valid & head_last & expect_first;
    end
  end

  // READY
  // A beat accepted now may still land in the skid, so ready is granted only while the skid
  // can take both it and the next one. After a one-beat datagram ready drops for a cycle;
  // whether the beat on the pins starts a datagram follows from the beat in the pin register.
  logic pin_first;      // first flag of the beat that follows the pin register
  logic tail_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_first <= 1'b1;
    end else if (pin_valid) begin
      tail_first <= pin_beat[144];
    end
  end

  assign pin_first = pin_valid ? pin_beat[144] : tail_first;

  logic room;
  logic single_beat;

  assign room        = ({1'b0, skid_count_next} + {2'b00, in_tready}) <= 3'd1;
  assign single_beat = in_tvalid & in_tready & in_tlast & pin_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_tready <= 1'b0;
    end else begin
      in_tready <= room & ~single_beat;
    end
  end

endmodule
