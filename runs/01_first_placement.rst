.. ============================================================================
.. 01_first_placement.rst
.. First synthesis and placement, queue depth choice
.. ============================================================================

###############################################
Run 01: first synthesis and placement, depth 32
###############################################

The first synthesis of the whole RTL was made with the planned
``QUEUE_DEPTH`` of 32, on the derived seven-layer platform, against the
functional constraints at 1.25 ns. The layout flow then took it through
floorplan, scan replacement, global placement, chain stitching and detailed
placement with repair.

1 Result
========

The figures of the run are listed below.

=============================  ===================================
Figure                         Value
=============================  ===================================
Synthesized cells              51,257 (855 clock gates, 12 macros)
Flops                          12,440, all with a scan twin
SLVT share                     1.7% synthesized, 12.1% placed
Placed cells (taps apart)      60,692
Utilization                    51.5% sized, 55.1% placed
Setup WNS, func, SS, placed    +80.9 ps, TNS 0
Hold WNS, placed               +15.8 ps
Scan chains                    32 of 388 to 389 flops
=============================  ===================================

The queue was the largest unit by far, as the cell counts by module show.

===============  ======
Module           Cells
===============  ======
vpu_queue        34,028
vpu_train        8,333
vpu_validate     2,323
vpu_csr          1,673
vpu_bank (each)  1,075
vpu_lookup       961
===============  ======

The worst func endpoints after placement are the stride subtraction in
training and the stride add behind the macros' read data.

::

  u_train.update_entry[2][31]$_DFFE_PP_/D            1174.74 1093.83   80.91 (MET)
  u_train.update_entry[0][30]$_DFFE_PP_/D            1175.09 1083.05   92.04 (MET)
  gen_bank[1].u_bank.stride_candidate_2[47]$_DFFE_PP_/D 1183.72 1076.20 107.52 (MET)

2 Decision
==========

At about 1,060 cells for each queue entry, depth 32 placed 10,700 cells
above the planned 50,000. A scratch run at depth 24 synthesized to 42,340
cells and 10,712 flops and placed at 50,123 cells with +110.7 ps of func
setup slack, and depth 28 synthesized to 47,232 cells. ``QUEUE_DEPTH`` was
therefore set to 24, the lower end of the accepted range, and
``SCAN_CHAINS`` to 28 (about 383 flops a chain against the planned 450).

3 Open points
=============

The placed utilization reads 55.1%, above the 52% at which the outline is
sized, because of the ``scan_en`` and reset buffer trees, port buffers and
the hold buffers that the stock repair adds before the clock tree. The die
was 227.7 x 116.6 um, a ratio of 1.95, while the core was 2:1. Both are
taken up in the next run.
