# ============================================================================
# 0001-rtl-counters.patch
# RTL: VALIDATIONS and UNMATCHED counters
# ============================================================================

--- a/rtl/vpu.sv
+++ b/rtl/vpu.sv
@@ -112,6 +112,8 @@
   validation_t  [PORTS-1:0]               validation;
   logic         [1:0]                     hit_count;
   logic                                   flush_count;
+  logic         [1:0]                     validation_count;
+  logic         [1:0]                     unmatched_count;
 
   // Training to banks
   bank_write_t [BANKS-1:0] table_write;
@@ -160,6 +162,8 @@
     .queue_full_count  (queue_full_count),
     .hit_count         (hit_count),
     .flush_count       (flush_count),
+    .validation_count  (validation_count),
+    .unmatched_count   (unmatched_count),
     .train_drop_count  (train_drop_count),
     .predict_enable    (predict_enable),
     .train_enable      (train_enable),
@@ -259,7 +263,9 @@
     .fl_valid        (fl_valid_q),
     .fl_rob          (fl_rob),
     .hit_count       (hit_count),
-    .flush_count     (flush_count)
+    .flush_count     (flush_count),
+    .validation_count (validation_count),
+    .unmatched_count  (unmatched_count)
   );
 
   vpu_train u_train (
--- a/rtl/vpu_csr.sv
+++ b/rtl/vpu_csr.sv
@@ -37,6 +37,8 @@
   input  logic [1:0]  hit_count,
   input  logic        flush_count,
   input  logic [1:0]  train_drop_count,
+  input  logic [1:0]  validation_count,
+  input  logic [1:0]  unmatched_count,
 
   // Control
   output logic        predict_enable,
@@ -56,7 +58,7 @@
   localparam logic [7:0] ADDR_STATUS   = 8'h08;
   localparam logic [7:0] ADDR_COUNTERS = 8'h10;
 
-  localparam int COUNTERS = 7;
+  localparam int COUNTERS = 9;
 
   localparam logic [3:0] CTRL_RESET             = 4'hF;
   localparam logic [2:0] STRIDE_THRESHOLD_RESET = 3'd3;
@@ -66,7 +68,7 @@
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
   // Counter order: lookups, predictions, hits, flushes, queue full,
-  // bank conflicts, training drops
+  // bank conflicts, training drops, validations, unmatched writebacks
   logic [2:0] event_count [COUNTERS];
   logic [2:0] prediction_count;
 
@@ -83,6 +85,8 @@
   assign event_count[4] = queue_full_count;
   assign event_count[5] = {1'b0, conflict_count};
   assign event_count[6] = {1'b0, train_drop_count};
+  assign event_count[7] = {1'b0, validation_count};
+  assign event_count[8] = {1'b0, unmatched_count};
 
   // ==========================================================================
   // AXI side, on axi_clk
@@ -317,6 +321,12 @@
       ADDR_COUNTERS + 8'h18: begin
         read_word = counter_q[6];
       end
+      ADDR_COUNTERS + 8'h1C: begin
+        read_word = counter_q[7];
+      end
+      ADDR_COUNTERS + 8'h20: begin
+        read_word = counter_q[8];
+      end
       default: begin
         read_error = 1'b1;
       end
--- a/rtl/vpu_validate.sv
+++ b/rtl/vpu_validate.sv
@@ -33,7 +33,9 @@
   output logic        [ROB_BITS-1:0]           fl_rob,
 
   output logic        [1:0]                    hit_count,
-  output logic                                 flush_count
+  output logic                                 flush_count,
+  output logic        [1:0]                    validation_count,
+  output logic        [1:0]                    unmatched_count
 );
 
   // Entry fields that training needs after the compare
@@ -118,6 +120,7 @@
   // ==========================================================================
 
   logic             [PORTS-1:0]             stage1_valid;
+  logic             [PORTS-1:0]             stage1_writeback;
   logic             [PORTS-1:0]             flush_pending;
   logic             [PORTS-1:0][VALUE_BITS-1:0] stage1_value;
   logic             [PORTS-1:0]             stage1_stride_match;
@@ -126,13 +129,15 @@
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      stage1_valid  <= '0;
-      flush_pending <= '0;
-      hit_count     <= '0;
+      stage1_valid     <= '0;
+      stage1_writeback <= '0;
+      flush_pending    <= '0;
+      hit_count        <= '0;
     end else begin
-      stage1_valid  <= read_hit;
-      flush_pending <= mismatch & ~squash_covers_0;
-      hit_count     <= correct_total;
+      stage1_valid     <= read_hit;
+      stage1_writeback <= wb_valid;
+      flush_pending    <= mismatch & ~squash_covers_0;
+      hit_count        <= correct_total;
     end
   end
 
@@ -232,4 +237,19 @@
 
   assign flush_count = fl_valid;
 
+  // ==========================================================================
+  // Writeback events for the counters
+  // ==========================================================================
+
+  // A writeback of capture edge 0 either found its entry (stage1_valid) or
+  // not, so every captured writeback is counted once, at edge 2.
+  always_comb begin
+    validation_count = '0;
+    unmatched_count  = '0;
+    for (int p = 0; p < PORTS; p++) begin
+      validation_count = validation_count + 2'(stage1_valid[p]);
+      unmatched_count  = unmatched_count + 2'(stage1_writeback[p] & ~stage1_valid[p]);
+    end
+  end
+
 endmodule
