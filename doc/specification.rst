Specification
=============

``mica_ssc`` removes strong GNSS signals from the L1 sample stream ahead of acquisition and tracking. For every
channel that the tracking engine has locked on a strong signal, the block regenerates the received signal from its
code, carrier, signs and complex gain, adds the replicas of all channels and subtracts the sum from the delayed
input. The residual leaves as 8-bit I and Q, exactly 1,025 sample periods after its input sample. A per-channel
prompt correlator on the residual re-estimates each gain every 512 samples, so the cancellation follows the signal's
amplitude and phase.

One complex sample of 4-bit I and Q arrives every 16 cycles of the 1047.552 MHz core clock (65.472 MS/s). The block
has ``LANES`` replica lanes, and each lane serves its 16 channels in turn, one per cycle, so every channel is
regenerated for every sample. ``LANES`` is 4, which gives 64 channels. The design is one flat level on ASAP7.
Ports, registers, the stream format and every cycle rule seen from outside are in :doc:`interface`.

The code generation follows the GPS L1 C/A signal structure given in *A Low Power Asynchronous GPS Baseband
Processor* (Tang, Longfield, Bhave and Manohar), section II, and the correlator arithmetic follows the prompt
correlators of its section III.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - Sample input
     - Input registers, slot counter, sample counter and strobe checks.
   * - Delay buffer
     - A 256x32 single-port memory holding 1,024 samples, four to a word, and the registers that set the latency.
   * - Replica lane
     - One per lane, with three 64x64 two-port memories. Code NCO and generator, carrier NCO with sine and cosine
       table, complex gain, prompt correlator, gain update, and the column's chain adder and pass-through registers.
   * - Output
     - Subtractor, requantizer, saturation count, output registers and the head of the residual broadcast.
   * - Staging
     - Stream decoder, jump-ahead of the code generators, lateness check and the writes into the lanes' parameter
       memories.
   * - APB interface and registers
     - APB3 slave in the ``pclk`` domain, four-phase handshake, and the register file in the core domain.

Arithmetic
----------

Every value is two's complement unless it is called unsigned. ``sat_n(x)`` clips ``x`` to the range of an ``n``-bit
signed number. ``rshift(x, m)`` is ``x`` for ``m = 0`` and ``floor((x + 2^(m-1)) / 2^m)`` otherwise, which rounds to
nearest with ties upward. Both are taken on unbounded integers.

Carrier table
^^^^^^^^^^^^^

The top 6 bits of the 24-bit carrier phase address a table of 64 entries with 5-bit values:
``COS[i] = round(15 cos(2 pi (i + 0.5) / 64))`` and ``SIN[i] = round(15 sin(2 pi (i + 0.5) / 64))``. No entry falls on
a tie. The first quarter is listed below; the others follow by symmetry.

.. list-table::
   :header-rows: 1

   * - ``i``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - ``COS[i]``
     - 15
     - 15
     - 15
     - 14
     - 14
     - 13
     - 12
     - 11
     - 10
     - 9
     - 8
     - 6
     - 5
     - 4
     - 2
     - 1
   * - ``SIN[i]``
     - 1
     - 2
     - 4
     - 5
     - 6
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 14
     - 15
     - 15
     - 15

Replica
^^^^^^^

For the visit of sample ``v`` a channel forms a sign ``sigma`` (0 for +1, 1 for -1), the table index
``i = carrier_phase[23:18]`` and the 8-bit gain components ``gi = gain_i[15:8]`` and ``gq = gain_q[15:8]``:

.. code-block:: text

   sigma = chip xor window[0]
   a     = COS[i] * gi - SIN[i] * gq
   b     = COS[i] * gq + SIN[i] * gi
   replica = active ? (sigma ? (-a, -b) : (a, b)) : (0, 0)

``a`` and ``b`` fit 13 bits. The lane sum of its 16 channels fits 17 bits, and the chain sum of all lanes fits 19.

Subtractor and requantizer
^^^^^^^^^^^^^^^^^^^^^^^^^^

For sample ``n`` with input ``x`` and chain sum ``R``:

.. code-block:: text

   e   = x * 256 - (cancel ? R : 0)          for I and Q, 19 bits
   res = sat(rshift(e, scale)) to -127..127

A residual in which either component was clipped counts once in ``SATURATION_COUNT``. The residual of a sample before
the first (an index below 0 since the last core reset) is not presented and counts as zero for the correlators.

With ``scale`` at its reset value of 5, an input with no replica leaves as ``8 * x``.

Correlation
^^^^^^^^^^^

At its visit of sample ``v`` a channel correlates the residual ``(ri, rq)`` of sample ``v - 3`` with its own unit
replica of sample ``v - 3`` (sign ``sigma3``, table index ``i3``, and whether it was active then):

.. code-block:: text

   pi = ri * COS[i3] + rq * SIN[i3]
   pq = rq * COS[i3] - ri * SIN[i3]
   p  = active_at(v - 3) ? (sigma3 ? (-pi, -pq) : (pi, pq)) : (0, 0)
   corr = sat_21(corr + p)                    for I and Q

The sums therefore saturate at 21 bits and never wrap, so a clipped residual in step with a strong replica drives the
gain toward the right value.

Gain update
^^^^^^^^^^^

Blocks are numbered by the residual's sample: block ``b`` holds samples ``512 b`` to ``512 b + 511``. The visit of
sample ``v`` with ``(v - 3) mod 512 = 511`` adds the last sample of a block and is the block-end visit. It updates
the gain from the sum that includes its own product, then clears the sum:

.. code-block:: text

   gain_i = sat_16(gain_i + rshift(corr_i, gain_shift))
   gain_q = sat_16(gain_q + rshift(corr_q, gain_shift))

The update is made only if the channel is active at that visit, its first block is over, and no APB write to its gain
has landed since its previous visit or lands before the update is written (see :doc:`interface`). The new gain is used
from the next visit, so a block's new gains apply 3 samples after the next block starts, against a requirement of 16.
The gain carries 8 bits below those that are multiplied, and the update rounds to nearest, so a small step does not
bias the gain.

Code and carrier NCOs
^^^^^^^^^^^^^^^^^^^^^

The code phase is a 29-bit fraction of a chip and the code rate is 29 bits, unsigned, in units of 2^-29 chip per
sample. Every code rate of the supported signals is below one chip per sample, so a visit steps the generator at most
once. The carrier phase and carrier rate are 24 bits and wrap modulo 2^24.

.. code-block:: text

   {carry, code_phase} = code_phase + code_rate          30-bit sum
   carrier_phase       = (carrier_phase + carrier_rate) mod 2^24
   if carry: step the generator

Code generators
^^^^^^^^^^^^^^^

Each generator is held as ``g1`` and ``g2`` of 11 bits, with stage ``m`` of a shift register in bit ``m - 1``. A step
shifts every stage up by one (``new[m] = old[m-1]``) and feeds the sum (exclusive or) of the feedback stages into
stage 1.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 20 20

   * - ``system``
     - ``g1`` feedback stages
     - ``g2`` feedback stages
     - chip
     - epoch
   * - 0, 3 (C/A)
     - 3, 10
     - 2, 3, 6, 8, 9, 10
     - ``g1[9] xor g2[9]``
     - step into ``g1 = 0x3FF``
   * - 1 (B1I)
     - 1, 7, 8, 9, 10, 11
     - 1, 2, 3, 4, 5, 8, 9, 11
     - ``g1[10] xor parity(g2 and code_select)``
     - step from chip 2,045
   * - 2 (GLONASS)
     - 5, 9
     - none (``g2`` unchanged)
     - ``g1[6]``
     - step into ``g1 = 0x1FF``

A C/A generator starts at ``g1 = 0x3FF`` and ``g2 = code_select[9:0]``, which selects the satellite by the G2 delay.
A B1I generator starts with both registers at ``0x2AA`` (01010101010, stage 1 first), and the step from chip 2,045,
where ``g1`` holds ``B1I_LAST``, the state that ``0x2AA`` reaches after 2,045 steps, loads both registers with ``0x2AA``
again, which truncates the code to 2,046 chips. A GLONASS generator starts at ``g1 = 0x1FF``, and its ranging code is
the same for every satellite. A chip bit of 1 stands for -1.

The staging unit finds the states at chip index ``j`` by jump-ahead: ``g1 = A1^j g1(0)`` and ``g2 = A2^j g2(0)``,
where ``A1`` and ``A2`` are the 11x11 step matrices over GF(2) of the channel's system, without the B1I truncation.
``A^j`` is formed as the product of the constant powers ``A^(2^m)`` for the bits ``m`` of ``j`` that are set. For an
index at or beyond the code length the result is that product all the same.

Sign window
^^^^^^^^^^^

The sign window holds the combined data and secondary-code signs, ``sign[m] = data[m] xor secondary[m]``, in 11
bits: a 1 above the last valid sign marks its end, and bit 0 is the sign of the current code period. A set loads
``{1, sign[9:0]}``. At each epoch, a window whose bits 10:1 equal 1 holds its last sign and, if the channel is
active, sets its ``underrun`` flag. Otherwise the window shifts right by one. An inactive channel never sets the flag,
because its memory words may hold anything after a reset.

Lane visit
----------

Each lane visits channel ``16 * lane + k`` in slot ``k`` of every period, and the visit in period ``v + 1023``
produces the replica of sample ``v``. A visit reads the channel's words from the three memories and its state flops,
and writes the state for sample ``v + 1`` back. Per channel the lane holds ``enable``, ``system``, ``code_select``,
``gain_i``, ``gain_q``, ``active``, ``first_block``, ``pending``, ``stamp``, ``bank``, ``late`` and ``underrun`` in
flops. In the order in which its effects combine:

.. code-block:: text

   activate  = pending and (stamp - 1 == v)              mod 2^16
   block_end = ((v - 3) mod 512 == 511)
   p = RAM0[k]
   q = RAM1[k]
   rates = RAM2[bank, 0, k]
   load  = RAM2[not bank, 1, k]

   replica of v from p, q and the gain, if active         (arithmetic above)
   remember (active, sigma, i) for the visit of v + 3
   corr = sat_21(q.corr + p(v - 3))

   if block_end:
       if active and not first_block and no gain write: update the gain from corr
       first_block = 0
       corr = 0

   if activate:
       code_phase = {load.code_phase, 13 zeros}
       carrier_phase = {load.carrier_phase, 8 zeros}
       window = {1, load.signs}
       g1, g2 = load.g1, load.g2
       if not active:
           corr = 0
           first_block = 1
       active = enable
       bank = not bank
       pending = 0
   else:
       advance the NCOs, step the generator on a carry
       at an epoch: shift the window, or hold it and set underrun

   RAM0[k] = {window, carrier_phase, code_phase}
   RAM1[k] = {corr_q, corr_i, g2, g1}

The activation visit still produces the replica of ``s - 1`` from the running state, because the phases that it would
advance are replaced. A channel that was not active produces nothing at that visit and starts with zero sums, and the
update at the end of its first, partial block is skipped. A write of ``enable`` 0 clears ``active`` and ``pending``
at once, and the write wins over a post of the staging unit in the same cycle.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 20 10 54

   * - Memory
     - Macro
     - Per
     - Word
   * - delay buffer
     - ``fakeram7_256x32``
     - block
     - Four samples of 8 bits (I in bits 7:4, Q in 3:0), oldest in bits 7:0.
   * - RAM0, phases
     - ``fakeregfile_64x64``
     - lane
     - Code phase 28:0, carrier phase 52:29, sign window 63:53.
   * - RAM1, code and sums
     - ``fakeregfile_64x64``
     - lane
     - ``g1`` 10:0, ``g2`` 21:11, ``corr_i`` 42:22, ``corr_q`` 63:43.
   * - RAM2, parameters
     - ``fakeregfile_64x64``
     - lane
     - Address ``{bank, word, k}``. Word 0 (rates): code rate 28:0, carrier rate 52:29, zero above. Word 1 (load):
       code phase 15:0, carrier phase 31:16, ``g1`` 42:32, ``g2`` 53:43, signs 63:54.

Each memory sits behind a wrapper (``ssc_mem_sp256x32``, ``ssc_mem_tp64x64``) that ties the write mask high. The kit's
Verilog model of ``fakeregfile_64x64`` has other ports than its LEF and Liberty, so the project keeps its own model.
Both macros have a typical-only Liberty, so their timing carries the 10% derate of sign-off, and figures that rest on
them are estimates.

RAM0 and RAM1 use 16 of their 64 words, because each has exactly one read and one write per channel per sample. The
write to a channel's word comes 3 cycles after its read and 13 cycles before its next read, so no read meets a write
to the same word. RAM2 is read at every visit and written by the staging unit, always in the inactive bank, so the
two ports never meet on one word either.

Parameter activation
--------------------

The staging unit accepts a set, decodes its header, runs the jump-ahead for the channel's system and code selection,
checks the stamp against the rule in :doc:`interface`, writes the rates and load words into the inactive bank of
RAM2, and then sets the channel's ``pending`` flag and ``stamp``. The jump-ahead is pipelined so that one set can be
accepted every four beats. From the transfer of the last beat to the pending flag takes fewer than 8 cycles, which
is the margin in the lateness rule.

The stream framing has three states: waiting for a header after a complete set, inside a set (beats 1 to 3 due), and
dropping beats up to the next ``prm_first`` after a core reset or a discarded set. ``prm_first`` moves every state to
the inside of a new set, so a set that a reset of the tracking engine cuts short costs only that set. Every field of a
set is held in the staging unit until the last beat has been checked, and both RAM2 words are written after it. A
pause anywhere in the set therefore only delays the judgement, which rests on the last beat.

A lane that carries out a write of ``enable`` 0 clears the channel's ``pending`` flag and sends the channel number to
the staging unit, which cancels the set that is open for that channel and any set of that channel that it has judged
but not yet posted. For a few cycles after the write the lane also ignores a post for that channel, which covers a
post already on its way. The cancelled set still runs through the lateness check and the counters, so only its post is
missing.

At the visit of ``s - 1`` the lane reads the inactive bank's load word in place of the rates, writes the loaded state
for sample ``s`` and flips the bank. From the visit of ``s`` on, it reads the new bank's rates.

Lane clock gating
-----------------

The lane clock gate stops only the lane's datapath pipeline, RAM0, RAM1 and RAM2's read clock. The per-channel state
flops, the column's pass-through registers (chain sum, delayed samples, residual broadcast) and RAM2's write clock run
on the free clock, so a write to an idle lane is never lost and an idle lane never stops the sample path. The gate
opens for any enabled channel, pending set, staging write or register write to the lane, and closes only after 80
cycles, five sample periods, with none of these, so that the last sums drain. A registered lane-active bit zeroes the
lane's input to the chain adder. In scan mode every gate is held open through its test enable.

The gate enable is registered, so the gate opens in the cycle after the first activity. After a core reset it stays
open until the slot counter has started, because the countdown waits for the counter. Assertions in ``ssc_lane``
hold the enable high in every cycle within 80 cycles after activity (or reset) and low in every other, and assertions
in ``ssc_delay_buffer`` allow the delay memory's enable only for the read that the next register takes and for the
write of a full word. The testbench's simulator evaluates them in every run.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Cycle
   * - Lane visit of ``v``, channel ``k``
     - Read address in slot ``k`` of period ``v + 1023``. Memory output registered one cycle later, NCO, generator,
       replica and correlator in the following cycles, write back 3 cycles after the read.
   * - Lane total
     - Ready in slot 5 of period ``v + 1024``, after the replica of slot 15 has been added.
   * - Chain
     - Lane ``l`` registers the chain sum from the west in slot ``4 + 2l`` and adds its lane total to it in
       slot ``5 + 2l``. The output unit registers the last lane's sum and the delayed sample in slot 12.
   * - Subtractor and requantizer
     - Slot 13 and slot 14 of period ``v + 1024``, and the rounding in slot 15.
   * - Output register and broadcast head
     - Slot 0 of period ``v + 1025``: ``res_valid`` high and the residual sent west.
   * - Correlator input
     - Each lane takes the broadcast residual of sample ``n`` as it passes, and uses it for the visits of
       period ``n + 1026``, which are the visits of ``n + 3``.

Every crossing of a lane column is registered. The delayed samples pass from the delay buffer in the west through a
register in each column to the subtractor in the east. The chain sums run west to east through an input register and an
adder with its register in each column, and the residual broadcast runs east to west through one register per column.

Size
----

The first synthesis of the full RTL (``make synth``, the slow corner, scan not yet inserted) counted 51,921 cells, of
which 11,069 are registers, plus the 13 macros. The planned size was about 48,000 instances with four lanes. One lane
is about 10,400 cells, so three lanes would give about 41,500, and four lanes come nearest to the plan. ``LANES`` stays
at 4. The RTL frozen at commit 7d95540 synthesizes to 53,722 cells, of which 11,778 are registers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - One lane (each of 4)
     - 10,191 to 10,400
     - 2,450 to 2,467
   * - Staging
     - 6,583
     - 598
   * - Registers and APB interface
     - 982
     - 297
   * - Sample input, delay buffer and output
     - 1,106
     - 319
   * - Top-level logic
     - 1,879
     - 0
   * - Total
     - 51,921
     - 11,069

Each lane holds about 2,460 registers against the 1,850 of the estimate: the per-channel state flops (1,104, of which
the gains are 512), the unit-replica delay line (368) and the registers at the memory ports (320). The staging unit is
twice its estimate because of the jump-ahead's constant matrices for three systems. Placement adds scan conversion,
taps and repair buffers to these counts, and the layout records in ``runs/`` give the instance count of each run.

Timing
------

The core clock is timed at SS (0.63 V, 100 C) with a late cell derate of 1.05 for OCV times 1.04 for aging (1.092),
an early cell derate of 0.95 and 5% on nets, early and late. The memories have a typical-only timing view, so their
derates are 10% for OCV times the aging factor (1.144 late, 0.90 early). The aging factor is applied to every late
cell delay, because the timer has no setup-only derate, so hold at SS is slightly pessimistic. Hold is checked at SS
and FF.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``clk`` period, functional
     - 954.6 ps
   * - ``pclk`` period, and both clocks in scan shift
     - 10 ns
   * - Setup uncertainty
     - 30 ps on ``clk``, 300 ps on ``pclk``
   * - Hold uncertainty
     - 8 ps
   * - Input delay, ``smp_*``
     - 380 ps after the mean clock arrival at the registers
   * - Input and output delay, ``prm_*``
     - 475 ps
   * - Output delay, ``res_*``
     - 430 ps
   * - Input and output delay, ``apb_*``
     - 4.5 ns against ``pclk``
   * - Maximum transition
     - 60 ps on data, 40 ps on clocks

An SDFHx1 at the 60 ps slew limit has about 105 ps of clock to output and 30 ps of setup. With the uncertainty, about
700 ps of nominal gate delay remain inside a lane and about 680 ps on a path between columns, whose launch and capture
clocks share only the spine. No path needs more than a 29-bit add or a 5-bit by 8-bit multiply in one cycle. Every
input is registered next to its pin, apart from the stream inputs that the ready flop and the framing state take,
which the stall rule needs in the cycle of the beat. Every functional output comes from a register next to its pin.
``prm_ready``, ``res_*`` and the APB outputs then pass a gate that holds them at 0 while the reset of their domain is
asserted, so that they are 0 from the moment the reset pin falls rather than from the next clock edge. Every value
that crosses a column or comes from a central unit is captured in a register at its destination before any logic. The
two clocks are asynchronous. Every crossing passes a two-flop synchronizer, and the constraints bound each crossing
path with a maximum delay of one ``clk`` period.

``rst_n`` has a second reset synchronizer in the ``pclk`` domain. Its output clears the APB side's request flop
asynchronously and marks the core reset until the APB side has seen it through a two-flop synchronizer. While it is
marked, the request is not raised again, the access in progress ends with ``apb_slverr`` and a new access ends with
``apb_slverr`` at once. The core leaves reset two ``clk`` edges after ``rst_n`` rises and finds the request already low,
however short the pulse was.

Floorplan
---------

The die is a 2:1 rectangle, long side east-west, 228.96 by 114.48 um (26,211 um2) with a core ring of 1.08 um. The
floorplan generator (``flow/floorplan.py``) derives it from the synthesized netlist: 8,696 um2 of cells with scan
flops, grown by 1.28 for the repair buffers, planned buffer trees, taps and tie cells that placement adds (measured on
the placement of route-5), placed at 54% of the area that the macros and their halos (1 um, 3 um on the pin edge)
leave free in the block as a whole. The placed design of route-5 fills 53.4% of it (``make check-floorplan``, which
holds the die to one point either side and each lane column to two).

Each cell belongs to a unit by its name. A gate that synthesis put between units belongs to the unit whose cone it
reads from where that is one unit, and each port buffer to the fence of the logic behind it, because a cell in no
fence is spread by placement into whatever room the fences leave, far from its nets.

The delay memory sits at mid-height in a west strip as wide as the memory with its pin halo. The strip north of the
memory is part of the staging region: the staging unit receives the stream at the north-west pins and is the largest
unit outside the lanes, so it can spread along the north edge into the strip without a wire crossing a memory stack.
The strip south of the memory holds the sample input registers beside the sample pins and the delay memory's control,
and is left sparse. Lane 0's fence is made narrower by the room that this part leaves, so that lane 0's column,
counted with the strip, holds its cells at the density of the others. The south part was first given to lane 0, whose
logic the placer then put west of the lane's own memory stack, so that RAM1's pins no longer faced the logic they
connect to.

.. list-table::
   :header-rows: 1

   * - Area
     - Place (um)
     - Contents
   * - West strip
     - x 1.08 to 16.09
     - Delay memory at mid-height (y 36.24 to 78.24), pins east. Staging logic north of it, the sample input registers
       and the delay memory's control south of it.
   * - Lane columns 0 to 3
     - x 16.09, 65.39, 118.75, 171.94, 227.88
     - The lane's three memories in a stack at the column's west side (RAM2 north, RAM0, RAM1), mirrored so that their
       pins face east, 0.08 um apart, and the lane's logic in a fence east of them. Columns are sized so that the four
       lanes fill them equally.
   * - East region
     - x 216.49 to 227.88, y 41.85 to 65.88
     - The output unit, at the east edge of lane 3's column beside the residual pins.
   * - North band
     - y 106.65 to 113.40
     - Staging unit (x 16.09 to 166.32, with the strip north of the delay memory) under the stream pins, APB
       interface and registers (x 166.32 to 227.88) under the APB pins.

Pins are placed by edge: samples on the west edge, residuals on the east edge, the stream, APB, clocks and resets on
the north edge, with each interface's pins together over its unit, and the scan pins spread along the south edge.
``pin_order.csv`` in the hand-off lists them. Signals use M1 to M7, and M8 and M9 carry power only.

Power grid
----------

The grid has follow-pins on M1 and M2, straps on M5 (0.12 um), M6 and M7 (0.16 um) at a pitch of 4.32 um, and M8
(horizontal) and M9 (vertical) straps 0.8 um wide at 4.32 um, with the block's supply pins on M9. At a pitch of
10.8 um each via between M6 and M7 carried up to 2 mA and the drop reached 42 mV against the 2% limit of 12.6 mV, so
the pitch was halved twice. The memories join the grid through M5 straps at 2.16 um across their M4 supply bars, and
every bar has its vias. Vias between M6 and M7 and between M8 and M9 use wider cut pitches (0.078 and 0.114 um) that
keep the via spacing rules. Sign-off measured 1.23% on the worst rail (runs signoff-2 to signoff-4) and 1.25% on the
smaller die of route-5 (signoff-5).

Clock tree
----------

Each clock enters on the north edge. The ``clk`` trunk runs on M7 from the pin to mid-height, then along an M6 spine
east and west, and M7 branches run into each lane column to its clock gate and its cluster drivers. Every net from
the root to the last cluster driver carries a rule of double spacing on M6 and M7 and is routed on those layers apart
from pin access. Double width, which the plan asked for, is not a legal width on ASAP7's M6 and M7 (the next legal
width is 0.16 um, and at that width four trunk nets dipped to M5 near their taps), so the trunks keep the minimum
width. Leaf nets are routed on M2 to M5.

The memory clock pins are clocked early by their own branches, driven by a BUFx24 lead at each memory stack: 83 to 109
ps at SS and 52 to 64 ps at FF ahead of the registers (route-4), which meets the memories' 50 ps input hold without
chains of hold buffers. Each lane's clock gate (an ICGx4) stops only the lane's datapath and memory read clocks, and
is held open in scan shift through its test enable. ``make check-clock-layers`` lists every clock net from the roots
to the last cluster drivers and shows each segment on M6 or M7 apart from pin access.

Broadcasts, long nets and repair
--------------------------------

Two nets reach every lane column and are built as planned trees before slew repair (``flow/broadcast_trees.tcl``).
``scan_en`` runs from its south pin to one branch buffer at the foot of each lane column, and from there through middle
buffers to leaf buffers, each over a cluster of at most 24 scan enable pins (about 1 fF each) found by halving the
column's pins across their longer side. It stays a static pin: no register stands on it, so a pattern made for a
static ``scan_en`` shifts from the first pulse. The APB request, address and write data, which the lanes take into
their own registers on the synchronized request, run from the control region westward through one buffer a lane
column, which drives that lane's loads and the next column's buffer. The one-period bound on these crossing paths is
unchanged.

Nets whose pins span 100 um or more are routed on M4 to M7 and the residual hops between lane columns on M6 and M7,
and the estimates of repair price them on those layers (``flow/long_nets.tcl``). Tie nets keep no layer range, as
repair splits them into one tie cell a pin only where no rule holds them.

A register whose output is over the slew limit less 10% on the placement is sized up to SDFHx3, or SDFHx4 where SDFHx3
is not enough, in place of a repeater (``flow/size_registers.tcl``). Setup repair on the placement then sizes every
cell for slack and area. On the global routes each register goes back to its smallest twin that keeps 40 ps of setup
slack at its input and through its output, because SDFHx4 draws about half as much again at its clock pin in every
cycle (``flow/register_recovery.tcl``), and the hold buffers that the stronger registers needed come out where every
pin that they fed keeps the hold margin (``flow/hold_recovery.tcl``). Setup repair after the tree changes only the
cells of failing paths. The figures of each step are in runs recovery-0, recovery-1 and signoff-5.

Scan
----

Every register but the reset and clock-domain synchronizers and the APB side's request and core reset mark (whose
asynchronous clear and set no scan flop of the kit has) is a scan flop (SDFH, with an inverted output), stitched by
location into 16 chains of 734 or 735 flops from ``scan_in`` to ``scan_out`` on the south edge. Each chain holds a
strip of the die, running north along its west half and back south. Once the clock tree stands, each chain keeps its
flops but is stitched again so that the flops of one leaf net of the tree follow one another, the leaf nets in the
order of their mean position in the first stitching. A link between two leaf nets can see the capture clock arrive
late and needs hold buffers, so this cut such links from 5,780 to 976 and the hold buffers of the whole block from
2,175 (route-3) to 640 (route-4), and the recovery above to 471 (route-5). The placed design and the routed design
each have their chain list. Where a chain
passes from ``pclk`` registers to ``clk`` registers it does so through a lockup latch, no chain ends on a
synchronizer, and each chain's end is gated by ``scan_en``, so that ``scan_out`` is low in functional operation.
``make scan-sim`` shifts patterns through all 16 chains of the netlist and checks every bit.

RTL freeze
----------

The RTL was frozen at commit bf84d2b and reopened once, for the cases RV-4 to RV-6 of the second review
(:doc:`design_review`). It is frozen again at commit 7d95540, the last change of its logic. Commit 0e2d5e4 added
assertions on each lane's clock-gate enable and on the delay memory's enable, and nothing else: the synthesized netlist
is the same byte for byte. A later change of the RTL needs a reason from a sign-off report, a review finding or a
failing test, and its commit message gives that reason.

Release 1.2: residual level ECO
-------------------------------

Release 1.2 adds ``RESIDUAL_LEVEL`` and revision 2 of ``ID`` (:doc:`interface`) as a functional ECO on the routed
database of release 1.1 (route-5), whose outline and pins are fixed in the SoC floorplan. The RTL, model and test
changes are patches in ``eco/``, which ``make eco-source`` applies to a copy in ``build/eco/src``, so that the sources of
release 1.1 still build route-5 bit for bit.

The output unit takes the magnitudes of the broadcast head's residual in the cycle after each residual
(``|res_i| + |res_q|``, 8 bits) and adds them to the block's 17-bit sum one cycle later, so that neither adder shares
a cycle with the requantizer. A 9-bit index counts residuals from the core reset, and at index 511 the sum moves into
``RESIDUAL_LEVEL`` and restarts. The register block decodes offset 0x024 as a local register and reads the level
there. This adds 52 registers: 8 of the magnitude and its valid flag, 9 of the index, 17 of the sum and 17 of the
level.

The ECO is made by scripts on route-5's final database:

- ``flow/eco_patch.py`` compares the netlist of the patched RTL, synthesized with the release's script, with that of
  release 1.1. Registers keep their names. The 52 new registers and the 18 whose function changes
  (``local_read_data[16:0]`` and ``access_local``, listed in ``eco/changed_registers.txt``) get their fan-in cones
  copied from the new netlist, up to registers and the gates that the RTL instantiates. Buffers of the new netlist are
  not copied, and an inverter on a cone input becomes an input of inverted polarity.
- ``flow/eco_apply.tcl`` builds the cones and the new registers (scan twins of the synthesized flops), places each new
  cell at the mean of what it connects to inside the fence of its unit (the output unit's region at the east edge,
  the register block's under the APB pins) and joins each cone input to the copy of its signal that passes nearest in
  route-5, behind its buffers and inverters, such as a leaf of the reset tree. The old cones are then swept of the
  cells that no longer have loads. Each new register takes the clock leaf of the nearest register of its unit, so no
  clock buffer is added, and the least loaded scan enable leaf near it. Fill and decap give way within 5 um of the new
  cells, which are legalized with every other cell locked, a site of room beside each.
- Scan: the new registers all fall in the east strip, the last chain's. Each strip boundary then moves by the
  registers needed to keep the chains within one register: the westernmost registers of a chain, its first and last
  aside, join the chain to its west next to their nearest register there. The 16 chains hold 738 registers each.
- ``flow/eco_repair.tcl`` holds every cell and net of route-5 with ``dont_touch`` apart from the scan links that the
  new boundaries made and the nets that the new cones load, sizes the new registers for their slew, runs slew and
  load repair, takes new cells of paths short of 40 ps of setup slack to their SLVT twins (same outline), and repairs
  hold.
- ``flow/eco_route.tcl`` holds every untouched net as special wiring with its exact shapes and the clock trunks'
  double spacing as blockages, and routes the changed nets. Nets of route-5 whose wires cross a new cell on M1 or M2
  are released before the route (``flow/eco_release.py``), since the registers block M2 inside and every cell needs M2
  to reach its pins. ``flow/eco_splice.py`` puts the routed nets into the patched DEF, which keeps every other net as
  it was. The flow's final report and GDS merge then run on it as a variant of its own (``eco1``).

The ECO has its own sign-off configuration, ``signoff/mica_ssc_eco1.toml``, with the same limits, the patched copy as
its design, the resynthesized netlist and the ECO layout as its files, a ``[frozen]`` table against route-5 and the
ECO's bounds on cells added, removed and moved and on nets rerouted. The figures are in run eco-1.

Release 1.3: spare cells and metal-programmable revision
--------------------------------------------------------

Release 1.2 adds cells to the base layers, so its revision needs new base masks in any case. Release 1.3 puts spare
cells and a metal-programmable revision field into those base layers, so that a later functional fix can be made in
metal alone. It is an ECO on release 1.2's final layout, and the value that ``ID`` reads is unchanged.

The revision field is the module ``ssc_revision`` (``rtl/ssc_revision.sv``, added by ``eco/revision/1-rtl.patch``),
instance ``u_registers.u_revision`` in the register block. Each bit ``k`` has a tie-high cell ``g_bit[k].u_high``, a
tie-low cell ``g_bit[k].u_low`` and a read gate ``g_bit[k].u_read`` (AND2, the bit with the ID offset's select). The
cells are instances with ``dont_touch``, so synthesis keeps them and does not fold the constants into the read
multiplexer. The bit's net leaves one tie, and the other's output is open. In the layout the three cells of a bit
stand in one row of the register block's fence, a site apart, near ``local_read_data[7:0]``. Another revision moves
a bit's net from one tie output to the other, with no cell added, moved or removed.

Spare cells stand in 56 groups of 14 on a grid of 9 by 6 points (pitch 25.2 um by 18.72 um), with at least one group
in the fence of every unit, so that no standard cell lies more than 25 um (Manhattan, from its origin to the group's
centre) from a group. A group holds two ``INVx1``, two ``NAND2x1``, two ``NOR2x1``, an ``AO222x2`` and an
``OA222x2``, an ``XOR2x2``, a ``BUFx6f``, two ``SDFHx1`` and a tie-high and a tie-low cell, all of regular threshold
voltage. The inputs of the NAND2 and OA222 cells hang on the group's tie-high cell, every other input on its tie-low
cell, and the outputs are open. The flip-flops' clock pins are tied low; they stand in no scan chain and are no sink
of the clock tree. Spare cells are named ``spare_gNN_<function>`` and are ``dont_touch``. ``flow/spare_list.py``
writes the groups, their cells and places, and the reach from the layout into the hand-off.

The ECO runs release 1.2's scripts again with its own settings (``eco/revision/revision.mk``): the spare groups are
placed first (``flow/spare_plan.py`` chooses free sites near each grid point over which the fewest signal wires pass
on M1 and M2, and no clock net; ``flow/spare_insert.tcl`` places them), then the patch copies the cones of
``local_read_data[7:0]`` from the netlist of the patched RTL, the revision module's cells carried over with their
names. Its cells stay in the part of the register block's fence between x = 176 um and 200 um. The configuration
``signoff/mica_ssc_eco2.toml`` holds the ECO's bounds, counted term by term by ``flow/eco_bounds.py`` before any
placed trial. The figures are in run eco-2.

Release 1.4: residual level flag
--------------------------------

Release 1.4 adds ``STATUS.level_ready`` and revision 3 of ``ID`` (:doc:`interface`) as a metal-only ECO on release
1.3's final layout, built from its spare cells and revision ties. Its RTL, model and test patches are in
``eco/level/`` and apply after those of releases 1.2 and 1.3 (``eco/level/level.mk``).

The output unit raises ``level_update`` in the cycle whose edge moves a block's sum into ``RESIDUAL_LEVEL``, and the
flag in the register block is set at that edge. It is cleared at the edge where the core carries out a write of
``STATUS`` with bit 2 of the write data set. That bit is taken from the APB side's request data
(``u_apb.request_write_data``), which is held while the request is up, because no register of the core domain
captures it. The set has priority over the clear, and a core reset clears the flag. Revision 3 moves the net of
``ID`` bit 0 from its tie-low cell to its tie-high cell.

The bench checks the flag in its saturation and resets runs and the new ``ID`` in every run that reads it, with the
vectors regenerated from the patched model.

Release 1.5: three-lane derivative
----------------------------------

``mica_ssc_l3`` is the block with three lanes (48 channels) for a second SoC of the product line, as the
requirements allow 3 to 4 lanes. Its function is release 1.4's, and its ports, port names, clocks, modes,
constraints and targets are those of the four-lane block. It is laid out from synthesis on an outline of its own,
with 10 macros (the delay memory and three two-port memories a lane).

The RTL is not kept as a second copy. ``make l3-source`` applies the patches of releases 1.2, 1.3 and 1.4 in order to
a copy of ``rtl/`` in ``build/l3/src``, and ``l3/derive.py`` then renames the top module and its file to
``mica_ssc_l3`` and sets the top's ``LANES`` to 3. Every module below takes the lane count from the top. With three
lanes the RTL behaves as follows (:doc:`interface` gives the four-lane rules, which are otherwise unchanged):

- Channels are numbered 0 to 47, lane ``L`` serving channels ``16 L`` to ``16 L + 15``.
- An APB access to the registers of channels 48 to 63 (offsets 0x700 to 0x7FC) is answered with ``apb_slverr`` and
  has no effect, as an access to any other unused offset.
- A stream set for channels 48 to 63 is discarded and counted in ``FORMAT_COUNT``, as a set with a bad channel
  field.
- ``ID`` reads 0x55C0_0303: the lane count in bits 15:8 and revision 3.
- The residual is the sum of three lanes' replicas. The output slot, the latency of 1,025 sample periods and the
  gain apply are unchanged, and the bench measures all three.

The derivative's make targets pass the lane count to every tool that takes it: synthesis and the equivalence
reference get ``LANES`` = 3, the case generator ``--lanes 3``, and the synthesis step fails unless the netlist holds
exactly lanes 0 to 2 and 10 macros. Its cases (``tests/cases/l3``) come from release 1.4's model with three lanes.
The generator moves each channel that a case places in lane 3 to the same slot of lane 2 (the GLONASS reset on
channel 55 becomes 39, the B1I sign window on 61 becomes 45), so that every case keeps its scenario. The errors case
adds accesses and stream sets for channels 48 to 63, and the workload runs all 48 channels. The bench is the locked
bench with the bench patches of releases 1.2 to 1.4, with the module name and the case folder substituted, and CI
fails if it differs in anything else.

The first synthesis of three lanes (``make l3-synth``, release 1.4's RTL) is compared below with the same RTL at four
lanes.

.. list-table::
   :header-rows: 1

   * - Unit
     - Four lanes, cells
     - Four lanes, registers
     - Three lanes, cells
     - Three lanes, registers
   * - Lanes, each
     - 11,562 to 11,932
     - 2,598 to 2,653
     - 11,540 to 11,865
     - 2,598 to 2,653
   * - Staging
     - 4,151
     - 649
     - 3,889
     - 628
   * - Registers, APB interface and reset synchronizers
     - 1,032
     - 277
     - 1,037
     - 277
   * - Sample input, delay buffer and output
     - 1,322
     - 348
     - 1,329
     - 347
   * - Top-level logic
     - 482
     - 0
     - 453
     - 0
   * - Total
     - 54,201
     - 11,831
     - 41,943
     - 9,156

The floorplan generator derives the outline from the derivative's own netlist at a growth of 1.28: 6,785 um2 of cells
with scan twins, 3,695 um2 of macros and halos, and 54% of the free area give a 2:1 die of 202.50 x 101.25 um
(20,503 um2). The lane columns are 58.00, 61.61 and 65.72 um wide, and the north band for staging and the registers
runs from y = 92.07 um to the core's top edge. Each lane keeps its three memories stacked at the west side of its
column, pins facing east. The stack takes 86.2 um of the 99.09 um core height, so its rows north and south are about
6.5 um high. The arrangement with RAM2 moved to the north end of each column was tried at placement and rejected: it
left the parameter word half a column from the lane state (-70 ps after the tree) and overflowed the first routes
on 530 edges (run l3-1).

The pins keep the four-lane block's sequence on every edge. The stream and APB groups lie over the staging and
register regions as on four lanes, but the clock pins stand at the centre of the lane columns (x = 108.8 um), so that
the trunk drops straight onto its spine; the four-lane rule would put them at lane 1's west edge, a third of the way
along three lanes. The hand-off's pin check holds the derivative's pin order to the four-lane block's sequence.

The metal-ECO provisions of release 1.3 are part of the derivative's first layout. The revision cells are kept from
the floorplan on, and each open twin is placed beside its tie before the clock tree. At the end of placement,
``l3/spare_place.tcl`` plans spare groups with release 1.3's cell mix on free sites of the legal placement and fixes
them in place, unchained, with an empty list of used spares: 50 groups of 14 cells on an 8 by 6 grid, every standard
cell within 22.92 um of a group. The spare and revision checks run on the final DEF, each with a copy that must fail.

Release 1.6: speed grade at 1178.496 MHz
----------------------------------------

``mica_ssc_hs`` is the four-lane block for a third SoC of the product line, whose front end samples at 73.656 MS/s
(72 x 1.023 MHz, nine eighths of 65.472 MS/s). Sixteen core cycles a sample then need a core clock of 1178.496 MHz, a
period of 848.54 ps, which the grade's limits round down to 848.5 ps. Its function is release 1.4's (64 channels, 13
macros, ``ID`` 0x55C0_0403), and its ports, clocks, modes and targets are those of the four-lane block apart from the
period and what follows from it:

.. list-table::
   :header-rows: 1

   * - Item
     - ``mica_ssc``
     - ``mica_ssc_hs``
   * - ``clk`` in ``func``
     - 954.6 ps
     - 848.5 ps
   * - ``smp_*`` input budget
     - 380 ps
     - 338 ps
   * - ``prm_*`` input and output budget
     - 475 ps
     - 423 ps
   * - ``res_*`` output budget
     - 430 ps
     - 383 ps
   * - Memory power for drop analysis, 256x32 and 64x64
     - 1.0 and 1.2 mW
     - 1.125 and 1.35 mW

The budgets keep their share of the period (eight ninths, rounded up to the next picosecond), and the scan ports in
``func`` take the sample and residual budgets as on four lanes. ``pclk``, the APB budgets, the shift mode, the
derates, the uncertainties and the exceptions are unchanged. ``constraints/mica_ssc_hs.func.sdc`` and
``mica_ssc_hs.shift.sdc`` are generated from the four-lane files by ``hs/grade_sdc.py``, and CI fails when the
committed files differ from what it writes.

As for the derivative, the RTL is not kept as a second copy. ``make hs-source`` applies the patches of releases 1.2
to 1.4 to a copy in ``build/hs/src``, and ``l3/derive.py`` renames the top and sets the period in the design JSON
and in the four-state bench. The period reaches every tool from there or from the constraints: synthesis maps for the
constraints' period, the layout's stages and the hand-off time with them, and the case generator writes the grade's
vectors with ``--period-ps``. ``make hs-period-check`` reads the period as each tool takes it (the timer on the
grade's constraints, the design JSON, the cases' clock header, the synthesis log, the stage reports, the hand-off's
constraints) and fails on a copy of the constraints at 954.6 ps. Two places cannot hold 848.5 ps and are named by the
check: the four-state bench keeps a half period of 424 ps at its 1 ps precision, which does not matter to a
zero-delay run, and the Liberty views carry no period at all.

The first synthesis at the grade's period (``make hs-synth``) is compared below with release 1.4's RTL at 954.6 ps.

.. list-table::
   :header-rows: 1

   * - Unit
     - 954.6 ps, cells
     - 954.6 ps, registers
     - 848.5 ps, cells
     - 848.5 ps, registers
   * - Lanes, each
     - 11,562 to 11,932
     - 2,598 to 2,653
     - 11,546 to 11,860
     - 2,598 to 2,653
   * - Staging
     - 4,151
     - 649
     - 4,126
     - 649
   * - Registers, APB interface and reset synchronizers
     - 1,032
     - 277
     - 1,020
     - 277
   * - Sample input, delay buffer and output
     - 1,322
     - 348
     - 1,306
     - 348
   * - Top-level logic
     - 482
     - 0
     - 534
     - 0
   * - Total
     - 54,201
     - 11,831
     - 54,002
     - 11,831

Synthesis at the shorter period gives about the same cell area (10,982.7 against 10,979.8 um2 in its report)
with 199 fewer cells, since the deep compares and adders are mapped to other, faster structures. Its estimate meets
848 ps with 3 ps to spare, as release 1.4's met 955 ps.

The grade keeps release 1.4's outline (228.96 x 114.48 um) and every pin position, so that it drops into the same
place of an SoC floorplan. The floorplan generator takes the die and the pins from release 1.4's pin table
(``--pins-from hs/release_1_4_pins.csv``) and derives the lane columns, fences and memory stacks from the grade's
own netlist: 11,198 um2 of cells at a growth of 1.28 fill 54.1% of the free area. At placement the die holds 54.8%
(target 54 +- 1). The hand-off compares the grade's abstract view with release 1.4's, outline and every pin shape,
and fails on a copy with ``clk`` moved by one track. The metal-ECO provisions of release 1.3 are part of the first
layout as for the derivative (``hs/config.mk``).

The grade's cases (``tests/cases/hs``) come from release 1.4's model at 848.5 ps. Every case states the conditions
that its scenario needs (a channel configured before its set arrives, a transfer landing on a given edge, the
underrun of a sign window), and the generator stops when one is not met, so a scenario cannot be lost to the other
period unnoticed. Most cases keep their placement; ``codes``, ``signs``, ``errors``, ``first_block`` and
``gain_write`` move a strobe, a round or a channel to meet their conditions at 848.5 ps. The saturation run is the
exception. Its level edges lie 8,192 core cycles apart, which at 848.5 ps is 912 ps past a whole number of ``pclk``
periods, more than one core period, while an APB transfer lands on only about one core edge in twelve. No first
strobe then gives the five exact landings of release 1.4's case in consecutive blocks. The grade's own model patch
(``hs/1-model.patch``, applied after release 1.4's) keeps the read after block 0's update and the read at block 1's
level edge in the run, and adds three core epochs after core resets at its end, each with its first strobe chosen
for one exact landing: a clear that loses to the update, a ``RESIDUAL_LEVEL`` read that returns the block before,
and a ``STATUS`` read that returns 0 at the edge where the block sets the flag. The run takes 160,572 cycles, within
the bench's limit of 200,000. At 954.6 ps the patch changes nothing, and the locked, release 1.4 and derivative
cases stay byte-identical.

Release 1.4's routed netlist, timed at 848.5 ps, misses by 44.8 ps on 48 endpoints, all of them logic depth inside a
lane or the staging unit (run hs-1). Synthesis at the grade's period and the flow's own repair close them, and the
first layout of the grade met every target with the four-lane flow unchanged: setup +27.6 ps, hold +2.1 ps at FF,
5.0% SLVT and a drop of 1.41% (run hs-2).

Release 1.7: port resets and the stream stall
---------------------------------------------

Release 1.7 mends two faults that release 1.4, the derivative and the grade share, and lays all three blocks out
again from synthesis.

The port registers of ``prm_ready``, ``res_*`` and the APB outputs take their synchronous reset at the first clock
edge after their domain's reset rises, which left a window of up to one clock period after the reset pin fell in which
a port still acted. Each of these outputs now passes a gate after its register that holds it at 0 while the domain's
reset is high (the synchronizer's output, which rises as the pin falls through the synchronizer flops' clear). The
registers keep their synchronous resets, so every one of them stays a scan flop, and the request flop of the APB
handshake is unchanged. Synthesis places the 52 gates at the top level, and the floorplan generator assigns each to
the fence of its register: the reset synchronizers reach every unit, so they are left out of the cones that decide a
gate's unit.

The lanes' soon flags, which hold the stream for a due pending set, were formed from the visit of the current cycle
and registered, and the staging unit registered ``prm_ready`` from them again, so the hold began a cycle after the
stream rule. The visit control now forms each flag from ``activation_sample``, the visit of the next cycle, and from
the channel's pending flag and stamp as they stand after the edge: the channel state gives the pending flags' next
state, and a post's stamp stands in for the channel's in the cycle of the post. The registered flag then shows the
cycle in which the set is due, and ``prm_ready`` falls in the cycle after it. The staging unit's own checks of sets
that the lanes do not show yet were a cycle ahead already and are unchanged.

The four-lane block is laid out from release 1.4's patched copy in ``build/four`` by the block's rules, on release
1.4's outline and pin positions (``--pins-from hs/release_1_4_pins.csv``), with the spare groups and revision field of
the first layout as in the derivative and the grade. The derivative keeps release 1.5's outline and pin positions
(``l3/release_1_5_pins.csv``). Route-5 and the ECO layouts of releases 1.2 to 1.4 are no longer built; their
scripts, patches and configurations build them at commit 0f5069a.

.. list-table::
   :header-rows: 1

   * - Block (run mend-2)
     - Cells synthesized
     - Setup, hold at FF
     - Utilization at placement
   * - ``mica_ssc``
     - 53,936
     - +30.7 ps, +4.8 ps
     - 54.3%, columns 52.8 to 55.0%
   * - ``mica_ssc_l3``
     - 41,465
     - +27.3 ps, +2.7 ps
     - 53.1%, columns 52.6 to 53.5%
   * - ``mica_ssc_hs``
     - 52,897
     - +18.9 ps, +5.4 ps
     - 54.1%, columns 52.4 to 54.8%
