Route R2: both modes in every repair, port buffers, slew margins
================================================================

R1's fixes (runs/route-r1.rst) on the placed database of 09:53: every stage
from the tree on times func and shift at SS, TT and FF; ``buffer_ports`` after
the tree; ``repair_design`` keeps 20% and then 10% of each limit in hand and
runs again in the ECO; setup repair after the tree keeps 55 ps in hand. The
functional constraints gained delays on the scan ports while the run was
under way (at 10:23); the ECO read the old file, fill, final and sign-off the
new one. The stages ran in 19 min at 4 threads.

Results
-------

Sign-off slack, in ps (``--only slack,electrical,clocks,routing``):

=====  ======  =====  ====
mode   corner  setup  hold
=====  ======  =====  ====
func   SS      +95    +32
func   TT      +378   +19
func   FF      +450   +12
shift  SS      +938   +32
shift  TT      +1044  +19
shift  FF      +1104  +12
=====  ======  =====  ====

======================  ===========  ======
check                   R1           R2
======================  ===========  ======
slack                   fail         pass
electrical              fail         pass
clocks                  not kept     pass
routing (M4 markers)    4            4
======================  ===========  ======

Sign-off's clock figures: skew 25 ps, port registers within 15 ps of the
mean, clock slew 31 ps at TT, clk_core's mean arrival 200 ps at SS.

- Tree: clk_core 314 buffers, latency 204 to 227 ps and skew 23 ps at SS,
  largest register slew 46 ps; hclk 29 buffers, skew 2 ps. Macros clocked
  7 to 19 ps after the registers' mean at SS.
- Port buffers: 243 inputs and 452 outputs.
- Hold buffers: 2,574 after the tree, 567 at global route, 151 in the ECO.
- Global route: 156 gcell edges over the adjusted capacity after repair
  (239 before), none over the physical tracks.
- Detailed route: the same 4 M4 markers at the abutting ring macros.
- Area: 15,141 um2 of cells, taps and macros (51% of the core's rows); less
  the macros' 3,812 um2, 11,329 um2.

Stage slack against sign-off
----------------------------

``flow/reports/route_correlation.py``, worst slack over modes and corners on
both sides, margins at 0 (``3_place`` timed again with the new constraints):

============  =====  ======  =====  =====  ============
stage         check  median  p99    max    least margin
============  =====  ======  =====  =====  ============
placement     setup  +5.3    +145   +257   219
placement     hold   +6.3    +27    +80    42
clock tree    setup  -2.4    +32    +99    61
clock tree    hold   +0.4    +8.2   +25    0
global route  setup  -3.8    +7.6   +42    4
global route  hold   +0.3    +9.0   +17    0
============  =====  ======  =====  =====  ============

The script exits 1 when an endpoint misses the target and 2 when it can't
read its input; it was seen to exit 2 on a missing sign-off folder and on an
empty slack table.

At placement the largest excess is on the read FIFO's inputs from
``m_axi_rdata`` (715 ps placed, 528 ps signed off) and on scan chains: the
hold buffers that the tree's repair puts on these short paths take setup slack
that the placement estimate cannot see. The router's own extraction at the
end read setup within 9 ps above sign-off and hold within 9 ps above it.

Fixes for R3
------------

- Setup margin after the tree 65 ps (61 least), global route 10 ps (4).
- ECO margins 10 ps setup and hold, from the router's extraction against
  sign-off.
- The detailed route stage saves its database before extracting for the ECO,
  and the ECO saves before its own extraction, which drops the router's
  patches.
- Not mended here: the 4 M4 markers need a gap between stacked ring macros in
  the floorplan; placement misses the 38 ps target, as above.
