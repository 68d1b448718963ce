mend-1: first layouts of the mended RTL, with the port gates unfenced
======================================================================

Release 1.7 mends two faults of the RTL in files that no release patch touches, so release 1.4's four-lane block, the
derivative and the grade all change. Each was laid out from synthesis in its own build folder (``make four-place
four-final``, ``l3-place l3-final``, ``hs-place hs-final``, 4 synthesis and 8 router threads each), the four-lane
block on release 1.4's outline and pin positions as the grade. Each layout took about ten minutes. The constraints
then held a bound of one ``pclk`` period from ``presetn`` to the APB outputs.

The four-lane block was signed off with ``signoff run signoff/mica_ssc_four.toml -j 6`` and the grade with ``--only
timing``. The derivative was judged on the flow's figures only.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mica_ssc``
     - ``mica_ssc_hs``
     - ``mica_ssc_l3``
   * - Flow's setup, hold after route repair
     - +37.0 ps, +3.7 ps
     - -10.8 ps (``res_q[4]``), +4.0 ps
     - +0.9 ps, +1.9 ps
   * - Slew misses of route repair, before and after
     - 191 to 3
     - 245 to 2
     - 140 to 0
   * - Sign-off
     - 26 checks passed; electrical, exceptions and record failed; setup +49.6 ps, hold +5.0 ps
     - slack passed (45 items), setup +18.4 ps, hold +6.5 ps; electrical failed
     - not run

The sign-off lines::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst load_slew178797/A 0.06635 ns (at most 0.06)
   FAIL  exceptions   2 of 3 items passed
           fail paths: 1 of 17 exceptions match no path in any mode: set_max_delay at constraints/mica_ssc.func.sdc:93
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for mica_ssc_four: run once with --record, and commit it

and, for the grade, ``load_slew166541/A`` at 62.8 ps and ``load_slew166523/A`` at 60.6 ps.

Every slew miss lies on a port output's net. ``apb_rdata[1]`` in the four-lane block runs from its register at x =
182 um in the register block's fence to the gate at x = 93 um, to its port buffer at x = 126.7 um and on to its pin
at x = 225.3 um on the north edge. Synthesis places the 52 gates that hold the outputs low in reset (``prm_ready``,
``res_*`` and the APB outputs) at the top level, and the floorplan generator gives a gate without a hierarchical name
the unit of its fan-in and fan-out cones. Those cones hold the reset synchronizer, which belongs to no unit, so every
gate was left unfenced and spread into the free rows between the fences, with a long net on each side.

The bound from ``presetn`` matches no path. The timer does not follow the synchronizer flops' clear arcs, so neither
reset pin reaches an output in timing, and the line was taken out. The path from a reset pin through the clear arc to
the outputs is left untimed, as its path to every register's synchronous reset always was.

The floorplan generator now takes the reset synchronizers out of the cones (a domain's reset reaches every unit), so
each gate joins the fence of its register. The next layouts are mend-2.
