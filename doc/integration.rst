Integration
===========

``mica_ssc`` is delivered to the SoC as one hardened block on ASAP7. It is placed in the top as a macro of class
``BLOCK`` and timed there through its Liberty views. Inside it are one flat level of standard cells and its 13 memory
macros, routed on M1 to M7 under a power grid that ends in supply pins on M9. The ports, their cycle rules and the
registers are given in :doc:`interface`.

``make handoff`` writes the views into ``build/handoff`` from the routed layout (``HANDOFF_DEF``, by default
``build/layout/6_final.def``, with its netlist and GDS beside it). ``make signoff`` runs it after the sign-off run and
the project's own checks. The folder's ``manifest.txt`` lists every view with the way it was made and its figures,
and it is the reference for the layout at hand. The figures below are those of the signed-off layout, route-3
(238.14 x 119.07 um, run signoff-3), from ``make handoff`` on it (record handoff-3 in ``runs/``).

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content and origin
   * - ``mica_ssc.gds``
     - The final GDS of the layout, unchanged.
   * - ``mica_ssc.lef``
     - Abstract: outline, signal pins on M4 and M5, supply pins on M9, and an obstruction over the whole outline on
       every layer that the block uses. Written by ``write_abstract_lef -bloat_occupied_layers``.
   * - ``mica_ssc_ss_aged.lib``
     - Timing view at SS (0.63 V, 100 C) with the derates of sign-off: 5% early and late on cells and nets, a further
       4% on late cell delays for aging, and 10% on the typical-only memories. Written by ``write_timing_model`` in a
       session with only the SS cells, the extracted parasitics and the functional constraints loaded.
   * - ``mica_ssc_ff.lib``
     - The same at FF, from a session of its own.
   * - ``mica_ssc.v``
     - The final netlist, without fill, tap and decap cells.
   * - ``mica_ssc.spef``
     - Parasitics extracted from the layout with the platform's RC rules, and the platform's via resistance. ASAP7
       has one set of rules, so the one file serves SS and FF.
   * - ``mica_ssc.func.sdc``, ``mica_ssc.shift.sdc``
     - The constraints of both modes as sign-off reads them, with the grade settings written in, clocks propagated
       and each port budget's reference register named. They read without the project and its build folder.
   * - ``grade.tcl``, ``grade_change.py``
     - The grade settings (aging derate, transition limits, clock layers) and the script that writes them into a
       run-time copy of the platform.
   * - ``pin_order.csv``
     - The floorplan's pin order: pin, direction, edge, layer and the pin's point on the edge in um.

Each corner's Liberty view is written in a session that has only that corner loaded. With both loaded, the FF view
would take the SS clock to output and hide hold misses at the top. The views are written from constraints without
``set_driving_cell``, since the driving cell on the clock pins would otherwise be counted into every arc.

``make handoff`` reads every view back in OpenROAD before it finishes. The netlist is timed with the parasitics and
each mode's constraints (function at SS and FF, scan shift at SS), and the abstract and both Liberty views are read
into a placement test, where their pins must agree bit by bit.

Placement
---------

The outline of route-3 is 238.14 x 119.07 um, a whole number of the block's rows (0.27 um) and sites (0.054 um). The
block has no site of its own, so the top's rows are cut around it. Its pins lie on the platform's M4 and M5 tracks
(both 0.048 um apart, offset 0.012 um) with the block at the origin. Placed at a multiple of 0.048 um in x and in y,
they stay on the top's tracks. ``place_macro`` snaps to that grid: the placement test asked for (21, 21) and placed
the block at (21.024, 21.024).

The pin order describes orientation R0, with the sample input on the west edge. A mirrored placement moves the pins
with it (``MY`` puts the samples on the east edge).

The placement test in ``build/handoff/placetest`` is the SoC team's first step. It reads the technology LEF, the
cell LEF and the abstract, writes a top with the block and one buffer at each of its 213 signal pins, places the
block with ``place_macro``, cuts the rows 1.08 um around it, puts each buffer 2 um outside its pin, legalizes them
and runs ``check_placement``. It then routes every pin net, and the detailed router leaves no violation. A second run
with one buffer fixed over the block must fail ``check_placement`` on the overlap.

Pins
----

Every signal pin is 0.024 x 0.084 um at the edge, on M5 on the north and south edges and on M4 on the east and west
edges. Pins run in the order below, west to east on the north and south edges and south to north on the east and
west edges. ``flow/floorplan.py`` writes the order, and ``make handoff`` holds the abstract to it, pin by pin.

.. list-table::
   :header-rows: 1
   :widths: 10 8 42 40

   * - Edge
     - Pins
     - Order
     - Place on the edge in route-3 (um)
   * - north
     - 153
     - ``prm_data[63:32]``, ``prm_valid``, ``prm_first``, ``prm_last``, ``prm_ready``, ``prm_data[31:0]``, ``clk``,
       ``rst_n``, ``pclk``, ``presetn``, ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr[11:0]``,
       ``apb_wdata[31:0]``, ``apb_rdata[31:0]``, ``apb_ready``, ``apb_slverr``
     - x from 35.96 to 236.80. ``prm_valid`` is at 67.98, the stream ends at 102.97, ``clk`` is at 124.33 and
       ``pclk`` at 190.86, and the APB group starts at 191.96.
   * - south
     - 34
     - ``scan_in[i]`` and ``scan_out[i]`` of each chain side by side, chain 0 in the west, with ``scan_en`` and
       ``scan_mode`` in the middle
     - x from 5.48 to 232.62, ``scan_en`` at 118.57
   * - east
     - 17
     - ``res_valid``, ``res_i[7:0]``, ``res_q[7:0]``
     - y from 46.96 to 62.94
   * - west
     - 9
     - ``smp_valid``, ``smp_i[3:0]``, ``smp_q[3:0]``
     - y from 83.05 to 91.02

Buses run from their top bit to bit 0 in the direction of the order.

Clocks and resets
-----------------

``clk`` runs at 1047.552 MHz, ``pclk`` at 100 MHz, and the two are asynchronous. In scan shift both are driven from
one 100 MHz source. Every crossing between them passes a synchronizer inside the block, and the constraints bound
each crossing path to one ``clk`` period.

The clock pins feed trunks on M7 and M6 inside the block, so the top must clock the block early by its insertion
delay, as for any hard macro. The Liberty views carry that delay as clock tree path arcs, and a clock tree builder at
the top balances against them. The top's clock must reach the pins within the 40 ps clock transition limit.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (route-3)
     - SS
     - FF
   * - ``clk`` insertion delay, registers and memories, least to most
     - 208 to 343 ps
     - 125 to 204 ps
   * - ``clk`` mean arrival at the registers, with the input driver of sign-off
     - 316.5 ps
     - 193.3 ps
   * - ``pclk`` insertion delay, least to most
     - 104 to 117 ps
     - 56 to 75 ps
   * - Capacitance of the ``clk`` and ``pclk`` pins
     - 2.94 fF, 2.92 fF
     - 3.40 fF, 3.38 fF
   * - Least period in the views, ``clk``
     - 903.1 ps
     - 503.7 ps

The insertion delays are those of the views at zero input slew. Both resets are asserted asynchronously and released
through two-flop synchronizers, ``presetn`` in the ``pclk`` domain and ``rst_n`` in both domains, so the top needs no
timing relation between a reset pin and either clock. ``rst_n`` may be a pulse of any width. The constraints bound each reset pin's path to one period of the mode's clock, with no hold check, and
the views turn that bound into a setup arc at ``rst_n`` and ``presetn``. In scan mode the synchronizers are bypassed
and the tester drives both resets.

Power
-----

The block's supply pins are ``VDD`` and ``VSS`` on M9, in vertical stripes 0.8 um wide at a pitch of 4.32 um that
alternate between the nets. In route-3 there are 55 of ``VSS`` at x = 1.76 + 4.32 k um and 54 of ``VDD`` at
x = 3.92 + 4.32 k um, each from y = 1.071 to 117.999 um. Inside the block the grid runs on M8 (horizontal), M5 to M7
straps and the M1 and M2 follow-pins, and the memories join it through M5 straps over each stack. The top's grid
connects to the stripes from above.

The static drop of the block adds to that of the top's grid, so the 2% limit per rail is shared between the two. The
block's own drop, measured by sign-off on the layout of route-3 (run signoff-3) at the workload's 119.5 mW, is 1.23%
(8.6 mV) on the worst rail.

Routing layers
--------------

Signals and clocks inside the block use M1 to M7, with the clock trunks on M6 and M7. M8 and M9 carry only the power
grid. The abstract blocks every layer from M1 to M9 over the whole outline, so the top routes no signal over the
block, and each pin is reached from outside the outline on its own layer.

Timing at the ports
-------------------

The block was closed against the budgets below. Every budget counts from the mean arrival of the clock at the
block's registers, not from the clock pin. An input delay of 380 ps therefore means that the block meets setup when
the value at the pin has settled 380 ps after the clock edge at its average register. Each delivered SDC names the
register that stands for that mean.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Ports
     - Clock
     - Delay, late
     - Delay, early
   * - ``smp_valid``, ``smp_i``, ``smp_q`` (input)
     - ``clk``
     - 380 ps
     - 0
   * - ``prm_valid``, ``prm_first``, ``prm_last``, ``prm_data`` (input)
     - ``clk``
     - 475 ps
     - 0
   * - ``prm_ready`` (output)
     - ``clk``
     - 475 ps
     - 0
   * - ``res_valid``, ``res_i``, ``res_q`` (output)
     - ``clk``
     - 430 ps
     - 0
   * - APB inputs and outputs
     - ``pclk``
     - 4.5 ns
     - 0
   * - ``scan_in`` and ``scan_out``, function
     - both
     - 380 ps and 430 ps
     - 0
   * - ``scan_in`` and ``scan_out``, scan shift
     - ``clk``
     - 4.5 ns
     - 0

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loads 10 fF. Setup uncertainty is 30 ps on ``clk``
and 300 ps on ``pclk``, hold uncertainty 8 ps on both, and the transition limits are 60 ps on data and 40 ps on
clocks. ``scan_en`` and ``scan_mode`` are held at 0 in function and at 1 in scan shift.

At the top the Liberty views replace these budgets. Their checks and delays refer to the clock pin, and they already
hold the block's insertion delay. This is why a sample input must be held until about 175 to 229 ps after the
``clk`` edge at the pin at SS, and why the setup time there is negative. With the block clocked early by its
insertion delay, the hold requirement falls before the clock edge at the top's registers, and most of the period is
left for the path to the pin.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Arcs of the views (route-3), least to most
     - SS
     - FF
   * - Setup at ``smp_*``
     - -148 to -31 ps
     - -106 to -52 ps
   * - Hold at ``smp_*``
     - 173 to 242 ps
     - 122 to 165 ps
   * - Setup at ``prm_valid``, ``prm_first``, ``prm_last``, ``prm_data``
     - -162 to 72 ps
     - -112 to 22 ps
   * - Hold at ``prm_valid``, ``prm_first``, ``prm_last``, ``prm_data``
     - 85 to 259 ps
     - 75 to 170 ps
   * - Clock to output, ``res_*`` (least load)
     - 411 to 651 ps
     - 241 to 399 ps
   * - Clock to output, ``prm_ready``
     - 512 to 556 ps
     - 309 to 334 ps
   * - Setup at the APB inputs
     - 301 to 990 ps
     - 160 to 493 ps
   * - Clock to output, APB outputs
     - 234 to 872 ps
     - 126 to 459 ps

The APB arcs are long because the 4.5 ns budgets on a 10 ns clock leave those paths to plain wires and small
drivers. They still leave more than 3 ns of the ``pclk`` period to the top.

Read back on the delivered netlist, constraints and parasitics in OpenROAD, the functional mode of route-3 has a worst
setup slack of +45.8 ps at SS and a worst hold slack of +8.7 ps at FF, against +45.6 ps and +8.7 ps in sign-off. Paths
that touch the memories rest on their typical-only views and are estimates.

What the abstract does not carry
--------------------------------

- Routing resources over the block. The obstruction covers M1 to M9 on the whole outline.
- The memories' layout. The kit has none for ``fakeram7_256x32`` and ``fakeregfile_64x64``, so the GDS holds them as
  empty cells, and sign-off takes them as their LEF pins.
- Scan timing. The views are of the functional mode, so ``scan_en`` and ``scan_mode`` have no arcs. The chains, the
  shift budgets and the lockup latches between ``pclk`` and ``clk`` registers are timed only flat, with
  ``mica_ssc.shift.sdc``, the netlist and the parasitics.
- A separate derate. The arcs already hold the OCV, aging and memory derates of sign-off, at FF as well as at SS.
  The top must not derate the block's arcs again.
- Path exceptions given with ``-to`` or ``-through``. The model writer leaves them out, so the crossing bounds
  between ``clk`` and ``pclk`` make the views slightly tighter than the block's own timing.
- Power. The views hold no leakage or switching power, and the block's share of the drop is given above.
- Antenna data. ASAP7 has no antenna rules.

In scan shift the lane clock gates are held open through their test enable. OpenSTA, reading the kit's Liberty for
the clock gate, then passes no rising edge to the lane registers, because the condition on one falling arc switches
the rising arc off. ``make handoff`` reads a run-time copy of the sequential cells' Liberty without that condition,
as sign-off does, and flat timing of the block at the top needs the same.

Each ``scan_out`` is gated by ``scan_en`` after its chain's last flop, so it is low in function.
