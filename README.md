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

![Routed layout of route sg1066-r6, release 2.2's die](runs/sg1066-r6-routed.png)

*Route sg1066-r6, release 2.2's die at 1066.7 and 800 MHz: final DEF sha256 `11f888b1...`, cells and signal wires, supplies left out, drawn by `flow/reports/route_image.tcl` (resolution 0.5).*

## Status

Signed off, by the requirements: one `make signoff` run in which every
level gives `SIGNOFF PASS` and the project's own scripts pass. Release
2.2 carries change order ECO-2 (a commit after a stop waits for the
clusterer's closing) at every level that the SoC takes; its figures come
from release 2.2's `make signoff` from a clean checkout of `930bea8` (run
record "Release 2.2"). Later commits change documents and the 800 MHz
level's views goal only.

| Part | Level, release | Signed off | Run |
|---|---|---|---|
| 800 MHz, silicon on release 1.2's layers | `etamine_bgs` (release 1.2's base layers) with `etamine_bgs_eco1` (release 1.5: ECO-1 and ECO-2, one metal-only ECO below M5) | **no**: the base's placement wire-capacitance p90 misses (26.3% against 25%) | `make signoff` at `930bea8`: base `SIGNOFF PASS` 29, 26.3% again; ECO-1 and ECO-2 `SIGNOFF PASS` 30, equivalence, scan check (a) |
| 1066.7 MHz, new silicon | `etamine_bgs_sg1066`, release 2.2's die (route sg1066-r6, clk_core 0.9375 ns) | **no**: placement wire-capacitance p90 26.2% against 25%; every other step passed | `make signoff` at `930bea8`: `SIGNOFF PASS etamine_bgs_sg1066: 30 passed`, drop-in, equivalence, scan check, latency cases (b) |
| 800 MHz, new silicon (next full-mask tape-out) | `etamine_bgs_sg1066_800`, release 2.2's die at clk_core 1.25 ns, tied by sha256 | **no**: the same databases, the same 26.2%; every other step passed | `make signoff` at `930bea8`: tie, views, equivalence, scan check, `SIGNOFF PASS etamine_bgs_sg1066_800: 30 passed`, latency cases (c) |

Release 2.0 (1066.7 MHz, route sg1066-r4) and release 2.1 (its die at
800 MHz) were signed off, but lack ECO-2; release 1.4 lacks it too.
Releases, their runs and what each closed: [Release notes](doc/releases.rst).
Which release the SoC takes for which part: [Integration notes](doc/integration.rst),
"Release to integrate".

## Targets and results

Limits are the specification's (800 MHz; the 1066.7 MHz part's clock as
shown). Every figure meets its limit but the one marked **missed**. The
letter after a figure names its run (below the table).

| Target | Limit | 800 MHz: base / ECO-1 and ECO-2, release 1.2 / 1.5 | 1066.7 MHz: sg1066 R6, release 2.2 | 800 MHz: sg1066_800, release 2.2 |
|---|---|---|---|---|
| Clock, clk_core | 1.25 ns (800 MHz) | setup +242.3 ps at SS, both modes (a) | 0.9375 ns: setup +66.3 ps at SS, both modes, TNS 0 (b) | 1.25 ns: setup +373.5 ps at SS, both modes, TNS 0 (c) |
| Hold at SS and FF | 0 ps | +33.0 ps at SS, +12.49 ps at FF (a) | +36.1 ps at SS, +12.63 ps at FF (b) | +36.1 ps at SS, +12.63 ps at FF (c) |
| Uncertainty, derates, port budgets, drivers, loads | as specified | sdc and constrained pass (a) | sdc 21 of 21, constrained 19 of 19 (b) | sdc 21 of 21, constrained 19 of 19; scan ports' func budget 0.625 ns (c) |
| Slew, capacitance, fanout | Liberty's limits | electrical passes (a) | electrical 13 of 13 (b) | electrical 13 of 13 (c) |
| SLVT share | at most 35% of cells | 5.96% at `6_eco` (d); the ECO changes no cell (a) | 8.73% at `6_eco`, 5,807 of 66,515 (e) | the same die (e) |
| Starting utilization | 53% of the L | 52.7% at the floorplan (d) | 52.58%, 9,246.5 um2 of cells (e) | the same floorplan (e) |
| Outline (locked goal) | at most 31,750 um2 | 31,447 um2, 217.3 x 144.7 um; `[frozen]` (a) | 31,447 um2, `[frozen]` 3 of 3 (b) | 31,447 um2, `[frozen]` 3 of 3 (c) |
| Static IR drop per rail | at most 2.5% | 1.70% (a) | 2.12% (b) | 1.60% (c) |
| Foreground flag latency | at most 11 cycles | 11 (a) | 11 (b) | 11 (c) |
| Throughput, one point a cycle | 0 stall cycles | 0 in the bench's 24-column workload (a) | 0 in the same workload (b); also 0 at read 108 and B 107 cycles, RTL (f) and routed netlist (b) | 0 in the same workload (c); also 0 at read 108 and B 107 cycles, RTL (f) and routed netlist (c) |
| Wire capacitance against OpenRCX, placement | 10% median, 25% p90 | 9.1% / 26.3%, **missed** (a); the ECO keeps the base's placement | 9.2% / 26.2%, **missed** (b) | 9.2% / 26.2%, **missed** (c) |
| Wire capacitance against OpenRCX, global route | 10% median, 25% p90 | 7.9% / 22.1% (a) | 8.0% / 23.1% (b) | 8.0% / 23.1% (c) |
| Stage slack less margin against sign-off | at most 38 ps over | placement -13.8, tree +35.5, global route +1.8 ps (a) | +19.6, -36.0, +10.5 ps (b) | +19.6, -36.0, +10.5 ps (c) |
| IR drop at the inner corner | at most 2.5% | VDD 0.73%, VSS 0.75% (a) | VDD 0.96%, VSS 0.99% (b) | VDD 0.73%, VSS 0.74% (c) |
| DRC, LVS | clean | DRC 0 on 66 of 330 windows, LVS pass (a) | DRC 0 on 66 of 330 windows, LVS pass (b) | DRC 0 on 66 of 330 windows, LVS pass (c) |
| Routing | no marker | 0 (a) | 0 (b) | 0 (c) |
| Metal-only ECO | no cell added, removed, moved, resized; nets rerouted no more than changed | 0, 0, 0, 0; 113 of 113 changed nets (a) | laid out whole, ECO-1 and ECO-2 in its sources | the same die |
| The ECO's masks | nothing above M4 | M1 to M4, V1 to V3: 7 (a) | every mask new | every mask new, the 1066.7 MHz part's |
| Cells | about 50,000 (ceiling 100,000) | 57,901 synthesized, N_COMP 2; 1,180 spares apart (a) | 56,649 synthesized (b) | the same netlist (c) |
| Coverage | 90% lines and branches | 99.8% / 99.5% (a) | 99.8% / 99.5% (b) | 99.8% / 99.5% (c) |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 (a) | 30 of 30, 20 of 20 (b) | 30 of 30, 20 of 20 (c) |

- (a) release 2.2's `make signoff` from a clean checkout of `930bea8`: the base's and release 1.5's whole runs, the base's measurements (the base's final DEF is release 1.2's, `3042b6ac...`).
- (b) the same `make signoff`: the grade's whole run, its measurements, drop-in, equivalence, scan check and gate-level latency cases (route sg1066-r6, final DEF `11f888b1...`).
- (c) the same `make signoff`: the 800 MHz level's tie, views, whole run, measurements and gate-level latency cases on route sg1066-r6.
- (d) release 1.2's whole run and `make vt-area` (`runs/release-1.2.rst`); the same base layers.
- (e) `make sg1066_800-measure` in that `make signoff` (threshold flavours of the grade's netlist and databases, the floorplan record).
- (f) `make sg1066-latency` and `make sg1066_800-latency` on RTL, in CI (run record "Document corrections").

Wire capacitance is judged over the nets with the same driver and loads in
the stage's database and the final one. Power on the workload: 73.33 mW (a),
96.58 mW (b), 73.24 mW (c). Size, spares and notes on these figures: release notes.

## Open

- Placement wire-capacitance p90, the one row of `signoff/pending`: the base (silicon on release 1.2's layers, releases 1.2 to 1.5) 26.3%, five attempts missed it (release notes, "Open in detail"); release 2.2's die 26.2% (R6), best 25.5% (R5), where release 2.0's die met 24.9% on ECO-1's netlist. The same forecast and its bias where wiring is sparse limit both. No part of release 2.2 is signed off by the requirements' definition.
- Release 2.2's die as an ECO on release 2.0's routed database (R4, 24.9%) instead of a new layout was not tried: the grade's measurements, views and tie read one layout folder.
- `REVISION` reads 0x0000_0102 in releases 1.4, 1.5, 2.0, 2.1 and 2.2: software cannot tell an ECO-2 part by it.
- Release 1.2 (the frozen base, not taken by the SoC) keeps the fault that ECO-2 mends.
- Release bars (`signoff run --release`) on release 2.2's build: the grade and release 1.5 `SIGNOFF PASS` 31; the base and the 800 MHz level not run (run record "Release 2.2").
- Scan ports carry a func budget of half the period in every sign-off configuration; the specification budgets them in shift only.
- DRC is read on 66 of the die's 330 windows in each sign-off run.
- The ECO's stub path (pieces of a cut branch above M4) runs only in `make eco-wires-test`; the ECO has no stub, and the kit's LEFs hold no antenna rule.
- After `hresetn` alone the base runs no automatic commit; ECO-1's bench shows commit_done after the automatic commit that follows `rst_n`.

## Running

Needs: the sign-off command `signoff` (the project's sign-off; only
`SIGNOFF PASS` is signed off); synthesis, the router, the simulator and the
equivalence checker, named with their versions in [Tools](tools/README.rst);
OpenROAD-flow-scripts with its asap7 platform, OpenROAD, KLayout, Verilator,
Python 3 with pytest and docutils.

| Command | What it does |
|---|---|
| `make test` | what CI runs: model, unit and bench tests, layout to placement, early sign-off, equivalence, the function of ECO-1 and ECO-2, the documents checks, four groups side by side |
| `make signoff` | every level built, then the whole sign-off runs and the project's own scripts; make returns 2 when one fails |
| `make route` | the base's layout to GDS in `build/layout` |
| `make sg1066-route` | the 1066.7 MHz level's layout to GDS in `build/sg1066` |
| `make sg1066_800-signoff` | release 2.2's die signed off at clk_core 1.25 ns against the 800 MHz limits |
| `make sg1066_800-tie` | that level's die tied to route sg1066-r6 by sha256 |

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
| `flow/` | synthesis settings, grade files (`flow/grades/`), platform copy, layout stages, reports, measurements |
| `tools/` | everything that names the tools: make variables, presence and names check (`make tools-check`), synthesis script, equivalence fragment and job |
| `signoff/` | the sign-off configurations (base, ECO-1 and ECO-2, the speed grade sg1066, its die at 800 MHz), the locked limits and the pending list |
| `views/` | committed hand-off views: the base (`views/`), release 1.5 (`views/eco1/`), the speed grade (`views/sg1066/`), its die at 800 MHz (`views/sg1066_800/`) |
| `runs/` | the table of runs and a record of each run that decided something |
