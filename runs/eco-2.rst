eco-2: release 1.3, spare groups and a metal-programmable revision on release 1.2
=================================================================================

Release 1.3 is an ECO on release 1.2's final layout (final DEF 2e84fe68..., netlist of the patched RTL
415f135f..., both checked by ``make eco2-base`` before the ECO starts). ``make eco2-final THREADS=4
PNR_THREADS=8`` placed 56 spare groups, copied the read cones of ``local_read_data[7:0]`` with the revision module
from the netlist of the RTL with release 1.2's and release 1.3's patches, repaired, routed and merged the GDS.
``signoff run signoff/mica_ssc_eco2.toml -j 6 --record`` then passed every check (29 passed; antenna, rebuilt,
levels, faults and record not applicable). The layout is the one that commit 5ca87ea builds; the figures below are
from that run unless another is named.

::

   SIGNOFF PASS mica_ssc_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=10956 power_mw=116.15 setup_slack_ns=0.06127 hold_slack_ns=0.0048 ...
   frozen: cells_added=901 cells_removed=52 cells_resized=0 cells_moved=0 nets_rerouted=517

Spare groups
------------

Each group holds the cells below, all of regular threshold voltage, since a metal-only change cannot swap a
threshold voltage. Functions and sizes follow the design's own cell use, counted on release 1.2's final netlist over
all three threshold voltages. Sizes named ``xp`` are barred by the platform's repair rule, so the most used size
above them was taken.

.. list-table::
   :header-rows: 1
   :widths: 22 10 40

   * - Cell
     - In a group
     - Reason (use in release 1.2)
   * - ``INVx1``
     - 2
     - 2,921 cells, the most used inverter size that the repair rule allows
   * - ``NAND2x1``
     - 2
     - 75 cells of the allowed NAND2 sizes
   * - ``NOR2x1``
     - 2
     - 163 cells
   * - ``AO222x2``, ``OA222x2``
     - 1 each
     - the most used AND-OR and OR-AND pair (1,784 and 1,576); each also serves as an AO21, AO22, OA21 or OA22 with
       inputs tied. ``AO32x1`` (5,399) is used more, but has no OR-AND twin in the design
   * - ``XOR2x2``
     - 1
     - 1,714 cells; XOR2 (3,024) is used more than XNOR2 (1,386)
   * - ``BUFx6f``
     - 1
     - 2,641 cells, the most used buffer of x4 or stronger
   * - ``SDFHx1``
     - 2
     - 5,178 cells, the most used scan flop size of the design's registers
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - the inputs of the NAND2 and OA222 cells hang on the tie-high cell, all others on the tie-low cell

A group's cells cover 1.91 um2, so the 56 groups add 784 cells and 107.0 um2. Their leakage from the Liberty tables
is 2.1 nW a group at TT (115 nW for all) and 28.1 nW at SS (1.57 uW), beside the block's 116.15 mW.

The grid has 9 by 6 points at a pitch of 25.2 um by 18.72 um, from (13.68, 10.44) um, so that the worst point of a
tile lies 21.96 um from its centre. ``flow/spare_plan.py`` searched each point's 3 um neighbourhood for a compact
cluster of free sites (fill, decap or none) outside the macro halos, and took the one over which the fewest held nets
pass on M1 and M2 or their vias, a clock net counting as 20. The nearest clusters would have crossed 1,143 nets; the
chosen ones cross 84, none of them a clock net. Four groups took another cluster within the radius to hold the reach,
and one group each was added for the output unit and the register block, whose fences no grid point reached.

.. list-table::
   :header-rows: 1

   * - Unit
     - Groups
   * - sample input and delay buffer (west strip)
     - 4
   * - staging
     - 2
   * - lane 0, 1, 2, 3 columns
     - 12 each
   * - output unit (east)
     - 1
   * - register block and APB (control)
     - 1

Reach, from ``flow/spare_list.py`` on the final DEF: 22.87 um over 67,097 standard cells (farthest cell
``g_lane[1].u_lane.u_ram1._078_``, nearest group ``spare_g04``). Without ``spare_g04``, the group that serves the
farthest cell, the check fails with a reach of 33.72 um (``tests/layout/drop_spare_group.py``)::

   drop_spare_group: spare_g04 serves g_lane\[1\].u_lane.u_ram1._078_ at 22.87 um; 14 cells and 2 nets taken out
   FAIL reach 33.72 um above the 25 um limit (cell g_lane\[1\].u_lane.u_unit_delay._1017_, group spare_g13)

The spare list goes into the hand-off (``build/eco2/handoff/spares.txt``), each group with its centre, unit and
cells.

Revision structure and the metal-only trial
-------------------------------------------

The patch copied 90 gates into the register block: 66 of the new read cones and the 24 cells of ``ssc_revision``
carried with their names. 22 inverters joined cone inputs whose nearest copy has the other polarity. In the first
placed trial repair merged five tie-low cells into one (RSZ-9910), so the revision cells and their nets became
``dont_touch``. In the second the legalizer and then repair moved the revision cells with the other new cells: the
twins stood up to ten rows from their ties, and ``flow/check_revision.py`` failed 6 of the 8 bits (that layout was
signed off once, every check passing but frozen, whose ``except`` list was still empty). In the third and final
trial the cells of each bit stand in one row, a site apart, on the free sites nearest their relaxed place, and keep
it through repair.
On the final DEF::

   ok   bit 0: tie u_registers.u_revision.g_bit[0].u_low/L, twin u_high open, distance 0.216 um, read gate u_read (AND2x2_ASAP7_75t_R, 6 gates to D), value 0
   ok   bit 1: tie u_registers.u_revision.g_bit[1].u_high/H, twin u_low open, distance 0.216 um, read gate u_read (AND2x2_ASAP7_75t_R, 5 gates to D), value 1
   ...
   PASSED: 8 revision bits, each from one tie with its open twin beside it

A copy with bit 0 folded to a tie of its own fails it (``tests/layout/fold_revision_bit.py``).

The trial (``make eco2-trial``, recorded and not released) moved bit 0's net ``eco2_66`` from ``g_bit[0].u_low/L``
to ``g_bit[0].u_high/H`` in a copy of the final DEF and routed that one net with every other net held (one route, no
violation, new wire on M2 to M5). ``signoff run signoff/mica_ssc_eco2_trial.toml --only frozen`` against release
1.3's layout passed with ``base_layers: 0 changes`` (figures: nets_rerouted 1, cells_moved 0, cells_removed 0,
cells_added 1; the last counts the twin that the trial connects, whose output had no net). The trial's netlist reads
``ID`` = 0x55C0_0403 in simulation (``TRIAL PASS``), and the same bench fails on release 1.3's netlist, which reads
0x55C0_0402.

Frozen figures against their bounds
-----------------------------------

The bounds were counted by ``flow/eco_bounds.py`` (``make eco2-bounds``) from the patch, the spare plan and release
1.2's layout, and committed (e4c71cf) before the first placed trial. No trial moved them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Terms of the bound
     - Bound
     - Measured
   * - cells_moved
     - none
     - 0
     - 0
   * - cells_added
     - 784 spare cells, 24 revision cells, 66 cone gates, 93 inverters or ties at cone inputs, 107 repair
     - 1,074
     - 901 (909 placed: 784 spare, 24 revision, 66 cone gates, 22 inverters, 13 repair; the 8 open twins are not
       counted)
   * - cells_removed
     - 112 cells of the old cones that sweeping can remove
     - 112
     - 52 (51 gates and inverters of release 1.2's cones, one repair buffer)
   * - nets_rerouted
     - 82 new nets, 93 inverter nets, 112 spare tie nets, 93 loaded nets, 211 touched by the sweep, 84 held nets over
       the spares, 760 held nets over the part of the register block's fence (x 176 to 200 um) that takes the
       patch's cells, 159 repair and router releases
     - 1,594
     - 517 (494 routed nets, 160 of them held nets released over new cells)

Gates
-----

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.2 (eco-1)
     - Release 1.3 (eco-2)
   * - Setup at SS, aging derate (goal +28.5 ps)
     - +61.1 ps
     - +61.3 ps
   * - Hold at FF and SS
     - +4.9 ps, +22.5 ps
     - +4.8 ps, +22.6 ps
   * - Worst slew, data and clock pins
     - 58.1 ps, 34.2 ps
     - 58.1 ps, 34.2 ps
   * - SLVT share
     - 8.4%
     - 8.3% of 67,880 cells
   * - IR drop, power
     - 1.25% at 116.1 mW
     - 1.25% (8.8 mV) at 116.15 mW
   * - Utilization, release 1.2's count plus the ECO's cells
     - die 53.8%, columns 52.7 to 54.9%
     - die 54.3%, columns 53.4, 54.3, 54.1 and 55.5%
   * - Mutants, lines, branches
     - 90/85%, 99.6%, 98.6%
     - 90/85%, 99.6%, 98.6%

The worst setup path at SS runs in lane 3's visit control (``next_visit[0]`` to ``activation_soon[5]``, +61.3 ps),
and the worst hold path at FF from ``prm_data[13]`` into ``u_staging.input_data[13]`` (+4.8 ps); neither passes a
cell of the ECO. DRC, LVS and the router are clean, and throughput, latency and gain apply are 16 cycles, 1,025
sample periods and 3 sample periods. The project's checks on the ECO layout passed: floorplan (112 spare flip-flops
left out of the chains and the count), clock layers, derate, SLVT, scan shift through the 16 chains of 738 (112 spare
flip-flops left out) and the four-state check on the patched RTL. The hand-off views are at most 1.0 ps optimistic at
SS and 0.8 ps at FF against flat timing, the abstract LEF and pin order are those of release 1.2 byte for byte, and
the view slacks moved by at most 0.3 ps from release 1.2's.

The revision patch's own mutant draw (``signoff/mica_ssc_eco2_revision.toml``, every unchanged unit kept) drew one
mutant on the patch's lines (``low[4]`` stuck at 1 at bit 4's read gate), which the bench caught;
``tests/checks/patch_mutants.py`` fails a copy of the table that marks it a survivor.

.. image:: eco-2.png

Spare groups blue, the revision module's cells green, the patch's other cells red.

Not run or open
---------------

- The draw landed one mutant on the patch's lines; the others fell on unchanged lines of the register block and the
  top, which cannot be kept. Survivors 6, 17, 92 and 95 of that draw lie outside the patch.
- The tie nets of the spare groups hold up to 23 loads; no limit of the kit binds them, and they were not checked
  electrically beyond sign-off's checks.
- The spare flip-flops count as new flops of the clock tree in the frozen check, although their clock pins are
  tied low, so they are listed under ``except``.
