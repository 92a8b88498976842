.. ===========================================================================
.. 15_release_1_0.rst    Release 1.0 of the position-loop engine
.. ===========================================================================

=======================================
Runs 20 and 21: release 1.0
=======================================

1. Release
==========

Release 1.0 is commit 7119ced. It differs from the closure run's commit
e5ee3c0 (run 19) only in the hand-off SPEF's extraction, which
now takes the kit's own rules and the cut layers' resistance, so that the
views time the block as sign-off does. Later commits change only documents
and records.

2. Runs
=======

``make signoff`` on a clean checkout of 7119ced (run 20) rebuilt the block
from the RTL to the GDS and the hand-off views on 8 cores in 40 minutes, and
ended with exit status 0:

::

    PASS  lock         2 of 2 items passed
    SIGNOFF PASS ple: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record

The layout is that of run 19: ``runs/signoff.csv`` came out unchanged, and
every project check gave the same figures. ``signoff run signoff/ple.toml
--release`` then judged the same build with the release bars (run 21):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ple: 30 passed; not applicable: frozen, rebuilt, levels,
    faults

The release run took 19 minutes and compared the run's figures with
``runs/signoff.csv`` (``record``, 18 items). It noted what it left out: the
kit's extra DRC rules, which it does not run on a release of over 10,000
cells, metal density, and the inside of the SRAM macros, which DRC and LVS
take as black boxes.

3. Figures
==========

The figures of the release are those of run 19, given in its record and in
the README's table. The main ones are setup +0.700 ns and hold +0.061 ns,
DRC, LVS, antennas and router markers clean, drop 0.274% in the step storm
and 0.380% in scan shift, current density at most 37.8% of the derated
limit, and 96.7% of mutants caught.

4. Views
========

``make handoff``, run by ``make signoff``, wrote the views below into
``build/ple/handoff``. None of them is committed.

.. table:: Hand-off views of run 20

   ==============================  ===========  =================================================
   File                            Size (B)     Content
   ==============================  ===========  =================================================
   ``ple.gds``                     64,393,914   merged, filled layout that sign-off read
   ``ple.lef``                     369,374      abstract, supply taps, obstructions, antenna data
   ``ple.v``                       5,954,916    final netlist
   ``ple_lvs.v``                   9,957,603    netlist with every physical cell and supplies
   ``ple_slow.lib``                812,841      timing model, function mode, 1.08 V, 125 C
   ``ple_fast.lib``                801,378      timing model, function mode, 1.32 V, -40 C
   ``ple_slow.spef``               81,048,277   parasitics, kit rules, capacitance x 1.12
   ``ple_fast.spef``               81,048,287   parasitics, kit rules, capacitance x 0.88
   ``ple_func.sdc``                111,970      function mode, every value resolved
   ``ple_shift.sdc``               106,867      scan shift mode, every value resolved
   ``drop_func.rpt``               1,165        static drop, step storm
   ``drop_shift_alternating.rpt``  1,096        static drop, scan shift, every flop toggling
   ``drop_shift_random.rpt``       1,094        static drop, scan shift, pseudo-random data
   ``em_func.rpt``                 2,104        current density by layer, step storm
   ``em_shift_alternating.rpt``    2,111        current density by layer, scan shift
   ``em_shift_random.rpt``         2,108        current density by layer, scan shift
   ``clock_trunk.rpt``             3,949        trunk width and current by segment
   ==============================  ===========  =================================================

Every view was read back, and every read-back passed. The netlist, SPEF and
SDC in a fresh timer gave the database's own slack to 0.00 ps in both modes
and corners, the models matched the routed block's port timing within
5.13 ps (clock to ``scan_out[4]``, slow), and the abstract matched the DEF in
size, pins, layers, sides and taps. With the hand-off views the fast hold is
+0.0597 ns against sign-off's +0.0607 ns. Setup at the slow corner reads
+0.554 ns against +0.700 ns, because the hand-off SDC resolves the port
budgets' reference pin once for both corners, where sign-off does it in each
corner's session.

5. Open
=======

The pending list is empty. The weaknesses that stay open are listed in the
README (section 4): four surviving mutants argued undetectable, the SRAM
views' power, static drop only, nominal extraction rules scaled by corner,
the east pins' access in the abstract, and the models' reset arcs against the
clock port.
