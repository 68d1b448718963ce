release-5: release 1.1, make signoff from a clean clone at the release bars
==========================================================================

``make signoff THREADS=4 SIGNOFF_RUN="signoff run signoff/mica_ssc.toml -j 6 --release"`` ran once in a fresh
clone of commit 1a2b13c, with an empty build folder and no home folder: rebuild to GDS, the sign-off command at the
release bars, the project's own checks with the layout held as built, and ``make handoff``. It took 49 minutes on the
build machine and passed every step:

::

   final                PASS    491 s  build/signoff/steps/final.log
   signoff-run          PASS   1406 s  build/signoff/steps/signoff-run.log
   SIGNOFF PASS mica_ssc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   check-floorplan      PASS     23 s  build/signoff/steps/check-floorplan.log
   check-clock-layers   PASS     45 s  build/signoff/steps/check-clock-layers.log
   check-derate         PASS     44 s  build/signoff/steps/check-derate.log
   check-slvt           PASS      3 s  build/signoff/steps/check-slvt.log
   scan-sim             PASS      5 s  build/signoff/steps/scan-sim.log
   xcheck               PASS      2 s  build/signoff/steps/xcheck.log
   handoff              PASS    911 s  build/signoff/steps/handoff.log
   signoff: 9 passed, 0 failed

The report of the sign-off step says ``"release": true``, with no check left unrun. Lock is not applicable because a
clone outside the project's workplace has no locked copy to compare with. The record check passed on all 19 of its
figures against ``runs/signoff.csv``, which signoff-5 wrote.

The build was the same bit for bit as route-5: the synthesized netlist (md5 e09b2489...), the placed DEF
(e9ebd8e4...) and the final DEF (f0ea952c...) have the checksums of the build that signoff-5 judged. The report's
figures are those of signoff-5: setup +62.2 ps at SS, hold +4.9 ps at FF, die 26,211 um2, 116.0 mW, IR drop 1.25%,
gain apply in 3 sample periods. The hand-off's views, netlist, constraints and comparison reports equal those of
handoff-6 byte for byte, and its SPEF differs only in the date line; the delivered views pass the comparison with
flat timing at SS and FF, and the model writer's own views fail it on 21 port groups at each corner, as required.

As in signoff-5, the rtl check proved 11,781 of the 11,782 registers' next states against the RTL and rested one
compare point (``g_lane[0].u_lane.u_replica.sine_gain_q[7]``) on 64 random runs of 20,000 cycles, with no difference.
The equiv check proved all 11,782 against the synthesized netlist, which sign-off proved equal to the RTL in
signoff-4 through route-4 (rtl and equiv checks, every point proved).

Not run: the lock comparison, which needs the project's workplace.
