Runs
====

One row a layout run. WNS and TNS are setup at SS with OCV and the aging derate, hold is the worst hold slack at SS
and FF, overflow is global routing's, DRC is the router's violation count. Each run that decided something has a
record beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Instances
     - Die (um)
   * - :doc:`place-1`
     - 2f92a04, flow 600acb3
     - detailed placement, no repair
     - -462.8
     - -195.7
     - -11
     - 74 tracks (trial route)
     - not routed
     - 74,463
     - 220.32 x 110.16
   * - :doc:`place-2`
     - dc1be5b
     - detailed placement, no repair
     - -179.1
     - -7.04
     - -10.8
     - not routed
     - not routed
     - 73,536
     - 227.34 x 113.67
   * - route-1, :doc:`signoff-1`
     - 02a0b67, flow fb6e219
     - GDS, whole sign-off
     - +47.1 (sign-off, func); +42 (flow)
     - 0
     - -142.9 (shift); +10 (func, FF)
     - 0
     - 0
     - 87,711 (174,534 with fill)
     - 230.04 x 115.02 (26,459 um2)
   * - :doc:`route-2`
     - bf84d2b
     - GDS; sign-off slack, electrical, crossings, structure and early
     - +32.7 (sign-off, func SS); +29.6 (flow)
     - 0
     - +8.0 (func and shift, FF)
     - 0
     - 0
     - 86,081 (181,512 with fill)
     - 238.14 x 119.07
   * - route-2, :doc:`signoff-2`
     - bf84d2b, flow af74032
     - GDS, whole sign-off: SIGNOFF PASS
     - +32.7
     - 0
     - +8.0
     - 0
     - 0
     - 81,476 placed cells
     - 238.14 x 119.07
   * - route-3, :doc:`signoff-3`
     - 7d95540
     - GDS, whole sign-off: SIGNOFF PASS
     - +45.6
     - 0
     - +8.7
     - 80 tracks over adjusted capacity on 75 gcell edges, all with free tracks
     - 0
     - 78,119 placed cells
     - 238.14 x 119.07
   * - :doc:`release-2`
     - fea71ff, then 0231fc8
     - make signoff from a clean clone: SIGNOFF PASS and every own check and the hand-off (second run)
     - +45.6
     - 0
     - +8.7
     - as route-3
     - 0
     - 78,119 placed cells, route-3 rebuilt bit for bit
     - 238.14 x 119.07
   * - route-4a, :doc:`signoff-4`
     - a trial generator before 6dcb6b0, with lane 0 in the west strip (not committed)
     - GDS; placement failed the pin-facing check on lane 0's RAM1
     - +47.1 (flow)
     - 0
     - +7.8 (flow)
     - 0 after the extra iterations
     - 0
     - 78,697 placed cells
     - 233.82 x 116.91
   * - route-4b, :doc:`signoff-4`
     - 6dcb6b0 with a growth of 1.35, before the scan reorder was committed
     - GDS; die 54.9% placed, at the edge of its band
     - +40.2 (flow)
     - 0
     - +4.6 (flow)
     - 0 after the extra iterations
     - 0
     - 79,004 placed cells
     - 233.82 x 116.91
   * - route-4, :doc:`signoff-4`
     - 1b6e6a8 (RTL 7d95540 with the assertions of 0e2d5e4)
     - GDS, whole sign-off with the die-area and gain-apply goals: SIGNOFF PASS
     - +28.5
     - 0
     - +9.5 (FF), +26.6 (SS)
     - 0 after three extra iterations (1,539 tracks over on 1,225 edges at first)
     - 0
     - 79,387 placed cells, 86,416 routed
     - 234.90 x 117.45 (27,589 um2)
   * - :doc:`release-3`
     - 535d30b
     - release 1.0: make signoff from a clean clone with the release bars: SIGNOFF PASS, every own check and the
       hand-off
     - +28.5
     - 0
     - +9.5 (FF), +26.6 (SS)
     - as route-4
     - 0
     - route-4 rebuilt bit for bit
     - 234.90 x 117.45 (27,589 um2)
   * - :doc:`release-4`
     - 3977ebd
     - release 1.0.1: make signoff from a clean clone with the release bars: SIGNOFF PASS, every own check and the
       hand-off with the corrected Liberty views (record :doc:`handoff-5`)
     - +28.5
     - 0
     - +9.5 (FF), +26.6 (SS)
     - as route-4
     - 0
     - route-4 rebuilt bit for bit
     - 234.90 x 117.45 (27,589 um2)
   * - try1, :doc:`recovery-1`
     - a trial of 0d712a3 with long nets on M4 and M5 and the die of route-4 (not committed)
     - GDS; global routing overflowed south of the memory stacks, route repair left 979 slew misses
     - -119.8 (flow)
     - -0.37 (flow)
     - +8.9 (flow)
     - 8,160 tracks over at first, 47 at the end
     - 0
     - 72,852 routed cells
     - 234.90 x 117.45
   * - try3, :doc:`recovery-1`
     - 0d712a3
     - GDS and sign-off (build/signoff/try3): every check passed but the record; 120.05 mW
     - +39.7
     - 0
     - +9.5 (FF), +21.0 (SS)
     - 0 edges short of tracks at the end
     - 0
     - 71,332 routed cells
     - 228.96 x 114.48 (26,211 um2)
   * - try4, :doc:`recovery-1`
     - a89d0b3
     - GDS and sign-off (build/signoff/try4): SIGNOFF PASS, 116.03 mW, 892 hold buffers
     - +37.6
     - 0
     - +4.1 (FF), +21.0 (SS)
     - 0 edges short of tracks at the end
     - 0
     - 71,415 routed cells
     - 228.96 x 114.48 (26,211 um2)
   * - route-5, :doc:`signoff-5`
     - 9f071ab
     - GDS, whole sign-off: SIGNOFF PASS, 116.00 mW, 11,109 cells in the repair classes
     - +62.2
     - 0
     - +4.9 (FF), +21.3 (SS)
     - 2,324 tracks over at first, 4 over and none short of tracks at the end
     - 0
     - 68,765 placed cells, 70,995 routed
     - 228.96 x 114.48 (26,211 um2)
   * - :doc:`release-5`
     - 1a2b13c
     - release 1.1: make signoff from a clean clone with the release bars: SIGNOFF PASS, every own check and the
       hand-off (record :doc:`handoff-6`)
     - +62.2
     - 0
     - +4.9 (FF), +21.3 (SS)
     - as route-5
     - 0
     - route-5 rebuilt bit for bit
     - 228.96 x 114.48 (26,211 um2)
   * - :doc:`eco-1`
     - dc8d623
     - release 1.2's ECO on route-5 to GDS, and its sign-off: every check passed, the record aside (no row yet);
       634 cells added, 110 removed, none moved, 2,230 nets rerouted
     - +61.1
     - 0
     - +4.9 (FF), +22.5 (SS)
     - no global route: the changed nets routed with every other net held
     - 0
     - 71,519 routed cells
     - 228.96 x 114.48 (26,211 um2)
   * - :doc:`release-6`
     - 887642f
     - release 1.2: make signoff from a clean clone with the release bars: SIGNOFF PASS for route-5 and for the ECO
       layout, every own check on each and both hand-offs
     - +61.1
     - 0
     - +4.9 (FF), +22.5 (SS)
     - as eco-1
     - 0
     - route-5 and the ECO layout rebuilt bit for bit
     - 228.96 x 114.48 (26,211 um2)
   * - :doc:`eco-2`
     - 5ca87ea
     - release 1.3's ECO on release 1.2's layout to GDS, and its sign-off: SIGNOFF PASS; 56 spare groups, revision
       module; 901 cells added, 52 removed, none moved, 517 nets rerouted
     - +61.3
     - 0
     - +4.8 (FF), +22.6 (SS)
     - no global route: the changed nets routed with every other net held
     - 0
     - 67,880 cells (sign-off's count)
     - 228.96 x 114.48 (26,211 um2)
   * - :doc:`release-7`
     - 30274d4
     - release 1.3: make signoff from a clean clone with the release bars: SIGNOFF PASS for route-5, release 1.2's
       and release 1.3's layouts, every own check on each, the spare, revision, trial and mutant checks, and all three
       hand-offs
     - +61.3
     - 0
     - +4.8 (FF), +22.6 (SS)
     - as eco-2
     - 0
     - every layout rebuilt bit for bit
     - 228.96 x 114.48 (26,211 um2)
   * - :doc:`eco-3`
     - 2ffb5da
     - release 1.4's metal-only ECO on release 1.3's layout to GDS, and its sign-off: SIGNOFF PASS; 9 spare cells
       used, revision bit 0 moved to its twin; 1 cell added (the twin), none moved, removed or resized, 24 nets
       rerouted
     - +61.3
     - 0
     - +4.8 (FF), +22.7 (SS)
     - no global route: the changed nets routed with every other net held
     - 0
     - 67,880 cells (sign-off's count), as release 1.3
     - 228.96 x 114.48 (26,211 um2)
   * - :doc:`release-8`
     - 08c028d
     - release 1.4: make signoff from a clean clone with the release bars: SIGNOFF PASS for route-5 and the layouts
       of releases 1.2, 1.3 and 1.4, every own check on each, release 1.4's spare, revision, mask, leaf clock, path
       and mutant checks, and all four hand-offs
     - +61.3
     - 0
     - +4.8 (FF), +22.7 (SS)
     - as eco-3
     - 0
     - every layout rebuilt bit for bit
     - 228.96 x 114.48 (26,211 um2)
   * - :doc:`l3-1`
     - 48c3a81, flow f3f6393
     - release 1.5's three-lane derivative: three floorplans (stacked memories with the clock pins at lane 1's west
       edge or at the centre, and RAM2 apart) through global route; stacked with centred clock pins taken
     - +26.8, -70.4 after the tree with RAM2 apart, +26.1
     - 0
     - +6.1, +9.2, +6.3 (global route)
     - 0 after global routing in all three (first routes 949, 1,808 and 1,002 tracks)
     - not routed
     - 41,943 synthesized cells
     - 202.50 x 101.25 (20,503 um2)
   * - :doc:`l3-2`
     - 15f2a0f
     - the derivative to GDS with its spare groups and revision cells, and its sign-off: 28 checks passed, record
       written by the run with --record; the project's checks, spare and revision checks passed
     - +38.2
     - 0
     - +6.8 (FF), +16.0 (SS)
     - 0
     - 0
     - 52,458 placed cells
     - 202.50 x 101.25 (20,503 um2)
   * - :doc:`release-9`
     - 52794d7
     - release 1.5: make signoff from a clean clone with the release bars, one make of the step graph in 85 minutes:
       SIGNOFF PASS for route-5, the layouts of releases 1.2, 1.3 and 1.4 and the derivative, every own check on each,
       and all five hand-offs
     - +38.2 (derivative), four-lane as release-8
     - 0
     - +6.8 (FF), +16.0 (SS) (derivative)
     - as l3-2 and eco-3
     - 0
     - every four-lane layout rebuilt bit for bit, the derivative's final DEF equal to l3-2's
     - 202.50 x 101.25 (20,503 um2) and 228.96 x 114.48 (26,211 um2)
   * - :doc:`hs-1`
     - 468aeed
     - release 1.6's closure plan: release 1.4's routed netlist timed with the grade's constraints at 848.5 ps, 48
       failing endpoints in eight classes, all logic depth
     - -44.8 (release 1.4's netlist)
     - -1.07
     - not timed
     - not routed (release 1.4's routes)
     - not routed
     - release 1.4's
     - 228.96 x 114.48 (26,211 um2)
   * - :doc:`hs-2`
     - 53d88ac
     - the speed grade from synthesis at 848.5 ps to GDS on release 1.4's outline and pins, with spare groups and
       revision cells; its sign-off and the project's checks, spare and revision checks and hand-off
     - +27.6
     - 0
     - +2.1 (FF), +20.8 (SS)
     - 0
     - 0
     - 67,844 placed cells
     - 228.96 x 114.48 (26,211 um2)
   * - :doc:`release-10`
     - 0f5069a
     - release 1.6: make signoff from a clean clone with the release bars, one make of the step graph in 67 minutes:
       SIGNOFF PASS for route-5, the layouts of releases 1.2, 1.3 and 1.4, the derivative and the speed grade, every
       own check and sum gate on each, and all six hand-offs
     - +27.6 (grade), others as release-9
     - 0
     - +2.1 (FF), +20.8 (SS) (grade)
     - as hs-2, l3-2 and eco-3
     - 0
     - every released layout rebuilt bit for bit through the sum gates, the grade's final DEF equal to hs-2's
     - 228.96 x 114.48 (26,211 um2) and 202.50 x 101.25 (20,503 um2)
   * - :doc:`mend-1`
     - 7fd1d67 (RTL), flow before 59755d2
     - release 1.7: the three blocks from synthesis with the mended RTL to GDS; sign-off of the four-lane block and
       timing of the grade, with the 52 output gates unfenced
     - +49.6 (four-lane), +18.4 (grade); the derivative +0.9 (flow)
     - 0
     - +5.0 and +6.5 (sign-off, FF); the derivative +1.9 (flow)
     - 0
     - 0; 1 and 2 pins over the slew limit at sign-off (four-lane, grade)
     - 159,308 instances (four-lane, flow)
     - 228.96 x 114.48; the derivative 201.42 x 100.71 from its own netlist
   * - :doc:`mend-2`
     - 59755d2
     - release 1.7: the three blocks from synthesis to GDS with the gates fenced and the derivative on release 1.5's
       outline and pins; sign-off of each (SIGNOFF PASS, 28 checks), the project's checks, spare and revision checks
       and hand-offs, the grade's abstract, period and power steps
     - +30.7 (four-lane), +27.3 (derivative), +18.9 (grade)
     - 0
     - +4.8, +2.7, +5.4 (FF)
     - 0
     - 0
     - 67,356, 51,843 and 66,129 placed cells
     - 228.96 x 114.48 (26,211 um2) and 202.50 x 101.25 (20,503 um2)
   * - :doc:`release-11`
     - 60a9f91
     - release 1.7: make signoff from a clean clone with the release bars, one make of the step graph in 52 minutes:
       SIGNOFF PASS for the four-lane block, the derivative and the grade, every own check and sum gate on each, the
       three hand-offs and the directed tests
     - +30.7, +27.3, +18.9
     - 0
     - +4.8, +2.7, +5.4 (FF)
     - 0
     - 0
     - the layouts of mend-2 bit for bit through the sum gates
     - 228.96 x 114.48 (26,211 um2) and 202.50 x 101.25 (20,503 um2)
