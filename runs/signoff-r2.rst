Sign-off R2: the first whole run on the routed block
====================================================

``signoff run`` with every check, both modes (``func``, ``shift``) at SS, TT
and FF, on route R2 (``runs/route-r2.rst``): the synthesized netlist, DEF and
GDS of 10:26, copied to ``build/r2`` so that later runs could not change them
under it. The configuration was ``signoff/etamine_bgs.toml`` at commit
``a3f1e25`` with ``[files]`` pointed at that copy. It ran 64 min at ``-j 4``.

Verdict
-------

::

    SIGNOFF FAIL etamine_bgs (not signed off): 25 passed; failed: structure, crossings, routing, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and fix
   * - structure
     - fail
     - ``[[allow]]`` for an unread ``scan_in`` matched nothing once the chains were stitched; the entry was removed (commit ``26521d9``).
   * - crossings
     - fail
     - the shift-mode entry named ``hresetn``, which in shift is timed as a synchronous input; it now names ``rst_n`` alone (commit ``6da7187``). ``--only crossings`` on the same layout then passed, 7 of 7.
   * - routing
     - fail
     - 4 M4 spacing markers where stacked ring macros abut (``u_ring_ram[2]``, ``[3]``, ``[6]``, ``[7]``); the floorplan now keeps 2.16 um between stacked macros (commit ``bbfab45``).
   * - record
     - error
     - ``runs/signoff.csv`` had no row; a run with ``--record`` on the final layout makes it.
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, placement, macros, grid, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals
     - pass
     -

Figures
-------

======================  ==========
setup slack, SS         +94.9 ps
hold slack, FF          +12.5 ps
clock latency, SS       200 ps
clock skew              25 ps
port skew               15 ps
clock slew, TT          31 ps
power (workload)        72.7 mW
static IR drop          1.53%
DRC violations          0 (57,551 markers in rules stock blocks break)
router violations       4
synthesized cells       57,914
placed cells            66,071
cell area               11,231 um2
utilisation             50.6% of the core box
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
     - +0.0949 ``u_geom.x_high_e5[0]`` to ``u_geom.x_wide_e6[18]``
     - +0.0322 ``ahb_hwdata[25]`` to ``u_regs.u_host.geom_data_hi[25]``
   * - func TT
     - +0.3785 ``u_ring.u_ring_ram[0].u_macro`` to ``u_mix.g_lane[1].u_lane.difference_e2[15]``
     - +0.0189 ``ahb_hwdata[25]`` to ``u_regs.u_host.geom_data_hi[25]``
   * - func FF
     - +0.4497 ``m_axis_box_tready`` to ``clockgate$_1365``
     - +0.0125 ``u_mix.mix_pt[11]`` to ``u_mix.point_e7[10]``
   * - shift SS
     - +0.9382 ``u_regs.u_core.snap_enabled`` to ``u_regs.u_host.copy_enabled``
     - +0.0322 ``ahb_hwdata[25]`` to ``u_regs.u_host.geom_data_hi[25]``
   * - shift TT
     - +1.0442 as SS
     - +0.0189 as SS
   * - shift FF
     - +1.1039 as SS
     - +0.0125 ``u_mix.mix_pt[11]`` to ``u_mix.point_e7[10]``

The worst setup path at SS, a full-adder chain of the geometry unit's x
product, from its report::

     1    0.6502    0.0603    0.0583    1.2775 v _091758_/SN (FAx1_ASAP7_75t_L)
     1    0.5749    0.0229    0.0144    1.2919 ^ _091759_/Y (INVx1_ASAP7_75t_SL)
                    0.0229    0.0000    1.2919 ^ u_geom.x_wide_e6[18]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                        1.2919   data arrival time
                              1.2500    1.2500   clock clk_core (rise edge)
    ...
                    0.0230    0.0006    1.4332 ^ u_geom.x_wide_e6[18]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                             -0.0400    1.3932   clock uncertainty
                              0.0287    1.4219   clock reconvergence pessimism
                             -0.0350    1.3869   library setup time
                                        0.0949   slack (MET)

Surviving mutants (3 of 50, within the bars): a write-back settle counter
stuck, a repeated geometry capture and a snapshot taken two cycles early;
``tb/README.rst`` says why no specified behaviour shows them.

Not judged here: the macros' timing rests on a typical-only view (10%
derate), so paths through them are estimates; the power of each SRAM is the
specification's 3 mW on top of its Liberty figure.
