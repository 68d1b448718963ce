recovery-0: baseline of route-4 by class
========================================

The released layout, route-4 (release 1.0.1, final DEF 26a472f4...), measured before any change for release
1.1. Power is that of sign-off's power check in signoff-4: the workload run of the testbench in functional
mode, at the typical corner (TT), with the typical Liberty of every cell and the specification's memory
figures. ``python3 flow/power_classes.py`` splits sign-off's instance power table by the classes of
``flow/cell_classes.py``, with the synthesized cells taken apart into registers, clock gates and logic. The
memories' row of the instance table differs from sign-off's memory figure, which comes from its own model,
so the standard cells and that figure together give ``power_mw``.

.. code-block:: text

   python3 flow/power_classes.py --def build/layout/6_final.def --power build/signoff/signoff-4 --lef ...
   corner TT (typical), activity of the run test=workload in mode func, from build/signoff/signoff-4
   class                           cells   area (um2)  dynamic (mW)  leakage (mW)  total (mW)
   synthesized logic               40152      4263.54         2.996         0.015       3.011
   registers                       11778      4840.25        19.991         0.017      20.008
   clock gates                         4         1.22         0.017         0.000       0.017
   lockup latches                      4         0.90         0.000         0.000       0.000
   scan ports                         48         5.19         0.000         0.000       0.000
   taps and row ends                4556       132.85         0.000         0.000       0.000
   clock tree                        906       173.15         9.218         0.003       9.221
   hold buffers                      640        53.86         0.048         0.000       0.048
   slew, load and fanout repair    13588      1368.04         1.803         0.020       1.823
   setup repair                    13715       988.23         0.942         0.011       0.952
   port buffers                      207        20.83         0.019         0.000       0.019
   tie cells                         805        35.21         0.000         0.000       0.000
   memories                           13      3160.08        67.037         1.676      68.713
   fill and decap                  91791     10160.80         0.000         0.000       0.000
   cells without fill              86416     15043.38             -             -           -
   three repair classes            27943      2410.13         2.793         0.031       2.823
   standard cells                 178194     22044.10        35.033         0.066      35.100
   memories, sign-off figure          13      3160.08             -             -      84.113
   power_mw                       178207     25204.18             -             -     119.213

Leakage is shown at the typical corner, where it is 0.066 mW for all standard cells. The registers take 20.0 mW,
most of it at their clock pins, and the clock tree 9.2 mW. The three repair classes take 2.82 mW, 8% of the
standard cells' power, for 32% of the cells: most of the repair buffers sit on nets that rarely switch.

Goals of the recovery that follow from this table:

.. list-table::
   :header-rows: 1

   * - Goal
     - Baseline
     - Bar
   * - Cells of the three repair classes, routed
     - 27,943
     - at most 14,000
   * - Standard-cell power (power_mw less the memories' figure)
     - 35.100 mW
     - at most 34.394 mW (a quarter of the repair classes' 2.823 mW less)
   * - ``power_mw``
     - 119.213 mW
     - below 119.213 mW
   * - Die
     - 27,589 um2
     - smaller
   * - Setup slack at SS with the aging derate
     - +28.5 ps
     - at least +28.5 ps

Repair account of route-4 (``flow/repair_causes.py``), slew repair on the placed design and hold buffers on the
routed one:

.. code-block:: text

   slew repair trees by the span of the net (um, half perimeter of its ends)
        0 to    20:   7608 nets,   7766 buffers
       20 to    50:   3264 nets,   4739 buffers
       50 to   100:    762 nets,   2220 buffers
      100 to 10000:    752 nets,   5714 buffers
   buffers of nets spanning 50 um or more, by driver
       2565  g_lane
       1829  top-level INV
       1409  port scan_en
        550  top-level BUF
        436  u_apb
        320  u_staging
        191  port apb_wdata
        141  port prm_data
        131  u_sample_in
         61  port apb_addr
         60  u_core_reset

   hold buffers by what they feed
        369  scan link
        233  register data input
         32  logic before a register
          5  logic before a register and scan link
          4  memory input
          4  logic before a register and register data input
          1  memory input and scan link
