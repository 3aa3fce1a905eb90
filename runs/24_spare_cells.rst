.. ============================================================================
.. 24_spare_cells.rst
.. Run 24: spare cells on release 1.2's layout and their sign-off
.. ============================================================================

##################################################
Run 24: spare cells, ``vpu_spare``, SIGNOFF PASS
##################################################

Run 24 added the spare clusters of the plan, section 17, to a copy of
release 1.2's routed and filled database (``make spare-gds``) and judged
the layout with the whole ``vpu_spare`` sign-off and the project's own
checks, in the working build at commit 462cea9. The first whole run failed
only the ``record`` check, since ``runs/signoff.csv`` had no row for the new
configuration. A second whole run with ``--record`` (commit c97d425, same
layout) wrote the rows and passed every other check again.

.. image:: spare_final.png
   :width: 480
   :alt: Layout with the spare clusters marked

The picture is drawn by ``flow/spare_picture.py`` from the final DEF (``make
spare-picture``): macros in yellow, standard cells in grey, filler and
decap cells in light grey, and each spare cell in red, enlarged by 0.6 um
on each side so that a cluster shows at this scale.

1 Stage
=======

The grid of the plan, section 17.3, gave 57 clusters, 33 in the south half,
two in each side channel, two in each of the six gaps between macro pairs
and eight in the band above the macros. The stage placed 741 cells (684
spares and 57 tie cells), took out 712 filler and decap cells under them
and filled the sites left over with 565.

A first trial placed each cell at the free site nearest to its cluster's
centre, with no regard to the wires above it. The held route then stopped
before routing::

  [ERROR DRT-0073] No access point for spare_15_aoi22/A1 (AOI22x1_ASAP7_75t_L).
  18 pins have none (...). Fixed metal, fill, blockages, neighbours or the
  die's edge shut them in.

Every release wire is held, so an M1 pin is reachable only on an M2 track
that no other net's M2 wire or via crosses near it. The stage now indexes
the M2 shapes of every net and takes a site only where each input pin, and
the tie cell's output, has two free crossings within 90 nm (plan, section
17.4). The tie nets then routed as follows.

::

  [INFO FLW-1211] held route: 56904 nets held with 1740412 shapes, 57 nets to route.
  [INFO DRT-0199]   Number of violations = 11.
  [INFO DRT-0199]   Number of violations = 6.
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 348 um.   (M2 156 um, M3 149 um, M4 42 um)

The stage from the start database to the merged GDS took about a minute.

2 Figures
=========

The figures of the layout against release 1.2's are listed below. Slack,
power and drop are sign-off's; the spread is the spare check's.

===============================  ==============  ==============
Figure                           Release 1.2     Spare base
===============================  ==============  ==============
Setup, SS, ``func``              +105.9 ps       +105.9 ps
Hold, FF, ``func``               +6.58 ps        +6.58 ps
Flow timer, SS / FF              +86.5 / +3.1    +86.5 / +3.1
Power (workload)                 68.996 mW       68.998 mW
Static drop, worst rail          2.52%           2.52%
Cell area                        9,270.1 um2     9,340.8 um2
Wire length                      693,746 um      694,090 um
DRC, routing                     0, pass         0, pass
Cells added, removed, moved      n/a             741, 0, 0
Nets rerouted                    n/a             57
Spread, worst type               n/a             14.39 um (OR2)
===============================  ==============  ==============

Sign-off's frozen check found no change of ports, pins, pin order, outline,
placement, clock tree or netlist outside ``spare_*``, and every goal of the
plan, section 17.6, held. The own checks (layers, tracks, Vt, clock tree,
macro power, floorplan, spares), the four-state reset check and the scan
shift through the 28 chains on the final netlist, and the equivalence proof
against release 1.2's patched RTL passed.

::

  PASS  frozen       8 of 8 items passed, 161 s
        note: netlist: frozen.except allows 741 changes
  PASS  goals        11 of 11 items passed, 0 s
  PASS spares: 57 clusters of the full mix, every unused input tied low,
       every unused output open, every standard cell within 15.0 um of each type

3 Unchecked
===========

The spares' own timing arcs are constant and were not looked at beyond
sign-off's electrical check. The grid's radius of 14 um leaves 0.6 um
between the worst measured distance and the 15 um target.
