# mica-ssc

mica-ssc is the strong-signal cancellation block of a GNSS baseband. It regenerates every strong GPS, QZSS, SBAS,
BeiDou B1I or GLONASS L1OF signal that the tracking engine has locked, from its code, carrier, data signs and complex
gain, and subtracts the sum from the delayed 4-bit I/Q sample stream, so that acquisition and tracking see the weak
signals beneath. Four replica lanes serve 64 channels at 65.472 MS/s, the residual leaves as 8-bit I/Q exactly 1,025
sample periods after its input, and a prompt correlator per channel re-estimates each gain every 512 samples. The
block is one flat level, `mica_ssc`, on ASAP7 at 1047.552 MHz, with 13 SRAM macros.

![routed block](runs/routed.png)

The picture is the layout of release 1.1, route-5: the delay memory in the west strip with staging logic north of it,
one column per lane with its three memories stacked at the column's west side, pins facing east toward the lane's
logic.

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

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV and 4% aging | 954.6 ps, setup slack >= 0 | +62.2 ps (func, SS) | release-5, signoff-5 |
| Hold at SS and FF, both modes | slack >= 0 | +4.9 ps (FF), +21.3 ps (SS) | release-5, signoff-5 |
| Uncertainty, port budgets | 30/300 ps setup, 8 ps hold; 380, 475, 430 ps, 4.5 ns | as specified, port skew 17.0 ps | release-5, signoff-5 (sdc, clocks) |
| Max transition | 60 ps data, 40 ps clock | no pin over (53.4 ps worst); clock pins 25.7 ps at TT | release-5, signoff-5 |
| Throughput | one residual every 16 cycles | 16 cycles | release-5, signoff-5, bench `workload` |
| Latency | 1,025 sample periods | 1,025 | release-5, signoff-5, bench `impulse` |
| Gain apply | within 16 sample periods of the next block's start | 3 sample periods | release-5, signoff-5, bench `workload` |
| Die area | 21,000 to 27,880 um2, 2:1 | 26,211 um2 (228.96 x 114.48 um) | release-5, signoff-5 |
| Utilization of free area | 54%, one point either side; lane columns two | die 53.4%; lane columns 52.7 to 53.8% placed | release-5, signoff-5, `make check-floorplan` |
| SLVT share | at most 25% of cells | 8.4% of the routed netlist | release-5, signoff-5, `make check-slvt` |
| Static IR drop | at most 2% per rail | 1.25% (8.8 mV) at 116.0 mW | release-5, signoff-5 |
| Clock trunks on M6 or M7 | every root-to-cluster segment | 158 nets, all on M6/M7 apart from pin access | release-5, signoff-5, `make check-clock-layers` |
| DRC, LVS, routing | clean | clean, 0 router violations | release-5, signoff-5 |
| Mutants, coverage | 85% and 70%; 90% lines and branches | 90% and 85%; 99.5% and 98.5% | release-5, signoff-5 |
| Liberty views against flat timing | hand-off acceptance: at most 2 ps optimistic, pessimism over 15 ps explained | at most 1.0 ps optimistic; `clk` outputs 30.3 ps (SS) and 17.4 ps (FF) pessimistic, the reference register's spread | handoff-6 |
| Instances | about 48,000 planned | 53,722 synthesized, 68,765 placed, 70,995 routed cells | release-5, signoff-5 |

## Status

Closed: the specification (doc/), the reference model and its vectors, the RTL at full size (its logic frozen at
7d95540 after the second review's cases RV-4 to RV-6, with assertions added in 0e2d5e4), the self-checking testbench
(12 runs, with the directed cases of both reviews and the outcomes RV-7 to RV-10), constraints for both modes,
synthesis, the floorplan at the recovered outline, power grid, scan, placement, the planned broadcast trees, clock
tree, routing, GDS, the whole sign-off with the project's own checks (signoff-5), every recovery goal of release 1.1,
the hand-off views checked against flat timing (handoff-6) and the release run (release-5).

Open:

- Mutant 107 (`access_done` inverted at the response load) is neither caught nor proved equal. The equivalence tool
  lets the two clocks tick in any order and finds a difference after an APB reset in mid-access, which simulation
  shows only with `pclk` at 2 ns or less (`make mutant-proof` fails). Mutants 14, 15, 100 and 102 are caught by the
  RTL assertions in bench runs of their copies, but the mutant check simulates without assertions and still counts
  them as survivors. Mutant 27 is proved equal.
- Lines 73 and 74 of `ssc_apb_interface.sv` (the wait for the previous acknowledge) cannot be reached at the
  specified clocks and stay uncovered.
- Hold is +4.9 ps at FF (route-4: +9.5 ps), on a stream input into its first register. The hold recovery holds 10 ps
  on the global routes, and extraction takes about 5 ps of it.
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
| `make signoff` | Rebuild to GDS, run `signoff run signoff/mica_ssc.toml`, the project's own checks and the hand-off. |
| `make signoff SIGNOFF_RUN="signoff run signoff/mica_ssc.toml --release"` | The same with the release bars, as runs release-3 to release-5 ran it. |

Only `signoff run signoff/mica_ssc.toml` ending in SIGNOFF PASS signs the block off.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its arithmetic, pipeline, memories and size.
- [doc/interface.rst](doc/interface.rst): ports, stream, registers, resets and every cycle rule seen from outside.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the test or run that covers each.
- [doc/studies.rst](doc/studies.rst): the gain-loop and code-rate studies.
- [doc/integration.rst](doc/integration.rst): the hand-off views, pin order, clocks, power and port timing for the SoC.
- [runs/](runs/): the table of layout runs and the record of each run that decided something.
