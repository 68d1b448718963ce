eco-3: release 1.4, STATUS.level_ready and revision 3 in metal alone on release 1.3
====================================================================================

Release 1.4 is a metal-only ECO on release 1.3's final layout (final DEF 5ae895f4..., netlist of the patched RTL
376d1298..., both checked by ``make eco3-base``). ``flow/spare_map.py`` wrote the change list
``eco/level/change.txt`` onto release 1.3's spare cells, and ``make eco3-final THREADS=4 PNR_THREADS=8`` routed the
changed nets with every other net held, made the final report and merged the GDS. ``signoff run
signoff/mica_ssc_eco3.toml -j 6 --record`` then passed every check. The layout is the one that commit 2ffb5da builds
(final DEF c70cae12...); the figures below are from that run unless another is named.

::

   SIGNOFF PASS mica_ssc_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=10956 power_mw=116.15 setup_slack_ns=0.061331 hold_slack_ns=0.0048 ...
   frozen: cells_added=1 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=24

The change
----------

The RTL patch (``eco/level/1-rtl.patch``) adds the flag register ``level_ready`` to the register block, the output
unit's ``level_update`` (the cycle in which ``RESIDUAL_LEVEL`` takes a block's sum) as its set, and bit 2 of the
``STATUS`` read; the revision module reads 3. Synthesis of the RTL with all five patches (``build/eco3/synth``)
differs from release 1.3's netlist in one register's next state, ``u_registers.local_read_data[2]``, and in the new
register (``eco/level/changed_registers.txt``). The change list builds that from spare cells by hand, with the
reasoning in the list's comments:

- The flop holds the flag inverted, so that its QN output reads ``level_ready``. Its next state is
  ``reset | !update & !level_ready | !update & clear``, one ``AO222``.
- ``!update`` is the residual level's load enable, inverted. Synthesis merged the core reset into it
  (``eco1_63`` = ``!(update & !reset)``); where it differs from ``!update`` the reset term decides anyway.
- ``clear`` is the decoded write of ``STATUS`` (``u_registers._0507_``, active low) with bit 2 of the write data, one
  ``NOR2`` and one inverter.
- No net holds the decode of a ``STATUS`` read. A ``NOR2`` of the two halves of the write decode (``_0273_``, the
  offset's low bits not 2, and ``_0276_``, bit 3 or 2 set) makes it, for one spare cell.
- The read adds ``level_ready`` to the old value of bit 2 through an ``OA222``: ``(old | status) & (old | flag) &
  (old | status)``. The access gate that follows (``AO32``) is release 1.3's.

Bit 2 of the write data has no register in the core domain. The clear reads ``u_apb.request_write_data[2]``, which
the APB side holds while the request is up, qualified by the core's decoded write, rather than capture it in a second
spare flop. That costs one inverter instead of a flop and a hold multiplexer, leaves one chain at 739, and keeps one
name under ``frozen.except``. The bit is taken after its ``BUFx10`` (``net148686``), since the register's own
``SDFHx1`` output could carry a branch of under 1 um at the slew target. The qualified crossing's reason now names
it, and the crossings check files the new endpoint under that entry::

   func  u_apb.request_write_data[2]  pclk  spare_g55_flop0  clk  qualified/u_apb.request_address

Spare cells used
----------------

Each cluster takes the unused group nearest the pins of the nets that it joins. The reset, scan enable and leaf
clock nets are the members of their trees nearest the flop.

.. list-table::
   :header-rows: 1
   :widths: 20 14 46

   * - Cell (group)
     - Function
     - Pins and nets
   * - ``spare_g55_flop0``
     - ``SDFHx1``
     - D ``eco3_flag_next``, QN ``eco3_level_ready``, CLK ``clknet_leaf_33_clock_tap_3_delay_0_out`` (the leaf of
       ``strobe_error``, 10.7 um away), SE ``scan_enable_leaf_3_15_6_out``, SI ``u_registers._0096_``
   * - ``spare_g55_ao222``
     - ``AO222x2``
     - A1, A2 ``net155769`` (core reset), B1, C1 ``eco3_update_n``, B2 ``eco3_level_ready_n``, C2 ``eco3_clear``;
       Y ``eco3_flag_next``
   * - ``spare_g55_inv0``
     - ``INVx1``
     - A ``eco3_level_ready``; Y ``eco3_level_ready_n``
   * - ``spare_g55_inv1``
     - ``INVx1``
     - A ``net148686`` (write data bit 2); Y ``eco3_write_bit2_n``
   * - ``spare_g55_nor0``
     - ``NOR2x1``
     - A ``u_registers._0507_``, B ``eco3_write_bit2_n``; Y ``eco3_clear``
   * - ``spare_g55_nor1``
     - ``NOR2x1``
     - A ``u_registers._0273_``, B ``u_registers._0276_``; Y ``eco3_status_read``
   * - ``spare_g55_buf``
     - ``BUFx6f``
     - A ``eco2_43`` (old value of bit 2); Y ``eco3_read_value``
   * - ``spare_g55_oa222``
     - ``OA222x2``
     - A1, B1, C1 ``eco3_read_value``, A2, C2 ``eco3_status_read``, B2 ``eco3_level_ready``; Y ``eco3_read_bit2``,
       which ``u_registers.eco2_1127/B1`` now reads in place of ``eco2_43``
   * - ``spare_g37_buf``
     - ``BUFx6f``
     - A ``eco1_63`` (load enable, in the output unit); Y ``eco3_update_n``, which crosses 55 um to group g55
   * - ``g_bit[0].u_high``
     - ``TIEHIx1``
     - H ``eco2_66``, revision bit 0's net, which left ``g_bit[0].u_low``; that tie's output is open on
       ``eco3_revision_0_open``

Routed lengths of the changed nets (``make eco3-lengths``):

::

   net                                              pins length um vias  by layer (um)
   clknet_leaf_33_clock_tap_3_delay_0_out             21     33.60   54  M2 8.5 M3 12.9 M4 12.0 M5 0.2
   eco1_63                                            11     21.13   30  M2 5.9 M3 11.0 M4 4.2
   eco2_43                                             2      9.60   10  M2 0.1 M3 3.1 M4 6.1 M5 0.3
   eco2_66                                             2      0.38    2  M2 0.4
   eco3_clear                                          2      1.26    4  M2 0.5 M3 0.8
   eco3_flag_next                                      2      1.91    3  M2 1.5 M3 0.4
   eco3_level_ready                                    4      1.85   10  M2 1.2 M3 0.7
   eco3_level_ready_n                                  2      0.22    4  M2 0.1 M3 0.2
   eco3_read_bit2                                      2     18.59   12  M2 0.1 M3 3.8 M4 14.5 M5 0.2
   eco3_read_value                                     4      1.46    9  M2 1.3 M3 0.2
   eco3_status_read                                    3      1.49    5  M2 1.4 M3 0.1
   eco3_update_n                                       3     55.51   15  M2 5.2 M3 0.8 M4 6.6 M5 42.9
   eco3_write_bit2_n                                   2      0.47    4  M2 0.0 M3 0.4
   net148686                                           4     56.25   27  M2 1.4 M3 0.8 M4 17.4 M5 36.6 M6 0.1
   net155769                                          13     27.64   35  M2 5.7 M3 8.6 M4 13.3
   scan_enable_leaf_3_15_6_out                        26     27.20   64  M2 10.6 M3 12.3 M4 4.3
   spare_g37_low                                      23      9.19   38  M2 5.0 M3 3.5 M4 0.7
   spare_g55_high                                      5      3.26   11  M2 0.5 M3 0.7 M4 2.1
   spare_g55_low                                       7      3.36   13  M2 1.4 M3 1.7 M4 0.2
   u_registers._0096_                                  8      7.72   16  M2 3.1 M3 4.6
   u_registers._0273_                                  3      9.54   15  M2 0.3 M3 3.1 M4 5.7 M5 0.4
   u_registers._0276_                                  6     22.79   22  M2 1.0 M3 1.3 M4 3.5 M5 3.8 M6 13.2
   u_registers._0507_                                  4     17.99   15  M2 3.6 M3 4.8 M4 9.6
   u_registers._0052_                                  7     23.64   26  M2 3.7 M3 1.0 M4 17.6 M5 1.4
   24 nets, 356.0 um of wire

The new register stands in chain 13, between ``u_registers.replace_count[2]`` and ``replace_count[8]``, the link
nearest the flop (no longer than before), so chain 13 has 739 flops and the other fifteen 738. The scan shift
simulation passes both seeds with 48,351 bits (``make eco3-step CHECK=scan-sim``).

Trials
------

Three routed trials were made after the bounds were committed (2814bd9). The second and third stayed within them
(sign-off's ``goals``); the first trial's sign-off was stopped once its revision check had failed, before its
figures were read.

1. The OR-AND's third term stayed on the group's tie-high cell. The revision check failed bit 2, whose read value's
   cone then reached two tie cells (``spare_g55_tiehi`` and the revision tie).
2. The third term took the old value alone, which made the OR-AND equal to the old value. ``equiv`` and ``rtl`` failed
   on ``local_read_data[2]``, the bench on netlists read ``STATUS`` = 0x1 for 0x5, and the old value's net
   (``AO221x1``, four OR-AND inputs) reached 62.5 ps of slew at SS against 60 ps. The change list had been edited
   after its last pre-route equivalence run, which is the cause of the first failure.
3. The third term repeats the first, and the old value passes the group's buffer. The changed DEF proved equal to the
   patched netlist before routing (``equiv`` on the unrouted DEF, 55 s), and the routed layout passed sign-off.

Frozen figures and bounds
-------------------------

``flow/spare_bounds.py`` (``make eco3-bounds``) counted the bounds before the first routed trial. The buffer term
went to ``u_registers._0273_``, whose 9.3 um the estimate put above the 8.7 um that its ``INVx1`` carries at 50 ps;
the routed net reached 54.6 ps at SS and needed none. The buffer went to ``eco2_43`` instead, whose slew the estimate
(pin box of 9.3 um, one load) had passed. The new scan links were estimated at 23.1 ps of hold at FF from release
1.3's link; they came out at 13.8 and 26.1 ps (shift mode), above the 10 ps margin, so no inverter pair was needed.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Figure
     - Bound
     - Measured
     - Terms of the bound
   * - ``cells_moved``
     - 0
     - 0
     -
   * - ``cells_removed``
     - 0
     - 0
     -
   * - ``cells_resized``
     - 0
     - 0
     -
   * - ``cells_added``
     - 10
     - 1
     - 8 spares whose outputs the change connects, the revision twin, one repair buffer. Sign-off counts the
       connected twin alone; the spares were in release 1.3's layout.
   * - ``nets_rerouted``
     - 25
     - 24
     - 22 nets routed by the change, the open tie's new net, the repair buffer's net and ``u_registers._0052_``, the
       held net over the used spares' pins, which the route released

``frozen`` keeps ports, pins, pin order, outline, clock tree, placement and ``base_layers`` with 0 changes, and M8
and M9 unchanged; ``frozen.except`` holds ``spare_g55_flop0`` alone, for the clock tree.

Timing
------

Sign-off's worst slacks did not move (release 1.3's eco-2 and this run, ns):

.. list-table::
   :header-rows: 1
   :widths: 24 18 18

   * - Check
     - Release 1.3
     - Release 1.4
   * - setup, func, SS
     - 0.06127
     - 0.061331
   * - setup, shift, SS
     - 4.5661
     - 4.5661
   * - hold, both modes, SS
     - 0.022572
     - 0.022668
   * - hold, both modes, FF
     - 0.0048
     - 0.0048
   * - worst slew, SS (limit 0.060)
     - 0.05812
     - 0.05812

``make eco3-paths`` gives the worst slack through each changed net in the router's timer, from each release's
sign-off parasitics, with the constraints' derates but without sign-off's aging derate (ps; extract):

::

   SS func                 setup before  setup after  slew after   worst setup path after
   eco1_63                    370.28       342.44        46.30     u_output.level_index[1] -> spare_g55_flop0/D
   eco2_43                    305.16       187.01        47.51     u_sample_in.sample_count[2] -> local_read_data[2]/D
   eco3_read_bit2                  -       187.01        44.92     u_sample_in.sample_count[2] -> local_read_data[2]/D
   eco3_level_ready                -       636.41        45.11     spare_g55_flop0/QN -> local_read_data[2]/D
   eco3_clear                      -       664.26        21.93     u_apb.request_write_data[2] -> spare_g55_flop0/D
   u_registers._0273_         584.74       527.15        54.55     u_registers.access_offset[1] -> local_read_data[2]/D
   u_registers._0507_         330.03       317.42        44.22     u_registers.access -> spare_g55_flop0/D

   FF shift (hold)          hold before  hold after
   u_registers._0096_          24.85        13.76    replace_count[2] -> spare_g55_flop0/SI
   eco3_level_ready                -        26.07    spare_g55_flop0 -> replace_count[8]/SI

The worst path through the change has 187 ps of setup at SS, through the read value; the block's worst stays
61.3 ps elsewhere.

Leaf clock net
--------------

The router rebuilt the whole wiring of ``clknet_leaf_33_clock_tap_3_delay_0_out``, which gained the spare flop as its
20th sink. ``make eco3-leaf`` compares every sink of it and of ``clknet_leaf_29``, the leaf of the chain neighbours,
before and after (router's timer, sign-off parasitics, ps):

::

   corner FF, mode shift
     clknet_leaf_29: late arrival 205.71 to 206.69 (spread 0.98) before, 205.71 to 206.69 (spread 0.98) after
     clknet_leaf_33: late arrival 206.06 to 207.46 (spread 1.40) before, 206.89 to 208.60 (spread 1.71) after
     late arrival moved by +0.00 to +1.84 ps
     hold slack moved by -2.68 to +1.22 ps; worst after 12.56 ps at u_registers.saturation_count[2]
     spare_g55_flop0: late arrival 208.60 ps, hold 13.76 ps
   corner SS, mode func
     clknet_leaf_33: late arrival 335.67 to 336.93 (spread 1.26) before, 337.48 to 339.10 (spread 1.62) after
     late arrival moved by +0.00 to +2.76 ps
     hold slack moved by -3.11 to +3.34 ps; worst after 47.62 ps at spare_g55_flop0

The functional mode at FF gives the same arrivals as shift. The leaf's largest slew is 32.5 ps at SS (limit 40 ps for
clocks), and the clock-layer check still finds every trunk on M6 or M7 (158 nets).

Spares left
-----------

9 of 784 spare cells are used, 8 of them in the register block's only group (``spare_g55``), which keeps a
``NAND2x1`` pair, an ``XOR2x2``, an ``SDFHx1`` and its ties. ``make eco3-check-spares`` lists the groups with the used
cells marked:

::

   unit       groups  cells  used  left
   west            4     56     0    56
   staging         2     28     0    28
   lane0..lane3   48    672     1   671
   east            1     14     0    14
   control         1     14     8     6
   reach 22.87 um over every group with an unused cell (limit 25 um)
   reach over the 54 groups without a used cell 24.44 um (reported, not held)

A second change in the register block would find only the two ``NAND2x1``, the ``XOR2x2`` and one flop in its own
group; the nearest full groups are ``spare_g54`` and ``spare_g56``, 13 and 18 um from its centre.

Masks
-----

``make eco3-masks`` compares release 1.3's GDS with release 1.4's layer by layer (``flow/mask_list.py``, 85 s at 4
threads). No base layer differs; the new masks are M2 to M7 and V1 to V6. A copy of release 1.3's GDS with one
``DFFHQNx1`` moved by a site fails the metal-only gate on 13 base layers (``tests/layout/move_cell.py``).

::

   base layers changed: 0
   metal layers changed: 12 (M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7 drawing)
   marker layers changed: 0
   PASS metal-only: no base layer differs, 12 metal and via masks are new

Function
--------

The bench passes its 12 runs on the patched RTL and on both netlists (sign-off ``bench`` and ``gatesim``). The full
draw gives 90% and 85% (``mutants``), with release 1.3's survivors, numbered 14, 15, 28, 100, 102 and 107 in this
draw (101, 103 and 108 there). The restricted
draw of ``signoff/mica_ssc_eco3_level.toml`` (``make eco3-mutants``, the draw's default seed, every unit but the
register block, the revision module, the output unit and the top kept) drew 50 mutants: 33 in the register block,
14 in the output unit, 2 in the top and 1 in the revision module. 45 were caught and 5 survived, none on the patch's
lines. The 3 on the patch's lines, all on ``level_update``, were caught, and a copy of the table with one of them
marked as a survivor fails ``tests/checks/patch_mutants.py``. The survivors are 7 (``late_count[14]`` stuck at 0),
24 (``strobe_error_count[13]`` stuck at 0 in its increment), 91 (``access_done`` inverted, the known one), 95
(``access_offset == OFFSET_FORMAT`` inverted) and 96 (``slot == TAKE_SLOT`` stuck at 1 in the output unit); each
table row is in ``build/signoff/eco3-level-mutants/mutants/mutants.csv``.

The picture (``make eco3-picture``, ``runs/eco-3.png``) marks the used spares red, the other spares blue, revision bit
0's cells green and the changed nets' wires orange; ``runs/eco-3-registers.png`` shows the register block's corner.

Not run or open
---------------

- No mutant of the draw falls on the register block's new lines (the flag register and its read); the bench checks
  them directly, and each of its new checks fails on a copy of the RTL with that rule broken. The bench cannot see the
  flag set one edge late: its runs land transfers on an update edge but not on the edge after it.
- The five survivors of the restricted draw have no better test yet.
- The bounds' slew estimate picked the wrong net for its buffer term, as above; the count held.
- The leaf and path reports come from the router's timer without the aging derate; sign-off's own figures are the
  ones in the first table.
