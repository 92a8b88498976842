.. ===========================================================================
.. design_review.rst    Faults found in the plan and their fixes
.. ===========================================================================

=============================
Cardigan-PLE plan review
=============================

1. Findings
===========

The plan was reviewed against the requirements before design work, by readers
who had no part in it, each working concrete cases through it. A second round
of cases followed. Each finding below gives the failing case, its severity, the
fix now in the specification, and the testbench run or flow step that covers
it. Runs are named by their plusargs (``test=integrate``).

1.1 First round
---------------

The first-round findings are listed in the table below.

.. table:: First-round findings

   ====  ========  =============================================  ==============================================  ================================
   Id    Severity  Failing case                                   Fix                                             Covered by
   ====  ========  =============================================  ==============================================  ================================
   R1    serious   Feedforward replaced at each apply: frame 1    Feedforward integrates like the command, with   test=integrate
                   of +100 steps, then a zero frame, left the     saturation (specification 3.3)
                   command at +100 and no feedforward
   R2    serious   Rotated macros' Metal4 supply bars run         TopMetal1 straps cross the bars with via        flow: unconnected-supply check
                   parallel to Metal5 straps, so no macro was     stacks, at least 48 Via4 cuts per rail per      after placement; signoff grid
                   connected                                      macro (specification 9)                         and macros
   R3    serious   A full-scale row (672 x 2^30) wraps the        Sticky overflow with the wrap's sign, result    test=saturation
                   40-bit sum to the wrong sign                   saturates to it, status bit (interface 5.4)
   R4    serious   Core reset during a coefficient burst: the     Accesses the core cannot take are refused and   test=core_reset
                   ring cannot stall, so waiting accesses could   marked; core_ready readable; host retries
                   not be built                                   (interface 7.4)
   R5    serious   Ring reset alone after the core acknowledged   Both toggles copy the request until the core    test=reset_lengths
                   a write repeated it; core reset alone          half is armed, and no request is taken until
                   replayed the last access                       both halves are out of reset (specification 5)
   R6    serious   First tick inside the 512-cycle clear, while   Tick counter starts after the clear             test=core_reset
                   samples cannot be refused                      (interface 5.1)
   R7    serious   Half the banks idle for long stretches, not    Words of a row alternate between the lane's     test=step_storm (power window);
                   reading continuously through each product      banks, so every bank reads throughout           grid derivation (specification
                                                                                                                  9.2)
   R8    serious   Power averaged over a run that was 94%         Storm window figures, power window on them      test=step_storm; signoff power
                   coefficient loading
   R9    minor     At 4 lanes frames come every 6,900 cycles and  Interval formula stated; goal set for the       test=step_storm frame_cycles
                   a 3-to-1 select enters the bank read path      chosen lanes; banks registered before the
                                                                  select at 4 lanes
   R10   minor     VDD and VSS taps on the same points; end       Taps one strap pitch apart; straps derived      flow: tap pins; signoff ir
                   taps feed overhangs too                        for the overhangs (specification 9)
   R11   minor     ``cells = 60000`` lets synthesis reach 90,000  No change: the specification's ceiling is       first-synthesis count in the run
                   cells                                          twice the estimate; the count is recorded       records
   R12   serious   Own steps staged during the next product were  Commit reads own steps from the applied         test=integrate
                   overwritten before the commit read them        frame's buffer, held until then
   R13   serious   Nine sample beats can arrive back to back      9-beat sample buffer; clock gate opens at the   test=sample_window
                   while the pipeline takes 72 cycles             tick
   R14   serious   A ring read of a bank loaded the lane's        Lane register loads only in its own read        test=ring_access
                   coefficient register mid-product               cycles; ring reads have their own register
   R15   serious   Results cut to 16 bits before integrating      Stored feedforward keeps the accumulator's      test=integrate;
                   drift by up to half an LSB a frame             resolution, shift only in the PD law            test=ff_resolution
   R16   serious   Free-running ticks left the 19 nodes           Broadcast alignment with hop correction;        test=alignment
                   unaligned, so one frame applied at different   products start on aligned tick multiples
                   ticks
   R17   minor     A ring read of the state memory at an apply    The ring never writes the state memory; a read  test=ring_access
                   tick could outlast its data bytes              not served in time is refused
   R18   minor     Base 648 reads own steps past actuator 671     Actuators past 671 get no steps                 test=base648
   R19   minor     Widths, saturation, the full priority list     Widths and saturations stated, priority list    test=saturation
                   and load outcomes were unstated                complete (interface 9)
   ====  ========  =============================================  ==============================================  ================================

1.2 Second round
----------------

The second round worked six more cases through the plan. Each held for the
plan as it stood, and the specification now carries its fix.

.. table:: Second-round findings

   ====  ========  =============================================  ==============================================  ================================
   Id    Severity  Failing case                                   Fix                                             Covered by
   ====  ========  =============================================  ==============================================  ================================
   S1    serious   Row sums scaled to 16 bits before staging      All 40 bits staged in 23 spare state words and  test=ff_resolution
                   lost small steps for good: coefficient 100,    added to a 32-bit stored feedforward; the
                   1,000 steps of 1 and a shift of 8 stayed at 0  shift applies only in the PD law
                   instead of 390
   S2    serious   After a core reset, frames were integrated     ``frame_enable`` in the control register,       test=core_reset
                   with base 0 and no coefficients for about 49   cleared by the core reset; ``cmd_ready`` stays
                   frames before the host reloaded them           low until the host sets it
   S3    serious   A ring reset in mid-packet let downstream      Frame bit high through a packet; after a ring   test=ring_reset
                   nodes take payload bytes for a header          reset the node sends frame low until its input
                                                                  frame has been low; cut words are discarded
   S4    serious   The force stream had no frame marker, so a     New output ``force_first`` with the beat of     test=core_reset
                   core reset after five beats shifted every      actuators 0 to 3
                   later force onto the wrong coils
   S5    serious   An alignment or a core reset could start a     The tick in progress finishes; the next comes   test=alignment;
                   new tick while samples of the last one were    at the first count 0 at least 2,300 cycles      test=core_reset
                   arriving                                       later; first tick 2,300 cycles after the clear
   S6    serious   With Metal5 over the banks left to signals,    Metal5 straps across the whole width, over the  specification 9.2; signoff ir;
                   only the channel carried supply east and west  banks too, sized for the drop bar               current density script
                   and its straps needed the whole drop budget
   ====  ========  =============================================  ==============================================  ================================

2. Checked and found sound
==========================

The frame and product counts (168 beats, 4,032 + 100 < 4,600 cycles, and
2,116 < 2,300 at 12 lanes), the memory layouts and staging words, the PD
pipeline at one actuator every two cycles, the ring write rate, the macro area,
the pins per edge, the bank read margin of about 1.0 to 1.6 ns, the port
budgets, the clock insertion estimate of 2 to 2.5 ns, the IR bar of 1.6% and the
scan case analysis in both modes were recomputed and found sound. The 4:1
outline at 53% keeps a channel near 100 um only if synthesis gives about
490,000 um2 of cells, so the floorplan is redesigned if the channel becomes too
thin.

3. Release 1.2
==============

The clock gating by register group of release 1.2 (specification, sections
6.1 to 6.6) was reviewed in its plan against the requirements and the
released design by one reader, working cases of ordinary operation, resets
and mode changes, and the power budgets. The three findings are listed below,
with the fix now in the specification.

.. table:: Release 1.2 findings

   ====  ========  =============================================  ==============================================  ================================
   Id    Severity  Failing case                                   Fix                                             Covered by
   ====  ========  =============================================  ==============================================  ================================
   R20   serious   Enables named after each group's data event    A group's enable is the OR of every change of   ``make check-gates``: each of
                   left out clears and pulse ends. A lane's       its registers, clears and pulse ends included.  the 54 gates modelled open,
                   ``result_pending`` never cleared, so the       Valid, pending and pulse flags stay out of      with a check that no register
                   result bus resent lane 0, no product ended     gated groups unless their clear is in the       behind it would change while
                   and ``cmd_ready`` stayed low. The              enable (specification 6.1)                      it is closed, over every run of
                   ``overflow``, ``tick``, ``apply`` and                                                          the locked testbench and every
                   ``beat_valid`` pulses stuck high                                                               reset case
   R21   serious   The state memory's bit mask is a decode of     A macro input that decodes several scan         ``make check-scan``: every
                   several scan registers, so holding its         registers is held at the macro's port select,   macro's data, mask and address
                   sources left the mask (0.188 mW) and the       whose first case is ``scan_en`` giving 0. No    pins constant in every shift
                   write data toggling in shift                   select register is held (specification 6.5)     cycle, every gate pulsing in
                                                                                                                  shift. The shift power check's
                                                                                                                  macro pin report at 0
   R22   serious   Release 1.1's shift power outside the macros   Addresses are held too, and groups under eight  the shift budget from the
                   already equals the shift target. Free          bits or without a storm saving above their      synthesized netlist
                   addresses, the unheld mask, the added gates    shift cost are not gated. A shift budget from   (specification 6.6), and
                   held open and their buffers each put it over   the synthesized netlist must come out at a      ``make check-shift-power``
                                                                  saving (specification 6.6)                      against 30.28 and 21.71 mW
   ====  ========  =============================================  ==============================================  ================================

R22's shift targets are missed in run 34, at 31.09 and 22.23 mW against
30.28 and 21.71 mW. Each group is spread over its unit's area and each gate's
subtree spans that area again, so the clock network below the added gates
draws 3.67 mW against release 1.1's 2.59 mW. The miss stands as the pending
row ``ple-shift-power``.

The reader also recomputed and found sound the enable setup (every enable
leaves a register, and port-driven enables keep over 2 ns after the early
gate clock), the bank read path (no enable comes from read data), insertion
and skew with one gate level, scan chain balance (no flops added), the
resets, the test clock mux and the shift-capture switch, and the storm target
of 45.27 mW.

4. Release 1.3
==============

The plan of release 1.3's shift power recovery (specification, section 6.7)
was reviewed against the requirements, release 1.2's measured shift analysis
(run 34) and its budget. The five findings are listed below, with the fix now
in the specification and the test or run that covers each.

.. table:: Release 1.3 findings

   ====  ========  =============================================  ==============================================  ================================
   Id    Severity  Failing case                                   Fix                                             Covered by
   ====  ========  =============================================  ==============================================  ================================
   R23   serious   Gate clones can at best bring the shift clock  The operand holds are required, and the         the sizing table of section 6.7
                   network back to release 1.1's 2.59 mW, a       operand with the most slack is held where the   with each fix's own cost; run
                   saving of about 1.08 mW before their own cost  step hold does not fit. Each clone's cell and   41's layout at 29.60 and
                   (a cell held open and its enable wire), where  enable wire enter the clone rule (section 6.7)  20.83 mW against the trial bars
                   the target with its margin needs 1.11 mW, and                                                  of 29.98 and 21.41 mW, with no
                   the holds were optional                                                                        negative slack;
                                                                                                                  ``make check-shift-power``
   R24   minor     The hold points pointed at the word group      The holds are on ``step`` and ``coef``, the     the lane stage tables of
                   (134 bits), which feeds only the four-to-one   breakdown splits each lane by stage, no hold    ``make shift-breakdown``; the
                   select, and a hold on ``acc`` would sit in     goes into the accumulate loop, and a later      scan bench's check of every held
                   the one-cycle accumulate loop                  stage is held only after its slack is read      operand in every shift cycle
                                                                                                                  (``make check-scan``)
   R25   minor     The 0.3 mW margin was said to cover a 0.5 mW   The measured moves (+0.59 mW with the stock     the sizing table of section 6.7
                   move from budget to layout that no record      tree in run 30, +0.15 and -0.15 mW in run 34)
                   shows                                          are the margin's reason
   R26   minor     A spread gate may split into up to 16 clones,  Enable nets are repaired for fanout after       sign-off's electrical check
                   and no timing repair would buffer an enable    cloning, and the clone reports list each        (fanout), and the enable fanout
                   net with slack, so the fanout limit would      enable net's fanout                             columns of
                   break                                                                                          ``reports/3_gate_clones.rpt``
                                                                                                                  and ``4_gate_clones.rpt`` (at
                                                                                                                  most 6)
   R27   minor     The plan changed the RTL and rebuilt from      Release 1.3 is rebuilt from the RTL, because    ``make signoff`` on a clean
                   placement without saying why, where the        the clones need a new placement and tree and    checkout, with the frozen check
                   specification made later changes by ECO on     the holds change every lane's RTL, and the      against release 1.1's outline
                   the released database                          section on changes after release says so        file and the proof against
                                                                  (section 11)                                    release 1.2's RTL
                                                                                                                  (``make equivalence-release12``)
   ====  ========  =============================================  ==============================================  ================================

5. Release 1.4
==============

The plan of release 1.4's setup margin recovery and the flow's parasitics
(specification, sections 11.1 to 11.3) was reviewed against the
requirements, against runs 34, 39 and 41 and against the flow's own
estimates. The seven findings are listed below, with the fix now in the
specification and the test or run that covers each.

.. table:: Release 1.4 findings

   ====  ========  =============================================  ==============================================  ================================
   Id    Severity  Failing case                                   Fix                                             Covered by
   ====  ========  =============================================  ==============================================  ================================
   R28   serious   Run 39 (+0.524 ns) predates the kept operand   The merged holds are a fourth difference and    the point-by-point comparison of
                   nets, and in its layout repair had merged 16   are marked in the comparison. The bar is        runs 39 and 41 in the run record
                   of the 192 holds into their loads, so it       +0.45 ns with about +0.50 ns expected           (``scripts/setup_attribution.tcl``,
                   cannot show that +0.50 ns is reachable with                                                    none of run 39's 20 worst paths
                   every hold in place                                                                            through a merged hold); sign-off
                                                                                                                  setup in run 44
   R29   serious   Keeping the hold cells instead of the nets     Applies only where the kept nets are the        the attribution (the kept nets
                   would fix each hold at its synthesized         cause. The attribution put the loss on the      are no longer than run 39's free
                   drive, as a kept cell cannot be resized        multiplier cone and on repair that stopped at   ones, and the worst path's
                                                                  zero, so the holds stay on kept nets and the    operand stage is 0.31 ns faster);
                                                                  RTL is release 1.3's. The variant with kept     the trial with kept cells
                                                                  ``sg13g2_and2_2`` cells was built as a trial    (+0.812 ns, 757,234 um2, over
                                                                  and is not taken                                the area cap)
   R30   serious   The ECO stage repaired on the router's         The ECO extracts with the LEF's cuts, its       ``reports/5_eco_extractions.rpt``
                   nominal extraction for all four scenes, with   margins are the bars plus the measured gaps,    and ``make check-eco-extractions``
                   2 ohm cuts, and its slow setup and fast hold   and each mode and corner is timed on its own    in run 44; the sign-off run
                   were optimistic against sign-off's scaled      and on sign-off's extraction, each scaled
                   extraction                                     (section 11.2)
   R31   minor     Placement, the clone stage, scan stitching     Every stage takes the fitted per-layer, cut     ``doc/parasitics_table.rst``
                   and the tree estimated wires from the          and wire values of ``flow/parasitics.tcl``,     (``make parasitics-table`` on run
                   platform's values, and the cut values set the  each off by more than 10% set from the          41's extraction), included in
                   database's 2 ohm                               measured one (section 11.1)                     section 11.1
   R32   minor     Moving the shift power analysis to sign-off's  The targets are judged on the router's          ``make check-shift-power`` in run
                   extraction would lower it with no change to    extraction, and sign-off's typical extraction   44, with both figures
                   the design                                     is reported beside it
   R33   minor     The trunk check paired the fast library's      The trunk check takes sign-off's slow           ``make check-trunk`` in run 44
                   1.32 V with the flow's capacitance, 12% under  extraction (x1.12) with the highest supply
                   sign-off's slow extraction                     voltage, as a bound
   R34   minor     The section on changes after release said a    Release 1.4 is laid out again from the same     ``make signoff`` on a clean
                   change after release 1.3 is an ECO on the      RTL, because the flow's changes act at          checkout (run 44), with the
                   released database                              placement and the tree, and section 11.3 says   frozen check and the proofs
                                                                  so                                              against releases 1.1, 1.2 and
                                                                                                                  1.3's RTL
   ====  ========  =============================================  ==============================================  ================================

6. Release 1.5
==============

The plan of release 1.5's lane regions and the trace of the estimate after
global routing (specification, sections 11.1 and 11.4) was reviewed against
the requirements, the specification, release 1.3's and 1.4's records and
the flow's scripts. The five findings are listed below, with the fix now in
the specification and the test or run that covers each. Release 1.5 was not
made, because the regions did not route. The region option, its trial
placement and the lane check left the flow with release 1.6, so the rows
whose covering test was the lane check or the trial (R35 to R37 and R39)
rest on the record of commit ac9fd3b, the last that holds them: its
``make lane-trial`` and ``make lane-report`` rebuild them.

.. table:: Release 1.5 findings

   ====  ========  =============================================  ==============================================  ================================
   Id    Severity  Failing case                                   Fix                                             Covered by
   ====  ========  =============================================  ==============================================  ================================
   R35   serious   A region over each lane's column and its       Each block is sized from its members' area at   rests on commit ac9fd3b's
                   whole channel would keep every other cell      the placement density, centred under its        record: the trial placements
                   out, as the layout tool's regions do. The      column and 20 um clear of the trunk at W/4 and  (make lane-trial, trial E7 of
                   tiles abut, so the regions would cover the     W/2. The column region holds the column's lane  the trials' run record): the
                   channel from x = 480 to 3,259 um, where the    logic only, at the top of the column (section   trunk, taps and every other cell
                   trunk buffers and taps stand, and leave the    11.4 at commit ac9fd3b)                         legalize. Every trial then
                   logic outside the lanes 76% of the two strips                                                  overflowed at global routing,
                   before repair                                                                                  so the regions are not released
   R36   serious   The scan swap rebuilds every flop under its    Groups are made after the scan swap from an     rests on commit ac9fd3b's
                   own name, and the clone stage and repair make  assignment saved by instance name. New cells    record: scripts/check_lanes.py
                   new cells, none of which joins a group, and a  join their lane's groups before each            in make lane-trial, seen to
                   check that reads the groups' member lists      legalization. The check rebuilds the            fail with one flop taken out of
                   passes with them outside                       assignment by name and net and fails on a lane  its group (tests/lanes)
                                                                  cell in no group
   R37   serious   A region over the whole column would have      The arrangement is stated: the column holds     rests on commit ac9fd3b's
                   passed run 41, whose lane 2 multiplier cone    the bank-side logic, and a compact block in     record: the check, seen to fail
                   (37 x 605 um) lies inside the column           the channel under it holds the operand holds,   with one multiplier register
                                                                  the multiplier and the partial, product and     moved into the column; the cone
                                                                  accumulator registers. The check fails on a     boxes of the trial (about 320 x
                                                                  multiplier or accumulator cell outside the      128.5 um against 574 to 1,100
                                                                  block                                           um wide in release 1.4)
   R38   serious   The plan compared the estimate before repair   The cause is traced on one netlist, the routed  make estimate-compare (gap
                   on global routes with the extraction after     one, estimated on its global routes against     -0.006 ns in run 46, -0.821 ns
                   detailed routing, across a netlist change of   its extraction. The target compares the worst   on release 1.4's layout) and
                   0.215 ns                                       slack after repair on global routes with the    the trace in the run record
                                                                  extraction of the same layout, endpoint by
                                                                  endpoint
   R39   minor     The lane area was counted before the scan      Areas are those of the scan netlist, and a      rests on commit ac9fd3b's
                   swap, and a region's utilization that counts   region's utilization counts every cell inside   record: the region table of its
                   only its members is met by construction        it                                              section 11.4 and the check's
                                                                                                                  report
   ====  ========  =============================================  ==============================================  ================================

7. Release 1.6
==============

The plan of release 1.6 (a clock slew limit in the constraints, the current
flow released and the region trial retired) was reviewed against the
requirements, release 1.4's and 1.5's records, the constraints, the clock
check, the flow's scripts and the Makefile. The six findings are listed
below, with the fix now in the specification or the flow and the test or
run that covers each.

.. table:: Release 1.6 findings

   ====  ========  =============================================  ==============================================  ================================
   Id    Severity  Failing case                                   Fix                                             Covered by
   ====  ========  =============================================  ==============================================  ================================
   R40   serious   The released flow read the region option: the  The option leaves in full, in a change of its   commit d8d6a84: the synthesized
                   procedure that joined new cells to lane        own (setting, floorplan branch, both region     netlist and the DEFs of the
                   groups was called in seven places and tested   scripts, the procedure and its seven calls,     floorplan, placement, clone
                   ``lane_regions``, the floorplan tested it,     the common inputs, the trial, the check and     stage, scan stitching and tree
                   and its file was a common input of every       the picture script). The rows that the lane     byte-identical to run 46's, and
                   stage, so removing the setting or the file     check covered rest on commit ac9fd3b's record   make ci passing
                   alone would have stopped placement or the      (section 6; specification section 11.4)
                   Makefile
   R41   serious   Power bars carried over from release 1.5 sat   Run 46's tree is judged against the limit       the clock check on run 46's
                   below run 46's own clock and shift figures,    first and kept, as it meets the limit with the  layout (190.6 ps at slow, 39.4
                   so one added tree buffer would have blocked    stated margin of 10%. Storm and shift power     ps of room); the storm and shift
                   the release                                    are held to release 1.4's and the               power checks in run 50
                                                                  specification's bars (specification section
                                                                  10.1). Finding R51 keeps the tree's aim
   R42   serious   Storm power, static drop and current density   The README's table marks every figure on the    the README's table and status
                   rest on the SRAMs' typical-only views, and a   SRAM estimate as an estimate, and every         against runs 50 and 51
                   README cut to open items would have dropped    standing limitation stays as a sentence that
                   the notes that say so                          names its record or section
   R43   minor     The clock check skipped a pin whose clock has  The check fails where any clock that reaches a  make check-clock-cases in make
                   no limit, so with ``ring_clk``'s limit         tree pin has no limit, and is seen to fail      signoff (runs 48 and 50), on run
                   forgotten the ring clock's port buffer and     with one clock's limit left out (specification  46's layout first: 355 of 9,049
                   the mux's ring input went unjudged             section 10.1)                                   tree pins reached by ring_clk
                                                                                                                  without a limit
   R44   minor     make estimate-compare was not among the        It joins the checks of make signoff             runs 48 and 50
                   checks of make signoff, so its target would
                   not come from the release run
   R45   minor     One SDC limit derived at slow binds every      No project check of 150 ps at typical is        the clock check's table at each
                   corner, and wire-dominated trunk inputs,       added: sign-off holds the registers' clock      corner in run 50, and run 46's
                   which scale by about 1.23 from slow to         pins there, and a tree cell's input at 190 ps   slow-to-typical ratios (1.21 at
                   typical, could reach about 190 ps at typical   is within its characterization. The             the least, 1.31 at the trunk)
                                                                  specification says which corner binds and what
                                                                  the limit leaves at typical and fast (section
                                                                  10.1)
   ====  ========  =============================================  ==============================================  ================================

A review of the implementation against the plan then found one serious
fault and four minor ones, listed below with their fixes.

.. table:: Release 1.6 implementation findings

   ====  ========  =============================================  ==============================================  ================================
   Id    Severity  Failing case                                   Fix                                             Covered by
   ====  ========  =============================================  ==============================================  ================================
   R46   serious   Sign-off's electrical check was taken to hold  The specification says that the electrical      make check-clock and make
                   the clock slew limit from the constraints,     check does not hold the limit and that the      check-clock-cases in runs 48 and
                   but the open timer's slew check that it runs   project's clock check stands in for it, in      50; the timer's own report on
                   applies a clock-path limit to ideal clocks     make signoff (section 10.1); the README lists   run 46 at 150 ps; sign-off's
                   only: on run 46's propagated tree with the     it as open                                      electrical check at 150 ps on
                   limit at 150 ps it lists no pin over, where                                                    run 48's layout (run 49, passes
                   the clock check finds 98                                                                       with 186 tree pins over)
   R47   minor     The table check compared only the              The clock check compares every clock's limit,   the clock check on run 46's
                   constraints' clock_slew_limit variable, so a   read back from the constraints, with the        layout with ring_clk at 400 ps
                   literal 400 ps on ring_clk's own line passed   derived value and fails on a difference         (fails)
                   it and the clock check
   R48   minor     The clock check took the names of any objects  The check reads the limits back from the        the clock check on run 46's
                   in set_max_transition -clock_path as clocks,   constraints that the timer writes, edge by      layout with ring_clk's limit on
                   so a limit on the clock port counted as the    edge, and counts a clock as limited only where  its port, and on its rise edge
                   clock's, and a rise-only limit was applied to  both edges are                                  only (both fail, 355 pins
                   both edges                                                                                     unlimited); with both clocks in
                                                                                                                  one line it passes
   R49   minor     The derivation read the SRAMs' clock pin       The derivation's table gives every clock pin's  make check-clock-slew-table in
                   limit at slow only (595.2 ps), where it is     max_transition at each corner, and the          CI
                   476.0 ps at typical and 380.0 ps at fast       specification states the least room, 150 ps at
                                                                  fast
   R50   minor     The median slow-to-typical ratio does not      The specification says so. Sign-off's clocks    sign-off's clocks check in runs
                   bound the registers' clock pins: 3,852 of run  check holds the registers' clock pins to 150    48 and 50
                   46's 5,898 scale by less than 1.533, so a      ps at typical, and the builder's 10% margin
                   register pin at the limit at slow could read   keeps them under 146 ps
                   about 162 ps at typical
   ====  ========  =============================================  ==============================================  ================================

Run 48, the first layout with the limit, showed one more fault.

.. table:: Release 1.6 finding from run 48

   ====  ========  =============================================  ==============================================  ================================
   Id    Severity  Failing case                                   Fix                                             Covered by
   ====  ========  =============================================  ==============================================  ================================
   R51   serious   The tree builder takes its aim on the          The flow gives the builder its own pace, 83.6   tree-only trials on run 48's
                   registers' clock pins from a clock-path limit  ps, as an explicit aim (specification section   placement (1,323, 1,457 and
                   where the constraints set one, so the 230 ps   10.1)                                           1,490 cells); the clock check in
                   limit doubled it to 167.2 ps. Run 48's tree                                                    run 50
                   had 78 cells fewer than run 46's and its
                   slowest edge at 218.2 ps at slow, 5% under
                   the limit where the specification asks for
                   10%
   ====  ========  =============================================  ==============================================  ================================

The exception cover traced for release 1.6.1 showed one more fault, and the
test for mutant 96 met a limit of sign-off's design check.

.. table:: Release 1.6.1 findings

   ====  ========  =============================================  ==============================================  ================================
   Id    Severity  Failing case                                   Fix                                             Covered by
   ====  ========  =============================================  ==============================================  ================================
   R52   serious   The four exceptions between the clocks were    The functional exceptions name the capturing    make check-exception-cover and
                   given from clock to clock, so they also        domain's data inputs, and the scan links have   make check-exception-cover-cases
                   covered the scan links between the domains,    exceptions with a reason of their own and the   in make signoff (fails on
                   which their reasons do not describe: 52 scan   same bound (specification section 11.5)         release 1.6's constraints); runs
                   inputs each on run 50's layout and 43 on run                                                   54 and 56
                   46's, which is why the excepted endpoints
                   rose from 532 to 568
   R53   minor     Mutant 96 survived the design's own            The test runs as the last phase of ring_reset,  sign-off's mutants check in runs
                   testbench, and sign-off's design check allows  with every earlier check unchanged              55 and 57
                   twelve runs, which release 1.6 already has
   ====  ========  =============================================  ==============================================  ================================

Tests at the ports of release 1.6.1 at 4, 6 and 12 lanes, and a reading of
its bridge, constraints and sign-off scripts, found five more faults, which
release 1.7 mends.

.. table:: Release 1.7 findings

   ====  ========  =============================================  ==============================================  ================================
   Id    Severity  Failing case                                   Fix                                             Covered by
   ====  ========  =============================================  ==============================================  ================================
   R54   serious   Frames f0 and f1 full, an alignment            The receiver records the older buffer at every  test=alignment, phase
                   stretches the tick, f0 applies and f2 fills    completed frame, the other one when it is full  frame_order
                   its buffer: the product ran on f2 before f1    (interface 5.3)
   R55   serious   One broadcast alignment, node X ticks at the   tick_index counts every count 0, ticked or      test=alignment, phases
                   new count 0 and node Y passes it: Y applied    not, and starts at 1 where the load came after  two_nodes and late_load
                   every frame a tick after X until the next      the shared count 0; a product can start at a
                   alignment                                      count 0 without a tick (interface 5.1 to 5.3)
   R56   minor     A node numbered 255 answered reads addressed   A read addressed to 255 addresses no node       test=ring_access, phase
                   to 255                                         (interface 7.1)                                 read_to_all
   R57   serious   Either reset cleared both bridge halves at     Each half takes its own domain's reset, and     make check-bridge-crossing
                   once, so nets that the other domain samples    the other one as a synchronized level; the      (fails on release 1.6.1 with
                   changed between its edges: a core reset could  core runs an access only if its request is      978 changes off the clock
                   return stale read data as done, a ring reset   unchanged a cycle later, and the refusal        edge); sign-off's crossings
                   could repeat an access                         crosses through a ring register (interface 3,   check
                                                                  specification 5)
   R58   minor     The timing check with the GDS fill wrote its   The check fails on a negative slack with the    make fill-timing and make
                   slacks but could not fail                      fill, and on a missing report row               check-fill-timing-cases
   ====  ========  =============================================  ==============================================  ================================

Release 1.7's layout missed three figures that release 1.6.1 met, which
release 1.7.1 mends in the flow.

.. table:: Release 1.7.1 findings

   ====  ========  =============================================  ==============================================  ================================
   Id    Severity  Failing case                                   Fix                                             Covered by
   ====  ========  =============================================  ==============================================  ================================
   R59   serious   The router drew a 530 um branch of the east    The ECO stage holds every clock pin to 196 ps   make check-clock in make
                   tap from an sg13g2_inv_8 on Metal2 and Metal3  on the router's extraction, sizing the driver   signoff; the ECO stage fails
                   into a column between the SRAMs: 248.4 ps at   up or adding a buffer, and fails on a pin left  on release 1.7's routed layout
                   slow against the 230 ps limit, where the       over (specification section 10.1)               with the repair switched off
                   estimates read 157 and 139 ps, and the ECO
                   stage repaired data nets only
   R60   minor     The step storm drew 40.00 mW against 39.69 mW  The builder aims at 167.2 ps on the registers'  sign-off's power figure and the
                   and the placed cells took 751,287 um2 against  clock pins, and the ECO stage's repair gives    area in make signoff
                   below 746,577 um2, with setup at +0.789 ns     setup slack beyond its margin back for area
                   against a bar of +0.45 ns                      (specification sections 10.1 and 11.2)
   ====  ========  =============================================  ==============================================  ================================
