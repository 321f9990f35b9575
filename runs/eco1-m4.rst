ECO-1 below M5: routing runs E1 to E6
=====================================

Change order ECO-1 on release 1.2's final database (DEF ``3042b6ac...``),
routed again so that no mask above M4 changes. Function, cells, ties, the
changed-net list (94 nets) and the base are release 1.3's. All runs in
``build/eco1/layout`` at 4 threads, the router 0.25.0, 2026-12-22.

Stages (``flow/eco.mk``)
------------------------

=====================  ===========================================================
stage                  job
=====================  ===========================================================
``eco_apply.tcl``      spares reconnected as in release 1.3; no wire destroyed;
                       each lost pin listed (``eco_lost_pins.txt``: 18 nets, 99
                       pins)
eco_wires.py           each lost pin's branch (the wiring that only lost pins
branches               need) and the layers it touches, before any cut
                       (``eco_branches.rpt``)
``eco_wires.py cut``   the cut (below); ``eco_cut.def``, the cut list
                       ``eco_cuts.txt``, stubs ``eco_stubs.txt``, the nets that
                       the cut parts ``eco_rejoin_nets.txt``
``eco_def.py hold``    scratch DEF: every net not routed held as special wires;
                       the nets that gained a pin, the parted nets and the new
                       nets keep their whole wiring as FIXED wires; die-wide
                       blockage on V4
``eco_route.tcl``      router: ``set_net_routing -layers M2-M4`` on the 93 nets,
                       global and detailed route with the router's range M2-M7
eco_wires.py           the routed nets' new wires spliced onto the cut DEF; the
splice                 splice check (below)
``eco_final.tcl``      read-back: ``check_wiring``, ``drt::check_drc``, antenna
                       report of the nets with stubs, extraction, timing
``eco_masks.py``       the masks that differ from the base's GDS, against the
                       allowed list M1 M2 M3 M4 V1 V2 V3
=====================  ===========================================================

The cut
-------

- The branch of a lost pin: grown from the pin's contacts, every shape that
  can go without parting the net's remaining pins from each other (wires
  joined by points, as ``check_wiring`` reads them).
- Goes: every shape on a lost pin (its layer, the layer above it and the
  cut between), the paths over the pin split at the pin's edges widened by
  one pitch; the branch's pieces on M1 to M4; then each via left without
  metal on one side, each tail that the cut left hanging, each piece left
  with no pin.
- Stays: the branch's pieces that reach M5 or above, with the M4 pieces they
  land on, as stubs on the net. A cut that would reach above M4 is a fault.
- A net that the cut parts (metal over a lost pin carried it on to other
  pins) is routed again: its parts are joined below M5.
- Checked after the cut: no metal of the net on an old pin, no piece left
  with no pin, nothing cut above M4.

Branches before the cut (``eco_branches.rpt``, run E6)
------------------------------------------------------

===================  ==========  ========================  ===============  =============
net                  lost pins   branch layers             cut (shapes)     rejoined
===================  ==========  ========================  ===============  =============
``_045966_``         1 (irq D)   M2 V2 M3 V3 M4            8                no
``_045971_``         1           M2 V2 M3                  4                no
``_046002_``         1           M2 V2 M3                  4                no
``_046032_``         1           M2 V2 M3                  4                no
spare_i00_tiehi      4           M1 V1 M2 V2 M3            23               yes
spare_i00_tielo      4           M1 V1 M2                  22               yes
spare_i01_tiehi      9           M1 V1 M2 V2 M3            43               yes
spare_i01_tielo      14          M1 V1 M2 V2 M3            55               yes
spare_i02_tiehi      4           M1 V1 M2                  21               yes
spare_i02_tielo      8           M1 V1 M2                  32               yes
spare_i04_tiehi      9           M1 V1 M2 V2 M3            46               yes
spare_i04_tielo      4           M1 V1 M2                  22               yes
spare_i05_tiehi      9           M1 V1 M2 V2 M3            46               yes
spare_i05_tielo      4           M1 V1 M2                  22               yes
spare_i29_tiehi      1           M1 V1 M2                  3                no
spare_i29_tielo      4           M1 V1 M2                  22               yes
spare_i35_tiehi      9           M1 V1 M2 V2 M3            45               yes
spare_i35_tielo      12          M1 V1 M2 V2 M3            58               yes
===================  ==========  ========================  ===============  =============

- No branch reaches M5: each lies on M1 to M4, so each goes whole and no
  stub stays. Stubs' capacitance: 0 fF on 0 nets (``eco_stub_cap.rpt``);
  antenna report: no net to read (``eco_final_antenna.rpt``). The kit's
  technology and cell LEFs hold no antenna rule (0 ``ANTENNA`` statements),
  so the router's antenna check has no ratio to give on this kit.
- The tie nets run an M2 trunk over their spares' inputs: freeing an input
  cuts the trunk there, and 13 tie nets are joined again by the router.

Runs
----

=====  ===========================================  ====================================================
run    scratch DEF and router                       result
=====  ===========================================  ====================================================
E1     contact alone cut; kept wiring ROUTED;       DRT-0073: no access point for
       router M2-M7, set_net_routing M2-M4          ``spare_i35_oai220/A1``: the tie trunk over it kept
E2     metal over the pin cut, parted nets          splice check, 71 faults: kept wires moved (e.g.
       rejoined; kept wiring ROUTED                 ``_045966_`` M4), branches joined on M6 by new
                                                    VIA45/VIA56 stacks (``net4202``)
E3     kept wiring FIXED; router M2-M7              30 faults: branches still joined on M5/M6 by new via
                                                    stacks; the router holds FIXED wires
E4     wiring above M4 held as a net of its own;    the router saw the kept M1-M4 wiring as islands and
       kept M1-M4 wiring FIXED                      joined them again (385 joints); pruned, the rest left
                                                    11 wiring faults and a min-area marker
E5     whole wiring FIXED; router range M2-M4       kept in place, new shapes on M1-M4, but the router
                                                    ignores wire above its range, so 34 loops (336
                                                    joints); pruned, 2 min-area and 1 end-of-line
                                                    markers where the router's joints had given area
E6     whole wiring FIXED; router M2-M7;            kept in place; every branch joins kept wiring on M4
       die-wide blockage on V4                      or below; 0 joints to prune; read-back 0 wiring
                                                    faults, 0 rule markers; 7 masks differ
=====  ===========================================  ====================================================

- E6 also needed: branch pieces on M1-M4 cut whole (a stub on the D pin of
  ``ahb_hrdata[8]`` shut it in: 3 end-of-line markers with ``net49``);
  connectivity by points, not by touching rectangles (a cut that left a
  via touching the end of a wire read as an open); tails left by a cut
  removed.
- How the place-and-route tool joins a new branch to a net's existing
  metal: ``detailed_route`` loads the sound wires of a net and routes only
  what is missing, joining the new pin to the nearest metal of the net in
  its range (help: ``-around_routed_nets``). FIXED wires are not moved.
  Wire above the router's top layer does not count for a net's
  connection. A die-wide blockage on V4 keeps every layer in view and no
  new via above M4. The router counts the blockage over existing V4 vias as
  cut shorts (44,503 markers on V4 in ``eco_route.log``); they are no
  shapes of the ECO's and the read-back of the spliced DEF, without the
  blockage, has 0 markers.
- Every step ran in the router; none failed there, so no step went to
  OpenROAD. OpenROAD's OpenRCX serves only the stubs' capacitance (as for
  the wire-capacitance measurement), and had nothing to extract.

Result (run E6)
---------------

- Splice: 94 changed nets (93 routed), 69,218 other nets equal to the base,
  1,260 kept shapes in place, 1,832 new shapes on M1 139, V1 139, M2 664,
  V2 287, M3 1,202, V3 503, M4 756; 0 faults (``eco_splice.rpt``).
- Read-back: 0 wiring faults, 0 rule markers (``eco_final.log``).
- Masks that differ (``eco_masks.txt``):

  ======  ======  ==========  ================================================
  mask    shapes  area (um2)  why it must change
  ======  ======  ==========  ================================================
  M1      188     0.074       lower pad of each V1 on a new or freed pin
  V1      188     0.061       contact of each new pin; freed pins' contacts go
  M2      248     1.914       access layer of the pins; tie trunks cut over
                              freed pins
  V2      311     0.101       branches climb from M2
  M3      402     13.171      vertical layer of the branches
  V3      505     0.218       branches to M4
  M4      249     23.106      horizontal reach from ``u_regs`` to the islands
  ======  ======  ==========  ================================================

  Equal: V4 to V8, M5 to M9, V0, every front-end layer, every cell and its
  place. The check fails on a copy with one M5 shape moved by 36 nm ("FAULT
  layer 50/0 M5 drawing differs and is not an allowed mask") and on one with
  a cell moved by a site (``make eco1-masks-broken``).
- Splice check seen to fail: ``make eco1-splice-broken``, a copy with
  ``_000001_`` moved ("FAULT net _000001_ differs from the base") and a
  routed copy with a kept wire of ``_003419_`` moved by one track ("FAULT
  changed net _003419_: kept seg M3 ( 64377 111591 ) ( 64377 111897 ) is
  not in place on M3 in the routed DEF").
