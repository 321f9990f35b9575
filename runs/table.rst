Runs
====

One row per run. Slack in ps is sign-off's (``--only slack,electrical,clocks,routing``)
where a sign-off run was made, worst over modes and corners; TNS is setup's. Overflow
counts global-route gcell edges over the 75% adjusted capacity (none over the physical
tracks). DRC counts the router's markers after detailed route. Area is the final database's
cell and tap area, macros and fill excluded.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - route-r1
     - first pass, functional mode repaired (runs/route-r1.rst)
     - GDS
     - +69
     - 0
     - -48 (shift)
     - 265
     - 4
     - not recorded
   * - route-r2
     - both modes in every repair, port buffers, slew margins (runs/route-r2.rst)
     - GDS
     - +95
     - 0
     - +12
     - 156
     - 4
     - 11,329
   * - route-r3
     - margins from R2's correlation, ECO on the routed database's own extraction (runs/route-r3.rst)
     - GDS
     - +103
     - 0
     - +15
     - 180
     - 4
     - 11,416
   * - route-r4
     - ECO hold margin 5 ps, setup margin after the tree 70 ps (runs/route-r4.rst)
     - GDS
     - +123
     - 0
     - +13
     - 200
     - 4
     - 11,293
   * - route-s1
     - macro gap, fitted RC table, margins 240/70/30 ps, new floorplan; whole sign-off (runs/signoff-s1.rst)
     - GDS
     - +239
     - 0
     - +12
     - not recorded
     - 0
     - 11,254
   * - route-r6
     - repairs see the scan-enable tree (case analysis lifted); whole sign-off passes (runs/route-r6.rst, runs/signoff-r6.rst)
     - GDS
     - +239
     - 0
     - +12
     - 34
     - 0
     - 11,252
   * - route-r6 release
     - release run on route R6 with the outline goal (runs/signoff-r6-release.rst)
     - sign-off
     - +239
     - 0
     - +12
     - 34
     - 0
     - 11,252
   * - route-r7a
     - placement forecast from the kit's rules, ports buffered at placement, no cone rebuilds after placement; whole sign-off passes (runs/route-r7.rst)
     - GDS
     - +232
     - 0
     - +13
     - 23
     - 0
     - 11,284
   * - route-r7b
     - R7a with placement margin 120 ps; stage slack after the tree misses (runs/route-r7.rst)
     - GDS
     - +133 (router)
     - 0
     - +13 (router)
     - 24
     - 0
     - not recorded
   * - release-1.0
     - release 1.0: make signoff from a clean checkout at beff90f, then the release run (runs/release-1.0.rst); layout equal to R7a's
     - GDS
     - +232
     - 0
     - +13
     - 23
     - 0
     - 11,284
   * - route-r8b
     - control for R8: new don't-use list's netlist, scan-enable leaves on M2-M7 (runs/scan-enable-study.rst)
     - GDS
     - +259 (router)
     - 0
     - +13 (router)
     - 30
     - 0
     - not recorded
   * - route-r8
     - scan-enable leaf nets on M2-M3 at placement, DFFLQx4 barred; leaves 11.9 / 29.5% against 20.7 / 39.2% (R8b), placement p90 26.5% (runs/scan-enable-study.rst)
     - GDS
     - +265
     - 0
     - +12
     - 28
     - 0
     - 11,281
   * - release-1.1
     - release 1.1: make signoff from a clean checkout at 7cfd9f2, then the release run at e744c72 (runs/release-1.1.rst); layout equal to R8's
     - GDS
     - +265
     - 0
     - +12
     - 28
     - 0
     - 11,281
   * - route-r9
     - spare islands in the base layers, stage 3_spares: 59 islands, 1,180 cells, 146 um2 (runs/route-r9.rst)
     - GDS
     - +242
     - 0
     - +12
     - 30
     - 0
     - 11,422
   * - route-r10
     - R9 with CTS_SETUP_MARGIN 75 ps; stage excess after the tree +35.5 ps (runs/route-r9.rst)
     - GDS
     - +242
     - 0
     - +12
     - 30
     - 0
     - 11,422
   * - release-1.2
     - release 1.2: make signoff from a clean checkout at a5bb45b, then the release run at 97fdb3f (runs/release-1.2.rst); layout equal to R10's
     - GDS
     - +242
     - 0
     - +12
     - 30
     - 0
     - 11,422
   * - eco1-e1
     - ECO-1 on R10's base: 48 spares reconnected, 94 nets rerouted, every other net equal to the base; whole sign-off but rebuilt and record passes (runs/release-1.3.rst)
     - GDS
     - +242
     - 0
     - +12
     - 0
     - 0
     - 11,422
   * - release-1.3
     - release 1.3: make signoff (base, then ECO-1) from a clean checkout at 574682f, then both release runs at 5a0f075 (runs/release-1.3.rst); base equal to release 1.2's, ECO-1 equal to eco1-e1
     - GDS
     - +242
     - 0
     - +12
     - 30
     - 0
     - 11,422
   * - eco1-e6
     - ECO-1 routed below M5 on release 1.2's base: lost pins' branches cut, kept wiring held FIXED, branches on M2-M4 (die-wide V4 blockage); masks M1-M4, V1-V3 only; whole ECO sign-off but rebuilt (Liberty views not yet refreshed) passes; runs E1 to E5 did not close (runs/eco1-m4.rst)
     - GDS
     - +242
     - 0
     - +12
     - 0
     - 0
     - 11,422
   * - release-1.4
     - release 1.4: make signoff (base, then ECO-1 below M5) from a clean checkout at 9ab7219, then both release runs at ca984f1 (runs/release-1.4.rst); base equal to release 1.2's, ECO-1 equal to eco1-e6; masks M1-M4, V1-V3
     - GDS
     - +242
     - 0
     - +12
     - 30
     - 0
     - 11,422
   * - sg1066-r1
     - speed grade sg1066 (clk_core 0.9375 ns), first closure run on the base's outline and pins; whole sign-off: 28 passed, electrical (rst_n buffer) and record failed (runs/sg1066-r1.rst)
     - GDS
     - +47
     - 0
     - +13
     - 226
     - 0
     - 11,780
   * - sg1066-r2
     - port buffers put back after placement's repair (rst_n), CTS_SETUP_MARGIN 80 ps (runs/sg1066-r2.rst)
     - GDS
     - +47
     - 0
     - +13
     - 188
     - 0
     - 11,763
   * - sg1066-r3
     - CTS_SETUP_MARGIN 85 ps; whole sign-off killed for memory (runs/sg1066-r3.rst)
     - GDS
     - +62
     - 0
     - +13
     - 194
     - 0
     - 11,762
   * - sg1066-r4
     - synthesis at high effort: starting utilization 52.53% (runs/sg1066-utilization.rst); whole sign-off SIGNOFF PASS, 30 passed; every project measurement met (runs/sg1066-r4.rst)
     - GDS
     - +59
     - 0
     - +12
     - 28
     - 0
     - 11,630
   * - release-2.0
     - release 2.0: make signoff (base, ECO-1, speed grade sg1066) from a clean checkout at 5606702, then the three release runs at 0d680d5 (runs/release-2.0.rst); base, ECO-1 and sg1066-r4 equal byte for byte
     - GDS
     - +59
     - 0
     - +12
     - 28
     - 0
     - 11,630
   * - sg1066-800
     - level etamine_bgs_sg1066_800: release 2.0's die (sg1066-r4, rebuilt and tied by sha256) at clk_core 1.25 ns; whole sign-off SIGNOFF PASS, 30 passed; every project measurement met (runs/sg1066-800.rst)
     - GDS (no layout run; the grade's)
     - +352
     - 0
     - +12
     - 28
     - 0
     - 11,630
   * - release-2.1
     - release 2.1: make signoff (base, ECO-1, speed grade, 800 MHz level) from a clean checkout at 9a6fef6, then the four release runs at c2a8962 (runs/release-2.1.rst); every final DEF equal to release 2.0's build; ECO-1 failed rebuilt in the whole build (views not written), passed in its release run
     - GDS
     - +352 (800 MHz), +59 (sg1066)
     - 0
     - +12
     - 28
     - 0
     - 11,630
   * - doc-corrections
     - the interface specification's write-channel tolerance (B 125 cycles after AW), output attribution by stream position and gaps closed; the memory-latency cases at the limits take B 107, on RTL at 0.9375 and 1.25 ns (runs/doc-corrections.rst)
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - eco2-e1
     - ECO-1 and ECO-2 as one metal-only ECO on release 1.2's final database (release 1.5): ECO-1's 48 spares as in release 1.4, ECO-2's 8 cells in islands i34 and i39, 113 changed nets, masks M1 to M4 and V1 to V3 (eco/README.rst, runs/release-2.2.rst)
     - GDS
     - +242 (800 MHz)
     - 0
     - +12
     - n/a (no global route)
     - 0
     - 11,422 (sign-off)
   * - sg1066-r5
     - R4's settings on the sources with ECO-2 (runs/sg1066-r5.rst): SIGNOFF PASS 30, but the tree's stage excess (+73.2 ps) and placement wire capacitance p90 (25.5%) missed
     - GDS
     - +43
     - 0
     - +12
     - not recorded
     - 0
     - 11,480 (sign-off)
   * - sg1066-r6
     - tree margin 125 ps (runs/sg1066-r6.rst): stage excess met (-36.0 ps at the tree); placement wire capacitance p90 26.2%, missed; release 2.2's die
     - GDS
     - +66
     - 0
     - +13
     - not recorded
     - 0
     - 11,290 (6_eco)
   * - release-2.2
     - release 2.2: make signoff from a clean checkout of 930bea8 (runs/release-2.2.rst): SIGNOFF PASS at every level (29, 30, 30, 30); placement wire capacitance p90 missed by the base (26.3%) and release 2.2's die (26.2%); gate-level latency cases at B 107 stall 0
     - GDS
     - +373 (800 MHz), +66 (sg1066), +242 (release 1.5)
     - 0
     - +12
     - not recorded
     - 0
     - 11,437 (sg1066, sign-off)
   * - sg1066-eco2-a
     - ECO-2 as a metal-only ECO on route sg1066-r4, every cell at the anchor (runs/sg1066-eco2.rst): stage excess at global route +39.6 ps, missed
     - GDS
     - +59
     - 0
     - +12
     - n/a (no global route)
     - 0
     - R4's (no cell added)
   * - sg1066-eco2-b
     - each cell beside its own registers (runs/sg1066-eco2.rst): the cut took a patch of a kept V2 landing; one Min Area marker, the final check stopped the ECO
     - ECO routed
     - not timed
     - not timed
     - not timed
     - n/a (no global route)
     - 1
     - R4's (no cell added)
   * - sg1066-eco2-c
     - the same, each cell beside its own registers and patches on kept shapes (runs/sg1066-eco2.rst): every target met in the development checks; release 2.3's die
     - GDS
     - +59
     - 0
     - +12
     - n/a (no global route)
     - 0
     - R4's (no cell added)
   * - release-2.3
     - release 2.3: make signoff from a clean checkout of 82bb8d5 (runs/release-2.3.rst): SIGNOFF PASS at every level (29, 30, 30, 30, 30, 30); release 2.3's die (ECO-2 on route sg1066-r4) meets placement wire capacitance (24.8%); the base misses it (26.3%)
     - GDS
     - +59 (1066.7 MHz)
     - 0
     - +12
     - n/a (ECO)
     - 0
     - 11,532 (sign-off)
