Speed grade sg1066, closure run R3
==================================

R2 (``runs/sg1066-r2.rst``) with the tree stage's margin that R2's stage
correlation called for; no other change.

- Command: ``make sg1066-global_route THREADS=4`` (20:15 to 20:26), judged
  at global route, then ``make sg1066-route THREADS=4`` (20:27 to 20:36);
  every database in ``build/sg1066/layout``, which the configuration reads.
  R1's databases moved to ``build/sg1066/layout-r1``, R2's stay in
  ``build/sg1066/layout-r2``.
- Sign-off: ``signoff run signoff/etamine_bgs_sg1066.toml --only
  slack,electrical --out build/sg1066/signoff-slack-r3 -j 4`` (12 min):
  slack 36 of 36 and electrical pass, SIGNOFF PARTIAL; the whole run was
  killed for memory (below).
- Measurements: ``make sg1066-measure
  MEASURE_SIGNOFF_DIR=$PWD/build/sg1066/signoff-slack-r3 THREADS=4``,
  ``make sg1066-worst-paths``, ``make sg1066-vt-area``.

Changes
-------

====================  ======  ======  ==================================================
change                R2      R3      cause (R2)
====================  ======  ======  ==================================================
``CTS_SETUP_MARGIN``  80 ps   85 ps   stage excess after the tree +38.1 ps (bound 38),
                                      least margin 80.1 ps (implementation plan,
                                      "Speed grade sg1066")
====================  ======  ======  ==================================================

- Floorplan to placement and the tree: ``3_place.odb`` and ``4_cts.odb``
  equal R2's byte for byte (sha256 ``432e4ab9`` and ``02d3fe9d``); R3
  differs from ``4_repair`` on.
- Tree repair at 85 ps: 4,529 cells resized (965 down, 3,529 to another
  flavour; R2 at 80: 7,382, 1,173 down, 6,074 flavour); hold repair then
  3,278 buffers (R2 3,282).

Judged at global route
----------------------

================================  ===========  ===========
router, func SS                   R3           R2
================================  ===========  ===========
placement                         +171.0 ps    +171.0 ps
tree, before / after its repair   +128.4 /     +128.4 /
                                  +70.0 ps     +73.2 ps
global route, before / after      +63.4 /      +64.3 /
its repair                        +60.7 ps     +39.5 ps
hold after global route           +11.9 ps     +12.1 ps
gcell edges over capacity,        205 / 194    209 / 188
before / after repair
================================  ===========  ===========

- Global route's repair cost 2.7 ps of slack (R2 24.8 ps): 3,121 cells
  resized, 317 down (R2 2,145, 226 down), 565 hold buffers (R2 544).
- Taken on to detailed route on these figures.

Figures
-------

======================================  ==================  ==================  ==================
figure                                  R3                  R2                  release 1.2
======================================  ==================  ==================  ==================
setup, func SS (sign-off)               +62.0 ps, TNS 0     +46.6 ps            +242.3 ps
setup, func TT / FF                     +132.3 / +164.0 ps  +131.1 / +166.2 ps
setup, shift SS                         +654.5 ps           +654.5 ps
hold, func FF / TT / SS                 +12.7 / +23.0 /     +13.3 / - /         +12.49 / - /
                                        +33.1 ps            +35.8 ps            +32.95 ps
hold, shift FF / SS                     +12.7 / +33.1 ps    +13.3 / +35.8 ps    +12.49 / +32.95 ps
electrical                              passes              passes              passes
router: setup / hold at the final       +61.7 / +12.8 ps    +38.2 / +13.6 ps    +232.0 / +13.0 ps
router's DRC after detailed route       0                   0                   0
global-route edges over capacity        205 / 194           209 / 188           49 / 42
(before / after repair)
hold buffers (tree, global, ECO)        3,278 / 565 / 59    3,282 / 544 / 101   3,131 / 573 / 105
cells, spares and taps apart            70,187              70,211
cell area, spares and taps apart        11,523.0 um2        11,523.7 um2
cell area with spares and taps          11,762.3 um2        11,763.0 um2        11,422 um2
utilization of the L's core             62.70%              62.71%              61.34%
SLVT share of the cell area             10.20% (1,175.9     9.49% (1,093 um2)   2.13% at placement
                                        um2)
SLVT share of the cells                 12.77% (8,960)      11.37% (7,982)
signal wire                             578,829 um          578,538 um          575,547 um
clk_core insertion, SS min / mean /     186.6 / 198.0 /
max, skew                               221.6 ps, 34.9 ps
======================================  ==================  ==================  ==================

- Cells and area before fill (``vt_area.tcl`` on ``6_eco.odb``); SLVT
  within the 35% bound; utilization with the macros' 3,812.2 um2 over the
  L's core of 24,837.8 um2.
- Stage timing (router's own, func SS): placement +171.0 ps; tree +128.4 ps
  before its repair, +70.0 ps after; global route +63.4 ps before its
  repair, +60.7 ps after; detailed route, ECO and final +61.7 ps.
- Clock insertion: ``make sg1066-measure`` (``measure-clocks``) on
  ``6_final`` with the slack run's parasitics; TT 28.3 ps and FF 25.6 ps of
  skew.

Worst paths
-----------

At the final (``make sg1066-worst-paths``, router's extraction), 224
endpoints under 100 ps:

================  ========  =====  ======  ==========  =========  =======
start             end       count  worst   buffer ps   logic ps   skew ps
================  ========  =====  ======  ==========  =========  =======
port              register  113    +61.7   145.7       8.3        -32.0
register          register  101    +62.2   57.4        580.4      -19.3
register          macro     8      +82.9   222.0       349.4      +1.7
macro             register  2      +98.1   108.3       341.0      -33.2
================  ========  =====  ======  ==========  =========  =======

- Sign-off's worst, func SS, +62.0 ps: ``s_axis_pt_tdata[62]`` to
  ``u_ingest.u_input_fifo.entry[1][47]``, then ``s_axis_pt_tdata[53]`` to
  ``entry[0][38]`` (+62.0 ps); the ten worst of func SS all end in the
  input FIFO.
- Port paths into the input FIFO carry 3 to 4 hold buffers each (112.6 to
  117.1 ps at SS of 5 to 6 cells); hold before the tree's hold repair
  -38.0 ps at FF (``u_ingest.u_input_fifo.entry[1][19]``, ``4_repair.log``).
- With sign-off's SS parasitics (router, ``6_final``): 45 FIFO endpoints
  under +70 ps, worst +62.2 ps; next, logic: ``u_mix.g_lane[0].u_lane.up_e4[7]``
  +69.9 ps, ``u_geom.x_low_e5[27]`` +70.1 ps, ``u_geom.y_low_e5[27]``
  +74.0 ps.
- The cluster memories' write data: +82.9 ps (R2 +70.5 ps), 216 ps of
  buffers on ``wdata_in``.

What binds
----------

- Port paths into the input FIFO, +62.0 ps at sign-off: hold buffers, not
  logic. Useful skew there (the FIFO registers clocked nearer the mean at
  FF) is worth at most 7.7 ps of worst slack: logic binds next at +69.9 ps.
  Not tried in R3: ``4_cts.tcl`` has no per-register skew step, and
  sign-off's ``clocks`` check bounds how far registers on port paths may
  stand from the mean arrival.
- Logic: the mixture lanes' ``up_e4`` and ``down_e4`` and the geometry
  products (``x_low_e5``, ``y_low_e5``, ``v_high_e3``), +69.9 to
  +76.3 ps with sign-off's parasitics; 554 to 689 ps of logic (router).

Stage correlation
-----------------

``make sg1066-measure`` against the slack run's SS parasitics (34,602
endpoints; sign-off's worst as read +62.2 ps):

==============  ======  ============  ===========  ===========  ========
stage           margin  worst excess  99th pct ex  worst slack  least
==============  ======  ============  ===========  ===========  ========
placement       240     -7.6 ps       -116.5 ps    171.0 ps     194.4 ps
tree            85      +11.1 ps      -31.7 ps     69.5 ps      58.1 ps
global route    30      +7.1 ps       -18.0 ps     60.7 ps      -0.9 ps
==============  ======  ============  ===========  ===========  ========

- All three within the 38 ps bound (R2: tree +38.1 ps, over).
- Tree's worst: ``u_clus.u_clus_ram[0].u_macro/wdata_in[14]`` (292.8 ps
  after the tree, 196.7 ps at sign-off); ``u_clus.u_close.members``, R2's
  worst, now +5.6 ps and under.
- Global route's worst: ``u_ingest.u_input_fifo.entry[0][46]/SI``, +7.1 ps.
- Least margin = worst excess at margin 0 less 38 ps (implementation plan,
  "Speed grade sg1066").

Wire capacitance and IR
-----------------------

==========================================  ================  ==========  =======
figure (``make sg1066-measure``)            R3                target      verdict
==========================================  ================  ==========  =======
placement, median / 90th pct error          8.6% / 25.6%      10% / 25%   missed
global route, median / 90th pct error       7.3% / 21.0%      10% / 25%   met
static drop within 30 um of the inner       VDD 1.76%,        2.5%        met
corner (router, TT)                         VSS 1.64%
==========================================  ================  ==========  =======

- Wire capacitance over 7,753 nets (placement) and 8,069 nets (global
  route) routed over 20 um with the same driver and loads; every net the
  stage estimated: 8.7% / 25.9% (placement), 7.3% / 21.0% (global route).
- IR at the inner corner (130.5, 86.4 um): the router's analysis with the
  slack run's TT parasitics, 3 mW in each macro, activity 0.2; worst pin
  anywhere 3.34% VDD, 3.13% VSS (not judged).

Congestion
----------

- 205 gcell edges over the adjusted capacity at global route, 194 after
  its repair, all horizontal; 128 markers in
  ``5_global_route_congestion.rpt``, 89 of them in the column x = 130 to
  140 um, y = 60 to 90 um (R2: 129 and 95).
- Detailed route left 0 markers (``5_route``, ``6_eco``, ``6_fill``).

Pictures: placement as R2's (``sg1066-r2-placed.png``, same
``3_place.odb``), ``sg1066-r3-congestion.png``, ``sg1066-r3-routed.png``.

.. image:: sg1066-r2-placed.png
.. image:: sg1066-r3-congestion.png
.. image:: sg1066-r3-routed.png

Whole sign-off
--------------

``signoff run signoff/etamine_bgs_sg1066.toml --record -j 4 --out
build/sg1066/signoff``, started 21:20:52 with no other sign-off run on the
machine; killed by the kernel's out-of-memory killer at 21:31:11 (9.3 GB
resident), once two more whole runs had started beside it at 21:23. No
verdict, no row in ``runs/signoff.csv``. Checks done before the kill:

=========  ==========  =====================
check      result      items
=========  ==========  =====================
lock       pass        3 of 3
design     pass        14 of 14
size       pass        2 of 2
bench      pass        16 of 16, 83 s
structure  pass        7 of 7
placement  pass        4 of 4
grid       pass        7 of 7
coverage   pass        3 of 3
crossings  pass        7 of 7
frozen     pass        3 of 3
antenna    N/A         the kit has no rules
rebuilt    N/A         no view listed
=========  ==========  =====================

- R1's whole report (``runs/sg1066-r1.rst``) kept as
  ``build/sg1066/layout-r1/signoff_whole_report.json``; the folder
  ``build/sg1066/signoff`` now holds the killed run.

Targets of the base, for the grade
----------------------------------

For the README's targets table, a column for sg1066. "R1 whole" is R1's
whole run (``runs/sg1066-r1.rst``), which judged the same sources and
synthesized netlist; "R3 slack" the ``--only slack,electrical`` run above;
"R3 measure" ``make sg1066-measure`` against it.

=============================  ======================  ==================================  ==========  =========
target (the requirements)      limit                   sg1066 figure                       run         state
=============================  ======================  ==================================  ==========  =========
Clock, clk_core                0.9375 ns (1066.7 MHz)  setup +62.0 ps at SS, func;         R3 slack    met
                                                       shift +654.5 ps
Hold at SS and FF              0 ps                    +33.1 ps at SS, +12.7 ps at FF,     R3 slack    met
                                                       both modes
Uncertainty, derates, port     as specified            sdc and constrained pass            R1 whole    met
budgets, drivers, loads
Slew, capacitance, fanout      Liberty's limits        electrical passes                   R3 slack    met
SLVT share                     at most 35% of cells    8,960 of 70,187 cells, 12.77%       R3          met
                                                       (spares and taps apart, ``6_eco``)
Starting utilization           53% of the L            53.11% at the floorplan             R3          missed
                                                       (27.8 um2 of cells over)
Outline (locked goal)          at most 31,750 um2      31,447 um2 (217.3 x 144.7 um,       R3          met
                                                       given)
Static IR drop per rail        at most 2.5%            VDD 2.09%, VSS 1.85% on R1's        R1 whole    met (R1)
                                                       layout; R3's open
Foreground flag latency        at most 11 cycles       11                                  R1 whole    met
Throughput, one point a cycle  0 stall cycles          0, bench at 0.9375 ns               R1 whole    met
Wire capacitance against       10% median, 25% p90     8.6% / 25.6%                        R3 measure  missed
OpenRCX, placement                                                                                     (p90)
Wire capacitance against       10% median, 25% p90     7.3% / 21.0%                        R3 measure  met
OpenRCX, global route
Stage slack less margin        at most 38 ps over      placement -7.6, tree +11.1,         R3 measure  met
against sign-off                                       global route +7.1 ps
IR drop at the inner corner    at most 2.5%            VDD 1.76%, VSS 1.64% (router, TT)   R3 measure  met
DRC, LVS                       clean                   drc 0, lvs pass on R1's layout;     R1 whole    met (R1)
                                                       R3's open
Routing                        no marker               0 markers (router, ``5_route``      R3          met
                                                       to ``6_fill``)
Metal-only ECO                 ECO-1 only              not applicable: built whole         -           -
Cells                          about 50,000            59,003 synthesized                  R1 whole    N_COMP 2,
                               (ceiling 100,000)                                                       nearest
Coverage                       90% lines and branches  99.8% / 99.5%                       R1 whole    met
Mutants                        26 of 30, 14 of 20      30 of 30, 20 of 20                  R1 whole    met
                               control
=============================  ======================  ==================================  ==========  =========

Row for the runs table
----------------------

::

   * - sg1066-r3
     - speed grade 1066 MHz: CTS_SETUP_MARGIN 85 ps from R2's correlation; stage excess within 38 ps at every stage (runs/sg1066-r3.rst)
     - GDS
     - +62
     - 0
     - +13
     - 194
     - 0
     - 11,762
