.. ============================================================================
.. 27_g900_spare.rst
.. Run 27: spare cells on speed grade 900 and their sign-off
.. ============================================================================

##########################################################
Run 27: spare cells on the grade, ``vpu_g900_spare``, PASS
##########################################################

Run 27 added the spare clusters of the plan, section 17, to a copy of
release 1.3's routed and filled database with the grade's variables
(``make g900-spare-gds``, plan section 19.3) and judged the layout with a
whole ``vpu_g900_spare`` sign-off run with ``--record`` and the project's
own checks (``make g900-spare-checks``), in the working build: the layout
was made with the scripts of commit b0be91e, the whole run at commit
c33d723 (configuration of abd5a71), and the own checks with the Makefile of
4bf1281, which only puts them into a target of their own. The
working build's releases 1.1 to 1.4 were a copy of a build of commit 761b1d7,
whose final DEFs equal run 26's (md5 f44d899b, 425beb2d, bc81efcc,
7359b7e4, 5092ad59).

1 Stage
=======

The grid gave the same 57 cluster centres as release 1.4's, in the same 13
regions (the spare maps of both stages agree in every centre). The stage
placed 741 cells (684 spares and 57 tie cells) and filled the free sites
again with 630 filler and decap cells. The tie nets routed as follows.

::

  [INFO FLW-1211] held route: 57607 nets held with 1647098 shapes, 57 nets to route.
  [INFO DRT-0199]   Number of violations = 9.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 334 um.

2 Figures
=========

The figures against release 1.3's are listed below. Release 1.3's are
those of ``runs/signoff.csv`` (run 23) and of the stage timing of the same
build; the spare base's are sign-off's whole run and the spare check's.

===============================  ==============  ==============
Figure                           Release 1.3     Spare base
===============================  ==============  ==============
Setup, SS, ``func``              +43.676 ps      +43.676 ps
Hold, FF, ``func``               +7.197 ps       +7.197 ps
Setup, SS, ``shift``             n/a in csv      +4,494.9 ps
Flow timer, SS / FF (``func``)   +43.6 / +7.2    +43.6 / +7.2
Power (workload)                 77.4205 mW      77.4223 mW
Static drop, VDD / VSS           2.84% worst     2.76% / 2.84%
Cell area                        9,379.6 um2     9,450.2 um2
Wire length                      663,417 um      663,751 um
DRC, routing                     0, pass         0, pass
Cells added, removed, moved      n/a             741, 0, 0
Cells resized                    n/a             0
Nets rerouted                    n/a             57
Spread, worst type               n/a             14.55 um (AND2)
===============================  ==============  ==============

The flow's timer read the same worst slack in each mode at each corner on
both layouts to 0.1 ps (plan, section 19.3), and sign-off's worst setup and
hold slack equal release 1.3's to the femtosecond, so no loss above 1 ps
needed tracing to a net. The record 29 compares each mode and corner of
the two sign-off runs of the release build.

::

  PASS  frozen       8 of 8 items passed, 265 s
        note: netlist: frozen.except allows 741 changes
  PASS  goals        11 of 11 items passed, 0 s
  N/A   record       25 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS vpu_g900_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The whole run took 25 minutes at 8 threads. The own checks follow in
section 3.

3 Own checks
============

``make g900-spare-checks`` after the whole run passed every step (2.7
minutes at 4 threads)::

  PASS layers: no shape on M8, M9, V7 or V8
  PASS tracks: straps take at most 20% of the tracks on M6 and M7
  PASS vt: SLVT is 6.1% of 56355 cells, at most 25%
  PASS clock tree: insertion and skew within limits for core_clk and axi_clk
  PASS macro power: every macro counts at 2 mW or more (lowest 3.368 mW)
  floorplan: 8 passed, 0 failed
  PASS spares: 57 clusters of the full mix, every unused input tied low, every
       unused output open, every standard cell within 15.0 um of each type
  XCHECK PASS: no unknown control output in 395 cycles after reset (seeds 1 to 3)
  SCAN PASS: 28 chains, 384 to 385 flops, 417 shifts, 356632 checks
  Verdict: EQUIVALENT (exit 0)   (final netlist against release 1.2's patched RTL)

The spare check's worst distance per type on the grade is listed below.

=========  ======  ========
Type       Spares  Worst um
=========  ======  ========
INVx2      114     13.81
BUFx4      57      14.13
NAND2x1    114     13.92
NOR2x1     114     14.24
AND2x2     57      14.55
OR2x2      57      14.45
AOI22x1    57      13.95
OAI22x1    57      14.48
XOR2x2     57      14.19
=========  ======  ========

4 Unchecked
===========

The spares' own timing arcs are constant and were not looked at beyond
sign-off's electrical check. The grid's radius of 14 um leaves 0.45 um
between the worst measured distance on the grade (14.55 um, AND2) and the
15 um target.
