// Profile and status registers

module pra_regs
  import pra_pkg::*;
#(
  parameter int LANES = 7
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       xfer_req,
  input  logic [5:0]                 xfer_addr,
  input  logic                       xfer_write,
  input  logic [31:0]                xfer_wdata,
  output logic                       xfer_ack,
  output logic [31:0]                xfer_rdata,
  output logic                       core_reset,
  input  logic                       evt_add_zero,
  input  logic                       evt_add_overflow,
  input  logic                       evt_add_no_row,
  input  logic                       evt_cancel_miss,
  input  logic [8:0]                 free_count,
  output logic [PROFILES*PROF_W-1:0] profiles
);

  typedef enum logic [1:0] {
    ST_RELEASE,
    ST_IDLE,
    ST_ACCESS
  } state_t;

  state_t state;
  logic request_seen;
  logic [5:0] cmd_addr;
  logic cmd_write;
  logic [31:0] cmd_wdata;
  logic [3:0] cmd_profile;
  logic profile_write;
  logic [31:0] read_word;

  logic [PROFILES-1:0] top_enable;
  logic [PROFILES-1:0][15:0] top_cap;
  logic [PROFILES-1:0] held_top_enable;
  logic [PROFILES-1:0][15:0] held_top_cap;
  logic [PROFILES-1:0][6:0] lmm_pct;
  logic [PROFILES-1:0][6:0] fifo_pct;
  logic [PROFILES-1:0][15:0] min_alloc;

  logic [31:0] count_add_no_row;
  logic [31:0] count_add_overflow;
  logic [31:0] count_cancel_miss;
  logic [31:0] count_add_zero;

  // Show the reset state to the APB side from a flop
  always_ff @(posedge clk) begin
    core_reset <= rst;
  end

  pra_sync u_request_sync (
    .clk (clk),
    .d   (xfer_req),
    .q   (request_seen)
  );

  // Step the handshake. After a reset the request must be seen low before a
  // new one is taken, because a request of a transfer that the reset ended
  // can still be high.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ST_RELEASE;
      xfer_ack <= 1'b0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (request_seen) begin
            state <= ST_ACCESS;
          end
        end
        ST_ACCESS: begin
          xfer_ack <= 1'b1;
          state <= ST_RELEASE;
        end
        default: begin
          if (!request_seen) begin
            xfer_ack <= 1'b0;
            state <= ST_IDLE;
          end
        end
      endcase
    end
  end

  // Capture the held access
  always_ff @(posedge clk) begin
    if (state == ST_IDLE && request_seen) begin
      cmd_addr <= xfer_addr;
      cmd_write <= xfer_write;
      cmd_wdata <= xfer_wdata;
    end
  end

  // Only profile writes get here, since the APB side refuses the others
  assign cmd_profile = cmd_addr[4:1];
  assign profile_write = state == ST_ACCESS && cmd_write;

  // Write profiles. PROF_TOP is held aside until its PROF_MIX arrives.
  always_ff @(posedge clk) begin
    if (rst) begin
      top_enable <= '0;
      top_cap <= '0;
      held_top_enable <= '0;
      held_top_cap <= '0;
      lmm_pct <= '0;
      fifo_pct <= {PROFILES{7'(PROF_RESET_FIFO)}};
      min_alloc <= {PROFILES{16'(PROF_RESET_MIN)}};
    end else if (profile_write && !cmd_addr[0]) begin
      held_top_enable[cmd_profile] <= cmd_wdata[16];
      held_top_cap[cmd_profile] <= cmd_wdata[15:0];
    end else if (profile_write) begin
      top_enable[cmd_profile] <= held_top_enable[cmd_profile];
      top_cap[cmd_profile] <= held_top_cap[cmd_profile];
      lmm_pct[cmd_profile] <= cmd_wdata[6:0];
      fifo_pct[cmd_profile] <= cmd_wdata[14:8];
      min_alloc[cmd_profile] <= cmd_wdata[31:16];
    end
  end

  // Count refused updates
  always_ff @(posedge clk) begin
    if (rst) begin
      count_add_no_row <= '0;
      count_add_overflow <= '0;
      count_cancel_miss <= '0;
      count_add_zero <= '0;
    end else begin
      count_add_no_row <= count_add_no_row + 32'(evt_add_no_row);
      count_add_overflow <= count_add_overflow + 32'(evt_add_overflow);
      count_cancel_miss <= count_cancel_miss + 32'(evt_cancel_miss);
      count_add_zero <= count_add_zero + 32'(evt_add_zero);
    end
  end

  // Select the read word
  always_comb begin
    read_word = '0;
    if (!cmd_addr[5] && !cmd_addr[0]) begin
      read_word = {15'd0, top_enable[cmd_profile], top_cap[cmd_profile]};
    end else if (!cmd_addr[5]) begin
      read_word = {min_alloc[cmd_profile], 1'b0, fifo_pct[cmd_profile], 1'b0, lmm_pct[cmd_profile]};
    end else begin
      case (int'(cmd_addr[2:0]))
        REG_ADD_NO_ROW: read_word = count_add_no_row;
        REG_ADD_OVERFLOW: read_word = count_add_overflow;
        REG_CANCEL_MISS: read_word = count_cancel_miss;
        REG_ADD_ZERO: read_word = count_add_zero;
        REG_CONFIG: read_word = 32'(LANES);
        default: read_word = {23'd0, free_count};
      endcase
    end
  end

  // Hold read data for the APB side while the acknowledge is high
  always_ff @(posedge clk) begin
    if (state == ST_ACCESS) begin
      xfer_rdata <= read_word;
    end
  end

  // Pack the profiles for the aggressor control
  always_comb begin
    for (int p = 0; p < PROFILES; p++) begin
      profiles[p*PROF_W+PROF_TOPEN_BIT] = top_enable[p];
      profiles[p*PROF_W+PROF_CAP_LSB +: 16] = top_cap[p];
      profiles[p*PROF_W+PROF_LMM_LSB +: 7] = lmm_pct[p];
      profiles[p*PROF_W+PROF_FIFO_LSB +: 7] = fifo_pct[p];
      profiles[p*PROF_W+PROF_MIN_LSB +: 16] = min_alloc[p];
    end
  end

endmodule
