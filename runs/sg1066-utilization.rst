Speed grade sg1066, starting utilization
========================================

The requirements' starting utilization is 53% of the L's core (24,837.8
um2): 9,351.9 um2 of cells beside the macros' 3,812.2 um2. The grade's
netlist at the default synthesis effort was 9,379.7 um2 (53.11%, 27.8 um2
over; runs/sg1066-trial.rst).

- Table: ``make sg1066-area-table`` (``flow/reports/area_table.py``, in
  ``tools/`` at the time of the run): LEF area of
  each instance; registers, macros and clock gates by their names' unit,
  each anonymous logic cell by the unit of most of its loads.
- Attempts: ``make GRADE=sg1066 synth SYNTH_DIR=build/sg1066/synth-aN
  THREADS=4`` with ``GRADE_SYNTH_PERIOD`` or the grade's synthesis options
  (then ``GRADE_SYNTH_ARGS``, now ``GRADE_SYNTH_EFFORT``; ``flow/synth.mk``,
  ``tools/synth.tcl``), 16 to 34 s each, 2026-12-22.
- Netlists (sha256, first 16): base ``41761f3aeb5a4b1b`` (release 1.2's
  synthesis), same sources at 1250 ps ``5b9963102e498378``, default
  ``79895f1888004386``, high effort ``cf4a0314b6f84d62``.

Where the area went
-------------------

Area in um2, macros included; "same sources" is the grade's sources (ECO-1's
patch) synthesized at the base's 1250 ps, which parts the patch from the
period.

=====================  ========  ============  ========  ===========
class                  base      same sources  default   high effort
                                 at 1250 ps    (937.5)   (937.5)
=====================  ========  ============  ========  ===========
cells                  57,912    57,873        59,014    56,653
area, macros apart     9,287.1   9,275.6       9,379.7   9,235.3
starting utilization   52.74%    52.69%        53.11%    52.53%
buffers and inverters  448.6     443.0         464.8     418.6
(cells)                (9,903)   (9,857)       (10,118)  (9,103)
other logic            3,810.3   3,805.2       3,887.8   3,789.6
(cells)                (30,560)  (30,572)      (31,452)  (30,106)
registers              4,628.6   4,629.6       4,629.4   4,629.4
clock gates            397.3     395.5         395.5     395.5
other logic x2         850.5     854.8         956.7     835.5
buffers and inv. x2    3.0       2.8           19.6      6.1
LVT and SLVT share of  3.0%      2.9%          9.1%      10.3%
logic, buffers and
registers (area)
SLVT alone             0.7%      0.7%          2.9%      2.1%
synthesis estimate     +8 ps     +7 ps         +1 ps     +3 ps
=====================  ========  ============  ========  ===========

- The patch is not the cause: the same sources at 1250 ps are 11.5 um2
  below the base.
- The period is: +104.1 um2 from 1250 to 937.5 ps, in other logic (+82.6
  um2, +880 cells: AND2x2 +350, AO21x1 +263, AO32x1 +259, AO33x2 +132
  against the base) and buffers and inverters (+21.8 um2, x2 buffers +16.8).
- By unit (default against base): u_clus +47.4, u_mix +39.2, u_geom +29.8,
  u_ring -19.8, u_regs -12.6 um2.

Attempts
--------

=====  ======================  =========  ======  =====================================
run    change                  area       util.   outcome
=====  ======================  =========  ======  =====================================
a1     area goal               9,379.7    53.11%  the default's netlist byte for byte:
                                                   synthesis built balanced and kept it
                                                   (clock met, so area mode gains nothing)
a2     high effort             9,235.3    52.53%  fits; 51.8 um2 below the base; the
                                                   speed comes in Vt (L and SLVT 24.2%
                                                   of the area, 19.2% at default) rather
                                                   than structure: 1,015 fewer buffers
                                                   and inverters, 1,346 fewer logic cells
=====  ======================  =========  ======  =====================================

- a1 first: the growth is in other logic, which an area goal weighs; by the
  synthesis tool's manual the area goal weighs a missed clock less and
  keeps the balanced build where that is smaller or faster; here the clock
  is met, so it kept it.
- a2: high effort searches longer on the same period (the synthesis tool's
  manual: about 2.5% in period x area). Buying speed in SLVT (same
  footprint) before upsizing is the implementation plan's rule ("Speed
  grade sg1066"), not the requirements'; the high-effort netlist does that
  at synthesis.
- A third attempt was not needed; a2 is the grade's synthesis
  (``GRADE_SYNTH_EFFORT = high``, ``flow/grades/sg1066.mk``).

Judged at placement
-------------------

``make sg1066-place THREADS=4`` (23:22 to 23:24), the base's outline and
pins; R3's databases moved to ``build/sg1066/layout-r3``.

==============================  ==============  ==============
figure, placement               R4 (high)       R3 (default)
==============================  ==============  ==============
WNS after repair, func SS       +169.78 ps      +171.00 ps
ends under the 240 ps margin    784             771
buffers removed / inserted      2,084 / 4,575   2,539 / 5,018
cells resized (up / VT)         14,139          17,604
                                (929 / 10,988)  (1,444 / 13,761)
movable area                    10,921.6 um2    11,079.7 um2
utilization (DPL, whole core)   50.1%           50.6%
==============================  ==============  ==============

- Worst path after placement, +169.78 ps: ``s_axis_pt_tvalid`` to
  ``u_ingest.u_input_fifo.entry_valid[1]`` (input port at 625 ps), the
  binding class of R3; the netlist change leaves the worst paths where they
  were and takes 158 um2 off the placed area.
- Taken on to R4 (``runs/sg1066-r4.rst``).
