Release 2.1
===========

Release 2.0's die (route sg1066-r4) signed off at 800 MHz as the level
``etamine_bgs_sg1066_800``, for the 800 MHz parts' next full-mask
tape-out; the base, ECO-1 and the speed grade rebuilt and signed off in the
same build, unchanged. Run record of the level's development runs:
``runs/sg1066-800.rst``.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - command
     - time
   * - whole build and sign-off: base, ECO-1, speed grade, 800 MHz level
     - ``git clone`` at ``9a6fef6`` into a folder beside the lock;
       ``build`` a link to an empty folder; HOME unset; ``make signoff
       SIGNOFF_THREADS=7`` (2026-12-23 05:26 to 09:33; make returned 2)
     - 247.1 min
   * - ECO-1's views again
     - the view rules of ``da7af4c`` on that build's ECO-1 folder
       (``make -f flow/route.mk ROUTE_INNER=1 LAYOUT_INNER=1
       LAYOUT_DIR=build/eco1/layout views``, with ``-o`` on its final
       database, GDS and the platform copy), from a checkout of
       ``da7af4c``
     - 189 s (08:35 to 08:38)
   * - release runs
     - ``signoff run signoff/NAME.toml --release --out
       build/release/NAME -j 7`` on that build, from a checkout of
       ``c2a8962`` beside the lock, two at a time
     - base 46.5 min (08:28 to 09:15), ECO-1 44.3 min (09:15 to 09:59),
       grade 41.9 min (08:24 to 09:06), 800 MHz level 44.2 min (09:06 to
       09:50)

- Layouts first (base, ECO-1 on the base, the grade from its own
  synthesis on the base's floorplan pins), each with its views,
  read-back, equivalence and scan check; then the 800 MHz level's tie,
  its broken copy, views, equivalence and scan check; then the four whole
  runs and the project's scripts as steps of a make -j2 (06:55 on), at
  most two whole runs at once.
- Final DEFs (sha256): base ``3042b6ac...`` (release 1.2's), ECO-1
  ``c070b6fb...`` (release 1.4's), speed grade ``02d6945a...`` (R4's,
  release 2.0's); the grade's synthesized netlist ``cf4a0314...`` and GDS
  ``f1c7f608...`` (release 2.0's with the header dates zeroed). The tie
  passed before and after the level's whole run.
- ``runs/signoff.csv`` after the build's four ``--record`` runs equals the
  file committed at ``c2a8962``: every figure the same, the 800 MHz
  level's rows included (first written by its development run).
- ``9a6fef6``, ``c2a8962`` and ``da7af4c`` differ in documents, CI
  targets (``early-sg1066`` reads the grade's design description), ``make
  help``, and the views-folder fix below.

Steps
-----

Layouts and prepare steps, 05:26 to 06:55, beside CI runs and the level's
development run: every one passed.

- Base: final spare check 0 faults; equivalence RTL to synthesized exit 0
  (48 s), synthesized to routed exit 0 (101 s); scan shift 37 passed, and
  each broken copy failed.
- ECO-1: spare check 0 faults (48 used); equivalence chain exit 0 (40 s,
  69 s); scan shift 37 passed; splice check seen to fail.
- Grade: drop-in ``MACRO``, pins, shapes, obstructions and straps PASS;
  equivalence exit 0 (32 s, 76 s); scan shift 37 passed.
- 800 MHz level: tie OK on all four files; ``sg1066_800-tie-broken`` FAILED
  on the DEF line alone, as it must; views read back (Liberty within 0.18,
  0.34 and 0.50 ps); equivalence exit 0 (36 s, 75 s); scan shift 37
  passed.

Whole runs and the project's scripts, steps of the make -j2:

====================  =========  =====  ======  ===================================================
step                  started    s      exit    what
====================  =========  =====  ======  ===================================================
base                  06:55:53   2,765  2       ``SIGNOFF PASS`` 29; measurements: placement
                                                wire capacitance p90 26.3%, fails (listed)
sg1066                06:55:53   2,696  0       ``SIGNOFF PASS`` 30
sg1066_800            07:41:31   2,552  0       ``SIGNOFF PASS`` 30; tie before and after
eco1                  07:41:58   2,799  2       ``SIGNOFF FAIL``: ``rebuilt`` alone
sg1066_800-measure    08:24:03   138    0       every measurement met
sg1066-after          08:28:37   2,047  0       measurements met; latency x4_3 560.4 s, limit
                                                533.9 s, stall 0
sg1066_800-latency    09:02:44   1,821  0       base 502.0 s, limit 467.5 s, stall 0
====================  =========  =====  ======  ===================================================

Verdicts
--------

Whole build::

    SIGNOFF PASS etamine_bgs: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF FAIL etamine_bgs_eco1 (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record
    SIGNOFF PASS etamine_bgs_sg1066: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS etamine_bgs_sg1066_800: 30 passed; not applicable: antenna, levels, faults, record

Release runs::

    base:     PASS lock (3 of 3), rebuilt (6 of 6), goals (3 of 3), record (18 of 18)
              SIGNOFF PASS etamine_bgs: 30 passed; not applicable: frozen, antenna, levels, faults
    ECO-1:    PASS lock (3 of 3), rebuilt (6 of 6), frozen (5 of 5), goals (8 of 8), record (18 of 18)
              SIGNOFF PASS etamine_bgs_eco1: 31 passed; not applicable: antenna, levels, faults
    sg1066:   PASS lock (3 of 3), rebuilt (6 of 6), frozen (3 of 3), goals (3 of 3), record (18 of 18)
              SIGNOFF PASS etamine_bgs_sg1066: 31 passed; not applicable: antenna, levels, faults
    800 MHz:  PASS lock (3 of 3), rebuilt (6 of 6), frozen (3 of 3), goals (3 of 3), record (18 of 18)
              SIGNOFF PASS etamine_bgs_sg1066_800: 31 passed; not applicable: antenna, levels, faults

- ECO-1's views built again by the fixed rules equal ``views/eco1/`` byte
  for byte (all six files).

ECO-1's failure
---------------

- ``rebuilt.built: there is no file build/eco1/layout/views/etamine_bgs.lef``:
  ECO-1's views were never written. ``9a6fef6`` let a grade give its own
  views folder by ``VIEWS_DIR ?=`` in ``flow/route.mk``, exported to the
  view stages. ECO-1's views are made by a make of ECO-1's folder started
  from a make that had read the base's, so it inherited the base's
  ``VIEWS_DIR``, found the base's views up to date and did nothing
  (``make[4]: Nothing to be done for 'views'``). The base's views were not
  touched: the base's ``rebuilt`` passed, 6 of 6.
- Every other check of ECO-1's whole run passed (29), and its figures
  equal release 1.4's in ``runs/signoff.csv``.
- Fix (``da7af4c``): the folders are set in ``flow/route.mk`` and
  ``flow/measure/measure.mk`` from the grade's ``GRADE_VIEWS_DIR``,
  ``GRADE_VIEWS_LOG_DIR`` and ``GRADE_VT_AREA_DIR``, never from the
  environment; checked with ``VIEWS_DIR=/bogus`` in the environment, which
  ECO-1's folder now ignores. ECO-1's views were then built on the same
  build by the fixed rules (table above), and ECO-1's release run, a whole
  run with the release bars, judged them.
- So release 2.1's ``make signoff`` did not give ``SIGNOFF PASS`` at every
  level: ECO-1 passed in its release run on the same build, not in the
  one ``make signoff`` run.

Figures
-------

=========================  =====================  =====================  =====================  =====================
figure                     800 MHz level          speed grade sg1066     ECO-1 (release 1.4)    base (release 1.2)
=========================  =====================  =====================  =====================  =====================
clk_core                   1.25 ns                0.9375 ns              1.25 ns                1.25 ns
setup slack, SS            +351.92 ps             +58.78 ps              +242.27 ps             +242.27 ps
hold slack, FF             +12.25 ps              +12.25 ps              +12.49 ps              +12.49 ps
static IR drop             1.87%                  2.49%                  1.70%                  1.70%
power (workload)           73.46 mW               96.82 mW               73.33 mW               73.33 mW
cell area (sign-off)       11,531.7 um2           11,531.7 um2           11,422.1 um2           11,422.1 um2
synthesized cells          56,642                 56,642                 57,949                 57,901
placement wirecap p90      24.9%                  24.9%                  base's                 26.3% (missed)
stage excess, worst        +24.5 ps               +24.5 ps               base's                 +35.5 ps
IR at the inner corner     0.73% / 0.74%          0.96% / 0.99%          base's                 0.73% / 0.75%
DRC violations             0 (66 windows)         0                      0                      0
lines, branches            99.8%, 99.5%           99.8%, 99.5%           99.8%, 99.5%           99.8%, 99.5%
=========================  =====================  =====================  =====================  =====================

- Each figure of ``runs/signoff.csv`` equals release 2.0's for the base,
  ECO-1 and the grade, and the level's development run for the level.

What failed or went unchecked
-----------------------------

- Failed in the whole build: the base's placement wire-capacitance 90th
  percentile, 26.3% against 25% (``signoff/pending``), so the base and
  ECO-1 are not signed off by the requirements' definition; ECO-1's
  ``rebuilt`` (above). ``make signoff`` returned 2 on these two steps.
- Signed off by one ``make signoff`` run: the speed grade (every step of
  its level, the gate-level latency cases included) and the 800 MHz level
  (tie, views, equivalence, scan check, whole run, measurements, latency
  cases).
- drc read 66 of the die's 330 windows in each run.
- lvs: the SRAM macros are black boxes; the kit has no LVS deck.
- antenna: sign-off has no antenna check on this kit.
- slack, power, ir: paths and power through the SRAM macros rest on their
  typical-only views and are estimates.
- rtl: not a full proof; 151 of 49,180 compare points of the grade and the
  800 MHz level rest on 20,000 random cycles.
- The build shared the machine with CI runs and the level's development
  run until 06:41, so its layout times are not an idle machine's.
