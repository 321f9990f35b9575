Routes R7a and R7b: placement forecast, fewer splits after placement
====================================================================

The fourth attempt at the placement wire-capacitance target, different in
kind from the three before it (flow/platform/README.rst, wire capacitance):
it goes at the nets that later repairs split, and gives placement an
estimate that sees each wire's neighbours. ``make route
LAYOUT_DIR=build/r7a/layout`` and ``make route LAYOUT_DIR=build/r7b/layout
PLACE_SETUP_MARGIN=120``, side by side from a fresh floorplan, 4 threads
each, flow of commit ``2533034``, RTL of ``349e8e0``; 25.5 and 25.3 min.

Cause, on route R6
------------------

Long nets of R6's final database (7,221 over 20 um) against R6's placed
database, by the stage whose repair changed their pins first:

======================  =====  ==================================================
cause                   nets   where
======================  =====  ==================================================
cone rebuilds           381    ``4_repair``: repair_timing rebuilt 662 cones on
                               paths with slack (no setup violation, WNS 242 to
                               228 ps)
hold buffers            263    ``4_repair`` 216, ``5_global_route`` 46, ECO 1
port buffers            17     ``4_repair``: buffer_ports after the tree
slew repair             9      ``4_repair``
not in the estimate     546    scan-enable tree and tie nets: constant under
                               case analysis, so the estimate wrote none
new after placement     146    ``4_repair``
======================  =====  ==================================================

Changes
-------

- ``3_place`` forecasts from the kit's extraction rules
  (``PLACE_FORECAST_RULES``), in its own session; global route keeps the
  fitted table.
- Ports are buffered at placement (``buffer_ports`` moved from ``4_repair``).
- Placement's ``repair_design`` keeps 20% of the slew and capacitance limits
  (``PLACE_SLEW_MARGIN``, as the tree's repair), with the case on
  ``scan_en`` and ``test_mode`` lifted.
- ``repair_timing -setup`` after placement runs with ``-skip_pin_swap``: no
  cone is rebuilt.
- ``measure-wirecap``: verdict over the population of ``doc/plan.rst``
  (same driver and loads), with the excluded counts and all matched nets
  beside; the estimate lifts the case on ``scan_en`` and ``test_mode``.

Results
-------

``make measure-wirecap`` and ``make measure-stage-slack`` with
``LAYOUT_DIR`` and ``MEASURE_DIR`` on each run's folder; OpenRCX of the
project's own (``build/measure``), before any sign-off run.

==================================  ===============  ===============  ===============
figure                              R6               R7a              R7b
==================================  ===============  ===============  ===============
``PLACE_SETUP_MARGIN``              240 ps           240 ps           120 ps
placement WNS, SS                   +265.3 ps        +256.8 ps        +158.2 ps
router's final WNS, SS              not recorded     +223.5 ps        +132.6 ps
wirecap placement, same pins        13.8 / 27.6 %    9.1 / 26.6 %     8.9 / 26.1 %
wirecap placement, matched nets     14.1 / 29.2 %    9.3 / 27.0 %     9.0 / 26.4 %
wirecap global route, same pins     8.2 / 23.4 %     7.9 / 22.8 %     8.0 / 23.0 %
nets in the population              5,860            6,982            6,865
excluded, pins changed              669              313              236
excluded, not in the placed DB      692              53               18
stage excess, placement             +29.8 ps         -41.4 ps         -63.4 ps
stage excess, after the tree        +23.5 ps         +8.2 ps          +67.5 ps
stage excess, global route          +3.1 ps          +4.8 ps          +1.0 ps
hold buffers, tree / GR / ECO       2,981/514/72     3,163/420/55     2,851/526/110
global-route edges over capacity    34               23               24
router violations after the ECO     0                0                0
SLVT after placement                3.74%            4.45%            not measured
==================================  ===============  ===============  ===============

R6's population row is the same-pins figure of its run, which then
excluded the scan-enable tree as well.

- Placement's median now meets 10%; the 90th percentile misses 25% by 1.6
  points on R7a.
- What limits it: the scan-enable tree. On R7a its 522 nets in the
  population read +19.1% at the median (signed) and 36.9% at the 90th
  percentile; the 1,105 chain links with a functional load read 9.3% /
  26.8%; the other 5,353 nets 8.3% / 24.3%. Non-scan nets of the same fanout
  (21 to 40 loads) read 6.3% / 15.8%, so fanout alone is not the cause.
- R7b: placement at 120 ps meets its own bound, but the ring macros'
  write-data pins lose up to 137 ps after the tree
  (``u_ring.u_ring_ram[6].u_macro/wd_in[28]``: 503.0 ps after the tree's
  repair, 365.5 ps at sign-off), and the CTS stage misses 38 ps. The
  margin stays 240 ps; R7a is the layout taken on.

Pictures: ``runs/route-r7a-routed.png``, ``runs/route-r7a-congestion.png``
(global route).
