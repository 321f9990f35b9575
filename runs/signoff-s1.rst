Route S1 and its whole sign-off run
===================================

Route S1 is the first layout with all of the following together, from a
fresh floorplan: stacked ring macros 2.16 um apart (commit ``bbfab45``), the
per-layer RC table fitted on route R2 (``flow/platform/rc_table.tcl``), and
the stage margins derived from the correlation runs (placement 240 ps, after
the tree 70 ps, global route 30 ps; ``flow/platform/README.rst``). It was made
by ``make route LAYOUT_DIR=build/r4/layout`` at commit ``d178e1f`` in 22 min
at 4 threads (the router's 0 violations after the ECO's detailed route), and
judged by ``signoff run ... --record`` with ``[files]`` pointed at that
folder (``-j 4``).

Verdict
-------

::

    SIGNOFF FAIL etamine_bgs (not signed off): 26 passed; failed: routing, electrical, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

The run took 62 min. Routing and record failed only on rows of the pending
list that nothing failed under any more (the M4 markers, and the missing
``runs/signoff.csv``, which this run wrote); both rows are removed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and next step
   * - routing
     - pass but for the stale pending row
     - the 4 M4 markers of R1 to R4 are gone with the macro gap; the pending row is removed
   * - electrical
     - fail
     - 11 scan-enable pins read 362 ps of slew at SS on extracted wires against the library's 320 ps (``clockgate$_1417/SE``, ``u_clus.u_label.last_phase[56]/SE``); the net is a branch of the scan-enable tree. The fitted table reads 3 to 15% less capacitance on M2 to M5 than the kit's values; R2, with the kit's values, had no such pin. Next: the ECO's ``repair_design`` on the extracted parasitics, with that net included, and the table's effect on slew margins checked
   * - record
     - pass but for the stale pending row
     - ``runs/signoff.csv`` written by this run (``--record``)
   * - lock, design, bench, coverage, mutants, gatesim, size, structure, equiv, rtl, crossings, placement, macros, grid, power, ir, drc, lvs, corners, parasitics, slack, clocks, sdc, constrained, exceptions, goals
     - pass
     -

Figures
-------

======================  ==========
setup slack, SS         +239.2 ps
hold slack, FF          +11.9 ps
clock latency, SS       179 ps
clock skew              30 ps
port skew               19 ps
clock slew, TT          32 ps
power (workload)        72.7 mW
static IR drop          1.52%
DRC violations          0 (58,584 markers in rules stock blocks break)
router violations       0
synthesized cells       57,914
placed cells            66,139
cell area               11,254 um2
utilisation             50.7% of the core box
lines, branches         99.8%, 99.5%
mutants                 96.7%, control 90.0%
stall_cycles            0
fg_latency_max          11
======================  ==========

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
   * - func SS
     - +0.2392 ``u_clus.clus_label[2]`` to ``u_clus.u_slot.issued_slot[1]``
     - +0.0354 ``ahb_hwdata[29]`` to ``u_regs.u_host.geom_data_hi[29]``
   * - func TT
     - +0.4088 ``m_axis_box_tready`` to ``u_emit.u_box_fifo.read_pointer[4]``
     - +0.0217 ``ahb_hwdata[28]`` to ``u_regs.u_host.geom_data_hi[28]``
   * - func FF
     - +0.4623 ``s_axis_pt_tvalid`` to ``clockgate$_970``
     - +0.0119 ``u_axi.u_write.w_entry_data[1][69]`` to ``u_axi.u_write.w_entry_data[3][65]``
   * - shift SS
     - +0.9340 ``u_regs.u_core.snap_enabled`` to ``u_regs.u_host.copy_enabled``
     - +0.0354 ``ahb_hwdata[29]`` to ``u_regs.u_host.geom_data_hi[29]``
   * - shift TT
     - +1.0420 as SS
     - +0.0217 ``ahb_hwdata[28]`` to ``u_regs.u_host.geom_data_hi[28]``
   * - shift FF
     - +1.1021 as SS
     - +0.0119 as func FF

Against R2 (``runs/signoff-r2.rst``) the setup slack at SS rose from +95 to
+239 ps: the placement margin of 240 ps made placement repair size for the
optimism that the correlation showed, at the cost of more resized cells.

Own measurements on route S1
----------------------------

``make -f flow/measure/measure.mk measure LAYOUT_DIR=build/r4/layout
MEASURE_DIR=build/r4/measure`` (OpenRCX of the final database):

========================================  ======================  ==========  ======
figure                                    S1                      target      result
========================================  ======================  ==========  ======
wire capacitance, placement               14.2% / 29.2%           10% / 25%   missed
wire capacitance, global route            8.1% / 23.9%            10% / 25%   met
stage slack excess, placement             26.7 ps                 38 ps       met
stage slack excess, after the tree        4.2 ps                  38 ps       met
stage slack excess, global route          4.6 ps                  38 ps       met
clk_core insertion and skew, SS           170 to 198 ps, 28.8 ps
hclk insertion and skew, SS               84 to 88 ps, 4.4 ps
IR drop within 30 um of the inner corner  VDD 1.11%, VSS 1.08%    2.5%        met
========================================  ======================  ==========  ======

Pictures: ``runs/route-s1-routed.png``, ``runs/route-s1-congestion.png``
(global route).
