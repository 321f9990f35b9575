Speed grade sg1066, closure run R4
==================================

R3 (``runs/sg1066-r3.rst``) with the grade's synthesis at high effort
(``GRADE_SYNTH_EFFORT = high``, ``flow/grades/sg1066.mk``; written
``GRADE_SYNTH_ARGS`` with the tool's option at the time of the run),
which meets the starting utilization (``runs/sg1066-utilization.rst``); no
other change. The layout to be released as release 2.0.

- Commands: ``make sg1066-place THREADS=4`` (23:22 to 23:24), ``make
  sg1066-route THREADS=4`` (23:25 to 23:45), ``make sg1066-views``,
  ``make sg1066-layout-reports``, ``make sg1066-vt-area``, ``make
  sg1066-worst-paths``; databases in ``build/sg1066/layout`` (R3's moved
  to ``build/sg1066/layout-r3``).
- Sign-off: ``signoff run signoff/etamine_bgs_sg1066.toml --only
  slack,electrical --out build/sg1066/signoff-slack-r4 -j 4`` (13.0 min):
  slack 36 of 36, electrical 13 of 13; then the whole run (below).
- Final DEF sha256 ``02d6945affca19c1869f84dd3903ed0fb8798c37509fbfca0ac7d4e35567582e``,
  routed netlist ``d8f73af63aef1500e41a8ef3ad96e7a3387d3582bb2d39556730292bc1d77a52``.

Stages
------

================================  ==============  ==============
router, func SS                   R4              R3
================================  ==============  ==============
placement, after its repair       +169.78 ps      +171.0 ps
tree, before / after its repair   +112.3 /        +128.4 /
                                  +54.7 ps        +70.0 ps
global route, after its repair    +53.8 ps        +60.7 ps
hold after global route           +11.7 ps        +11.9 ps
detailed route / ECO / final      +56.7 / +56.7   +61.7 ps
                                  / +56.8 ps
hold buffers (tree, global, ECO)  3,256 / 471 /   3,278 / 565 /
                                  55              59
gcell edges over capacity,        27 / 28         205 / 194
before / after global route's
repair
markers in the congestion         19              128
report
router's DRC after detailed       0               0
route
================================  ==============  ==============

- Congestion fell with the smaller netlist: the R3 column x = 130 to 140
  um, y = 60 to 90 um next to the notch held 89 of R3's 128 markers.

Figures
-------

======================================  ==================  ==================  ==================
figure                                  R4                  R3                  release 1.2 (base)
======================================  ==================  ==================  ==================
setup, func SS (sign-off)               +58.78 ps, TNS 0    +62.0 ps            +242.3 ps
setup, func TT / FF                     +121.3 / +152.9 ps  +132.3 / +164.0 ps
setup, shift SS                         +596.8 ps           +654.5 ps
hold, func FF / TT / SS                 +12.25 / +19.37 /   +12.7 / +23.0 /     +12.49 / - /
                                        +25.63 ps           +33.1 ps            +32.95 ps
hold, shift FF / SS                     +12.25 / +25.63 ps  +12.7 / +33.1 ps    +12.49 / +32.95 ps
electrical                              13 of 13            passes              passes
synthesized cells; area, macros apart   56,653; 9,235.3     59,014; 9,379.7     57,912; 9,287.1
starting utilization                    52.53%              53.11%              52.74%
cells, spares and taps apart            67,571              70,187              66,637
(``6_eco``)
cell area, spares and taps apart        11,387.9 um2        11,523.0 um2        11,275.9 um2
SLVT share of the cells / area          16.35% / 12.71%     12.77% / 10.20%     5.96% / 6.43%
                                        (11,046 cells)      (8,960)             (3,973)
signal wire (router)                    585,177 um          578,829 um          575,547 um
======================================  ==================  ==================  ==================

- Cells and area: ``flow/measure/vt_area.tcl`` on ``6_eco.odb`` (``make
  sg1066-vt-area VT_AREA_INPUTS=.../6_eco.odb``; the base's by ``make
  vt-area`` on release 1.2's ``build/layout/6_eco.odb``).
- What the speed cost against the base, final database: +934 cells, +112.0
  um2 of cell area (+1.0%), SLVT +10.4 points of the cells (+7,073 cells).
- Placement (``make sg1066-layout-reports``): 63,405 cells, 10,921.6 um2,
  59.9% of the L's core (60.29% with taps); SLVT 14.69% of the placed
  cells; trial global route +170.06 ps, 38 gcells over the adjusted
  capacity, 33 of them at the inner corner; the estimate of static IR at
  placement VDD 2.39%, VSS 2.34% (3 mW a macro, fed over the M9 pins).

Worst paths
-----------

At the final (``make sg1066-worst-paths``, router's extraction), 117
endpoints under 100 ps:

================  ========  =====  ======  ==========  =========  =======
start             end       count  worst   buffer ps   logic ps   skew ps
================  ========  =====  ======  ==========  =========  =======
port              register  115    +56.8   133.9       4.0        -33.9
register          macro     2      +74.7   156.1       458.4      +3.6
================  ========  =====  ======  ==========  =========  =======

- Sign-off's worst, func SS, +58.78 ps; the router's worst, +56.8 ps:
  ``s_axis_pt_tvalid`` to clock gate ``clockgate$_970`` (76.3 ps of
  buffers, 19.3 ps of logic, -60.1 ps of skew), then the input FIFO's
  entries from ``s_axis_pt_tdata`` (+63.8 ps, 151.0 ps of hold buffers).
- Register-to-register paths no longer come within 100 ps (R3: 101
  endpoints, worst +62.2 ps); the binding class is R3's port paths into
  the input FIFO, whose hold buffers at FF carry the setup loss at SS.
- Useful skew at the input FIFO was not tried: setup holds with +58.78 ps.

Pictures: ``sg1066-r4-placed.png``, ``sg1066-r4-congestion.png`` (global
route), ``sg1066-r4-routed.png``.

.. image:: sg1066-r4-placed.png
.. image:: sg1066-r4-congestion.png
.. image:: sg1066-r4-routed.png

Whole sign-off
--------------

``make sg1066-signoff-run THREADS=4``: ``signoff run
signoff/etamine_bgs_sg1066.toml --out build/sg1066/signoff --record -j 4``
(00:07 to 01:09, 62 min, beside the release build's layouts from 00:16),
then ``make sg1066-measure`` and ``make sg1066-latency-gates``.

- Verdict: ``SIGNOFF PASS etamine_bgs_sg1066: 30 passed; not applicable:
  antenna, levels, faults, record``.
- Slowest checks: drc 3,578 s, mutants 3,698 s, gatesim 3,346 s (times
  from the run's start).
- DRC: 0 violations; the deck ran on 66 of the die's 330 windows; 58,640
  markers in 14 rules that stock blocks break too, not judged.
- ``[frozen]`` outline, pins and ports against the base's final DEF: 3 of
  3; ``rebuilt``: the six views of ``views/sg1066/``, 6 of 6.
- Figures (``runs/signoff.csv``): power 96.82 mW on the bench's workload
  (44.0 mW of it the locked 4.0 mW a macro), static IR 2.49% (17.4 mV,
  limit 2.5%), cell area 11,531.7 um2, wire 585,203 um, 69,054 timed
  endpoints, bench 15,184 cycles, stall 0, foreground latency 11,
  coverage and mutants 100% of the draw.
- ``rtl``: not a full proof, 151 of 49,180 compare points rest on 20,000
  random cycles (release 1.4's ECO-1: 149 of 49,177).

Measurements
------------

``make sg1066-measure`` against the whole run's parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - R4
     - target
     - verdict
   * - wire capacitance, placement, median / p90
     - 8.9% / 24.9%
     - 10% / 25%
     - met
   * - wire capacitance, global route, median / p90
     - 7.4% / 21.6%
     - 10% / 25%
     - met
   * - stage slack less margin: placement, after the tree, global route
     - -9.7, +24.5, -0.1 ps
     - 38 ps
     - met
   * - static drop within 30 um of the inner corner (sign-off's pin voltages)
     - VDD 0.96%, VSS 0.99%
     - 2.5%
     - met
   * - clk_core insertion, mean / skew: SS, TT, FF
     - 196.5 / 46.6, 151.5 / 35.7, 128.6 / 30.1 ps
     - -
     - -

- Wire capacitance over the 7,308 nets (placement) and 7,656 nets (global
  route) with the same driver and loads in the stage's database and the
  final one; over every net the stage estimated: 9.0% / 25.4% (placement),
  7.4% / 21.6% (global route). The placement figure meets the target by
  0.1 point on R4; R3 missed it at 25.6%, the base misses it at 26.3%.
- Stage margins read again (``flow/grades/sg1066.mk``, the base's method:
  least margin = worst excess at margin 0 less 38 ps = excess + margin -
  38 ps): placement -9.7 + 240 - 38 = 192.3 ps, the tree 24.5 + 85 - 38 =
  71.5 ps, global route -0.1 + 30 - 38 = -8.1 ps; each margin in use (240,
  85, 30 ps) lies above its least, so they stand.
