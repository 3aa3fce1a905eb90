# ============================================================================
# 0002-model-thresh-reset.patch
# Reference model and its tests: THRESH resets to 0x00000404
# ============================================================================

--- a/model/test_vpu_model.py
+++ b/model/test_vpu_model.py
@@ -324,7 +324,7 @@ def test_rule2_provider_select():
     pc = make_pc(1, 7, 0x155)
     context_tag = context_tag_of(0x155, ghist)
     bench.set_row(1, 7, last=100, context=777, stride=0xFFFFFFFE, pc_tag=0x155,
-                  stride_confidence=3, context_tag=context_tag, context_confidence=3)
+                  stride_confidence=4, context_tag=context_tag, context_confidence=4)
 
     # Context first, then stride, then none
     expected = [(0xF, PROVIDER_CONTEXT, 777), (0x7, PROVIDER_STRIDE, 98),
@@ -348,7 +348,7 @@ def test_rule2_provider_select():
 
     # Below threshold gives no provider
     bench.model.csr.ctrl = 0xF
-    bench.model.csr.thresh = 0x0404
+    bench.model.csr.thresh = 0x0505
     bench.step(lanes=[(0, pc, ghist, 70, 80)])
     bench.idle(2)
     assert bench.step()["ew_valid"] == 0
@@ -455,7 +455,7 @@ def test_rule7_squash_kills_lookups_in_flight():
     bench = Bench()
     bench.reset_and_walk()
     for bank in range(4):
-        bench.set_row(bank, 1, last=10, pc_tag=2, stride_confidence=3)
+        bench.set_row(bank, 1, last=10, pc_tag=2, stride_confidence=4)
     bench.step(lanes=[(0, make_pc(0, 1, 2), 0, 1, 0x010)])
     bench.step(lanes=[(0, make_pc(1, 1, 2), 0, 2, 0x011)])
     bench.step(lanes=[(0, make_pc(2, 1, 2), 0, 3, 0x012)])
@@ -613,7 +613,7 @@ def test_register_responses():
     assert axi_read(bench, 0x2C)[1:] == (1, 0)
     assert axi_read(bench, 0x30)[1:] == (2, 0)
     assert axi_read(bench, 0x34)[1:] == (0, 2)
-    assert bench.model.csr.thresh == 0x0703
+    assert bench.model.csr.thresh == 0x0704
     assert bench.model.walk_done
 
 
--- a/model/vpu_model.py
+++ b/model/vpu_model.py
@@ -44,7 +44,7 @@ COUNTER_ADDRESSES = {
     0x30: "unmatched",
 }
 CTRL_RESET = 0x0000000F
-THRESH_RESET = 0x00000303
+THRESH_RESET = 0x00000404
 CTRL_FIELDS = 0x0000000F
 THRESH_FIELDS = 0x00000707
 
