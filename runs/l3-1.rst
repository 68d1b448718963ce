l3-1: memory arrangement and clock pins of the three-lane outline
================================================================

The derivative's first synthesis (commit 48c3a81, ``make l3-synth`` with 4 threads) gave 41,943 standard cells, of
which 9,156 are registers, and the 10 macros, in lanes 0 to 2 only. The floorplan generator derived a die of
202.50 x 101.25 um (20,503 um2) at a growth of 1.28, with 3,694.7 um2 of macros and halos and 53.8% of the free area
expected in use. The core is 99.09 um high, and a stack of three 64x64 memories with its halos takes 86.2 um of it,
so the rows north and south of each stack are about 6.5 um high, where the four-lane block's 112.3 um core leaves
about 13.

Three floorplans were taken through the clock tree and global routing (``make l3-global-route``, 6 to 8 threads) and
compared before any detailed routing. Timing is setup and hold at SS with OCV and the aging derate, as the flow's
stage report gives it. The memory path figures come from ``make l3-memory-paths`` on the global-route database
(placement estimates).

.. list-table::
   :header-rows: 1

   * - Figure
     - A: stacked, clock pins at lane 1's west edge
     - B: RAM2 apart, clock pins at the centre
     - C: stacked, clock pins at the centre
   * - Clock pin x
     - 74.1 um
     - 108.8 um
     - 108.8 um
   * - Setup after setup repair
     - +43.2 ps
     - +17.3 ps
     - +39.2 ps
   * - Setup and hold after the tree is repaired
     - +17.0 / +10.0 ps
     - -70.4 / +5.9 ps
     - +17.8 / +10.1 ps
   * - Setup and hold at global route
     - +26.8 / +6.1 ps
     - +15.1 / +9.2 ps
     - +26.1 / +6.3 ps
   * - Overflow of the first routes
     - 949 tracks, 37 edges short
     - 1,808 tracks, 530 edges short
     - 1,002 tracks, 54 edges short
   * - Overflow after global routing
     - 0
     - 0
     - 0
   * - Tightest area
     - 88% at (93.5, 94.6) um
     - 105% at (130.0, 86.6) um, 0.4% of the die over 100%
     - 95% at (142.5, 90.1) um
   * - Wire length
     - 414,756 um
     - 421,102 um
     - 414,678 um
   * - Clock arrival at the registers (SS)
     - 310.5 to 342.6 ps
     - 301.7 to 333.7 ps
     - 296.3 to 342.1 ps
   * - Worst setup into a memory
     - +568.4 ps
     - +553.4 ps
     - +535.3 ps
   * - Worst hold into a memory
     - +56.2 ps
     - +60.0 ps
     - +55.0 ps

Arrangement B moves each lane's RAM2 (the parameters) to the north end of its column's east side, as the generator
does by itself on a core lower than the stack. It frees the rows beside the stacks, but the parameter word then
arrives half a column away from the lane state that uses it: the worst path after the tree (-70.4 ps) runs from
``g_lane[1].u_lane.u_datapath.parameter_word[11]``, beside the moved memory, through 25 cells of
compare logic to ``g_lane[1].u_lane.u_state.underrun[6]``. Its first routes overflow on 530 edges around the moved memories,
where the north band and RAM2's halo meet. The stacked arrangement keeps every memory port within a few
microns of its registers, and its thin rows north and south of the stacks did not limit routing: the tightest areas
of A and C lie in the north band, not beside the stacks, because M5 to M7 pass over the memories.

A and C differ only in the clock pins. With the pins at lane 1's west edge, a third of the way along three lanes,
the trunk runs 35 um east on M7 before it reaches the spine. With the pins at the centre of the lane columns the trunk
drops straight onto the spine, and the earliest register arrives 14 ps sooner. Timing and congestion are otherwise
the same within the noise of the tree builder. The memory port paths keep over 500 ps of setup and 55 ps of hold in
all three, so they decide nothing here.

The derivative takes C (``--stacks stacked --clock-pins centre`` in ``l3/l3.mk``). Both options are new in the
floorplan generator, and their defaults give the four-lane block's floorplan files unchanged (compared byte for byte
with release-8's, apart from the absolute path of the member list).
