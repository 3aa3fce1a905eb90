.. ============================================================================
.. 06_outline.rst
.. Outline at 52% on the row grid, grid pairs by query
.. ============================================================================

#################################################
Run 06: outline at 52% on the row grid
#################################################

Runs 01 to 04 used a core whose height was rounded up to a 2.16 um step,
the common multiple of the row and M4 track grids. That put the starting
utilization at 50.6% and the die at 24,270 um\ :sup:`2`, above the
specification's goal of at most 23,850 um\ :sup:`2`. The floorplan check
accepted it, because it allowed 3 points on either side of 52%.

1 Change
========

The core height now lies on the 0.27 um row grid. Of the two heights next to
the exact one, the floorplan script takes the one whose utilization lies
nearer 52%. The check holds the floorplan to 52% within 0.5 points, with tap
cells not counted, and a new bad case (a core 1.35 points too large) shows
it failing. The M6 pairs of the grid are spread from the south edge of the
core to the top of the macro row, which the grid script now finds in the
database instead of taking a fixed offset. Sign-off's feed points were
written again from this layout. The change is in commit 26efef1.

2 Result
========

The figures before and after are listed below. Slack, drop and clock figures
are sign-off's (``--only slack,ir,power,goals,clocks,electrical`` on a copy of
the layout, at commit 26efef1).

=============================  ===========================  ===========================
Figure                         Run 04                       Run 06
=============================  ===========================  ===========================
Core                           211.68 x 105.84 um           208.98 x 104.49 um
Starting utilization           50.65%                       51.89%
Die area                       24,270 um\ :sup:`2`          23,679 um\ :sup:`2`
M6, M7 strap tracks            19.5%, 19.2%                 19.9%, 19.4%
Drop VDD                       2.54%                        2.53%
Setup, func, SS                +62.8 ps                     +31.4 ps
Hold, FF                       -0.135 ps, one endpoint      -1.18 ps, five endpoints
Clock insertion, skew          317.3 ps, 24.1 ps            257.2 ps, 30.3 ps
Router violations              0                            0
Global route overflow          102                          143
=============================  ===========================  ===========================

::

  OPEN  slack        34 of 36 items passed
        fail hold/func/FF: -0.001181 ns (at least 0), u_train.slot_entry[1][3][74]$_DFFE_PP_/QN
             to gen_bank[1].u_bank.u_sram_context.u_macro/wdata_in[6]; 5 of 23374 endpoints miss
  PASS  ir           2 of 2 items passed

The five missing endpoints are macro data pins of banks 1 and 2, where the
flow's own timing read +0.9 ps. Record 05 gives the cause (the flow's
extraction) and run 07 the fix. Global route left 143 tracks of overflow, 79
of them on M6 over the macros of bank 2 (section 3 of run 08).
