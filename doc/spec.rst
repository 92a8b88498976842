.. ===========================================================================
.. spec.rst    Specification of the position-loop engine
.. ===========================================================================

=====================================
Cardigan-PLE specification
=====================================

1. Design
=========

Cardigan-PLE (top module ``ple``) is the local position-loop engine of an
adaptive-secondary mirror controller. The mirror's 672 voice-coil actuators are
served by 19 chips, each of which holds one block for 36 of them, and the 19
blocks are joined in a register ring. On every loop tick of 2,300 core cycles
(50 kHz at 115 MHz) the block turns 36 capacitive gap samples into 36 saturated
coil forces. Each force is a PD term on the position error plus a stored
feedforward and a bias. The feedforward is the product of the block's 36 rows of
the 672-column stiffness matrix with the command frames of 672 position steps,
and it integrates from frame to frame as the command does, because steps are
increments.

The block is hardened flat as one level in IHP SG13G2 and holds 16 SRAM macros
and about 30,000 standard-cell instances. The sizing parameter ``LANES`` (4, 6
or 12) sets the number of multiply-accumulate lanes. The design is built at
``LANES`` = 6, where a command frame is accepted every second loop period.

What is seen at the ports and registers is specified in the Cardigan-PLE
interface specification, which is part of this specification. The present
document gives the architecture, the floorplan, the clocks and the power
grid, and the sizes that follow from them.

.. table:: Main figures

   ==========================================  ==================  ==============
   Figure                                      Value               Note
   ==========================================  ==================  ==============
   Core clock                                  115 MHz (8.695 ns)  slow corner, 1.08 V, 125 C
   Ring clock                                  25 MHz (40 ns)      asynchronous
   Loop tick                                   2,300 cycles        50 kHz
   Product length at 6 lanes                   4,032 cycles        plus fill and drain of at most 100
   Frame interval (``frame_cycles``) at 6      4,600 cycles        goal at most 4,600
   Actuators per block                         36
   SRAM macros                                 16
   Macro area                                  2,203,509 um2
   ==========================================  ==================  ==============

2. Units
========

The block contains six units and a set of wrappers. Every SRAM, clock gate,
clock mux and synchronizer sits behind a wrapper module, so that the units hold
only logic.

.. table:: Units

   ========================  ==========================  ========  ==================================================
   Unit                      Module                      Clock     Function
   ========================  ==========================  ========  ==================================================
   Command receiver          ``ple_command_receiver``    clk       takes the command stream, fills the step buffers,
                                                                   serves every read of the step buffers
   Feedforward engine        ``ple_feedforward``,        clk       runs the 24,192-MAC product over the 12 banks,
                             ``ple_mac_lane``                      sends row results on the result bus
   PD pipeline               ``ple_pd_pipeline``         clk       sample buffer, PD law, forces, gains and state
                                                                   memories, commit pass, result staging
   Ring node                 ``ple_ring_node``           ring_clk  forwards ring bytes, decodes packets, ring-local
                                                                   registers
   Crossing                  ``ple_ring_bridge``         both      request and acknowledge handshake into the core
   Loop sequencer            ``ple_sequencer``           clk       tick, memory clear, product start and apply, core
                                                                   registers, access decoder
   ========================  ==========================  ========  ==================================================

The wrappers are ``ple_step_sram``, ``ple_bank_sram`` and ``ple_small_sram``
for the three macro types, ``ple_clock_gate`` (kit cell ``sg13g2_slgcp_1``),
``ple_clock_mux`` (kit cell ``sg13g2_mux2_2``), ``ple_sync`` and
``ple_reset_sync``. In each SRAM wrapper the BIST ports are tied off and the
delay selects ``A_DLY`` and ``B_DLY`` are tied to 1.

3. Data flow and loop schedule
==============================

3.1 Command frames
------------------

The network interface sends 168 beats of four 16-bit steps for each frame of
672 actuators. The receiver writes a frame into one of two frame buffers held in
two two-port 512x32 macros, low half of each beat in one and high half in the
other. Port A writes and port B reads. Back-pressure holds the stream when both
buffers are occupied, and ``cmd_ready`` stays low after a core reset until the
host has set ``frame_enable``, so that no frame is integrated before the
actuator base and the coefficients are loaded again.

3.2 Product
-----------

A product runs on one complete frame. It starts at a count 0 of the tick
counter where a frame waits, no product runs, and the index of the count 0
since the last alignment is a multiple of the product length in ticks (``PT`` =
2 at 6 lanes). A count 0 that passes without a tick after an alignment counts
too, but starts a product only when no results wait to apply, because only a
tick commits them. Lane ``l`` accumulates
its rows one at a time. In each cycle every lane multiplies the same broadcast
step by its own 16-bit coefficient and adds the 32-bit product into a 40-bit
accumulator. The step word is read once every 4 cycles from port B of the
frame's buffer, and each lane reads one coefficient word every 4 cycles from its
next bank in turn, so every bank reads throughout each product. A row of 672
columns ends every 672 cycles, and every lane then sends its 40-bit saturated
sum on the result bus to the state memory's staging words.

At 6 lanes a product takes 4,032 cycles plus a fill and drain of 32, and a PD
pass can hold its last results off the state memory for up to 72 more, so it
ends within 4,250 cycles of its start (the mutant proof of the product's
length), before the second tick after its start. The results apply at the
first tick after the product ends. At that tick the next product can start, so
frames are accepted every 4,600 cycles. In general the frame interval is
2,300 x ceil((24,192 / LANES + 100) / 2,300) cycles, which is 2,300 at 12 lanes
and 6,900 at 4.

3.3 Commit
----------

At the apply tick a commit pass beside the state memory, started by the
sequencer, adds each staged 40-bit product to its actuator's 32-bit stored
feedforward, and each own step (read from the applied frame's buffer) to its
command, both saturating, and then frees the buffer. The stored feedforward
keeps the accumulator's resolution and the feedforward shift is applied in the
PD law, so no rounding builds up from frame to frame and a frame followed by its
negation returns the feedforward exactly. The commit ends within 250 cycles of
the tick, before the sample window opens at 256, so every force of one tick uses
one consistent set of command and feedforward. The last node of the mirror has
only 24 actuators (19 x 36 = 684), and its actuators past 671 get no steps.

3.4 PD pipeline
---------------

The sequencer pulses ``sense_tick`` at each tick, and the sensor interface
answers with 9 beats of 4 samples inside the sample window, from 256 to 1,279
cycles after the tick. Beats go into a 9-beat sample buffer, because the
pipeline handles one actuator every two cycles (the state memory is read and
then written on its single port). The pipeline's clock gate opens at the tick,
so the first beat is never lost in the gate. For each actuator the pipeline
computes the PD law of the interface specification, section 6.2, writes back
the last error, and sends the forces four to a beat with ``force_first`` on the
first beat of each tick, so the coil driver can find actuator 0 again after a
core reset.

.. table:: PD field widths

   ======================  ======  ===========================================
   Field                   Bits    Note
   ======================  ======  ===========================================
   command, sample         16      signed
   error ``e``             17      exact
   difference ``d``        18      exact, against the stored last error
   stored last error       16      ``sat_16(e)``
   ``kp x e + kd x d``     35      exact
   stored feedforward      32      saturating, accumulator resolution
   row result              40      sticky overflow, saturates to its sign
   force                   16      clamped to the force limit, then to 16 bits
   ======================  ======  ===========================================

3.5 Tick alignment
------------------

A broadcast write of the ``align`` register aligns the tick counters of all 19
nodes, each correcting for its own ring delay with its ``hop_offset`` register,
so every node that holds a frame by the same tick applies it at the same tick,
except in the two cases that the interface specification names (section 5.2).
An alignment never cuts a loop short: the tick in progress finishes, and the
next tick comes at the first count 0 that is at least 2,300 cycles after it
and after any product start at a count 0 without a tick.
Each node therefore numbers its count 0s, ticked or not, from the first one
that the nodes share after the alignment. A node whose first shared count 0
passes without a tick keeps the same eligible count 0s as one that ticked
there, and a node whose load came after that count 0, which its sum of
``align`` and ``hop_offset`` shows, starts its numbering at 1.
After the memory clear that follows a core reset, the first tick likewise comes
2,300 cycles after the clear, so samples answering a tick from before the reset
cannot fall into the first new window.

4. Memories
===========

All memories are single-clock kit macros on ``clk``. Every bank's read data is
registered at the bank with no logic in front of the register other than one
2-to-1 select, because the slow-corner clock-to-output is 6.4 ns of the
8.695 ns period. With more than two banks per lane (4 lanes) each bank's read
data is registered before the select.

.. table:: Memories

   ===============  =================================  =====  ===================  ====================================
   Group            Macro                              Count  Placed size (um)     Contents
   ===============  =================================  =====  ===================  ====================================
   Step buffers     RM_IHPSG13_2P_512x32_c2_bm_bist    2      219.77 x 685.49      frame A at 0 to 167, frame B at 256
                                                                                   to 423, low and high halves
   Banks            RM_IHPSG13_1P_512x64_c2_bm_bist    12     191.34 x 784.48      a lane's rows, 4 coefficients a word,
                                                                                   504 of 512 words used
   Gains            RM_IHPSG13_1P_64x64_c2_bm_bist     1      64.36 x 784.48       kp, kd, bias, force limit
   State            RM_IHPSG13_1P_64x64_c2_bm_bist     1      64.36 x 784.48       command, last error, feedforward,
                                                                                   staging of 40-bit results
   ===============  =================================  =====  ===================  ====================================

The state memory stages the 36 row results of a product in 23 of its 28 spare
words: the low 32 bits of two results a word in 18 words and the high 8 bits of
eight results a word in five more, written with the macro's bit mask. The
layouts of every word are given in the interface specification, section 8.

Access conflicts are resolved in fixed priority on each macro: the clear first,
then the PD pipeline, the commit and the engine's reads, then result writes,
then ring accesses, which wait for a free cycle. A bank is free 7 cycles in 8
during a product at 6 lanes. The ring can write the banks and gains and read
every memory, but never writes the state memory. A lane's coefficient register
loads only in the lane's own read cycles, and a ring read of a bank is captured
in a register of its own, so a ring access never disturbs a product.

5. Ring node and crossing
=========================

The ring carries bytes with a frame bit that is high throughout a packet. Every
node forwards each byte one ring cycle later, through a register that is never
clock gated. Packets are acted on as they pass: writes are applied, read data
replaces the packet's data bytes, an enumeration packet gives each node its
number and passes it on incremented, and a status byte at the end of each packet
collects the done and refused marks of the addressed nodes. Burst writes
auto-increment the address, so the whole coefficient set (6,048 words) loads in
one packet of 48,392 ring bytes.

Core accesses cross through ``ple_ring_bridge``: a held request with a
two-stage synchronized toggle, and an acknowledge back the same way, with read
data held by the core half. Configuration that the core uses lives in the core
domain. The ring cannot stall, so an access that the core cannot take, or
cannot serve before its data bytes pass, is refused and the host retries.
Each half of the bridge is reset by its own domain's reset alone, and sees the
other domain's reset only as a level through its own synchronizer. The core
half runs an access one cycle after loading its request, and only if the
request fields still hold what it loaded and the ring is still up, because a
ring reset clears the fields at an arbitrary point of the core cycle. The ring
half takes the refusal into a register of its own, one ring edge before the
node uses it. No request is accepted until both halves are out of reset, so a
reset of one side never repeats or invents an access.

After a ring reset the node forwards frame low and ignores its input until it
has seen the input frame low. Nodes downstream therefore see a packet cut by the
reset as one packet cut short, which they discard from the partial word on,
and never take a data byte for a header.

6. Clocks, resets and modes
===========================

The block has two clocks and two resets. Both resets are asynchronous in
assertion and leave through a two-stage synchronizer in their own domain. After
the core reset the sequencer clears every memory (512 cycles) before any port
accepts a transfer. The lengths and the effect of each reset alone are given in
the interface specification, section 3.

.. table:: Clocks and static inputs by mode

   ==============  ==============================================  =================================
   Name            Function mode (``func``)                        Scan shift mode (``shift``)
   ==============  ==============================================  =================================
   clk             8.695 ns, setup uncertainty 0.3 ns, hold 0.05   40 ns, drives every register
   ring_clk        40 ns, asynchronous, setup uncertainty 1.0 ns   unused, the ring domain takes clk
   rst_n           core reset, asserted low                        held inactive by ``test_mode``
   ring_rst_n      ring reset, asserted low                        held inactive by ``test_mode``
   test_mode       0                                               1
   scan_en         0                                               1
   ==============  ==============================================  =================================

In test mode the clock mux ``ple_clock_mux`` puts the ring domain on ``clk``,
so the eight scan chains mix both domains without lockup latches. Chains are
balanced within 5% of each other and stitched by location after global
placement. Every chain ends on a ``clk`` register that is no synchronizer's
first stage, because function mode times the scan outputs against ``clk``.

The clock is gated by register group, through 54 clock gates
(``ple_clock_gate``) at one level, 53 on ``clk`` and the ring node's on the
ring domain's clock (section 6.1). The test enable of every gate is
``scan_en``, so every register is clocked in every shift cycle and every
chain shifts. Each SRAM wrapper holds its macro's memory, write and read
enables inactive while ``scan_en`` is high, and every other input of every
macro is held constant in shift (section 6.5), so the macros stay idle, keep
their contents and see no input move. Capture cycles and function mode are
unchanged.

6.1 Clock gating
----------------

A group of registers gets a clock gate of its own when it has at least eight
bits and its gate saves more power in the step storm than the gate and the
clock buffers below it cost in scan shift. Gates are never cascaded: every
gate takes the ungated clock of its domain, and a group that a unit gate
clocked in release 1.1 has that gate's enable in its own enable, ANDed in or
implied by its terms. A group's enable is the OR of every condition under which any
register of the group changes, so it covers loads, clears, restarts and the
return of a pulse to 0. Valid, pending and one-cycle pulse flags stay out of
the group gates unless their clearing condition is in the enable. Every
enable also holds the inverse of its domain's internal reset, so every gate is
open while that reset is asserted and no register depends on a clock edge to
enter or leave reset. No enable has a path from ``scan_en`` other than the
gate's own test pin, and none comes from the bank read data.

An enable must settle before the clock reaches its gate, which is earlier than
the group's registers by the tree below the gate. Every enable therefore
leaves a register, or a few gates after one. The enables of the sample data
and the beat data gates come from ``sense_valid`` and ``cmd_valid``, inside
the input budgets of section 7.

6.2 Gates
---------

The gates are listed below, with each gate's enable, the register bits behind
it in the RTL and its enable duty in the step storm. The duty is the share of
core cycles with the enable high in the storm window of the RTL simulation
(39,100 cycles), and for the ring node's gate the share of ring cycles. The
lane gates are instantiated in each of the six lanes (``l`` = 0 to 5) with
the same bits and duty. Unit gates are marked (unit), and every enable also
holds its domain's reset.

.. table:: Clock gates

   ==============================================  =================================================  ====  ======
   Gate                                            Enable                                             Bits  Duty
   ==============================================  =================================================  ====  ======
   ``u_feedforward.g_lane[l].u_lane``
   ``.u_clock_gate`` (unit)                        product running, or a ring access to the lane's    219   83.1%
                                                   banks in progress
   ``.u_word_gate``                                the lane's word slot, one cycle in four of a       134   20.6%
                                                   product
   ``.u_result_gate``                              last column of a row in the accumulator            44    0.1%
   ``.u_ring_read_gate``                           capture stage of a ring read of the lane's banks   64    0.0%
   ``u_feedforward``
   ``.u_slot_sequence_gate``                       product start, and the last cycle of each slot     26    20.6%
   ``.u_result_bus_gate``                          a row result or an own step sent on the result     71    0.9%
                                                   bus
   ``.u_ring_return_gate``                         a lane completes a ring access                     64    0.0%
   ``u_pd``
   ``.u_clock_gate`` (unit)                        tick, samples, pass, commit, results, staging,     25    19.1%
                                                   memory reads or a ring access in progress
   ``.u_sample_data_gate``                         ``sense_valid``                                    64    0.4%
   ``.u_sample_buffer_gate``                       a beat accepted into the sample buffer             576   0.4%
   ``.u_read_word_gate``                           a state or gains read in the cycle before          128   2.6%
   ``.u_stage_1_gate``                             an actuator issued, or ``sense_tick``              29    1.6%
   ``.u_stage_2_gate``                             stage 1 valid                                      23    1.6%
   ``.u_stage_3_gate``                             stage 2 valid                                      138   1.6%
   ``.u_stage_4_gate``                             stage 3 valid                                      175   1.6%
   ``.u_stage_5_gate``                             stage 4 valid                                      138   1.6%
   ``.u_stage_6_gate``                             stage 5 valid                                      106   1.6%
   ``.u_stage_7_gate``                             stage 6 valid                                      60    1.6%
   ``.u_stage_8_gate``                             stage 7 valid                                      22    1.6%
   ``.u_force_gate``                               stage 8 valid                                      113   1.6%
   ``.u_result_input_gate``                        a beat on the result bus                           71    0.9%
   ``.u_commit_gate``                              apply, or the commit pass running                  276   3.5%
   ``.u_fifo_gate``                                a row result pushed to staging                     93    0.7%
   ``.u_ring_read_gate``                           capture stage of a ring read of either memory      64    0.0%
   ``u_sequencer``
   ``.u_schedule_gate``                            clear running, count 0, alignment load, product    39    0.1%
                                                   end
                                                   or commit end
   ``.u_access_gate``                              a core access from its request to its answer       187   0.0%
   ``u_ring_bridge``
   ``.u_request_gate``                             a new request taken from the ring half             84    0.0%
   ``.u_response_gate``                            the answer of an access                            64    0.0%
   ``u_receiver``
   ``.u_clock_gate`` (unit)                        beats, reads, own steps, ring accesses and their   7     42.9%
                                                   flags
   ``.u_beat_gate``                                a beat accepted (``cmd_valid`` and ``cmd_ready``)  64    2.6%
   ``.u_fill_gate``                                beat valid, product start, apply or buffer         18    2.6%
                                                   release
   ``.u_own_address_gate``                         an own-step request of the commit                  9     0.2%
   ``.u_read_data_gate``                           a step buffer read in flight                       64    20.8%
   ``u_ring_node``
   ``.u_clock_gate`` (unit)                        ``ring_in_frame``, a packet in progress or an      221   0.0%
                                                   access outstanding
   ==============================================  =================================================  ====  ======

The 45 group gates hold 4,218 register bits, which synthesis keeps as 4,216
flops, and the nine unit gates 1,567. At ``LANES`` = 4 each bank's read
register of a lane has a gate of its own as well, opened by that bank's read.

6.3 Registers outside the group gates
-------------------------------------

The unit gates of the lanes, the PD pipeline, the receiver and the ring node
stay, because the registers left behind them still change only while the unit
is active. The registers that sit on a unit gate or on the free clock are
listed below with the reason (bits for each lane where marked).

.. table:: Registers on a unit gate or ungated

   ================  ====================================================  ====  ==========  ===================================
   Unit              Registers                                             Bits  Clock       Reason
   ================  ====================================================  ====  ==========  ===================================
   Lane, each        ``slot_1``, ``slot_2`` and their bank, address,       27    unit gate   load every cycle of a product
                     row and flag copies
   Lane, each        ``word_valid``, ``word_phase``                        3     unit gate   change every cycle of a product
   Lane, each        ``coef``, ``step``, ``partial_*``, ``product``,       181   unit gate   load every cycle of a product
                     ``acc`` with their tags, ``acc_wrapped``,
                     ``acc_sign``
   Lane, each        ``result_pending``, ``overflow``                      2     unit gate   pending flag and pulse
   Lane, each        ``ring_pending``, ``ring_read_stage``,                6     unit gate   ring flags, under eight bits
                     ``ring_select``, ``ring_done``
   Feedforward       ``running``, ``phase``, ``slot``, ``engine_busy``,    9     clk         change every cycle of a product
                     ``drain``
   Feedforward       ``result_valid``, ``credit_return``, ``credits``,     7     clk         pulses, a status copy and a 2-bit
                     ``product_done``, ``coef_done``, ``acc_overflow``                       counter
   PD pipeline       ``valid_1`` to ``valid_8``, ``state_read``,           16    unit gate   valid flags and pulses
                     ``gains_read``, ``force_valid``,
                     ``result_in_valid``, ``commit_done``,
                     ``own_step_request``, ``result_credit``,
                     ``memory_done``
   PD pipeline       ``pass_active``, ``fifo_count``, ``fifo_head``,       9     unit gate   small control state, moves on most
                     ``stage_phase``, ``ring_pending``, ``ring_stage``,                      active cycles
                     ``ring_from_state``
   PD pipeline       ``since_tick``                                        11    clk         counts every cycle to saturation
   PD pipeline       ``sense_tick``, ``sample_valid``,                     8     clk         pin and window flags that open the
                     ``sample_in_window``, ``beat_count``,                                   unit gate
                     ``window_miss``
   Sequencer         ``tick_count``, ``since_tick``                        24    clk         free-running tick counters
   Sequencer         ``tick``, ``product_start``, ``apply``,               10    clk         one-cycle pulses
                     ``buffer_release``, ``product_overrun``,
                     ``acc_done``, ``coef_request``,
                     ``memory_request``, ``step_request``,
                     ``align_load``
   Sequencer         ``waiting``, ``waiting_buffer``, ``status``           6     clk         copy other units' flags every cycle
   Receiver          ``beat_valid``, ``beat_last``, ``cmd_ready``          3     clk         pin registers, load every cycle
   Receiver          ``frame_error``, ``own_pending``, ``ring_pending``,   7     unit gate   pulses, pending and tag flags
                     ``read_tag``, ``own_step_valid``, ``ring_done``
   Bridge            request, ring reset and acknowledge                   10    both        synchronizers
                     synchronizers
   Bridge            ``settle``, ``request_seen``, ``ack_level``,          10    clk         settle count, handshake flags and
                     ``checking``, ``acc_valid``, ``busy``,                                  the held refusal
                     ``answer``, ``refused_hold``
   Bridge            ``refused_ring``, ``request_previous``                2     ring clock  refusal copy and request edge
   Bridge, top       reset synchronizers of both halves and both           8     both        reset synchronizers
                     domains
   Ring node         ``armed``, ``ring_out_frame``, ``ring_out_data``      10    ring clock  forwarding register, never gated
   Ring node         every other register                                  221   unit gate   closed through the storm, so no
                                                                                             group gate would save power
   ================  ====================================================  ====  ==========  ===================================

Of the 5,901 flops, 118 run on the free clock of their domain.

6.4 Storm saving
----------------

Each group was sized against the step storm of release 1.1 (run 27), in the
same analysis, window and macro power. The table below gives, for each
group, the share of cycles in which its registers were clocked in release 1.1,
its change duty (the largest share of cycles in which one bit of the group
toggles, the lower bound of its enable duty), and the clock pin power saved
net of the gate's own cell and clock net, both at the change duty and at the
enable duty of section 6.2. A quiet flop's clock edge is priced at the
views' 0.0215 pJ (``sg13g2_sdfrbpq_1``), capped at each flop's internal
power. Lane rows give the range over the six lanes, for each lane.

.. table:: Saving of each group gate in the step storm, typical corner

   ==========================================  =======  =======  ============  ============
   Gate                                        Clocked  Change   Net saving    Net saving
                                               in 1.1   duty     at change     at enable
                                                                 duty (mW)     duty (mW)
   ==========================================  =======  =======  ============  ============
   lane ``u_word_gate``                        0.791    0.106    0.411-0.413   0.342-0.345
   lane ``u_result_gate``                      0.791    0.001    0.132-0.134   0.132-0.134
   lane ``u_ring_read_gate``                   0.791    0.000    0.247-0.249   0.247-0.249
   ``u_feedforward.u_slot_sequence_gate``      1.000    0.196    0.080         0.079
   ``u_feedforward.u_result_bus_gate``         1.000    0.007    0.287         0.286
   ``u_feedforward.u_ring_return_gate``        1.000    0.000    0.313         0.313
   ``u_pd.u_sample_data_gate``                 1.000    0.002    0.242         0.242
   ``u_pd.u_sample_buffer_gate``               0.184    0.000    0.404         0.395
   ``u_pd.u_read_word_gate``                   0.184    0.013    0.098         0.090
   ``u_pd.u_stage_1_gate``                     0.184    0.016    0.019         0.019
   ``u_pd.u_stage_2_gate``                     0.184    0.016    0.014         0.014
   ``u_pd.u_stage_3_gate``                     0.184    0.016    0.102         0.102
   ``u_pd.u_stage_4_gate``                     0.184    0.016    0.127         0.127
   ``u_pd.u_stage_5_gate``                     0.184    0.016    0.098         0.098
   ``u_pd.u_stage_6_gate``                     0.184    0.016    0.076         0.076
   ``u_pd.u_stage_7_gate``                     0.184    0.016    0.045         0.045
   ``u_pd.u_stage_8_gate``                     0.184    0.016    0.013         0.013
   ``u_pd.u_force_gate``                       0.184    0.002    0.078         0.071
   ``u_pd.u_result_input_gate``                0.184    0.007    0.052         0.051
   ``u_pd.u_commit_gate``                      0.184    0.018    0.183         0.161
   ``u_pd.u_fifo_gate``                        0.184    0.007    0.061         0.061
   ``u_pd.u_ring_read_gate``                   0.184    0.000    0.056         0.056
   ``u_sequencer.u_schedule_gate``             1.000    0.000    0.168         0.168
   ``u_sequencer.u_access_gate``               1.000    0.000    0.916         0.916
   ``u_ring_bridge.u_request_gate``            1.000    0.000    0.412         0.412
   ``u_ring_bridge.u_response_gate``           1.000    0.000    0.318         0.318
   ``u_receiver.u_beat_gate``                  1.000    0.017    0.250         0.247
   ``u_receiver.u_fill_gate``                  0.417    0.033    0.028         0.029
   ``u_receiver.u_own_address_gate``           0.417    0.001    0.013         0.013
   ``u_receiver.u_read_data_gate``             0.417    0.106    0.092         0.056
   ==========================================  =======  =======  ============  ============

Over the 45 gates the registers' saving is 9.497 mW and the gates cost
0.193 mW, which nets 9.30 mW at the change duty and 8.80 mW at the enable
duty. From release 1.1's 50.30 mW this projects 41.00 and 41.50 mW, against
the storm target of 45.27 mW (section 9.4). The table credits no clock net or
buffer below a gate, which now switches at the gate's duty. The final layout
of release 1.2 draws 39.75 mW in the storm (run 34, an estimate on the
typical SRAM views), below both projections, because its clock network
draws 5.80 mW against release 1.1's 7.57 mW.

6.5 Macro inputs in scan shift
------------------------------

Every macro input is held constant while ``scan_en`` is high, with the fewest
gates. The enables are held in the SRAM wrappers. Where one register or bus
drives a data input, it is held at its source: the ring write data at the
bridge's output (``acc_wdata``) and the beat data at the receiver's beat
register. Where the value is a decode of several scan registers, as for the
addresses and for the state memory's write data and bit mask, it is held at
the macro's port select, whose first case is ``scan_en`` and gives 0. No
select register is held, since some of them also feed gate enables. In
capture cycles and in function mode every pin carries the value that it
carried in release 1.1. What each macro sees in shift is listed below. The
clock pins run, the delay selects stay at 1 and the BIST pins at 0.

.. table:: Macro inputs while scan_en is high

   ======================  =========================  ==========================  ====================  =========================
   Macro                   Enables                    Data                        Bit mask              Address
   ======================  =========================  ==========================  ====================  =========================
   Banks (12)              0, held in the wrapper     0, ring write data held at  tied to ones          0, at the lane's port
                                                      the bridge                                        select
   Step buffers (2),       0, held in the wrapper     0, beat data held at the    tied to ones          0, at the receiver's
   port A                                             receiver's beat register                          write select
   Step buffers (2),       0, held in the wrapper     tied to 0                   tied to 0             0, at the receiver's
   port B                  (write enable tied to 0)                                                     read select
   Gains memory            0, held in the wrapper     0, ring write data held at  tied to ones          0, at the PD pipeline's
                                                      the bridge                                        gains select
   State memory            0, held in the wrapper     0, at the PD pipeline's     0, at the state       0, at the PD pipeline's
                           and at the state select    state select                select                state select
   ======================  =========================  ==========================  ====================  =========================

6.6 Shift budget
----------------

The added gates are held open in shift and draw power there, as do the clock
buffers below them, while the holds of section 6.5 save the switching of the
macros' data, bit-mask and address pins and of the nets that drive them. The
budget below sets the 45 gates and 604 buffers of release 1.2's synthesized
netlist (leaf clusters of 8) against release 1.1's shift analysis of run 27,
on its 1,675 held nets, at 25 MHz and the typical corner.

.. table:: Shift budget of the added gates (mW)

   ===========================================  ===========  =============
   Figure                                       Alternating  Pseudo-random
   ===========================================  ===========  =============
   Macro data pins (``A_DIN``)                  1.697        1.524
   Macro bit-mask pins (``A_BM``)               0.188        0.145
   Macro address pins (``A_ADDR``, ``B_ADDR``)  0.013        0.012
   Held nets' own switching                     0.181        0.161
   Saving                                       2.078        1.841
   Gates held open, cells and clock inputs      0.067        0.067
   Buffers below the gates                      0.756        0.756
   Inputs of the hold logic                     0.014        0.012
   Cost                                         0.837        0.836
   Net saving                                   1.241        1.006
   ===========================================  ===========  =============

The budget comes out at a saving in both windows. It charges every buffer
below an added gate as new, although the registers behind the gates were
driven by leaf buffers of the tree before as well, and its cost was taken as
an upper bound. That claim was wrong. The clock network of the final layout
cost more than the budget allowed, and the shift windows of run 34 come to
31.09 and 22.23 mW, above the targets of section 9.4 by 0.81 and 0.52 mW.
The shift power of run 34 is listed below by part, beside release 1.1's of
run 27, for the alternating window.

.. table:: Shift power by part, alternating window, typical corner (estimates, mW)

   ===========================================  ===========  ===========
   Part                                         Release 1.1  Release 1.2
                                                (run 27)     (run 34)
   ===========================================  ===========  ===========
   Flops                                        19.97        20.21
   Clock gates                                  0.01         0.10
   Clock tree cells and trunk                   2.58         3.57
   Macros                                       1.90         0.01
   Other cells                                  7.72         7.21
   Total                                        32.18        31.09
   ===========================================  ===========  ===========

The holds saved what the budget expected. The clock network (gates, tree
cells and trunk) draws 3.67 mW against 2.59 mW, 1.07 mW more where the
budget allowed 0.82 mW for the gates and their buffers, and the
pseudo-random window shows the same rise (3.65 against 2.60 mW). The cause
is the spread of the groups. Each group's registers lie over its unit's
whole area (the word registers of lane 2 span about 800 x 860 um, across the
lane's column and the channel below its banks), so every gate's subtree
spans that area again, and the tree builder adds delay cells to balance the
small subtrees against the large. The tree holds 1,507 cells against release
1.1's 1,065, and the
subtrees below the lane gates cost 0.50 to 0.78 uW a sink against 0.41 to
0.50 uW below release 1.1's lane gates. A budget from the synthesized
netlist cannot see this, since the spread comes from placement. Release 1.2
stands with the miss as the pending row ``ple-shift-power``, and release 1.3
recovers it (section 6.7).

6.7 Shift power recovery
------------------------

Release 1.3 recovers the shift power that release 1.2 missed, with the same
function, ports, pins, outline, core, macro places, power grid, trunk and tap
trees. Run 34's shift analysis was first broken down by clock gate and by the
register groups that drive the combinational cells (``make shift-breakdown``).
The main figures are listed below. A combinational cell's power goes in equal
parts to the groups whose registers reach its input cone and toggle in the
window.

.. table:: Shift power of release 1.2 by part, run 34, typical corner (mW)

   ============================================  ===========  =============
   Part                                          Alternating  Pseudo-random
   ============================================  ===========  =============
   Clock network, 54 gates and the tree          3.668        3.654
   of which the 24 lane gates' subtrees          1.771        1.771
   Combinational cells                           7.207        4.856
   of which the six lanes                        3.381        2.510
   of which the lanes' first stage (from         1.345        1.100
   ``step`` and ``coef``)
   of which the lanes' second stage (from        0.156        0.112
   ``partial_high`` and ``partial_low``)
   of which the lanes' accumulate (from          0.289        0.213
   ``product`` and ``acc``)
   ============================================  ===========  =============

The subtrees of the lane gates, whose registers span up to 2,280 um across
and 900 um up, cost 0.51 to 0.78 uW a register, while gates whose registers
lie within about 600 um cost 0.38 to 0.50 uW. The tree holds no delay-gate cell. Its padding
shows as 152 serial cells, each driving one other tree cell alone. Each
lane's ``step`` and ``coef`` registers load in every shift cycle with the
chain, so the multiplier behind them switches as the data shifts.

Two fixes were sized from these tables, each with its own cost in shift.
Together they had to be expected to save the miss plus 0.3 mW, 1.11 and
0.82 mW. The margin of 0.3 mW covers the move from an estimate to the layout,
which for release 1.2's budget (section 6.6) was +0.59 mW with the stock
tree (run 30) and +0.15 and -0.15 mW with the final flow (run 34).

.. table:: Sizing of the fixes from run 34 (mW, alternating / pseudo-random)

   ===========================  ===============  ===============  ===============
   Fix                          Expected saving  Own cost         Net
   ===========================  ===============  ===============  ===============
   Operand holds, 6 lanes x 32  1.345 / 1.100    0.04 / 0.03      1.30 / 1.07
   bits
   Gate clones, about 110       0.54 / 0.53      0.23 / 0.19      0.31 / 0.34
   Total                                                          1.61 / 1.41
   Needed (miss + 0.3)                                            1.11 / 0.82
   ===========================  ===============  ===============  ===============

The holds are credited with the whole first stage, and charged with the 192
hold gates, whose inputs still follow the operand registers. The clones are
credited with half the clock network's rise over release 1.1 (1.08 and 1.05
mW), since their parts may still span up to 500 um, and charged with each
clone's cell held open (1.85 and 1.59 uW, run 34's gate cells) and the wire
that its enable adds. The holds are therefore a required part of the release,
and the clones alone would not meet the target with its margin.

Operand holds. Each lane's ``step`` and ``coef`` operands pass to the
multiplier through one AND gate a bit with ``scan_en`` inverted, on kept
wires (``step_operand``, ``coef_operand``), so they are 0 in every shift cycle
and unchanged with ``scan_en`` low. No later stage is held: the partial
products, the product and the accumulator are scan registers themselves, and
the 40-bit accumulate must close in one cycle (section 12). The holds add one
gate to the multiplier's first stage, whose worst path (``step`` to
``partial_low`` of lane 3) keeps 0.618 ns at the slow corner in the flow's
timing against 0.648 ns without the holds (run 34), so both operands are
held.

.. table:: Held operands

   ================================  ====  =====================  ================
   Operand                           Bits  Held value             Gates
   ================================  ====  =====================  ================
   lane ``l`` ``step_operand``       16    0 while ``scan_en``    16 AND, l = 0-5
   lane ``l`` ``coef_operand``       16    0 while ``scan_en``    16 AND, l = 0-5
   ================================  ====  =====================  ================

Gate clones. After global placement the flow splits every gate whose
registers lie farther than the reach from their centroid into clones
(``flow/gate_clones.tcl``). The registers are parted from the one farthest
from any part's centroid until each lies within the reach of its part's
centroid, counted as wire length, and a part of fewer than the least count
then joins its nearest neighbour. The gate keeps its first part and moves to
its centroid, and each further part gets a clone named
``<gate>.u_clone_<n>``, placed at the part's centroid, with the gate's enable
and clock. Every part's gate takes ``scan_en`` from the branch of the scan
enable tree that serves the part's register nearest its centroid, traced back
to the port through buffers and an even number of inverters, because one test
enable net to every clone of a gate ran across the unit and broke the slew
limit of the gates' test pins once routed (2.61 ns against 2.51 ns). Enable
nets that exceed the fanout limit of 8 are buffered by the placer's design
repair, and the tree is then built over the whole clock as before.

The reach and the least count follow from the kit and run 34. A leaf buffer
drives at most 8 registers (the Liberty fanout limit), so a clone of fewer
would carry a leaf buffer of its own for fewer registers than the leaf
buffers of the tree, and the least count is 8. A clone's cell held open
costs 1.85 uW, which the 0.2 to 0.3 uW a register that a spread subtree
costs over a compact one repays from about 8 registers on. Gates whose
registers lie within about 500 um cost the compact rate, so a part may span
500 um, which sets the reach at 250 um from the part's centroid. A clone's
enable adds wire that switches in shift, at most 3.1 nW an um (0.173 fF an
um, one change a cycle at 25 MHz), against 5.2 nW an um for a clock wire
(0.145 fF an um, rising and falling each cycle), so the enable costs less
than the clock wire that the clone saves.

.. table:: Gates and clones by unit (run 41)

   ==============  =====  =====  =====  =========
   Unit            Gates  Split  Parts  Registers
   ==============  =====  =====  =====  =========
   Lanes (6)       24     19     82     2,766
   Feedforward     3      3      8      161
   PD pipeline     17     9      37     2,101
   Sequencer       2      1      10     223
   Receiver        5      2      8      162
   Bridge          2      2      7      149
   Ring node       1      1      4      221
   Total           54     37     156    5,783
   ==============  =====  =====  =====  =========

Of the 54 gates, 37 were split, into 102 clones. The stage lists every part
with its registers and the fanout of its enable net
(``reports/3_gate_clones.rpt``), and the clock tree stage lists the tree cells
and serial cells below each gate and clone (``reports/4_gate_clones.rpt``).
No enable net drives more than 6 gate cells. The clones are proved against
the placed netlist register by register, and the final netlist likewise,
which carries the RTL proofs of the placed netlist to it (section 11).

The results of release 1.3's final layout are listed below beside release
1.2's. They rest on the flow's own extraction, as run 34's figures do.

.. table:: Shift power by part, typical corner (mW, alternating / pseudo-random)

   ===========================  ===============  ===============  ===============
   Part                         Release 1.2      Release 1.3      Change
                                (run 34)         (run 41)
   ===========================  ===============  ===============  ===============
   Flops                        20.21 / 13.72    20.15 / 13.66    -0.06 / -0.06
   Clock gates                  0.10 / 0.08      0.28 / 0.24      +0.18 / +0.16
   Clock tree cells and trunk   3.57 / 3.57      2.83 / 2.83      -0.74 / -0.74
   Macros                       0.01 / 0.01      0.01 / 0.01      0.00 / 0.00
   Other cells                  7.21 / 4.86      6.34 / 4.10      -0.87 / -0.76
   Total                        31.09 / 22.23    29.60 / 20.83    -1.49 / -1.41
   ===========================  ===============  ===============  ===============

The lanes' first stage fell from 1.345 and 1.100 mW to 0.038 and 0.033 mW,
as the sizing expected. The clock network, gates included, fell from 3.67
and 3.65 mW to 3.11 and 3.07 mW, with 1,372 tree cells. The combinational
cells outside the lanes rose by 0.52 mW in the alternating window (the
sequencer by 0.23 mW, the ring node, bridge and feedforward engine by about
0.10 mW each), partly the clones' longer enable nets and their buffers, whose
drivers alone went from 0.04 to 0.09 mW, and partly the new placement. The
sizing had charged the enable wire 0.04 mW. Counting that whole rise
against the clones, their net saving comes to about 0.0 mW where 0.31 mW was
expected, and the holds carry the release. Both windows lie below the targets of section 9.4, by 0.68 and
0.88 mW, and below the trial bars of 29.98 and 21.41 mW.

7. Port budgets
===============

The budgets are outside delays counted from the mean clock arrival at the
registers. Every port is driven by ``sg13g2_buf_4`` and loaded with 20 fF. Every
output leaves a register. Every input reaches its first register through a
few gates of input logic (``cmd_valid`` qualifies the receiver's data
registers, which takes about 3.0 ns at the slow corner), so the largest core
budget, 4.6 ns on ``cmd_*``, leaves 4.1 ns of the core period for the wire,
that logic and the register.

.. table:: Port budgets

   ==============================  ===========  ===========  ==================
   Ports                           Input (ns)   Output (ns)  Clock
   ==============================  ===========  ===========  ==================
   sense_*                         3.1          3.1          clk
   force_*                         -            3.5          clk
   cmd_*                           4.6          4.6          clk
   ring_*                          16.0         16.0         ring_clk
   scan_* (func)                   40% period   40% period   clk
   every port (shift)              16.0         16.0         clk at 40 ns
   ==============================  ===========  ===========  ==================

8. Floorplan
============

8.1 Outline
-----------

The outline is a 4:1 rectangle between the sensor interface (north) and the
coil-driver interface (south). Utilization is the standard-cell area of the scan
netlist over the core area less the macro area, and the outline was sized for
53% at the first synthesis:

``core area = macro area + cell area / 0.53``, ``W = 2 x sqrt(core area)``,
``H = W / 4``.

At the first synthesis (run 01) the scan netlist held 650,125 um2 of cells,
so the core came to 3,430,204 um2 and the outline to 3,704.4 x 926.1 um, which
is 245 rows. The RTL is frozen, and with it the outline. The die is fixed at
exactly 3,704.4 x 926.1 um (3,430,645 um2).

8.2 Core margins
----------------

The core is inset in the die so that every shape of the block lies inside the
die, which the block's LEF abstract and chip integration require. Each margin is
the least whole number of rows or sites that holds the shapes at that edge.

* North and south: the Metal1 rails are centred on the row boundaries and are
  0.44 um wide, and the TopMetal1 straps end 0.63 um past the edge rails to
  enclose the TopMetal1 pads of their via stacks. One row (3.78 um) holds them,
  with 3.15 um to spare.
* West and east: the rails and Metal5 straps end at the core edge, and the
  TopMetal1 straps start at least 8 um inside it. The cells' own layouts reach
  past their sides, NWell by 0.24 um and pSD by 0.07 um, so the core needs one
  site (0.48 um). The die is 7,717.5 sites wide, and the east margin also takes
  the half site left over.

The resulting core and its utilization with the frozen RTL are listed below.

.. table:: Outline and core

   ==============================  ======================================
   Figure                          Value
   ==============================  ======================================
   Die                             (0, 0) to (3,704.40, 926.10) um
   Core                            (0.48, 3.78) to (3,703.68, 922.32) um
   Rows                            243 of 7,715 sites
   Margins                         3.78 um north and south, 0.48 um west,
                                   0.72 um east
   Core area                       3,401,537 um2
   Cells of the scan netlist       649,989 um2
   Utilization at the floorplan    54.25%
   ==============================  ======================================

The margins take 29,108 um2 of the die, which raises utilization from the
53% that sized the outline to 54.25%. The floorplan check holds utilization at
the floorplan within 2 points of 53%, and fails on any rail, strap, via, pin,
macro or cell that reaches past the die.

8.3 Macro row
-------------

The macros form one row along the north edge, flush with the core, each rotated
so that its pin edge is vertical. From west to east the row holds the west
strip, six lane tiles and the east strip.

* West strip: the two step buffers with their pins facing a shared column for
  the receiver, and below them the sequencer, ring node and bridge.
* Lane tile: bank 2l with its pins east, a column for lane l, and bank 2l+1 as
  its mirror image with its pins west. Equal bits of the two banks face each
  other across the column, so the select and register sit between them.
* East strip: the gains and state macros facing the PD column, with the sensor
  pins above it on the north edge and the force pins below it on the south edge.

The macros stand flush with the north edge of the core (y = 922.32 um). Each
column between facing pin edges gets a share of the free width in proportion to
its logic, and at least 40 um. The PD column also holds the span of the sensor
pins above it, and each lane column gets the mean of the lanes' logic. The
columns at the frozen RTL are listed below.

.. table:: Logic columns of the macro row

   ==========  ==============  ==========  ===========
   Column      West edge (um)  Width (um)  Logic (um2)
   ==========  ==============  ==========  ===========
   receiver    220.25          40.00       14,043
   lane 0      676.16          75.73       47,376
   lane 1      1,139.37        75.73       47,376
   lane 2      1,602.58        75.73       47,376
   lane 3      2,065.79        75.73       47,376
   lane 4      2,529.00        75.73       47,376
   lane 5      2,992.21        75.73       47,376
   PD          3,328.44        310.88      194,482
   ==========  ==============  ==========  ===========

Chip integration holds the macro places of release 1.1, so from release 1.3
on the floorplan puts each macro back at its released place and orientation
from the outline file that also holds the pins (``signoff/ple_outline_1_1.def``),
and the sign-off command's frozen check holds them there. The column shares
of a later netlist would move macros by up to 0.48 um. Release 1.2 (run 34)
had bank 7 0.24 um west of its release 1.1 place, and every other macro at it.

A channel runs along the south edge under the row, 134.06 um high under the
banks (the core's 918.54 um less the banks' 784.48 um) and 233.05 um under the
step buffers. It carries the step broadcast, the ring's write bus to the banks and its read-return bus,
the result bus (which also carries the own steps to the commit), the clock trunk
and the power straps. Buses of the channel also route on Metal5 over the banks,
which block only Metal1 to Metal4.

8.4 Pins
--------

Sensor pins are on the north edge, force pins on the south edge, the clocks,
resets, command stream, ring input, test and scan pins on the west edge, and the
ring output on the east edge. Each pin is a 0.2 x 0.72 um rectangle from the
die edge inward, on Metal2 or Metal4 on the north and south edges and on
Metal3 on the west and east edges, where the pins stay within the height of the
core's rows. The via stacks of the edge rails start 3.15 um from the die edge,
so no stack meets a pin.

The pins were placed at RTL freeze by the pin placer within these edges and
released with release 1.1. From release 1.2 on, the floorplan reads them from
the released outline file (``signoff/ple_outline_1_1.def``, generated from
release 1.1's final DEF) after the pin placer has run, puts every signal pin
back on its released layer, shape and place, and stops on a port that the
file lacks or on a released pin without a port. The sign-off command's frozen
check holds ports, pin shapes, pin order and outline to the same file, and
found no change in run 34.

9. Power grid
=============

Layers are Metal1 to TopMetal1, and TopMetal2 belongs to the chip grid. The grid
has Metal1 rails, TopMetal1 straps across the core's height, and Metal5 straps
across its width, over the banks too. The TopMetal1 straps end 0.63 um past the
edge rails, inside the core margins. The macros' supply pins are Metal4
bars along their native width, so once a macro is rotated they run east to west.
The TopMetal1 straps cross them, and each crossing of a same-net bar gets a
TopVia1, Metal5 and Via4 stack. The strap pitch gives every macro both nets
with at least 48 Via4 cuts per rail. ``VDDARRAY`` connects to ``VDD``.

Supply enters from TopMetal2 at five tap sites on the long centerline, at
``x = x0 + k W / 6`` (``k`` = 1 to 5), where ``x0`` and ``W`` are the west edge
and width of the core, and at ``y = H / 2``, which the die and core share. At
the fixed outline ``W / 6`` is 617.12 um, nineteen TopMetal1 pitches of
32.48 um, and the first VDD tap is at (609.48, 463.05) um. At each site the VDD
and VSS taps sit on neighbouring TopMetal1 straps of the two nets, half the
same-net pitch (16.24 um) apart, VDD west and VSS east. The taps are TopMetal1
pins as wide as their straps (3 um) and 30 um long along them (section 9.1).
These are the block's supply pins. Only the five TopMetal1 straps under the taps of a rail
are fed directly, so current reaches every other TopMetal1 strap east or west
through the Metal5 straps, which therefore run over the banks as well as the
standard-cell areas.

9.1 Drop and current density
----------------------------

The drop bar is 2% per rail at 1.25 times peak power, which is 1.6%
(19.2 mV at the typical 1.2 V) at the measured peak. Peak power is the
step-storm run of the testbench. Current density at that power stays under 70%
of half the technology LEF's DC limit on every rail, strap and via.

.. table:: Current density bars

   ================  =============  ================  ============
   Layer             LEF DC limit   Derated (half)    70% bar
   ================  =============  ================  ============
   Metal1            1.0 mA/um      0.5 mA/um         0.35 mA/um
   Metal2 to Metal5  2.0 mA/um      1.0 mA/um         0.70 mA/um
   Via1 to Via4      0.4 mA/cut     0.2 mA/cut        0.14 mA/cut
   TopVia1           1.4 mA/cut     0.7 mA/cut        0.49 mA/cut
   TopMetal1         15 mA/um       7.5 mA/um         5.25 mA/um
   TopVia2           10 mA/cut      5 mA/cut          3.5 mA/cut
   ================  =============  ================  ============

The chip's TopMetal2 grid lands on the taps with TopVia2 cuts of 0.9 um at a
pitch of 1.96 um, enclosed by 0.5 um, so a 3 um strap takes one column of
cuts. The sizing bound of section 9.2 (158 mA a rail) and the busiest tap's
share of its rail in the step storm (8.5 of 30.1 mA in run 13, 28%) give
45 mA, or 13 cuts at the bar. A tap 30 um long holds 15 cuts (52 mA).

9.2 Metal5 straps
-----------------

The end taps each feed 900 um of width, with 600 um overhangs that carry the
strips and the end banks. The bound used for sizing is every bank reading in
every cycle, about 95 mW of SRAM power at the typical corner, taken with an
equal share of logic power as 190 mW in all, or 158 mA at 1.2 V. Spread evenly
over the width this is 0.044 mA per um of width, so a 600 um overhang draws
26 mA per rail. With the current drawn evenly along the overhang, the drop along
Metal5 (0.103 ohm a square) to its far end is

``V = 0.103 x 600 / w x 26 mA / 2 = 0.80 / w`` volts,

where ``w`` is the total Metal5 width of one rail in um. Half of the 19.2 mV is
given to this path, the rest to TopMetal1 and the vias, so ``w`` must be at
least 84 um per rail over the block's height. Straps of 4 um at a pitch of
37.8 um per rail, centred on Metal1 rails of the same net, give 24 straps and
96 um on the 918.54 um core, and take
11% of the Metal5 tracks per rail, which leaves 78% to signals. The current
density at the tap, 26 mA over 96 um, is 0.27 mA/um, under the 0.70 bar. The
figures at the final outline and the measured power are recorded in the run
records.

9.3 SRAM access power
---------------------

The kit's SRAM Liberty views give the energy of one access as the internal
power of the port's clock pin, in a table by the state of ``MEN``, ``WEN`` and
``REN`` (typical views, 1.20 V and 25 C, pin ``A_CLK``, and ``B_CLK`` alike for
the two-port macro). The power analysis takes the three enables as
independent, so a workload in which they switch together is counted with only
a fraction of its accesses. The sign-off configuration therefore adds the
power of each macro's accesses to every instance of that macro (``macro_mw``),
and the views' own share stays in, so the figure errs high. The energies are
listed below.

.. table:: Energy of one access, typical corner

   ================================  ===========  ============
   Macro                             Read (pJ)    Write (pJ)
   ================================  ===========  ============
   RM_IHPSG13_1P_512x64_c2_bm_bist   68.90        80.02
   RM_IHPSG13_2P_512x32_c2_bm_bist   36.01        42.32
   RM_IHPSG13_1P_64x64_c2_bm_bist    39.05        50.50
   ================================  ===========  ============

The access rates of the step storm follow the schedule of section 3, with a
product taken as running without a gap, although at 6 lanes it runs 4,132 of
every 4,600 cycles. In each frame interval of 4,600 cycles:

* A coefficient bank reads once in 8 cycles.
* Port B of a step buffer reads a step word every 4 cycles, and 9 own-step
  words for the commit.
* Port A of a step buffer writes the frame's 168 beats.
* The state memory serves two ticks of the PD pipeline (36 reads and 36 writes
  each), the commit (36 state words and 23 staging words read, 36 state words
  written) and at most 72 staging writes of the product (the low and high part
  of 36 results, each under its bit mask). This is 131 reads and 180 writes.
* The gains memory serves one read for each actuator in each tick, 72 in all.

The power of an instance is its rate of reads and writes in a cycle, times
their energy, times 115 MHz. The gains memory draws 0.070 mW, so its master
takes the state memory's figure. Each figure is rounded up.

.. table:: Scheduled access power of each macro in the step storm

   ================================  ================  ================  ==========
   Macro                             Reads a cycle     Writes a cycle    macro_mw
   ================================  ================  ================  ==========
   RM_IHPSG13_1P_512x64_c2_bm_bist   0.1250            0                 0.991 mW
   RM_IHPSG13_2P_512x32_c2_bm_bist   0.2520 (port B)   0.0365 (port A)   1.222 mW
   RM_IHPSG13_1P_64x64_c2_bm_bist    0.0285            0.0391            0.356 mW
   ================================  ================  ================  ==========

The 16 macros add 15.05 mW to the power of the views. The testbench's step
storm reads the banks at 0.103 a cycle and the state memory at 0.026 reads and
0.037 writes a cycle, so the scheduled figures lie above what it draws, and
``make check-sram-power`` holds them there.

The shift analysis reads the state of ``MEN``, ``WEN`` and ``REN`` at every
rising clock edge of each macro port in the simulation dump, and prices each
edge at the view's clock pin energy for that state. This count takes the place
of the clock pin power that the analysis gives, so no access is counted
twice. The other input pins keep the views' energy at the activity of the
dump. With ``MEN`` low, a data or bit-mask pin still draws 0.232 pJ on a
rising and 0.098 pJ on a falling edge, and an address pin 0.009 and 0.002 pJ.
In release 1.0.1 the enables followed the shifted data, and the macros read
and wrote in shift. Release 1.1 held the enables, and the data, bit-mask and
address pins that still toggled drew 1.90 mW in the alternating window
(1.70 mW of it on the data pins). Release 1.2 holds every macro input in
shift (section 6.5), so only the clock pins move, and the views charge an
idle clock edge nothing.

9.4 Power targets
-----------------

Power is analysed at the typical corner with the macro power of section 9.3.
The targets below hold from release 1.2 on. Release 1.1's figures of run 27 set
them: the storm target is 10% below its 50.30 mW, and each shift target is
release 1.0.1's figure (52.74 and 42.02 mW) less the macros' whole share of
it (22.46 and 20.31 mW), both in run 27's analysis.

.. table:: Power targets

   ===========================  ==========  ==============================================
   Workload                     Target      Window
   ===========================  ==========  ==============================================
   Step storm                   45.27 mW    ``storm_start_ns`` to ``storm_end_ns``
   Scan shift, alternating      30.28 mW    32 shift cycles of alternating data
   Scan shift, pseudo-random    21.71 mW    32 shift cycles of pseudo-random data
   ===========================  ==========  ==============================================

No SRAM enable may be active in any shift cycle. The storm target is a goal
of the sign-off configuration, and ``make check-shift-power`` holds the shift
targets, with the macro pins' power reported by pin and condition.

The results of release 1.2's final layout (run 34) are listed below. They
rest on the kit's typical-only SRAM views and are estimates.

.. table:: Power targets against run 34

   ===========================  ==========  ==========  =============================
   Workload                     Target      Run 34      Result
   ===========================  ==========  ==========  =============================
   Step storm                   45.27 mW    39.75 mW    met
   Scan shift, alternating      30.28 mW    31.09 mW    missed by 0.81 mW
   Scan shift, pseudo-random    21.71 mW    22.23 mW    missed by 0.52 mW
   SRAM enables in shift        none        none        met, 14,892 shift cycles
   ===========================  ==========  ==========  =============================

The storm is 21% below release 1.1's. The shift windows fall by 1.09 and
1.16 mW, short of the targets, because the clock network below the added
gates draws more than release 1.1's (section 6.6). Both shift misses stood
as the pending row ``ple-shift-power`` of release 1.2.

The results of release 1.3's final layout (run 41) are listed below. They
rest on the same views and analyses.

.. table:: Power targets against run 41

   ===========================  ==========  ==========  =============================
   Workload                     Target      Run 41      Result
   ===========================  ==========  ==========  =============================
   Step storm                   45.27 mW    38.79 mW    met, macros 16.54 mW as before
   Scan shift, alternating      30.28 mW    29.60 mW    met by 0.68 mW
   Scan shift, pseudo-random    21.71 mW    20.83 mW    met by 0.88 mW
   SRAM enables in shift        none        none        met, 14,892 shift cycles
   ===========================  ==========  ==========  =============================

The shift windows fall by 1.49 and 1.41 mW from release 1.2 (section 6.7),
and the storm by 0.96 mW, mostly in the clock network (5.80 to 5.30 mW).

The shift targets were set on the router's extraction of the layout, so
they are judged there. The analysis also runs on sign-off's typical
extraction, which reads about 3% less wire capacitance, and its figures are
reported beside the judged ones. Switching power does not depend on the cut
resistance. The results of release 1.4's final layout (run 44) are listed
below.

.. table:: Power targets against run 44

   ===========================  ==========  ==========  ============  =============================
   Workload                     Target      Run 44      Sign-off's    Result
                                                        extraction
   ===========================  ==========  ==========  ============  =============================
   Step storm                   45.27 mW    39.69 mW    39.69 mW      met, macros 16.54 mW as before
   Scan shift, alternating      30.28 mW    29.70 mW    29.49 mW      met by 0.58 mW
   Scan shift, pseudo-random    21.71 mW    20.98 mW    20.83 mW      met by 0.73 mW
   SRAM enables in shift        none        none        -             met, 14,892 shift cycles
   ===========================  ==========  ==========  ============  =============================

The storm is sign-off's own analysis on its extraction. It rises by
0.90 mW from release 1.3, 0.53 mW of it in the clock network, and the shift
windows by 0.10 and 0.15 mW, because the setup repairs of section 11.2 size
cells up.

10. Clock tree
==============

The core clock enters on the west edge in the channel. A trunk of pre-placed
buffers runs east on Metal5 at twice the minimum width, with double spacing, to
the first branch at the die's center. From there a balanced tree splits east and
west to the strips and lane columns, with leaf clusters of 8 at most (the
Liberty fanout limit). The targets are insertion at most 3.0 ns and skew at most
0.6 ns over all registers and macro clock pins, at every corner.

The trunk is three ``sg13g2_buf_16`` buffers placed at x = 0, W/4 and W/2 in
the channel, in the gap between Metal5 straps nearest its middle, and routed on
Metal5 at 0.4 um (twice the minimum) with double spacing. The trunk is held
fixed, and the tree below it is built on the clock as a whole, because trees
built net by net from the trunk's taps are not balanced across the clock gates
(their registers spread by 1.85 ns in run 04). The tree balances the
registers behind all 53 gates of ``clk`` and the ungated ones to the same
insertion and skew targets, with the gates placed beside their groups. The
tree is built from inverters as well as buffers (``sg13g2_inv_4`` to
``_16``, ``sg13g2_buf_4`` to ``_16``), because a tree of buffers alone, which
the tree builder picks for a clock with gates on it, drew 0.37 mW more in
scan shift (section 6.6). The ring domain's clock, from ``ring_clk`` through
the clock mux, gets a tree of its own behind the ring node's gate. Hold is
repaired to a margin of 0.1 ns at every corner.

In run 34 (release 1.2) the trees of both clocks hold 1,507 cells. Over the
registers and the macros' clock pins, ``clk`` arrives 1.895 to 2.298 ns after
its pin at the slow corner in both modes (skew 0.403 ns), and ``ring_clk``
1.651 to 1.744 ns (skew 0.093 ns). The skew of ``clk`` is 0.243 ns at the
typical corner and 0.157 ns at the fast corner.

Release 1.3 builds the tree in the same way over its 156 gate cells, the 54
gates and their 102 clones of section 6.7. In run 41 the trees hold 1,372
cells. ``clk`` arrives 1.688 to 2.118 ns after its pin at the slow corner
(skew 0.430 ns), and ``ring_clk`` 1.097 to 1.190 ns (skew 0.093 ns). The
skew of ``clk`` is 0.280 ns at the typical corner and 0.194 ns at the fast
corner.

Release 1.4 builds the tree in the same way over 158 gate cells, the 54
gates and 104 clones, and the clock check reads sign-off's extraction one
corner at a time. In run 44 ``clk`` arrives 1.873 to 2.287 ns after its pin
at the slow corner (skew 0.414 ns), 1.232 to 1.506 ns at the typical corner
(0.274 ns) and 0.869 to 1.069 ns at the fast corner (0.201 ns), and
``ring_clk`` 1.072 to 1.191 ns at the slow corner (0.119 ns). The slew at
the registers' clock pins is at most 58.0 ps at the typical corner.

10.1 Clock slew limit
---------------------

Both modes' constraints set ``set_max_transition -clock_path`` on every
clock that they define: ``clk`` and ``ring_clk`` in function mode and
``clk`` in shift mode, where the ring clock mux passes ``clk`` to the ring
domain, so the one limit covers both trees there. It binds every pin of the
trees: the clock ports' buffers, the trunk, the tree's buffers and
inverters, the clock gates and their clones, the ring clock mux, and the
clock pins of the registers and the SRAMs. The value is 230 ps, derived
from the slow corner's library, not from the tree's measured slews, by
``scripts/clock_slew_derivation.py`` (``make clock-slew-table``), whose
tables follow. ``make check-clock-slew-table``, in CI, fails where the
committed tables differ from a fresh derivation or where either mode's
constraints set another value.

* Characterization. The tree cells, the ring clock's port buffer, the clock
  gate, the ring clock mux and the registers are characterized at the slow
  corner for input slews of 18.6 to 2,507.4 ps, with the same
  ``max_transition`` at every corner, and the SRAMs' clock pins for 8.0 to
  595.2 ps. The SRAMs' clock pins allow 595.2, 476.0 and 380.0 ps at the
  slow, typical and fast corner. A limit of 230 ps lies inside every range
  and at least 150 ps below every pin's own limit at every corner.
* Registers. At the slow corner, the scan flops' clock-to-output grows by
  21.8 ps from 100 to 150 ps of clock slew, 41.2 ps to 200 ps and 58.2 ps
  to 250 ps, about 51 ps at 230 ps, while their setup time falls by 30 to
  40 ps over the same range. A path launched at 230 ps and captured at
  100 ps of clock slew loses about 51 ps against one at 100 ps throughout;
  one launched and captured at the same slew loses about 15 ps.
* Sign-off's limit. Sign-off holds the registers' clock pins to 150 ps at
  the typical corner. The tree cells' output slew is 1.538 times as large at
  slow as at typical (the median over the tables' points with input and
  typical output slew between 75 and 300 ps; 1.347 to 1.645 over those
  points, 1.49 for the inverters and 1.57 for the buffers). 150 ps carried
  to slow is 230.8 ps, rounded down to 230 ps.

The median ratio does not bound every pin. The registers' clock pins of
run 46 scale by 1.42 to 1.64 between slow and typical, and two thirds of
them by less than 1.533, so a register pin at the limit at slow could read
up to about 162 ps at typical. Sign-off's own clock check holds the
registers' clock pins to 150 ps at typical, and a register pin at the tree
builder's aim below would read under 118 ps.

The slow corner binds, because every slew is largest there. The same
230 ps corresponds to 149.5 ps at typical and 100.9 ps at fast on the tree
cells, so at those corners the SDC limit leaves about 1.5 and 2.3 times the
tree's own scaling as room. Wire-dominated edges scale by less between
corners: over run 46's tree pins the slow-to-typical ratio falls to 1.21,
and it is 1.31 at the inputs of the trunk buffers at W/4 and W/2. A pin at
the limit at slow could therefore read up to about 190 ps at typical. No
project check of 150 ps at typical is added for that case: sign-off already
holds the registers' clock pins to 150 ps at typical, and a tree cell's
input at 190 ps lies within its characterization.

The clock check (``make check-clock``, section 11) reads each
``set_max_transition -clock_path`` from the constraints and judges every
pin of the trees against the tightest limit of the clocks that reach it,
at each corner and mode on sign-off's extraction. It fails where a pin is
over its limit, and where a clock that reaches a tree pin has no limit
(with ``ring_clk``'s limit left out of function mode, the ring clock's
port buffer, the mux's ring input and the ring domain's tree would
otherwise go unjudged). ``make check-clock-cases``, in ``make signoff``,
runs it at the slow corner in function mode with the limit set to 150 ps,
below the tree's slowest edge, and with ``ring_clk``'s limit left out,
and fails unless each case fails for its own reason. The check reads the
limits back from the constraints that the timer writes, edge by edge, so a
limit on the clock port instead of the clock, or on one edge only, leaves
the clock unlimited, and it fails where a clock's limit differs from the
230 ps derived here.

Sign-off's electrical check reads the constraints' slew limits, but the
open timer's slew check, which it runs, applies a clock-path limit only to
an ideal clock. On run 46's routed layout with propagated clocks and the
limit at 150 ps, that check lists no pin over, where the project's clock
check finds 98. Run 49 tried it again with the sign-off command's version
1.6d on run 48's layout: with the limit at 150 ps in both modes' copies of
the constraints, whose effective SDC carries the 150 ps, every slew item of
the electrical check passed with no pin over, where the clock check finds
186 of 8,886 tree pins over 150 ps at slow. The electrical check therefore
does not hold the clock slew limit, and the project's clock check stands in
for it. A timer at the chip built on the same engine will not hold it from
the hand-off constraints either.

The trees must leave a margin of 10% of the limit (23 ps) at slow, that
is, a slowest tree edge of at most 207 ps on sign-off's extraction.

The tree builder aims the leaves at a slew on the registers' clock pins.
The flow sets that aim to 167.2 ps, twice the builder's own pace from the
libraries and the value that it would take from the constraints' limit,
so that a change of the limit does not move the tree. Tree-only trials on
release 1.6's placement show what the aim costs:

.. table:: Tree-only trials on release 1.6's placement (tree stage, slow corner, placement estimates)

   ===================================  =====  =================  ========  ===========  ===========
   Builder's aim                        Tree   Largest slew at a  Skew      Setup (ns)   Clock power
                                        cells  register (ps)      (ps)                   (mW)
   ===================================  =====  =================  ========  ===========  ===========
   167.2 ps                             1,323  135.0              357.3     +1.048       8.26
   83.6 ps, the builder's pace          1,490  79.9               281.8     +0.986       9.52
   ===================================  =====  =================  ========  ===========  ===========

The clock power is the timer's, with every clock net toggling once a cycle
at 115 MHz, and serves only to compare the trees.

The aim bounds the registers' clock pins only. The builder sizes the cells
above them on placement estimates, and the router can draw a long branch on
Metal2 and Metal3, as into a column between the SRAMs, where its slew reads
half as much again: in release 1.7 one tree pin read 157 ps on placement
estimates, 139 ps on global routes and 248.4 ps on sign-off's extraction.
The ECO stage therefore reads every pin of every clock net on the router's
extraction after its timing repair and holds it to 196 ps, the 207 ps over
the 1.056 by which sign-off's slow extraction read that pin above the
router's. The driver of a pin over the aim takes the strongest cell of its
kind, or a buffer halfway to the far pins where that is not enough. The
edited cells are legalized with every other cell locked, their nets are
routed again, and the stage fails if a pin is still over the aim
(``reports/5_eco_clock_nets.rpt``).

In run 62 the builder made 1,455 cells, the ECO stage sized one driver up
(the east tap's first inverter, from 213.4 to 95.6 ps on the router's
extraction), and the slowest tree edge reads 190.1 ps at slow (39.9 ps or
17% of room), 149.0 ps at typical and 121.7 ps at fast, in both modes. The
registers' clock pins read at most 121.9 ps at slow and 77.1 ps at typical,
against sign-off's 150 ps at typical; since they scale by at least 1.42
between slow and typical, a register pin at the aim would read under
118 ps there.

Data nets are bounded by the libraries' own ``max_transition`` at the slow
corner, which the flow's repairs and sign-off's electrical check hold, and
the constraints set no data-path limit. It is 2,507.4 ps at every standard
cell input, the top of the cells' tables, and 595.2 ps at the SRAMs'
clock, address, data, mask and enable inputs (1,000 ps at their BIST
enable and delay inputs).
In run 50 the slowest data edge at slow is 1,626.0 ps (a NAND3 input driven
across a long net), and sign-off's least room to a data limit is 223.3 ps,
at an SRAM bit-mask input (371.9 ps against 595.2 ps).
A tighter data limit would be a choice of the chip, which the hand-off
constraints leave to it.

.. include:: clock_slew_table.rst

11. Sign-off
============

The level ``ple`` is signed off by the installed ``signoff`` command with the
configuration ``signoff/ple.toml``, which includes the specification's limits
in ``signoff/ple.limits.toml``. Modes are ``func`` and ``shift``, clocks ``clk``
and ``ring_clk``. The testbench prints ``FIGURE frame_cycles N``,
``FIGURE storm_start_ns N`` and ``FIGURE storm_end_ns N`` in the step-storm
run, and the power window covers the storm between those two figures.
Utilization, skew, insertion, current density, trunk width and current,
the clock slew at every tree pin against the constraints' limit (section
10.1), the TopMetal2 spacing rule, scan chains
and the four-state reset check are the project's own scripts. So are the
clock gate check (``make check-gates``), which runs every test of the
testbench and every reset case with each gate modelled open and fails where a
register behind a closed gate would have changed, the scan shift simulation's
checks of the macro pins and gate pulses (``make check-scan``), and the shift
power check of section 9.4.

DRC runs the kit's main and extra rules without its density rules. Their
global bounds are judged over the assembled die, whose grid and fill cover
the block, and TopMetal2, which one of them (TM2.c, at least 25%) covers, is
left to the chip grid (section 9). The chip must run the kit's density rules,
TM2.c included, over the block with its own grid and fill in place. The block
is still filled on Activ, GatPoly and Metal1 to TopMetal1, and the project's
TopMetal2 check holds it to its layers, with no TopMetal2 shape of any
datatype in the GDS.

11.1 Parasitics of the layout flow
----------------------------------

The flow's stages estimate wires before routing and extract them after it.
Release 1.4 sets both from sign-off's extraction. A least-squares fit of
every routed net's total resistance and capacitance in sign-off's extraction
of release 1.3's layout gives the values below, and every value more than
10% from the platform's is set by the flow (``flow/parasitics.tcl``) in
every stage. Cuts take the technology LEF's resistance, 20 ohm for Via1 to
Via4, where the platform's values had set 2 ohm in the database, which the
router's extraction then read. Before routing an estimate has no vias, so
the wire resistance per um is each kind's routed total, vias included, over
its routed length. Capacitance is scaled as sign-off scales it, by 1.12 in
the slow scenes and the stages that time the slow corner alone, and by 0.88
in the fast scenes.

.. include:: parasitics_table.rst

After global routing the estimate follows the router's extraction rules
instead of these values, and the netlist is routed globally again in full
after repair on global routes. On release 1.4's layout, with the per-layer
values and an incremental update of the global routes, the estimate after
repair read +0.159 ns at the slow corner in function mode, where the
router's extraction of the same routed netlist read +0.980 ns. The
incremental update rerouted the nets around each overflowed gcell edge and
left about 5,000 short nets with detours that detailed routing never draws
(0.6 ns of the gap), and the per-layer values priced short nets at two to
five times their drawn capacitance (0.22 ns on a fresh global route). The
estimate's rules are nominal at every corner, like the router's extraction.
``make estimate-compare`` times the stage's estimate and the routed
extraction of the same database and fails on a gap above 0.10 ns in the
worst slack; from release 1.6 it is one of the checks of ``make signoff``. The trace is in the run record of release 1.5's trials.

11.2 Setup margin and the ECO stage
-----------------------------------

Sign-off's bar for release 1.4 is a setup slack of at least +0.45 ns at the
slow corner in function mode, with no negative slack in any mode or corner.
Timing repair after the tree and on global routes keeps a setup margin of
0.5 ns, the bar and 0.05 ns for the scatter between estimated and extracted
wires, because a repair without a margin stops at zero slack on its own
estimate. Hold is repaired to 0.1 ns at every stage.

The ECO stage repairs on the router's extraction, which is nominal for all
four scenes. Its margins are the bars plus the gaps measured between that
extraction and sign-off's scaled one on release 1.4's layout (run 44). At
the slow corner in function mode the ECO's setup reads 3 ps below
sign-off's, so the setup margin is the bar and 0.05 ns, 0.5 ns. At the fast
corner its hold reads 23 ps above sign-off's in function mode and 1 ps in
shift mode, which the hold margin of 0.1 ns covers. The repair's first round
also sizes cells down for area on paths whose setup slack is more than 1% of
the period above the margin, and after the repair the stage holds the clock
pins to the aim of section 10.1. The stage then writes its extraction, and
the layout is extracted again by sign-off's extractor with the LEF's cuts.
Each mode and corner is timed on both, each scaled by 1.12 at slow and 0.88
at fast
(``reports/5_eco_extractions.rpt``). ``make check-eco-extractions`` fails
where sign-off's extraction gives less than +0.45 ns of setup or a negative
hold at any mode and corner. Since the route stage estimates from the
router's extraction rules (section 11.1), the router's scaled extraction
reads the slow setup 0.087 ns (run 46) and 0.115 ns (run 50) below
sign-off's, so the ECO stage's setup margin is conservative by that much,
and its fast hold 17 ps above.

11.3 Changes after release
--------------------------

Release 1.2 is rebuilt from the RTL, because clock gating by register group
reaches every unit's clocking, which no change on a routed database can
carry. Its configuration keeps a ``[frozen]`` table that holds ports, pins,
pin order and outline against a start file of release 1.1's die, core rows
and pins, which chip integration already holds. The final netlist is also
proved, with ``scan_en`` low, against release 1.1's RTL with the group gates
taken as enables (the release 1.1 equivalence proof).

Release 1.3 is rebuilt from the RTL as well, because its gate clones need a
new placement and clock tree and its operand holds change the RTL of all six
lanes, which an ECO on release 1.2's routed database cannot carry. It keeps
the ``[frozen]`` table against release 1.1's start file. Its final netlist is
proved, with ``scan_en`` low, against its own RTL, against release 1.2's RTL
(``make equivalence-release12``) and against release 1.1's. Each of these
proofs runs on the placed netlist, and the final netlist is proved equal to
the placed one register by register, with the clones taken as copies of
their gates (``make equivalence-final``).

Release 1.4 keeps release 1.3's RTL and is laid out again from it, because
its changes to the flow's wire values and setup margin act at placement and
the clock tree, which an ECO on release 1.3's routed database cannot carry.
It keeps the ``[frozen]`` table against release 1.1's start file, and its
final netlist is proved, with ``scan_en`` low, against release 1.3's RTL
rebuilt from its commit (``make equivalence-release13``) as well as against
releases 1.2 and 1.1.

Release 1.6 keeps release 1.4's RTL and is laid out again from it by the
current flow, because its constraints change: the clock slew limit of
section 10.1 is read by every stage from synthesis on, and it moved the
placement from its first timing-driven repair. Its tree builder aims at its
own pace on the registers' clock pins, since the limit would otherwise set
that aim (section 10.1). It keeps the ``[frozen]``
table against release 1.1's start file and the proofs against releases
1.3, 1.2 and 1.1.

Release 1.6.1 keeps release 1.6's RTL, flow and layout. Its function mode
constraints hold the exceptions between the clocks to the data inputs and
give the scan links exceptions of their own (section 11.5). Every path keeps
the bound that it had, and the layout that the flow builds from them equals
release 1.6's byte for byte, from the synthesized netlist to the final DEF.

Release 1.7 changes the function: the frame order of the receiver, the tick
index of the sequencer, reads addressed to 255 in the ring node, and the
reset crossings of the bridge (interface specification, sections 3, 5 and
7). It is laid out again from its RTL by the current flow, because the
bridge's new registers and check and the sequencer's count need a new
placement, and it keeps the ``[frozen]`` table against release 1.1's start
file. Its final netlist is proved against its own RTL by sign-off and
against the placed netlist (``make equivalence-final``). The proofs against
the RTL of releases 1.1, 1.2 and 1.3 held up to release 1.6.1 and no longer
apply, since the function changed on purpose, so ``make signoff`` no longer
runs them.

Release 1.7.1 keeps release 1.7's RTL, one comment aside, and is laid out
again from it, because the flow changes at the clock tree: the tree
builder's aim on the registers' clock pins is 167.2 ps, and the ECO stage
holds every clock pin to its slew aim and gives setup slack beyond its
margin back for area (sections 10.1 and 11.2). It keeps the ``[frozen]``
table against release 1.1's start file.

The flow's ECO stage (``flow/eco.tcl``) runs on every routed database. It
makes the last setup, hold, slew and capacitance repairs on the extracted
wires, reroutes only the nets that it touched, and reports every added,
removed, resized and moved cell and rerouted net
(``reports/5_eco_changes.rpt``). A change after release 1.4 that acts on
the routed cells and wires alone is made in that stage on the released
routed database. A change that acts at placement or the clock tree needs a
new layout from the RTL, and the release says so. A functional change after
release is either a new layout from the RTL that keeps the ``[frozen]``
table, as in release 1.7, or an ECO with its RTL and test changes as patches
applied to a copy, and with a sign-off configuration of its own, holding the
same limits and a ``[frozen]`` table against the released layout. Release
1.1's ECO (``eco/``, ``flow/eco1.tcl``, ``signoff/ple_eco1.toml``,
``scripts/eco_picture.py`` and ``scripts/shift_power_compare.py``) stays in
the tree outside the build. No target of this checkout runs it: ``make
signoff`` on a checkout of release 1.1.1's commit a1500cc does.

11.4 Standard cell placement
----------------------------

The floorplan places the macros and the pins by the data flow (sections 8.3
and 8.4) and leaves the standard cells to the placer, which places them by
timing and wire length with no regions or fences. Release 1.5 tried to hold
each lane's logic in its own tile by placement regions, a column region
between the lane's banks and a block in the channel under it, and every
trial failed at global routing, with 19 to 50% of the die over capacity
against 0.2% with free placement. The trials' assignment gives a lane
53,100 um2 of cells on the scan netlist (about 23,900 um2 for the column
and 29,200 um2 for the block), which at the placement density of 0.65 needs
81,700 um2, 1.4 times the 59,400 um2 of its column between the banks
(75.73 by 784.48 um). A fenced lane therefore packed its column at 0.76 to
0.80 and took 348 to 356 um of its tile's 463 um of channel, and the logic
left outside the regions, with the repair trees that join it to the lanes,
ran its nets up and down the columns and over the banks beside them, where
only Metal5 and TopMetal1 are free. The overflow lay in vertical routing
along the lower columns and over the banks. Free placement spreads a lane's
registers over 902 to 1,491 um, wider than its tile, and routes with 0.2%
over capacity (release 1.4, run 44).

The region option, its trial placement and the lane containment check
left the flow after the trials. Commit ac9fd3b, the last that holds them,
describes the regions and the check in this section, and the run record of
release 1.5's trials gives every trial's figures and pictures. A checkout
of that commit rebuilds the trial placement with
``make lane-trial`` and runs the check on a final layout with
``make lane-report``.

11.5 Timing exceptions
----------------------

The constraints hold the exceptions listed below, each with its written
reason above it. The two clocks of function mode are asynchronous, and every
functional path between them ends on a synchronizer's first stage or on data
that a synchronized toggle qualifies (section 5). Each such path is bounded
to one core period (8.695 ns) from the launching register's clock pin, and
has no hold check. The scan chains mix both domains (section 6), so in
function mode a scan flop's scan input can also be driven from the other
clock. With ``scan_en`` held at 0 such a scan link carries no data, and it
is bounded the same way by exceptions of its own. The scan links are timed
as ordinary paths of ``clk`` in scan shift mode. The reset inputs reach only
the clear pins of the reset synchronizers.

The crossing exceptions name the data inputs (``D``) or the scan inputs
(``SCD``) of the capturing domain's registers, so that the scan links, whose
number follows the chains' order and so the placement, are counted apart
from the functional crossings, whose number follows the RTL. Synthesis reads
the constraints before the scan flops exist, when every path between the
clocks is functional, and takes the same four functional exceptions from
clock to clock. The endpoint counts are those of the final layout of run 62
(``make check-exception-cover``), which also fails where an exception covers
an endpoint outside the class of pins that its reason describes.

.. table:: Timing exceptions and their cover, run 62

   ===  =====  ==============================================  ==================================  =========
   No.  Mode   Exception                                       Written reason                      Endpoints
   ===  =====  ==============================================  ==================================  =========
   1    func   ``set_max_delay 8.695 -ignore_clock_latency``   functional crossing, ends on a      76
               from ``clk`` to the ring domain's ``D`` inputs  synchronizer or on qualified data
   2    func   the same from ``ring_clk`` to the core          the same, into the bridge's         88
               domain's ``D`` inputs                           synchronizers and held request
   3    func   ``set_false_path -hold`` as 1                   no fixed edge between the clocks    76
                                                               for a hold check
   4    func   ``set_false_path -hold`` as 2                   the same                            88
   5    func   ``set_max_delay 8.695 -ignore_clock_latency``   scan link, carries no data with     56
               from ``clk`` to the ring domain's ``SCD``       ``scan_en`` at 0, timed in shift
               inputs
   6    func   the same from ``ring_clk`` to the core          the same                            56
               domain's ``SCD`` inputs
   7    func   ``set_false_path -hold`` as 5                   no hold check on a scan link        56
   8    func   ``set_false_path -hold`` as 6                   the same                            56
   9    func   ``set_max_delay 8.695 -ignore_clock_latency``   asynchronous assertion, reaches     8
               from ``rst_n`` and ``ring_rst_n``               only the synchronizers' clears
   10   func   ``set_false_path -hold`` from the same ports    release resolved by the second      8
                                                               synchronizer stage
   11   func   ``set_case_analysis 0`` on ``test_mode``        test mode off, the ring clock mux   -
                                                               passes ``ring_clk``
   12   func   ``set_case_analysis 0`` on ``scan_en``          scan shift off, scan flops take     -
                                                               functional data
   13   shift  ``set_case_analysis 1`` on ``test_mode``        the ring domain shifts on ``clk``,  -
                                                               resets held inactive
   14   shift  ``set_case_analysis 1`` on ``scan_en``          every scan flop takes its scan      -
                                                               input, every gate held open
   ===  =====  ==============================================  ==================================  =========

The exceptions cover 568 endpoints in all, counted once for each exception.
Release 1.6 gave exceptions 1 to 4 from clock to clock, so each of them
also covered the scan links of its direction: 128 endpoints each on run 46's
layout and 137 on run 50's, of which 85 were data inputs in both. Run 50's
placement changed the chains' order, and with it the number of scan links
between the domains from 43 to 52 each way (run record of release 1.6.1).

11.6 Make targets
-----------------

The flow is run through the Makefile. Its main targets are listed below.

.. table:: Main make targets

   ===============================  ===============================================================
   Target                           Result
   ===============================  ===============================================================
   ``synth``                        ``build/ple/1_synth.v`` and the cell count
   ``place``                        ``build/ple/3_place.odb``, ``.def`` and ``.v``
   ``clones``                       the clock gates split by region of their registers, with
                                    ``reports/3_gate_clones.rpt``
   ``eco``                          the last repairs on the routed database, with
                                    ``reports/5_eco_changes.rpt``
   ``gds``                          the routed, filled and merged ``build/ple/6_final.gds``
   ``signoff``                      every stage rebuilt where its inputs changed, the sign-off
                                    command with ``--record``, every project check and the
                                    hand-off views
   ``handoff``                      the hand-off views and their read-back checks, the trial
                                    top on the abstract, the drop, current density and trunk
                                    reports, in ``build/ple/handoff``
   ``check-gates``                  every clock gate's group held while it is closed, over every
                                    testbench run and reset case
   ``check-bridge-crossing``        the ring node and bridge through core, ring and joint resets
                                    in mid-traffic, every net that one clock domain takes from
                                    the bridge changing only at that domain's edge or in its own
                                    reset, and every access run once at most, as requested
   ``check-scan``                   the scan chains flushed on the final netlist, with every macro
                                    input, every held multiplier operand and every gate and clone
                                    watched in shift
   ``check-shift-power``            scan shift power, drop and current density in two windows
   ``shift-breakdown``              the shift power of the clock network by gate and of the
                                    combinational cells by register group, unit and lane stage
   ``equivalence-final``            the final netlist proved equal to the placed one, register by
                                    register
   ``equivalence-release11``        the placed netlist, and through ``equivalence-final`` the final
                                    one, proved equal to release 1.1's RTL, up to release 1.6.1
   ``equivalence-release12``        the same against release 1.2's RTL, up to release 1.6.1
   ``equivalence-release13``        the same against release 1.3's RTL, up to release 1.6.1
   ``eco-extractions``              the ECO stage's result timed at each mode and corner on the
                                    router's extraction and on sign-off's
   ``parasitics-table``             the flow's wire and via values against a fit of a sign-off
                                    run's extraction
   ``setup-attribution``            a sign-off run's 20 worst setup paths taken apart by stage,
                                    and the placed area by unit and cell class
   ``stage-timing``                 any saved stage timed on this flow's estimates
   ``estimate-compare``             the estimate after repair on global routes against the routed
                                    extraction of the same layout, the 20 worst endpoints of each
   ``check-clock``                  clock insertion, skew and the slew of every tree pin against
                                    the constraints' limit, at each mode and corner on sign-off's
                                    extraction
   ``check-clock-cases``            the clock check seen to fail with the limit below the tree's
                                    slowest edge and with one clock's limit left out
   ``clock-slew-table``             the tables that derive the clock slew limit from the libraries
   ``check-exception-cover``        the endpoints of every function mode exception against the
                                    class of pins that its reason describes
   ``check-exception-cover-cases``  the cover check seen to fail on release 1.6's constraints
   ``placer-trace``                 the placer's first repair and a timing-driven placement with
                                    and without the clock slew limit, compared
   ``handoff-compare``              sign-off's worst setup and hold paths followed through the
                                    hand-off views point by point
   ``check-mutant-proofs``          the proofs that four surviving mutants change no port
   ``gate-table``                   each group's storm saving from release 1.1's storm run
   ``shift-budget``                 the added gates' shift cost against the held nets
   ``fill-timing``                  setup and hold with the GDS fill as grounded wires, failed on
                                    a negative slack with the fill in either mode at either corner
   ``check-fill-timing-cases``      the fill timing judge seen to fail on a negative setup and a
                                    negative hold slack with the fill and on a missing row
   ``check-sram-power``             the storm's SRAM accesses against the configured macro power
   ``storm-breakdown``              the sign-off run's storm power by group, unit and instance
   ``check-floorplan``              the placed layout against the floorplan and scan targets
   ``equivalence``                  the placed netlist proved equal to the RTL, and the netlist
                                    with the clones equal to the placed one
   ``ci``                           every landing check
   ===============================  ===============================================================

``gate-table`` and ``shift-budget`` read release 1.1's build and sign-off
run, which a checkout of commit a1500cc rebuilds, through the variables that
their Makefile section names.

12. Risks
=========

* The bank read path leaves about 1.3 ns after the clock-to-output, derate and
  uncertainty.
* The channel is shared by buses, trunk and straps, and the straps and trunk
  take its tracks.
* The end banks read continuously at peak and sit farthest from a tap.
* The 40-bit accumulate must close in one cycle, and the loop period is fixed.
