l3-2: the derivative routed and signed off
==========================================

Floorplan C of run l3-1 (stacked memories, clock pins at the centre of the lane columns) was taken to GDS with the
spare groups and the kept revision cells of the first layout (``make l3-final``, 8 router threads, commit 15f2a0f's
layout scripts). The first routed trial, before the spare script's last change, already passed every layout and
timing check of sign-off (setup +38.2 ps, hold +6.8 ps; the function groups were left out of that run). The layout
below is the second, with the final spare script, and ``signoff run signoff/mica_ssc_l3.toml -j 6`` on it passed 28
checks in 21 minutes. Its one failure was ``record``, because ``runs/signoff.csv`` had no row for the derivative yet.
The same run with ``--record`` then wrote that row.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow's estimate
     - Sign-off (l3-2)
   * - Setup at SS with OCV and aging
     - +26.1 ps (global route), +33.3 ps (extracted)
     - +38.2 ps (shift mode +4,584.5 ps)
   * - Hold
     - +6.3 ps (global route), +6.6 ps (extracted)
     - +6.8 ps at FF in both modes, +16.0 ps at SS
   * - Clock slew, skew, latency
     -
     - 27.3 ps, 40.3 ps, 311.6 ps
   * - Static IR drop
     -
     - 1.23% (8.6 mV) at 89.95 mW, of which the memories draw 64.89 mW
   * - DRC, LVS, routing
     - 0 router violations
     - clean
   * - Die, cell area
     - 20,503 um2
     - 20,503 um2, 8,366.7 um2 of cells, 52,458 placed cells
   * - Mutants
     -
     - 27 of 30 and 17 of 20 caught (release bars 26 and 14)
   * - Coverage
     -
     - 99.56% of lines and 98.61% of branches

The project's checks on the same layout, taken as built (``make l3-check-step CHECK=...``):

- ``check-floorplan``: die 53.4% of the free area (target 54 +- 1), lane columns 52.0%, 54.1% and 54.1% (target 54
  +- 2), pin sides of 213 ports, 16 chains of 571 flops, and the copy with ``res_valid`` on the north edge failing.
- ``check-clock-layers``: 133 clock nets from the roots to the last cluster drivers on M6 and M7 apart from pin
  access, and the copy with a trunk segment on M4 failing.
- ``check-slvt``: 5.0% SLVT (limit 25%), and the copy one cell past the limit failing.
- ``check-derate``, ``scan-sim`` (16 chains, 37,584 bits, resets released and asserted) and ``xcheck`` (two seeds):
  passed.
- ``l3-check-spares``: 50 groups of 14 cells, reach 22.92 um over 51,758 standard cells, and the copy without the
  group that serves the farthest cell failing at 25.87 um. ``l3-check-revision``: revision 3 from eight tie pairs,
  each twin 0.216 to 0.648 um from its tie, and the copy with bit 0 folded failing.

Hold is the derivative's tightest figure. The worst path at FF runs between two registers of lane 1
(``u_replica.sigma_s4`` to ``u_correlator.held_i[2]``, +6.8 ps), and the stream and sample inputs into their first
registers follow at +7.4 ps (the four-lane block's worst, +4.8 ps in release 1.4, is such an input). The worst setup path runs from
lane 1's sum register into its column's chain register (``u_lane_sum.lane_total_q[1]`` to
``u_column.chain_q_out[18]``, +38.2 ps).

The mutant check leaves six survivors. Five are the four-lane block's (the lane clock gates' count, 13 and 100, and
the delay memory's enable, 15, which change only power; ``access_done``, 107; and ``slot_distance[2]`` stuck at 0 in a
5-bit compare with 8, which cannot change it, 5). Survivor 103 is new with three lanes: the east lane's chain
register takes its input in slot 9 and the output unit reads it in slot 12, and with the slot test stuck at 1 the
register loads in every slot, while the lane's total and active bit hold from slot 9 to 12. No test was found that
shows it; it stays listed.

The equivalence tool could not relate the three-lane netlist to the RTL at first (no answer after 9 minutes, and no
answer either with the resets named). The staging unit reads its pending flags at lane index 3 while its commit
channel still holds a power-up value, which is unknown in the RTL with three lanes, and only a completed set, which
loads the channel, lets that value reach an output. With that unknown taken as any value that serves
(``EQUIV_GOLDEN_X``), the placed netlist was proved equal in 19 s.

Not run on this layout: the hand-off (run in the release run).
