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

![Routed layout of route sg1066-r4, release 2.0's die](runs/sg1066-r4-routed.png)

*Route sg1066-r4, the die of release 2.0 and of release 2.1's 800 MHz level: final DEF sha256 `02d6945a...`, cells and signal wires, supplies left out, drawn by `flow/reports/route_image.tcl` (resolution 0.5).*

## Status

Signed off, by the requirements: one `make signoff` run in which every
level gives `SIGNOFF PASS` and the project's own scripts pass.

| Part | Level, release | Signed off | Run |
|---|---|---|---|
| 800 MHz on release 1.4 (current silicon) | `etamine_bgs` (release 1.2's base layers) with `etamine_bgs_eco1` (release 1.4, metal-only ECO-1) | **no**: the base's placement wire-capacitance p90 misses (26.3% against 25%); in release 2.1's `make signoff` ECO-1 also failed `rebuilt` (its views were not written, fixed in `da7af4c`) | release 2.1's `make signoff` at `9a6fef6` (base `SIGNOFF PASS` 29, 26.3% again; ECO-1 `SIGNOFF FAIL` on `rebuilt` alone); release runs at `c2a8962`: base `SIGNOFF PASS` 30, ECO-1 `SIGNOFF PASS` 31 after its views were built by the fixed rules (k) |
| 800 MHz on release 2.0's die (next full-mask tape-out) | `etamine_bgs_sg1066_800`, release 2.1: release 2.0's die (sg1066-r4, tied by sha256) at clk_core 1.25 ns against the 800 MHz limits | **yes**: every step of the level passed in one `make signoff` run | release 2.1's `make signoff` at `9a6fef6`: tie, views, equivalence, scan check, `SIGNOFF PASS etamine_bgs_sg1066_800: 30 passed`, measurements, gate-level latency cases (j); release run at `c2a8962`: `SIGNOFF PASS` 31 (k) |
| 1066.7 MHz on release 2.0 | `etamine_bgs_sg1066`, release 2.0 (clk_core 0.9375 ns, route sg1066-r4) | **yes**: every step of the level passed in one `make signoff` run, the gate-level latency cases included (release 2.0's status rested on two runs) | release 2.1's `make signoff` at `9a6fef6`: `SIGNOFF PASS etamine_bgs_sg1066: 30 passed`, measurements, drop-in, equivalence, scan check, latency cases at 4/3 and at the limit (j); release run at `c2a8962`: `SIGNOFF PASS` 31 (k) |

Releases, their runs and what each closed: [Release notes](doc/releases.rst).
Which release the SoC takes for which part: [Integration notes](doc/integration.rst),
"Release to integrate".

## Targets and results

Limits are the specification's (800 MHz; the 1066.7 MHz part's clock as
shown). Every figure meets its limit but the one marked **missed**. The
letter after a figure names its run (below the table).

| Target | Limit | 800 MHz: base / ECO-1, release 1.2 / 1.4 | 1066.7 MHz: sg1066 R4, release 2.0 | 800 MHz: sg1066_800, release 2.1 |
|---|---|---|---|---|
| Clock, clk_core | 1.25 ns (800 MHz) | setup +242.3 ps at SS, both modes (a, b) | 0.9375 ns: setup +58.78 ps at SS, both modes, TNS 0 (c) | 1.25 ns: setup +351.9 ps at SS, both modes, TNS 0 (g) |
| Hold at SS and FF | 0 ps | +32.95 ps at SS, +12.49 ps at FF (a, b) | +25.63 ps at SS, +12.25 ps at FF (c) | +25.63 ps at SS, +12.25 ps at FF (g) |
| Uncertainty, derates, port budgets, drivers, loads | as specified | sdc and constrained pass (a, b) | sdc 21 of 21, constrained 19 of 19 (c) | sdc 21 of 21, constrained 19 of 19; scan ports' func budget 0.625 ns (g) |
| Slew, capacitance, fanout | Liberty's limits | electrical passes (a, b) | electrical 13 of 13 (c) | electrical 13 of 13 (g) |
| SLVT share | at most 35% of cells | 3.62% of 63,555 placed cells, spares in (a); 5.96% at `6_eco` (d); ECO-1 changes no cell (b) | 16.35% at `6_eco`, 11,046 of 67,571 (d) | 16.35% at `6_eco`, the same die (h) |
| Starting utilization | 53% of the L | 52.7% at the floorplan (a) | 52.53%, 9,235.3 um2 of cells (e) | 52.53%, release 2.0's floorplan (h) |
| Outline (locked goal) | at most 31,750 um2 | 31,447 um2, 217.3 x 144.7 um (a); `[frozen]` (b) | 31,447 um2, `[frozen]` (c) | 31,447 um2, `[frozen]` 3 of 3 (g) |
| Static IR drop per rail | at most 2.5% | 1.70% (a, b) | 2.49% (c) | 1.87% at 3 mW a macro (g) |
| Foreground flag latency | at most 11 cycles | 11 (a, b) | 11 (c) | 11 (g) |
| Throughput, one point a cycle | 0 stall cycles | 0 in the bench's 24-column workload (a, b) | 0 in the same workload (c) | 0 in the same workload (g); also 0 with the first R beat 108 cycles after AR and B 110 cycles after the last W beat, RTL and routed netlist (i) |
| Wire capacitance against OpenRCX, placement | 10% median, 25% p90 | 9.1% / 26.3%, **missed** (a); ECO-1 keeps the base's placement | 8.9% / 24.9% (c) | 8.9% / 24.9% (h) |
| Wire capacitance against OpenRCX, global route | 10% median, 25% p90 | 7.9% / 22.1% (a) | 7.4% / 21.6% (c) | 7.4% / 21.6% (h) |
| Stage slack less margin against sign-off | at most 38 ps over | placement -13.8, tree +35.5, global route +1.8 ps (a) | -9.7, +24.5, -0.1 ps (c) | -9.7, +24.5, -0.1 ps (h) |
| IR drop at the inner corner | at most 2.5% | VDD 0.73%, VSS 0.75% (a) | VDD 0.96%, VSS 0.99% (c) | VDD 0.73%, VSS 0.74% (h) |
| DRC, LVS | clean | DRC 0 on 66 of 330 windows, LVS pass (a, b) | DRC 0 on 66 of 330 windows, LVS pass (c) | DRC 0 on 66 of 330 windows, LVS pass (g) |
| Routing | no marker | 0 (a, b) | 0 (c) | 0 (g) |
| Metal-only ECO-1 | no cell added, removed, moved, resized; nets rerouted no more than changed | 0, 0, 0, 0; 94 of 94 changed nets (b) | built whole, ECO-1's function in its sources | release 2.0's die, ECO-1's function in its sources |
| ECO-1's masks | nothing above M4 | M1 to M4, V1 to V3: 7 (b) | every mask new | release 2.0's masks, unchanged (tie by sha256) |
| Cells | about 50,000 (ceiling 100,000) | 57,901 synthesized, N_COMP 2, the nearest; 1,180 spares apart (a) | 56,642 synthesized (c); 1,160 spares apart (f) | 56,642 synthesized, release 2.0's netlist (g) |
| Coverage | 90% lines and branches | 99.8% / 99.5% (a, b) | 99.8% / 99.5% (c) | 99.8% / 99.5% (g) |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 (a, b) | 30 of 30, 20 of 20 (c) | 30 of 30, 20 of 20 (g) |

- (a) release 1.2's whole run, `make signoff` at `a5bb45b`, with its measurements and placement report (route R10, RTL `349e8e0`).
- (b) release 1.4's whole run of ECO-1 on that base, `make signoff` at `9ab7219`.
- (c) route sg1066-r4's whole run and measurements, `make sg1066-signoff-run` on the flow of `5606702`; release 2.0's whole build (`make signoff` at `5606702`) made the same final DEF and recorded figures.
- (d) `make vt-area` on release 1.2's `6_eco` database and `make sg1066-vt-area` on R4's, spares and taps apart.
- (e) `make sg1066-area-table` on R4's synthesized netlist (`cf4a0314...`).
- (f) placement report of release 2.0's whole build, `make signoff` at `5606702`.
- (g) the level's whole run in release 2.1's `make signoff` at `9a6fef6` (`runs/release-2.1.rst`); the development run at the same commit gave the same figures (`runs/sg1066-800.rst`).
- (h) `make sg1066_800-measure` in that `make signoff`, against run (g): the grade's databases at 1.25 ns.
- (i) `make sg1066_800-latency` (RTL, in CI) and `make sg1066_800-latency-gates` in that `make signoff` (`runs/sg1066-800-latency.rst`, `runs/release-2.1.rst`).
- (j) release 2.1's `make signoff`, clean checkout of `9a6fef6`, empty `build/` (`runs/release-2.1.rst`).
- (k) release runs of release 2.1 on that build, from a checkout of `c2a8962` beside the lock (`runs/release-2.1.rst`).

Wire capacitance is judged over the nets with the same driver and loads in
the stage's database and the final one. Power on the workload: 73.33 mW (a),
96.82 mW (c). Size, spares and notes on these figures: release notes.

## Open

- 800 MHz parts' current silicon: the base's placement wire-capacitance p90, 26.3% against 25% (releases 1.2 to 2.1); the one row of `signoff/pending`; five attempts missed it, and the router's extraction widenings do not reach the placement forecast (release notes, "Open in detail"). Their next full-mask tape-out takes release 2.0's die, which meets it (24.9%).
- ECO-1 failed `rebuilt` in release 2.1's `make signoff` (views not written, a fault of `9a6fef6`); fixed in `da7af4c` and passed in its release run on the same build, not in the one `make signoff` run.
- 1066.7 MHz part's static IR: 2.49% against 2.5%, 0.01 point of room (c).
- 1066.7 MHz part's placement wire-capacitance p90: 24.9%, 0.1 point of room; R3's layout missed at 25.6%.
- Scan ports carry a func budget of half the period in every sign-off configuration; the specification budgets them in shift only.
- DRC is read on 66 of the die's 330 windows in each sign-off run.
- The ECO's stub path (pieces of a cut branch above M4) runs only in `make eco-wires-test`; ECO-1 has no stub, and the kit's LEFs hold no antenna rule.
- After `hresetn` alone the base runs no automatic commit; ECO-1's bench shows commit_done after the automatic commit that follows `rst_n`.

## Running

Needs: the sign-off command `signoff` (the project's sign-off; only
`SIGNOFF PASS` is signed off); synthesis, the router, the simulator and the
equivalence checker, named with their versions in [Tools](tools/README.rst);
OpenROAD-flow-scripts with its asap7 platform, OpenROAD, KLayout, Verilator,
Python 3 with pytest and docutils.

| Command | What it does |
|---|---|
| `make test` | what CI runs: model, unit and bench tests, layout to placement, early sign-off, equivalence, ECO-1's function, the documents checks, four groups side by side |
| `make signoff` | every level built, then the whole sign-off runs and the project's own scripts; make returns 2 when one fails |
| `make route` | the base's layout to GDS in `build/layout` |
| `make sg1066-route` | the 1066.7 MHz level's layout to GDS in `build/sg1066` |
| `make sg1066_800-signoff` | release 2.1's level: release 2.0's die signed off at clk_core 1.25 ns against the 800 MHz limits |
| `make sg1066_800-tie` | release 2.1's level: its die tied to route sg1066-r4 by sha256 |

Every other command: [Running the flow](doc/running.rst).

## Repository

| Path | Content |
|---|---|
| `doc/` | the implementation plan, the interface specification, integration notes, the design review table, the flow template, release notes, running the flow |
| `eco/` | change order ECO-1: the patch of the frozen sources, the delta and its net map, the make fragment of the patched sources |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | the bit-accurate reference model and the vector generator |
| `tb/` | the self-checking top-level testbench and the macro models |
| `tests/` | vectors (`cases/`), model tests, unit tests, scan shift check, reset check, floorplan check, latency cases, the documents and Markdown table checks, the drop-in check |
| `constraints/` | SDC for the modes `func` and `shift`; a speed grade's period in `constraints/grades/` |
| `flow/` | synthesis settings, grade files (`flow/grades/`), platform copy, layout stages, reports, measurements |
| `tools/` | everything that names the tools: make variables, presence and names check (`make tools-check`), synthesis script, equivalence fragment and job |
| `signoff/` | the sign-off configurations (base, ECO-1, the speed grade sg1066, release 2.0's die at 800 MHz), the locked limits and the pending list |
| `views/` | committed hand-off views: the base (`views/`), ECO-1 (`views/eco1/`), the speed grade (`views/sg1066/`), release 2.0's die at 800 MHz (`views/sg1066_800/`) |
| `runs/` | the table of runs and a record of each run that decided something |
