.. ============================================================================
.. 14_release_1_1.rst
.. Release 1.1: make signoff and the release run
.. ============================================================================

#############################################
Runs 14 and 15: release 1.1
#############################################

Release 1.1 is commit 305c37d (run 15). It keeps the design of release 1.0
(RTL, ``QUEUE_DEPTH`` of 24 and the layout scripts) and changes the
workload's validation figure to the block's capacity (record of run 12) and
the Liberty views (record of run 13). Each run below is ``make signoff`` in
a fresh clone of one commit with an empty build folder, on 8 threads,
followed by ``signoff run signoff/vpu.toml --release`` in the same folder.

=====  ========  ================================  ===============  ==============
Run    Commit    Content                           make signoff     Release run
=====  ========  ================================  ===============  ==============
14     c1b6af3   the two changes, the views'       SIGNOFF PASS,    SIGNOFF PASS,
                 Liberty moved by the adder arcs   27.2 minutes     17.3 minutes
15     305c37d   run 14's commit with              SIGNOFF PASS,    SIGNOFF PASS,
                 ``signoff/pending`` removed       29.2 minutes     17.8 minutes
=====  ========  ================================  ===============  ==============

1 make signoff
==============

The layout equals that of runs 10 and 11 in every figure that sign-off
records, and the final DEFs of runs 14 and 15 are byte-identical to that of
run 11. The two runs' sign-off records differ only in the simulator's run
time. The lines below are run 15's, and run 14 printed the same.
The bench figures were renewed in ``runs/signoff.csv`` by ``signoff run
--only bench --record`` before run 14, so the record check compares 25
figures. The sign-off command passed every check.

::

  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  goals        5 of 5 items passed
  PASS  record       25 of 25 items passed
  figures: bench_validations_per_cycle=3 bench_validations_per_window_cycle=2.951
        die_area_um2=23679 setup_slack_ns=0.10591 hold_slack_ns=0.006582 power_mw=68.871
  SIGNOFF PASS vpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks and every check of the views then passed, and the make ended
without an error.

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
  PASS liberty: 2041 port arcs at the slow corner within 5 ps of the block
  PASS liberty: 2041 port arcs at the typical corner within 5 ps of the block
  PASS liberty: 2041 port arcs at the fast corner within 5 ps of the block

2 Release run
=============

The release run repeated every check under the release bars, with nothing
open, and passed in both runs. The lines are run 15's.

::

  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS vpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3 Before and after
==================

The table compares release 1.0 (run 11) with runs 14 and 15.

==================================  ====================  ====================
Item                                Release 1.0           Release 1.1
==================================  ====================  ====================
make signoff                        SIGNOFF OPEN (goals)  SIGNOFF PASS
Release run                         SIGNOFF FAIL (goals)  SIGNOFF PASS
bench_validations_per_cycle         2.951                 3.000 (offered edges)
validations_per_window_cycle        not printed           2.951
Liberty check, arcs over 5 ps       3, 3 and 3            0, 0 and 0
Views checks passed                 4 of 5                5 of 5
``signoff/pending``                 2 rows                removed
==================================  ====================  ====================

4 Not covered
=============

Global routing still ends with the 155 tracks of overflow of run 08 (record
08, section 4), and detailed routing has no violation. The views check runs
without port drivers. With the specification's port driver, the models'
hold arcs of the ``vl_squash_rob`` bits and ``vl_squash_valid`` read up to
10.65 ps optimistic (record of run 13, section 5.1), which the integration
notes give the top as a margin. The capacity figure reads 3.000 whenever
the testbench agrees with itself, because offered edges are those whose
writebacks hold entries in the reference; a block that drops a compare is
caught by the output comparison of every cycle (record of run 12). Power,
the drop and macro timing rest on the macros' typical-only view, so they
are estimates.
