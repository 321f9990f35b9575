Speed grade 1066 MHz: set-up and first trial
============================================

The speed grade sg1066 (clk_core 0.9375 ns, 1066.7 MHz, in place of 1.25 ns)
built on the base's outline through placement and the trial global route,
and timed before any closure work. Worktree of commit ``41b8a20`` with the
set-up below uncommitted. Timing is setup at SS in func, OCV derates and
uncertainty in, ideal clocks, placement's own estimate (the forecast of the
extraction rules), as stage ``3_place`` times it.

Set-up
------

- Grade files: ``flow/grades/base.mk`` and ``flow/grades/sg1066.mk``, read by
  ``flow/grade.mk`` for ``GRADE`` (default ``base``). Each gives the build
  folder (``GRADE_DIR``), the design description (``GRADE_DESIGN``), the
  constraint parameters (``SDC_PARAMETERS``), the outline
  (``FLOORPLAN_DIE_UM``, ``FLOORPLAN_PINS_DEF``) and the stage margins.
  sg1066 reads base and sets what differs.
- Period: ``constraints/grades/sg1066.sdc`` sets ``::clk_core_period``
  (937.5 ps), its one place. ``constraints/func.sdc`` and
  ``constraints/shift.sdc`` read it, with the base's 1250 ps as default, and
  work out from it the scan ports' func budget (half the period, 468.75 ps),
  the ``rst_n`` bound and the crossing bounds. Port budgets 440, 625 and
  560 ps stay as written in both grades.
- Each tool reads the parameter file ahead of the SDC:

  =========  ====================================================================
  tool       how
  =========  ====================================================================
  sign-off   ``[[mode]] sdc = ["constraints/grades/sg1066.sdc", "constraints/func.sdc"]``
  router     ``sdc_files`` in ``flow/stages/common.tcl``: one ``read_sdc`` each,
             in order; variables carry over
  synthesis  ``source`` in ``tools/synth.tcl``: ``read_sdc`` sees copies of the
             script's globals only; two SDC files on its command line or two
             ``read_sdc`` calls do not share a variable (seen: the second file
             read 1250)
  =========  ====================================================================

- Sources: ``build/eco1/design.json`` of ``make eco1-sources`` (REVISION
  0x0000_0102); no RTL copied.
- Outline: the base's die, 217.296 x 144.720 um, given and not sized; notch,
  rows and macros follow from it as in the base (equal ``ROW`` and macro lines
  in both ``2_floorplan.def``). Pins: each at the shape and status of the
  base's ``2_floorplan.def``; the PINS section of ``build/sg1066/layout/3_place.def``
  equals that of release 1.2's ``6_final.def`` (795 pins, supplies in).
- Stage margins: the base's (``PLACE_SETUP_MARGIN`` 240 ps, CTS 75/15,
  global route 30/10, ECO 10/5); measured on the base's layouts, not scaled
  with the period.
- Sign-off configuration ``signoff/etamine_bgs_sg1066.toml``: the locked
  limits, scan ports' func budget [0, 0.46875] ns, ``[frozen]`` keeping
  outline, pins and ports from ``build/layout/6_final.def``.
  ``signoff validate``: valid.
- ``signoff run signoff/etamine_bgs_sg1066.toml --early build/sg1066/layout/3_place.def``:
  lock, placement, exceptions, constrained (19 of 19) and sdc (21 of 21)
  pass, SIGNOFF PARTIAL; the constraints as read give clk_core 0.9375 ns and
  ``scan_in[0]`` -max 0.46875 ns (``build/signoff/etamine_bgs_sg1066.early/timing/func``).

Commands
--------

::

    make synth THREADS=4                  # base, for the hash check
    make place THREADS=4                  # base layout to 3_place
    make route THREADS=4                  # base to 6_final, for the hash check
    make sg1066-synth THREADS=4           # eco1-sources, then build/sg1066/synth
    make sg1066-place THREADS=4           # base floorplan first (pins), then build/sg1066/layout
    make sg1066-route_trial THREADS=4
    make sg1066-path-groups THREADS=4     # build/sg1066/layout/path_groups
    make sg1066-vt-area THREADS=4         # build/sg1066/layout/vt_area.tsv
    signoff validate signoff/etamine_bgs_sg1066.toml
    signoff run signoff/etamine_bgs_sg1066.toml --early build/sg1066/layout/3_place.def -j 4
    make path-groups THREADS=4 PATH_GROUPS_DATABASE=/work/main/build/layout/3_place.odb \
      PATH_GROUPS_NETLIST=/work/main/build/synth/1_2_yosys.v \
      PATH_GROUPS_DIR=build/sg1066/compare/release-1.2_p1250
    make path-groups THREADS=4 SDC_PARAMETERS=$PWD/constraints/grades/sg1066.sdc \
      PATH_GROUPS_DATABASE=/work/main/build/layout/3_place.odb \
      PATH_GROUPS_NETLIST=/work/main/build/synth/1_2_yosys.v \
      PATH_GROUPS_DIR=build/sg1066/compare/release-1.2_p937.5
    python3 flow/measure/path_groups_table.py --kind units \
      --trial build/sg1066/layout/path_groups \
      --base build/sg1066/compare/release-1.2_p1250 \
      --base-at-trial build/sg1066/compare/release-1.2_p937.5

Base unchanged
--------------

Built in the worktree with the grade mechanism, against release 1.2's build
(``/work/main/build``):

================================  ====================================================================
file                              sha256, both
================================  ====================================================================
``synth/1_2_yosys.v``             ``41761f3aeb5a4b1b6cfc82020d67a8db5979d3ef604f2c53fcbb2621473b55ce``
``layout/2_floorplan.def``        ``076b5eb867a66c1b830a3cb9e9626618e85608ab64f6a19bb48597ce8cba865a``
``layout/3_global_place.def``     ``3da76500330ec39d13de63d61fe8cb1eaf80b7fc02515006f21d06aad1ee6289``
``layout/3_place.def``            ``16937164d8f6ee0f7e93c74719e8603e3c2be2b628eeb0eecdd88006b005bb25``
``layout/4_cts.def``              ``37dd699e658f781aafafb191d7663930406e2f3ff01124e2c254c2783e4600f9``
``layout/5_route.def``            ``e87fb484095066208961a1da559fb1445a3816ac9b4e62c1d938e2234e9ee007``
``layout/6_final.def``            ``3042b6ac1dff92641125715d720ccf378e150d4542f1122589f80be17fba3597``
``layout/6_final.v``              ``fcf3cf9363117f4a96414b28ba60af14cfd2f9037d802fb89aa846062b22d5c2``
================================  ====================================================================

- ``make route THREADS=4`` in the worktree: ``4_repair.def`` and
  ``5_global_route.def`` equal too; ``6_final.gds`` differs only in the
  library and structure dates (records with dates zeroed: sha256
  ``9811e959...0248714`` in both).

Figures
-------

=======================================  ======================  ======================
figure                                   trial, 0.9375 ns        release 1.2, 1.25 ns
=======================================  ======================  ======================
synthesis, its own estimate              met, 1 ps to spare      met, 8 ps to spare
synthesized cells (LEF area)             59,003 (9,379.7 um2)    57,901 (9,287.2 um2)
synthesized registers                    15,874                  15,872
SLVT, synthesized: cells / area          4.60% / 2.73%           1.14% / 0.66%
starting utilization of the L's core     53.11%                  52.74%
placed cells, spares and taps apart      65,905 (11,079.6 um2)   62,375 (10,798.0 um2)
SLVT, placed: cells / area               15.68% / 9.49%          3.69% / 2.13%
spares and taps                          4,501 (239.3 um2)       4,541 (244.2 um2)
utilization at placement                 60.92%                  59.81%
setup after placement: WNS / TNS         +170.95 ps / 0          +253.40 ps / 0
endpoints under 240 ps (the margin)      782                     0
trial global route: WNS                  +170.92 ps              +252.96 ps
gcell edges over adjusted capacity       280 (312 tracks)        46 (52 tracks)
=======================================  ======================  ======================

- Core of the L: 24,837.8 um2; at 53% it holds 9,351.9 um2 of cells beside
  the macros' 3,812.2 um2. The trial's netlist is 27.8 um2 over (+0.11
  points); the base's sized die would have grown, the given one does not.
- Cell area: +1.0% synthesized, +2.6% placed against release 1.2.
- Spares: 1,140 against 1,180, 57 islands against 59: the host islands stand
  on a lattice over the middle 90% of the hclk flops, which the trial's global
  placement packs into a smaller box further west (4 host islands against 6;
  ``3_spares.log``).
- Congestion: 165 of the trial's 182 congestion markers lie within 30 um of
  the L's inner corner (release 1.2's placement: 34 of 38;
  ``3_route_trial_congestion.rpt``).
- Release 1.2's placement read at 0.9375 ns: WNS -59.10 ps, TNS -3,460.0 ps,
  132 failing endpoints, 7,983 under the margin. Every path there loses the
  whole 312.5 ps cut (the scan ports' 156.25 ps).
- Release 1.2's column of the trial global route: route_trial of the same
  placement, built in the worktree (its ``3_place.def`` equal, above).
- Sign-off's worst path of release 1.2 uses 1.008 ns (setup +241.9 ps at SS,
  whole run); at placement its worst uses 996.6 ps (arrival 901.1 ps plus
  uncertainty and setup).

Path groups
-----------

``flow/measure/path_groups.tcl``: a group per top-level unit (endpoints by
the first part of the flat name) and one for the output ports; each
one-cycle recurrence a group from its registers to its registers and their
clock gates, in a session of its own. Arrival counts from the launching edge:
clock-to-output, or a port's outside delay, and the logic. Depth: cells on the
data path, the launching register aside. Ends under margin: endpoints under
240 ps, which later stages take (``PLACE_SETUP_MARGIN``). "1.2 at trial
period": release 1.2's placement with the grade's SDC.

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - group
     - trial slack (ps)
     - trial arrival (ps)
     - trial depth
     - trial ends under margin
     - 1.2 slack (ps)
     - 1.2 arrival (ps)
     - 1.2 depth
     - 1.2 at trial period: slack (ps)
     - failing ends
     - TNS (ps)
   * - ``u_axi``
     - 205.6
     - 662.1
     - 8
     - 132
     - 347.8
     - 821.6
     - 18
     - 35.3
     - 0
     - 0.0
   * - ``u_clus``
     - 205.8
     - 650.8
     - 22
     - 88
     - 260.4
     - 916.6
     - 22
     - -52.1
     - 37
     - -915.8
   * - ``u_emit``
     - 186.9
     - 669.4
     - 5
     - 6
     - 373.8
     - 805.4
     - 14
     - 61.3
     - 0
     - 0.0
   * - ``u_geom``
     - 204.6
     - 650.3
     - 20
     - 101
     - 253.4
     - 901.1
     - 24
     - -59.1
     - 53
     - -1442.2
   * - ``u_ingest``
     - 170.9
     - 685.8
     - 3
     - 103
     - 376.9
     - 790.3
     - 13
     - 64.4
     - 0
     - 0.0
   * - ``u_mix``
     - 185.8
     - 668.6
     - 15
     - 126
     - 256.9
     - 910.9
     - 21
     - -55.6
     - 42
     - -1102.0
   * - ``u_regs``
     - 279.3
     - 584.9
     - 12
     - 0
     - 339.3
     - 837.6
     - 29
     - 26.8
     - 0
     - 0.0
   * - ``u_ring``
     - 243.8
     - 603.7
     - 12
     - 0
     - 373.8
     - 786.2
     - 8
     - 61.3
     - 0
     - 0.0
   * - ``u_sync_rst_core``
     - 722.7
     - 146.4
     - 2
     - 0
     - 1042.0
     - 127.6
     - 0
     - 729.5
     - 0
     - 0.0
   * - ``u_sync_rst_host``
     - 4671.7
     - 138.3
     - 2
     - 0
     - 4079.6
     - 713.4
     - 1
     - 4235.8
     - 0
     - 0.0
   * - ``output_ports``
     - 186.4
     - 86.1
     - 3
     - 195
     - 369.5
     - 215.5
     - 2
     - 57.3
     - 0
     - 0.0
   * - ``clk_core``
     - 191.0
     - 664.9
     - 2
     - 31
     - 338.6
     - 829.4
     - 12
     - 26.1
     - 0
     - 0.0
   * - ``hclk``
     - 4674.0
     - 121.4
     - 0
     - 0
     - 4680.5
     - 117.0
     - 0
     - 4680.5
     - 0
     - 0.0

Recurrences
~~~~~~~~~~~

``flow/measure/recurrences.py`` on each synthesized netlist: a register bit
is in a one-cycle recurrence when its own output reaches its data input, or
the enable of its clock gate, through logic alone. 9,098 register bits of
``u_clus`` and ``u_mix`` searched; 2,678 found, the same in both netlists
(``recurrence_registers.log``):

======================  ======  ==========================================================================
recurrence              bits    registers
======================  ======  ==========================================================================
``u_clus.u_label``      1,168   parent (896), free_slots (128), last_phase (128), last_root (7),
                                lowest_free (7), last_labeled, any_free
``u_clus.u_close``      801     notice_map (256), closing_roots, members, release_slots (128 each),
                                union_record (116), point_total (16), column (12), notice_slot (7), ...
``u_clus.u_slot``       502     entry_record (464), entry_slot (28), entry_force, entry_valid (4 each),
                                victim_pointer (2)
``u_clus.u_line``       199     line_set (128), line_root, line_root_copy (21 each), last_range (16),
                                current_beam (7), line_valid (3), ...
``u_mix.u_merge``       6       open, ending, update_valid, any_return, unmatched_count (2)
``u_mix``               2       head (2)
======================  ======  ==========================================================================

- The mixture lanes (``g_lane[k].u_lane``, ``mix_lane``) hold no recurrence:
  e1 to e4 is a pipeline, each register loaded from the stage before. The
  mixture unit's recurrences are the merge's beam state and the record
  buffer's head pointer, 6 levels deep.
- The dither LFSR and the shift registers are loops of other bits, not of a
  bit on itself, and are left out.

Recurrence groups
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - group
     - trial slack (ps)
     - trial arrival (ps)
     - trial depth
     - trial ends under margin
     - 1.2 slack (ps)
     - 1.2 arrival (ps)
     - 1.2 depth
     - 1.2 at trial period: slack (ps)
     - failing ends
     - TNS (ps)
   * - ``rec_u_clus_u_line``
     - 243.2
     - 612.0
     - 19
     - 0
     - 336.7
     - 843.6
     - 24
     - 24.2
     - 0
     - 0.0
   * - ``rec_u_clus_u_label``
     - 233.0
     - 620.9
     - 16
     - 3
     - 286.1
     - 887.3
     - 17
     - -26.4
     - 3
     - -57.8
   * - ``rec_u_mix``
     - 524.9
     - 339.5
     - 6
     - 0
     - 922.3
     - 255.1
     - 3
     - 609.8
     - 0
     - 0.0
   * - ``rec_u_clus_u_close``
     - 225.3
     - 648.2
     - 18
     - 6
     - 287.3
     - 886.0
     - 16
     - -25.2
     - 2
     - -43.0
   * - ``rec_u_clus_u_slot``
     - 232.8
     - 632.7
     - 17
     - 16
     - 424.7
     - 752.7
     - 17
     - 112.2
     - 0
     - 0.0
   * - ``rec_u_mix_u_merge``
     - 536.9
     - 323.0
     - 6
     - 0
     - 760.8
     - 417.1
     - 7
     - 448.3
     - 0
     - 0.0

Worst slack into each RTL register of a recurrence, the ten lowest in the
trial (``recurrences_registers.tsv``):

==================================  ==============  ====================  ======================
register                            trial (ps)      release 1.2, 1.25 ns  release 1.2, 0.9375 ns
==================================  ==============  ====================  ======================
``u_clus.u_close.notice_slot``      +225.3          +287.3                -25.2
``u_clus.u_slot.entry_record``      +232.8          +424.7                +112.2
``u_clus.u_label.lowest_free``      +233.0          +286.1                -26.4
``u_clus.u_line.line_root``         +243.2          +345.5                +33.0
``u_clus.u_line.line_valid``        +248.6          +336.7                +24.2
``u_clus.u_close.notice_valid``     +254.0          +357.4                +44.9
``u_clus.u_close.members``          +256.3          +418.8                +106.3
``u_clus.u_label.last_phase``       +258.9          +389.5                +77.0
``u_clus.u_close.closing_roots``    +259.2          +399.7                +87.2
``u_clus.u_label.parent``           +263.4          +441.8                +129.3
==================================  ==============  ====================  ======================

- The predecessor's label (``u_clus.u_label.last_root``, compare and select
  of four roots): +379.2 ps in the trial, +548.4 ps in release 1.2.

Worst paths
-----------

Full reports: ``build/sg1066/layout/path_groups/units_paths.rpt`` and
``recurrences_paths.rpt`` (trial); ``build/sg1066/compare/release-1.2_p1250/``
and ``release-1.2_p937.5/`` (release 1.2's placement at each period).

Trial, ``rec_u_clus_u_label``: the next lowest free slot, a decode of the
current one into a 128-bit mask and a 128-bit first-set search, 16 cells:

::

    Startpoint: u_clus.u_label.lowest_free[0]$_DFF_P_
    Endpoint: u_clus.u_label.lowest_free[0]$_DFF_P_
    Fanout    Cap   Slew  Delay   Time   Description
                     0.0    0.0    0.0 ^ u_clus.u_label.lowest_free[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         1    1.2   37.0   79.4   79.4 v u_clus.u_label.lowest_free[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         4    5.8   38.2   24.5  103.9 ^ rebuffer3695/Y (INVx2_ASAP7_75t_SL)
         6   10.0   46.7   29.5  133.4 v rebuffer13474/Y (INVx2_ASAP7_75t_SL)
         4    2.5   18.6   39.7  173.1 v _069921_/Y (AND2x2_ASAP7_75t_L)
         7   11.6   50.2   42.0  215.1 v _084856_/Y (AND2x2_ASAP7_75t_SL)
         4    6.0   71.2   47.2  262.3 ^ rebuffer4004/Y (INVx1_ASAP7_75t_SL)
         2    1.5   17.0   38.8  301.1 ^ _090961_/Y (OR2x2_ASAP7_75t_L)
         ...  (8 cells)
         1    0.6   41.3   14.0  620.8 ^ _102056_/Y (AOI211x1_ASAP7_75t_SL)
                    41.3    0.1  620.9 ^ u_clus.u_label.lowest_free[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                 620.9   data arrival time
                          -40.0  897.5   clock uncertainty
                          -43.6  853.9   library setup time
                                 233.0   slack (MET)

Release 1.2 at 1.25 ns, the same group: ``lowest_free[2]`` to
``lowest_free[1]``, 17 cells, arrival 887.3 ps, slack +286.1 ps (-26.4 ps
read at 0.9375 ns).

Trial, ``rec_u_clus_u_close``: the next notice slot, the same decode, mask
and search (``notice_onehot``, ``notice_pool``), 18 cells, arrival 648.2 ps,
slack +225.3 ps.

Trial, worst of the design (``u_ingest``): the point input's valid into the
input FIFO, 3 cells behind the 625 ps outside budget:

::

                          625.0  625.0 ^ input external delay
         1    1.5   16.0    3.2  628.2 ^ s_axis_pt_tvalid (in)
         3    3.3   10.9   17.4  645.6 ^ input4681/Y (BUFx6f_ASAP7_75t_SL)
         3    2.1   11.5   18.4  664.0 ^ remap10532/Y (AND2x4_ASAP7_75t_SL)
         1    0.6   15.0   21.7  685.7 ^ _099385_/Y (AO32x1_ASAP7_75t_SL)
                    15.0    0.1  685.8 ^ u_ingest.u_input_fifo.entry_valid[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                          -40.0  897.5   clock uncertainty
                          -40.8  856.7   library setup time
                                 170.9   slack (MET)

What the recurrences need
-------------------------

- No RTL restructure to reach placement: every recurrence meets 0.9375 ns at
  +225 ps or more, where release 1.2's netlist read -26.4 ps. Synthesis to
  the period and placement's repair took the label loop's arrival from 887 to
  621 ps at about the same depth (17 to 16 cells): sizing, SLVT (2.13% to
  9.49% of the placed area) and rebuffering, not structure.
- Against the 240 ps that later stages take, three clusterer recurrences
  fall short: ``u_close`` by 14.7 ps (6 endpoints), ``u_slot`` by 7.2 ps (16),
  ``u_label`` by 7.0 ps (3). ``u_line`` meets it (+243.2 ps); the mixture
  unit's two keep over 520 ps.
- The closest two, ``lowest_free`` and ``notice_slot``, share one form: the
  next slot is found from the current one within the cycle (7-bit decode,
  128-bit mask, 128-bit first-set). If the tree and routing take the full
  margin, that form is the one to restructure (the second-lowest slot kept in
  a register beside the lowest, so that the search leaves the loop); the
  predecessor-label compare (+379 ps) and the parent re-point (+263 ps) need
  nothing.
- The recurrences are not the binding paths: 782 endpoints lie under the
  margin, 25 of them in recurrence groups. The worst are port paths whose
  outside budget is fixed and so lose the whole 312.5 ps cut
  (``s_axis_pt_*``: 625 ps outside and 40 ps of uncertainty leave 272.5 ps
  for logic and setup, against 585 ps at 1.25 ns; ``m_axis_fg_tready``,
  output ports), then the SRAM read data into the mixture lanes (+185.8 ps) and the
  geometry pipeline (+204.6 ps). These, and congestion at the inner corner
  (280 gcell edges over against 46), decide the closure work, not the
  recurrences.

Open
----

- No clock tree or routing of the grade: the margins' loss is the base's
  estimate, not measured on the grade (``measure-stage-slack`` after
  ``make sg1066-route``).
- ``build/eco1/design.json`` states clk_core at 1.25 ns (``period_ns``,
  ``target_ns``); the grade's sign-off reads it as is.
- ``make signoff`` does not yet build the grade; ``make sg1066-route`` and the
  grade's sign-off configuration stand ready for it.
