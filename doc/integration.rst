Integration
===========

``mica_ssc`` is delivered to the SoC as one hardened block on ASAP7. It is placed in the top as a macro of class
``BLOCK`` and timed there through its Liberty views. Inside it are one flat level of standard cells and its 13 memory
macros, routed on M1 to M7 under a power grid that ends in supply pins on M9. The ports, their cycle rules and the
registers are given in :doc:`interface`.

The views of each block come from its hand-off target (``make four-handoff``, ``l3-handoff``, ``hs-handoff``),
which writes them into ``build/four/handoff``, ``build/l3/handoff`` and ``build/hs/handoff`` from the block's routed
layout. ``make signoff`` runs it after the block's sign-off run and the project's own checks. The folder's
``manifest.txt`` lists every view with the way it was made and its figures, and it is the reference for the layout at
hand. Release 1.7's views replace those of releases 1.4 to 1.6 (see Release 1.7). Where the sections below give
figures without naming a release, they are those of release 1.1, the layout route-5 (record handoff-6 in
``runs/``), and the manifest of each block gives its own. Figures that rest on the memories' typical-only timing views
are estimates, as noted where they appear.

Release 1.1 replaces the layout of release 1.0.1 (route-4) with a smaller one, from which repair buffers were removed
at their causes (record recovery-1 in ``runs/``). The outline shrinks from 234.90 x 117.45 um (27,589 um2) to
228.96 x 114.48 um (26,211 um2). The pins keep their order, edges and layers, but every pin lies at a new place on its
edge (see Pins), so pin places and routes taken from the release 1.0.1 abstract must be redone. The port timing moved
with the layout. The largest change in the views' arcs is at ``presetn``, whose recovery arc is now 40 to 64 ps at SS
against 221 to 269 ps in release 1.0.1 (20 to 33 ps against 114 to 137 ps at FF). The setup arcs of ``apb_sel`` rose
the most, to 508 to 553 ps at SS from 362 to 398 ps. The views of one release must not be mixed with the abstract or
GDS of the other.

Release 1.2 is an ECO on the routed layout of release 1.1 (route-5), so the outline, pins, pin order and abstract
LEF are those of release 1.1 byte for byte, and a top that placed release 1.1 places release 1.2 without edits. Its
views come from ``make handoff`` on the ECO layout (``HANDOFF_DEF=build/eco/layout/6_final.def``, which ``make
signoff`` writes to ``build/eco/handoff``; run eco-1). For software it changes three things (:doc:`interface`):

- ``ID`` reads revision 2 (0x55C0_0402 with four lanes).
- ``RESIDUAL_LEVEL`` at 0x024 is new: the sum of ``|res_i| + |res_q|`` over the last complete block of 512 residuals,
  for setting ``scale``.
- Offset 0x024 now answers. In release 1.1 an access to it completed with ``apb_slverr``, so software that probes
  unmapped offsets must use another, such as 0x028.

The port timing moved by a few picoseconds with the rerouted nets. Against release 1.1's views, the clock-to-output
arcs of ``res_i``, ``res_q`` and ``res_valid`` are up to 4.2 ps slower at SS (``res_q``: 400.4 to 513.2 ps, was 396.2
to 510.2) and 1.8 ps at FF, and the APB arcs moved by at most 1.5 ps either way; no other arc moved by more than
0.5 ps. Both views of release 1.2 are at most 2 ps optimistic against flat timing, as before.

Release 1.3 is an ECO on release 1.2's layout with the same outline, pins, pin order and abstract LEF (byte for byte),
and the same register map: ``ID`` still reads revision 2. It adds spare cells and makes the revision field
metal-programmable, so that the next functional fix can be made in metal alone. Its views come from ``make
eco2-handoff`` (``build/eco2/handoff``; run eco-2), which also hands over ``spares.txt``: each of the 56 spare groups
with its centre, unit and cells, and the reach (22.87 um, against 25 um). A group holds two ``INVx1``, two
``NAND2x1``, two ``NOR2x1``, an ``AO222x2``, an ``OA222x2``, an ``XOR2x2``, a ``BUFx6f``, two ``SDFHx1`` and its tie
cells, of regular threshold voltage, with inputs tied and outputs open. The revision's tie pairs and read gates stand
in the register block's fence at x = 194.7 to 197.5 um, y = 106.65 to 109.1 um, as ``u_registers.u_revision.g_bit[k]``
(:doc:`specification`, section Release 1.3). The port timing of the views moved by at most 0.3 ps from release
1.2's. The figures below are release 1.1's.

Release 1.4
-----------

Release 1.4 is a metal-only ECO on release 1.3's layout. For software it changes two things (:doc:`interface`):

- ``ID`` reads revision 3 (0x55C0_0403 with four lanes).
- ``STATUS`` bit 2, ``level_ready``, is new. It is set each time ``RESIDUAL_LEVEL`` takes a new block's sum and is
  cleared by writing 1 to bit 2. It read 0 in releases 1.1 to 1.3.

Software that clears ``restart`` or ``strobe_error`` by writing all ones to ``STATUS`` now clears ``level_ready`` as
well, and should write 0x3 to keep it. Software that compares ``STATUS`` with a fixed value must mask bit 2.

The layout keeps release 1.3's outline, pins, pin order and abstract LEF (byte for byte), and every cell of release
1.3 in its place with its type and size. Only the masks of M2 to M7 and V1 to V6 are new; the hand-off's
``masks.txt`` (``flow/mask_list.py``) lists every GDS layer with its verdict against release 1.3's GDS. Its views come
from ``make eco3-handoff`` (``build/eco3/handoff``; run eco-3), which also hands over ``spares.txt`` with the 9 used
spare cells marked (8 of them in the register block's group ``spare_g55``, which keeps 6) and ``scan_chains.txt``:
chain 13 now has 739 flops, since the new register (``spare_g55_flop0``) stands between ``replace_count[2]`` and
``replace_count[8]``; the other chains keep 738. The views are at most 1.0 ps (SS) and 0.8 ps (FF) optimistic
against flat timing, as in release 1.3, and their port slacks moved by at most 0.1 ps from release 1.3's.

Three-lane derivative
---------------------

``mica_ssc_l3`` (release 1.5) is a second block of the product line with three lanes. It is a hard macro of its own,
not a setting of ``mica_ssc``: the LEF macro, the Liberty cell, the GDS top and the netlist's module are all named
``mica_ssc_l3``. Its ports, port names, clocks, modes, cycle rules and constraints are those of ``mica_ssc``, so
:doc:`interface` and the sections below hold for it except for what this section lists. Its views come from ``make
l3-handoff`` (``build/l3/handoff``; runs mend-2 and release-11).

For software:

- 48 channels (0 to 47). An access to the registers of channels 48 to 63 (0x700 to 0x7FC) completes with
  ``apb_slverr`` and has no effect, and a stream set for those channels is discarded and counted in ``FORMAT_COUNT``.
- ``ID`` reads 0x55C0_0303 (three lanes, revision 3). ``STATUS.level_ready`` is as in release 1.4.

For the layout:

- The outline is 202.50 x 101.25 um (20,503 um2), again a whole number of rows and sites, with 10 macros inside (the
  delay memory and three two-port memories a lane).
- The pins keep ``mica_ssc``'s order, edges, layers and sizes on every edge, at new places: the north edge from
  x = 20.41 to 201.08 um (``prm_valid`` at 52.43, the stream ending at 87.42, ``clk`` at 108.25, ``pclk`` at 147.47,
  the APB group from 148.76), the south edge from 4.86 to 197.68 um (``scan_en`` at 100.76), the east edge from
  y = 38.56 to 54.59 um and the west edge from 19.12 to 27.13 um. The clock pins stand at the centre of the lane
  columns rather than a third of the way along the block. ``pin_order.csv`` gives every place, and the hand-off's
  pin check holds its sequence on every edge to ``mica_ssc``'s.
- The supply pins are 46 stripes of ``VDD`` and 47 of ``VSS`` on M9, 0.8 um wide at a pitch of 4.32 um as in
  ``mica_ssc``, from y = 1.071 to 100.179 um.
- At the workload the block draws 89.58 mW, of which the memories' stated power is 64.88 mW. Its own static drop is
  1.23% (8.6 mV) on ``VDD`` and 1.11% (7.8 mV) on ``VSS`` (run mend-2). Both rest on the memories' typical-only views
  and are estimates.
- The Liberty views are at most 0.6 ps (SS) and 0.3 ps (FF) optimistic against flat timing, and the placement test
  placed the abstract and routed to its 213 signal pins (run mend-2).
- ``spares.txt`` lists 49 spare groups of 14 cells, of release 1.3's cell mix, with every standard cell within
  22.65 um of a group, and no spare in use. The revision field's tie pairs stand in the register block, so the
  derivative takes metal-only changes as ``mica_ssc`` did in release 1.4.

Speed grade
-----------

``mica_ssc_hs`` (release 1.6) is release 1.4's four-lane block for an SoC whose core clock runs at 1178.496 MHz.
It is a hard macro of its own: the LEF macro, the Liberty cell, the GDS top and the netlist's module are named
``mica_ssc_hs``. Its register map, ``ID`` (0x55C0_0403), ports, pin names, modes and cycle rules are release 1.4's,
so :doc:`interface` and the sections below hold for it except for what this section lists. Its views come from
``make hs-handoff`` (``build/hs/handoff``).

For the clock and the ports:

- ``clk`` has a period of 848.5 ps in ``func`` (1178.5 MHz). ``pclk`` and the shift mode are unchanged.
- The port budgets keep their share of the period: ``smp_*`` 338 ps, ``prm_*`` 423 ps in and out, ``res_*`` 383 ps,
  counted from the mean clock arrival as before. The APB budgets stay at 4.5 ns.
- The constraints to use at the top are ``mica_ssc_hs.func.sdc`` and ``mica_ssc_hs.shift.sdc`` of the hand-off, and
  the Liberty views were timed at 848.5 ps. The views of ``mica_ssc`` must not be used for the grade, nor the other
  way round.

For the layout, the grade drops into release 1.4's place. Its outline (228.96 x 114.48 um), its pins with their
edges, layers, sizes and places, and its supply stripes on M9 are release 1.4's: ``make hs-abstract-check`` compares
the abstract LEF with the four-lane block's, which keeps them too, shape by shape and finds no difference. The obstruction and the GDS inside are
the grade's own, since it is laid out anew from synthesis. ``spares.txt`` lists 55 spare groups of release 1.3's cell
mix with every standard cell within 23.06 um of a group and no spare in use, and the revision field's tie pairs stand
in the register block, so the grade takes metal-only changes as release 1.4 did.

For power and timing at the top:

- At the workload the grade draws 129.15 mW, of which the memories' stated power is 93.59 mW. The drop analysis
  takes the memories' power of the grade's limits (1.125 mW a 256x32 memory and 1.35 mW a 64x64 memory, nine eighths
  of the four-lane figures). Its own static drop is 1.41% (9.87 mV) on ``VDD`` and 1.10% (7.73 mV) on ``VSS`` (run mend-2). Both rest on the
  memories' typical-only views and are estimates. Against the four-lane block on the same workload the grade draws 12.9 mW
  more, a little less than the clock ratio alone would give (``make hs-power-compare``, run mend-2).
- The Liberty views are at most 0.2 ps (SS) and 0.8 ps (FF) optimistic against flat timing, and the placement test
  placed the abstract and routed to its 213 signal pins. The views' ``minimum_period`` of ``clk`` is 829.7 ps at SS
  aged and 491.3 ps at FF (run mend-2).

Release 1.7
-----------

Release 1.7 lays the three blocks out again from synthesis with two mends of the RTL, and its views replace those of
release 1.4 (``mica_ssc``), release 1.5 (``mica_ssc_l3``) and release 1.6 (``mica_ssc_hs``). Each keeps its outline,
its pins with their edges, layers, sizes and places, and its supply stripes on M9, so a top that placed the earlier
release places release 1.7 without edits. The four-lane block and the grade take release 1.4's pin table and the
derivative release 1.5's, and ``make hs-abstract-check`` finds the grade's abstract equal to the four-lane block's
shape by shape. The obstructions, the GDS inside, the netlist and the parasitics are new, and the views of one release
must not be mixed with the abstract or GDS of another. The register map and ``ID`` are unchanged.

What the SoC sees at the ports (:doc:`interface`):

- ``prm_ready``, ``res_valid``, ``res_i`` and ``res_q`` are 0 from the moment ``rst_n`` falls, and ``apb_ready``,
  ``apb_slverr`` and ``apb_rdata`` from the moment ``presetn`` falls, instead of from the next clock edge. Each of
  these outputs comes from its register through a gate driven by the domain's reset synchronizer.
- For a second set of a channel whose pending set becomes due, ``prm_ready`` falls one cycle earlier than before, in
  the cycle that the stream rule gives.

For timing at the top:

- The clock-to-output arcs of the gated outputs include the gate. The views carry no arc from a reset pin to an
  output: the timer does not follow the synchronizer flops' clear arcs, so the fall of an output after its reset pin
  falls is not timed, and a top must not count on a bound for it.
- The four-lane block's views are at most 0.8 ps (SS) and 0.5 ps (FF) optimistic against flat timing, and
  pessimistic by up to 33.0 ps (SS) and 18.2 ps (FF) on the ``clk`` outputs, as before, where the budget captures
  at the reference register's late arrival. The derivative's are at most 0.6 ps (SS) and 0.3 ps (FF) optimistic,
  the grade's 0.2 ps (SS) and 0.8 ps (FF).
- Each ``spares.txt`` lists the block's spare groups with no spare in use: 55 groups with every standard cell within
  22.76 um of one in the four-lane block, 49 within 22.65 um in the derivative and 55 within 23.06 um in the
  grade. The revision field's tie pairs stand in the register
  block, so each block takes metal-only changes.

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
       session with only the SS cells, the extracted parasitics and the functional constraints loaded, then completed
       by ``flow/view_arcs.py`` with the terms that the model writer leaves out (see Timing at the ports).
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

The outline of route-5 is 228.96 x 114.48 um (26,211 um2), a whole number of the block's rows (0.27 um) and sites (0.054 um). The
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
     - Place on the edge in route-5 (um)
   * - north
     - 153
     - ``prm_data[63:32]``, ``prm_valid``, ``prm_first``, ``prm_last``, ``prm_ready``, ``prm_data[31:0]``, ``clk``,
       ``rst_n``, ``pclk``, ``presetn``, ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr[11:0]``,
       ``apb_wdata[31:0]``, ``apb_rdata[31:0]``, ``apb_ready``, ``apb_slverr``
     - x from 25.40 to 227.53. ``prm_valid`` is at 57.42, the stream ends at 92.41, ``clk`` is at 118.24 and
       ``pclk`` at 166.67, and the APB group starts at 167.44.
   * - south
     - 34
     - ``scan_in[i]`` and ``scan_out[i]`` of each chain side by side, chain 0 in the west, with ``scan_en`` and
       ``scan_mode`` in the middle
     - x from 5.34 to 223.64, ``scan_en`` at 113.96
   * - east
     - 17
     - ``res_valid``, ``res_i[7:0]``, ``res_q[7:0]``
     - y from 45.85 to 61.88
   * - west
     - 9
     - ``smp_valid``, ``smp_i[3:0]``, ``smp_q[3:0]``
     - y from 25.74 to 33.76, below the delay memory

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

   * - Figure (route-5)
     - SS
     - FF
   * - ``clk`` insertion delay, memories and registers, least to most
     - 188 to 323 ps
     - 120 to 196 ps
   * - ``clk`` mean arrival at the registers, with the input driver of sign-off
     - 313.7 ps
     - 191.3 ps
   * - ``pclk`` insertion delay, least to most
     - 80 to 88 ps
     - 49 to 54 ps
   * - ``pclk`` mean arrival at the registers
     - 102.3 ps
     - 60.1 ps
   * - Capacitance of the ``clk`` and ``pclk`` pins
     - 3.06 fF, 5.01 fF
     - 3.52 fF, 5.46 fF
   * - Least period in the views, ``clk`` and ``pclk``
     - 897.1 ps, 1,020.5 ps
     - 494.1 ps, 666.6 ps

The insertion delays are those of the views' clock tree path arcs at zero input slew. The least ``clk`` figure is
that of the memories, whose clock pins are led early by their own branches. The least periods hold the memories'
typical-only views and are estimates.

Both resets are asserted asynchronously and released through two-flop synchronizers, ``presetn`` in the ``pclk``
domain and ``rst_n`` in both domains, so the top needs no timing relation between a reset pin and either clock.
``rst_n`` may be a pulse of any width. The constraints bound each reset pin's path to one ``clk`` period with
``set_max_delay -ignore_clock_latency``, with no hold or removal check. The views carry that bound as recovery arcs
from the clock pins, with no clock insertion taken off. Each edge's arc holds the longer of the path to the
synchronizers plus their recovery time and the path to the scan-mode bypass gate, which the bound also ends at. The top
must time each reset pin with the same ``set_max_delay -ignore_clock_latency`` from its own reset source, as the
delivered constraints do, and needs no removal check. Timed against a clock edge instead, the arcs are pessimistic by
the block's insertion delay. In scan mode the synchronizers are bypassed and the tester drives both resets.

Power
-----

The block's supply pins are ``VDD`` and ``VSS`` on M9, in vertical stripes 0.8 um wide at a pitch of 4.32 um that
alternate between the nets. In route-5 there are 53 of ``VSS`` at x = 1.76 + 4.32 k um and 52 of ``VDD`` at
x = 3.92 + 4.32 k um (left edges), each from y = 1.071 to 113.409 um. Inside the block the grid runs on M8 (horizontal), M5 to M7
straps and the M1 and M2 follow-pins, and the memories join it through M5 straps over each stack. The top's grid
connects to the stripes from above.

The static drop of the block adds to that of the top's grid, so the 2% limit per rail is shared between the two. The
block's own drop, measured by sign-off on the layout of route-5 (run signoff-5) at the workload's 116.0 mW, is 1.25%
(8.8 mV) on ``VDD`` and 0.98% (6.9 mV) on ``VSS``. Both figures are estimates: the memories, which draw 84.1 mW of the
total, have typical-only views, and their power is what those views state.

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
hold the block's insertion delay. This is why a sample input must be held until about 209 to 264 ps after the
``clk`` edge at the pin at SS, and why the setup time there is negative. With the block clocked early by its
insertion delay, the hold requirement falls before the clock edge at the top's registers, and most of the period is
left for the path to the pin.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Arcs of the views (release 1.1), least to most
     - SS
     - FF
   * - Setup at ``smp_*``
     - -110 to -28 ps
     - -86 to -44 ps
   * - Hold at ``smp_*``
     - 209 to 264 ps
     - 143 to 176 ps
   * - Setup at ``prm_valid``, ``prm_first``, ``prm_last``, ``prm_data``
     - -140 to 90 ps
     - -100 to 38 ps
   * - Hold at ``prm_valid``, ``prm_first``, ``prm_last``, ``prm_data``
     - 205 to 296 ps
     - 137 to 189 ps
   * - Clock to output, ``res_*`` (least load)
     - 396 to 512 ps
     - 230 to 291 ps
   * - Clock to output, ``prm_ready``
     - 371 to 468 ps
     - 221 to 273 ps
   * - Setup at the APB inputs
     - 9 to 553 ps
     - -6 to 276 ps
   * - Clock to output, APB outputs
     - 167 to 331 ps
     - 96 to 171 ps
   * - Recovery at ``rst_n`` and ``presetn``
     - 40 to 192 ps
     - 20 to 96 ps

The APB arcs take less than 0.6 ns of the 10 ns ``pclk`` period, so the top has more than 9 ns for its APB paths.

The model writer's own views differ from sign-off's flat timing by three terms, which ``make handoff`` measures on
the flat netlist with its parasitics at each corner and adds to the arcs (``flow/view_arcs.py``):

- Sign-off launches each input at the clock arrival of the budget's reference register, late for setup and early for
  hold, where a top adds the mean arrival to the budget. The input setup and hold arcs gain that difference: 29.1 ps
  on ``clk`` inputs and 10.1 and 9.8 ps on APB inputs at SS, 16.9 ps and 5.2 and 5.3 ps at FF.
- The writer keeps the derates in the input checks but leaves them out of the clock-to-output arcs. Those arcs gain
  the derated minus the nominal arrival, measured at 10 fF and at 50 fF and taken along the load axis (late arcs
  +19 to +43 ps and early arcs -23 to -10 ps at SS at 10 fF).
- The reset bounds ignore clock latency, and the writer takes the capture register's insertion off every check and
  makes no arc for the bound's end at the bypass gate. The reset arcs gain that insertion, and the bypass end where it
  is longer, and become recovery arcs.

``make handoff`` then times each view in a top of its own against the flat netlist with its parasitics
(``flow/port_timing.tcl``). The top takes the delivered budgets from the clock port, later by the mean arrival of
the table above, keeps the derates on its own driving cells and derates the block's instance by 1, since the arcs
hold the block's derates. The step fails when a port group of either view is more than 2 ps optimistic or timed on
one side only, and it requires the writer's own views, without the terms, to fail. The worst slack of each port
group differs from flat timing as below (view minus flat, positive is optimistic, record handoff-6).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Ports
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - ``smp_*``
     - -0.3 to +0.2 ps
     - -0.2 to +0.1 ps
     - -0.2 to +0.1 ps
     - -0.2 to +0.1 ps
   * - ``prm_valid``, ``prm_first``, ``prm_last``, ``prm_data``
     - -0.8 to +0.1 ps
     - -5.8 to +1.0 ps
     - -0.4 to +0.1 ps
     - -2.7 to +0.8 ps
   * - ``res_*``, ``prm_ready``
     - -30.3 to -29.9 ps
     - -30.0 to -29.5 ps
     - -17.4 to -17.3 ps
     - -17.3 to -17.2 ps
   * - APB inputs
     - -0.4 to -0.2 ps
     - -14.0 to -0.4 ps
     - -1.8 to +0.1 ps
     - -7.2 to -0.1 ps
   * - APB outputs
     - -11.3 to -11.2 ps
     - -10.1 ps
     - -6.1 to -6.0 ps
     - -5.3 to -5.2 ps
   * - ``rst_n``, ``presetn``
     - -8.2, -8.4 ps
     - no check
     - -4.0, -3.9 ps
     - no check

No port group is more than 1.0 ps optimistic. The ``clk`` outputs are pessimistic by 30 ps at SS and 17 ps at FF,
because sign-off captures an output at the reference register's late arrival for setup and its early arrival for hold,
which a top's own capture register, derated the other way, does not get. Taking that spread off the arcs would make
them optimistic at such a top, so the views keep it. For a top that launches its inputs from registers of its own,
derated on a clock path as long as the block's mean arrival, the input arcs count that launch clock's variation a
second time and are pessimistic by up to 29.1 ps at SS and 16.9 ps at FF.

Read back on the delivered netlist, constraints and parasitics in OpenROAD, the functional mode of route-5 has a worst
setup slack of +62.2 ps at SS and a worst hold slack of +4.9 ps at FF, the figures of sign-off (run signoff-5). Paths
that touch the memories rest on their typical-only views and are estimates.

What the top must do
--------------------

- Clock the block early by its insertion delay: the views carry it as clock tree path arcs, and the top's clock tree
  builder balances against them, so that the block's registers see the clock near the top's.
- Cut its rows 1.08 um around the outline, as the placement test does, and place the block at a multiple of 0.048 um
  in x and y, so that its M4 and M5 pins stay on the top's tracks.
- Route no signal over the block, reach each pin from outside the outline on its own layer, and connect the M9 supply
  stripes from above.
- Time the block through the views with no derate of its own on the block, and add the block's 1.25% to the drop of
  the top's grid.
- Bound each reset pin's path with ``set_max_delay -ignore_clock_latency`` of one ``clk`` period, as the delivered
  constraints do.
- Hold ``scan_en`` and ``scan_mode`` at 0 in function, and time the scan ports flat with ``mica_ssc.shift.sdc``, the
  netlist and the parasitics.

Not run
-------

The block has not been timed flat inside a real top, and no top's grid has been analysed with it. The views were
compared only in a top that takes the budgets as input and output delays, not in one with launch and capture
registers of its own. No Liberty view of scan shift is written. The memories have no layout and typical-only timing and power views, so every figure that
passes through them (the least periods, the memory paths and the power and drop) is an estimate.

What the abstract does not carry
--------------------------------

- Routing resources over the block. The obstruction covers M1 to M9 on the whole outline.
- The memories' layout. The kit has none for ``fakeram7_256x32`` and ``fakeregfile_64x64``, so the GDS holds them as
  empty cells, and sign-off takes them as their LEF pins.
- Scan timing. The views are of the functional mode, which holds ``scan_en`` and ``scan_mode`` at 0, so they have no
  arcs, and ``scan_in`` reaches only scan inputs that no flop selects. Function timing bounds ``scan_in`` both to the
  clock of its chain's first flop and, across the clocks, to one ``clk`` period that ignores clock latency, which
  one arc a clock can't hold, so the views carry no arc at ``scan_in`` either. The chains, the shift budgets and the
  lockup latches between ``pclk`` and ``clk`` registers are timed only flat, with ``mica_ssc.shift.sdc``, the
  netlist and the parasitics.
- A separate derate. The arcs already hold the OCV, aging and memory derates of sign-off, at FF as well as at SS.
  The top must not derate the block's arcs again.
- Path exceptions given with ``-to`` or ``-through``. The model writer leaves them out, with a warning. They bound
  the crossings between ``clk`` and ``pclk``, which reach the ports only at ``scan_in``, where the function views
  carry no arc. Their effect on the views was not measured further.
- Power. The views hold no leakage or switching power, and the block's share of the drop is given above.
- Antenna data. ASAP7 has no antenna rules.

In scan shift the lane clock gates are held open through their test enable. OpenSTA, reading the kit's Liberty for
the clock gate, then passes no rising edge to the lane registers, because the condition on one falling arc switches
the rising arc off. ``make handoff`` reads a run-time copy of the sequential cells' Liberty without that condition,
as sign-off does, and flat timing of the block at the top needs the same.

Each ``scan_out`` is gated by ``scan_en`` after its chain's last flop, so it is low in function.
