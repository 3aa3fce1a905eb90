.. ============================================================================
.. 09_clean_signoff.rst
.. First make signoff from a clean checkout
.. ============================================================================

###############################################
Run 09: make signoff from a clean checkout
###############################################

``make signoff`` had not yet been run as one command. Run 09 ran it in a
fresh clone of commit 3d1f18e, with an empty build folder and
``SIGNOFF_ARGS=--record``, from synthesis through the flow, the ECO, the
sign-off command, the own checks and the hand-off views. It took 43.7
minutes on 8 threads.

1 Result
========

The layout came out identical to run 08: the same outline, the same 14
cells from the ECO on the same macro data pins, and the same figures in
every check. The sign-off command ended OPEN, with the validations goal as
its one open item, and wrote ``runs/signoff.csv`` in the clone.

::

  OPEN  goals        4 of 5 items passed
        fail bench_validations_per_cycle: 2.951 (at least 3) [open: ...]
  SIGNOFF OPEN vpu (not signed off): 27 passed; open: goals; not applicable:
        frozen, antenna, rebuilt, levels, faults, record

Every own check passed on the final layout but one:

::

  PASS layers: no shape on M8, M9, V7 or V8
  PASS tracks: straps take at most 20% of the tracks on M6 and M7
  PASS vt: SLVT is 4.6% of 54246 cells, at most 25%
  PASS clock tree: insertion and skew within limits for core_clk and axi_clk
  PASS macro power: every macro counts at 2 mW or more (lowest 3.010 mW)
  floorplan: 7 passed, 0 failed
  SCAN PASS: 28 chains, 382 to 383 flops, 415 shifts, 354432 checks
  XCHECK PASS: no unknown control output in 395 cycles after reset
  PASS abstract: outline and 1026 pins with their edges, layers and shapes as in the layout
  PASS sdc: 2 files stand alone and name no path
  PASS timing: every slack within 25.0 ps (2% of 1.25 ns) of sign-off's
  FAIL liberty: 3 port arcs at the slow corner differ from the block by over 5 ps or are missing

2 Diagnosis
===========

The Liberty models of the views give ``lk_valid[0]`` to ``lk_valid[2]`` 20 to
36 ps more setup slack than the block at each corner, while every other port
arc agrees within 0.4 ps. The block's path runs from the port through about
325 ps of logic into ``u_lookup.lookup_count[1]``, a flop clocked earlier
than the mean. The views check had passed on run 04, whose worst
``lk_valid`` arcs ended at other registers. The make therefore failed at its
last step, after the sign-off command. The model's error is followed up in
the record of run 10.

Record 05 also found that the slew repair behind the hold repair on global
routes could swap a hold buffer for a fast one, which left the 14 macro pins
that the ECO mended here. Run 10 repairs hold once more behind it.
