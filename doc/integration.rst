Integration notes
=================

The block is placed four times in the SoC, once per lidar head. Each instance
is a hardened partition with its own GDS, LEF abstract, Liberty timing model
and SDC; ``make views`` builds them from the routed block.

Release to integrate
--------------------

* The SoC takes release 1.5 for its 800 MHz parts on silicon built on
  release 1.2's layers, and release 2.3's die for new silicon: at 1066.7
  MHz (level ``etamine_bgs_sg1066_eco2``) and at 800 MHz (level
  ``etamine_bgs_sg1066_800_eco2``, section "Release 2.3's die for the 800
  MHz parts"). Both carry change orders ECO-1 and ECO-2 (interface
  specification, "Configuration crossing"). Figures come from release
  2.3's ``make signoff`` from a clean checkout of ``82bb8d5`` (run record
  "Release 2.3").
* Release 2.3's die is route sg1066-r4, release 2.0's die, with ECO-2 as a
  metal-only ECO on M1 to M4 and V1 to V3 (``eco/README.rst``, "On the
  speed grade's die"): 8 spare cells, 20 changed nets. New silicon takes
  every mask of it. It replaces release 2.2's die, a new layout that missed
  the placement wire-capacitance target. Outline, pins and the LEF
  abstract's lines are release 2.0's.
* Release 1.5: release 1.2's base layers with change orders ECO-1 and ECO-2
  as one metal-only ECO routed below M5 (``eco/README.rst``). It
  supersedes release 1.4 (ECO-1 alone), whose spares and wires it keeps for
  ECO-1's cells; ECO-2 adds 8 spare cells and 19 changed nets. Its views
  are built by ``make eco1-views`` into ``build/eco1/layout/views``; the
  small ones are committed in ``views/eco1/``.
* ``REVISION`` reads 0x0000_0102 in releases 1.4, 1.5 and 2.0 to 2.3:
  ECO-2 adds no register, so software cannot tell an ECO-2 part by it.
* What release 1.5 changes from release 1.2: ECO-2's closing wait, and
  ECO-1's ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 3 (commit_done, and
  ``irq`` with it) and ``REVISION`` at 0x3C (0x0000_0102), per
  "Etamine-BGS interface specification", configuration crossing, register
  map and reset protocol. Ports, pins, outline, clock tree and every base-layer
  shape are release 1.2's (sign-off's ``[frozen]``).
* Masks: M1, M2, M3, M4, V1, V2 and V3 differ from release 1.2
  (``eco_masks.txt``, checked against that list); V4 to V8, M5 to M9 and
  every front-end mask are release 1.2's.
* Views of release 1.5 against release 1.2's (``views/eco1/`` and
  ``views/``): both SDC files equal byte for byte; the LEF abstract holds
  the same lines in another order (the supply pins first, as the ECO's
  database is read from its DEF); the Liberty views differ in table
  indexes and values where the changed nets' loads moved.

Release 2.3 at 1066.7 MHz against release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5 (800 MHz)
     - Release 2.3 (1066.7 MHz)
   * - Function
     - frozen RTL with the patches of ECO-1 and ECO-2, ``REVISION``
       0x0000_0102
     - the same
   * - Masks
     - release 1.2's base layers; the ECO remakes M1 to M4, V1 to V3
     - new tape-out of route sg1066-r4's base layers with ECO-2 on M1 to
       M4, V1 to V3
   * - Outline
     - 217.296 x 144.72 um
     - the same
   * - Pins, obstructions, M9 straps
     - release 1.2's
     - the same: name, layer, shape and place of each pin
   * - Timing views
     - ``views/eco1/`` (``make eco1-views``)
     - ``views/sg1066_eco2/`` (``make sg1066_eco2-views``)
   * - ``clk_core``
     - 1.25 ns
     - 0.9375 ns
   * - ``hclk``; both clocks in scan shift
     - 5 ns; 10 ns
     - the same
   * - Port budgets outside the block
     - ``m_axi_`` 440 ps, ``s_axis_pt_`` 625 ps, ``m_axis_fg_`` and
       ``m_axis_box_`` 560 ps, AHB and ``irq`` 2.5 ns
     - the same in ns
   * - Port budgets inside, after 40 ps setup uncertainty
     - ``m_axi_`` 770 ps, ``s_axis_pt_`` 585 ps, ``m_axis_fg_`` and
       ``m_axis_box_`` 650 ps
     - 457.5 ps, 272.5 ps, 337.5 ps
   * - Scan ports' func budget, half the period
     - 0.625 ns
     - 0.46875 ns
   * - AR handshake to first R beat, 108 cycles
     - 135 ns
     - 101.2 ns
   * - AW handshake to B, 125 cycles
     - 156.2 ns
     - 117.1 ns
   * - Power, bench's workload, TT; of it leakage
     - 73.33 mW; 1.532 mW
     - 96.82 mW; 1.628 mW
   * - Cells, spares and taps apart (``6_eco``, ``make vt-area``)
     - 66,637 (release 1.2's base layers)
     - 67,571 (route sg1066-r4's; the ECO reconnects spares only)
   * - Cell area, spares and taps apart
     - 11,275.9 um2 (release 1.2)
     - 11,387.9 um2 (route sg1066-r4)
   * - SLVT cells (share of cells; of area)
     - 3,973 (5.96%; 6.43%) (release 1.2)
     - 11,046 (16.35%; 12.71%) (route sg1066-r4)
   * - Sign-off setup, func SS; hold, worst (FF)
     - +242.3 ps; +12.49 ps
     - +58.7 ps; +12.25 ps

* Drop-in: ``make sg1066_eco2-dropin`` (``tests/dropin/lef_dropin.py``,
  ``runs/dropin-check.rst``) passes on the ECO's abstract against the
  base's: macro, pin names, directions, pin shapes, 32 obstructions on 16
  layers, 79 M9 straps. Sign-off's ``[frozen]`` holds the ECO to route
  sg1066-r4's base layers, pins, outline, ports and clock tree, and the
  grade's ``[frozen]`` holds R4's outline, pins and ports to the base's.
* Views of release 2.3: LEF, Liberty slow, typical and fast, func and
  shift SDC, each Liberty written in a session of its own corner; read
  back within 5 ps of the flat block, worst 0.18, 0.20 and 0.50 ps (slow,
  typical, fast; 5 arcs each). Committed under the level's ``[[rebuilt]]``
  (``signoff/etamine_bgs_sg1066_eco2.toml``).
* Hold: a top that integrates release 2.3 times hold on the fast view. The
  block's least hold is at FF (+12.25 ps), and the fast view was written in a
  session of the FF corner alone.
* Speed cost, route sg1066-r4 less release 1.2: +934 cells, +112.0 um2
  (+1.0%), SLVT +10.4 points of the cells (``runs/sg1066-r4.rst``).
* Power of release 2.3 on the bench's workload against release 1.5's at
  4/3 the clock: sign-off adds the locked limits' power of each of the 11
  SRAM macros, 4.0 mW at 1066.7 MHz (44.0 mW) against 3.0 mW at 800 MHz
  (33.0 mW).

Release 2.3's die for the 800 MHz parts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.3 signs its die off at clk_core 0.9375 ns and, unchanged, at
1.25 ns against the 800 MHz part's limits: the same GDS, DEF and netlists,
tied by sha256 (``make sg1066_800_eco2-tie``). The 800 MHz parts' next
full-mask tape-out takes it.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5 (800 MHz)
     - Release 2.3's die at 800 MHz
   * - Masks
     - release 1.2's base layers; the ECO remakes M1 to M4, V1 to V3
     - every mask new; the same GDS as the 1066.7 MHz part
   * - LEF abstract
     - ``views/eco1/etamine_bgs.lef``
     - ``views/sg1066_eco2/etamine_bgs.lef`` (the lines of the base's
       ``views/etamine_bgs.lef`` in another order)
   * - Timing views
     - ``views/eco1/``
     - ``views/sg1066_800_eco2/``: func and shift SDC and Liberty at 1.25 ns
   * - Setup at SS, func; hold, worst (FF)
     - +242.3 ps; +12.49 ps
     - +351.9 ps; +12.25 ps
   * - Placement wire capacitance, median / 90th percentile
     - 9.1% / 26.3% (missed)
     - 8.9% / 24.8%
   * - Static IR drop, 3 mW per SRAM macro
     - 1.70%
     - 1.87%
   * - Power, bench's workload, TT; of it leakage
     - 73.33 mW; 1.532 mW
     - 73.46 mW; 1.626 mW

* Gain: one GDS and one LEF abstract for both parts' new silicon, and one
  base for a later metal ECO of that silicon; the placement
  wire-capacitance target met, which release 1.2's layers miss.
* Cost: a third set of Liberty and SDC (the timing views belong to the
  operating point, and release 1.5's stay for silicon on release 1.2's
  layers) and two more sign-off levels.
* Memory path at 800 MHz on this die: the base's tolerance, 108 cycles
  (135 ns) to the first R beat and 125 cycles (156.25 ns) to B. The bench
  at 1.25 ns with its own DRAM latency and at read 108 and B 107 cycles
  after the last W beat shows no stall on RTL (``make
  sg1066_800_eco2-latency``, in CI) and on release 2.3's routed netlist
  (run record "Release 2.3").

Clocks
------

* ``clk_core`` must be the memory-fabric clock of the instance's AXI port,
  800 MHz (release 1.5 and release 2.3's 800 MHz parts) or 1066.7 MHz
  (release 2.3's 1066.7 MHz parts), so that background traffic crosses no
  clock domain.
* ``hclk`` is the AHB fabric clock, 200 MHz, asynchronous to clk_core.
* In scan shift both clocks run at 100 MHz from the tester.
* The block's port budgets count from the mean clock arrival at its port
  registers. The SoC's clock tree must deliver clk_core to the block's pin
  with the latency assumed in the top-level budget; the block's own insertion
  delay is in its Liberty model.

Resets
------

* ``rst_n`` and ``hresetn`` may be asserted asynchronously; each is
  synchronised inside the block. Hold each low for at least 4 cycles of its
  clock with the clock running.
* The memory fabric's port for this instance must be reset with ``rst_n``
  and must discard its open transactions. The block abandons its
  outstanding reads and writes at a core reset and does not complete them.
* ``hresetn`` alone stops the core as a disable does; the table settings
  stay locked until ``STATUS.core_idle`` reads 1.

Memory map and traffic
----------------------

* The background table takes ``COLUMNS * 2048`` bytes from ``BG_BASE``,
  aligned to 4 KiB (8 MiB at 4096 columns).
* Every read and write is a 16-beat INCR burst of 256 bytes, at most four of
  each outstanding, one ID.
* Full rate needs the latency and acceptance given in the interface
  specification's "Full rate" section.

Memory path at 1066.7 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 (the speed grade sg1066) takes the stream at one beam every
two clk_core cycles of 0.9375 ns. The limits stay in cycles, so the SoC's
memory path (fabric and DRAM, from the block's pins) must be 3/4 as long in
ns as at 800 MHz. Figures from the interface specification's "Memory latency by
grade"; full-rate R and W acceptance, one beat a cycle.

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
     - 800 MHz
     - 1066.7 MHz
   * - AR handshake to first R beat
     - 108
     - 135 ns
     - 101.2 ns
   * - AW handshake to B
     - 125
     - 156.2 ns
     - 117.1 ns
   * - last W beat to B
     - 107
     - 133.7 ns
     - 100.3 ns

* The SoC's memory path meets the 800 MHz column for its release 1.5
  parts and release 2.3's 800 MHz parts (135 ns to the first R beat, 156.2
  ns from AW to B), and the 1066.7 MHz column for release 2.3's 1066.7 MHz
  parts: first R beat within 108 cycles of AR (101.2 ns) and B within 125
  cycles of AW (117.1 ns).
* A path of 101.2 to 135 ns (R) or 117.1 to 156.2 ns (AW to B) meets
  800 MHz and stalls the input at 1066.7 MHz.
* Past these limits the point input stalls and the results stay exact: the
  bench's ``dram_slow`` run passes at 534 cycles of read latency and B 267
  cycles after the last W beat (500.6 ns and 250.3 ns at 1066.7 MHz).
* Checked by ``make sg1066_eco2-latency`` and ``make
  sg1066_800_eco2-latency`` on release 2.3's sources (in CI): every bench
  run passes at read 108 and B 107 together, with no input stall in the
  workload run; and on its routed netlist at both periods (run record
  "Release 2.3"). The limits themselves come from the interface
  specification's "Full rate".

Test
----

* ``test_mode`` = 1 replaces both synchronised resets by their pins.
* Eight scan chains: 0 to 6 on clk_core, 7 on hclk, ``scan_in[i]`` to
  ``scan_out[i]``. ``scan_en`` = 1 and ``test_mode`` = 1 shift them.

Physical
--------

* The block is L-shaped in a 3:2 bounding box; the north-east 40% by 40%
  notch is left free for the memory-fabric router and holds no cell, wire,
  strap or pin of the block.
* ``m_axi_`` pins lie on the notch's two inner edges, the read channels on
  one and the write channels on the other; point input, AHB, interrupt,
  clocks, resets and test pins on the west edge; output streams on the south
  edge.
* Signals use M1 to M7. M8 and M9 carry power; the supply pins are the M9
  straps. The static IR-drop limit of 2.5% per rail is the block's share;
  the SoC grid above it has its own budget, since the drops add.

Hand-off views
--------------

``make views`` writes them into ``build/layout/views`` from the final
database of ``make route``:

=============================  ================================================
File                           Content
=============================  ================================================
``etamine_bgs.gds``            layout, cells merged
``etamine_bgs.lef``            abstract: pins, supplies, every layer in use
                               blocked over the L; the notch is open
``etamine_bgs_slow.lib``       timing model at SS, functional mode
``etamine_bgs_typical.lib``    timing model at TT
``etamine_bgs_fast.lib``       timing model at FF
``etamine_bgs.v``              netlist
``etamine_bgs_pg.v``           netlist with supply connections
``etamine_bgs.spef``           extraction of the routed block
``etamine_bgs_func.sdc``       constraints of mode ``func``, flattened
``etamine_bgs_shift.sdc``      constraints of mode ``shift``, flattened
``readback.txt``               read-back record, one line a check
=============================  ================================================

* Each timing model is written in a session with that corner's libraries
  alone, from the functional constraints without their driving cells, so
  that no arc carries the clock port's driver.
* Each model carries the functional constraints' on-chip-variation derate
  (early 0.95, late 1.05) in every arc, as sign-off times the block. A top
  that derates the block's instance counts it twice.
* The models leave out path exceptions given with -through or -to (the
  writer's warning). The functional constraints have only two such pairs,
  the set_max_delay and hold false paths between clk_core and hclk.
* The kit has one extraction rule set: the one SPEF serves every corner.

Spare cells in the views
~~~~~~~~~~~~~~~~~~~~~~~~

* From release 1.2 the base layers hold 59 spare islands (``doc/plan.rst``,
  Spare cells). Both netlists (``etamine_bgs.v``, ``etamine_bgs_pg.v``),
  the GDS and the SPEF hold them; the LEF abstract and the timing models
  show no port or arc of theirs.
* Every spare cell is named ``spare_iNN_ROLEk`` (island NN; roles
  ``sdff``, ``tiehi``, ``tielo``, ``dly``, ``buf``, ``inv``, ``nand2``,
  ``nor2``, ``aoi21``, ``oai21``, ``aoi22``, ``oai22``, ``xor2``,
  ``xnor2``, ``ao22``), tie nets ``spare_iNN_tiehi`` and
  ``spare_iNN_tielo``: ``spare_*`` finds them all.
* Combinational spares and ties are dont_touch in the block's database,
  inputs on their island's ties, outputs open. The 118 spare flops are on
  the scan chains (hclk ones on chain 7), D tied low; a gate-level
  simulation of the netlist sees them as flops that shift with their chain.
* The chains are longer by the spare flops: lengths in
  ``build/layout/reports/layout_figures.txt`` (release 1.2: seven clk_core
  chains of 2,211 or 2,212 flops, chain 7 of 507).

Committed views
~~~~~~~~~~~~~~~

=============================  =========  ===========================================
File                           Committed  Proof
=============================  =========  ===========================================
``etamine_bgs.lef``            views/     sign-off ``rebuilt``, byte for byte
``etamine_bgs_slow.lib``       views/     sign-off ``rebuilt``, within 1% or 0.5 ps
``etamine_bgs_typical.lib``    views/     sign-off ``rebuilt``, within 1% or 0.5 ps
``etamine_bgs_fast.lib``       views/     sign-off ``rebuilt``, within 1% or 0.5 ps
``etamine_bgs_func.sdc``       views/     sign-off ``rebuilt``, byte for byte
``etamine_bgs_shift.sdc``      views/     sign-off ``rebuilt``, byte for byte
``etamine_bgs.gds``            no         built by ``make views`` only
``etamine_bgs.spef``           no         built by ``make views`` only
``etamine_bgs.v``              no         built by ``make views`` only
``etamine_bgs_pg.v``           no         built by ``make views`` only
=============================  =========  ===========================================

* Generator: ``make views``; ``7_abstract.tcl`` writes the LEF and both
  SDC, ``7_timing_model.tcl`` each Liberty view.
* Source of the committed copies: route R10's views (``build/s1/layout``),
  release 1.2's layout (``views/README.rst``). Before release 1.2: route
  R8's (release 1.1); before release 1.1: route R7a's, equal to those of release 1.0's build (below).
* Proof: sign-off's ``rebuilt`` check, one ``[[rebuilt]]`` entry a view in
  ``signoff/etamine_bgs.toml``: built ``build/layout/views/NAME``,
  committed ``views/NAME``. It runs in the whole run of ``make signoff``.
* Refresh: ``make views-refresh`` (``LAYOUT_DIR=...`` for another layout
  folder) copies the six from ``$(LAYOUT_DIR)/views`` into ``views/``; then
  commit. It builds nothing; ``make signoff`` does not call it.
* A router of another version writes another ``generated-by`` line, and the
  LEF and SDC then differ: refresh after a tool change.

Reproducible: no date, no absolute path.

* The six files of R7a's views equal byte for byte those of release 1.0's
  build (``make signoff`` at ``beff90f`` from a clean checkout in another
  folder, runs/release-1.0.rst): ``cmp``, 6 of 6.
* First line of each: the router's own ``generated-by`` line, with its
  version and source (LEF and SDC ``#``, Liberty ``/* */``; the version in
  Tools, section "Versions"). The SDC's
  second line names the libraries without their folders. Liberty
  ``comment`` is empty.
* No match in the six for ``/work``, ``/var``, ``/tmp``, ``/home``,
  ``/opt``, a date, a time of day or ``date``. No stage change was needed.

The check on altered copies: ``signoff run build/cfg-views/etamine_bgs.toml
--only rebuilt`` (the configuration with ``build/layout/`` replaced by
``build/r7a/layout/``), committed paths on a scratch copy of ``views/`` with
one change; tree at ``fcbdba9`` with this section's changes, 5 s each.

====================================================  =====================================================
Copy changed                                          Result
====================================================  =====================================================
none (``views/`` itself)                              PASS rebuilt, 6 of 6: LEF and SDC "equals", each
                                                      Liberty "0 entries differ"
LEF, ``SIZE 217.296`` to ``217.297`` (one byte)       FAIL rebuilt, 5 of 6: etamine_bgs.lef "differs from
                                                      build/r7a/layout/views/etamine_bgs.lef"
func SDC, first line, ``0.25.0`` to ``0.25.1``        FAIL, etamine_bgs_func.sdc "differs"
LEF, a line ``# date: ...`` after the first           FAIL, etamine_bgs.lef "differs"
fast Liberty, first line, ``0.25.0`` to ``0.25.1``    PASS, "0 entries differ"
slow Liberty, one figure 366.12 to 368.00 (+0.51%)    PASS, "0 entries differ"
slow Liberty, the same figure to 376.12 (+2.7%)       FAIL, "1 entries differ ...:
                                                      etamine_bgs/ahb_hready/timing/rise_constraint/values
                                                      (376.12 against 366.12)"
====================================================  =====================================================

* The figure: first value of ahb_hready's rise_constraint, ps.
* LEF and SDC: byte for byte, first line included. Liberty: entry by
  entry, figures within 1% or 0.5 ps, comments aside.

Derate in the models
~~~~~~~~~~~~~~~~~~~~

``write_timing_model`` derates the setup, hold and pulse-width checks, and
neither the clock-to-output arcs nor the clock tree paths
(``min_clock_tree_path``, ``max_clock_tree_path``). ``7_timing_model.tcl``
scales those tables (``cell_rise``, ``cell_fall``) after writing: early
groups (those with an ``sdf_cond``, as the writer's header says, and
``min_clock_tree_path``) by the early factor, the others by the late one.
Transitions and checks stay as written. The figures below come from
one-off router sessions at 2533034, not kept in the repository.

* Smallest case: port clk, BUFx4 to DFFHQNx1, BUFx2 to port q, 10 fF,
  SS LVT libraries, clock propagated, no parasitics. Flat clock to q:
  118.90 ps underated, 124.85 ps with -early 0.95 -late 1.05. The models
  written in the two sessions read back 118.93 ps each; their files differ
  only in the setup and hold tables of d and the pulse width of clk.
* Route R6, SS, unscaled model against the flat block, with and without
  ``unset_timing_derate``: clk_core to scan_out[2], max, model 382.16 ps,
  block 401.00 ps derated, 381.90 ps underated; to m_axi_awaddr[3], min,
  292.22, 277.87 and 292.50 ps. Setup of m_axis_box_tready: model 154.36,
  block 154.36 derated, 134.10 underated.
* Same run: the model's tree paths at clock slew 0, rise, 153.11 ps (min)
  and 194.58 ps (max), are the block's insertion, 145.45 and 204.31 ps,
  less its derate (over 0.95 and 1.05).
* Underated, model and block agree within 0.28 ps: the clock port's slew
  (0 ps both sides, the tables' first index), the propagated tree, the SPEF,
  the 10 fF load and the tables' interpolation leave no more. The slews on
  the path do not move with the derate (scan_out[2]: 33.14 ps at the port
  both ways); the 11.01 ps that its port buffer's input slew forced to 0 takes
  off is the block's figure moving, not a difference to the model.
* ``write_timing_model`` has the options -scene, -corner, -library_name
  and -cell_name (``help write_timing_model``); none sets the derate.
* The scaling is exact for one design-wide factor on every cell and net.
  The stage stops on any other derate, and on a per-cell derate (in
  func.sdc the SRAM macros' 10 %) on a cell that a path to an output port
  or a clock tree passes. On R7a no such path passes the macros.

Each stop, seen once (R7a, SS; the derate procedures alone, or the stage
with ``FUNC_SDC_FILE`` on a copy of func.sdc with one line added):

=============================================  ===========================================================
Input                                          Message
=============================================  ===========================================================
Derate ``-late -clock 1.05``                   views: derate 'set_timing_derate -late -clock 1.05' is no
                                               design-wide -early or -late factor; the model's scaling
                                               is stale
No design-wide -late derate                    views: the constraints set no design-wide -late derate
Derate -cell_delay on ``[get_cells u_x]``      views: derate on objects other than library cells: ...
Late 1.10 on BUFx2_ASAP7_75t_R (port buffers)  views: a path from BUFx2_ASAP7_75t_R reaches port
                                               m_axis_box_tdata[68]; its own derate is not the design's
Late 1.10 on BUFx12f_ASAP7_75t_SL (tree)       views: clkbuf_1_0_0_clk_core/Y of BUFx12f_ASAP7_75t_SL is
                                               on a clock tree; its own derate is not the design's
Model, a setup group typed skew_rising         views: timing group of type 'skew_rising' in ... is
                                               neither a delay nor a check
Model without the header's sdf_cond note       views: ... does not say that early groups have an
                                               sdf_cond; the writer changed
=============================================  ===========================================================

Read-back
~~~~~~~~~

The last step of ``make views`` reads each view with the tool that consumes
it (``flow/stages/7_readback_*.tcl``); a view that does not read fails the
build. Records go beside the views: ``readback_*.txt`` by check, gathered
in ``readback.txt``; the arcs' figures in ``readback_flat_CORNER.tsv``
(block) and ``readback_lib_CORNER.tsv`` (model against block).

* LEF (``7_readback_lef.tcl``): the technology LEF, then the abstract, in
  the router; no parser warning or error. Macro ``etamine_bgs`` found,
  CLASS BLOCK, SIZE and origin equal to the die of ``6_final.odb``; every
  pin equal to the block terminal of its name in direction, use and shapes;
  each routing layer blocked over exactly the L (die less the database's
  notch); no obstruction or pin shape in the notch.
* Liberty (``7_readback_flat.tcl``, ``7_readback_lib.tcl``), one corner a
  session each. Flat: ``6_final.odb`` and ``6_final.spef`` with that
  corner's cell libraries alone and ``func_no_driving_cell.sdc``, derates
  included. Per arc kind, the port with least slack under the block's own
  budgets is compared. Model: the view alone, instantiated in a top with
  the block's ports, clocks propagated from the ports, no derate.
* Both sides time the compared port with its delay at 0 from the clock's
  edge at its port, no clock uncertainty, the SDC's 10 fF output load:
  setup = period less setup slack; hold = less hold slack; clock to output
  = latest (max) or earliest (min) arrival at the port.
* Tolerance 5 ps: the hold margin that the block's last repair keeps in
  hand (``ECO_HOLD_MARGIN``, ``flow/route.mk``). A model further off spends
  more than the block keeps, and a top can meet hold on it and miss flat.
  Port and clock slews are 0 ps, the tables' first index; only the output
  load falls between index points.
* Netlists (``7_readback_netlist.tcl``): each linked with the cell and
  macro LEF and the slow Liberty; warnings fail, but ORD-2011 (no Liberty
  cell) on masters without a signal pin (fillers, decaps, taps). Ports,
  instances by master and signal pin connections equal to
  ``6_final.odb``'s; supply connections too for ``etamine_bgs_pg.v``.
* SDC (``7_readback_sdc.tcl``): each mode's file read in a mode of its own
  on the linked ``etamine_bgs.v``; any warning or error fails, an unmatched
  name among them (STA-0363). Clocks clk_core and hclk.

Arcs compared on route R7a's views (``build/r7a/layout``), tree at 2533034
with this section's stages in the working tree, built by the stage scripts
as the hand-off views block of ``flow/route.mk`` runs them, 2 min 2 s at 4
threads (below). ``make views`` in release 1.0's build from an empty folder
(``make signoff`` at ``beff90f``, runs/release-1.0.rst) made the same
layout and passed every read-back with the same figures.

::

    # PNR: the router's command of tools/tools.mk
    export RESULTS_DIR=$PWD/build/r7a/layout S=$PWD/flow/stages
    cd $RESULTS_DIR
    $PNR $S/7_abstract.tcl
    for c in slow typical fast; do
      VIEW_CORNER=$c $PNR $S/7_timing_model.tcl
    done
    cp 6_final.gds views/etamine_bgs.gds; cp 6_final.spef views/etamine_bgs.spef
    for s in lef netlist sdc; do
      $PNR $S/7_readback_$s.tcl
    done
    for c in slow typical fast; do
      VIEW_CORNER=$c $PNR $S/7_readback_flat.tcl
      VIEW_CORNER=$c $PNR $S/7_readback_lib.tcl
    done

Unscaled: the model of ``7_timing_model.tcl`` at 2533034, read back against
the same flat figures.

=======================================  ======  ========  ========  ==========  ========
Arc                                      Corner  Model ps  Block ps  Difference  Unscaled
=======================================  ======  ========  ========  ==========  ========
setup m_axis_box_tready to clk_core      SS      147.54    147.54    0.00        0.00
setup m_axis_box_tready to clk_core      TT      91.13     91.13     0.00        0.00
setup s_axis_pt_tvalid to clk_core       FF      -4.96     -4.96     0.00        0.00
hold m_axi_wready to clk_core            SS      104.19    104.19    0.00        0.00
hold m_axi_rdata[88] to clk_core         TT      88.82     88.82     0.00        0.00
hold m_axi_rdata[88] to clk_core         FF      82.64     82.64     0.00        0.00
setup ahb_haddr[4] to hclk               SS      765.00    764.91    +0.09       +0.09
setup ahb_haddr[4] to hclk               TT      498.61    498.51    +0.10       +0.10
setup ahb_haddr[4] to hclk               FF      353.25    353.19    +0.06       +0.06
clk_core to m_axis_box_tdata[100], max   SS      480.71    480.47    +0.24       -22.65
clk_core to s_axis_pt_tready, max        TT      299.24    298.98    +0.26       -13.99
clk_core to scan_out[2], max             FF      235.68    235.45    +0.23       -11.00
clk_core to m_axis_box_tdata[68], min    SS      301.98    302.06    -0.08       +15.81
clk_core to m_axi_awaddr[1], min         TT      220.26    220.39    -0.13       +11.46
clk_core to m_axis_box_tdata[68], min    FF      172.85    172.96    -0.11       +8.98
=======================================  ======  ========  ========  ==========  ========

* Every compared arc within 0.26 ps; the three Liberty views pass. Unscaled,
  the clock-to-output arcs miss by 8.98 to 22.65 ps, each the optimistic way.
* R6's views, written by the unscaled stage, still fail (SS: -18.84 and
  +14.35 ps); they are not rebuilt.
* All 452 clocked outputs (the rest are tied to constants), timed as the
  compared ports in a one-off session not kept in the repository: model
  less block -0.04 to +0.41 ps (max) and -0.45 to +0.01 ps (min) at SS,
  +0.08 to +0.38 and -0.28 to +0.01 at TT, +0.08 to +0.41 and -0.20 to
  +0.01 at FF.
* The clock tree paths of the SS view, 149.70 ps (min) and 211.66 ps (max)
  at clock slew 0, rise, equal the block's insertion at SS derated.
* The read-back block of ``flow/route.mk`` ran, unchanged, in a make of
  that block alone on R7a's views: 23 s at 4 threads, every record passing:

::

    lef etamine_bgs.lef: pass, macro etamine_bgs CLASS BLOCK 217.296 x 144.72 um = die,
      795 pins = block terminals (shapes equal), 32 obstructions on 16 layers,
      10 routing layers blocked over the L (26383.0 um2), none in the notch
    lib etamine_bgs_slow.lib: pass, 5 arcs within 5 ps of the flat block, worst 0.24 ps
    lib etamine_bgs_typical.lib: pass, 5 arcs within 5 ps of the flat block, worst 0.26 ps
    lib etamine_bgs_fast.lib: pass, 5 arcs within 5 ps of the flat block, worst 0.23 ps
    netlist etamine_bgs.v: pass, linked with LEF and slow Liberty, 793 ports,
      154221 instances of 252 masters, 294883 signal connections = 6_final.odb
    netlist etamine_bgs_pg.v: pass, linked with LEF and slow Liberty, 795 ports,
      154221 instances of 252 masters, 294883 signal connections,
      308442 supply connections = 6_final.odb
    sdc etamine_bgs_func.sdc: pass, read in mode func on etamine_bgs.v with no
      error or warning, clocks clk_core, hclk
    sdc etamine_bgs_shift.sdc: pass, read in mode shift on etamine_bgs.v with no
      error or warning, clocks clk_core, hclk

The L in the DEF and the abstract
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Route R6, ``6_final.def`` and ``views/etamine_bgs.lef``:

* DEF DIEAREA is the bounding rectangle, (0 0) (217296 144720): 217.296 by
  144.72 um. The DEF has no L polygon.
* Notch: x 130.464 to 217.296 um, y 86.4 to 144.72 um (86.832 by 58.32 um);
  kept on the block as integer properties notch_x_low to notch_y_high.
  L area 26,383.0 um2 of the box's 31,447.1.
* ROW: 520 row positions, y 2.16 to 142.29 um, in 1,136 ROW statements
  (rows are cut round the macros' halos). From y 84.24 um up no row passes
  x 128.304 um, 2.16 um (the core margin) before the notch; below, none
  passes 215.136 um.
* BLOCKAGES: 21, each the notch's box: one layer blockage on each of the
  20 routing and cut layers (V0 to V9, M1 to M9, Pad) and one placement
  blockage.
* Abstract: CLASS BLOCK, SIZE 217.296 BY 144.72, FOREIGN at 0 0; a LEF
  macro has only a rectangular size, so the L is in its obstructions.
* ``write_abstract_lef -bloat_occupied_layers`` blocks the whole die box
  on each layer in use; ``7_abstract.tcl`` cuts each such rectangle to two:
  0 0 217.296 86.4 (the band below the notch) and 0 86.4 130.464 144.72
  (the part beside it). It stops if the notch is not at the upper right
  corner or a rectangle is not the die box.
* 32 obstruction rectangles on 16 layers: M1 to M9, Pad and the six Vt
  implant layers (LVTN to SLVTP). The notch has no obstruction and no pin
  shape; the m_axi pins stand on its inner edges, x 130.464 and y 86.4 um.

Bad inputs
~~~~~~~~~~

Each check on a copy of R6's views with one file changed or removed,
by the same stages with ``READBACK_VIEWS`` on the copy:

=============================================  ===========================================================
Input                                          Message
=============================================  ===========================================================
LEF cut after 3,250 of its 6,500 lines         readback lef: FAIL [WARNING ODB-0219] Error: ERROR
                                               (LEFPARS-1): the file ends too early ... line 3251.;
                                               [ERROR ODB-0292] LEF data ... is discarded due to errors
LEF without its M5 obstructions                readback lef: FAIL etamine_bgs.lef against 6_final.odb:
                                               layer M5 blocked over 0.0 um2 of the L's 26383.0
Slow Liberty, m_axis_box_tready setup +10 ps   readback lib slow: FAIL etamine_bgs_slow.lib beyond 5 ps
                                               of the flat block: setup_core m_axis_box_tready: model
                                               164.36 ps, block 154.36 ps; ...
Slow Liberty missing                           readback lib slow: FAIL .../etamine_bgs_slow.lib is missing
func_no_driving_cell.sdc missing               readback flat slow: FAIL .../func_no_driving_cell.sdc is
                                               missing
etamine_bgs.v, a master renamed to ..._XX      readback netlist etamine_bgs.v: FAIL ... [ERROR ORD-2013]
                                               instance load_slew4117 LEF master BUFx2_ASAP7_75t_XX not
                                               found.
etamine_bgs_pg.v, one filler instance removed  readback netlist etamine_bgs_pg.v: FAIL against
                                               6_final.odb: 14020 instances of FILLER_ASAP7_75t_R, the
                                               block has 14021; 306292 supply pin connections, the block
                                               has 306294
etamine_bgs_func.sdc, false path to no pin     readback sdc etamine_bgs_func.sdc: FAIL 2 messages, first
                                               [WARNING STA-0363] pin 'u_regs.u_host.no_such_register/D'
                                               not found.
=============================================  ===========================================================
