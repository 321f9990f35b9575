Speed grade sg1066, run R5: the die laid out again with ECO-2
=============================================================

R4's flow and settings (``flow/grades/sg1066.mk`` at ``1ca5c13``) on the
sources patched by ECO-1 and ECO-2 (``eco/eco2.patch``: the closing wait
in ``regs_core``). No setting changed. Meant as release 2.2's die.

- Commands: ``make sg1066-prepare THREADS=4`` on the development build
  (synthesis, layout to GDS, views, drop-in, equivalence, scan check;
  22:21 to 22:38), then the same layout again in release 2.2's ``make
  signoff`` from a clean checkout of ``1ca5c13`` (run record "Release
  2.2"), with the same final DEF.
- Final DEF sha256 ``db374536fac6423d3f30...``, synthesized netlist
  ``5559a9fd2c2fc6205dea...``.

Stages
------

================================  ==============  ==============
router, func SS (0.9375 ns)       R5              R4
================================  ==============  ==============
synthesized cells; area           56,649;         56,653;
                                  9,246.5 um2     9,235.3 um2
starting utilization              52.58%          52.53%
placement, after its repair       +171.63 ps      +169.78 ps
tree, after its repair            +18.1 ps        +54.7 ps
global route, after its repair    +40.0 ps        +53.8 ps
detailed route / final            +38.9 / +39.0   +56.7 / +56.8
hold after global route           +11.5 ps        +11.7 ps
router's DRC after detailed       0               0
route
================================  ==============  ==============

Sign-off and measurements
-------------------------

Whole run in release 2.2's ``make signoff`` (``SIGNOFF PASS
etamine_bgs_sg1066: 30 passed``); the project's measurements after it:

======================================  ============  ============  ========
figure                                  R5            R4            limit
======================================  ============  ============  ========
setup, func SS                          +43.4 ps      +58.78 ps     0
hold, func FF / SS                      +12.29 /      +12.25 /      0
                                        +35.9 ps      +25.63 ps
static IR, worst rail                   2.11%         2.49%         2.5%
IR at the inner corner, VDD / VSS       0.96 /        0.96 /        2.5%
                                        0.99%         0.99%
power, workload, TT                     96.59 mW      96.82 mW
placement wire capacitance, median /    9.4% /        8.9% /        10% /
90th percentile                         **25.5%**     24.9%         25%
global-route wire capacitance           7.9% /        7.4% /        10% /
                                        22.3%         21.6%         25%
stage excess: placement / tree /        +14.4 /       -9.7 /        38 ps
global route                            **+73.2** /   +24.5 /
                                        +4.3 ps       -0.1 ps
======================================  ============  ============  ========

- Two project targets missed: the tree's stage excess and the placement
  wire capacitance at the 90th percentile. The 800 MHz level on the same
  databases misses the same two (``make sg1066_800-measure``: +73.2 ps,
  25.5%).
- Tree: ``u_clus.u_label.free_slots[96]`` reads +362.4 ps after the tree's
  repair and +204.2 ps at sign-off; the next nine are its neighbours in
  ``free_slots`` and ``last_phase``. Global route's repair sizes that cone
  down for area to its own margin (30 ps), as it did to
  ``u_clus.u_close.members`` in R2; the tree's margin (85 ps) does not
  cover it. At margin 0 the tree's worst excess is 158.2 ps, so the plan's
  rule (least margin = worst excess at margin 0 less 38 ps) gives 120.2 ps.
- Placement wire capacitance: the same forecast as R4 on a placement that
  differs by the few ECO-2 cells; the 90th percentile moves by 0.6 points
  from one placement to the next (R3 25.6%, R4 24.9%).
- Next: R6 with ``CTS_SETUP_MARGIN`` = 125 ps (``runs/sg1066-r6.rst``).

Pictures: ``runs/sg1066-r5-routed.png``, ``runs/sg1066-r5-congestion.png``.
