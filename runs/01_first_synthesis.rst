.. ===========================================================================
.. 01_first_synthesis.rst    First synthesis and the lane count
.. ===========================================================================

======================================
Run 01: first synthesis and lane count
======================================

1. Result
=========

The full RTL was synthesized at the slow corner with the flow's synthesis
script, once for each accepted lane count, with the technology LEF for wire
estimates and every register kept. The counts below are of standard cells, with
the 16 macros left out.

.. table:: Cell counts at the first synthesis (RTL commit a1f77c3)

   =====  ======  ========  ===============  =====  ===========  ==============
   LANES  Cells   Buffers   Without buffers  Flops  Area (um2)   Frame interval
   =====  ======  ========  ===============  =====  ===========  ==============
   4      32,569  2,537     30,032           5,804  528,539      6,900 cycles
   6      35,771  2,641     33,130           5,898  564,266      4,600 cycles
   12     53,296  3,930     49,366           8,666  838,607      2,300 cycles
   =====  ======  ========  ===============  =====  ===========  ==============

2. Choice
=========

``LANES`` stays at 6. Four lanes come nearer the estimate of 30,000 instances
(32,569 against 35,771 cells), but a product then takes three loop periods,
so frames are accepted every 6,900 cycles. That misses the specification's
throughput goal of at most 4,600 cycles, and the requirements define the peak
workload as a frame every second loop period, which only 6 lanes give. A
four-lane tile would also hold three banks, which cannot all face the lane's
column. The 6-lane count is 19% above the estimate and well within the
specification's ceiling of 60,000 cells. Twelve lanes would add half again.

3. Where the flops go
=====================

Synthesis flattens the design, so only registers keep their unit's name. At 6
lanes the lanes hold 2,766 of the 5,898 flops, the PD pipeline 2,120, the
sequencer 264, the ring node 231, the bridge 171 and the receiver 165. Scan
raises a flop's area from 49 to 64 um2, which the outline allows for (run 03).
