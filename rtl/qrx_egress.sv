// Payload and descriptor outputs at the east pins.
module qrx_egress (
  input  logic         clk,
  input  logic         reset,

  input  logic         payload_push,
  input  logic [127:0] payload_data,
  input  logic [15:0]  payload_keep,
  input  logic         payload_last,
  input  logic [31:0]  payload_user,

  output logic [127:0] out_tdata,
  output logic [15:0]  out_tkeep,
  output logic         out_tlast,
  output logic [31:0]  out_tuser,
  output logic         out_tvalid,
  input  logic         out_tready,

  input  logic         desc_push,
  input  logic [127:0] desc_data,
  input  logic         desc_last,

  output logic [127:0] desc_tdata,
  output logic         desc_tlast,
  output logic         desc_tvalid,
  input  logic         desc_tready,

  output logic [1:0]   payload_level,
  output logic [1:0]   desc_level,
  output logic         descriptor_sent     // a descriptor's last beat left in the previous cycle
);

  qrx_output_skid #(.WIDTH(128 + 16 + 1 + 32)) u_payload (
    .clk       (clk),
    .reset     (reset),
    .push      (payload_push),
    .push_word ({payload_user, payload_last, payload_keep, payload_data}),
    .out_valid (out_tvalid),
    .out_word  ({out_tuser, out_tlast, out_tkeep, out_tdata}),
    .out_ready (out_tready),
    .level     (payload_level)
  );

  qrx_output_skid #(.WIDTH(128 + 1)) u_desc (
    .clk       (clk),
    .reset     (reset),
    .push      (desc_push),
    .push_word ({desc_last, desc_data}),
    .out_valid (desc_tvalid),
    .out_word  ({desc_tlast, desc_tdata}),
    .out_ready (desc_tready),
    .level     (desc_level)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      descriptor_sent <= 1'b0;
    end else begin
      descriptor_sent <= desc_tvalid & desc_tready & desc_tlast;
    end
  end

endmodule
