// Register master: core side of the ring crossing and the block registers.
module qrx_reg_master (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        open_next,

  // crossing from the ring station; the words are stable while ring_req is high
  input  logic        ring_req,
  input  logic        ring_write,
  input  logic [15:0] ring_addr,
  input  logic [31:0] ring_wdata,
  output logic        core_ack,
  output logic [1:0]  core_status,
  output logic [31:0] core_rdata,
  output logic        core_ready,

  // register bus
  output logic        bus_valid,
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [15:0] bus_wdata,     // the pipes' registers take 16 bits
  output logic        bus_tag,
  input  logic        resp_all,
  input  logic        resp_any,
  input  logic        resp_hit,
  input  logic [31:0] resp_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5152_5801;

  localparam logic [1:0] STATUS_OK  = 2'd0;
  localparam logic [1:0] STATUS_BAD = 2'd3;

  // REQUEST SYNCHRONIZER
  logic request;

  qrx_sync u_sync (
    .clk (clk),
    .d   (ring_req),
    .q   (request)
  );

  // READY
  // After its own reset the core waits for the request to fall, so an access
  // from before the reset is never performed.
  logic core_open;
  logic armed;

  always_ff @(posedge clk) begin
    core_open <= open_next;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      armed      <= 1'b0;
      core_ready <= 1'b0;
    end
    else begin
      armed      <= armed || !request;
      core_ready <= armed && core_open;
    end
  end

  // ACCESS
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_BUS,
    ACCESS_ACK
  } access_state_t;

  access_state_t state;
  logic [31:0]   scratch;
  logic          bus_done;

  // Every slice has answered once its tag equals the request's tag.
  assign bus_done = bus_tag ? resp_all : !resp_any;

  // The response words keep their value through a core reset, because the
  // ring station may still be taking them behind an acknowledge that it saw
  // before the reset cleared it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state       <= ACCESS_IDLE;
      scratch     <= '0;
      core_ack    <= 1'b0;
      bus_valid   <= 1'b0;
      bus_write   <= 1'b0;
      bus_addr    <= '0;
      bus_wdata   <= '0;
      bus_tag     <= 1'b0;
    end
    else begin
      bus_valid <= 1'b0;

      case (state)
        ACCESS_IDLE: begin
          if (request && armed && core_open) begin
            if (ring_addr == 16'h0000) begin
              core_status <= STATUS_OK;
              core_rdata  <= ring_write ? '0 : ID_VALUE;
              core_ack    <= 1'b1;
              state       <= ACCESS_ACK;
            end
            else if (ring_addr == 16'h0001) begin
              if (ring_write) begin
                scratch <= ring_wdata;
              end
              core_status <= STATUS_OK;
              core_rdata  <= ring_write ? '0 : scratch;
              core_ack    <= 1'b1;
              state       <= ACCESS_ACK;
            end
            else begin
              bus_valid <= 1'b1;
              bus_write <= ring_write;
              bus_addr  <= ring_addr;
              bus_wdata <= ring_wdata[15:0];
              bus_tag   <= !bus_tag;
              state     <= ACCESS_BUS;
            end
          end
        end

        ACCESS_BUS: begin
          if (bus_done) begin
            core_status <= resp_hit ? STATUS_OK : STATUS_BAD;
            core_rdata  <= resp_hit ? resp_rdata : '0;
            core_ack    <= 1'b1;
            state       <= ACCESS_ACK;
          end
        end

        ACCESS_ACK: begin
          if (!request) begin
            core_ack <= 1'b0;
            state    <= ACCESS_IDLE;
          end
        end

        default: begin
          state <= ACCESS_IDLE;
        end
      endcase
    end
  end

endmodule
