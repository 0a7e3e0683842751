diff -ruN a/rtl/files.f b/rtl/files.f
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -18,6 +18,7 @@
 rtl/pra_fill_compactor.sv
 rtl/pra_fill_buffer.sv
 rtl/pra_fill_port.sv
+rtl/pra_row_check.sv
 rtl/pra_row_pipe.sv
 rtl/pra_book_update.sv
 rtl/pra_regs.sv
diff -ruN a/rtl/portolan_pra.sv b/rtl/portolan_pra.sv
--- a/rtl/portolan_pra.sv
+++ b/rtl/portolan_pra.sv
@@ -109,6 +109,7 @@
   logic row_last;
   logic [LANES-1:0] row_mask;
   logic row_credit;
+  logic row_sum_error;
   logic pass_done;
   logic [23:0] pass_alloc;
   logic [23:0] pass_alloc_lmm;
@@ -265,7 +266,9 @@
     .row_first       (row_first),
     .row_last        (row_last),
     .row_mask        (row_mask),
+    .row_sum         (hdr_rdata[HDR_SUM_LSB +: HDR_SUM_W]),
     .row_credit      (row_credit),
+    .row_sum_error   (row_sum_error),
     .pass_done       (pass_done),
     .pass_alloc      (pass_alloc),
     .pass_alloc_lmm  (pass_alloc_lmm),
@@ -446,6 +449,7 @@
     .evt_add_overflow (evt_add_overflow),
     .evt_add_no_row   (evt_add_no_row),
     .evt_cancel_miss  (evt_cancel_miss),
+    .evt_row_sum_error (row_sum_error),
     .free_count       (free_count),
     .profiles         (profiles)
   );
diff -ruN a/rtl/pra_apb_slave.sv b/rtl/pra_apb_slave.sv
--- a/rtl/pra_apb_slave.sv
+++ b/rtl/pra_apb_slave.sv
@@ -56,7 +56,7 @@
 
   // Decode the address
   assign profile_hit = apb_paddr[11:7] == 5'd0;
-  assign status_hit = apb_paddr[11:5] == 7'h08 && apb_paddr[4:2] <= 3'(REG_FREE_ROWS);
+  assign status_hit = apb_paddr[11:5] == 7'h08 && apb_paddr[4:2] <= 3'(REG_ROW_SUM_ERROR);
   assign mix_sum = {1'b0, apb_pwdata[6:0]} + {1'b0, apb_pwdata[14:8]};
   assign mix_over = mix_sum > 8'(PROF_PCT_MAX);
 
diff -ruN a/rtl/pra_lane.sv b/rtl/pra_lane.sv
--- a/rtl/pra_lane.sv
+++ b/rtl/pra_lane.sv
@@ -24,6 +24,9 @@
   output logic        order_lmm,
   output logic [15:0] quantity_net,
 
+  // Bank quantity, registered at the end of I+1
+  output logic [15:0] quantity_read,
+
   // Pro-rata share, registered at the end of I+3 apart for ordinary and
   // LMM orders
   output logic [15:0] share_ordinary,
@@ -58,6 +61,8 @@
     end
   end
 
+  assign quantity_read = bank_quantity;
+
   // Take the top slice off the oldest order
   assign quantity = slot_valid ? bank_quantity : 16'd0;
   assign top = slot_top ? pass_top : 16'd0;
diff -ruN a/rtl/pra_pkg.sv b/rtl/pra_pkg.sv
--- a/rtl/pra_pkg.sv
+++ b/rtl/pra_pkg.sv
@@ -41,6 +41,10 @@
   localparam int REG_ADD_ZERO = 3;
   localparam int REG_CONFIG = 4;
   localparam int REG_FREE_ROWS = 5;
+  localparam int REG_ROW_SUM_ERROR = 6;
+
+  // Revision in CONFIG
+  localparam int REVISION = 1;
 
   // Profile after a core reset
   localparam int PROF_RESET_FIFO = 100;
diff -ruN a/rtl/pra_regs.sv b/rtl/pra_regs.sv
--- a/rtl/pra_regs.sv
+++ b/rtl/pra_regs.sv
@@ -18,6 +18,7 @@
   input  logic                       evt_add_overflow,
   input  logic                       evt_add_no_row,
   input  logic                       evt_cancel_miss,
+  input  logic                       evt_row_sum_error,
   input  logic [8:0]                 free_count,
   output logic [PROFILES*PROF_W-1:0] profiles
 );
@@ -35,7 +36,8 @@
   logic [31:0] cmd_wdata;
   logic [3:0] cmd_profile;
   logic profile_write;
-  logic [31:0] read_word;
+  (* keep *) logic [31:0] read_word;
+  logic [31:0] read_status;
 
   logic [PROFILES-1:0] top_enable;
   logic [PROFILES-1:0][15:0] top_cap;
@@ -49,6 +51,9 @@
   logic [31:0] count_add_overflow;
   logic [31:0] count_cancel_miss;
   logic [31:0] count_add_zero;
+  logic [15:0] row_sum_error_low;
+  logic [15:0] row_sum_error_high;
+  logic        row_sum_error_low_full;
 
   // Show the reset state to the APB side from a flop
   always_ff @(posedge clk) begin
@@ -139,6 +144,23 @@
     end
   end
 
+  // Count rows whose sum disagrees in two halves, so that no carry runs
+  // through all 32 bits in one cycle. The flag marks a low half of all ones
+  // and is formed without a feedback multiplexer, which would take a clock
+  // gate.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      row_sum_error_low <= '0;
+      row_sum_error_high <= '0;
+      row_sum_error_low_full <= 1'b0;
+    end else begin
+      row_sum_error_low <= row_sum_error_low + 16'(evt_row_sum_error);
+      row_sum_error_high <= row_sum_error_high + 16'(evt_row_sum_error && row_sum_error_low_full);
+      row_sum_error_low_full <= (evt_row_sum_error && row_sum_error_low == 16'hFFFE)
+                                || (!evt_row_sum_error && row_sum_error_low == 16'hFFFF);
+    end
+  end
+
   // Select the read word
   always_comb begin
     read_word = '0;
@@ -158,10 +180,22 @@
     end
   end
 
+  // Add the revision and the row-sum count to the read. The word of the
+  // other registers is kept as a net, so that the change leaves its logic.
+  always_comb begin
+    if (cmd_addr[5] && int'(cmd_addr[2:0]) == REG_ROW_SUM_ERROR) begin
+      read_status = {row_sum_error_high, row_sum_error_low};
+    end else if (cmd_addr[5] && int'(cmd_addr[2:0]) == REG_CONFIG) begin
+      read_status = read_word | 32'(REVISION << 4);
+    end else begin
+      read_status = read_word;
+    end
+  end
+
   // Hold read data for the APB side while the acknowledge is high
   always_ff @(posedge clk) begin
     if (state == ST_ACCESS) begin
-      xfer_rdata <= read_word;
+      xfer_rdata <= read_status;
     end
   end
 
diff -ruN a/rtl/pra_row_check.sv b/rtl/pra_row_check.sv
--- a/rtl/pra_row_check.sv
+++ b/rtl/pra_row_check.sv
@@ -0,0 +1,91 @@
+// Row-sum check
+
+module pra_row_check
+  import pra_pkg::*;
+#(
+  parameter int LANES = 7
+) (
+  input  logic                   clk,
+  input  logic                   rst,
+
+  // Header sum in the issue cycle, mask a cycle later
+  input  logic [HDR_SUM_W-1:0]   row_sum,
+  input  logic [LANES-1:0]       row_mask,
+
+  // Bank quantities two cycles after issue, the row's valid flag three
+  input  logic [LANES-1:0][15:0] quantity,
+  input  logic                   row_valid,
+
+  output logic                   mismatch
+);
+
+  // One bit over the row sum, so that the carry-save pair never wraps
+  localparam int SUM_W = HDR_SUM_W + 1;
+  localparam int WORDS = 3 * LANES - 4;
+
+  logic [HDR_SUM_W-1:0]      sum_stage [1:3];
+  logic [LANES-1:0]          mask_stage;
+  logic [SUM_W-1:0]          word [WORDS];
+  logic [SUM_W-1:0]          save_sum;
+  logic [SUM_W-1:0]          save_carry;
+  logic [SUM_W-1:0]          sum_held;
+  logic [SUM_W-1:0]          carry_held;
+  logic [SUM_W-1:0]          header;
+  logic [SUM_W-1:0]          half_sum;
+  logic [SUM_W-1:0]          carry_out;
+
+  // Reduce three words to two with full adders, without carry propagation
+  function automatic logic [2*SUM_W-1:0] full_add(input logic [SUM_W-1:0] a, input logic [SUM_W-1:0] b,
+                                                  input logic [SUM_W-1:0] c);
+    logic [SUM_W-1:0] sum;
+    logic [SUM_W-1:0] carry;
+    sum = a ^ b ^ c;
+    carry = ((a & b) | (a & c) | (b & c)) << 1;
+    return {carry, sum};
+  endfunction
+
+  // Carry the header's sum and the mask with the row. The mask has a copy
+  // of its own, because the lanes' mask stage starts their slowest paths.
+  always_ff @(posedge clk) begin
+    sum_stage[1] <= row_sum;
+    sum_stage[2] <= sum_stage[1];
+    sum_stage[3] <= sum_stage[2];
+    mask_stage <= row_mask;
+  end
+
+  // Add the quantities of the valid orders into a carry-save pair. Each
+  // step takes the three oldest words and appends their sum and carries.
+  always_comb begin
+    for (int lane = 0; lane < LANES; lane++) begin
+      word[lane] = mask_stage[lane] ? SUM_W'(quantity[lane]) : '0;
+    end
+    for (int step = 0; step < LANES - 2; step++) begin
+      {word[LANES + 2*step + 1], word[LANES + 2*step]} = full_add(word[3*step], word[3*step + 1], word[3*step + 2]);
+    end
+  end
+
+  assign save_sum = word[WORDS - 2];
+  assign save_carry = word[WORDS - 1];
+
+  always_ff @(posedge clk) begin
+    sum_held <= save_sum;
+    carry_held <= save_carry;
+  end
+
+  // Compare the pair's total with the header sum without adding it up.
+  // A + B equals K exactly when A ^ B ^ K equals (A & B | (A | B) & ~K)
+  // shifted up by one bit, so no carry runs along the word.
+  assign header = SUM_W'(sum_stage[3]);
+  assign half_sum = sum_held ^ carry_held ^ header;
+  assign carry_out = ((sum_held & carry_held) | ((sum_held | carry_held) & ~header)) << 1;
+
+  // Flag a row whose sum disagrees
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      mismatch <= 1'b0;
+    end else begin
+      mismatch <= row_valid && half_sum != carry_out;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/pra_row_pipe.sv b/rtl/pra_row_pipe.sv
--- a/rtl/pra_row_pipe.sv
+++ b/rtl/pra_row_pipe.sv
@@ -32,7 +32,9 @@
   input  logic                    row_first,
   input  logic                    row_last,
   input  logic [LANES-1:0]        row_mask,
+  input  logic [HDR_SUM_W-1:0]    row_sum,
   output logic                    row_credit,
+  output logic                    row_sum_error,
 
   // Order banks and row header
   input  logic [LANES-1:0][63:0]  bank_rdata,
@@ -82,6 +84,7 @@
   logic [LANES-1:0][15:0]       lane_quantity_net;
   logic [LANES-1:0][15:0]       lane_share_ordinary;
   logic [LANES-1:0][15:0]       lane_share_lmm;
+  logic [LANES-1:0][15:0]       lane_quantity_read;
   logic [LANES-1:0][15:0]       handle_stage [4:7];
   logic [LANES-1:0]             lmm_stage [6:7];
 
@@ -160,10 +163,24 @@
       .order_lmm      (lane_lmm[lane]),
       .quantity_net   (lane_quantity_net[lane]),
       .share_ordinary (lane_share_ordinary[lane]),
-      .share_lmm      (lane_share_lmm[lane])
+      .share_lmm      (lane_share_lmm[lane]),
+      .quantity_read  (lane_quantity_read[lane])
     );
   end
 
+  // Check each row's header sum against its orders
+  pra_row_check #(
+    .LANES (LANES)
+  ) u_row_check (
+    .clk       (clk),
+    .rst       (rst),
+    .row_sum   (row_sum),
+    .row_mask  (stage_mask[1]),
+    .quantity  (lane_quantity_read),
+    .row_valid (stage_valid[3]),
+    .mismatch  (row_sum_error)
+  );
+
   // Carry handles and flags to the packing stage
   always_ff @(posedge clk) begin
     handle_stage[4] <= lane_handle;
