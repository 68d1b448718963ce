mend-2: the three blocks of release 1.7 routed and signed off
=============================================================

With the output gates in their registers' fences (mend-1), the three blocks were laid out again from synthesis
(``make four-place four-final``, ``l3-place l3-final``, ``hs-place hs-final``, 4 synthesis and 8 router threads).
The derivative now keeps release 1.5's outline and pin positions (``l3/release_1_5_pins.csv``): its own netlist had
given a die of 201.42 x 100.71 um, which would have moved every pin of release 1.5. Route repair left no slew, load or
fanout miss on any of the three (129, 27 and 130 misses before it, on the four-lane block, the derivative
and the grade).

Each was signed off with ``signoff run signoff/NAME.toml -j 6 --record``, which wrote its rows of
``runs/signoff.csv``, and the project's checks and hand-off ran on the same layouts (``make four-check-step
CHECK=...``, ``four-check-spares``, ``four-check-revision``, ``four-handoff`` and the same for ``l3-`` and ``hs-``,
then ``hs-abstract-check``, ``hs-period-check`` and ``hs-power-compare``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mica_ssc``
     - ``mica_ssc_l3``
     - ``mica_ssc_hs``
   * - Sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - Cells synthesized, placed
     - 53,936, 67,356
     - 41,465, 51,843
     - 52,897, 66,129
   * - Setup at SS aged
     - +30.7 ps
     - +27.3 ps
     - +18.9 ps
   * - Hold at FF, SS
     - +4.8 ps, +19.1 ps
     - +2.7 ps, +20.9 ps
     - +5.4 ps, +22.3 ps
   * - Clock slew, skew, port skew
     - 22.0 ps, 27.5 ps, 15.2 ps
     - 24.4 ps, 27.5 ps, 16.3 ps
     - 21.6 ps, 38.8 ps, 22.9 ps
   * - Workload power, drop on ``VDD``
     - 116.30 mW, 1.25% (8.8 mV)
     - 89.58 mW, 1.23% (8.6 mV)
     - 129.15 mW, 1.41% (9.9 mV)
   * - Mutants, lines, branches
     - 26 of 30, 17 of 20, 99.57%, 98.64%
     - 27 of 30, 17 of 20, 99.57%, 98.64%
     - 26 of 30, 17 of 20, 99.57%, 98.64%
   * - Utilization at placement, die and columns
     - 54.3%, 52.8 to 55.0%
     - 53.1%, 52.6 to 53.5%
     - 54.1%, 52.4 to 54.8%
   * - SLVT share
     - 5.0%
     - 6.8%
     - 5.6%
   * - Clock nets on M6/M7
     - 160
     - 122
     - 157
   * - Scan chains
     - 16 of 736 to 737 flops
     - 16 of 569 to 570 flops
     - 16 of 736 to 737 flops
   * - Spare groups, reach
     - 55, 22.76 um
     - 49, 22.65 um
     - 55, 23.06 um
   * - Liberty views against flat timing
     - at most 0.8 ps (SS) and 0.5 ps (FF) optimistic
     - at most 0.6 ps (SS) and 0.3 ps (FF) optimistic
     - at most 0.2 ps (SS) and 0.8 ps (FF) optimistic

The worst setup paths: in the four-lane block ``activation_sample`` into ``activation_soon`` in lane 3, the mended soon flag (+30.7 ps); in the derivative the gain update of lane 0 (+27.3 ps); in the grade a lane sum into the column chain (+18.9 ps). The thinnest hold is a stream input into its first register on each (``prm_data[10]`` into ``input_data[10]`` at +2.7 ps on the derivative).

Each block's sign-off draw leaves 7 mutants alive. Six are the survivors of releases 1.4 to 1.6 (14, 15, 100, 102,
28 and 107). Mutant 7 is new with the mend: the soon flag of a channel that a post writes, stuck at 1, which stalls
the stream for a cycle at each post. The sign-off bench does not see it, since its reference model leaves the first
cycles of a hold open. The directed test e (``tests/ports``) fails on copies of all three blocks with the mutant (``make ports-mutant``). The derivative's draw numbers the same survivors 8, 13, 15, 100, 103 and 107.

Against release 1.4 (eco-3) the four-lane block has 30.6 ps less setup slack (+61.3 ps there), still above the
recovery goal of +28.5 ps, at the same hold (+4.8 ps) and drop (1.25%) and 0.15 mW more workload power. The grade's
setup went from +27.6 ps (hs-2) to +18.9 ps and its hold from +2.1 ps to +5.4 ps at FF; the derivative's setup from
+38.2 ps (l3-2) to +27.3 ps and its hold from +6.8 ps to +2.7 ps. The grade draws 12.9 mW more than the four-lane block
on the same workload, against 14.5 mW from the clock ratio alone (``make hs-power-compare``), and its abstract equals
the four-lane block's (``make hs-abstract-check``). The period check held its 34 values to 848.5 ps and named the three places that cannot hold the period, as in hs-2.
