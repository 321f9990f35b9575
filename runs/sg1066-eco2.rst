ECO-2 on route sg1066-r4
========================

Change order ECO-2 as a metal-only ECO on the speed grade's routed database,
route sg1066-r4, the die of levels ``etamine_bgs_sg1066_eco2`` and
``etamine_bgs_sg1066_800_eco2`` (``flow/grades/sg1066_eco2.mk``). Development
build in ``build/``, 4 threads; the release build is run record "Release
2.3".

- Route sg1066-r4 rebuilt first from ECO-1's sources with the tree's margin
  at 85 ps (``make sg1066-route THREADS=4``): synthesized netlist, final
  DEF, routed netlist and GDS equal release 2.0's by sha256
  (``cf4a0314...``, ``02d6945a...``, ``d8f73af6...``, ``f1c7f608...``), and
  its views equal those committed for releases 2.0 and 2.1.
- Then ``make sg1066_eco2-layout``, its views, splice and mask checks seen
  to fail, drop-in, ``eq-eco``, scan check; ``signoff run
  signoff/etamine_bgs_sg1066_eco2.toml --only slack,electrical`` and the
  project's measurements against that run's parasitics.

Tries
-----

=====  =====================================  ===============================================
try    ECO settings                           result
=====  =====================================  ===============================================
A      every cell at the anchor (72.8, 116.0  sign-off met; stage excess at global route
       um), as release 1.5                    +39.6 ps at ``u_regs.u_core.staged_cfg[132]/SI``,
                                              over the 38 ps bound
B      each cell beside its own registers     one Min Area marker on M2 of island i34's tie
       (``ECO_CELL_PLACEMENT = pins``)        net at (62.28, 110.23) um; the final check
                                              stopped the ECO
C      B, patches on kept shapes stay         0 markers; every figure below met
       (``ECO_KEEP_PATCHES = 1``)
=====  =====================================  ===============================================

- A: the AOI21 that reads ``closing_open`` and ``column_advance`` sat in
  island i34 at (61.0, 110.2) um, and ``column_advance``'s QN (register at
  88.8, 93.2 um) drove a 45 um branch to it. That net also feeds
  ``rebuffer879``, which drives ``staged_cfg[132]``'s scan input: its
  sign-off slack fell from the 657 ps that global route foresaw to 617.8
  ps. On R4 alone that endpoint is not among the worst (global route's
  worst excess -1.1 ps on the same extraction).
- B: each cell takes the spare nearest the registers that it reads or
  drives; the AOI21 moved to island i38 at (85.0, 86.1) um, and the delta's
  own nets cross the distance. The branch to ``spare_i34_inv1``'s input was
  cut with the patch that held the V2 landing at (62.29, 110.24) um to M2's
  minimum area, since a patch joins no shape in the cut's connectivity and
  was taken for a floating piece.
- C: the cut keeps a patch that lies on a kept shape of its layer
  (``eco_wires.py cut --keep-patches``, ``make eco-wires-test``). Release
  1.5 keeps the old cut: its final DEF stayed ``7a6b607d...`` when rebuilt
  with the option off.
- The two registers whose data pin the ECO moved end paths that no stage
  timed; stage slack lists them apart (excess at global route +34.7 ps and
  +86.5 ps in C).

Figures
-------

Against sign-off's SS parasitics of each try's ``--only slack,electrical``
run; wire capacitance against the project's own extraction of the ECO's
final DEF.

============================================  ============  ============  ==========  ========
figure                                        C             A             R4 alone    limit
============================================  ============  ============  ==========  ========
sign-off slack and electrical                 36 of 36,     36 of 36,                 pass
                                              13 of 13      13 of 13
stage excess: placement / tree / global       -9.7 /        -9.7 /        -12.0 /     38 ps
route                                         +24.5 /       +24.5 /       +21.3 /
                                              +4.1 ps       **+39.6** ps  -1.1 (a)
placement wire capacitance, median / p90      8.9% /        8.9% /                    10% /
                                              24.8%         24.8%                     25%
global-route wire capacitance, median / p90   7.4% /        7.4% /                    10% /
                                              21.6%         21.6%                     25%
IR at the inner corner, VDD / VSS             1.84 /                                  2.5%
                                              1.65%
spares, changed nets                          8, 20         8, 20
router's markers in the final check           0             0
============================================  ============  ============  ==========  ========

- (a) R4 alone against the project's own extraction, not sign-off's.
- Not run here: whole sign-off runs, gate-level latency cases (release
  2.3's ``make signoff``).
