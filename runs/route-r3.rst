Route R3: margins from the correlation, ECO on the router's own extraction
==========================================================================

R2's fixes (runs/route-r2.rst) on the same placed database (09:53): setup
margin after the tree 65 ps, ECO margins 10 ps for setup and hold; the
detailed route stage saves its database before extracting and hands the ECO
its SPEF, and the ECO saves before its own extraction. ``make route`` ran in
24 min at 4 threads, the stages to GDS in 18.

Results
-------

Sign-off slack, in ps (``--only slack,electrical,clocks,routing``):

=====  ======  =====  ====
mode   corner  setup  hold
=====  ======  =====  ====
func   SS      +103   +32
func   TT      +377   +22
func   FF      +460   +15
shift  SS      +938   +32
shift  TT      +1044  +22
shift  FF      +1104  +15
=====  ======  =====  ====

- slack, electrical and clocks pass; routing fails on the same 4 M4 markers
  where stacked ring macros abut (runs/route-r1.rst).
- Sign-off's clock figures: skew 25 ps, port registers within 14 ps of the
  mean, clock slew 31 ps at TT, clk_core's mean arrival 199 ps at SS; signal
  wire 559,510 um.
- Tree as in R2: clk_core latency 204 to 227 ps, skew 23 ps at SS; the macros
  7 to 19 ps after the registers' mean.
- Hold buffers: 2,583 after the tree, 598 at global route, 1,205 in the ECO
  (151 in R2, at a 5 ps margin).
- Global route: 180 gcell edges over the adjusted capacity after repair, none
  over the physical tracks; the router lists 120, 98 of them within 20 um of
  the inner corner, 119 on horizontal layers.
- Area: 11,416 um2 of cells and taps (R2 11,329).

Stage slack against sign-off
----------------------------

``route_correlation.py`` with R3's margins:

============  =====  ======  =====  ====  ============
stage         check  margin  max    over  least margin
============  =====  ======  =====  ====  ============
placement     setup  0       +815   3983  777
placement     hold   0       +98    29    60
clock tree    setup  65      +38.3  1     65.3
clock tree    hold   15      +9.8   0     0
global route  setup  10      +43.8  1     15.8
global route  hold   10      +11.2  0     0
============  =====  ======  =====  ====  ============

The ECO's 1,205 hold buffers bought 2.5 ps of hold at FF and took setup slack
from paths that global route had timed without them. The worst at global
route, ``ahb_hwdata[29]`` to ``u_regs.u_host.geom_data_lo[29]`` (2,221 ps there,
2,167 ps signed off), gained the ECO's buffer ``hold10969``; the worst excess
there rose from 32 to 44 ps. After the tree the last endpoint misses by
0.3 ps. Placement stays far off for the reason given in R2.

Next
----

- ECO hold margin back to 5 ps: sign-off's hold was +12 ps with it, and the
  ECO then pads only what the router's extraction shows within 5 ps.
- Setup margin after the tree 70 ps (65.3 least).
