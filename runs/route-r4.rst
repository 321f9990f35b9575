Route R4: ECO hold margin 5 ps, setup margin after the tree 70 ps
=================================================================

R3's two changes (runs/route-r3.rst) on the same placed database (09:53).
``make route`` ran in 24 min at 4 threads, without the GDS, which waited for
another sign-off run that read R2's GDS; before it was streamed another run
had rebuilt the stages in the same folder, so R4's GDS was never made. Its
sign-off run reads the DEF alone.

Results
-------

Sign-off slack, in ps (``--only slack,electrical,clocks,routing``):

=====  ======  =====  ====
mode   corner  setup  hold
=====  ======  =====  ====
func   SS      +123   +31
func   TT      +394   +19
func   FF      +455   +13
shift  SS      +938   +31
shift  TT      +1044  +19
shift  FF      +1104  +13
=====  ======  =====  ====

- slack, electrical and clocks pass; routing fails on the same 4 M4 markers
  where stacked ring macros abut (runs/route-r1.rst).
- Clocks: skew 30 ps, port registers within 16 ps of the mean, clock slew
  31 ps at TT, clk_core's mean arrival 199 ps at SS. The tree builder gave
  latency 204 to 224 ps and skew 21 ps at SS; macros 8 to 19 ps after the
  registers' mean.
- Hold buffers: 2,403 after the tree, 511 at global route, 49 in the ECO.
- Global route: 200 gcell edges over the adjusted capacity after repair (226
  before), none over the physical tracks; the router lists 141, 110 of them
  within 20 um of the inner corner, all on horizontal layers.
- Area: 11,293 um2 of cells and taps.
- Signal wire 558,547 um.

Stage slack against sign-off
----------------------------

``route_correlation.py`` with R4's margins:

============  =====  ======  =====  ====  ============
stage         check  margin  max    over  least margin
============  =====  ======  =====  ====  ============
placement     setup  0       +797   3319  759
placement     hold   0       +80    40    42
clock tree    setup  70      +29.2  0     61.2
clock tree    hold   15      +2.3   0     0
global route  setup  10      +24.3  0     0
global route  hold   10      +1.5   0     0
============  =====  ======  =====  ====  ============

After the tree and at global route every endpoint now meets the 38 ps target.
Placement misses it on 3,359 endpoints (3,319 setup, 40 hold) for the reason
given in R2: hold buffers added after the tree on short paths.

Open
----

- 4 M4 markers: the floorplan stacks ring macros with no gap.
- Placement's correlation.
