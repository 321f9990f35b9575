Release 1.0
===========

Commit ``beff90f``: the flow of route R7a (runs/route-r7.rst) with the
views' read-back and the scan check's fix for an empty build.

Runs
----

=====================================  ==========================================  =======
run                                    command                                     time
=====================================  ==========================================  =======
whole build and sign-off               ``git clone``; ``build`` a link to an       66.0 min
                                       empty folder; ``make signoff
                                       SIGNOFF_THREADS=8``
release run                            ``signoff run signoff/etamine_bgs.toml      36.1 min
                                       --release -j 8 --out build/so-release``
                                       on that build, from a checkout of
                                       ``beff90f`` beside the lock
=====================================  ==========================================  =======

- The whole build ran from a clone with an empty ``build/``: synthesis,
  layout to GDS at 4 threads, placement reports, hand-off views with their
  read-back, the reset check, the scan check, the whole sign-off run
  (``--record``) and the project's measurements.
- The clone lay where no lock can be found, so its whole run printed
  ``N/A lock``; the release run ran from a second checkout of the same
  commit beside the lock, on the same build folder, and compared it.
- A first clone at ``7ceafd8`` stopped at the scan check after 30 min: its
  input was expanded late and named a netlist that no rule built. Fixed in
  ``beff90f``; the build was then made again from an empty folder.
- The final DEF equals route R7a's byte for byte (SHA-256
  ``bbd66ef3...``), as does the placed DEF; the whole run's 16 recorded
  figures equal R7a's row in ``runs/signoff.csv``.

Verdicts
--------

Whole run (``make signoff``)::

    SIGNOFF PASS etamine_bgs: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Release run::

    PASS  lock         2 of 2 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS etamine_bgs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- lock: the limits equal the lock; goals: ``die_area_um2`` 31,447 of at most
  31,750 um2; record: the 18 figures within their bands of R7a's row.
- The release bars found no failure and no open item in sign-off's own
  checks.

``make signoff`` exits 1: one project measurement fails, the rest pass::

    wirecap.placement.p90_error   26.6  %  <= 25  fail
    wirecap.placement.median_error 9.1  %  <= 10  pass
    wirecap.global_route           7.9 / 22.8 %   pass
    stage_slack.worst_excess      15.8  ps <= 38  pass
    ir.VDD.corner_drop / VSS      0.73 / 0.74 % <= 2.5  pass

Also passed in that build: the views' read-back (LEF, three Liberty views
within 0.26 ps of the block, both netlists, both SDC files), the four-state
reset check (12 passed), the scan check (37 passed on the routed netlist,
and each of the three broken copies failed).

Figures
-------

======================  ===========================================
setup slack, SS         +231.9 ps
hold slack, SS / FF     +36.5 ps / +12.6 ps
clock latency, SS       184 ps
clock skew              26.6 ps
port skew               12.1 ps
clock slew              31.0 ps
power (workload)        72.9 mW (39.9 mW Liberty power, 33.0 mW the
                        macros' 3 mW each added by sign-off)
static IR drop          1.57%
DRC violations          0 (57,341 markers in rules stock blocks break)
router violations       0
synthesized cells       57,914
placed cells            66,554
cell area               11,284 um2
die area                31,447 um2 (goal at most 31,750)
signal wire             558,032 um
lines, branches         99.8%, 99.5%
mutants                 100%, control 100%
======================  ===========================================

Worst paths
-----------

From the whole run's reports (``timing/func/SS/setup.rpt``,
``timing/func/FF/hold.rpt``)::

    setup, func, SS, clk_core
    Startpoint: u_geom.sin_az_e4[10]$_DFFE_PP_
    Endpoint: u_geom.y_high_e5[19]$_DFFE_PP_
      1.1103   data arrival time
      1.3422   data required time
      0.2319   slack (MET)

    hold, func, FF
    Startpoint: u_clus.u_line.line_label[105][5]$_DFFE_PP_
    Endpoint: u_clus.u_line.line_label[101][5]$_DFFE_PP_
      0.0126   slack (MET)

What failed or went unchecked
-----------------------------

- Failed: the placement wire-capacitance 90th percentile, 26.6% against
  25% (``signoff/pending``; four attempts, runs/route-r7.rst).
- drc read 66 of the die's 330 windows in each run. Five further draws on
  the same layout (``--only drc --seed 2`` to ``6``, route R7a's folder,
  17 to 22 min each at 4 to 6 cores) read 66 windows each and passed
  (56,209 to 58,850 stock markers); how far the draws overlap was not
  measured, so part of the die may be unread.
- lvs: the SRAM macros are black boxes taken as their LEF pins; the kit has
  no LVS deck, so metal and vias were traced to cell pins.
- slack, power, ir: paths and power through the SRAM macros rest on their
  typical-only views (estimates).
- rtl: 387 of 49,060 compare points rest on 20,000 random cycles.
- CI (``.ci/run``, ``make test``: model and unit tests, bench, coverage and
  mutants, layout to placement, floorplan check, early sign-off,
  equivalence, reset and scan checks) passed at ``beff90f`` in a clean clone
  with HOME unset, 23.5 min.
