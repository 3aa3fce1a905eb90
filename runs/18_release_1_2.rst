.. ============================================================================
.. 18_release_1_2.rst
.. Run 18: release 1.2, make signoff and the release runs
.. ============================================================================

####################
Run 18: release 1.2
####################

Release 1.2 is commit 323f2ea. Run 18 is ``make signoff THREADS=8`` in a
fresh clone of that commit with an empty build folder, followed in the same
folder by ``signoff run signoff/vpu.toml --release`` and ``signoff run
signoff/vpu_eco1.toml --release``, one after the other.

=============================  ===============================  =============
Step                           Verdict                          Time
=============================  ===============================  =============
``make signoff``               SIGNOFF PASS ``vpu`` and         56.6 minutes
                               ``vpu_eco1``, every own check,
                               proof and views check passing
Release run, ``vpu``           SIGNOFF PASS, 29 passed          17.3 minutes
Release run, ``vpu_eco1``      SIGNOFF PASS, 30 passed          19.3 minutes
=============================  ===============================  =============

1 Release 1.1 in the same make
==============================

The make first rebuilt release 1.1. Its final DEF is byte-identical to that
of run 15, and its sign-off and own checks gave run 15's figures.

::

  PASS  record       25 of 25 items passed
  SIGNOFF PASS vpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS vt: SLVT is 4.6% of 54245 cells, at most 25%
  SCAN PASS: 28 chains, 382 to 383 flops, 415 shifts, 354432 checks

2 The change
============

The ECO stage then ran on that layout as in run 17 and gave a final DEF
byte-identical to run 17's. Its figures, from the stage's log, are listed
below.

::

  ECO1: logic_cells 470
  ECO1: overlay_cells 116
  ECO1: fillers_removed 639
  ECO1: scan_flops_inserted 67
  ECO1: longest_chain 401
  ECO1: func  global route           setup   -75.37 ps  hold     7.93 ps
  ECO1: func  repaired, global route setup    58.55 ps  hold     8.60 ps
  [INFO FLW-1112] ECO1: 405 fillers added.

The sign-off run of ``vpu_eco1`` passed every check, the frozen table and
the change's goals among them, and the record check compared 27 figures.

::

  PASS  frozen       7 of 7 items passed
          note: clock_tree: frozen.except allows 67 changes
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  goals        9 of 9 items passed
  PASS  record       27 of 27 items passed
  figures: bench_workload_validations_counted=17114 bench_workload_unmatched_counted=294
        synth_cells=42820 cell_area_um2=9270.1 power_mw=68.996 setup_slack_ns=0.10591
        hold_slack_ns=0.006584
  SIGNOFF PASS vpu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks on the changed layout, the four-state reset simulation on
the patched RTL and on the changed netlist, the scan shift, the equivalence
proof against the patched RTL and every check of the views of the changed
layout then passed, and the make ended without an error.

::

  PASS vt: SLVT is 4.7% of 54923 cells, at most 25%
  PASS clock tree: insertion and skew within limits for core_clk and axi_clk
  PASS macro power: every macro counts at 2 mW or more (lowest 3.010 mW)
  floorplan: 7 passed, 0 failed
  SCAN PASS: 28 chains, 382 to 401 flops, 433 shifts, 357080 checks
  [eqcheck] Verdict: EQUIVALENT (exit 0)
  PASS liberty: 2041 port arcs at the fast corner within 5 ps of the block

3 Release runs
==============

Both release runs passed every check with nothing open, and gave the
figures of the make's runs.

::

  SIGNOFF PASS vpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS vpu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

4 After the release
===================

CI ran on commit 323f2ea in a clean clone with an empty home folder (13
passed, 0 failed), beside run 18. Three later commits changed code without
changing the layouts. The ECO's cone writer writes its lists through one
helper (its output is byte-identical to run 18's), the two equivalence
proofs share one recipe, and both sign-off configurations include their
common settings from ``signoff/vpu_common.toml``. Run 19 is ``make
signoff`` on commit c7f67cb in the working build folder, whose layouts were
rebuilt by the same make with final DEFs byte-identical to run 18's.

Run 19 ended as run 18's make did: SIGNOFF PASS for both configurations,
the record checks comparing 25 and 27 figures, and every own check,
equivalence proof and views check passing on both layouts.

::

  SIGNOFF PASS vpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS vpu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release runs were not repeated on commit c7f67cb.
