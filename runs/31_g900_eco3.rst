.. ============================================================================
.. 31_g900_eco3.rst
.. Run 31: engineering change 3 on release 1.5's layout (grade 900)
.. ============================================================================

##############################################################
Run 31: change 3 on the grade, ``vpu_g900_eco3``, SIGNOFF PASS
##############################################################

Run 31 made engineering change 3 on the grade's routed layout of release
1.5 (``make g900-eco3-gds``, plan section 20) and judged it with a whole
``vpu_g900_eco3`` sign-off run with ``--record`` and the project's own
checks and views (``make g900-eco3-checks``), in the working build of run
30. The layout judged is the third of the change, made with the scripts of
commit aefdf2e, and the whole run used the configuration of the same
commit.

.. image:: g900_eco3_final.png
   :width: 480
   :alt: Layout of change 3 on the grade with the change's cells marked

The picture is drawn as in run 30: macros in yellow, standard cells in
grey and the change's cells in red.

1 Edit, placement and repair
============================

The grade's stage registers sit where the 800 MHz block's do, each bank's
centre within 2 um of (31, 23) um, and legalization moved no new cell more
than 11.07 um from it. The flow's timer read, at SS in ``func`` at 1.111
ns::

  ECO3: func  placed                 setup  -385.46 ps  hold     5.49 ps
  ECO3: func  repaired, placed       setup    26.74 ps  hold     5.49 ps
  ECO3: func  global route           setup    22.94 ps  hold     5.66 ps
  ECO3: func  repaired, global route setup    22.94 ps  hold     5.66 ps

Repair added 113 cells on placement and none on the global routes, and 201
cells carry repair names at the end. 471 nets with a pin on a new cell were
routed again, 392 filler cells were taken out and 331 added after routing,
with 0 violations and no antenna fault. On the routed layout with the
final extraction, the flow's timer gives the grade's worst paths unchanged
(+43.6 ps at SS, +7.2 ps of hold at FF) and the best of the new paths, from
``retire_rob[7]`` through the compares to a clock gate's enable in the
queue, +79.6 ps.

2 The scan link of bank 1
=========================

In the grade's layout, bank 1's ``valid_2`` QN reaches the next flop of its
chain (``entry_payload[4119]``) through a hold buffer. The second layout of
the change moved that buffer behind the stage-2 kill with the other
readers, so the chain would have shifted the killed value; the change's
review found it before any sign-off run (DR-44). The script now leaves a
buffer that feeds only the scan chain on the plain QN, and stops on one
that feeds both. The third layout moved five readers instead of six, and
the scan shift passed through every chain.

3 Sign-off
==========

The whole run ended::

  PASS  frozen       6 of 6 items passed, 277 s
  PASS  slack        36 of 36 items passed, 529 s
  PASS  faults       1 of 1 items passed, 126 s
  SIGNOFF PASS vpu_g900_eco3: 30 passed; not applicable: antenna, rebuilt, levels, record

The own checks, the four-state reset checks, the scan shift, the
equivalence proof against change 3's RTL and the five checks of the
grade's views ran with ``make g900-eco3-checks``; their lines are in that
target's log and the table gives sign-off's figures against release 1.5.

==============================  ======================  ======================
Figure                          Release 1.5 (run 28)    Change 3 (run 31)
==============================  ======================  ======================
Setup, SS, ``func``             +43.676 ps              +43.677 ps
Hold, FF, both modes            +7.197 ps               +7.197 ps
Output setup, SS                +110.59 ps              +110.79 ps
Static drop, VDD and VSS        2.77%, 2.85%            2.78%, 2.85%
Power (workload)                77.52 mW                77.67 mW
Cell area                       9,450.3 um2             9,489.6 um2
Cells added, removed, moved,    0, 0, 0, 0              381, 0, 0, 0 (goals
resized                                                 400, 0, 0, 0)
Nets rerouted                   21                      615 (goal 1,000)
Workload                        3.000, 2.964 a cycle    3.000, 2.964 a cycle
==============================  ======================  ======================

The grade's worst path is still the validation compare to the training
update, so the change costs the grade no setup margin. 381 cells added
leave 19 below the goal of 400, which was set before the run from 268 cells
and half as many again for repair; the grade needed 113 repair cells
against the 800 MHz block's 80.

The release run of the sign-off command in the same folder, after the
whole run and with the same configuration, ended::

  PASS  record       27 of 27 items passed, 0 s
  SIGNOFF PASS vpu_g900_eco3: 31 passed; not applicable: antenna, rebuilt, levels
