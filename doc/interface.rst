.. ===========================================================================
.. interface.rst    Ports, registers, memories and timing at the boundary
.. ===========================================================================

============================================
Cardigan-PLE interface specification
============================================

1. Conventions
==============

Cardigan-PLE (top module ``ple``) is timed by two clocks, ``clk`` for the core
and ``ring_clk`` for the register ring. An edge is a rising edge of the clock
named with it. A port is sampled at an edge, and a registered output changes
just after an edge. A transfer on a valid/ready stream happens at an edge where
valid and ready are both high. Numbers are decimal unless written ``0x``.
Signed values are two's complement.

``sat_N(x)`` clamps an exact integer ``x`` to the range of an ``N``-bit signed
value. ``x >>> s`` is an arithmetic shift right, which rounds towards minus
infinity. All arithmetic below is exact before a saturation is applied, so no
result ever wraps.

The sizing parameter ``LANES`` is 4, 6 or 12. The derived constants are used
throughout this document.

.. table:: Derived constants

   =====================  ==============================  =====  =====  =====
   Name                   Definition                      4      6      12
   =====================  ==============================  =====  =====  =====
   ``RPL``                rows per lane, 36 / LANES        9      6      3
   ``BPL``                banks per lane, 12 / LANES       3      2      1
   ``PRODUCT_CYCLES``     24,192 / LANES                   6048   4032   2016
   ``PT``                 product length in ticks          3      2      1
   ``FRAME_CYCLES``       2,300 x PT                       6900   4600   2300
   =====================  ==============================  =====  =====  =====

``PT`` is ceil((PRODUCT_CYCLES + 100) / 2300).

2. Ports
========

The port list follows. Every input is sampled at an edge of the clock given,
and every output is driven from a register of that clock, except
``scan_out`` in scan shift.

.. table:: Ports

   ==================  =====  =====  ========  ===========  =====================================
   Port                Dir    Width  Clock     Edge of die  Function
   ==================  =====  =====  ========  ===========  =====================================
   clk                 in     1      -         west         core clock, 115 MHz
   rst_n               in     1      -         west         core reset, asserted low
   ring_clk            in     1      -         west         ring clock, 25 MHz
   ring_rst_n          in     1      -         west         ring reset, asserted low
   cmd_valid           in     1      clk       west         command beat valid
   cmd_last            in     1      clk       west         last beat of a frame
   cmd_data            in     64     clk       west         four position steps
   cmd_ready           out    1      clk       west         command beat accepted
   ring_in_data        in     8      ring_clk  west         ring byte from the upstream node
   ring_in_frame       in     1      ring_clk  west         packet frame bit
   ring_out_data       out    8      ring_clk  east         ring byte to the downstream node
   ring_out_frame      out    1      ring_clk  east         packet frame bit
   sense_valid         in     1      clk       north        sample beat valid
   sense_data          in     64     clk       north        four gap samples
   sense_tick          out    1      clk       north        loop tick, one cycle
   force_valid         out    1      clk       south        force beat valid
   force_first         out    1      clk       south        first beat of a tick's forces
   force_data          out    64     clk       south        four coil forces
   test_mode           in     1      static    west         0 in function mode
   scan_en             in     1      static    west         scan shift enable
   scan_in             in     8      clk       west         scan chain inputs
   scan_out            out    8      clk       west         scan chain outputs
   ==================  =====  =====  ========  ===========  =====================================

In the RTL ``scan_out`` is tied low and ``scan_in`` is unread. The chains are
stitched in the layout. A beat of four 16-bit values carries value ``j`` of the
beat in bits ``16j+15`` to ``16j``.

3. Resets
=========

Both resets are asynchronous in assertion, and each clears only its own clock
domain, including its half of the ring bridge. Each leaves through a two-stage
synchronizer in its own clock domain, so the logic behind it is still in reset
at the second edge of its clock after the reset input rises, and acts from the
third. The other domain sees a reset only as a level through a two-stage
synchronizer of its own clock. In test mode (``test_mode`` = 1) both internal resets are held inactive.

.. table:: Reset lengths

   ============  ==================================  ===================================
   Reset         Minimum low time                    Clears
   ============  ==================================  ===================================
   rst_n         3 clk cycles (26.1 ns)              core domain and bridge's core half
   ring_rst_n    3 ring_clk cycles (120 ns)          ring domain and bridge's ring half
   ============  ==================================  ===================================

Every register of the block is reset asynchronously, except the bridge's read
data register, which is loaded before every answer that uses it. A reset of the
minimum length therefore clears every pipeline and handshake in its domain.

3.1 Core reset alone
--------------------

While ``rst_n`` is low and until the core is ready:

* ``cmd_ready``, ``sense_tick``, ``force_valid`` and ``force_first`` are low,
  and ``force_data`` is zero.
* Samples on ``sense_valid`` are discarded.
* Every ring access to a core space (section 7.6) is refused.
* The ring keeps forwarding bytes, and ring-local registers keep their values.

An access that the core has not answered when ``rst_n`` falls ends refused and
counts once in ``refused_count``. A read returns no data, and its status byte
has the refused bit. The status byte of a write reports only the refusals known
when it passes, so a write whose last word the core had not answered can
return done and still count once in ``refused_count``. An access that the core
answered three ``ring_clk`` cycles or more before ``rst_n`` fell ends with that
answer, and one answered later can end refused and count once. A read never
returns the data of another access.

After the internal core reset ends, the memory clear writes zero to every word of
all 16 macros, one address per cycle for 512 cycles. The core is ready
(``core_ready`` = 1) from the end of the clear, at most 520 clk cycles after
``rst_n`` rises. The core registers (section 8.2) return to their reset values,
so the loop and frame enables are clear: ``cmd_ready`` stays low until the host
sets ``frame_enable``, which it does after loading the actuator base, gains and
coefficients. The reset therefore loses every frame in flight, the staged
product, the coefficients, gains and state.

3.2 Ring reset alone
--------------------

The ring node and the bridge's ring half are reset. The node number becomes 0 and
the ring-local counters clear. ``ring_out_frame`` is low during the reset. After
the reset ends, the node forwards frame low and zero data, and acts on nothing,
until it has sampled ``ring_in_frame`` low once. It forwards each byte sampled
after that one, and acts from the next packet. A packet that was cut by the
reset appears downstream as a packet cut short (section 7.5).

The core keeps running: frames, products, the loop and the core registers are
unaffected. A ring access that the core had started before the reset completes
once. An access not yet started is dropped. No access is repeated or invented.

3.3 Both resets
---------------

The effects of sections 3.1 and 3.2 combine. The core becomes ready after the
later of the two ends, and the bridge accepts a request only when both halves are
out of reset.

4. Command stream
=================

4.1 Beats and frames
--------------------

A frame is the sequence of beats up to and including the beat with
``cmd_last`` = 1. Beat ``b`` (0 to 167) carries the steps of actuators
``4b`` to ``4b+3`` as 16-bit signed values. A frame is good when it has exactly
168 beats. Any other frame is malformed: it is discarded, its buffer is freed,
and ``status.frame_error`` is set. Its beats, up to the 168th, stay in the buffer
until they are overwritten. Beats after the 168th of a frame are dropped as they
are taken (section 4.2).

4.2 Back-pressure
-----------------

``cmd_ready`` is high when the core is ready, ``frame_enable`` is set, and a
step buffer is free or the frame in progress holds fewer than 168 beats. It
falls after the 168th beat of a frame, whether or not it is the last, when no
other buffer is free. Later beats of that frame wait for a free buffer. While
the frame in progress holds 167 beats and no other buffer is free, ``cmd_ready``
is low for one cycle after each edge at which it is high and no beat is taken. A
frame in progress stalls while ``frame_enable`` is clear and continues when it
is set again. ``cmd_valid`` may be held high while ``cmd_ready`` is low, and a
beat is taken only at an edge where both are high.

4.3 Step buffers
----------------

Two frame buffers A and B are held in two macros, with the low 32 bits of a beat
in one and the high 32 bits in the other. Frame A occupies words 0 to 167 and
frame B words 256 to 423. A buffer passes through the states free, filling,
full, in product and applied. The receiver fills buffer A first after reset, and
then takes the buffer that it did not fill last if that one is free, or else
the other. A malformed frame counts as filled for this rule. A buffer is freed when the commit
of its frame has read the own steps (section 5.5).

5. Loop schedule and feedforward
================================

5.1 Tick
--------

The sequencer counts core cycles in ``tick_count`` from 0 to 2,299. The count
starts at 0 in the first cycle after the memory clear. A tick happens at a cycle
in which ``tick_count`` is 0 and at least 2,300 cycles have passed since the
previous tick, or since the end of the clear, or since a product started at a
count 0 without a tick (section 5.3). So the first tick comes 2,300
cycles after the clear, and then every 2,300 cycles. ``sense_tick`` is high for
exactly one cycle at each tick. The edge at which ``sense_tick`` is sampled high
is the tick edge ``T`` of that tick, the third edge after the edge at which
``tick_count`` becomes 0.

A cycle in which ``tick_count`` is 0 is a count 0, whether or not a tick
happens in it, except the first cycle after the clear. ``tick_index`` numbers
the count 0s. It is 0 at the first tick after the clear, rises by one at every
count 0, and restarts after an alignment (section 5.2). A tick has the index of
its count 0, and edge ``T`` of a count 0 without a tick is the edge at which
its tick would have been sampled.

5.2 Alignment
-------------

A write of ``C`` to the register ``align`` (section 8.2) loads
``tick_count`` with ``((C mod 2300) + (H mod 2300)) mod 2300``, where ``H`` is
the node's ``hop_offset``. The load takes effect at a core edge between 2
and 8 clk cycles after the ring edge at which the write's last data byte is
sampled. The count then runs on from the
loaded value. Because a tick also needs 2,300 cycles since the previous one,
the tick in progress is never cut short: when the loaded phase would bring
count 0 sooner, that count 0 passes without a tick, and the next tick comes at
the following count 0. Two ticks are 2,300 to 4,599 cycles apart when one
alignment lands between them, and each further alignment between them can add
up to 2,299 cycles.

After an alignment, the node's first count 0 has ``tick_index`` 0, or 1 when
``(C mod 2300) + (H mod 2300)`` is more than 2,300. In that case the node has
loaded its count after the count 0 that the nodes of a broadcast alignment
share (below), and its first count 0 is the next shared one.

A broadcast write (node 255) of ``align`` aligns every node. The host sets each
node's ``hop_offset`` to the node's ring delay in core cycles, so that all
nodes reach count 0 in the same core cycle to within the synchronizer
uncertainty of 2 clk cycles. Every node that took the alignment then gives each
shared count 0 the same ``tick_index``, whether or not it ticks there, so a
frame that the nodes hold by the same count 0 applies at the same tick at every
node. This holds except in two cases:

* A node whose first count 0 after the alignment passes without a tick while
  the results of an earlier product still wait to apply starts no product
  there (section 5.3). Its next product starts ``PT`` count 0s later than at a
  node that ticked there.
* A node that loads its count after the first shared count 0 acts on that
  count 0, if it has one there, with its index from before the alignment. The
  host avoids this by writing ``C`` so that ``(C mod 2300) + (H mod 2300)``
  is at most 2,300 at every node.

5.3 Product
-----------

A product multiplies the node's 36 rows of the stiffness matrix by a frame's 672
steps. It starts at a count 0 (section 5.1) where all of these hold:

* a full frame waits. A frame whose last beat was accepted at or before edge
  ``T - 8`` waits at the count 0 of edge ``T``. One whose last beat was
  accepted at ``T - 7`` to ``T`` may start there or at the next eligible
  count 0; either order is allowed.
* no product runs.
* at a count 0 without a tick, no results of an earlier product wait to apply,
  because only a tick commits them.
* ``tick_index`` is a multiple of ``PT``.

Of two full frames the older one starts first. The product ends within
``PRODUCT_CYCLES`` + 32 cycles, plus up to 72 cycles while a PD pass holds the
state memory, so before the tick ``PT`` ticks later. The results apply at the
first tick after the product ends, which is tick ``T_s`` + ``PT`` for a product
that starts at ``T_s`` when no alignment comes between. At that tick the next
product can start, so a frame is accepted every ``FRAME_CYCLES`` cycles when
frames are offered back to back.

The frame-to-apply latency, from the edge that accepts a frame's last beat to
its apply tick, lies between ``PT`` x 2,300 and 2 x ``PT`` x 2,300 + 8 cycles
when no product runs at the frame's arrival and no alignment comes between.

5.4 Row result
--------------

Lane ``l`` computes rows ``r = l x RPL + k`` for ``k`` = 0 to ``RPL - 1``, in
that order. For each row it adds ``coef[r][c] x step[c]`` for columns ``c`` = 0
to 671 in increasing order, where each product is a 32-bit signed value, into a
40-bit signed accumulator that starts at 0. The accumulator has a sticky
overflow flag. At the first add whose exact result leaves the 40-bit range, the
flag is set with the sign of the exact result. Once the flag is set, later adds
still change the accumulator but not the flag. The row result ``R[r]`` is
``acc`` when the flag is clear, 2^39 - 1 when it was set by a positive result,
and -2^39 when it was set by a negative one. Any set flag also sets
``status.acc_overflow``.

5.5 Commit
----------

At the apply tick a commit pass updates the 36 actuators before the sample
window opens. For local actuator ``i`` (0 to 35), with actuator base ``B``:

* ``ff[i] = sat_32(ff[i] + R[i])``, where ``R[i]`` is the 40-bit row result of
  row ``i``.
* ``cmd[i] = sat_16(cmd[i] + step[B + i])`` when ``B + i`` is 671 or less, and
  ``cmd[i]`` is unchanged otherwise.

``step[B + i]`` is read from the applied frame's own buffer, which is then
freed, and ``frame_count`` increments. The commit ends within 250 cycles of the
tick edge. The host writes ``actuator_base`` only while no frame is held, because
a commit that meets the write can use the old base for some actuators and the new
one for the rest.

6. Sensor and force streams
===========================

6.1 Sample window
-----------------

The sample window of tick edge ``T`` runs from edge ``T + 256`` to edge
``T + 1279`` inclusive. The ``n``-th beat (``n`` = 0 to 8) accepted in the window
carries the gap samples of local actuators ``4n`` to ``4n+3``. A beat sampled
outside every window, or a tenth or later beat in one window, is discarded and
sets ``status.window_miss``. Beats sampled before the core is ready are
discarded without a status bit, and beats after that but before the first tick
set ``status.window_miss``. Beats may arrive back to back. When the window
closes with fewer than 9 beats, ``status.window_miss`` is set.

6.2 PD law
----------

For local actuator ``i`` with sample ``s``, using the state word and gains word
of ``i`` (section 8) and the shifts ``gs`` = ``gain_shift`` and ``fs`` =
``ff_shift``:

* ``e = cmd - s`` (17 bits)
* ``d = e - last`` (18 bits), where ``last`` is the stored last error
* ``u = ((kp x e + kd x d) >>> gs) + (ff >>> fs) + bias``
* ``force = sat_16(clamp(u, -L, L))``, where ``L`` is the 16-bit unsigned
  force limit
* the stored last error becomes ``sat_16(e)``

While ``loop_enable`` is clear the law and the last-error update run as above,
but every force is 0. An actuator whose beat did not arrive before the window
closed gets force 0, and its last error is unchanged.

6.3 Force beats
---------------

Each tick gives exactly 9 force beats, in actuator order, ``force_first`` = 1 on
the first of them (actuators 0 to 3) and 0 on the others. Beat ``n`` leaves
within 48 cycles after the later of two edges: the one that accepts sample beat
``n``, and the one that accepts sample beat 0 plus ``8n`` cycles. The pipeline
takes one actuator every two cycles, so back-to-back sample beats are answered
at one force beat every 8 cycles. All 9 beats leave by edge ``T + 1400``. A force beat is never emitted outside that span, and
``force_valid`` is high for one cycle per beat. The coil driver restarts its
beat count at ``force_first`` and discards an incomplete set of beats, which is
what it sees after a core reset.

7. Ring
=======

7.1 Bytes and packets
---------------------

Every node forwards each byte one ring cycle later: ``ring_out_data`` and
``ring_out_frame`` at edge ``n + 1`` are the values sampled at edge ``n``,
except for the bytes that the node replaces. The forwarding register is never
clock gated. A packet is a run of bytes with ``ring_in_frame`` high, and at
least one byte with the frame low separates two packets. Byte 0 of a packet is
its opcode. Multi-byte fields are sent most significant byte first, and a data
word is always 8 bytes.

.. table:: Packets

   ==========  ======  =============================================================  ===========
   Packet      Opcode  Bytes                                                          Length
   ==========  ======  =============================================================  ===========
   write       0x01    op, node, space, addr[15:8], addr[7:0], n[15:8], n[7:0],       8 + 8n
                       n words of data, status
   read        0x02    op, node, space, addr[15:8], addr[7:0], 8 wait bytes,          22
                       8 data bytes, status
   enumerate   0x03    op, number, status                                             3
   ==========  ======  =============================================================  ===========

A packet acts on the node whose number equals ``node``, or on every node when
``node`` is 255. A read addressed to 255 acts on no node, not even one whose
number is 255. An enumerate packet
acts on every node: the node takes ``number`` as its node number and forwards
``number + 1`` (mod 256) in its place. Bytes of unknown opcodes, and bytes past
the status byte, are forwarded unchanged.

The host sends the status byte as 0, and the wait and data bytes of a read as
any value. An addressed node ORs bit 0 (done) into the status byte when it has
applied or read every word of the packet and refused none, and bit 1 (refused)
when it refused any of them. A write of zero words returns done. Every node
ORs done into an enumerate packet. Because the bits OR across nodes, a
broadcast write that one node refuses returns both bits. The host retries a
packet that comes back refused or not done.

7.2 Writes
----------

Words are applied in order at consecutive addresses, from ``addr`` upwards. A
word is passed to its target when its eighth byte has been sampled. Writes to
the ring-local space act at once. Writes to a core space go through the bridge,
which holds one access at a time: a word that completes while the bridge is busy
is refused and skipped, and the address still advances. A burst of words at the
full ring rate (one word every 8 ring cycles) is never refused for a busy bridge
while the core is ready and serves each access within 12 clk cycles, except in
the gains memory at the close of a sample window (section 9).

7.3 Reads
---------

A read returns one word in bytes 13 to 20, replacing the host's data bytes, with
the done bit set. The node starts the access when ``addr[7:0]`` has been sampled.
Data whose acknowledge is seen by the ring edge that samples byte 13 is
returned. Otherwise the node forwards bytes 13 to 20 unchanged, sets refused,
and discards the data when it comes. A read of a ring-local register returns
the value at some edge between the one that samples ``addr[7:0]`` and the one
that forwards byte 20.

A word crosses the bridge quickly: the core starts the access 3 to 6 clk
cycles after the ring edge that samples the word's last byte, and the node sees
the acknowledge 2 to 3 ring cycles after the core answers. A read is therefore
always served when the core answers within 21 clk cycles, and a full-rate burst
is never refused when it answers within 16.

7.4 Refusals
------------

An access is refused, and ``refused_count`` increments, when:

* it targets a core space while ``core_ready`` is 0 (core in reset or clearing,
  or a bridge half in reset),
* the bridge is still busy with an earlier access,
* a read is not served before byte 13 arrives,
* it writes a read-only space or register, or
* its space, address or register does not exist.

A refused access changes no memory or register, and counts once. The node
itself refuses a space of 6 or more, an address that does not exist and a
write to a read-only target, without using the bridge. A refusal in the same
cycle as a write that clears ``refused_count`` leaves the count at 1.

7.5 Packets cut short
---------------------

When ``ring_in_frame`` falls before the status byte, the packet is cut short. A
partly received word is discarded, the words before it stand, and
``packet_errors`` increments at every node that the packet passes, addressed or
not, for the three known opcodes. An enumerate packet cut after its number byte
has set the node number. A read cut before byte 13 returns nothing, and counts
as refused only if it was refused at ``addr[7:0]``. The next byte with the frame
high starts a new packet.

7.6 Spaces and addresses
------------------------

The ``space`` byte selects the target. Spaces 1 to 5 are in the core and cross
the bridge.

.. table:: Spaces

   =====  ==================  ==========  ======================================  =========
   Space  Target              Access      Address                                 Words
   =====  ==================  ==========  ======================================  =========
   0      ring-local          read/write  register number 0 to 3                  4
   1      core registers      read/write  register number 0 to 6                  7
   2      coefficients        read/write  ``{2'b0, row[5:0], word[7:0]}``         36 x 168
   3      gains memory        read/write  0 to 63                                 64
   4      state memory        read only   0 to 63                                 64
   5      step buffers        read only   0 to 511                                512
   =====  ==================  ==========  ======================================  =========

A coefficient address is valid when bits 15 and 14 are 0, ``row`` is 35 or less
and ``word`` is 167 or less. In a coefficient burst, word 167 of row ``r`` is
followed by word 0 of row ``r + 1``. From any other word the address counts up
by one, so a burst that starts at word 168 to 255 refuses those words and goes
on at word 0 of the next row. In the other spaces a burst advances the address
by one. A burst that runs past the last valid address refuses the words beyond
it. Word ``w`` of row ``r`` holds ``coef[r][4w + j]`` in bits ``16j+15`` to
``16j``. A step buffer word is the 64 bits of one beat, with the high macro in
bits 63 to 32.

8. Registers and memories
=========================

8.1 Ring-local registers (space 0)
----------------------------------

The ring-local registers are served by the ring node at once and never need the
core.

.. table:: Ring-local registers

   ===  ==============  ======  =====  ===============================================
   No.  Name            Access  Reset  Bits
   ===  ==============  ======  =====  ===============================================
   0    node_number     RO      0      [7:0] number from the last enumerate packet
   1    ring_status     RO      0      [0] core_ready, [1] bridge idle
   2    refused_count   R/W     0      [7:0] refused accesses, saturating; a write clears
   3    packet_errors   R/W     0      [7:0] packets cut short, saturating; a write clears
   ===  ==============  ======  =====  ===============================================

``core_ready`` in ``ring_status`` is the core's ready bit synchronized into the
ring domain, and is 0 while either bridge half is in reset. The bridge is idle
when it holds no access, and can read 0 during a core reset. After a ring reset
every node's number is 0, so packets to node 0 act on every node until the
host enumerates the ring again.

8.2 Core registers (space 1)
----------------------------

The core registers are reset by the core reset alone.

.. table:: Core registers

   ===  ==============  ======  =====  ===============================================
   No.  Name            Access  Reset  Bits
   ===  ==============  ======  =====  ===============================================
   0    control         R/W     0      [0] loop_enable, [1] frame_enable
   1    actuator_base   R/W     0      [9:0] base ``B``; bits [1:0] read 0
   2    shifts          R/W     0      [4:0] gain_shift, [12:8] ff_shift
   3    hop_offset      R/W     0      [11:0] ``H``
   4    align           R/W     0      [11:0] ``C``; a write aligns the tick (5.2)
   5    status          R/W1C   0      [0] frame_error, [1] window_miss,
                                       [2] product_overrun, [3] acc_overflow
   6    frame_count     RO      0      [15:0] frames applied, wrapping
   ===  ==============  ======  =====  ===============================================

``frame_enable`` gates only ``cmd_ready`` and ``loop_enable`` only the forces.
Frames already taken start, run and apply while either is clear.

Status bits are sticky, and a write of 1 clears a bit. A status event in the
same cycle as the clearing write sets the bit again. ``product_overrun`` is set
when a product is still running at its apply tick. At 6 lanes this cannot
happen, because a product ends within 4,250 cycles of its start tick and its
apply tick comes at least 4,600 cycles after it (a proof of the mutant proofs).
Bits of a word above those listed read 0 and are ignored
on write.

8.3 Gains memory (space 3)
--------------------------

Word ``i`` (0 to 35) holds the gains of local actuator ``i``. Words 36 to 63 are
storage with no function.

.. table:: Gains word

   ========  ============  ===============================
   Bits      Field         Format
   ========  ============  ===============================
   15:0      kp            signed
   31:16     kd            signed
   47:32     bias          signed
   63:48     force_limit   unsigned
   ========  ============  ===============================

8.4 State memory (space 4)
--------------------------

Word ``i`` (0 to 35) holds the state of local actuator ``i``. Words 36 to 58
stage the 40-bit row results of the running product: the low 32 bits of
``R[r]`` are in word ``36 + r/2``, bits [31:0] for even ``r`` and [63:32] for
odd ``r``, and the high 8 bits are in word ``54 + r/8``, byte ``r mod 8``
(bits ``8(r mod 8) + 7`` to ``8(r mod 8)``). Words 59 to 63 are unused and
stay 0. The ring can read but never write this memory.

.. table:: State word

   ========  ============  =====================================
   Bits      Field         Format
   ========  ============  =====================================
   15:0      cmd           signed, the integrated command
   31:16     last          signed, ``sat_16`` of the last error
   63:32     ff            signed, the integrated feedforward
   ========  ============  =====================================

8.5 Coefficient banks
---------------------

Lane ``l`` owns banks ``l x BPL`` to ``l x BPL + BPL - 1``. Word ``w`` of row
``r = l x RPL + k`` is in bank ``l x BPL + (w mod BPL)`` at address
``k x (168 / BPL) + w / BPL``. Each bank uses 504 of its 512 words.

9. Meeting requests
===================

Each macro serves one access per port per cycle, in a fixed priority. The
outcome for the lower-priority request is given in each case.

.. table:: Access priority

   =================  =====================================================  ===========================================
   Macro              Order, highest first                                   Outcome for the lower request
   =================  =====================================================  ===========================================
   coefficient bank   clear, lane read, ring access                          ring access waits for a free cycle
   gains memory       clear, PD read, ring access                            ring access waits, up to 36 cycles at the
                                                                             close of a window with fewer than 9 beats,
                                                                             where a burst word or a read can be refused
   state memory       clear, PD read and write, commit, result write,        each waits; a ring read that misses its
                      ring read                                              byte 13 is refused
   step buffer A      clear, receiver write                                  receiver is stalled by ``cmd_ready``
   step buffer B      engine step read, commit own-step read, ring read      each waits
   =================  =====================================================  ===========================================

The outcomes where requests meet on one address are these:

* A ring write of a coefficient word during a product changes the product only
  if the lane reads that word after the write. The product uses whatever each
  word held when the lane read it, and a ring read of a bank never changes the
  lane's coefficient register.
* A ring write of a gains word takes effect for the actuator at the next PD pass
  that reads it after the write.
* A ring read of the state memory returns the word as it is at the cycle the
  read is served, before or after a commit or PD write in that tick.
* Results of a product are staged while earlier results are no longer needed,
  and the commit reads them at the apply tick before the next product writes
  any, so staging is never overwritten before it is read.
* A frame arriving while both buffers are full waits on ``cmd_ready``.
