Release 2.2
===========

Change order ECO-2 (a commit while the core is disabled waits for the
clusterer's closing; ``eco/README.rst``, "ECO-2") at every level that the
SoC takes: release 1.5, ECO-1 and ECO-2 as one metal-only ECO on release
1.2's base layers, for silicon already built; release 2.2's die, the speed
grade laid out again from the patched sources (route sg1066-r6), at 1066.7
MHz and at 800 MHz. The frozen base (release 1.2) is rebuilt unchanged.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - command
     - result
   * - first whole build
     - ``git clone`` at ``1ca5c13`` into a folder beside the lock; ``build``
       a link to an empty folder; HOME unset; ``make signoff
       SIGNOFF_THREADS=7`` (2026-12-23 22:49 to 00:33, stopped during the
       800 MHz level's gate-level latency cases)
     - base ``SIGNOFF PASS`` 29 (placement wire capacitance 26.3%); ECO-1
       and ECO-2 ``SIGNOFF PASS`` 30; grade (route sg1066-r5) ``SIGNOFF
       PASS`` 30 and 800 MHz level ``SIGNOFF PASS`` 30, but both levels'
       measurements missed the tree's stage excess (+73.2 ps) and placement
       wire capacitance p90 (25.5%): run record "Speed grade sg1066, run
       R5"
   * - route sg1066-r6
     - the tree's margin 125 ps (``930bea8``), development build: run
       record "Speed grade sg1066, run R6"
     - stage excess met, placement wire capacitance p90 26.2%
   * - whole build of the release
     - ``git clone`` at ``930bea8`` beside the lock, ``build`` a link to an
       empty folder, HOME unset, ``make signoff SIGNOFF_THREADS=7``
       (2026-12-24 00:47 to 02:39; make returned 2)
     - below

- Layouts first: base, ECO-1 and ECO-2 on the base, the grade from its own
  synthesis on the base's floorplan pins, each with views, read-back,
  equivalence and scan check; then the 800 MHz level's tie, its broken
  copy, views, equivalence and scan check (00:47 to 01:27); then the four
  whole runs and the project's scripts as steps of a make -j2, at most two
  whole runs at once.
- Final DEFs (sha256): base ``3042b6ac...`` (release 1.2's), ECO-1 and
  ECO-2 ``7a6b607d...``, grade ``11f888b1...`` (R6 of the development
  build); the tie passed before and after the 800 MHz level's whole run.
- ``runs/signoff.csv``: the four ``--record`` runs of this build.

Steps
-----

Whole runs and the project's scripts, steps of the make -j2:

====================  =========  =====  ======  ===================================================
step                  started    s      exit    what
====================  =========  =====  ======  ===================================================
base                  01:27:08   1,379  2       ``SIGNOFF PASS`` 29; measurements: placement
                                                wire capacitance p90 26.3%, fails (listed)
sg1066                01:27:08   1,382  0       ``SIGNOFF PASS`` 30
eco1                  01:50:07   1,245  0       ``SIGNOFF PASS`` 30 (ECO-1 and ECO-2)
sg1066_800            01:50:10   1,224  0       ``SIGNOFF PASS`` 30; tie before and after
sg1066_800-measure    02:10:34   52     2       placement wire capacitance p90 26.2%, fails
                                                (listed); every other measurement met
sg1066-after          02:11:06   899    2       the same miss; gate-level latency x4_3 261.9 s,
                                                limit (read 108, B 107) 272.2 s, stall 0
sg1066_800-latency    02:26:05   811    0       gate-level latency base 243.8 s, limit 215.6 s,
                                                stall 0
====================  =========  =====  ======  ===================================================

- Layouts and prepare steps, 00:47 to 01:27: every one passed (spare
  checks 0 faults, ECO-1 and ECO-2 splice check seen to fail on its broken
  copy, equivalence exit 0 for every chain, scan shift 37 passed on each
  routed netlist, drop-in ``PASS``, the tie's broken copy failed on the DEF
  line alone).

Verdicts
--------

Whole build::

    SIGNOFF PASS etamine_bgs: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS etamine_bgs_eco1: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS etamine_bgs_sg1066: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS etamine_bgs_sg1066_800: 30 passed; not applicable: antenna, levels, faults, record

Worst paths
-----------

======================  ===========  =============================================================
level, check            slack        path
======================  ===========  =============================================================
sg1066, setup func SS   +66.3 ps     ``u_clus.u_slot.fetched_record[88]`` to ``u_clus.u_clus_ram[1]``
sg1066, hold func FF    +12.63 ps    ``u_geom.x_e7[9]`` to ``u_geom.x_e8[2]/SI``
800 MHz, setup func SS  +373.5 ps    the same die at 1.25 ns
ECO-1 and ECO-2, setup  +242.3 ps    release 1.2's path; ECO-2's endpoints far from it
func SS
ECO-1 and ECO-2, hold   +12.49 ps    release 1.2's path
func FF
======================  ===========  =============================================================

Figures
-------

==========================================  ===============  ===============  ===============
figure                                      release 1.5      grade, R6        800 MHz, R6
==========================================  ===============  ===============  ===============
static IR, worst rail                       1.70%            2.12%            1.60%
power, workload, TT; of it leakage          73.33; 1.532 mW  96.58; 1.544 mW  73.24; 1.543 mW
cell area, sign-off                         11,422.1 um2     11,436.6 um2     11,436.6 um2
placement wire capacitance, median / p90    9.1% / 26.3%     9.2% / 26.2%     9.2% / 26.2%
                                            (base)
stage excess: placement / tree / global     -13.8 / +35.5 /  +19.6 / -36.0 /  the same
route                                       +1.8 ps (base)   +10.5 ps
IR at the inner corner, VDD / VSS           0.73 / 0.75%     0.96 / 0.99%     0.73 / 0.74%
changed nets; masks                         113; M1 to M4,   every mask new   every mask new
                                            V1 to V3
==========================================  ===============  ===============  ===============

What failed
-----------

- ``make signoff`` returned 2: the base's and both grade levels'
  placement wire capacitance at the 90th percentile (26.3%, 26.2%,
  26.2% against 25%), the one row of ``signoff/pending``. Every other
  step passed.
- Release bars (``signoff run signoff/NAME.toml --release --out
  build/release/NAME``) on that build, from its checkout of ``930bea8``:
  grade ``SIGNOFF PASS etamine_bgs_sg1066: 31 passed`` (lock 3 of 3,
  rebuilt 6 of 6, frozen 3 of 3, goals 3 of 3, record 18 of 18; 02:42 to
  03:11, beside CI); ECO-1 and ECO-2 ``SIGNOFF PASS etamine_bgs_eco1: 31 passed`` (lock 3 of
  3, rebuilt 6 of 6, frozen 5 of 5, goals 8 of 8, record 18 of 18; 03:11
  to 03:30); the base and the 800 MHz level: not
  run.
- Commits after ``930bea8`` change documents, run records and the 800 MHz
  level's views goal (it now removes views written under another tie, an
  incremental-build fault that a clean build does not meet); not rebuilt by
  a whole ``make signoff``.
