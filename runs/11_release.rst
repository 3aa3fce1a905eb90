.. ============================================================================
.. 11_release.rst
.. Release 1.0: make signoff and the release run
.. ============================================================================

#############################################
Run 11: release 1.0
#############################################

Release 1.0 is commit 64b1f90. ``make signoff`` ran once in a fresh clone of
that commit with an empty build folder, on 8 threads, in 35.7 minutes, and
``signoff run signoff/vpu.toml --release`` followed in the same folder.

1 make signoff
==============

The layout equals that of run 10 in every figure that sign-off records, so
the record check passed against ``runs/signoff.csv``. The sign-off command
ended OPEN with one open goal.

::

  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  record       20 of 20 items passed
  OPEN  goals        4 of 5 items passed
        fail bench_validations_per_cycle: 2.951 (at least 3) [open: ...]
  figures: die_area_um2=23679 setup_slack_ns=0.10591 hold_slack_ns=0.006582 power_mw=68.871
  SIGNOFF OPEN vpu (not signed off): 28 passed; open: goals; not applicable:
        frozen, antenna, rebuilt, levels, faults

The own checks that follow all passed, and the views passed four of their
five checks. The make ended with an error at the Liberty check of the
views, which stands in ``signoff/pending`` as ``views_liberty``.

::

  PASS layers: no shape on M8, M9, V7 or V8
  PASS tracks: straps take at most 20% of the tracks on M6 and M7
  PASS vt: SLVT is 4.6% of 54245 cells, at most 25%
  PASS clock tree: insertion and skew within limits for core_clk and axi_clk
  PASS macro power: every macro counts at 2 mW or more (lowest 3.010 mW)
  floorplan: 7 passed, 0 failed
  XCHECK PASS: no unknown control output in 395 cycles after reset (seeds 1 to 3)
  SCAN PASS: 28 chains, 382 to 383 flops, 415 shifts, 354432 checks
  PASS layers: no shape on M8, M9, V7 or V8            (the view GDS)
  PASS abstract: outline and 1026 pins with their edges, layers and shapes as in the layout
  PASS sdc: 2 files stand alone and name no path
  PASS timing: every slack within 25.0 ps (2% of 1.25 ns) of sign-off's
  FAIL liberty: 3 port arcs at the slow corner differ from the block by over 5 ps or are missing

``make risk-figures RISK_RUN=11`` on this layout wrote the same figures as on
run 10, which the plan's section 13 and the integration notes quote.

2 Release run
=============

``signoff run signoff/vpu.toml --release`` ran every check again on the same
build. Under the release bars nothing may stay open, so the validations goal
fails there, and the run ended SIGNOFF FAIL with the other 28 checks
passing.

::

  PASS  record       20 of 20 items passed
  FAIL  goals        4 of 5 items passed
        fail bench_validations_per_cycle: 2.951 (at least 3) [open: ...]
  SIGNOFF FAIL vpu (not signed off): 28 passed; failed: goals; not applicable:
        frozen, antenna, rebuilt, levels, faults

3 What is open
==============

Release 1.0 is therefore not signed off. Two items stand in
``signoff/pending``: the goal of three validations a cycle, which the queue
depth of 24 cannot carry through a squash (testbench document, section
4.1), and the Liberty views, whose model writer drops the full adder's arc
from CON to SN and leaves the setup arcs of ``lk_valid[0]`` to
``lk_valid[2]`` 20 to 37 ps optimistic. Global routing ends with the 155
tracks of overflow of run 08 (record 08, section 4); detailed routing has
no violation.
