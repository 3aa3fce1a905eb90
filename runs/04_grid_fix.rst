.. ============================================================================
.. 04_grid_fix.rst
.. Power grid rebuilt for the drop, whole sign-off run
.. ============================================================================

#################################################
Run 04: grid rebuilt for the drop, whole sign-off
#################################################

Run 03 left the static drop at 3.79% (VDD) and 4.56% (VSS) against 3%. The
drop map of that run was read, and sign-off's own solver was run again with
one layer at a time made near ideal.

======================  ========
Layer made near ideal   VSS drop
======================  ========
none                    4.56%
M7                      0.41%
M5                      1.91%
M6                      3.84%
V4, V5 or V6            4.46 to 4.54%
======================  ========

Along the M7 strap at x = 112.84 um, 27 of the 32 mV built up between
y = 95 um and the north edge. The macros' M5 straps end at y = 100.08 um and
the core M5 straps above the row start only at 102.04 um, so above the last
M6 strap under them (y = 95.3 um) the macro current reached the feed on M7
alone.

1 Fix
=====

M6 pairs were moved so that one lies just inside the top of the macro row and
one just above it, M7 straps were set every 7.04 um (60 a rail, 19.2% of the
tracks), M6 took 19.5%, and M5 was widened to 0.408 um in the core and over
the macros, with the rail vias held at three cuts. The change is in commit
ae8cc52. A wider M5 over the macros (0.6 um) and 62 M7 straps were tried in
the same trial runs and gained 0.04% and 0.03%, so they were not kept.

2 Result
========

The figures before and after are listed below. Slack is sign-off's.

=============================  ===========================  ===========================
Figure                         Run 03                       Run 04
=============================  ===========================  ===========================
Drop VDD, VSS                  3.79%, 4.56%                 under 3% (ir passed)
M6, M7 strap tracks            17.9%, 17.6%                 19.5%, 19.2%
Router violations              0                            0
Setup, func, SS                +50.6 ps                     +62.8 ps
Hold, FF                       +1.8 ps                      -0.135 ps, one endpoint
Clock insertion, skew          295.0 ps, 25.5 ps            317.3 ps, 24.1 ps
Final cells                    56,784                       56,073
=============================  ===========================  ===========================

The whole run on this layout, made with ``--record`` (which rewrote
``runs/signoff.csv``), passed the drop (2.54% on VDD, 2.49% on VSS) and
every other check but one hold endpoint at FF, in both modes. It ended
SIGNOFF FAIL: 27 passed, slack failed.

::

  PASS  ir           2 of 2 items passed
  FAIL  slack        34 of 36 items passed
        fail hold/func/FF: -0.000135 ns (at least 0), u_train.slot_entry[1][3][84]$_DFFE_PP_/QN
             to gen_bank[1].u_bank.u_sram_context.u_macro/wdata_in[16]; 1 of 23374 endpoints miss

3 Diagnosis and next step
=========================

The path is a write-buffer register into a macro data pin, which needs 50 ps
of hold. The flow's own extraction, with both corners loaded in one session,
read +3.4 ps at FF, inside its 5 ps hold margin, while sign-off, one corner
at a time, reads 0.135 ps short. A delay cell on that one pin, inserted by an
ECO stage on the routed database, is the next work; the miss is listed in
the pending file with its figure.

The own checks on this layout pass: SLVT 3.3% of 56,073 cells, no shape on
M8, M9, V7 or V8, strap tracks as above, clock insertion 317.3 ps and skew
24.1 ps over 10,639 sinks with the 24 macro clock pins, every chain shifts
through the final netlist, no unknown control output after reset, and the
floorplan and scan check (7 of 7).
