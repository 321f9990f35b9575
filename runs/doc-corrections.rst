Document corrections
====================

Corrections of the interface specification and the integration notes, and
the memory-latency cases at the corrected write limit. Working tree of
``d46eb33`` with other files' changes uncommitted (ECO-2's patch applied in
``build/eco1``, the bench's scoreboard attributing by stream position);
Verilator 5.046, docutils 0.19.

Corrections
-----------

.. list-table::
   :header-rows: 1

   * - Section
     - Was
     - Now
     - Basis
   * - Specification, "Full rate", write
     - B 129 cycles after AW (110 after the last W beat); W one beat every
       two cycles 130 after AW
     - B 125 after AW: 107 after the last W beat, 92 with W one beat every
       two cycles (125 on average); stalls from 108 and 93
     - a write burst holds its place from AW to B and the 3 cycles from its
       B to the next AW handshake, 128 cycles in a steady stream; bench runs
       at COLUMNS = 8, two returns per beam, one point per cycle, both sinks
       ready, 600 to 1,000 columns (not repeated here)
   * - Specification, "Full rate", read
     - stalls from 110
     - stalls from 111 (110: no stall in 600 columns); limit 108 kept
     - the same bench runs
   * - Specification, "Full rate", method
     - data-movement unit test, 48 columns, steps of 2 cycles
     - the bench runs above, steady stream
     - the read-ahead hides a deficit of 1 to 4 cycles a burst for 40 to
       70 columns (B 129 after AW: first stall at column 50), so a
       48-column sweep did not show it
   * - Specification, "Memory latency by grade"; integration notes,
       release 2.0's table, 800 MHz die's memory path, memory path at
       1066.7 MHz
     - 129 cycles: 161.2 ns, 120.9 ns; 110 cycles: 137.5 ns, 103.1 ns;
       AW to B range 120.9 to 161.2 ns
     - 125 cycles: 156.2 ns, 117.1 ns; 107 cycles: 133.7 ns, 100.3 ns;
       117.1 to 156.2 ns
     - cycles times 1.25 ns and 0.9375 ns, rounded down
   * - Specification, "Memory latency by grade", text; integration notes
     - every bench run passes at 108 and 110 cycles together; the 800 MHz
       tolerance 129 cycles (161.25 ns)
     - the cases at 108 and 107 below; the workload's 24 columns too few
       to show a small deficit; 125 cycles (156.25 ns)
     - this run; the routed-netlist cases ran at 108 and 110 (run record
       "Level etamine_bgs_sg1066_800: DRAM latency")
   * - README, throughput row
     - memory latency at the limits, no stall (i)
     - 0 stall cycles in the bench's 24-column workload; (i) at read 108
       and B 110 after the last W beat
     - what the runs of each letter ran
   * - Specification, "Output attribution"
     - by time: follow merge notices sent after the point
     - by stream position, from the column-end record of the point's
       column less one
     - the time rule fails under legal backpressure: with the foreground
       sink held, a merge notice, the column end and the box leave before
       the labeled point; with the box sink held, a point of a reused label
       leaves before the old box
   * - Specification, "Output attribution", label reuse
     - after the box has been sent and a further column end has passed
     - from the second column after the root closed, so the old box comes
       before the column-end record from which a reusing point is followed
     - slots free at the next column advance (``clus_label.sv``); a point
       of the reusing column can leave before that column-end record
       enters the box FIFO, so the rule is stated by position
   * - Specification, "Labels"
     - a notice may name a root that absorbed the survivor later in the
       same column
     - or in the next
     - notices of column c wait for room in the box FIFO while points of
       c+1 merge (``clus_close.sv``)
   * - Specification, "Ring"
     - after a disabling commit no new burst starts
     - the fill of the column three ahead, up to four read bursts, starts
       before the commit takes effect; a dropped beat's RRESP error counts
     - ``u_ingest.sv`` (ingest idle), ``axi_read.sv``; simulation below
   * - Specification, gaps
     - not stated
     - beam rule counted between input handshakes; commit_pending reads as
       ``CTRL.commit``; ``GEOM_DATA_*`` read/write; unlisted bits and
       non-word accesses; a commit and a geometry word in flight at a
       reset; shadows writable during a core reset unless a commit is
       pending; ``COLUMN`` between columns; first column free past COLUMNS
       columns; when ``FG_POINTS`` and ``UNCLUSTERED`` count
     - ``regs_host.sv``, ``regs_core.sv``, ``u_ingest.sv``, ``u_emit.sv``,
       ``u_clus.sv``, ``axi_read.sv``, ``clus_union.sv``; ECO-1's patch for
       commit_done
   * - Specification, STATUS row
     - bits 0, 1 and 3 from the core
     - bits 0 to 2 from the core
     - bit 3 (mailbox_busy) is kept in hclk (``regs_host.sv``), as the
       register map's paragraph says
   * - Specification, "Parameters"
     - N_COMP default 3
     - 2
     - the implementation plan, the RTL and every release

Reads after a disabling commit
------------------------------

One-off simulation, not kept: the units of the data-movement unit test
(ingest, ring, memory master, its DRAM model) in a copy of its bench with
one scenario added. COLUMNS = 8, two returns per beam at full rate, W one
beat a cycle, B 8 cycles after the last W beat; the disable requested
during a column and applied as that bench's register stand-in applies it,
in the cycle ingest is idle. Cycles from the column's ``tlast`` handshake.

.. list-table::
   :header-rows: 1

   * - Read latency, cycles
     - Trials
     - AR handshakes after ``tlast``
     - Core disabled after
     - R beats dropped
   * - 40
     - 3
     - 5, 7, 9, 11
     - 15
     - 64
   * - 8
     - 1
     - 5, 7, 9, 11
     - 15
     - 63 (one beat loaded before the commit took effect)
   * - 108
     - 1
     - none (four reads already outstanding)
     - 15
     - 64

Memory-latency cases at B 107
-----------------------------

``tests/latency/cases.py``: ``B_LIMIT`` 110 to 107, so set ``limit`` runs
read 108 and B 107 (125 after AW). Commands: ``make sg1066-latency`` and
``make sg1066_800-latency`` with ``THREADS=2 LAT_THREADS=2
ECO1_THREADS=2``; bench build and every run 61 s and 65 s, exit 0 both.

.. list-table::
   :header-rows: 1

   * - Make goal, period
     - Set (read, B)
     - Runs as expected
     - Workload: stall cycles, fg_latency_max, cycles
   * - ``sg1066-latency``, 0.9375 ns
     - x4_3 (54, 14)
     - 12 of 12 pass
     - 0, 11, 15,195
   * -
     - limit (108, 107)
     - 11 of 11 pass
     - 0, 11, 15,349
   * -
     - beyond_r (120, 14)
     - 1 of 1 stall
     - 106, 11, 15,680
   * -
     - beyond_b (54, 120)
     - 1 of 1 stall
     - 162, 11, 15,973
   * - ``sg1066_800-latency``, 1.25 ns
     - base (40, 10)
     - 12 of 12 pass
     - 0, 11, 13,070
   * -
     - limit (108, 107)
     - 11 of 11 pass
     - 0, 11, 13,238
   * -
     - beyond_r (120, 14)
     - 1 of 1 stall
     - 106, 11, 13,570
   * -
     - beyond_b (54, 120)
     - 1 of 1 stall
     - 162, 11, 13,858

- The workload is 24 columns (24 column-end records); it passes at the
  limits and cannot show a deficit that takes tens of columns to stall.
- Not run: the gate-level cases (``sg1066-latency-gates``,
  ``sg1066_800-latency-gates``) at B 107.

Documents checks
----------------

- ``make docs-check``: ``check_docs: 56 files, 0 warnings`` (tracked
  documents, the corrected specification and integration notes among
  them). This record, untracked then, was parsed alone:
  ``check_docs.py --files runs/doc-corrections.rst``, 1 file, 0 warnings.
- ``make md-check``: ``check_markdown_tables: 1 files, 4 tables, 0
  faults`` (the README with its corrected throughput row).
