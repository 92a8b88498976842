.. ===========================================================================
.. 25_release_1_7.rst    Five faults of release 1.6.1 mended, release 1.7
.. ===========================================================================

===================================================================
Runs 58 to 60: frame order, tick index, reads to 255, bridge resets
===================================================================

1. Change
=========

Tests of release 1.6.1 at its ports at 4, 6 and 12 lanes, and a reading of
its bridge, constraints and sign-off scripts, found five faults. Release
1.7 mends all of them in one new layout from the RTL, which keeps the
frozen outline, pins and macro places:

* the younger of two full frames could start first (section 2);
* one broadcast alignment could leave nodes applying every frame a tick
  apart (section 3);
* a node numbered 255 answered reads addressed to 255 (section 4);
* each reset's assertion reached the other clock domain's logic without a
  synchronizer (section 5);
* the timing check with the GDS fill could not fail (section 6).

Each fault has a test or check that fails on release 1.6.1 and passes on
release 1.7. The runs, at 8 threads:

* Run 58 was four layouts of the working tree with ``make final`` while the
  mends were made, each judged by sign-off's checks short of power, IR,
  DRC and LVS, and the project's own checks one by one (sections 5 and 8).
* Run 59 was ``make signoff`` on a clean checkout of commit b36539d, with
  ``HOME`` set.
* Run 60 was ``signoff run signoff/ple.toml --release`` after it.

2. Frame order
==============

The receiver recorded which of two full buffers was older in
``full_first`` only when a frame completed while the other buffer was not
full. The failing order: f0 in A and f1 in B are full before tick
``T_s``, the product starts on f0, an alignment stretches the tick so that
f0's apply tick has an index where no product starts, the commit frees A,
and f2 fills A at once. At the next eligible tick A and B are full, and
``full_first`` still named A, so the product ran on f2. In steady
streaming the apply tick is eligible and f1 starts before f2 completes,
which is why no earlier run met the case.

The receiver now records the order at every completed frame: the other
buffer, when full, is the older (commit 4a05fc9). The testbench phase
``frame_order`` of run ``alignment`` builds the case and reads the staged
row results (state words 36 and 37) after f1's product and before its apply
tick. On release 1.6.1 they held f2's rows::

    staged rows 0 and 1 read 00000000001fbc01, the older frame gives 00000000ffeb537f

3. Tick index across an alignment
=================================

``tick_index`` advanced only at ticks, so product eligibility counted ticks
since the alignment. Of two nodes that reach the new count 0 together, one
whose previous tick was 1,500 cycles before the write ticks there, and one
whose previous tick was 200 cycles before passes it without a tick, as the
tick in progress is never cut short. The second counted one fewer from
then on, and at 4 and 6 lanes applied every frame a tick later until the
next alignment. The same split happened on an aligned ring when an old
tick fell within the load window of the 19 nodes.

The sequencer now (commit b71b7f4):

* numbers every count 0 after the clear's first cycle, ticked or not, so
  nodes that took the same alignment share their eligible count 0s;
* gives the first count 0 index 1 where the loaded sum of ``align`` and
  ``hop_offset`` exceeds 2,300, because that node loaded its count after the
  count 0 that the other nodes share;
* starts a product at a count 0 without a tick when no earlier results wait
  to apply, so the frame that waits at the first count 0 after the
  alignment starts there on every node;
* restarts its count of cycles since the tick at such a start, so that a
  product still ends before its ``PT``-th tick when another alignment
  follows. Without the restart, the product bound proof of the mutant
  proofs fails by induction: a second alignment during a product started
  off a tick could bring its second tick before its end;
* loads the alignment one stage earlier, which keeps the load at 6 to 8 clk
  cycles after the ring edge now that the bridge takes one cycle more.

The interface specification, section 5.2, names the two cases in which
nodes that took the same alignment can still apply a frame apart: results
still waiting to apply at a count 0 without a tick, and a node that loads
after the first shared count 0. The host avoids the second by its choice of
the align value (integration notes, section 8).

The testbench phases ``two_nodes`` and ``late_load`` of run ``alignment``
build the field case, the two nodes run one after the other, and a late
load against an alignment of the same phase without wrap. On release
1.6.1::

    node Y: frames apply 6900 and 16100 cycles after the new count 0      (X: 4600 and 13800)
    align 1600 with hop_offset 1100: the frame applies 4600 cycles after the new count 0, expected 6900

4. Reads addressed to 255
=========================

The node set ``addressed`` when the node byte equalled its number, before
it checked for 255, so a node enumerated as 255 answered reads addressed
to 255. Node 255 now addresses every node for a write and none for a read
(commit 188e217). The phase ``read_to_all`` of run ``ring_access``
enumerates the node as 255 and sends the four reads of the field report.
On release 1.6.1::

    a read of ring-local register 1 addressed to 255 came back with 9 bytes changed, status 101

5. Reset crossings in the bridge
================================

5.1 Fault and mend
------------------

Both halves' reset synchronizers were cleared by ``rst_n & ring_rst_n``, so
each reset changed, between the other domain's edges, nets that the other
domain samples and that its own reset does not clear: after a core reset
the ring side's synchronizer outputs and the held refusal and read data,
after a ring reset the core half's ``start``. Neither shows in a
simulation without delays, as both are races at the reset's assertion.

Each half now takes only its own domain's reset (commit d9a4946):

* The core half sees the ring half's reset as a level through its own
  two-stage synchronizer, beside the request toggle. While it is not armed
  (settling, or the ring down), both toggles copy the request toggle.
* The core runs an access one cycle after loading its request, and only if
  the ring is still up and the fields still equal what it loaded. A ring
  reset clears the fields at an arbitrary point of the core cycle; a load
  that met the change gives a mismatch, and one that came after it gives
  space 0, which never crosses.
* The ring half copies the refusal into a register while the synchronized
  acknowledge differs from the request, so the node takes a value that has
  stood for a ring cycle.
* An acknowledge that meets a request at the edge that sends it comes only
  from a core reset, and ends refused.
* The read data register has no reset.

5.2 The check
-------------

``make check-bridge-crossing`` (commit 2d23a2d) simulates the ring node and
the bridge under traffic with 300 core, 300 ring and 100 joint resets,
half at the minimum length, most a few picoseconds after a launch. Every
net that a domain takes from the bridge may change only at its own edge or
in its own reset, and every access's outcome is checked. On release
1.6.1's RTL::

    ring_ack_toggle      144     0    17
    ring_ack_refused     183     0    23
    ring_ack_rdata       217     0    30
    ring_bridge_ready    298     0    44
    start                  0    18     4
    bridge_crossing: FAIL, 978 crossing violations, 0 outcome errors

The check also found two faults in the mend's first forms, each fixed
before the layout of run 59:

* Without the space 0 rule, a ring reset in the cycle of a start let the
  core load the cleared fields, compare them one cycle later with the same
  zeros and run a read of space 0 that no node had sent: 11 to 22 such
  accesses over six seeds.
* With the refusal copy held while the toggles agree, an acknowledge that a
  core reset brought to the request at the edge of a launch completed the
  access with an old refusal: 6 accesses done that the core never
  answered, and one read with another access's data, on seed 1.

With the mend, seeds 1 to 9 pass with no violation and no outcome error.

5.3 Sign-off's crossing check
-----------------------------

Run 58's first layout took the refusal into the ring register at every ring
edge, and sign-off's crossings check failed it::

    fail qualified/u_ring_bridge.rdata_hold: u_ring_bridge.refused_ring takes u_ring_bridge.refused_hold with no select, enable or clock gate that follows from a listed synchroniser out of clk

The copy now loads only while the synchronized acknowledge differs from
the request, which is an enable that follows from a listed synchronizer,
and the check passed on the last layout of run 58 and in run 59. The
configuration's crossing entries give the new reasons, and the ring half's
reset is a listed synchronizer source.

6. Fill timing check
====================

``make fill-timing`` wrote the worst setup and hold slack of both modes
with and without the GDS fill, and its rule only tested that the report was
not empty. A judge now fails on a negative slack with the fill in either
mode at either corner, and on a missing, unparsed or inconsistent row
(commit e9eddfe). ``make check-fill-timing-cases`` shows it rejecting a
negative setup and a negative hold with the fill and a missing row::

    FAIL slow func setup: -0.042 ns with the fill, 0.052 ns without
    FAIL fast shift hold: -0.002 ns with the fill, 0.002 ns without
    ERROR no row for slow shift hold
    check-fill-timing-cases: PASS, the judge fails on a negative setup and hold slack with the fill and on a missing row

7. Mutants and proofs
=====================

The RTL change gives a new draw. Mutant 94, the core half's held refusal
set while the half is not armed when the toggles agree instead of when they
differ, survives every bench. It changes the refusal only while the node
has no access outstanding, and ``ple_bridge_refusal`` proves that the
refusal the node takes at every completion equals the original's. Two more
mutants changed verdict between two runs of the same draw: 102 (the PD
gains word loaded at every read-word clock edge, the change that
``ple_pd_gains_use`` proves harmless) was a survivor in one and set aside in
the other, and 108 (the access state machine's ``ACCESS_ISSUE`` branch taken in every
later state for ``coef_address``) equivalent in one and a survivor in the
other. Mutant 108 recomputes the address in the wait state from registers
that change only in the idle state; a proof of it was tried and not
finished.

Two existing proofs needed the new RTL's facts: ``ple_bridge_alive``
assumes ``core_ready`` low while the bridge's core half has not settled, as
the ring half no longer resets with the core, and ``ple_overrun_bound``
allows a product start in the cycle after a tick where an alignment loaded
count 0.

8. Layout and sign-off
======================

The layouts of run 58 against the last, which run 59 rebuilt, show the
spread of the timing repair on nearly the same RTL. Sign-off's figures:

.. table:: Run 58's first and last layouts

   ============================  ===========  ===========
   Figure                        First        Last
   ============================  ===========  ===========
   Setup slack, slow, function   +0.934 ns    +0.789 ns
   Hold slack, fast              +0.060 ns    +0.069 ns
   Placed standard cell area     744,967 um2  751,290 um2
   ============================  ===========  ===========

Synthesis of release 1.7's RTL gives 567,417 um2 of cells, 414 um2 less
than release 1.6.1's 567,830, so the rise in placed area is the layout's
repair and not the added logic. The target of below 746,577 um2 is missed
and stands in the pending list.

Run 59 rebuilt every stage from the RTL on a clean checkout of commit
b36539d. Its layout equals the last of run 58, and the sign-off command
ended SIGNOFF PASS. Every project check passed but the clock check, so
``make signoff`` failed::

    SIGNOFF PASS ple: 30 passed; not applicable: rebuilt, levels, faults, record
    func   slow     tree        9292         -         -       -     248.4  FAIL
           least room -18.4 ps at clkbuf_6_2__f_clock_tap_east/A, 248.4 ps against 230.0 ps
    clock_tree_check: FAIL 1 items of mode func at the slow corner over a limit or unmeasured
    fill_timing_check: PASS, setup and hold with the fill are not negative in either mode at slow and fast
    bridge_crossing: PASS, 700 resets, 2639 packets
    gate_check: PASS, 54 gates held over 13 runs, 135152145 closed edges checked
    shift_power_check: PASS, every window within its target, no macro access and every data, bit-mask and address pin held
    storm_power_breakdown: PASS, 40.000 mW over 46870 instances against the sign-off's 40.000 mW (-0.000 %)

The one pin over the clock slew limit is the input of the east tap's
``clkbuf_6_2__f_clock_tap_east``, an ``sg13g2_buf_8`` placed 530 um from its
driver, the ``sg13g2_inv_8`` ``clkbuf_5_0_0_clock_tap_east``: 248.4, 195.2
and 160.2 ps at slow, typical and fast. The next of the 9,292 tree pins
reads 184.5 ps at slow. The flow's ECO stage repairs data nets only, so
nothing after the tree builder shortens that wire or sizes its driver. The
fix is a tree repair of that branch; no layout was made with one, because a
new ``make signoff`` and release run did not fit the time of this work. The
miss stands in the pending list as ``clock_slew``.

The step storm draws 40.00 mW against the target of at most 39.69 mW, and
sign-off's goal of 45.27 mW is met. The clock network takes 6.21 mW
against release 1.6.1's 5.91 mW: the tree has 1,534 buffers and inverters
against 1,496, and the ring clock's tree arrives at 1.643 to 1.731 ns at
slow against 1.113 to 1.205 ns. The miss stands as ``storm_power``, and
the cell area's as ``cell_area``.

.. table:: Release 1.7 against its targets, runs 59 and 60

   ======================================  ========================  ==========================
   Target                                  Bar                       Run 59
   ======================================  ========================  ==========================
   Setup slack, slow, function mode        at least +0.45 ns         +0.789 ns
   ECO result, sign-off's extraction       +0.45 ns setup, 0 hold    +0.789 ns, +0.069 ns
   Slow setup with the GDS fill            above 0                   +0.678 ns
   Estimate after global routing           within 0.10 ns            -0.030 ns
   Placed standard cell area               below 746,577 um2         751,287 um2, missed
   Step storm power (estimate)             at most 39.69 mW          40.00 mW, missed
   Scan shift power (estimate)             30.28 and 21.71 mW        29.64 and 21.09 mW
   Insertion and skew, slow                3.0 and 0.6 ns            2.60 and 0.41 ns
   Slowest tree edge, slow                 230 ps                    248.4 ps, missed
   Exceptions and excepted endpoints       a reason each, in class   14 and 568, cover passes
   Mutants, control (release run)          70%                       90.0% (run 60)
   ======================================  ========================  ==========================

Run 60, the run with the release bars in the same checkout, ended SIGNOFF
PASS, 31 passed, record 18 of 18. Its mutants check counted the control
mutants at 90.0% and all mutants at 100.0%, with 94 and 108 as survivors
and 102 set aside; run 59's counted 85.0% with 94, 102 and 108 as survivors.
The release run judges the sign-off command's checks only, so the clock
check's miss is not in its verdict::

    PASS  mutants      2 of 2 items passed, 625 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ple: 31 passed; not applicable: rebuilt, levels, faults

The landing check (``.ci/run``, with ``env -i`` and an empty ``HOME``) passed
on a clean clone of commit aabe74e, the documents' commit, in about 9
minutes.

Run 59 noted that nothing fails under the pending row
``ple:electrical:clock_slew`` in signoff 1.6d, as in runs 56 and 57, and
the row stays for the reason that run 49 found: the electrical check lists
no tree pin over the limit, where the clock check finds one.

9. Open
=======

* ``make signoff`` fails on the clock check at one tree pin, 248.4 ps against
  230 ps at slow, and the step storm power (40.00 mW against 39.69 mW) and
  the placed cell area (751,287 um2 against below 746,577 um2) miss their
  targets (section 8). Release 1.7 is therefore not signed off.
* Mutant 108 has no proof, and sign-off's verdict on it and on mutant 102
  changes between runs of the same draw (section 7).
* The proofs against the RTL of releases 1.1 to 1.3 no longer apply and are
  not run.
* The pending list keeps the ``tool:`` row of the electrical check.
* No earlier ECO or metal change was needed by the new layout. Release
  1.1's ECO, which left the tree with release 1.2, is back in the tree
  outside the build, and runs at commit a1500cc.
