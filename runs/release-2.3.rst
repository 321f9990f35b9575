Release 2.3
===========

New silicon at 1066.7 and 800 MHz takes route sg1066-r4 (release 2.0's
die) with change order ECO-2 as a metal-only ECO (run record "ECO-2 on
route sg1066-r4"), levels ``etamine_bgs_sg1066_eco2`` and
``etamine_bgs_sg1066_800_eco2``. Release 2.2's die (route sg1066-r6) is
replaced. Silicon on release 1.2's layers keeps release 1.5.

Run
---

- ``git clone`` of ``82bb8d5`` into a folder beside the lock, ``build`` a
  link to an empty folder, HOME unset, ``make signoff SIGNOFF_THREADS=7``
  (2026-12-24 05:52 to 08:45; make returned 2).
- Layouts and prepare steps first, 05:52 to 06:50: the base, ECO-1 and
  ECO-2 on the base, route sg1066-r4 from its synthesis, the 800 MHz
  level's tie, ECO-2 on route sg1066-r4, its 800 MHz level's tie; each
  with views read back, equivalence, scan check, and the checks seen to
  fail (splice, mask for the ECOs, tie for the 800 MHz levels). Every one
  passed: equivalence exit 0 for every chain, scan shift 37 passed on each
  routed netlist, drop-in ``PASS`` for both dies, each tie's broken copy
  failed on the DEF line alone.
- Final DEFs (sha256): base ``3042b6ac...`` (release 1.2's), ECO-1 and
  ECO-2 ``7a6b607d...`` (release 1.5's), route sg1066-r4 ``02d6945a...``
  (release 2.0's), ECO-2 on it ``bc26677c...`` (the development build's,
  which recorded ``flow/grades/sg1066_800_eco2.sha256``).
- ``runs/signoff.csv``: the six ``--record`` runs of this build.

Steps
-----

Whole runs and the project's scripts, steps of the make -j2:

=======================  =========  =====  ======  ===================================================
step                     started    s      exit    what
=======================  =========  =====  ======  ===================================================
base                     06:50:17   1,412  2       ``SIGNOFF PASS`` 29; placement wire capacitance
                                                   p90 26.3%, fails (listed)
sg1066                   06:50:17   1,400  0       ``SIGNOFF PASS`` 30 (route sg1066-r4)
sg1066_800               07:13:41   1,290  0       ``SIGNOFF PASS`` 30; tie before and after
eco1                     07:13:49   1,356  0       ``SIGNOFF PASS`` 30 (release 1.5)
sg1066_800-measure       07:35:11   76     0       every measurement met
sg1066_800_eco2          07:36:25   1,240  0       ``SIGNOFF PASS`` 30; tie before and after
sg1066-after             07:36:27   1,144  0       every measurement met; gate-level latency x4_3
                                                   302.4 s, limit 279.5 s, stall 0
sg1066_eco2              07:55:31   1,241  0       ``SIGNOFF PASS`` 30
sg1066_800-latency       07:57:05   854    0       gate-level latency base 203.2 s, limit
                                                   205.3 s, stall 0
sg1066_800_eco2-measure  08:11:19   85     0       every measurement met
sg1066_eco2-after        08:16:12   969    0       every measurement met; gate-level latency x4_3
                                                   290.5 s, limit 324.7 s, stall 0
sg1066_800_eco2-latency  08:32:21   782    0       gate-level latency base 216.1 s, limit
                                                   223.4 s, stall 0
=======================  =========  =====  ======  ===================================================

Verdicts
--------

::

    SIGNOFF PASS etamine_bgs: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS etamine_bgs_eco1: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS etamine_bgs_sg1066: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS etamine_bgs_sg1066_800: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS etamine_bgs_sg1066_eco2: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS etamine_bgs_sg1066_800_eco2: 30 passed; not applicable: antenna, levels, faults, record

Figures
-------

=============================================  ================  ================  ================
figure                                         release 1.5       release 2.3,      release 2.3,
                                                                 1066.7 MHz        800 MHz
=============================================  ================  ================  ================
setup, func SS; shift SS                       +242.3; +895.1    +58.7; +596.9 ps  +351.9; +909.4 ps
                                               ps
hold, func SS; worst (FF)                      +33.0; +12.49 ps  +25.6; +12.25 ps  +25.6; +12.25 ps
static IR, worst rail                          1.70%             2.49%             1.87%
power, workload, TT; of it leakage             73.33; 1.532 mW   96.82; 1.628 mW   73.46; 1.626 mW
cell area, sign-off                            11,422.1 um2      11,531.7 um2      11,531.7 um2
placement wire capacitance, median / p90       9.1% / **26.3%**  8.9% / 24.8%      8.9% / 24.8%
                                               (base)
global-route wire capacitance, median / p90    7.9% / 22.1%      7.4% / 21.6%      7.4% / 21.6%
                                               (base)
stage excess: placement / tree / global route  -13.8 / +35.5 /   -9.7 / +24.5 /    -9.7 / +24.5 /
                                               +1.8 ps (base)    +4.1 ps           +4.1 ps
IR at the inner corner, VDD / VSS              0.73 / 0.75%      0.96 / 0.99%      0.73 / 0.74%
ECO: spares, changed nets, masks               56, 113, M1 to    8, 20, M1 to M4,  the same die
                                               M4, V1 to V3      V1 to V3
=============================================  ================  ================  ================

- Route sg1066-r4 alone (levels ``etamine_bgs_sg1066`` and
  ``etamine_bgs_sg1066_800``): setup +58.8 and +351.9 ps, hold +12.25
  ps, IR 2.49% and 1.87%, power 96.82 and 73.46 mW; placement wire
  capacitance 8.9% / 24.9%, stage excess -9.7 / +24.5 / -0.1 ps; its
  gate-level latency cases passed (above).
- The ECO on route sg1066-r4 moved no setup or hold figure by more than
  0.1 ps and power by 0.3 uW; the static IR drop stays at 2.49% against
  2.5%.
- Stage slack on the ECO lists apart ``commit_pending`` and ``snap_idle``,
  whose data pins the ECO moved: excess at global route +34.7 and +86.5
  ps, sign-off slack +331.1 and +343.2 ps.

What failed
-----------

- ``make signoff`` returned 2 on the base's placement wire
  capacitance at the 90th percentile (26.3% against 25%), the one row of
  ``signoff/pending``. Every other step passed.
- Release bars (``signoff run signoff/NAME.toml --release --out
  build/release/NAME -j 5``) on that build, from its checkout: both release
  2.3 levels, side by side, 08:22 to 08:51: ``SIGNOFF PASS
  etamine_bgs_sg1066_eco2: 31 passed`` and ``SIGNOFF PASS
  etamine_bgs_sg1066_800_eco2: 31 passed`` (lock 3 of 3, rebuilt 6 of 6,
  frozen 5 of 5, goals 8 of 8, record 18 of 18 in each). Not run on this
  build: the base, release 1.5, route sg1066-r4 and its 800 MHz level.
