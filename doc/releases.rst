Release notes
=============

Releases of Etamine-BGS, newest first. Each release has a run record of the
same title under ``runs/`` with its commands, commits, verdicts and
figures; a figure here names its run. Signed off, by the requirements: one
``make signoff`` run in which every level gives ``SIGNOFF PASS`` and the
project's own scripts pass.

Release 2.3
-----------

- New silicon at 1066.7 and 800 MHz takes route sg1066-r4 (release 2.0's
  die) with change order ECO-2 as a metal-only ECO, the way release 1.5
  carries it on release 1.2's layers: 8 spares, 20 changed nets, masks M1
  to M4 and V1 to V3 (``eco/README.rst``, "On the speed grade's die"; run
  record "ECO-2 on route sg1066-r4"). Levels ``etamine_bgs_sg1066_eco2``
  and ``etamine_bgs_sg1066_800_eco2``, with the locked limits of the speed
  grade and of its 800 MHz level.
- It replaces release 2.2's die (route sg1066-r6), whose placement
  wire capacitance missed at 26.2%; on release 2.3's die it is 8.9% / 24.8%.
  Route sg1066-r6's grade file and tie are kept in ``flow/grades/retired/``
  and run at commit ``930bea8``.
- Levels ``etamine_bgs_sg1066`` and ``etamine_bgs_sg1066_800`` sign route
  sg1066-r4 again from ECO-1's sources, byte for byte release 2.0's.
- Whole build: clean checkout of ``82bb8d5``, ``make signoff
  SIGNOFF_THREADS=7``: ``SIGNOFF PASS`` at every level (base 29; release 1.5, route sg1066-r4, its 800 MHz level and both release 2.3 levels 30 each); every project script passed but the base's placement wire capacitance p90 (26.3%), so make returned 2 (run record "Release 2.3"). Release 2.3's levels: placement wire capacitance 8.9% / 24.8%, stage excess -9.7 / +24.5 / +4.1 ps, setup +58.7 ps at 0.9375 ns and +351.9 ps at 1.25 ns, static IR 2.49% and 1.87%, gate-level latency cases at read 108 and B 107 stall 0.
- Silicon on release 1.2's layers keeps release 1.5.

Release 2.2
-----------

- Change order ECO-2: while the core is disabled, a commit waits until
  the clusterer's closing of the last advance is in the box FIFO, and
  ``STATUS.core_idle`` reads 0 until then, so an enabling commit no longer
  drops the closed boxes of the disabling column ("Etamine-BGS interface
  specification", "Configuration crossing"). Patch ``eco/eco2.patch`` on
  ECO-1's copies; three bench cases in the ``commit`` run that fail on
  ECO-1's RTL; run record "Release 2.2".
- Release 1.5, for silicon on release 1.2's layers: ECO-1 and ECO-2 as one
  metal-only ECO below M5 (56 spares, 113 changed nets, masks M1 to M4
  and V1 to V3); ECO-1's spares as in release 1.4.
- Release 2.2's die, for new silicon at 1066.7 and 800 MHz: the speed
  grade laid out again from the patched sources, route sg1066-r6 (the
  tree's margin 125 ps after route sg1066-r5 missed the tree's stage
  excess); it replaces release 2.0's die.
- Whole build: clean checkout of ``930bea8``, ``make signoff
  SIGNOFF_THREADS=7``: ``SIGNOFF PASS`` at every level (29, 30, 30, 30);
  make returned 2 on placement wire capacitance p90 alone (base 26.3%,
  release 2.2's die 26.2%). No part of release 2.2 is signed off by the
  requirements' definition; release 2.0's die, which met it (24.9%), lacks
  ECO-2.
- Also: the interface specification's write-channel tolerance (B 125
  cycles after AW), output attribution by stream position and its gaps
  corrected (run record "Document corrections"); the latency cases at the
  limits take B 107.

Release 2.1
-----------

- Release 2.0's die (route sg1066-r4), unchanged, signed off at
  clk_core 1.25 ns as the level ``etamine_bgs_sg1066_800`` for the 800 MHz
  parts' next full-mask tape-out; run record "Release 2.1" and, for the
  level's development runs, "Level etamine_bgs_sg1066_800: release 2.0's
  die at 800 MHz".
- Tied to release 2.0 by sha256 (``make sg1066_800-tie``): synthesized
  netlist, final DEF, routed netlist and GDS; the GDS stage writes no
  date, so that a GDS has one sha256.
- Whole build: clean checkout of ``9a6fef6``, empty ``build/``, ``make
  signoff SIGNOFF_THREADS=7``: base ``SIGNOFF PASS`` 29, ECO-1 ``SIGNOFF
  FAIL`` on ``rebuilt`` alone (its views were not written, a fault of
  ``9a6fef6`` fixed in ``da7af4c``), speed grade ``SIGNOFF PASS`` 30, 800
  MHz level ``SIGNOFF PASS`` 30. Final DEFs equal releases 1.2, 1.4 and
  2.0's.
- Release runs on that build from a checkout of ``c2a8962`` beside the
  lock, ECO-1's after its views were built by the fixed rules: see the run
  record.
- Views of the 800 MHz level in ``views/sg1066_800/`` (SDC and Liberty at
  1.25 ns); LEF and GDS are release 2.0's.
- Integration notes: the 800 MHz parts' next tape-out takes release 2.0's
  die; silicon on release 1.2's layers keeps release 1.4.
- Also: CI runs early sign-off on every level; the tools' names back under
  ``tools/`` with a check; the README cut to its summary, these notes and
  "Running the flow" beside it; Markdown tables checked.

Release 2.0
-----------

- The speed grade sg1066 (clk_core 0.9375 ns, 1066.7 MHz), layout route
  sg1066-r4; release runs at commit ``0d680d5``; run record "Release 2.0".
- Whole build: clean checkout of ``5606702``, empty ``build/``, ``make
  signoff SIGNOFF_THREADS=7`` (156.1 min): ``SIGNOFF PASS etamine_bgs: 29
  passed``, ``SIGNOFF PASS etamine_bgs_eco1: 30 passed``, ``SIGNOFF PASS
  etamine_bgs_sg1066: 30 passed``.
- Final DEFs of the whole build equal release 1.2's (``3042b6ac...``),
  release 1.4's (``c070b6fb...``) and R4's (``02d6945a...``).
- Release runs on that build from a checkout of ``0d680d5`` beside the
  lock: ``SIGNOFF PASS etamine_bgs: 30 passed``, ``SIGNOFF PASS
  etamine_bgs_eco1: 31 passed``, ``SIGNOFF PASS etamine_bgs_sg1066: 31
  passed``; lock, rebuilt and record in each, ``[frozen]`` in ECO-1's and
  the grade's.
- ``make signoff`` returned 2 on two project steps: the base's placement
  wire-capacitance measurement (26.3% against 25% at the 90th
  percentile), and the grade's gate-level memory-latency limit case,
  stopped at the 600 s time-out (a failure to the check).
- Rerun: ``0d680d5`` gives the gate-level latency runs 1,800 s; ``make
  sg1066-latency-gates`` on the same build from that checkout passed
  (x4_3 659.9 s, limit 615.2 s, stall 0).
- The grade's other project scripts passed in the whole build:
  measurements, drop-in (``DROPIN: PASS``), equivalence, scan check.
- Signed off: the speed grade, on two runs (the whole build and the
  latency rerun), not on one ``make signoff`` run; release 2.1's ``make
  signoff`` is to replace them. The base and ECO-1: not signed off
  (placement wire capacitance, ``signoff/pending``).
- Integration: release 2.0 for the 1066.7 MHz parts, release 1.4 for the
  800 MHz parts (Integration notes, "Release to integrate": timing views,
  power 96.82 against 73.33 mW, memory latency 101.2 / 120.9 ns against
  135 / 161.2 ns).

Speed grade sg1066 (1066.7 MHz)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Function: release 1.4's (the frozen RTL with ECO-1's patch).
- Synthesized and laid out from scratch at clk_core 0.9375 ns on the
  base's outline and pins: ``make sg1066-route``, ``build/sg1066/``, grade
  file ``flow/grades/sg1066.mk``.
- Layout: route sg1066-r4 (run record "Speed grade sg1066, closure run
  R4"), synthesis at high effort, which meets the starting utilization
  (run record "Speed grade sg1066, starting utilization").
- Figures: R4's whole run (``make sg1066-signoff-run``, flow of
  ``5606702``) and its measurements, unless the run column names another.

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
     - Run
     - State
   * - Whole sign-off
     - ``SIGNOFF PASS etamine_bgs_sg1066: 30 passed``
     - R4 whole run
     - met
   * - clk_core 0.9375 ns, setup SS
     - +58.78 ps, TNS 0
     - R4 whole run
     - met
   * - Hold SS / FF, both modes
     - +25.63 / +12.25 ps
     - R4 whole run
     - met
   * - Starting utilization
     - 52.53% (9,235.3 um2 of cells)
     - ``make sg1066-area-table``
     - met
   * - SLVT share
     - 16.35% of cells (11,046 of 67,571)
     - ``make sg1066-vt-area`` on R4's ``6_eco`` (spares and taps apart)
     - met
   * - Static IR per rail
     - 2.49% (limit 2.5%)
     - R4 whole run
     - met
   * - IR at the inner corner
     - VDD 0.96%, VSS 0.99%
     - R4 measurements
     - met
   * - Stage slack less margin
     - placement -9.7, tree +24.5, global route -0.1 ps
     - R4 measurements
     - met
   * - Wire capacitance, placement
     - 8.9% / 24.9%
     - R4 measurements
     - met
   * - Wire capacitance, global route
     - 7.4% / 21.6%
     - R4 measurements
     - met
   * - Drop-in (LEF abstract against the base's)
     - ``DROPIN: PASS``
     - ``make sg1066-dropin`` on R4 (run record "Drop-in check: speed grade
       sg1066 in the base's slot")
     - met
   * - ``[frozen]`` outline, pins, ports
     - 3 of 3
     - R4 whole run
     - met
   * - Memory latency at 4/3 and at the limit
     - no stall on RTL and on R4's routed netlist
     - ``make sg1066-latency``, ``make sg1066-latency-gates`` (run record
       "Speed grade sg1066: DRAM latency")
     - met
   * - Power on the workload
     - 96.82 mW (base 73.33 mW)
     - R4 whole run
     - -
   * - Cost against the base (final database)
     - +934 cells, +112.0 um2 (+1.0%), SLVT +10.4 points
     - ``make vt-area``, ``make sg1066-vt-area``
     - -

Release 1.4
-----------

- The release to integrate for the 800 MHz parts.
- Commit ``ca984f1`` (release runs); run record "Release 1.4".
- Whole build: clean checkout of ``9ab7219``, empty ``build/``, ``make
  signoff SIGNOFF_THREADS=8`` (98.6 min, beside the speed grade's layout
  and sign-off runs): ``SIGNOFF PASS etamine_bgs: 28 passed``, then
  ``SIGNOFF PASS etamine_bgs_eco1: 29 passed``; the base's final DEF equal
  to release 1.2's (``3042b6ac...``).
- Release runs on that build from a checkout of ``ca984f1`` beside the
  lock: ``SIGNOFF PASS etamine_bgs: 30 passed``, ``SIGNOFF PASS
  etamine_bgs_eco1: 31 passed``; lock, rebuilt and record in each,
  ``[frozen]`` in ECO-1's.
- ``make signoff`` returned 2: the base's placement wire capacitance
  misses (26.3% against 25% at the 90th percentile).
- ECO-1 below M5 (run record "ECO-1 below M5: routing runs E1 to E6"):
  each lost pin's branch cut at the lowest layer that frees the pin; all
  18 branches lie on M1 to M4 and go whole (no stub, 0 fF added).
- 13 tie nets parted by the cut joined again below M5.
- Every changed net's base wiring kept in place (FIXED in the router),
  branches on M2 to M4.
- 94 nets changed, every other net's wiring equal to release 1.2's; no
  cell added, removed, moved or resized.
- Mask layers that differ from release 1.2 (``eco_masks.txt``, checked
  against the allowed list): M1, V1, M2, V2, M3, V3, M4 (7 masks). V4 to
  V8, M5 to M9, the front-end layers, every cell and its place are equal.
- Checks seen to fail on bad input: the mask check on a copy with one M5
  shape moved; the splice check on a copy with a kept wire of a changed
  net moved; the cut on a branch that it would have to cut above the
  allowed layers (``make eco-wires-test``); the documents check on release
  1.3's unmended Figures table (``make docs-check-broken``).
- Views: ``make eco1-views``; LEF, Liberty and SDC committed in
  ``views/eco1/`` under their own ``[[rebuilt]]`` (Liberty refreshed; LEF
  and SDC as release 1.3's).

Release 1.3
-----------

- Superseded by release 1.4 for integration (13 masks).
- Commit ``5a0f075``; run record "Release 1.3".
- Whole build: clean checkout of ``574682f``, empty ``build/``, ``make
  signoff SIGNOFF_THREADS=8`` (65.8 min): ``SIGNOFF PASS etamine_bgs: 28
  passed``, then ``SIGNOFF PASS etamine_bgs_eco1: 29 passed``; the base's
  final DEF equal to release 1.2's.
- Release runs on that build from a checkout of ``5a0f075`` beside the
  lock: ``SIGNOFF PASS etamine_bgs: 30 passed``, ``SIGNOFF PASS
  etamine_bgs_eco1: 31 passed``; lock, rebuilt and record in each,
  ``[frozen]`` in ECO-1's.
- ECO-1 (document "ECO-1: commit_done interrupt and REVISION"): the frozen
  RTL, model and bench patched in the build (``eco/eco1.patch``).
- The change mapped onto 48 spare cells (46 gates, 2 flops) in islands by
  the host and beside ``u_regs``; the ties of each used spare cut.
- 94 nets rerouted, every other net's wiring equal to release 1.2's; no
  cell added, removed, moved or resized (sign-off ``[frozen]``).
- Mask layers that differ from release 1.2 (``eco_masks.txt``, from the two
  GDS files): M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7 (13
  masks). Front-end layers, M8, V8 and M9 are equal; every cell and its
  place is equal.
- ``make signoff`` builds and signs off the base, then the ECO.
- Views: ``make eco1-views`` into ``build/eco1/layout/views``; LEF, Liberty
  and SDC committed in ``views/eco1/`` under their own ``[[rebuilt]]``.

Release 1.2
-----------

- Commit ``97fdb3f``; run record "Release 1.2".
- Whole build: clean checkout of ``a5bb45b`` (differs only in
  ``runs/signoff.csv``), empty ``build/``, ``make signoff
  SIGNOFF_THREADS=8`` (42.1 min): ``SIGNOFF PASS etamine_bgs: 28 passed``.
- Release run on that layout from a checkout of ``97fdb3f`` beside the
  lock: ``SIGNOFF PASS etamine_bgs: 30 passed`` (19.9 min), the lock
  compared.
- ``make signoff`` returned 2: placement wire capacitance 9.1% / 26.3%
  against 10% / 25%.
- New since 1.1: 59 spare islands in the base layers (stage ``3_spares``;
  implementation plan, "Spare cells"): 1,180 cells, 146 um2, 1.57% of the
  synthesized cell area.
- Spare flops on their domain's tree and chain; a spare check at the final
  stage; equivalence with the spares dropped by list.
- ``CTS_SETUP_MARGIN`` 75 ps.
- The layout is route R10's, byte for byte.

.. figure:: ../runs/route-r10-routed.png

   Release 1.2's base, route R10: final DEF sha256 ``3042b6ac...``, cells
   and signal wires, supplies left out (``flow/reports/route_image.tcl``,
   resolution 0.5).

Release 1.1
-----------

- Commit ``e744c72``; run record "Release 1.1"; layout of route R8.
- Whole run 30.2 min: ``SIGNOFF PASS etamine_bgs: 28 passed``; release
  run: ``SIGNOFF PASS etamine_bgs: 30 passed``.
- Not signed off: placement wire capacitance 9.5% / 26.5%.

Release 1.0
-----------

- Commit ``beff90f``; run record "Release 1.0"; layout of route R7a.
- ``make signoff`` from a clean checkout (66 min): ``SIGNOFF PASS
  etamine_bgs: 27 passed``; release run (36 min): ``SIGNOFF PASS
  etamine_bgs: 29 passed``, the lock compared.
- Not signed off: placement wire capacitance 9.1% / 26.6%. ``make
  signoff``'s recipe exited 1 on that measurement and make returned 2.
- Still buildable: ``make route`` at ``fcbdba9`` (the stages of
  ``beff90f``) from an empty build made the same final DEF (route R7a in
  run record "Routes R8 and R8b: the scan-enable tree's placement
  estimate").

Size
----

======  ======  =========  ==========  ============================================
N_COMP  Cells   Registers  Area (um2)  Run
======  ======  =========  ==========  ============================================
2       57,912  15,872     13,099      ``make size-table`` at ``12e39b4`` (RTL
                                       ``349e8e0``)
3       61,206  16,433     13,533      same run
4       61,791  16,669     13,664      same run
======  ======  =========  ==========  ============================================

- Cells and area count the 11 SRAM macros (3,812 um2).
- Registers: flip-flops and scan flops of the synthesized netlist.
- The first sizing of the implementation plan ("Sizing") was made on an
  earlier RTL.

=========================  ======================  ==========  ============  =====================
Spares (counted apart)     Cells                   Area (um2)  Share of the  Run
                                                               synthesized
                                                               9,287 um2
=========================  ======================  ==========  ============  =====================
59 islands, 20 cells each  1,180 (118 scan flops)  146.24      1.57%         release 1.2
used by ECO-1              48 (46 gates, 2 flops)  4.55        0.05%         releases 1.3 and 1.4
=========================  ======================  ==========  ============  =====================

- N_COMP = 2 is the top's default.
- From its netlist (9,287 um2 of cells and 3,812 um2 of macros, floorplan
  of release 1.2): a die of 217.3 x 144.7 um, a notch of 86.8 x 58.3 um at
  the north-east corner, an L-shaped core of 24,838 um2.
- Utilization: 52.7% at the floorplan, 59.4% after placement with scan
  flops, repair buffers and spares (release 1.2's placement report).
- The speed grade sg1066 at placement: 1,160 spares apart (release 2.0's
  whole build, placement report), 59.9% of the L's core.

Figures in detail
-----------------

- Wire capacitance is judged over the nets whose driver and loads are the
  same in the stage's database and the final one (implementation plan);
  over every matched net placement reads 9.1% / 26.6% (release 1.2).
- Power on the workload (release 1.2's whole run): 73.3 mW, of which
  33.0 mW is the locked limits' 3 mW a macro, added to each of the 11 SRAM
  macros by sign-off.
- The rest is Liberty power of the placed instances, 29.5 mW of it the
  macros' own typical views. Figures through the SRAM macros rest on their
  typical-only views and are estimates.
- The speed grade's power: 96.82 mW, 44.0 mW of it the locked 4.0 mW a
  macro (R4's whole run).
- Earlier layouts and releases: run records "Runs", "Release 1.1",
  "Release 1.0".

Closed
------

- Specification (with ECO-1's registers beside the base's), implementation
  plan, design review: every finding of the reviews is shown by a run, an
  assertion or a flow result.
- RTL of every unit at full size, N_COMP = 2. RTL freeze: the RTL is frozen
  at commit ``349e8e0``, the last change to ``rtl/``. ECO-1 changes it only
  as a patch applied in the build (``eco/``).
- Bench: 12 runs pass in Verilator and in the four-state simulator; gate
  level passes on the synthesized and routed netlists; coverage 99.8% /
  99.5%; every mutant of the draw caught. The patched bench tests ECO-1 in
  the same 12 runs.
- Equivalence, by the equivalence checker: RTL to synthesized to placed
  (CI) and to routed (``make signoff``), spares dropped by list; patched RTL
  to the ECO's routed netlist through the delta-patched synthesized
  netlist.
- Sign-off's ``equiv`` proves the routed netlist against the synthesized
  one. Sign-off's ``rtl`` check is not a full proof: 148 of 49,171 compare
  points rest on 20,000 random cycles (release 1.2; ECO-1: 149 of 49,177;
  sg1066: 151 of 49,180).
- Spare islands in the base layers: 59 islands by query after global
  placement, spare flops on their domain's tree and chain, a final-stage
  spare check (fails on a copy with one spare removed), reach 18.8 um
  (gates), 18.5 um (clk_core flops), 46.9 um (hclk flops).
- Metal-only ECO-1 below M5 (release 1.4): 48 spares, 94 nets changed,
  ``[frozen]`` with no cell added, removed, moved or resized; masks M1 to
  M4 and V1 to V3 only.
- The splice check fails on a copy with one other net moved and on one
  with a kept wire of a changed net moved; the mask check on a copy with
  one cell moved and on one with an M5 shape moved.
- Documents: every tracked ``.rst`` parses with docutils without a warning
  (``make docs-check``); every tracked ``.md`` table has as many cells in
  each row as in its header (``make md-check``); both in CI.
- The four-state reset check, the scan shift check through all 8 chains
  (base, ECO and speed grade netlists) and the floorplan check pass.
- Routed to GDS with clock trees, post-tree repair, global and detailed
  route, a scripted ECO on the routed database's own extraction, and fill,
  both modes, every corner.
- Outline: the locked goal ``die_area_um2`` (at most 31,750 um2) is met,
  31,447 um2.
- Hand-off views (``make views``, ``make eco1-views``, ``make
  sg1066-views``; Integration notes): GDS, LEF abstract cut to the L,
  Liberty at SS, TT and FF, netlists, SPEF and both modes' SDC, each read
  back by the tool that consumes it.
- LEF, Liberty and SDC are committed in ``views/`` (release 1.2),
  ``views/eco1/`` (release 1.4) and ``views/sg1066/`` (release 2.0), each
  proven equal to the build by sign-off's ``rebuilt`` check.
- Flow template for the SoC's other blocks: kit changes, cell lists, RC
  table, margins, the spare stage, the metal-only ECO, what a new block
  measures again.
- Stage slack correlation and global-route wire capacitance meet their
  targets.
- Speed grade sg1066 (clk_core 0.9375 ns) on the base's outline and pins:
  one constraints source (period parameter file), grade file
  ``flow/grades/sg1066.mk``, its own build folder.
- Its starting utilization met by synthesis at high effort (area table by
  unit and class, ``make sg1066-area-table``).
- R4 closes every target, placement wire capacitance included (8.9% /
  24.9%); views in ``views/sg1066/`` under its ``[[rebuilt]]``.
- Drop-in shown by ``[frozen]`` and the LEF abstract comparison (``make
  sg1066-dropin``, seen to fail on six altered copies in ``make
  dropin-test``).
- Memory-latency cases at 4/3 and at the limit on RTL and on R4's routed
  netlist; review rows SG-1 to SG-7.
- CI runs in four groups side by side: 12.7 min alone on an idle machine
  (clean clone of ``48306e2``), against 29.5 min one step after another
  (run record "CI time, step by step").

Open in detail
--------------

Placement wire capacitance
~~~~~~~~~~~~~~~~~~~~~~~~~~

- 9.1% / 26.3% against 10% / 25% (release 1.2's base, kept by releases
  1.3 to 1.5): the 90th percentile misses; the one row of
  ``signoff/pending``. Release 2.3's die meets it (8.9% / 24.8%), as release
  2.0's did (24.9%); release 2.2's die missed it (26.2%).
- Five attempts: the kit's values (14.3% / 34.7%, R2); the kit's
  extraction rules as the estimate (9.0% / 26.2%, rc1 databases); a
  per-layer fit (15.8% / 29.9%, rc2; 14.1% / 29.2%, R6).
- The extraction-rules forecast in placement's own session with the
  splits after placement cut (9.1% / 26.6%, R7a; run record "Routes R7a
  and R7b: placement forecast, fewer splits after placement").
- The scan-enable tree's leaf nets on the router's layers (9.5% / 26.5%,
  R8; run record "Routes R8 and R8b: the scan-enable tree's placement
  estimate").
- What limits it: the forecast's bias where wiring is sparse, over every
  class of net (on R8's netlist the other nets alone read 26.0% at the
  90th percentile, +15.7% signed under 3 um/um2 of other nets' wire and
  +3.1% at 8 to 9).
- A study of the router's extraction widenings on release 1.2's databases
  (run W1, run record "Widenings study") found that they change only the
  router's own extraction, not the placement forecast, so they cannot
  remove its excess; nothing was fitted.

Other open items
~~~~~~~~~~~~~~~~

- Scan ports carry a func budget of half the period in every sign-off
  configuration (0.625 ns; the speed grade 0.46875 ns): the specification
  budgets them in shift only, and sign-off wants every port constrained in
  every mode.
- DRC is read on 66 of the die's 330 windows in every sign-off run, the
  release runs too; other windows only where a ``--seed`` draw reads them
  (run record "DRC windows read on the release layouts", release 1.1's
  layout; no extra draw on a later layout).
- The ECO's stubs (pieces of a cut branch above M4) have their capacitance
  measured and their antenna report read by the flow, but ECO-1 has none,
  and the kit's LEFs hold no antenna rule, so the router's antenna check
  gives no ratio on this kit. The stub path is exercised only by ``make
  eco-wires-test`` on small nets.
- The speed grade's static IR drop is 2.49% against the 2.5% limit (route
  sg1066-r4 and release 2.3's die, 4.0 mW a macro from the locked limits):
  0.01 point of room.
- Release 2.3's die meets placement wire capacitance at the 90th
  percentile by 0.2 point (24.8%; route sg1066-r4 alone 24.9%); R3's layout
  missed it at 25.6% and release 2.2's at 26.2%, so the margin rests on
  this layout.
- After ``hresetn`` alone the base runs no automatic commit, so ECO-1's
  bench shows commit_done after the automatic commit that follows
  ``rst_n`` and the power-on reset, not after ``hresetn`` alone (interface
  specification, "Reset protocol").
