release-4: release 1.0.1, make signoff from a clean clone at the release bars
============================================================================

``make signoff THREADS=4 SIGNOFF_RUN="signoff run signoff/mica_ssc.toml -j 6 --release"`` ran once in a fresh
clone of commit 3977ebd, with an empty build folder and no home folder: rebuild to GDS, the sign-off command at the
release bars, the project's own checks with the layout held as built, and ``make handoff`` with the corrected
Liberty views and their comparison with flat timing. It took 51 minutes on the build machine and passed every step:

::

   final                PASS    218 s  build/signoff/steps/final.log
   signoff-run          PASS   1477 s  build/signoff/steps/signoff-run.log
   SIGNOFF PASS mica_ssc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   check-floorplan      PASS     25 s  build/signoff/steps/check-floorplan.log
   check-clock-layers   PASS     48 s  build/signoff/steps/check-clock-layers.log
   check-derate         PASS     58 s  build/signoff/steps/check-derate.log
   check-slvt           PASS      4 s  build/signoff/steps/check-slvt.log
   scan-sim             PASS      6 s  build/signoff/steps/scan-sim.log
   xcheck               PASS      2 s  build/signoff/steps/xcheck.log
   handoff              PASS    997 s  build/signoff/steps/handoff.log
   signoff: 9 passed, 0 failed

The report of the sign-off step says ``"release": true``, with no check left unrun. Lock is not applicable because a
clone outside the project's workplace has no locked copy to compare with. The record check passed on all 19 of its
figures against ``runs/signoff.csv``.

The build was the same bit for bit as route-4: the synthesized netlist (md5 e09b2489...), the placed DEF
(99d00ed0...) and the final DEF (26a472f4...) have the checksums of the build that signoff-4 judged and release-3
rebuilt. The report's figures are those of signoff-4: setup +28.5 ps at SS, hold +9.5 ps at FF, die 27,589 um2,
119.2 mW, IR drop 1.23%, gain apply in 3 sample periods.

The hand-off step wrote the same views as handoff-5, byte for byte: both delivered Liberty views, the writer's own
views (equal to release 1.0's), the abstract LEF, the four comparison tables and the manifest. Its comparison lines,
SS first:

::

   PASS: no judged port group is more than 2 ps optimistic; pessimism over 15 ps is shown in brackets
   PASS: no judged port group is more than 2 ps optimistic; pessimism over 15 ps is shown in brackets
   handoff: the writer's view without the terms fails the port comparison, as it should
   handoff: the writer's view without the terms fails the port comparison, as it should

The project's own checks on the release build:

::

   ok   die: 11926 um2 of cells in 22073 um2 free, 54.0% (target 54 +- 1)
   188 clock nets from the roots (clk, pclk) to the last cluster drivers; wires on M6/M7 apart from pin access within 0.5 um (farthest access shape 0.312 um from its pin)
   clock_trunk_on_m4: the check failed on clock_root_out with its M7 segment on M4, as it should
   threshold voltage: LVT 9.9%, RVT 86.4%, SLVT 3.8%
   SCAN PASS: 16 chains, 48084 bits checked, seed 1, resets released
   SCAN PASS: 16 chains, 48084 bits checked, seed 2, resets asserted
   seed 1: XCHECK PASS: 17977 clk cycles and 98 residuals without unknown outputs

Nothing is on a pending list. What stays open is written in the README.
