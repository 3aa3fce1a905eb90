# ============================================================================
# 0001-rtl-retire-kill.patch
# RTL: a retirement kills the lookups in flight that it passes
# ============================================================================

--- a/rtl/vpu_bank.sv
+++ b/rtl/vpu_bank.sv
@@ -17,6 +17,8 @@
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic                   squash_valid,
   input  logic [ROB_BITS-1:0]    squash_rob,
+  input  logic                   retire_valid,
+  input  logic [ROB_BITS-1:0]    retire_rob,
   input  logic                   predict_enable,
   input  logic                   stride_enable,
   input  logic                   context_enable,
@@ -126,7 +128,9 @@
     end
   end
 
-  assign kill_1 = squash_valid && younger_or_equal(rob_1, squash_rob);
+  // A retirement kills the lookups in flight that it passes, as a squash does
+  assign kill_1 = (squash_valid && younger_or_equal(rob_1, squash_rob))
+               || (retire_valid && !younger_or_equal(rob_1, retire_rob));
 
   // ==========================================================================
   // Stride add and tag compares
@@ -186,7 +190,8 @@
     end
   end
 
-  assign kill_2 = squash_valid && younger_or_equal(rob_2, squash_rob);
+  assign kill_2 = (squash_valid && younger_or_equal(rob_2, squash_rob))
+               || (retire_valid && !younger_or_equal(rob_2, retire_rob));
 
   // ==========================================================================
   // Provider select and allocation
--- a/rtl/vpu.sv
+++ b/rtl/vpu.sv
@@ -202,6 +202,8 @@
       .request            (request[b]),
       .squash_valid       (squash_valid),
       .squash_rob         (squash_rob),
+      .retire_valid       (retire_valid),
+      .retire_rob         (retire_rob),
       .predict_enable     (predict_enable),
       .stride_enable      (stride_enable),
       .context_enable     (context_enable),
