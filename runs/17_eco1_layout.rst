.. ============================================================================
.. 17_eco1_layout.rst
.. Run 17: engineering change 1 on the release-1.1 layout
.. ============================================================================

#################################################
Run 17: engineering change 1 on the routed layout
#################################################

Run 17 is the first layout of release 1.2. The ECO stage (``make eco1-grt``,
``make eco1-route``, ``make eco1-gds``) started from a copy of the routed and
filled layout of release 1.1, whose final DEF the rebuild in the same folder
gave byte for byte as in run 15. It added the VALIDATIONS and UNMATCHED
counters from the synthesis of the patched RTL and the read-data and
response overlay, and was judged by sign-off's ``vpu_eco1`` configuration in
parts while the testbench patch was written. The layout was built at commit
9747422 and again, with the two fixes below, at commit cf28149.

1 First layout: overlay and repair
==================================

The first changed layout met timing, but sign-off's equivalence checks
failed on exactly the 34 registers that the overlay feeds, and the frozen
check found release cells moved.

::

  FAIL  frozen       5 of 7 items passed, 156 s
          fail placement: 18 changes: _048526_ (was 60.264 2.97 R180, is 60.21 2.97 R180), ...
          fail listed: 2 frozen.except names that match no change: eco1_*, FILLER_*
  FAIL  equiv        5 of 6 items passed, 280 s
          fail registers: 34 of 10787 registers' next states differ from the synthesised
          netlist: u_csr.bresp_q[1], u_csr.rdata_q[0], u_csr.rdata_q[10], ...

The read-data register and the two response registers sit behind a clock
gate that opens for more than their own load, and their data pins hold the
old value through a feedback term while they do not load. The overlay ORed
a counter into that held value whenever the address register still named
0x2C or 0x30. The address selects of the overlay now include the load
condition, ``ar_held_q`` for reads and ``aw_held_q`` with ``w_held_q`` for
the write response (112 to 116 cells).

The 18 moved cells all moved by one site between the database after the
first repair and the one after global routing. Repair on the global routes
made room for its buffers by moving release cells, although they were held
against change and the legalizer ran with them locked. Every release cell
is now locked for the whole of each repair, not only around legalization.

Sign-off's frozen check leaves filler cells out and does not count the
change's added logic cells against the kept items, and it fails a pattern
under ``except`` that matches no change. Only the new registers, which are
new sinks of the clock tree, stay listed.

2 Judged at global route
========================

The new counters' carry chains met timing on placement estimates and missed
on the global routes. The script therefore repairs the new paths a second
time on the global routes and routes what that repair changed, before the
router finishes the nets. The flow's own slack at SS in ``func`` is listed
below (commit cf28149).

=========================  ==========  =========
Step                       Setup (ps)  Hold (ps)
=========================  ==========  =========
Placed, before repair      -570.8      -13.27
Repaired on placement      +75.9       +0.30
Global route               -75.4       +7.93
Repaired on global routes  +58.6       +8.60
=========================  ==========  =========

The worst path before the second repair ran from ``counter_q[7][0]`` through
the carry to ``counter_q[7][30]``. The incremental global route left 48 gcell
edges above the adjusted capacity by one track each, all with free tracks,
of the same kind as the release's residue. The router finished the touched
nets with 0 violations and no antenna fault.

3 Before and after
==================

The table compares the release-1.1 layout (run 15, sign-off) with the
changed layout (sign-off's ``vpu_eco1`` run at commit cf28149, and the own
checks on its final DEF, SPEF and GDS).

==============================  ====================  =================
Figure                          Release 1.1 (run 15)  Changed (run 17)
==============================  ====================  =================
Setup, SS, ``func``, ``shift``  +105.9, +4,436 ps     +105.9, +4,436 ps
Hold, FF, both modes            +6.58 ps              +6.58 ps
Hold, SS, both modes            +27.8 ps              +27.8 ps
Placed cells (sign-off)         54,245                54,923
Cell area                       9,192.4 um2           9,270.1 um2
Registers                       10,712                10,779
Scan chains                     28, 382 to 383        28, 382 to 401
Clock insertion, skew (own)     291.4 ps, 31.9 ps     291.4 ps, 31.9 ps
SLVT share                      4.6%                  4.7%
M6, M7 strap tracks             19.9%, 19.4%          19.9%, 19.4%
Static IR drop, worst rail      2.52%                 2.52%
Power (workload, estimate)      68.87 mW              69.00 mW
DRC, LVS, router violations     0, pass, 0            0, pass, 0
==============================  ====================  =================

The change's own figures are listed below. Sign-off's figures leave filler
cells out, so those come from the ECO script's figure file
(``build/eco1/figures_edit.tsv``) and the route log.

======================================  ============  =====================
Figure                                  Value         Goal (set before run)
======================================  ============  =====================
New registers, cone gates, overlay      67, 403, 116
Repair cells (named ``eco1_repair_*``)  133
``cells_added`` (sign-off)              678           <= 2,200
``cells_removed`` (sign-off)            0             <= 1,500
``cells_moved`` (sign-off)              0             0
``nets_rerouted`` (sign-off)            1,054         <= 2,000
Nets with a pin on a new cell           782
Fillers removed, added                  639, 405
======================================  ============  =====================

Some of the 133 repair cells replaced cone gates that repair rebuilt, so
the change adds 678 cells in all. The goals were set in the plan, section
14.5, before this run.

4 What was run, and what was not
================================

On the changed layout: sign-off's ``vpu_eco1`` configuration in the groups
logic, timing, layout and decks (every check passed), and bench and
coverage on the patched copy; the own checks of layers, tracks, SLVT, clock
tree and floorplan; the four-state reset simulation on the patched RTL and
on the changed netlist; the scan shift through all 28 chains; ``make
equivalence-eco1`` (EQUIVALENT); and ``make views`` on the changed layout.
The whole configuration, mutants and the record included, and the release
runs are those of run 18. The post-route hold ECO of the release flow was
not run on the changed layout, since its worst hold endpoints are the
release's own at +6.58 ps. No ``signoff/pending`` row was needed.
