.. ===========================================================================
.. release_notes.rst    Release notes of the position-loop engine
.. ===========================================================================

==============
Release notes
==============

Each release names its commit, the runs that built and judged it, and its
run record in ``runs/``. A run is ``make signoff`` on a clean checkout of
the commit unless it says otherwise, and the run with the release bars is
``signoff run signoff/ple.toml --release`` after it. ``runs/README.rst``
lists every run, and ``runs/signoff.csv`` holds the figures that the
recorded runs gave.

Release 1.0
===========

Release 1.0 is commit 7119ced. Its figures are those of run 20, a
``make signoff`` on a clean checkout of that commit, which gave
``SIGNOFF PASS``, and the run with the release bars (run 21) passed. Its
record is ``runs/15_release_1_0.rst``.

Release 1.0.1
=============

Release 1.0.1 is commit 021be6a. It keeps the RTL and the routed layout of
release 1.0, counts the SRAMs' access energy in the supply figures, clears
every pin of the LEF abstract, adds fill to the GDS and runs the kit's
density rules. Its figures are those of run 22, and ``runs/signoff.csv``
holds the figures that the run recorded. The run with the release bars
(run 23) failed only on the pending TM2.c row, as a release run allows
nothing open, so release 1.0.1 is made with that row open. The record, with
the list of views and their sizes, is ``runs/16_release_1_0_1.rst``. Run 25
rebuilt it with the same figures.

Release 1.1
===========

Release 1.1 is commit dc3e7b8. It is release 1.0.1 with every SRAM enable
held inactive while ``scan_en`` is high, made as an ECO on release 1.0.1's
routed database: at that commit the RTL change and the scan bench's checks are patches in
``eco/``, and ``flow/eco1.tcl`` adds 32 hold gates beside the macros' enable
pins and reroutes only the touched nets, with no start cell moved. Its
figures are those of run 25, recorded in ``runs/signoff.csv`` under
``ple-eco1``. The run with the release bars (run 26) failed only on the
pending TM2.c row, as for release 1.0.1. The record, with the gates, the
rerouted nets, slack and power before and after, is
``runs/17_release_1_1.rst``.

Release 1.1.1
=============

Release 1.1.1 is commit a1500cc. It keeps the RTL, netlists and layouts of
releases 1.0.1 and 1.1, and changes only how they are judged. DRC runs
without the kit's density rules, which belong to the chip's check of the
assembled die, so the two TM2.c rows left the pending list. The scan shift
analysis prices every clock edge of a macro once, for the state of its
enables, where it had added the counted accesses to the views' own clock pin
figure, and it breaks each macro's power down by pin and condition. The
step storm's power is broken down by group, unit and instance. ``make
signoff`` on a clean checkout (run 27) ended SIGNOFF PASS for both
configurations, with every project check passing but ``eco1-shift-power``,
whose miss stands in ``signoff/pending``. The runs with the release bars
gave SIGNOFF PASS for release 1.0.1 (run 28) and for release 1.1
(run 29). The record, with both breakdowns, is
``runs/18_release_1_1_1.rst``. Later commits change only documents and
records.

Release 1.2
===========

Release 1.2 is commit 3e522f7. It gates the core clock by register group and
holds every macro input in scan shift, and it is rebuilt from the RTL inside
release 1.1's outline and pins, which the frozen check holds. Release 1.1's
ECO build left the tree with this release: release 1.1.1 is rebuilt by
``make signoff`` on a checkout of commit a1500cc. ``make signoff`` on a
clean checkout of commit 3e522f7 (run 34) ended SIGNOFF PASS, with every
project check passing but the scan shift power, and the run with the release
bars (run 35) passed. The record, with the gate table, the shift budget, both
power comparisons and the worst paths, is ``runs/19_release_1_2.rst``.
Later commits add the proofs that three surviving mutants cannot change the
ports (run 36), separate the shift power check from its analysis, so that
its miss no longer stops the hand-off's storm drop and current density
reports and the trial top (written on run 34's build by commit b0d5f58 in run
37), and bring the documents and records up to date. ``make signoff`` on
commit 094e236 (run 38) repeated run 34's layout and verdict and ran every
check to the end.

Release 1.3
===========

Release 1.3 is commit 1355771. It holds each lane's multiplier operands at 0
in scan shift and splits every spread clock gate into clones placed among
its registers, rebuilt from the RTL inside release 1.1's outline, pins and
macro places, which the frozen check holds. Its hand-off views are extracted
and constrained as sign-off does, and a proof now covers mutant 112.
``make signoff`` on a clean checkout of commit 1355771 (run 41) ended
SIGNOFF PASS with every project check passing and the pending list empty,
and the run with the release bars (run 42) passed. Run 39 (commit 8ff0769)
gave SIGNOFF PASS on the first layout with clones and holds, and run 40
(commit f358620) failed the electrical check on the clones' test enable
net, which commit 1355771 mends. The record, with the breakdown, the sizing,
the clone report, the chosen holds, both power comparisons and the worst
paths, is ``runs/20_release_1_3.rst``.

Release 1.4
===========

Release 1.4 is commit 40d0432. It keeps release 1.3's RTL and is laid out
again from it, with every stage's wire values fitted to sign-off's
extraction and the technology LEF's cut resistances, a setup margin of
0.5 ns in every timing repair, and the ECO stage's result timed on its own
extraction and on sign-off's. The clock, trunk and shift power checks read
sign-off's extraction, and the final netlist is also proved against release
1.3's RTL. ``make signoff`` on a clean checkout of commit 40d0432 (run 44)
ended SIGNOFF PASS with every project check passing and the pending list
empty, and the run with the release bars (run 45) passed. Run 43 (commit
9f02df9) gave the same layout and SIGNOFF PASS, but the hand-off abstract
check summed a pin's per-layer antenna areas and failed, which commit
40d0432 mends. The record, with the attribution of release 1.3's setup loss,
the table of wire values, the trials, the ECO stage's two extractions and
the worst paths, is ``runs/21_release_1_4.rst``.

Release 1.5 (not made)
======================

Release 1.5 was not made. It was to keep release 1.4's RTL, interface,
macro places, grid, trunk and margins, and to hold each lane's logic in its
tile by placement regions: the bank-side logic in the column between the
lane's banks, and the operand holds, the multiplier and the product and
accumulator registers in a block in the channel under the column. The
regions were built as a trial (``LANE_REGIONS=1``, ``make lane-trial``), and
``scripts/check_lanes.py`` checked them from instance names and nets; both
left the flow with release 1.6, and a checkout of commit ac9fd3b rebuilds
them. They
hold what they should (the multiplier cones shrink from 574 to 1,100 um
wide to about 320 by 128.5 um), but every trial overflowed at global
routing, with 19 to 50% of the die over capacity against 0.2% for release
1.4, and most trials lost setup at placement or the tree. The overflow lies
in vertical routing along the lower columns and over the banks beside
them: the fenced columns push the logic that the lanes share, and the
repair trees that join it to them, into long vertical nets, and the blocks
take 350 um of every tile's 463 um of channel. The table below gives the
trials that reached global routing.

.. table:: Lane region trials (runs/22_release_1_5_trials.rst)

   =====  ==========================================  =======  =======  ===========  =========
   Trial  Change from the one before                  Place    Tree     Wire length  Die over
                                                      setup    setup                 capacity
   =====  ==========================================  =======  =======  ===========  =========
   1.4    release 1.4, no regions (run 44)            +0.195   +0.976   4.66 m       0.2%
   E1     column at the top, result in the block      -1.075   -1.195   6.18 m       29.6%
   E6     operand control in, results out, adjusted   -0.357   +0.048   6.97 m       37.8%
   E7     results in, broadcast buffers               +0.181   +0.230   6.24 m       28.9%
   E9     E7 with the column region at the bottom     -1.883   -6.656   6.09 m       18.8%
   E10    E7 with the whole column                    -1.598   -0.180   7.84 m       38.6%
   E11    E7 with shared lane outputs in the groups   -1.349   +0.512   6.23 m       27.7%
   =====  ==========================================  =======  =======  ===========  =========

.. image:: images/ple_lanes_trial.png
   :width: 800
   :alt: Trial E7 at the tree stage: fenced columns in blue, blocks in red, the global route's overflowing gcell edges in magenta

The picture shows trial E7 at the tree stage, drawn by
``scripts/lane_picture.py`` of commit ac9fd3b (the script left the flow
with the region option), with the first global route's overflowing
gcell edges in magenta. The route stage's estimate was traced and fixed on
the way (``make estimate-compare``), and run 46 signed off release 1.4's
design with it. Release 1.4 stays the current release. The record, with the
estimate's trace, the 20 worst endpoints before and after, the region
table, the trials, their cause and run 46 against release 1.4, is
``runs/22_release_1_5_trials.rst``.

Release 1.6
===========

Release 1.6 is commit 01c1d44. It keeps release 1.4's RTL (release 1.3's),
interface, macro places, grid, trunk, gate clones, operand holds,
parasitics table and repair margins, and is laid out by the current flow
with a clock slew limit of 230 ps in both modes' constraints, derived from
the slow corner's libraries. The region option of release 1.5's trials left
the flow first (commit d8d6a84), and the synthesized netlist and the DEFs
through the tree were shown byte-identical to run 46's. ``make
estimate-compare`` joined ``make signoff``, and the clock check now fails
where a tree pin's clock has no limit, reads the limits back edge by edge
and compares them with the derived value. The limit had also become the
tree builder's aim, which loosened run 48's tree to 5% of room at slow, so
the flow now gives the builder its own pace as the aim (commits 05c301d
and 01c1d44). ``make signoff`` on a clean checkout of commit 01c1d44 (run 50) ended
SIGNOFF PASS with every project check passing, and the run with the release
bars (run 51) passed. The pending list keeps one row with a ``tool:``
reason, since sign-off's electrical check does not judge the clock slew
limit on a propagated tree; the project's clock check stands in. Run 48
(commit 3a324e0), the first layout with the limit, failed the estimate's
check and showed the loosened tree. The record, with the removal, the limit's
derivation, the tree trials, the clock check's worst pins, the estimate's
miss in run 48 and the comparison with release 1.4 and run 46, is
``runs/23_release_1_6.rst``.

Release 1.6.1
=============

Release 1.6.1 is commit 35671a1. It keeps release 1.6's RTL, flow and
layout, and its final DEF equals run 50's byte for byte. The testbench's
``ring_reset`` run ends with a new phase, a ring reset while a state memory
read is held behind the commit and a register write in the first ring cycle
after it, which catches mutant 96 in the testbench that a release counts;
it is a phase and not a run of its own because sign-off's design check
allows twelve runs. The endpoints of every exception were listed on run 46's
and run 50's layouts, and the 36 that run 50 added were scan links between
the clock domains, which the four clock-to-clock exceptions covered without
their reasons describing them. Those exceptions now name the data inputs,
the scan links have exceptions of their own with the same bound (commit
71cbeca), and ``make check-exception-cover`` holds every exception's cover
to its reason. The placer's changed first repair was traced to the repair
that the placer keeps. ``make signoff`` on a clean checkout of commit
35671a1 (run 56) ended SIGNOFF PASS with every project check passing, and
the run with the release bars (run 57) passed with the control mutants at
90.0%. The pending list keeps the ``tool:`` row of the electrical check.
The landing check's early sign-off run moved after the release commit from
the placed layout to the stitched one, where the scan link exceptions match
paths; the Makefile is no input of the layout. The record is ``runs/24_release_1_6_1.rst``.

Release 1.7
===========

Release 1.7 is commit b36539d. It mends five faults of release 1.6.1 and is
laid out again from its RTL, keeping the frozen outline, pins and macro
places. The receiver records the older of two full frames at every
completed frame, so the older starts first. The sequencer numbers every
count 0 of the tick counter, ticked or not, gives index 1 to the first
count 0 of a node that loaded its count after the shared one, and can start
a product at a count 0 without a tick, so nodes that took the same
alignment apply each frame at the same tick but in the two cases that the
interface specification names. A read addressed to 255 acts on no node.
Each half of the ring bridge takes only its own domain's reset and sees the
other's as a synchronized level, the core runs an access only if its
request is unchanged a cycle after the load, and the refusal crosses
through a ring register; the bridge's crossing takes one clk cycle more.
The timing check with the GDS fill fails on a negative slack. The
testbench has four new phases, ``make check-bridge-crossing`` and ``make
check-fill-timing-cases`` join ``make signoff``, and a new mutant proof
covers the surviving mutant of the bridge. The proofs against the RTL of
releases 1.1 to 1.3 no longer apply and are not run. ``make signoff`` on a
clean checkout of commit b36539d (run 59) gave SIGNOFF PASS from the
sign-off command, and every project check passed but the clock check, which
finds one tree pin over the clock slew limit (248.4 ps against 230 ps at
slow). The step storm power (40.00 mW against 39.69 mW) and the placed cell
area (751,287 um2 against below 746,577 um2) miss their targets. These
three stand in the pending list beside the ``tool:`` row, so release 1.7 is
not signed off. The run with the release bars (run 60) passed, with the control mutants at 90.0%. The record is ``runs/25_release_1_7.rst``.

Release 1.7.1
=============

Release 1.7.1 is commit 6303d12. It keeps release 1.7's RTL, with
one comment corrected, and its placement, and makes the clock tree, the
repairs after it and the routing again with two changes to the flow. The
ECO stage reads every clock tree pin on the router's extraction after its
timing repair and holds it to 196 ps, sizing the driver up or adding a
buffer, and fails on a pin left over. The tree builder aims at 167.2 ps at
the registers' clock pins, and the ECO stage's repair gives setup slack
beyond its margin back for area. ``make signoff`` on a clean checkout of
commit b8d1e79 (run 62) gave SIGNOFF PASS from the sign-off command, and
every project check passed, the clock check among them: the slowest tree
edge reads 190.1 ps at slow against 230 ps, the step storm draws 39.07 mW
against at most 39.69 mW, and the placed cells take 740,620 um2 against
below 746,577 um2. Setup at slow is +0.519 ns and hold at fast +0.072 ns.
The pending list holds only the ``tool:`` row of the electrical check.
The release commit adds one corrected RTL comment, a specification
sentence, the record and the pending list to commit b8d1e79, and synthesis
of its RTL gives run 62's netlist byte for byte.
Run 63 recorded the figures again from run 62's build, and the run with
the release bars (run 64) passed, with the control mutants at 90.0%.
The record is
``runs/26_release_1_7_1.rst``.
