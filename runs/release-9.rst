release-9: release 1.5, make signoff from a clean clone at the release bars
==========================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran once in a fresh clone of commit 52794d7, with an empty build folder and
``HOME`` unset, then pointed at an empty temporary folder. It is the first run of the recipe as one make of its step
graph (``-j 8`` over the steps, every step a make of its own with 4 synthesis and 8 router threads, at most two
sign-off runs at once). It rebuilt route-5 and the layouts of releases 1.2, 1.3 and 1.4 and, beside them, the
three-lane derivative from synthesis, signed each off with its configuration at the release bars, ran the project's
checks and the hand-off on each, and release 1.3's and 1.4's own checks. The derivative's step ran with
``--release`` too, since nothing of it is pending. It took 85 minutes (release-8: 206 minutes for 47 of these
steps in one serial loop) and passed all 62 steps. The lines below are printed as each step ends, so steps that ran
side by side are interleaved:

::

   place                PASS    202 s  build/signoff/steps/place.log
   place-sums           PASS      0 s  build/signoff/steps/place-sums.log
   l3-final             PASS    502 s  build/signoff/steps/l3-final.log
   final                PASS    300 s  build/signoff/steps/final.log
   l3-check-floorplan   PASS     23 s  build/signoff/steps/l3-check-floorplan.log
   check-floorplan      PASS     26 s  build/signoff/steps/check-floorplan.log
   l3-check-clock-layers PASS     46 s  build/signoff/steps/l3-check-clock-layers.log
   check-clock-layers   PASS     55 s  build/signoff/steps/check-clock-layers.log
   l3-check-derate      PASS     50 s  build/signoff/steps/l3-check-derate.log
   l3-check-slvt        PASS      6 s  build/signoff/steps/l3-check-slvt.log
   eco-layout           PASS    131 s  build/signoff/steps/eco-layout.log
   l3-scan-sim          PASS      9 s  build/signoff/steps/l3-scan-sim.log
   l3-xcheck            PASS      4 s  build/signoff/steps/l3-xcheck.log
   check-derate         PASS     60 s  build/signoff/steps/check-derate.log
   check-slvt           PASS      5 s  build/signoff/steps/check-slvt.log
   scan-sim             PASS      6 s  build/signoff/steps/scan-sim.log
   xcheck               PASS      2 s  build/signoff/steps/xcheck.log
   l3-check-spares      PASS     24 s  build/signoff/steps/l3-check-spares.log
   l3-check-revision    PASS     21 s  build/signoff/steps/l3-check-revision.log
   eco-check-floorplan  PASS     40 s  build/signoff/steps/eco-check-floorplan.log
   eco-check-clock-layers PASS     39 s  build/signoff/steps/eco-check-clock-layers.log
   eco2-plan            PASS    127 s  build/signoff/steps/eco2-plan.log
   eco2-plan-sums       PASS      0 s  build/signoff/steps/eco2-plan-sums.log
   eco-check-derate     PASS     47 s  build/signoff/steps/eco-check-derate.log
   eco-check-slvt       PASS      5 s  build/signoff/steps/eco-check-slvt.log
   eco-scan-sim         PASS      7 s  build/signoff/steps/eco-scan-sim.log
   eco-xcheck           PASS      3 s  build/signoff/steps/eco-xcheck.log
   eco2-layout          PASS    164 s  build/signoff/steps/eco2-layout.log
   eco2-check-floorplan PASS     76 s  build/signoff/steps/eco2-check-floorplan.log
   eco2-check-clock-layers PASS     68 s  build/signoff/steps/eco2-check-clock-layers.log
   eco3-layout          PASS    179 s  build/signoff/steps/eco3-layout.log
   eco2-check-derate    PASS     64 s  build/signoff/steps/eco2-check-derate.log
   eco2-check-slvt      PASS      8 s  build/signoff/steps/eco2-check-slvt.log
   eco2-scan-sim        PASS     17 s  build/signoff/steps/eco2-scan-sim.log
   eco2-xcheck          PASS      9 s  build/signoff/steps/eco2-xcheck.log
   eco2-check-spares    PASS     34 s  build/signoff/steps/eco2-check-spares.log
   eco2-check-revision  PASS     24 s  build/signoff/steps/eco2-check-revision.log
   eco2-trial           PASS    183 s  build/signoff/steps/eco2-trial.log
   eco3-check-floorplan PASS     50 s  build/signoff/steps/eco3-check-floorplan.log
   eco3-check-clock-layers PASS     56 s  build/signoff/steps/eco3-check-clock-layers.log
   eco3-check-derate    PASS     71 s  build/signoff/steps/eco3-check-derate.log
   eco3-check-slvt      PASS     11 s  build/signoff/steps/eco3-check-slvt.log
   eco3-scan-sim        PASS     14 s  build/signoff/steps/eco3-scan-sim.log
   eco3-xcheck          PASS      4 s  build/signoff/steps/eco3-xcheck.log
   eco3-check-spares    PASS     79 s  build/signoff/steps/eco3-check-spares.log
   eco3-check-revision  PASS     23 s  build/signoff/steps/eco3-check-revision.log
   eco3-masks           PASS    215 s  build/signoff/steps/eco3-masks.log
   eco3-lengths         PASS     28 s  build/signoff/steps/eco3-lengths.log
   handoff              PASS   1245 s  build/signoff/steps/handoff.log
   eco-handoff          PASS   1250 s  build/signoff/steps/eco-handoff.log
   signoff-run          PASS   1712 s  build/signoff/steps/signoff-run.log
   SIGNOFF PASS mica_ssc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   eco-signoff-run      PASS   1728 s  build/signoff/steps/eco-signoff-run.log
   SIGNOFF PASS mica_ssc_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   eco2-mutants         PASS     87 s  build/signoff/steps/eco2-mutants.log
   l3-handoff           PASS    915 s  build/signoff/steps/l3-handoff.log
   eco2-handoff         PASS   1225 s  build/signoff/steps/eco2-handoff.log
   l3-signoff-run       PASS   1153 s  build/signoff/steps/l3-signoff-run.log
   SIGNOFF PASS mica_ssc_l3: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   eco2-signoff-run     PASS   1554 s  build/signoff/steps/eco2-signoff-run.log
   SIGNOFF PASS mica_ssc_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   eco3-mutants         PASS    101 s  build/signoff/steps/eco3-mutants.log
   eco3-handoff         PASS   1114 s  build/signoff/steps/eco3-handoff.log
   eco3-signoff-run     PASS   1442 s  build/signoff/steps/eco3-signoff-run.log
   SIGNOFF PASS mica_ssc_eco3: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   eco3-leaf            PASS     19 s  build/signoff/steps/eco3-leaf.log
   eco3-paths           PASS     16 s  build/signoff/steps/eco3-paths.log
   signoff: 62 passed, 0 failed

All five reports say ``"release": true``, and the record check passed 19 of 19 items for each configuration against
``runs/signoff.csv``, the derivative's row included (written by the ``--record`` run of l3-2 on the same layout).
Lock is not applicable because a clone outside the project's workplace has no locked copy to compare with.

The two gates passed before any sign-off run started: route-5's synthesized netlist (e09b2489...) and placed DEF
(e9ebd8e4...) about 3 minutes in, and release 1.3's spare plan (efdd04ba...) about 13 minutes in, each against
``flow/release_sums.md5``. Every four-lane layout was rebuilt bit for bit: route-5's final DEF f0ea952c..., release
1.2's 2e84fe68..., release 1.3's 5ae895f4... and release 1.4's c70cae12... (its netlist of the patched RTL
867d094b...). The derivative's synthesized netlist (0267c090...) and final DEF (6839ee72...) equal those of the
build that l3-2 signed off. Its GDS differs from that build's only in the date fields of the library and cell
records (compared record by record), as every GDS that the merge writes carries its date.

Figures of the derivative at the release bars:

.. list-table::
   :header-rows: 1

   * - Gate
     - Measured
     - Step
   * - Setup at SS with the aging derate
     - +38.2 ps (func); shift +4,584.5 ps
     - l3-signoff-run
   * - Hold at SS and FF, both modes
     - +16.0 ps at SS, +6.8 ps at FF (func and shift)
     - l3-signoff-run
   * - Slew, SLVT, IR drop
     - no pin over 60 ps data or 40 ps clock (clock slew 27.3 ps); SLVT 5.0%; 1.23% (8.6 mV) at 89.95 mW
     - l3-signoff-run, l3-check-slvt
   * - Clock trunks on M6 or M7
     - 133 nets, none off the trunk layers; the copy with a trunk on M4 fails
     - l3-check-clock-layers
   * - DRC, LVS, routing
     - clean, 0 router violations
     - l3-signoff-run
   * - Throughput, latency, gain apply
     - 16 cycles a residual, 1,025 sample periods, 3 sample periods
     - l3-signoff-run
   * - Mutants, coverage
     - 27 of 30 and 17 of 20 caught; lines 99.56%, branches 98.61%
     - l3-signoff-run
   * - Die and utilization
     - 202.50 x 101.25 um (20,503 um2, goal 19,000 to 22,600); placed die 53.4%, columns 52.0 to 54.1%
     - l3-signoff-run, l3-check-floorplan
   * - Scan shift, four-state check
     - 16 chains of 571 flops, 37,584 bits with two seeds; no unknown output in 17,977 cycles
     - l3-scan-sim, l3-xcheck
   * - Spares, revision
     - 50 groups of 14 cells, reach 22.92 um, the copy without the farthest cell's group fails at 25.87 um; revision
       3 from eight tie pairs, the folded copy fails
     - l3-check-spares, l3-check-revision
   * - Hand-off
     - views at most 1.0 ps (SS) and 0.9 ps (FF) optimistic against flat timing, the raw views' copy fails; the
       placement test routed 213 pins; the pin order holds the four-lane sequence on every edge, and the copy with
       ``clk`` and ``rst_n`` exchanged in the reference fails
     - l3-handoff

The four-lane figures equal release-8's: SIGNOFF PASS for route-5 (28 passed), releases 1.2 and 1.3 (29 each) and
release 1.4 (29), with release 1.4's new saturation vectors (the read of ``STATUS`` on the edge after an update) in
its bench and mutant runs.

The load on the machine reached about 19 while two sign-off runs, two hand-offs and a check ran at once, and no
tool timed out. The run shared the machine with nothing else.
