.. ===========================================================================
.. 26_release_1_7_1.rst    Clock slew, storm power and area, release 1.7.1
.. ===========================================================================

=====================================================================
Runs 61 to 64: clock slew, storm power and placed area, release 1.7.1
=====================================================================

1. Change
=========

Release 1.7's layout (run 59) missed three figures that release 1.6.1 met.
One clock tree pin read 248.4 ps at slow against the 230 ps limit, so
``make check-clock`` and ``make signoff`` failed. The step storm drew
40.00 mW against at most 39.69 mW, and the placed cells took 751,287 um2
against below 746,577 um2. Release 1.7.1 keeps release 1.7's RTL, one
comment aside, and mends all three in the flow, with one new layout from
the RTL that keeps the frozen outline, pins and macro places:

* the ECO stage holds every clock pin to a slew aim on the router's
  extraction (section 2);
* the tree builder aims at 167.2 ps on the registers' clock pins (section 3);
* the ECO stage's repair gives setup slack beyond its margin back for area
  (section 3).

The runs, at 8 threads:

* Run 61 was four layouts of working copies with ``make eco`` or ``make
  final``, each started from the stages of run 59 that its change left
  alone, with sign-off's power, slack, clocks and electrical checks on two
  of them, and sign-off's electrical check on run 59's layout (sections 2
  and 3).
* Run 62 was ``make signoff`` on a clean checkout of commit b8d1e79, with
  ``HOME`` set.
* Run 63 was ``signoff run signoff/ple.toml --record`` on run 62's build in
  a new clean checkout of the same commit, since run 62's checkout, with the
  figures that it recorded, was not kept. It read the same figures.
* Synthesis of the release commit's RTL (commit 6303d12), which changes
  one comment after commit b8d1e79, gave a netlist identical byte for byte
  to run 62's (sha256 8cb5811c...).
* Run 64 was ``signoff run signoff/ple.toml --release`` on a clean checkout
  of commit 6303d12 with run 62's build.

2. Clock slew
=============

The pin over the limit was ``clkbuf_6_2__f_clock_tap_east/A``, an
``sg13g2_buf_8`` in a column between the SRAMs, driven by the
``sg13g2_inv_8`` ``clkbuf_5_0_0_clock_tap_east`` 530 um to the south. Its
slew at slow on the four views of run 59's layout:

.. table:: clkbuf_6_2__f_clock_tap_east/A at slow, run 59

   ==========================================  ========  =================
   View                                        Slew      Net's wire
                                                         capacitance
   ==========================================  ========  =================
   Placement estimate, after the tree          156.7 ps  146.7 fF
   Estimate on global routes (route stage)     139.4 ps  123.3 fF
   Router's extraction, nominal                235.2 ps  145.6 fF
   Sign-off's extraction (x1.12)               248.4 ps  -
   ==========================================  ========  =================

The router drew the net on Metal2 (115 segments) and Metal3 (70), with 67
vias, where the estimates take a mean wire. Only the router's extraction
shows the slew, and the next highest ratio of routed to placed slew over
the 1,684 clock nets was 1.00 against this net's 1.50. Every other tree pin
of run 59 read 184.5 ps or less. The ECO stage's timer listed the pin as its
one slew violation before and after its repair, which leaves clock nets
alone, and the flow went on.

The ECO stage now reads every pin of every clock net after its timing
repair. A pin over 196 ps on the router's extraction (the limit less a
tenth, 207 ps, over the ratio 248.4 / 235.2 = 1.056) has its driver sized
to the strongest cell of its kind, or gets a buffer halfway to the far
pins where that is not enough; the edited cells are legalized with all
others locked, their nets are routed again, and the stage fails if a pin
is still over. Sizing the driver alone up to ``sg13g2_inv_16`` read
194.5 ps on run 59's extraction before rerouting.

On run 59's routed layout (run 61) the stage sized that driver and left no
pin over the aim. With the repair switched off, the stage failed on the same
layout::

    After the repair
      clkbuf_6_2__f_clock_tap_east/A                                  235.2 ps
    eco: 0 clock nets repaired, 1 over the aim after the repair
    Error: eco.tcl, 239 eco: 1 clock nets over the slew aim of 0.196 ns after repair

The tree builder's own limit on its cells was tried first: a limit of
150 ps on all tree slews, set ahead of the builder, gave the same tree on
run 59's placement (1,528 cells, the same latency and skew), and the builder's estimate of this pin
(156.7 ps) would have passed a limit that keeps a tenth of margin anyway.
No setting of the builder was kept.

3. Storm power and placed area
==============================

Run 59's clock network drew 6.21 mW in the storm against release 1.6.1's
5.91 mW, and its placed cells gained 29,400 um2 after placement, 24,052 um2
of it the tree and the rest the repairs after it. The tree had been built
to the builder's own pace, 83.6 ps at the registers' clock pins, so that
its slowest edge kept a tenth of margin under the limit. With the ECO stage
now holding that margin on every clock pin, the aim can rise. Release 1.6's
tree-only trials had put the cost of the pace against 167.2 ps at 167 tree
cells and 0.87 mW in the storm's clock network.

Three layouts of run 61 started from run 59's placement, which none of the
changes moves (721,915 um2 after placement in each):

.. table:: Layouts of run 61 from run 59's placement

   ===============================  =========  =========  =========  ==========
   Figure                           Run 59     Aim 125    Aim 167.2  Aim 167.2,
                                               ps         ps         recovery
   ===============================  =========  =========  =========  ==========
   Tree cells made by the builder   1,528      1,417      1,455      1,455
   Clock nets repaired by the ECO   -          2          1          1
   stage
   Placed standard cell area (um2)  751,287    752,274    746,646    740,620
   Setup, router's extraction,      +0.798     +0.773     +0.772     +0.636
   slow, function mode (ns)
   Step storm power (mW)            40.00      -          39.147     39.069
   ===============================  =========  =========  =========  ==========

At 125 ps the tree shrank by 111 cells, but the route stage's repair added
1,253 fanout buffers against 709 in run 59, and the area rose. At 167.2 ps
the storm met its target by 0.54 mW, and the area missed by 69 um2. Setup
stood at +0.772 ns on the router's extraction where the ECO stage's margin
is 0.5 ns, so the stage's repair now sizes cells down where setup slack is
more than 1% of the period above that margin. It resized 1,159 cells and
rerouted 2,426 nets, and the area fell by 6,026 um2. Sign-off then read
setup +0.519 ns and hold +0.072 ns.

4. Layout and sign-off
======================

Run 62 ended SIGNOFF PASS from the sign-off command, and every project
check of ``make signoff`` passed, the clock check among them. Its final
DEF is the same, byte for byte, as that of run 61's last layout::

    SIGNOFF PASS ple: 30 passed; not applicable: rebuilt, levels, faults, record
    func   slow     tree        9146         -         -       -     190.1  pass
    shift  slow     tree        9143         -         -       -     190.1  pass
    eco: 1 clock nets repaired, 0 over the aim after the repair
    eco_extractions: PASS (setup at least 0.450 ns and hold at least 0.000 ns on sign-off's extraction at each mode and corner)
    estimate_compare: PASS gap -0.007 ns, limit 0.100 ns
    fill_timing_check: PASS, setup and hold with the fill are not negative in either mode at slow and fast
    storm_power_breakdown: PASS, 39.069 mW over 46896 instances against the sign-off's 39.069 mW (-0.000 %)
    shift_power_check: PASS, every window within its target, no macro access and every data, bit-mask and address pin held
    exception_cover: PASS, 10 exceptions, 568 endpoints, 0 faults

The ECO stage sized the east tap's first inverter from ``sg13g2_inv_4`` to
``sg13g2_inv_16`` (213.4 to 95.6 ps on the router's extraction). The
slowest tree edge is now the input of the leaf buffer
``clkbuf_leaf_10__01077_``: 190.1, 149.0 and 121.7 ps at slow, typical and
fast, in both modes, 39.9 ps under the limit at slow. The tree has 1,461
buffers and inverters (291 and 1,170), 73 fewer than run 59's, and the
clock network draws 5.39 mW in the storm against 6.21 mW. The ring clock's
tree arrives at 1.513 to 1.592 ns at slow, against 1.643 to 1.731 ns.

.. table:: Release 1.7.1 against its targets, runs 59, 62 and 64

   ======================================  ========================  ==================  ==================
   Target                                  Bar                       Run 59              Run 62
   ======================================  ========================  ==================  ==================
   Setup slack, slow, function mode        at least +0.45 ns         +0.789 ns           +0.519 ns
   ECO result, sign-off's extraction       +0.45 ns setup, 0 hold    +0.789, +0.069 ns   +0.519, +0.072 ns
   Slow setup with the GDS fill            above 0                   +0.678 ns           +0.324 ns
   Estimate after global routing           within 0.10 ns            -0.030 ns           -0.007 ns
   Placed standard cell area               below 746,577 um2         751,287 um2         740,620 um2
   Step storm power (estimate)             at most 39.69 mW          40.00 mW            39.07 mW
   Scan shift power (estimate)             30.28 and 21.71 mW        29.64, 21.09 mW     29.17, 20.64 mW
   Insertion and skew, slow                3.0 and 0.6 ns            2.60 and 0.41 ns    2.42 and 0.48 ns
   Slowest tree edge, slow                 230 ps                    248.4 ps            190.1 ps
   Static drop, storm                      at most 1.6%              0.332%              0.393%
   Current density, storm and shift        70% of the derated limit  32.1% and 39.5%     44.1% and 39.6%
   Exceptions and excepted endpoints       a reason each, in class   14 and 568          14 and 568
   Mutants, control (release run)          70%                       90.0% (run 60)      90.0% (run 64)
   ======================================  ========================  ==================  ==================

The area recovery spent setup slack: sign-off's +0.519 ns keeps 0.069 ns
above the target, and the slow setup with the GDS fill fell to +0.324 ns.
The storm's worst current density is a Metal1 rail at (282.2, 215.0) um,
beside two inverters of a gated clock's tree and a leaf buffer; it passes
the bar with 25.9 points to spare.

Run 63, the sign-off command with ``--record`` on run 62's build, ended
SIGNOFF PASS, 30 passed, with the same figures as run 62 but the
simulation's run time. Run 64, the run with the release bars on a clean
checkout of commit 6303d12, ended SIGNOFF PASS, 31 passed, record 18 of 18.
Its mutants check counted all mutants at 100.0% and the control mutants at
90.0%, with 94 and 108 as survivors and 102 set aside, as in run 63::

    PASS  mutants      2 of 2 items passed, 1661 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ple: 31 passed; not applicable: rebuilt, levels, faults

Both runs noted that nothing fails under the pending row
``ple:electrical:clock_slew`` in signoff 1.6d. The row stays: no tree pin
of this layout is over the limit, and on run 59's layout, where one was,
the electrical check passed too (section 5).

The landing check (``.ci/run``, with ``env -i`` and an empty home folder)
passed on a clean clone of commit c73b63e, the documents' commit, in about
7 minutes.

5. Open
=======

* The ECO stage's aim of 196 ps rests on one pin's ratio between sign-off's
  slow extraction and the router's (1.056). A clock pin with a larger ratio
  could pass the stage and fail the clock check, which ``make signoff``
  still runs on sign-off's extraction at every mode and corner.
* The area recovery leaves setup at slow 0.069 ns above the target, and the
  setup with the GDS fill at +0.324 ns.
* Mutant 108 still has no proof, and sign-off's verdict on it and on mutant
  102 changes between runs of the same draw (run record of release 1.7,
  section 7).
* The pending list keeps the ``tool:`` row of the electrical check. Run 61
  tried it again on run 59's layout with signoff 1.6d: the electrical check
  passed while a tree pin read 248.4 ps at slow, so the row's reason
  stands.
* No earlier ECO or metal change was needed by the new layout. Release
  1.1's ECO stays in the tree outside the build, and runs at commit
  a1500cc.
