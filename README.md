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

![Routed layout, route R6](runs/route-r6-routed.png)

**Status: signed off** (`SIGNOFF PASS`, whole run on route R6). One target
that sign-off does not judge, the placement wire-capacitance correlation, is
missed; see "Closed and open" below.

## Targets and results

Figures are from route R6 and its whole sign-off runs (`runs/signoff-r6.rst`):
the flow at commit `d74a9d4`, RTL of commit `349e8e0`; the repeat by
`make signoff` at commit `cfd4ee4` rebuilt the same layout (identical final DEF) and
passed with that commit's bench. Earlier whole runs: S1
(`runs/signoff-s1.rst`), R2 (`runs/signoff-r2.rst`).

| Target (the requirements) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Clock, clk_core | 1.25 ns (800 MHz) | setup +239 ps at SS, both modes | signoff R6 | met |
| Hold at SS and FF | 0 ps | +34.4 ps at SS, +11.9 ps at FF | signoff R6 | met |
| Uncertainty, derates, port budgets, drivers, loads | as specified | sdc and constrained pass | signoff R6 | met |
| Slew, capacitance, fanout | Liberty's limits | electrical passes | signoff R6 | met |
| SLVT share | at most 35% of cells | 2,307 cells, 3.74% after placement | `runs/place-r6.rst` | met |
| Starting utilization | 53% of the L | 52.7% at the floorplan | floorplan of R6 | met |
| Static IR drop per rail | at most 2.5% | 1.56% | signoff R6 | met |
| Foreground flag latency | at most 11 cycles | 11 (every foreground point) | bench `workload` | met |
| Throughput, one point a cycle | 0 stall cycles | 0 | bench `workload` | met |
| Label in the cycle after its predecessor's | every label | assertion in `u_clus`, never fired in 12 runs | bench | met |
| Wire capacitance against OpenRCX, placement | 10% median, 25% p90 | 14.1% / 29.2% | measure on R6 | **missed** |
| Wire capacitance against OpenRCX, global route | 10% median, 25% p90 | 8.2% / 23.4% (fitted RC table) | measure on R6 | met |
| Stage slack less margin against sign-off | at most 38 ps over | placement 29.8, CTS 23.5, global route 3.1 ps | measure on R6 | met |
| IR drop at the inner corner | at most 2.5% | VDD 0.73%, VSS 0.74% | measure on R6 | met |
| DRC, LVS | clean | drc 0 violations (58,468 markers in rules that stock blocks break), lvs pass | signoff R6 | met |
| Routing | no marker | 0 markers | signoff R6 | met |
| Cells | about 50,000 (ceiling 100,000) | 57,914 synthesized | signoff R6 | N_COMP 2, nearest |
| Coverage | 90% lines and branches | 99.8% / 99.5% | signoff R6 | met |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 (29 and 18 before the three new checks) | signoff at `cfd4ee4` | met |

Power on the workload: 72.7 mW, of which 62.5 mW is the macros' 3 mW
estimate each (signoff R6). Figures through the SRAM macros rest on their
typical-only views and are estimates.

## Size

| N_COMP | Cells | Registers | Area (um2) | Run |
|---|---|---|---|---|
| 2 | 57,911 | 15,790 | 12,913 | `make synth N_COMP=2`, RTL of 08:44 |
| 3 | 60,214 | 16,351 | 13,280 | `make synth N_COMP=3`, same RTL |
| 4 | 61,592 | 16,587 | 13,467 | `make synth N_COMP=4`, same RTL |

N_COMP = 2 is the top's default. From its netlist (9,288 um2 of cells and
3,812 um2 of macros, floorplan of route R6): a die of 217.3 x 144.7 um, a
notch of 86.8 x 58.3 um at the north-east corner, an L-shaped core of
24,838 um2, 52.7% utilization at the floorplan and 58.7% after placement
with scan flops and repair buffers.

## Closed and open

The block is **signed off**: the whole `signoff run` on route R6 ended
`SIGNOFF PASS`, and so did its repeat by `make signoff` at commit `cfd4ee4`
(`runs/signoff-r6.rst`). `make signoff` itself exits 1 while the project's
own placement wire-capacitance measurement misses its target. `signoff/pending` holds one row of
the project's own, the placement wire-capacitance target.

Closed
- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table
  (`doc/design_review.rst`): every finding of both reviews is shown by a run,
  an assertion or a flow result.
- RTL of every unit at full size, N_COMP = 2 (table above).
- **RTL freeze**: the RTL is frozen at commit `349e8e0`, the last change to
  `rtl/`. Later RTL changes need a reason from a report, a review or a
  failing test, named in their commit.
- Bench: 12 runs pass in Verilator and in the four-state simulator; gate
  level passes on the synthesized and routed netlists; coverage 99.8% /
  99.5%; every mutant of the draw caught.
- Equivalence (RTL to synthesized to placed with scan), the four-state reset
  check, the scan shift check through all 8 chains and the floorplan check
  pass in CI (`.ci/run`, 21 min in a clean clone at commit `cfd4ee4`).
- Routed to GDS with clock trees, post-tree repair, global and detailed
  route, a scripted ECO on the routed database's own extraction, and fill;
  the whole sign-off run passes on route R6, both modes, every corner.
- Hand-off views (`make views`, `doc/integration.rst`): GDS, LEF abstract
  cut to the L, Liberty at SS, TT and FF, netlists, SPEF and both modes'
  SDC, built from route R6.
- Stage slack correlation and global-route wire capacitance meet their
  targets with the project's RC table and margins (`flow/platform/README.rst`).

Open
- Placement wire-capacitance correlation: 14.1% / 29.2% against 10% / 25%
  (route R6). Three attempts: the kit's values (14.3% / 34.7%, R2), the
  kit's extraction rules as the estimate (9.0% / 26.2%, rc1 databases), a
  per-layer fit (15.8% / 29.9%, rc2; 14.1% / 29.2%, R6). What limits it: the
  nets that repair buffers after placement (76% at the 90th percentile).
- The RC table (`flow/platform/rc_table.tcl`) replaces the kit's estimate
  values in the run-time platform copy by fitted ones, some lower;
  extraction, which sign-off reads, stays the kit's.
- Scan ports carry a 0.625 ns budget in func, stated in
  `signoff/etamine_bgs.toml`: the specification budgets them in shift only,
  and sign-off wants every port constrained in every mode.
- The release run (`signoff run ... --release`) has not been made.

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
| `make signoff` | one command for every result: the routed block, placement reports, hand-off views, the whole sign-off run and the project's own scripts |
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
