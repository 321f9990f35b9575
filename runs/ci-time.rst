CI time, step by step
=====================

The requirements aim CI at 20 minutes; the last landing's CI took 31.2 min
on a shared machine (release 1.4). ``make test`` ran its steps one after
another with 4 threads.

Serial, step by step
--------------------

- Clean clone of ``8c98875`` in ``/var/cache/etamine/ci-time``, HOME a new
  empty folder, each step as ``make STEP THREADS=4`` in the order of
  ``make test`` (script ``ci-time.sh`` beside the clone, not committed),
  2026-12-22 23:14 to 23:44, 15 cores, 47 GB.
- Beside it: the speed grade's synthesis attempts (three runs of 16 to 34 s,
  4 threads) and R4's placement and routing (``make sg1066-place``,
  ``make sg1066-route``, 4 threads, 23:22 to 23:44). Not an idle machine:
  a third of the cores were taken for most of the run.

===================  ========  ====================================
step                 time (s)  what
===================  ========  ====================================
pip, tools-check     3
test-model           9         reference model tests
unit                 199       unit benches, one after another
function             375       sign-off lock, design, bench,
                               coverage, mutants
place                49        synthesis and placement
layout-check         5
spare-check          1
spare-check-broken   2
early-place          376       ``signoff run --early`` on the
                               placed DEF
eq-place             140       equivalence checker, RTL to placed
                               netlist
xcheck               1
scan-sim             75        scan shift on the placed netlist
eco1-model           8
eco1-function        424       ECO-1's function group
docs-check, -broken  4
eco-wires-test       1
sg1066-latency       99        locked bench at 4/3 and the limit
total                1,771     29.5 min
===================  ========  ====================================

- Three steps are 66% of the time: early-place, eco1-function and function
  (1,175 s); none reads another's results.
- ``dropin-test`` (3 s) came after this clone.

Side by side
------------

``make test`` now runs four groups with ``make -j4 -k -Otarget``, each
group's steps in order, each step in a make of its own without parallel
jobs; the sources and the synthesized netlist that several groups read are
made first (``test-prepare``). No step left CI.

==========  ==============================================  ==============
group       steps                                           serial sum (s)
==========  ==============================================  ==============
layout      place, layout-check, spare-check,               649
            spare-check-broken, early-place, eq-place,
            xcheck, scan-sim
function    function                                        375
eco1        eco1-function                                   424
checks      test-model, unit, eco1-model, docs-check,       326
            docs-check-broken, eco-wires-test,
            dropin-test, sg1066-latency
==========  ==============================================  ==============

Measured side by side
---------------------

- Clean clone of ``94649a2`` in ``/var/cache/etamine/ci-par``, ``env -u
  HOME .ci/run``, 2026-12-22 23:49 to 00:02: passed, 13 min 18 s
  (user 94 min on 15 cores).
- Beside it until 23:58: the speed grade's ``signoff run --only
  slack,electrical -j 4`` on R4; then ``make sg1066-vt-area`` and ``make
  sg1066-worst-paths`` (2 threads).

.. list-table::
   :header-rows: 1

   * - group
     - steps (s)
     - sum (s)
   * - layout
     - place 77, layout-check 5, spare-check 2, spare-check-broken 2, early-place 444, eq-place 139, xcheck 1, scan-sim 101
     - 771
   * - function
     - function 461
     - 461
   * - eco1
     - eco1-function 485
     - 485
   * - checks
     - test-model 11, unit 273, eco1-model 8, docs-check 4, docs-check-broken 0, eco-wires-test 2, dropin-test 5, sg1066-latency 105
     - 408

- The layout group binds: 771 s of the 798 s run; each step is 18 to 57%
  slower than alone, from the shared cores.
- 13.3 min against the serial 29.5 min; every step of the serial list ran.

Alone on an idle machine
------------------------

- Clean clone of ``48306e2`` in ``/var/cache/etamine/ci-final2``, ``env -u
  HOME .ci/run``, 2026-12-23 03:48:51 to 04:01:30, nothing else running:
  passed, 12 min 39 s (user 93 min).

.. list-table::
   :header-rows: 1

   * - group
     - steps (s)
     - sum (s)
   * - layout
     - place 53, layout-check 8, spare-check 1, spare-check-broken 3, early-place 452, eq-place 130, xcheck 2, scan-sim 91
     - 740
   * - function
     - function 428
     - 428
   * - eco1
     - eco1-function 436
     - 436
   * - checks
     - test-model 9, unit 233, eco1-model 9, docs-check 3, docs-check-broken 1, eco-wires-test 2, dropin-test 3, sg1066-latency 123
     - 383

- The layout group binds (740 s); early-place alone is 452 s, 61% of it.

Release 2.1: early sign-off of every level
------------------------------------------

The requirements have CI run ``signoff run --early`` on every level. CI
now runs it on four:

- the base on its placed DEF (``early-place``, as before);
- the speed grade (``early-sg1066``) and the 800 MHz level
  (``early-sg1066_800``) on the grade's synthesized netlist, which
  ``test-prepare`` now builds (``make sg1066-synth``); CI places the base
  alone;
- ECO-1 (``early-eco1``) on the base's synthesized netlist: ECO-1 is a
  metal change of the routed base, and CI builds neither the routed base
  nor the ECO's netlist (``make eco1-layout`` needs the base's final
  database). The base's netlist holds every port and register that ECO-1's
  constraints name (the same SDC files), so its constraints are judged;
  what the ECO's two flops and 46 gates change is not.

Also new in CI: ``md-check``, ``md-check-broken``, ``tools-check-broken``,
``sg1066_800-latency``.

- Clean clone of ``e23be83`` in ``/var/cache/etamine/ci21b``, ``env -u
  HOME .ci/run``, 2026-12-23 06:25 to 06:41: passed, 953 s (15.9 min).
  Beside it: release 2.1's whole build in its layout stages (4 threads);
  not an idle machine.
- The first try, a clean clone of ``9a6fef6`` beside a whole sign-off run
  and release 2.1's layouts, failed after 3 s in ``early-sg1066``: the
  grade's design description (``build/sg1066/design.json``) was not made;
  ``early-sg1066`` now depends on ``sg1066-design`` (``91a2e5b``). That
  step alone then passed in the same clone (156 s).

.. list-table::
   :header-rows: 1

   * - group
     - steps (s)
     - sum (s)
   * - layout
     - place 80, layout-check 6, spare-check 1, spare-check-broken 3, early-place 568, eq-place 125, xcheck 1, scan-sim 85
     - 869
   * - function
     - function 473, early-sg1066 195
     - 668
   * - eco1
     - eco1-function 499, early-eco1 198
     - 697
   * - checks
     - test-model 15, unit 305, eco1-model 10, docs-check 6, docs-check-broken 1, md-check 1, md-check-broken 1, tools-check-broken 0, eco-wires-test 2, dropin-test 5, sg1066-latency 141, sg1066_800-latency 127, early-sg1066_800 176
     - 790

- The layout group still binds (869 s beside the build); each new early
  run takes 176 to 198 s and sits in a group with room.

Release 2.2's CI
----------------

- Clean clone of ``1ca5c13`` (ECO-2's patch, bench cases and model test
  in), ``build`` a fresh folder, ``CI=true``, HOME unset, ``bash .ci/run``,
  2026-12-23 22:49:40 to 23:00: passed (``make test`` exit 0), about 10.5
  min. Beside it: release 2.2's first ``make signoff`` in its layout stages
  (4 threads); not an idle machine.
- Clean clone of ``9f17ea4`` (release 2.2 recorded), the same way,
  02:42:30 to 02:51:28: passed, about 9 min, beside a release run.
- New step: ``eco2-model`` (3 s) in the checks group; ``eco1-function``
  now runs the ``commit`` run with the three closing cases (282 s): lines
  99.78%, branches 99.54%, mutants 30 of 30 and control 20 of 20.

.. list-table::
   :header-rows: 1

   * - group
     - steps (s)
     - sum (s)
   * - layout
     - place 34, layout-check 3, spare-check 1, spare-check-broken 1, early-place 238, eq-place 69, xcheck 1, scan-sim 38
     - 385
   * - function
     - function 268, early-sg1066 86
     - 354
   * - eco1
     - eco1-function 282, early-eco1 85
     - 367
   * - checks
     - test-model 5, unit 128, eco1-model 4, eco2-model 3, docs-check 3, docs-check-broken 0, md-check 1, md-check-broken 0, tools-check-broken 0, eco-wires-test 1, dropin-test 2, sg1066-latency 79, sg1066_800-latency 72, early-sg1066_800 82
     - 380

Release 2.3's CI
----------------

``.ci/run`` on a clean clone of ``82bb8d5`` with HOME unset, beside the
layout steps of release 2.3's ``make signoff``: passed, 05:52 to 06:02
(about 9.5 min). New steps: ``early-sg1066_eco2`` (function group),
``early-sg1066_800_eco2`` (ECO-1 group), ``sg1066_eco2-latency`` and
``sg1066_800_eco2-latency`` (checks group); ``sg1066-latency`` and
``sg1066_800-latency`` now take ECO-1's sources alone.

.. list-table::
   :header-rows: 1

   * - group
     - steps (s)
     - serial sum (s)
   * - layout
     - place 39, layout-check 4, spare-check 1, spare-check-broken 2, early-place 236, eq-place 69, xcheck 0, scan-sim 44
     - 395
   * - function
     - function 272, early-sg1066 93, early-sg1066_eco2 95
     - 460
   * - eco1
     - eco1-function 286, early-eco1 91, early-sg1066_800_eco2 99
     - 476
   * - checks
     - test-model 8, unit 132, eco1-model 5, eco2-model 3, docs-check 2, docs-check-broken 1, md-check 0, md-check-broken 1, tools-check-broken 0, eco-wires-test 1, dropin-test 2, sg1066-latency 59, sg1066_800-latency 55, sg1066_eco2-latency 75, sg1066_800_eco2-latency 69, early-sg1066_800 104
     - 517
