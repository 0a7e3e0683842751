// APB slave

module pra_apb_slave
  import pra_pkg::*;
(
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        xfer_req,
  output logic [5:0]  xfer_addr,
  output logic        xfer_write,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata,
  input  logic        core_reset
);

  typedef enum logic [1:0] {
    ST_IDLE,
    ST_DRAIN,
    ST_CROSS
  } state_t;

  state_t state;
  logic ack_seen;
  logic core_down;
  logic start;
  logic profile_hit;
  logic status_hit;
  logic mix_over;
  logic [7:0] mix_sum;
  logic refuse;

  // Synchronize the core's handshake and reset state
  pra_sync u_ack_sync (
    .clk (apb_clk),
    .d   (xfer_ack),
    .q   (ack_seen)
  );

  pra_sync u_core_reset_sync (
    .clk (apb_clk),
    .d   (core_reset),
    .q   (core_down)
  );

  // Start on a setup phase, or on an access phase whose setup fell in reset
  assign start = state == ST_IDLE && apb_psel && !(apb_penable && apb_pready);

  // Decode the address
  assign profile_hit = apb_paddr[11:7] == 5'd0;
  assign status_hit = apb_paddr[11:5] == 7'h08 && apb_paddr[4:2] <= 3'(REG_FREE_ROWS);
  assign mix_sum = {1'b0, apb_pwdata[6:0]} + {1'b0, apb_pwdata[14:8]};
  assign mix_over = mix_sum > 8'(PROF_PCT_MAX);

  // Refuse on the pins so that the transfer ends in its first access cycle
  always_comb begin
    refuse = core_down;
    if (!profile_hit && !status_hit) begin
      refuse = 1'b1;
    end
    if (apb_pwrite && status_hit) begin
      refuse = 1'b1;
    end
    if (apb_pwrite && profile_hit && apb_paddr[2] && mix_over) begin
      refuse = 1'b1;
    end
  end

  // Step the handshake
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      state <= ST_IDLE;
      xfer_req <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      case (state)
        ST_IDLE: begin
          if (start && refuse) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (start) begin
            state <= ST_DRAIN;
          end
        end
        ST_DRAIN: begin
          if (!ack_seen) begin
            xfer_req <= 1'b1;
            state <= ST_CROSS;
          end
        end
        default: begin
          if (ack_seen) begin
            apb_pready <= 1'b1;
            xfer_req <= 1'b0;
            state <= ST_IDLE;
          end else if (core_down) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            xfer_req <= 1'b0;
            state <= ST_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the access for the core, with address bit 7 left out since it is 0
  // in every mapped address. These registers have no reset and stay
  // still through an APB reset, because the core may go on capturing them
  // for a few of its cycles after the reset drops the request.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst && start && !refuse) begin
      xfer_addr <= {apb_paddr[8], apb_paddr[6:2]};
      xfer_write <= apb_pwrite;
      xfer_wdata <= apb_pwdata;
    end
  end

  // Capture read data as the acknowledge arrives
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      apb_prdata <= '0;
    end else if (state == ST_CROSS && ack_seen) begin
      apb_prdata <= xfer_rdata;
    end
  end

endmodule
