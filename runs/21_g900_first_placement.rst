.. ============================================================================
.. 21_g900_first_placement.rst
.. Run 21: first synthesis and placement of speed grade 900
.. ============================================================================

########################################################
Run 21: speed grade 900, first synthesis and placement
########################################################

Run 21 is the first build of speed grade 900 (configuration ``vpu_g900``),
made at commit b72e4bd with ``make g900-place`` in the working build. The
grade's copy of the sources is release 1.2's (the patches of ``eco/``,
no patch of its own), synthesized and placed by the release's scripts with
the grade's constraints (``core_clk`` 1,111 ps, every port budget its share
of the period) and the floorplan taken from release 1.2's final DEF. No
setting was changed for the grade before this run.

1 Synthesis
===========

Synthesis at 1.111 ns gave 13 um2 more than release 1.2's synthesis at
1.25 ns, and estimated the period met with 1 ps to spare. The latest path of
its estimate runs from the writeback ROB index to the validation hit count,
which run 15 had named fourth of the short classes.

::

  release 1.2, 1.25 ns:   42832 cells, 10779 of them registers, area 10515.4; met with 2 ps to spare
  grade 900, 1.111 ns:    42822 cells, 10779 of them registers, area 10528.6; met with 1 ps to spare
                          latest path u_validate.wb_rob[11] -> u_validate.hit_count[0]
  cell report:            735 clock gates, 12 macros, SLVT 2.6% of cells (release 1.2: 1.4%)

The cell counts include the 12 macros.

2 Floorplan and starting utilization
====================================

The grade's floorplan hook read release 1.2's final DEF (DIEAREA and the
extent of its rows) and did not size the core.

::

  Floorplan: die 0.000 0.000 217.620 108.810, core 4.320 2.160 213.300 106.650 um
  Floorplan: used 11383.9 um2, utilization 52.13% of the fixed core

The hook counts the scan flops by the release's estimate of 0.073 um2
each. The floorplan check reads the floorplan DEF after the scan swap, with
the scan flops' own areas, and holds that figure to 52% within 0.5 points,
so to at most 52.5%. It passed all eight groups, the macros against release
1.2's DEF among them::

  floorplan: cells and macros 11410.5 um2 over a core of 21836.3 um2, 52.25%
  12 macros against the 12 of build/g900/start/vpu.def
  28 chains of 384 to 385 flops, 10779 flops in all
  floorplan: 8 passed, 0 failed

The ceiling leaves 54.8 um2 (0.25 points) for sizing before the floorplan
check, which the grade did not need.

3 Placed timing by path class
=============================

The placed design was timed at SS in ``func`` with the grade's constraints:
scan flops, clock gates, the 5% and 10% derates and 38 ps of setup
uncertainty in, and ideal clocks. ``flow/path_classes.tcl`` groups the
worst path of each of 20,237 endpoints by the units of start and end.

::

  mode func  corner slow setup WNS     37.0 ps  TNS        0.0 ps  hold WNS    -11.8 ps
  mode shift corner slow setup WNS   4419.5 ps  TNS        0.0 ps  hold WNS    -11.8 ps

The table sets the classes of the plan's estimate (section 16) beside the
placed figures. Hold is repaired after the clock tree, so its placed figure
is not judged.

===========================================  ==========  ===========  ==========================================
Class                                        Run 15      Estimate     Placed, grade (class of the script)
===========================================  ==========  ===========  ==========================================
Metadata macro read, stride add              +105.9 ps   about -33    +37.0 (``gen_bank u_sram_meta read ->
                                                                      gen_bank``)
Validation compare to training update        +124.2 ps   about -15    +114.6 (``u_validate -> u_train``)
Queue valid bits to entry payload            +130.9 ps   about -8     +197.1 (``u_queue -> u_queue``)
Queue read to validation hit count           +137.8 ps   about -1     +232.9 (``u_queue -> u_validate``);
                                                                      +71.3 from the writeback ROB index
                                                                      (``u_validate -> u_validate``)
Flush select, clock-gate enables             +147 to     +8 to +36    +244.1 (``u_queue -> clock gate
                                             +175                     enable``)
Port paths (``vl_*`` in, ``lk_ready`` out)   about +180  about +115   +176.3 (``port vl_ -> u_validate``),
                                                                      +100.6 (``lk_ready``)
===========================================  ==========  ===========  ==========================================

The estimate took run 15's paths and their adders as they were. Synthesis
at the grade's period chose other structures: the stride add met the
grade's period in synthesis with the same area, so the first remedy of the
plan, an adder structure for the grade's period, came from synthesis alone
and no RTL change was called for. The closest class after placement is the
metadata read in bank 1 (+37.0 ps).

4 Static drop
=============

Sign-off's ``ir`` check was tried on the placed DEF and could not run:
"extraction found no routed net". The grid is made with the floorplan and
no step changes it afterwards, and no change was made to it for the grade,
so the first figure of the drop is that of the grade's first routed layout
on this same grid (run 22).

5 Early sign-off
================

Sign-off's early run on the placed DEF with its chains stitched
(``make g900-early``) passed the lock, placement, sdc, constrained and
exceptions checks, so the grade's constraints carry no easier period,
budget, derate or uncertainty than its limits, and match every object.

::

  PASS  sdc          20 of 20 items passed, 259 s
  PASS  constrained  19 of 19 items passed, 259 s
  SIGNOFF PARTIAL vpu_g900 (not signed off): 5 passed
