Etamine-BGS implementation plan
===============================

Etamine-BGS is one lidar head's background-subtraction and clustering block:
an 800 MHz datapath on ASAP7 with 11 SRAM macros, about 58,000 cells, laid
out flat as one hardened partition that the SoC places four times. The
interface specification (``doc/interface.rst``) says what is seen at the
ports and registers; this plan says how the block is built, clocked, sized
and floorplanned, and where its budgets come from. Figures name the run that
made them; runs are listed in ``runs/``.

Units
-----

The data flows west to east: points enter at the west edge, the ring and the
memory master sit at the L's inner corner, and the output streams leave at
the south edge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
     - Macros
   * - ``u_ingest``
     - input buffer, field unpack, beam and azimuth order checks, column and slot counters, stall rules
     -
   * - ``u_geom``
     - per-beam elevation and range offset, azimuth sine and cosine from a quarter-wave table, ground-frame x, y, z in eight stages
     - ``u_geom_ram`` (fakeram7_128x64)
   * - ``u_ring``
     - four-column ring of records, slot roles, burst valid flags, write queue, port arbitration
     - ``u_ring_ram[0..7]`` (fakeram7_128x64)
   * - ``u_axi``
     - read engine (prefetch), write engine (write-back), error handling
     -
   * - ``u_mix``
     - N_COMP lanes: match, weight update, rank and decision on the foreground path; merge, mean and variance update, replacement and sort off it
     -
   * - ``u_clus``
     - label loop, label line, flat parent table, slot data, merge notices, closing
     - ``u_clus_ram[0..1]`` (fakeregfile_128x64)
   * - ``u_emit``
     - output register, point and box FIFOs
     -
   * - ``u_regs``
     - AHB-Lite slave, shadows, configuration and status crossings, geometry mailbox, counters, irq (hclk and clk_core)
     -

Foreground path
---------------

A point's input handshake is edge e0 and its output register loads at e10,
so the flag leaves 11 cycles after the point enters: the requirement's bound
with no spare stage. The stage table is in the interface specification. The
rank is by weight (the SoC reference document's ordering, "SoC Hardware
Implementation of Real-Time Video Segmentation based on the Mixture of
Gaussian Algorithm", section 2), because ranking by weight over deviation
needs a 16-bit product per pair and does not fit a stage. Mean and variance
updates, the merge of a beam's returns and the sort run off the path and
reach the ring about 12 cycles after the beam ends.

The label loop is the other single-cycle recurrence: the predecessor's label
is one of four candidate roots, so the compare, select, allocation and the
flat re-point of 128 parents all fit one 1.25 ns cycle. Everything that does
not depend on the predecessor (line reads, parent mapping of the line
entries, range-gap tests, the lowest free slot) is computed in the stages
before it.

Sizing
------

``N_COMP`` was set from the first full synthesis (``make synth``, 4 threads,
RTL as of 08:44 on 2026-12-21, the last commit then being ``ff35677``; the
present RTL's figures, from ``make size-table`` at ``12e39b4``, are in the
release notes, "Size"):

.. list-table::
   :header-rows: 1

   * - N_COMP
     - Cells
     - Registers
     - Area (um2)
   * - 2
     - 57,911
     - 15,790
     - 12,913
   * - 3
     - 60,214
     - 16,351
     - 13,280
   * - 4
     - 61,592
     - 16,587
     - 13,467

N_COMP = 2 comes nearest the planned 50,000 cells and is the top's default.
The clusterer is the largest unit (about 31,000 cells alone): its label line
and flat parent table are flops by design (design-review findings DR-1 and
DR-12).

Clocks and resets
-----------------

* ``clk_core`` (1.25 ns) clocks everything but the AHB side; ``hclk`` (5 ns)
  clocks the AHB slave and the shadows. They are asynchronous.
* Only request and acknowledge levels cross, each through a two-flop
  synchroniser (``sync_2ff``); the data they qualify is held still while
  they are in flight. Each crossing is bounded by one clk_core period in the
  SDC (``set_max_delay -ignore_clock_latency``, hold not timed).
* Both resets are synchronised into synchronous resets of their domain; the
  ASAP7 scan flops have no asynchronous reset. ``test_mode`` replaces the
  synchronised resets by their pins.
* Uncertainty: setup 40 ps and hold 8 ps on clk_core, setup 150 ps and hold
  8 ps on hclk. Derates 5% on cells and nets, 10% on the macros, which have a
  typical view only.
* Clock gates are inferred in synthesis (ICGx1, about 1,500) with their test
  enable on ``scan_en``. The macros' clock pins hang on the register tree.

Port budgets
------------

Delays outside the block count from the mean clock arrival at the port
registers, at every corner:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay
     - Inside, of 1.25 ns less 40 ps
   * - ``m_axi_*``
     - clk_core
     - 440 ps
     - 770 ps
   * - ``s_axis_pt_*``
     - clk_core
     - 625 ps
     - 585 ps
   * - ``m_axis_fg_*``, ``m_axis_box_*``
     - clk_core
     - 560 ps
     - 650 ps
   * - ``ahb_*``, ``irq``
     - hclk
     - 2.5 ns
     - 2.35 ns

Every port is registered at the pin, so the inside share is one flop and its
wire. The AHB inputs are the one exception: a zero-wait AHB-Lite slave must
decide its response in the address phase, so they pass the address decode
before their flops; 2.35 ns holds that logic.

Floorplan
---------

* The die is a 3:2 box with its north-east 40% by 40% notched out for the
  memory-fabric router. Its size follows from 53% utilization of the L's
  core: cells and macros of the synthesized netlist over the L's area.
  From the N_COMP = 2 netlist (9,288 um2 of cells, 3,812 um2 of macros): an
  L of 24,838 um2, a box of 217.3 x 144.7 um and a notch of 86.8 x 58.3 um.
* The notch holds no cell, wire, strap or pin: placement and routing
  blockages on every layer, and the grid is cut there.
* Ring macros in two 2 x 2 groups, one along the notch's vertical inner edge
  and one under its horizontal inner edge. Each macro's pins face a channel
  of at least 20 um (22 um as built), so the two 128-bit buses and the ring
  pins do not share one channel (DR-13). ``u_axi`` and the ring controller
  sit at the inner corner between the groups.
* ``u_geom_ram`` by the west edge beside ``u_regs`` and ``u_geom``; the two
  cluster macros south-centre with a 20 um channel between them;
  ``u_emit`` along the south edge.
* Pins: ``m_axi_`` read channels on the notch's vertical inner edge and write
  channels on its horizontal inner edge; point input, AHB, interrupt, clocks,
  resets and test on the west edge; output streams on the south edge.
* Power: M1 rails and M2 followpins, M5/M6 straps, M7 connecting straps and an
  M8/M9 mesh whose M9 straps are the supply pins. The ring macros get M5
  straps at half the pitch of the others, because 24 mW of them sit where the
  notch cuts the mesh on two sides (DR-16).

Spare cells
-----------

Spare islands in the base layers, so that a functional fix can be made as a
metal-only ECO. Stage ``3_spares`` (``flow/stages/3_spares.tcl``), after
global placement and before the scan stitch and the clock tree.

Island
~~~~~~

* Two abutted rows, 4.914 x 0.540 um, 20 cells, 2.48 um2 of cells:

  =====  ==========================================================================
  row    cells (role prefix in the name)
  =====  ==========================================================================
  lower  2 SDFHx1_R (``sdff``), TIEHIx1_L (``tiehi``), TIELOx1_L (``tielo``),
         2 BUFx2_R (``dly``, the cell hold repair inserts), BUFx4_R (``buf``),
         2 INVx1_R (``inv``)
  upper  2 NAND2x1_R, 2 NOR2x1_R, AOI21x1_R, OAI21x1_R, AOI22x1_R, OAI22x1_R,
         XOR2x2_R, XNOR2x2_R, AO22x1_R (selector)
  =====  ==========================================================================

* Names: ``spare_iNN_ROLEk`` (island NN, k-th cell of the role); tie nets
  ``spare_iNN_tiehi`` and ``spare_iNN_tielo``. One prefix, ``SPARE_PREFIX``
  = ``spare_``, finds them all.
* Combinational spares: every input on the island's TIEHI (INV, NAND2,
  AOI21, AOI22, XNOR2) or TIELO (the others), output open. They, the ties
  and the tie nets are ``dont_touch``: no repair sizes, buffers or removes
  them.
* Spare flops: D on TIELO, SE on ``scan_en``, clock on the port net of their
  domain before the tree, so that the tree builder puts them on an ungated
  leaf; stitched into their domain's chain by ``3_scan_stitch`` (hclk
  spares on chain 7). Not ``dont_touch`` (it stops the tree builder,
  ODB-0370); placed ``FIXED`` like every spare, and hold is repaired on
  their chain links as on any flop.
* The stage writes ``build/layout/3_spares.csv`` (name, master, island,
  role, domain, place, orientation) and ``3_spares.rpt``.

Placement
~~~~~~~~~

* Targets, in this order; each island goes on the free sites (rows less taps,
  macros, blockages and earlier islands) nearest its target, within half a
  pitch, else the target is dropped:

  - host: a lattice of half the pitch over the middle 90% of the hclk
    flops' places (``u_regs``' host side), less the grid's own points;
    these islands hold hclk flops;
  - edges: between the grid's points, 4 um (``SPARE_EDGE_INSET``) inside
    the west edge, the south edge and the notch's two inner edges, beside
    the port logic;
  - grid: ``SPARE_PITCH`` = 24 um over the whole L; targets inside a macro
    or the notch are dropped.
* Pitch and share: the L's core less the macros is about 21,000 um2, so a
  24 um grid gives about 37 islands; with the edge and host islands the
  total stays within 1% to 2% of the synthesized standard-cell area
  (9,287 um2, 93 to 186 um2). 20 um would give about 84 islands (2.2%),
  28 um about 47 (1.3%) and a reach of about 20 um.
* Release 1.2's layout (route R10, equal to release 1.2's whole build;
  ``runs/release-1.2.rst``); R9, before ``CTS_SETUP_MARGIN`` went to 75 ps,
  had the same islands: 59 islands (6 host, 4 west, 8 south, 2 notch, 39 grid), 1,180
  cells, 146.24 um2: 1.57% of the synthesized 9,287 um2 (1.36% of the
  design's 10,733 um2 at global placement, after the scan swap).

Reach
~~~~~

Largest distance from a register of the design to the centre of the
nearest island holding each spare type, on release 1.2's ``6_final``
(``6_final_spare_check.rpt``):

=====================================  =========  ========  =================================
spare type                             registers  reach     farthest register
=====================================  =========  ========  =================================
every combinational type and the ties  15,872     18.8 um   ``u_regs.u_host.copy_axi_errors[13]``
clk_core flop                          15,377     18.5 um   ``u_regs.u_core.snap_column[2]``
hclk flop                              495        46.9 um   ``u_sync_rst_host.stage1``
=====================================  =========  ========  =================================

* The hclk reach is set by the host reset synchroniser by the west pins,
  outside the middle 90% of the hclk flops that the host islands cover.

Hold reserve
~~~~~~~~~~~~

* Hold reserve at FF that the base keeps: the flow repairs hold to
  ``ECO_HOLD_MARGIN`` (5 ps) on its own extraction; sign-off reads +12.49 ps
  at FF and +32.95 ps at SS, both modes (release 1.2's whole run). An ECO's new
  path must meet hold on its own, with the delay buffers below.
* Each island holds two delay buffers (``spare_iNN_dly0``, ``dly1``,
  BUFx2_R: 12.8 to 14.4 ps at FF into 1.44 fF from a 5 ps slew, the kit's
  FF Liberty) and one BUFx4_R; an ECO that adds a register path finds at
  least two delay buffers within the reach above, and six host islands'
  twelve beside ``u_regs``' host side (islands 00 to 05).

Checks
~~~~~~

* ``make spare-check`` (``flow/stages/spare_check.tcl``; at placement in CI,
  at ``6_final`` in ``make route``): every listed spare present, in its
  place, at its size, and connected to its island's ties, its domain's
  clock through the tree's buffers alone, ``scan_en`` and its chain; no
  unlisted spare. ``make spare-check-broken`` removes one spare from a
  copy and passes only when the check then fails naming it missing.
* Equivalence: the spare flops have no RTL counterpart. ``eq-place`` and
  ``eq-route`` take every listed spare cell off the candidate copy and tie
  to 0 the nets that a removed output drove into a kept cell (the next
  flop's SI, unread with ``scan_en`` = 0); the run fails unless the removed
  cells are exactly the list (equivalence notes, "Spare cells"). Registers
  compared: 17,386 on each side, as many as the synthesized netlist has.
  Sign-off's own ``equiv`` and ``rtl`` checks read the whole netlist, spares
  in.
* Sizes: the size table and ``cells`` keep the design's cells; spares are
  counted apart (``layout_figures.txt``).

Wire-capacitance correlation
----------------------------

The requirements bound the placement and global-route estimates against
OpenRCX on the final routed database (median 10%, 90th percentile 25%, nets
over 20 um). ``make measure-wirecap`` (``flow/measure/``) measures them.

* Population: signal nets routed over 20 um in ``6_final`` whose driver and
  loads are the same in the stage's database and in ``6_final``.
* Reason: a net that a later repair splits (a hold buffer in front of one of
  its loads) or creates has no counterpart that the stage estimated; its
  error measures the netlist's change, not the estimate.
* Clock nets are left out: before the tree each clock is one ideal net.
* Each run also reports the nets left out, by cause (pins changed; not in
  the stage's database), and the median and 90th percentile over every net
  that the stage estimated, beside the population's.
* Estimates: placement forecasts extraction from the kit's rules in its own
  session (``PLACE_FORECAST_RULES``); global route uses the per-layer table
  fitted to this design (``flow/platform/rc_table.tcl``).
* The flow keeps the splits few: ports are buffered at placement, placement's
  repair keeps the share of the slew and capacitance limits that later
  repairs keep, and no repair after placement rebuilds logic cones. Hold
  buffers after the tree remain the one cause.
* The scan-enable tree's leaf nets are set to M2-M3 at placement
  (``SCAN_ENABLE_LAYERS``), where the router keeps them between the scan
  flops' M2 SE pins, so that estimate and routers take the same layers
  (``runs/scan-enable-study.rst``).

Speed grade sg1066
------------------

* clk_core at 0.9375 ns (1066.7 MHz) on the base's outline and pins, from
  the sources of ECO-1 (route sg1066-r4, release 2.0's die); the grade's
  files are ``flow/grades/sg1066.mk`` and ``constraints/grades/sg1066.sdc``,
  and sign-off reads ``build/sg1066/design.json`` (their description with
  clk_core's ``period_ns`` and ``target_ns`` at the grade's period).
  Change order ECO-2 reaches this die as a metal-only ECO (section "ECO-2
  on the speed grade's die").
* Port budgets stay the base's outside delays, so each port path loses the
  whole 312.5 ps cut: ``s_axis_pt_*`` keep 272.5 ps inside.
* The 53% starting utilization of the same core leaves about 9,350 um2 for
  cells against the base's 9,287 um2: speed is bought with SLVT cells (same
  footprint) before upsizing, and synthesis gets that area budget.

Stage margins
~~~~~~~~~~~~~

Method of "Platform copy, RC table and stage margins", section "Stage
margins": excess of an endpoint = stage slack less the stage's margin less
sign-off slack, setup at SS, func; bound 38 ps; least margin of a run =
worst excess at margin 0 less 38 ps. Runs sg1066-r1 and sg1066-r2
(``runs/sg1066-r1.rst``, ``runs/sg1066-r2.rst``), each against the SS
parasitics of its own ``--only slack,electrical`` sign-off run (``make
sg1066-measure-stage-slack``; 34,602 endpoints; sign-off's worst as read
+46.4 and +42.9 ps), and run sg1066-r3 (``runs/sg1066-r3.rst``, +62.2 ps):

==============  ==================  ======  ============  ===========  ===========  ========
stage, run      database            margin  worst excess  99th pct ex  worst slack  least
==============  ==================  ======  ============  ===========  ===========  ========
placement, R1   ``3_place``         240     +3.8 ps       -117.2 ps    170.9 ps     205.8 ps
placement, R2   ``3_place``         240     -19.7 ps      -95.0 ps     171.0 ps     182.3 ps
placement, R3   ``3_place``         240     -7.6 ps       -116.5 ps    171.0 ps     194.4 ps
tree, R1        ``4_repair``        75      +40.7 ps      -11.1 ps     69.8 ps      77.7 ps
tree, R2        ``4_repair``        80      +38.1 ps      -9.4 ps      72.7 ps      80.1 ps
tree, R3        ``4_repair``        85      +11.1 ps      -31.7 ps     69.5 ps      58.1 ps
global, R1      ``5_global_route``  30      +12.1 ps      -15.5 ps     31.6 ps      4.1 ps
global, R2      ``5_global_route``  30      +13.6 ps      -18.2 ps     39.5 ps      5.6 ps
global, R3      ``5_global_route``  30      +7.1 ps       -18.0 ps     60.7 ps      -0.9 ps
==============  ==================  ======  ============  ===========  ===========  ========

=======================  =======  ======  ==============================================================
variable                 base     sg1066  derived from runs sg1066-r1 to -r3
=======================  =======  ======  ==============================================================
``PLACE_SETUP_MARGIN``   240 ps   240 ps  least 205.8 ps (R1), 182.3 ps (R2): the cluster memories'
                                          write-data pins lose up to 245 ps after placement (R1
                                          ``wdata_in[41]``: 291.3 to 53.3 ps) to the hold buffers that
                                          the tree's repair puts at each pin; 240 keeps 34 ps in hand
                                          over R1 (base, R7a: least 161)
``CTS_SETUP_MARGIN``     75 ps    85 ps   least 77.7 ps (R1 at 75), 80.1 ps (R2 at 80): in both
                                          ``u_clus.u_close.members``, 264 to 270 ps after the tree and
                                          146 to 154 ps at sign-off, which global route's repair sizes
                                          down to its own margin (R1: 1,251 cells, 1,004 of them to a
                                          slower flavour) and pads for hold (R1: 554 buffers); R2 ran
                                          at 80 and missed the bound by 0.1 ps; R3 at 85: excess
                                          +11.1 ps, within it
``GRT_SETUP_MARGIN``     30 ps    30 ps   least 4.1 ps (R1), 5.6 ps (R2), both at
                                          ``u_axi.u_read.u_r_fifo``; -0.9 ps (R3, input FIFO); 30
                                          stays for the repairs' own aim
``CTS_HOLD_MARGIN``      15 ps    15 ps   the base's; sign-off hold +13.2 ps (R1), +13.3 ps (R2),
                                          +12.7 ps (R3) at FF, both modes, against the base's +12.49 ps
``GRT_HOLD_MARGIN``      10 ps    10 ps   the base's
``ECO_SETUP_MARGIN``     10 ps    10 ps   the base's
``ECO_HOLD_MARGIN``      5 ps     5 ps    the base's
=======================  =======  ======  ==============================================================

* Placement meets none of its margin: its worst is 171.0 ps against 240,
  782 endpoints under it, so its repair works on every path under 240 ps
  (4,053 endpoints; 13,761 threshold swaps, SLVT 9.49% of the placed area).
* What the margins pay for in the grade: hold buffers at the cluster
  memories' write-data pins (the 50 ps hold of the macros' view, with the
  memory clocked 35 ps after its write-data registers at FF) and on the
  point input's paths (the input FIFO clocked 28 ps after the mean arrival
  at FF); and global route's sizing for area down to its margin.

Release 2.0's die at 800 MHz
----------------------------

The 800 MHz parts' next full-mask tape-out can take release 2.0's die
instead of release 1.2's base layers, which miss the placement
wire-capacitance 90th percentile. The level ``etamine_bgs_sg1066_800``
signs that die off, unchanged, against the 800 MHz limits.

* What is signed: the grade's synthesized netlist, final DEF, routed
  netlist and GDS in ``build/sg1066``, as release 2.0 built them. No RTL,
  netlist, placement or wiring change is made under this level; a check
  that fails at 800 MHz is listed with its figure and cause.
* The tie: ``make sg1066_800-tie`` checks those four files against
  ``flow/grades/sg1066_800.sha256`` and every goal of the level starts
  from it. When a later change moves the grade's files, the level fails
  and is built from release 2.0's commit. ``make sg1066_800-tie-broken``
  shows the check failing on a DEF copy with one cell moved.
* The grade file ``flow/grades/sg1066_800.mk`` reads the grade's netlist
  and databases in place and writes to ``build/sg1066_800``. Synthesis,
  the layout stages and their content stamps stop with an error under it
  (``GRADE_FROZEN``), and its make goals never remake the grade's final
  database, GDS or netlist (make's ``-o``).
* Constraints: ``constraints/func.sdc`` and ``shift.sdc`` with no
  parameter file, so clk_core is their own 1250 ps and what they work out
  from it follows: the scan ports' func budget (625 ps), the ``rst_n``
  bound (1,250 ps) and the crossing bounds (1,250 ps). Sign-off reads
  ECO-1's design description, whose clk_core is 1.25 ns.
* Limits: the 800 MHz part's (3 mW per SRAM macro, the port budgets of
  440, 625 and 560 ps and 2.5 ns for AHB). The die was closed at
  0.9375 ns against the same outside delays, so every clk_core path gains
  312.5 ps.
* Stage margins: the grade's 240, 85 and 30 ps, which built the layout.
  Every clk_core endpoint gains the same 312.5 ps at a stage and at
  sign-off, so the stage slack correlation is expected to repeat the
  grade's figures; both wire-capacitance correlations read the same
  databases and extraction and must repeat them exactly.
* Memory latency: the ring's tolerance stays 108 cycles to the first R
  beat and 125 cycles from AW to B, 135 ns and 156.25 ns at 1.25 ns. The level
  runs the base's cases at that period: the bench's own DRAM latency and
  exactly the limits (``make sg1066_800-latency``, on RTL, and
  ``make sg1066_800-latency-gates``, on the grade's routed netlist). The
  4/3 scale of the grade does not apply: it puts the first R beat at 144
  cycles.
* Views: func and shift SDC and Liberty at SS, TT and FF written from the
  grade's routed database under those constraints (``make
  sg1066_800-views``), committed in ``views/sg1066_800``; the LEF abstract
  and GDS are release 2.0's.

ECO-2 on the speed grade's die
------------------------------

New silicon at 1066.7 MHz and at 800 MHz takes route sg1066-r4 with
change order ECO-2 as a metal-only ECO, the way release 1.5 carries it on
release 1.2's layers, so that the die keeps R4's placement, tree and
wiring, and with them its correlation figures.

* The grade's netlist already holds ECO-1, so the ECO maps ECO-2's delta
  alone (``eco/eco2_delta.v``, ``eco/eco2_nets.txt``) onto the grade's
  spare cells and routes the changed nets below M5 (``flow/eco.mk``,
  ``flow/grades/sg1066_eco2.mk``, into ``build/sg1066_eco2/layout``). The
  grade's folder is only read.
* Level ``etamine_bgs_sg1066_eco2`` signs the ECO off at 0.9375 ns:
  sources of ECO-1 and ECO-2 at the grade's period, ``[frozen]`` base
  layers, pins, outline, ports and clock tree against R4's DEF, and goals
  of no cell added, removed, moved or resized and no more nets rerouted
  than the apply stage changed.
* Level ``etamine_bgs_sg1066_800_eco2`` signs the same files off at 1.25 ns,
  tied by sha256 (``flow/grades/sg1066_800_eco2.sha256``: the grade's
  netlist, the netlist with the delta, the ECO's DEF, routed netlist and
  GDS), as "Release 2.0's die at 800 MHz" does for R4.
* Measurements on the ECO: the stage databases are R4's, the final
  database and sign-off's parasitics are the ECO's; the chain of databases
  runs through the record of R4's final database that the ECO's apply
  stage writes (``eco_base.sha256``). Wire capacitance takes the nets with
  the same driver and loads at the stage and in the ECO's database, so the
  changed nets drop out. Stage slack leaves out the endpoints whose pin
  the ECO moved to a net of its new cells (the two ECO-2 registers'
  data pins), since no stage timed that path, and lists them with their
  excess.

Verification
------------

* The reference model (``model/``) is bit-accurate to the interface
  specification and writes the bench's vectors; ``tests/test_model.py``
  checks its arithmetic against hand-worked cases.
* The bench (``tb/``) was written from the specification alone and sees the
  design at its ports: 12 runs, listed in ``tb/README.rst`` with the
  review finding each one shows.
* Unit tests under ``tests/unit/`` check the hard invariants of each unit
  against their own models.
* The project's own scripts: scan shift through every chain
  (``tests/scan/``), a four-state reset check (``tests/xcheck/``), and the
  floorplan and scan targets of the placed design
  (``tests/floorplan_check.py``).
