Design review
=============

The plan was reviewed before design work by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards.
Each finding below gives the failing case, its severity, the fix now in the specification and the test or run that
covers it. Bench runs are named by their ``+test`` value. The status of each run is kept in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - fatal
     - Lane 2's last enabled channel is disabled mid-sample. With the whole column behind the lane clock gate, the
       lane-sum register keeps that channel's replica in every later residual, the sample path stops, and a set or
       gain written to the idle lane is lost.
     - Only the lane datapath, RAM0, RAM1 and RAM2's read clock are gated. Per-channel state, pass-through registers
       and RAM2's write clock run free. A registered lane-active bit zeroes the lane's chain input. The gate closes
       after 80 idle cycles.
     - Bench run ``gating``: the last channel of a lane is disabled mid-sample, then a set and a gain are written to
       the idle lane and the channel is enabled. Every residual is compared with the model.
   * - DR-2
     - fatal
     - ``rst_n`` falls one cycle after a header is accepted. After the release, payload beat 1 is taken as a header
       and framing is lost. The sample counter restarts while the tracking engine's count runs on.
     - ``prm_last`` ends each set, and after a core reset the staging unit discards beats up to the first
       ``prm_last``. ``SAMPLE_COUNT`` is readable and ``STATUS.restart`` is set by every core reset.
     - Bench run ``resets``: core reset alone in mid-set, mid-access and mid-sample, with a beat, an access and a
       strobe in the first cycle after the release.
   * - DR-3
     - serious
     - A second set for a pending channel holds ``prm_ready`` low for thousands of samples, so a set for another
       channel, presented 700 samples after its raw sample, becomes late.
     - A newer set replaces a pending one and is counted. The stream waits only while that channel's activation is
       due within two sample periods.
     - Bench run ``pending``: a second set for a pending channel, then a set for another channel 1,016 samples after
       its raw sample, which is applied.
   * - DR-4
     - serious
     - A newly enabled channel's first block adds its gain step to power-up contents of RAM1. A channel disabled
       mid-block carries its partial sum into the next satellite's gain.
     - The first activation after enable zeroes the sums and skips the update at the end of that first block.
     - Bench run ``first_block``, and the four-state check, which shows no unknown residual.
   * - DR-5
     - serious
     - A residual clipped at 127 in step with a strong replica overflows a 21-bit sum within one block, so the gain
       runs to the wrong limit.
     - Correlation sums saturate at 21 bits.
     - Bench run ``saturation``: requantizer clipping with a strong in-phase channel, the gain moves toward the right
       value.
   * - DR-6
     - serious
     - An 8-bit gain updated by a truncating shift settles 32 LSB from a true gain of 75 LSB, and the residual is only
       4 dB down at 50 dB-Hz.
     - Gains are 16 bits, 8 below those multiplied, and the update rounds to nearest.
     - Model study in :doc:`studies`, and bench run ``saturation``, whose gain converges within the stated error.
   * - DR-7
     - serious
     - A 24-bit code rate is coarser than code Doppler needs, and over 10 ms between sets the code phase drifts 2.5
       samples for GLONASS.
     - Code phase and rate are 29 bits (0.12 chip/s).
     - Model study in :doc:`studies`. The bench compares bit-exactly with that model in every run.
   * - DR-8
     - serious
     - With 38 um lane columns and 3 um pin-edge halos the columns hold their logic at 66% to 76% of their free area
       against 54% for the die.
     - The die is about 184 by 92 um, the west strip is only the delay memory's width, the output logic sits at the
       east edge, and every column is near 54%.
     - The floorplan check reports utilization of free area for the die and for each lane column on the placed
       database.
   * - DR-9
     - minor
     - The budget of 750 ps of logic left out the scan flop's clock to output and the unshared clock path between
       columns.
     - About 700 ps inside a lane and 680 ps between columns. Adder map and threshold-voltage mix are chosen
       against it.
     - Placed timing at SS with scan flops, clock gates, OCV, aging and uncertainty, recorded in ``runs/``.
   * - DR-10
     - minor
     - Memories clocked 50 ps early by buffers are only about 24 ps early at FF. Memory pins cannot be driven within
       the slew limits by small cells.
     - Memory clocks at least 40 ps early at FF, memory inputs driven by buffers or x4 flops, a BUFx16f-size driver
       for each memory clock pin.
     - Sign-off hold at FF on the routed block, and the electrical check.
   * - DR-11
     - minor
     - With only Doppler in a set, every replica would lie megahertz away from its signal.
     - The carrier rate in a set is the signal's full frequency in the sampled band.
     - Bench run ``codes`` uses frequencies across 1559 to 1606 MHz, GLONASS slots included.

Second review
-------------

A second review of the plan worked six more cases through it. Each held for the plan as written. Two of them
(RV-2 and RV-3) were already closed by the specification, and the others changed it, the RTL and the model.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RV-1
     - serious
     - Software re-bases the tracking engine's stamps by reading the sample counter over APB. The read is 150 ns
       (10 samples) late, so every set lands 0.16 GPS chip off, the code correlation drops to 0.84 and only
       5.4 dB of the signal is cancelled, with no flag.
     - Stamps are counted from the first ``res_valid`` after a reset, which carries sample 0. ``SAMPLE_COUNT`` is
       for diagnosis only.
     - Bench run ``resets``: the first residual strobe after each reset comes exactly 16,400 cycles after the first
       strobe, and a set stamped by counting residual strobes applies at that sample.
   * - RV-2
     - serious
     - The tracking engine pauses in the middle of set B while set A of the same channel falls due, so B's words
       fall on both sides of A's activation. A set whose header is on time but whose last beat is late is taken
       65,536 samples later.
     - Already in the specification: a set is collected whole and judged on its last beat, both RAM2 words are
       written after it, and the rest of a set waits while its channel has a set due.
     - Bench runs ``pending`` and ``lateness``: pauses between beats 1 and 2 and between beats 2 and 3 while a
       set falls due, and a paused set whose last beat is one edge past the limit.
   * - RV-3
     - serious
     - The gain update takes the old gain, an APB write to the gain lands, and the update then writes over it.
     - Already in the specification: a write that lands from the channel's previous visit through the edge of the
       update's write discards the update.
     - Bench run ``gain_write``: one write per block end, each on another channel, with first landing edges from 6
       edges before the block-end visit to 7 after it. The written value stands in every case.
   * - RV-4
     - serious
     - After a core reset the staging unit drops beats up to the first ``prm_last``, so with the stream idle at the
       reset the first complete set is dropped, and the channel waits up to 10 ms for the next one.
     - A ``prm_first`` port marks the header. After a reset, beats are dropped only up to the first header.
     - Bench runs ``errors`` and ``resets``: a set right after a reset, a set cut by the reset, a header that cuts a
       set, and beats out of place.
   * - RV-5
     - serious
     - A channel is disabled and given another signal while a set for its old signal is pending. The set activates
       later with the old generator states under the new code and adds a false signal to the residual.
     - A write of ``enable`` 0 clears the pending set and cancels every set of the channel whose header came before
       it, in the staging unit and on its way to the lane.
     - Bench run ``gating``: reassignment with a set pending, and in every lane a set whose header comes before the
       write and whose last beat after it, and a set whose header comes 6 edges after it.
   * - RV-6
     - serious
     - ``rst_n`` pulses low for 12 ns while a channel-enable write is in progress. The core leaves reset, sees the
       request still up and carries the write out, while the APB side ends the access with ``PSLVERR``.
     - A second reset synchronizer of ``rst_n`` in the ``pclk`` domain clears the request at once and holds it until
       the APB side has ended the access.
     - Bench run ``resets``: short core resets against a configuration write and a control write, read back after
       the reset.

Outcomes settled from the RTL
-----------------------------

Three outcomes at the ports, which the interface left open or stated wrongly, were settled by directed simulation of
the RTL frozen at commit 7d95540 over every edge of the window in question, and the lane clock gate's timing by
assertions in the RTL. The RTL's logic did not change, and the interface, the specification and the model now give
what it does.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RV-7
     - minor
     - Set A of a channel is pending when set B of the channel ends, and a write of ``enable`` 0 lands within 8
       edges after B's last beat. Whether B counts in ``REPLACE_COUNT`` was open, so no test could read the counter
       after such a write.
     - B counts if the write lands after the edge of its last beat and does not if it lands before it. At that edge
       the RTL counts B only if A ended within 7 edges before B, so either outcome is allowed there.
     - Bench run ``gating``: writes whose first landing edge comes 1, 4 and 8 edges after B's last beat, and whose
       last comes 1 and 2 edges before it, each with ``REPLACE_COUNT`` read back alone.
   * - RV-8
     - minor
     - A set ends before the first ``res_valid`` after a core reset, or before the first strobe. Its outcome was left
       open, and the interface said that the visits of sample -1023 activate no set, while the RTL activates a set
       stamped -1022 there for slots 8 to 15.
     - Such a set is handled by the usual rules on the new count. One that ends before the edge that samples the first
       strobe is judged as if it ended at that edge, and until then a pending set is due against sample -1023.
     - Bench run ``lateness``: sets that end before the first strobe at both ends of the on-time range of slots 7 and
       8, one whose last beat comes an edge before the edge that samples the strobe, and two that end after it, at the
       limit of slot 11 and one edge beyond that of slot 14. Bench run ``resets``: a set held behind a due set before
       the first strobe.
   * - RV-9
     - minor
     - An APB transfer starts in the cycle after the previous one completed. The interface said that it waits about two
       ``pclk`` cycles more for the handshake, but at the functional clocks the acknowledge is low again three ``clk``
       edges after the request falls, so the transfer takes the usual 3 to 6 cycles and a check of the stated timing
       would fail.
     - The timing of the handshake is stated, and such a transfer is served like any other.
     - Bench run ``errors``: 14 transfers back to back, to one register and to others. Bench run ``resets``: a burst
       that a core reset cuts, and one that an APB reset cuts, each with an access in the first cycle after the
       reset ends.
   * - RV-10
     - minor
     - No check saw a lane's clock gate open or close, and the specification did not say in which cycle the gate
       opens or what it does after a core reset.
     - The specification's Lane clock gating section now gives both: the registered enable opens the gate in the
       cycle after the first activity, and after a core reset the gate stays open until the slot counter starts.
     - Assertions in ``ssc_lane`` and ``ssc_delay_buffer``, evaluated in every bench run: the gate's enable is high
       in every cycle within 80 cycles after activity and low in every other, and the delay memory is enabled only
       for the read that the next register takes and the write of a full word.

Release 1.1 plan
----------------

The plan for release 1.1 (power and area recovery) was reviewed by reading, against the requirements, the
specification and release 1.0.1, before any layout work. Four faults were shown, and the plan was fixed before it was
carried out. Runs are those of ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RR-1
     - serious
     - A register stage on the APB request to the lanes, ahead of each lane's two-flop synchronizer: an access in
       flight when ``rst_n`` pulses leaves 0, 1, 1 in the three flops, so the lane carries out the aborted write in
       its first cycle out of reset, and a late lane's write moves past the edge at which the register block samples
       its read data. The bench sees neither, and the stage would not shorten the wire that carries the repeaters.
     - No register stage. The APB request, address and write data nets are built as a buffer tree from the control
       region, one buffer a lane column (``flow/broadcast_trees.tcl``), on the layers of the long nets. The
       one-period bound on these crossing paths is unchanged.
     - signoff-5: the cells behind the request registers, 551 in route-4 and 325 now
       (``flow/repair_causes.py --broadcasts``), and sign-off's crossings and timing checks.
   * - RR-2
     - serious
     - A shift-enable register on ``scan_en``: the first shift pulse after ``scan_en`` rises captures, and the
       capture pulse shifts, so every pattern made for a static ``scan_en`` fails, and the enable pins become
       functional endpoints.
     - No register. ``scan_en`` is a combinational tree from its south pin, with one branch a lane column, middle
       buffers and leaf buffers over clusters of at most 24 enable pins (``flow/broadcast_trees.tcl``).
     - signoff-5: ``make scan-sim`` through every chain of the final netlist, and shift-mode timing at SS and FF.
   * - RR-3
     - serious
     - A candidate that closes everything but one target (FF hold in shift mode at -2 ps in the draft) would have
       replaced a signed-off block with an unsigned one for a few percent of area.
     - Every target and exit criterion of release 1.0.1 is a gate of the release. Only the recovery goals (setup
       margin, repair count, power) may stay open, with their best figures.
     - The release run at the release bars on a clean clone (README).
   * - RR-4
     - serious
     - A cap of 72,000 cells with the repair classes at 14,000 fails on the 58,473 cells outside them, and a fixed
       power cut of 10% had no basis: the two broadcasts switch at most once an APB transfer, so their repeaters
       save about their leakage.
     - One cell cap, the three repair classes at most 14,000, and a power goal set from the baseline's power by
       class: standard-cell power falls by a quarter of what the repair classes drew, and ``power_mw`` falls.
     - recovery-0 (baseline by class) and signoff-5 (the same table of the new layout).

Release 1.2 work order
----------------------

The work order for release 1.2 (a residual level register and revision 2, made as a functional ECO on route-5) was
reviewed the same way before any work. Five faults were shown, and the order was written with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RR-5
     - Serious
     - The impulse, errors and resets vectors expect ``ID`` = 0x55C00401, and the errors run probes 0x024 as an
       unmapped offset (a read and two writes that expect ``apb_slverr``). With revision 2 and ``RESIDUAL_LEVEL`` at
       0x024, 3 of the 12 runs fail.
     - The patch regenerates those vectors from the patched model and moves the unmapped probe to 0x028. The
       integration notes say that 0x024 now answers.
     - The ECO's bench on the patched copy, all 12 runs (eco-1, release-6). A bench run of the RTL patch alone, before
       the test patch, failed exactly these three runs.
   * - RR-6
     - Serious
     - The design check allows 12 bench runs and 12 exist, so a thirteenth run for the new register fails. The bench
       reads ``tests/cases/<test>`` from the project root, so an unchanged copy reads the locked vectors. The resets
       run ends before any block ends.
     - The register's checks go into the saturation and resets runs, the resets run is lengthened so that a block
       ends before and after a mid-block reset, and the bench copy reads the patched cases. All runs stay under 40 s.
     - The ECO's bench, coverage and mutants on the patched copy (eco-1, CI check ``eco-function``).
   * - RR-7
     - Serious
     - The router moves neighbouring nets and clock trunks during an ECO route, and fixed wires do not stop it, so a
       ``nets_rerouted`` bound set from the patch's own nets fails on the first route.
     - Untouched nets are held as special wires with their exact shapes, and the changed nets' wiring is spliced
       into the patched DEF. Nets over a new cell on M1 or M2 are released before the route, and an allowance for
       nets that the router must free is stated in the bound.
     - The frozen check of the ECO's sign-off and the clock-layer check on the ECO layout (eco-1).
   * - RR-8
     - Serious
     - About 43 new registers fall in the east strip, the last chain's. Added there, it holds about 778 registers
       against 734 and the floorplan check fails, and threading them into western chains costs links of 400 um.
     - The strip boundaries move by the registers needed, so that the registers nearest each boundary change
       chain. The rewired links count in ``nets_rerouted`` and their hold buffers in ``cells_added``, both set
       before the run.
     - Scan shift through all 16 chains of the ECO netlist, the floorplan check's chain counts, shift hold at FF
       (eco-1).
   * - RR-9
     - Serious
     - The ``signoff`` target lives in a make file that the draft froze, and its own checks read route-5's netlist,
       chain list and the unpatched RTL, so five gates would be shown on route-5 and recorded for 1.2.
     - Only what builds route-5 is frozen. The ``signoff`` target is extended with the ECO's steps, and the project's
       checks of the ECO read its layout, netlist and chain list and the patched RTL.
     - The release run of 1.2: both configurations and the checks on the ECO layout.

Release 1.3 work order
----------------------

The work order for release 1.3 (spare cells and a metal-programmable revision field, made as an ECO on release
1.2's layout) was reviewed the same way before it was filed. Five faults were shown, and the order was written with
their fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RR-10
     - Serious
     - Release 1.2's make include applied every ``eco/*.patch``, so a fourth patch there would change release 1.2's
       netlist and layout, and the second ECO's new names would clash with the ``eco1_`` names already in release
       1.2's layout.
     - The revision patch stands in ``eco/revision/`` with its own copy (``build/eco2/src``), build folder and flow
       variant (``eco2``), and its names take the prefix ``eco2_``. Release 1.2's three patches are named one by
       one. Each run of the ECO first compares release 1.2's netlist and final DEF with release-6's sums
       (``eco/revision/base.md5``).
     - ``make eco2-base`` in every run of the ECO (eco-2, release-7).
   * - RR-11
     - Serious
     - Synthesis folds the eight revision constants into the read multiplexer, and the cone copy gives each loading
       pin a tie of its own with no twin. Equivalence and frozen checks pass either way, and a later revision change
       would need a new cell.
     - ``ssc_revision`` instantiates a tie-high and a tie-low cell and a read gate per bit (dont_touch), which the
       cone copy carries over with their names and places in one row. ``flow/check_revision.py`` shows on the final
       DEF that each bit's cone reaches one tie through its read gate, with the other tie beside it and its output
       open. A copy with a bit folded to a tie of its own fails it. The metal-only trial moves bit 0 to its twin.
     - The revision check, its failing copy and the metal-only trial (eco-2, release-7).
   * - RR-12
     - Serious
     - The patched build read release 1.2's list of RTL files, so a module file added by the patch would reach
       neither synthesis nor the copy's design description, and the bench has no models of the cells that the module
       instantiates.
     - The RTL files that the patch adds are read by synthesis and written into the copy's ``design.json``. The patch
       adds behavioural models of the three cells to the copy's ``tb/cells``; ``tb/`` is unchanged.
     - CI's ``eco2-function`` check (bench and mutant draw on the patched copy), and ``eco2-mutants`` in
       release-7.
   * - RR-13
     - Serious
     - The draft's bounds left out the nets of release 1.2 that the new cones load, the nets that sweeping the old
       cones touches and the inverters at cone inputs, so the first routed trial could exceed a bound that may not
       move.
     - ``flow/eco_bounds.py`` counts every term from the patch, the spare plan and release 1.2's layout before any
       placed trial (at most one inverter or tie for each cone input). Only repair and router releases get an
       allowance, a tenth of each bound at most.
     - The frozen figures against their bounds in the ECO's sign-off (eco-2, release-7).
   * - RR-14
     - Serious
     - On a square grid at 25 um pitch, removing an interior group leaves the worst reach at 25 um, so the reach
       check's failing case shows nothing.
     - The failing copy removes the group that serves the farthest cell, and the reported reach must exceed 25 um.
     - ``tests/layout/drop_spare_group.py`` in ``make eco2-check-spares`` (eco-2, release-7).

Release 1.4 work order
----------------------

The work order for release 1.4 (``STATUS.level_ready`` and revision 3, made in metal alone from release 1.3's
spare cells) was reviewed the same way before it was filed. Four faults were shown, and the order was written with
their fixes. The review also asked for the arrivals, skew and hold of the leaf clock net that gains the spare flop,
before and after the change, since the router rebuilds that net's whole wiring (eco-3).

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RR-15
     - Serious
     - A write of 0x4 to ``STATUS`` must clear ``level_ready``, but the register block captures write data bits 0,
       1:0, 11:8 and 20:16 only, so no net of the core domain carries bit 2. A lane's copy of the write data may
       land an edge late and clear the flag with the previous access's data.
     - The clear reads ``u_apb.request_write_data[2]`` (after its buffer), qualified by the core's decoded write of
       ``STATUS``, since the APB side holds the word while the request is up. The qualified crossing's reason names
       it, and the crossings check files the new endpoint (``spare_g55_flop0``) under that entry. One spare flop is
       used, so one chain takes 739 flops and ``frozen.except`` holds that flop alone.
     - The bench's clear, write-of-0 and clear-at-update checks in run ``saturation``; the crossings check in the
       ECO's sign-off (eco-3, release-8).
   * - RR-16
     - Serious
     - The floorplan check, the scan bench and the spare list fail on any chained or connected ``spare_`` cell, so a
       correct metal ECO fails three project checks, and renaming the flop would count against ``cells_removed`` 0.
     - ``eco/level/used_spares.txt``, written from the change list by ``flow/spare_map.py``, is read by all three
       (``--used``). Exactly the listed cells are accepted, and the spare keeps its name. Release 1.3's layout gives
       the same verdicts with an empty list.
     - The three checks on release 1.4's layout and ``tests/layout/connect_spare.py``, whose copy with one unlisted
       spare flop in a chain fails all three (``make eco3-check-spares``, eco-3, release-8).
   * - RR-17
     - Serious
     - With about 8 cells added and 25 nets rerouted, an allowance of a tenth rounds to 0 cells and 2 nets, while a
       50 to 70 um set branch needs a slew buffer, new scan links need hold delay at FF and held nets cross spare
       pins, so one legitimate repair fails a bound that may not move.
     - ``flow/spare_bounds.py`` counts repair and router releases as terms in whole cells and nets before the first
       routed trial: a spare buffer for each net longer than its driver carries at 50 ps (one), an inverter pair for
       each new scan link estimated short of 10 ps of hold at FF (none, at 23.1 ps each), and the held nets over the
       used spares' pins (one). The load enable's 55 um branch is driven by a spare buffer in the change itself.
     - The frozen figures against their bounds in the ECO's sign-off (eco-3, release-8).
   * - RR-18
     - Serious
     - The netlist of the RTL with four patches is release 1.3's, so ``equiv`` would compare the new layout with the
       old function, and a copy of release 1.3's make rule reads only its own patch's RTL files and drops
       ``rtl/ssc_revision.sv``.
     - ``files.synth`` is the netlist of all patches of releases 1.2, 1.3 and 1.4, synthesized in
       ``build/eco3/synth`` from a copy that reads the RTL files that any of the patches adds.
     - ``equiv`` and ``rtl`` in the ECO's sign-off (eco-3, release-8).

Release 1.5 work order
----------------------

The work order for release 1.5 (``mica_ssc_l3``, a three-lane derivative of release 1.4 laid out from synthesis) was
reviewed the same way before it was filed. Seven faults were shown, and the order was written with their fixes. The
review also asked for the clock pins to be placed for a balanced trunk on the derivative's outline, where the
four-lane rule would put them a third of the way along three lanes.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RR-19
     - Serious
     - The Makefile passes ``LANES ?= 4`` to synthesis and to the equivalence reference, and the model holds four
       lanes as a constant, so a derivative that changes only the RTL default synthesizes four lanes and 13 macros
       under the new name, while sign-off reads the RTL at three.
     - The derivative's targets pass ``LANES`` = 3 to synthesis, equivalence and the case generator, and the
       synthesis step stops unless the netlist holds exactly lanes 0 to 2 and 10 macros.
     - ``make l3-netlist-check`` (the count, then copies with a macro fewer and with a cell in lane 3, both failing),
       ``make l3-equiv``, and ``equiv``, ``rtl`` and ``gatesim`` in the derivative's sign-off.
   * - RR-20
     - Serious
     - The case generator names channels of lane 3 (the GLONASS reset on 55, the B1I sign window on 61), which three
       lanes reject. The model predicts the rejection, the bench passes, and the two scenarios never run.
     - The generator takes the lane count and moves each lane-3 channel to the same slot of the last lane; its
       four-lane output stays byte-identical to the locked cases.
     - ``make l3-cases-check``: both case sets against their generators, each with a changed copy that fails.
   * - RR-21
     - Serious
     - Scripts generalized for three lanes (the spare list's fixed unit list, the floorplan and pin scripts) also
       build route-5 and release 1.3's spare plan, so a drift would first show as a changed DEF sum hours into the
       release run.
     - Derivative settings stand in ``l3/`` and every new option defaults to the four-lane behaviour. The spare list
       reads its units from the floorplan in today's order. CI compares route-5's synthesized netlist and placed DEF
       with ``flow/release_sums.md5``, and the release run checks those and release 1.3's spare plan before any
       long step.
     - CI's ``synthesis-sum`` and ``placement-sum``; the release run's ``place-sums`` and ``eco2-plan-sums`` gates.
   * - RR-22
     - Serious
     - A derivative item left pending fails ``--release``, which allows nothing open, so the release run would fail
       and no release could land.
     - The derivative's step takes ``L3_SIGNOFF_FLAGS``. With a pending item it runs without ``--release`` and its
       ``SIGNOFF OPEN`` is recorded as not signed off, while the four-lane steps keep ``--release``.
     - The release run's record.
   * - RR-23
     - Serious
     - The release run was one serial loop of 206 minutes, and a fifth layout from synthesis adds about an hour; two
       makes in one build folder both write the platform and stamp folders.
     - ``make signoff`` runs one make of the step graph with the real dependencies: the derivative's chain beside the
       four-lane chain, each sign-off run and hand-off beside the next layout, at most two sign-off runs at once,
       layout threads pinned at 4 and 8. The derivative builds its own platform and stamps in ``build/l3``.
     - The release run's record with its wall time.
   * - RR-24
     - Serious
     - CI checks only the four-lane flow through placement, so the derivative's risks (rows of about 6.5 um beside
       the stacks, pin sides, 16 chains, unconstrained endpoints) would first show in the release run.
     - CI runs the derivative as a level of its own, beside the four-lane leg: its generators, the bench-copy check,
       function checks with mutants and coverage, synthesis, placement, the floorplan and scan checks, equivalence of
       the placed netlist and ``signoff run --early``.
     - CI on every landing.
   * - RR-25
     - Serious
     - The ``STATUS`` reads are vectors generated by release 1.4's model patch, so a read added to the bench patch
       alone would be absent from the derivative's cases and would make the four-lane vectors differ from the
       model's.
     - The read on the edge after an update is in the model patch (the saturation run's first strobe moves so that
       the edge is reached), and both case sets are regenerated from it.
     - ``make late-flag-check``: both benches pass on their RTL and fail on a copy with the flag set one edge late.

The work order for release 1.6 (``mica_ssc_hs``, the four-lane block at 848.5 ps laid out from synthesis) was
reviewed the same way before it was filed. Five faults were shown, and the order was written with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RR-26
     - Serious
     - The release sums held route-5's netlist and placed DEF and release 1.3's spare plan only, while the grade's
       levers sit in shared scripts, so a released layout could move with CI passing and every sign-off passing.
     - Grade settings in ``hs/`` or new options whose defaults keep today's outputs. The final DEFs of route-5 and
       releases 1.2 to 1.4 and the derivative's netlist and final DEF are gated in the release recipe as each layout
       ends, and CI compares the derivative's netlist with its sum.
     - The sum gates of ``make signoff`` (a copy with one byte changed stops the run) and CI's
       ``l3-synthesis-sum``; the release run release-10.
   * - RR-27
     - Serious
     - A sixth layout from synthesis brings the release run to about two hours, three layouts or sign-off runs at
       once risk the machine's memory, and the work does not fit a six-hour landing with every proof in it.
     - At most two layouts and two sign-off runs at once: the grade's layout waits for the derivative's, its
       sign-off run joins a queue. The derivative's two equivalence proofs of RR-29 are left to a later release.
     - The release run's record with its wall time (release-10).
   * - RR-28
     - Serious
     - A text check for 954.6 in the grade's inputs either fails on locked or shared files that are overridden
       (the locked bench's fallback period, the model's default) or is narrowed to a literal and misses the
       four-state bench's fixed half period.
     - The check reads the values that each tool uses, names a tool that cannot take the period with its reason,
       and fails on the grade's constraints at 954.6 ps.
     - ``make hs-period-check`` and its failing copy.
   * - RR-29
     - Serious
     - Showing that the derivative's any-value setting for RTL unknowns still fails on a netlist with one gate
       changed proves nothing when the gate lies outside the unknown reads' fan-out.
     - The changed gate must lie in the fan-out of the named unknown reads, and survivor 103 must be proved
       without the blanket setting. Left to a later release (RR-27).
     - Not covered in this release.
   * - RR-30
     - Serious
     - A case folder of the grade outside ``tests/cases/`` would leave the project's test inputs in two trees.
     - The bench reads ``tests/cases/hs``, and the generator writes there.
     - The lock check and the grade's bench runs.

Release 1.7 faults
------------------

Two faults of the RTL of release 1.4, the derivative and the grade were shown by directed simulation of each block.
Both lie in files that no release patch touches, so all three blocks had them. Release 1.7 mends them and lays the
three blocks out again from synthesis.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RV-11
     - Serious
     - ``rst_n`` falls 80 ps after an edge at which a beat is offered: ``prm_ready`` is still 1 at the next edge, so
       the beat is transferred and dropped by the staging unit in reset. ``presetn`` falls 100 ps after the edge that
       raises ``apb_ready``: the read completes while the interface is in reset. With ``pclk`` standing still after
       power-up the APB outputs are unknown. The port registers took their reset only at a clock edge.
     - ``prm_ready`` and ``res_*`` are their registers gated by the core domain's reset, the APB outputs theirs gated
       by the APB domain's reset. The registers keep their synchronous resets, so scan is unchanged.
     - ``make ports-check``, tests a, b and c on all three blocks; ``make ports-unmended`` shows each failing on copies
       with the old files.
   * - RV-12
     - Serious
     - A second set for a channel whose pending set, already held by its lane, becomes due: a last beat offered in
       the first cycle of the due window is transferred, replaces the due set and counts in ``REPLACE_COUNT``, and
       the due set is never activated. The lanes' soon flags reached ``prm_ready`` through two registers.
     - The soon flags are formed from the next cycle's visit and from the pending flags and stamps as they stand
       after the edge, so one register lies between the due cycle and ``prm_ready``.
     - ``make ports-check``, test d: a last beat in the first cycle of the window in each of the 16 slots, held, and
       one a cycle earlier, taken as a replacement; test e, a post of a set that is not due while the next set of its
       channel streams, which the sign-off draw's surviving mutant 7 fails (``make ports-mutant``).

Raised without a failing case
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Decision
     - Covered by
   * - An APB gain write in the same cycle as its update.
     - The write wins and the update is discarded (:doc:`interface`).
     - Bench run ``gain_write``.
   * - An APB access in the first ``pclk`` cycle after ``presetn``.
     - Served normally.
     - Bench run ``resets``.
   * - A sign window that runs out.
     - The sign holds and the ``underrun`` flag is set.
     - Bench run ``signs``.
   * - ``res_valid`` after a core reset while the delay buffer holds old samples.
     - Low until the residual of the new sample 0.
     - Bench run ``resets``.
   * - Scan chains that cross the two clock domains.
     - Through a lockup latch.
     - The scan shift simulation through every chain.
   * - IR drop with sparse M5 to M7 straps.
     - Strap pitch from IR analysis, dense M8 and M9.
     - Sign-off ``ir`` on the routed block.
   * - The buffer count.
     - Counted at the first synthesis and in every layout run.
     - ``runs/``.
   * - Port registers far from the mean clock arrival when gated lanes dominate it.
     - Port registers are on the free clock near their pins.
     - Sign-off ``clocks`` on the routed block.
