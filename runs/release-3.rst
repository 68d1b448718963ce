release-3: release 1.0, make signoff from a clean clone at the release bars
==========================================================================

``make signoff THREADS=4 SIGNOFF_RUN="signoff run signoff/mica_ssc.toml -j 6 --release"`` ran once in a fresh
clone of commit 535d30b, with an empty build folder and no home folder: rebuild to GDS, the sign-off command at the
release bars, the project's own checks with the layout held as built, and ``make handoff``. It took 43 minutes on
the build machine and passed every step:

::

   final                PASS    208 s  build/signoff/steps/final.log
   signoff-run          PASS   1563 s  build/signoff/steps/signoff-run.log
   SIGNOFF PASS mica_ssc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   check-floorplan      PASS     17 s  build/signoff/steps/check-floorplan.log
   check-clock-layers   PASS     45 s  build/signoff/steps/check-clock-layers.log
   check-derate         PASS     40 s  build/signoff/steps/check-derate.log
   check-slvt           PASS      2 s  build/signoff/steps/check-slvt.log
   scan-sim             PASS      3 s  build/signoff/steps/scan-sim.log
   xcheck               PASS      1 s  build/signoff/steps/xcheck.log
   handoff              PASS    741 s  build/signoff/steps/handoff.log
   signoff: 9 passed, 0 failed

The report of the sign-off step says ``"release": true``, with no check left unrun. Lock is not applicable because a
clone outside the project's workplace has no locked copy to compare with. The record check passed on all 19 of its
figures against ``runs/signoff.csv``, which signoff-4 wrote.

The build was the same bit for bit as route-4: the synthesized netlist, the placed DEF and the final DEF have the
checksums of the build that signoff-4 judged (``6_final.def`` md5 26a472f4...). The figures are therefore those of
signoff-4: setup +28.5 ps at SS, hold +9.5 ps at FF, die 27,589 um2, 119.2 mW, gain apply in 3 sample periods. The
hand-off's manifest equals that of handoff-4 apart from the folder names, and so do the LEF and both Liberty views.
The GDS differs from handoff-4's copy in its checksum only, with the same size and cells.

The project's own checks on the release build:

::

   ok   die: 11926 um2 of cells in 22073 um2 free, 54.0% (target 54 +- 1)
   188 clock nets from the roots (clk, pclk) to the last cluster drivers; wires on M6/M7 apart from pin access within 0.5 um (farthest access shape 0.312 um from its pin)
   clock_trunk_on_m4: the check failed on clock_root_out with its M7 segment on M4, as it should
   threshold voltage: LVT 9.9%, RVT 86.4%, SLVT 3.8%
   SCAN PASS: 16 chains, 48084 bits checked, seed 1, resets released
   SCAN PASS: 16 chains, 48084 bits checked, seed 2, resets asserted
   seed 1: XCHECK PASS: 17977 clk cycles and 98 residuals without unknown outputs

Nothing is on a pending list. What stays open is written in the README: mutant 107 is neither caught nor proved,
four mutants that the RTL assertions catch in the bench remain survivors of the mutant check, and two lines of the APB
interface cannot be reached at the specified clocks.
