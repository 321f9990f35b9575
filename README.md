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

![Routed layout, route R8](runs/route-r8-routed.png)

**Status: not signed off.** Sign-off passes (`SIGNOFF PASS` in release
1.1's whole run and release run), but one project script fails: the
placement wire-capacitance correlation misses its 90th-percentile target
(26.5% against 25%, release 1.1). It is open in `signoff/pending`; see
"Closed and open".

## Release 1.1

- Commit `e744c72`, record in `runs/release-1.1.rst`; figures below are
  its own.
- Built from a clean checkout (`7cfd9f2`, which differs only in
  `runs/signoff.csv`) with an empty `build/` by `make signoff
  SIGNOFF_THREADS=8` (30.2 min): `SIGNOFF PASS etamine_bgs: 28 passed`.
- Release run on that layout from a checkout of `e744c72` (`signoff run
  ... --release`, 16.5 min): `SIGNOFF PASS etamine_bgs: 30 passed`, the
  lock compared.
- Signed off: **no**. Every sign-off check passes; the project's placement
  wire-capacitance measurement exits 1 (26.5% against 25% at the 90th
  percentile), so `make signoff`'s recipe exits 1 and make returns 2.
- The layout is route R8's, byte for byte (`runs/scan-enable-study.rst`).
- New since 1.0: the scan-enable tree's leaf nets are set to M2-M3 at
  placement (their estimate from 20.7 / 39.2% to 11.9 / 29.5% against the
  control route R8b); one don't-use list, in `flow/config.mk`, barring
  DFFLQx4; `PLACE_HOLD_MARGIN` removed; the six small hand-off views
  committed in `views/` and proven equal to the build by sign-off's
  `rebuilt` check; the DRC windows that the runs read stated in
  `runs/drc-windows.rst`.
- Closed: every other target below; hand-off views; flow template. Open:
  the placement wire-capacitance 90th percentile; DRC read on 66 of 330
  windows a run.
- Hand-off views: `make views` builds them into `build/layout/views`, each
  read back by the tool that consumes it (`build/layout/views/readback.txt`). Committed
  in `views/` (`views/README.rst`): `etamine_bgs.lef` (abstract, blocked
  over the L), `etamine_bgs_slow.lib`, `_typical.lib`, `_fast.lib` (timing
  models, one corner a session), `etamine_bgs_func.sdc`,
  `etamine_bgs_shift.sdc`. Built only: `etamine_bgs.gds`, `etamine_bgs.v`,
  `etamine_bgs_pg.v`, `etamine_bgs.spef` (`doc/integration.rst`).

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

Figures are from release 1.1's whole run (`make signoff` at `7cfd9f2`) and
the measurements it ran, on route R8's layout (RTL of commit `349e8e0`).
Earlier layouts and release 1.0: `runs/table.rst`, `runs/release-1.0.rst`.

| Target (the requirements) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Clock, clk_core | 1.25 ns (800 MHz) | setup +264.9 ps at SS, both modes | release 1.1 | met |
| Hold at SS and FF | 0 ps | +40.9 ps at SS, +12.35 ps at FF | release 1.1 | met |
| Uncertainty, derates, port budgets, drivers, loads | as specified | sdc and constrained pass | release 1.1 | met |
| Slew, capacitance, fanout | Liberty's limits | electrical passes | release 1.1 | met |
| SLVT share | at most 35% of cells | 2,685 of 62,544 cells, 4.29% after placement | layout reports, release 1.1 | met |
| Starting utilization | 53% of the L | 52.7% at the floorplan | floorplan, release 1.1 | met |
| Outline (locked goal) | at most 31,750 um2 | 31,447 um2 (217.3 x 144.7 um) | release 1.1 | met |
| Static IR drop per rail | at most 2.5% | 1.69% | release 1.1 | met |
| Foreground flag latency | at most 11 cycles | 11 (every foreground point) | bench `workload` | met |
| Throughput, one point a cycle | 0 stall cycles | 0 | bench `workload` | met |
| Label in the cycle after its predecessor's | every label | assertion in `u_clus`, never fired in 12 runs | bench | met |
| Wire capacitance against OpenRCX, placement | 10% median, 25% p90 | 9.5% / 26.5% | release 1.1 measure | **missed** (p90) |
| Wire capacitance against OpenRCX, global route | 10% median, 25% p90 | 7.9% / 23.0% | release 1.1 measure | met |
| Stage slack less margin against sign-off | at most 38 ps over | placement -26.3, CTS 19.5, global route 0.6 ps | release 1.1 measure | met |
| IR drop at the inner corner | at most 2.5% | VDD 0.73%, VSS 0.75% | release 1.1 measure | met |
| DRC, LVS | clean | drc 0 violations (58,022 markers in rules that stock blocks break; 66 of 330 windows), lvs pass | release 1.1 | met |
| Routing | no marker | 0 markers | release 1.1 | met |
| Cells | about 50,000 (ceiling 100,000) | 57,901 synthesized | release 1.1 | N_COMP 2, nearest |
| Coverage | 90% lines and branches | 99.8% / 99.5% | release 1.1 | met |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | release 1.1 | met |

Wire capacitance is judged over the nets whose driver and loads are the
same in the stage's database and the final one (`doc/plan.rst`); over every
matched net placement reads 9.6% / 26.6% (release 1.1).

Power on the workload (release 1.1's whole run): 72.9 mW.
- 39.9 mW is the Liberty power of the 154,193 placed instances (sign-off's
  per-instance file `power/instances.tsv`): internal 34.6, switching 3.8,
  leakage 1.5 mW. Of it, 29.5 mW is the SRAM macros' own typical views
  (their clock pins' internal energy at 800 MHz and 129 uW of leakage each),
  6.1 mW the clock trees and gates, 3.4 mW the registers, 0.9 mW the logic.
- Sign-off then adds the requirements' 3 mW to each of the 11 macros
  (`[power] macro_mw`): 33.0 mW. The macros' total is 62.5 mW.
- The IR analysis gives each instance that power: each fakeram7_128x64
  5.28 to 5.31 mW (2.28 to 2.31 from Liberty plus 3.0), each fakeregfile_128x64 7.43 mW
  (4.43 plus 3.0), at TT, 0.70 V.
- Figures through the SRAM macros rest on their typical-only views and are
  estimates.

## Size

| N_COMP | Cells | Registers | Area (um2) | Run |
|---|---|---|---|---|
| 2 | 57,911 | 15,790 | 12,913 | `make synth N_COMP=2`, RTL of 08:44 |
| 3 | 60,214 | 16,351 | 13,280 | `make synth N_COMP=3`, same RTL |
| 4 | 61,592 | 16,587 | 13,467 | `make synth N_COMP=4`, same RTL |

N_COMP = 2 is the top's default. From its netlist (9,287 um2 of cells and
3,812 um2 of macros, floorplan of release 1.1): a die of 217.3 x 144.7 um, a
notch of 86.8 x 58.3 um at the north-east corner, an L-shaped core of
24,838 um2, 52.7% utilization at the floorplan and 58.9% after placement
with scan flops and repair buffers.

## Closed and open

The block is **not signed off**: sign-off passes on release 1.1's layout
(whole run and release run, `runs/release-1.1.rst`), but the project's
placement wire-capacitance measurement exits 1, so `make signoff`'s recipe
exits 1 and make returns 2. `signoff/pending` holds that one row, of the
project's own.

Closed
- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table
  (`doc/design_review.rst`): every finding of both reviews is shown by a run,
  an assertion or a flow result.
- RTL of every unit at full size, N_COMP = 2 (table above). **RTL freeze**:
  the RTL is frozen at commit `349e8e0`, the last change to `rtl/`. Later
  RTL changes need a reason from a report, a review or a failing test, named
  in their commit.
- Bench: 12 runs pass in Verilator and in the four-state simulator; gate
  level passes on the synthesized and routed netlists; coverage 99.8% /
  99.5%; every mutant of the draw caught.
- Equivalence (RTL to synthesized to placed with scan), the four-state reset
  check, the scan shift check through all 8 chains and the floorplan check
  pass in CI (`.ci/run`).
- Routed to GDS with clock trees, post-tree repair, global and detailed
  route, a scripted ECO on the routed database's own extraction, and fill;
  the whole sign-off run and the release run pass on release 1.1's layout,
  both modes, every corner.
- Outline: the locked goal `die_area_um2` (at most 31,750 um2) is met,
  31,447 um2.
- Hand-off views (`make views`, `doc/integration.rst`): GDS, LEF abstract
  cut to the L, Liberty at SS, TT and FF, netlists, SPEF and both modes'
  SDC, each read back by the tool that consumes it; the Liberty views'
  port arcs are within 0.30 ps of the routed block (release 1.1). LEF,
  Liberty and SDC are committed in `views/`, and sign-off's `rebuilt`
  check proves them equal to the build (6 of 6, release 1.1).
- The scan-enable tree's estimate: cause and fix in
  `runs/scan-enable-study.rst` and `doc/flow_template.rst`; its leaf nets
  read 11.9% / 29.5% against 20.7% / 39.2% in the control route.
- Flow template for the SoC's other blocks (`doc/flow_template.rst`): kit
  changes, cell lists, RC table, margins, what a new block measures again.
  The RC table is the flow's estimate, proven on this block by the
  wire-capacitance correlation; extraction rules, Liberty and LEF, which
  sign-off reads, stay the kit's, and the stage-slack correlation bounds the
  estimate's optimism.
- Stage slack correlation and global-route wire capacitance meet their
  targets (`flow/platform/README.rst`).

Open
- Placement wire-capacitance correlation: 9.5% / 26.5% against 10% / 25%
  (release 1.1, route R8's layout); the 90th percentile misses. Five
  attempts: the kit's values (14.3% / 34.7%, R2), the kit's extraction
  rules as the estimate (9.0% / 26.2%, rc1 databases), a per-layer fit
  (15.8% / 29.9%, rc2; 14.1% / 29.2%, R6), the extraction-rules forecast in
  placement's own session with the splits after placement cut (9.1% /
  26.6%, R7a; `runs/route-r7.rst`), and the scan-enable tree's leaf nets on
  the router's layers (9.5% / 26.5%, R8; `runs/scan-enable-study.rst`).
  What limits it now: the forecast's bias where wiring is sparse, over
  every class of net; on R8's netlist the other nets alone read 26.0% at
  the 90th percentile, +15.7% signed under 3 um/um2 of other nets' wire
  and +3.1% at 8 to 9.
- Scan ports carry a 0.625 ns budget in func, stated in
  `signoff/etamine_bgs.toml`: the specification budgets them in shift only,
  and sign-off wants every port constrained in every mode.
- DRC is read on 66 of the die's 330 windows in every sign-off run, the
  release run too; other windows only where a `--seed` draw reads them.
  Which windows release 1.1's runs read: `runs/drc-windows.rst`.

## Running

Tools the project needs on the machine: the sign-off command `signoff`
(the project's sign-off; only `SIGNOFF PASS` is signed off), the synthesis,
place-and-route, simulation and equivalence tools named in `tools/README.rst`
with their versions, OpenROAD-flow-scripts with its asap7 platform, OpenROAD,
KLayout, Verilator and Python 3 with pytest.

| Command | What it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): model tests, unit tests, bench with coverage and mutants, synthesis, layout to placement, floorplan check, early sign-off on the placed design, equivalence, reset and scan checks |
| `make unit` | unit tests of the datapath, control, clusterer and mixture units (1.5 min) |
| `make synth` | synthesis into `build/synth` |
| `make place` | floorplan, grid, scan swap, global placement, scan stitch, placement into `build/layout` |
| `make route` | clock trees, routing, ECO, fill, final database and GDS into `build/layout` |
| `make slack` | sign-off's timing and electrical checks on the routed block |
| `make views` | hand-off views of the routed block into `build/layout/views` |
| `make views-refresh` | copies the six small built views into `views/` for committing (`LAYOUT_DIR=` for another layout folder) |
| `make measure` | the project's own measurements on the routed block: clocks, wire capacitance, stage slack, IR map (exits 1 while placement wire capacitance misses) |
| `make measure-scan-enable` | the scan-enable study's tables (`runs/scan-enable-study.rst`), after `make measure` |
| `make signoff` | one command for every result: the routed block, placement reports, hand-off views with their read-back, the whole sign-off run and the project's own scripts (`SIGNOFF_THREADS=8` for sign-off's own runs); make returns 2 when a check or a measurement fails |
| `make vectors` | regenerates `tests/cases` from the reference model |

`build/` may be a link to a folder elsewhere; every result is rebuilt from
the committed files.

## Repository

| Path | Content |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), integration notes, the design review table |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | the bit-accurate reference model and the vector generator |
| `tb/` | the self-checking top-level testbench and the macro models |
| `tests/` | vectors (`cases/`), model tests, unit tests, scan shift check, reset check, floorplan check |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | synthesis settings, platform copy, layout stages, reports, measurements |
| `tools/` | everything that names the tools: make variables, presence check (`make tools-check`), synthesis script, equivalence fragment and job |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
