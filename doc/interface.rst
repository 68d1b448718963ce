Interface
=========

This chapter gives what is seen at the ports and registers of ``mica_ssc``. It is complete enough to verify the
block from, and every cycle rule that a testbench needs is stated here once. The arithmetic behind the residual is in
the specification chapter (:doc:`specification`).

Ports
-----

All ports except the APB group are synchronous to ``clk``. ``LANES`` is the top-level parameter (4, or 3), and the
block serves ``16 * LANES`` channels. ``mica_ssc`` has four lanes, and the derivative ``mica_ssc_l3`` three.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - north
     - Core clock, 1047.552 MHz, 16 times the sample rate; 100 MHz in scan shift.
   * - ``rst_n``
     - in
     - 1
     - north
     - Core reset, active low, asserted asynchronously, released through a two-flop synchronizer.
   * - ``pclk``
     - in
     - 1
     - north
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - 1
     - north
     - APB reset, active low, same scheme as ``rst_n`` in the ``pclk`` domain.
   * - ``smp_valid``
     - in
     - 1
     - west
     - Sample strobe, high for one cycle in every 16.
   * - ``smp_i``, ``smp_q``
     - in
     - 4 each
     - west
     - Sample, two's complement (-8 to 7).
   * - ``res_valid``
     - out
     - 1
     - east
     - Residual strobe, high for one cycle in every 16 once the delay buffer is filled.
   * - ``res_i``, ``res_q``
     - out
     - 8 each
     - east
     - Residual, two's complement (-127 to 127). Zero in every cycle in which ``res_valid`` is low.
   * - ``prm_valid``, ``prm_first``, ``prm_last``
     - in
     - 1 each
     - north
     - Parameter stream handshake, first beat of a set and last beat of a set.
   * - ``prm_data``
     - in
     - 64
     - north
     - Parameter stream beat.
   * - ``prm_ready``
     - out
     - 1
     - north
     - Stream ready, from a flop through a gate that holds it low while the core reset is asserted.
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - north
     - APB3 PSEL, PENABLE, PWRITE (``pclk``).
   * - ``apb_addr``
     - in
     - 12
     - north
     - APB3 PADDR, byte address; bits 1:0 are ignored.
   * - ``apb_wdata``
     - in
     - 32
     - north
     - APB3 PWDATA.
   * - ``apb_rdata``
     - out
     - 32
     - north
     - APB3 PRDATA. Zero except in the cycle that completes a read.
   * - ``apb_ready``
     - out
     - 1
     - north
     - APB3 PREADY. High only in the cycle that completes a transfer.
   * - ``apb_slverr``
     - out
     - 1
     - north
     - APB3 PSLVERR. Valid with ``apb_ready``, zero otherwise.
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - south
     - Scan shift enable and scan mode. Both are 0 in functional operation.
   * - ``scan_in``
     - in
     - 16
     - south
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     - south
     - Scan chain outputs. Low in functional operation.

Sample timing
-------------

The first ``smp_valid`` that the block samples after a core reset starts the slot counter. That cycle, which ends at
the edge that samples the strobe, is slot 0, and every cycle after it has slot number ``(cycles since then) mod 16``.
The 16 cycles that start at a slot 0 form one sample period. Input samples are numbered by the 16-bit sample counter,
modulo 65,536. The sample taken in the first slot 0 after reset is sample 0, and period ``n`` is the period that
starts with the slot 0 of sample ``n``.

A strobe in slot 0 delivers the sample of that period. A strobe in any other slot is dropped. A slot 0 without a
strobe delivers the sample 0 + 0j. Both events set ``STATUS.strobe_error`` and count in ``STROBE_ERROR_COUNT``. Once
started, the slot counter runs without strobes until the next core reset.

The residual of sample ``n`` is presented in slot 0 of period ``n + 1025``, which is exactly 16,400 cycles after the
strobe of sample ``n``. ``res_valid`` is high in that cycle alone. It stays low until the residual of sample 0 is
presented, so it first rises 1,025 periods after the first strobe.

Stamps in the parameter stream are sample numbers of this count. The tracking engine takes them from the residual
strobes: the first ``res_valid`` after a core reset carries sample 0, and the ``n``-th strobe after it carries sample
``n`` (modulo 65,536), because a residual is presented in every period from then on. ``SAMPLE_COUNT`` is for
diagnosis only. A read of it passes a synchronizer, the bus and software, so it cannot tell the engine the exact
sample.

Parameter stream
----------------

A beat is transferred at a rising edge of ``clk`` where ``prm_valid`` and ``prm_ready`` are both high. A set is
exactly four beats. ``prm_first`` is high on the first beat (the header) and low on the others, and ``prm_last`` is
high on the fourth and low on the others. Reserved bits are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 60

   * - Beat
     - Bits
     - Field
     - Meaning
   * - 0
     - 5:0
     - channel
     - Channel number, ``16 * lane + slot``.
   * - 0
     - 31:16
     - stamp
     - Sample number ``s`` at which the set applies.
   * - 1
     - 15:0
     - code phase
     - Fraction of a chip at sample ``s``, unit 2^-16 chip.
   * - 1
     - 26:16
     - chip index
     - Chip of the code period at sample ``s`` (0 is the first chip of the period).
   * - 1
     - 60:32
     - code rate
     - Chips per sample, unsigned, unit 2^-29 chip (0.122 chip/s).
   * - 2
     - 15:0
     - carrier phase
     - Carrier phase at sample ``s``, unit 2^-16 cycle.
   * - 2
     - 55:32
     - carrier rate
     - Carrier frequency in the sampled band, two's complement, unit 2^-24 cycle per sample (3.90 Hz).
   * - 3
     - 9:0
     - data signs
     - Predicted data sign of code periods 0 to 9, 1 for an inverted period.
   * - 3
     - 25:16
     - secondary signs
     - Secondary-code sign of code periods 0 to 9, 1 for an inverted period.

Code period 0 is the period that holds sample ``s``. The carrier rate is the full frequency of the signal in the
sampled band, which is its offset from the front end's local oscillator plus Doppler.

``prm_ready`` is low while the core is in reset, and high in every other cycle but one case. A pending set is due when
its stamp ``s`` has ``(s - 1 - v) mod 65536`` at most 2, where ``v`` is the sample that the lanes visit in the current
period, or -1023 before the first strobe after a core reset. From the cycle after a header is accepted until the set
ends, ``prm_ready`` is low in every cycle that follows one in which the set's channel has a due pending set, so the
rest of the set waits until that activation is done. A pause between the beats of a set does not change this. An
on-time set counts as pending for this rule from the cycle after its last beat is accepted, so a set that follows it
for the same channel cannot write the bank that it will activate.

A set is collected whole before it is judged, and nothing of it reaches a lane before its last beat. A beat with
``prm_first`` high always starts a new set. The set that it cuts short, if one was open, is discarded. A set is also
discarded if ``prm_last`` comes before its fourth beat, if its fourth beat lacks ``prm_last``, or if its channel
number is ``16 * LANES`` or more. Each discarded set counts once in ``FORMAT_COUNT``. A header with ``prm_last``
high is a short set, and where it also cuts a set short the beat counts once. After a discarded set, beats are dropped without a count up to the next
beat with ``prm_first``. A beat with ``prm_first`` low that comes after a complete set, where a header was due, counts
once in ``FORMAT_COUNT`` and is dropped with the beats after it up to the next header.

Lateness
^^^^^^^^

A set stamped ``s`` for channel ``16 * lane + k`` is activated at the lane's visit of sample ``s - 1``. The visit of
sample ``v`` to slot ``k`` takes place in slot ``k`` of period ``v + 1023``. Let ``E`` be the rising edge at which the
set's last beat is transferred, and let ``v0`` be the first visit of the channel whose slot-``k`` cycle ends at least
8 edges after ``E``. The set is on time if ``(s - 1 - v0) mod 65536`` is less than 32,768. Only the last beat
counts, so a set whose header is early but whose last beat comes after the limit is late. A set that is not on time is
late. It is not applied, it sets the channel's ``late`` flag and it counts in ``LATE_COUNT``.

A set that arrives up to 1,016 samples after sample ``s`` is therefore on time by at least 5 periods.

A set whose last beat is transferred before the edge at which the block samples the first strobe after a core reset
is judged as though ``E`` were that edge. For slots 0 to 7 ``v0`` is then -1022, and for slots 8 to 15 it is -1023, so
a set stamped -1022 for one of these slots activates at its visit of sample -1023 in the first period.

Pending sets
^^^^^^^^^^^^

An on-time set is written into the channel's inactive parameter bank and becomes pending with its stamp. If the
channel already has a pending set, the new set replaces it, and the replacement counts in ``REPLACE_COUNT``. For this,
an on-time set counts as pending from the edge after its last beat, although its ``pending`` flag is set later. A late
set leaves a pending set untouched. Sets are accepted and activated whether or not the channel is enabled.

A write of ``CHANNEL_CONFIG`` with ``enable`` 0 clears the channel's pending set and cancels its sets in the staging
unit, whether or not the channel was enabled. Let ``W`` be the edge at which the write lands. A set for the channel
whose header was transferred before ``W`` never becomes pending, even if it ends after ``W``. A set whose header is
transferred more than 4 edges after ``W`` is handled as usual. For a header in between, either outcome is allowed. A
cancelled set is still judged, so a late one sets ``late`` and counts in ``LATE_COUNT``, and one that ends while a set
is pending counts in ``REPLACE_COUNT``. A write that lands after the edge ``E`` of the set's last beat clears the
pending set only after the judgement, so the set counts as a replacement, and one that lands before ``E`` clears it
first, so the set does not count. For a write that lands at ``E`` either outcome is allowed. A cancelled set holds the
stream under the rule above until at most 2 edges after ``W``.

The tracking engine sends sets only after it has seen the first ``res_valid`` after a core reset, because its stamps
count from that strobe. A set whose last beat comes earlier is handled by the same rules, with stamps of the new count.
A set stamped for a sample before 0 (-1022 to -1, that is 64,514 to 65,535) activates at a visit that comes before the
first residual, and one that ends before the first strobe is judged as given in Lateness.

Registers
---------

Registers are 32 bits at word addresses. Every access, read or write, is carried out in the core clock domain
through a four-phase handshake, so a transfer takes several ``pclk`` cycles. Reserved bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 56

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - ``0x55C0_0003 | LANES << 8`` (revision 3, release 1.4; releases 1.2 and 1.3 read revision 2, release 1.1
       revision 1). Bits 7:0 are the revision, which can be changed in metal alone (Revision field). Writes are
       ignored.
   * - 0x004
     - ``CONTROL``
     - RW
     - Bit 0 ``cancel`` (reset 1): subtract the replica sum. Bits 11:8 ``scale`` (reset 5): requantizer shift.
       Bits 20:16 ``gain_shift`` (reset 8): gain-update shift.
   * - 0x008
     - ``STATUS``
     - W1C
     - Bit 0 ``restart``: set by every core reset. Bit 1 ``strobe_error``: a strobe out of slot 0 or a slot 0
       without a strobe. Bit 2 ``level_ready``: set when ``RESIDUAL_LEVEL`` takes a new block's sum (see Residual
       level). Added in release 1.4, and 0 in earlier releases.
   * - 0x00C
     - ``SAMPLE_COUNT``
     - RO
     - Bits 15:0, the number of the latest sample. 0 before the first strobe. Writes are ignored.
   * - 0x010
     - ``SATURATION_COUNT``
     - R, WC
     - Residuals with I or Q clipped by the requantizer.
   * - 0x014
     - ``LATE_COUNT``
     - R, WC
     - Late sets.
   * - 0x018
     - ``REPLACE_COUNT``
     - R, WC
     - Pending sets replaced by a newer set.
   * - 0x01C
     - ``FORMAT_COUNT``
     - R, WC
     - Sets discarded for their length or channel number.
   * - 0x020
     - ``STROBE_ERROR_COUNT``
     - R, WC
     - Strobes out of slot 0 and slot 0 cycles without a strobe.
   * - 0x024
     - ``RESIDUAL_LEVEL``
     - RO
     - Bits 16:0, the sum of ``|res_i| + |res_q|`` over the 512 residuals of the last complete block (see Residual
       level). 0 until the first block after a core reset ends. Writes are ignored. Added in release 1.2.
   * - 0x400 + 16c
     - ``CHANNEL_CONFIG[c]``
     - RW
     - Bit 0 ``enable``. Bits 5:4 ``system``. Bits 26:16 ``code_select``.
   * - 0x404 + 16c
     - ``CHANNEL_GAIN[c]``
     - RW
     - Bits 15:0 gain I, bits 31:16 gain Q, two's complement.
   * - 0x408 + 16c
     - ``CHANNEL_FLAGS[c]``
     - R, W1C
     - Bit 0 ``active`` (RO), bit 1 ``pending`` (RO), bit 2 ``late`` (W1C), bit 3 ``underrun`` (W1C).

Counters are 16 bits in bits 15:0, stop at 65,535 and are cleared by any write (WC). A read does not clear them.
Where an event and a clearing write land in the same edge, the event wins (a counter reads 1, a flag stays set). Every register but ``CONTROL``
resets to 0 on a core reset, apart from ``STATUS.restart``, which a core reset sets, and ``ID``.

Each flag, counter and gain update takes its event within 8 ``clk`` edges of the edge that gives the event: the last
beat of a set or the beat that discards it, the end of the slot cycle of the visit (``active`` and ``pending`` at an
activation, ``underrun``, a gain update), the edge at which ``res_valid`` rises with the residual
(``SATURATION_COUNT``), or the edge that samples a strobe (``strobe_error``, ``STROBE_ERROR_COUNT``). ``SAMPLE_COUNT``
takes a sample's number one edge before its strobe is sampled.

Revision field
^^^^^^^^^^^^^^

From release 1.3, bits 7:0 of ``ID`` come from tie cells in the register block, a tie-high and a tie-low cell for
each bit with the bit's net on one of them. A later revision can therefore be set by a change of metal and vias
alone, with no new base masks, and software reads it as before. Release 1.3 reads revision 2, as release 1.2 does.
Release 1.4 reads revision 3, with bit 0's net moved from its tie-low to its tie-high cell.

Residual level
^^^^^^^^^^^^^^

Blocks are numbered by the residual's sample number, as the gain update numbers them: block ``b`` holds samples
``512 b`` to ``512 b + 511``. The sum covers the residuals as they leave at ``res_i`` and ``res_q``, after
requantization and clipping, whether ``cancel`` is set or clear. Each magnitude is at most 127, so the largest sum is
130,048 and fits the 17 bits.

``RESIDUAL_LEVEL`` takes the sum of block ``b`` at the second ``clk`` edge after the one at which ``res_valid``
rises with the residual of sample ``512 b + 511``. A read that lands at that edge returns the sum of block ``b - 1``
(0 for the first block), and a read that lands at any later edge up to the same edge of block ``b + 1`` returns the
sum of block ``b``.

``STATUS.level_ready`` is set at the same edge for every block, whether or not it was cleared after the previous
one. A read of ``STATUS`` that lands at that edge still finds the flag as it was before. Reads leave it, and only a
write with bit 2 set clears it. A clearing write that lands at the edge where a block sets the flag leaves it set, as
for every flag. Software that waits for the flag, clears it and then reads ``RESIDUAL_LEVEL`` reads each block's sum
once if the clear and the read land before the next block ends. If a block ends between them, it sets the flag again
and the read returns its sum, so that sum is read twice and the block before it not at all.

A core reset clears the register, ``STATUS.level_ready`` and the partial sum of the current block. The sample count
starts again at 0, so the first block after the reset holds the first 512 residuals presented after it, and the
register reads 0 until that block ends. A block cut by a reset is never reported.

A write of ``CONTROL`` lands at one edge like any other write, so the residual or gain update that it first
affects depends on that edge. The residual with which ``res_valid`` rises at edge ``Y`` is formed with ``cancel`` as
written up to edge ``Y - 4`` and ``scale`` as written up to edge ``Y - 3``, so one write can switch them one residual
apart. A block-end visit uses ``gain_shift`` as it uses the channel's registers (see Transfers and their timing).
Change ``CONTROL`` while no channel is active, or accept a change at an unknown sample.

``system`` selects the code: 0 for GPS, QZSS and SBAS L1 C/A, 1 for BeiDou B1I, 2 for GLONASS L1OF; 3 behaves as 0.
For C/A, ``code_select[9:0]`` is the G2 register's state at the first chip. For B1I, ``code_select[10:0]`` is the mask
of G2 stages whose sum forms the G2 output. It is unused for GLONASS. ``system`` and ``code_select`` must be changed
only while the channel is disabled.

A channel is ``active`` while it produces a replica. It becomes active when a set is activated while it is enabled.
A write of ``CHANNEL_CONFIG`` with ``enable`` 0 clears ``active`` and ``pending`` at once and cancels the channel's
sets in the staging unit (see Pending sets). Setting ``enable`` alone does not make a channel active, so a channel
produces a replica only after a set has been applied since it was enabled. To give a channel another signal, software
writes ``CHANNEL_CONFIG`` with ``enable`` 0 and the new ``system`` and ``code_select``, then enables it. The channel
stays silent until a set whose header follows the first write is activated.

An access to any other offset, or to a channel of ``16 * LANES`` or more, completes with ``apb_slverr`` high, has no
effect and reads 0.

Transfers and their timing
^^^^^^^^^^^^^^^^^^^^^^^^^^

A transfer follows APB3. The block samples ``apb_sel`` and ``apb_enable`` high at a rising edge of ``pclk`` (the
request edge), and completes the transfer some cycles later with ``apb_ready`` high for one cycle, with
``apb_rdata`` for a read and ``apb_slverr``. The master must hold its signals until then.

The APB side raises its request to the core at the request edge, or, if the handshake of the previous transfer has
not yet returned to idle, at the first ``pclk`` edge after it has. The core carries out the access at one rising edge
of ``clk`` from the third to the fifth after the edge that raised the request (where that edge and a ``clk`` edge fall
at the same instant, that ``clk`` edge is not counted). A write lands in that edge, and a read returns the value that
the register holds just before it. A transfer that starts with the handshake idle takes between 3 and 6 ``pclk``
cycles from the request edge to the completing edge.

The APB side lowers its request at the edge before the completing edge, and the core's acknowledge falls at the third
``clk`` edge after that. The handshake is idle again once the APB side's two-flop synchronizer of the acknowledge has
seen it low. At the functional clocks this is done by the edge after the completing edge, so a transfer that starts in
the cycle after the previous one completed, with its request edge two cycles after that completing edge, finds the
handshake idle and takes 3 to 6 cycles like any other. The wait for the handshake would delay a transfer only if
three ``clk`` cycles took longer than one ``pclk`` cycle.

A lane's visit to channel ``16 * lane + k`` uses that channel's registers (``enable``, ``system``, ``code_select``,
gain) as they stand at edges within four cycles of the end of its slot-``k`` cycle. A write that lands more than four
edges before the end of that cycle is seen by the visit. A write that lands more than four edges after it is seen by
the next visit, 16 cycles later. For a write in between, either outcome is allowed.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - APB gain write and the gain update of the same channel
     - The gain update at the block-end visit is discarded if a write to that channel's gain has landed since the
       previous visit of the channel, or lands before the update writes the gain. The written value stands. This
       includes a write in the same cycle as the update. A write has landed since the previous visit if it lands
       more than four edges after the end of that visit's slot cycle, and for one within four edges of it either
       outcome is allowed.
   * - Staging write against an activation of the same channel
     - A set never writes the bank that is being activated. A new set for a channel whose pending set is due within
       two sample periods is held at ``prm_ready`` until that activation is done, and is then written to the new
       inactive bank.
   * - Second set for a pending channel
     - The newer on-time set replaces the pending one, and ``REPLACE_COUNT`` counts it.
   * - Set for a disabled channel
     - It is staged and activated by its stamp. The channel stays inactive.
   * - Write of ``enable`` 0 against a set of the same channel
     - A pending set is cleared. A set whose header was transferred before the write landed never becomes pending.
       See Pending sets for the edges.
   * - Write of ``enable`` 0 against the last beat of a set while another set of the channel is pending
     - The set counts in ``REPLACE_COUNT`` if the write lands after the edge of its last beat, and does not if it lands
       before it. For a write at that edge either outcome is allowed.
   * - Stream beat during or just after a core reset
     - No beat is accepted while the core is in reset. After the release, beats are accepted and dropped without a
       count up to the first beat with ``prm_first``, because the tracking engine may be in the middle of a set. That
       beat starts a set that is handled as usual.
   * - Set whose last beat comes before the first ``res_valid`` after a core reset
     - Judged and activated by the usual rules on the new count. One whose last beat comes before the edge that samples
       the first strobe is judged as if it came at that edge, and until that edge a pending set is due by its stamp
       against sample -1023 (see Lateness).
   * - APB access while the core is in reset
     - The transfer completes with ``apb_slverr`` high and no effect. The APB side learns of the core reset through
       its own synchronizer of ``rst_n``. From three ``pclk`` cycles after ``rst_n`` falls the transfer completes in
       the cycle after its request edge, and one whose request edge comes earlier but not before the fall completes
       within five ``pclk`` cycles.
   * - APB access whose request edge falls within 7 ``pclk`` cycles after ``rst_n`` rises
     - Either served normally or completed with ``apb_slverr`` high and no effect, because the APB side learns of the
       release through synchronizers. From the seventh ``pclk`` edge after the rise, every access is served.
   * - APB access in progress when ``rst_n`` falls, for a pulse of any width
     - It completes with ``apb_slverr`` high, or normally if the core had acknowledged it before the reset. Either way
       nothing of it survives the reset: the core carries out no request after a reset that was raised before it,
       and a write carried out before the reset is undone by it.
   * - APB access in progress when ``presetn`` falls
     - It is abandoned, with no completion. If the APB side had raised its request before the fall, the core still
       carries the access out, so a write takes effect.
   * - APB access in the cycle after the previous one completed
     - Served like any other, in 3 to 6 ``pclk`` cycles, because the handshake is idle again by then (see Transfers and
       their timing).
   * - Sample strobe during or just after a core reset
     - Ignored until the core leaves reset. The first strobe sampled afterwards is sample 0.
   * - Strobe out of slot 0
     - Dropped, ``STATUS.strobe_error`` set and counted.
   * - Sign window used up
     - At a code epoch with no further sign in the window, the last sign is held and, if the channel is active, its
       ``underrun`` flag is set.
   * - Two writes to one register
     - Carried out in the order of their transfers, which APB serializes.

Resets
------

Both resets are asserted asynchronously and released through two flops in their own domain. The logic of a domain
first samples its inputs at the third rising edge of its clock after its reset pin rises. ``prm_ready`` rises at the
third ``clk`` edge after ``rst_n`` rises, so the first beat is transferred at the fourth edge at the earliest. In scan
mode (``scan_mode`` high) the synchronizers are bypassed and the pins reset the logic directly.

``rst_n`` alone returns the datapath, configuration, gains, flags and counters to their reset values: every channel
disabled and inactive, no set pending, gains zero, ``CONTROL`` at its reset value and ``STATUS.restart`` set.
``prm_ready``, ``res_valid``, ``res_i`` and ``res_q`` are 0 from the moment ``rst_n`` falls, and ``smp_valid`` is
ignored. After the release the slot counter waits for the first strobe, the sample counter restarts at 0,
``res_valid`` stays low until the residual of the new sample 0, and the staging unit drops beats up to the first
``prm_first``. The tracking engine re-bases its stamps on the first ``res_valid`` after the release, which carries
sample 0 (see Sample timing). Power-up is a core reset too. The memories keep their contents, which are not read
before they are written again.

``rst_n`` may be of any width. The APB side has its own synchronizer of ``rst_n``. Its fall clears the request to the
core at once, and the request stays low until the APB side has seen the reset and ended the access in progress, so
an access raised before a core reset is never carried out after it.

``presetn`` alone resets the APB interface and its half of the handshake, and ``apb_ready``, ``apb_slverr`` and
``apb_rdata`` are 0 from the moment it falls. The core keeps running with its configuration. An access in the first
``pclk`` cycle after the release is served normally.
