hs-2: the speed grade routed and signed off
===========================================

The grade was laid out from its own synthesis at 848.5 ps in ``build/hs`` by the block's rules (``make hs-place
hs-final``, 4 synthesis and 8 router threads), on release 1.4's outline and pin positions, with the spare groups and
the kept revision cells of the first layout. Placement took about 4 minutes and the clock tree, routing and final
stage 6 minutes. No setting of the four-lane flow was changed: the levers of hs-1 were synthesis at the grade's
period and the flow's own repair, and the first routed layout met every timing target, so no second layout was made.

Sign-off on that layout first ran without the function groups while the grade's cases were made (20 checks passed,
``design`` failing then only because the cases were not yet written) and with ``power`` and ``ir``. Once the cases were
in, ``signoff run signoff/mica_ssc_hs.toml -j 6 --record`` on the same layout gave **SIGNOFF PASS** with 28 checks
passed in 18 minutes, and wrote the grade's rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow's estimate
     - Sign-off
   * - Setup at SS with OCV and aging
     - +19.2 ps (tree, repaired), +19.7 ps (extracted)
     - +27.6 ps, ``prm_data[0]`` into the ``prm_ready`` register (shift mode +4,589.4 ps)
   * - Hold
     - +10.1 ps (tree, repaired), +6.1 ps (extracted) at FF
     - +2.1 ps at FF (``prm_data[10]`` into ``input_data[10]``), +20.8 ps at SS, both modes
   * - Clock slew, skew, latency
     -
     - 20.96 ps, 30.5 ps, 314.3 ps; port registers within 15.1 ps of the mean arrival
   * - Data slew
     -
     - 55.0 ps worst (``apb_rdata[23]``), no pin over 60 ps
   * - Static IR drop with the scaled memory power
     -
     - 1.41% (9.88 mV) on ``VDD``, 1.11% (7.74 mV) on ``VSS``, at 129.46 mW
   * - DRC, LVS, routing
     - 0 router violations
     - clean
   * - Die, cells
     - 228.96 x 114.48 um (26,211 um2), release 1.4's
     - 10,939.4 um2 of cells, 67,844 placed cells
   * - Mutants, coverage
     -
     - 27 of 30 and 17 of 20 caught (release bars 26 and 14), 99.56% of lines and 98.61% of branches
   * - Throughput, latency, gain apply
     -
     - 16 cycles a residual, 1,025 sample periods, 3 sample periods

The worst setup path is the stream's ready decision, which hs-1 found at +7.4 ps in release 1.4's netlist: synthesis
at 848.5 ps and the repair gave it 20 ps more. The classes of hs-1 that failed in release 1.4's netlist at 848.5 ps
all pass:

.. list-table::
   :header-rows: 1

   * - Class (hs-1)
     - Release 1.4's netlist at 848.5 ps
     - The grade (hs-2)
   * - visit control (``next_visit`` to ``activation_soon``)
     - -44.8 ps
     - met (worst of the design +27.6 ps)
   * - lane data path, correlator, replica, gain update
     - -42.8 to -7.4 ps
     - met
   * - lane data path into the channel state
     - -31.8 ps
     - met
   * - staging ``count_copy`` into ``prm_ready``
     - -15.5 ps
     - met
   * - stream ports into ``prm_ready``
     - +7.4 ps
     - +27.6 ps (the design's worst)
   * - lane sum into the column chain
     - -3.8 ps, +4.6 ps into ``chain_q_out``
     - met

The project's checks on the same layout, taken as built (``make hs-check-step CHECK=...``, ``hs-check-spares``,
``hs-check-revision``):

- ``check-floorplan``: die 54.8% of the free area at placement (target 54 +- 1), lane columns 53.1 to 55.6%
  (target 54 +- 2), pin sides of 213 ports, 16 chains of 738 to 739 flops, and the copy with ``res_valid`` on the
  north edge failing.
- ``check-clock-layers``: 162 clock nets from the roots to the last cluster drivers on M6 and M7 apart from pin
  access, and the copy with a trunk segment on M4 failing.
- ``check-slvt``: 5.0% SLVT (limit 25%), and the copy one cell past the limit failing.
- ``check-derate`` (both modes, and the copy without the aging term failing), ``scan-sim`` (16 chains, 48,351 bits,
  resets released and asserted) and ``xcheck`` (two seeds, 17,977 cycles) passed.
- Spares: 55 groups of 14 cells on a 9 by 6 grid, reach 22.52 um, and the copy without ``spare_g08`` failing at
  32.62 um. Revision 3 from eight tie pairs, and the folded copy failing.

Power
-----

The grade's workload (``tests/cases/hs/workload``, the same scenario as release 1.4's at 848.5 ps) against release
1.4's at 954.6 ps (release-9's sign-off of eco-3), split by ``flow/power_classes.py`` and compared by
``flow/power_compare.py``. The column "clock alone" is the base's switching power scaled by the clock ratio 1.125;
leakage does not scale.

::

   class       base (mW)  grade (mW)   change  clock alone  share
   memories       84.114      93.603   +9.489      +10.514   111%
   registers      18.299      20.456   +2.157       +2.287   106%
   clock           8.774      10.006   +1.232       +1.097    89%
   logic           4.861       5.319   +0.458       +0.608   133%
   leakage         0.102       0.076   -0.026       +0.000    -0%
   total         116.149     129.460  +13.311      +14.506   109%

The clock ratio alone would add 14.5 mW, more than the 13.3 mW that the grade draws over release 1.4. The memories
and registers rise slightly less than the ratio. The clock tree rises more (14%), with larger cells: 170.9 um2 in 880
cells against 165.4 um2 in 908. The logic rises less (9%), although setup repair added 1,781 cells against
release 1.4's 750, since the synthesized logic itself draws 3.20 against 2.98 mW.

The mutants that survive are those of the four-lane block's draw on the same lines: 14 (the delay memory's enable
held on), 15, 100 and 102 (a lane's clock gate kept running), which change power and no output; 28 (bit 2 of
``slot_distance`` held at 0 where only its sign and bit 3 decide the compare), which ``make mutant-proof`` proves
equal on the four-lane RTL, whose ``ssc_staging.sv`` is byte-identical to the grade's (``tools/mutant_proof.mk``
gives the sed; the checker's verdict was EQUIVALENT); and 107 (``access_done`` inverted at the
response load), which no test at the specified clocks shows. The grade's RTL is release 1.4's, so these lines are
unchanged. Lines 73 and 74 of ``ssc_apb_interface.sv`` and lines 118 and 119 of ``ssc_correlator.sv`` stay uncovered, as in
release 1.4's sign-off.

Not done here: only one layout was routed, so the estimate's margin at global route was not compared with a second
floorplan, and no useful skew was tried.
