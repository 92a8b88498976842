.. ===========================================================================
.. 23_release_1_6.rst    Clock slew limit, the region option retired
.. ===========================================================================

====================================================================
Runs 47 to 51: clock slew limit, tree aim, the region trial retired
====================================================================

1. Change
=========

Release 1.6 was to keep release 1.4's RTL (release 1.3's), function,
ports, pins, outline, core, macro places, power grid, trunk, tap trees,
gate clones, operand holds, parasitics table and repair margins, and to be
laid out by the current flow (run 46's, whose route stage estimates from
the router's extraction rules and routes every net again after repair),
with three changes:

* the region option of release 1.5's trials retired from the flow, the
  Makefile and CI, in a change of its own that leaves the build unchanged
  (section 2);
* a clock slew limit in both modes' constraints, derived from the slow
  corner's libraries, judged at every tree pin by the clock check, which now
  also fails where a tree pin's clock has no limit (section 3);
* ``make estimate-compare`` among the checks of ``make signoff``, so that
  the estimate's figure comes from the release run.

The runs, each at 8 threads unless it says otherwise:

* Run 47, ``make signoff`` on a clean checkout of commit 26e0be0 with
  ``HOME`` set, was stopped after the sign-off command had passed 26 checks
  and failed none, when a review of the clock check (section 3.6) changed
  the check and the pending list.
* Run 48, ``make signoff`` on a clean checkout of commit 3a324e0 in the
  same way, ended SIGNOFF PASS, but ``make signoff`` failed on one project
  check: the estimate after repair on global routes read 0.199 ns low
  (section 5). Its clock check passed, with the slowest tree edge at
  218.2 ps at slow, 5% under the limit where the specification asks for
  10%, because the limit had become the tree builder's aim (section 3.3).
  No run with the release bars followed it.
* Run 49 was a partial sign-off run of the electrical check on run 48's
  layout, built again in the working tree at 6 threads (the same final DEF,
  byte for byte), with the limit set to 150 ps in copies of the constraints
  (section 3.4).
* Commits 05c301d and 01c1d44 give the tree builder its own pace as an
  explicit aim. Run 50 is ``make signoff`` on a clean checkout of commit
  01c1d44 with ``HOME`` set, and run 51 is
  ``signoff run signoff/ple.toml --release`` after it in the same checkout.

Run 50 ended SIGNOFF PASS with every project check run and passing, and
run 51 gave SIGNOFF PASS with the release bars. Every target of release
1.6 is met (section 7), so release 1.6 is commit 01c1d44. The pending list
is not empty: it keeps the row ``ple:electrical:clock_slew``, whose reason
starts with ``tool:``, because the sign-off command's electrical check does
not judge the clock slew limit on a propagated tree (section 3.4).

2. The region option retired
============================

Commit d8d6a84 takes out ``LANE_REGIONS`` and the ``lane_*`` region
settings, the floorplan's region branch and the two scripts that it
sourced (``flow/lane_regions.tcl``, ``flow/lane_fences.tcl``), the
procedure that joined new cells to lane groups (``flow/lane_groups.tcl``)
and its calls in placement, the clone stage, scan stitching, the tree,
routing (twice) and the ECO stage, the trial placement and its CI target
(``lane-trial``), the lane check (``scripts/check_lanes.py``) with its
targets ``check-lanes`` and ``lane-report`` and its failing copies
(``tests/lanes``), and the picture script (``scripts/lane_picture.py``).
The lane pattern stays in ``flow/settings.tcl``, because the floorplan's
utilization, the area report and the gate clones read it, and the Makefile's
common inputs list only files that remain. Commit ac9fd3b, the last that
holds the option and the check, rebuilds them with ``make lane-trial`` and
``make lane-report``.

The build was shown unchanged on a clean build folder at 8 threads, before
the constraints changed. The synthesized netlist and the DEFs through the
tree are byte-identical to run 46's:

.. table:: Build after the removal against run 46 (MD5 of each file)

   ===============  ================================  ================================
   File             After the removal                 Run 46
   ===============  ================================  ================================
   1_synth.v        9b04f9abe945bbac0796499a29f70840  9b04f9abe945bbac0796499a29f70840
   2_floorplan.def  0b5e591275e0be471c5fccfd2ceff60a  0b5e591275e0be471c5fccfd2ceff60a
   3_place.def      3dd2f82b7395a0f91a8c173a46d8a35c  3dd2f82b7395a0f91a8c173a46d8a35c
   3_clones.def     fd7e06b47d0dcc0e50fa39aea861eecc  fd7e06b47d0dcc0e50fa39aea861eecc
   3_scan.def       b5aa0e834bace9f59f8c7bce3f51b8b6  b5aa0e834bace9f59f8c7bce3f51b8b6
   4_cts.def        711fab5fe009ca3ae60bc634ab7b5f93  711fab5fe009ca3ae60bc634ab7b5f93
   ===============  ================================  ================================

``make ci`` then passed in 6 min 0 s.

3. Clock slew limit
===================

3.1 Derivation
--------------

The specification's section 10.1 derives the limit, with the tables of
``scripts/clock_slew_derivation.py`` (``doc/clock_slew_table.rst``), from
the libraries alone:

* every clock pin of the trees is characterized at the slow corner for input
  slews of 18.6 to 2,507.4 ps (the tree cells, the ring clock's port buffer,
  the clock gate, the ring clock mux and the registers) or 8.0 to 595.2 ps
  (the SRAMs' clock pins, whose ``max_transition`` is 595.2 ps);
* the scan flops' clock-to-output grows by 21.8, 41.2 and 58.2 ps from 100
  to 150, 200 and 250 ps of clock slew, and their setup time falls by 17,
  30 and 40 ps over the same steps;
* the tree cells' output slew is 1.538 times as large at slow as at typical
  (the median over the tables' points with input and typical output slew
  between 75 and 300 ps), so sign-off's 150 ps at typical carries to
  230.8 ps, rounded down to 230 ps.

Both modes' constraints set 230 ps on every clock that they define, in one
line a clock. ``make check-clock-slew-table`` (in ``make ci``) fails where
the committed tables differ from a fresh derivation or where a mode's
constraints set another value; it was seen to fail on a changed table line
and on 235 ps in the shift mode's constraints.

3.2 Run 46's tree against the limit
-----------------------------------

Run 46's tree was judged against the limit before anything else changed,
with the clock check of commit 26e0be0 on run 46's final layout and
sign-off's extraction, one mode and corner a session:

.. table:: Run 46's tree against the 230 ps limit

   =====  ========  ==========  ===============  =========================================
   Mode   Corner    Tree pins   Slowest edge     Pin
   =====  ========  ==========  ===============  =========================================
   func   slow      9,049       190.6 ps         u_ring_node.u_clock_gate.u_clone_1/CLK
   func   typical   9,049       146.4 ps         the same
   func   fast      9,049       117.0 ps         the same
   shift  slow      9,046       190.6 ps         the same
   shift  typical   9,046       146.4 ps         the same
   shift  fast      9,046       117.0 ps         the same
   =====  ========  ==========  ===============  =========================================

The slowest edge leaves 39.4 ps (17%) at slow, more than the specification's
margin of 10% (23 ps), so the tree builder kept its settings and no tree
trial was made before run 48; section 3.3 gives what run 48's tree then
showed. Shift mode has three pins fewer: the ring clock's port
buffer and the mux's ring input carry no clock there. Over run 46's tree
pins the slow-to-typical slew ratio is 1.21 at the least (a tap tree input)
and 1.31 at the trunk buffers' inputs at W/4 and W/2, against the cells'
1.538.

The check's two failing cases ran on the same layout at the slow corner in
function mode (``tests/clock_check/run.sh``): with the limit at 150 ps,
98 of 9,049 tree pins are over it, the first the gate clone above at
190.6 ps; with ``ring_clk``'s limit left out, 355 tree pins are reached by
``ring_clk`` without a limit, from the gate clone to the ring domain's
leaf buffers, and the check fails on them where it used to pass. The case
script itself fails when an edit leaves the constraints unchanged or a
case fails for another reason, as a copy of the constraints with the ring
clock's line commented out showed.

3.3 The tree builder's aim
--------------------------

Run 48's clock check passed at every corner and mode, but at slow its
tree's slowest edge was 218.2 ps, at the input of the leaf buffer
``clkbuf_leaf_0__01056_`` below the PD pipeline's clock gate, 11.8 ps (5%)
under the limit, where the specification asks the tree to leave 10%
(23 ps). The builder made 1,323 tree cells in run 48, 78 fewer than in run
46, and ``clk``'s skew at slow was 0.448 ns against 0.366 ns.

The layout tool's tree stage log gives the cause. The builder aims the
leaves at a slew on the registers' clock pins, and takes that aim from a
clock-path limit where the constraints set one, up to twice its own pace
from the libraries. Without the limit it aimed at 83.6 ps, its own pace;
with it, at 167.2 ps. The tree stage was run again on run 48's placement
(its ``3_scan.odb``) in build folders of their own at 4 threads, once with
the constraints of commit 3a324e0, which gave run 48's tree exactly, once
with the two ``-clock_path`` lines taken out of both modes' constraints,
and once with the constraints unchanged and the builder's aim set to
83.6 ps. The clock power below is the timer's at slow on placement
estimates, with every clock net toggling once a cycle, and serves only to
compare the trees:

.. table:: Tree-only trials on run 48's placement (tree stage, slow corner)

   ===================================  =====  ===============  ======  ========  ===========
   Trial                                Tree   Largest slew at  Skew    Setup     Clock power
                                        cells  a register (ps)  (ps)    (ns)      (mW)
   ===================================  =====  ===============  ======  ========  ===========
   Aim 167.2 ps from the limit          1,323  135.0            357.3   +1.048    8.26
   (commit 3a324e0, run 48)
   No limit in the constraints, aim     1,457  96.6             285.6   +0.917    9.06
   83.6 ps
   Limit kept, aim 83.6 ps set by the   1,490  79.9             281.8   +0.986    9.52
   flow (commit 01c1d44)
   ===================================  =====  ===============  ======  ========  ===========

The limit still acts on the tree beyond the aim (1,490 cells against
1,457), but the aim is the main effect. The flow now gives the builder its
own pace as its aim (``cts_register_slew`` in ``flow/settings.tcl``), so that
the limit, which bounds the tree, does not also loosen it. The tree stage
costs 167 cells and 1.26 mW at slow on this measure against run 48's tree.
The full layout in the working tree read 169.4 ps at slow on sign-off's
extraction, with 60.6 ps (26%) of room, before run 50 was started, and its
storm power (39.49 mW), scan shift power (30.08 and 21.25 mW), setup
(+0.987 ns) and cell area were within their targets. Run 50 gave the same
layout; its figures are in sections 6 and 7.

3.4 Sign-off's electrical check tried again
-------------------------------------------

Run 49 ran the sign-off command's electrical check (version 1.6d) on run
48's layout with the clock slew limit at 150 ps in both modes' copies of
the constraints, through a copy of the configuration that named them and
was not committed. The effective constraints that it wrote carry
``set_max_transition -clock_path 0.150000`` on ``clk`` and ``ring_clk``.
All 19 items passed, every slew item with "0 pins over", where the clock
check finds 186 of run 48's 8,886 tree pins over 150 ps at slow. The
electrical check still does not hold a clock-path limit on a propagated
tree, so the ``tool:`` row in ``signoff/pending`` stays, and the clock
check stands in for it.

3.5 Data nets
-------------

The constraints set no data-path limit, and the libraries' own
``max_transition`` bounds the data nets: 2,507.4 ps at every standard cell
input at slow, and 595.2 ps at the SRAMs' clock, address, data, mask and
enable inputs. In run 50 the slowest data edge at slow is 1,626.0 ps
(``_33088_/B``), and sign-off's least room to a data limit is 223.3 ps, at
``u_pd.u_state.u_sram/A_BM[48]`` (371.9 ps against 595.2 ps); in run 46
they were 1,576.4 ps and 252 ps. The figures come from the clock check's
data line and from the electrical check of the partial sign-off run on the
same layout in the working tree.

3.6 Review of the check
-----------------------

A review of commit 26e0be0 against the plan found five faults (findings
R46 to R50 of the plan review), all mended in commit 3a324e0.

* The open timer's slew check applies a clock-path limit to ideal clocks
  only. On run 46's routed layout, read with the limit at 150 ps and
  propagated clocks, ``report_check_types -max_slew -violators`` lists no
  pin, where the clock check finds 98 over and the gate clone's clock pin
  reads 190.6 ps. Sign-off's electrical check, which runs that report,
  therefore does not hold the limit. ``signoff/pending`` holds it as
  ``ple:electrical:clock_slew`` with a ``tool:`` reason, and the clock check
  stands in. A partial sign-off run of the electrical check with that row
  on run 46's layout passed and noted that nothing fails under the row.
* The clock check took the names in any ``set_max_transition -clock_path``
  as clocks and both edges as limited. It now reads the limits back from
  the constraints that the timer writes, edge by edge. On run 46's layout
  at the slow corner in function mode, ``ring_clk``'s limit set on its port
  instead, or on its rise edge only, leaves 355 tree pins unlimited and
  fails, and both clocks in one line passes as it should.
* Only the constraints' variable was compared with the derived value, so a
  literal 400 ps on ``ring_clk``'s line passed. The clock check now fails
  where any clock's limit differs from the derived 230 ps, and fails where
  the derived value is not given to it. Both were seen on run 46's layout.
* The SRAMs' clock pins allow 476.0 ps at typical and 380.0 ps at fast,
  where the derivation had read the slow corner's 595.2 ps only. Its table
  now gives every clock pin's limit at each corner.
* The median ratio does not bound the registers' clock pins, 3,852 of run
  46's 5,898 of which scale by less than 1.533 between slow and typical. The
  specification now says so, and sign-off's clocks check holds those pins
  to 150 ps at typical.

4. Layout
=========

The constraints are read by every stage from synthesis on, and the clock
slew limit changed the layout from placement on. The synthesized netlist
and the floorplan equal run 46's byte for byte, but the placer's first
timing-driven repair sized 632 um2 less than run 46's, and the placement
differs from there. How the clock-path limit reaches that repair was not
traced; no clock pin is near the limit before the tree. Runs 48 and 50
share their placement, clone stage and scan stitching (``3_scan.def`` is
byte-identical), and differ from the tree on. Each run's final DEF equals,
byte for byte, a build of the same content in the working tree at 6
threads, which gave the trials of section 3.3 and the figures of
section 5.

.. table:: The flow's stages, runs 46, 48 and 50

   ==========================================  ==============  ==============  ==============
   Stage figure                                Run 46          Run 48          Run 50
   ==========================================  ==============  ==============  ==============
   Placement: first timing-driven repair       67,320 um2      66,688 um2      66,688 um2
   Placement: area after global placement      694,064 um2     692,742 um2     692,742 um2
   Placement: repair buffers                   872             842             842
   Tree: the builder's aim at the registers    83.6 ps         167.2 ps        83.6 ps
   Tree: clock buffers made by the builder     1,401           1,323           1,490
   Tree: the builder's latency (ns)            1.908 to 2.215  1.874 to 2.232  1.919 to 2.200
   Tree: the builder's skew (ns)               0.306           0.357           0.282
   Tree stage setup, slow, function mode       +0.976 ns       +1.048 ns       +0.986 ns
   Route stage repair: buffers, resized,       194, 337, 47    224, 489, 58    225, 1,183,
   hold buffers                                                                106
   Global route after repair: overflow         2,507 on 1,838  2,550 on 1,808  2,710 on 1,910
   (tracks on gcell edges)
   Detailed route: markers, wire off the       0, 17.8%        0, 17.6%        0, 17.7%
   tracks
   ECO stage: cells added, resized, nets       48, 2, 136      22, 16, 69      39, 10, 122
   rerouted
   ==========================================  ==============  ==============  ==============

The picture shows run 50's routed layout, drawn by ``make picture-routed``
from the working tree's build of the same layout (fill not drawn).

.. image:: ../doc/images/ple_routed_1_6.png
   :width: 800
   :alt: Run 50's routed layout: the macro row along the north edge, the lane columns and the channel along the south edge

5. Estimate after global routing
================================

``make estimate-compare`` is one of the checks of ``make signoff`` from
this release on. In run 48 it failed: the estimate after repair on global
routes read +0.841 ns at the slow corner in function mode, where the
router's extraction of the same routed netlist read +1.040 ns, a gap of
-0.199 ns against the target of 0.10 ns. Run 46 read -0.006 ns with the
same flow on release 1.4's placement. In run 50, whose placement equals run
48's and whose tree and routing differ, it passed with a gap of
+0.005 ns. Sections 5.1 to 5.3 trace run 48's miss, and section 5.4 sets
run 50's pass against it.

5.1 Worst path
--------------

Run 48's worst endpoint on the estimate is lane 4's ``partial_low[24]``,
which the extraction puts at +1.074 ns. The arrival differs by 0.204 ns,
and 0.227 ns of it lies in the first three stages, behind the operand hold of
``coef_operand[1]`` (delay in ns, net capacitance in pF, net resistance in
kohm)::

    pin              net                 d est  d ext   C est   C ext  R est  R ext
    _50890_/X        coef_operand[1]     0.692  0.560  0.0962  0.0689  0.645  0.575
    _50891_/Y        _20720_             0.374  0.322  0.0064  0.0058  0.333  0.193
    rebuffer13261/Y  net13261            0.334  0.291  0.0197  0.0158  0.346  0.345
    summary          required 10.011 / 10.039   arrival 9.170 / 8.966

``coef_operand[1]`` joins seven pins over 454 um of the lane's column. Its
global route runs 403 um of it on Metal4, and the detailed router draws
459.5 um on Metal2 and 32.2 um on Metal3; the net carries 40% more
capacitance on the estimate than drawn. The next 26 endpoints by either
view include 25 more that the estimate reads 0.1 to 0.27 ns low (lane 0's
reset recovery into its ring read registers and coefficient word, lane 0's
ring read gate clones, lane 4's ``partial_low``), and none that it reads
more than 0.05 ns high.

5.2 Cause
---------

A least-squares fit of each net's capacitance on its length by layer shows
that the estimate and the extraction price a layer alike: only Metal1,
which carries little wire, differs by more than 7%. The layers of the plan
differ from those drawn. Global routing withholds 65% of Metal2's tracks
and 50% of Metal3's, and plans 298 mm on Metal2 where the detailed router
draws 426 mm; Metal4 and Metal5 carry the rest, at up to 48% more
capacitance a um than Metal2.

.. table:: Fitted capacitance by layer on the 14,544 nets with more than 50 um of drawn wire (fF/um)

   ==========  ======================  ======================  ==================  ==================
   Layer       Estimate, on the        Extraction, on the      Global routes (mm)  Drawn wires (mm)
               global routes           drawn wires
   ==========  ======================  ======================  ==================  ==================
   Metal1      0.189                   0.121                   37                  38
   Metal2      0.134                   0.134                   298                 426
   Metal3      0.186                   0.177                   617                 792
   Metal4      0.186                   0.199                   749                 646
   Metal5      0.153                   0.154                   1,397               1,236
   TopMetal1   0.160                   0.155                   60                  63
   ==========  ======================  ======================  ==================  ==================

The plan explains little of each net's error, though. The estimate's
capacitance scatters by 9.7 fF (rms) a net against the extraction, and
the layers and lengths of plan and drawing account for a correlation of
0.26 of it. The largest errors sit on long nets that the plan routes on
Metal3 and the router draws on Metal5, or the other way round. On
``net13803``, about 1,360 um on both views, the estimate gives 285 fF, 20%
above what the fit's values give for its planned layers, and the
extraction 177 fF, 20% below the fit for its drawn ones. These runs do not
show where the difference lies; coupling to neighbours that the plan
crowds around a net and the router spreads out would give it.

Because the estimate scatters, its worst slack is the least of many
endpoints, each off by up to 0.3 ns, and lands on one that it reads low
whenever such an endpoint lies near the worst. That is what happened here:
the extraction's worst endpoint (lane 4's ``acc[35]``, +1.040 ns) reads
+1.089 ns on the estimate, 0.05 ns high.

5.3 Trials
----------

Three layouts with less of Metal2 and Metal3 withheld were built from the
same netlist and flow in build folders of their own, at 8 threads, to test
whether a plan closer to the drawn layers closes the gap:

.. table:: Worst slack on the estimate and on the router's extraction (function mode, slow)

   ==================================  ==========  ==========  =========  ==========  ===========  =========  =========
   Layout                              Metal2,     Estimate    Extracted  Gap (ns)    Overflow     Worst      Endpoints
                                       Metal3      (ns)        (ns)                   (tracks)     endpoint   over 0.1
                                       adjustment                                                  gap        ns
   ==================================  ==========  ==========  =========  ==========  ===========  =========  =========
   run 48 (the flow's adjustments)     0.65, 0.50  +0.841      +1.040     -0.199      2,550        -0.267     26
   trial T1                            0.50, 0.40  +1.063      +1.060     +0.002      1,123        -0.280     21
   trial T2                            0.40, 0.30  +0.860      +0.876     -0.016      533          -0.304     33
   trial T3                            0.50, 0.50  +1.079      +1.059     +0.020      1,522        -0.331     21
   ==================================  ==========  ==========  =========  ==========  ===========  =========  =========

Each brings the plan's Metal2 within 15% of the drawn length (374, 391 and
377 mm against about 430 mm) and halves the overflow or more, and each
meets the 0.10 ns target. None narrows the scatter: the worst endpoint
gap stays at -0.27 to -0.33 ns, 21 to 33 of the worst endpoints read more
than 0.1 ns low, and the capacitance rms stays at 9.3 to 9.9 fF a net.
The worst slack's gap therefore depends on which endpoint comes out worst,
not on the adjustment, and taking one of the trials would have chosen a
layout for its draw. The flow keeps its adjustments, and the scatter is
listed as open (section 8). The trials' setup after the ECO stage (+0.876 to
+1.060 ns on the router's scaled extraction) spans run 48's own +1.040 ns.

5.4 Run 50
----------

Run 50 keeps the flow's adjustments and changes only the tree's aim. Its
estimate reads +0.997 ns and the extraction +0.992 ns, a gap of
+0.005 ns, within the target, on lane 5's ring read data. The scatter
is the same as in run 48 and the trials: of the 43 endpoints that either
view puts among its worst, 20 read more than 0.1 ns low on the estimate,
the worst by 0.358 ns (the receiver's ``step_read_data[40]`` reset
recovery, +1.268 ns on the estimate and +1.626 ns extracted), and none
more than 0.02 ns high. The target is met on the worst slack, as the
specification states it, but only because no endpoint that the estimate
reads low lies near the worst in this layout, so a later layout of the
same flow can miss it as run 48 did.

6. Sign-off
===========

Run 50 (commit 01c1d44) ended SIGNOFF PASS (30 passed, rebuilt, levels,
faults and record not applicable) after 108 min, and ``make signoff`` passed
with every project check run and passing. Its sign-off part noted that
nothing fails under the pending row ``ple:electrical:clock_slew``, which
stays because run 49 showed that the electrical check does not judge the
limit (section 3.4). Run 51, the run with the release bars on run 50's
results in the same checkout, gave SIGNOFF PASS (31 passed, record 18 of
18) in 32 min, with the same note on the pending row. It counts the
design's own bench alone for the mutants, and reads 85.0% of the control
mutants (17 of 20, bar 70%) where run 50 read 90.0%: mutant 96 (the ring
node's ``read_served`` stuck at 1) is caught only by the ring bridge's
reset bench, as since release 1.2 (``runs/19_release_1_2.rst``), and
survives the design's own bench.

The clock check held every tree pin to 230 ps at each mode and corner on
sign-off's extraction, and ``make check-clock-cases`` saw it fail with the
limit at 150 ps (118 of 9,219 tree pins over) and with ``ring_clk``'s
limit left out (359 tree pins reached by ``ring_clk`` without a
limit). Function mode judges three pins more than shift mode: the ring
clock's port buffer and the mux's ring input carry no clock in shift. The
worst pins:

.. table:: Run 50's clock check on sign-off's extraction, against 230 ps

   =====  =======  =========  =========  =========  =======================================  ========
   Mode   Corner   Tree pins  Slowest    Room (ps)  Pin                                      clk skew
                              edge (ps)                                                      (ns)
   =====  =======  =========  =========  =========  =======================================  ========
   func   slow     9,219      169.4      60.6       clkbuf_5_4__f__01056_/A                  0.376
   func   typical  9,219      133.4      96.6       u_ring_node.u_clock_gate.u_clone_1/CLK   0.248
   func   fast     9,219      109.1      120.9      the same                                 0.190
   shift  slow     9,216      169.4      60.6       clkbuf_5_4__f__01056_/A                  0.376
   shift  typical  9,216      133.4      96.6       u_ring_node.u_clock_gate.u_clone_1/CLK   0.266
   shift  fast     9,216      109.1      120.9      the same                                 0.209
   =====  =======  =========  =========  =========  =======================================  ========

The slowest edge at slow is the input of a buffer in the tree below the PD
pipeline's clock gate (``u_pd.u_clock_gate``, output net ``_01056_``), the
branch that also held run 48's slowest edge, and at typical and fast the
clock pin of the ring node's gate clone, as in run 46.
The registers' clock pins read at most 77.7 ps at slow and 50.6 ps at
typical, against sign-off's 150 ps at typical.

The five worst setup paths of ``clk`` in run 51's timing report run from an
SRAM's data output to its first register: bank 10 into lane 5's ring read
data (+0.987 ns) and the low step memory's port B into the receiver
(+0.992 ns). The macro's clock to output
takes 6.80 ns of the 8.695 ns period, and the capture runs through the
lane's ring read gate clone::

    pin                                               cell                             slew_ns  delay_ns  time_ns
    clkbuf_leaf_44_clock_tap_east/X                   sg13g2_buf_4                      0.0563    0.1524   2.0463
    u_feedforward.g_bank[10].u_bank.u_sram/A_DOUT[27] RM_IHPSG13_1P_512x64_c2_bm_bist   0.0819    6.7955   8.8429
    _36544_/Y                                         sg13g2_a22oi_1                    0.1301    0.1216   8.9644
    _36545_/Y                                         sg13g2_o21ai_1                    0.1083    0.0967   9.0611
    capture   u_ring_read_gate.u_clone_2 at 10.3790, register clock pin at 10.5385
    summary   required 10.0488, arrival 9.0613, slack 0.9875

The worst hold path runs from the receiver's ``beat_data[29]`` into the low
step memory at the fast corner in function mode (+0.061 ns), as in run 46
and release 1.4. With the GDS fill as grounded wires the slow setup falls
by 0.019 ns in the fill timing check's own figure (+0.873 to +0.854 ns).
The ECO stage's result on the router's extraction and on sign-off's, both
scaled::

    mode   corner   router  signoff     gap     router  signoff     gap
                     setup    setup               hold     hold
    func   slow      0.872    0.987  -0.115      0.263    0.251   0.012
    func   fast      2.857    2.870  -0.013      0.078    0.061   0.017
    shift  slow     14.736   14.874  -0.138      0.359    0.354   0.005
    shift  fast     20.348   20.393  -0.045      0.103    0.100   0.003

The hand-off views time the block exactly as sign-off does (0.00 ps at
every mode and corner), the final netlist is proved equal to release 1.3's,
1.2's and 1.1's RTL with ``scan_en`` low, and the scan simulation holds the
16 macros and the 192 operand bits in every shift cycle.


7. Against release 1.4 and run 46
=================================

The main figures of release 1.6 (run 50) are set against release 1.4's
(run 44), run 46's and run 48's below. Clock figures are the project's clock
check on sign-off's extraction.

.. table:: Release 1.6 against release 1.4, run 46 and run 48

   ==================================  ====================  ====================  ====================  ====================
   Figure                              Release 1.4, run 44   Run 46                Run 48                Release 1.6, run 50
   ==================================  ====================  ====================  ====================  ====================
   Commit                              40d0432               be32307               3a324e0               01c1d44
   Setup, slow, function mode          +0.983 ns             +0.976 ns             +1.012 ns             +0.987 ns
   (sign-off)
   Hold, fast, function mode           +0.078 ns             +0.062 ns             +0.069 ns             +0.061 ns
   (sign-off)
   Slow setup with the GDS fill (fill  +0.967 ns             +0.861 ns             +0.830 ns             +0.854 ns
   check)
   Estimate after repair, gap to the   -0.821 ns             -0.006 ns             -0.199 ns             +0.005 ns
   router's extraction
   Worst setup path                    step SRAM read        step SRAM read        lane 2 multiplier     bank 10 SRAM read
   Placed standard cells, area         46,664, 746,577 um2   46,291, 739,105 um2   46,372, 739,976 um2   46,604, 746,255 um2
   Routed wire length                  3.705 m               3.619 m               3.662 m               3.658 m
   Tree builder's aim at the           its own, no limit     its own, no limit     167.2 ps, from the    83.6 ps, its own
   registers                           set                   set                   limit
   Clock buffers and inverters         1,407                 1,407                 1,329                 1,496
   Slowest tree edge, slow / typical   not judged            190.6 / 146.4 /       218.2 / 153.4 /       169.4 / 133.4 /
   / fast                                                    117.0 ps              121.3 ps              109.1 ps
   clk arrival, slow                   1.873 to 2.287 ns     1.867 to 2.233 ns     1.810 to 2.258 ns     1.905 to 2.281 ns
   clk skew, slow / typical / fast     0.414 / 0.274 /       0.366 / 0.249 /       0.448 / 0.300 /       0.376 / 0.248 /
                                       0.201 ns              0.206 ns              0.215 ns              0.190 ns
   Registers' clock pin slew, typical  58.0 ps               not kept              91.5 ps               50.6 ps
   (sign-off)
   Step storm power (estimate)         39.69 mW              39.24 mW              38.61 mW              39.49 mW
   of which clock network              5.83 mW               5.82 mW               5.04 mW               5.91 mW
   of which registers, logic, macros   10.32, 7.00, 16.54    10.27, 6.61, 16.54    10.26, 6.78, 16.54    10.27, 6.78, 16.54
                                       mW                    mW                    mW                    mW
   Shift power, router's extraction    29.70 / 20.98 mW      29.57 / 20.89 mW      29.59 / 20.73 mW      30.08 / 21.25 mW
   (estimate)
   Shift power, sign-off's typical     29.49 / 20.83 mW      29.32 / 20.72 mW      29.34 / 20.56 mW      29.83 / 21.08 mW
   (estimate)
   of which clock network,             not kept              not kept              3.05 / 3.00 mW        3.56 / 3.52 mW
   alternating / random
   Static drop, storm / shift          0.259% / 0.278%       0.258% / 0.278%       0.275% / 0.277%       0.315% / 0.279%
   (estimate)
   Current density, storm / shift      24.0% / 40.6%         23.7% / 40.6%         25.9% / 34.2%         33.3% / 33.9%
   (estimate)
   ==================================  ====================  ====================  ====================  ====================

Against run 46, whose tree was built to the same aim on release 1.4's
placement, setup rises by 0.011 ns, the tree has 89 cells more, and the
storm power rises by 0.25 mW, 0.09 mW of it in the clock network and
0.17 mW in the logic; the cell area grows by 7,150 um2, 6,279 um2 of it
from run 48's to run 50's tree and its repairs on the same placement.
Against run 48, the aim costs 167 tree cells, 0.87 mW in the storm's clock
network and 0.51 and 0.52 mW in the shift windows' (3.05 to 3.56 mW
alternating), which is the whole rise of the shift power (+0.49 and
+0.52 mW), in line with the tree trial's 1.26 mW on every clock net
toggling each cycle.
Against release 1.4 the storm falls by 0.20 mW and the alternating shift
window rises by 0.38 mW, within its target by 0.20 mW. The storm's drop
rises from 0.259% to 0.315% and its worst current density from 24.0% to
33.3% (bars 1.6% and 70%), with the same grid. The storm's worst density
now lies on a short Metal1 rail piece judged at the least width, and its
worst Metal4 strap reads 24.0%, as release 1.4's worst item did; the shift
windows' worst density falls from 40.6% to 33.9%. Every target of release
1.6 is met.


8. Open
=======

* Mutant 96 survives the design's own bench, which the release run counts
  alone; the ring bridge's reset bench catches it, and the design's own
  bench was not given a test for it in this release.
* Sign-off's electrical check does not judge ``set_max_transition
  -clock_path`` on a propagated tree (run 49, version 1.6d), so the clock
  slew limit is held by the project's clock check alone, and
  ``signoff/pending`` keeps its ``tool:`` row.
* The estimate after repair on global routes meets its target in run 50 on
  the worst slack, but 20 of its 43 worst endpoints read more than 0.1 ns
  low and the worst 0.358 ns low, as in run 48, where the target was
  missed. Where the scatter comes from (coupling, the plan's layers or the
  rules) is not shown by these runs.
* The tree builder's aim is a fixed 83.6 ps, its own pace from the
  libraries of this tool version. A change of the libraries or the tool
  that changes that pace would need the setting to follow it; the tree's
  room at slow, which the clock check reports, would then show a loosened
  tree, as it did in run 48.
* The tree still reads the limit beyond the aim: with the limit and the
  same aim it had 33 cells more than without the limit on the same
  placement (section 3.3), which was not traced further.
* How the clock-path limit changes the placer's first timing-driven repair
  (632 um2 less than run 46's) was not traced.
* The cell area (322 um2 under release 1.4's), the step storm (0.20 mW
  under 39.69 mW) and the alternating shift window (0.20 mW under its
  target) leave little room for a later change of this layout.
* Global routing still leaves some short upper-layer wires off the tracks,
  and detailed routing 17.7% of the wire, which sign-off's DRC passes.
* Sign-off's exceptions cover 568 endpoints in runs 48 and 50, against 532
  in run 46, with the same exceptions in the constraints and 31,184 timed
  endpoints against 31,192; the new layout's netlist gives the change,
  which was not traced endpoint by endpoint.

