Release 2.0
===========

The speed grade sg1066: release 1.4's function (the frozen RTL with
ECO-1's patch) taped out at clk_core 0.9375 ns (1066.7 MHz) on the base's
outline and pins, layout route sg1066-r4 (``runs/sg1066-r4.rst``). The
base (release 1.2's layers) and ECO-1 (release 1.4) are rebuilt and signed
off in the same runs, unchanged. Release runs at commit ``0d680d5``.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - command
     - time
   * - whole build and sign-off: base, ECO-1, speed grade
     - ``git clone`` at ``5606702`` into a folder beside the lock;
       ``build`` a link to an empty folder; HOME unset; ``make signoff
       SIGNOFF_THREADS=7`` (2026-12-23 00:16 to 02:52)
     - 156.1 min
   * - release run, base
     - ``signoff run signoff/etamine_bgs.toml --release --out
       build/release/etamine_bgs -j 7`` on that build, from a checkout of
       ``0d680d5`` beside the lock (02:11 to 02:53, beside ECO-1's whole
       run)
     - 42.0 min
   * - release run, ECO-1
     - ``signoff run signoff/etamine_bgs_eco1.toml --release --out
       build/release/etamine_bgs_eco1 -j 7``, same build and checkout
     - 42.3 min (02:56 to 03:38, beside the speed grade's)
   * - release run, speed grade
     - ``signoff run signoff/etamine_bgs_sg1066.toml --release --out
       build/release/etamine_bgs_sg1066 -j 7``, same build and checkout
     - 43.2 min (02:56 to 03:39)
   * - gate-level memory-latency cases
     - ``make sg1066-latency-gates`` on that build, from the checkout of
       ``0d680d5`` (30 min a run)
     - 21.3 min: x4_3 pass (659.9 s), limit pass (615.2 s), stall 0

- The whole build: the three layouts first, one after another (base, ECO-1
  on the base, the speed grade from its own synthesis on the base's
  floorplan pins), each with its views and read-back, equivalence, scan
  check; then the whole sign-off runs, the speed grade's beside the base's,
  ECO-1's after the base's, each with its measurements.
- Final DEFs (sha256): base ``3042b6ac...`` (release 1.2's), ECO-1
  ``c070b6fb...`` (release 1.4's), speed grade ``02d6945a...`` (R4's);
  the grade's synthesized netlist ``cf4a0314...`` (R4's). Each equals its
  development run byte for byte.
- ``runs/signoff.csv`` after the whole build's three ``--record`` runs
  equals the file committed at ``0d680d5``: every figure the same.
- ``5606702`` and ``0d680d5`` differ in documents, ``runs/signoff.csv``
  (R4's whole run) and the gate-level latency runs' time-out
  (``tests/latency/latency.mk``, below).

Verdicts
--------

Whole build::

    SIGNOFF PASS etamine_bgs: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS etamine_bgs_eco1: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS etamine_bgs_sg1066: 30 passed; not applicable: antenna, levels, faults, record

Release runs::

    base:   PASS lock (3 of 3), rebuilt (6 of 6), goals (3 of 3), record (18 of 18)
            SIGNOFF PASS etamine_bgs: 30 passed; not applicable: frozen, antenna, levels, faults
    ECO-1:  PASS lock (3 of 3), rebuilt (6 of 6), frozen (5 of 5), goals (8 of 8), record (18 of 18)
            SIGNOFF PASS etamine_bgs_eco1: 31 passed; not applicable: antenna, levels, faults
    sg1066: PASS lock (3 of 3), rebuilt (6 of 6), frozen (3 of 3), goals (3 of 3), record (18 of 18)
            SIGNOFF PASS etamine_bgs_sg1066: 31 passed; not applicable: antenna, levels, faults

- lock: each configuration includes its locked limits, which equal the
  lock (the bench, its pending row ``*`` and ``eco/eco1.patch`` among the
  locked files); record: each run's figures within 2% of
  ``runs/signoff.csv`` as committed at ``0d680d5``.
- ``make signoff`` returned 2 (9,364 s), on two project steps:

  - the base's placement wire-capacitance measurement exits 1 (26.3%
    against 25% at the 90th percentile), as in releases 1.2 to 1.4
    (``signoff/pending``);
  - the speed grade's gate-level memory-latency limit run stopped at
    run.py's default time-out of 600 s (x4_3 passed in 572.5 s), which the
    check counts as a failure. That commit gave the runs 600 s; ``0d680d5``
    gives them 1,800 s, and ``make sg1066-latency-gates`` on the same build
    from that checkout passed (table above).
  - Every other step passed: the grade's measurements (placement wire
    capacitance 8.9% / 24.9%, global route 7.4% / 21.6%, stage excess
    -9.7 / +24.5 / -0.1 ps, IR at the inner corner 0.96% / 0.99%), the
    drop-in check (``DROPIN: PASS``), equivalence, scan checks.

Figures
-------

========================  ======================  ===================  =====================
figure                    speed grade sg1066      ECO-1 (release 1.4)  base (release 1.2)
========================  ======================  ===================  =====================
clk_core                  0.9375 ns               1.25 ns              1.25 ns
setup slack, SS           +58.78 ps               +242.3 ps            +242.3 ps
hold slack, SS / FF       +25.63 / +12.25 ps      +32.95 / +12.49 ps   +32.95 / +12.49 ps
static IR drop            2.49%                   1.70%                1.70%
power (workload)          96.82 mW                73.33 mW             73.33 mW
cell area (sign-off)      11,531.7 um2            11,422.1 um2         11,422.1 um2
synthesized cells         56,642                  57,949               57,901
DRC violations            0 (66 of 330 windows)   0                    0
LVS                       pass                    pass                 pass
lines, branches           99.8%, 99.5%            99.8%, 99.5%         99.8%, 99.5%
mutants                   30 of 30, 20 of 20      30 of 30, 20 of 20   30 of 30, 20 of 20
drop-in                   ``DROPIN: PASS``,       ``[frozen]`` 5 of 5  -
                          ``[frozen]`` 3 of 3
========================  ======================  ===================  =====================

What failed or went unchecked
-----------------------------

- Failed: the base's placement wire-capacitance 90th percentile, 26.3%
  against 25% (``signoff/pending``); the base and ECO-1 are therefore not
  signed off by the requirements' definition. The speed grade passes every
  project script.
- drc read 66 of the die's 330 windows in each run.
- lvs: the SRAM macros are black boxes; the kit has no LVS deck.
- antenna: sign-off has no antenna check on this kit.
- slack, power, ir: paths and power through the SRAM macros rest on their
  typical-only views; the grade's macros are counted at the locked 4.0 mW
  each.
- rtl: not a full proof, 151 of 49,180 compare points of the speed grade
  rest on 20,000 random cycles.
