ECO-1: commit_done interrupt and REVISION
=========================================

Change order ECO-1 makes release 1.3 of Etamine-BGS from release 1.2, and,
with the same function and spares routed below M5 (``runs/eco1-m4.rst``),
release 1.4, which supersedes 1.3. The
RTL, reference model and bench of release 1.2 stay frozen; ECO-1 is a patch
that make applies to copies in the build, so make still rebuilds release
1.2's database from the frozen files unchanged.

Change
------

.. list-table::
   :header-rows: 1

   * - Item
     - Base (release 1.2)
     - ECO-1 (release 1.3)
   * - ``IRQ_STATUS`` bit 3
     - reads 0, writes ignored
     - commit_done: set in the hclk cycle in which ``CTRL.commit`` changes from 1 to 0, every completed commit, the automatic one after ``rst_n`` included; sticky, write 1 to clear; set and written 1 in the same cycle stays set; cleared by ``hresetn``; a commit that the host reset cuts off does not set it
   * - ``IRQ_ENABLE`` bit 3
     - reads 0, writes ignored
     - read/write
   * - ``irq``
     - ``|(IRQ_STATUS & IRQ_ENABLE)``, bits 2 to 0
     - the same, bits 3 to 0
   * - 0x3C
     - unmapped: reads 0, writes ignored, OKAY
     - ``REVISION``: reads 0x0000_0102, writes OKAY and ignored

"Etamine-BGS interface specification", sections "Register map" and "Reset
protocol", gives both releases.

Patch
-----

``eco/eco1.patch``: one unified diff, applied with ``patch -p1``.

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/regs_host.sv``
     - flop ``commit_irq`` (``IRQ_STATUS`` bit 3) with the reset, set and write-1-to-clear rules of bits 2 to 0; ``irq_enable`` 4 bits; ``commit_finished = commit_req_q && !commit_pending_next`` from existing state (``CTRL.commit`` falls only from ``commit_req_q`` out of reset); ``REVISION`` as constant terms on the read data at word address 0x0F; ``irq`` over 4 bits
   * - ``model/etamine_model.py``
     - ``REVISION`` register; ``commit_done`` set at every completed commit and cleared by a write of 1; ``IRQ_ENABLE`` 4 bits; ``counts()`` keeps bits 2 to 0, so ``counts.hex`` is unchanged
   * - ``tb/etamine_tb.sv``
     - ECO-1 checks inside the 12 runs; bit 3 predicted by the bench
   * - ``tb/README.rst``
     - the bench's ECO-1 section

Size
----

``make eco1-gates``: generic synthesis (yosys, no kit cells) of the host
register unit alone.

.. list-table::
   :header-rows: 1

   * - Release
     - Cells
     - Flops
   * - base (release 1.2)
     - 2059
     - 486
   * - ECO-1 (release 1.3)
     - 2069
     - 488

* New flops: ``commit_irq``, ``irq_enable[3]``. The 1 to 0 edge of
  ``CTRL.commit`` takes no flop.
* Logic by hand count, two-input gates: edge 1, ``commit_irq`` next value
  7, ``irq_enable[3]`` next value 2, bit 3 of the two read rows 4,
  ``REVISION`` decode and 2 OR inputs 5, ``irq`` term 2; 21 in all.

Build and run
-------------

Top Makefile line: ``-include eco/eco.mk``. Alone:
``make -f eco/eco.mk TARGET``.

.. list-table::
   :header-rows: 1

   * - Target
     - Job
   * - ``eco1-sources``
     - content stamp of the inputs (``build/eco1/inputs.sha256``); copies of the changed frozen files in ``build/eco1/src``, patched with no fuzz (a hunk that does not apply exactly fails); ``build/eco1/design.json`` naming the copies for changed files, the originals otherwise
   * - ``eco1-bench``
     - sign-off lock, design and bench on ``signoff/etamine_bgs_eco1.toml``, into ``build/eco1/signoff-bench``
   * - ``eco1-function``
     - sign-off lock, design, bench, coverage and mutants, into ``build/eco1/signoff-function``
   * - ``eco1-model``
     - release 1.2's model tests on the patched model (vector comparisons replaced, below) and ``eco/test_eco1_model.py``, in ``build/eco1/model-check``
   * - ``eco1-gates``
     - the size table above, into ``build/eco1/gates``

* ``eco/eco_design.py`` writes the design description: every path that the
  patch's ``+++ b/`` lines name goes to its copy.
* The patched model reads commit_done in the order run's read of
  ``IRQ_STATUS``, so its vectors differ from ``tests/cases`` in that word.
  ``eco/test_eco1_model.py`` allows that bit alone; the bench adds it to
  the frozen vectors.
* The sign-off configuration is a first version for the function group;
  the layout part (``[files]``, ``[frozen]``, ``[[rebuilt]]``) is to come.

Tests
-----

The bench's checks: "Testbench", section "ECO-1 (release 1.3)".

.. list-table::
   :header-rows: 1

   * - Requirement
     - Check, run
   * - commit_done after a requested commit, mid-traffic
     - ``event*_commit_done``, ``commit``: four commits, one landing at a column end while the points flow
   * - after the automatic commit after ``rst_n``
     - ``reset_core_automatic_commit_done``, ``reset_core``, points flowing
   * - after ``hresetn``
     - no automatic commit follows ``hresetn`` alone (no shadow written since). ``eco1_reset_commit_done``, ``startup``: bit 3, set before the test-mode reset, reads 0 after it. ``reset_host_commit_cut``, ``reset_host_commit_done``, ``reset_host``: a commit cut off mid-column sets nothing, also under a write of 1 on the cutting edge; the next start commit sets it (``start_commit_done``)
   * - set in the cycle of the fall
     - every watch reads ``CTRL`` in every hclk cycle; ``irq`` (bit 3 alone enabled) rises with the read where commit first reads 0
   * - write 1 to clear
     - ``*_commit_done_clear``, ``commit``, ``reset_core``, ``startup``
   * - set and written 1 in the same cycle
     - ``commit_done_same_cycle``, ``startup``
   * - ``irq`` with the enable on and off
     - ``event*_commit_done`` alternate 8 and 0 in ``IRQ_ENABLE``; ``start_commit_done`` with 7
   * - ``REVISION`` read, write ignored
     - ``revision``, ``revision_write_ignored``, ``startup``; ``eco1_reset_revision`` every run
   * - access in the first cycle after each reset
     - ``eco1_reset_*`` every run (both resets): a ``CTRL`` commit in the last cycle of the reset, then ``IRQ_STATUS``, ``REVISION``, ``CTRL``, ``IRQ_ENABLE`` from the first cycle after; ``reset_core_commit_done``, ``reset_core_revision`` in the second and third cycle after ``rst_n``
   * - model
     - ``eco1-model``: 40 of release 1.2's model tests and 5 of ECO-1 pass

Results
-------

``make -f eco/eco.mk eco1-function`` (signoff 1.6d, Verilator 5.046): lock,
design, bench, coverage and mutants pass; verdict PARTIAL (the other groups
not run).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Simulation, s
   * - workload
     - BENCH PASS
     - 0.19
   * - startup
     - BENCH PASS
     - 0.16
   * - backpressure
     - BENCH PASS
     - 0.14
   * - dram_slow
     - BENCH PASS
     - 0.23
   * - dram_error
     - BENCH PASS
     - 0.13
   * - commit
     - BENCH PASS
     - 0.14
   * - order
     - BENCH PASS
     - 0.13
   * - exhaustion
     - BENCH PASS
     - 0.09
   * - merge
     - BENCH PASS
     - 0.38
   * - mixture
     - BENCH PASS
     - 0.51
   * - reset_core
     - BENCH PASS
     - 0.24
   * - reset_host
     - BENCH PASS
     - 0.56

* Seconds: wall time of each run's simulation, from its log.
* All 12 runs: 2.9 s of simulation (``rtl_simulation_s``), limit 40 s.
* Coverage: lines 99.78 % (2250 of 2255), branches 99.54 % (1289 of 1295).
* Mutants: 30 of 30 caught (bar 26; 3 of them by a hang), control 20 of 20
  (bar 14; 1 by a hang); no survivor. 2 of the 50 lie in ``regs_host``,
  none in ECO-1's lines.

Variants of ECO-1's lines
~~~~~~~~~~~~~~~~~~~~~~~~~

Outside sign-off: 22 hand-made variants of the patched ``regs_host.sv``,
each built with the bench and run in ``startup``, ``commit``,
``reset_core``, ``reset_host``, ``workload`` and ``dram_error``.

.. list-table::
   :header-rows: 1

   * - Variant
     - Failing runs
   * - edge: fall inverted; request term dropped; stuck 0; request inverted
     - startup, commit, reset_core; + reset_host; all six; startup, commit, reset_core, reset_host
   * - set not sticky
     - all six
   * - reset branch off; reset lost
     - startup; startup
   * - write of 1: clear inverted; no clear; clear over set; reset term dropped; decoded at IRQ_ENABLE
     - startup, commit, reset_core, reset_host; the same; startup; reset_host; startup, commit, reset_core
   * - bit 3 of IRQ_STATUS read 0
     - all six
   * - IRQ_ENABLE bit 3: not written; read 0; reset value 1
     - startup, commit, reset_core; startup; all six
   * - irq: bit 3 left out; AND as OR
     - startup, commit, reset_core; all but dram_error
   * - REVISION: value; address; decode off; decode always on
     - all six in each

* 22 of 22 variants fail a run (``startup`` alone catches 21).
* ``(commit_wanted || commit_req_q)`` as the edge's first term passed every
  run: ``commit_wanted`` alone never falls out of reset. That term was
  taken out of the RTL.

ECO-2: a commit after a stop waits for the closing
==================================================

Change order ECO-2 makes releases 1.5 and 2.2. A stopped core's last
advance may close more clusters than the box FIFO holds (16 records); its
closing then waits for the box stream. Before ECO-2 an enabling commit
applied in that wait cleared the closing and its slots, and the records not
yet in the FIFO were lost. ECO-2 is a second patch, applied after ECO-1's
to the same copies; the frozen files stay as they are.

Change
------

.. list-table::
   :header-rows: 1

   * - Item
     - Before (releases 1.2 to 1.4, 2.0, 2.1)
     - ECO-2 (releases 1.5, 2.2)
   * - a commit while the core is disabled
     - applied once ingest is idle (and, to enable, the memory master)
     - also waits until the closing of the last advance is in the box FIFO; ``CTRL.commit`` reads 1 until then
   * - ``STATUS.core_idle`` while disabled
     - ingest idle and memory master idle
     - also the closing of the last advance done; the lock of ``BG_BASE_*``, ``COLUMNS`` and ``GEOM_DATA_HI`` opens only then
   * - records of the stopping advance (disabling commit or ``hresetn``)
     - lost from the first one not yet in the box FIFO when an enabling commit lands
     - every merge notice, the column-end record and every closed box before the next run's first record
   * - a commit while the core runs
     - at the column boundary
     - unchanged

"Etamine-BGS interface specification", sections "Configuration crossing",
"Enable and start-up" and "Closing and freeing", gives both.

Patch
-----

``eco/eco2.patch``: one unified diff on ECO-1's copies, applied after
``eco/eco1.patch`` with ``patch -p1``.

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/regs_core.sv``
     - input ``closing_done``; ``closing_wait = !core_run_q && !closing_done``; ``commit_pending_q``'s next value and the snapshot's ``snap_idle`` also ``&& !closing_wait``; assertion ``start_after_closing`` (``core_start`` only with the closing done)
   * - ``rtl/u_regs.sv``, ``rtl/etamine_bgs.sv``
     - the clusterer's ``closing_done`` to ``regs_core``
   * - ``model/etamine_model.py``
     - ``host_reset()``: host registers to their reset values, a pending commit cut off, a running core stopped at its next column boundary after that advance's records, as a disabling commit already was
   * - ``model/gen_vectors.py``
     - the cases ``closing_poll``, ``closing_no_poll``, ``closing_host_reset``; event codes 6 to 8; ``--eco2`` writes (or with ``--check`` compares) their folders alone
   * - ``tb/etamine_tb.sv``
     - event codes 6 (box sink held), 7 (``eco2_closing_busy``), 8 (``hresetn`` pulse); ``+closing``: the three cases after the run's own checks; a new run's attribution epoch from its enabling commit's fall
   * - ``tb/README.rst``
     - the bench's ECO-2 section
   * - ``design.json``
     - the ``commit`` run as ``+test=commit +closing`` (sign-off allows twelve runs)

* Vectors: ``tests/cases/closing_poll``, ``tests/cases/closing_no_poll``,
  ``tests/cases/closing_host_reset``, from ``python3 model/gen_vectors.py
  --eco2`` on the patched model and generator.
* The model needed no change for the order: an advance's records go to the
  stream before a commit that lands there is applied.

Tests
-----

The bench's part: "Testbench", section "ECO-2: a stopped core's closing".

.. list-table::
   :header-rows: 1

   * - Requirement
     - Check
     - Run
   * - the stopping advance's 58 closed boxes and merge notice before the next run, enable after polling CTRL.commit and STATUS.core_idle
     - ``box_records``, ``column_ends``, ``attribution``
     - ``commit`` (``+closing``), case ``closing_poll``, box stream held 2,000 cycles
   * - an enabling commit written during the closing stays pending
     - the same; the enable's ``event*_commit_done``: CTRL.commit falls 262 hclk cycles after the write (case alone; 40 before ECO-2)
     - case ``closing_no_poll``: box stream ready 1 cycle in 32, enable 400 cycles after CTRL.commit reads 0, no STATUS poll
   * - the same after ``hresetn`` alone
     - the same
     - case ``closing_host_reset``, box stream held
   * - ``STATUS.core_idle`` reads 0 while the closing waits
     - ``eco2_closing_busy``: 128 hclk cycles of STATUS reads after the stop, box sink held
     - cases ``closing_poll``, ``closing_host_reset``
   * - N_COMP 4
     - the three cases at N_COMP 4 (only ``dram_out.hex`` differs)
     - outside sign-off, below
   * - model
     - ``eco2-model``: ``eco/test_eco2_model.py``, 15 tests: the committed vectors, the release runs unchanged without ``--eco2``, the order of the stopping advance's records at N_COMP 2 and 4, attribution within each run, ``host_reset()``
     -

Results
-------

``make eco1-bench ECO1_THREADS=4`` (signoff 1.6d, Verilator 5.046), both
patches: lock 3 of 3, design 14 of 14, bench 16 of 16; verdict PARTIAL (the
other groups not run).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Simulation, s
     - Cycles
   * - workload
     - BENCH PASS
     - 0.18
     - 13,070
   * - startup
     - BENCH PASS
     - 0.17
     - 17,152
   * - backpressure
     - BENCH PASS
     - 0.17
     - 11,110
   * - dram_slow
     - BENCH PASS
     - 0.40
     - 22,406
   * - dram_error
     - BENCH PASS
     - 0.20
     - 11,102
   * - commit, with the three cases
     - BENCH PASS
     - 0.42
     - 41,114
   * - order
     - BENCH PASS
     - 0.11
     - 11,142
   * - exhaustion
     - BENCH PASS
     - 0.17
     - 9,918
   * - merge
     - BENCH PASS
     - 0.67
     - 27,714
   * - mixture
     - BENCH PASS
     - 0.72
     - 42,482
   * - reset_core
     - BENCH PASS
     - 0.29
     - 15,814
   * - reset_host
     - BENCH PASS
     - 0.75
     - 52,454

* Seconds: wall time of each run's simulation, from its log; cycles:
  clk_core cycles from time 0 (``FIGURE cycles``).
* All 12 runs: 4.3 s of simulation (``rtl_simulation_s``), limit 40 s.

Before and after ECO-2
~~~~~~~~~~~~~~~~~~~~~~

Outside sign-off: the patched bench built with Verilator 5.046 as
"Testbench", section "Running", shows, on ECO-1's RTL and on ECO-2's, each
case run alone (``+test=NAME``) and in ``+test=commit +closing``.

.. list-table::
   :header-rows: 1

   * - Case
     - ECO-1's RTL
     - ECO-2's RTL
   * - ``closing_poll``
     - BENCH FAIL: ``eco2_closing_busy`` (core_idle read 1 in 75 of 128 hclk cycles, the first in cycle 54); ``box_records`` (19 records of 64; after column 1's end 13 of 58); ``attribution`` (48 points)
     - BENCH PASS, 9,574 cycles
   * - ``closing_no_poll``
     - BENCH FAIL: ``box_records`` (36 of 64; after column 1's end 30 of 58); ``attribution`` (28 points)
     - BENCH PASS, 8,910 cycles
   * - ``closing_host_reset``
     - BENCH FAIL: ``eco2_closing_busy`` (66 of 128, the first in cycle 63); ``box_records`` (19 of 64; 13 of 58); ``attribution`` (48 points)
     - BENCH PASS, 9,610 cycles
   * - ``commit`` with ``+closing``
     - BENCH FAIL: the same checks in the three cases; the commit vectors themselves pass
     - BENCH PASS, 41,114 cycles
   * - the three cases at N_COMP 4
     - BENCH FAIL, the same checks
     - BENCH PASS

* On ECO-1's RTL ``attribution_rule`` fails too in ``closing_poll`` and
  ``closing_host_reset``: the enabling commit falls while the box sink
  still holds the stopped column's column-end record, so the bench's
  epoch mark, and the rule on the model's streams, lose column 1.
* The failing runs end after the drain's bound (about 37,800 cycles).

Variants of ECO-2's lines
~~~~~~~~~~~~~~~~~~~~~~~~~

Outside sign-off: hand-made variants of the patched ``regs_core.sv``, built
and run as above.

.. list-table::
   :header-rows: 1

   * - Variant
     - ``closing_poll``
     - ``closing_no_poll``
     - ``closing_host_reset``
   * - ``snap_idle`` without ``&& !closing_wait``
     - FAIL: ``eco2_closing_busy`` (75 of 128) alone
     - pass
     - FAIL: ``eco2_closing_busy`` (66 of 128) alone
   * - ``commit_pending_q`` without ``&& !closing_wait``
     - pass
     - stops at the assertion ``start_after_closing``
     - pass
   * - the same, the assertion removed
     - pass
     - FAIL: ``box_records`` (36 of 64), ``attribution`` (28 points)
     - pass

* Each of the two terms is caught by a case of its own: core_idle by
  ``eco2_closing_busy``, the commit gate by ``closing_no_poll``, whose
  enable comes with no STATUS poll.

Layout
------

ECO-2 goes onto release 1.2's base layers together with ECO-1, as one
metal-only ECO (``make eco1-layout``, ``flow/eco.mk``): each change order's
delta module (``eco/eco1_delta.v``, ``eco/eco2_delta.v``) is mapped onto
spare types and applied in that order on the base's final database, each
near the centre of its own registers. On the speed grade's die (route
sg1066-r4, whose netlist holds ECO-1) ECO-2 is a metal-only ECO of its own
(``make sg1066_eco2-layout``, ``flow/grades/sg1066_eco2.mk``), the die of
levels ``etamine_bgs_sg1066_eco2`` and ``etamine_bgs_sg1066_800_eco2``.

.. list-table::
   :header-rows: 1

   * - Item
     - ECO-1 (release 1.4)
     - ECO-1 and ECO-2 (release 1.5)
   * - delta cells on spares
     - 46 cells, 2 flops
     - 46 and 2, the same spares; ECO-2's 8 cells (2 AOI21, 3 INV, 1 NAND2, 2 NOR2) in islands i34 and i39, 17.5 to 20.1 um from its anchor (73.7, 100.5 um)
   * - ECO-2's net map
     - none
     - ``eco/eco2_nets.txt``: D nets of ``commit_pending`` and ``snap_idle`` in, their D pins moved; QN of ``core_run``, ``closing_open``, ``column_advance``, ``core_reset_flag``, the status request's synchroniser and ``status_ack``
   * - spares used, changed nets
     - 48, 94
     - 56, 113 (``nets_rerouted`` goal 113)
   * - masks that differ from release 1.2
     - M1 to M4, V1 to V3
     - the same seven
   * - hold buffers added by the apply stage
     - 0
     - 0 (least FF hold on placement estimates 67.6 ps, at ECO-1's ``irq_enable3`` flop; ECO-2's endpoints 88.3 and 82.4 ps)

* Router: 112 nets routed, 2,255 new shapes on M1 to M4 and V1 to V3, 0
  DRC markers; splice check 0 faults; no stub.
* Equivalence: patched RTL to the base's netlist with both deltas exit 0
  (21 s), that netlist to the routed one exit 0 (31 s).
* Figures and sign-off: the release record, "Release 2.2".

On the speed grade's die
~~~~~~~~~~~~~~~~~~~~~~~~

Development build of the ECO's final settings (run record "ECO-2 on route
sg1066-r4"); the same files in release 2.3's ``make signoff``. Each delta
cell takes the spare nearest the base registers that it reads or drives
(``ECO_CELL_PLACEMENT = pins``), and patches on kept shapes stay
(``ECO_KEEP_PATCHES = 1``).

.. list-table::
   :header-rows: 1

   * - Item
     - ECO-2 on route sg1066-r4
   * - delta cells on spares
     - 8 cells (2 AOI21, 3 INV, 1 NAND2, 2 NOR2): six in island i04 beside
       the core's registers, the AOI21 of ``closing_open`` and
       ``column_advance`` in island i38 beside those two registers, one INV
       in island i34; 5.7 to 11.9 um from their targets
   * - changed nets (``nets_rerouted`` goal)
     - 20, 19 of them routed (a tie net only lost pins); 6 of them lost 17
       pins
   * - masks that differ from route sg1066-r4
     - M1 to M4, V1 to V3 (M1 26 shapes, M2 45, M3 70, M4 41)
   * - hold buffers added by the apply stage
     - 0 (FF hold on placement estimates 86.6 ps at ``commit_pending``,
       43.5 ps at ``snap_idle``)

* Router: 299 new shapes on M1 to M4 and V1 to V3, 0 wiring faults and 0
  rule markers; splice check 0 faults, seen to fail on a moved net and on
  a moved kept segment; no stub.
* Equivalence: patched RTL to the grade's netlist with the delta exit 0
  (24 s), that netlist to the routed one exit 0 (48 s).
