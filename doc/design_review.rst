Design review
=============

The plan was reviewed twice by reading only, against the requirements and the
plan. Each finding below is a case that failed on the plan as first written,
the decision taken, and the bench run, assertion or flow run that shows it on
the design as built. State is ``shown`` when that test ran and passed on the
current design, ``miss`` when it ran and failed, and ``open`` when it has not
run yet. Bench runs are described in ``tb/README.rst``; the states below are
from the bench at commit ``4cb878d`` (all 12 runs pass), the equivalence runs
of ``make eq-place``, and the layouts and sign-off runs R2, S1, R6, R7a and
release 1.1 (``runs/signoff-r2.rst``, ``runs/signoff-s1.rst``,
``runs/signoff-r6.rst``, ``runs/route-r7.rst``, ``runs/release-1.1.rst``).
The speed grade's rows are from its trial, its closure runs R1 (whole
sign-off) and R3, its latency runs and its utilization runs
(``runs/sg1066-trial.rst``, ``runs/sg1066-r1.rst``, ``runs/sg1066-r3.rst``,
``runs/sg1066-latency.rst``, ``runs/sg1066-utilization.rst``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 20 7

   * - ID
     - Failing case
     - Severity
     - Decision
     - Shown by
     - State
   * - DR-1
     - Union by parent: root 4 closes and is reused while absorbed label 9 still points at it, so an object splits.
     - high
     - Flat parent table in flops; a merge re-points every slot of the absorbed root at once; neighbour labels are roots; only roots close; an absorbed slot stays with its root until the root closes.
     - run ``merge`` (U-shaped objects); assertion: no closed root has a live child
     - shown
   * - DR-2
     - Points labeled 9 before 9 merges into 4, and a reused 9, cannot be tied to their box.
     - high
     - Merge notices and column-end records on the box stream, column bits in each point, labels freed one column advance after their box.
     - ``attribution`` check in every run: every point tied to the model's box from the two streams alone
     - shown
   * - DR-3
     - Two foreground returns of one beam get two labels and a phantom box.
     - medium
     - The column predecessor is the previous point of the column, an earlier return of the same beam included; the label line entry is written after the beam's last return.
     - run ``merge`` (multi-return objects)
     - shown
   * - DR-4
     - A dark object returns range 0, is flagged foreground and stretches its box to the sensor.
     - medium
     - Range 0 is a no-return point: background, ages the record, no label, not emitted.
     - run ``merge`` (no-return beams inside an object), run ``workload``
     - shown
   * - DR-5
     - Writes of the last beams of column c land in column c+1's slot after the roles rotate.
     - high
     - Each queued write carries its slot; a slot's write-back starts after its queue drains.
     - ``dram_table`` check in every run (the table after every fired column's write-back); ring assertion that no read meets a queued write of its slot and beam
     - shown
   * - DR-6
     - Late read data, slow W or SLVERR let the ring overwrite or read stale records.
     - high
     - Valid flag per slot and burst; the input stalls at a beam not loaded; a burst is filled only after its write-back left; an error loads an empty record, counts and raises irq.
     - runs ``dram_slow``, ``dram_error``
     - shown
   * - DR-7
     - First enable works on uninitialised memory and writes back below the table; a mid-stream change of COLUMNS leaves the table.
     - medium
     - All-zero record is empty; start_empty rotation with no reads; table base and COLUMNS writable only while disabled and idle.
     - run ``startup``; run ``commit`` (locked registers give ERROR)
     - shown
   * - DR-8
     - Enable written while the stream is idle never takes effect; 64-bit base written in halves straddles a boundary.
     - medium
     - Commit bit; copy at a column boundary or at once while idle; multi-word fields change together; geometry through a mailbox while disabled.
     - run ``commit`` (while idle and while streaming)
     - shown
   * - DR-9
     - rst_n during an AHB access leaves hreadyout low for ever; a stale acknowledge meets a new request.
     - high
     - Core-side accesses complete with ERROR while the core is in reset; handshakes reset from either side; shadows copied again after rst_n; outputs idle from the first reset edge.
     - runs ``reset_core``, ``reset_host``
     - shown
   * - DR-10
     - A cluster ending at the rotation seam never closes; 128 full slots deadlock the stream.
     - medium
     - Close a root not extended in the column just ended, modulo COLUMNS; with no free slot emit the point unclustered, count it and raise irq, never stall.
     - runs ``workload`` (seam), ``exhaustion``
     - shown
   * - DR-11
     - Rank by weight over deviation and the variance update on the foreground path take 13 cycles.
     - high
     - Rank by weight; only the weight update on the path; mean and variance updates, merge and sort off the path.
     - run ``workload`` prints fg_latency_max; placed timing of stages e5 to e8
     - shown
   * - DR-12
     - The cluster-slot macro's single read port is oversubscribed in an all-foreground column.
     - medium
     - Parent and last column in flops; the closing reads only closing slots; same-label runs coalesce in a register.
     - run ``workload`` (stall_cycles 0), run ``exhaustion``
     - shown
   * - DR-13
     - Eight ring macros do not fit as one stack under the notch; one channel carries 1,600 pins.
     - high
     - Two 2 x 2 groups, one on each inner edge of the notch, each facing a channel of at least 20 um.
     - floorplan stage; global route of route R2: 156 gcell edges over the adjusted capacity, none over the physical tracks (``runs/route-r2.rst``)
     - shown
   * - DR-14
     - An unaligned base makes a burst cross 4 KiB; fewer than 5 columns lets a prefetch overtake its write-back.
     - low
     - bg_base aligned to 4 KiB (bits 11:0 not stored); COLUMNS clamped to 5 or more.
     - run ``startup`` (COLUMNS clamped to 5 and 4096, base bits 11:0 not stored); DRAM model checks burst shape and alignment in every run; ``mixture`` at COLUMNS 5
     - shown
   * - DR-15
     - A lost tlast or a repeated beam leaves the column count or a record stale.
     - low
     - Azimuth and beam-order checks at ingest; repeats dropped; a lost tlast advances the column; both counted.
     - run ``order``
     - shown
   * - DR-16
     - 24 mW of ring macros sit where the notch cuts the M8/M9 mesh on two sides.
     - medium
     - Denser grid at the corner; the IR map is judged at the first full pass.
     - sign-off IR drop 1.53% (R2), 1.56% (R6), 1.57% (R7a); ``measure-ir-map`` within 30 um of the inner corner: 1.11% (VDD) and 1.08% (VSS) on route S1, 0.73% and 0.74% on routes R6 and R7a
     - shown
   * - DR-17
     - scan_out is tied low in the RTL but driven after stitching, so equivalence fails.
     - low
     - Scan ports declared as inserted; scan outputs taken off the reference in the project's equivalence runs.
     - ``make eq-place``: the synthesized netlist equal to the RTL, the placed netlist with its chains stitched equal to that, scan_out off both sides
     - shown

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 20 7

   * - ID
     - Failing case
     - Severity
     - Decision
     - Shown by
     - State
   * - R2-1
     - A core reset during a write burst leaves the fabric waiting for W beats, which the next write-back then supplies at the old addresses.
     - high
     - The reset protocol requires the fabric's port to be reset with rst_n and to discard open transactions; the block drives every valid low from the first reset edge.
     - run ``reset_core`` (reset with AW and 5 W beats sent and a read outstanding)
     - shown
   * - R2-2
     - Three unmatched returns replace all three components, the strong wall included.
     - high
     - Unmatched returns replace only components that no return matched, never the strongest non-empty one; returns left without a target stay foreground and do not enter the record.
     - model unit test; run ``merge``
     - shown
   * - R2-3
     - tlast on a column's last foreground point cannot be known within 11 cycles.
     - high
     - ``m_axis_fg_`` has no tlast; the column end is a record on the box stream, and each point carries column bits.
     - port list; every run checks column-end records
     - shown
   * - R2-4
     - An absorbed label is freed at the next advance and reused while the label line still holds it.
     - high
     - An absorbed slot stays allocated until its root closes, and a closed root's slots are freed one advance later, after every line entry that could hold them was rewritten.
     - run ``merge``; assertion: no slot allocated while live
     - shown
   * - R2-5
     - 8-bit weights stop adapting at small rates because steps below one LSB round to zero.
     - medium
     - A specified 12-bit dither from a 16-bit LFSR is added before each weight, mean and variance shift; the model uses the same sequence.
     - model unit test (alpha 0.005); run ``workload``
     - shown
   * - R2-6
     - hresetn alone leaves the core running on table X while software writes table Y.
     - high
     - hresetn alone stops the core as a disable commit does; write-backs finish with the old settings; table settings stay locked until the core reports idle.
     - run ``reset_host``
     - shown

Review of release 1.0
---------------------

Findings on the flow and the hand-off of release 1.0 (``runs/release-1.0.rst``),
shown on release 1.1 (``runs/release-1.1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 20 7

   * - ID
     - Failing case
     - Severity
     - Decision
     - Shown by
     - State
   * - R3-1
     - ``PLACE_HOLD_MARGIN`` is set and read by no stage: a margin that the template claims and no repair keeps.
     - low
     - Removed from ``flow/route.mk`` and from the template's margin table; placement repairs no hold.
     - ``git grep PLACE_HOLD_MARGIN -- flow tools Makefile`` finds nothing; release 1.1's whole run
     - shown
   * - R3-2
     - Two don't-use lists (``flow/config.mk`` and the platform script's edit, read only by the floorplan check); the list in force does not bar DFFLQx4, which has no scan twin with Q.
     - medium
     - One list in ``flow/config.mk``, barring DFFLQx4; the floorplan check reads the list that make passes. Neither release 1.0 netlist used DFFLQx4.
     - floorplan check ``dont_use_setting`` (passes in CI; fails on a list without DFFLQx4)
     - shown
   * - R3-3
     - Chip integration takes LEF, Liberty and SDC from a release, but none is committed or proven equal to the build.
     - medium
     - The six small views committed in ``views/`` with their generator named; six ``[[rebuilt]]`` entries; GDS, SPEF and netlists stay built.
     - sign-off ``rebuilt``, 6 of 6 in release 1.1's whole and release runs; fails on altered copies (``doc/integration.rst``)
     - shown
   * - R3-4
     - DRC reads 66 of 330 windows a run, and no record says which.
     - medium
     - The windows read are taken from each run's clips, identified by content.
     - ``runs/drc-windows.rst``: 159 of 330 on release 1.1's layout over five runs, 171 never read
     - shown
   * - R3-5
     - The README says that ``make signoff`` exits 1 on the listed miss; make returns 2.
     - low
     - README, the Makefile's comment and the release records say that the recipe exits 1 and make returns 2.
     - release 1.1's whole run: make ``Error 1``, exit status 2
     - shown

Review of the spare-cell and ECO plan
-------------------------------------

Findings on the plan to put spare cells into the base layers (release 1.2,
``runs/release-1.2.rst``) and to make change order ECO-1 on them as a
metal-only ECO. The ECO rows were shown by ECO-1 (``runs/release-1.3.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 20 7

   * - ID
     - Failing case
     - Severity
     - Decision
     - Shown by
     - State
   * - R4-1
     - Spare flops with a tied clock, SE or SI fail the full-scan and scan checks, and a flop hooked onto a clock leaf later stretches that leaf.
     - high
     - Spare flops go in at ``3_spares``, before the stitch and the tree: clock on their domain's port net, so that the tree builder puts them on an ungated leaf; SE on ``scan_en``; stitched into their domain's chain (hclk spares on chain 7).
     - floorplan check ``scan_chains`` and the scan shift check with the new chain lengths; the spare check at ``6_final`` (clock through buffers alone); sign-off on release 1.2
     - shown
   * - R4-2
     - dont_touch on a spare flop stops the tree builder (ODB-0370).
     - medium
     - Spare flops are left free (fixed in place, not dont_touch); the final stage's spare check fails on a listed spare that is missing, moved, resized or reconnected.
     - ``make spare-check-broken``: the check fails on a copy with ``spare_i00_dly0`` removed; ``6_final_spare_check.rpt`` of release 1.2, 0 faults
     - shown
   * - R4-3
     - An ECO in which every cell is frozen cannot repair a hold miss.
     - high
     - The base keeps a stated hold reserve at FF and two delay buffers (BUFx2_R, the cell hold repair uses) in every island (``doc/plan.rst``, Hold reserve).
     - reserve and buffers stated on release 1.2; ECO-1's apply stage times hold at FF on every endpoint it feeds (67.6 ps least on estimates, no delay buffer needed) and sign-off reads +12.49 ps at FF on ECO-1's layout, the base's worst, unchanged
     - shown
   * - R4-4
     - The ECO's RTL committed into the frozen sources makes the base no longer rebuildable.
     - high
     - The change is a patch in ``eco/`` that make applies to a copy in the build; ``rtl/`` stays at ``349e8e0``.
     - release 1.3's ``make signoff`` rebuilds release 1.2's final DEF byte for byte, then ECO-1 from the patch; ``rtl/`` unchanged since ``349e8e0``
     - shown
   * - R4-5
     - An ECO hung on the flow's own ECO and fill stages repairs, places and fills, and so moves or adds cells.
     - high
     - The ECO is a stage of its own on the final database: spares reconnected, no repair, placement or fill step; sign-off's ``[frozen]`` with no cell added, removed, moved or resized.
     - sign-off ``[frozen]`` on ECO-1 (base_layers, pins, outline, ports, clock_tree) and the goals cells added, removed, moved and resized 0
     - shown
   * - R4-6
     - Incremental routing moves untouched nets (the router also moves neighbours and clock trunks).
     - high
     - Only the changed nets are routed, in a scratch session with every other net held as special wires, and their wiring spliced into the patched DEF; the stage fails if any other net's wiring differs.
     - ECO-1: nets rerouted 94, the changed nets of the apply stage; the splice check reads every other net equal to the base's DEF and fails on a copy with one moved (``make eco1-splice-broken``)
     - shown

Review of the plan to route ECO-1 below M5
------------------------------------------

Findings on the plan to route change order ECO-1 again so that no mask
above M4 changes (release 1.4, ``runs/release-1.4.rst``; runs E1 to E6 in
``runs/eco1-m4.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 20 7

   * - ID
     - Failing case
     - Severity
     - Decision
     - Shown by
     - State
   * - R5-1
     - The upper masks change when a changed net is routed anew whole, or when a lost pin's branch is cut where it leaves the rest of the net, which can lie on M5 or above through a V4 cut.
     - high
     - No net is routed anew: every changed net keeps its base wiring, held FIXED. A lost pin's branch is cut at the lowest layer that frees the pin: its pieces on M1 to M4 go, its pieces that reach M5 or above stay as stubs, and a cut above M4 is a fault. New wires go on M2 to M4 only (set_net_routing, a die-wide V4 blockage in the router's scratch DEF). The mask check takes the allowed masks as its argument.
     - release 1.4's mask list: M1 to M4 and V1 to V3 differ, nothing above; the mask check fails on a copy with one M5 shape moved (``make eco1-masks-broken``); ``eco_branches.rpt``: the 18 branches lie on M1 to M4, so no stub stays and the antenna report has no net to read
     - shown
   * - R5-2
     - A trimmed net keeps metal on its old pin, which shorts the pin's new net or shuts its access in, or keeps a piece with no pin.
     - high
     - The cut removes every shape on a lost pin (its layer, the layer above and the cut between) and every piece left with no pin or hanging, and checks that none is left; a net that the cut parts is joined again below M5.
     - ``eco_cut.rpt`` 0 faults; the final read-back's ``check_wiring`` 0 faults and ``drt::check_drc`` 0 markers; sign-off's LVS on release 1.4's ECO
     - shown
   * - R5-3
     - A new branch fails to join the kept wiring (an open), or the router moves the kept wiring to join it.
     - high
     - The router loads each changed net's whole base wiring as FIXED wires and adds only what is missing; the splice check proves each kept shape in place in the routed DEF and in the final one, every new shape on M4 or below, and every other net equal to the base.
     - the splice check fails on a copy with a kept wire of a changed net moved by one track (``make eco1-splice-broken``); release 1.4's read-back ``check_wiring`` and sign-off's LVS
     - shown
   * - R5-4
     - A document that does not parse as reStructuredText hides a table or a heading from its readers, and nothing catches it.
     - medium
     - A documents check parses every tracked ``.rst`` with docutils and fails on any warning; it runs in CI.
     - ``make docs-check`` in ``make test``; ``make docs-check-broken`` sees it fail on the unmended Figures table of release 1.3's record (``runs/docs-check.rst``)
     - shown

Speed grade sg1066, plan review
-------------------------------

Findings on the plan for the speed grade sg1066 (clk_core 0.9375 ns,
1066.7 MHz; build folder ``build/sg1066``, grade file
``flow/grades/sg1066.mk``, constraints parameter file
``constraints/grades/sg1066.sdc``, sign-off configuration
``signoff/etamine_bgs_sg1066.toml``). SG-4 and SG-5 are shown on layout R4
(``runs/sg1066-r4.rst``), SG-7 in release 2.0 (``runs/release-2.0.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 20 7

   * - ID
     - Failing case
     - Severity
     - Decision
     - Shown by
     - State
   * - SG-1
     - The ring's memory-latency tolerance is fixed in cycles (first R beat within 108 cycles of the AR handshake, B within 125 of the AW handshake), so at 0.9375 ns a memory that met it at 1.25 ns (135 ns and 156.2 ns) misses: the limits are 101.2 ns and 117.1 ns, and the same DRAM takes 4/3 the cycles.
     - high
     - The limits stay in cycles (ring and two-column read-ahead unchanged); the interface specification states them in ns for each grade ("Memory latency by grade"); the locked bench runs the grade at 4/3 the base's DRAM latencies (read 54, B 14 cycles) and at the stated limits (read 108, B 107 cycles after the last W beat, 125 after AW).
     - ``make sg1066-latency`` (``runs/sg1066-latency.rst``): on the RTL every run of both sets passes, ``stall_cycles`` 0, ``fg_latency_max`` 11; beyond the limits (read 120, B 120) the workload stalls (106 and 162 cycles), as it must. Routed netlist of route sg1066-r4, release 2.0's layout (``make sg1066-latency-gates``): the workload at 4/3 and at the limits passes, stall 0, ``fg_latency_max`` 11 (the limit run once stopped at a 600 s time-out, now 1,800 s).
     - shown
   * - SG-2
     - Port budgets scaled with the period would relax the requirements' outside delays: the SoC's flops and wires do not get faster with clk_core.
     - high
     - Outside delays kept as the locked limits give them in func: 440 ps (``m_axi_``), 625 ps (``s_axis_pt_``), 560 ps (``m_axis_fg_``, ``m_axis_box_``), 2.5 ns (AHB and ``irq``, on hclk); the whole 312.5 ps cut comes off the block's share.
     - sign-off's ``sdc`` check against the grade's configuration in R1's whole run (``runs/sg1066-r1.rst``; ``make sg1066-signoff`` runs it with ``--record``): 21 of 21, input and output delays in func and shift at 3 corners; ``constrained`` 19 of 19. The cost shows in R3 (``runs/sg1066-r3.rst``): the point input into the input FIFO is the worst path, +62.0 ps at SS.
     - shown
   * - SG-3
     - One-cycle recurrences (the clusterer's label loop, the mixture lanes) take nothing from skew: release 1.2's placement read at 0.9375 ns misses in the label loop by 26.4 ps (3 endpoints) and in ``u_clus.u_close`` by 25.2 ps.
     - medium
     - Each recurrence is timed as a path group of its own, from its registers to its registers and their clock gates (``flow/measure/path_groups.tcl``, ``flow/measure/recurrences.py``), after synthesis to the period and before any RTL change; only a recurrence that misses is restructured.
     - the trial's per-unit and recurrence groups (``runs/sg1066-trial.rst``, ``make sg1066-path-groups``): 2,678 recurrence bits found, every recurrence +225.3 ps or more at placement (label loop +233.0 ps); the mixture lanes hold none (e1 to e4 a pipeline), the mixture unit's two recurrences over +520 ps; no RTL restructuring. R3 (``runs/sg1066-r3.rst``) meets 0.9375 ns at +62.0 ps, SS, on the same sources.
     - shown
   * - SG-4
     - The 53% starting utilization on the same core: 53% of the L's core (24,837.8 um2) leaves 9,351.9 um2 for cells; the grade's netlist at the default synthesis effort was 9,379.7 um2 (53.11%, 27.8 um2 over).
     - medium
     - An area table by unit and class (``flow/reports/area_table.py``) parts the period's growth from ECO-1's patch; attempts at the area goal (the default's netlist byte for byte) and at high effort (9,235.3 um2, 52.53%, met); the grade synthesizes at high effort (``GRADE_SYNTH_EFFORT = high`` in ``flow/grades/sg1066.mk``).
     - ``make sg1066-area-table`` and the attempts (``runs/sg1066-utilization.rst``): 9,235.3 um2, 52.53%, synthesis estimate +3 ps; layout R4 on that netlist (``runs/sg1066-r4.rst``): setup +58.78 ps at SS, hold +12.25 ps at FF, ``SIGNOFF PASS`` in its whole run (30 passed), every stage within 38 ps of sign-off, both wire-capacitance targets met.
     - shown
   * - SG-5
     - A drop-in that nothing proves: the grade takes the base's slot in the SoC, but no check compares its outline, pins, ports and LEF abstract with the base's, so a moved pin or a changed blockage reaches integration.
     - high
     - ``[frozen]`` outline, pins and ports in ``signoff/etamine_bgs_sg1066.toml`` against the base's final DEF (``build/layout/6_final.def``); the outline given, not sized, and each pin placed at the base's shape; the LEF abstract compared with the base's by ``tests/dropin/lef_dropin.py`` (``make sg1066-dropin``), seen to fail on altered copies (``make dropin-test``).
     - sign-off's ``frozen`` in R1's whole run (``runs/sg1066-r1.rst``): outline, pins and ports 0 changes; 3 of 3 in R3's killed whole run (``runs/sg1066-r3.rst``). The LEF comparison (``runs/dropin-check.rst``): ``make dropin-test`` sees it fail on altered copies of the base's abstract; R4's abstract against the committed base abstract (``python3 tests/dropin/lef_dropin.py views/etamine_bgs.lef build/sg1066/layout/views/etamine_bgs.lef``; run when the script stood in ``tools/``): ``DROPIN: PASS`` (795 pins, 872 shapes, 32 obstructions on 16 layers, 79 M9 straps); R4's whole run: ``frozen`` 3 of 3 (``runs/sg1066-r4.rst``); ``make sg1066-dropin`` against the base's abstract built in the same run: release 2.0 (``runs/release-2.0.rst``).
     - shown
   * - SG-6
     - Constraints copied per grade keep the 800 MHz figures: a copy of the func SDC edited for the period keeps the scan ports' 625 ps (half of 1.25 ns) and the ``rst_n`` and crossing bounds of 1,250 ps.
     - high
     - One constraints source: ``constraints/func.sdc`` and ``constraints/shift.sdc`` read the period from the grade's parameter file (``constraints/grades/sg1066.sdc``, 937.5 ps, its one place; the base's 1250 ps by default) and work out what follows it: the scan ports' func budget (half the period, 468.75 ps), the ``rst_n`` bound and the crossing bounds. Every tool reads the parameter file first (sign-off's mode list, the router's ``sdc_files``, synthesis by ``source``).
     - R1's whole run (``runs/sg1066-r1.rst``): ``sdc`` 21 of 21 (clk_core 0.9375 ns against the design's target), ``constrained`` 19 of 19; the trial's early run (``runs/sg1066-trial.rst``): clk_core 0.9375 ns and ``scan_in[0]`` -max 0.46875 ns as read; the base's synthesized netlist and DEFs to ``6_final`` equal release 1.2's byte for byte (trial, Base unchanged).
     - shown
   * - SG-7
     - A locked bench with no pending row blocks ``signoff/pending``: a locked ``tb/`` without a pending list counts as an empty one, and the project's list may then add only ``tool:`` rows, so what the grade misses has no row to stand in.
     - medium
     - The lock carries ``tb/pending`` with the one row ``*``, so that ``signoff/pending`` can list what the grade misses.
     - the lock check in release 2.0's whole build and release runs (``runs/release-2.0.rst``): lock 3 of 3 in each of the three configurations, with ``signoff/pending`` as committed; R1's whole run (``runs/sg1066-r1.rst``): lock 3 of 3. The grade closed every target in R4, so it has no row of its own in ``signoff/pending``.
     - shown

Release 2.0's die at 800 MHz, plan review
-----------------------------------------

Findings on the plan to sign release 2.0's die off at 800 MHz as the level
``etamine_bgs_sg1066_800`` (release 2.1; grade file
``flow/grades/sg1066_800.mk``, sign-off configuration
``signoff/etamine_bgs_sg1066_800.toml``, run record
``runs/sg1066-800.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 20 7

   * - ID
     - Failing case
     - Severity
     - Decision
     - Shown by
     - State
   * - DR-32
     - The memory-latency cases at 800 MHz were written as the grade's: a DRAM latency fixed in ns takes the base's cycles at 1.25 ns, and the 4/3 scale puts the first R beat at 144 cycles (180 ns), past the ring's 108-cycle tolerance, so the ring stalls on a part that meets its 135 ns.
     - medium
     - The level runs the base's cases at 1.25 ns: set ``base`` (the bench's own DRAM latency, every case and reset run) and set ``limit`` (read 108, B 107 cycles after the last W beat, 125 after AW), no stall allowed; past the limits the workload must stall. The interface specification states 108 and 125 cycles, 135 ns and 156.25 ns, at 800 MHz.
     - ``make sg1066_800-latency`` on RTL (in CI): base 12 of 12 and limit 11 of 11 pass, stall 0, ``fg_latency_max`` 11; past the limits the workload stalls (106 and 162 cycles) (``runs/sg1066-800-latency.rst``). ``make sg1066_800-latency-gates`` on R4's routed netlist: base and limit workloads pass, stall 0, in the development run and in release 2.1's ``make signoff`` (``runs/release-2.1.rst``).
     - shown
   * - DR-33
     - Nothing tied the level to the released die: it reads the grade's build folder, which ``make signoff`` rebuilds from the current checkout, so a later change to the grade's inputs would have it sign a layout that no mask set holds.
     - high
     - ``make sg1066_800-tie`` checks the synthesized netlist, final DEF, routed netlist and GDS against ``flow/grades/sg1066_800.sha256`` before and after every goal of the level; the GDS stage writes no date, so a GDS has one sha256; the level's grade file builds nothing (``GRADE_FROZEN``, make's ``-o``).
     - ``make sg1066_800-tie`` on the development build (DEF ``02d6945a...``, netlists equal to release 2.0's build, GDS equal to it with the header dates zeroed) and in release 2.1's ``make signoff``, before and after the level's whole run; ``make sg1066_800-tie-broken`` in both: the check fails on a DEF copy with one cell moved by one database unit, on that line alone (``runs/sg1066-800.rst``, ``runs/release-2.1.rst``).
     - shown
   * - DR-34
     - The plan claimed that the level halves views, runs and ECO bases: the timing views belong to the operating point, so Liberty and SDC sets go from two to three and sign-off levels from three to four, and silicon on release 1.2's layers keeps release 1.4.
     - medium
     - The integration notes state the true gain (one GDS and LEF abstract, and one ECO base, for both parts' new silicon; the setup margin at 1.25 ns) and the cost (a third view set, a fourth level).
     - integration notes, "Release 2.2's die for the 800 MHz parts", with release 2.2's figures (``runs/release-2.2.rst``; release 2.1's were ``runs/sg1066-800.rst``).
     - shown

Review of release 2.0
---------------------

Findings on the repository and records of release 2.0
(``runs/release-2.0.rst``), fixed in release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 20 7

   * - ID
     - Failing case
     - Severity
     - Decision
     - Shown by
     - State
   * - R6-1
     - The README's status, size and spares tables had five header cells and seven in the delimiter row, so Markdown showed them as text.
     - low
     - Tables mended; ``tests/docs/check_markdown_tables.py`` (``make md-check``, in CI) fails on any tracked Markdown table whose rows differ in cell count.
     - ``make md-check`` (0 faults); ``make md-check-broken`` sees it fail on a copy of the unmended table.
     - shown
   * - R6-2
     - The README had 420 lines; the requirements ask for a short one that opens with the design, one small picture and the targets table.
     - low
     - README of about 120 lines: design, one picture, status by part, targets by part, open items, running, map; release notes in ``doc/releases.rst``, commands in ``doc/running.rst``.
     - ``make docs-check`` and ``make md-check`` on the new documents.
     - shown
   * - R6-3
     - The tools' names had slipped out of ``tools/``: the ECO mapping script and the widenings study called tools by name, grade files held a synthesis option under its name, documents named the tools, and four scripts in ``tools/`` named none.
     - medium
     - Commands and options reached through ``tools/`` make variables (``SYNTH_EFFORT_SETTING``, ``SYNTH_MAP``, ``PNR``); the four scripts moved to ``flow/reports/`` and ``tests/``; ``make tools-check`` fails on any tracked file outside ``tools/`` that names a tool (the generated views' first lines exempt).
     - ``make tools-check`` passes; ``make tools-check-broken`` (in CI) sees it fail on a planted file; both synthesized netlists byte for byte as before the move.
     - shown
   * - R6-4
     - The grade's "signed off" rested on two runs: in release 2.0's ``make signoff`` its gate-level latency limit case stopped at the 600 s time-out and passed only on a rerun.
     - medium
     - Release 2.1's one ``make signoff`` is the run that each part's status rests on; the README names it per part.
     - release 2.1's ``make signoff`` (``runs/release-2.1.rst``): every step of the grade passed in it, the gate-level latency cases included (560 s and 534 s against the 1,800 s budget); the README's status names that run for each part.
     - shown
   * - R6-5
     - ``runs/sg1066-utilization.rst`` said that the requirements ask for speed in SLVT before upsizing; that was the plan's choice.
     - low
     - The record says whose rule it is, and the implementation plan states it.
     - ``runs/sg1066-utilization.rst``; implementation plan, "Speed grade sg1066".
     - shown

Review of ECO-2 and the document corrections
--------------------------------------------

Findings on release 2.1's function and interface specification, fixed in
releases 1.5 and 2.2 (run records "Release 2.2" and "Document corrections").

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 20 7

   * - ID
     - Failing case
     - Severity
     - Decision
     - Shown by
     - State
   * - E2-1
     - A disable lands at an advance that closes 60 clusters (the box FIFO holds 16) with the box sink held; once ``CTRL.commit`` reads 0 and ``STATUS.core_idle`` reads 1 an enabling commit is applied while the closing still waits for room, and the start clears the closing and its slots: 46 boxes never come, and 46 points reach no box. The same after an ``hresetn`` pulse, and with the enable written 3,000 cycles later with no poll.
     - high
     - ECO-2: while the core is disabled a commit stays pending until the closing of the last advance is in the box FIFO (``regs_core``, ``closing_wait``); at every level the SoC takes: a metal-only ECO with ECO-1 on release 1.2's layers (release 1.5), and a metal-only ECO on the speed grade's route sg1066-r4 (release 2.3's die, at 1066.7 and 800 MHz).
     - cases ``closing_poll``, ``closing_no_poll``, ``closing_host_reset`` in the ``commit`` run (``+closing``): fail on ECO-1's RTL, pass on ECO-2's (``eco/README.rst``, "ECO-2"); equivalence of both releases' netlists to the patched RTL; the levels' whole runs (run record "Release 2.3").
     - shown
   * - E2-2
     - After a disabling commit ``STATUS.core_idle`` read 1 while the closing still waited for the box stream, so the documented sequence (poll ``CTRL.commit``, then ``core_idle``) enabled too early, and the ``BG_BASE_*``, ``COLUMNS`` and geometry lock opened under a closing that reads ``COLUMNS``.
     - medium
     - ECO-2: ``core_idle`` in the snapshot also needs the last closing done while the core is disabled; the lock follows it.
     - check ``eco2_closing_busy`` (128 hclk cycles of STATUS reads with the box sink held): fails on ECO-1's RTL and on a variant without the snapshot's term, passes on ECO-2's.
     - shown
   * - E2-3
     - The specification's attribution rule worked by time and fails under legal backpressure: with the foreground sink held, a merge notice, the column ends and the box leave before the labeled point; with the box sink held, a point of a reused label leaves before the old box.
     - medium
     - Attribution by stream position (interface specification, "Output attribution"); a label is reused from the second column after its root closed.
     - the testbench's scoreboard attributes by position in every run (12 of 12 pass on ECO-2's design, ``make eco1-bench``).
     - shown
   * - E2-4
     - The specification allowed B 129 cycles after AW (110 after the last W beat); a freed write place reaches the next AW 3 cycles after its B, so the steady limit is 125, and at B 110 the input stalls from column 65 of a long stream. The bench's 24-column workload cannot show it.
     - medium
     - Limits corrected to B 125 cycles after AW (107 after the last W beat, 92 at half rate), reads stall from 111; in ns per grade; the latency cases at the limits take B 107.
     - ``make sg1066-latency`` and ``make sg1066_800-latency`` on RTL at B 107, stall 0 (run record "Document corrections"); the gate-level cases at the limits on release 2.3's routed netlist, at 0.9375 and 1.25 ns, stall 0 (run record "Release 2.3").
     - shown
   * - E2-5
     - Release 2.2's die, the speed grade laid out again from ECO-2's sources, missed placement wire capacitance at the 90th percentile (26.2%, and 25.5% with R4's settings), where route sg1066-r4, which new silicon had taken, met it (24.9%).
     - medium
     - ECO-2 as a metal-only ECO on route sg1066-r4 (levels ``etamine_bgs_sg1066_eco2`` and ``etamine_bgs_sg1066_800_eco2``); measurements read R4's stage databases and the ECO's final one.
     - placement wire capacitance 8.9% / 24.8% and every other measurement met at both levels of release 2.3 in one ``make signoff``, both levels ``SIGNOFF PASS`` (run record "Release 2.3").
     - shown
   * - E2-6
     - With every delta cell at the change order's anchor, ``column_advance``'s QN drove a 45 um branch to a spare and slowed the scan path that it also feeds: stage excess at global route +39.6 ps against the 38 ps bound.
     - low
     - Each delta cell on the spare nearest the registers it reads or drives; the cut keeps patches on kept shapes (a via's landing at minimum area).
     - stage excess +4.1 ps at global route on the development build (run record "ECO-2 on route sg1066-r4"); the cut's patch case in ``make eco-wires-test``.
     - shown
