Placement of route R6
=====================

The placed database of route R6 (``make route LAYOUT_DIR=build/r6/layout`` at
commit ``d74a9d4``; the placement stages are those of route S1), with its
trial global route and reports from ``make layout`` on the same folder.
Timing is at SS with scan flops, clock gates, OCV derates and uncertainty,
on ideal clocks, with placement estimates.

Figures
-------

===========================================  ====================================
die                                          217.30 x 144.72 um, notch from (130.46, 86.40)
cells                                        61,654 (10,763 um2), macros 3,812 um2
utilization over the L's core (24,838 um2)   58.68%, 59.08% with taps
SLVT share                                   2,307 of 61,654 cells, 3.74%
setup at SS after placement                  WNS +265.3 ps, TNS 0
setup at SS on the trial global route        WNS +242.5 ps, TNS 0
congestion within 30 um of the inner corner  mean 75.5%, p90 91.2%, 0 of 8,426 gcells over 100%
congestion over the L                        mean 63.9%, p90 88.6%, 0 of 80,787 gcells over 100%
router's trial                               43 gcells over the adjusted capacity, 29 at the inner corner
static IR estimate, 3 mW a macro             VDD 1.37%, VSS 1.44%
scan chains                                  7 on clk_core of 2,196 to 2,197 flops; 1 on hclk of 495
===========================================  ====================================

The placement repair keeps 240 ps of setup in hand (``PLACE_SETUP_MARGIN``),
which later stages spend (flow/platform/README.rst); the worst path is
therefore far inside the period.

Worst setup path at SS
----------------------

From ``reports/timing_excerpt.txt``, the mixture lane's update adder:

::

    Startpoint: u_mix.offset_e3[1]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_mix.g_lane[1].u_lane.up_e4[7]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Path Type: max

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                     0.0    0.0    0.0   clock clk_core (rise edge)
                            0.0    0.0   clock network delay (ideal)
                     0.0    0.0    0.0 ^ u_mix.offset_e3[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
         6    3.5   61.8   99.9   99.9 v u_mix.offset_e3[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
         1    0.8   21.1   65.7  165.6 v _069316_/Y (OA211x2_ASAP7_75t_R)
         2    1.1   26.3   36.8  202.4 v _082942_/Y (OA332x1_ASAP7_75t_L)
         1    0.7   22.6   54.1  256.6 v _082943_/Y (OA332x1_ASAP7_75t_L)
         1    1.1   17.6   29.9  286.5 v _089814_/Y (AO21x1_ASAP7_75t_L)
         1    0.9   18.1   45.0  331.5 v _089826_/Y (MAJx2_ASAP7_75t_R)
         1    0.8   16.5   42.5  373.9 v _089827_/Y (MAJx2_ASAP7_75t_R)
         1    0.8   17.2   42.1  416.0 v _093830_/Y (MAJx2_ASAP7_75t_R)
         1    0.8   16.9   42.1  458.0 v _093831_/Y (MAJx2_ASAP7_75t_R)
         1    0.7   16.9   41.5  499.5 v _096897_/Y (MAJx2_ASAP7_75t_R)
         1    0.8   17.2   41.9  541.4 v _096898_/Y (MAJx2_ASAP7_75t_R)
         2    2.2   24.7   47.6  589.0 v _098241_/Y (MAJx2_ASAP7_75t_R)
         1    1.6   17.3   32.6  621.6 v _098242_/Y (OR2x2_ASAP7_75t_L)
         1    1.5   69.0   34.8  656.4 ^ _098246_/CON (FAx1_ASAP7_75t_L)
         1    1.6   56.5   38.6  694.9 v _098249_/CON (FAx1_ASAP7_75t_L)
         1    1.5   72.3   45.4  740.3 ^ _098281_/CON (FAx1_ASAP7_75t_L)
         1    1.5   63.4   38.8  779.1 v _098284_/CON (FAx1_ASAP7_75t_L)
         1    0.7   61.8   36.7  815.8 ^ _098286_/CON (FAx1_ASAP7_75t_L)
         1    1.6   27.7   15.8  831.7 v _098287_/Y (INVx1_ASAP7_75t_SL)
         1    1.5   82.1   37.7  869.3 ^ _098291_/CON (FAx1_ASAP7_75t_L)
         1    0.6   27.9   32.8  902.1 ^ _098292_/Y (XOR2x1_ASAP7_75t_L)
                    27.9    0.0  902.1 ^ u_mix.g_lane[1].u_lane.up_e4[7]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                 902.1   data arrival time

                     0.0 1250.0 1250.0   clock clk_core (rise edge)
                            0.0 1250.0   clock network delay (ideal)
                          -40.0 1210.0   clock uncertainty
                            0.0 1210.0   clock reconvergence pessimism
                                1210.0 ^ u_mix.g_lane[1].u_lane.up_e4[7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                          -42.6 1167.4   library setup time
                                1167.4   data required time
    -------------------------------------------------------------------------
                                1167.4   data required time
                                -902.1   data arrival time
    -------------------------------------------------------------------------
                                 265.3   slack (MET)

Pictures
--------

- ``runs/place-r6-placed.png``: the placed block; ring macros in two 2 x 2
  groups on the notch's inner edges, the cluster memories south, the
  geometry memory north-west.
- ``runs/place-r6-congestion-corner.png``: trial global-route congestion,
  40 um each way of the inner corner.
