.. ===========================================================================
.. 02_first_placement.rst    First placements on the designed floorplan
.. ===========================================================================

=================================
Runs 02 and 03: first placements
=================================

1. Floorplan
============

The outline is derived from the scan netlist of run 01 at 53% utilization.
The scan netlist holds 650,125 um2 of cells, so the core is
650,125 / 0.53 + 2,203,507 = 3,430,204 um2, and the 4:1 outline is
3,704.4 x 926.1 um in 245 rows. Utilization measured on the floorplan is
52.99%, and the placed design, with placement buffers, reaches 57.8%. The
channel under the macro row is about 140 um high, more than the 100 um of the
plan, because the cells take more area than the review assumed.

2. Run 02
=========

Run 02 placed an earlier version of the RTL. Four endpoints missed setup, by
0.319 ns at worst (TNS -0.622 ns), within the 0.43 ns allowed at placement:

* bank 11's read data to lane 5's coefficient register: the macro's
  clock-to-output is 6.77 ns, then an ``inv_1`` drives 0.228 pF (0.81 ns) and
  0.30 ns of wire, because the read data also went to a distant reader.
* lane 0's word phase into the first multiplier stage (-0.214 ns): logic depth
  of the partial products.
* in an earlier run, the PD law's bias add, a 25-stage carry chain.

The fix was in the RTL: each lane gained an operand-select register ahead of
the multiplier, one cycle more in the lane's pipeline.

3. Run 03
=========

Run 03 placed the RTL of commit a1f77c3. Every endpoint meets setup with ideal
clocks.

.. table:: Placement before and after

   ===================  ==========  ==========
   Figure               Run 02      Run 03
   ===================  ==========  ==========
   WNS (ns)             -0.319      +0.483
   TNS (ns)             -0.622      0.000
   Failing endpoints    4           0
   Utilization          57.9%       57.8%
   ===================  ==========  ==========

The worst paths of run 03 are lane 3's word phase into its coefficient
register (+0.483 ns), the step buffers' read data into the step register
(+0.747 ns, the macro's clock-to-output is most of it), and the PD law's
feedforward add (+0.758 ns). The placement holds with the equivalence check
(the placed netlist, scan flops included, is equivalent to the RTL) and the
floorplan check.

4. Not checked
==============

Hold, the clock tree and routed parasitics were not part of these runs, and the
global-route estimate of run 02 showed 1% of the die over capacity, in the PD
column and the channel.
