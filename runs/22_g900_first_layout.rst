.. ============================================================================
.. 22_g900_first_layout.rst
.. Run 22: first layout of speed grade 900 and its sign-off
.. ============================================================================

###################################################
Run 22: speed grade 900, first layout, SIGNOFF PASS
###################################################

Run 22 took the placement of run 21 through the clock tree, global and
detailed routing, the hold ECO and the flow's finish (``make g900-gds``),
with the release's settings and no change for the grade, and judged the
layout with the whole ``vpu_g900`` sign-off and the project's own checks
(``make signoff-g900``), in the working build. The layout was built at
commit b72e4bd and judged at commit 319cb1a, whose configuration did not
yet list the extra bench of record 20 (added in be95fd1). The layout met
the grade's period at the first attempt, so no closure run followed, and
no RTL patch was made.

.. image:: g900_final.png
   :width: 480
   :alt: Routed layout of speed grade 900

1 Stages
========

The flow's own slack at each stage is listed below, at SS in ``func`` (hold
at FF). The clock tree and the chains ordered by leaf are built as in the
release. Repair on the global routes added 1,550 hold buffers and 20
buffers for slew, and the ECO after routing found no hold endpoint under
its target of 2 ps in any mode or corner, so it added nothing.

==============================  ==========  ==========  ==================
Stage                           Setup, SS   Hold, FF    Source
==============================  ==========  ==========  ==================
Placement (ideal clocks)        +37.0 ps    n/a         run 21
Global route, repaired          +32.4 ps    +10.0 ps    flow timer
Final, sign-off's extraction    +43.6 ps    +7.2 ps     flow timer
Sign-off                        +43.7 ps    +7.2 ps     ``slack``
==============================  ==========  ==========  ==================

Global routing ended with 171 tracks of overflow against the capacity less
its 25% adjustment (release 1.1: 155), 99 of them on M6 over the macros, one
track on each edge at most, and detailed routing ended with 0 violations.

2 Paths by class
================

``flow/path_classes.tcl`` on the final layout, with the tree propagated and
sign-off's extraction, gives the closest classes below (SS, ``func``). They
are the classes that section 16 of the plan expected to be short; every one
keeps a margin.

::

  class                                     slack_ps  paths  worst path
  u_validate -> u_train                         43.6    440  u_validate.stage1_fields[190] -> u_train.update_entry[1][30]
  gen_bank u_sram_meta read -> gen_bank         44.5    416  gen_bank[1] u_sram_meta rdata_out[0] -> stride_candidate_2[50]
  u_queue -> u_validate                         80.6    236  u_queue.entry_rob[190] -> u_validate.hit_count[0]
  u_clock_reset -> port lk_                     99.5      1  u_clock_reset.reset_q -> lk_ready
  u_validate -> u_validate                     118.7    818  u_validate.wb_rob[10] -> u_validate.flush_pending[1]
  port vl_ -> u_validate                       118.8    242  vl_rob[1] -> u_validate.wb_rob[1]
  u_queue -> clock gate enable                 128.1    225  u_queue.entry_valid[8] -> clockgate$_113/ENA
  u_queue -> u_queue                           148.1   6047  u_queue.entry_valid[1] -> u_queue.entry_payload[1955]

3 Sign-off
==========

The whole run of the sign-off command on ``vpu_g900`` passed every check,
and was run with ``--record``, which wrote the grade's 25 rows of
``runs/signoff.csv``.

::

  PASS  frozen       4 of 4 items passed, 159 s
  PASS  slack        36 of 36 items passed, 272 s
  PASS  power        3 of 3 items passed, 835 s
  PASS  ir           2 of 2 items passed, 914 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   record       25 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS vpu_g900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its main figures against release 1.2 (run 18) are listed below.

=========================  ==================  ==================
Figure                     Release 1.2         Grade 900
=========================  ==================  ==================
Period                     1.250 ns            1.111 ns
Setup slack, SS            +105.9 ps           +43.7 ps
Hold slack, FF             +6.6 ps             +7.2 ps
Power (workload)           69.0 mW             77.4 mW
Static drop, worst rail    2.52%               2.84%
Placed cells               54,923              55,614
Cell area                  9,270.1 um2         9,379.6 um2
Wire length                693,746 um          663,417 um
Mean clock latency, SS     258.6 ps            262.7 ps
Skew at port registers     15.7 ps             19.2 ps
=========================  ==================  ==================

The drop of 2.84% is the figure on the grid as placed, since no step after
the floorplan changes the grid and nothing was changed for the grade (record
21, section 4). It is what the plan estimated from the power's rise, and it
rests on the macros' typical-only view, as sign-off's notes say.

4 Own checks
============

Every own check passed on the grade's layout: layers, tracks, SLVT 6.2% of
55,614 cells, the clock tree (``core_clk`` insertion 301.1 ps, skew 35.0 ps
over 10,706 sinks and 24 macro clock pins; ``axi_clk`` 284.9 ps, 3.7 ps),
macro power (lowest 3.368 mW), the floorplan with the macro places against
release 1.2's DEF, the four-state reset check on the grade's RTL and final
netlist (three seeds each), and the scan shift through all 28 chains (384 to
385 flops, 356,632 checks). The views and equivalence results are in the
README's targets table.
