release-10: release 1.6, make signoff from a clean clone at the release bars
===========================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran once in a fresh clone of commit 0f5069a, with an empty build folder and
``HOME`` unset, then pointed at an empty temporary folder. It rebuilt route-5 and the layouts of releases 1.2, 1.3
and 1.4, the three-lane derivative from synthesis beside them and, once the derivative's layout had passed its sums,
the speed grade from synthesis, signed each off with its configuration at the release bars, and ran the project's
checks and the hand-off on each, with release 1.3's and 1.4's own checks and the grade's abstract, period and power
steps. Every run took ``--release``, since nothing is pending. It took 67 minutes (release-9: 85 minutes for 62
steps without the grade) and passed all 81 steps. The lines below are printed as each step ends, so steps that ran
side by side are interleaved:

::

   place                PASS    136 s  build/signoff/steps/place.log
   place-sums           PASS      0 s  build/signoff/steps/place-sums.log
   final                PASS    178 s  build/signoff/steps/final.log
   final-sums           PASS      0 s  build/signoff/steps/final-sums.log
   check-floorplan      PASS     15 s  build/signoff/steps/check-floorplan.log
   l3-final             PASS    330 s  build/signoff/steps/l3-final.log
   l3-final-sums        PASS      0 s  build/signoff/steps/l3-final-sums.log
   l3-check-floorplan   PASS     12 s  build/signoff/steps/l3-check-floorplan.log
   check-clock-layers   PASS     30 s  build/signoff/steps/check-clock-layers.log
   l3-check-clock-layers PASS     25 s  build/signoff/steps/l3-check-clock-layers.log
   eco-layout           PASS     73 s  build/signoff/steps/eco-layout.log
   eco-layout-sums      PASS      0 s  build/signoff/steps/eco-layout-sums.log
   check-derate         PASS     34 s  build/signoff/steps/check-derate.log
   check-slvt           PASS      3 s  build/signoff/steps/check-slvt.log
   l3-check-derate      PASS     31 s  build/signoff/steps/l3-check-derate.log
   scan-sim             PASS      5 s  build/signoff/steps/scan-sim.log
   xcheck               PASS      2 s  build/signoff/steps/xcheck.log
   l3-check-slvt        PASS      5 s  build/signoff/steps/l3-check-slvt.log
   l3-scan-sim          PASS      6 s  build/signoff/steps/l3-scan-sim.log
   l3-xcheck            PASS      4 s  build/signoff/steps/l3-xcheck.log
   l3-check-spares      PASS     17 s  build/signoff/steps/l3-check-spares.log
   eco-check-floorplan  PASS     29 s  build/signoff/steps/eco-check-floorplan.log
   l3-check-revision    PASS     15 s  build/signoff/steps/l3-check-revision.log
   eco-check-clock-layers PASS     34 s  build/signoff/steps/eco-check-clock-layers.log
   eco2-plan            PASS    103 s  build/signoff/steps/eco2-plan.log
   eco2-plan-sums       PASS      0 s  build/signoff/steps/eco2-plan-sums.log
   eco-check-derate     PASS     37 s  build/signoff/steps/eco-check-derate.log
   eco-check-slvt       PASS      5 s  build/signoff/steps/eco-check-slvt.log
   eco-scan-sim         PASS      5 s  build/signoff/steps/eco-scan-sim.log
   eco-xcheck           PASS      3 s  build/signoff/steps/eco-xcheck.log
   eco2-layout          PASS    116 s  build/signoff/steps/eco2-layout.log
   eco2-layout-sums     PASS      0 s  build/signoff/steps/eco2-layout-sums.log
   eco2-check-floorplan PASS     48 s  build/signoff/steps/eco2-check-floorplan.log
   eco2-check-clock-layers PASS     48 s  build/signoff/steps/eco2-check-clock-layers.log
   eco3-layout          PASS    113 s  build/signoff/steps/eco3-layout.log
   eco3-layout-sums     PASS      0 s  build/signoff/steps/eco3-layout-sums.log
   eco2-check-derate    PASS     43 s  build/signoff/steps/eco2-check-derate.log
   eco2-check-slvt      PASS      9 s  build/signoff/steps/eco2-check-slvt.log
   eco2-scan-sim        PASS     15 s  build/signoff/steps/eco2-scan-sim.log
   eco2-xcheck          PASS      7 s  build/signoff/steps/eco2-xcheck.log
   eco2-check-spares    PASS     20 s  build/signoff/steps/eco2-check-spares.log
   eco2-check-revision  PASS     20 s  build/signoff/steps/eco2-check-revision.log
   hs-final             PASS    529 s  build/signoff/steps/hs-final.log
   hs-check-floorplan   PASS     21 s  build/signoff/steps/hs-check-floorplan.log
   hs-check-clock-layers PASS     42 s  build/signoff/steps/hs-check-clock-layers.log
   eco2-trial           PASS    121 s  build/signoff/steps/eco2-trial.log
   hs-check-derate      PASS     44 s  build/signoff/steps/hs-check-derate.log
   eco3-check-floorplan PASS     34 s  build/signoff/steps/eco3-check-floorplan.log
   hs-check-slvt        PASS      7 s  build/signoff/steps/hs-check-slvt.log
   hs-scan-sim          PASS     10 s  build/signoff/steps/hs-scan-sim.log
   hs-xcheck            PASS      7 s  build/signoff/steps/hs-xcheck.log
   eco3-check-clock-layers PASS     38 s  build/signoff/steps/eco3-check-clock-layers.log
   hs-check-spares      PASS     19 s  build/signoff/steps/hs-check-spares.log
   hs-check-revision    PASS     18 s  build/signoff/steps/hs-check-revision.log
   eco3-check-derate    PASS     41 s  build/signoff/steps/eco3-check-derate.log
   eco3-check-slvt      PASS     10 s  build/signoff/steps/eco3-check-slvt.log
   eco3-scan-sim        PASS     17 s  build/signoff/steps/eco3-scan-sim.log
   eco3-xcheck          PASS      8 s  build/signoff/steps/eco3-xcheck.log
   eco3-check-spares    PASS     56 s  build/signoff/steps/eco3-check-spares.log
   eco3-check-revision  PASS     19 s  build/signoff/steps/eco3-check-revision.log
   handoff              PASS    789 s  build/signoff/steps/handoff.log
   eco-handoff          PASS    793 s  build/signoff/steps/eco-handoff.log
   eco3-masks           PASS    144 s  build/signoff/steps/eco3-masks.log
   eco3-lengths         PASS     12 s  build/signoff/steps/eco3-lengths.log
   signoff-run          PASS   1116 s  build/signoff/steps/signoff-run.log
   SIGNOFF PASS mica_ssc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   eco-signoff-run      PASS   1161 s  build/signoff/steps/eco-signoff-run.log
   SIGNOFF PASS mica_ssc_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   eco2-mutants         PASS     71 s  build/signoff/steps/eco2-mutants.log
   l3-handoff           PASS    642 s  build/signoff/steps/l3-handoff.log
   eco2-handoff         PASS    858 s  build/signoff/steps/eco2-handoff.log
   l3-signoff-run       PASS    850 s  build/signoff/steps/l3-signoff-run.log
   SIGNOFF PASS mica_ssc_l3: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   hs-handoff           PASS    909 s  build/signoff/steps/hs-handoff.log
   eco2-signoff-run     PASS   1158 s  build/signoff/steps/eco2-signoff-run.log
   SIGNOFF PASS mica_ssc_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   hs-period-check      PASS     44 s  build/signoff/steps/hs-period-check.log
   eco3-mutants         PASS     83 s  build/signoff/steps/eco3-mutants.log
   eco3-handoff         PASS    904 s  build/signoff/steps/eco3-handoff.log
   hs-abstract-check    PASS      1 s  build/signoff/steps/hs-abstract-check.log
   eco3-signoff-run     PASS   1135 s  build/signoff/steps/eco3-signoff-run.log
   SIGNOFF PASS mica_ssc_eco3: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   eco3-leaf            PASS     11 s  build/signoff/steps/eco3-leaf.log
   eco3-paths           PASS     10 s  build/signoff/steps/eco3-paths.log
   hs-signoff-run       PASS   1091 s  build/signoff/steps/hs-signoff-run.log
   SIGNOFF PASS mica_ssc_hs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   hs-power-compare     PASS     12 s  build/signoff/steps/hs-power-compare.log
   signoff: 81 passed, 0 failed

The six new sum gates passed as their layouts ended, so every released layout was rebuilt bit for bit:

.. list-table::
   :header-rows: 1

   * - File
     - md5sum (first 8 digits)
     - Gate
   * - route-5's synthesized netlist and placed DEF
     - e09b2489, e9ebd8e4
     - place-sums
   * - route-5's final DEF
     - f0ea952c
     - final-sums
   * - release 1.2's, 1.3's and 1.4's final DEFs
     - 2e84fe68, 5ae895f4, c70cae12
     - eco-layout-sums, eco2-layout-sums, eco3-layout-sums
   * - the derivative's netlist and final DEF
     - 0267c090, 6839ee72
     - l3-final-sums

The grade's synthesized netlist (4da9973c), final DEF (fee87440) and SS aged Liberty view are those of the layout
that hs-2 signed off. Its GDS differs from hs-2's only in the date records of the library and its cells (BGNLIB and
BGNSTR, compared record by record over 10,091,090 records).

Figures of the grade at the release bars:

.. list-table::
   :header-rows: 1

   * - Gate
     - Measured
     - Step
   * - Setup at SS with the aging derate, at 848.5 ps
     - +27.6 ps (func); shift +4,589.4 ps
     - hs-signoff-run
   * - Hold at SS and FF, both modes
     - +20.8 ps at SS, +2.1 ps at FF (func and shift)
     - hs-signoff-run
   * - Slew, SLVT, IR drop
     - no pin over 60 ps data or 40 ps clock (clock slew 21.0 ps); SLVT 5.0%; 1.41% (9.9 mV) at 129.46 mW
     - hs-signoff-run, hs-check-slvt
   * - Clock trunks on M6 or M7
     - 162 nets, none off the trunk layers; the copy with a trunk on M4 fails
     - hs-check-clock-layers
   * - DRC, LVS, routing
     - clean, 0 router violations
     - hs-signoff-run
   * - Throughput, latency, gain apply
     - 16 cycles a residual, 1,025 sample periods, 3 sample periods
     - hs-signoff-run
   * - Mutants, coverage
     - 27 of 30 and 17 of 20 caught; lines 99.56%, branches 98.61%
     - hs-signoff-run
   * - Die and utilization
     - release 1.4's 228.96 x 114.48 um (26,211 um2, goal 25,600 to 28,800); placed die 54.8%
     - hs-signoff-run, hs-check-floorplan
   * - Spares, revision
     - 55 groups of 14 cells, reach 22.52 um, the copy without the farthest cell's group fails; revision 3 from
       eight tie pairs, the folded copy fails
     - hs-check-spares, hs-check-revision
   * - Hand-off
     - views at most 0.1 ps (SS) and 0.7 ps (FF) optimistic against flat timing; the placement test routed 213 pins;
       the pin order holds the four-lane sequence
     - hs-handoff
   * - Abstract view
     - outline and all 215 pins equal to release 1.4's; the copy with ``clk`` moved one track fails
     - hs-abstract-check
   * - Period
     - 34 values held to 848.5 ps, 3 named (the four-state bench's 424 ps half period, the two views without a
       period); the copy of the constraints at 954.6 ps fails
     - hs-period-check
   * - Power against release 1.4
     - 129.46 against 116.15 mW, +13.3 mW where the clock ratio alone gives +14.5 mW
     - hs-power-compare

The four-lane and derivative figures equal release-9's. At most two layouts and two sign-off runs ran at once, as
the step graph orders them; the machine's memory and load were not measured during the run. The run shared the
machine with nothing else.
