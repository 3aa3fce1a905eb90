.. ============================================================================
.. 02_first_route.rst
.. First routed layout at queue depth 24 and its sign-off
.. ============================================================================

###########################################################
Run 02: first routed layout at depth 24, whole sign-off run
###########################################################

1 Run
=====

The block was laid out from the depth-24 netlist (42,591 cells, 10,712
flops, 735 clock gates, 12 macros) through detailed routing, fill, GDS and
the hand-off views. The die is 220.32 by 110.16 um and the core 211.68 by
105.84 um, both 2:1, with margins of 4.32 um in x and 2.16 um in y. The
floorplan starts at 50.6% utilization, one 2.16 um height step under the
52% target.

2 Global routing overflow
=========================

With the placement density at 0.60 and the macros ordered last value,
context value, metadata in every bank, global routing ended at 1,120
tracks of overflow, all horizontal, in the middle of the core and at the
mouths of the pin channels. The macro row was reordered as the plan's
table gives it, so that each bank pair of metadata macros shares a
channel, and the target density was set to the starting utilization.

============================  ============  ============================
Setting                       Overflow      Tightest area
============================  ============  ============================
Density 0.60, old order       1,120         108%, 1.6% of the die over
Density 0.60, plan order      175           103%, 0.1% over
Density 0.55                  110           103%, 0.0% over
Density 0.52                  54            106%, 0.0% over
Density 0.52, mouth blockage  50            101%, 0.0% over
Density 0.52, halo 1.08 um    40 to 57      101%, 0.0% over
============================  ============  ============================

The remaining overflow is counted against the capacity less the 25%
adjustment; every edge over it still has free tracks, and no area is
over what detailed routing can fill. Lower adjustments hid the overflow but
put 1.3% of the die over that limit, so they were not kept.

3 Detailed routing
==================

The first detailed route stopped with 2,115 violations after six rounds:
metal spacing and shorts on M4 at the pin edges of the six unmirrored
macros only, where the pins' vias crowded the macros' M4 supply stripes.
On the 0.432 um grid an M3 and an M5 track cross an unmirrored macro's
pins and none a mirrored one's. The unmirrored macros were moved 16 nm
west, so that their pins meet the tracks as the mirrored ones do. The
next route ended with no violation in six rounds.

4 Results
=========

The figures of the final run are listed below (own reports, extracted
parasitics of the flow, slow corner SS and fast corner FF).

==================================  ==========================
Figure                              Value
==================================  ==========================
Placed cells (no taps, macros)      50,289
Cells after the tree and repair     55,102
Final cells (no taps, fill)         56,784
Utilization: floorplan, placed      50.6%, 53.9%
Utilization: final                  57%
SLVT share                          3.3%
func SS setup WNS / TNS             +40.0 ps / 0
func SS hold, FF hold               +20.5 ps, +2.5 ps
shift SS setup, hold                +4,247.7 ps, +20.5 ps
shift FF hold                       +2.5 ps
core_clk insertion, skew (SS)       295.0 ps, 25.5 ps
axi_clk insertion, skew (SS)        286.1 ps, 4.1 ps
Global route overflow               45 tracks (see section 2)
Router violations                   0
==================================  ==========================

The placement before the tree was judged with ideal clocks and no hold
repair, so its hold figure (-11.9 ps) is not a miss. The five worst setup
endpoints at placement were the stride add behind the macros' read data
(``gen_bank[0].u_bank.stride_candidate_2[47]`` at +72.9 ps, the next four
within 13 ps of it).

5 Sign-off
==========

The whole run of the sign-off command on this layout (flow files of commit
bbf0ca1 with the platform change of commit 140fcf2) ended as listed below.
Every check passed apart from the drop, whose feed points were still
placeholders, and the record, which needs a run with ``--record``. The other
failures were only pending rows under which nothing failed.

::

  PASS  lock, design, bench, coverage, mutants, size, goals
  OPEN  ir           drop/VDD: power.sources: ['M7', 20.0, 0.0] lies on no wire of VDD
  OPEN  record       runs/signoff.csv has no row for vpu
  figures: synth_cells=42579 placed_cells=56784 utilisation_pct=57.38
           setup_slack_ns=0.050553 hold_slack_ns=0.001768 clock_latency_ns=0.263
           clock_skew_ns=0.0258 power_mw=69.09 macro_power_mw=43.61
           router_violations=0 drc_violations=0 drc_stock_markers=57169

An IR run of its own, with the M7 strap ends of this layout as feed points,
then gave the drop below.

::

  fail drop/VDD: 3.7909 % (at most 3), 26.5 mV at clkbuf_0__011952_ (124.038, 77.49)
  fail drop/VSS: 4.5593 % (at most 3), 31.9 mV at gen_bank[2].u_bank.u_sram_last.u_macro (115.636, 83.52)

A trial with wider M5 straps (0.216 um in the core, 0.408 um over the
macros) routed clean and read 3.30% and 3.98%. It was not adopted, since it
still misses the limit. The drop is the open item of this layout.

6 Not checked
=============

The hold margin at FF is thin (+1.8 ps at sign-off). About 5,300 hold
buffers were added after the tree, most on scan-chain links, which a chain
order that follows the clock tree would reduce. Detailed routing was started
with the 45 tracks of residual overflow described in section 2.
