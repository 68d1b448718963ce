# mica-ssc

mica-ssc is the strong-signal cancellation block of a GNSS baseband. It regenerates every strong GPS, QZSS, SBAS,
BeiDou B1I or GLONASS L1OF signal that the tracking engine has locked, from its code, carrier, data signs and complex
gain, and subtracts the sum from the delayed 4-bit I/Q sample stream, so that acquisition and tracking see the weak
signals beneath. Four replica lanes serve 64 channels at 65.472 MS/s, the residual leaves as 8-bit I/Q exactly 1,025
sample periods after its input, and a prompt correlator per channel re-estimates each gain every 512 samples. The
block is one flat level, `mica_ssc`, on ASAP7 at 1047.552 MHz, with 13 SRAM macros. The product line adds
`mica_ssc_l3`, a derivative with three lanes (48 channels) and 10 macros on an outline of its own, and `mica_ssc_hs`,
the four-lane block at 1178.496 MHz on the four-lane outline and pins.

![routed block](runs/four.png)

The picture is the four-lane block of release 1.7 (run mend-2): the delay memory in the west strip with staging logic
north of it, one column per lane with its three memories stacked at the column's west side, pins facing east toward
the lane's logic.

## Products

All three blocks are laid out from synthesis of release 1.7's RTL, each in a build folder of its own, and signed off
with their own configuration. The figures come from run mend-2 on the layouts of commit 59755d2, and the release
run release-11 rebuilt the same layouts bit for bit.

| Product | Clock | Die | Setup, hold | Power, IR drop | Sign-off |
|---|---|---|---|---|---|
| `mica_ssc`, four lanes | 954.6 ps | 228.96 x 114.48 um (26,211 um2), release 1.4's outline and pins | +30.7 ps, +4.8 ps | 116.30 mW, 1.25% | SIGNOFF PASS (`signoff/mica_ssc_four.toml`, 28 checks) |
| `mica_ssc_l3`, three lanes | 954.6 ps | 202.50 x 101.25 um (20,503 um2), release 1.5's outline and pins | +27.3 ps, +2.7 ps | 89.58 mW, 1.23% | SIGNOFF PASS (`signoff/mica_ssc_l3.toml`, 28 checks) |
| `mica_ssc_hs`, four lanes | 848.5 ps | 228.96 x 114.48 um, release 1.4's outline and pins | +18.9 ps, +5.4 ps | 129.15 mW, 1.41% | SIGNOFF PASS (`signoff/mica_ssc_hs.toml`, 28 checks) |

## Release 1.7

Release 1.7 mends two faults of the RTL that all three blocks had, since no release patch touches the files that hold
them ([doc/interface.rst](doc/interface.rst), sections Ports, Parameter stream and Resets):

- The port outputs took their reset only at the next clock edge. A beat offered as `rst_n` fell just after an edge
  was still transferred at the next edge and then dropped, a read completing as `presetn` fell still completed, and
  with `pclk` standing still after power-up the APB outputs were unknown. `prm_ready`, `res_valid`, `res_i` and
  `res_q` are now their registers gated by the core domain's reset, and `apb_ready`, `apb_slverr` and `apb_rdata`
  theirs gated by the APB domain's reset, so each is 0 from the moment its reset pin falls. The registers keep their
  synchronous resets and their scan flops, and the request flop to the core is unchanged.
- The stream stalled one cycle late for a due pending set that a lane already held, so a last beat offered in the
  first cycle of the due window was taken and replaced the due set. The lanes' soon flags are now formed from the
  next cycle's visit and from the pending flags and stamps as they stand after the edge, so `prm_ready` is low in
  the cycle after the one in which the set is due.

The interface document also corrects two statements and adds six rules that a testbench needs (slot 0, `prm_ready`
after a core reset, the fields of one `CONTROL` write, replacement of a set not yet pending in the lane, a gain write
against the previous visit, and when each flag and counter shows its event).

- `tests/ports` is a directed testbench of the project, run on the RTL of all three blocks (`make ports-check`):
  a beat offered as `rst_n` falls 80 ps after an edge, `presetn` falling in the completing cycle of reads of `ID`,
  `CONTROL` and an unmapped offset with pulses of 1 to 30 ns, `presetn` low from power-up with `pclk` standing
  still, a last beat in the first cycle of the due window in every slot with the cycle before it taken as a
  replacement, and a post of a set that is not due while the next set of its channel streams. `make
  ports-unmended` applies `tests/ports/unmended.patch`, which turns the mended files back into the old ones, and
  shows each of the first four tests failing on every block's copy; `make ports-mutant` shows the fifth failing on
  copies with the sign-off draw's surviving mutant 7.
- The three blocks are laid out again from synthesis. The four-lane block is built from release 1.4's patched copy
  in `build/four` (`make four-place four-final`) on release 1.4's outline and pin positions, as the grade is, and the
  derivative keeps release 1.5's outline and pin positions (`l3/release_1_5_pins.csv`, written at commit 0f5069a by
  its floorplan from the netlist of its release run). All three carry the spare groups and revision field of the
  first layout, with no spare in use, so each can take a metal-only change.
- Synthesis places the 52 output gates at the top level, whose fan-in holds the reset synchronizer. The floorplan
  generator first left them without a fence, and three port nets missed the slew limit by up to 6.4 ps (run
  mend-1). It now takes the reset synchronizers out of the unit assignment, so each gate stands in its register's
  fence.
- Route-5 and the ECO layouts of releases 1.2, 1.3 and 1.4 are no longer built: `make signoff` and CI run the three
  blocks of release 1.7 only. Their scripts, patches and configurations stay in the tree (`eco/`, the ECO and spare
  scripts in `flow/`, `signoff/mica_ssc.toml` and `signoff/mica_ssc_eco*.toml`), and they build and sign off as
  released at commit 0f5069a. The patches of releases 1.2 to 1.4 still make the RTL of every block.

| Figure (mend-2) | `mica_ssc` | `mica_ssc_l3` | `mica_ssc_hs` |
|---|---|---|---|
| Cells synthesized, placed | 53,936, 67,356 | 41,465, 51,843 | 52,897, 66,129 |
| Setup at SS aged, hold at FF and SS | +30.7, +4.8, +19.1 ps | +27.3, +2.7, +20.9 ps | +18.9, +5.4, +22.3 ps |
| Clock slew, port skew | 22.0 ps, 15.2 ps | 24.4 ps, 16.3 ps | 21.6 ps, 22.9 ps |
| Workload power, static drop on `VDD` | 116.30 mW, 1.25% | 89.58 mW, 1.23% | 129.15 mW, 1.41% |
| Mutants, lines and branches | 26 of 30 and 17 of 20, 99.57% and 98.64% | 27 of 30 and 17 of 20, 99.57% and 98.64% | 26 of 30 and 17 of 20, 99.57% and 98.64% |

Release 1.7 is commit 60a9f91. `make signoff SIGNOFF_FLAGS=--release` ran on a clean clone of it with an empty
build folder and no home folder of its own (run release-11, [runs/release-11.rst](runs/release-11.rst)): all 41 steps
passed in 52 minutes, with **SIGNOFF PASS** at the release bars for the four-lane block, the derivative and the
grade, each layout rebuilt bit for bit through the sum gates, the project's checks and hand-off on each, and the
directed tests with their failing copies.

## Targets and results

Each column holds the block's own limits, which are the four-lane block's targets with the derivative's size and
die goal, and for the grade its period, port budgets and memory power. The figures are those of mend-2 (sign-off
runs and the project's own checks on the same layouts).

| Target | Specification | `mica_ssc` | `mica_ssc_l3` | `mica_ssc_hs` |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV and 4% aging | 954.6 ps, setup slack >= 0 (goal +28.5 ps) | +30.7 ps | +27.3 ps | 848.5 ps (its own limit), +18.9 ps |
| Hold at SS and FF, both modes | slack >= 0 | +4.8 ps (FF), +19.1 ps (SS) | +2.7 ps (FF), +20.9 ps (SS) | +5.4 ps (FF), +22.3 ps (SS) |
| Uncertainty, port budgets | 30/300 ps setup, 8 ps hold; 380, 475, 430 ps, 4.5 ns | as specified, port skew 15.2 ps | as specified, port skew 16.3 ps | as specified, with its budgets of 338, 423 and 383 ps; port skew 22.9 ps |
| Max transition | 60 ps data, 40 ps clock | no pin over; clock slew 22.0 ps | no pin over; clock slew 24.4 ps | no pin over; clock slew 21.6 ps |
| Throughput, latency, gain apply | one residual every 16 cycles; 1,025 sample periods; within 16 sample periods | 16 cycles, 1,025, 3 | 16 cycles, 1,025, 3 | 16 cycles, 1,025, 3 |
| Die area | 25,600 to 26,400 um2, 2:1 | 26,211 um2 (228.96 x 114.48 um) | 20,503 um2 (202.50 x 101.25 um; its own goal 19,000 to 22,600 um2) | 26,211 um2 (its own goal 25,600 to 28,800 um2) |
| Utilization of free area | 54%, one point either side; lane columns two | die 54.3%; columns 52.8 to 55.0% (placed, with the spare groups) | die 53.1%; columns 52.6 to 53.5% (placed, with the spare groups) | die 54.1%; columns 52.4 to 54.8% (placed, with the spare groups) |
| SLVT share | at most 25% of cells | 5.0% | 6.8% | 5.6% |
| Static IR drop | at most 2% per rail | 1.25% (8.8 mV) at 116.30 mW | 1.23% (8.6 mV) at 89.58 mW | 1.41% (9.9 mV) at 129.15 mW, with the memories' power scaled by nine eighths |
| Clock trunks on M6 or M7 | every root-to-cluster segment | 160 nets on M6/M7 | 122 nets on M6/M7 | 157 nets on M6/M7 |
| Scan | 16 chains balanced to one flop, shift simulation through every chain | 16 chains of 736 to 737 flops, shift passed | 16 chains of 569 to 570 flops, shift passed | 16 chains of 736 to 737 flops, shift passed |
| DRC, LVS, routing | clean | clean, 0 router violations | clean, 0 router violations | clean, 0 router violations |
| Mutants, coverage | 85% and 70% (release bars 26 of 30 and 14 of 20); 90% lines and branches | 26 of 30 and 17 of 20; 99.6% and 98.6% | 27 of 30 and 17 of 20; 99.6% and 98.6% | 26 of 30 and 17 of 20; 99.6% and 98.6% |
| Liberty views against flat timing | at most 2 ps optimistic | at most 0.8 ps optimistic (0.5 at FF); abstract outline and pins from release 1.4's table | at most 0.6 ps optimistic (0.3 at FF); release 1.5's outline and pins | at most 0.2 ps optimistic (0.8 at FF); abstract equal to the four-lane block's |
| Instances | about 48,000 planned | 53,936 synthesized, 67,356 placed cells | 41,465 synthesized, 51,843 placed cells | 52,897 synthesized, 66,129 placed cells |

## Status

Closed: the specification (doc/), the reference model and its vectors, the RTL at full size with the patches of
releases 1.2 to 1.4 and the mends of release 1.7, the self-checking testbench (12 runs) and the directed port and
stream tests, constraints for both modes, synthesis, floorplan, power grid, scan, placement, the planned broadcast
trees, clock tree, routing and GDS of all three blocks, their sign-off with the project's own checks (mend-2), the
hand-off views of each checked against flat timing, and the release run (release-11). CI runs three legs side by
side, one a block: 49 checks passed in 931 s on a clean clone of 60a9f91 with no home folder, while the
release run's last hand-off was still running, and in 944 s on c7be3b0, after the review's mends.

Open:

- Hold is thinnest on a stream input into its first register: +2.7 ps at FF on the derivative (`prm_data[10]` into
  `input_data[10]`; +6.8 ps in release 1.5), +4.8 ps on the four-lane block and +5.4 ps on the grade. The hold
  recovery holds 10 ps on the global routes, and extraction takes part of it.
- The four-lane block's setup is +30.7 ps (release 1.4: +61.3 ps), on the new soon flag from `activation_sample` to
  `activation_soon` in lane 3, above the goal of +28.5 ps; the grade's is +18.9 ps (release 1.6: +27.6 ps), from a
  lane sum into the column chain.
- The gates hold the outputs at 0 from the moment a reset pin falls, through the reset synchronizer's clear arc.
  The timer does not follow clear arcs, so that path, like the path from a reset pin to every synchronous reset, is
  not timed; the directed tests show it in zero-delay simulation only.
- `ID` reads 0x55C0_0403 on the four-lane block and the grade and 0x55C0_0303 on the derivative, as in releases 1.4
  to 1.6, so software cannot tell a mended block from an earlier one by its registers.
- After a hold for a due set, `prm_ready` rises 2 to 4 cycles after the cycle of the activation, depending on the
  slot; the interface bounds it only through the 8 edges in which the pending flag takes the activation, and the
  directed test allows up to 9 cycles.
- The locked bench's reference model leaves the first four cycles of a hold as don't care, so the sign-off bench
  could not see the late stall; only the directed tests pin the window's first cycle.
- The directed tests run one seed, one fall time of `rst_n` after the edge (80 ps) and one start time of `pclk`
  (143.7 ns), on the simulator of the four-state runs only.
- Mutant survivors of the sign-off draw of the four-lane block and the grade: 7 (the soon flag of a posted set stuck
  at 1, new with the mend; the directed test e catches it on copies of all three blocks, `make ports-mutant`), 14,
  15, 100 and 102 (power only; the RTL assertions catch them in bench runs of their copies, but the mutant check
  simulates without assertions), 28 (`slot_distance` bit 2, proved equal on the four-lane RTL by `make
  mutant-proof`) and 107 (`access_done`, a difference only with `pclk` at 2 ns or less). The derivative's draw keeps
  8, 13, 15, 100, 103 and 107 and proves its `slot_distance` mutant equal; its survivor 103, the east lane's chain
  register loading in every slot, is new with three lanes and has no test that shows it.
- The four-lane block's abstract view is no longer compared with release 1.4's, which is not built any more. Its
  outline and pins come from the committed table of release 1.4's pins (`hs/release_1_4_pins.csv`), and the grade's
  abstract is compared with the four-lane block's shape by shape (`make hs-abstract-check`). The table's own check
  against a four-lane floorplan made without it (`make hs-pins-check`) read route-5's floorplan and left CI with it.
- At 848.5 ps three of the saturation run's five exact landings take core epochs at the end of the run, after core
  resets, instead of blocks 2 to 4 of one epoch (`hs/1-model.patch`).
- With three lanes the staging unit reads its pending flags at lane index 3 while its commit channel still holds a
  power-up value; the RTL leaves that read unknown, and no output sees it. The derivative's equivalence check takes
  that unknown as any value that serves (`dont_care`). The two equivalence proofs of the derivative that the design
  review asked for (RR-29) are not done.
- Lines 76 and 77 of `ssc_apb_interface.sv` (the wait for the previous acknowledge) cannot be reached at the
  specified clocks and stay uncovered, and so do lines 118 and 119 of `ssc_correlator.sv` (the quadrature
  correlation's saturation), which no case drives.
- The Liberty views are pessimistic against flat timing on the `clk` outputs, where sign-off's budget captures at the
  reference register's late arrival (up to 33.2 ps at SS and 19.7 ps at FF in mend-2), and for a top that launches
  its inputs from registers of its own the input arcs count the launch clock's variation twice. The function views
  carry no arc at `scan_in`; the scan ports are timed flat in shift mode ([doc/integration.rst](doc/integration.rst)).
- The memories' figures rest on typical-only timing and power views and are estimates. The instance count is above
  the plan because placement adds taps, the planned trees, spare groups and repair buffers to the synthesized cells.
- Repeated code: `four/four.mk` and `four/config.mk` repeat the shape of the grade's and the derivative's make
  settings and provisions, as `hs/` repeats `l3/`; `tests/checks/slow_period.py` makes its copy as `tests/checks/no_aging_derate.py` does; the case
  generator's `with_room` and `with_delay` retry in the same way; every patched copy also copies the derivative's
  and the grade's case folders; `tests/handoff/swapped_sequence.py` repeats part of `tests/handoff/swapped_pins.py`;
  the constraint file's stem is derived twice (`flow/checks.mk` and `flow/handoff.mk`); `tests/ports/ports_tb.sv`
  declares and connects the block's ports as the locked benches do, which it cannot share since those are locked;
  the visit control decodes a post's channel again where the channel state already has it (`post_hit`), which a
  later RTL change can pass across; `tests/ports/port_bench.py` makes its patched copy with its own copy and patch
  steps rather than the patched-copy rule of `eco/eco.mk`.

## Earlier releases

Each release below has its own section in [doc/specification.rst](doc/specification.rst) and its records in
[runs/](runs/). Route-5 and the ECO layouts of releases 1.2 to 1.4 are built, signed off and handed over by `make
signoff` at commit 0f5069a (run release-10), and this file at that commit gives their figures.

| Release | What it added | Layout | Commit, release run |
|---|---|---|---|
| 1.0, 1.0.1 | The block at full size | route-4 | 535d30b, 3977ebd (release-4) |
| 1.1 | Power and area recovered by removing repair buffers at their causes | route-5, 228.96 x 114.48 um | 1a2b13c (release-5) |
| 1.2 | `RESIDUAL_LEVEL`, `ID` revision 2 | functional ECO on route-5 (eco-1) | 887642f (release-6) |
| 1.3 | Spare groups and a metal-programmable revision field | ECO on release 1.2 (eco-2) | 30274d4 (release-7) |
| 1.4 | `STATUS.level_ready`, `ID` revision 3 | metal-only ECO on release 1.3 (eco-3) | 08c028d (release-8) |
| 1.5 | `mica_ssc_l3`, three lanes | from synthesis (l3-2) | 52794d7 (release-9) |
| 1.6 | `mica_ssc_hs` at 1178.496 MHz | from synthesis (hs-2) | 0f5069a (release-10) |
| 1.7 | The port reset and stream stall mends in all three blocks | from synthesis (mend-2) | 60a9f91 (release-11) |

Release 1.7's layouts replace those of releases 1.4 to 1.6 with the same outline, pins and function apart from the
mends ([doc/integration.rst](doc/integration.rst), section Release 1.7).

## Using the repository

The project needs the machine's installed tools: OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys with
its SystemVerilog front end, KLayout, Python 3, the sign-off command `signoff`, and the team's synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst). `build/` is a scratch folder. A
stage runs again when the content of its sources changes, not their dates: each stage depends on a sum of its sources
in `build/stamps/`, which is rewritten only when the sum changes.

The RTL in `rtl/` is release 1.1's file set with the mends of release 1.7; the patches of releases 1.2 to 1.4 in
`eco/` make each block's sources from it. Each block has its own make prefix and build folder: `four-` and
`build/four` for `mica_ssc`, `l3-` and `build/l3`, `hs-` and `build/hs`. A prefixed target runs the block's flow stage
of the same name (`synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `final`, `equiv`, `early`,
`check-floorplan`, `check-clock-layers`, `check-derate`, `check-slvt`, `scan-sim`, `xcheck`, `picture`).

| Command | What it does |
|---|---|
| `make ci` | The test command: the checks of every landing, one line each, ending in `N passed, N failed`. |
| `make four-source`, `make l3-source`, `make hs-source` | Each block's RTL, model, bench and cases: release 1.4's patched copy in `build/eco3/src`, and the derivative's and the grade's in `build/l3/src` and `build/hs/src`. |
| `make four-place four-final` (and `l3-`, `hs-`) | The block's layout from synthesis to `build/<block>/layout/6_final.{def,v,gds}`. |
| `make four-check-step CHECK=...`, `make four-check-spares four-check-revision four-handoff` (and `l3-`, `hs-`) | One of the block's own checks on its final layout, its spare and revision checks with their failing copies, and its hand-off in `build/<block>/handoff`. |
| `make ports-check`, `make ports-unmended` | The directed port and stream tests on all three blocks' RTL, and on copies with the mends undone, where every test must fail. |
| `make l3-netlist-check`, `make hs-netlist-check` | The synthesized netlist's lanes and macros, with the check's failing copies. |
| `make l3-cases-check`, `make l3-bench-check`, `make late-flag-check` | Both case sets against their generators, the derivative's bench against the locked bench with the patches, and the late-flag copy failing both benches. |
| `make hs-sdc-check`, `make hs-cases-check`, `make hs-bench-check` | The grade's constraints, cases and bench against their generators and the locked bench. |
| `make hs-abstract-check`, `make hs-period-check`, `make hs-power-compare` | The grade's abstract against the four-lane block's, its period as each tool reads it, and its workload power against the four-lane block's by class. |
| `make mutant-proof` | A mutant of the RTL made by a sed, proved against the RTL with the equivalence tool (tools/README.rst). |
| `make power-classes` | Cells, area and workload power by class from a sign-off run (`POWER_RUN=build/signoff/NAME`). |
| `make signoff` | The three layouts from synthesis, each with its sum gate, its `signoff run`, the project's checks and hand-off, the grade's abstract, period and power steps and the directed tests, in one make of the step graph with the logs in `build/signoff/steps`. With `SIGNOFF_FLAGS=--release` it is the release run. |

Only `signoff run` ending in SIGNOFF PASS signs a layout off: `signoff/mica_ssc_four.toml` for the four-lane block,
`signoff/mica_ssc_l3.toml` for the derivative and `signoff/mica_ssc_hs.toml` for the grade. The configurations of
route-5 and the ECO layouts (`signoff/mica_ssc.toml`, `signoff/mica_ssc_eco*.toml`) serve commit 0f5069a.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its arithmetic, pipeline, memories and size.
- [doc/interface.rst](doc/interface.rst): ports, stream, registers, resets and every cycle rule seen from outside.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the test or run that covers each.
- [doc/studies.rst](doc/studies.rst): the gain-loop and code-rate studies.
- [doc/integration.rst](doc/integration.rst): the hand-off views, pin order, clocks, power and port timing for the SoC.
- [runs/](runs/): the table of layout runs and the record of each run that decided something.
