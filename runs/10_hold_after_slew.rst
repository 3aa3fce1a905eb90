.. ============================================================================
.. 10_hold_after_slew.rst
.. Hold repaired behind the slew repair, the recorded layout
.. ============================================================================

##########################################################
Run 10: hold repaired behind the slew repair, recorded
##########################################################

In runs 08 and 09 the ECO mended 14 macro data pins of bank 1 at FF. Record
05 (section 6 of its notes) traced such misses to the global-route hook: the
slew repair that follows the hold repair there can swap a hold buffer for a
fast buffer, and nothing timed hold again.

1 Change
========

``global_route_done.tcl`` repairs hold once more, for the endpoints that
miss, behind the slew repair (commit 4ff21b7).

2 Result
========

The figures before and after are listed below. Timing before the ECO is the
flow's own on sign-off's extraction.

=============================  ===========================  ===========================
Figure                         Run 08 and 09                Run 10
=============================  ===========================  ===========================
Hold, FF, before the ECO       -3.75 ps, 14 endpoints       +3.13 ps, none under 2 ps
Cells added by the ECO         14                           0
Hold buffers                   3,616 and 14 from the ECO    3,629
Setup, func, SS (flow)         +86.3 ps                     +86.5 ps
Global route overflow          155                          155
=============================  ===========================  ===========================

::

  ECO timing: mode func corner fast hold WNS 3.13 ps, 0 endpoints under 2 ps
  [INFO FLW-0980] ECO: no endpoint under the hold target, 0 cells added.

The routed layout now meets hold at sign-off without an edit, and the ECO
stage stays in the flow with nothing to do. The whole sign-off run on this
layout was made with ``--record`` in the working checkout of commit 4ff21b7,
and its figures are those of ``runs/signoff.csv`` from then on.

The sign-off run ended OPEN: 27 checks passed, and the validations goal is
the one open item.

::

  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  OPEN  goals        4 of 5 items passed
        fail bench_validations_per_cycle: 2.951 (at least 3) [open: ...]
  SIGNOFF OPEN vpu (not signed off): 27 passed; open: goals; not applicable:
        frozen, antenna, rebuilt, levels, faults, record

=============================  ===========================
Figure                         Run 10, sign-off
=============================  ===========================
Setup, func and shift, SS      +105.9 ps, +4,449.7 ps
Hold, FF, TT, SS               +6.58, +14.98, +27.78 ps
Drop, worst rail               2.52% (17.7 mV)
Clock latency, skew            255.9 ps, 29.6 ps
Power (TT, workload)           68.9 mW, macros 43.4 mW
Router and DRC violations      0, 0
Die area                       23,679 um2
=============================  ===========================

The own checks passed on this layout: clock insertion 291.4 ps and skew
31.9 ps over 10,639 sinks with the 24 macro clock pins (``axi_clk`` 277.6 ps
and 9.0 ps), SLVT 4.6% of 54,245 cells, M6 19.9% and M7 19.4% of their
tracks, no shape on M8, M9, V7 or V8, every macro at 3.010 mW or more, the
floorplan and scan check (7 of 7), every chain shifts, and no control output
is unknown after reset. The views were not built on this layout here; the
release run builds and checks them.
