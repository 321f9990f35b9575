Release 1.2
===========

Commit ``97fdb3f``: the base layers with spare islands (stage
``3_spares``, ``doc/plan.rst``, Spare cells), ``CTS_SETUP_MARGIN`` 75 ps,
views refreshed from route R10, and ``runs/signoff.csv`` as its whole run
wrote it.

Runs
----

=====================================  ==========================================  =======
run                                    command                                     time
=====================================  ==========================================  =======
whole build and sign-off               ``git clone`` at ``a5bb45b``; ``build`` a   42.1 min
                                       link to an empty folder; HOME unset;
                                       ``make signoff SIGNOFF_THREADS=8``
release run                            ``signoff run signoff/etamine_bgs.toml      19.9 min
                                       --release -j 8 --out build/so-release``
                                       on that build, from a checkout of
                                       ``97fdb3f`` beside the lock
=====================================  ==========================================  =======

- The whole build ran from a clone with an empty ``build/``: synthesis,
  layout to GDS at 4 threads with the spare stage, the spare check at
  ``6_final``, placement reports (the placement picture with the islands
  outlined), hand-off views with their read-back, the reset check, the scan
  check, ``eq-route``, the whole sign-off run (``--record``) and the
  project's measurements. The make of ``a5bb45b`` had no ECO step.
- ``a5bb45b`` and ``97fdb3f`` differ only in ``runs/signoff.csv``, which
  the whole run's ``--record`` wrote and the release run's ``record`` check
  reads.
- The clone lay where no lock can be found (``N/A lock``); the release run
  ran from a checkout beside the lock on the same build folder.
- The final DEF equals route R10's byte for byte (SHA-256
  ``3042b6ac...``): ``make route LAYOUT_DIR=build/s1/layout`` after the
  margin change. An earlier clean build at ``5c37081`` (margin 70 ps) gave
  route R9's DEF (``353707b5...``), SIGNOFF PASS with 28 passed, and failed
  the stage-slack target after the tree (+40.5 ps against 38); the margin
  went to 75 ps (least 72.5) and the layout moved slightly (hold repair
  runs after the setup repair that the margin steers).
- A run of 42 min instead of 30: release 1.3's development runs shared the
  machine.

Verdicts
--------

Whole run (``make signoff``)::

    PASS  rebuilt      6 of 6 items passed, 2 s
    SIGNOFF PASS etamine_bgs: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Release run::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      6 of 6 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS etamine_bgs: 30 passed; not applicable: frozen, antenna, levels, faults

- lock: the limits equal the lock (``etamine_bgs_eco1.limits.toml`` among
  the locked files); rebuilt: the six committed views equal the built
  ones; goals: ``die_area_um2`` 31,447 of at most 31,750 um2; record: the
  18 figures within 2% of ``runs/signoff.csv`` as committed at
  ``97fdb3f``.
- The release bars found no failure and no open item in sign-off's own
  checks.

``make signoff`` returns 2: its recipe exits 1 because one project
measurement fails (the measurement itself exits 1), and make reports
``Error 1`` and ends with status 2. The measurements::

    wirecap.placement.median_error     9.1  %   <= 10  pass
    wirecap.placement.p90_error       26.3  %   <= 25  fail
    wirecap.global_route               7.9 / 22.1 %    pass
    stage_slack.worst_excess          35.5  ps  <= 38  pass
      placement -13.8, after the tree +35.5, global route +1.8 ps
    ir.VDD.corner_drop / VSS          0.73 / 0.75 %  <= 2.5  pass

Also passed in that build: the spare check at ``6_final`` (0 faults), the
views' read-back (three Liberty views within 0.32 ps of the block), the
four-state reset check (12 passed), the scan check (37 passed on the
routed netlist with the new chain lengths, and each of the three broken
copies failed), ``eq-route`` (EQUIVALENT, 1,180 spares taken off the
candidate).

Spares
------

- 59 islands (6 host, 4 west, 8 south, 2 notch, 39 grid), 1,180 cells,
  146.24 um2: 1.57% of the synthesized 9,287 um2, 1.35% of the placed
  design's 10,798 um2; counted apart from the design's 62,375 placed cells.
- Chains: seven of 2,211 or 2,212 flops on clk_core, chain 7 of 507 on
  hclk; 118 spare flops among the 15,990.
- Reach (``6_final_spare_check.rpt``): 18.8 um for every combinational
  type and the ties, 18.5 um for clk_core flops, 46.9 um for hclk flops
  (``u_sync_rst_host.stage1`` by the west pins).
- Picture: ``place-r9-spares.png`` (R9's placement; the islands are the same).

Figures
-------

Whole run's report.json and the measurements of the same build.

======================  ===========================================  ===============
figure                  release 1.2                                  release 1.1
======================  ===========================================  ===============
setup slack, SS         +242.3 ps                                    +264.9 ps
hold slack, SS / FF     +32.95 ps / +12.49 ps                        +40.9 / +12.35
clock latency, SS       206 ps                                       191 ps
clock skew              29.6 ps                                      27.1 ps
port skew               14.3 ps                                      12.0 ps
clock slew              33.2 ps                                      31.0 ps
power (workload)        73.33 mW                                     72.93 mW
static IR drop          1.70%                                        1.69%
DRC violations          0 (57,800 markers in rules stock blocks      0 (58,022)
                        break; 66 of 330 windows)
router violations       0                                            0
synthesized cells       57,901                                       57,901
placed cells            67,817, spares included                      66,523
cell area               11,422 um2, spares included                  11,281 um2
die area                31,447 um2 (goal at most 31,750)             31,447 um2
signal wire             575,549 um                                   572,895 um
SLVT share              3.62% of 63,555 placed cells                 4.29%
lines, branches         99.8%, 99.5%                                 99.8%, 99.5%
mutants                 100%, control 100%                           100%, 100%
rtl check               148 of 49,171 points on random cycles        149 of 49,060
wirecap placement       9.1 / 26.3%                                  9.5 / 26.5%
wirecap global route    7.9 / 22.1%                                  7.9 / 23.0%
stage excess            -13.8 / +35.5 / +1.8 ps                      -26.3 / +19.5 / +0.6
======================  ===========================================  ===============

Worst paths
-----------

From the whole run's reports (``timing/func/SS/setup.rpt``,
``timing/func/FF/hold.rpt``)::

    setup, func, SS, clk_core
    Startpoint: u_mix.tag_e2[1]$_DFFE_PP_
    Endpoint: u_mix.offset_e3[19]$_DFFE_PP_
      1.1235   data arrival time
      1.3658   data required time
      0.2423   slack (MET)

    hold, func, FF
    Startpoint: u_clus.u_line.line_range[82][14]$_DFFE_PP_
    Endpoint: u_clus.u_line.line_range[74][14]$_DFFE_PP_
      0.0125   slack (MET)

Stage slack's worst endpoints: placement
``u_clus.u_slot.recent_slot[0]/D`` (stage 988.8, sign-off 762.6 ps); after
the tree ``u_ring.u_ring_ram[5].u_macro/wd_in[8]`` (496.8, 386.3 ps); global
route ``u_mix.u_sort.ring_wr_record[34]/SI`` (1048.1, 1016.3 ps).

What failed or went unchecked
-----------------------------

- Failed: the placement wire-capacitance 90th percentile, 26.3% against
  25% (``signoff/pending``; five attempts).
- drc read 66 of the die's 330 windows in each run; no extra draw was made
  on this layout.
- lvs: the SRAM macros are black boxes taken as their LEF pins; the kit has
  no LVS deck, so metal and vias were traced to cell pins.
- slack, power, ir: paths and power through the SRAM macros rest on their
  typical-only views (estimates).
- rtl: 148 of 49,171 compare points rest on 20,000 random cycles.
