# mica-ssc

mica-ssc is the strong-signal cancellation block of a GNSS baseband. It regenerates every strong GPS, QZSS, SBAS,
BeiDou B1I or GLONASS L1OF signal that the tracking engine has locked, from its code, carrier, data signs and complex
gain, and subtracts the sum from the delayed 4-bit I/Q sample stream, so that acquisition and tracking see the weak
signals beneath. Four replica lanes serve 64 channels at 65.472 MS/s, the residual leaves as 8-bit I/Q exactly 1,025
sample periods after its input, and a prompt correlator per channel re-estimates each gain every 512 samples. The
block is one flat level, `mica_ssc`, on ASAP7 at 1047.552 MHz, with 13 SRAM macros. Release 1.5 adds `mica_ssc_l3`, a derivative with three lanes
(48 channels) and 10 macros on an outline of its own, and release 1.6 adds `mica_ssc_hs`, the four-lane block at
1178.496 MHz on release 1.4's outline and pins.

![routed block](runs/routed.png)

The picture is the layout of release 1.1, route-5: the delay memory in the west strip with staging logic north of it,
one column per lane with its three memories stacked at the column's west side, pins facing east toward the lane's
logic. Release 1.2 is an ECO on this layout; [runs/eco-1.png](runs/eco-1.png) marks the cells that it added,
[runs/eco-2.png](runs/eco-2.png) the spare groups and revision cells of release 1.3, and
[runs/eco-3.png](runs/eco-3.png) the spare cells that release 1.4 used and the nets that it rerouted.

## Release 1.6

Release 1.6 adds `mica_ssc_hs`, a faster speed grade of the four-lane block for a third SoC of the product line,
whose front end samples at 73.656 MS/s: its core clock runs at 1178.496 MHz, a period of 848.5 ps. Its function is
release 1.4's (64 channels, 13 macros, `ID` 0x55C0_0403), with the same ports, clocks, modes and targets apart from
the period, the port budgets (338, 423 and 383 ps, the same share of the period) and the memory power of the drop
analysis (scaled by nine eighths). Its RTL is release 1.4's patched copy with the top renamed (`make hs-source`), its
constraints are generated from the four-lane ones (`hs/grade_sdc.py`), and it is laid out from synthesis in `build/hs`
by the block's own rules with the settings in [hs/](hs/). The earlier releases build as before.

![speed grade](runs/hs.png)

| Product | Clock | Die | Setup, hold | Power, IR drop | Sign-off |
|---|---|---|---|---|---|
| `mica_ssc`, release 1.4 | 954.6 ps | 228.96 x 114.48 um (26,211 um2) | +61.3 ps, +4.8 ps | 116.15 mW, 1.25% | SIGNOFF PASS (eco-3, release-8, release-9) |
| `mica_ssc_hs`, release 1.6 | 848.5 ps | 228.96 x 114.48 um, release 1.4's outline and pins | +27.6 ps, +2.1 ps | 129.46 mW, 1.41% | SIGNOFF PASS (hs-2, 28 checks; release-10 at the release bars) |

- Release 1.4's routed netlist misses 848.5 ps by 44.8 ps on 48 endpoints, all of them logic depth inside a lane or
  the staging unit ([runs/hs-1.rst](runs/hs-1.rst)). Synthesis at the grade's period and the flow's own repair close
  them: the first routed layout meets every target with the four-lane flow unchanged
  ([runs/hs-2.rst](runs/hs-2.rst)).
- The grade keeps release 1.4's outline and every pin position, so it drops into release 1.4's place in an SoC
  floorplan; the hand-off compares its abstract view with release 1.4's shape by shape. Its cells fill 54.8% of the
  free area at placement.
- The period reaches every tool that takes it, and `make hs-period-check` reads it back from each (the timer on the
  constraints, the design JSON, the vectors, the synthesis and stage reports, the hand-off's constraints), naming the
  two that cannot hold it, and fails on a copy of the constraints at 954.6 ps.
- The case generator takes the period. At 954.6 ps it still writes the locked, release 1.4 and derivative cases byte
  for byte; at 848.5 ps it writes `tests/cases/hs`, and every case states the conditions of its scenario and stops
  when one is not met. At 848.5 ps consecutive level edges drift 912 ps against the APB landings, so the grade's own
  model patch (`hs/1-model.patch`) keeps release 1.4's saturation scenario by moving three of its five exact landings
  into core epochs at the end of the run.
- Power on the same workload rises from 116.15 to 129.46 mW, less than the clock ratio alone would give
  (runs/hs-2.rst).
- The grade's figures come from hs-2: the layout made with the scripts of commit 53d88ac, signed off at commit
  39ebe6a once the grade's cases were in. Release-10 gave the same figures.
- The release sums now also hold the final DEFs of route-5 and releases 1.2 to 1.4 and the derivative's netlist and
  final DEF, each checked as its layout ends in the release run; CI checks the derivative's netlist and runs the grade
  as a third leg.

Release 1.6 is commit 0f5069a. `make signoff SIGNOFF_FLAGS=--release` ran on a clean clone of it with an empty build
folder and no home folder of its own (run release-10, [runs/release-10.rst](runs/release-10.rst)): all 81 steps passed
in 67 minutes, with **SIGNOFF PASS** at the release bars for route-5, releases 1.2, 1.3 and 1.4, the derivative and
the speed grade, every released layout rebuilt bit for bit through the sum gates, and the grade's final DEF equal to
hs-2's.

## Release 1.5

Release 1.5 adds `mica_ssc_l3`, a derivative with three lanes (48 channels) for a second SoC of the product line, on
an outline of its own with 10 macros. Its function is release 1.4's, with the same ports, clocks, modes,
constraints and targets, and `ID` reads 0x55C0_0303. Its RTL is made from `rtl/` by a script (`make l3-source`:
the patches of releases 1.2 to 1.4, then the top renamed with `LANES` = 3), and it is laid out from synthesis in
`build/l3` by the block's own rules with the settings in [l3/](l3/). The four-lane block and its releases build as
before.

![three-lane derivative](runs/l3.png)

| Product | Lanes, channels | Macros | Die | Setup, hold | Power, IR drop | Sign-off |
|---|---|---|---|---|---|---|---|
| `mica_ssc`, release 1.4 | 4, 64 | 13 | 228.96 x 114.48 um (26,211 um2) | +61.3 ps, +4.8 ps | 116.15 mW, 1.25% | SIGNOFF PASS (eco-3, release-8) |
| `mica_ssc_l3`, release 1.5 | 3, 48 | 10 | 202.50 x 101.25 um (20,503 um2) | +38.2 ps, +6.8 ps | 89.95 mW, 1.23% | SIGNOFF PASS (l3-2, 28 checks; release-9 at the release bars) |

- The outline comes from the derivative's own netlist (41,943 cells at synthesis). Each lane keeps its three memories
  stacked, which leaves rows of about 6.5 um north and south of each stack; moving RAM2 to the north end of each
  column was tried at placement and lost 70 ps and the first routes ([runs/l3-1.rst](runs/l3-1.rst)). The clock
  pins stand at the centre of the lane columns, and the pins keep the four-lane block's sequence on every edge.
- Spare groups (50 of 14 cells, reach 22.92 um) and the revision field's tie pairs are part of the first layout, with
  an empty list of used spares, so that the derivative can take metal-only changes as release 1.4 did.
- The derivative's cases come from release 1.4's model with three lanes, with each lane-3 channel of a case moved to
  lane 2, and include accesses and stream sets for channels 48 to 63. Its bench is the locked bench with the bench
  patches, only the module name and the case folder substituted, which CI checks.
- Release 1.4's model now reads `STATUS` on the edge after an update, and a copy of the RTL with the flag set one
  edge late fails both benches (`make late-flag-check`).
- `make signoff` is one make of the step graph: the derivative's chain runs beside the four-lane chain, each sign-off
  run and hand-off beside the next layout, with at most two sign-off runs at once. Route-5's netlist and placement
  and release 1.3's spare plan are checked against `flow/release_sums.md5` before any long step, and CI checks the
  first two on every landing.

Release 1.5 is commit 52794d7. `make signoff SIGNOFF_FLAGS=--release` ran on a clean clone of it with an empty build
folder and no home folder of its own (run release-9, [runs/release-9.rst](runs/release-9.rst)): all 62 steps passed in
85 minutes, with **SIGNOFF PASS** at the release bars for route-5, releases 1.2, 1.3 and 1.4 and the derivative, every
four-lane layout rebuilt bit for bit and the derivative's final DEF equal to l3-2's. The figures in this section and
in the derivative's column below come from l3-2 and release-9, which gave the same figures.

## Release 1.4

Release 1.4 adds `STATUS.level_ready` (bit 2, write 1 to clear), set at every edge where `RESIDUAL_LEVEL` takes a
new block's sum, so that software polls one bit instead of comparing values, and raises `ID` to revision 3
(0x55C0_0403). It is a metal-only ECO on release 1.3's layout: every cell of release 1.3, fill and decap included,
keeps its place, type and size, and only M2 to M7 and V1 to V6 change. Its patches are in
[eco/level/](eco/level/) and apply after those of releases 1.2 and 1.3.

- The logic is 9 spare cells written by hand in [eco/level/change.txt](eco/level/change.txt) and mapped onto the
  nearest unused groups by `flow/spare_map.py`: a flop that holds the flag inverted, an `AO222` for its next state,
  two inverters, two `NOR2` for the clear and the read decode, an `OA222` that adds the flag to bit 2 of the read
  value, and two buffers, one for the read value's old term and one that carries the residual level's load enable
  55 um from the output unit. Revision bit 0's net moved from its tie-low cell to its tie-high twin.
- The clear takes bit 2 of the write data from the APB side's held request word, qualified by the core's decoded
  write of `STATUS`; the crossings check files the new endpoint under that qualified crossing.
- The flop joins the leaf clock net of `strobe_error`, the scan enable and chain 13, which now has 739 flops. That
  leaf's arrivals moved by at most 2.8 ps and its sinks' hold by -3.1 to +3.3 ps.
- The floorplan check, the scan bench and the spare list read the committed list of used spares
  ([eco/level/used_spares.txt](eco/level/used_spares.txt)) and still fail on any other connected spare. 775 spare
  cells are left, 6 of them in the register block's group; the reach of the unused ones is 22.87 um.
- The mask list (`make eco3-masks`) names the layers whose shapes differ from release 1.3's GDS and fails on any base
  layer; it goes into the hand-off with the chain list and the spare list with the used cells marked.

| ECO figure (eco-3) | Bound | Measured |
|---|---|---|
| Cells moved, removed, resized | 0 | 0 |
| Cells added | 10 | 1 (the revision twin; connected spares were already placed) |
| Nets rerouted | 25 | 24 |

The bounds were counted term by term (`make eco3-bounds`) before the first routed trial and not moved; three trials
were routed ([runs/eco-3.rst](runs/eco-3.rst)). `signoff/mica_ssc_eco3.toml` signs the layout off: **SIGNOFF PASS**
(eco-3, 29 passed) with every target of release 1.3 still met (table below).

Release 1.4 is commit 08c028d. `make signoff SIGNOFF_FLAGS=--release` ran on a clean clone of it with an empty build
folder and no home folder (run release-8, [runs/release-8.rst](runs/release-8.rst)). It rebuilt route-5 and the
layouts of releases 1.2 and 1.3 bit for bit, applied this ECO and passed all 47 steps in 206 minutes:
**SIGNOFF PASS** at the release bars for all four layouts, the project's checks on each, release 1.4's spare,
revision, mask, leaf clock, path and mutant checks, and the four hand-offs. Its sign-off figures equal those that
eco-3 recorded. Release 1.3 stays buildable from commit 30274d4.

## Release 1.3

Release 1.3 puts spare cells and a metal-programmable revision field into the base layers of revision 2, so that the
next functional fix can be made in metal alone. It is an ECO on release 1.2's layout: the function, the value of
`ID`, pins, pin order, outline, clock tree and every placed cell of release 1.2 are kept.

- 56 spare groups of 14 cells (784 cells, 107.0 um2, regular threshold voltage) stand on a 9 by 6 grid with at
  least one group in every unit's fence; no standard cell lies more than 22.87 um from a group (limit 25 um). Each
  holds two `INVx1`, two `NAND2x1`, two `NOR2x1`, `AO222x2`, `OA222x2`, `XOR2x2`, `BUFx6f`, two `SDFHx1` and its
  tie cells, chosen from the design's own cell use. Their sites were chosen over the fewest held signal wires (84
  nets crossed, against 1,143 at the nearest sites). The spare list is part of the hand-off.
- `ID[7:0]` comes from the module `ssc_revision` (patch [eco/revision/](eco/revision/)): a tie-high and a tie-low
  cell and a read gate per bit, kept by synthesis, placed in one row per bit. A project check on the final DEF shows
  each bit's cone reaching one tie with its open twin beside it; a metal-only trial moved bit 0 to its twin in wires
  alone (frozen `base_layers`: 0 changes) and read `ID` = 0x55C0_0403 in netlist simulation.
- Release 1.2's build is unchanged: its three patches are named one by one, and every run of release 1.3's ECO first
  checks release 1.2's netlist and final DEF against release-6's sums. Release 1.3's patch has its own copy, build
  folder (`build/eco2`), flow variant and name prefix (`eco2_`).

| ECO figure (eco-2) | Bound | Measured |
|---|---|---|
| Cells of release 1.2 moved | 0 | 0 |
| Cells added | 1,074 | 901 (909 placed; the 8 open twin ties are not counted) |
| Cells removed | 112 | 52 |
| Nets rerouted | 1,594 | 517 |

The bounds were counted term by term (`make eco2-bounds`) before the first placed trial and not moved
([runs/eco-2.rst](runs/eco-2.rst)). `signoff/mica_ssc_eco2.toml` signs the layout off: **SIGNOFF PASS** (eco-2, 29
passed) with every target of release 1.2 still met (table below).

Release 1.3 is commit 30274d4. `make signoff SIGNOFF_FLAGS=--release` ran on a clean clone of it with an empty build
folder and no home folder (run release-7, [runs/release-7.rst](runs/release-7.rst)). It rebuilt route-5 and release
1.2's layout bit for bit, applied this ECO and passed all 31 steps in 141 minutes: **SIGNOFF PASS** at the release
bars for route-5, release 1.2's layout and release 1.3's layout, the project's checks on each, the spare, revision,
trial and mutant checks, and the three hand-offs. Its sign-off figures equal those that eco-2 recorded, and its
final DEF is 5ae895f4.... Release 1.2 stays buildable from commit 887642f.

## Release 1.2

Release 1.2 adds the read-only register `RESIDUAL_LEVEL` at offset 0x024 (the sum of `|res_i| + |res_q|` over the
last complete block of 512 residuals, so that software can set the requantizer's `scale`) and raises `ID` to revision
2 ([doc/interface.rst](doc/interface.rst)). The SoC floorplan already holds release 1.1, so the change is a functional
ECO on route-5's routed database: outline, pins, pin order and the abstract LEF are unchanged, and no cell of route-5
moves.

- The RTL, model and test changes are patches in [eco/](eco/), which `make eco-source` applies to a copy in
  `build/eco/src`; `make` still rebuilds route-5 bit for bit from the sources of release 1.1.
- The patched RTL is synthesized with the release's script. The fan-in cones of the 52 new registers and of the 18
  whose function changes are copied from that netlist into route-5's database, joined to the nearest copies of their
  inputs, and placed in the fences of the output unit and the register block; the old cones' gates that lose their
  loads are removed. The scan chains' strip boundaries move so that the 16 chains stay within one register (738 each). Repair touches only the new cells and the nets that the ECO rewired or loaded, and routing holds every other
  net as it was ([doc/specification.rst](doc/specification.rst), section Release 1.2).
- The ECO is signed off with its own configuration, `signoff/mica_ssc_eco1.toml`: the same locked limits, a frozen
  table against route-5 and the ECO's bounds (record [runs/eco-1.rst](runs/eco-1.rst)).

| ECO figure (eco-1) | Bound | Measured |
|---|---|---|
| Cells of route-5 moved | 0 | 0 |
| Cells added | 689 | 634 (377 of the patch, 257 repair) |
| Cells removed | 110 | 110 |
| Nets rerouted | 2,356 | 2,230 |

The first bounds (520 cells added, 1,550 nets rerouted) left out the new nets and the repair on nets that the ECO
loads, and trial layouts exceeded them; they were set again once before the routed run of the final patch, as
[runs/eco-1.rst](runs/eco-1.rst) records.

The base layers hold no spare cells, so a functional fix after the base layers are taped out would need new base
masks.

Release 1.2 is commit 887642f. `make signoff SIGNOFF_FLAGS=--release` ran on a clean clone of it with an empty build
folder and no home folder (run release-6, [runs/release-6.rst](runs/release-6.rst)). It rebuilt route-5 and the ECO
layout bit for bit and passed all 18 steps in 102 minutes: **SIGNOFF PASS** at the release bars for
`signoff/mica_ssc.toml` on route-5 and for `signoff/mica_ssc_eco1.toml` on the ECO layout, the project's checks on
each, and both hand-offs. Every target and exit criterion of release 1.1 holds for the ECO layout (table below). The
release 1.2 figures in this README are those of eco-1 and release-6 (ECO final DEF 2e84fe68...). Release 1.1 stays
buildable from commit 1a2b13c.

## Release 1.1

Release 1.1 recovers power and area from release 1.0.1 with the RTL, the netlist, the testbench and the pin order
unchanged. Route-4 routed 86,416 cells for 53,722 synthesized, 27,943 of them repair buffers. Those buffers are now
removed at their causes (records recovery-0, recovery-1 and signoff-5 in [runs/](runs/)):

- Registers drive their loads. A register over the slew limit on the placement is sized to SDFHx3 or SDFHx4 instead
  of getting a repeater, and on the global routes each register goes back to its smallest twin that keeps 40 ps of
  setup slack, because SDFHx4 draws about half as much again at its clock pin. 5,178 registers end at x1 and 2,657 at
  x4 (5,990 in route-4).
- The glue between units and the port buffers join the fence of their logic. Left out, placement had spread them into
  the strip south of the delay memory, up to 200 um from their nets, each net then carrying a string of repeaters.
- `scan_en` is a planned combinational tree from its south pin, one branch a lane column, and the APB request,
  address and write data run from the control region through one buffer a column, with no register added to either
  (review findings RR-1 and RR-2 in [doc/design_review.rst](doc/design_review.rst)).
- Long nets are routed, and priced by repair, on M4 to M7, the residual hops between columns on M6 and M7.
- Setup repair after the clock tree changes only the cells of failing paths; in route-4 one end 13.3 ps short made it
  rebuild 8,759 buffers into 14,611. Hold buffers that the stronger registers needed come out on the global routes.
- The die is sized for the cells that remain: 228.96 x 114.48 um (26,211 um2) at 53.4% of its free area.

| Figure, run | route-4 (signoff-4) | route-5 (signoff-5) |
|---|---|---|
| Cells of the three repair classes (hold, slew and load, setup) | 27,943 | 11,109 |
| Cells without fill, routed | 86,416 | 70,995 |
| Cell area without memories and fill | 11,883 um2 | 10,906 um2 |
| Standard-cell power, workload run at TT | 35.10 mW | 31.89 mW |
| `power_mw` (with the memories' 84.11 mW) | 119.2 mW | 116.0 mW |
| Die | 27,589 um2 | 26,211 um2 |
| Setup slack at SS with the aging derate | +28.5 ps | +62.2 ps |

Every target and exit criterion of release 1.0.1 is a gate of this release, and route-5 meets each of them in
signoff-5 (SIGNOFF PASS) and the project's own checks. The recovery goals are met too:

| Recovery goal | Bar | route-5 | Run |
|---|---|---|---|
| Setup slack at SS with the aging derate | at least +28.5 ps | +62.2 ps | signoff-5 |
| Cells of the three repair classes, routed | at most 14,000 | 11,109 | signoff-5, `flow/cell_classes.py` |
| Standard-cell power | at most 34.394 mW (a quarter of the baseline's 2.823 mW of repair power less) | 31.886 mW | signoff-5, `make power-classes` |
| `power_mw` | below 119.213 mW | 115.999 mW | signoff-5 |
| Die | below 27,589 um2 | 26,211 um2 | signoff-5 |

Release 1.1 is commit 1a2b13c. `make signoff` ran on a clean clone of it with an empty build folder and no home
folder, its sign-off step being `signoff run signoff/mica_ssc.toml --release` (run release-5,
[runs/release-5.rst](runs/release-5.rst)). It rebuilt route-5 bit for bit and passed every step in 49 minutes:
**SIGNOFF PASS** at the release bars, the project's own checks and the hand-off, whose views equal those of handoff-6.
The figures in this README are those of signoff-5 and release-5, on the layout that the flow of commit 9f071ab
builds (final DEF f0ea952c...). The later commits add the release record, and keep the hold recovery from an empty
removal (8612fdb), with route-5 rebuilt bit for bit from the global routes.
Release 1.0.1 is commit 3977ebd (run release-4) and stays buildable from it; release 1.0 is commit 535d30b.

The requirements' exit criteria and the runs that show them:

| Exit criterion | Shown by |
|---|---|
| All targets met in one run of the routed block with the aging derate | release-5: `signoff run signoff/mica_ssc.toml --release`, SIGNOFF PASS (and signoff-5, the same figures) |
| A script on the routed database shows every clock trunk segment on M6 or M7 apart from pin access | release-5, signoff-5: `make check-clock-layers`, 158 nets from the roots to the last cluster drivers, and its bad copy with a trunk segment on M4 failing |
| GDS, abstract LEF, Liberty at aged SS and at FF, constraints, grade-change script and pin order handed over, placeable without edits | release-5, handoff-6: `make handoff`, every view read back, the abstract placed and routed to its 213 pins in a test top, and each Liberty view at most 2 ps optimistic against flat timing ([doc/integration.rst](doc/integration.rst)) |

## Targets and results

Release 1.1 is route-5 (signoff-5, release-5); release 1.2 is the ECO layout on it (eco-1, release-6); release 1.3 is
the ECO layout on release 1.2 (eco-2, release-7); release 1.4 is the metal-only ECO layout on release 1.3 (eco-3,
release-8); release 1.5's three-lane derivative is a layout of its own from synthesis (l3-2, release-9), and so is
release 1.6's speed grade (hs-2, release-10). Their columns hold their own limits, which are the four-lane block's targets with
their own size and die goal, and for the grade its period, port budgets and memory power.

| Target | Specification | Release 1.1 | Release 1.2 | Release 1.3 | Release 1.4 | Release 1.5, `mica_ssc_l3` | Release 1.6, `mica_ssc_hs` |
|---|---|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV and 4% aging | 954.6 ps, setup slack >= 0 (goal +28.5 ps) | +62.2 ps | +61.1 ps | +61.3 ps | +61.3 ps | +38.2 ps | 848.5 ps (its own limit), +27.6 ps |
| Hold at SS and FF, both modes | slack >= 0 | +4.9 ps (FF), +21.3 ps (SS) | +4.9 ps (FF), +22.5 ps (SS) | +4.8 ps (FF), +22.6 ps (SS) | +4.8 ps (FF), +22.7 ps (SS) | +6.8 ps (FF), +16.0 ps (SS) | +2.1 ps (FF), +20.8 ps (SS) |
| Uncertainty, port budgets | 30/300 ps setup, 8 ps hold; 380, 475, 430 ps, 4.5 ns | as specified, port skew 17.0 ps | as specified, port skew 16.9 ps | as specified | as specified | as specified | as specified, with its budgets of 338, 423 and 383 ps; port skew 15.1 ps |
| Max transition | 60 ps data, 40 ps clock | no pin over (53.4 ps worst) | no pin over (58.1 ps worst); clock pins 34.2 ps at TT | no pin over (58.1 ps worst); clock pins 34.2 ps | no pin over (58.1 ps worst); the changed leaf clock net 32.5 ps | no pin over; clock slew 27.3 ps | no pin over (55.0 ps worst); clock slew 21.0 ps |
| Throughput | one residual every 16 cycles | 16 cycles | 16 cycles | 16 cycles | 16 cycles | 16 cycles | 16 cycles |
| Latency | 1,025 sample periods | 1,025 | 1,025 | 1,025 | 1,025 | 1,025 | 1,025 |
| Gain apply | within 16 sample periods of the next block's start | 3 sample periods | 3 sample periods | 3 sample periods | 3 sample periods | 3 sample periods | 3 sample periods |
| Die area | 25,600 to 26,400 um2 (release 1.1 cells at 54% +-1), 2:1 | 26,211 um2 (228.96 x 114.48 um) | the same outline | the same outline | the same outline | 20,503 um2 (202.50 x 101.25 um; its own goal 19,000 to 22,600 um2) | 26,211 um2, release 1.4's outline and pins (its own goal 25,600 to 28,800 um2) |
| Utilization of free area | 54%, one point either side; lane columns two | die 53.4%; columns 52.7 to 53.8% (placed) | die 53.8%; columns 52.7 to 54.9% (placed, with the ECO's cells) | die 54.3%; columns 53.4 to 55.5% (placed, with both ECOs' cells) | die 54.3%; columns 53.4 to 55.5% (as release 1.3; no cell added) | die 53.4%; columns 52.0 to 54.1% (placed, with the spare groups) | die 54.8%; columns 53.1 to 55.6% (placed, with the spare groups) |
| SLVT share | at most 25% of cells | 8.4% | 8.4% | 8.3% | 8.3% | 5.0% | 5.0% |
| Static IR drop | at most 2% per rail | 1.25% at 116.0 mW | 1.25% (8.8 mV) at 116.1 mW | 1.25% (8.8 mV) at 116.15 mW | 1.25% (8.8 mV) at 116.15 mW | 1.23% (8.6 mV) at 89.95 mW | 1.41% (9.9 mV) at 129.46 mW, with the memories' power scaled by nine eighths |
| Clock trunks on M6 or M7 | every root-to-cluster segment | 158 nets on M6/M7 | 158 nets on M6/M7 | on M6/M7 (check passed) | 158 nets on M6/M7 | 133 nets on M6/M7 | 162 nets on M6/M7 |
| DRC, LVS, routing | clean | clean, 0 router violations | clean, 0 router violations | clean, 0 router violations | clean, 0 router violations | clean, 0 router violations | clean, 0 router violations |
| Mutants, coverage | 85% and 70%; 90% lines and branches | 90% and 85%; 99.5% and 98.5% | 90% and 85%; 99.6% and 98.6% | 90% and 85%; 99.6% and 98.6%; the revision patch's draw: 1 of 1 caught | 90% and 85%; 99.6% and 98.6%; the patch's draw: 3 of 3 caught | 90% and 85% (27/30, 17/20); 99.6% and 98.6% | 90% and 85% (27/30, 17/20); 99.6% and 98.6% |
| Liberty views against flat timing | at most 2 ps optimistic | at most 1.0 ps optimistic | at most 1.0 ps optimistic; abstract LEF unchanged | at most 1.0 ps optimistic; abstract LEF and pin order unchanged | at most 1.0 ps optimistic (0.8 at FF); abstract LEF and pin order byte-identical to release 1.3's | at most 1.0 ps optimistic (0.9 at FF); pin order in the four-lane sequence | at most 0.1 ps optimistic (0.7 at FF); abstract LEF's outline and pins equal to release 1.4's |
| Instances | about 48,000 planned | 53,722 synthesized, 70,995 routed cells | 53,624 synthesized (patched RTL), 71,519 routed cells | 53,852 synthesized (both patches), 67,880 cells (sign-off's count) | 54,201 synthesized (all patches), the cells of release 1.3 | 41,943 synthesized (the limit's ceiling is 84,000), 52,458 placed cells | 54,002 synthesized at 848.5 ps, 67,844 placed cells |

Release 1.3 adds the spare list and its reach check with a failing copy (`make eco2-check-spares`), the revision
check with a folded copy (`make eco2-check-revision`), the metal-only trial (`make eco2-trial`) and the revision
patch's mutant draw (`make eco2-mutants`); release 1.2's checks run on its layout too (`make eco2-step CHECK=...`).

The project's own checks of release 1.2 read the ECO layout, its netlist and chain list and the patched RTL
(`make eco-check-floorplan eco-check-clock-layers`, and `check-slvt`, `check-derate`, `scan-sim` and `xcheck` with the
ECO's files, as `make signoff` runs them).

## Status

Closed: the specification (doc/), the reference model and its vectors, the RTL at full size (its logic frozen at
7d95540 after the second review's cases RV-4 to RV-6, with assertions added in 0e2d5e4), the self-checking testbench
(12 runs, with the directed cases of both reviews and the outcomes RV-7 to RV-10), constraints for both modes,
synthesis, the floorplan at the recovered outline, power grid, scan, placement, the planned broadcast trees, clock
tree, routing, GDS, the whole sign-off with the project's own checks (signoff-5), every recovery goal of release 1.1,
the hand-off views checked against flat timing (handoff-6) and the release run (release-5). For release 1.2: the
register and revision as patches with the regenerated vectors, the ECO on route-5 and its sign-off (eco-1: every check
passed, the record aside, which then got its row), the project's checks on the ECO layout and its hand-off views.
For release 1.3: the revision patch, the spare groups, the ECO on release 1.2 and its sign-off (eco-2: SIGNOFF PASS,
29 checks), the spare, revision, trial and mutant checks, release 1.2's checks on its layout and its hand-off with the
spare list, and the release run (release-7). For release 1.4: the function as RTL, model and bench patches, the
metal-only ECO from release 1.3's spare cells and its sign-off (eco-3: SIGNOFF PASS, 29 checks) within bounds counted
before the first routed trial, the used spare list in the three spare checks with a failing copy, the revision check
at revision 3, the mask list, the leaf clock and path reports before and after, the patch's mutant draw and release
1.3's checks on its layout, and the release run (release-8). For release 1.5: the derivative's RTL by script, its
cases by lane with the bench-copy check, synthesis with the lane and macro check, the floorplan trials (l3-1), the
layout with spare groups and revision cells from the first placement and its sign-off (l3-2: SIGNOFF PASS, 28
checks), the project's checks, spare and revision checks and hand-off on it, the late-flag read in release 1.4's
model with its failing copy on both benches, the hand-off's view descriptions in variables, the release run as one
make of its step graph with the sum gates, CI's derivative leg, and the release run (release-9). For release 1.6:
the grade's RTL by script with its period in the design JSON and the four-state bench, its constraints generated
from the four-lane ones, the closure plan on release 1.4's netlist (hs-1), synthesis at the grade's period with the
lane and macro check, the case generator at both periods with each scenario's conditions and the grade's saturation
patch, the layout on release 1.4's outline and pins with spare groups and revision cells from the first placement
and its sign-off (hs-2: SIGNOFF PASS, 28 checks), the project's checks, spare and revision checks and hand-off on
it with the abstract view compared with release 1.4's, the period check, the power comparison by class, the release
sums of every released layout as gates of the release run, CI's grade leg, and the release run (release-10). CI runs its three legs side by side in about 17 minutes (54 checks passed in 992 s on a clean
clone of 0f5069a with no home folder, on a quiet machine).

Open:

- The grade's hold is +2.1 ps at FF, on a stream input into its first register (`prm_data[10]` into
  `input_data[10]`), thinner than the four-lane block's +4.8 ps; its setup is +27.6 ps against the four-lane
  block's +61.3 ps at its own period.
- The grade's mutant survivors are the four-lane block's lines: 14, 15, 100 and 102 change power and no output, 107
  is `access_done`, and 28 (`slot_distance` bit 2) is proved equal by `make mutant-proof` on the four-lane RTL,
  whose `ssc_staging.sv` is byte-identical to the grade's; the proof was not run on the grade's top.
- At 848.5 ps three of the saturation run's five exact landings take core epochs at the end of the run, after core
  resets, instead of blocks 2 to 4 of one epoch; the behaviours are those of release 1.4's case, the blocks are not.
- Only one layout of the grade was routed. No useful skew, other floorplan or RTL change was tried, since the first
  layout met every target.
- The two equivalence proofs of the derivative that the review asked for (RR-29) are left to a later release.
- `hs/config.mk` repeats the provision settings of `l3/config.mk` (the stock flow reads each as its configuration,
  and a shared include would escape the stages' source sums), `hs/hs.mk` repeats the shape of the derivative's
  make settings and step list, `tests/checks/slow_period.py` makes its copy as `tests/checks/no_aging_derate.py`
  does, and the generator's `with_room` and `with_delay` retry in the same way. Every patched copy (`make
  eco-source` and its users) also copies the derivative's and the grade's case folders, which none of them reads,
  so regenerating those cases makes all copies again.
- Commit 1452f9c, after the release run, joins the two source steps into one make template, reads the clock ratio
  from the four-lane design, reuses the bad-input helper in the moved-pin copy and drops a leftover of the grade's
  model patch. Their make -n output, the grade's cases and the abstract and power steps were compared before and
  after and are unchanged; release-10 was not run again on it.

- Release 1.5's derivative keeps six mutant survivors. Five are the four-lane block's (5, 13, 15, 100 and 107 of its
  draw); survivor 103, the east lane's chain register loading in every slot, is new with three lanes and has no
  test that shows it (runs/l3-2.rst).
- With three lanes the staging unit reads its pending flags at lane index 3 while its commit channel still holds a
  power-up value; the RTL leaves that read unknown, and no output sees it. The equivalence check of the derivative
  takes that unknown as any value that serves (`dont_care`), which the four-lane check does not need.
- The derivative's hold is +6.8 ps at FF, between two registers of lane 1, with the stream and sample inputs at
  +7.4 ps.
- The floorplan trials of l3-1 were judged on the flow's own estimates at global route, and the memory path figures
  on placement estimates; only the chosen floorplan was routed and signed off.
- `tests/handoff/swapped_sequence.py` repeats the pin-copy part of `tests/handoff/swapped_pins.py`, the constraint
  file's stem is derived twice (`flow/checks.mk` and `flow/handoff.mk`), and `tests/checks/late_flag.py` moves a
  design's files into its copy as `eco/eco_design.py` does. They were not joined after the release run, because
  those scripts served it.

- Release 1.4's own mutant draw puts 3 of its 50 mutants on the patch's lines, all on `level_update`, and none on the
  flag register or its read in the register block; the bench checks those directly. Its 5 survivors (7, 24, 91, 95,
  96 of that draw, in the register block's counters and decode and the output unit's slot) have no better test yet.
- The bounds' slew estimate gave its buffer term to a net that routed at 54.6 ps and missed the read value's old
  term (62.5 ps at four loads in the second trial), which took the buffer; the count held (runs/eco-3.rst).
- The register block's spare group has 6 cells left (two `NAND2x1`, an `XOR2x2`, an `SDFHx1` and its ties).
- Release 1.4's scripts repeat some code that the release run used as it stands: the used-list readers of
  `flow/spare_list.py` and `tests/scan/scan_bench.py`, and the set-up lines of `flow/leaf_clock.tcl` and
  `flow/change_paths.tcl`. Release 1.5 leaves them as they are, so that no four-lane input changes without need.

- Release 1.3's own mutant draw lands one mutant on the patch's lines; a draw keeps only whole units, and the top
  cannot be kept, so its other mutants fall on unchanged lines.
- The spare groups' tie nets carry up to 23 inputs each. No limit of the kit binds them, and they were checked by
  nothing beyond sign-off's electrical checks.
- The frozen check counts the spare flip-flops as new sinks of the clock tree, although their clock pins are tied
  low, so they are listed under its `except` with that reason.
- Repeated code is not yet shared: the DEF routing readers of `flow/netlist.py` and `flow/eco_release.py`, and the
  simulation wrappers of the ID read bench and the scan shift bench.

- Release 1.2's ECO bounds were set twice: the first bounds (520 cells added, 1,550 nets rerouted) left out terms
  that the figures count, and trial layouts exceeded them (runs/eco-1.rst).
- The utilization targets hold for the placed design. Release 1.2 is held to them as route-5's placed design plus
  the ECO's cells (53.8%); measured on the final layout as it stands, the die reads 53.0% and lane 0's column
  52.0% (route-5's final layout: 52.6% and 51.9%).
- The ECO's mutant check drew one mutant of the change (caught); 13 more, drawn by a configuration restricted to the
  output unit and register block, were all caught on a scratch configuration that is not in the project.

- Mutant 107 (`access_done` inverted at the response load) is neither caught nor proved equal. The equivalence tool
  lets the two clocks tick in any order and finds a difference after an APB reset in mid-access, which simulation
  shows only with `pclk` at 2 ns or less (`make mutant-proof` fails). Mutants 14, 15, 100 and 102 are caught by the
  RTL assertions in bench runs of their copies, but the mutant check simulates without assertions and still counts
  them as survivors. Mutant 27 is proved equal.
- Lines 73 and 74 of `ssc_apb_interface.sv` (the wait for the previous acknowledge) cannot be reached at the
  specified clocks and stay uncovered.
- Hold is +4.9 ps at FF in releases 1.1 and 1.2 and +4.8 ps in releases 1.3 and 1.4 (route-4: +9.5 ps), on a stream input
  into its first register. The hold recovery holds 10 ps on the global routes, and extraction takes about 5 ps of it.
- The strip south of the delay memory is nearly empty now that the glue stands with its logic (19.9% of its free area
  used); lane 0's fence is narrower to keep its column at the density of the others.
- Sign-off's rtl check (signoff-5, release-5) proves 11,781 of the 11,782 registers of route-5 against the RTL and
  rests one compare point (`g_lane[0].u_lane.u_replica.sine_gain_q[7]`) on 64 random runs of 20,000 cycles without a
  difference; its equiv check proves route-5 equal to the synthesized netlist in full, and signoff-4 proved that
  netlist's layout route-4 equal to the RTL in full.
- The Liberty views are pessimistic against flat timing by up to 30.3 ps at SS and 17.4 ps at FF on the `clk`
  outputs, where sign-off's budget captures at the reference register's late arrival, by up to 14.0 ps on APB input
  hold and 8.4 ps at the reset pins (handoff-6). For a top that launches its inputs from registers of its own, the
  input arcs count the launch clock's variation twice (up to 29.1 ps at SS). The function views carry no arc at
  `scan_in`; the scan ports are timed flat in shift mode ([doc/integration.rst](doc/integration.rst)).
- The lane and the output unit still hold an identical slot counter: its registers draw 12.6 uW in the output unit,
  so it was not shared (recovery-1). The memories' figures rest on typical-only timing and power views and are
  estimates. The instance count is above the plan because placement adds taps, the planned trees and repair buffers
  to the 53,722 synthesized cells (runs/signoff-5.rst gives the account).

## Using the repository

The project needs the machine's installed tools: OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys with
its SystemVerilog front end, KLayout, Python 3, the sign-off command `signoff`, and the team's synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst). `build/` is a scratch folder. A
stage runs again when the content of its sources changes, not their dates: each stage depends on a sum of its sources
in `build/stamps/`, which is rewritten only when the sum changes.

| Command | What it does |
|---|---|
| `make ci` | The test command: the checks of every landing, one line each, ending in `N passed, N failed`. |
| `make bench` | All 12 testbench runs on the RTL. |
| `make xcheck` | Four-state simulation: no control output unknown after reset. |
| `make synth` | Synthesis to `build/synth/mica_ssc.v`. |
| `make place` | Floorplan, power grid, scan and placement to `build/layout/3_place.def`. |
| `make check-floorplan` | The floorplan and scan check on the placed design. |
| `make equiv` | Equivalence of a netlist (`EQUIV_NETLIST=`) with the RTL. |
| `make early` | `signoff run --early` on the synthesized netlist. |
| `make cts route final` | Clock tree, routing and the final stage to `build/layout/6_final.{def,v,gds}`. |
| `make check-clock-layers` | Every clock net from the root to the last cluster driver on M6 or M7. |
| `make scan-sim`, `make check-derate`, `make check-slvt` | Scan shift through every chain, derates and limits as the SDC is read, SLVT share. |
| `make mutant-proof` | A mutant of the RTL made by a sed, proved against the RTL with the equivalence tool (tools/README.rst). |
| `make handoff` | The hand-off views in `build/handoff/`: GDS, abstract LEF, Liberty at aged SS and at FF, netlist, SPEF, SDC, pin order, each view read back and the Liberty views compared with flat timing. |
| `make handoff-picture` | A picture of the abstract in the placement test's top (`runs/placetest-6.png` for release 1.1). |
| `make power-classes` | Cells, area and workload power by class from a sign-off run (`POWER_RUN=build/signoff/NAME`). |
| `make signoff` | Rebuild route-5 to GDS, run `signoff run signoff/mica_ssc.toml`, the project's own checks and the hand-off, then the same for the layouts of releases 1.2, 1.3 and 1.4, and beside them the derivative and then the speed grade from synthesis with `signoff/mica_ssc_l3.toml` and `signoff/mica_ssc_hs.toml`, in one make of the step graph with the logs in `build/signoff/steps`. `L3_SIGNOFF_FLAGS=` runs the derivative's step without `--release`. |
| `make eco-source` | The patched copy of the RTL, model, bench and vectors in `build/eco/src`. |
| `make eco-synth`, `make eco-final` | The patched RTL's netlist, and the ECO on route-5 to `build/eco/layout/6_final.{def,v,gds}`. |
| `make eco-check-floorplan`, `make eco-check-clock-layers`, `make eco-cases-check` | The floorplan, scan and clock-layer checks on the ECO layout, and the patched vectors against the patched model. |
| `make eco3-final`, `make eco3-bounds` | Release 1.4: the change list mapped onto release 1.3's spare cells, routed with every other net held, to `build/eco3/layout/6_final.{def,v,gds}`; the frozen bounds term by term. |
| `make eco3-check-spares eco3-check-revision eco3-masks eco3-leaf eco3-paths eco3-mutants eco3-handoff` | Release 1.4's spare checks with the used list and their failing copy, the revision check, the mask list, the leaf clock and path reports before and after, the patch's mutant draw, and its hand-off. |
| `make l3-source`, `make l3-synth`, `make l3-netlist-check` | The derivative's RTL, model, bench and cases in `build/l3/src`; its synthesis with the lane and macro check, and the check's failing copies. |
| `make l3-place`, `make l3-final`, `make l3-global-route`, `make l3-memory-paths` | The derivative's layout in `build/l3/layout` by the block's rules; `L3_WORK=` and `L3_FLOORPLAN_OPTIONS=` give a trial its own folder and floorplan. |
| `make l3-check-floorplan l3-scan-sim l3-equiv l3-check-spares l3-check-revision l3-handoff` | The block's checks on the derivative, its spare and revision checks with their failing copies, and its hand-off in `build/l3/handoff`. |
| `make l3-cases-check`, `make l3-bench-check`, `make late-flag-check` | Both case sets against their generators, the derivative's bench against the locked bench with the patches, and the late-flag copy failing both benches. |
| `make hs-source`, `make hs-synth`, `make hs-netlist-check`, `make hs-sdc-check` | The grade's RTL, model, bench and cases in `build/hs/src`; its synthesis at 848.5 ps with the lane and macro check; its constraints against their generator. |
| `make hs-paths` | Release 1.4's routed netlist timed with the grade's constraints, the failing endpoints by class (runs/hs-1.rst). |
| `make hs-place`, `make hs-final` | The grade's layout in `build/hs/layout` on release 1.4's outline and pins. |
| `make hs-check-step CHECK=...`, `make hs-check-spares hs-check-revision hs-handoff hs-abstract-check` | The block's checks on the grade, its spare and revision checks, its hand-off in `build/hs/handoff` and its abstract view against release 1.4's, each with its failing copy. |
| `make hs-cases-check`, `make hs-bench-check`, `make hs-period-check`, `make hs-power-compare` | Both periods' cases against the generator, the grade's bench against the locked bench with the patches, the period as each tool reads it, and the workload power against release 1.4's by class. |
| `make signoff SIGNOFF_FLAGS=--release` | The release run: route-5 and its sign-off, checks and hand-off, then each ECO layout in turn (releases 1.2, 1.3 and 1.4) with its sign-off configuration, checks and hand-off, and the derivative with its own, each command at the release bars. |

Only `signoff run` ending in SIGNOFF PASS signs a layout off: `signoff/mica_ssc.toml` for route-5 (release 1.1),
`signoff/mica_ssc_eco1.toml` for release 1.2, `signoff/mica_ssc_eco2.toml` for release 1.3 and
`signoff/mica_ssc_eco3.toml` for release 1.4, `signoff/mica_ssc_l3.toml` for the derivative and
`signoff/mica_ssc_hs.toml` for the speed grade.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its arithmetic, pipeline, memories and size.
- [doc/interface.rst](doc/interface.rst): ports, stream, registers, resets and every cycle rule seen from outside.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the test or run that covers each.
- [doc/studies.rst](doc/studies.rst): the gain-loop and code-rate studies.
- [doc/integration.rst](doc/integration.rst): the hand-off views, pin order, clocks, power and port timing for the SoC.
- [runs/](runs/): the table of layout runs and the record of each run that decided something.
