# ============================================================================
# 0002-model-retire-kill.patch
# Reference model and tests: retirement kills lookups in flight
# ============================================================================

--- a/model/vpu_model.py
+++ b/model/vpu_model.py
@@ -434,12 +434,13 @@
     def edge(self, signals):
         csr = self.csr
         squash = self.validate0.squash
+        retire = self.validate0.retire
 
         requests, conflicts = self.steer()
         read_words = self.read_macros(requests)
         stage1 = self.stage1_next(requests, read_words)
-        stage2 = self.stage2_next(squash)
-        allocation = self.allocate(squash, csr)
+        stage2 = self.stage2_next(squash, retire)
+        allocation = self.allocate(squash, retire, csr)
         validation, frees, hits, unmatched = self.validate_read()
         flush = self.select_flush()
         updates = self.form_updates(csr)
@@ -555,11 +556,16 @@
     def killed(rob, squash):
         return squash is not None and younger_or_equal(rob, squash)
 
+    # A retirement kills the lookups in flight that it passes, as a squash does
+    @classmethod
+    def killed_in_flight(cls, rob, squash, retire):
+        return cls.killed(rob, squash) or (retire is not None and older(rob, retire))
+
     # Stride add and tag compares, cycle 1 to 2
-    def stage2_next(self, squash):
+    def stage2_next(self, squash, retire):
         stage2 = [None] * BANKS
         for bank, slot in enumerate(self.stage1):
-            if slot is None or self.killed(slot.request.rob, squash):
+            if slot is None or self.killed_in_flight(slot.request.rob, squash, retire):
                 continue
             request = slot.request
             record = BankStage2(
@@ -595,12 +601,14 @@
         return PROVIDER_NONE
 
     # Provider select and queue allocation, cycle 2 to 3
-    def allocate(self, squash, csr):
+    def allocate(self, squash, retire, csr):
         free = [index for index, entry in enumerate(self.queue) if entry is None]
         result = {"ew_valid": [0] * BANKS, "ew_ptag": [0] * BANKS, "ew_value": [0] * BANKS,
                   "writes": {}, "queue_full": 0}
         for bank, record in enumerate(self.stage2):
-            if record is None or not record.eligible or self.killed(record.rob, squash):
+            if record is None or not record.eligible:
+                continue
+            if self.killed_in_flight(record.rob, squash, retire):
                 continue
             if not free:
                 result["queue_full"] += 1
--- a/model/test_vpu_model.py
+++ b/model/test_vpu_model.py
@@ -551,6 +551,178 @@
 
 
 # ----------------------------------------------------------------------------
+# Retirement of lookups in flight
+# ----------------------------------------------------------------------------
+
+VALUE_A = 0x1111_0000_0000_00A5
+VALUE_B = 0x2222_0000_0000_005A
+REUSED_ROB = 0x010
+
+
+def set_predicting_rows(bench, banks, row=3, tag=5):
+    for bank in banks:
+        bench.set_row(bank, row, last=40, stride=2, pc_tag=tag, stride_confidence=7)
+
+
+def counter_rise(bench, before):
+    return {name: value - before[name] for name, value in bench.model.csr.counters.items()
+            if value != before[name]}
+
+
+@pytest.mark.parametrize("value, flush, hits, flushes", [
+    (VALUE_A | VALUE_B, 1, 0, 1),
+    (VALUE_B, 0, 1, 0),
+], ids=["wrong", "right"])
+def test_retired_index_reused_by_a_later_lookup(value, flush, hits, flushes):
+    bench = Bench()
+    bench.reset_and_walk()
+    bench.model.csr.thresh = 0x00000000
+    bench.model.csr.ctrl = 0xF
+    rob = REUSED_ROB
+    pc_a = make_pc(1, 10, 0x0A1)
+    pc_b = make_pc(2, 20, 0x0B2)
+
+    # Each row learns its value in both components
+    bench.step(lanes=[(0, pc_a, 0, 0x11, rob - 2), (1, pc_b, 0, 0x12, rob - 1)])
+    bench.idle(5)
+    bench.step(writebacks=[(0, rob - 2, VALUE_A), (1, rob - 1, VALUE_B)])
+    bench.idle(8)
+    bench.step(retire=rob)
+    bench.idle(2)
+    assert (bench.model.last_macro[1][10], bench.model.context_macro[1][10]) == (VALUE_A, VALUE_A)
+    assert (bench.model.last_macro[2][20], bench.model.context_macro[2][20]) == (VALUE_B, VALUE_B)
+    assert bench.entries() == []
+
+    # Lookup of pa at L, retirement past it at L+2
+    bench.model.csr.ctrl = 0xE
+    bench.step(lanes=[(0, pc_a, 0, 0x21, rob)])
+    lookup_edge = bench.edge
+    bench.step()
+    bench.step(retire=rob + 8)
+    assert bench.step()["ew_valid"] == 0
+    assert bench.entry_of(rob) is None, "entry of the retired index written after the retirement"
+
+    # Retirements in steps below 256 until the index comes round
+    bench.idle(lookup_edge + 6 - bench.edge)
+    bench.step(retire=(rob + 263) & 0x1FF)
+    bench.idle(lookup_edge + 10 - bench.edge)
+    bench.step(retire=(rob + 499) & 0x1FF)
+    assert bench.edge == lookup_edge + 11
+    bench.idle(2)
+    assert bench.entries() == []
+
+    # Lookup of pb with the same index at M, writeback at M+5
+    bench.model.csr.ctrl = 0xF
+    bench.step(lanes=[(0, pc_b, 0, 0x22, rob)])
+    reuse_edge = bench.edge
+    bench.idle(2)
+    out = bench.step()
+    assert out["ew_valid"] == 0b0100
+    assert (out["ew_ptag"][2], out["ew_value"][2]) == (0x22, VALUE_B)
+    bench.step()
+    bench.step(writebacks=[(0, rob, value)])
+    assert bench.step()["fl_valid"] == 0
+    out = bench.step()
+    assert bench.edge == reuse_edge + 7
+    assert out["fl_valid"] == flush
+    if flush:
+        assert out["fl_rob"] == rob
+    assert bench.step()["fl_valid"] == 0
+    bench.idle(2)
+    assert bench.model.csr.counters["hits"] == hits
+    assert bench.model.csr.counters["flushes"] == flushes
+
+
+def test_retirement_kills_stage_1_lookup():
+    bench = Bench()
+    bench.reset_and_walk()
+    set_predicting_rows(bench, [0, 1])
+    before = dict(bench.model.csr.counters)
+
+    # Lane 1 loses bank 0, lane 2 holds the retirement index itself
+    bench.step(lanes=[(0, make_pc(0, 3, 5), 0, 1, 0x0FE), (1, make_pc(0, 9, 5), 0, 2, 0x0FF),
+                      (2, make_pc(1, 3, 5), 0, 3, 0x100)])
+    bench.step(retire=0x100)
+    bench.step()
+    out = bench.step()
+    assert out["ew_valid"] == 0b0010
+    assert out["ew_ptag"][1] == 3
+    assert {entry.rob for entry in bench.entries()} == {0x100}
+
+    # The killed lookup's writeback finds no entry
+    bench.step()
+    bench.step(writebacks=[(0, 0x0FE, 42), (1, 0x100, 42)])
+    bench.idle(3)
+    assert counter_rise(bench, before) == {"lookups": 3, "bank_conflicts": 1, "predictions": 1,
+                                           "hits": 1, "validations": 1, "unmatched": 1}
+
+
+def test_retirement_frees_older_entry_and_kills_younger_lookups():
+    bench = Bench()
+    bench.reset_and_walk()
+    set_predicting_rows(bench, range(4))
+
+    # A lookup without a provider at R-5, predicted ones at R-2 and R-1, all
+    # older than the retirement index (duty 6 leaves R-4 to R out)
+    bench.step(lanes=[(0, make_pc(0, 9, 5), 0, 10, 0x0F0)])
+    bench.idle(2)
+    bench.step(lanes=[(0, make_pc(1, 3, 5), 0, 11, 0x0F1)])
+    bench.step(lanes=[(0, make_pc(2, 3, 5), 0, 12, 0x0F2)])
+    out = bench.step(retire=0x0F3)
+    assert out["ew_valid"] == 0
+    assert bench.entry_of(0x0F0) is not None
+
+    # Freed at R+1, and the early writes due at R+1 and R+2 never come
+    out = bench.step()
+    assert bench.entry_of(0x0F0) is None
+    assert out["ew_valid"] == 0
+    out = bench.step()
+    assert out["ew_valid"] == 0
+    bench.idle(2)
+    assert bench.entries() == []
+
+
+def test_killed_lookup_leaves_its_entry_to_a_higher_bank():
+    bench = Bench()
+    bench.reset_and_walk()
+    set_predicting_rows(bench, [1])
+
+    # One free entry, held by indices younger than the retirement
+    robs = [0x180 + index for index in range(DEPTH - 1)]
+    for start in range(0, len(robs), 4):
+        group = robs[start:start + 4]
+        bench.step(lanes=[(bank, make_pc(bank, 40 + start, 3), 0, bank, rob)
+                          for bank, rob in enumerate(group)])
+    bench.idle(3)
+    assert len(bench.entries()) == DEPTH - 1
+    before = dict(bench.model.csr.counters)
+
+    # Bank 0 would take the last entry, but the retirement two edges later kills it
+    bench.step(lanes=[(0, make_pc(0, 3, 5), 0, 20, 0x0FE), (1, make_pc(1, 3, 5), 0, 21, 0x100)])
+    bench.step()
+    bench.step(retire=0x100)
+    out = bench.step()
+    assert out["ew_valid"] == 0b0010
+    assert bench.entry_of(0x100) is not None and bench.entry_of(0x0FE) is None
+    assert len(bench.entries()) == DEPTH
+    bench.idle(2)
+    assert counter_rise(bench, before) == {"lookups": 2, "predictions": 1}
+
+
+def test_squash_and_retirement_of_one_edge_both_kill():
+    bench = Bench()
+    bench.reset_and_walk()
+    set_predicting_rows(bench, range(3))
+    bench.step(lanes=[(0, make_pc(0, 3, 5), 0, 30, 0x0FE), (1, make_pc(1, 3, 5), 0, 31, 0x100),
+                      (2, make_pc(2, 3, 5), 0, 32, 0x104)])
+    bench.step(retire=0x100, squash=0x104)
+    bench.step()
+    out = bench.step()
+    assert out["ew_valid"] == 0b0010
+    assert {entry.rob for entry in bench.entries()} == {0x100}
+
+
+# ----------------------------------------------------------------------------
 # Registers
 # ----------------------------------------------------------------------------
 
@@ -735,6 +907,13 @@
     return 0x30
 
 
+def lost_to_retirement(bench):
+    bench.step(lanes=[(0, make_pc(0, 1, 3), 0, 0, 0x38)])
+    bench.step(retire=0x39)
+    bench.idle(5)
+    return 0x38
+
+
 def lost_at_reset(bench):
     bench.step(lanes=[(0, make_pc(0, 1, 3), 0, 0, 0x35)])
     bench.idle(5)
@@ -748,7 +927,8 @@
 
 
 @pytest.mark.parametrize("cause", [lost_to_bank_conflict, lost_to_full_queue, lost_before_walk_end,
-                                   lost_to_killed_lookup, lost_at_reset, never_looked_up])
+                                   lost_to_killed_lookup, lost_to_retirement, lost_at_reset,
+                                   never_looked_up])
 def test_unmatched_causes(cause):
     bench = Bench()
     bench.reset_and_walk()
@@ -963,10 +1143,12 @@
                 if ((rob - start) & 0x1FF) < 256:
                     del accepted[rob]
                     squashed_at[rob] = edge
-        # Retirement
+        # Retirement, never past a lookup of its own edge or of three or four edges before
         if row[29]:
             for rob in list(accepted):
                 if ((rob - row[30]) & 0x1FF) >= 256:
+                    assert edge - accepted[rob] in (1, 2) or edge - accepted[rob] >= 5, \
+                        "retirement passes ROB index {}".format(rob)
                     del accepted[rob]
         lk_ready = row[40]
         if row[61] & (1 << 11) and row[51]:
