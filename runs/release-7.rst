release-7: release 1.3, make signoff from a clean clone at the release bars
==========================================================================

``make signoff THREADS=4 PNR_THREADS=8 SIGNOFF_FLAGS=--release`` ran once in a fresh clone of commit 30274d4, with an
empty build folder and no home folder. It rebuilt route-5 and signed it off with ``signoff/mica_ssc.toml``, ran the
project's checks and the hand-off on it, rebuilt release 1.2's ECO layout and did the same with
``signoff/mica_ssc_eco1.toml``, then applied release 1.3's ECO to release 1.2's layout, signed it off with
``signoff/mica_ssc_eco2.toml``, ran the project's checks on it (its DEF, netlist, chain list and the RTL with both
patches), the spare, revision, trial and mutant checks of release 1.3, and made its hand-off. All three sign-off
commands ran at the release bars. It took 141 minutes on the build machine and passed every step:

::

   final                PASS    412 s  build/signoff/steps/final.log
   signoff-run          PASS   1340 s  build/signoff/steps/signoff-run.log
   SIGNOFF PASS mica_ssc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   check-floorplan      PASS     26 s
   check-clock-layers   PASS     41 s
   check-derate         PASS     41 s
   check-slvt           PASS      3 s
   scan-sim             PASS      3 s
   xcheck               PASS      2 s
   handoff              PASS    754 s
   eco-layout           PASS    105 s
   eco-signoff-run      PASS   1312 s
   SIGNOFF PASS mica_ssc_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   eco-check-floorplan  PASS     31 s
   eco-check-clock-layers PASS   38 s
   eco-check-derate     PASS     46 s
   eco-check-slvt       PASS      4 s
   eco-scan-sim         PASS      6 s
   eco-xcheck           PASS      1 s
   eco-handoff          PASS    844 s
   eco2-layout          PASS    295 s
   eco2-signoff-run     PASS   1479 s
   SIGNOFF PASS mica_ssc_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   eco2-check-floorplan PASS     48 s
   eco2-check-clock-layers PASS  47 s
   eco2-check-derate    PASS     41 s
   eco2-check-slvt      PASS      5 s
   eco2-scan-sim        PASS      7 s
   eco2-xcheck          PASS      3 s
   eco2-check-spares    PASS     20 s
   eco2-check-revision  PASS     20 s
   eco2-trial           PASS    158 s
   eco2-mutants         PASS     97 s
   eco2-handoff         PASS   1211 s
   signoff: 31 passed, 0 failed

The three reports say ``"release": true``. Lock is not applicable because a clone outside the project's workplace has
no locked copy to compare with. The record check passed on all 19 figures of each configuration against
``runs/signoff.csv`` (signoff-5, eco-1 and eco-2 wrote them), so release 1.3's figures are eco-2's.

Every layout was rebuilt bit for bit: route-5's synthesized netlist (md5 e09b2489...), placed DEF (e9ebd8e4...) and
final DEF (f0ea952c...), and release 1.2's netlist of the patched RTL (415f135f...) and final DEF (2e84fe68...),
which ``make eco2-base`` compared with release-6's sums before the ECO started. Release 1.3's netlist of the RTL with
both patches is 376d1298... and its final DEF 5ae895f4...; a clean build of the same commit that was stopped before
its third sign-off ended gave the same two sums.

Figures of release 1.3's layout at the release bars:

.. list-table::
   :header-rows: 1

   * - Gate
     - Measured
     - Step
   * - Setup at SS with the aging derate (at least +28.5 ps)
     - +61.3 ps (func); shift +4,566.1 ps
     - eco2-signoff-run
   * - Hold at SS and FF, both modes
     - +22.6 ps at SS, +4.8 ps at FF (func and shift)
     - eco2-signoff-run
   * - Slew, SLVT, IR drop
     - no pin over 60 ps data or 40 ps clock; SLVT 8.3% of 67,881 cells; 1.25% (8.8 mV) at 116.15 mW
     - eco2-signoff-run, eco2-check-slvt
   * - Clock trunks on M6 or M7
     - 158 nets, none off the trunk layers; the copy with a trunk on M4 fails
     - eco2-check-clock-layers
   * - DRC, LVS, routing
     - clean, 0 router violations
     - eco2-signoff-run
   * - Throughput, latency, gain apply
     - 16 cycles a residual, 1,025 sample periods, 3 sample periods
     - eco2-signoff-run
   * - Mutants, coverage
     - 90% and 85%; lines 99.6%, branches 98.6%; the revision patch's draw: 1 mutant on its lines, caught
     - eco2-signoff-run, eco2-mutants
   * - Scan shift, four-state check
     - 16 chains of 738, 48,272 bits checked with two seeds, 112 spare flip-flops left out; no unknown output in
       17,977 cycles with two seeds
     - eco2-scan-sim, eco2-xcheck
   * - Revision structure, metal-only trial
     - 8 of 8 bits from one tie with the open twin beside it, the folded copy fails; trial frozen ``base_layers``
       0 changes, ID read 0x55C0_0403
     - eco2-check-revision, eco2-trial
   * - Spare reach
     - 56 groups of 14, reach 22.87 um; without ``spare_g04`` 33.72 um, which fails
     - eco2-check-spares
   * - Hand-off views against flat timing (at most 2 ps optimistic)
     - 1.0 ps at SS, 0.8 ps at FF; abstract LEF and pin order equal release 1.2's byte for byte
     - eco2-handoff
   * - Die, utilization (54% +-1, lanes +-2)
     - 26,211 um2; die 54.3%, lanes 53.4, 54.3, 54.1 and 55.5%
     - eco2-check-floorplan
   * - Frozen against release 1.2 (bounds 0, 1,074, 112, 1,594)
     - moved 0, added 901, removed 52, nets rerouted 517
     - eco2-signoff-run

The checks' own failing copies failed as they should in this run: the floorplan check on 1,000 extra registers, the
derate check without the aging terms, the SLVT check one cell past 25%, the revision check on bit 0 folded, the spare
reach without ``spare_g04``, the patch mutant table with its mutant marked a survivor, the trial bench on the
untouched netlist (which reads 0x55C0_0402) and the writer's views without the added terms in the hand-off.

Release 1.3's hand-off holds the GDS (the final GDS, md5 56297626...), the abstract LEF, Liberty at aged SS and at FF,
both modes' constraints, the netlist, SPEF, pin order, grade-change script and the spare list. Its view slacks moved
by at most 0.3 ps at SS and 0.2 ps at FF from release 1.2's hand-off in the same run. The constraints differ from
release 1.2's only in the reference register of the ``clk`` port budgets, which the hand-off picks at the clock's mean
arrival and which the new cells moved.

The mutant check of eco2-signoff-run lists survivors 14, 15, 28, 101, 103 and 108, all outside the revision
patch. They are the survivors of release 1.2's check in the same run (27 there is 28 here, because the draw's numbers
shift with the patched files), and 108 is the ``access_done`` mutant that route-5's check numbers 107.

Not run: the lock comparison, which needs the project's workplace.
