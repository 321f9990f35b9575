Release 1.4
===========

Release 1.2's base layers with change order ECO-1 (``eco/README.rst``),
routed again so that no mask above M4 changes (``runs/eco1-m4.rst``, run
E6). Function, cells, ties, the changed-net list and the base are release
1.3's; release 1.4 supersedes release 1.3 for integration. Commit
``ca984f1``.

Runs
----

=====================================  ==========================================  =======
run                                    command                                     time
=====================================  ==========================================  =======
whole build and sign-off, base and     ``git clone`` at ``9ab7219``; ``build`` a   98.6 min
ECO                                    link to an empty folder; HOME unset;
                                       ``make signoff SIGNOFF_THREADS=8``
release run, base                      ``signoff run signoff/etamine_bgs.toml      48.6 min
                                       --release -j 8`` on that build, from a
                                       checkout of ``ca984f1`` beside the lock
release run, ECO-1                     ``signoff run                               44.5 min
                                       signoff/etamine_bgs_eco1.toml --release
                                       -j 7``, same build and checkout
=====================================  ==========================================  =======

- The whole build: release 1.2's base from the frozen sources (final DEF
  ``3042b6ac...``, release 1.2's byte for byte), its sign-off and
  measurements, then ECO-1: patched sources, delta mapped onto spare
  types, apply, the lost pins' branches listed and cut, routing of the
  nets that gained a pin and of the parted nets with their base wiring
  held, splice and its check, read-back, GDS, mask list against the
  allowed masks, views with their read-back, ``eq-eco1``, the splice check
  on two broken copies, the scan check on the ECO's netlist, and the ECO's
  whole sign-off run (``--record``).
- ``9ab7219`` and ``ca984f1`` differ in ``runs/signoff.csv`` (the whole
  runs' ``--record``), documents, and the cut's rule for a branch that
  climbs above M4 with its test (``c3ca89a``); ECO-1 has no such branch,
  and the cut DEF of the new rule equals the whole run's (SHA-256
  ``1116b3f2...`` on the development build).
- The ECO's final DEF (``c070b6fb...``) equals that of the development run
  E6 (``build/eco1``).
- The machine was shared with the speed grade's layout and sign-off runs:
  the times above are longer than release 1.3's (65.8, 20.1 and 22.3 min).
- The first ECO-1 release run (started with the base's at 21:23) was
  stopped after 672 s by the kernel's out-of-memory killer, with a third
  sign-off run on the machine; it was started again alone beside the
  base's, and its verdict is the one below.

ECO-1 below M5
--------------

- Spares, delta, hold and net map as release 1.3: 48 spares (46 gates, 2
  flops), hold at FF 67.6 ps least on estimates, no delay buffer.
- Lost pins: 18 nets lost 99 pins (``eco_lost_pins.txt``). Each branch lies
  on M1 to M4 (table in ``runs/eco1-m4.rst``) and goes whole: 307 shapes
  cut, no stub, 0 fF of stub capacitance, no net for the antenna report.
  The cut parted 13 tie nets, whose trunks ran over freed inputs; the
  router joined them again below M5.
- Routing: 93 nets routed (80 that gained a pin or are new, 13 parted)
  with their base wiring held FIXED; every branch joins kept wiring on M4
  or below. Splice: 69,218 other nets equal to release 1.2's DEF, 1,260
  kept shapes in place, 1,832 new shapes on M1 to M4 and V1 to V3, 0
  faults (``eco_splice.rpt``).
- Read-back: 0 wiring faults, 0 rule markers (``eco_final.log``).
- Checks seen to fail (whole run): ``make eco1-splice-broken`` ("FAULT net
  _000001_ differs from the base"; "FAULT changed net _003419_: kept seg M3
  ( 64377 111591 ) ( 64377 111897 ) is not in place on M3 in the routed
  DEF"); ``make eco1-masks-broken`` (development build: "FAULT layer 50/0
  M5 drawing differs and is not an allowed mask (M1 M2 M3 M4 V1 V2 V3)";
  "FAULT cell instances differ"); ``make eco-wires-test`` (the cut fails
  when it would reach above the allowed layers).

Masks
-----

======  =========================  =========================
mask    release 1.3 (shapes, um2)  release 1.4 (shapes, um2)
======  =========================  =========================
M1      252, 0.100                 188, 0.074
V1      252, 0.082                 188, 0.061
M2      272, 2.417                 248, 1.914
V2      340, 0.110                 311, 0.101
M3      287, 4.867                 402, 13.171
V3      234, 0.101                 505, 0.218
M4      226, 17.991                249, 23.106
V4      217, 0.125                 equal
M5      126, 11.048                equal
V5      38, 0.029                  equal
M6      18, 3.926                  equal
V6      5, 0.005                   equal
M7      2, 0.194                   equal
======  =========================  =========================

- Release 1.4: 7 masks (M1 to M4, V1 to V3); release 1.3: 13. Equal in
  both: every front-end layer, V0, M8, V8, M9, every cell and its place.
- Why each of the seven changes: ``runs/eco1-m4.rst``, Result.

Verdicts
--------

Whole run, base::

    SIGNOFF PASS etamine_bgs: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Whole run, ECO-1::

    PASS  rebuilt      6 of 6 items passed
    PASS  frozen       5 of 5 items passed
    PASS  goals        8 of 8 items passed
    SIGNOFF PASS etamine_bgs_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record

Release runs::

    base:  PASS lock (3 of 3), rebuilt (6 of 6), goals (3 of 3), record (18 of 18)
           SIGNOFF PASS etamine_bgs: 30 passed; not applicable: frozen, antenna, levels, faults
    ECO-1: PASS lock (3 of 3), rebuilt (6 of 6), frozen (5 of 5), goals (8 of 8), record (18 of 18)
           SIGNOFF PASS etamine_bgs_eco1: 31 passed; not applicable: antenna, levels, faults

- lock: both configurations include their locked limits, which equal the
  lock (the bench and ``eco/eco1.patch`` among the locked files); record:
  each run's figures within 2% of ``runs/signoff.csv`` as committed at
  ``ca984f1`` (the whole runs' ``--record``).

``make signoff`` returned 2 (5,916 s): the base's placement
wire-capacitance measurement exits 1 (26.3% against 25% at the 90th
percentile), as in releases 1.2 and 1.3; every other step passed.

Figures
-------

======================  ==============================  ============================
figure                  ECO-1 (release run)             base (release run)
======================  ==============================  ============================
cells added, removed    0, 0
cells moved, resized    0, 0
nets rerouted           94 (goal at most 94)
masks changed           7: M1-M4, V1-V3 (1.3: 13)
setup slack, SS         +242.3 ps                       +242.3 ps
hold slack, SS / FF     +32.95 / +12.49 ps              +32.95 / +12.49 ps
static IR drop          1.70%                           1.70%
power (workload)        73.33 mW                        73.33 mW
DRC violations          0 (66 of 330 windows)           0
LVS                     pass                            pass
lines, branches         99.8%, 99.5% (patched RTL)      99.8%, 99.5%
mutants                 100%, 100% (patched RTL)        100%, 100%
======================  ==============================  ============================

What failed or went unchecked
-----------------------------

- Failed: the placement wire-capacitance 90th percentile of the base,
  26.3% against 25% (``signoff/pending``).
- drc read 66 of the die's 330 windows in each run.
- lvs: the SRAM macros are black boxes; the kit has no LVS deck.
- antenna: sign-off has no antenna check on this kit and the kit's LEFs
  hold no antenna rule; ECO-1 leaves no stub to read.
- slack, power, ir: paths and power through the SRAM macros rest on their
  typical-only views.
- rtl: not a full proof, points on random cycles.
