# Etamine-BGS

Etamine-BGS is the background-subtraction and clustering block of an
intersection-monitoring lidar SoC, one instance per lidar head. It takes a
64-bit AXI4-Stream of lidar points at one point per cycle, keeps an adaptive
mixture model of range for every beam and column in a DRAM table (moved
through a four-column SRAM ring over a 128-bit AXI4 master), flags returns
that do not fit the background within 11 cycles, groups them into clusters
by connected components on the range image, and sends labeled points and
closed boxes on two AXI4-Stream outputs. An AHB-Lite slave on its own clock
sets thresholds, rates and geometry. It is built on ASAP7 at 800 MHz:
about 58,000 cells and 11 SRAM macros, on an L-shaped floorplan.

![Routed layout of release 1.2, route R10](runs/route-r10-routed.png)

*Release 1.2's base, route R10: final DEF sha256 `3042b6ac...`, cells and
signal wires, supplies left out (`flow/reports/route_image.tcl`, resolution
0.5).*

**Status, by grade** (the requirements: signed off when one `make signoff`
run gives `SIGNOFF PASS` at every level and the project's own scripts pass):

| Grade | Release | Sign-off | Project scripts | Signed off |
|---|---|---|---|---|
| base, 800 MHz | 1.2 (base layers), 1.4 (ECO-1 below M5) | `SIGNOFF PASS` (whole runs and release runs) | placement wire-capacitance p90 26.3% against 25%: **missed** | **no** |
| sg1066, 1066.7 MHz | 2.0 | `SIGNOFF PASS` (release 2.0's whole run and release run) | all met (placement wire capacitance 8.9% / 24.9%) | **yes** |

The base's miss is open in `signoff/pending`; see "Closed and open".

Release 1.4 is the one to integrate for the 800 MHz parts: release 1.2's
base layers with change order ECO-1 (a metal-only ECO that adds
`IRQ_STATUS`/`IRQ_ENABLE` bit 3, commit_done, and `REVISION` at 0x3C),
routed so that only M1 to M4 and V1 to V3 change (7 masks; release 1.3
changed 13). Release 2.0 is the one for the 1066.7 MHz parts: the same
function, a new tape-out at clk_core 0.9375 ns in the base's slot
(`doc/integration.rst`, "Release to integrate").

## Release 2.0

- The speed grade sg1066 (clk_core 0.9375 ns, 1066.7 MHz), layout route
  sg1066-r4; release runs at commit `0d680d5`, record in
  `runs/release-2.0.rst`.
- Built from a clean checkout (`5606702`) with an empty `build/` by `make
  signoff SIGNOFF_THREADS=7` (156.1 min): `SIGNOFF PASS etamine_bgs: 29
  passed`, `SIGNOFF PASS etamine_bgs_eco1: 30 passed`, `SIGNOFF PASS
  etamine_bgs_sg1066: 30 passed`; final DEFs equal to release 1.2's
  (`3042b6ac...`), release 1.4's (`c070b6fb...`) and R4's (`02d6945a...`).
- Release runs on that build from a checkout of `0d680d5` beside the lock:
  `SIGNOFF PASS etamine_bgs: 30 passed`, `SIGNOFF PASS etamine_bgs_eco1: 31
  passed`, `SIGNOFF PASS etamine_bgs_sg1066: 31 passed` (lock, record,
  rebuilt, `[frozen]` among them).
- The grade's project scripts pass: measurements, drop-in (`DROPIN:
  PASS`), equivalence, scan check, and the gate-level memory-latency cases
  (the whole build's limit run hit the old 600 s time-out; `0d680d5` gives
  1,800 s and the cases passed on the same build). **The speed grade is
  signed off** by the requirements' definition on these runs. `make
  signoff` itself returned 2 on the base's placement wire capacitance
  (`signoff/pending`).
- Integration: release 2.0 for the 1066.7 MHz parts, release 1.4 for the
  800 MHz parts (`doc/integration.rst`: timing views, power 96.82 against
  73.33 mW, memory latency 101.2 / 120.9 ns against 135 / 161.2 ns).

## Speed grade sg1066 (1066.7 MHz)

The function of release 1.4 (the frozen RTL with ECO-1's patch),
synthesized and laid out from scratch at clk_core 0.9375 ns on the base's
outline and pins (`make sg1066-route`, `build/sg1066/`, grade file
`flow/grades/sg1066.mk`). The layout is route sg1066-r4
(`runs/sg1066-r4.rst`): synthesis at gatesyn's high effort, which meets the
starting utilization (`runs/sg1066-utilization.rst`).

![Routed layout of the speed grade, route sg1066-r4](runs/sg1066-r4-routed.png)

*Speed grade sg1066, route sg1066-r4: final DEF sha256 `02d6945a...`,
cells and signal wires, supplies left out (`flow/reports/route_image.tcl`,
resolution 0.5).*

| Target | Figure | Run | State |
|---|---|---|---|
| Whole sign-off | `SIGNOFF PASS etamine_bgs_sg1066: 30 passed` | R4 whole run (`runs/sg1066-r4.rst`) | met |
| clk_core 0.9375 ns, setup SS | +58.78 ps, TNS 0 | R4 whole run | met |
| Hold SS / FF, both modes | +25.63 / +12.25 ps | R4 whole run | met |
| Starting utilization | 52.53% (9,235.3 um2 of cells) | `make sg1066-area-table` | met |
| SLVT share | 16.35% of cells (11,046 of 67,571) | R4, `6_eco` (spares and taps apart) | met |
| Static IR per rail | 2.49% (limit 2.5%) | R4 whole run | met |
| IR at the inner corner | VDD 0.96%, VSS 0.99% | R4 measurements | met |
| Stage slack less margin | placement -9.7, tree +24.5, global route -0.1 ps | R4 measurements | met |
| Wire capacitance, placement | 8.9% / 24.9% | R4 measurements | met |
| Wire capacitance, global route | 7.4% / 21.6% | R4 measurements | met |
| Drop-in (LEF abstract against the base's) | `DROPIN: PASS` | `tools/lef_dropin.py` on R4 (`runs/dropin-check.rst`) | met |
| `[frozen]` outline, pins, ports | 3 of 3 | R4 whole run | met |
| Memory latency at 4/3 and at the limit | no stall on RTL and on R4's routed netlist | `make sg1066-latency`, `make sg1066-latency-gates` (`runs/sg1066-latency.rst`) | met |
| Power on the workload | 96.82 mW (base 73.33 mW) | R4 whole run | - |
| Cost against the base (final database) | +934 cells, +112.0 um2 (+1.0%), SLVT +10.4 points | `make vt-area`, `make sg1066-vt-area` | - |

## Release 1.4

- The release to integrate for the 800 MHz parts.

- Commit `ca984f1` (release runs), record in `runs/release-1.4.rst`; figures below name
  their run.
- Built from a clean checkout (`9ab7219`) with an empty `build/` by `make
  signoff SIGNOFF_THREADS=8` (98.6 min, machine shared): `SIGNOFF PASS etamine_bgs: 28
  passed`, then `SIGNOFF PASS etamine_bgs_eco1: 29 passed`; the base's
  final DEF equal to release 1.2's (`3042b6ac...`).
- Release runs on that build from a checkout of `ca984f1` beside the
  lock: `SIGNOFF PASS etamine_bgs: 30 passed` and `SIGNOFF PASS
  etamine_bgs_eco1: 31 passed` (`[frozen]`, lock, record among them).
- ECO-1 below M5 (`runs/eco1-m4.rst`): each lost pin's branch cut at the
  lowest layer that frees the pin (all 18 branches lie on M1 to M4 and go
  whole: no stub, 0 fF added); 13 tie nets parted by the cut joined again
  below M5; every changed net's base wiring kept in place (FIXED in the
  router), branches on M2 to M4; 94 nets changed, every other net's wiring
  equal to release 1.2's; no cell added, removed, moved or resized.
- Mask layers that differ from release 1.2 (`eco_masks.txt`, checked
  against the allowed list): **M1, V1, M2, V2, M3, V3, M4** (7 masks).
  V4 to V8, M5 to M9, the front-end layers, every cell and its place are
  equal.
- Checks seen to fail on bad input: the mask check on a copy with one M5
  shape moved; the splice check on a copy with a kept wire of a changed net
  moved; the cut on a branch that it would have to cut above the allowed
  layers (`make eco-wires-test`); the documents check on release 1.3's
  unmended Figures table (`make docs-check-broken`).
- Views: `make eco1-views`; LEF, Liberty and SDC committed in `views/eco1/`
  under their own `[[rebuilt]]` (Liberty refreshed; LEF and SDC as 1.3's).

## Release 1.3

- Superseded by release 1.4 for integration (13 masks).
- Commit `5a0f075`, record in `runs/release-1.3.rst`; figures below name
  their run.
- Built from a clean checkout (`574682f`) with an empty `build/` by `make
  signoff SIGNOFF_THREADS=8` (65.8 min): `SIGNOFF PASS etamine_bgs: 28
  passed`, then `SIGNOFF PASS etamine_bgs_eco1: 29 passed`; the base's
  final DEF equal to release 1.2's.
- Release runs on that build from a checkout of `5a0f075` beside the lock:
  `SIGNOFF PASS etamine_bgs: 30 passed` and `SIGNOFF PASS
  etamine_bgs_eco1: 31 passed` (`[frozen]`, lock, record among them).
- ECO-1 (`eco/README.rst`): the frozen RTL, model and bench patched in the
  build (`eco/eco1.patch`); the change mapped onto 48 spare cells near
  `u_regs` (46 gates, 2 flops), the ties of each cut; 94 nets rerouted,
  every other net's wiring equal to release 1.2's; no cell added, removed,
  moved or resized (sign-off `[frozen]`).
- Mask layers that differ from release 1.2 (`eco_masks.txt`, from the two
  GDS files): **M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7**
  (13 masks). Front-end layers, M8, V8 and M9 are equal; every cell and
  its place is equal.
- `make signoff` builds and signs off the base, then the ECO.
- Views: `make eco1-views` into `build/eco1/layout/views`; LEF, Liberty
  and SDC committed in `views/eco1/` under their own `[[rebuilt]]`.

## Release 1.2

- Commit `97fdb3f`, record in `runs/release-1.2.rst`.
- Built from a clean checkout (`a5bb45b`, which differs only in
  `runs/signoff.csv`) with an empty `build/` by `make signoff
  SIGNOFF_THREADS=8` (42.1 min): `SIGNOFF PASS etamine_bgs: 28 passed`.
- Release run on that layout from a checkout of `97fdb3f` beside the lock:
  `SIGNOFF PASS etamine_bgs: 30 passed` (19.9 min), the lock compared.
- New since 1.1: 59 spare islands in the base layers (`3_spares`,
  `doc/plan.rst`, Spare cells): 1,180 cells, 146 um2, 1.57% of the
  synthesized cell area; spare flops on their domain's tree and chain; a
  spare check at the final stage; equivalence with the spares dropped by
  list; `CTS_SETUP_MARGIN` 75 ps.
- The layout is route R10's, byte for byte.

## Release 1.1

- Commit `e744c72`, record in `runs/release-1.1.rst`; layout of route R8.
- Whole run 30.2 min: `SIGNOFF PASS etamine_bgs: 28 passed`; release run:
  `SIGNOFF PASS etamine_bgs: 30 passed`. Placement wire capacitance 9.5 /
  26.5%.

## Release 1.0

- Commit `beff90f`, record in `runs/release-1.0.rst`; layout of route R7a.
- `make signoff` from a clean checkout (66 min): `SIGNOFF PASS
  etamine_bgs: 27 passed`; release run (36 min): `SIGNOFF PASS
  etamine_bgs: 29 passed`, the lock compared.
- Not signed off: placement wire capacitance 9.1 / 26.6%. `make signoff`'s
  recipe exited 1 on that measurement and make returned 2.
- Still buildable: `make route` at `fcbdba9` (the stages of `beff90f`)
  from an empty build made the same final DEF in this work (route R7a in
  `runs/scan-enable-study.rst`).

## Targets and results

Figures are from release 1.2's whole run (`make signoff` at `a5bb45b`) and
the measurements it ran, on route R10's layout (RTL of commit `349e8e0`);
the ECO column from release 1.4's whole run of ECO-1 on that base (`make
signoff` at `9ab7219`); the sg1066 column from route sg1066-r4's whole run
and measurements (`runs/sg1066-r4.rst`, commit `5606702`), which release
2.0 rebuilds. Earlier
layouts and releases: `runs/table.rst`, `runs/release-1.1.rst`,
`runs/release-1.0.rst`.

| Target (the requirements) | Limit | Base, release 1.2 | ECO-1, release 1.4 | State | sg1066, R4 (release 2.0) | State |
|---|---|---|---|---|---|---|
| Clock, clk_core | 1.25 ns (800 MHz) | setup +242.3 ps at SS, both modes | +242.3 ps | met | 0.9375 ns: setup +58.78 ps at SS, both modes | met |
| Hold at SS and FF | 0 ps | +32.95 ps at SS, +12.49 ps at FF | +32.95 / +12.49 ps | met | +25.63 ps at SS, +12.25 ps at FF | met |
| Uncertainty, derates, port budgets, drivers, loads | as specified | sdc and constrained pass | pass | met | sdc 21 of 21, constrained 19 of 19 | met |
| Slew, capacitance, fanout | Liberty's limits | electrical passes | passes | met | electrical 13 of 13 | met |
| SLVT share | at most 35% of cells | 2,301 of 63,555 placed cells, 3.62% (spares included) | no cell changed | met | 11,046 of 67,571 cells, 16.35% (`6_eco`, spares and taps apart) | met |
| Starting utilization | 53% of the L | 52.7% at the floorplan | same | met | 52.53% (9,235.3 um2 of cells) | met |
| Outline (locked goal) | at most 31,750 um2 | 31,447 um2 (217.3 x 144.7 um) | same (`[frozen]` outline) | met | 31,447 um2, given (`[frozen]` outline) | met |
| Static IR drop per rail | at most 2.5% | 1.70% | 1.70% | met | 2.49% | met |
| Foreground flag latency | at most 11 cycles | 11 (every foreground point) | 11 | met | 11 | met |
| Throughput, one point a cycle | 0 stall cycles | 0 | 0 | met | 0 | met |
| Wire capacitance against OpenRCX, placement | 10% median, 25% p90 | 9.1% / 26.3% | base's placement | **missed** (p90) | 8.9% / 24.9% | met |
| Wire capacitance against OpenRCX, global route | 10% median, 25% p90 | 7.9% / 22.1% | base's | met | 7.4% / 21.6% | met |
| Stage slack less margin against sign-off | at most 38 ps over | placement -13.8, CTS +35.5, global route +1.8 ps | base's stages | met | placement -9.7, CTS +24.5, global route -0.1 ps | met |
| IR drop at the inner corner | at most 2.5% | VDD 0.73%, VSS 0.75% | | met | VDD 0.96%, VSS 0.99% | met |
| DRC, LVS | clean | drc 0 (57,800 stock markers; 66 of 330 windows), lvs pass | drc 0, lvs pass | met | drc 0 (58,640 stock markers; 66 of 330 windows), lvs pass | met |
| Routing | no marker | 0 markers | 0 | met | 0 markers | met |
| Metal-only ECO (ECO-1) | cells added, removed, moved, resized 0; nets rerouted no more than changed | | 0, 0, 0, 0; 94 of 94 changed nets | met | built whole: ECO-1's function in its sources | - |
| ECO-1's masks | nothing above M4 | | M1 to M4, V1 to V3 (7); release 1.3: 13 | met | every mask new (a tape-out of its own) | - |
| Cells | about 50,000 (ceiling 100,000) | 57,901 synthesized; 1,180 spares apart | 48 spares used | N_COMP 2, nearest | 56,642 synthesized; 1,160 spares apart | N_COMP 2 |
| Coverage | 90% lines and branches | 99.8% / 99.5% | 99.8% / 99.5% (patched RTL) | met | 99.8% / 99.5% (patched RTL) | met |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 (patched RTL) | met | 30 of 30, 20 of 20 (patched RTL) | met |

Wire capacitance is judged over the nets whose driver and loads are the
same in the stage's database and the final one (`doc/plan.rst`); over every
matched net placement reads 9.1% / 26.6% (release 1.2).

Power on the workload (release 1.2's whole run): 73.3 mW, of which 33.0 mW
is the requirements' 3 mW added to each of the 11 SRAM macros by sign-off;
the rest is Liberty power of the placed instances, 29.5 mW of it the
macros' own typical views. Figures through the SRAM macros rest on their
typical-only views and are estimates.

## Size

| N_COMP | Cells | Registers | Area (um2) | Run |
|---|---|---|---|---|
| 2 | 57,912 | 15,872 | 13,099 | `make size-table` at commit `12e39b4` (RTL `349e8e0`) |
| 3 | 61,206 | 16,433 | 13,533 | same run |
| 4 | 61,791 | 16,669 | 13,664 | same run |

Cells and area count the 11 SRAM macros (3,812 um2); registers are flip-flops
and scan flops of the synthesized netlist (`tools/size_table.py`). The first
sizing of the plan (`doc/plan.rst`, Sizing) was made on an earlier RTL.

| Spares (counted apart) | Cells | Area (um2) | Share of the synthesized 9,287 um2 | Run |
|---|---|---|---|---|
| 59 islands, 20 cells each | 1,180 (118 scan flops) | 146.24 | 1.57% | release 1.2 |
| used by ECO-1 | 48 (46 gates, 2 flops) | 4.55 | 0.05% | releases 1.3 and 1.4 |

N_COMP = 2 is the top's default. From its netlist (9,287 um2 of cells and
3,812 um2 of macros, floorplan of release 1.2): a die of 217.3 x 144.7 um, a
notch of 86.8 x 58.3 um at the north-east corner, an L-shaped core of
24,838 um2, 52.7% utilization at the floorplan and 59.4% after placement
with scan flops, repair buffers and spares.

## Closed and open

The base grade is **not signed off**: sign-off passes on release 1.2's base
and on release 1.4's ECO (whole runs and release runs, `runs/release-1.2.rst`,
`runs/release-1.4.rst`), but the project's placement wire-capacitance
measurement exits 1 on the base, so `make signoff`'s recipe exits 1 and make
returns 2. `signoff/pending` holds that one row, of the project's own. The
speed grade sg1066 passes sign-off and every project script on its own
(R4, `runs/sg1066-r4.rst`; release 2.0 in its section).

Closed
- Specification (`doc/interface.rst`, with ECO-1's registers beside the
  base's), plan (`doc/plan.rst`), review table (`doc/design_review.rst`):
  every finding of the reviews is shown by a run, an assertion or a flow
  result.
- RTL of every unit at full size, N_COMP = 2 (table above). **RTL freeze**:
  the RTL is frozen at commit `349e8e0`, the last change to `rtl/`. ECO-1
  changes it only as a patch applied in the build (`eco/`).
- Bench: 12 runs pass in Verilator and in the four-state simulator; gate
  level passes on the synthesized and routed netlists; coverage 99.8% /
  99.5%; every mutant of the draw caught. The patched bench tests ECO-1 in
  the same 12 runs (`eco/README.rst`).
- Equivalence. eqcheck: RTL to synthesized to placed (CI) and to routed
  (`make signoff`), spares dropped by list; patched RTL to the ECO's routed
  netlist through the delta-patched synthesized netlist. Sign-off's
  `equiv` proves the routed netlist against the synthesized one. Sign-off's
  `rtl` check is not a full proof: 148 of 49,171 compare points rest on
  20,000 random cycles (release 1.2; ECO-1: 149 of 49,177).
- Spare islands in the base layers: 59 islands by query after global
  placement, spare flops on their domain's tree and chain, a final-stage
  spare check (fails on a copy with one spare removed), reach 18.8 um
  (gates), 18.5 um (clk_core flops), 46.9 um (hclk flops).
- Metal-only ECO-1 below M5 (release 1.4): 48 spares, 94 nets changed,
  `[frozen]` with no cell added, removed, moved or resized; masks M1 to M4
  and V1 to V3 only. The splice check fails on a copy with one other net
  moved and on one with a kept wire of a changed net moved; the mask check
  on a copy with one cell moved and on one with an M5 shape moved.
- Documents: every tracked `.rst` parses with docutils without a warning
  (`make docs-check`, in CI).
- The four-state reset check, the scan shift check through all 8 chains
  (base and ECO netlists) and the floorplan check pass.
- Routed to GDS with clock trees, post-tree repair, global and detailed
  route, a scripted ECO on the routed database's own extraction, and fill,
  both modes, every corner.
- Outline: the locked goal `die_area_um2` (at most 31,750 um2) is met,
  31,447 um2.
- Hand-off views (`make views`, `make eco1-views`, `doc/integration.rst`):
  GDS, LEF abstract cut to the L, Liberty at SS, TT and FF, netlists, SPEF
  and both modes' SDC, each read back by the tool that consumes it. LEF,
  Liberty and SDC are committed in `views/` (release 1.2) and
  `views/eco1/` (release 1.4), each proven equal to the build by
  sign-off's `rebuilt` check.
- Flow template for the SoC's other blocks (`doc/flow_template.rst`): kit
  changes, cell lists, RC table, margins, the spare stage, the metal-only
  ECO, what a new block measures again.
- Stage slack correlation and global-route wire capacitance meet their
  targets.
- Speed grade sg1066 (clk_core 0.9375 ns) on the base's outline and pins:
  one constraints source (period parameter file), grade file
  `flow/grades/sg1066.mk`, its own build folder; starting utilization met by
  synthesis at gatesyn's high effort (area table by unit and class,
  `make sg1066-area-table`); R4 closes every target, placement wire
  capacitance included (8.9% / 24.9%); views in `views/sg1066/` under its
  `[[rebuilt]]`; drop-in shown by `[frozen]` and the LEF abstract
  comparison (`make sg1066-dropin`, seen to fail on six altered copies in
  `make dropin-test`); memory-latency cases at 4/3 and at the limit on RTL
  and on R4's routed netlist; review rows SG-1 to SG-7.
- CI runs in four groups side by side: 12.7 min alone on an idle machine
  (clean clone of `48306e2`), against 29.5 min one step after another
  (`runs/ci-time.rst`).

Open
- Placement wire-capacitance correlation: 9.1% / 26.3% against 10% / 25%
  (release 1.2's base, kept by releases 1.3 and 1.4); the 90th percentile
  misses.
  Five attempts: the kit's values (14.3% / 34.7%, R2), the kit's extraction
  rules as the estimate (9.0% / 26.2%, rc1 databases), a per-layer fit
  (15.8% / 29.9%, rc2; 14.1% / 29.2%, R6), the extraction-rules forecast in
  placement's own session with the splits after placement cut (9.1% /
  26.6%, R7a; `runs/route-r7.rst`), and the scan-enable tree's leaf nets on
  the router's layers (9.5% / 26.5%, R8; `runs/scan-enable-study.rst`).
  What limits it: the forecast's bias where wiring is sparse, over every
  class of net (on R8's netlist the other nets alone read 26.0% at the
  90th percentile, +15.7% signed under 3 um/um2 of other nets' wire and
  +3.1% at 8 to 9). A study of laypnr's extraction widenings on release
  1.2's databases (run W1, `runs/widenings-study.rst`) found that they
  change only the router's own extraction, not the placement forecast, so
  they cannot remove its excess; nothing was fitted.
- Scan ports carry a 0.625 ns budget in func, stated in both sign-off
  configurations: the specification budgets them in shift only, and
  sign-off wants every port constrained in every mode.
- DRC is read on 66 of the die's 330 windows in every sign-off run, the
  release runs too; other windows only where a `--seed` draw reads them
  (`runs/drc-windows.rst` for release 1.1's layout; no extra draw on
  release 1.2's or 1.3's).
- The ECO's stubs (pieces of a cut branch above M4) have their
  capacitance measured and their antenna report read by the flow, but
  ECO-1 has none, and the kit's LEFs hold no antenna rule, so the router's
  antenna check gives no ratio on this kit. The stub path is exercised only
  by `make eco-wires-test` on small nets.
- The speed grade's static IR drop is 2.49% against the 2.5% limit (R4's
  whole run, 4.0 mW a macro from the locked limits): 0.01 point of room.
- The speed grade's placement wire capacitance meets its 90th percentile
  by 0.1 point (24.9%); R3's layout missed it at 25.6%, so the margin rests
  on the netlist.
- After `hresetn` alone the base runs no automatic commit, so ECO-1's
  bench shows commit_done after the automatic commit that follows `rst_n`
  and the power-on reset, not after `hresetn` alone
  (`doc/interface.rst`, reset protocol).

## Running

Tools the project needs on the machine: the sign-off command `signoff`
(the project's sign-off; only `SIGNOFF PASS` is signed off), the synthesis,
place-and-route, simulation and equivalence tools named in `tools/README.rst`
with their versions, OpenROAD-flow-scripts with its asap7 platform, OpenROAD,
KLayout, Verilator and Python 3 with pytest and docutils.

| Command | What it does |
|---|---|
| `make test` | what CI runs (`.ci/run`), in four groups side by side (layout, function, ECO-1 function, checks; `runs/ci-time.rst`): model tests, unit tests, bench with coverage and mutants, synthesis, layout to placement with the spare islands, floorplan check, spare check (and its broken copy), early sign-off on the placed design, equivalence, reset and scan checks, ECO-1's patched model tests and its bench, coverage and mutants, the ECO cut's tests, the documents check, the drop-in check's test, the speed grade's memory-latency cases on RTL |
| `make unit` | unit tests of the datapath, control, clusterer and mixture units (1.5 min) |
| `make synth` | synthesis into `build/synth` |
| `make place` | floorplan, grid, scan swap, global placement, spare islands, scan stitch, placement into `build/layout` |
| `make route` | clock trees, routing, ECO, fill, final database, GDS and the final spare check into `build/layout` |
| `make spare-check`, `make spare-check-broken` | spare check of a stage's database (`SPARE_STAGE=`, default `3_place`) against the spare list; the second must see it fail on a copy with one spare removed |
| `make eq-place`, `make eq-route` | eqcheck: synthesized against placed or routed netlist, spares dropped by list |
| `make eco1-sources`, `eco1-function`, `eco1-model` | ECO-1's patched sources in `build/eco1`, its sign-off function group, its model tests |
| `make eco1-layout`, `eco1-views` | ECO-1 on `build/layout`'s final database into `build/eco1/layout`, and its hand-off views |
| `make eq-eco1`, `eco1-splice-broken`, `eco1-masks-broken` | ECO-1's equivalence chain; the splice and mask checks seen to fail on broken copies |
| `make eco-wires-test` | the ECO's cut on small nets (upper stubs kept, a low branch cut whole, a cut above M4 seen to fail) |
| `make docs-check`, `docs-check-broken` | every tracked `.rst` parsed by docutils, failing on any warning; the check seen to fail on a broken table |
| `make size-table` | synthesis at N_COMP 2, 3 and 4 and the size table's figures |
| `make eco1-views-refresh` | copies ECO-1's six small built views into `views/eco1/` for committing |
| `make slack` | sign-off's timing and electrical checks on the routed block |
| `make views` | hand-off views of the routed block into `build/layout/views` |
| `make views-refresh` | copies the six small built views into `views/` for committing (`LAYOUT_DIR=` for another layout folder) |
| `make measure` | the project's own measurements on the routed block: clocks, wire capacitance, stage slack, IR map (exits 1 while placement wire capacitance misses) |
| `make measure-scan-enable` | the scan-enable study's tables (`runs/scan-enable-study.rst`), after `make measure` |
| `make signoff` | one command for every result: the base's routed block, placement reports, hand-off views with their read-back, ECO-1's layout, views and checks, the speed grade's layout, views and checks; then the whole sign-off runs, at most two at once (the grade's beside the base's, ECO-1's after the base's), each with the project's own scripts (`SIGNOFF_THREADS` for sign-off's own runs); make returns 2 when a check or a measurement fails |
| `make sg1066-synth`, `sg1066-place`, `sg1066-route`, `sg1066-views` | the speed grade's synthesis, layout and views into `build/sg1066/` (grade file `flow/grades/sg1066.mk`) |
| `make sg1066-signoff` | the speed grade's layout, views, drop-in check, equivalence, scan check, whole sign-off run, measurements and gate-level latency cases (`sg1066-prepare`, then `sg1066-signoff-run`) |
| `make sg1066-dropin`, `dropin-test` | the grade's LEF abstract against the base's (`tools/lef_dropin.py`); the check seen to fail on altered copies |
| `make sg1066-latency`, `sg1066-latency-gates` | the locked bench at 4/3 the DRAM latencies and at the limits, on RTL (with cases past the limits that must stall) and on the routed netlist |
| `make sg1066-area-table` | both grades' synthesized netlists by unit and class (`tools/area_table.py`) |
| `make sg1066-views-refresh` | copies the grade's six small built views into `views/sg1066/` for committing |
| `make vectors` | regenerates `tests/cases` from the reference model |

`build/` may be a link to a folder elsewhere; every result is rebuilt from
the committed files.

## Repository

| Path | Content |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), integration notes, the design review table, the flow template |
| `eco/` | change order ECO-1: the patch of the frozen sources, the delta and its net map, the make fragment of the patched sources |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | the bit-accurate reference model and the vector generator |
| `tb/` | the self-checking top-level testbench and the macro models |
| `tests/` | vectors (`cases/`), model tests, unit tests, scan shift check, reset check, floorplan check |
| `constraints/` | SDC for the modes `func` and `shift`; a speed grade's period in `constraints/grades/` |
| `flow/` | synthesis settings, platform copy, layout stages, reports, measurements |
| `tools/` | everything that names the tools: make variables, presence check (`make tools-check`), synthesis script, equivalence fragment and job |
| `signoff/` | the sign-off configurations (base, ECO-1 and the speed grade sg1066), the locked limits and the pending list |
| `views/` | committed hand-off views: the base (`views/`), ECO-1 (`views/eco1/`), the speed grade (`views/sg1066/`) |
| `runs/` | the table of runs and a record of each run that decided something |
