# ============================================================================
# 0003-tb-thresh-reset.patch
# Testbench: THRESH resets to 0x00000404
# ============================================================================

--- a/tb/vpu_tb.sv
+++ b/tb/vpu_tb.sv
@@ -1303,7 +1303,7 @@ module vpu_tb;
       next(2);
       ops[2] = axi_push(0, ADDR_THRESH, 0, 0);
       axi_wait(ops[2]);
-      expect_true(!op_abandoned[ops[2]] && op_data[ops[2]] == 32'h0303, "THRESH is not at its reset value after reset");
+      expect_true(!op_abandoned[ops[2]] && op_data[ops[2]] == 32'h0404, "THRESH is not at its reset value after reset");
       ops[2] = axi_push(1, ADDR_CTRL, 32'h7, 4'hF);
       axi_wait(ops[2]);
       ops[2] = axi_push(0, ADDR_CTRL, 0, 0);
@@ -1413,7 +1413,7 @@ module vpu_tb;
     axi_read(ADDR_CTRL, data);
     expect_true(data == 32'hF, $sformatf("CTRL reads %h after a test-mode reset", data));
     axi_read(ADDR_THRESH, data);
-    expect_true(data == 32'h0303, $sformatf("THRESH reads %h after a test-mode reset", data));
+    expect_true(data == 32'h0404, $sformatf("THRESH reads %h after a test-mode reset", data));
     axi_read(ADDR_LOOKUPS, data);
     expect_true(data < 32'h0001_0000, $sformatf("LOOKUPS reads %h, not counted from zero after a test-mode reset", data));
     axi_read(ADDR_VALIDATIONS, data);
--- a/tb/vpu_tb_pkg.sv
+++ b/tb/vpu_tb_pkg.sv
@@ -414,8 +414,8 @@ package vpu_tb_pkg;
       walk_done = 0;
       walk_row = 0;
       ctrl = 4'hF;
-      stride_threshold = 3'd3;
-      context_threshold = 3'd3;
+      stride_threshold = 3'd4;
+      context_threshold = 3'd4;
       for (int index = 0; index < COUNTERS; index++) begin
         counter[index] = 0;
         event_count[index] = 0;
