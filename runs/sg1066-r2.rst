Speed grade sg1066, closure run R2
==================================

R1 (``runs/sg1066-r1.rst``) with the two fixes that its paths and its
sign-off called for, from a fresh floorplan.

- Command: ``make sg1066-route THREADS=4
  LAYOUT_DIR=$PWD/build/sg1066/layout-r2`` (R1's folder was under its whole
  sign-off run), 18:37 to 19:03, 26 min from the floorplan to GDS; every
  database kept in ``build/sg1066/layout-r2``.
- Sign-off: ``signoff run signoff/etamine_bgs_sg1066.toml -D
  layout=build/sg1066/layout-r2 --only slack,electrical --out
  build/sg1066/signoff-slack-r2 -j 4`` (13 min): slack and electrical pass,
  SIGNOFF PARTIAL.

Changes
-------

================================  ============  ============  ================================================
change                            R1            R2            cause (R1)
================================  ============  ============  ================================================
port buffers kept at placement    none          put back      placement's setup repair removed ``rst_n``'s
(``3_place.tcl``)                                             buffer; ``port_buffers`` failed
``CTS_SETUP_MARGIN``              75 ps         80 ps         stage excess after the tree +40.7 ps (bound 38),
                                                              least margin 77.7 ps (implementation plan,
                                                              "Speed grade sg1066")
================================  ============  ============  ================================================

- ``3_place.log``: "place: rst_n lost its buffer in the repair; a
  BUFx3_ASAP7_75t_R put back". On the base the step finds none: its
  ``3_place.odb`` is byte for byte release 1.2's.
- Tried and taken out: the macros' clock aimed at the mean arrival of their
  fan-in registers in place of all registers' mean. The two aims differ by
  4.0 ps or less at every macro (cluster memories -4.0 and -3.2 ps), and the
  tree's macro step chose the same net for every macro as in R1; the cause
  of the late cluster memories is its forecast of the macro buffer's delay
  (foreseen 4.0 ps off the mean, clocked 18.9 ps), not its aim.

Figures
-------

======================================  ==================  ==================  ==================
figure                                  R2                  R1                  release 1.2
======================================  ==================  ==================  ==================
setup, func SS (sign-off)               +46.6 ps, TNS 0     +46.9 ps            +242.3 ps
setup, func FF / TT                     +166.2 / +131.1 ps  +165.8 / +129.6 ps
setup, shift SS                         +654.5 ps           +654.6 ps
hold, func FF / SS                      +13.3 / +35.8 ps    +13.2 / +30.2 ps    +12.49 / +32.95 ps
hold, shift FF / SS                     +13.3 / +35.8 ps    +13.2 / +30.2 ps    +12.49 / +32.95 ps
electrical                              passes              fails (``rst_n``)   passes
router: setup / hold at the final       +38.2 / +13.6 ps    +36.1 / +13.8 ps    +232.0 / +13.0 ps
router's DRC after detailed route       0                   0                   0
global-route edges over capacity        209 / 188           240 / 226           49 / 42
(before / after repair)
hold buffers (tree, global, ECO)        3,282 / 544 / 101   3,282 / 599 / 83    3,131 / 573 / 105
cells, spares and taps apart            70,211              70,247
cell area, spares and taps apart        11,523.7 um2        11,540.6 um2
cell area with spares and taps          11,763.0 um2        11,779.9 um2        11,422 um2
utilization of the L's core             62.71%              62.78%              61.34%
SLVT share of the cell area             9.49% (1,093 um2)   12.49% (1,441 um2)  2.13% at placement
signal wire                             578,538 um          578,398 um          575,547 um
======================================  ==================  ==================  ==================

- Cells and area before fill (``vt_area.tcl`` on ``6_eco.odb``); SLVT
  within the 35% bound; utilization with the macros' 3,812.2 um2 over the
  L's core of 24,837.8 um2.
- Stage timing (router's own, func SS): placement +171.0 ps; tree +128.4 ps
  before its repair, +73.2 ps after; global route +64.3 ps before its
  repair, +39.5 ps after; detailed route and final +38.2 ps.

Worst paths
-----------

At the final (``make sg1066-worst-paths``, router's extraction), 425
endpoints under 100 ps:

================  ========  =====  ======  ==========  =========  =======
start             end       count  worst   buffer ps   logic ps   skew ps
================  ========  =====  ======  ==========  =========  =======
register          register  221    +38.2   57.3        600.2      -17.2
port              register  182    +51.1   135.6       69.3       -31.8
register          macro     13     +70.5   214.0       387.6      -0.3
macro             register  9      +74.4   63.5        371.3      -37.8
================  ========  =====  ======  ==========  =========  =======

- Sign-off's worst, func SS, +46.6 ps: ``u_geom.sin_az_e4[9]`` to
  ``u_geom.y_high_e5[25]``, the geometry stage's product (router: 24 cells,
  666 ps of logic). Next: ``u_clus.u_line.stage[121]`` to
  ``line_valid[1]`` (+46.9 ps).
- The cluster memories' write data, R1's worst (+36.1 ps, router), now
  reads +70.5 ps: it still carries 3 to 5 hold buffers (214 ps of buffers
  on the 13 worst macro ends).
- What binds now is logic: the geometry products (``x_high_e5``,
  ``y_high_e5``, ``v_high_e3``, ``h_low_e3``: 620 to 666 ps of logic) and
  the line check (``u_clus.u_line.line_valid`` from ``u_regs.u_core.cfg[0]``,
  23 cells, 686 ps), each within 10 ps of the worst.

Stage correlation
-----------------

``make sg1066-measure-stage-slack LAYOUT_DIR=$PWD/build/sg1066/layout-r2
MEASURE_SIGNOFF_DIR=$PWD/build/sg1066/signoff-slack-r2``:

- placement -19.7 ps at 240 (least 182.3 ps); after the tree +38.1 ps at
  80, 0.1 ps over the 38 ps bound (least 80.1 ps, ``u_clus.u_close.members[28]``:
  264.4 ps after the tree, 146.3 ps at sign-off); global route +13.6 ps at
  30 (least 5.6 ps).
- Next run: ``CTS_SETUP_MARGIN`` 85 ps (``flow/grades/sg1066.mk``).

Congestion
----------

- 209 gcell edges over the adjusted capacity at global route, 188 after its
  repair, all horizontal, at the inner corner as in R1
  (``sg1066-r2-congestion.png``); detailed route left 0 markers.

Pictures: ``sg1066-r2-placed.png``, ``sg1066-r2-congestion.png``,
``sg1066-r2-routed.png``.

.. image:: sg1066-r2-placed.png
.. image:: sg1066-r2-congestion.png
.. image:: sg1066-r2-routed.png

Row for the runs table
----------------------

::

   * - sg1066-r2
     - speed grade 1066 MHz: port buffers kept at placement, CTS_SETUP_MARGIN 80 ps from R1's correlation; slack and electrical pass (runs/sg1066-r2.rst)
     - GDS
     - +47
     - 0
     - +13
     - 188
     - 0
     - 11,763
