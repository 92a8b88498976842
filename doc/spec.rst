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

A product runs on one complete frame. It starts at a tick where a frame waits,
no product runs, and the tick's index since the last alignment is a multiple
of the product length in ticks (``PT`` = 2 at 6 lanes). Lane ``l`` accumulates
its rows one at a time. In each cycle every lane multiplies the same broadcast
step by its own 16-bit coefficient and adds the 32-bit product into a 40-bit
accumulator. The step word is read once every 4 cycles from port B of the
frame's buffer, and each lane reads one coefficient word every 4 cycles from its
next bank in turn, so every bank reads throughout each product. A row of 672
columns ends every 672 cycles, and every lane then sends its 40-bit saturated
sum on the result bus to the state memory's staging words.

At 6 lanes a product takes 4,032 cycles plus a fill and drain of at most 100,
so it ends before the second tick after its start. The results apply at the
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
so every node that holds a frame by the same tick applies it at the same tick.
An alignment never cuts a loop short: the tick in progress finishes, and the
next tick comes at the first count 0 that is at least 2,300 cycles after it.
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
cannot serve before its data bytes pass, is refused and the host retries. Both
halves of the bridge are reset by either reset, each synchronized into its own
domain, and no request is accepted until both halves are out of reset, so a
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
first stage, because function mode times the scan outputs against ``clk``. Clock gates
(``ple_clock_gate``) gate every lane, the PD pipeline, the receiver and the ring
node, with the test enable on ``scan_en``.

From release 1.1 each SRAM wrapper also holds its macro's memory, write and
read enables inactive while ``scan_en`` is high, so the macros stay idle and
keep their contents in every shift cycle. Capture cycles and function mode
are unchanged.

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
In release 1.0.1 the enables follow the shifted data, and the macros read and
write in shift. From release 1.1 the enables are held in shift (section 6),
so only the data, bit-mask and address pins that still toggle draw power.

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
(their registers spread by 1.85 ns in run 04). The ring domain's clock, from
``ring_clk`` through the clock mux, gets a tree of its own. Hold is repaired to
a margin of 0.1 ns at every corner.

11. Sign-off
============

The level ``ple`` is signed off by the installed ``signoff`` command with the
configuration ``signoff/ple.toml``, which includes the specification's limits
in ``signoff/ple.limits.toml``. Modes are ``func`` and ``shift``, clocks ``clk``
and ``ring_clk``. The testbench prints ``FIGURE frame_cycles N``,
``FIGURE storm_start_ns N`` and ``FIGURE storm_end_ns N`` in the step-storm
run, and the power window covers the storm between those two figures.
Utilization, skew, insertion, current density, trunk width and current,
clock-pin slew where the SDC limits it, the TopMetal2 spacing rule, scan chains
and the four-state reset check are the project's own scripts.

DRC runs the kit's main and extra rules without its density rules. Their
global bounds are judged over the assembled die, whose grid and fill cover
the block, and TopMetal2, which one of them (TM2.c, at least 25%) covers, is
left to the chip grid (section 9). The chip must run the kit's density rules,
TM2.c included, over the block with its own grid and fill in place. The block
is still filled on Activ, GatPoly and Metal1 to TopMetal1, and the project's
TopMetal2 check holds it to its layers, with no TopMetal2 shape of any
datatype in the GDS.

A change after release is made as an ECO on the released routed database.
The RTL and test changes are patches applied to a copy, a script adds the
gates in free sites and reroutes only the touched nets, and a configuration
of its own (``signoff/ple_eco1.toml`` for release 1.1) includes the same
limits and freezes ports, pins, outline, placement, clock tree and logic
against the released final DEF, with the changed cells listed and explained.

12. Risks
=========

* The bank read path leaves about 1.3 ns after the clock-to-output, derate and
  uncertainty.
* The channel is shared by buses, trunk and straps, and the straps and trunk
  take its tracks.
* The end banks read continuously at peak and sit farthest from a tap.
* The 40-bit accumulate must close in one cycle, and the loop period is fixed.
