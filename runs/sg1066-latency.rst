Speed grade sg1066: DRAM latency
================================

The locked bench on the speed grade's sources with the DRAM latencies that
clk_core at 0.9375 ns (1066.7 MHz) sees: the base's latencies times 4/3, and
the interface specification's full-rate limits. Worktree of commit
``41b8a20`` (branch sg1066, the grade's set-up uncommitted), Verilator 5.046,
2026-12-22.

Set-up
------

- Sources: ``build/eco1/design.json`` of ``make eco1-sources`` (the frozen
  RTL with ECO-1's patch; the grade's sources). Bench: its files as that
  description gives them (``tb/`` unchanged, ECO-1's copy of
  ``etamine_tb.sv``), with the macro models of ``tb/models``.
- Period: ``+period_ns=0.9375``, read from ``constraints/grades/sg1066.sdc``
  (937.5 ps); hclk 5 ns as in the bench.
- Cases: ``tests/latency/cases.py`` writes each set as a folder holding
  ``tests/cases/NAME/``: the committed vector files linked, ``knobs.hex``
  rewritten with the set's read latency (word 0) and B latency (word 3). The
  expected data does not depend on them. The bench reads
  ``tests/cases/NAME`` from its working directory, so it runs in the set's
  folder unchanged, under its own run names; the workload run then prints
  and checks ``stall_cycles`` as for the base.
- Judge: ``tests/latency/run.py``; a run passes as sign-off's bench check
  has it (last line ``BENCH PASS``, no ``BENCH FAIL``, ``%Error`` or failed
  assertion), and the stall figure must be 0. Only the workload run prints
  it (the bench's ``knobs.hex`` flag and run name).
- The base is untouched: no file under ``tests/cases``, ``tb/``,
  ``signoff/`` or ``design.json`` changed; its bench, sign-off and recorded
  figures stay as they are.

Sets
----

Latencies in clk_core cycles; the knob counts from the AR handshake to the
first R beat and from the last W beat to B, as the data-movement unit test's.

=========  ====  ===  ==========================================
set        read  B    runs
=========  ====  ===  ==========================================
x4_3       54    14   all 12 (the committed latencies times 4/3)
limit      108   110  11: ``dram_slow`` left out (its own 400 and
                      200 lie past the limits by design)
beyond_r   120   14   ``workload``, must stall
beyond_b   54    120  ``workload``, must stall
=========  ====  ===  ==========================================

The limits, from the data-movement unit test's sweep (the interface
specification's figures):

.. list-table::
   :header-rows: 1

   * - Channel
     - Last without stall
     - First stall
     - Stall cycles there
   * - R one beat a cycle
     - read 108
     - read 110
     - 92
   * - R one beat in two
     - read 94
     - read 96
     - 186
   * - W one beat a cycle
     - B 110 (AW to B 129)
     - B 112 (131)
     - 156
   * - W one beat in two
     - B 92 (130)
     - B 94 (132)
     - 38

Results on the RTL
------------------

``make sg1066-latency``: exit 0, every run as expected.

==============  ====  ============  ==========  ==========  ==========
Run             x4_3  x4_3 cycles   limit       limit       wall x4_3,
                                                cycles      limit (s)
==============  ====  ============  ==========  ==========  ==========
workload        pass  15,195        pass        15,493      0.33, 0.30
startup         pass  21,525        pass        21,775      0.54, 0.47
backpressure    pass  13,254        pass        13,467      0.34, 0.25
dram_slow       pass  29,294        --          --          0.57
dram_error      pass  13,249        pass        13,547      0.26, 0.24
commit          pass  15,381        pass        16,143      0.45, 0.30
order           pass  13,297        pass        13,558      0.24, 0.24
exhaustion      pass  12,060        pass        12,343      0.22, 0.23
merge           pass  29,843        pass        30,957      0.61, 0.76
mixture         pass  47,092        pass        77,764      0.86, 1.59
reset_core      pass  17,966        pass        18,318      0.34, 0.45
reset_host      pass  56,666        pass        57,188      1.10, 1.55
==============  ====  ============  ==========  ==========  ==========

- Stalls: ``stall_cycles`` 0 in the workload run of both sets;
  ``fg_latency_max`` 11 (limit 11).
- Committed latencies at the same period, for comparison: all 12 pass,
  workload 15,184 cycles and stall 0, ``dram_slow`` 24,486, ``mixture``
  44,598.
- ``mixture`` streams 260 columns of 57 cycles, shorter than the 256-cycle
  full-rate column, so its input waits on the ring at any latency (the
  bench counts no stall there); its length grows with the latency, its
  results stay exact.

The check seen to fail
----------------------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
     - Exit
   * - ``beyond_r``: workload, read 120
     - ``stall_cycles`` FAIL 106, ``BENCH FAIL``
     - 0 (expected)
   * - ``beyond_b``: workload, B 120
     - ``stall_cycles`` FAIL 162, ``BENCH FAIL``
     - 0 (expected)
   * - ``run.py`` on ``beyond_r``, expect pass
     - 0 of 1 runs as expected
     - 1
   * - ``run.py`` on the x4_3 workload, expect stall
     - 0 of 1 runs as expected (no stall)
     - 1

The bench's workload (24 columns, 16 of them read from DRAM) shows a
deficit later than the unit sweep's 48 columns, because the two-column
read-ahead absorbs it for longer. One-off runs of the same binary, the
workload's knobs alone changed (the other latency at its 4/3 figure):

=========  ==========  =====================================
Channel    No stall    First stall (stall cycles)
=========  ==========  =====================================
read       116         117 (10), 118 (41), 120 (106), 124 (233)
B          115         116 (6), 120 (162), 124 (318)
=========  ==========  =====================================

So the workload at the limit passes with 8 cycles (read) and 5 cycles (B) to
spare; a miss of the limit by less than that shows only in the unit sweep.

Results on the routed netlist
-----------------------------

- Netlists: route sg1066-r2's ``6_final.v`` (sha256 ``99268588...``,
  earlier) and route sg1066-r4's, the layout of release 2.0
  (``build/sg1066/layout/6_final.v``, sha256 ``d8f73af6...``); the L and SL
  cell names mapped to the RVT models of the kit's ``verilog/stdcell``
  (same function), macros as their ``tb/models``; Verilator with
  ``-DFUNCTIONAL -DUNIT_DELAY=``, ``--x-initial unique --x-assign unique``,
  run from a random start (``+verilator+rand+reset+2 +verilator+seed+1``).
- Build: Verilator front end about 7 min; C++ at -O0 about 3 min (at the
  default -Os two units had not compiled after 12 min).
- R4: ``make sg1066-latency-gates`` inside ``make sg1066-signoff-run``
  (2026-12-23, beside a whole sign-off run of the release build): x4_3
  passed; the limit run stopped at run.py's default time-out of 600 s, which
  the check counts as a failure (``FAIL ... wall 600.11 s NOT AS
  EXPECTED``, make exit 2). The runs now get 1,800 s
  (``LAT_GATES_TIMEOUT``, ``tests/latency/latency.mk``); the limit run was
  then made alone on the same binary with ``--timeout 1800``.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Set
     - Result
     - Stall cycles
     - Cycles
     - Wall (s)
   * - sg1066-r2
     - x4_3 (read 54, B 14)
     - pass
     - 0
     - 15,195 (as RTL)
     - 467
   * - sg1066-r4
     - x4_3 (read 54, B 14)
     - pass
     - 0
     - 15,195 (as RTL)
     - 545
   * - sg1066-r4
     - limit (read 108, B 110), 600 s budget
     - time-out
     - -
     - -
     - 600
   * - sg1066-r4
     - limit (read 108, B 110), 1,800 s budget
     - pass
     - 0
     - 15,493 (as RTL)
     - 632

- The workload's ``fg_latency_max`` is 11 on the netlists too.

Misses
------

- None on the RTL: no stall and no failure at 4/3 the base's latencies or
  at the limits; no deeper read-ahead is needed for the grade at these
  latencies.
- None on the routed netlist of release 2.0's layout (R4), at 4/3 and at
  the limits.
