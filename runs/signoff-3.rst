signoff-3: SIGNOFF PASS on route-3
==================================

route-3 is the layout of the RTL frozen at commit 7d95540, which the cases RV-4 to RV-6 of the second review reopened
(:doc:`../doc/design_review`): the ``prm_first`` port, the cancellation of a disabled channel's sets, and the second
synchronizer of ``rst_n`` on ``pclk``. ``make place`` and ``make final`` ran with 4 synthesis and 8 layout threads
(synthesis and placement 10 minutes, clock tree to GDS 10 minutes), with the flow of commit 7d95540. The floorplan
generator gave the same outline as route-2, because the synthesized area grew by 35 um2 only.

``signoff run signoff/mica_ssc.toml -j 8 --record`` (version 1.6d, 33 minutes) then ran on ``build/synth/mica_ssc.v``
and ``build/layout/6_final.def`` and ``.gds``, with the bench and vectors of commit b87990d. ``signoff/pending`` was
empty.

Verdict: ``SIGNOFF PASS mica_ssc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``.
Antenna is not applicable because ASAP7 has no antenna rules, and record because this run wrote
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2 (signoff-2)
     - route-3 (signoff-3)
   * - Setup slack, func, at SS, TT, FF
     - +32.7, +156.0, +223.9 ps
     - +45.6, +167.5, +230.0 ps
   * - Worst setup path
     - 
     - ``prm_valid`` to ``u_staging.header_channel[3]``
   * - Hold slack, func, at FF, TT, SS
     - +8.0, +13.0, +20.2 ps
     - +8.7, +14.1, +23.0 ps
   * - Setup and hold slack, shift, at SS and FF
     - +4,567 ps, +8.0 ps
     - +4,108 ps, +8.7 ps
   * - Clock latency, skew, port skew, clock-pin slew at TT
     - 318.6 ps, 34.4 ps, 18.0 ps, 22.7 ps
     - 316.5 ps, 30.1 ps, 16.3 ps, 20.7 ps
   * - Power, workload run
     - 119.3 mW
     - 119.5 mW (macros 84.1, clock 9.2, leakage 1.8)
   * - Static IR drop, worst rail
     - 1.23% (8.6 mV)
     - 1.23% (8.6 mV, VDD), 1.01% (VSS)
   * - Synthesized cells, registers
     - 53,225, 11,740
     - 53,722, 11,778
   * - Placed cells without fill, scan flops
     - 81,476
     - 78,119, 11,756 in 16 chains of 734 or 735
   * - Wire length, vias
     - 423,787 um, 674,839
     - 503,362 um, 695,257
   * - DRC, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean (39,998 markers of the 16 classes that stock blocks also show)
   * - Bench, gate-level runs, mutants, control mutants, lines, branches
     - 12 runs, 90%, 85%, 99.5%, 98.4%
     - 12 runs on RTL and on both netlists from four starts each, 90%, 85%, 99.5%, 98.5%

The worst setup path now starts at the stream pins: ``prm_valid`` and the new ``prm_first`` decide the header
channel's load in the cycle of the beat, because the stall rule needs it there. It has 45.6 ps in hand at SS. The
worst hold path is inside a lane's unit-replica delay line at FF, as in route-2. Global routing ended with 80 tracks
over the adjusted capacity on 75 gcell edges, each of which still had free tracks, and detailed routing left no
violation.

Six mutants survive, three of each draw, and none lies in the logic that the second review changed. Each is argued
equivalent at the ports below. The arguments are reasoning, not proofs, except for the one that the sign-off
command proved:

- ``u_delay.memory_enable`` stuck at 1: the delay memory is enabled in cycles where it neither reads nor writes, and
  its outputs are registered only in the cycles that use them.
- ``remaining != 0`` in the lane clock-gate countdown, stuck at 1 (two lanes) or inverted: the countdown only keeps a
  lane's clock running after its last enabled channel or pending set goes away, and the registered lane-active bit
  already zeroes that lane's chain input, so the residuals do not depend on when the gate closes.
- ``slot_distance[2]`` stuck at 0 in ``slot_distance >= 8``: for a 5-bit signed value the comparison depends on bits
  4 and 3 only.
- ``access_done`` inverted at the load of the response registers: the decode registers and the read data are held
  from the access until the request falls, so loading the response in every other cycle gives the same value by the
  time the APB side takes it.

Four RTL lines stay uncovered, among them the APB side's path that waits for the previous acknowledge to fall before
it raises a new request. The bench never starts a transfer within two ``pclk`` cycles of the previous one's end, so
that wait is not exercised.

The project's own checks ran on the same layout with the layout files held as built: the floorplan check (lane
columns 52.5 to 55.2% of their free area, no lane cell outside its column), the clock-layer check (183 clock nets
from the roots to the last cluster drivers on M6 and M7 apart from pin access), the derate check, the SLVT share of
the routed netlist (5.2%), the scan shift simulation through all 16 chains with the resets released and
asserted, and the four-state check all passed, and each failed on its bad copy.
