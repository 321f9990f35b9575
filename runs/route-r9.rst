Route R9: the base with spare islands
=====================================

- Command: ``make route LAYOUT_DIR=build/s1/layout`` (4 threads), flow of
  ``5c8c619``, RTL ``349e8e0``; then ``make views``, ``make
  layout-reports``, ``make eq-route``, ``make scan-sim`` on the same folder.
- Whole sign-off: ``signoff run`` on a copy of the configuration with
  ``[files]`` on ``build/s1/layout`` (``-j 8``), into ``build/so-s1``.
- Purpose: the spare stage ``3_spares`` (``doc/plan.rst``, Spare cells)
  before release 1.2.

Spares
------

- 59 islands: 6 host (hclk flops), 4 west, 8 south, 2 notch, 39 grid;
  21 targets dropped (17 in a macro or the notch, 2 with no free sites
  within half a pitch by the east edge, 2 host points in the ring macros).
- 1,180 cells, 146.24 um2: 1.57% of the synthesized 9,287 um2, 1.35% of
  the placed design's 10,798 um2 (``layout_figures.txt``).
- Chains: seven clk_core chains of 2,211 or 2,212 flops, chain 7 (hclk) of
  507; 15,990 scan flops, 118 of them spares.
- Spare check at ``6_final``: 0 faults; reach 18.8 um (combinational and
  ties), 18.5 um (clk_core flops), 46.9 um (hclk flops, set by
  ``u_sync_rst_host.stage1``).
- ``make spare-check-broken`` on ``3_place``: the check failed on the copy
  without ``spare_i00_dly0`` ("FAULT spare_i00_dly0: missing").

Pictures: placement with the islands outlined (``place-r9-spares.png``,
red boxes, each 4.914 x 0.54 um), routed layout (``route-r9-routed.png``),
global-route congestion (``route-r9-congestion.png``).

.. image:: place-r9-spares.png

Results
-------

=======================  ===============================  ===================
figure                   R9 (whole run, ``build/so-s1``)  release 1.1 (R8)
=======================  ===============================  ===================
verdict                  29 passed, failed: rebuilt       28 passed
setup, SS                +242.3 ps                        +264.9 ps
hold, SS / FF            +32.95 / +12.49 ps               +40.9 / +12.35 ps
static IR drop           1.70%                            1.69%
power                    73.33 mW                         72.93 mW
DRC                      0 (57,798 stock markers)         0 (58,022)
placed cells             67,819 (spares included)         66,523
cell area                11,422 um2 (spares included)     11,281 um2
signal wire              575,547 um                       572,895 um
rtl check                148 of 49,171 points on random   149 of 49,060
                         cycles
global-route overflow    30 gcell edges                   28
=======================  ===============================  ===================

- ``rebuilt`` failed as expected: the committed views were release 1.1's.
  The LEF built from R9 is byte for byte release 1.1's; the Liberty and SDC
  views were refreshed from R9 (``views/README.rst``).
- Setup's worst path, func SS: ``u_mix.tag_e2[1]`` to
  ``u_mix.offset_e3[19]``, 0.2423 ns. Hold's, func FF:
  ``u_clus.u_line.line_range[82][14]`` to ``line_range[74][14]``, 0.0125 ns.
- Equivalence: ``eq-place`` on ``3_place`` and ``eq-route`` on ``6_final``
  exit 0, EQUIVALENT, with the 1,180 listed spares taken off the candidate;
  sign-off's ``equiv`` and ``rtl`` pass on the whole netlist, spares in.
- Scan shift check on ``3_place``: 37 passed, 0 failed.

Route R10
---------

- ``make route LAYOUT_DIR=build/s1/layout`` after ``CTS_SETUP_MARGIN``
  went from 70 to 75 ps (``7d31620``): release 1.2's clean build at
  ``5c37081`` had given R9's layout and +40.5 ps of stage excess after the
  tree (bound 38).
- Final DEF SHA-256 ``3042b6ac...``, equal to release 1.2's whole build;
  the islands, chains and reach are R9's; setup +242.3 ps, hold +12.49 ps
  at FF, stage excess after the tree +35.5 ps (``runs/release-1.2.rst``).
- The layout moved slightly although no endpoint came within 200 ps of the
  margin: the hold repair after the tree runs after the setup repair that
  the margin steers (37 plus 3,094 hold buffers in ``4_repair.log``).
