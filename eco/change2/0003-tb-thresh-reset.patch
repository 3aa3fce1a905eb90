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
@@ -1956,7 +1956,7 @@ module vpu_tb;
     train_one(pc_a, 16'h0001, 100);
     expect_seen(SEEN_STRIDE_INSTALL, earlier[0], "stride install on a tag miss");
     expect_seen(SEEN_CONTEXT_INSTALL, earlier[1], "context install on a tag miss with confidence 0");
-    repeat (3) train_one(pc_a, 16'h0001, 100);
+    repeat (4) train_one(pc_a, 16'h0001, 100);
     expect_seen(SEEN_CONTEXT_MATCH, earlier[2], "context match");
 
     // Context provides at its threshold
@@ -2456,14 +2456,14 @@ module vpu_tb;
     // DR-1: a new PC with a constant stride is predicted by the stride component
     earlier[0] = seen_count(SEEN_SENT_STRIDE);
     pc = make_pc(0, 9, 13'h0911);
-    for (int round = 0; round < 5; round++) train_one(pc, 16'h00F0, 64'(1000 + 8 * round));
-    expect_true(seen_count(SEEN_SENT_STRIDE) == earlier[0], "stride prediction earlier its confidence reached 3");
-    train_one(pc, 16'h00F0, 64'(1000 + 8 * 5));
+    for (int round = 0; round < 6; round++) train_one(pc, 16'h00F0, 64'(1000 + 8 * round));
+    expect_true(seen_count(SEEN_SENT_STRIDE) == earlier[0], "stride prediction earlier its confidence reached 4");
+    train_one(pc, 16'h00F0, 64'(1000 + 8 * 6));
     expect_seen(SEEN_SENT_STRIDE, earlier[0], "stride prediction of a new constant-stride PC");
     // and a constant value is predicted by the context component
     earlier[0] = seen_count(SEEN_SENT_CONTEXT);
     pc = make_pc(1, 9, 13'h0912);
-    for (int round = 0; round < 5; round++) train_one(pc, 16'h00F0, 64'h1234_5678);
+    for (int round = 0; round < 6; round++) train_one(pc, 16'h00F0, 64'h1234_5678);
     expect_seen(SEEN_SENT_CONTEXT, earlier[0], "context prediction of a constant value");
 
     // DR-6 and DR-14: early write at edge 3, earliest writeback at edge 5, flush at edge 7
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
