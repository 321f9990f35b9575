Speed grade sg1066, closure run R1
==================================

First run of the grade through the clock tree, repair, global and detailed
route, ECO, fill and final, on the placement of the trial
(``runs/sg1066-trial.rst``), with the base's stage margins.

- Command: ``make sg1066-route THREADS=4`` (worktree of ``41b8a20`` with the
  grade set-up uncommitted), 17:53 to 18:16, 23 min from the tree to GDS;
  every database kept in ``build/sg1066/layout-r1-keep``.
- Sign-off: ``signoff run signoff/etamine_bgs_sg1066.toml --only
  slack,electrical --out build/sg1066/signoff-slack -j 4`` (11 min), then the
  whole run into ``build/sg1066/signoff`` (below).
- Layout in ``build/sg1066/layout``, which the configuration reads.
- Settings: ``PLACE_SETUP_MARGIN`` 240 ps, ``CTS_SETUP_MARGIN`` 75 ps,
  ``CTS_HOLD_MARGIN`` 15, global route 30/10, ECO 10/5 (the base's).

Figures
-------

======================================  ===========================  ========================
figure                                  R1, 0.9375 ns                release 1.2, 1.25 ns
======================================  ===========================  ========================
setup, func SS (sign-off)               +46.9 ps, TNS 0              +242.3 ps
setup, func FF / TT                     +165.8 / +129.6 ps           
setup, shift SS                         +654.6 ps                    
hold, func FF / SS                      +13.2 / +30.2 ps             +12.49 / +32.95 ps
hold, shift FF / SS                     +13.2 / +30.2 ps             +12.49 / +32.95 ps
electrical                              fails: ``rst_n`` has no      passes
                                        port buffer
router's DRC after detailed route       0                            0
global-route edges over capacity        240 / 226 (before / after)   49 / 42
hold buffers (tree, global, ECO)        3,282 / 599 / 83             3,131 / 573 / 105
cells, spares and taps apart            70,247 (11,540.6 um2)        62,375 at placement
spares and taps                         4,501 (239.3 um2)            4,541 (244.2 um2)
cell area with spares and taps          11,779.9 um2                 11,422 um2
utilization of the L's core             62.78% with macros           61.34%
SLVT share of the cell area             12.49% (1,441.4 um2)         2.13% at placement
signal wire                             578,398 um                   575,547 um
======================================  ===========================  ========================

- Cells and area before fill, spares and taps apart (``vt_area.tcl`` on
  ``6_eco.odb``); SLVT within the 35% bound.
- Stage timing (router's own, func SS): placement +171.0 ps; tree +128.4 ps
  before its repair, +70.0 ps after; global route +67.5 ps before its
  repair, +31.6 ps after; detailed route +36.5 ps; final +36.1 ps, hold
  +13.8 ps.

Whole sign-off
--------------

``signoff run signoff/etamine_bgs_sg1066.toml --out build/sg1066/signoff -j 4``
(65 min, beside other runs): SIGNOFF FAIL, 28 passed; failed electrical
(``rst_n``'s port buffer, fixed in R2) and record (``runs/signoff.csv`` has
no row for the grade yet: ``make sg1066-signoff`` runs with ``--record``);
antenna, rebuilt, levels and faults not applicable.

==========================  =====================================
figure                      R1, whole run
==========================  =====================================
bench                       16 of 16, at 0.9375 ns (``+period_ns``)
power                       96.95 mW (release 1.2: 73.33 mW)
static IR drop              2.09% VDD, 1.85% VSS (bound 2.5%)
DRC                         0 (58,362 stock markers)
clock latency / skew        190.9 / 22.7 ps
cell area (sign-off's)      11,681.8 um2, 71,387 placed cells
equiv, rtl, gatesim, lvs    pass
==========================  =====================================

Worst paths
-----------

``make sg1066-worst-paths`` (``flow/measure/worst_paths.tcl``, ``.py``):
each stage timed as it times itself, the 300 worst paths of each group and
the router's attribution of every endpoint under 100 ps.

After the tree (``4_repair``), 117 endpoints under 100 ps:

================  ========  =====  ======  ==========  =========  =======
start             end       count  worst   buffer ps   logic ps   skew ps
================  ========  =====  ======  ==========  =========  =======
port              register  113    +70.0   129.1       2.9        -34.1
register          macro     1      +84.6   165.1       421.1      -2.7
register          register  3      +95.2   0.0         589.8      -26.3
================  ========  =====  ======  ==========  =========  =======

At the final (``6_final``, router's extraction), 218 endpoints under 100 ps:

================  ========  =====  ======  ==========  =========  =======
start             end       count  worst   buffer ps   logic ps   skew ps
================  ========  =====  ======  ==========  =========  =======
register          macro     30     +36.1   195.2       431.9      +1.8
register          register  15     +43.6   35.1        615.6      -24.0
port              register  172    +55.0   132.3       55.9       -32.9
macro             register  1      +94.1   67.6        361.5      -37.1
================  ========  =====  ======  ==========  =========  =======

Worst path at sign-off, func SS, +46.9 ps: ``u_clus.u_slot.scan_record[32]``
to ``u_clus.u_clus_ram[0]`` ``wdata_in[42]``, 21 cells, five of them hold
buffers at the pin (190 ps at SS of the router's 1,031 ps arrival).

Causes
------

- Cluster memories' write data: the macros' view asks 50 ps of hold at
  every corner. ``u_clus_ram[0]`` is clocked 35 ps after its write-data
  register at FF (158.0 against 122.9 ps after the tree): hold -25.5 ps at
  FF on the two-cell path ``scan_record[42]`` to ``wdata_in[42]``. The hold
  repair puts its buffers at the macro pin, where the 13-cell path into the
  same pin pays them at SS (setup +272.3 ps after the tree, +36.1 ps at
  the final). The tree's macro step clocked the two cluster memories 18.9
  and 24.3 ps after the mean at SS where it foresaw 8.0 and 5.0 ps
  (``4_cts.log``): its forecast takes the leaf buffers' delay, not the 27
  to 33 um of wire to the macro's own buffer.
- Point input (``s_axis_pt_*``) into the input FIFO: 625 ps outside and
  40 ps of uncertainty leave 272.5 ps; the FIFO registers are clocked 28 ps
  after the mean arrival at FF (153.2 against 125.0 ps), and the input's
  -min 0 then misses hold by 31.2 ps at FF. Three to four hold buffers
  (114 to 122 ps at SS) close it; at SS the same registers read 30 ps of
  skew against the port's mean.
- ``u_clus.u_line.line_valid`` from ``u_regs.u_core.cfg[0]``: 23 cells,
  680 ps of logic, no hold buffer; the next structural limit.
- Stage correlation (``make sg1066-measure-stage-slack`` against the slack
  run's parasitics): excess after the tree +40.7 ps at 75 ps, over the
  38 ps bound, at ``u_clus.u_close.members[20]`` (269.5 ps after the tree,
  153.7 ps at sign-off), which global route's repair sizes down to its own
  margin; placement +3.8 ps, global route +12.1 ps. Derivation in the
  implementation plan, "Speed grade sg1066".
- ``rst_n``: placement's setup repair removed its port buffer ("Removed
  2539 buffers", ``3_place.log``); the tree's hold repair then put a hold
  buffer on one branch only, and ``port_buffers`` fails.

Congestion
----------

- Global route: 240 gcell edges over the adjusted capacity before repair,
  226 after (release 1.2: 49 and 42), all horizontal; 141 of the 149
  markers of ``5_global_route_congestion.rpt`` within 30 um of the inner
  corner, 88 of them in the column x = 130 to 140 um, y = 60 to 90 um,
  under the notch's west edge (release 1.2: all 30 in the same column).
- Detailed route cleared it: 0 markers after 5_route, 6_eco and 6_fill.
- The hot region in the picture below spans the corner and the
  ``u_axi`` and ring-controller logic south-west of it; the base's
  (``route-r9-congestion.png``) lies further west, over the clusterer.

Pictures: placement (``sg1066-r1-placed.png``), routed layout
(``sg1066-r1-routed.png``), global-route congestion
(``sg1066-r1-congestion.png``).

.. image:: sg1066-r1-placed.png
.. image:: sg1066-r1-congestion.png
.. image:: sg1066-r1-routed.png

Row for the runs table
----------------------

::

   * - sg1066-r1
     - speed grade 1066 MHz, first closure run: trial placement, base's margins; whole sign-off 28 passed, electrical fails on rst_n's lost port buffer (runs/sg1066-r1.rst)
     - GDS
     - +47
     - 0
     - +13
     - 226
     - 0
     - 11,780
