hs-1: release 1.4's layout at the grade's period, and the closure plan
=====================================================================

Release 1.4's routed netlist and its hand-off parasitics (``build/eco3/handoff``, final DEF c70cae12) were timed with
the grade's functional constraints (``constraints/mica_ssc_hs.func.sdc``: 848.5 ps, port budgets of 338, 423 and 383
ps, the same derates, aging and uncertainty) at the slow corner, with the port budgets counted from the routed tree's
mean arrival as in sign-off (``make hs-paths``, ``flow/grade_paths.tcl`` and ``flow/path_classes.py``). The same
netlist with the four-lane constraints has no failing endpoint.

::

   tns max -1071.52
   wns max -44.77
   48 failing endpoints

The 48 endpoints fall into eight classes. Skew is the capture less the launch clock arrival with the common path's
pessimism given back; wire is the share of the path's delay spent on the wires between the cells' pins.

.. list-table::
   :header-rows: 1

   * - Start unit
     - End unit
     - Endpoints
     - Worst (ps)
     - Cells on the worst path
     - Wire share
     - Skew (ps)
   * - lane visit control
     - lane visit control
     - 5
     - -44.8
     - 20
     - 0.3%
     - -17.9
   * - lane data path
     - lane data path
     - 16
     - -42.8
     - 20
     - 0.2%
     - -8.5
   * - lane correlator
     - lane correlator
     - 1
     - -36.7
     - 19
     - 0.5%
     - -6.9
   * - lane data path
     - lane channel state
     - 12
     - -31.8
     - 25
     - 1.0%
     - -68.4
   * - staging ``count_copy``
     - staging ``prm_ready``
     - 1
     - -15.5
     - 20
     - 1.0%
     - -45.4
   * - lane replica
     - lane replica
     - 1
     - -9.9
     - 17
     - 0.4%
     - -13.1
   * - lane data path
     - lane gain update
     - 11
     - -7.4
     - 20
     - 0.4%
     - -9.6
   * - lane sum
     - lane sum
     - 1
     - -3.8
     - 23
     - 0.5%
     - -39.8

Every class is logic depth inside one lane or the staging unit: 17 to 25 cells, almost no wire delay, and no path
crosses a column. The worst, ``next_visit`` to ``activation_soon`` in the visit control, is a ripple of nine MAJ
carry cells of a compare that synthesis mapped for 954.6 ps. The stream's ready decision from the ports
(``prm_data`` into the ``prm_ready`` register) keeps +7.4 ps at 848.5 ps, and the lane sum into the column chain
(``chain_q_out``) +4.6 ps, so both pass but with little to spare. The skew of the two classes that end at the
channel state and at ``prm_ready`` comes from the register's own leaf of the tree arriving early, not from a column
crossing.

Levers
------

- Synthesis at the grade's period is the first lever, since every class is depth and the paths of 954.6 ps's
  mapping need about 45 ps (5%). The synthesis script takes the period from the constraints, so the grade's
  synthesis maps for 848.5 ps with no setting of its own. Its estimate met 848 ps with 3 ps to spare (54,002
  cells, 11,831 registers, SLVT 2.5%).
- Sizing and SLVT: the block's repair after placement and after the tree may take SLVT cells on failing paths. The
  project's check holds the share to 25%.
- Placement and floorplan: no class is wire-bound, so release 1.4's outline, lane columns and staging region are
  kept.
- Clock skew: no useful skew is applied, because every class closes without it at the placement (hs-2) and a
  skewed register would need setup and hold shown in both modes at SS and FF.
- RTL: no change, because no path report calls for one after synthesis at the grade's period.

Not done here: the classes were read from release 1.4's netlist, which synthesis mapped for 954.6 ps. The grade's
own paths are in hs-2.
