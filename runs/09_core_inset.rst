.. ===========================================================================
.. 09_core_inset.rst    Core inset in the fixed outline
.. ===========================================================================

====================================
Run 14: core inset in the fixed die
====================================

1. Cause
========

The core filled the die, so the Metal1 rails on the north and south row
boundaries lay half outside it, and the TopMetal1 straps ended 0.63 um past
it to enclose the TopMetal1 pads of the edge rails' via stacks. The router
warned of this (GRT-0041, 1,000 times before its message limit), and no check
counted it as a fault. The floorplan check now compares every supply wire,
via, pin, macro and cell of the DEF with the die, and it failed on the layout
of run 13:

::

    check_floorplan: FAIL 9 rail shapes on Metal1 reach up to 0.220 um past the die
    check_floorplan: FAIL 138 strap shapes on TopMetal1 reach up to 0.630 um past the die
    check_floorplan: FAIL 128 via shapes on TopMetal1 reach up to 0.630 um past the die

Given the streamed GDS, the check also compares every layer with the die. It
found 18 layers past the die in that layout, among them the cells' NWell
(31/0) and pSD (14/0), which the kit's cells draw 0.24 and 0.07 um past their
sides. A first inset of one row north and south alone left exactly these two
layers outside at the west edge, where the core started at x = 0.

2. Fix
======

The die is now fixed at 3,704.4 x 926.1 um instead of being derived from the
cell area. The core is inset by one row (3.78 um) north and south and by one
site (0.48 um) west and east, and the east margin also takes the half site
that the die's width leaves over. The macro row, the columns and the pin
regions are placed from the core's corner. The TopMetal1 straps and the taps
follow the core's west edge, so the ten taps moved 0.48 um east, and the
sign-off configuration's supply sources were set from the floorplan's printout
(VDD at x = 609.48 um first). The pins end 0.72 um from the die edge and the
edge rails' via stacks now start 3.15 um from it, so the step that removed
the stacks under pins (10 stacks before) was dropped.

3. Results
==========

The layout was built through GDS and judged by the sign-off command's layout,
deck and timing checks. Run 13 is the whole sign-off run of the same RTL and
constraints on the old floorplan.

.. table:: Run 13 against run 14

   ===================================  ==============================  ==============================
   Figure                               Run 13 (old floorplan)          Run 14 (inset core)
   ===================================  ==============================  ==============================
   Core                                 (0, 0) to (3,704.16, 926.10)    (0.48, 3.78) to (3,703.68, 922.32)
   Margins north, south, west, east     0, 0, 0, 0.24 um                3.78, 3.78, 0.48, 0.72 um
   Utilization at the floorplan         52.98%                          54.25%
   Channel under the banks              141.62 um                       134.06 um
   DEF shapes past the die              2,227, up to 0.63 um            0
   GDS layers past the die              18                              0
   Worst slack at placement (flow)      -1.412 ns                       +0.079 ns
   Setup slack, func slow               +0.328 ns                       +0.699 ns
   Hold slack, fast                     +0.073 ns                       +0.056 ns
   Clock skew                           0.210 ns                        0.275 ns
   Global route over capacity           913 gcell edges                 1,158 gcell edges
   Router markers, DRC, LVS, antennas   0                               0
   Static drop, worst rail              0.27% (3.24 mV)                 0.27% (3.28 mV)
   Signal wire length                   3,424,874 um                    3,496,705 um
   ===================================  ==============================  ==============================

Every global-route edge over its adjusted capacity still had free tracks:

::

    [INFO GRT-9011] Tightest area (216.0, 230.4) (244.8, 259.2) um: 107% of what
    detailed routing can fill; 0.1% of the die is above 100%.

The tightest area is the receiver column under the step buffers, not the
channel, which lost 7.56 um of its height. The current density script, run on
the sign-off command's supply currents, read a worst of 25.8% of the derated
limit (Metal1, bar 70%).

4. Not checked
==============

Only the layout, deck and timing groups of the sign-off command were run on
this layout. The testbench, gate-level, equivalence, logic and goal checks were
not, nor the project's clock, trunk, TopMetal2 and scan checks. The current
density script flagged that the analysed layout could not be matched to the
DEF, because the layout was built outside the checkout and the sign-off report
lists no hash for it, so its figure stands unconfirmed.
