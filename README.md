# Etamine-BGS

Etamine-BGS is the background-subtraction and clustering block of an
intersection-monitoring lidar SoC, one instance per lidar head. It takes a
64-bit AXI4-Stream of lidar points at one point per cycle, keeps an adaptive
mixture model of range for every beam and column in a DRAM table (moved
through a four-column SRAM ring over a 128-bit AXI4 master), flags returns
that do not fit the background within 11 cycles, groups them into clusters
by connected components on the range image, and sends labeled points and
closed boxes on two AXI4-Stream outputs. An AHB-Lite slave on its own clock
sets thresholds, rates and geometry. It is built on ASAP7 for 800 MHz and
1066.7 MHz parts: about 58,000 cells and 11 SRAM macros, on an L-shaped
floorplan of 217.3 x 144.7 um.

![Routed layout of release 2.3's die, route sg1066-r4 with ECO-2](runs/sg1066-eco2-routed.png)

*Release 2.3's die: route sg1066-r4 with change order ECO-2 as a metal-only ECO, final DEF sha256 `bc26677c...`, cells and signal wires, supplies left out, drawn by `flow/reports/route_image.tcl` (resolution 0.5).*

## Status

Signed off, by the requirements: one `make signoff` run in which every
level gives `SIGNOFF PASS` and the project's own scripts pass. Release
2.3 gives new silicon at 1066.7 and 800 MHz route sg1066-r4 with change
order ECO-2 as a metal-only ECO. Its figures come from release 2.3's
`make signoff` from a clean checkout of `82bb8d5` (run record "Release
2.3"). Later commits change documents and run records only.

| Part | Level, release | Signed off | Run |
|---|---|---|---|
| 800 MHz, silicon on release 1.2's layers | `etamine_bgs` (release 1.2's base layers) with `etamine_bgs_eco1` (release 1.5: ECO-1 and ECO-2, one metal-only ECO below M5) | **no**: the base's placement wire-capacitance p90 misses (26.3% against 25%) | `make signoff` at `82bb8d5`: base `SIGNOFF PASS` 29, 26.3%; ECO-1 and ECO-2 `SIGNOFF PASS` 30, equivalence, scan check (a) |
| 1066.7 MHz, new silicon | `etamine_bgs_sg1066_eco2`, release 2.3's die (ECO-2 on route sg1066-r4, clk_core 0.9375 ns), on `etamine_bgs_sg1066` (route sg1066-r4) | **yes at its levels**: `SIGNOFF PASS` at both and every project script of both passed in one `make signoff`, which returned 2 on the base's miss alone | `make signoff` at `82bb8d5`: `SIGNOFF PASS etamine_bgs_sg1066_eco2: 30 passed`, `SIGNOFF PASS etamine_bgs_sg1066: 30 passed`, drop-in, equivalence, scan check, measurements, latency cases (b) |
| 800 MHz, new silicon (next full-mask tape-out) | `etamine_bgs_sg1066_800_eco2`, release 2.3's die at clk_core 1.25 ns, tied by sha256, with `etamine_bgs_sg1066_800` (route sg1066-r4 at 1.25 ns) | **yes at its levels**: as the 1066.7 MHz part, in the same run | `make signoff` at `82bb8d5`: tie, views, equivalence, scan check, `SIGNOFF PASS etamine_bgs_sg1066_800_eco2: 30 passed`, `SIGNOFF PASS etamine_bgs_sg1066_800: 30 passed`, measurements, latency cases (c) |

Release 2.2's die (route sg1066-r6, a new layout with ECO-2) missed the
placement wire-capacitance target and is replaced; its grade file and tie
are kept in `flow/grades/retired/` and run at commit `930bea8`.
Releases, their runs and what each closed: [Release notes](doc/releases.rst).
Which release the SoC takes for which part: [Integration notes](doc/integration.rst),
"Release to integrate".

## Targets and results

Limits are the specification's (800 MHz; the 1066.7 MHz part's clock as
shown). Every figure meets its limit but the one marked **missed**. The
letter after a figure names its run (below the table).

| Target | Limit | 800 MHz: base / ECO-1 and ECO-2, release 1.2 / 1.5 | 1066.7 MHz: release 2.3 (sg1066_eco2) | 800 MHz: release 2.3 (sg1066_800_eco2) |
|---|---|---|---|---|
| Clock, clk_core | 1.25 ns (800 MHz) | setup +242.3 ps at SS, both modes (a) | 0.9375 ns: setup +58.7 ps at SS, both modes, TNS 0 (b) | 1.25 ns: setup +351.9 ps at SS, both modes, TNS 0 (c) |
| Hold at SS and FF | 0 ps | +33.0 ps at SS, +12.49 ps at FF (a) | +25.6 ps at SS, +12.25 ps at FF (b) | +25.6 ps at SS, +12.25 ps at FF (c) |
| Uncertainty, derates, port budgets, drivers, loads | as specified | sdc and constrained pass (a) | sdc and constrained pass (b) | sdc and constrained pass; scan ports' func budget 0.625 ns (c) |
| Slew, capacitance, fanout | Liberty's limits | electrical passes (a) | electrical passes (b) | electrical passes (c) |
| SLVT share | at most 35% of cells | 5.96% at `6_eco` (d); the ECO changes no cell (a) | 16.35% at `6_eco`, route sg1066-r4 (e); the ECO changes no cell (b) | the same die (e) |
| Starting utilization | 53% of the L | 52.7% at the floorplan (d) | 52.53%, route sg1066-r4's floorplan (c) | the same floorplan (c) |
| Outline (locked goal) | at most 31,750 um2 | 31,447 um2, 217.3 x 144.7 um; `[frozen]` (a) | 31,447 um2; `[frozen]` on route sg1066-r4, which holds the base's (b) | 31,447 um2; `[frozen]` (c) |
| Static IR drop per rail | at most 2.5% | 1.70% (a) | 2.49% (b) | 1.87% (c) |
| Foreground flag latency | at most 11 cycles | 11 (a) | 11 (b) | 11 (c) |
| Throughput, one point a cycle | 0 stall cycles | 0 in the bench's 24-column workload (a) | 0 in the same workload (b); also 0 at read 108 and B 107 cycles, RTL (f) and routed netlist (b) | 0 in the same workload (c); also 0 at read 108 and B 107 cycles, RTL (f) and routed netlist (c) |
| Wire capacitance against OpenRCX, placement | 10% median, 25% p90 | 9.1% / 26.3%, **missed** (a); the ECO keeps the base's placement | 8.9% / 24.8% (b) | 8.9% / 24.8% (c) |
| Wire capacitance against OpenRCX, global route | 10% median, 25% p90 | 7.9% / 22.1% (a) | 7.4% / 21.6% (b) | 7.4% / 21.6% (c) |
| Stage slack less margin against sign-off | at most 38 ps over | placement -13.8, tree +35.5, global route +1.8 ps (a) | -9.7, +24.5, +4.1 ps; the two registers whose data pin the ECO moved listed apart (b) | -9.7, +24.5, +4.1 ps (c) |
| IR drop at the inner corner | at most 2.5% | VDD 0.73%, VSS 0.75% (a) | VDD 0.96%, VSS 0.99% (b) | VDD 0.73%, VSS 0.74% (c) |
| DRC, LVS | clean | DRC 0 on 66 of 330 windows, LVS pass (a) | DRC 0 on 66 of 330 windows, LVS pass (b) | DRC 0 on 66 of 330 windows, LVS pass (c) |
| Routing | no marker | 0 (a) | 0 (b) | 0 (c) |
| Metal-only ECO | no cell added, removed, moved, resized; nets rerouted no more than changed | 0, 0, 0, 0; 113 of 113 changed nets (a) | 0, 0, 0, 0; 20 of 20 changed nets (b) | the same die (c) |
| The ECO's masks | nothing above M4 | M1 to M4, V1 to V3: 7 (a) | M1 to M4, V1 to V3: 7 (b) | the same die |
| Cells | about 50,000 (ceiling 100,000) | 57,901 synthesized, N_COMP 2; 1,180 spares apart (a) | 56,642 synthesized, 56,650 with ECO-2's delta (b) | the same netlists (c) |
| Coverage | 90% lines and branches | 99.8% / 99.5% (a) | 99.8% / 99.5% (b) | 99.8% / 99.5% (c) |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 (a) | 30 of 30, 20 of 20 (b) | 30 of 30, 20 of 20 (c) |

- (a) release 2.3's `make signoff` from a clean checkout of `82bb8d5`: the base's and release 1.5's whole runs, the base's measurements (final DEFs `3042b6ac...`, release 1.2's, and `7a6b607d...`, release 1.5's).
- (b) the same `make signoff`: level `etamine_bgs_sg1066_eco2`'s whole run, its measurements on route sg1066-r4's stages and the ECO's final database, drop-in, equivalence, scan check and gate-level latency cases (final DEF `bc26677c...`).
- (c) the same `make signoff`: level `etamine_bgs_sg1066_800_eco2`'s tie, views, whole run, measurements (with the starting utilization of route sg1066-r4's floorplan record) and gate-level latency cases.
- (d) release 1.2's whole run and `make vt-area` (`runs/release-1.2.rst`); the same base layers.
- (e) route sg1066-r4's `make sg1066-vt-area` on `6_eco.odb` (`runs/sg1066-r4.rst`), 11,046 of 67,571 cells; the ECO reconnects spares only.
- (f) `make sg1066_eco2-latency` and `make sg1066_800_eco2-latency` on the RTL, in CI.

Wire capacitance is judged over the nets with the same driver and loads in
the stage's database and the final one. Power on the workload: 73.33 mW (a),
96.82 mW (b), 73.46 mW (c). In the same run route sg1066-r4 alone
(levels `etamine_bgs_sg1066` and `etamine_bgs_sg1066_800`) gave `SIGNOFF
PASS` with every project script passing. Size, spares and notes on these
figures: release notes.

## Open

- Placement wire-capacitance p90 of the base (silicon on release 1.2's layers, releases 1.2 to 1.5): 26.3%, the one row of `signoff/pending`; five attempts missed it (release notes, "Open in detail"). The forecast's bias where wiring is sparse limits it. Release 1.5 is not signed off by the requirements' definition.
- `REVISION` reads 0x0000_0102 in releases 1.4, 1.5 and 2.0 to 2.3: software cannot tell an ECO-2 part by it.
- Release 1.2 (the frozen base, not taken by the SoC) keeps the fault that ECO-2 mends.
- Release bars (`signoff run --release`) on release 2.3's build: both release 2.3 levels `SIGNOFF PASS` 31; the base, release 1.5 and route sg1066-r4's two levels not run on it (run record "Release 2.3").
- Scan ports carry a func budget of half the period in every sign-off configuration; the specification budgets them in shift only.
- DRC is read on 66 of the die's 330 windows in each sign-off run.
- The ECOs' stub path (pieces of a cut branch above M4) runs only in `make eco-wires-test`; neither ECO has a stub, and the kit's LEFs hold no antenna rule.
- After `hresetn` alone the base runs no automatic commit; ECO-1's bench shows commit_done after the automatic commit that follows `rst_n`.

## Running

Needs: the sign-off command `signoff` (the project's sign-off; only
`SIGNOFF PASS` is signed off); synthesis, the router, the simulator and the
equivalence checker, named with their versions in [Tools](tools/README.rst);
OpenROAD-flow-scripts with its asap7 platform, OpenROAD, KLayout, Verilator,
Python 3 with pytest and docutils.

| Command | What it does |
|---|---|
| `make test` | what CI runs: model, unit and bench tests, layout to placement, early sign-off of every level, equivalence, the function of ECO-1 and ECO-2, latency cases, the documents checks, four groups side by side |
| `make signoff` | every level built, then the whole sign-off runs and the project's own scripts; make returns 2 when one fails |
| `make route` | the base's layout to GDS in `build/layout` |
| `make sg1066-route` | route sg1066-r4 to GDS in `build/sg1066` |
| `make sg1066_eco2-signoff` | ECO-2 on it into `build/sg1066_eco2`, its checks and its whole sign-off run (release 2.3's die at 1066.7 MHz) |
| `make sg1066_800_eco2-signoff` | release 2.3's die signed off at clk_core 1.25 ns against the 800 MHz limits |
| `make sg1066_800_eco2-tie` | that level's files tied to release 2.3's die by sha256 |

Every other command: [Running the flow](doc/running.rst).

## Repository

| Path | Content |
|---|---|
| `doc/` | the implementation plan, the interface specification, integration notes, the design review table, the flow template, release notes, running the flow |
| `eco/` | change orders ECO-1 and ECO-2: the patches of the frozen sources, the deltas and their net maps, the make fragment of the patched sources |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | the bit-accurate reference model and the vector generator |
| `tb/` | the self-checking top-level testbench and the macro models |
| `tests/` | vectors (`cases/`), model tests, unit tests, scan shift check, reset check, floorplan check, latency cases, the documents and Markdown table checks, the drop-in check |
| `constraints/` | SDC for the modes `func` and `shift`; a speed grade's period in `constraints/grades/` |
| `flow/` | synthesis settings, grade files (`flow/grades/`, retired ones in `flow/grades/retired/`), platform copy, layout stages, reports, measurements |
| `tools/` | everything that names the tools: make variables, presence and names check (`make tools-check`), synthesis script, equivalence fragment and job |
| `signoff/` | the sign-off configurations (base, ECO-1 and ECO-2, the speed grade sg1066, its die at 800 MHz, ECO-2 on the speed grade's die, that die at 800 MHz), the locked limits and the pending list |
| `views/` | committed hand-off views: the base (`views/`), release 1.5 (`views/eco1/`), route sg1066-r4 (`views/sg1066/`, `views/sg1066_800/`), release 2.3's die (`views/sg1066_eco2/`, `views/sg1066_800_eco2/`) |
| `runs/` | the table of runs and a record of each run that decided something |
