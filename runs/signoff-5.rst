signoff-5: route-5, the recovered layout at a smaller die
=========================================================

route-5 is the layout of release 1.1: the RTL and netlist of route-4 (synthesized netlist e09b2489..., 53,722
cells), with the repair buffers removed at their causes (runs recovery-0 and recovery-1) and the die sized for the
cells that remain. ``make place final THREADS=4 PNR_THREADS=8`` built it with the flow of commit 9f071ab in about 11
minutes (final DEF f0ea952c...). ``signoff run signoff/mica_ssc.toml -j 8 --record --out build/signoff/try5``
(version 1.6d, 18 minutes, the hand-off running beside it) then ran on ``build/synth/mica_ssc.v`` and
``build/layout/6_final.def`` and ``.gds`` with the locked bench, vectors and limits, whose die-area goal is now 21,000
to 27,880 um2. ``signoff/pending`` and ``tb/pending`` were empty.

Verdict: ``SIGNOFF PASS mica_ssc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``.
Record is not applicable because this run wrote ``runs/signoff.csv``. The goals check passed on all seven items,
``die_area_um2`` 26,211 among them. The rtl check noted that 1 of 37,161 compare points (a bit of lane 0's sine gain
register) rested on 20,000 random cycles rather than a proof; the same check of try4's layout, run without the
hand-off beside it, proved every point.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4 (signoff-4)
     - route-5 (signoff-5)
   * - Die, core
     - 234.90 x 117.45 um (27,589 um2)
     - 228.96 x 114.48 um (26,211 um2), core 226.80 x 112.32 um
   * - Placed cells in the free area, whole die (``make check-floorplan``)
     - 54.0% (11,926 of 22,073 um2)
     - 53.4% (11,070 of 20,715 um2)
   * - Lane columns, placed (lane 0 with the west strip)
     - 52.7%, 55.8%, 55.0%, 52.9%
     - 52.7%, 53.8%, 53.6%, 53.7%
   * - Global routing, first routes, then final
     - 1,539 tracks over on 1,225 edges, 0 at the end
     - 2,324 tracks over on 1,696 edges at first, 4 tracks over on 4 edges at the end with none short of tracks;
       detailed routing left no violation
   * - Setup slack, func, at SS, TT, FF
     - +28.5, +158.3, +226.6 ps
     - +62.2, +172.5, +231.9 ps
   * - Hold slack, func, at FF, TT, SS
     - +9.5, +14.9, +26.6 ps
     - +4.9, +10.0, +21.3 ps
   * - Setup and hold slack, shift, at SS and FF
     - +4,565 ps, +9.5 ps
     - +4,567 ps, +4.9 ps
   * - Clock latency at SS, port skew at SS, clock-pin slew at TT
     - 316.3 ps, 15.8 ps, 22.4 ps
     - 313.7 ps, 17.0 ps, 25.7 ps
   * - Power, workload run (``power_mw``)
     - 119.2 mW
     - 116.0 mW
   * - Standard-cell power (``power_mw`` less the memories' 84.1 mW)
     - 35.10 mW
     - 31.89 mW
   * - Static IR drop, worst rail
     - 1.23%
     - 1.25% (8.8 mV)
   * - Wire length, vias
     - 434,820 um, 676,913
     - 432,454 um, 644,252
   * - DRC, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean (39,629 markers of the 17 classes that stock blocks also show)
   * - SLVT share of the routed netlist
     - 3.8%
     - 8.4%
   * - Bench, mutants, control mutants, lines, branches
     - 12 runs, 90%, 85%, 99.5%, 98.5%
     - the same

Cells, area and power by class
------------------------------

``make power-classes`` on each run (``flow/power_classes.py``; TT, the workload run in functional mode, the
memories at sign-off's figure of 84.11 mW in both):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells, route-4
     - Cells, route-5
     - Area (um2), route-4
     - Area (um2), route-5
     - Power (mW), route-4
     - Power (mW), route-5
   * - Synthesized logic
     - 40,152
     - 40,750
     - 4,263.5
     - 4,277.0
     - 3.011
     - 3.013
   * - Registers
     - 11,778
     - 11,778
     - 4,840.3
     - 4,582.8
     - 20.008
     - 18.222
   * - Clock gates, lockup latches, scan ports
     - 56
     - 57
     - 7.3
     - 7.4
     - 0.017
     - 0.017
   * - Taps and row ends
     - 4,556
     - 4,482
     - 132.9
     - 130.7
     - 0
     - 0
   * - Clock tree
     - 906
     - 908
     - 173.2
     - 165.4
     - 9.221
     - 8.729
   * - Broadcast trees (``scan_en``, APB)
     - 0
     - 852
     - 0
     - 205.2
     - 0
     - 0.001
   * - Hold buffers
     - 640
     - 471
     - 53.9
     - 40.6
     - 0.048
     - 0.021
   * - Slew, load and fanout repair
     - 13,588
     - 9,888
     - 1,368.0
     - 1,364.6
     - 1.823
     - 1.832
   * - Setup repair
     - 13,715
     - 750
     - 988.2
     - 75.7
     - 0.952
     - 0.030
   * - Port buffers
     - 207
     - 236
     - 20.8
     - 21.2
     - 0.019
     - 0.022
   * - Tie cells
     - 805
     - 810
     - 35.2
     - 35.4
     - 0
     - 0
   * - Cells without fill, area without memories and fill
     - 86,416
     - 70,995
     - 11,883.3
     - 10,905.9
     - 35.100 (standard cells with fill, leakage 0.066)
     - 31.886 (leakage 0.100)
   * - Three repair classes
     - 27,943
     - 11,109
     - 2,410.1
     - 1,480.9
     - 2.823
     - 1.883

The registers save 1.79 mW: 2,657 are at SDFHx4 against 5,990, and 5,178 at SDFHx1. The clock tree saves 0.49 mW
with the lighter clock pins. The repair classes lose 16,834 cells and 0.94 mW. Leakage at TT rises from 0.066 to
0.100 mW, with 8.4% SLVT cells against 3.8%.

.. image:: placed.png
   :width: 800

The placed design (``runs/placed.png``, ``make placed-picture``): the strip south of the delay memory is now nearly
empty, since the glue between units and the port buffers stand in the fences of their logic, and lane 0's fence is
narrower by that room.

.. image:: routed.png
   :width: 800

The routed layout (``runs/routed.png``, ``make picture``), with the M6 and M7 clock trunks and the residual hops.

Worst paths
-----------

Setup at SS, +62.2 ps: ``prm_data[4]`` to ``u_staging.prm_ready``, the stream's ready decision. The port budget of
475 ps counts from the reference register's late arrival, and eight gates of header decode follow, while the ready
register hangs on the staging branch, whose leaf it reaches 63 ps before the reference register's late arrival (279.9
against 342.8 ps). It is the
path that stood 13.3 ps short after the tree in route-4; setup repair bounded to failing paths closes it at the tree
stage.

Hold at FF, +4.9 ps: ``prm_data[13]`` to ``u_staging.input_data[13]``, a stream input into its first register. The
input launches at the reference register's early arrival (174.5 ps) with no input delay, and the path is the port
buffer and two repeaters (52 ps), against the capture register's leaf at about 209 ps. In route-4 the worst hold was
the same kind of path, ``smp_i[0]`` at +9.5 ps. The hold recovery took out only buffers whose loads kept the 10 ps
hold margin on the global routes; the flow's own worst hold was 7.4 ps there and 4.6 ps on the extracted
wires, and sign-off reads 4.9 ps.

The two broadcasts
------------------

``python3 flow/repair_causes.py --broadcasts`` counts the cells behind ``scan_en`` and behind the APB request
registers, through synthesis's inverters:

.. list-table::
   :header-rows: 1

   * - Cells
     - route-4, placed
     - route-4, routed
     - route-5, placed
     - route-5, routed
   * - behind ``scan_en``
     - 1,409 repair buffers
     - 2,144 (1,373 repair, 771 rebuilt by setup repair)
     - 689 tree buffers, 7 repair
     - 689 tree buffers, 58 repair
   * - behind the APB request, address and write data
     - 623 (580 repair)
     - 551 (511 repair)
     - 324 (163 tree buffers, 118 repair)
     - 325 (163 tree buffers, 119 repair)

Sign-off's crossings check passed with the same 258 crossings, and its timing checks with the one-period bound on the
``pclk`` to ``clk`` paths unchanged. The scan shift of the final netlist passed through all 16 chains.

Project checks
--------------

On the same layout, with the layout files held as built: the floorplan check (die 53.4%, lane columns 52.7 to 53.8%,
no lane cell outside its column, all memory pins facing their logic, 16 chains of 734 or 735 flops on the placed and
on the routed design; its copy with a residual pin on the north edge fails), the clock-layer check (158 clock nets
from the roots to the last cluster drivers on M6 and M7 apart from pin access, 758 leaf nets on M1 to M5; its copy
with a trunk segment on M4 fails), the derate check in both modes (its copy without the aging term fails), the SLVT
share of the routed netlist (8.4%; its copy at one cell past 25% fails), the scan shift of the final netlist through
all 16 chains with the resets released and asserted, and the four-state check all passed.

Not run: hold buffers were not inserted or removed after detailed routing, and no ECO was needed.
