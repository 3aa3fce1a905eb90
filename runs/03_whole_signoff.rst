.. ============================================================================
.. 03_whole_signoff.rst
.. Whole sign-off run with the real feed points
.. ============================================================================

###############################################
Run 03: whole sign-off run with the feed points
###############################################

The layout of run 02, rebuilt from commit 140fcf2, was signed off as a whole
with the 54 VDD and 56 VSS M7 strap ends as feed points and with
``--record``, which wrote ``runs/signoff.csv``. The pending list held only
the drop.

1 Verdict
=========

The run ended OPEN. Every check passed except the drop, which the pending
list names.

::

  PASS  lock, placement, size, structure, grid, design, bench, crossings,
        equiv, macros, coverage, lvs, electrical, parasitics, corners,
        slack, rtl, routing, gatesim, drc, power, mutants, exceptions,
        constrained, clocks, sdc, goals
  OPEN  ir  drop/VDD: 3.7909 % (at most 3), 26.5 mV at clkbuf_0__011952_ (124.038, 77.49)
            drop/VSS: 4.5593 % (at most 3), 31.9 mV at gen_bank[2].u_bank.u_sram_last.u_macro (115.636, 83.52)
  SIGNOFF OPEN vpu (not signed off): 27 passed; open: ir

2 Own checks on the same layout
===============================

The project's own checks were run on the final DEF, GDS and netlist of this
layout, and the clock check on the flow's extracted parasitics.

=============================  ==================================  ======
Check                          Figure                              Result
=============================  ==================================  ======
SLVT share                     3.3% of 56,784 cells                pass
Strap tracks, M6 and M7        17.9% and 17.6%                     pass
Shapes on M8, M9, V7, V8       none                                pass
Macro power (lowest)           2.997 mW (bank 3 context value)     pass
Clock insertion, skew          295.0 ps, 25.5 ps (core_clk);       pass
                               286.1 ps, 4.1 ps (axi_clk)
Scan shift, final netlist      28 chains of 382 to 383 flops       pass
Four-state reset check         no unknown control output, 3 seeds  pass
=============================  ==================================  ======

3 Cause of the open item and next step
======================================

The drop is largest in the middle of the macro row, where the macros' 43.6
mW (of 69.1 mW in all) enters the grid through their M4 supply pins and the
M5 straps over them, and has the furthest way to the M7 strap ends on the
north and south edges. M6 and M7 are near their 20% caps, so the next grid
adds M5 width and straps over the macros and more vias from M4 to M7 there.
