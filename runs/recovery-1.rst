recovery-1: repair buffers at their causes
==========================================

Each attempt below was judged on the placed design or on the global routes of a full layout run, from the netlist
of route-4 (53,722 cells, unchanged), with ``make place final THREADS=4 PNR_THREADS=8`` (about 6 to 9 minutes).
Counts are those of ``flow/cell_classes.py`` and ``flow/repair_causes.py``, timing the flow's own reports at SS
(``build/layout/reports/stage_timing.txt``) unless a sign-off run is named.

Causes found in route-4
-----------------------

Slew repair at placement found 12,974 of 54,472 nets over the 60 ps limit at SS and inserted 20,374 buffers. Four
causes account for most of them.

- Weak registers. At SS an SDFHx1 output reaches 60 ps at 2.9 fF, SDFHx3 at 5.8 fF and SDFHx4 at 11.5 fF. Synthesis
  maps 11,373 of the 11,778 registers to the x1 size, and slew repair sizes no register (also in a trial with the
  platform's bar on scan flops lifted), so a register with four nearby loads got a buffer: 7,766 buffers stood on nets whose ends lie within 20 um.
- Glue cells and port buffers in the west strip. The cells between units (the inverter that turns a register's QN
  into the word that four lanes read, the APB read data gates) and the port buffers belong to no fence. The fences
  fill the die to the placement density, so global placement spread these cells into the only room left, the strip
  south of the delay memory: the inverter behind ``u_registers.gain_shift[4]`` stood at x = 6.9 um, 190 um from its
  driver and from three of its loads, and the ``apb_rdata`` output buffers at x = 14.6 um, 200 um from their pins.
  Each such net then needed a string of repeaters.
- The two broadcasts. ``scan_en`` reaches 11,756 enable pins of about 1 fF each; repair built 1,409 buffers for it,
  and setup repair after the tree 771 more. The APB request, address and write data had 551 cells behind them.
- Setup repair before detailed routing sizes every cell for slack and area whatever the number of failing ends
  (message RSZ-9969 of the router). One end 13.3 ps short after the tree (``u_staging.prm_ready``) made it resize
  22,536 cells and rebuild 8,759 buffers into 14,611. Setup repair on the placement does the same, and it left
  5,990 registers at SDFHx4.

The endpoint itself: ``prm_ready`` is loaded from the stream's data through eight gates of header decode, and its
budget counts from the reference register's late clock arrival (342 ps at SS), while the register itself hangs on the
staging unit's branch, whose leaf arrives at 281 ps. The tree costs this path the difference. Repair bounded to the
failing paths (``repair_timing -few_cells``) closes it with 42 resized cells and 621 buffers, where route-4's repair
resized 22,536 cells and rebuilt 8,759 buffers into 14,611.

Long nets on the upper layers: an estimate of 1,612 nets of 50 um or more on M5 to M7 instead of the average of the
lower layers took 20,374 placement buffers to 20,316. The capacitance per micron of M2 to M7 lies within 20% of the
average, and these nets are buffered for load, not for resistance, so the layer plan serves routing rather than the
buffer count.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
     - Decision
   * - try1
     - registers sized to the smallest of SDFHx3 and SDFHx4 that meets 54 ps (the limit less 10%) before slew repair;
       the planned trees of ``scan_en`` and of the APB broadcast; port buffers and glue cells in the fence of the
       logic that drives them; nets of 100 um or more on M4 and M5; setup repair after the tree bounded to failing
       paths; die unchanged
     - placed: 9,356 slew buffers (20,278), setup +24.9 ps; global routing 8,160 tracks over at first (1,539 in
       route-4), the overflow in the channels south of the memory stacks; route repair left 979 slew misses and
       -119.8 ps
     - The long nets could not cross the stacks: M4 is blocked over the macros and M6 was closed to them. Long nets
       go on M4 to M7.
   * - try2
     - long nets on M4 to M7, residual hops between lane columns on M6 and M7
     - 1,820 tracks over at first, none at the end; 592 slew misses left after route repair, all at 481 repair
       buffers behind four nets of one tie cell (the memories' write masks), and 2 tie cells instead of 805
     - A tie net of 280 um had taken a layer range as a long net, and repair then no longer split it into one tie
       cell a pin. Tie nets keep no range.
   * - try3
     - tie nets free; die sized at a growth of 1.28 (was 1.37) to 228.96 x 114.48 um; lane 0's fence narrowed by the
       room that the west strip leaves
     - placed 53.4%, lane columns 52.7 to 53.8%; sign-off (build/signoff/try3): every check but the record,
       setup +39.7 ps, hold +9.5 ps at FF, 11,446 cells in the three repair classes, but 120.05 mW: the registers
       drew 21.87 mW against 20.01 with 7,966 at SDFHx4, which draws about 2.07 uW against 1.35 for SDFHx1
     - Power goal missed because setup repair on the placement left too many strong registers.
   * - x3 only
     - as try3, registers sized to SDFHx3 alone
     - 15,872 cells in the repair classes, setup +17.9 ps (flow), and setup repair still made 5,310 SDFHx4
     - Rejected: over the cap and no power gain.
   * - few cells on the placement
     - as try3, setup repair on the placement bounded to failing paths
     - 4,043 SDFHx4, 13,946 um2 of cells, but -81.4 ps after the tree and -0.9 ps at the end (flow)
     - Rejected: the sizing of every cell buys the margin that the tree takes.
   * - priced power
     - as try3, with sizing that prices registers' clock pins (``set_opt_config -area_per_power 1``)
     - 9,641 SDFHx4, 14,680 um2, +27.2 ps (flow)
     - Rejected: more strong registers, not fewer.
   * - try4
     - as try3, then on the global routes each register taken to its smallest twin that keeps 40 ps of setup slack
       at its input and through its output and an output slew of 54 ps (``flow/register_recovery.tcl``)
     - 5,309 registers smaller, 2,657 left at SDFHx4; sign-off (build/signoff/try4): SIGNOFF PASS, setup +37.6 ps,
       hold +4.1 ps at FF, 116.03 mW (standard cells 31.92), 11,529 cells in the repair classes, of them 892 hold
       buffers
     - All goals met but hold buffers at 892 against route-4's 640: many were put in before the tree while the
       registers were fast.
   * - try5 (route-5)
     - as try4, then each hold buffer tried out on the global routes and left out where every pin that it fed keeps
       the 10 ps hold margin and the 40 ps setup floor (``flow/hold_recovery.tcl``)
     - 439 of 917 hold buffers out, 471 in the routed layout; sign-off (signoff-5): SIGNOFF PASS, setup +62.2 ps,
       hold +4.9 ps at FF, 116.00 mW (standard cells 31.89), 11,109 cells in the repair classes
     - Released as route-5 (runs/signoff-5.rst).

Goals
-----

.. list-table::
   :header-rows: 1

   * - Goal
     - Bar
     - route-5 (signoff-5)
   * - Setup slack at SS with the aging derate
     - at least +28.5 ps
     - +62.2 ps
   * - Cells of the three repair classes, routed
     - at most 14,000
     - 11,109 (471 hold, 9,888 slew, load and fanout, 750 setup)
   * - Standard-cell power
     - at most 34.394 mW
     - 31.886 mW
   * - ``power_mw``
     - below 119.213 mW
     - 115.999 mW
   * - Die
     - below 27,589 um2
     - 26,211 um2

The slot counter that the lanes and the output unit each hold was left as it is: its four registers in the output
unit draw 12.6 uW of the baseline's 119.2 mW, and sharing one would add a net across the die, which the RTL's own copy
was made to avoid.
