Route R6 and its whole sign-off run
===================================

``signoff run ... --record -j 4`` on route R6 (runs/route-r6.rst, flow of
commit ``d74a9d4``, RTL of ``349e8e0``), with ``[files]`` pointed at that
layout's folder; bench, constraints and sign-off configuration of commit
``1e22e9b``. 69 min.

Verdict
-------

::

    SIGNOFF PASS etamine_bgs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- record: the figures were written to ``runs/signoff.csv``, not compared.
- Not applicable: the configuration freezes nothing and lists no rebuilt
  view or fault; the kit has no antenna rules; no macro is a hardened block.
- Notes the run printed: paths through the SRAM macros rest on their
  typical-only views (estimates); power and IR take the macros at 3 mW each
  (estimates); the DRC deck ran on 66 of 330 windows, and 58,468 markers lie
  in 14 rules that stock blocks break, not judged; the rtl check rests 383 of
  49,060 compare points on 20,000 random cycles.

Figures
-------

======================  ==========
setup slack, SS         +239.3 ps
hold slack, FF          +11.9 ps
hold slack, SS          +34.4 ps
clock latency, SS       180 ps
clock skew              30.7 ps
port skew               20.1 ps
clock slew, TT          33.3 ps
power (workload)        72.7 mW (62.5 mW the macros' estimate)
static IR drop          1.56%
DRC violations          0
router violations       0
synthesized cells       57,914
placed cells            66,118
cell area               11,252 um2
utilisation             50.7% of the core box
signal wire             557,331 um
lines, branches         99.8%, 99.5%
mutants                 96.7%, control 90.0%
stall_cycles            0
fg_latency_max          11
======================  ==========

Worst paths
-----------

From ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``; slack in ns.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func SS
     - +0.2393 ``u_clus.clus_label[2]`` to ``u_clus.u_slot.issued_slot[1]``
     - +0.0344 ``ahb_hwdata[29]`` to ``u_regs.u_host.geom_data_hi[29]``
   * - func TT
     - +0.4103 ``m_axis_box_tready`` to ``u_emit.u_box_fifo.read_pointer[4]``
     - +0.0209 ``ahb_hwdata[29]`` to ``u_regs.u_host.geom_data_hi[29]``
   * - func FF
     - +0.4640 ``s_axis_pt_tvalid`` to ``clockgate$_970``
     - +0.0119 ``u_axi.u_write.w_entry_data[1][69]`` to ``u_axi.u_write.w_entry_data[3][65]``
   * - shift SS
     - +0.9337 ``u_regs.u_core.snap_enabled`` to ``u_regs.u_host.copy_enabled``
     - +0.0344 as func SS
   * - shift TT
     - +1.0418 as SS
     - +0.0209 as func TT
   * - shift FF
     - +1.1020 as SS
     - +0.0119 as func FF

Surviving mutants
-----------------

The mutants check passed its bars (29 of 30, 18 of 20 control) with three
survivors: ``rtl/axi_write.sv:93`` (settle counter decrement stuck on),
``rtl/regs_core.sv:240`` (geometry capture without ``!geom_ack_q``) and
``rtl/regs_host.sv:320`` (status copy condition inverted). tb/README.rst
gives what the bench does about each.

Own measurements on route R6
----------------------------

``make measure LAYOUT_DIR=build/r6/layout MEASURE_SIGNOFF_DIR=build/so-r6-full``
(OpenRCX of the final database, sign-off's SPEF and pin voltages):

==========================================  ======================  ==========  ======
figure                                      R6                      target      result
==========================================  ======================  ==========  ======
wire capacitance, placement                 14.1% / 29.2%           10% / 25%   missed
wire capacitance, global route              8.2% / 23.4%            10% / 25%   met
stage slack excess, placement               29.8 ps                 38 ps       met
stage slack excess, after the tree          23.5 ps                 38 ps       met
stage slack excess, global route            3.1 ps                  38 ps       met
clk_core insertion and skew, SS             175 to 205 ps, 29.6 ps
hclk insertion and skew, SS                 86 to 90 ps, 4.0 ps
IR drop within 30 um of the inner corner    VDD 0.73%, VSS 0.74%    2.5%        met
==========================================  ======================  ==========  ======

Wire capacitance is over nets longer than 20 um: 6,529 matched at placement
(median signed error -5.5%), 7,221 at global route.

Repeat by ``make signoff`` at commit ``cfd4ee4``
------------------------------------------------

- ``make signoff`` in ``build/`` rebuilt route R6 from the committed files;
  its final DEF and placed DEF are byte-identical to R6's (same md5), so the
  layout figures above stand.
- Bench of that commit, with the three checks that answer the survivors
  above (tb/README.rst).
- Verdict, 64 min at ``-j 4``::

      SIGNOFF PASS etamine_bgs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- Mutants 30 of 30 and 20 of 20 control, no survivor; gatesim 24 of 24 on
  the synthesized and final netlists with the new bench; every other figure
  as above (``runs/signoff.csv`` unchanged).
- The goal exits 1: its own measurements fail on the placement
  wire-capacitance target (14.1% / 29.2%), as listed in ``signoff/pending``.
