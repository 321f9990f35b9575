Routes R8 and R8b: the scan-enable tree's placement estimate
==============================================================

The fifth attempt at the placement wire-capacitance target (10% median,
25% at the 90th percentile, nets over 20 um, against OpenRCX of
``6_final``). Route R7 left the scan-enable tree as what limits the 90th
percentile (``runs/route-r7.rst``). This record gives its cause from the
nets themselves, the fix in the flow, and the routes that judge it.

Runs
----

=====  ========================================================  ===========================
run    what                                                      command
=====  ========================================================  ===========================
R7a    release 1.0's layout, rebuilt in a clean clone at         ``make route`` (clone)
       ``fcbdba9``; final DEF SHA-256 ``bbd66ef3...``, equal to
       release 1.0's
R8     the fix: scan-enable leaf nets on M2-M3; don't-use list   ``make route
       of ``0c14164`` (DFFLQx4 barred)                           LAYOUT_DIR=build/r8/layout``
R8b    control: as R8, leaf nets on the full signal range        ``... LAYOUT_DIR=build/r8b/layout
       (M2-M7), so that only the layers differ                   SCAN_ENABLE_LAYERS=M2-M7``
=====  ========================================================  ===========================

- Flow: the stages of commit ``68036a8``; R8 and R8b ran from the work
  tree before it was committed, and release 1.1's clean build at
  ``7cfd9f2`` made R8's final DEF byte for byte (``runs/release-1.1.rst``).
  RTL of ``349e8e0``. 4 threads each, side by side, about 10 min each.
- Measurements on each: ``make measure`` and ``make measure-scan-enable``
  with ``LAYOUT_DIR`` and ``MEASURE_DIR`` on the run's folder; OpenRCX of the
  project's own, before any sign-off run. Tables: ``MEASURE_DIR/wirecap.txt``,
  ``stage_slack.txt``, ``scan_enable.rst``.
- R8 and R8b share one netlist, 13 cells smaller than R7a's at the floorplan
  (61,273 against 61,286 components): R8b, not R7a, is R8's control.

Generator: ``flow/measure/scan_enable/`` (``study.py`` drives it):
``facts.py`` reads each signal net of ``3_place`` and ``6_final`` (tree
level from ``scan_en`` through buffers and inverters, loads by pin, M2 pin
bars, pin places, routed length per layer, vias, other nets' wire on the
next tracks, other nets' wire density in a 5 um window);
``estimates.tcl`` writes the Steiner lengths and the estimate variants as
SPEF; ``report.py`` makes the tables over the population of
``measure-wirecap`` (same driver and loads at placement and in
``6_final``, routed over 20 um).
Its tables for each run are committed as written: ``runs/scan-enable/r7a.txt``,
``r8.txt``, ``r8b.txt``.

Cause, on R7a
-------------

By class, population of R7a (``scan_enable.rst``, R7a). Error = (estimate
- OpenRCX) / OpenRCX, median and 90th percentile of its size, signed
median; per-um figures are medians; "beside": other nets' wire on the next
tracks per um of the net; density: other nets' wire per um2 around it.

===============================  =====  ===========  ======  =======  ========  =======  =========  ======  =======  =======  =======
class                            nets   median/p90   signed  routed/  estimate  OpenRCX  ground /   beside  density  M2+M3    vias/um
                                                             Steiner  fF/um St  fF/um    coupling                    of wire
===============================  =====  ===========  ======  =======  ========  =======  =========  ======  =======  =======  =======
scan-enable leaf                 522    19.4 / 36.9  +19.1   0.973    0.159     0.138    .084/.054  0.15    5.0      61%      2.03
scan-enable inner                15     10.4 / 26.0  +9.6    1.010    0.161     0.152    .087/.065  0.20    5.5      24%      0.71
chain link, functional load      1,103  9.3 / 26.9   +7.4    1.018    0.174     0.159    .077/.083  0.26    7.0      33%      0.91
other                            5,334  8.3 / 24.4   +4.9    1.019    0.185     0.174    .079/.095  0.33    7.1      25%      0.91
other, 21 to 40 loads            931    6.3 / 15.8   +3.2    1.045    0.178     0.166    .079/.088  0.31    6.2      45%      1.71
other, 75% or more M2-pin loads  543    11.8 / 29.3  +10.2   1.012    0.164     0.146    .079/.066  0.19    4.9      20%      0.68
===============================  =====  ===========  ======  =======  ========  =======  =========  ======  =======  =======  =======

Length, estimated against routed
  - The router's length is 0.973 of the Steiner length that the estimate
    takes (others 1.019): the error is not in length.
  - The estimate gives 0.159 fF per um of Steiner length; OpenRCX 0.138 fF
    per routed um: the error is in capacitance per um.

Layers, routed against assumed
  - The router put 61% of the leaf nets' wire on M2 and M3 (others 25%),
    with 2.03 vias per um (others 0.91): short hops between M2 pin bars.
  - The SE pin of SDFHx1 is an M2 bar (kit LEF) along the cell's bottom
    track; 17,386 SE pins sit on 646 leaf nets.
  - The forecast writes no layer a net, so its choice shows only in what
    it gives: left to choose, it reads like layers above M3. Estimate
    variants on R7a's own ``3_place`` (only the leaf nets' layers changed):

    ==========================  ==================  ===================
    estimate                    all nets            scan-enable leaf
    ==========================  ==================  ===================
    layers free (as placed)     9.1 / 26.6 (+6.2)   19.4 / 36.9 (+19.1)
    leaves on M2-M3             8.7 / 24.8 (+5.6)   13.1 / 28.7 (+11.9)
    leaves on M4-M5             8.9 / 25.3 (+5.8)   15.1 / 31.5 (+14.2)
    ``6_final``, layers free    8.6 / 25.0 (+5.1)   19.6 / 35.3 (+19.6)
    ``6_final``, leaves M2-M3   8.2 / 23.8 (+4.7)   12.2 / 26.3 (+12.0)
    ==========================  ==================  ===================

  - Declaring the router's layers to the estimate removes 7 points of the
    leaf nets' signed median.

Ground against coupling
  - OpenRCX: leaf nets 0.084 fF/um to ground, 0.054 coupling (39%); others
    0.079 and 0.095 (55%). Their neighbours are sparse: 0.15 um of other
    nets' wire on the next tracks per um (others 0.33), density 5.0 um/um2
    (others 7.1); flops, whose M2 pins leave few tracks to others.
  - The forecast writes one total a net; its neighbour load follows the
    layers that it assumes. By density bin the other nets' signed error
    falls from +15.6% (under 3 um/um2) to +2.7% (9 to 11); the leaf nets
    read +18 to +25% in every bin: density alone does not make their bias.

Pins, buffers, tree
  - Pin moves from ``3_place`` to ``6_final``: median 0.00 um; 1 driver of
    522 resized. The estimate on ``6_final`` itself reads the same bias
    (+19.6%): nothing after placement makes it.
  - Tree of ``6_final``: 682 nets (646 leaf, 36 inner), 13 levels; sinks per
    leaf 32 / 32 / 67 (median, p90, max); leaf span 16.8 / 33.7 um; leaf
    driver to its loads' centroid 4.9 / 10.6 um. Buffers sit at their
    clusters: the tree's construction is not the cause.

Chain links with a functional load
  - 9.3 / 26.9 (+7.4): they read as the other nets (routed/Steiner 1.018,
    33% on M2 and M3, coupling 0.083 fF/um); no mechanism of their own.

Cause
  - The placement forecast, left to choose layers, takes layers above M3
    for the scan-enable tree's leaf nets, which the router keeps on M2 and
    M3 between the scan flops' M2 pin bars, in sparse flop arrays. It
    overstates their capacitance per um by 15%; lengths, pin moves, resizing
    and the tree's shape add nothing.
  - The same mechanism shows at half size on functional nets with 75% or
    more M2-pin loads (+10.2%, 543 nets), but the router puts 80% of their
    wire above M3: their layers are timing's and stay free.

Fix
---

- ``flow/stages/common.tcl``: ``scan_enable_leaf_nets`` traces the tree
  from the ``scan_en`` port through cells that Liberty marks as buffers or
  inverters; a leaf is a net with any other load (SE pins, clock gates'
  test enables). The class is the tree's, found by function, not by name.
- ``route_scan_enable_leaves`` sets their layers with ``set_net_routing
  -layers $SCAN_ENABLE_LAYERS``, in ``3_place`` after the tree's
  ``repair_design`` and legalisation; 670 nets on R8. The setting is kept in
  the database: the estimates, the repairs, global and detailed routing
  read it, and nets behind new buffers take it over (router's help).
- ``SCAN_ENABLE_LAYERS = M2-M3`` (``flow/layout.mk``): the pin layer and the
  one above, where the router put 61% of the wire when free.
- No net leaves the population; the 20 um threshold and the percentiles
  stand; nothing is fitted to an extraction: a new block sets the same
  layers before its first route.

Results
-------

==================================  ===============  ===============  ===============
figure                              R7a              R8b (control)    R8 (fix)
==================================  ===============  ===============  ===============
scan-enable leaves' layers          free             M2-M7            M2-M3
wirecap placement, population       9.1 / 26.6 %     9.9 / 28.0 %     9.5 / 26.5 %
  scan-enable leaf nets             19.4 / 36.9 %    20.7 / 39.2 %    11.9 / 29.5 %
  (signed median)                   (+19.1)          (+19.4)          (+9.3)
  their wire on M2 and M3           61%              63%              100%
  chain links, functional load      9.3 / 26.9 %     9.1 / 26.5 %     8.9 / 26.8 %
  other nets                        8.3 / 24.4 %     9.2 / 26.0 %     9.4 / 26.0 %
nets in the population              6,982            7,286            7,298
wirecap global route                7.9 / 22.8 %     8.4 / 23.0 %     7.9 / 23.0 %
stage excess, placement (240 ps)    -41.4 ps         -33.9 ps         -27.6 ps
stage excess, after tree (70 ps)    +8.2 ps          +16.9 ps         +10.8 ps
stage excess, global route (30 ps)  +4.8 ps          +3.5 ps          -0.3 ps
router's final WNS / WHS            +223.5 / 12.8    +259.4 / 13.2    +258.4 / 12.9
global-route edges over 75%         23               30               28
router violations after the ECO     0                0                0
==================================  ===============  ===============  ===============

- The fix works on its class: against its control the leaf nets go from
  20.7 / 39.2% (+19.4) to 11.9 / 29.5% (+9.3), and all their wire lies on
  M2 and M3.
- The population's 90th percentile misses: 26.5% (R8). On R8's netlist the
  other nets alone read 26.0% in both runs, against 24.4% on R7a's.
- What limits it now: the forecast's bias where wiring is sparse, over
  every class. The forecast follows density (0.158 to 0.222 fF per Steiner
  um for R8's other nets, against OpenRCX's 0.135 to 0.207 per routed um,
  ``runs/scan-enable/r8.txt``), but stays 0.010 to 0.023 fF/um above it,
  which weighs most where the wire's own capacitance is least. R8's other
  nets read +15.7% signed under 3 um/um2 of other wire and +3.1% at 8 to 9; the leaf nets' remaining +9.3% is that of other
  nets at their density (4 to 6 um/um2: +7.8 to +9.7%). A correction by
  density would be fitted to this layout's extraction, which a new block
  could not apply before its first route.
- R8's own ``3_place`` with the leaves free reads 10.0 / 27.6%; held as the
  flow holds them, 9.5 / 26.5%.
- Probe, not in the flow: the same placement estimate on release 1.1's
  ``3_route_trial.odb`` (the placed database with the trial global route
  of ``make layout``) reads 8.8 / 25.5% (+4.3 signed) over the same 7,284
  nets, since the estimate then leads wires round regions whose layers the
  routes close (router message EST-0332). Still over 25%; not taken up.

Stage margins
-------------

Least margin = worst excess at margin 0, less 38 ps (``doc/flow_template.rst``).

=====================  ======  ==========  ==========  =========
stage                  margin  R7a least   R8 least    in hand
=====================  ======  ==========  ==========  =========
placement              240 ps  161 ps      174 ps      66 ps
after the tree         70 ps   40 ps       43 ps       27 ps
global route           30 ps   0 ps        0 ps        30 ps
=====================  ======  ==========  ==========  =========

- R7a's least margins are against sign-off's SPEF, R8's against OpenRCX of
  the project's own. The fix moves none past its margin: the margins stay.

Sign-off, R8
------------

``signoff run build/cfg-r8/etamine_bgs.toml --only slack,electrical -j 4
--out build/so-r8-quick`` (the configuration with ``build/layout/``
replaced by ``build/r8/layout/``): SIGNOFF PARTIAL, 2 passed.

- Setup +264.9 ps at SS (func), hold +40.9 ps at SS, +12.35 ps at FF.
- Electrical 13 of 13 items passed.

Pictures: ``runs/route-r8-routed.png``, ``runs/route-r8-congestion.png``
(global route; the edges over 75% lie at the L's inner corner, x 130 to
132 um, y 67 to 87 um, below the notch's corner, as in R6 and R7a).
