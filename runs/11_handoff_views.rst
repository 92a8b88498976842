.. ===========================================================================
.. 11_handoff_views.rst    Hand-off views of the routed block and their read-back
.. ===========================================================================

==========================================
Run 16: hand-off views and their read-back
==========================================

1. Views
========

``make handoff`` writes the integration views of the routed block into
``build/ple/handoff`` from the final database of the same build
(``6_final.odb``, ``.def``, ``.v``, ``.gds``), then reads each view back in a
session of its own. This run used the routed layout of run 11 (RTL commit
a1f77c3). The views and their sizes are listed below.

.. table:: Hand-off views

   ====================  ==============================================  ========
   File                  Content                                         Size
   ====================  ==============================================  ========
   ``ple.gds``           merged and filled layout, as sign-off read it   66.3 MB
   ``ple.lef``           abstract, 3,704.4 x 926.1 um, class BLOCK       381 kB
   ``ple.v``             final netlist, fill left out                    6.1 MB
   ``ple_lvs.v``         netlist with every physical cell and supplies   10.2 MB
   ``ple_slow.lib``      timing model, function mode, 1.08 V, 125 C      806 kB
   ``ple_fast.lib``      timing model, function mode, 1.32 V, -40 C      796 kB
   ``ple_slow.spef``     parasitics, capacitance x 1.12                  75.6 MB
   ``ple_fast.spef``     parasitics, capacitance x 0.88                  75.6 MB
   ``ple_func.sdc``      function mode, every value resolved             750 lines
   ``ple_shift.sdc``     scan shift mode, every value resolved           732 lines
   ====================  ==============================================  ========

The abstract holds the 239 signal pins on their own layers (west 98 on Metal3,
north 55 on Metal2 and 11 on Metal4, south 53 on Metal2 and 13 on Metal4, east
9 on Metal3), the ten TopMetal1 taps as the VDD and VSS pins, obstructions on
Metal1 to TopMetal1 only, and antenna data on every signal pin. The layout
tool's abstract writer already gives ANTENNAGATEAREA on inputs and
ANTENNADIFFAREA on outputs, so nothing is added. The read-back recomputes
every value from the cells' LEF data.

The SDC of each mode is written by the timer after the committed SDC has
resolved its port budgets on the routed tree, in a session with both corners,
so that one reference pin serves both. That session names the slow library in
every ``set_driving_cell`` line, and the file then failed to load at the fast
corner (``STA-0115``). The library option is taken out of those lines. The
models are written from a copy of the function-mode SDC without
``set_driving_cell``, one corner a session. The kit's extraction rules are
nominal, so the SPEF of each corner carries the capacitance spread that
sign-off timing applies to them, as its ``*C_UNIT``. The whole target takes
about 40 s.

2. Read-back
============

Every view is read back by ``make handoff``, and any failed or unrun read-back
fails the target. The results of this run are given below.

.. table:: Read-back checks

   ================  =====================================================  ==========  ======
   Check             Compared                                               Tolerance   Result
   ================  =====================================================  ==========  ======
   Abstract          read into a fresh database with the final DEF: size,   exact       pass
                     pin names, directions, shapes, layers and sides, VDD
                     and VSS pins against the configured taps, obstruction
                     layers
   Antenna data      gate and diffusion area per signal pin against the     1e-4 um2    pass
                     cells that its net reaches
   LVS netlist       cells by master against the DEF, supply ports          exact       pass
   Netlist, SPEF,    worst slack and TNS, setup and hold, both modes and    1 ps        pass
   SDC               corners, in a fresh timer against the database with
                     the same SPEF and SDC, no message while the SDC and
                     SPEF load, no loaded driver without parasitics
   Timing model      slack at every port against the routed block under     10 ps       pass
                     the same probe constraints, both corners, and the
                     model's corner
   ================  =====================================================  ==========  ======

The netlist read-back gave the database's figures exactly, which are listed
below.

.. table:: Worst slack of the routed block with the hand-off views (ns)

   ======  =====  =======  ======
   Corner  Mode   Setup    Hold
   ======  =====  =======  ======
   slow    func   +0.5345  +0.1888
   slow    shift  +12.537  +0.1889
   fast    func   +2.5234  +0.0745
   fast    shift  +19.668  +0.0745
   ======  =====  =======  ======

In the model check each port is timed from the plain clock edge with no
external delay, the two clocks asynchronous, and the SDC's case analysis,
derates, loads and false paths from ports kept. The routed block is read from
its database with the corner's SPEF, the model as the one cell of a wrapper.
The largest differences are listed below.

.. table:: Model against routed block, largest difference (ps)

   ======  =====  =====  ===========================  ======================
   Corner  Setup  Hold   Clock to output, late        Clock to output, early
   ======  =====  =====  ===========================  ======================
   slow    -0.14  -0.01  -5.46 (``scan_out[5]``)      -3.42
   fast    -0.63  -0.01  -1.47                        -1.38
   ======  =====  =====  ===========================  ======================

Of the 152 inputs, 150 have a setup and 148 a hold arc on both sides. The
scan and test enables are held by case analysis, and the resets have no hold
check because the SDC drops it.

3. Tolerances
=============

The netlist check compares two sessions that read the same SPEF and SDC, so
any difference is a fault of the netlist or of the annotation. 1 ps covers
the timer's rounding only.

The model check must stay below the smallest margin that the top relies on,
the 50 ps hold uncertainty of the specification, and above the model's own
error. That error is the interpolation of its output tables, whose load points
are 0.46 and 64.8 fF around the SDC's 20 fF load, measured at up to 5.5 ps.
10 ps lies between the two. Every difference seen makes the model the more
pessimistic.

4. Seen to fail
===============

Each check was run on a copy of the views with one fault put in, with the
views step left out
(``make handoff-check-NAME HANDOFF=COPY HANDOFF_WORK=COPY_WORK HANDOFF_VIEWS_TARGET=``).
Every run ended non-zero, as listed below.

.. table:: Bad inputs

   ===================================  =========  ====================================================
   Fault                                Check      Report
   ===================================  =========  ====================================================
   ``cmd_data[5]`` 5 um north in LEF    abstract   ``pin cmd_data[5]: shapes differ``
   One fill cell less in LVS netlist    abstract   ``LVS netlist: 10844 sg13g2_fill_1, the DEF 10845``
   Configured taps moved 0.48 um east   abstract   ``VDD: pin centres ... differ from the taps``
   Slow ``cmd_valid`` setup +50 ps      model      ``port cmd_valid setup: model slack 7.8183 ns,
                                                   block 7.8685 ns``
   Fast model with both corners read    model      ``characterized at (1.08, 125.0), the fast corner
                                                   is (1.32, -40.0)``
   Fast model missing                   model      session error ``STA-1000``, target fails
   Fast SPEF given as the slow one      netlist    setup +131.6 ps, hold -6.0 ps against the database
   Committed SDC as hand-off SDC        netlist    ``needs a file or procedure from outside: source``,
                                                   fast hold 0.0124 against 0.0745 ns
   Slow library in set_driving_cell     netlist    session error ``STA-0115`` at the fast corner
   ===================================  =========  ====================================================

A model written from the SDC with ``set_driving_cell`` came out identical to
the one written without, so the model writer used here does not count the
clock port's driver. With both corners loaded its arcs were those of the fast
corner, but the nominal conditions and voltage map were the slow corner's,
which the corner check catches.

5. Against sign-off
===================

``signoff run --only slack`` on the same layout gave +0.6415 ns setup (func,
slow) and +0.0685 ns hold (fast). The hand-off views give +0.5345 and
+0.0745 ns. The setup path is the same (``cmd_valid`` to
``u_receiver.beat_data[63]``), and the 107 ps come from the reference pin of
the input budgets: sign-off resolves it in each corner's session, the
hand-off SDC once over both corners. The hold path
(``u_receiver.step_read_data[10]`` to ``beat_data[23]/SCD``) is internal, so
its 6 ps come from the extraction. The hand-off SPEF is therefore 6 ps
optimistic against sign-off on the block's worst hold path.

6. Open points
==============

* The nine east pins (``ring_out_data[*]``, ``ring_out_frame``) keep only
  0.14 um of their Metal3 shape free of obstruction at the die edge, because
  the router's stub on the pin's own net ends there and the abstract merges it
  into the obstruction. A top router that keeps spacing to the block's
  obstructions may find no access. This is reported, not failed.
* The obstructions reach up to 0.63 um past the die (TopMetal1 straps, Metal1
  rails 0.22 um), so a neighbour cannot abut the block without that clearance.
* The models hold every reset and crossing arc against the clock at the
  block's clock port. Timed at the top with the block's own
  ``set_max_delay -ignore_clock_latency`` on ``rst_n``, the model read 2.3 ns
  more slack than the block (1.5 ns on ``ring_rst_n`` and ``scan_in[0]``),
  so the top must time these inputs with an input delay against the clock.
* The hand-off SDC loses the comments of the committed SDC, the reasons of its
  exceptions included.
* The clock tree arcs of the models (insertion delay) and the antenna ratio
  data of the abstract are not read back.
* Five cells drive nets without load (``_46505_``, ``_48725_``,
  ``rebuffer11043``, ``rebuffer11925``, ``rebuffer2604``), found by the
  annotation check, which passes them as unloaded.
* The configuration's taps have since moved 0.48 um east. This run was checked
  against the taps of the committed configuration; the next layout must be
  checked against the new ones.
