release-8: release 1.4, make signoff from a clean clone at the release bars
==========================================================================

``make signoff THREADS=4 PNR_THREADS=8 SIGNOFF_FLAGS=--release`` ran once in a fresh clone of commit 08c028d, with an
empty build folder and no home folder. It rebuilt route-5, release 1.2's and release 1.3's layouts and signed each
off with its configuration, ran the project's checks and the hand-off on each, then applied release 1.4's metal-only
ECO to release 1.3's layout, signed it off with ``signoff/mica_ssc_eco3.toml``, ran the project's checks on it (its
DEF, netlist, chain list and the RTL with every patch), release 1.4's spare, revision, mask, length, leaf clock, path
and mutant checks, and made its hand-off. All four sign-off commands ran at the release bars. It took 206
minutes on the build machine and passed all 47 steps:

::

   final                PASS    550 s
   signoff-run          PASS   1770 s
   SIGNOFF PASS mica_ssc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   check-floorplan      PASS     27 s
   check-clock-layers   PASS     58 s
   check-derate         PASS     66 s
   check-slvt           PASS      5 s
   scan-sim             PASS      7 s
   xcheck               PASS      2 s
   handoff              PASS    993 s
   eco-layout           PASS    103 s
   eco-signoff-run      PASS   1425 s
   SIGNOFF PASS mica_ssc_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   eco-check-floorplan  PASS     34 s
   eco-check-clock-layers PASS     41 s
   eco-check-derate     PASS     43 s
   eco-check-slvt       PASS      4 s
   eco-scan-sim         PASS      6 s
   eco-xcheck           PASS      2 s
   eco-handoff          PASS    911 s
   eco2-layout          PASS    288 s
   eco2-signoff-run     PASS   1543 s
   SIGNOFF PASS mica_ssc_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   eco2-check-floorplan PASS     37 s
   eco2-check-clock-layers PASS     46 s
   eco2-check-derate    PASS     51 s
   eco2-check-slvt      PASS      6 s
   eco2-scan-sim        PASS      8 s
   eco2-xcheck          PASS      4 s
   eco2-check-spares    PASS     20 s
   eco2-check-revision  PASS     21 s
   eco2-trial           PASS    137 s
   eco2-mutants         PASS     85 s
   eco2-handoff         PASS    971 s
   eco3-layout          PASS     90 s
   eco3-signoff-run     PASS   1472 s
   SIGNOFF PASS mica_ssc_eco3: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   eco3-check-floorplan PASS     32 s
   eco3-check-clock-layers PASS     38 s
   eco3-check-derate    PASS     42 s
   eco3-check-slvt      PASS      6 s
   eco3-scan-sim        PASS      7 s
   eco3-xcheck          PASS      4 s
   eco3-check-spares    PASS     63 s
   eco3-check-revision  PASS     20 s
   eco3-masks           PASS    143 s
   eco3-lengths         PASS     14 s
   eco3-leaf            PASS     16 s
   eco3-paths           PASS     12 s
   eco3-mutants         PASS     90 s
   eco3-handoff         PASS   1048 s
   signoff: 47 passed, 0 failed

The four reports say ``"release": true``. Lock is not applicable because a clone outside the project's workplace has
no locked copy to compare with. The record check passed 19 of 19 items for each configuration against ``runs/signoff.csv`` (signoff-5, eco-1, eco-2
and eco-3 wrote them), so release 1.4's figures are eco-3's.

Every layout was rebuilt bit for bit: route-5's synthesized netlist (md5 e09b2489...), placed DEF
(e9ebd8e4...) and final DEF (f0ea952c...), release 1.2's netlist of the patched RTL (415f135f...) and final
DEF (2e84fe68...), and release 1.3's netlist (376d1298...) and final DEF (5ae895f4...), which ``make eco3-base``
compared with release-7's sums before the ECO started. Release 1.4's netlist of the RTL with every patch is
867d094b..., its final DEF c70cae12... and its GDS 51023237...; the netlist and final DEF equal those of the
build that eco-3 records.

Figures of release 1.4's layout at the release bars:

.. list-table::
   :header-rows: 1

   * - Gate
     - Measured
     - Step
   * - Setup at SS with the aging derate (at least +28.5 ps)
     - +61.3 ps (func); shift +4,566.1 ps
     - eco3-signoff-run
   * - Hold at SS and FF, both modes
     - +22.7 ps at SS, +4.8 ps at FF (func and shift)
     - eco3-signoff-run
   * - Slew, SLVT, IR drop
     - no pin over 60 ps data or 40 ps clock (the changed leaf clock net 32.5 ps at SS); SLVT 8.3%; 1.25% (8.8 mV)
       at 116.15 mW
     - eco3-signoff-run, eco3-check-slvt, eco3-paths
   * - Clock trunks on M6 or M7
     - 158 nets, none off the trunk layers; the copy with a trunk on M4 fails
     - eco3-check-clock-layers
   * - DRC, LVS, routing
     - clean, 0 router violations
     - eco3-signoff-run
   * - Throughput, latency, gain apply
     - 16 cycles a residual, 1,025 sample periods, 3 sample periods
     - eco3-signoff-run
   * - Mutants, coverage
     - 90% and 85%; lines 99.6%, branches 98.6%; the patch's draw: 3 mutants on its lines, all caught
     - eco3-signoff-run, eco3-mutants
   * - Scan shift, four-state check, crossings
     - 16 chains (chain 13 of 739, the others 738), 48,351 bits with two seeds; no unknown output in 17,977 cycles;
       the new endpoint under the qualified crossing
     - eco3-scan-sim, eco3-xcheck, eco3-signoff-run
   * - Frozen with ``base_layers`` kept; revision structure
     - 0 changes; moved 0, removed 0, resized 0, added 1 (bound 10), nets rerouted 24 (bound 25); 8 of 8 revision
       bits from one tie, bit 0 on its tie-high cell with the tie-low twin open, the folded copy fails
     - eco3-signoff-run, eco3-check-revision
   * - Used spares, masks
     - 9 used spares accepted by the three spare checks, the copy with one more connected fails all three; no base
       layer differs, 12 metal and via masks new, the copy with a moved cell fails
     - eco3-check-spares, eco3-masks
   * - Leaf clock net of the new sink
     - late arrivals moved by at most 2.8 ps, sinks' hold by -3.1 to +3.3 ps; the new flop's hold 13.8 ps at FF
     - eco3-leaf
   * - Hand-off views against flat timing (at most 2 ps optimistic)
     - 1.0 ps at SS, 0.8 ps at FF; abstract LEF and pin order equal release 1.3's byte for byte
     - eco3-handoff
   * - Die, utilization (54% +-1, lanes +-2)
     - 26,211 um2; die 54.3%, lanes 53.4, 54.3, 54.1 and 55.5% (as release 1.3)
     - eco3-check-floorplan

Release 1.4's hand-off holds the GDS, the abstract LEF, Liberty at aged SS and at FF, both modes' constraints, the
netlist, SPEF, pin order, grade-change script, the chain list, the spare list with the used cells marked and the mask
list.

A first start of the same command on commit 2ffb5da was stopped after 23 minutes, in route-5's sign-off: a run of
release 1.4's hand-off on the development build had shown that a comma in the chain list's description ended a make
conditional early, which would have broken every hand-off of the run. Commit 08c028d removed the comma.

Not run: the lock comparison, which needs the project's workplace.
