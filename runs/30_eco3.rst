.. ============================================================================
.. 30_eco3.rst
.. Run 30: engineering change 3 on release 1.4's layout
.. ============================================================================

###########################################################
Run 30: change 3 on release 1.4, ``vpu_eco3``, SIGNOFF PASS
###########################################################

Run 30 made engineering change 3, the retirement kill of lookups in flight,
on the routed layout of release 1.4 (``make eco3-gds``, plan section 20)
and judged it with a whole ``vpu_eco3`` sign-off run with ``--record`` and
the project's own checks and views (``make signoff-eco3``), in the working
build. The build folder was emptied first and every earlier layout was
made again: the final DEFs of releases 1.1 to 1.5 have run 29's md5 sums.
Three layouts of the change were made; the third is judged here, with the
scripts and patches of commit aefdf2e.

.. image:: eco3_final.png
   :width: 480
   :alt: Layout of change 3 on release 1.4 with the change's cells marked

The picture is drawn by ``flow/spare_picture.py`` from the final DEF (``make
eco3-picture``): macros in yellow, standard cells in grey and the change's
cells in red. The compares stand at the stage registers of the four banks,
west of centre in the south half, and repair's buffers carry the
retirement index from the validation unit at the east edge along the
south rows.

1 Edit, placement and repair
============================

The script built 268 cells from the registers by name and moved the 10
readers of the four ``valid_2`` QN nets behind the stage-2 kill. Each
bank's 20 stage registers have their centre within 2 um of (31, 24) um, and
legalization moved no new cell more than 6.61 um from it. The flow's timer
read, at SS in ``func``::

  ECO3: func  placed                 setup  -330.55 ps  hold     0.21 ps
  ECO3: func  repaired, placed       setup    71.12 ps  hold     0.21 ps
  ECO3: func  global route           setup    52.93 ps  hold     0.54 ps
  ECO3: func  repaired, global route setup    59.08 ps  hold     0.54 ps

Before repair the retirement index crossed the block unbuffered. Repair
added 80 cells on placement (25 buffers on 10 long nets, and sizing and
rebuilt cones of the compares) and none on the global routes; 145 cells
carry repair names at the end, since rebuilt cones replace some of the 268.
The hold figure is the flow's estimate at a macro's write data, a path of
the start. 438 nets with a pin on a new cell were routed again, 304 filler
cells were taken out and 216 added after routing, with 0 violations and no
antenna fault.

2 Faults of the first two layouts
=================================

The first layout failed sign-off's ``grid`` check::

  FAIL  grid         6 of 7 items passed, 55 s
          fail pins: 142572 supply pins are on no net of their kind (global_connect ties cells that were added late): FILLER_0_1051/VDD, ...

The start database is read back from the spliced DEF of change 2, which
keeps no supply connection rules, so ``global_connect`` tied nothing and
the new cells and the fillers put back stayed off the rails. The script now
defines the two rules before it adds a cell; the second layout passed
``grid``. The change's review then found that a scan link carried by a
hold buffer would be moved behind the kill (DR-44). No such buffer is on
this layout's ``valid_2`` nets, but the script was changed to keep them
apart, so the third layout was made with it. Its edit figures and the
flow's timing equal the second's.

3 Sign-off
==========

The whole run ended::

  PASS  frozen       6 of 6 items passed, 237 s
  PASS  equiv        6 of 6 items passed, 319 s
  PASS  slack        36 of 36 items passed, 328 s
  PASS  bench        15 of 15 items passed, 517 s
  PASS  faults       1 of 1 items passed, 137 s
  SIGNOFF PASS vpu_eco3: 30 passed; not applicable: antenna, rebuilt, levels, record

The planted fault was caught by the ``rules`` run (``fl_valid`` expected 1,
seen 0). The own checks (layers, tracks, Vt, clock tree, macro power,
floorplan, spares), the four-state reset check on the RTL and the final
netlist, the scan shift (28 chains of 382 to 401 flops), the equivalence
proof against change 3's RTL and the five checks of the views passed. The
table compares release 1.4 (sign-off's ``runs/signoff.csv`` rows) with the
change.

==============================  ======================  ======================
Figure                          Release 1.4 (run 25)    Change 3 (run 30)
==============================  ======================  ======================
Setup, SS, ``func``             +105.9 ps               +78.9 ps
Worst setup path                metadata read, stride   ``retire_rob[5]`` to
                                add                     ``entry_payload[3666]``
Hold, FF, both modes            +6.58 ps                +6.58 ps
Static drop, VDD and VSS        2.53% worst             2.48%, 2.53%
Power (workload)                69.08 mW                69.22 mW
Cell area                       9,340.8 um2             9,378.8 um2
Cells added, removed, moved,    0, 0, 0, 0              348, 0, 0, 0 (goals
resized                                                 400, 0, 0, 0)
Nets rerouted                   20                      783 (goal 1,000)
Workload                        3.000, 2.964 a cycle    3.000, 2.964 a cycle
==============================  ======================  ======================

The new paths run from the retirement registers through the compares into
the queue's allocation and the entries' payload, and lose 27 ps against
release 1.4's worst path. The workload's figures are release 1.4's, cycle
for cycle, since the testbench's core never retires a lookup in flight.

The release run of the sign-off command in the same folder, after the
whole run and with the same configuration, ended::

  PASS  record       27 of 27 items passed, 0 s
  SIGNOFF PASS vpu_eco3: 31 passed; not applicable: antenna, rebuilt, levels

The whole run's folder (``build/signoff/vpu_eco3``) was later emptied by a
dry run of ``make signoff-eco3``, whose recipe starts the sign-off command
even under ``-n``; that run was stopped at once. The figures above come
from the whole run's log and its rows in ``runs/signoff.csv``, and the own
checks and views had already read its power table and record.
