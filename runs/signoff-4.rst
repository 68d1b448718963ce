signoff-4: SIGNOFF PASS on route-4, at the locked outline
========================================================

route-4 is the layout of the RTL frozen at commit 7d95540 (with the assertions of 0e2d5e4, which leave the
synthesized netlist the same byte for byte) at the outline of the specification's die-area goal, 27,050 to
27,880 um2. ``make place final THREADS=4 PNR_THREADS=8`` built it with the flow of commit 1b6e6a8 in about five
minutes. ``signoff run signoff/mica_ssc.toml -j 8 --record`` (version 1.6d, 20 minutes) then ran on
``build/synth/mica_ssc.v`` and ``build/layout/6_final.def`` and ``.gds``, with the bench and vectors of commit
7d9ba78 and the locked limits that hold the die-area and gain-apply goals. ``signoff/pending`` was empty.

Verdict: ``SIGNOFF PASS mica_ssc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``. The
goals check passed on all seven items, among them ``die_area_um2`` 27,589 (27,050 to 27,880) and
``bench_gain_apply_samples`` 3 (at most 16). Record is not applicable because this run wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3 (signoff-3)
     - route-4 (signoff-4)
   * - Die, core
     - 238.14 x 119.07 um (28,355 um2)
     - 234.90 x 117.45 um (27,589 um2), core 232.74 x 115.29 um
   * - Placed cells in the free area, whole die (``make check-floorplan``)
     - 52.0% (11,864 of 22,829 um2)
     - 54.0% (11,926 of 22,073 um2)
   * - Lane columns, placed (lane 0 with the west strip)
     - 46.9%, 55.2%, 54.4%, 52.5%
     - 52.7%, 55.8%, 55.0%, 52.9%
   * - Global routing, first routes, then final
     - 80 tracks over on 75 gcell edges at the end
     - 1,539 tracks over on 1,225 edges, 0 after three extra iterations (tightest area 93% of what detailed
       routing can fill)
   * - Setup slack, func, at SS, TT, FF
     - +45.6, +167.5, +230.0 ps
     - +28.5, +158.3, +226.6 ps
   * - Worst setup path at SS
     - ``prm_valid`` to ``u_staging.header_channel[3]``
     - ``g_lane[0].u_lane.u_state.stamp[144]`` to ``g_lane[0].u_lane.u_visit_control.activation_soon[9]``
   * - Hold slack, func, at FF, TT, SS
     - +8.7, +14.1, +23.0 ps
     - +9.5, +14.9, +26.6 ps
   * - Worst hold path at FF
     - a scan link in a lane's unit-replica delay line
     - ``smp_i[0]`` to ``u_sample_in.strobe_i[0]`` (a port input)
   * - Setup and hold slack, shift, at SS and FF
     - +4,108 ps, +8.7 ps
     - +4,565 ps, +9.5 ps
   * - Clock latency at SS, TT, FF, port skew at SS, clock-pin slew at TT
     - 316.5 ps at TT, port skew 16.3 ps, 20.7 ps
     - 316.3, 237.2, 193.2 ps, 15.8 ps, 22.4 ps
   * - Worst data slew and load at SS
     - no pin over 60 ps
     - 53.2 ps, 2.8 fF, no pin over
   * - Power, workload run
     - 119.5 mW (macros 84.1, clock 9.2, leakage 1.8)
     - 119.2 mW (macros 84.1, clock 9.3, leakage 1.7)
   * - Static IR drop, worst rail
     - 1.23% (8.6 mV, VDD), 1.01% (VSS)
     - 1.23% (8.6 mV, VDD), 1.01% (VSS)
   * - Wire length, vias
     - 503,362 um, 695,257
     - 434,820 um, 676,913
   * - DRC, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean (35,416 markers of the 16 classes that stock blocks also show)
   * - Cells without fill, placed and routed (``flow/cell_classes.py``)
     - 78,468 and 82,724
     - 79,387 and 86,416
   * - Bench, gate-level runs, mutants, control mutants, lines, branches
     - 12 runs, 90%, 85%, 99.5%, 98.5%
     - 12 runs on RTL and on both netlists from four starts each, 90%, 85%, 99.5%, 98.5%

Floorplan
---------

route-3 sized its die until each lane column held its lane at 54% of the column's free area, and the west strip beside
the delay memory held only the sample input registers, so the block as a whole stood at 52.0%. The floorplan
generator now sizes the die on the block's free area as a whole. Three floorplans were placed and routed:

- route-4a gave the strip south of the delay memory to lane 0's fence. The placer filled it with the logic of lane 0's
  RAM1, which then sat west of the lane's memory stack, and the pin-facing check failed on that memory (89 of its 206
  pin nets reached their nearest cell on its pin side).
- route-4b gave the strip north of the delay memory to the staging unit, as the unit that receives the stream at the
  north-west pins and can spread along the north edge without crossing a memory stack, and left the strip south of
  the memory to the sample path and the glue between units. Placement filled 54.9% of the free area, at the edge of
  the one-point band, because the cells grew by 1.377 over the synthesized area, not the 1.35 that the generator took.
- route-4 is route-4b with the growth set to 1.37: 54.0% placed, die 27,589 um2.

.. image:: placed.png
   :width: 800

The placed design of route-4 (``runs/placed.png``, from ``make placed-picture``): the strip north of the delay memory
filled with staging logic, the strip south of it sparse, and each lane's fence east of its memory stack. The routed
layout is ``runs/routed.png``.

The check now counts the west strip with lane 0's column and holds the die to one point either side. On route-3's
placement it fails (52.0%, and 46.9% for lane 0 with the strip).

Global routing of route-4 started with 1,539 tracks over on 1,225 gcell edges and ended with none after three extra
iterations. Detailed routing left no violation.

Timing and hold
---------------

Setup closed at SS with the aging derate in both modes, with 28.5 ps in hand, less than route-3's 45.6 ps: the worst
path now runs from a lane's stamp registers to its activation compare, inside lane 0's column. Hold closed at SS and
FF in both modes. No ECO was needed.

In route-3, 1,987 of the 2,175 hold buffers stood on scan links, nearly all (1,946) on links between flops of
different leaf nets of the clock tree, where the capture clock can come late. Links within one leaf net needed 3. The
chains had been stitched by place before the tree existed, and about half of their links changed leaf net. The
stitching order, rather than buffers, is the better fix: after the tree each chain keeps its flops and its strip but
is stitched again with the flops of one leaf net together (``flow/scan_reorder.tcl``). The links between leaf nets
fell from 5,780 to 976 (862 repeaters that served only a dropped link went with them), the tree stage's hold repair
inserted 330 buffers, and the routed design has 369 on scan links. The worst hold path at FF is no longer a scan
link but the sample input ``smp_i[0]`` into its first register (+9.5 ps). Scan links remain the worst at SS (+26.6 ps)
and TT (+14.9 ps). ``make scan-sim`` shifted every chain of the final netlist with the new chain list.

``python3 flow/repair_causes.py --hold build/layout/6_final.def``:

.. code-block:: text

   hold buffers by what they feed
        369  scan link
        233  register data input
         32  logic before a register
          5  logic before a register and scan link
          4  memory input
          4  logic before a register and register data input
          1  memory input and scan link
   scan links
     within one leaf net      9667 links,    11 with    11 hold buffers
     between leaf nets         803 links,   157 with   274 hold buffers
     from a port or gate      1286 links,    37 with    90 hold buffers

Size account
------------

``python3 flow/cell_classes.py`` counts the cells by the step that added them, from their names and masters:

.. list-table::
   :header-rows: 1

   * - Class
     - route-3
     - route-4, placed
     - route-4
   * - Synthesized (53,722 in the netlist, some buffers and ties removed by repair)
     - 52,569
     - 53,267
     - 51,934
   * - Scan conversion (11,756 flops become scan flops in place, no cell added)
     - 0
     - 0
     - 0
   * - Lockup latches
     - 3
     - 4
     - 4
   * - Scan ports (input buffers, output gates and buffers)
     - 48
     - 48
     - 48
   * - Taps and row ends
     - 4,592
     - 4,556
     - 4,556
   * - Clock tree (trunk, memory leads, tree buffers)
     - 971
     - 0
     - 906
   * - Hold buffers
     - 2,175
     - 20
     - 640
   * - Slew, load and fanout repair
     - 19,733
     - 20,278
     - 13,588
   * - Setup repair
     - 1,502
     - 63
     - 13,715
   * - Port buffers (buffers on a port's net)
     - 311
     - 333
     - 207
   * - Tie cells
     - 807
     - 805
     - 805
   * - Memories
     - 13
     - 13
     - 13
   * - Cells without fill
     - 82,724
     - 79,387
     - 86,416

The classes and their causes:

- Taps and row ends follow the rows and the 30 um tap distance. Tie cells hold the memories' unused and constant
  pins, most of them one for each pin that would otherwise share a long tie net.
- Hold buffers: the scan links' share is fixed at its cause by the stitching order above. On memory inputs there are 5,
  because each stack's clock branch is led early by its own lead buffer. The 233 on register data inputs are mostly
  the port inputs and paths within one unit.
- Slew repair at placement (20,278) follows from the 60 ps limit at SS. ``flow/repair_causes.py --slew`` on the placed
  design puts 7,766 of them on 7,608 nets whose ends lie within 20 um (weak flop outputs with several loads), 4,739 on
  nets of 20 to 50 um, and 7,934 on 1,514 nets of 50 um or more. Of these long nets, 2,565 buffers are on nets inside
  the lane columns, about 2,400 on the top-level inverters and buffers of the APB write data, address and strobes that
  reach every lane from the control region, 1,409 on the ``scan_en`` tree, 436 in the APB interface, 320 in the
  staging unit's writes to the lanes and 131 on the sample path. The broadcasts have to reach all four lanes, so their
  wire spans the lanes wherever the driver stands. Fewer repeaters would need repair to count long nets on the upper
  layers that the router gives them (repair estimates every wire at one average of the lower layers); that was not
  tried.
- Setup repair: the tree stage's repair found one endpoint 13.3 ps short and rebuilt the buffering of the paths it
  worked on, removing 8,759 of the placement's repeaters and inserting 14,611 smaller ones (cell area 1.7% less). That
  moved those cells from the slew class to this one and added about 5,900. route-3's tree stage started 1.2 ps short
  and rebuilt little.
- Port buffers stand at every port that switches, as sign-off requires; repair may resize or replace them.

Verification
------------

The bench's 12 runs now include back-to-back APB transfers (errors, resets), the gain-apply figure (workload, 3
samples), and the two outcomes that the interface settled (gating, lateness, resets; RV-7 to RV-9 in
:doc:`../doc/design_review`). Lines 73 and 74 of ``ssc_apb_interface.sv``, the wait for the previous acknowledge, stay
uncovered: at the specified clocks the acknowledge has fallen by the edge after a completing edge, so no transfer can
find it high, and a copy of the RTL without the wait passes every run.

The same six mutants survive as in signoff-3. The new assertions on the lane clock-gate enable and the delay memory's
enable catch copies of survivors 14, 15, 100 and 102 in the bench, but the mutant check simulates the RTL as
synthesis reads it, without assertions, so they stay survivors there. Survivor 27 is proved equal, by the sign-off
command and by ``make mutant-proof`` with its sed. Survivor 107 (``access_done`` inverted at the response load) is
neither caught nor proved: the equivalence tool lets ``clk`` and ``pclk`` tick in any order and finds a difference
after an APB reset in mid-access, which simulation reproduces only with a ``pclk`` period of 2 ns or less. 420
simulated cases from 2.5 to 10.1 ns showed none, but that is not a proof, and the item stays open.

Project checks
--------------

On the same layout, with the layout files held as built: the floorplan check (die 54.0%, columns above, no lane cell
outside its column, all memory pins facing their logic, 16 chains of 734 or 735 flops on the placed and on the routed
design), the clock-layer check (188 clock nets from the roots to the last cluster drivers on M6 and M7 apart from pin
access, 726 leaf nets on M2 to M5), the derate check in both modes, the SLVT share of the routed netlist (3.8%), the
scan shift of the final netlist through all 16 chains with the resets released and asserted, and the four-state check
all passed, and each failed on its bad copy.
