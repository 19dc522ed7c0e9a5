--- a/rtl/htf_regs.sv
+++ b/rtl/htf_regs.sv
@@ -30,6 +30,8 @@
   input  logic               status_mismatch,
   input  logic               status_running,
   input  logic               status_bist_busy,
+  input  logic               status_x_overflow,
+  input  logic               status_uv_overflow,
   input  logic               count_seed,
   input  logic               count_record,
   input  logic               count_read,
@@ -73,6 +75,7 @@
 
   // register state
   logic [2:0]  status_sticky;
+  logic [1:0]  status_overflow;
   logic [15:0] geom_dz   [LAYERS];
   logic [15:0] geom_cq   [LAYERS];
   logic [15:0] geom_step [LAYERS];
@@ -177,7 +180,7 @@
     case (kind)
       REG_ID:          read_value = ID_VALUE;
       REG_CTRL:        read_value = {31'd0, cfg_run};
-      REG_STATUS:      read_value = {27'd0, status_bist_busy, status_running, status_sticky};
+      REG_STATUS:      read_value = {25'd0, status_overflow, status_bist_busy, status_running, status_sticky};
       REG_THRESH:      read_value = {25'd0, cfg_uv_threshold, 1'b0, cfg_x_threshold};
       REG_BIST_STATUS: read_value = {28'd0, bist_running, bist_pending, bist_fail, bist_done};
       REG_BIST_CYCLES: read_value = bist_cycles;
@@ -296,6 +299,22 @@
       end
     end
   end
+
+  // sticky overflow bits, added by ECO 1
+  // STATUS [5] X_OVERFLOW and [6] UV_OVERFLOW are set in the cycle in which a
+  // record with the flag is delivered, and cleared by a write of 1 as the
+  // other sticky bits are; a set wins over a clear in one cycle.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      status_overflow <= '0;
+    end else begin
+      if (write_ok && kind == REG_STATUS) begin
+        status_overflow <= (status_overflow & ~acc_wdata[6:5]) | {status_uv_overflow, status_x_overflow};
+      end else begin
+        status_overflow <= status_overflow | {status_uv_overflow, status_x_overflow};
+      end
+    end
+  end
 
   // layer geometry, one clock gate for each word
   // Each word is clocked through its own gate in place of a load enable, which
--- a/rtl/naivasha_htf.sv
+++ b/rtl/naivasha_htf.sv
@@ -146,6 +146,8 @@
     .status_mismatch    (status_mismatch),
     .status_running     (status_running),
     .status_bist_busy   (bist_pending || bist_running),
+    .status_x_overflow  (cand_valid && cand_ready && cand_data[3]),
+    .status_uv_overflow (cand_valid && cand_ready && cand_data[4]),
     .count_seed         (seed_taken),
     .count_record       (record_delivered),
     .count_read         (count_read),
