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

![Routed layout, route R2](runs/route-r2-routed.png)

**Status: not signed off.** See "Closed and open" below.

## Targets and results

Figures are from the whole sign-off run R2 (`runs/signoff-r2.rst`, layout of
commit `a3f1e25`'s flow, RTL of commit `349e8e0`) unless the row names
another run.

| Target (the requirements) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Clock, clk_core | 1.25 ns (800 MHz) | setup +94.9 ps at SS, both modes | signoff R2 | met |
| Hold at SS and FF | 0 ps | +32.2 ps at SS, +12.5 ps at FF | signoff R2 | met |
| Uncertainty, derates, port budgets, drivers, loads | as specified | sdc and constrained pass | signoff R2 | met |
| SLVT share | at most 35% of cells | 2.3% placed (route R2); 2,280 cells, 3.7%, with the 240 ps placement margin (run rc2) | layout reports | met |
| Starting utilization | 53% of the L | 52.7% at the floorplan | floorplan of R2 | met |
| Static IR drop per rail | at most 2.5% | 1.53% | signoff R2 | met |
| Foreground flag latency | at most 11 cycles | 11 (every foreground point) | bench `workload` | met |
| Throughput, one point a cycle | 0 stall cycles | 0 | bench `workload` | met |
| Label in the cycle after its predecessor's | every label | assertion in `u_clus`, never fired in 12 runs | bench | met |
| Wire capacitance against OpenRCX, placement | 10% median, 25% p90 | 15.8% / 29.9% | measure on run rc2 | **missed** |
| Wire capacitance against OpenRCX, global route | 10% median, 25% p90 | 7.8% / 21.2% (fitted RC table) | measure on run rc2 | met |
| Stage slack less margin against sign-off | at most 38 ps over | placement 30.8, CTS -1.4, global route 30.2 ps | measure on run rc2 | met |
| DRC, LVS | clean | drc 0 violations, lvs pass | signoff R2 | met |
| Routing | no marker | 4 M4 spacing markers at abutting ring macros | signoff R2 | **open**: floorplan fixed, route R4 |
| Cells | about 50,000 (ceiling 100,000) | 57,914 synthesized, 66,071 placed | signoff R2 | N_COMP 2, nearest |
| Coverage | 90% lines and branches | 99.8% / 99.5% | signoff R2 | met |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | signoff R2 | met |


## Size

| N_COMP | Cells | Registers | Area (um2) | Run |
|---|---|---|---|---|
| 2 | 57,911 | 15,790 | 12,913 | `make synth N_COMP=2`, RTL of 08:44 |
| 3 | 60,214 | 16,351 | 13,280 | `make synth N_COMP=3`, same RTL |
| 4 | 61,592 | 16,587 | 13,467 | `make synth N_COMP=4`, same RTL |

N_COMP = 2 is the top's default. From its netlist (9,288 um2 of cells and
3,812 um2 of macros, floorplan of route R2): a die of 217.3 x 144.7 um, a
notch of 86.8 x 58.3 um at the north-east corner, an L-shaped core of
24,838 um2, 52.7% utilization at the floorplan and 58.7% after placement
with scan flops and repair buffers.

## Closed and open

The design is **not signed off**: the last whole run (R2) ended SIGNOFF FAIL
with 25 checks passed and 4 failed. Two of those (structure, crossings) were
configuration faults, fixed and re-run alone; the routing markers have a
floorplan fix whose route (R4) has not had its whole sign-off run; record
needs a whole run with `--record`. `signoff/pending` lists each open item
with its cause.

Closed
- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table
  (`doc/design_review.rst`): every finding of both reviews is shown except
  DR-16's IR map at the corner, which the measurement script draws.
- RTL of every unit at full size, N_COMP = 2 (57,911 cells against 60,214 at
  3 and 61,592 at 4, `make synth`, commit `dfd3dc5`).
- **RTL freeze**: the RTL is frozen at commit `349e8e0`, the last change to
  `rtl/`. Later RTL changes need a reason from a report, a review or a
  failing test, named in their commit.
- Bench: 12 runs pass in Verilator and in the four-state simulator; gate
  level passes on the synthesized and routed netlists.
- Equivalence (RTL to synthesized to placed with scan), the four-state reset
  check, the scan shift check through all 8 chains, and the floorplan check
  pass in CI.
- Routed to GDS: DRC and LVS pass, both modes meet setup and hold at every
  corner, IR 1.53%.

Open
- Routing markers: 4 M4 spacing markers in R2; the stacked ring macros now
  keep a 2.16 um gap, and route R4 carries the fix.
- Placement wire-capacitance correlation: 15.8% / 29.9% against 10% / 25%.
  A per-layer table fitted to this design's routed nets still leaves 14.4% /
  27.5% at placement; 617 nets buffered after placement alone read 76% at
  the 90th percentile (`flow/platform/README.rst`).
- The RC table (`flow/platform/rc_table.tcl`) replaces the kit's estimate
  values by fitted ones, some lower; extraction, which sign-off reads, stays
  the kit's.
- `runs/signoff.csv` is not recorded yet.


## Running

Tools the project needs on the machine: the sign-off command `signoff`
(the project's sign-off; only `SIGNOFF PASS` is signed off), the synthesis,
place-and-route, simulation and equivalence tools named in `tools/README.rst`
with their versions, OpenROAD-flow-scripts with its asap7 platform, OpenROAD,
KLayout, Verilator and Python 3 with pytest.

| Command | What it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): model tests, bench with coverage and mutants, synthesis, layout to placement, floorplan check, early sign-off on the placed design, equivalence, reset and scan checks |
| `make synth` | synthesis into `build/synth` |
| `make place` | floorplan, grid, scan swap, global placement, scan stitch, placement into `build/layout` |
| `make route` | clock trees, routing, ECO, fill, final database and GDS into `build/layout` |
| `make slack` | sign-off's timing and electrical checks on the routed block |
| `make signoff` | the routed block, the project's own scripts and the whole sign-off run |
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
| `tools/` | everything that names the tools: make variables, synthesis script, equivalence job |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
