Route R6: repairs see the scan-enable tree
==========================================

Route S1's whole sign-off run (runs/signoff-s1.rst) failed electrical on 11
pins of one scan-enable branch. R6 is the same flow with one change, made by
``make route LAYOUT_DIR=build/r6/layout`` at commit ``d74a9d4`` from a fresh
floorplan, 23 min at 4 threads.

Diagnosis of S1
---------------

::

    fail slew/func/SS: 11 pins over; worst clockgate$_1417/SE 0.3624 ns (at most 0.32),
    u_clus.u_label.last_phase[56]$_DFFE_PP_/SE 0.3615 ns

- All 11 pins hang on one leaf net of the ``scan_en`` tree, an INVx1 with 10
  loads about 40 um away.
- ``scan_en`` and ``test_mode`` are constant in both modes by case analysis.
  The parasitics estimate gives the nets of a constant no wire, so every
  stage's ``repair_design`` saw that net at 0 fF of wire and 131 ps of slew
  at SS; with the case analysis lifted it reads 9.9 fF, and sign-off's
  extraction gave 362 ps.

Fix
---

- ``repair_limits`` (flow/stages/4_common.tcl): each stage's
  ``repair_design`` (after the tree, at global route, in the ECO) runs with
  the case analysis on ``scan_en`` and ``test_mode`` lifted in both modes and
  the parasitics estimated again; the constraints are then read back.
- After the tree the repair found 11 slew violations and inserted 10 buffers
  in 8 nets.

Results
-------

Sign-off, ``--only slack,electrical,clocks,routing`` and then the whole run
(runs/signoff-r6.rst): electrical passes; nothing else moved against S1.

=====  ======  =====  ====
mode   corner  setup  hold
=====  ======  =====  ====
func   SS      +239   +34
func   TT      +410   +21
func   FF      +464   +12
shift  SS      +934   +34
shift  TT      +1042  +21
shift  FF      +1102  +12
=====  ======  =====  ====

- Router: 0 violations after the ECO's detailed route.
- Global route: 34 gcell edges over the adjusted capacity after repair, none
  over the physical tracks; 24 of them within 20 um of the inner corner.
- Hold buffers: 2,981 after the tree, 514 at global route, 72 in the ECO.
- Area: 11,252 um2 of cells and taps (sign-off's ``cell_area_um2``).
- Signal wire 557,331 um.

Pictures: ``runs/route-r6-routed.png``, ``runs/route-r6-congestion.png``
(global route). Placement of the same run: runs/place-r6.rst.
