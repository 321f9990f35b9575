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
