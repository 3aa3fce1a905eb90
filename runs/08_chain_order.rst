.. ============================================================================
.. 08_chain_order.rst
.. Chains by clock leaf, hold met, whole sign-off
.. ============================================================================

##################################################
Run 08: chains by clock leaf, whole sign-off
##################################################

Run 07 met hold after its ECO, but the 10 ps hold margin had raised the
hold buffers to 7,784, most of them on scan links between flops on
different clock leaves. Record 05 (section 5) showed on run 04's tree that
an order by clock leaf leaves 196 scan links short of hold instead of 630.

1 Change
========

``cts_done.tcl`` sources ``scan_reorder.tcl`` once the tree is built and
before any hold repair. Each chain keeps its flops and its ports, and its
flops are grouped by the net at their clock pins, the groups in the order
in which the strip reaches them. The chain list that the scan shift
simulation reads is written again. The change is in commit bfdc5dd.

::

  [INFO FLW-0993] Scan reorder: 8312 of 10684 links on one clock leaf, 2505 before.

2 Result
========

The figures of runs 04, 07 and 08 are listed below. Hold buffers are those
of the repairs (``hold*``) and of the ECO. Their power is sign-off's per
instance figure on the ``func`` workload, and it rests on the macros'
typical-only view.

===================================  ==============  ==============  ==============
Figure                               Run 04          Run 07          Run 08
===================================  ==============  ==============  ==============
Hold margin of the repairs           5 ps            10 ps           10 ps
Hold buffers (ECO cells)             5,255           7,790 (6)       3,630 (14)
Their area                           366.9 um2       not measured    268.2 um2
Their power                          655.4 uW        not measured    645.0 uW
Final logic cells                    56,073          not measured    54,246
Global route overflow                102             1,113           155
Setup, func, SS (flow's timing)      not comparable  +75.9 ps        +86.3 ps
===================================  ==============  ==============  ==============

The power of the hold buffers hardly falls, because the scan-link buffers
that went switch little in the ``func`` workload. The scan shift
simulation passed on the final netlist with the new list (28 chains of 382
or 383 flops, 354,432 checks).

3 Whole sign-off
================

The whole sign-off run on a copy of this layout (commit bfdc5dd, outside
the repository's folder, so the lock check had no reference there) passed
25 checks. Hold is met in both modes at every corner, so the two pending
rows of run 04's hold miss had nothing under them and failed as stale; they
were removed. The record check failed because the layout moved from run 04
(outline and setup). The one open goal is ``bench_validations_per_cycle``
at 2.951, whose cause is in the testbench document (section 4.1).

::

  FAIL  slack        36 of 38 items passed
        fail pending/hold/func/FF: nothing fails under the pending row vpu:slack:hold/func/FF: remove the row
  OPEN  goals        4 of 5 items passed
        fail bench_validations_per_cycle: 2.951 (at least 3)
  PASS  ir           2 of 2 items passed
  figures: die_area_um2=23679 setup_slack_ns=0.10513 hold_slack_ns=0.00244 power_mw=68.864

=============================  ===========================
Figure                         Run 08, sign-off
=============================  ===========================
Setup, func, SS                +105.1 ps
Hold, FF, SS, TT               +2.44, +27.9, +15.0 ps
Drop, worst rail               2.52% (17.7 mV)
Clock latency, skew            255.0 ps, 29.1 ps
Router and DRC violations      0, 0
Coverage                       100% lines, 100% branches
Die area                       23,679 um2
=============================  ===========================

The own checks passed on this layout: clock insertion 291.3 ps and skew
31.1 ps over 10,639 sinks with the 24 macro clock pins (``axi_clk`` 276.7 ps
and 9.2 ps), SLVT 4.6% of 54,246 cells, M6 19.9% and M7 19.4% of their
tracks, no shape on M8, M9, V7 or V8, no unknown control output after
reset, and every chain shifts.

4 Global route overflow
=======================

Global route ends with 155 tracks of overflow against the capacity less its
25% adjustment, at most one track over on 154 edges. The map gives the
overflow in 20 by 10 um tiles (x east, y north, in um).

::

  y\x     0   20   40   60   80  100  120  140  160  180  200
   90     0    0    0    0    0    0    0    1    0    0    0
   80     0    0    1    1    4    0    3    6    0    0    0
   70     0    0    4    2    3    1    6   15    0    0    0
   60     0    0    0    0    3    1   20   10    0    0    0
   50     0    0    0    0    0    2   23    8    0    0    0
   40     0    0    0    0    0    3    3    2   13    0    0
   30     0    0    0    0    0    0    2    2    6    0    0
   20     0    0    0    0    1    0    0    0    8    0    0
   10     0    0    0    0    0    0    0    0    1    0    0

By layer, 69 tracks are on M6, 51 on M4 and 35 on M2, all horizontal. The
55 tracks on edges with a capacity of 7 or less lie over the macros, where
M6 is the only horizontal layer left. The nets that cross bank 2's
metadata macro on M6 were traced on run 06: of 165, most carry bank 2's
metadata read data (stride, tags and confidences) from its pin channel
west to the stride adder and tag compares beside its last-value macro, and
bank 3's metadata the other way. Each bank's three macros lie in two pairs
(plan section 7.2), so that crossing is part of the floorplan. The rest lies
in the dense logic just south of bank 2's macros (x 120 to 140 um) and in
training near the east edge.

Two changes were tried on run 06's tree in scratch global routes. Removing
two M6 pairs over the macro row freed no capacity where the overflow is,
since the overflowing edges lie between the straps (116 tracks against 118).
Lowering the adjustment on M5 to M7 from 0.25 to 0.10 left 2 tracks, but the
router's own estimate then put 3.5% of the die above what detailed routing
can fill (120% at the tightest place), against none with 0.25, so it only
moved the shortage out of the count and was not kept. The residue routes
clean because each overflowing edge is short by one track of the reduced
capacity, while the tightest place is at 102% of what detailed routing can
fill and 0.0% of the die is above it. Detailed routing ended with no
violation, and sign-off's routing and DRC checks pass.
