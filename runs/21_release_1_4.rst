.. ===========================================================================
.. 21_release_1_4.rst    Release 1.4, setup margin and the flow's parasitics
.. ===========================================================================

=================================================
Runs 43 to 45: release 1.4
=================================================

1. Change
=========

Release 1.4 keeps release 1.3's RTL, function, ports, pins, outline, core,
macro places, power grid, trunk, tap trees, operand holds and gate clones.
It changes the layout flow (specification, sections 11.1 to 11.3). Every
stage now estimates and extracts wires with values fitted to sign-off's
extraction, cuts take the technology LEF's resistance, and timing repair
keeps a setup margin of 0.5 ns after the tree, on global routes and in the
ECO stage. The ECO stage's result is timed on its own extraction and on
sign-off's at each mode and corner, and the clock, trunk and shift power
checks read sign-off's extraction. The block is laid out again from the
RTL, because these changes act at placement and the tree.

Runs 43 and 44 are ``make signoff`` on clean checkouts of commits 9f02df9
and 40d0432 with ``HOME`` set at 8 threads, and run 45 is ``signoff run
signoff/ple.toml --release`` on the results of run 44. Trial layouts were
built from the working tree in build folders of their own, and judged by
their worst paths and ``signoff run --only slack,electrical``; no picture
was drawn of them. Runs 39 and 41 were rebuilt from their commits (8ff0769
and 1355771) in build folders of their own, and both gave final DEFs
identical to the runs' own, so the comparison below reads the runs' own
sign-off databases and parasitics.

2. Attribution of release 1.3's setup loss
==========================================

2.1 Method
----------

Runs 39 and 41 built the same RTL: their synthesized netlists are identical,
as are the constraints of both commits. Run 39 gave +0.524 ns and run 41
+0.326 ns at the slow corner in function mode. ``make setup-attribution``
(``scripts/setup_attribution.tcl``) times each run's sign-off database on
its own libraries and slow SPEF, as sign-off does, and reproduces sign-off's
worst slack of each run (+0.5245, +0.3261 and, for run 34, +0.5275 ns). It
takes the 20 worst setup paths apart by stage and marks each operand stage
and its hold. The 57 endpoints that are among the 20 worst of runs 34, 39 and
41 were timed in all three layouts, so that each path has a partner at the
same endpoint. ``scripts/unit_area.py`` splits each DEF's placed cell area by
unit and class, and its totals equal the runs' areas.

2.2 Merged holds
----------------

In run 39's layout repair had merged 16 of the 192 holds into their loads
(lane 0 ``coef_operand[5,6,10]``, lane 1 ``coef_operand[6,9,10,12,14]`` and
``step_operand[15]``, lane 3 ``coef_operand[1,13,14]``, lane 4
``coef_operand[2,9,14]`` and lane 5 ``coef_operand[15]``). None of run 39's
20 worst paths passes through a merged hold, and the nearest has 0.904 ns.
All 192 holds are present in run 41, two of them as ``sg13g2_nor2b_1``.

2.3 Paths
---------

Each layout's worst endpoint has 0.5 to 1 ns more in the other layout. Run
41's worst endpoint (lane 2 ``partial_low[24]``, +0.326 ns) has +1.291 ns in
run 39, and run 39's (lane 3 ``partial_low[24]``, +0.525 ns) has +1.065 ns
in run 41. The loss is one lane's paths in each layout, not a shift of all
lanes. Run 41's worst path, stage by stage::

        pin                                       cell             fanout  load_fF slew_ns cell_ns wire_ns length_um
        lane 2 coef[10]$_DFFE_PP0P_/Q             sg13g2_sdfrbpq_1     3    22.62  0.1412  0.4390  0.0020     94.2
     op _48654_/X                                 sg13g2_and2_2        7    85.78  0.2339  0.3510  0.0120    362.6
        _48692_/X                                 sg13g2_buf_1         3    10.77  0.0733  0.2140  0.0000     14.2
        fanout16539/X                             sg13g2_buf_2         5   136.10  0.3623  0.3630  0.0570    716.0
    max _48694_/Y                                 sg13g2_o21ai_1       2   107.80  1.6250  1.4330  0.0300    665.9
        ...
        _48994_/Y                                 sg13g2_xnor2_1       2    42.67  0.5755  0.5020  0.0050    152.2
     summary  arrival 9.7960  skew -0.1940  operand 0.363  multiplier 6.884  stages 26

The same endpoint in run 39 takes its operand through a free net of
1,006 um (0.670 ns), and repair had rebuilt the cone behind it into a chain
of ``a21oi_2`` stages of 0.11 to 0.21 ns. In run 41 the ``o21ai_1`` from
synthesis was never resized, and three stages drive long wires for 2.39 ns.
The two worst paths are set side by side below.

.. table:: Worst path of run 39 against that of run 41, slow corner

   ==================================  ================  ===============  ===============
   Term (ns)                           Run 39            Run 41           Effect on slack
   ==================================  ================  ===============  ===============
   Launch clock latency                2.224             2.108            +0.116
   Register clock to Q and its wire    0.740             0.441            +0.299
   Operand stage                       0.386             0.363            +0.023
   Multiplier cells and wires          6.277             6.884            -0.607
   Capture clock latency               2.013             1.914            -0.099
   Clock reconvergence credit          0.092             0.160            +0.068
   Setup time                                                             +0.002
   Slack                               +0.5245           +0.3261          -0.198
   ==================================  ================  ===============  ===============

Over all 192 operands the kept nets of run 41 are no longer than run 39's
free ones (mean 207 against 241 um) and only 21 ps slower in slew, and their
drivers could still be resized (38 are ``sg13g2_and2_2``).

2.4 Causes
----------

The kept operand nets are not the cause. Three things are:

* Placement. In every layout one lane's multiplier cone lands in the 75 um
  channel between two banks (lane 0 in run 34, lane 5 in run 39, lane 2 in
  run 41). Run 41's lane 2 is the most spread, 37 um wide and 605 um tall.
  Nothing in the floorplan places the lanes, so the placer chooses anew in
  every run.
* Repair stopped at zero. The repair after the tree started at -2.555 ns in
  run 34 and -0.503 ns in run 39, and there removed 2,000 to 2,400 buffers
  and rebuilt 233 to 359 cones of logic. Run 41 entered it at +0.129 ns, so
  only sizing for area ran (1,564 cells made smaller). After routing the flow
  timed lane 2's path at +0.519 ns and changed nothing.
* Parasitics. The flow's figure stood 0.195 ns above sign-off's in run 41,
  against 0.094 and 0.121 ns in runs 39 and 34, because weak cells on long
  wires are the most sensitive to sign-off's cut resistance and capacitance
  scaling.

The same mechanism holds the area: 13,234 um2 of the 12,837 um2 that run 41
added are repair buffers, the ones that the repairs of runs 34 and 39
removed. The six lanes, which hold every operand net, add 2,344 um2, and the
PD pipeline, sequencer and ring add 9,159 um2. Release 1.3's record put the
loss on placement by setting the flow's timing of one layout beside
sign-off's of another; it is corrected to point here.

The fix is therefore made in the flow: a setup margin in every repair and
the flow's parasitics matched to sign-off's. The holds stay on kept nets and
the RTL is release 1.3's. The variant that keeps each hold by its cell (a
wrapper around ``sg13g2_and2_2``, with the nets behind it free) was built
and checked as a trial, and is not taken (section 4).

3. Parasitics of the flow
=========================

``make parasitics-table`` fitted every routed net of release 1.3's layout
(47,263 signal and 1,533 clock nets) against sign-off's extraction. The fit
is exact on resistance (R2 1.0000) and holds capacitance to R2 0.973 on
signal nets, within 1.1% on the total. The whole table is in section 11.1 of
the specification. The main rows:

.. table:: Flow's values against sign-off's extraction, typical corner

   ================================  ==============  ==============  =====
   Quantity                          Platform        Sign-off        Ratio
   ================================  ==============  ==============  =====
   Via1 to Via4 resistance           2.00 ohm        20.1 ohm        0.10
   Metal2 resistance                 2.535 ohm/um    0.443 ohm/um    5.73
   Metal5 capacitance                0.086 fF/um     0.156 fF/um     0.55
   Signal wire, vias included        2.073 ohm/um    2.417 ohm/um    0.86
   Signal wire capacitance           0.173 fF/um     0.168 fF/um     1.03
   Clock wire, vias included         2.486 ohm/um    2.936 ohm/um    0.85
   ================================  ==============  ==============  =====

Vias hold 82% of a signal net's resistance and 85% of a clock net's. The
router's own extraction matches sign-off's within 10% on every wire value
but TopMetal1, and read the cuts at 2 ohm because the platform's values had
written that into the database. With the LEF's cuts in the database the
router's extraction of the new layout, scaled per corner, agrees with
sign-off's within 5 ps of setup and 20 ps of hold at every function mode
point (section 5).

4. Trials
=========

Each trial was laid out from synthesis to the final DEF. The table gives the
flow's worst slack at the slow corner in function mode after the tree, after
repair on global routes and after the ECO stage (nominal extraction), then
sign-off's figures.

.. table:: Trials, slow corner, function mode

   ==========================================  ======  ======  ======  ========  =======  ==========
   Layout                                      Tree    Global  ECO     Sign-off  Hold     Area (um2)
   ==========================================  ======  ======  ======  ========  =======  ==========
   Release 1.3 (run 41)                        +0.462  +0.601  +0.521  +0.326    +0.076   751,969
   A: LEF cuts, margin 0.5 ns                  +0.982  +0.769  +0.850  +0.730    +0.074   743,047
   B: A with the fitted values                 +0.976  +0.159  +0.980  +0.983    +0.078   746,577
   C: B with each hold kept by its cell        +0.797  +0.750  +0.812  +0.812    +0.064   757,234
   ==========================================  ======  ======  ======  ========  =======  ==========

Timed on the corrected estimates with ``make stage-timing``, release 1.3's
tree stage reads +0.050 ns, where trial B's reads +0.976 ns, a gain of
0.93 ns against the 0.12 ns that routing asked for. Trial B's shift power
was 29.70 and 20.98 mW on the router's extraction, within the targets.
Trial C kept the holds as ``sg13g2_and2_2`` cells, a drive chosen from the
slow Liberty for the median load of a ``coef`` bit in run 41 (13 input pins
and 55 fF of wire, 93 fF). Laid out with release 1.3's flow, its RTL passed
the scan bench, the enable timing check (on the flow's own SPEF) and every
equivalence, and both checks failed with one hold cell removed. It
synthesized 298 more cells, gave 0.17 ns less than trial B and exceeded the
area cap, so it was not taken. Run 43 is trial B from a clean checkout, and
its DEFs equal trial B's.

After global routing, trial B's estimate reads -0.056 ns before repair and
+0.159 ns after it, 0.8 ns below the extraction that follows, where trial A's
read +0.762 and +0.769 ns. The fitted values make the global-route estimate
pessimistic, and repair there works against it. The cause was not traced. It
cost no setup, and the area stayed under the cap, so it is left open
(section 8).

5. ECO stage and its two extractions
====================================

The ECO stage of runs 43 and 44 found every scene met with its margins,
repaired hold at the fast corner to 0.1 ns and left setup as it was
(``reports/5_eco_changes.rpt``)::

    figure                       before        after
    func_slow_setup_ns            0.980        0.980
    func_fast_hold_ns             0.063        0.101
    shift_fast_hold_ns            0.063        0.101
    eco: 46 cells added, 0 removed, 2 resized, 0 moved, 124 nets rerouted

``make eco-extractions`` then timed each mode and corner on the stage's own
extraction and on sign-off's extractor's, both with the LEF's cuts and both
scaled by 1.12 at slow and 0.88 at fast
(``reports/5_eco_extractions.rpt``)::

    mode   corner   router  signoff     gap     router  signoff     gap
                     setup    setup               hold     hold
    func   slow      0.981    0.983  -0.002      0.248    0.228   0.020
    func   fast      2.960    2.965  -0.005      0.079    0.078   0.001
    shift  slow     14.036   14.157  -0.121      0.335    0.331   0.004
    shift  fast     20.102   20.138  -0.036      0.101    0.100   0.001
    eco_extractions: PASS (setup at least 0.450 ns and hold at least 0.000 ns
    on sign-off's extraction at each mode and corner)

The stage's own nominal figures (0.980 ns setup at slow, 0.101 ns hold at
fast in both modes) stand 3 ps below and 23 and 1 ps above sign-off's, which
set its margins (specification, section 11.2). Sign-off's extraction of the
result equals the sign-off run's own: +0.983 ns and +0.078 ns.

6. Sign-off
===========

Run 43 (commit 9f02df9, 70 min) ended SIGNOFF PASS (30 passed). Of the
project checks, the hand-off abstract check failed, and with it the scan
shift power check and the shift breakdown, whose analysis runs inside the
hand-off target. The abstract check summed a pin's per-layer antenna gate
areas. The new layout joins ``test_mode`` to five cells over Metal3 and
Metal4, and the abstract gives 0.4069 and 1.1297 um2 for the two layers,
each the gate area reached up to that layer, so the sum (1.5366 um2) stood
against the cells' 1.1297 um2. The check now takes the largest entry
(commit 40d0432), and still fails on a read-back with the summed figure.
Rerun on run 43's build with that fix, the hand-off target and the shift
checks passed. Every other check of run 43 passed.

Run 44 is ``make signoff`` on a clean checkout of commit 40d0432, which
changes only the check. It ended SIGNOFF PASS (30 passed) after 80 min,
with every project check run and passing and ``signoff/pending`` empty. Its
final DEF and every sign-off figure but the RTL simulation's time equal run
43's, so the figures below hold for both. Run 45, the run with the release
bars on run 44's results, gave SIGNOFF PASS (31 passed, record 18 of 18) in
19 min.

The 20 worst setup paths now all run from an SRAM's data output to its
first register, the step memories' port B into the receiver and banks 10
and 11 into lane 5, between +0.983 and +1.051 ns. The macro's clock to
output takes 6.91 ns of the 8.695 ns period, so the figure is held by the
SRAM's access time, not by the logic::

    pin                                     cell                             fanout load_fF slew_ns cell_ns length_um
    u_receiver.u_step_lo.u_sram/B_DOUT[29]  RM_IHPSG13_2P_512x32_c2_bm_bist       1    3.98  0.0655  6.9110      10.6
    _36158_/Y                               sg13g2_nor2b_1                        1    2.92  0.0861  0.1490       3.2
    _36159_/X                               sg13g2_a21o_1                         1    3.01  0.0511  0.1310       3.2
    summary  arrival 9.1540  launch 1.9630  capture 1.9040  skew -0.0590

Release 1.3's worst endpoint, lane 2 ``partial_low[24]``, now has
+1.302 ns; its operand stage takes 0.185 ns over 36 um. One
``sg13g2_a22oi_1`` in its cone still drives 655 um (1.148 ns), which the
repair leaves as the path is 0.8 ns above its margin. The worst hold path
runs from the receiver's ``beat_data[16]`` into the low step memory at the
fast corner in function mode (+0.078 ns), a register to a macro pin as in
release 1.3. With the GDS fill as
grounded wires the slow setup falls by 0.014 ns, to +0.967 ns in the fill
timing check's own figure.

7. Against release 1.3
======================

The main figures of release 1.4 (run 44) are set against release 1.3's
(run 41) below. Clock figures are the project's clock check on sign-off's
extraction, which for run 41 was rerun on that run's sign-off parasitics.

.. table:: Release 1.4 against release 1.3

   ==========================================  ====================  ====================
   Figure                                      Release 1.3, run 41   Release 1.4, run 44
   ==========================================  ====================  ====================
   Setup, slow, function mode (sign-off)       +0.326 ns             +0.983 ns
   Hold, fast, function mode (sign-off)        +0.076 ns             +0.078 ns
   ECO result on sign-off's extraction         -                     +0.983 / +0.078 ns
   Slow setup change with the GDS fill         -0.074 ns             -0.014 ns (+0.967 ns)
   Worst path                                  lane 2 multiplier     step SRAM read
   Placed standard cells                       47,705, 751,969 um2   46,664, 746,577 um2
   Cells at synthesis                          36,193                36,193
   Gate cells (gates and clones)               156 (54 + 102)        158 (54 + 104)
   Clock buffers and inverters                 1,378                 1,407
   ``clk`` arrival, slow                       1.838 to 2.319 ns     1.873 to 2.287 ns
   ``clk`` skew, slow / typical / fast         0.481 / 0.298 /       0.414 / 0.274 /
                                               0.191 ns              0.201 ns
   Clock pin slew, typical                     63.0 ps               58.0 ps
   Trunk current, share of the bar             16.2% (router, fast   16.6% (sign-off slow,
                                               library)              1.32 V)
   Step storm power                            38.79 mW              39.69 mW
   of which clock, registers, logic            5.30, 10.29, 6.66 mW  5.83, 10.32, 7.00 mW
   of which macros                             16.54 mW              16.54 mW
   Shift power, router's extraction            29.60 / 20.83 mW      29.70 / 20.98 mW
   Shift power, sign-off's typical             29.36 / 20.66 mW      29.49 / 20.83 mW
   Static drop, storm / shift                  0.246% / 0.277%       0.259% / 0.278%
   Current density, storm / shift              26.6% / 32.9%         24.0% / 40.6%
   Hand-off views against sign-off             0.00 ps               0.00 ps
   ==========================================  ====================  ====================

Setup rose by 0.657 ns with 5,392 um2 less cell area. The repairs with a
margin resized and rebuilt the logic that release 1.3's flow had left alone
(2,353 buffers removed and 908 added after the tree, against none removed
in run 41), and the tree grew by 29 cells. The storm power rose by 0.90 mW,
0.53 mW of it in the clock network and 0.34 mW in the logic, and stays
5.58 mW under its target. Scan shift power rose by 0.10 and 0.15 mW and
meets its targets by 0.58 and 0.73 mW on the router's extraction, where
they were set; on sign-off's typical extraction it reads 0.7% less. The
shift current density's worst item is a 0.26 um piece of a Metal1 rail
(40.6%, bar 70%).

8. Open
=======

* Nothing in the floorplan places the lanes. In release 1.3 and earlier
  one lane's multiplier cone fell each time into a channel between two
  banks, and which lane did so changed from run to run. The setup margin
  now repairs such a cone, but the placement itself is not held.
* After global routing the fitted values make the estimate about 0.8 ns
  more pessimistic than the extraction that follows (trial B: +0.159 ns
  after repair there against +0.980 ns extracted). The cause was not
  traced.
* The wire capacitance per um that the flow sets is the signal fit's; clock
  nets read 0.13 to 0.14 fF/um against 0.15 to 0.20 fF/um on signal nets,
  and ``set_layer_rc`` cannot tell them apart. The table was fitted on
  release 1.3's layout and not refitted on release 1.4's.
* The project's clock check reports the slew at every pin of the trees but
  judges none, as the constraints set no clock slew limit; sign-off's clocks
  check holds the registers' clock pins to 150 ps at the typical corner.
* The variant that keeps each hold by its cell was checked on its trial
  layout only; it is not in the tree.
* The points of release 1.3's record, section 9, stand.
