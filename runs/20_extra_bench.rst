.. ============================================================================
.. 20_extra_bench.rst
.. Extra bench for the seed-2 survivors 95 and 96
.. ============================================================================

##############################################################
Run 20: extra bench for the write-buffer count and the enables
##############################################################

The second mutant draw (``--seed 2``) on the patched copy of engineering
change 1 left one control mutant alive, in release 1.1's training unit
(record of run 16). It is survivor 96 of that draw, on line 206 of
``vpu_train.sv``.

::

  96,control,survived,,"rtl/vpu_train.sv:206: 'count[bank] <= count[bank] - 3'(drain[bank])
        + 3'(pushed[bank])' stuck at 1, in the logic of u_train.count"

In the mutated netlist the mutant holds the write enable of bank 2's
occupancy count at 1, so that count takes its next value instead of zero
while the internal reset is high. The count still drains by one at every
edge in reset and holds at most four updates, so a functional reset, whose
internal reset is high for at least six edges, empties it. The mutant
changes an output only after a reset shorter than the buffer's occupancy. That is a single low edge through the test-mode bypass, which
the VPU interface specification (section 3.3) defines as a complete reset.
If one to three updates are left in the count, the table walk drains them
and leaves the buffer's read pointer that many slots ahead of its write
pointer, so the next updates of the bank go to the wrong slots. Four left
bring the pointers back together. The main bench's one-edge reset in test
mode did not meet that case in any way an output showed.

1 Extra bench
=============

Commit 36bbfae adds the extra bench ``vpu_train_flood_tb``
(``tests/benches/vpu_train_flood_tb.sv``) and lists it as
``[[extra_bench]]`` in ``signoff/vpu.toml`` and ``signoff/vpu_eco1.toml``,
each with its own configuration's bench package. Nothing under ``rtl/``,
``tb/``, ``model/``, ``constraints/`` or ``eco/`` changed. The bench floods
each bank's write buffer with 24 updates, three a cycle, reads the tables
back through lookups with both thresholds at 0 and reads TRAIN_DROPS over
AXI4-Lite, then resets the block for one edge in test mode with four,
three and two updates in the buffer and floods the bank again (VPU
testbench and its runs, section 3.1). Each flood must drop 13 updates and
predict exactly the 11 PCs whose updates were accepted, with their values,
and every output is compared with the reference in every cycle.

2 Runs
======

The sign-off runs below were made on commit 36bbfae with ``-j 4``, each in
an output folder of its own, the ``vpu_eco1`` runs on a patched copy made
with ``make eco1-source`` and passed with ``-D eco1_src``. The before runs
used the configurations of the commit before it. Their verdict lines are
below.

::

  signoff run signoff/vpu.toml --only design,bench,coverage,mutants
  PASS  design       14 of 14 items passed, 19 s
  PASS  bench        15 of 15 items passed, 64 s
  PASS  coverage     3 of 3 items passed, 64 s
  PASS  mutants      2 of 2 items passed, 171 s
  SIGNOFF PARTIAL vpu (not signed off): 4 passed

  signoff run signoff/vpu_eco1.toml --only design,bench,coverage,mutants
  PASS  design       14 of 14 items passed, 12 s
  PASS  bench        15 of 15 items passed, 65 s
  PASS  coverage     3 of 3 items passed, 65 s
  PASS  mutants      2 of 2 items passed, 177 s
  SIGNOFF PARTIAL vpu_eco1 (not signed off): 4 passed

Coverage read 100% of the lines and branches of both configurations (535
and 140 for ``vpu``, 547 and 142 for ``vpu_eco1``), and the sign-off draw
was caught 30 of 30 and 20 of 20 in both. Sign-off notes that each of
these figures is reached by the design's own bench alone, which is what a
release run counts. The extra bench passed in every run with no mutant,
in 3,641 cycles, and in 3,642 from the start with every bit at one that
sign-off also runs.

The second draw gave the lines below before and after the extra bench.

::

  before, vpu_eco1: 96,control,survived,,"...vpu_train.sv:206: 'count[bank] <= ...' stuck at 1, ..."
  after,  vpu_eco1: 96,control,caught,vpu_train_flood_tb.seed=1,"...vpu_train.sv:206: 'count[bank] <= ...' stuck at 1, ..."
  before, vpu:      96,control,survived,,"rtl/vpu_train.sv:206: 'count[bank] <= ...' stuck at 1, ..."
  after,  vpu:      96,control,caught,vpu_train_flood_tb.seed=1,"rtl/vpu_train.sv:206: 'count[bank] <= ...' stuck at 1, ..."

The table compares the control mutants caught by that draw. The mutants of
all kinds were caught 30 of 30 (2 proved equivalent) in each run.

======================  =====================  =====================
Configuration           Before                 After
======================  =====================  =====================
``vpu_eco1``            19 of 20, survivor 96  20 of 20
``vpu``                 18 of 20, survivors    19 of 20, survivor 95
                        95 and 96
======================  =====================  =====================

Survivor 95 of the ``vpu`` draw holds the context enable of bank 2 at 1.
The testbench patch of engineering change 1 catches it in the ``axi`` run
(record of run 16), but the frozen testbench of release 1.1 does not, and
the extra bench never disables both components. The bars of 26 of 30 and
14 of 20 are met in every run.

The mutant's run failed on the three checks of the floods after the
resets of bank 2, one for each count left, and the reference comparison
showed 7 early writes missing.

::

  CHECK FAILED cycle 2225 (after edge 2224): 10 early writes on port 2 after the flood, 11 updates were accepted
  CHECK FAILED cycle 2487 (after edge 2486): 9 early writes on port 2 after the flood, 11 updates were accepted
  CHECK FAILED cycle 2748 (after edge 2747): 7 early writes on port 2 after the flood, 11 updates were accepted
  RUN flood seed 1: 3642 cycles, 28 floods, 12 one-edge resets, 7 mismatches, 3 failed checks, 0 duty violations
  BENCH FAIL

3 Bad copies
============

Two copies of the RTL, outside the repository and not committed, were run
with the extra bench in Verilator at 1.25 ns. In the first, bank 2's count
takes its next value in reset, as the mutant does. It failed with the lines
of section 2 (cycles 2224, 2486 and 2747), and with the first mismatch
below. In the four-state simulator the same copy failed at the first flood
of bank 2 already, since its count stays unknown from power-up.

::

  MISMATCH cycle 2199 (after edge 2200) ew_valid[2]: expected 0000000000000001, seen 0000000000000000

In the second, the buffer's space leaves out the slot that drains in the
cycle. Every flood then dropped 14 updates, and the run failed on the
early writes and on TRAIN_DROPS.

::

  CHECK FAILED cycle 221 (after edge 221): 10 early writes on port 0 after the flood, 11 updates were accepted
  MISMATCH cycle 230 (after edge 231) s_axi_rdata: expected 000000000000000d, seen 000000000000000e
  CHECK FAILED cycle 233 (after edge 233): TRAIN_DROPS reads 14 after a flood of bank 0, expected 13

The extra bench also passed at periods of 0.7, 1.0, 1.111 and 2.5 ns on
release 1.1's RTL, at 1.111 ns on the patched copy, and in the four-state
simulator on both. A copy of ``signoff/vpu_g900.toml`` outside the
repository, with the same table naming the grade copy's bench package,
passed the design, bench, coverage and mutant checks on the grade's copy
of the sources at 1.111 ns.

4 Second step: survivor 95
==========================

Survivor 95 of the ``vpu`` draw holds ``context_enable`` at 1 in bank 2's
provider select, so that bank's context component can still provide with
CTRL bit 3 clear. On the patched copy the same mutant is number 94 of the
draw, and the ``axi`` run of release 1.2's testbench catches it. No run of
release 1.1's frozen testbench or of the flood run showed it at an output.

::

  before, vpu:      95,control,survived,,"rtl/vpu_bank.sv:202: gen_bank[0].u_bank.context_enable stuck at 1
        in 'context_hit_2 && context_enable', in the logic of gen_bank[2].u_bank.context_provides"
  before, vpu_eco1: 94,control,caught,test=axi,"...vpu_bank.sv:202: gen_bank[0].u_bank.context_enable stuck at 1 ..."

Commit 4b8bb63 adds a second run to the extra bench, ``+test=enables
+seed=1``, and lists it in the ``[[extra_bench]]`` table of all three
configurations (``vpu``, ``vpu_eco1`` and ``vpu_g900``). The run trains
two PCs in every bank to confident rows, one with a constant value and one
with a constant stride, whose context candidate is the last value and so
differs from the stride candidate. It then writes nine settings of CTRL and
THRESH over AXI4-Lite, among them each component alone, both components
off and predictions off, and looks up the eight PCs under each setting with
the lookups squashed. Every early write must come from the provider that
the setting selects, and PREDICTIONS must equal the early writes seen, while
every output is compared with the reference (VPU testbench and its runs,
section 3.1). The run takes 519 cycles. The flood run is unchanged at 3,641
cycles. Nothing under ``rtl/``, ``tb/``, ``model/``, ``constraints/`` or
``eco/`` changed.

The sign-off runs below were made on commit 4b8bb63 with ``-j 4``, each in
an output folder of its own. The ``vpu_eco1`` and ``vpu_g900`` runs used
copies made with ``make eco1-source`` and ``make g900-source`` in a folder
outside the repository and passed with ``-D eco1_src`` and ``-D g900_src``.

::

  signoff run signoff/vpu.toml --only design,bench,coverage,mutants
  PASS  design       14 of 14 items passed, 19 s
  PASS  bench        15 of 15 items passed, 91 s
  PASS  coverage     3 of 3 items passed, 91 s
  PASS  mutants      2 of 2 items passed, 174 s
  SIGNOFF PARTIAL vpu (not signed off): 4 passed

  signoff run signoff/vpu_eco1.toml --only design,bench,coverage,mutants
  PASS  design       14 of 14 items passed, 19 s
  PASS  coverage     3 of 3 items passed, 66 s
  PASS  bench        15 of 15 items passed, 66 s
  PASS  mutants      2 of 2 items passed, 180 s
  SIGNOFF PARTIAL vpu_eco1 (not signed off): 4 passed

  signoff run signoff/vpu_g900.toml --only design,bench,coverage,mutants
  PASS  design       14 of 14 items passed, 22 s
  PASS  bench        15 of 15 items passed, 78 s
  PASS  coverage     3 of 3 items passed, 110 s
  PASS  mutants      2 of 2 items passed, 193 s
  SIGNOFF PARTIAL vpu_g900 (not signed off): 4 passed

Coverage read 100% of lines and branches in all three (535 and 140 for
``vpu``, 547 and 142 for the other two), and the sign-off draw was caught
30 of 30 and 20 of 20 in each. Both runs of the extra bench passed in each
configuration with no mutant, the grade's at 1.111 ns. The second draw then
gave the lines below.

::

  signoff run signoff/vpu.toml --only mutants --seed 2
  PASS  mutants      2 of 2 items passed, 145 s
  SIGNOFF PARTIAL vpu (not signed off): 1 passed

  signoff run signoff/vpu_eco1.toml --only mutants --seed 2
  PASS  mutants      2 of 2 items passed, 144 s
  SIGNOFF PARTIAL vpu_eco1 (not signed off): 1 passed

  after, vpu: 95,control,caught,"vpu_train_flood_tb.test=enables,seed=1","rtl/vpu_bank.sv:202:
        gen_bank[0].u_bank.context_enable stuck at 1 in 'context_hit_2 && context_enable',
        in the logic of gen_bank[2].u_bank.context_provides"
  after, vpu: 96,control,caught,vpu_train_flood_tb.seed=1,"rtl/vpu_train.sv:206: 'count[bank] <=
        count[bank] - 3'(drain[bank]) + 3'(pushed[bank])' stuck at 1, in the logic of u_train.count"

The table compares the control mutants caught by the second draw. The
mutants of all kinds were caught 30 of 30 in each run, with 2 proved
equivalent.

======================  =====================  =====================
Configuration           Before (36bbfae)       After (4b8bb63)
======================  =====================  =====================
``vpu``                 19 of 20, survivor 95  20 of 20
``vpu_eco1``            20 of 20               20 of 20
======================  =====================  =====================

Sign-off notes that the main bench alone catches 18 of the 20 control
mutants of ``vpu`` (90%) and 19 of 20 of ``vpu_eco1`` (95%), which is what a
release run counts.

A copy of the RTL outside the repository, with line 202 of
``vpu_bank.sv`` changed so that bank 2 takes its context enable as 1, was
run with the new run in Verilator at 1.25 ns. It failed in the stride-only
setting, where bank 2 sent the strided PC's context value, and in the three
settings after the context-only one in which nothing may be sent. The flood
run passed on the same copy. In the four-state simulator the copy failed
with the same counts.

::

  MISMATCH cycle 333 (after edge 334) ew_value[2]: expected d7b5770c0c55beee, seen d7b5770c0b56fc3e
  CHECK FAILED cycle 333 (after edge 334): early write with tag 70 carries d7b5770c0b56fc3e, expected d7b5770c0c55beee
  MISMATCH cycle 388 (after edge 389) ew_valid[2]: expected 0000000000000000, seen 0000000000000001
  CHECK FAILED cycle 388 (after edge 389): early write on port 2 with tag 82, which must not be predicted
  ...
  MISMATCH cycle 512 (after edge 513) s_axi_rdata: expected 000000000000002c, seen 0000000000000031
  RUN enables seed 1: 519 cycles, 9 settings, 49 early writes, 8 mismatches, 6 failed checks, 0 duty violations
  BENCH FAIL

The enables run also passed at periods of 0.7, 1.0, 1.111 and 2.5 ns on
release 1.1's RTL, and in the four-state simulator on release 1.1's RTL,
the patched copy and the grade's copy.

5 Not run
=========

The simulation of the netlists (sign-off's ``gatesim``) was not run with
either run of the extra bench, and neither was a release run
(``--release``), which does not count it. The lock check was left out of
the sign-off runs above. The extra bench was not run on the netlists of
any layout. The second draw was not run on ``vpu_g900``.
