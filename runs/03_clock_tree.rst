.. ===========================================================================
.. 03_clock_tree.rst    Clock tree below the trunk
.. ===========================================================================

=================================
Runs 04 and 05: clock tree builds
=================================

1. Structure
============

The core clock enters on the west edge and runs east in the channel as a
trunk of three ``sg13g2_buf_16`` at x = 0, W/4 and W/2, routed on Metal5 at
0.4 um (twice the least width) with 0.42 um spacing. The last trunk buffer
drives two taps at the die's centre line, one for the sinks west of it and
one for those east. Below the taps the tree builder makes the rest, with leaf
clusters of 8 and its skew bound at 0.3 ns. Both runs used the placement of
run 02.

2. Run 04: trees on named nets
==============================

The first build named the two tap nets, the nine gated clocks and the ring
clock mux output to the builder (``-clk_nets``), as for a hand-made trunk.
Each net then got a tree of its own, balanced in itself, but no tree allowed
for the delay behind a clock gate. The tap trees reached the gates and the
free registers at 0.8 to 1.1 ns, and the gated trees added another 1.1 ns
after the gate:

::

    [INFO CTS-0098] Clock net "clock_tap_east18123"
    [INFO CTS-0901]  Latency 861.6 - 1115.8 ps, skew 254.2 ps
    [INFO CTS-0098] Clock net "_01043_"
    [INFO CTS-0901]  Latency 1116.5 - 1142.9 ps, skew 26.3 ps
    [WARNING CTS-0928] By the timer the registers of clk lie 1851.2 ps apart,
    over all ways and edges, derates included.

A round of ``repair_clock_tree`` changed no cell, and building the gated nets
first made no difference (1,846 ps).

3. Run 05: one tree below the trunk
===================================

The builder was then run on the clocks themselves, with the trunk's cells and
nets set ``dont_touch``. It keeps the trunk as it stands, builds below the
taps, and balances the branches behind the clock gates and the ring clock mux
against the free registers:

::

    [INFO CTS-0010]  Clock net "clk" has 5652 sinks.
    [INFO CTS-0901]  Latency 1903.9 - 2204.2 ps, skew 300.3 ps
    [WARNING CTS-0928] By the timer the registers of clk lie 505.7 ps apart,
    over all ways and edges, derates included.

Ignoring the insertion delay behind the gates (``-no_insertion_delay``) undid
the balance again (1,670 ps). The trunk was also cut from four ``buf_8``
segments to two ``buf_16`` segments, which brought the first branch from
1.06 ns to 0.58 ns at the slow corner.

.. table:: Clock figures before and after (slow corner, estimated wires)

   ==============================  ===========  ===========
   Figure                          Run 04       Run 05
   ==============================  ===========  ===========
   Trunk delay to the branch (ns)  1.06         0.58
   Register spread, builder (ps)   1,851        506
   Largest insertion (ns)          3.65         2.31
   Setup WNS after repair (ns)     +0.463       +0.612
   ==============================  ===========  ===========

4. On the routed layout
=======================

The same structure on the RTL of commit a1f77c3, routed and extracted, gives
the figures below from ``make check-clock`` (insertion and spread of the
latest arrival over every register and SRAM clock pin, clock gates and the
mux left out).

.. table:: Clock insertion and skew of the routed block

   ======  ========  =========  =====  ================  ============  =========
   Mode    Corner    Clock      Sinks  Earliest (ns)     Latest (ns)   Skew (ns)
   ======  ========  =========  =====  ================  ============  =========
   func    slow      clk        5675   2.319             2.758         0.439
   func    slow      ring_clk   241    1.697             1.750         0.053
   func    fast      clk        5675   1.030             1.201         0.171
   shift   slow      clk        5916   2.319             2.758         0.439
   shift   fast      clk        5916   1.030             1.214         0.184
   ======  ========  =========  =====  ================  ============  =========

The sign-off command's own figures on that layout are a latency of 2.61 ns and
a skew of 0.32 ns.

5. Not checked
==============

The spread figures of runs 04 and 05 are the builder's estimates before
routing. The clock check reads the flow's own extraction for every corner,
so its fast-corner figures do not include the minimum-RC extraction that
sign-off uses.
