handoff-5: corrected Liberty views of route-4
=============================================

``make handoff`` (4 threads) on the layout of route-4, held as built as ``make signoff`` holds it, with the flow of
commit ef7db99. The routed DEF, the netlist, the abstract LEF and the timing-model writer's own views are byte-equal to
those of release 1.0 (run release-3, compared with ``cmp``), and the extraction and the GDS copy differ only in their
date records. The delivered Liberty views are now the writer's views with three terms added (``flow/view_arcs.py``),
and the port comparison fails when a port group of either view is more than 2 ps optimistic against flat timing, or
timed on one side only.

Cause
-----

Each release 1.0 view was compared in a top of its own, which takes the delivered budgets from the clock port, later
by the mean clock arrival (316.3 ps for ``clk`` at SS), against the flat netlist with its parasitics and the sign-off
constraints. The two paths below are the worst setup path of ``smp_i[0]`` and of ``res_i[4]`` at SS, taken apart
term by term from the full reports (``build/handoff/work/ports/*.func.SS.paths``). Times are in ps from the ``clk``
edge at the port. The view's arcs hold the data path, the capture clock's insertion and both derates, and the writer's
arc at ``smp_i[0]`` agrees with the flat terms to 0.4 ps (134.8 - 282.5 + 31.1 = -116.6 against -117.0 read from the
table at the port's slew).

.. list-table:: ``smp_i[0]`` setup at SS
   :header-rows: 1
   :widths: 40 20 20 20

   * - Term
     - Flat
     - Release 1.0 view
     - 1.0.1 view
   * - Launch: clock at the budget's reference register
     - 345.2 (late, derated, no common-path credit)
     - 316.3 (the mean)
     - 316.3
   * - Input budget and port driver
     - 380.0 + 1.6
     - 380.0 + 1.6
     - 380.0 + 1.6
   * - Data path to ``u_sample_in.strobe_i[0]``, derated late
     - 134.8
     - in the arc
     - in the arc
   * - Capture clock, derated early
     - 954.6 + 287.6
     - 954.6 + 4.8 (port driver)
     - 954.6 + 4.8
   * - Uncertainty, common-path credit
     - -30.0, 0
     - -30.0, 0
     - -30.0, 0
   * - Setup time, or the setup arc read
     - 31.1
     - -117.0
     - -88.1
   * - Slack
     - 319.5
     - 348.5 (+29.0)
     - 319.6 (+0.1)

.. list-table:: ``res_i[4]`` setup at SS
   :header-rows: 1
   :widths: 40 20 20 20

   * - Term
     - Flat
     - Release 1.0 view
     - 1.0.1 view
   * - Launch clock, register and path to the port at 10 fF
     - 542.7 (derated late)
     - 6.6 + 492.7 (arc without derates)
     - 6.6 + 536.8
   * - Capture: clock at the budget's reference register
     - 954.6 + 345.2 (late, derated)
     - 954.6 + 316.3 (the mean)
     - 954.6 + 316.3
   * - Uncertainty, output budget
     - -30.0, -430.0
     - -30.0, -430.0
     - -30.0, -430.0
   * - Slack
     - 297.1
     - 311.6 (+14.5)
     - 267.4 (-29.7)

Three terms make the differences, and each was checked on the paths, not assumed:

- Reference register. Sign-off counts every budget from the clock arrival at the register nearest the mean, with
  the derates and without common-path credit, so an input is launched at that register's late arrival for setup and
  its early arrival for hold. The top adds the mean, midway between the two. At SS that is 345.2 - 316.3 = 28.9 ps
  of setup and 316.3 - 286.9 = 29.4 ps of hold on every ``clk`` input and 11.4 ps on the APB inputs, and at FF 17.3
  and 16.6 ps on ``clk`` inputs and 6.2 and 6.1 ps on APB inputs. The hold path of ``smp_i[0]`` shows the same: 45.0 ps flat, 74.2 ps through the release 1.0 view.
  At an output the same register captures, late for setup and early for hold, which favours the flat timing by the
  same amounts.
- Derates on clock-to-output arcs. The writer kept the sign-off derates in the input checks, but not in the
  clock-to-output arcs: a trial view, written in a scratch session from the SS constraints without any
  ``set_timing_derate``, had the same output tables to the last digit. ``res_i[4]`` arrives at 542.7 ps with the derates and 498.6 ps without them, and the release 1.0 arc read
  492.7 + 6.6. The early arc of ``res_i[1]`` is 21.2 ps too late for the same reason (417.9 against 396.7).
- Latency at the reset and crossing bounds. ``rst_n``, ``presetn`` and the scan inputs' crossing paths are bounded
  by a maximum delay of one ``clk`` period that ignores clock latency. The writer subtracts the capture register's
  insertion from every check (282 ps to a ``clk`` register and 111 ps to a ``pclk`` register at the synchronizers),
  and it makes arcs only at checks, while the bound also ends at ``u_bypass/A2`` of each synchronizer, the scan-mode
  bypass that case analysis closes in function mode. The worst flat end of ``rst_n`` is
  ``u_core_reset_apb.u_bypass/A2`` (241.2 ps from the falling edge, for which the release 1.0 view had no arc), and
  that of ``presetn`` is its bypass gate as well (251.5 ps). Together the two left the release 1.0 views optimistic
  by 125 ps at ``rst_n`` and 159 ps at ``presetn``, and by 137 ps at ``scan_in``, whose crossing path into a ``pclk``
  register also starts from a ``clk`` budget.

The port drivers were a smaller term: the comparison top set no derate at all, where flat timing derates the
``BUFx4`` driving cells of the clock and data ports. The top now keeps the derates on its own cells and derates the
block's instance by 1, which moved the differences at SS by 0.2 to 1.0 ps. What remains at the two ports above, 0.1 ps
at ``smp_i[0]`` and 0.8 ps at ``res_i[4]``, is the tables read at the ports' slews.

Fix
---

``flow/port_timing.tcl`` measures the terms in the flat session of each corner (``work/ports/terms.*.txt``), and
``flow/view_arcs.py`` adds them to the writer's views:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Term added
     - SS
     - FF
   * - ``clk`` input setup and hold arcs
     - +28.9, +29.4 ps
     - +17.3, +16.6 ps
   * - APB input setup and hold arcs
     - +11.4, +11.4 ps
     - +6.2, +6.1 ps
   * - Clock-to-output, late and early, at 10 fF, ``clk`` outputs
     - +39.3 to +46.0, -24.8 to -21.2 ps
     - +22.7 to +25.6, -14.3 to -12.6 ps
   * - Clock-to-output, late and early, at 10 fF, APB outputs
     - +24.3 to +36.1, -19.5 to -13.2 ps
     - +12.8 to +18.2, -10.1 to -7.1 ps
   * - ``rst_n`` recovery arcs (``clk``, ``pclk``)
     - +286.6 to +309.2, +111.9 to +134.5 ps
     - +175.9 to +180.1, +67.6 to +71.2 ps
   * - ``presetn`` recovery arc
     - +151.5 to +168.0 ps
     - +86.0 to +89.9 ps

The output terms are measured at 10 fF and 50 fF and taken along each table's load axis. The reset arcs become
recovery arcs, and each edge's arc holds the worst end of that edge under the bound: the synchronizers' recovery
check or the bypass gate, whichever is longer. The reference
register's spread is not taken off the output arcs, since a top's own capture register is derated the other way.
The function views carry no arc at ``scan_in``: one arc a clock can't hold both the same-clock check and the crossing
bound, and function mode selects no scan input.

Result
------

View minus flat worst slack (ps, positive is optimistic). The release 1.0 row is that of handoff-4, whose comparison
top set no derate on its driving cells; the same views in the present top read 0.1 to 0.4 ps less
(``compare_writer.*.txt``).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``smp_*``, release 1.0
     - +29.3 to +29.4
     - +29.5 to +29.6
     - +17.5 to +17.6
     - +16.6
   * - ``smp_*``, 1.0.1
     - +0.1 to +0.2
     - -0.2 to -0.1
     - +0.1
     - -0.2
   * - ``prm_valid``, ``prm_first``, ``prm_last``, ``prm_data``, 1.0.1
     - -1.2 to -0.2
     - -4.9 to +1.3
     - -0.7 to -0.2
     - -2.2 to +0.4
   * - ``res_*``, ``prm_ready``, 1.0.1
     - -30.0 to -29.5
     - -29.9
     - -17.9 to -17.7
     - -17.0 to -16.9
   * - APB inputs, 1.0.1
     - -2.9 to -0.7
     - -13.2 to +0.3
     - -3.2 to -0.3
     - -6.3 to +0.2
   * - APB outputs, 1.0.1
     - -12.7 to -12.5
     - -11.6
     - -7.0
     - -6.1 to -6.0
   * - ``rst_n``, ``presetn``, 1.0.1
     - -8.7, -8.4
     - no check
     - -4.2, -4.3
     - no check

No port group is more than 1.3 ps optimistic. The outputs on ``clk`` are up to 30.0 ps pessimistic at SS and 17.9 ps
at FF, over the 15 ps that the comparison shows in brackets: that is the reference register's spread on the capture
side, the price of a view that stays safe for a top whose capture register is derated early. ``apb_write`` hold is
13.2 ps pessimistic, as in the writer's own arc, and the reset arcs 8.4 to 8.7 ps, since the writer's reset table
read at the port's slew lies above the flat path; neither was traced further. The scan ports are not judged.

The check
---------

``make handoff`` runs the comparison on both the delivered views and the writer's own, and needs the first to pass
and the second to fail. From ``compare_writer.SS.txt`` and ``compare.SS.txt``:

::

   smp_i        input        306.6     335.7   +29.1       45.0      74.2   +29.2  FAIL: setup optimistic by 29.1, hold optimistic by 29.2
   rst_n        input        713.4     838.6  +125.3          -         -       -  FAIL: setup optimistic by 125.3
   FAIL: 21 port groups more than 2 ps optimistic or timed on one side only: apb_addr apb_enable apb_rdata apb_ready apb_sel apb_slverr apb_wdata apb_write presetn prm_data prm_first prm_last prm_ready prm_valid res_i res_q res_valid rst_n smp_i smp_q smp_valid

   smp_i        input        306.6     306.8    +0.2       45.0      44.8    -0.2  ok
   rst_n        input        713.4     704.7    -8.7          -         -       -  ok
   scan_in      input         98.9         -       -       45.8         -       -  not judged: setup timed on one side only, hold timed on one side only
   PASS: no judged port group is more than 2 ps optimistic; pessimism over 15 ps is shown in brackets

The FF tables read the same way (21 groups failing, then PASS). Ten unit cases run in CI
(``tests/handoff/test_view_arcs.py``): six on a small hand-made view, one for each term and three for bad inputs that
stop the correction, and four on the comparison passing, failing on optimism, failing on a path on one side only,
and leaving a group unjudged.

The read-back of the delivered netlist, constraints and parasitics is unchanged: +28.5 ps of setup at SS and +9.5 ps
of hold at FF. The placement test read both new views and routed the 213 pins. ``make handoff-picture`` drew its top
(power nets hidden): the abstract at (21.024, 21.024) um with the pin nets leaving each edge for the top's ports.

.. image:: placetest.png
   :width: 800

Not run
-------

No view of scan shift, and no top with real launch and capture registers. For such a top the input arcs count the
launch clock's variation that its own derate also counts, so they are pessimistic there by up to the reference term
(29.4 ps at SS, 17.3 ps at FF).
