Flow template for the SoC's other blocks
========================================

For the owner of the next block on this flow: ASAP7, OpenROAD-flow-scripts
synthesis, then the project's Tcl stages (``flow/stages``) floorplan to GDS.
What the flow changes in the kit, what was fitted or derived on Etamine-BGS,
and what a new block measures again before it adopts it.

Runs
----

- The flow described is the one at ``7ceafd8``, layout stages as at
  ``2533034``: placement forecasts wire parasitics from the kit's extraction
  rules and buffers the ports, keeps ``PLACE_SLEW_MARGIN``; no repair after
  placement rebuilds logic cones (``-skip_pin_swap``).
- Its first route, R7a, was signed off whole (R7a so); every figure below
  is R7a's unless named otherwise.
- Release 1.2 adds the spare stage ``3_spares`` and ``CTS_SETUP_MARGIN``
  75 ps (route R10, ``runs/route-r9.rst``); release 1.3 adds the metal-only
  ECO (``flow/eco.mk``, ``runs/release-1.3.rst``). Sections "Spare
  islands" and "Metal-only ECO" below.
- Since release 1.1 the flow also sets the scan-enable tree's leaf nets on
  M2-M3 at placement, and bars DFFLQx4 (route R8,
  ``runs/scan-enable-study.rst``); R8's figures are named R8. R2, R3, rc1 and rc2 figures are the
  history of the RC table's fit and of the margins' derivation.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - commit
   * - R2
     - route (``runs/route-r2.rst``); the RC table's fit
     - not recorded; figures committed in ``46f11fb``
   * - R3
     - route (``runs/route-r3.rst``); margins' correlation
     - not recorded; figures committed in ``f4237d9``
   * - rc1
     - R2 table, margins 240/70/20 ps (``flow/platform/README.rst``)
     - figures committed in ``7b4a1f2``
   * - rc2
     - rc1 from the tree, global-route margin 30 ps
     - figures committed in ``586c937``
   * - R7a
     - ``make route LAYOUT_DIR=build/r7a/layout``; 25.5 min, 4 threads
     - flow ``2533034``, RTL ``349e8e0``
   * - R7b
     - as R7a with ``PLACE_SETUP_MARGIN=120``; 25.3 min, 4 threads;
       ``measure-wirecap`` and ``measure-stage-slack`` on the project's
       OpenRCX (``runs/route-r7.rst``)
     - flow ``2533034``, RTL ``349e8e0``
   * - R7a so
     - ``signoff run ... --record -j 8``, the whole run, ``[files]`` on R7a:
       SIGNOFF PASS, 28 passed
     - configuration of ``2533034`` (unchanged at ``7ceafd8``); figures
       recorded in ``cdf04fb``
   * - R7a meas
     - ``make measure LAYOUT_DIR=build/r7a/layout MEASURE_SIGNOFF_DIR=build/so-r7a-full``;
       fails on one figure, ``wirecap.placement.p90_error`` (26.6% over 25%)
     - ``7ceafd8``, on R7a and R7a so
   * - R8, R8b
     - ``make route LAYOUT_DIR=build/r8/layout`` and, as control,
       ``SCAN_ENABLE_LAYERS=M2-M7``; about 10 min, 4 threads; ``make
       measure`` and ``make measure-scan-enable`` on the project's OpenRCX
       (``runs/scan-enable-study.rst``)
     - flow ``68036a8`` (release 1.1: ``e744c72``, same stages), RTL ``349e8e0``

Stages
------

==================  =====================================================  ===============================
stage               job                                                    parasitics
==================  =====================================================  ===============================
synthesis           ``make synth``: ORFS synthesis on ``flow/config.mk``   wires by fan-out
                    (``tools/orfs.mk``), on the installed kit, corner WC
``2_floorplan``     L-shaped die, macros, pins, taps and end caps          none
``2_pdn``           M1/M2 rails, M5/M6 straps, M7 joins, M8/M9 mesh        none
``3_scan_swap``     flops to scan twins, clock gates' SE on ``scan_en``    none
``3_global_place``  timing-driven global placement                         placement, table
``3_spares``        spare islands placed by query, fixed; list written     none
``3_scan_stitch``   chains by location, spare flops included               none
``3_place``         port buffers, limits (20% kept), scan-enable leaf      forecast from the kit's rules
                    nets to M2-M3, setup to 240 ps
``4_cts``           trees of clk_core and hclk; macro clock buffers        placement, table
``4_repair``        limits (20% kept), setup to 70 ps, hold to 15 ps       placement, table
``5_global_route``  limits (10% kept), setup to 30 ps, hold to 10 ps       global route, table
``5_route``         detailed route                                         OpenRCX, kit's rules
``6_eco``           setup to 10 ps, hold to 5 ps, touched nets rerouted    OpenRCX, kit's rules
``6_fill``          fill and decap in every gap                            none
``6_final``         database, DEF, netlist, GDS                            OpenRCX, kit's rules
``make views``      hand-off views, each read back by its consumer         ``6_final``'s SPEF
==================  =====================================================  ===============================

- Repairs of limits run with the case analysis on ``scan_en`` and
  ``test_mode`` lifted, so they see the scan-enable tree.
- Setup at SS, hold at SS and FF, clock slew at TT, both modes, from the
  tree on (``flow/stages/4_common.tcl``).

Platform copy
-------------

- ``flow/platform/make_platform.sh SOURCE TARGET`` copies the installed
  asap7 platform (``PLATFORM_SOURCE`` of ``flow/layout.mk``) to
  ``build/platform/asap7`` and edits the copy; the kit's files are never
  committed. ``flow/layout.mk`` remakes it when the script,
  ``rc_table.tcl`` or the source folder changes. Each edit first finds the
  kit's line (``patch_line``) and stops if it has moved.
- Readers: the layout stages and ``flow/measure`` read the copy; synthesis
  reads the installed kit with ``flow/config.mk``; sign-off reads the
  installed kit.
- The copy's ``rcx_patterns.rules``, Liberty, LEF and GDS are the kit's,
  byte for byte; only ``config.mk`` and ``setRC.tcl`` differ.

Changes by the set-up script:

- ``config.mk`` ``MAX_ROUTING_LAYER``, ``MIN_ROUTING_LAYER``: ``?= M7``,
  ``?= M2`` become ``= M7``, ``= M2``. Tightens: same layers; an
  environment variable no longer replaces them.
- ``setRC.tcl``, M8 and M9: no resistance in the kit; the copy sets
  ``set_layer_rc -resistance`` 8.4E-03 and 8.9E-03 kohm/um. Tightens: the
  flow's grid analysis stops without them (PSM-0021), and a mesh of no
  resistance shows no drop.
- ``setRC.tcl``, M1 to M7, signal and clock wires: the kit's values are
  other designs' correlation; ``flow/platform/rc_table.tcl``, appended after
  them, is the flow's estimate fitted on this block and read by no sign-off
  check ("RC table").

Settings of the flow's own makefiles:

- Don't-use: one list, ``override export DONT_USE_CELLS`` in
  ``flow/config.mk``; synthesis and every layout stage read it
  (``flow/route.mk`` with ``ROUTE_INNER=1 LAYOUT_INNER=1`` passes it on),
  and ``tests/floorplan_check.py`` (``dont_use_setting``) checks the list
  that make passes. The set-up script leaves the copy's own line as the kit
  has it; no stage reads it, since the override wins.
- Against the kit's list it removes ``ICG*`` and adds ``DFFHQx4_ASAP7*
  DFFLQx4_ASAP7* DFFASRHQN*_ASAP7* DHLx*_ASAP7* DLLx*_ASAP7*``.
- ``DFFLQx4`` is barred since release 1.1: it has Q where its scan twin
  ``SDFL`` has only QN, so ``3_scan_swap`` could not replace it, as for
  ``DFFHQx4``. Neither netlist of release 1.0 used it (0 instances in
  ``1_2_yosys.v`` and ``6_final.v`` of route R7a); the new list changes
  synthesis' netlist by 13 cells (61,273 against 61,286 components at the
  floorplan, route R8 against R7a).
- ``CORNER = WC`` for synthesis (kit: BC); ``ASAP7_USE_VT = LVT RVT SLVT``
  (kit: RVT); ``ADDER_MAP_FILE`` empty.

Cell lists
----------

Counts in R7a's ``6_final.def`` by master and by the repairs' names
(``hold*``, ``input*``, ``output*``, ``clkbuf_*``), unless named otherwise.

- Don't-use, ``flow/config.mk``, ``set_dont_use`` in ``common.tcl`` and
  ``4_common.tcl``: ``*x1p*`` ``*xp*`` ``SDF*`` ``DFFHQx4`` ``DFFLQx4``
  ``DFFASRHQN*`` ``DHLx*`` ``DLLx*`` (``_ASAP7*``). ``*x1p*``, ``*xp*``:
  kit's, congestion. ``SDF*``: scan flops come in by ``3_scan_swap`` only.
  ``DFFHQx4``, ``DFFLQx4``, the set/reset flop and latches: no scan twin
  (``3_scan_swap`` stops on them).
- Tap and end cap: ``TAPCELL_ASAP7_75t_L``, ``2_floorplan.tcl``
  ``tapcell`` on ``TAP_CELL_NAME``; kit's cell, distance (25 um) and macro
  halos (2 um); 3,361.
- Tie: ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``, from the kit's
  ``TIEHI_CELL_AND_PORT`` and ``TIELO_CELL_AND_PORT`` in synthesis;
  ``3_place``'s repair adds more. 52 after synthesis, 284 after ``3_place``
  and in ``6_final``.
- Fill: ``FILLERxp5``, ``FILLER``, ``DECAPx1`` ``x2`` ``x4`` ``x6``
  ``x10`` in L, R and SL, ``6_fill.tcl`` ``filler_placement`` on the kit's
  ``FILL_CELLS``; the ``*xp*`` bar does not reach it; 84,295.
- Clock gates: ``ICGx1_ASAP7_75t_L`` (``SYNTH_CLOCK_GATE_CELLS``), one per
  enable of 4 bits or more. ``flow/config.mk`` removes ``ICG*`` from the
  kit's don't-use, which widens the cell set; the repairs then size the
  gates too: 1,514, 1,512 of them above x1.
- Clock-tree root: ``BUFx16f_ASAP7_75t_SL`` (``CTS_ROOT_BUFFER``,
  ``flow/route.mk``; the kit names none); tree slew limit ``CTS_MAX_SLEW``
  60 ps at SS; 6.
- Clock tree and macro clock buffers: ``BUFx12f_ASAP7_75t_SL``
  (``CTS_BUFFERS``; ``4_cts.tcl`` puts the first beside each macro's clock
  pins); clusters of 24 sinks within 20 um; 314 in the trees, 11 at the
  macros.
- Hold buffers: the repair's own choice among cells not barred
  (``repair_timing -hold`` in ``4_repair``, ``5_global_route``, ``6_eco``;
  the kit's ``HOLD_BUF_CELL`` is not passed). Inserted 3,163 / 420 / 55
  (stage logs); 3,601 in ``6_final``: 2,746 ``BUFx2_ASAP7_75t_R``, 855
  ``BUFx4_ASAP7_75t_R``.
- Port buffers: ``buffer_ports`` in ``3_place``, since sign-off wants a
  buffer at each switching port. 697 (245 in, 452 out), inserted as
  ``BUFx3_ASAP7_75t_SL`` and resized later: in ``6_final`` 581
  ``BUFx2_ASAP7_75t_R``, 91 ``BUFx4_ASAP7_75t_R``, 20 ``BUFx2_ASAP7_75t_L``,
  4 ``BUFx3_ASAP7_75t_R``, 1 ``BUFx3_ASAP7_75t_SL``.

Routing layers
--------------

- Signals M2 to M7, clocks M4 to M7, global-route adjustment 0.25, pins on
  M4 and M5: all the kit's values (``config.mk``, ``fastroute.tcl``).
- M8 and M9 carry the power mesh alone; the supply pins are M9 straps.
  Sign-off holds the same (locked limits, ``[routing]`` ``top_layer``
  M7, ``top_supply_layer`` M9).
- Signal wire (R7a so), um; 752,631 vias:

=====  ======  =======  =======  ======  ======  ======  =======  =======
M1     M2      M3       M4       M5      M6      M7      M8, M9   total
=====  ======  =======  =======  ======  ======  ======  =======  =======
0      87,527  159,147  122,502  85,882  78,637  24,337  0        558,032
=====  ======  =======  =======  ======  ======  ======  =======  =======

M8 and M9 resistance
--------------------

Source: the installed asap7 platform's ``rcx_patterns.rules``.

=====  ========================  ===================  ===================  ==========
layer  block                     width                entries              resistance
=====  ========================  ===================  ===================  ==========
M8     ``Metal 8 RESOVER 0``,    ``width 0.04``,      lines 3459 to 3513,  0.00844656
       line 3457                 line 3458            55
M9     ``Metal 9 RESOVER 0``,    ``width 0.04``,      lines 3870 to 3924,  0.00889465
       line 3868                 line 3869            55
=====  ========================  ===================  ===================  ==========

- Every entry of each block has the same value; ``RESOVER 1`` to ``7`` of
  M8 are empty. The technology LEF (``asap7_tech_1x_201209.lef``) gives no
  ``RESISTANCE``; its M8 and M9 ``WIDTH`` is 0.04 um, the rules' width.
- Unit: kohm per um at that width, as ``set_layer_rc`` reads it. The
  rules' M6 and M7 values (0.0118795, 0.0125095) match the kit's
  ``setRC.tcl`` (0.0118619, 0.0125311) and the R2 fit (0.0121, 0.0130)
  within 4%.
- Rounded: 8.4E-03 (0.55% below the rules), 8.9E-03 (0.06% above); as
  sheet resistance 0.338 ohm/sq (M8), 0.356 ohm/sq (M9).
- Readers: the flow's own grid analyses (``flow/reports/ir_estimate.tcl``,
  ``flow/measure/ir_grid.tcl``). Sign-off ignores ``set_layer_rc``: its IR
  script sets 0.401 ohm/sq on M7, M8 and M9 (R7a so,
  ``build/so-r7a-full/ir/VDD.tcl``).

RC table
--------

- The flow's estimate, read by no sign-off check; the extraction rules,
  Liberty and LEF stay the kit's. The requirements ask that it be proven on
  this block: the wire-capacitance correlation (``measure-wirecap``). Where
  the table is below the kit's values, the stage-slack correlation (at most
  38 ps over sign-off) bounds its optimism.

Where this flow reads it:

- ``3_place``: not at all. ``set_extraction_rules_file`` on
  ``PLACE_FORECAST_RULES`` (the kit's ``rcx_patterns.rules``), read after
  ``setRC.tcl``, replaces it in that session; a later ``set_wire_rc`` or
  ``set_layer_rc`` would end the forecast, so the two do not combine.
- ``4_cts``, ``4_repair``: ``set_wire_rc -signal``; clock wires on
  ``CTS_WIRE_LAYER`` (M5).
- ``5_global_route``: ``set_layer_rc`` M2 to M7; clock wires on M5.
- ``5_route`` on: OpenRCX with the kit's rules.

Fit on R2 (``flow/platform/fit_rc.py``, steps in
``flow/platform/README.rst``):

- Per layer: OpenRCX of R2's ``6_final`` against each net's routed length
  per layer; 7,913 signal nets over 20 um; least squares of the relative
  error. Residual on routed lengths: 14.4% median, 27.5% 90th percentile.
- M1: the kit's values (no signal on M1).
- ``-signal``: horizontal and vertical Steiner lengths of 7,075 nets at
  R2's ``3_place``, scaled by 1.006 for the least 90th percentile: 15.5% /
  31.4%.
- ``-clock``: 425 routed clock nets over 20 um.

Values, kohm/um and fF/um:

=========  ===============  ===============  ============
wire       kit R / C        table R / C      change R / C
=========  ===============  ===============  ============
M2         0.0462 / 0.185   0.0330 / 0.160   -29% / -13%
M3         0.0363 / 0.154   0.0335 / 0.150   -8% / -3%
M4         0.0203 / 0.189   0.0184 / 0.167   -9% / -12%
M5         0.0193 / 0.172   0.0192 / 0.146   -0.3% / -15%
M6         0.0119 / 0.176   0.0121 / 0.173   +2% / -2%
M7         0.0125 / 0.147   0.0130 / 0.196   +4% / +34%
signal, h  0.0323 / 0.173   0.0170 / 0.173   -47% / -0.4%
signal, v  0.0323 / 0.173   0.0241 / 0.156   -26% / -10%
clock      0.0514 / 0.145   0.0185 / 0.131   -64% / -9%
=========  ===============  ===============  ============

Wire capacitance
----------------

Against OpenRCX of ``6_final``, nets over 20 um, median / 90th percentile
in %, targets 10 / 25. Rows up to rc1 are over every net matched by name;
R7a and R7b over this flow's population (``doc/plan.rst``, wire-capacitance
correlation: same driver and loads in the stage's database and in
``6_final``).

=========================  ========  =========================  =========================
estimate                   run       placement                  global route
=========================  ========  =========================  =========================
kit values                 R2        14.3 / 34.7                9.9 / 27.0
kit values                 rc1       14.5 / 32.1                10.6 / 27.8
R2 table                   rc1       15.8 / 29.9                7.7 / 21.1
kit's rules                rc1       9.0 / 26.2                 10.6 / 27.8
forecast; R2 table         R7a meas  9.1 / 26.6, 6,982 nets     7.9 / 22.8, 7,343 nets
same, every matched net    R7a meas  9.3 / 27.0, 7,295 nets     7.9 / 22.8, 7,348 nets
forecast; R2 table         R7b       8.9 / 26.1, 6,865 nets     8.0 / 23.0, 7,118 nets
as R7a, new netlist        R8b       9.9 / 28.0, 7,286 nets     8.4 / 23.0
same, SE leaves on M2-M3   R8        9.5 / 26.5, 7,298 nets     7.9 / 23.0
=========================  ========  =========================  =========================

- Excluded from R7a's placement population: 313 nets whose pins changed
  after placement (almost all behind hold buffers), 53 not in the placed
  database (R7b: 236 and 18).
- Global route meets both targets. Placement meets the median and misses
  the 90th percentile by 1.6 points (R7a) and 1.1 (R7b): the target stays
  open, and ``make measure`` fails on it.
- What limited the 90th percentile up to R7a: the scan-enable tree. On R7a its 522
  nets read +19.1% at the median (signed) and 36.9% at the 90th percentile;
  the 1,105 chain links with a functional load 9.3% / 26.8%; the other 5,353
  nets 8.3% / 24.3%. Non-scan nets of the same fanout (21 to 40 loads) read
  6.3% / 15.8%: fanout alone is not the cause (``runs/route-r7.rst``).
- R8 fixes the tree's part (next section); on R8's netlist the other nets
  alone read 26.0% at the 90th percentile in R8 and R8b (24.4% on R7a's),
  from the forecast's bias where wiring is sparse: +15.7% signed under
  3 um/um2 of other nets' wire, +3.1% at 8 to 9 (R8).
- No table reaches the placement targets: with each net's exact routed
  length per layer, the R2 fit leaves 14.4% / 27.5%, since capacitance
  spreads from 0.123 to 0.221 fF/um (5th to 95th percentile) with the
  neighbouring wires.
- One rule set serves every corner: sign-off read 91.11 pF of wire at SS,
  TT and FF (R7a so).

Scan-enable tree's layers
-------------------------

``runs/scan-enable-study.rst`` has the figures; R7a unless named.

- Cause: the placement forecast, free to choose, takes layers above M3 for
  the tree's leaf nets; the router keeps them on M2 and M3 (61% of their
  wire when free, 2.03 vias per um) between the scan flops' M2 SE pin bars,
  in flop arrays where other wire is sparse. Estimate 0.159 fF per Steiner
  um against OpenRCX 0.138 fF per routed um; lengths agree (routed/Steiner
  0.973); pin moves (median 0 um), resizing (1 net) and the tree's shape
  (32 sinks a leaf, driver 4.9 um from its loads' centroid) add nothing.
- Fix: ``route_scan_enable_leaves`` (``flow/stages/common.tcl``), in
  ``3_place`` after the tree's repair: ``set_net_routing -layers
  $SCAN_ENABLE_LAYERS`` on every leaf net of the tree, found from the
  ``scan_en`` port through Liberty's buffers and inverters. The database
  keeps it; the estimates, repairs and both routers read it; nets behind
  new buffers take it over.
- ``SCAN_ENABLE_LAYERS = M2-M3`` (``flow/layout.mk``): the SE pins' layer
  and the one above. A block whose scan flops have their SE pin on another
  layer takes that layer and the one above.
- Effect (R8 against its control R8b, one netlist): leaf nets 20.7 / 39.2%
  (+19.4 signed) to 11.9 / 29.5% (+9.3), all their wire on M2 and M3;
  stage excess -27.6, +10.8, -0.3 ps (R8); router's WNS +258.4 ps; 28
  global-route edges over 75% (R8b 30).
- Not extended to functional nets with mostly M2-pin loads (543 on R7a,
  +10.2% signed): the router puts 80% of their wire above M3, and their
  layers are timing's.

Stage margins
-------------

Slack in ps, or share in % of the slew and capacitance limits, that each
stage's repair keeps in hand (slack: the grade's file, ``flow/grades/base.mk``;
shares: ``flow/layout.mk``, ``flow/route.mk``).
Excess of an endpoint = stage slack less the stage's margin less sign-off
slack, setup at SS, functional mode; target at most 38 ps. The least margin
of a run is its worst excess at margin 0, less 38 ps. Derivation:
``flow/platform/README.rst``, "Stage margins", from R7a against the
project's OpenRCX (``runs/route-r7.rst``); against sign-off's SPEF (R7a
meas) the least margins are 161, 48 and 0 ps.

======================  ======  =====================================================================
variable                value   derived from
======================  ======  =====================================================================
``PLACE_SETUP_MARGIN``  240 ps  least 161 (R7a): 79 ps in hand. At 120 (R7b) placement meets
                                its bound (excess -63.4 ps), but the loss moves after the tree
                                (+67.5 ps: the ring macros' write-data pins lose up to 137 ps).
                                Earlier least 217 (R2), 233 (rc1), with cone rebuilds after placement
``PLACE_SLEW_MARGIN``   20%     the share that ``4_repair`` keeps, so that later repairs split no
                                placed net for slew or capacitance; run since R7a, whose tree repair
                                still inserted 6 buffers in 6 nets (``4_repair.log``)
``CTS_SETUP_MARGIN``    75 ps   least 72.5 on the base with spare islands (release 1.2's layout:
                                70 ps left 40.5 ps of excess at ``u_ring_ram[5]`` ``wd_in[8]``);
                                least 40 (R7a). Earlier least 56 (R2), 31 (rc1); R3's own
                                correlation 65.3 ps
``CTS_HOLD_MARGIN``     15 ps   hold read up to 25 ps above sign-off after the tree (0 least, R2
                                and R3, ``flow/grades/base.mk``); leaves at most 10 ps to later repairs
``CTS_SLEW_MARGIN``     20%     a net that met its slew limit on placement estimates missed it
                                by 11% on extracted wires
``GRT_SETUP_MARGIN``    30 ps   least 0 (R7a: worst excess at margin 0 is 3.2 ps under the
                                bound); 30 stays for the repairs' own aim. Earlier least 1 (R2), 23
                                (rc1); rc1 at 20 ps missed by 2.5 ps, rc2 at 30 ps met
``GRT_HOLD_MARGIN``     10 ps   hold up to 17 ps above sign-off at global route (0 least, R2 and
                                R3, ``flow/grades/base.mk``)
``GRT_SLEW_MARGIN``     10%     the same 11% figure; half the share that the tree's repair keeps
``ECO_SETUP_MARGIN``    10 ps   the router's extraction read setup up to 9 ps above sign-off
                                (``flow/grades/base.mk``)
``ECO_HOLD_MARGIN``     5 ps    10 ps padded 1,205 ends for 2.5 ps and cost global route 12 ps
                                of correlation (R3); 5 ps padded 151 and left +12 ps (R2)
======================  ======  =====================================================================

What the placement margin paid for in R2 and rc1:

- hold buffers that the tree's repair adds on input-port and scan paths;
- 30 to 45 ps of propagated clocks where the capture register sits early;
- rebuffering of high-fanout nets after placement, which placement's repair
  now forestalls (``PLACE_SLEW_MARGIN``);
- cone rebuilds after placement, which this flow no longer makes.

Stage slack, R7a (R7a meas, ``build/r7a/measure/stage_slack.txt``), against
sign-off's SPEF at SS (worst slack 231.8 ps, 34,514 endpoints; sign-off
itself +231.9 ps):

==============  ==================  ======  ============  ===========  ==========
stage           database            margin  worst excess  99th pct ex  worst slack
==============  ==================  ======  ============  ===========  ==========
placement       ``3_place``         240     -40.7 ps      -139.8 ps    256.8 ps
after the tree  ``4_repair``        70      +15.8 ps      -35.6 ps     218.1 ps
global route    ``5_global_route``  30      +5.7 ps       -22.9 ps     216.4 ps
==============  ==================  ======  ============  ===========  ==========

- Worst endpoints, all macro pins: placement
  ``u_clus.u_clus_ram[1].u_macro/waddr_in[3]`` (stage 1003.4 ps, sign-off
  804.1 ps); after the tree ``u_ring.u_ring_ram[6].u_macro/wd_in[21]``
  (627.1, 541.3 ps); global route ``u_clus.u_clus_ram[1].u_macro/waddr_in[5]``
  (875.0, 839.3 ps).
- Against the project's OpenRCX instead (``runs/route-r7.rst``): -41.4,
  +8.2 and +4.8 ps.

Spare islands
-------------

Stage ``3_spares`` (``flow/stages/3_spares.tcl``, procedures in
``spares.tcl``) puts spare cells into the base layers, so that a later
functional fix is a metal-only ECO. Design and figures: ``doc/plan.rst``,
Spare cells (release 1.2).

=====================  ====================================================  ==========================
variable               meaning                                               Etamine-BGS
=====================  ====================================================  ==========================
``SPARE_PREFIX``       name prefix of every spare cell and tie net           ``spare_``
``SPARE_PITCH``        grid pitch over the core, um                          24
``SPARE_EDGE_INSET``   edge islands' distance from the core edge, um         4
``SPARE_ROW_LOWER``    lower row, ``role:master:count:tie`` words            flops, ties, delay
                                                                             buffers, buffer, inverters
``SPARE_ROW_UPPER``    upper row, same form                                  NAND2, NOR2, AOI/OAI,
                                                                             XOR2, XNOR2, AO22
=====================  ====================================================  ==========================

- Order: after global placement, so that targets follow the logic (the
  hclk flops' spread); before the stitch and the tree, so that spare flops
  join their domain's chain and an ungated leaf of its tree.
- Targets: a half-pitch lattice over the flops of the host clock (hclk
  here; the stage finds them by tracing clock pins to the ``hclk`` port),
  the edges that carry ports (west, south, notch inner edges here), then the
  grid. A new block names its own edges and host clock in the stage.
- Each island lands on the nearest free sites (rows less taps, macros,
  blockages, earlier islands) within half a pitch and is fixed; later
  legalisations move the logic off it.
- Combinational spares, ties and tie nets are dont_touch; flops are not
  (ODB-0370 in the tree builder). dont_touch nets refuse new pins
  (ODB-0373): connect first, then set it.
- Checks the template carries: ``make spare-check`` (list against a later
  database; in ``make route`` at ``6_final``), ``make spare-check-broken``
  (one spare removed from a copy must fail it), and ``eq-place`` /
  ``eq-route`` with ``--drop-spares`` (equivalence notes, "Spare cells").
- A new block measures again: the share (1% to 2% of its standard-cell
  area) and the reach from its registers, both in the check's report.

Metal-only ECO
--------------

``flow/eco.mk`` makes a functional change on the base's final database by
reconnecting spare cells, in a folder of its own (``build/ECO/layout``); the
base's folder is only read. Change order ECO-1 is the first
(``eco/README.rst``, ``runs/release-1.3.rst``); ECO-2 follows it in the
same ECO (``ECO_CHANGES = eco1 eco2``): each change order's patch, delta
and net map, applied in order, each delta near the centre of its own
registers, so that a later change order leaves an earlier one's spares and
wires as they were.

+------------------------+--------------------------------------------------------------+
| step (file)            | job                                                          |
+========================+==============================================================+
| sources (eco/eco.mk)   | the frozen RTL, model and bench copied and patched           |
|                        | (``eco/ECO.patch`` of each change order, in order);          |
|                        | ``design.json`` of the copies                                |
+------------------------+--------------------------------------------------------------+
| delta (``eco_map.py``) | ``eco/ECO_delta.v``, the patch's next-state functions over   |
|                        | base nets, mapped by synthesis onto the spare masters alone  |
+------------------------+--------------------------------------------------------------+
| apply                  | each delta cell on the nearest free spare of its master, new |
| (``eco_apply.tcl``)    | registers on spare flops of their domain, ties of the used   |
|                        | spares cut, widened registers' D moved; hold at FF checked,  |
|                        | spare delay buffers in front of a miss; every lost pin       |
|                        | listed, no wire removed                                      |
+------------------------+--------------------------------------------------------------+
| cut                    | each lost pin's branch listed with its layers, then cut at   |
| (``eco_wires.py``)     | the lowest layer that frees the pin; nets the cut parts      |
|                        | listed for the router                                        |
+------------------------+--------------------------------------------------------------+
| route (``eco_def.py``  | every other net held as special wires in a scratch DEF; the  |
| hold, ``eco_route``)   | nets that gained a pin, the parted nets and the new nets     |
|                        | keep their whole wiring as FIXED wires; die-wide V4          |
|                        | blockage; new wires on M2-M4 (the router)                    |
+------------------------+--------------------------------------------------------------+
| splice                 | the new wires onto the cut DEF; fails if another net differs |
| (``eco_wires.py``)     | from the base, a kept shape is not in place, a new shape     |
|                        | lies above M4 or a changed net has no wiring                 |
+------------------------+--------------------------------------------------------------+
| final                  | read back: opens, rule markers, antenna report of the nets   |
| (``eco_final.tcl``)    | with stubs, database, netlist, SPEF, timing; GDS as the      |
|                        | base's; masks that differ against the allowed list           |
|                        | (``eco_masks.py``)                                           |
+------------------------+--------------------------------------------------------------+

- No cell is added, removed, moved or resized; no repair, placement or fill
  step runs. Sign-off's ``[frozen]`` (``base_layers``, ``pins``,
  ``outline``, ``ports``, ``clock_tree``) and the goals ``cells_*`` = 0 and
  ``nets_rerouted`` hold it.
- The net map (``eco/ECO_nets.txt``) names each delta port's base object by
  query: a register's QN, a register's present D net, an input port's
  buffered net, a new register, a widened register.
- Equivalence chains: patched RTL = the base's synthesized netlist with the
  same delta (``eco_netlist.py``; new registers named as their spare
  flops) = the ECO's routed netlist, unused spares dropped
  (equivalence notes, "ECO-1"). A fresh synthesis of the patched RTL has
  another register structure, and the equivalence checker found no
  register relation against it.
- Layers an ECO may use: M1 to M4 and V1 to V3 (``ECO_WIRE_TOP_LAYER``,
  ``ECO_ALLOWED_MASKS``), so that a metal fix remakes at most seven masks
  and never the upper metal. ECO-1 changes exactly these seven
  (``runs/eco1-m4.rst``): M1 and V1 for each new or freed contact, M2 to M4
  and V2, V3 for the branches.
- A lost pin's branch is cut at the lowest layer that frees the pin: every
  shape on the pin, the branch's pieces on M1 to M4, then vias left without
  metal on a side, tails and pieces left with no pin. Pieces that reach M5
  or above stay as stubs, with their landing on M4; a cut above M4 is a
  fault. Metal over a freed pin goes even where it carries the net on; the
  parted net is joined again below M5.
- How a branch joins kept wiring: the router's ``detailed_route`` loads a net's
  sound wires and routes only what is missing, joining the new pin to the
  net's nearest metal in its range. Kept wiring held FIXED is not moved.
  Wire above the router's top layer does not count for the net's
  connection (the router then joins the net's parts again, with loops), so
  the router keeps M2-M7 and a die-wide V4 blockage in the scratch DEF bars
  every new via above M4. ROUTED kept wiring was moved, and without the
  blockage branches joined on M6 by new via stacks (runs E2, E3).
- Connectivity in the cut and the splice goes by points, as the read-back's
  ``check_wiring`` reads it: a via that only touches the end of a wire is
  an open there.
- Traps met: dont_touch nets refuse new pins (ODB-0373) and pins leaving
  them (ODB-0372): lift it first. A DEF carries no dont_touch: the final
  stage sets it again on the unused spares.
- A new block's ECO: its own patch, delta and net map; the stages stay.
- A later change order on the same silicon: one more patch, delta and net
  map in ``ECO_CHANGES``; the inner nets and cells of each delta carry the
  change order's name.

SRAM views
----------

- ``fakeram7_128x64`` and ``fakeregfile_128x64`` have one Liberty view each
  in the kit, typical (``tt_1.0_25.0``, 0.7 V, 25 C); ``flow/route.mk``
  reads it into the SS, TT and FF lists.
- ``signoff/etamine_bgs.toml`` names the macros without a ``lib``, so
  sign-off reads the same view at every corner and marks paths that touch
  them as estimates.
- ``constraints/func.sdc`` derates the macros' cell delays by 10%, early and
  late; the cells' is 5%.

Figures that rest on the typical-only views (R7a):

- Setup and hold of every path into or out of a macro, at SS and FF, in the
  stages and in sign-off (R7a so: minimum period at
  ``u_clus.u_clus_ram[0].u_macro/rclk``, 1.093 ns of slack at SS).
- The stage-slack excesses, whose worst endpoints are macro pins (+15.8 ps
  after the tree, +5.7 ps at global route), and so ``CTS_SETUP_MARGIN`` and
  ``GRT_SETUP_MARGIN``.
- Hold buffers at the macros: 256 of the 1,617 nets on macro pins carry one
  (``6_final.def``).
- Macro clock-buffer placement in ``4_cts.tcl`` (arrivals at SS), and the
  clock insertion and skew figures, which count macro clock pins.
- Power (R7a so, TT, the workload): 72.9 mW total = 39.9 mW Liberty power
  of the instances (29.5 mW of it the 11 macros', ``power/instances.tsv``)
  + 33.0 mW that sign-off adds, ``[power] macro_mw`` 3 mW x 11.
- IR drop at that power: sign-off's 1.57% (VDD) and 1.47% (VSS); R7a meas's
  inner corner 0.73% and 0.74%, from sign-off's pin voltages.
- The hand-off Liberty views at slow and fast (``make views``) on paths
  through the macros.

What a new block measures again
-------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - why it is this block's
     - how
   * - RC table
     - fitted on R2 of this block; the kit's values were other designs'
     - fit on the new block's finished run (``flow/platform/README.rst``),
       then ``measure-wirecap`` against 10% / 25%
   * - placement forecast
     - kit's rules, but the correlation is the block's; here sparse
       wiring holds the 90th percentile at 26.5% (R8)
     - ``measure-wirecap``, placement row, same-pins population
   * - scan-enable leaf layers, ``SCAN_ENABLE_LAYERS``
     - the SE pins' layer of this kit's scan flops (M2) and the one above
     - ``make measure-scan-enable`` after the first route: the leaf nets'
       share of wire on those layers and their class row
   * - setup margins (placement, tree, global route)
     - least margins from this block's R7a, worst endpoints at its macros
     - ``measure-stage-slack`` on a full route against sign-off's SPEF;
       least = worst excess at margin 0, less 38 ps
   * - hold and slew margins, ECO margins
     - read from this block's R2 and R3
     - sign-off hold and electrical on a full route (R7a so: hold +12.6 ps
       at FF)
   * - clock-tree buffers, ``CTS_CLUSTER_SIZE`` 24, ``CTS_CLUSTER_DIAMETER``
       20 um, ``CTS_WIRE_LAYER`` M5
     - 15,388 clk_core and 495 hclk sinks (R7a meas), trunks on M5
     - sign-off clocks (slew at most 60 ps at TT): R7a so 31.0 ps, skew
       26.6 ps
   * - don't-use entries that follow from this block
     - ``DFFHQx4``, ``DFFLQx4``, latches and the set/reset flop follow from the scan swap;
       ``ICG*`` removed for clock gating
     - keep them while the block uses ``3_scan_swap`` and
       ``SYNTH_CLOCK_GATING``; check the synthesized netlist for flops
       without a scan twin
   * - macro views and power
     - this block's SRAMs, typical only; 3 mW each in the locked limits,
       added by sign-off
     - the new block's macros, their views and its own ``macro_mw``

Kit facts that carry over unmeasured: the M8 and M9 resistances, the tap,
tie and fill lists, and the routing layers.

Speed grades
------------

- One file a grade, ``flow/grades/NAME.mk``, read for ``GRADE`` (default
  ``base``) by ``flow/grade.mk``: build folder, design description,
  constraint parameters, outline and stage margins. Synthesis, floorplan,
  stages and measurements are the same files for every grade.
- The clk_core period has one place a grade: ``constraints/grades/NAME.sdc``
  sets ``::clk_core_period``, read ahead of ``constraints/func.sdc`` and
  ``constraints/shift.sdc`` by sign-off (``[[mode]] sdc`` list), the router
  (``sdc_files``) and synthesis (sourced by ``tools/synth.tcl``); the SDCs
  default to the base's 1250 ps.
- sg1066 (0.9375 ns): ``make sg1066-synth``, ``sg1066-place``,
  ``sg1066-route_trial``, ``sg1066-route``, ``sg1066-path-groups``,
  ``sg1066-vt-area`` into ``build/sg1066/``, from ECO-1's patched sources,
  on the base's die (``FLOORPLAN_DIE_UM``) and pins (``FLOORPLAN_PINS_DEF``,
  the base's floorplan, built first). First trial: ``runs/sg1066-trial.rst``.

What the faster clock changed in the flow, sg1066 against the base, each
with the run that showed it:

- One constraints source: ``constraints/func.sdc`` and ``shift.sdc`` read
  ``::clk_core_period`` from the parameter file
  (``constraints/grades/sg1066.sdc``); what follows the period (scan ports'
  budget, half the period, 0.46875 ns; the ``rst_n`` and crossing bounds)
  is worked out from it; port budgets (outside delays) stay in ns
  (``runs/sg1066-trial.rst``).
- Grade file ``flow/grades/sg1066.mk``: build folder, sources, constraint
  parameters, given outline and pins (the base's floorplan), stage
  margins; everything else is shared (``runs/sg1066-trial.rst``).
- Synthesis: at 0.9375 ns the default effort grew the netlist by 104 um2
  over the same sources at 1250 ps, in other logic and x2 buffers, 27.8 um2
  over the 53% starting utilization. High effort
  (``GRADE_SYNTH_EFFORT = high``) gave 9,235.3 um2 (52.53%), the speed taken
  in Vt rather than structure; the area goal gave the default's netlist
  (``runs/sg1066-utilization.rst``).
- Stage margins derived again, by the base's method on R1 to R3:
  ``PLACE_SETUP_MARGIN`` 240 ps, ``CTS_SETUP_MARGIN`` 85 ps (base 75),
  ``CTS_HOLD_MARGIN`` 15 ps, ``GRT_`` 30 / 10 ps, ``ECO_`` 10 / 5 ps
  (setup / hold); derivation in ``flow/grades/sg1066.mk``'s comments
  (``runs/sg1066-r1.rst`` to ``runs/sg1066-r3.rst``).
- Closure: the binding paths are input ports into the input FIFO
  (``s_axis_pt_`` at 625 ps outside, hold buffers on them;
  ``runs/sg1066-r3.rst``). Congestion fell with the high-effort netlist:
  27 / 28 gcell edges over capacity at global route (before / after its
  repair) in R4 against 205 / 194 in R3 (``runs/sg1066-r4.rst``).
- ``make signoff``: layouts first, then whole runs at most two at once
  (base beside grade, ECO-1 after base); three whole runs at once were
  killed by the kernel's out-of-memory killer (``runs/sg1066-r3.rst``,
  whole sign-off).

A released die at another operating point
-----------------------------------------

Release 2.1 signs release 2.0's die off at 800 MHz as a level of its own
(``etamine_bgs_sg1066_800``, ``runs/sg1066-800.rst``). What a block that
reuses a released die needs:

- A grade file that builds nothing (``flow/grades/sg1066_800.mk``): it
  reads the other grade's netlist and databases in place
  (``SYNTH_DIR``, ``LAYOUT_DIR``), writes views, measurements and
  equivalence to its own folder (``VIEWS_DIR``, ``VIEWS_LOG_DIR``,
  ``VT_AREA_DIR``, ``GRADE_DIR``), and sets ``GRADE_FROZEN``, which stops
  synthesis, every layout stage and every content stamp with an error.
  The top Makefile calls its goals with make's ``-o`` on the final
  database, GDS and netlist, so that no newer input can remake them.
- A tie by sha256 of every file that sign-off and the project's checks
  read (``make sg1066_800-tie``), before and after each goal, seen to fail
  on an altered copy. A GDS can only be tied once its stream carries no
  write date (``flow/stages/6_gds.py``).
- Constraints at the new period from the one source: here no parameter
  file, so the SDCs' own 1250 ps and what follows it (scan ports' budget,
  ``rst_n`` and crossing bounds).
- The stage margins that built the layout, not new ones: the measurement
  of stage slack then shows that the margins hold at the new period.
- Timing views written again under the new constraints: the Liberty
  arcs do not carry the period (TT and FF came out equal to the grade's,
  SS but for clk_core's ``minimum_period``), the SDC does.
