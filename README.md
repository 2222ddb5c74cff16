# hiz_unit

hiz_unit is the hierarchical-depth and coverage summary unit of one shader
core in a tile-based GPU. It holds the depth of one 32 x 32-pixel tile at 4x
multisampling in four 256 x 128 depth banks, keeps a conservative 20-bit
summary of every 4 x 4-pixel block in four 64 x 64 register files, rejects
hidden quads in one cycle against that summary and tests the rest sample by
sample in sixteen depth lanes. A tile streamer stores and reloads tiles over a
256-bit link. The block runs at 1.0 GHz at the ASAP7 slow corner (SS, 0.63 V,
100 C) and is built flat, from hand-written Verilog through
OpenROAD-flow-scripts synthesis and the project's own OpenROAD Tcl stages.

<img src="runs/r14_routed.png" alt="routed layout, run r14" width="480">

## Status

Run r14 signs the block off: `make final` and then `make signoff
SIGNOFF_ARGS=--record` in one clean clone, synthesis to GDS at commit fc56b80
and the hand-off views, own checks and sign-off at 0a8f997, which changes no
stage script (`runs/r14.rst`). The sign-off command reads **SIGNOFF PASS**,
28 checks passed, with setup +19.6 ps at SS and hold +5.0 ps at FF.
`make signoff` itself ends with an error, because one own check, the
correlation, fails (below). Figures
below come from r14 unless another run is named; bench, coverage and mutant
figures are r14's sign-off, which CI repeats.

Release 1.0 (commit de76a1c, `runs/release-1.0.rst`) was not signed off; the
second ECO round, the slew step and the repairs to the stage margins closed
its open items.

Open, with its figure in `signoff/pending`:

- correlation: 20 of the 500 worst endpoints are over 5% (mean error 2.04%,
  worst +9.95% at tile_in_ready). All are short paths from or to ports
  through chains of hold buffers; four RC set-ups were tried
  (`runs/correlation.rst`).

Known weaknesses: the tree stage still inserts 2,709 hold buffers and the
block holds 6,338, where the clock plan aims at hundreds; the clock-pin slew
(58.3 of 60 ps), the worst data slew (317.4 of 320 ps) and the placed margin
(+0.8 ps over its floor) pass with little room; the ECO stage's detailed
route gives up after three DRT-1231 stops, which ended run r13 of the commit
before (`runs/r13.rst`); global route gave different figures in r13 than in
release 1.0 on a tree database with the same slacks, so a repeat of r14 may
not give the same figures; one mutant of the frozen RTL survives, and
`runs/function.rst` argues that no order the interface allows shows it at
the ports; the Murphi model of the summary pipeline treats the eight
use_merge copies as one register and ends at the merge; a port reset
synchronizer that releases a cycle apart from the core's is checked only by
reasoning and a scratch simulation (row F2 of `doc/design_review.rst`);
counter wrap and the scan capture cycle are checked only on the final
netlist, outside CI.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | r14 |
| Clock, core | 1.0 GHz at SS | setup +19.6 ps at SS, +162.5 ps at TT; hold +5.0 ps at FF | r14 |
| Electrical | slew 320 ps | no pin over; worst 317.4 ps at SS | r14 |
| Placed cells | about 50,000 | 47,924 standard cells (51,742 with taps): 26,548 logic, 9,535 flops, 1,418 clock, 6,338 hold buffers, 3,803 repair buffers, 282 ties | r14 |
| LANES | 16, or 8 after trial synthesis | 16 (LANES = 8 gives fewer cells, see `runs/lanes.rst`) | r4 |
| Utilization | 52% at floorplan | 52% of a 223.02 x 111.51 um core; 56.1% in the final database | r14 |
| Die area (goal) | at most 26,340 um2 | 26,333 um2 (227.34 x 115.83 um) | r14 |
| SLVT share | at most 32% | 0.5% (248 cells) | r14 |
| Throughput (bench_throughput_pct) | at least 100 | 100 | r14 |
| Uncontended latency (bench_latency_cycles) | at most 12 | 9 | r14 |
| Coverage, lines and branches | 90% | 99.7% lines, 99.2% branches | r14 |
| Mutants | 26 of 30, 14 of 20 | 100% and 95% caught (one control survivor) | r14 |
| Setup slack after placement | at least 100 ps | +100.8 ps | r14 |
| Setup slack after clock tree | at least 60 ps | +67.5 ps, hold +4.1 ps at FF | r14 |
| Setup slack after global route | at least 30 ps | +36.7 ps, hold -14.3 ps at FF | r14 |
| Estimate against extraction | within 5% | 20 of 500 endpoints over, mean error 2.04%, worst +9.95% | r14, open |
| Static IR drop | 3% per rail | 2.26% (15.8 mV) | r14 |
| DRC, LVS | clean | no judged marker; LVS passes | r14 |
| Port-register skew, clock-pin slew | 50 ps, 60 ps | 38.4 ps, 58.3 ps | r14 |
| Power | | 81.13 mW at 1 GHz on the workload, 65.47 mW of it the macros | r14 |
| Scan shift and flush | every chain | all 8 chains | r14 |
| Scan capture against the RTL | every chain | all 8 chains | r14 |
| Hand-off views | build and read back | all 12 views | r14 |
| Early sign-off on the placed database | passes | passes | CI |

## Building

| Command | What it builds |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: `signoff run` on lock, design and bench, the flow through placement with the project's flow checks, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place` | synthesis, floorplan and grid, placement with scan stitching and repair |
| `make cts`, `make route`, `make eco`, `make final` | clock tree, global and detailed routing, repair on the routed database, fill, extraction and GDS |
| `make handoff` | the views for chip integration in `build/hiz_unit/handoff`: GDS, LEF abstract, Liberty for func and shift at SS, TT and FF, netlists with and without physical cells, SPEF and SDC by mode, each read back by the tool that consumes it |
| `make signoff` | the whole flow from a clean build, the hand-off views, the own checks (scan shift and capture, four-state reset, port reset skew, stage margins, correlation, cell count), the hold buffers by class, and `signoff run signoff/hiz_unit.toml` |
| `make reset-skew` | the testbench on the RTL with each port reset synchronizer released one edge before and after the core's (row F2 of `doc/design_review.rst`) |
| `make hold-classes` | hold buffers and hold endpoints by class after the tree, global route, both ECO rounds and the final stage |
| `make model` | the Murphi models of the tile link and the summary pipeline |

Every result goes under `build/hiz_unit`, which nothing in the repository
holds. The flow is described in `doc/flow.rst`, the block's use in
`doc/integration.rst`, its behaviour in `doc/interface.rst` and its design in
`doc/specification.rst`.

Tools: the `signoff` command installed on the machine is the project's
sign-off, and only its SIGNOFF PASS counts as signed off. The flow also needs
OpenROAD, OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`),
Yosys, Verilator, Icarus Verilog and KLayout, as installed on the machine,
and Debian's `rumur` for `make model`.
