diff -ruN a/rtl/portolan_pra_l8.sv b/rtl/portolan_pra_l8.sv
--- a/rtl/portolan_pra_l8.sv
+++ b/rtl/portolan_pra_l8.sv
@@ -165,6 +165,7 @@
   logic xfer_ack;
   logic [31:0] xfer_rdata;
   logic core_reset;
+  logic halt;
 
   // Synchronize the resets
   pra_reset_sync u_core_reset (
@@ -188,6 +189,7 @@
     .upd_valid (upd_valid),
     .agg_busy  (agg_busy),
     .upd_busy  (upd_busy),
+    .halt      (halt),
     .agg_ready (agg_ready),
     .upd_ready (upd_ready),
     .agg_take  (agg_take),
@@ -453,6 +455,7 @@
     .evt_cancel_miss  (evt_cancel_miss),
     .evt_row_sum_error (row_sum_error),
     .free_count       (free_count),
+    .halt             (halt),
     .profiles         (profiles)
   );
 
diff -ruN a/rtl/pra_apb_slave.sv b/rtl/pra_apb_slave.sv
--- a/rtl/pra_apb_slave.sv
+++ b/rtl/pra_apb_slave.sv
@@ -34,6 +34,7 @@
   logic start;
   logic profile_hit;
   logic status_hit;
+  logic control_hit;
   logic mix_over;
   logic [7:0] mix_sum;
   logic refuse;
@@ -56,7 +57,8 @@
 
   // Decode the address
   assign profile_hit = apb_paddr[11:7] == 5'd0;
-  assign status_hit = apb_paddr[11:5] == 7'h08 && apb_paddr[4:2] <= 3'(REG_ROW_SUM_ERROR);
+  assign status_hit = apb_paddr[11:5] == 7'h08;
+  assign control_hit = status_hit && apb_paddr[4:2] == 3'(REG_CONTROL);
   assign mix_sum = {1'b0, apb_pwdata[6:0]} + {1'b0, apb_pwdata[14:8]};
   assign mix_over = mix_sum > 8'(PROF_PCT_MAX);
 
@@ -66,7 +68,7 @@
     if (!profile_hit && !status_hit) begin
       refuse = 1'b1;
     end
-    if (apb_pwrite && status_hit) begin
+    if (apb_pwrite && status_hit && !control_hit) begin
       refuse = 1'b1;
     end
     if (apb_pwrite && profile_hit && apb_paddr[2] && mix_over) begin
diff -ruN a/rtl/pra_arbiter.sv b/rtl/pra_arbiter.sv
--- a/rtl/pra_arbiter.sv
+++ b/rtl/pra_arbiter.sv
@@ -7,6 +7,7 @@
   input  logic upd_valid,
   input  logic agg_busy,
   input  logic upd_busy,
+  input  logic halt,
   output logic agg_ready,
   output logic upd_ready,
   output logic agg_take,
@@ -31,14 +32,14 @@
   // Count a grant as busy until the unit's busy rises
   assign idle = !agg_busy && !upd_busy && !agg_ready && !upd_ready;
 
-  // Grant one cycle, update first
+  // Grant one cycle, update first, and no aggressor while halted
   always_ff @(posedge clk) begin
     if (rst) begin
       agg_ready <= 1'b0;
       upd_ready <= 1'b0;
     end else begin
       upd_ready <= idle && upd_valid_q;
-      agg_ready <= idle && agg_valid_q && !upd_valid_q;
+      agg_ready <= idle && agg_valid_q && !upd_valid_q && !halt;
     end
   end
 
diff -ruN a/rtl/pra_pkg.sv b/rtl/pra_pkg.sv
--- a/rtl/pra_pkg.sv
+++ b/rtl/pra_pkg.sv
@@ -42,9 +42,10 @@
   localparam int REG_CONFIG = 4;
   localparam int REG_FREE_ROWS = 5;
   localparam int REG_ROW_SUM_ERROR = 6;
+  localparam int REG_CONTROL = 7;
 
   // Revision in CONFIG
-  localparam int REVISION = 1;
+  localparam int REVISION = 2;
 
   // Profile after a core reset
   localparam int PROF_RESET_FIFO = 100;
diff -ruN a/rtl/pra_regs.sv b/rtl/pra_regs.sv
--- a/rtl/pra_regs.sv
+++ b/rtl/pra_regs.sv
@@ -21,6 +21,7 @@
   input  logic                       evt_cancel_miss,
   input  logic                       evt_row_sum_error,
   input  logic [8:0]                 free_count,
+  output logic                       halt,
   output logic [PROFILES*PROF_W-1:0] profiles
 );
 
@@ -37,6 +38,7 @@
   logic [31:0] cmd_wdata;
   logic [3:0] cmd_profile;
   logic profile_write;
+  logic control_write;
   (* keep *) logic [31:0] read_word;
   logic [31:0] read_status;
   logic profile_clk;
@@ -110,9 +112,19 @@
     end
   end
 
-  // Only profile writes get here, since the APB side refuses the others
+  // Only profile and CONTROL writes get here, since the APB side refuses the others
   assign cmd_profile = cmd_addr[4:1];
-  assign profile_write = state == ST_ACCESS && cmd_write;
+  assign profile_write = state == ST_ACCESS && cmd_write && !cmd_addr[5];
+  assign control_write = state == ST_ACCESS && cmd_write && cmd_addr[5] && int'(cmd_addr[2:0]) == REG_CONTROL;
+
+  // Hold aggressors while HALT is set; an APB reset keeps it
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      halt <= 1'b0;
+    end else if (control_write) begin
+      halt <= cmd_wdata[0];
+    end
+  end
 
   // Clock the profiles and the counts through gates that open only for a
   // write, an event or the reset. Synthesis leaves registers with a
@@ -247,11 +259,13 @@
     end
   end
 
-  // Add the revision and the row-sum count to the read. The word of the
-  // other registers is kept as a net, so that the change leaves its logic.
+  // Add the revision, the row-sum count and CONTROL to the read. The word
+  // of the other registers is kept as a net, so that a change leaves its logic.
   always_comb begin
     if (cmd_addr[5] && int'(cmd_addr[2:0]) == REG_ROW_SUM_ERROR) begin
       read_status = {row_sum_error_high, row_sum_error_low};
+    end else if (cmd_addr[5] && int'(cmd_addr[2:0]) == REG_CONTROL) begin
+      read_status = {31'd0, halt};
     end else if (cmd_addr[5] && int'(cmd_addr[2:0]) == REG_CONFIG) begin
       read_status = read_word | 32'(REVISION << 4);
     end else begin
