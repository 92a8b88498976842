.. ===========================================================================
.. 13_testbench_closure.rst    Bench time, ready bound, survivors, bank reads
.. ===========================================================================

========================================
Run 18: testbench closure and bank reads
========================================

1. Cause
========

The sign-off command passed the bench, coverage and mutant checks on the
frozen RTL, but the mutant check left eight survivors (four of the 30 drawn
over all modules and four of the 20 in control logic). The generated case
``shift_limits`` was read by no run. The testbench held the force latency to
100 cycles where the interface specification, section 6.3, gives 48 after the
later of two edges, and it judged ``ring_status.core_ready`` by the time at
which the read was started, 14 ring cycles on. The interface specification,
section 7.3, lets the node sample a ring-local register up to the edge that
forwards byte 20, so that bound could fail a node that samples late and miss
one that reports the clear as ended too early.

The twelve runs took 8.0 s together on the RTL (``rtl_simulation_s``), well
inside the 40 s that the sign-off command aims at. Most of the simulated time
is the coefficient load, 6,048 words at the full ring rate of one word every
8 ring cycles (1.94 ms), in every case run. The ring is the only way into the
banks and the bench may not reach inside the design, so this time stays.

2. Fix
======

Every ring access of the testbench is now made by one process, and the runs
post their accesses to it. The simulator's build of the bench fell from about
220 s of conversion and a 25 MB source file to 8 s and 13 MB. The coverage and
mutant checks took 11.3 minutes before, and 6.5 minutes after with the design
and bench checks in the same run. The case runs start their alignment so that
scenario tick 0 comes one tick sooner, and read the final state without
waiting for quiet parts of a tick once the scenario has sent its last samples.

``ring_status.core_ready`` is checked on every read in every run. A read that
returns 1 fails when the host sampled byte 20 no later than 512 clk cycles and
two ring cycles after ``rst_n`` rose, or while ``rst_n`` is low. After every
core reset one read is aimed to return byte 20 between 1 and 36 clk cycles
before that bound, with the lead moving from reset to reset, so
``reset_lengths`` places 193 reads there, one for each core reset. The force
latency is checked against the specification's 48 cycles, and the step-storm
run checks that ``status.product_overrun`` stays clear.

The ``saturation`` run plays ``shift_limits`` after its own case, from a core
reset, and compares every force beat, the schedule, the frame counts and the
final state with the case and the model. The survivors got these tests:

.. table:: Survivors and their tests

   ======  ==============================================  =====================================================
   Mutant  Change                                          Test
   ======  ==============================================  =====================================================
   1       lane 5 overflow detection stuck at 0            ``ring_access``: rows 30, 33 and 35 at full scale
                                                           with a full-scale frame, one coming back into range
   2       cut at the status byte not counted              ``ring_access``: a write and a read whose frame falls
                                                           where the status byte belongs
   30      lane 4 bank enable outside its slot             ``ring_access``: single-word writes after a product,
                                                           each followed by a read of the other bank's word
   96      buffer B always taken as free                   ``backpressure``: a short frame behind two full
                                                           buffers and a good frame after it
   ======  ==============================================  =====================================================

3. Results
==========

The sign-off command gave these lines on the last run:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  coverage     3 of 3 items passed, 171 s
   PASS  bench        16 of 16 items passed, 171 s
   PASS  mutants      2 of 2 items passed, 386 s

The figures before and after the change are given in the following table.

.. table:: Figures before and after

   ====================================  ==========  ==========
   Figure                                Before      After
   ====================================  ==========  ==========
   Lines covered                         99.5%       99.5%
   Branches covered                      97.8%       97.8%
   Mutants caught, all modules           26 of 30    29 of 30
   Mutants caught, control logic         16 of 20    17 of 20
   Bench runs, ``rtl_simulation_s``      8.0 s       11.7 s
   Bench runs, simulated time            19.60 ms    21.95 ms
   ====================================  ==========  ==========

The simulated time of each run is given in the following table. It does not
depend on the load of the host, which moved the time of a run by up to a
factor of two between repeats.

.. table:: Simulated time of each run (ms)

   ===============  ======  ======  ================================================
   Run              Before  After   Change
   ===============  ======  ======  ================================================
   step_storm       2.512   2.435   earlier alignment, final state read at once
   integrate        2.552   2.474   as above
   saturation       2.493   4.668   ``shift_limits`` added, with its own load
   base648          2.472   2.394   as for step_storm
   ff_resolution    2.172   2.094   as for step_storm
   core_reset       0.464   0.464
   ring_reset       0.319   0.319
   reset_lengths    3.580   3.619   aimed ``ring_status`` reads
   backpressure     1.258   1.498   short frame behind full buffers
   sample_window    0.558   0.558
   ring_access      0.594   0.799   full-scale rows, single-word writes, cut packets
   alignment        0.624   0.630
   ===============  ======  ======  ================================================

Each new check was seen to fail once. A copy of the RTL that sets
``core_ready`` 26 cycles before the clear ends failed ``core_reset`` and
``reset_lengths`` at the first bring-up:

.. code-block:: text

   ring_status.core_ready read 1 in byte 20 at 4933.331 ns, 518.4 clk cycles
   after rst_n rose at 426.085 ns; the clear and its synchronizer end no
   earlier than 521.2

A copy of the bench with the latency bound at 5 cycles failed on the first
force beat, 17 cycles after it was due, which is also the worst latency of the
RTL. A copy of ``shift_limits`` with one bit of one expected force changed
failed the ``saturation`` run at that beat. The step-storm run now also reads
``status.product_overrun`` after the storm, and a copy that expects it set
failed there. Mutants 1, 2, 30 and 96 are caught by the new tests.

4. Open items
=============

Four mutants survive, each for the reason in the following table.

.. table:: Surviving mutants

   ======  ===================================================================
   Mutant  Reason
   ======  ===================================================================
   12      The ring side's synchronizer of the bridge's settled bit starts at
           1. Ready in ``ring_status`` also needs ``core_ready`` through its
           own synchronizer, which is reset with it and takes as many ring
           edges, so at most one ring edge changes, and only after a ring
           reset, before the node acts on any packet.
   95      The node replaces its held write word with read data one ring cycle
           (40 ns) after the request toggle. The core half takes the word when
           the toggle leaves its two-stage synchronizer, at most 3 clk cycles
           (26 ns) later, so the change shows only with the core clock slower
           than 13.3 ns, outside the specification.
   97      Lane 5's ``partial_first`` loses its reset. It reaches the
           accumulator only together with the valid bit behind it, which is
           reset, so a stale value is never used.
   100     The PD pipeline's gains register loads in every cycle. Both of its
           users take it exactly one edge after a read loaded it, and the RAM
           output changes only on a read, so no output can change.
   ======  ===================================================================

The check that every coefficient bank reads in every cycle of a product was
not added to the bench, for two reasons. The sign-off command fails a bench
that reaches inside the design, and the bank enables are not seen at the
ports. The specification (section 3.2) has each lane read one word every 4
cycles from its two banks in turn, so each bank reads once in 8 cycles, and
such a check would fail a correct design. The power bound of the
specification, section 9.2, takes every bank reading in every cycle, about
eight times the SRAM read activity of the step storm.

5. Bank reads
=============

``make check-bank-reads`` runs the bench's step storm unchanged inside a
wrapper that watches the twelve bank macros' read enables (e5ee3c0). It
asserts that in every product's steady state every bank reads exactly once in
every 8 cycles and that all twelve read in every product, and prints the
counts:

.. code-block:: text

   bank reads: 4032 4032 4032 4032 4032 4032 4032 4032 4032 4032 4032 4032 over 32256 steady product cycles in 8 products
   ratio: 48384 of 387072 bank cycles read, 1 in 8.000, expected 1 in 8
   reads outside products: 0
   bank_reads: PASS, 8 products

A copy of the RTL that holds bank 7's enable one cycle too long passed the
bench and failed this check (``bank 7 read 1 cycles after its last read,
expected 8``), and one that blocks bank 5's enable failed both. The check runs
in about 5 s, in ``make ci`` and ``make signoff``. The step storm's power is
therefore taken with every bank reading at the rate of the product schedule.

The netlist runs (``gatesim``) were not made in this run; run 19 made them.
