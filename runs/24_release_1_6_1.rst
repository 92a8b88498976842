.. ===========================================================================
.. 24_release_1_6_1.rst    Mutant 96's test, the exceptions' cover, release 1.6.1
.. ===========================================================================

=======================================================================
Runs 52 to 57: mutant 96's test, the exceptions narrowed, release 1.6.1
=======================================================================

1. Change
=========

Release 1.6.1 was to keep release 1.6's RTL, constraints, flow and layout,
and to change the testbench and the documents only:

* a test in the design's own testbench for mutant 96 (the ring node's
  ``read_served`` stuck at 1), which only the ring bridge's reset bench
  caught, so that the release run counts it (section 2);
* the endpoints that each exception covers, listed on run 46's and run
  50's final layouts and compared, since they rose from 532 to 568 with the
  same constraints (section 3);
* the placer's changed first repair traced by placement with and without
  the clock slew limit (section 4);
* a short README, with the make targets moved to the specification.

The comparison found a constraint fault: the four exceptions between the
clocks also covered the scan links between the domains, which their
reasons do not describe. They were narrowed (commit 71cbeca), and the
rebuilt layout equals release 1.6's byte for byte.

The runs, each at 8 threads unless it says otherwise:

* Run 52 rebuilt run 46's layout with ``make final`` on a clean checkout of
  its commit be32307. Its DEF after the tree equals run 46's recorded
  ``4_cts.def`` (MD5 711fab5f), and its final DEF gave run 46's cover.
* Run 53 ran the placement stage on run 50's floorplan with release 1.6's
  constraints and with the two clock slew lines taken out, at 4 threads,
  and then ``make placer-trace`` on the same floorplan (section 4).
* Run 54 was a trial layout with ``make final`` on a clean checkout of
  commit ad7ffa6 with the narrowed constraints, followed by sign-off's
  parasitics, slack, sdc, constrained, exceptions and crossings checks
  alone. Two earlier forms of the narrowed constraints were tried in the
  same folder and dropped (section 3.3).
* Run 55 ran sign-off's design, bench, coverage and mutants checks on the
  working tree with the new testbench phase (section 2).
* Run 56 was ``make signoff`` on a clean checkout of commit 35671a1 with
  ``HOME`` set.
* Run 57 was ``signoff run signoff/ple.toml --release`` in the same
  checkout after run 56.

Run 56 ended SIGNOFF PASS (30 checks passed; rebuilt, levels, faults and
record not applicable) and ``make signoff`` passed with every project check
run and passing, in 112 minutes. Its final DEF equals run 50's byte for
byte. Run 57, the run with the release bars in the same checkout, gave SIGNOFF
PASS (31 passed, record 18 of 18) in 31 minutes, and counted mutant 96 as
caught by the design's own testbench in ``test=ring_reset``, so the control
mutants read 90.0% (18 of 20, bar 70%) where run 51 read 85.0%. Every target of release 1.6 is met with run 50's figures, mutant
96 is caught in the release run, and ``signoff/pending`` keeps only the
``tool:`` row of the electrical check, so release 1.6.1 is commit 35671a1.

2. Testbench
============

2.1 The new phase
-----------------

Sign-off's design check allows the testbench twelve runs, and release 1.6
already has twelve. The test for mutant 96 therefore runs as the last phase
of the ``ring_reset`` run, not as a run of its own. ``design.json`` is
unchanged. The only changed line of the testbench is the end of
``run_ring_reset``, where ``finish_run(4)`` became a call of the new phase
and ``finish_run(6)``. Every other line of the diff against release 1.6
(``runs/24_testbench.diff``, 123 lines) is added, and every other run,
check, assertion and watchdog is as it was.

The phase does what the ring bridge's reset bench does, in the design's own
testbench:

1. A power-on reset 2 ns after a ``clk`` edge, bring-up and sparse
   coefficients, and ``hop_offset`` written to 0x123.
2. One frame, up to its apply tick. A ring read of state word 0 is launched
   29.5 ``clk`` cycles after the apply tick, cut after its address, and
   reaches the core in the commit, which holds it (the commit takes about
   190 cycles).
3. ``ring_rst_n`` low from 37.2 to 51.0 cycles after the apply tick, the
   minimum of 3 ``ring_clk`` cycles (interface specification, section 3).
   The testbench fails if the reset comes before the core could take the
   read.
4. A write of ``hop_offset`` = 0x5A5 whose opcode the node samples at the
   fourth ring edge after the reset ends, the first that it accepts (66.3
   cycles after the apply tick). The write must return done, and the
   testbench fails if the opcode falls outside that edge.
5. A read 8 ring cycles behind the write must be refused, which shows the
   write waiting behind the held read. ``refused_count`` must read 1,
   ``packet_errors`` 0, and ``hop_offset`` the write's data against the
   model, as the interface specification, section 3.2, states.
6. ``control``, ``frame_count`` and all 36 state words against the model
   after one more tick, and exactly one more frame applied. The forces of
   every tick are checked by the scoreboard throughout.

2.2 Results
-----------

Run 55 ran the design and bench checks, then the design, bench, coverage
and mutants checks, on the working tree with the phase in place. Every run
passed, and every run's log equals release 1.6's (run 51) apart from wall
times and paths. In ``ring_reset`` the lines of its first four checks are
unchanged, and the phase adds its timing line and two checks.

.. table:: Testbench runs against release 1.6

   ==============  =========  ======  =====================  ===================
   Run             Release    Checks  Log against run 51     Simulated time
                   1.6.1
   ==============  =========  ======  =====================  ===================
   step_storm      PASS       3       equal                  2 ms
   integrate       PASS       4       equal                  2 ms
   saturation      PASS       4       equal                  5 ms
   base648         PASS       2       equal                  2 ms
   ff_resolution   PASS       1       equal                  2 ms
   core_reset      PASS       6       equal                  464 us
   ring_reset      PASS       6 (4)   first four checks      558 us (319 us)
                                      equal, phase added
   reset_lengths   PASS       3       equal                  4 ms
   backpressure    PASS       5       equal                  1 ms
   sample_window   PASS       5       equal                  558 us
   ring_access     PASS       9       equal                  799 us
   alignment       PASS       5       equal                  630 us
   ==============  =========  ======  =====================  ===================

All runs together simulated in 20.9 s (run 51: 26.5 s, on a busier
machine), under the 40 s that sign-off allows. The mutants check of run 55
caught mutant 96 in ``test=ring_reset``, with the draw unchanged (every
mutant's number, draw and change equal run 51's) and coverage at 98.8% of
lines and 92.1% of branches. The ``ring_reset`` run alone, from the
mutants check's own script with ``+signoff_mutant=96``, fails with::

    [428995000] %Error: ple_tb.sv:147: Assertion failed in ple_tb.fail: cycle 49338: hop_offset written right after the ring reset (space 1 address 3) reads 0000000000000000, expected 00000000000005a5

and ends ``BENCH PASS`` without it. Mutants 6, 12, 101 and 112 survive as
before, and ``make check-mutant-proofs`` proved all nine proofs again. The
clock gate check's run of ``ring_reset`` passed with its 54 gates.

Run 56's mutants check and run 57's, with the release bars, gave the same
verdicts as run 55: mutant 96 caught in ``test=ring_reset``, 93.3% of all
mutants and 90.0% of the control mutants, by the design's own testbench
alone in run 57.

The phase sets its read and reset at fixed times from the apply tick. Its
read must still be held when the write arrives, which rests on this RTL's
commit of about 190 cycles where the interface specification bounds it at
250. A shorter commit would fail the refused-read check loudly, not pass it
wrongly. With the clock period swept from 8.60 to 9.00 ns on a scratch
build, the design passed and mutant 96 was caught at every value. Since an
error ends the simulation, a failure in an earlier phase of ``ring_reset``
ends the run before this phase.

3. Exceptions
=============

3.1 Cover of runs 46 and 50
---------------------------

``make check-exception-cover`` lists, for every function mode exception,
the endpoints of the paths that it covers on a final layout, with the
timer resolving its objects in that netlist (``scripts/exception_cover.tcl``).
With release 1.6's constraints on both layouts it gives the table below.
The shift mode constraints hold no exception on paths.

.. table:: Cover of release 1.6's exceptions, runs 46 (run 52's rebuild) and 50

   ====  ==================================  ======  ======  =====  =======  =========
   Line  Exception                           Run 46  Run 50  Added  Dropped  Data
                                                                             inputs
   ====  ==================================  ======  ======  =====  =======  =========
   42    ``set_max_delay``, clk to ring_clk  128     137     32     23       85 and 85
   46    ``set_max_delay``, ring_clk to clk  128     137     29     20       85 and 85
   50    ``set_false_path -hold``, clk to    128     137     32     23       85 and 85
         ring_clk
   53    ``set_false_path -hold``, ring_clk  128     137     29     20       85 and 85
         to clk
   126   ``set_max_delay`` from the resets   10      10      0      0        -
   131   ``set_false_path -hold`` from the   10      10      0      0        -
         resets
   ====  ==================================  ======  ======  =====  =======  =========

The counts equal the sign-off command's (532 and 568 summed). Every endpoint
that run 50 adds or drops is a scan input (``SCD``) of a scan flop whose
scan predecessor lies in the other domain: 32 added and 23 dropped from
``clk`` into the ring domain, all in the ring node but one of the bridge's
synchronizers, and 29 added and 20 dropped from the ring domain into
``clk``, in the sequencer, the bridge, the lanes, the receiver and the PD
pipeline. ``runs/24_exception_cover_46_50.tsv`` (generated by
``scripts/exception_cover_compare.py``) names every one with its exception
and its startpoint, the predecessor's output. The 85 data inputs covered
each way are the same in both runs, and so are the ten reset
synchronizer clears.

The netlist change behind them is the scan stitching. The chains are
stitched by location after placement (specification, section 6), and run
50's placement differs from run 46's from the placer's first repair on
(section 4). Its chains cross between the domains 52 times each way where
run 46's crossed 43 times. No gate clone, repair buffer or tree cell is an
endpoint of any exception.

3.2 The fault
-------------

Lines 42 to 53 were given from clock to clock. Their reasons say that every
path between the clocks ends on a synchronizer's first stage or on data that
a synchronized toggle qualifies. A scan link is neither: in function mode
``scan_en`` holds the flop on its data input, so the link carries no data
at all. The four exceptions therefore covered 52 endpoints each that their
reasons do not describe, and their cover moved with the placement.

3.3 Narrowed constraints
------------------------

The four functional exceptions now name the data inputs (``D``) of the
capturing domain's registers, and four new exceptions with a reason of their
own bound the scan links (``SCD``) the same way: one core period with
``-ignore_clock_latency`` and no hold check. Every path keeps the bound
that it had. The domains are taken from the timer's registers of each clock,
with the ring domain's taken out of ``clk``'s, since the timer finds them
behind the ring clock mux whatever ``test_mode`` holds. Synthesis reads
the constraints before the scan flops exist, and there the four functional
exceptions stay clock to clock, which then covers functional crossings
alone.

Two forms were tried before this one and dropped:

* ``-through`` the data inputs and the scan inputs, between the two clocks.
  Synthesis, which resolves pin names on its own netlist, gave another
  netlist (36,236 cells against 36,193), and with the clock-to-clock form
  kept for synthesis the placement still differed from the second repair
  on. The open timer's ECO extraction runs had not finished after 36
  minutes, against about one minute before.
* The pin lists with the section in its old place, ahead of the port
  budgets. Sign-off's procedure that measures the mean clock arrival for
  the port budgets then took 82 s to read the constraints, against 10 s,
  so the section now follows the port budgets.

With the form that was kept, run 54 rebuilt every file of the layout equal
to run 50's, the synthesized netlist and the DEFs of every stage to the
final one (MD5 7540877463c8ba74342ead3912d32cec), and the ECO stage's
extraction report equal. Sign-off's parasitics, slack, sdc, constrained,
exceptions and crossings checks passed on it, with 14 exceptions, none
without a reason, none matching no path and no blanket, and 568 excepted
endpoints. The timer warns once a run that it finds no common period of
the two clocks, which the clock-to-clock form did not draw; the timed paths
and their slacks are the same.

3.4 The cover check
-------------------

``make check-exception-cover`` reads a table of the endpoint class that
each exception's reason describes (``constraints/exception_endpoints.tsv``)
and fails where an exception covers an endpoint outside it, or where the
constraints hold another number of exceptions. It joins ``make signoff``.
``make check-exception-cover-cases`` runs it on release 1.6's constraints
(commit 01c1d44) and passes only if it fails there on the scan links::

    FAULT: exception 1 at line 42 covers 52 endpoints outside */D (functional crossing from clk into the ring domain)
    exception_cover: FAIL, 6 exceptions, 568 endpoints, 8 faults

The specification, section 11.5, lists every exception with its reason and
cover, and the integration notes, section 5.4, give the same for the chip.

4. Placer trace
===============

Run 53 placed run 50's floorplan, which equals run 46's byte for byte, with
the placement stage's own script, once with release 1.6's constraints and
once with the two ``set_max_transition -clock_path`` lines taken out. The
first gave run 50's ``3_place.def`` and the second run 46's, byte for byte
(MD5 b3ba1b1e and 3dd2f82b), so the two lines alone account for the whole
difference. The two logs are equal up to the placer's first timing-driven
repair, at an overflow of 0.32:

.. table:: Placement with and without the clock slew limit

   ====================================  ===============  ==================
   Figure                                With the limit   Without the limit
                                         (run 50)         (run 46)
   ====================================  ===============  ==================
   First timing-driven repair            66,688 um2       67,320 um2
   Second timing-driven repair           -4,447 um2       -3,756 um2
   Placed cell area after placement      692,742 um2      694,064 um2
   Repair buffers after placement        842              872
   Slew violations found by the repair   59               71
   ====================================  ===============  ==================

``make placer-trace`` then separated the steps on the same floorplan:

* A placement that reads no constraint, up to the same overflow, then the
  repair as the stages call it: the slew and capacitance violators before
  and after the repair, the worst slack, the TNS and the 300 worst
  endpoints are equal with and without the limit. The repaired netlist is
  the same cell for cell, but two buffers of the repair tree on the ring
  domain's reset net (``_02532_``, ``test_mode`` or the ring reset
  synchronizer's second stage, 233 loads), ``load_slew6856`` and
  ``load_slew6857``, are placed 0.75 um apart in y. A repair with 20%
  slew and capacitance margins after it adds no other difference.
* The timing-driven placement with no repair kept
  (``-keep_resize_below_overflow 0``): every cell's place is equal with and
  without the limit.

So the limit reaches the placement only through the repair that the placer
keeps, and the only difference found in a repair is where it puts two
buffers of the ring domain's reset tree, whose registers ``ring_clk``
clocks. The ideal clocks' slews are 0 before the tree, so no pin is near
the 230 ps limit, and no timing figure changes. Why the limit moves those
two buffers, and whether that is what the placer's own repair diverges on,
was not shown, since the placer's repair is not visible from outside it.

5. Sign-off
===========

Run 56 rebuilt every stage from the RTL on a clean checkout, and every file
of the layout equals run 50's: the synthesized netlist, the DEFs of every
stage, the final netlist and SPEF, and the GDS apart from the time stamps
in its library and structure headers. The hand-off views equal run 50's but
for those time stamps, the SPEF files' date line and the two function mode
SDC files, which now list the exceptions' pins (1,817,964 and 1,815,242
bytes at slow and fast, against 105,371 and 102,649). The project checks'
reports equal run 50's, among them the ECO extractions, the clock check at
every mode and corner, the shift power check, the storm breakdown, current
density and the trunk. The sign-off command's figures are run 50's but for
the count of exceptions, 14 against 10, which run 56 recorded in
``runs/signoff.csv``.

.. table:: Release 1.6.1 against its targets, runs 56 and 57

   ======================================  ========================  ==========================
   Target (specification, section 19)      Bar                       Run 56
   ======================================  ========================  ==========================
   Setup slack, slow, function mode        at least +0.45 ns         +0.987 ns
   ECO result, sign-off's extraction       +0.45 ns setup, 0 hold    +0.987 ns, +0.061 ns
   Slow setup with the GDS fill            above 0                   +0.854 ns
   Estimate after global routing           within 0.10 ns            +0.005 ns
   Placed standard cell area               below 746,577 um2         746,255 um2
   Step storm power (estimate)             at most 39.69 mW          39.49 mW
   Scan shift power (estimate)             30.28 and 21.71 mW        30.08 and 21.25 mW
   Insertion and skew                      3.0 and 0.6 ns            2.28 and 0.38 ns
   Slowest tree edge, slow                 230 ps                    169.4 ps
   Exceptions and excepted endpoints       a reason each, in class   14 and 568, cover passes
   Mutants, control (release run)          70%                       90.0% (run 57)
   ======================================  ========================  ==========================

Lines from the two runs' logs and run 56's cover report::

    SIGNOFF PASS ple: 30 passed; not applicable: rebuilt, levels, faults, record
    check-exception-cover-cases: PASS, the check fails on the constraints of 01c1d44 at the scan links
    exception_cover: PASS, 10 exceptions, 568 endpoints, 0 faults
    storm_power_breakdown: PASS, 39.493 mW over 46620 instances against the sign-off's 39.493 mW (-0.000 %)
    shift_power_check: PASS, every window within its target, no macro access and every data, bit-mask and address pin held
    gate_check: PASS, 54 gates held over 13 runs, 130078822 closed edges checked
    PASS  mutants      2 of 2 items passed, 1159 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ple: 31 passed; not applicable: rebuilt, levels, faults

The clock gate check counts 13 runs, the twelve of the testbench and the
ring bridge's reset bench, and checks more closed edges than before
because ``ring_reset`` runs longer.

The landing check on a clean clone of the documents' commit then failed in
its early sign-off run, which judged the constraints on the placed layout
before scan stitching: the four scan link exceptions match no path there,
and sign-off's exceptions check fails an exception that matches no path in
any mode. CI's early run now judges the stitched placement, where every
exception matches paths (commit 089fd7b). The Makefile is no
input of the layout's stages, so ``make signoff`` builds the same layout at
that commit as at 35671a1. An early run on run 56's ``3_scan.def`` passed
the constrained, exceptions and sdc checks.

Both runs noted that nothing fails under the pending row
``ple:electrical:clock_slew``, as in runs 50 and 51. Run 49's finding still
stands for signoff 1.6d, the version that ran, so the row stays: with the
limit below the tree's slowest edge the electrical check lists no tree pin
over it, where the clock check does.

6. Open
=======

* The pending list keeps the ``tool:`` row of the electrical check, so the
  empty pending list that release 1.6 asked for is still not reached.
* The test for mutant 96 is a phase of ``ring_reset`` and not a run of its
  own, because sign-off allows twelve runs; the plan asked for a new run.
  The phase rests on this RTL's commit length (section 2.2).
* How the clock slew limit enters the placer's kept repair was traced only
  to two buffers of the ring domain's reset tree, and not shown to be the
  cause (section 4).
* The scan links' count under exceptions 5 to 8 changes with each layout, so
  the record of excepted endpoints can move without a change of the
  constraints. The functional counts stay.
* Commit 35671a1 alone fails the landing check's early run (section 5); the
  commit that lands moves that run to the stitched placement.
* The open timer warns that it finds no common period of the two clocks
  since the exceptions became pin lists. The warning changes no path.
* The estimate's scatter (release 1.6's record, section 5), the tree's cells
  beyond its aim and the tight margins on area, storm and shift power are
  as in release 1.6. No work was done on them.
