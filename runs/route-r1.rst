Route R1: first pass from placement to GDS
==========================================

The first run of the clock tree to GDS stages (``make route``) on the placed
database of 09:29, then
``signoff run signoff/etamine_bgs.toml --only slack,electrical,clocks,routing --out build/signoff-route``.
The stages ran in 7 min at 4 threads. Repairs timed the functional mode alone,
at SS, TT and FF. The clocks check's verdict was not kept: R2's run emptied
the output folder before it was read.

Results
-------

Sign-off slack, in ps:

=====  ======  =====  ======  =====
mode   corner  setup  hold    check
=====  ======  =====  ======  =====
func   SS      +69    +31     pass
func   TT      +372   +17     pass
func   FF      +464   +10     pass
shift  SS      +930   -48     fail
shift  TT      +1039  -39     fail
shift  FF      +1100  -36     fail
=====  ======  =====  ======  =====

- Clock tree: clk_core 15,377 sinks, 345 buffers, latency 201 to 225 ps and
  skew 24 ps at SS, largest register slew 46 ps; hclk 495 sinks, 27 buffers.
- Hold buffers: 2,912 after the tree, 631 at global route, 153 in the ECO.
- Global route: 265 gcell edges over the 75% adjusted capacity, all within the
  physical tracks. The router's report lists 166 of them, 148 within 20 um of
  the inner corner (130.5, 86.4 um), 155 on horizontal layers.
- Detailed route: 4 violations, none cleared by the ECO's route.

Failures
--------

Sign-off's report lines::

    fail hold/shift/SS: -0.048484 ns (at least 0), scan_in[5] to u_emit.u_box_fifo.store[2][56]$_DFFE_PP_/SI; 9 of 33751 endpoints miss
    fail slew/func/SS: 11 pins over; worst rebuffer636/A 0.3566 ns (at most 0.32)
    fail port_buffers: 60 ports meet logic with no buffer or pad between: ahb_haddr[2], ahb_haddr[3], ...
    fail rules/Metal_Spacing/M4: 4 in routing/violations.txt: _015937_ and inst:u_ring.u_ring_ram[2].u_macro at 89.284 120.984 um, ...

Diagnosis and fixes
-------------------

- Shift hold. The repairs read only ``func.sdc``, in which ``scan_in`` has no
  input delay and the raw resets have no hold check. The 9 ends are the first
  flop of each chain (from ``scan_in``) and the first stage of both reset
  synchronisers (from ``rst_n`` and ``hresetn``). Fix: every stage from the
  tree on times both modes at all three corners (six scenes), so that hold
  repair sees shift mode too.
- Slew. One net of ten repair buffers reached 357 ps at SS on extracted wires,
  against the library's 320 ps. It met the limit on placement estimates. Fix:
  ``repair_design`` keeps 20% of each limit in hand after the tree, 10% at
  global route, and runs again on extracted parasitics in the ECO.
- Port buffers. 60 inputs, mostly AHB address and control bits, drive decode
  logic straight from the pin. Fix: ``buffer_ports`` on inputs and outputs
  after the tree, before repair.
- M4 spacing. Each 2 x 2 ring group stacks its macros with no gap. The lowest
  pin of the upper macro (``rd_out[0]``, 0.048 um above its bottom edge) can be
  reached only within M4 spacing of the lower macro's obstruction; the router
  warns that four pairs of macros abut. Not mendable by routing: the
  floorplan must leave a gap between stacked ring macros.

Stage slack against sign-off
----------------------------

``flow/reports/route_correlation.py`` on this run, margins at 0: after the tree
407 endpoints missed the 38 ps target on setup, by up to 90 ps (the write
queue's data registers behind ``u_ring.wb_slot_q[0]``, whose fanout the
placement estimate underprices); hold met it by 8 ps. At global route setup
(34 ps at most) and hold (23 ps) met it. The placement rows were read from a
newer placement than the one routed here and are not used. Fix: after the
tree, setup repair keeps 55 ps in hand.
