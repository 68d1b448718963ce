release-11: release 1.7, make signoff from a clean clone at the release bars
===========================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran once in a fresh clone of commit 60a9f91, with an empty build folder and
``HOME`` unset, then pointed at an empty folder. It made the run-time platform, laid out the four-lane block and the
derivative from synthesis side by side and the grade once the derivative's layout had passed its sums, checked each
synthesized netlist and final DEF against ``flow/release_sums.md5``, signed each block off with its configuration at
the release bars, and ran the project's checks, spare and revision checks and hand-off on each, the grade's abstract,
period and power steps, and the directed port and stream tests with their failing copies. Every run took
``--release``, since nothing is pending. It took 52 minutes and passed all 41 steps. The lines below are printed as
each step ends, so steps that ran side by side are interleaved:

::

   platform             PASS      1 s  build/signoff/steps/platform.log
   l3-final             PASS    324 s  build/signoff/steps/l3-final.log
   l3-final-sums        PASS      0 s  build/signoff/steps/l3-final-sums.log
   four-final           PASS    479 s  build/signoff/steps/four-final.log
   four-final-sums      PASS      0 s  build/signoff/steps/four-final-sums.log
   four-check-floorplan PASS     16 s  build/signoff/steps/four-check-floorplan.log
   four-check-clock-layers PASS     37 s  build/signoff/steps/four-check-clock-layers.log
   four-check-derate    PASS     49 s  build/signoff/steps/four-check-derate.log
   four-check-slvt      PASS      8 s  build/signoff/steps/four-check-slvt.log
   four-scan-sim        PASS     14 s  build/signoff/steps/four-scan-sim.log
   four-xcheck          PASS      6 s  build/signoff/steps/four-xcheck.log
   four-check-spares    PASS     21 s  build/signoff/steps/four-check-spares.log
   four-check-revision  PASS     25 s  build/signoff/steps/four-check-revision.log
   l3-check-floorplan   PASS     18 s  build/signoff/steps/l3-check-floorplan.log
   l3-check-clock-layers PASS     31 s  build/signoff/steps/l3-check-clock-layers.log
   l3-check-derate      PASS     41 s  build/signoff/steps/l3-check-derate.log
   l3-check-slvt        PASS      5 s  build/signoff/steps/l3-check-slvt.log
   l3-scan-sim          PASS      8 s  build/signoff/steps/l3-scan-sim.log
   l3-xcheck            PASS      5 s  build/signoff/steps/l3-xcheck.log
   l3-check-spares      PASS     22 s  build/signoff/steps/l3-check-spares.log
   l3-check-revision    PASS     18 s  build/signoff/steps/l3-check-revision.log
   hs-final             PASS    528 s  build/signoff/steps/hs-final.log
   hs-final-sums        PASS      0 s  build/signoff/steps/hs-final-sums.log
   ports                PASS     16 s  build/signoff/steps/ports.log
   hs-check-floorplan   PASS     18 s  build/signoff/steps/hs-check-floorplan.log
   hs-check-clock-layers PASS     36 s  build/signoff/steps/hs-check-clock-layers.log
   hs-check-derate      PASS     35 s  build/signoff/steps/hs-check-derate.log
   hs-check-slvt        PASS      5 s  build/signoff/steps/hs-check-slvt.log
   hs-scan-sim          PASS      8 s  build/signoff/steps/hs-scan-sim.log
   hs-xcheck            PASS      3 s  build/signoff/steps/hs-xcheck.log
   hs-check-spares      PASS     21 s  build/signoff/steps/hs-check-spares.log
   hs-check-revision    PASS     17 s  build/signoff/steps/hs-check-revision.log
   l3-signoff-run       PASS    857 s  build/signoff/steps/l3-signoff-run.log
   SIGNOFF PASS mica_ssc_l3: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   four-handoff         PASS    914 s  build/signoff/steps/four-handoff.log
   four-signoff-run     PASS   1187 s  build/signoff/steps/four-signoff-run.log
   SIGNOFF PASS mica_ssc_four: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   l3-handoff           PASS    642 s  build/signoff/steps/l3-handoff.log
   hs-signoff-run       PASS   1209 s  build/signoff/steps/hs-signoff-run.log
   SIGNOFF PASS mica_ssc_hs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   hs-power-compare     PASS     17 s  build/signoff/steps/hs-power-compare.log
   hs-handoff           PASS    920 s  build/signoff/steps/hs-handoff.log
   hs-abstract-check    PASS      2 s  build/signoff/steps/hs-abstract-check.log
   hs-period-check      PASS     43 s  build/signoff/steps/hs-period-check.log
   signoff: 41 passed, 0 failed

Every sum gate passed, so the three layouts are those of mend-2 bit for bit: the netlists b78cd06c..., 0008ea67... and
cc461ade... and the final DEFs 50bbb597..., 2ee0af5a... and 526e61ec... of the four-lane block, the derivative and the
grade. Each sign-off report gives the same figures as mend-2's, and the three abstract LEFs are byte-identical to
mend-2's.

Two earlier starts of this run were stopped and are not counted. On commit 0b9e9d8 the four-lane block's derate check
failed, because no step made the project's run-time platform that every block's constraints read (route-5's chain
had made it before); commit d400efb adds the platform step. On d400efb the four-lane block's sign-off step ran route-5's
configuration, which the derivative rules named after the block's top, and judged files that no step builds; commit
60a9f91 gives the block its own configuration. In both, the sum gates that had run passed.

The machine's memory and load were not measured during the run.
