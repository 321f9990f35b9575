Level etamine_bgs_sg1066_800: release 2.0's die at 800 MHz
============================================================

Release 2.0's die (route sg1066-r4) signed off, unchanged, at clk_core
1.25 ns against the 800 MHz part's limits, on the development build of
2026-12-23. The grade's layout was rebuilt from the flow of ``9a6fef6``
(``make sg1066-route``, 4 threads) and came out equal to release 2.0's;
the level then read it in place. Release 2.1's whole build repeats these
runs from a clean checkout (``runs/release-2.1.rst``).

Tie to release 2.0
------------------

``make sg1066_800-tie-record`` wrote ``flow/grades/sg1066_800.sha256`` from
the rebuild; each file was compared with release 2.0's own build folder,
which was still on the machine (``make signoff`` at ``5606702``).

===================================  ==================  =====================================
File                                 sha256              Against release 2.0's build
===================================  ==================  =====================================
``build/sg1066/synth/1_2_yosys.v``   ``cf4a0314...``     equal
``build/sg1066/layout/6_final.def``  ``02d6945a...``     equal (R4's, release 2.0's)
``build/sg1066/layout/6_final.v``    ``d8f73af6...``     equal
``build/sg1066/layout/6_final.gds``  ``f1c7f608...``     equal once the header dates are zeroed
===================================  ==================  =====================================

- Release 2.0's GDS (``2be21b0a...``) carried its write time in the
  library and cell headers, so no two streams of one DEF were equal. The
  GDS stage now writes no date (``flow/stages/6_gds.py``); two streams of
  R4's DEF were then equal byte for byte. Release 2.0's GDS with every
  BGNLIB and BGNSTR date set to zero has sha256 ``f1c7f608...``, the new
  stream's.
- Seen to fail: ``make sg1066_800-tie-broken`` checks the list in a
  scratch folder where the DEF is a copy with the first placed cell moved
  by one database unit::

      build/sg1066/synth/1_2_yosys.v: OK
      build/sg1066/layout/6_final.def: FAILED
      build/sg1066/layout/6_final.v: OK
      build/sg1066/layout/6_final.gds: OK
      sha256sum: WARNING: 1 computed checksum did NOT match
      sg1066_800-tie-broken: the tie failed on the altered DEF, as it must

- ``make sg1066_800-views`` left every file of ``build/sg1066/layout``
  with its size and time (listing before and after compared).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - command
     - result
   * - views
     - ``make sg1066_800-views`` on the work tree after ``3e18eb5``; its
       views committed in ``ab9fe61``
     - SDC and Liberty at 1.25 ns, read back: Liberty within 0.18, 0.34
       and 0.50 ps of the flat block (slow, typical, fast; 5 arcs each),
       both SDC files with no warning, LEF and netlists equal to the
       database
   * - equivalence, scan
     - ``make GRADE=sg1066_800 eq-route`` with the level's ``-o`` files,
       then ``make scan-sim`` on ``build/sg1066/layout/6_final.v``
       (``9a6fef6``)
     - RTL to synthesized netlist exit 0 in 90 s, synthesized to routed
       exit 0 in 127 s (1,160 spares dropped); scan shift 37 passed, 0
       failed, 8 chains (7 of 2,211 to 2,212 flops on clk_core, 507 on
       hclk), each broken copy failed
   * - timing
     - ``signoff run signoff/etamine_bgs_sg1066_800.toml --only
       slack,electrical,clocks``, 4 threads, at ``ab9fe61``
     - slack 36 of 36, electrical 13 of 13 (897 s)
   * - whole run
     - ``make sg1066_800-signoff-whole SIGNOFF_THREADS=6`` at
       ``9a6fef6``, beside CI and release 2.1's layouts
     - ``SIGNOFF PASS etamine_bgs_sg1066_800: 30 passed``, 3,262 s; the
       tie passed before and after
   * - measurements
     - ``make sg1066_800-measure`` at ``9a6fef6``
     - every target met (below), 206 s
   * - early sign-off
     - ``signoff run signoff/etamine_bgs_sg1066_800.toml --early
       build/sg1066/synth/1_2_yosys.v``, 4 threads, at ``8b2b6d1``
     - ``SIGNOFF PARTIAL``: lock, sdc 21 of 21, constrained, exceptions
       3 of 3 pass; 151 s
   * - memory latency
     - ``make sg1066_800-latency``, ``make sg1066_800-latency-gates``
     - no stall on RTL and on the routed netlist
       (``runs/sg1066-800-latency.rst``)

Verdict
-------

::

    PASS  lock         3 of 3     PASS  frozen       3 of 3     PASS  slack       36 of 36
    PASS  design      14 of 14    PASS  equiv        6 of 6     PASS  corners     11 of 11
    PASS  rebuilt      6 of 6     PASS  lvs          7 of 7     PASS  rtl          7 of 7
    PASS  size         2 of 2     PASS  macros      11 of 11    PASS  routing      6 of 6
    PASS  structure    7 of 7     PASS  parasitics   3 of 3     PASS  exceptions   3 of 3
    PASS  bench       16 of 16    PASS  electrical  13 of 13    PASS  constrained 19 of 19
    PASS  placement    4 of 4     PASS  gatesim     24 of 24    PASS  clocks      16 of 16
    PASS  grid         7 of 7     PASS  drc          3 of 3     PASS  sdc         21 of 21
    PASS  coverage     3 of 3     PASS  power        4 of 4     PASS  mutants      2 of 2
    PASS  crossings    7 of 7     PASS  ir           2 of 2     PASS  goals        3 of 3
    SIGNOFF PASS etamine_bgs_sg1066_800: 30 passed; not applicable: antenna, levels, faults, record

Slowest checks, seconds from the start: ir 3,221, mutants 3,071, power
3,022, drc 2,960, gatesim 2,711, sdc 2,371, rtl 2,161.

What follows the period
-----------------------

As sign-off read the func constraints at SS (``timing/func/SS/effective.sdc``
of the whole run), each worked out from the constraints' own 1250 ps:

======================================================  ==========  =========
constraint                                              this level  sg1066
======================================================  ==========  =========
``create_clock clk_core -period``                       1.250 ns    0.9375 ns
``scan_in[0..6]``, ``scan_out[0..7]`` -max, func        0.625 ns    0.46875 ns
``set_max_delay -from rst_n``                           1.250 ns    0.9375 ns
``set_max_delay`` clk_core to hclk, hclk to clk_core    1.250 ns    0.9375 ns
``set_max_delay -from hresetn`` (hclk's)                5.000 ns    5.000 ns
======================================================  ==========  =========

sign-off's ``sdc`` (21 of 21), ``constrained`` (19 of 19), ``exceptions``
(3 of 3) and ``crossings`` (7 of 7) passed on them.

Worst paths
-----------

Setup at SS, func (``timing/func/SS/setup.rpt``):

=========  ==================================  =============================================
slack      start                               end
=========  ==================================  =============================================
+351.9 ps  ``scan_in[1]``                      ``u_clus.u_line.line_label[40][3]``
+371.3 ps  ``s_axis_pt_tvalid``                ``clockgate$_963``
+377.2 ps  ``s_axis_pt_tdata[0]``              ``u_ingest.u_input_fifo.entry[0][0]``
+909.3 ps  ``u_regs.u_core.snap_enabled``      ``u_regs.u_host.copy_enabled`` (crossing bound)
=========  ==================================  =============================================

- The point input's paths keep the grade's +58.78 ps plus the whole
  312.5 ps of the longer period. The scan inputs' func budget is half the
  period (625 ps), so their paths gain only 156.25 ps, and one of them is
  now the worst path. The plan's "near +370 ps" was the point input's.
- Hold at FF, both modes: +12.25 ps (``u_axi.u_write.w_entry_data[1][12]``
  to ``[2][12]``), at SS +25.63 ps, TT +19.37 ps: the grade's figures, as
  hold does not depend on the period.

Figures
-------

=========================================  ===============  ================  =========
figure                                     limit            this level        sg1066 R4
=========================================  ===============  ================  =========
clk_core                                   1.25 ns          1.25 ns           0.9375 ns
setup slack, SS, func                      0                +351.9 ps         +58.78 ps
hold slack, FF / SS                        0                +12.25 / +25.63   the same
static IR drop                             2.5%             1.87%             2.49%
IR at the inner corner, VDD / VSS          2.5%             0.73% / 0.74%     0.96% / 0.99%
power, workload, TT                        -                73.46 mW          96.82 mW
leakage part                               -                1.626 mW          -
SRAM macros' power (3 mW a macro added)    -                62.50 mW          -
cell area (sign-off)                       -                11,531.7 um2      the same
stage excess, placement / tree / global    38 ps            -9.7 / +24.5 /    the same
                                                            -0.1 ps
wire capacitance, placement                10% / 25%        8.9% / 24.9%      the same
wire capacitance, global route             10% / 25%        7.4% / 21.6%      the same
SLVT share at ``6_eco``                    35%              16.35% (11,046    the same
                                                            of 67,571)
starting utilization                       53%              52.53%            the same
clk_core insertion SS / TT / FF, mean      -                196.5 / 151.5 /   -
                                                            128.6 ps
clk_core skew SS / TT / FF                 -                46.6 / 35.7 /     -
                                                            30.1 ps
lines, branches                            90%              99.8%, 99.5%      the same
mutants, control mutants                   -                100%, 100%        the same
DRC violations                             0                0 (66 of 330      0
                                                            windows)
=========================================  ===============  ================  =========

- Stage slack: every clk_core endpoint gains the same 312.5 ps at each
  stage and at sign-off, so the excess (stage slack less margin less
  sign-off slack) repeats the grade's to 0.1 ps; the scan inputs gain
  156.25 ps at both, so they do too. Margins are the grade's 240, 85 and
  30 ps, which built the layout.
- Wire capacitance: the same databases and the same OpenRCX extraction, so
  the same figures; they do not depend on the period.
- IR: the locked 3 mW per macro against the grade's 4 mW. Map of the
  measurement (``flow/measure/ir_map.py``; VDD left, VSS right, 0 to
  17.5 mV):

  .. image:: sg1066-800-ir.png
     :width: 60%
- Starting utilization: release 2.0's floorplan record
  (``build/sg1066/layout/2_floorplan.json``).

What failed or went unchecked
-----------------------------

- Nothing failed.
- drc read 66 of the die's 330 windows.
- lvs: the SRAM macros are black boxes; the kit has no LVS deck.
- antenna: no antenna check on this kit.
- slack, power, ir: paths and power through the SRAM macros rest on their
  typical-only views and are estimates.
- rtl: not a full proof, 151 of 49,180 compare points rest on 20,000
  random cycles, as for the grade.
- The development whole run shared the machine with CI and release 2.1's
  layouts; its times are not an idle machine's.
