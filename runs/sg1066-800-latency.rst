Level etamine_bgs_sg1066_800: DRAM latency
==========================================

Release 2.0's die (speed grade sg1066, route sg1066-r4) at 800 MHz: the
locked bench on ECO-1's sources and on R4's routed netlist, clk_core
1.25 ns, with the bench's own DRAM latencies and at the interface
specification's limits. Verilator 5.046, 2026-12-23.

Set-up
------

- Period: ``+period_ns=1.25``, the default of ``constraints/func.sdc``
  (``set ::clk_core_period 1250``, no grade parameter file read), taken by
  awk in ``tests/latency/latency.mk``.
- Sources: ``build/eco1/design.json`` of ``make eco1-sources`` (the frozen
  RTL with ECO-1's patch); bench and macro models as for the grade
  ("Speed grade sg1066: DRAM latency", Set-up).
- Cases: ``tests/latency/cases.py``, set ``base`` new; build folder
  ``build/sg1066_800-latency``.
- The 4/3 set does not apply: a DRAM fixed in ns takes the base's cycles at
  1.25 ns (interface specification, "Memory latency by grade").
- Judge: ``tests/latency/run.py``, as for the grade: last line
  ``BENCH PASS``, no failure line, ``stall_cycles`` 0.

Sets
----

Latencies in clk_core cycles (read: AR handshake to first R beat; B: last W
beat to B).

=========  ====  ===  ==============================================
Set        Read  B    Runs
=========  ====  ===  ==============================================
base       40    10   all 12 (committed ``knobs.hex``, byte for byte;
                      ``dram_slow`` 400 and 200)
limit      108   110  11, ``dram_slow`` left out (129 cycles AW to B)
beyond_r   120   14   ``workload``, must stall
beyond_b   54    120  ``workload``, must stall
=========  ====  ===  ==============================================

- ``beyond_r`` and ``beyond_b`` are the grade's sets: the other latency
  stays at its 4/3 figure (14, 54), within the limits.

Commands
--------

- RTL: ``make eco1-sources``, then ``make -j1 sg1066_800-latency`` from an
  empty ``build/sg1066_800-latency``, commit ``d0fb249``: exit 0, 116 s
  (bench build and all runs; another layout run on the machine).
- Routed netlist: ``make sg1066_800-latency-gates
  SG1066_800_LATENCY_NETLIST=/var/cache/etamine/dev/sg1066/layout/6_final.v``,
  commit ``55e0ef3``: exit 0, 1,610 s. The netlist is route sg1066-r4
  rebuilt, sha256 ``d8f73af6...``, the same as release 2.0's. Bench build
  (``-O0``) 653 s; 30 min a run.

Results on the RTL
------------------

``make sg1066_800-latency`` at ``d0fb249``. ``stall_cycles`` and
``fg_latency_max`` are printed by the workload run alone.

.. list-table::
   :header-rows: 1

   * - Set
     - Run
     - Result
     - stall_cycles
     - fg_latency_max
     - Cycles
     - Wall (s)
   * - base
     - workload
     - pass
     - 0
     - 11
     - 13,070
     - 0.30
   * - base
     - startup
     - pass
     - -
     - -
     - 17,152
     - 0.55
   * - base
     - backpressure
     - pass
     - -
     - -
     - 11,110
     - 0.62
   * - base
     - dram_slow
     - pass
     - -
     - -
     - 22,406
     - 0.56
   * - base
     - dram_error
     - pass
     - -
     - -
     - 11,102
     - 0.40
   * - base
     - commit
     - pass
     - -
     - -
     - 13,010
     - 0.42
   * - base
     - order
     - pass
     - -
     - -
     - 11,142
     - 0.35
   * - base
     - exhaustion
     - pass
     - -
     - -
     - 9,918
     - 0.22
   * - base
     - merge
     - pass
     - -
     - -
     - 27,714
     - 0.57
   * - base
     - mixture
     - pass
     - -
     - -
     - 42,482
     - 1.49
   * - base
     - reset_core
     - pass
     - -
     - -
     - 15,814
     - 0.34
   * - base
     - reset_host
     - pass
     - -
     - -
     - 52,454
     - 1.62
   * - limit
     - workload
     - pass
     - 0
     - 11
     - 13,378
     - 0.59
   * - limit
     - startup
     - pass
     - -
     - -
     - 17,412
     - 0.54
   * - limit
     - backpressure
     - pass
     - -
     - -
     - 11,334
     - 0.27
   * - limit
     - dram_error
     - pass
     - -
     - -
     - 11,434
     - 0.41
   * - limit
     - commit
     - pass
     - -
     - -
     - 13,878
     - 0.42
   * - limit
     - order
     - pass
     - -
     - -
     - 11,438
     - 0.60
   * - limit
     - exhaustion
     - pass
     - -
     - -
     - 10,214
     - 0.41
   * - limit
     - merge
     - pass
     - -
     - -
     - 28,826
     - 0.98
   * - limit
     - mixture
     - pass
     - -
     - -
     - 75,650
     - 2.04
   * - limit
     - reset_core
     - pass
     - -
     - -
     - 16,182
     - 0.75
   * - limit
     - reset_host
     - pass
     - -
     - -
     - 52,978
     - 1.53
   * - beyond_r
     - workload
     - stall (expected)
     - 106
     - 11
     - 13,570
     - 0.38
   * - beyond_b
     - workload
     - stall (expected)
     - 162
     - 11
     - 13,858
     - 0.42

- base: 12 of 12 pass; limit: 11 of 11 pass; no stall.
- Beyond the limits the workload stalls by the same 106 and 162 cycles as
  at 0.9375 ns ("Speed grade sg1066: DRAM latency", The check seen to fail).

The check seen to fail
----------------------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
     - Exit
   * - ``beyond_r``: workload, read 120
     - ``CHECK stall_cycles FAIL 106``, ``BENCH FAIL``
     - 0 (``--expect stall``)
   * - ``beyond_b``: workload, B 120
     - ``CHECK stall_cycles FAIL 162``, ``BENCH FAIL``
     - 0 (``--expect stall``)
   * - ``make sg1066_800-latency-period LAT800_PERIOD_NS=`` (no period)
     - ``no clk_core_period default in constraints/func.sdc``
     - 2

Results on the routed netlist
-----------------------------

``make sg1066_800-latency-gates`` at ``55e0ef3``: the workload run,
``+verilator+rand+reset+2 +verilator+seed+1``, ``+period_ns=1.25``.

=====  ========  ======  ============  ==============  ======  ========
Set    Run       Result  stall_cycles  fg_latency_max  Cycles  Wall (s)
=====  ========  ======  ============  ==============  ======  ========
base   workload  pass    0             11              13,070  505.29
limit  workload  pass    0             11              13,378  449.62
=====  ========  ======  ============  ==============  ======  ========

- Cycles as on the RTL for both sets.

Not run
-------

- The routed netlist: runs other than the workload, the beyond sets, seeds
  other than 1.
- The netlist at the default ``build/sg1066/layout/6_final.v`` of this
  worktree (not built here); the rebuilt R4 given by the variable stands for
  it, same sha256.
- Sign-off of the level at 1.25 ns: not part of this record.

CI
--

- ``sg1066_800-latency`` runs in the checks group of ``make test``, after
  ``sg1066-latency``: 116 s from an empty build folder at ``d0fb249``.
