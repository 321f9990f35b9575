Speed grade sg1066, run R6: the tree's margin from R5
=====================================================

R5 (``runs/sg1066-r5.rst``) with ``CTS_SETUP_MARGIN`` = 125 ps
(``flow/grades/sg1066.mk``), derived by the plan's rule from R5's tree
excess; no other change. Release 2.2's die.

- Commands: ``make sg1066-route THREADS=4`` from the tree on R5's
  placement (00:22 to 00:32), ``make sg1066-prepare``, ``make
  sg1066_800-prepare``; development checks ``signoff run
  signoff/etamine_bgs_sg1066.toml --only parasitics,slack,electrical,ir
  --out build/sg1066/signoff-r6 -j 8`` (4 of 4 passed), ``make GRADE=sg1066
  measure-wirecap`` and ``measure-stage-slack`` against that run's
  parasitics. Whole runs: release 2.2's ``make signoff`` (run record
  "Release 2.2").
- R5's databases kept in ``build/sg1066/layout-r5`` for the record.

Stages
------

================================  ==============  ==============
router, func SS (0.9375 ns)       R6              R5
================================  ==============  ==============
placement, after its repair       +171.63 ps      +171.63 ps
tree, after its repair            +49.5 ps        +18.1 ps
global route, after its repair    +34.8 ps        +40.0 ps
detailed route / final            +50.5 / +50.2   +38.9 / +39.0
hold buffers: tree, global        3,272 / 397 /   3,343 / 370 /
route, ECO                        69              62
router's DRC after detailed       0               0
route
================================  ==============  ==============

- The tree's repair stops at +49.5 ps: no endpoint reaches the 125 ps aim
  on placement estimates, so every near-critical cone is sized up once
  there, and global route's repair no longer finds those cones with slack
  to give back.

Development checks
------------------

==============================================  ============  ============  ========
figure                                          R6            R5            limit
==============================================  ============  ============  ========
setup / hold, func SS / FF                      +66.3 /       +43.4 /       0
                                                +12.6 ps      +12.3 ps
static IR, worst rail                           2.12%         2.11%         2.5%
stage excess: placement / tree / global route   +19.6 /       +14.4 /       38 ps
                                                -36.0 /       +73.2 /
                                                +10.5 ps      +4.3 ps
placement wire capacitance, median / p90        9.2% /        9.4% /        10% /
                                                **26.2%**     **25.5%**     25%
global-route wire capacitance, median / p90     8.0% /        7.9% /        10% /
                                                23.1%         22.3%         25%
nets judged (placement; pins changed after it)  5,972;        6,978;
                                                1,136         389
cells at ``6_eco``, spares and taps apart       66,515        66,881
cell area at ``6_eco``, um2                     11,290.4      11,333.9
SLVT share of the cells at ``6_eco``            8.73%         7.39%
==============================================  ============  ============  ========

- The tree's excess is met with 74 ps to spare; its worst endpoint is now a
  clusterer RAM address pin (``u_clus.u_clus_ram[1].u_macro/waddr_in[3]``).
- Placement wire capacitance still misses at the 90th percentile. The
  tree's heavier repair changes the pins of 1,136 nets (389 in R5), which
  leave the comparison, and reroutes their neighbours; the nets judged
  keep the forecast's positive bias (median signed error +5.9%). The
  forecast is the base's, whose own 90th percentile (26.3%) five attempts
  did not bring under 25% (``signoff/pending``); R4 met it at 24.9% on
  ECO-1's netlist and R5 missed at 25.5% on a netlist a few cells larger.
- Kept as release 2.2's die: the only project target it misses is the one
  that the same forecast misses on the base; R5 also missed the tree's
  excess.

Pictures: ``runs/sg1066-r6-routed.png``, ``runs/sg1066-r6-congestion.png``.
