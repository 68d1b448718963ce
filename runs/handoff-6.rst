handoff-6: views of route-5 for release 1.1
===========================================

``make handoff THREADS=4`` ran on the layout of route-5, held as built as ``make signoff`` holds it (``make -o`` on
the layout files), with the flow of commit 9f071ab, beside the sign-off run signoff-5. The final DEF and GDS are the
ones that signoff-5 judged (the same SHA-256 in its report). The method is that of handoff-5. The model writer's
views get the three terms that it leaves out (``flow/view_arcs.py``), and each view is compared with flat timing per
port group. The run took about 16 minutes and ended with ``manifest: every view present and read``.

The terms were measured on the flat netlist of route-5. The reference register's spread is 29.1 ps for setup and hold
on ``clk`` inputs at SS (16.9 ps at FF) and 10.1 and 9.8 ps on APB inputs (5.2 and 5.3 ps at FF). The reset terms
grew against handoff-5 (``rst_n`` +349.2 to +358.1 ps on ``clk`` at SS, against +286.6 to +309.2 ps), while the
flat path of ``presetn`` to its bypass gate is now 45 to 48 ps (251.5 ps in handoff-5), so its recovery arc fell to
40 to 64 ps at SS.

Result
------

View minus flat worst slack (ps, positive is optimistic), from ``compare.SS.txt`` and ``compare.FF.txt``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``smp_*``, 1.1
     - -0.3 to +0.2
     - -0.2 to +0.1
     - -0.2 to +0.1
     - -0.2 to +0.1
   * - ``prm_valid``, ``prm_first``, ``prm_last``, ``prm_data``, 1.1
     - -0.8 to +0.1
     - -5.8 to +1.0
     - -0.4 to +0.1
     - -2.7 to +0.8
   * - ``res_*``, ``prm_ready``, 1.1
     - -30.3 to -29.9
     - -30.0 to -29.5
     - -17.4 to -17.3
     - -17.3 to -17.2
   * - APB inputs, 1.1
     - -0.4 to -0.2
     - -14.0 to -0.4
     - -1.8 to +0.1
     - -7.2 to -0.1
   * - APB outputs, 1.1
     - -11.3 to -11.2
     - -10.1
     - -6.1 to -6.0
     - -5.3 to -5.2
   * - ``rst_n``, ``presetn``, 1.1
     - -8.2, -8.4
     - no check
     - -4.0, -3.9
     - no check

No port group is more than 1.0 ps optimistic (``prm_data`` hold at SS), against 1.3 ps in handoff-5. The outputs on
``clk`` stay pessimistic by the reference register's spread, 30.3 ps at most at SS and 17.4 ps at FF. ``apb_write``
hold is 14.0 ps pessimistic at SS, as in handoff-5 (13.2 ps), and the reset arcs 8.2 to 8.4 ps. The scan ports are
not judged.

The check
---------

Both delivered views pass, and both of the writer's own views fail, as ``make handoff`` requires. Each writer's
view fails on 21 port groups, and the worst of them is ``rst_n`` setup, +223.4 ps optimistic at SS and +116.6 ps at
FF. From ``compare_writer.SS.txt`` and ``compare.SS.txt``:

::

   smp_i        input        304.0     333.3   +29.2       54.3      83.3   +29.0  FAIL: setup optimistic by 29.2, hold optimistic by 29.0
   rst_n        input        776.0     999.4  +223.4          -         -       -  FAIL: setup optimistic by 223.4
   FAIL: 21 port groups more than 2 ps optimistic or timed on one side only: apb_addr apb_enable apb_rdata apb_ready apb_sel apb_slverr apb_wdata apb_write presetn prm_data prm_first prm_last prm_ready prm_valid res_i res_q res_valid rst_n smp_i smp_q smp_valid

   smp_i        input        304.0     304.1    +0.1       54.3      54.2    -0.2  ok
   rst_n        input        776.0     767.7    -8.2          -         -       -  ok
   scan_in      input        105.3         -       -       39.2         -       -  not judged: setup timed on one side only, hold timed on one side only
   PASS: no judged port group is more than 2 ps optimistic; pessimism over 15 ps is shown in brackets

The ten unit cases of ``tests/handoff/test_view_arcs.py`` pass.

The pin order check passed on the new abstract (213 pins, north 153, south 34, east 17, west 9), and it failed, as
it must, with ``res_i[0]`` and ``res_q[0]`` exchanged.

Placement test
--------------

The placement test read the abstract and both views (213 pins each, as in the abstract), placed the block at
(21.024, 21.024) um in R0, and placed and routed a buffer on each of the 213 pins with no violation left by the
detailed router. The run with a buffer fixed over the block failed ``check_placement`` on the overlap of ``u_block``
and ``buffer_0``, as required. ``make handoff-picture`` then drew the top (power nets hidden) without rebuilding
anything: the abstract of route-5 with the pin nets leaving each edge for the top's ports.

.. image:: placetest-6.png
   :width: 800

Read-back
---------

The delivered netlist, constraints and parasitics, timed in OpenROAD (``check.*.txt``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup slack (ps)
     - Worst hold slack (ps)
   * - function, SS
     - +62.2
     - +21.3
   * - function, FF
     - +231.8
     - +4.9
   * - scan shift, SS
     - +4,565.7
     - +21.3

These are the figures of signoff-5 (+62.2 ps of setup at SS, +4.9 ps of hold at FF). As before, 5 drivers are left
unannotated, all of them ports that reach nothing (``apb_addr[1:0]``, ``prm_data[63:61]``).

Not run
-------

No view of scan shift, and no top with real launch and capture registers. For such a top the input arcs count the
launch clock's variation that its own derate also counts, so they are pessimistic there by up to the reference term
(29.1 ps at SS, 16.9 ps at FF).
