# mica-ssc

mica-ssc is the strong-signal cancellation block of a GNSS baseband. It regenerates every strong GPS, QZSS, SBAS,
BeiDou B1I or GLONASS L1OF signal that the tracking engine has locked, from its code, carrier, data signs and complex
gain, and subtracts the sum from the delayed 4-bit I/Q sample stream, so that acquisition and tracking see the weak
signals beneath. Four replica lanes serve 64 channels at 65.472 MS/s, the residual leaves as 8-bit I/Q exactly 1,025
sample periods after its input, and a prompt correlator per channel re-estimates each gain every 512 samples. The
block is one flat level, `mica_ssc`, on ASAP7 at 1047.552 MHz, with 13 SRAM macros.

![routed block](runs/routed.png)

The picture is the released layout, route-4: the delay memory in the west strip with staging logic north of it, one
column per lane with its three memories stacked at the column's west side, pins facing east toward the lane's logic.

## Release 1.0.1

Release 1.0.1 is commit 3977ebd. It changes the hand-off alone: the layout, the RTL and every sign-off figure are
those of release 1.0. The Liberty views of release 1.0 were optimistic against flat timing by up to 31 ps at the
stream and sample inputs and by 125 to 159 ps at the reset pins, more than the block's own setup margin, because the
model writer's arcs leave out three terms that sign-off counts: the budget's reference register launches inputs at
its late arrival for setup and early arrival for hold, the clock-to-output arcs carry no derates, and the reset
bounds, which ignore clock latency, lose the capture insertion. `make handoff` now measures the terms on the flat
netlist and adds them, and it fails when a port group of either view is more than 2 ps optimistic; release 1.0's
views fail it (record handoff-5, [runs/handoff-5.rst](runs/handoff-5.rst)). `make signoff` ran on a clean clone of
the release commit with an empty build folder and no home folder, its sign-off step being
`signoff run signoff/mica_ssc.toml --release` (run release-4, [runs/release-4.rst](runs/release-4.rst)).
It rebuilt route-4 bit for bit and passed every step in 51 minutes: **SIGNOFF PASS** at the release bars, the
project's own checks and the hand-off, whose views equal those of handoff-5 byte for byte. The figures below come
from that run and equal those of signoff-4, the whole sign-off of the same layout. The later commits change
documents and records, add the hand-off picture target (160bb0b), and tidy two hand-off scripts (1f97051) with the
views, their term summaries and the comparison's constraints coming out byte-equal.

Release 1.0 is commit 535d30b (run release-3); its views are superseded.

The requirements' exit criteria and the runs that show them:

| Exit criterion | Shown by |
|---|---|
| All targets met in one run of the routed block with the aging derate | release-4: `signoff run signoff/mica_ssc.toml --release`, SIGNOFF PASS (and signoff-4, the same figures) |
| A script on the routed database shows every clock trunk segment on M6 or M7 apart from pin access | release-4: `make check-clock-layers`, 188 nets from the roots to the last cluster drivers, and its bad copy with a trunk segment on M4 failing |
| GDS, abstract LEF, Liberty at aged SS and at FF, constraints, grade-change script and pin order handed over, placeable without edits | release-4: `make handoff`, every view read back, the abstract placed and routed to its 213 pins in a test top, and each Liberty view at most 1.3 ps optimistic against flat timing (record handoff-5, [doc/integration.rst](doc/integration.rst)) |

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV and 4% aging | 954.6 ps, setup slack >= 0 | +28.5 ps (func, SS) | release-4, signoff-4 |
| Hold at SS and FF, both modes | slack >= 0 | +9.5 ps (FF), +26.6 ps (SS) | release-4, signoff-4 |
| Uncertainty, port budgets | 30/300 ps setup, 8 ps hold; 380, 475, 430 ps, 4.5 ns | as specified, port skew 15.8 ps | signoff-4 (sdc, clocks) |
| Max transition | 60 ps data, 40 ps clock | no pin over (53.2 ps worst); clock pins 22.4 ps at TT | signoff-4 |
| Throughput | one residual every 16 cycles | 16 cycles | release-4, bench `workload` |
| Latency | 1,025 sample periods | 1,025 | release-4, bench `impulse` |
| Gain apply | within 16 sample periods of the next block's start | 3 sample periods | release-4, bench `workload` |
| Die area | 27,050 to 27,880 um2, 2:1 | 27,589 um2 (234.90 x 117.45 um) | release-4 |
| Utilization of free area | 54%, one point either side | die 54.0%; lane columns 52.7 to 55.8% placed | release-4, `make check-floorplan` |
| SLVT share | at most 25% of cells | 3.8% of the routed netlist | release-4, `make check-slvt` |
| Static IR drop | at most 2% per rail | 1.23% (8.6 mV) at 119.2 mW | release-4, signoff-4 |
| Clock trunks on M6 or M7 | every root-to-cluster segment | 188 nets, all on M6/M7 apart from pin access | release-4, `make check-clock-layers` |
| DRC, LVS, routing | clean | clean, 0 router violations | release-4, signoff-4 |
| Mutants, coverage | 85% and 70%; 90% lines and branches | 90% and 85%; 99.5% and 98.5% | release-4, signoff-4 |
| Liberty views against flat timing | hand-off acceptance: at most 2 ps optimistic, pessimism over 15 ps explained | at most 1.3 ps optimistic; `clk` outputs 30.0 ps (SS) and 17.9 ps (FF) pessimistic, the reference register's spread | release-4, handoff-5 |
| Instances | about 48,000 planned | 53,722 synthesized, 79,387 placed, 86,416 routed cells | signoff-4 |

## Status

Closed: the specification (doc/), the reference model and its vectors, the RTL at full size (its logic frozen at
7d95540 after the second review's cases RV-4 to RV-6, with assertions added in 0e2d5e4), the self-checking testbench
(12 runs, with the directed cases of both reviews and the outcomes RV-7 to RV-10), constraints for both modes,
synthesis, the floorplan at the locked outline, power grid, scan, placement, clock tree, routing, GDS, the whole
sign-off with the project's own checks (signoff-4), the hand-off views corrected against flat timing (handoff-5) and
the release run (release-4).

Open:

- Mutant 107 (`access_done` inverted at the response load) is neither caught nor proved equal. The equivalence tool
  lets the two clocks tick in any order and finds a difference after an APB reset in mid-access, which simulation
  shows only with `pclk` at 2 ns or less (`make mutant-proof` fails). Mutants 14, 15, 100 and 102 are caught by the
  RTL assertions in bench runs of their copies, but the mutant check simulates without assertions and still counts
  them as survivors. Mutant 27 is proved equal.
- Lines 73 and 74 of `ssc_apb_interface.sv` (the wait for the previous acknowledge) cannot be reached at the
  specified clocks and stay uncovered.
- Setup margin fell from 45.6 ps (route-3) to 28.5 ps at the smaller outline. Hold is +9.5 ps at FF, on the sample
  input port.
- The Liberty views are pessimistic against flat timing by 30.0 ps at SS and 17.9 ps at FF on the `clk` outputs,
  where sign-off's budget captures at the reference register's late arrival, and by up to 13.2 ps on APB input hold
  and 8.7 ps at the reset pins. For a top that launches its inputs from registers of its own, the input arcs count the
  launch clock's variation twice (up to 29.4 ps at SS). The function views carry no arc at `scan_in`; the scan ports
  are timed flat in shift mode ([doc/integration.rst](doc/integration.rst)).
- Slew repair buffers the broadcasts that cross all four lane columns (about 7,900 repeaters on nets of 50 um or more
  at placement); repair counting those nets on the upper layers was not tried.
- The lane and the output unit still hold an identical slot counter. The memories' figures rest on typical-only timing
  and power views and are estimates. The instance count is above the plan because placement adds taps, scan
  conversion and repair buffers to the 53,722 synthesized cells (runs/signoff-4.rst gives the account).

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
| `make handoff-picture` | A picture of the abstract in the placement test's top (`runs/placetest.png`). |
| `make signoff` | Rebuild to GDS, run `signoff run signoff/mica_ssc.toml`, the project's own checks and the hand-off. |
| `make signoff SIGNOFF_RUN="signoff run signoff/mica_ssc.toml --release"` | The same with the release bars, as runs release-3 and release-4 ran it. |

Only `signoff run signoff/mica_ssc.toml` ending in SIGNOFF PASS signs the block off.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its arithmetic, pipeline, memories and size.
- [doc/interface.rst](doc/interface.rst): ports, stream, registers, resets and every cycle rule seen from outside.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the test or run that covers each.
- [doc/studies.rst](doc/studies.rst): the gain-loop and code-rate studies.
- [doc/integration.rst](doc/integration.rst): the hand-off views, pin order, clocks, power and port timing for the SoC.
- [runs/](runs/): the table of layout runs and the record of each run that decided something.
