Running the flow
================

Every command of the repository's make, from a checkout. ``build/`` may be
a link to a folder elsewhere; every result is rebuilt from the committed
files.

Tools
-----

- The sign-off command ``signoff``: the project's sign-off; only
  ``SIGNOFF PASS`` is signed off.
- Synthesis, the router, the simulator and the equivalence checker: named,
  with their versions and the step each runs, in "Tools" (``tools/``).
- OpenROAD-flow-scripts with its asap7 platform, OpenROAD, KLayout,
  Verilator, Python 3 with pytest and docutils.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make test``
     - what CI runs (``.ci/run``), in four groups side by side (layout,
       function, ECO-1 function, checks; run record "CI time, step by
       step"): model tests, unit tests, bench with coverage and mutants,
       synthesis, layout to placement with the spare islands, floorplan
       check, spare check (and its broken copy), early sign-off on the
       placed design, equivalence, reset and scan checks, ECO-1's patched
       model tests and its bench, coverage and mutants, the ECO cut's
       tests, the documents, Markdown table and tool-name checks, the
       drop-in check's test, both grades' memory-latency cases on RTL, early
       sign-off of the grade, the 800 MHz level and ECO-1
   * - ``make unit``
     - unit tests of the datapath, control, clusterer and mixture units
       (1.5 min)
   * - ``make synth``
     - synthesis into ``build/synth``
   * - ``make place``
     - floorplan, grid, scan swap, global placement, spare islands, scan
       stitch, placement into ``build/layout``
   * - ``make route``
     - clock trees, routing, ECO, fill, final database, GDS and the final
       spare check into ``build/layout``
   * - ``make spare-check``, ``make spare-check-broken``
     - spare check of a stage's database (``SPARE_STAGE=``, default
       ``3_place``) against the spare list; the second must see it fail on
       a copy with one spare removed
   * - ``make eq-place``, ``make eq-route``
     - the equivalence checker: synthesized against placed or routed
       netlist, spares dropped by list
   * - ``make eco1-sources``, ``eco1-function``, ``eco1-model``, ``eco2-model``
     - the sources patched by ECO-1 and ECO-2 in ``build/eco1``, their
       sign-off function group, the model tests of each change order
   * - ``make eco1-layout``, ``eco1-views``
     - ECO-1 and ECO-2 on ``build/layout``'s final database into
       ``build/eco1/layout`` (one metal-only ECO, release 1.5), and its
       hand-off views
   * - ``make eq-eco1``, ``eco1-splice-broken``, ``eco1-masks-broken``
     - that ECO's equivalence chain; the splice and mask checks seen to
       fail on broken copies
   * - ``make eco-wires-test``
     - the ECO's cut on small nets (upper stubs kept, a low branch cut
       whole, a cut above M4 seen to fail)
   * - ``make docs-check``, ``docs-check-broken``
     - every tracked ``.rst`` parsed by docutils, failing on any warning;
       the check seen to fail on a broken table
   * - ``make md-check``, ``md-check-broken``
     - every tracked ``.md`` table: header, delimiter and each row with the
       same number of cells; the check seen to fail on broken tables
   * - ``make size-table``
     - synthesis at N_COMP 2, 3 and 4 and the size table's figures
   * - ``make eco1-views-refresh``
     - copies ECO-1's six small built views into ``views/eco1/`` for
       committing
   * - ``make slack``
     - sign-off's timing and electrical checks on the routed block
   * - ``make views``
     - hand-off views of the routed block into ``build/layout/views``
   * - ``make views-refresh``
     - copies the six small built views into ``views/`` for committing
       (``LAYOUT_DIR=`` for another layout folder)
   * - ``make measure``
     - the project's own measurements on the routed block: clocks, wire
       capacitance, stage slack, IR map (exits 1 while placement wire
       capacitance misses)
   * - ``make measure-scan-enable``
     - the scan-enable study's tables (run record "Routes R8 and R8b: the
       scan-enable tree's placement estimate"), after ``make measure``
   * - ``make signoff``
     - one command for every result: the base's routed block, placement
       reports, hand-off views with their read-back, ECO-1's layout, views
       and checks, the speed grade's layout, views and checks, the 800 MHz
       level's tie, views, equivalence and scan check, the speed grade's
       ECO-2 with its views and checks, its 800 MHz level's tie, views,
       equivalence and scan check; then the six whole sign-off runs and
       the project's own scripts as steps of a make -j2, at most two whole
       runs at once (the grade's beside the base's, ECO-1's after the
       base's, the 800 MHz level's after the grade's, the grade's ECO after
       ECO-1's, its 800 MHz level after the grade's 800 MHz level), each
       step's log and exit status in ``build/signoff-logs``
       (``SIGNOFF_THREADS`` for sign-off's own runs); make returns 2 when a
       check or a measurement fails
   * - ``make sg1066-synth``, ``sg1066-place``, ``sg1066-route``,
       ``sg1066-views``
     - the speed grade's synthesis, layout and views into ``build/sg1066/``
       (grade file ``flow/grades/sg1066.mk``)
   * - ``make sg1066-signoff``
     - the speed grade's layout, views, drop-in check, equivalence, scan
       check, whole sign-off run, measurements and gate-level latency cases
       (``sg1066-prepare``, then ``sg1066-signoff-run``)
   * - ``make sg1066-dropin``, ``dropin-test``
     - the grade's LEF abstract against the base's; the check seen to fail
       on altered copies
   * - ``make sg1066-area-table``
     - both grades' synthesized netlists by unit and class
   * - ``make sg1066-views-refresh``
     - copies the grade's six small built views into ``views/sg1066/`` for
       committing
   * - ``make sg1066_800-signoff``, ``sg1066_800_eco2-signoff``
     - the levels ``etamine_bgs_sg1066_800`` (route sg1066-r4) and
       ``etamine_bgs_sg1066_800_eco2`` (ECO-2 on it) signed off at clk_core
       1.25 ns against the 800 MHz limits (``LEVEL-prepare``: tie, its
       broken copy, views, equivalence, scan check; then
       ``LEVEL-signoff-run``: whole run, measurements, gate-level latency
       cases)
   * - ``make LEVEL-tie``, ``LEVEL-tie-broken``
     - an 800 MHz level's files against their recorded sha256
       (``flow/grades/LEVEL.sha256``: the grade's synthesized netlist, and
       the final DEF, routed netlist and GDS of the die, with the ECO's
       netlist for ``sg1066_800_eco2``); the check seen to fail on a DEF
       copy with one cell moved
   * - ``make LEVEL-tie-record``
     - writes ``flow/grades/LEVEL.sha256`` from a build of the die
   * - ``make LEVEL-views``, ``LEVEL-views-refresh``
     - an 800 MHz level's SDC and Liberty at 1.25 ns from the die's routed
       database into ``build/LEVEL/views``, read back; the copies into
       ``views/LEVEL/`` for committing
   * - ``make LEVEL-measure``
     - the project's measurements at 1.25 ns on the die's databases
       against the level's own sign-off run, threshold flavours, starting
       utilization, into ``build/LEVEL/measure``
   * - ``make sg1066_eco2-layout``, ``sg1066_eco2-views``,
       ``sg1066_eco2-splice-broken``, ``sg1066_eco2-masks-broken``
     - ECO-2 as a metal-only ECO on the grade's routed database into
       ``build/sg1066_eco2/layout`` (grade file
       ``flow/grades/sg1066_eco2.mk``), its views, and its splice and mask
       checks seen to fail
   * - ``make sg1066_eco2-signoff``
     - the level ``etamine_bgs_sg1066_eco2``: the ECO, views, splice check,
       drop-in, equivalence (``eq-eco`` under its grade), scan check, whole
       run, measurements on R4's stages and the ECO's final database,
       gate-level latency cases
   * - ``make LEVEL-latency``, ``LEVEL-latency-gates`` for ``sg1066``,
       ``sg1066_800``, ``sg1066_eco2``, ``sg1066_800_eco2``
     - the locked bench at the level's period and DRAM latencies (4/3 at
       1066.7 MHz, the bench's own at 800 MHz) and at the limits, on the
       level's sources (cases past the limits must stall) and on its
       routed netlist
   * - ``make early-sg1066``, ``early-sg1066_800``, ``early-eco1``,
       ``early-sg1066_eco2``, ``early-sg1066_800_eco2``
     - early sign-off of each level on the synthesized netlist of its base:
       the grade's for the grade's levels, the base's for ECO-1 (in CI)
   * - ``make tools-check``, ``tools-check-broken``
     - each tool on ``PATH``, and no tracked file outside ``tools/`` naming
       one; the names check seen to fail on a planted file
   * - ``make vectors``
     - regenerates ``tests/cases`` from the reference model
