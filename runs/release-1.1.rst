Release 1.1
===========

Commit ``e744c72``: the flow of route R8 (``runs/scan-enable-study.rst``),
the review fixes of release 1.0 (hold margin removed, one don't-use list
barring DFFLQx4, committed views under ``[[rebuilt]]``, DRC windows
stated), and ``runs/signoff.csv`` as its whole run wrote it.

Runs
----

=====================================  ==========================================  =======
run                                    command                                     time
=====================================  ==========================================  =======
whole build and sign-off               ``git clone`` at ``7cfd9f2``; ``build`` a   30.2 min
                                       link to an empty folder; HOME unset;
                                       ``make signoff SIGNOFF_THREADS=8``
release run                            ``signoff run signoff/etamine_bgs.toml      16.5 min
                                       --release -j 8 --out build/so-release``
                                       on that build, from a checkout of
                                       ``e744c72`` beside the lock
extra DRC draws                        ``signoff run signoff/etamine_bgs.toml      10.4 to
                                       --only drc --seed N --out                   12.9 min
                                       build/so-drcN``, N = 2 (``-j 4``), 3, 4     each
                                       (``-j 3``), in the clone, same build
=====================================  ==========================================  =======

- The whole build ran from a clone with an empty ``build/``: synthesis,
  layout to GDS at 4 threads, placement reports, hand-off views with their
  read-back, the reset check, the scan check, the whole sign-off run
  (``--record``) and the project's measurements.
- ``7cfd9f2`` and ``e744c72`` differ only in ``runs/signoff.csv``: the
  whole run's ``--record`` wrote the new figures there, and the release
  run's ``record`` check compares the run with the committed file (within
  2%). At ``7cfd9f2`` the file held release 1.0's figures (setup +231.9
  ps).
- The clone lay where no lock can be found, so its whole run printed
  ``N/A lock``; the release run ran from a checkout beside the lock, on the
  same build folder, and compared it.
- The final DEF equals route R8's byte for byte (SHA-256
  ``2e596cf2...``), as does the placed DEF (``3236feb0...``); the six
  committed views equal the built ones (``cmp``, and sign-off's
  ``rebuilt``, 6 of 6).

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

- lock: the limits equal the lock; rebuilt: the six committed views equal
  the built ones; goals: ``die_area_um2`` 31,447 of at most 31,750 um2;
  record: the 18 figures within 2% of ``runs/signoff.csv`` as committed at
  ``e744c72``.
- The release bars found no failure and no open item in sign-off's own
  checks.

``make signoff`` returns 2: its recipe exits 1 because one project
measurement fails (the measurement itself exits 1), and make reports
``Error 1`` and ends with status 2. The measurements::

    wirecap.placement.median_error     9.5  %   <= 10  pass
    wirecap.placement.p90_error       26.5  %   <= 25  fail
    wirecap.global_route               7.9 / 23.0 %    pass
    stage_slack.worst_excess          19.5  ps  <= 38  pass
      placement -26.3, after the tree +19.5, global route +0.6 ps
    ir.VDD.corner_drop / VSS          0.73 / 0.75 %  <= 2.5  pass

Also passed in that build: the views' read-back (LEF, three Liberty views
within 0.30 ps of the block, both netlists, both SDC files), the four-state
reset check (12 passed), the scan check (37 passed on the routed netlist,
and each of the three broken copies failed).

Figures
-------

Whole run's report.json and the measurements of the same build.

======================  ===========================================  ===============
figure                  release 1.1                                  release 1.0
======================  ===========================================  ===============
setup slack, SS         +264.9 ps                                    +231.9 ps
hold slack, SS / FF     +40.9 ps / +12.35 ps                         +36.5 / +12.6
clock latency, SS       191 ps                                       184 ps
clock skew              27.1 ps                                      26.6 ps
port skew               12.0 ps                                      12.1 ps
clock slew              31.0 ps                                      31.0 ps
power (workload)        72.93 mW (39.93 mW Liberty power, 33.0 mW    72.9 mW
                        the macros' 3 mW each added by sign-off)
static IR drop          1.69%                                        1.57%
DRC violations          0 (58,022 markers in rules stock blocks      0 (57,341)
                        break; 66 of 330 windows)
router violations       0                                            0
synthesized cells       57,901                                       57,914
placed cells            66,523                                       66,554
cell area               11,281 um2                                   11,284 um2
die area                31,447 um2 (goal at most 31,750)             31,447 um2
signal wire             572,895 um                                   558,032 um
lines, branches         99.8%, 99.5%                                 99.8%, 99.5%
mutants                 100%, control 100%                           100%, 100%
wirecap placement       9.5 / 26.5%                                  9.1 / 26.6%
wirecap global route    7.9 / 23.0%                                  7.9 / 22.8%
stage excess            -26.3 / +19.5 / +0.6 ps                      -40.7 / +15.8 / +5.7
======================  ===========================================  ===============

Worst paths
-----------

From the whole run's reports (``timing/func/SS/setup.rpt``,
``timing/func/FF/hold.rpt``)::

    setup, func, SS, clk_core
    Startpoint: u_regs.u_core.cfg[74]$_DFFE_PP_
    Endpoint: u_mix.u_update.variance_part_e7[20]$_DFFE_PP_
      1.0987   data arrival time
      1.3637   data required time
      0.2649   slack (MET)

    hold, func, FF
    Startpoint: u_ring.u_queue.entry_record[0][14]$_DFFE_PP_
    Endpoint: u_mix.u_sort.ring_wr_record[56]$_DFFE_PP_
      0.0123   slack (MET)

Stage slack's worst endpoints (``measure-stage-slack``, against sign-off's
SS SPEF): placement ``u_geom.u_geom_ram.u_macro/wd_in[50]`` (stage 988.7,
sign-off 774.9 ps); after the tree ``u_ring.u_ring_ram[6].u_macro/wd_in[44]``
(552.6, 463.0 ps); global route ``m_axi_wdata[73]`` (569.4, 538.9 ps).

What failed or went unchecked
-----------------------------

- Failed: the placement wire-capacitance 90th percentile, 26.5% against
  25% (``signoff/pending``; five attempts, ``runs/scan-enable-study.rst``).
- drc read 66 of the die's 330 windows in each run. The whole run and the
  release run read the same 66; three extra draws (seeds 2 to 4) passed,
  and all five together read 159 distinct windows; 171 were read by none
  (``runs/drc-windows.rst``, release 1.1).
- lvs: the SRAM macros are black boxes taken as their LEF pins; the kit has
  no LVS deck, so metal and vias were traced to cell pins.
- slack, power, ir: paths and power through the SRAM macros rest on their
  typical-only views (estimates).
- rtl: 149 of 49,060 compare points rest on 20,000 random cycles (release
  1.0: 387).
- CI (``.ci/run``, ``make test``) passed at ``7cfd9f2`` in a clean clone with
  HOME unset, 10.1 min.
