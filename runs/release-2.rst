release-2: make signoff from a clean clone
==========================================

``make signoff THREADS=4`` ran twice in a fresh clone with an empty build folder and no home folder, as a release
run does: rebuild to GDS, ``signoff run signoff/mica_ssc.toml -j 6``, the project's own checks with the layout held
as built, and ``make handoff``.

release-1 on commit fea71ff (61 minutes) rebuilt route-3 bit for bit: the synthesized netlist and the final DEF had
the same checksums as the build that signoff-3 judged. The sign-off command gave ``SIGNOFF PASS mica_ssc: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, faults``, with the record check passing against
``runs/signoff.csv``. The clock-layer, derate, SLVT and four-state checks and the hand-off passed, and the hand-off's
manifest and LEF equalled those of handoff-3. The floorplan check and the scan shift simulation failed at once
(``No such file or directory: 'build/layout/3_place.def'``), because the final target never writes the placed
design's views that they read, and the later steps hold the layout as built. Commit 0231fc8 makes the build step
build ``place`` as well as ``final``.

release-2 on commit 0231fc8 (62 minutes) rebuilt the same layout again (the same final DEF checksum) and passed every
step:

::

   final                PASS    296 s  build/signoff/steps/final.log
   signoff-run          PASS   2332 s  build/signoff/steps/signoff-run.log
   SIGNOFF PASS mica_ssc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check-floorplan      PASS     33 s  build/signoff/steps/check-floorplan.log
   check-clock-layers   PASS     76 s  build/signoff/steps/check-clock-layers.log
   check-derate         PASS     71 s  build/signoff/steps/check-derate.log
   check-slvt           PASS      6 s  build/signoff/steps/check-slvt.log
   scan-sim             PASS      6 s  build/signoff/steps/scan-sim.log
   xcheck               PASS      2 s  build/signoff/steps/xcheck.log
   handoff              PASS    909 s  build/signoff/steps/handoff.log
   signoff: 9 passed, 0 failed

The sign-off figures equal those of signoff-3, which the record check confirmed within its 2%. The scan shift
simulation checked 48,084 bits through the 16 chains with the resets released and again asserted, and the floorplan
check passed on the placed and on the final design and failed on its bad copy.
