Release 1.3
===========

Release 1.2's base layers with change order ECO-1 (``eco/README.rst``):
``IRQ_STATUS``/``IRQ_ENABLE`` bit 3 (commit_done) and ``REVISION`` at
0x3C, made as a metal-only ECO on release 1.2's final database
(``doc/flow_template.rst``, Metal-only ECO). Commit ``5a0f075``.

Runs
----

=====================================  ==========================================  =======
run                                    command                                     time
=====================================  ==========================================  =======
whole build and sign-off, base and     ``git clone`` at ``574682f``; ``build`` a   65.8 min
ECO                                    link to an empty folder; HOME unset;
                                       ``make signoff SIGNOFF_THREADS=8``
release run, base                      ``signoff run signoff/etamine_bgs.toml      20.1 min
                                       --release -j 8`` on that build, from a
                                       checkout of ``5a0f075`` beside the lock
release run, ECO-1                     ``signoff run                               22.3 min
                                       signoff/etamine_bgs_eco1.toml --release
                                       -j 8``, same build and checkout
=====================================  ==========================================  =======

- The whole build: release 1.2's base from the frozen sources (final DEF
  ``3042b6ac...``, release 1.2's byte for byte), its sign-off and
  measurements, then ECO-1: patched sources, delta mapped onto spare
  types, apply, routing of the changed nets alone, splice, read-back,
  GDS, mask list, views with their read-back, ``eq-eco1``, the splice check
  on a broken copy, the scan check on the ECO's netlist, and the ECO's
  whole sign-off run (``--record``).
- ``574682f`` and ``5a0f075`` differ in ``runs/signoff.csv`` (the whole
  runs' ``--record``), documents, the picture of the used spares, and the
  mask check's broken-copy target (``make eco1-masks-broken``), which
  ``make signoff`` does not run.
- The ECO's final DEF (``a8f1e609...``) and its views equal those of the
  development run on route R10 (``build/eco1``).

ECO-1
-----

- Delta: 46 gates (13 INVx1, 10 NAND2x1, 14 NOR2x1, 4 AOI21x1, 3 AO22x1,
  2 OAI22x1, all RVT) and 2 registers, mapped by synthesis with every other
  cell barred.
- Spares used: 48, in islands 00, 01, 02, 04, 05 (host, hclk) and 29, 35
  (grid beside ``u_regs``): ``commit_irq`` on ``spare_i01_sdff1``,
  ``irq_enable[3]`` on ``spare_i01_sdff0``, both already on hclk's tree and
  chain 7; ties of each used spare cut.
- Hold at FF on the six endpoints that the ECO feeds, placement estimates:
  67.6 ps least (``spare_i01_sdff1/D``), over the 10 ps reserve: no delay
  buffer used.
- Nets: 94 changed (18 that lost a pin routed anew, the rest kept their
  wires and gained branches, new nets routed); 69,218 other nets equal to
  release 1.2's DEF (``eco_splice.rpt``). Routed by the router in the scratch
  session with every other net held as special wires: every step ran in the
  place-and-route tool, none needed OpenROAD.
- Splice check seen to fail: ``make eco1-splice-broken``, a copy with
  ``_000001_`` moved by one track: "FAULT net _000001_ differs from the
  base".
- Read-back: 0 wiring faults, 0 rule markers (``eco_final.log``).
- Mask layers that differ (``eco_masks.txt``, base GDS against ECO GDS):

  ======  ==========  =============
  layer   shapes      area (um2)
  ======  ==========  =============
  M1      252         0.100
  V1      252         0.082
  M2      272         2.417
  V2      340         0.110
  M3      287         4.867
  V3      234         0.101
  M4      226         17.991
  V4      217         0.125
  M5      126         11.048
  V5      38          0.029
  M6      18          3.926
  V6      5           0.005
  M7      2           0.194
  ======  ==========  =============

  Equal: every front-end layer, V0, M8, V8, M9, every cell and its place.
  The mask check fails on a copy with one cell moved by a site (``make
  eco1-masks-broken``: "FAULT cell instances differ").
- Picture: the 48 used spares outlined near ``u_regs``
  (``eco1-used-spares.png``, 35 to 100 um by 80 to 125 um).

.. image:: eco1-used-spares.png

Verdicts
--------

Whole run, base::

    SIGNOFF PASS etamine_bgs: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Whole run, ECO-1::

    PASS  frozen       5 of 5 items passed
    PASS  rebuilt      6 of 6 items passed
    PASS  goals        8 of 8 items passed
    SIGNOFF PASS etamine_bgs_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record

Release runs::

    base:  PASS lock, rebuilt (6 of 6), goals (3 of 3), record (18 of 18)
           SIGNOFF PASS etamine_bgs: 30 passed; not applicable: frozen, antenna, levels, faults
    ECO-1: PASS lock, frozen (5 of 5), rebuilt (6 of 6), goals (8 of 8), record (18 of 18)
           SIGNOFF PASS etamine_bgs_eco1: 31 passed; not applicable: antenna, levels, faults

- lock: both configurations include their locked limits, which equal the
  lock; record: each run's figures within 2% of ``runs/signoff.csv`` as
  committed at ``5a0f075`` (the whole runs' ``--record``).
- The two release runs ran side by side on the one build (8 and 7
  threads).

``make signoff`` returns 2: the base's placement wire-capacitance
measurement exits 1 (26.3% against 25% at the 90th percentile), as in
release 1.2; every other step passed.

Figures
-------

======================  ==============================  ============================
figure                  ECO-1 (whole run)               base (release 1.2)
======================  ==============================  ============================
cells added, removed    0, 0
cells moved, resized    0, 0
nets rerouted           94 (goal at most 94)
setup slack, SS         +242.3 ps                       +242.3 ps
hold slack, SS / FF     +32.95 / +12.49 ps              +32.95 / +12.49 ps
static IR drop          1.70%                           1.70%
power (workload)        73.33 mW                        73.33 mW
DRC violations          0 (66 of 330 windows)           0
LVS                     pass                            pass
lines, branches         99.8%, 99.5% (patched RTL)      99.8%, 99.5%
mutants                 100%, 100% (patched RTL)        100%, 100%
rtl check               149 of 49,177 on random cycles  148 of 49,171 on random cycles
======================  ==============================  ============================

What failed or went unchecked
-----------------------------

- Failed: the placement wire-capacitance 90th percentile of the base,
  26.3% against 25% (``signoff/pending``).
- drc read 66 of the die's 330 windows in each run.
- lvs: the SRAM macros are black boxes; the kit has no LVS deck.
- slack, power, ir: paths and power through the SRAM macros rest on their
  typical-only views.
- rtl: not a full proof, points on random cycles as above.
- Equivalence by the equivalence checker goes through the delta-patched
  synthesized netlist: a fresh synthesis of the patched RTL found no
  register relation against the ECO's netlist (equivalence notes, "ECO-1").
- After ``hresetn`` alone the base runs no automatic commit; the bench
  shows commit_done after the automatic commit of ``rst_n`` and the
  power-on reset (``eco/README.rst``).
