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

<img src="runs/release-1.0_routed.png" alt="routed layout, release 1.0" width="480">

## Release 1.0

Release 1.0 is commit de76a1c, built by `make signoff` from a clean checkout
(`runs/release-1.0.rst`). **It is not signed off.** The sign-off command read
SIGNOFF FAIL: 26 checks pass, LVS, equivalence, gate-level simulation, crossings,
DRC, IR drop, clocks and the lock among them. Two stay open, and record failed
only because the run recorded its own figures as the new reference and left its
pending row with nothing under it (the row is removed).

Open, each with its figure in `signoff/pending`:

- slack: hold -10.8 ps at FF on four data inputs of bank2, whose clock pin is
  reached 61 ps after the lane registers that launch into it; setup passes at
  every corner (+9.8 ps at SS);
- electrical: one pin at 332 ps of slew against 320 ps at SS, on a long net from
  a lane into the tile streamer;
- the stage margins after placement (+9.9 ps against 100 ps) and after the clock
  tree (+22.8 ps against 60 ps); after global route the margin is met (+35.9 ps
  against 30 ps);
- correlation: 9 of the 500 worst endpoints are over 5% (mean error 1.44%);
- the clock tree still needs 2,709 hold buffers, and the block 6,731 in all.

After the release, the flow runs the ECO stage a second time on its own routed
database (commit fc0ef48). On a copy of the release database (run r11,
`runs/r11.rst`) that round closes the hold misses, and the sign-off command
then reads every slack item as passing, with only the slew pin left open.
With one more ECO step for that pin (commit 8f2cd12, run r12, `runs/r12.rst`),
the sign-off command reads SIGNOFF PASS on a second copy of the release
database. That database was built in two parts, so this is not a sign-off of
the block: the commit of these steps has not yet run `make signoff` from a
clean checkout.

Closed since run r9: routed setup (-81.9 ps in r9), 86 of the 87 slew
violations, the global-route margin, the ECO stage's detailed route, the scan
capture test, and the record of reference figures. Earlier runs closed the IR
drop, the grid's DRC markers, the clocks check and the cell count.

Known weaknesses: two mutants of the frozen RTL survive, and
`runs/function.rst` argues that no order the interface allows shows either at
the ports; the Murphi model of the summary pipeline treats the eight use_merge
copies as one register and ends at the merge; a port reset synchronizer that
releases a cycle apart from the core's is checked only by reasoning and a
scratch simulation (row F2 of `doc/design_review.rst`); the lane paths move by
up to 70 ps from one placement of the same netlist to the next; counter wrap
and the scan capture cycle are checked only on the final netlist, outside CI.

Figures below come from the release run unless another run is named. Bench,
coverage and mutant figures are the release run's sign-off, which CI repeats.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, core | 1.0 GHz at SS | setup +9.8 ps at SS; hold -10.8 ps at FF on 4 endpoints | release 1.0, open |
| Clock, core, after the second ECO round | 1.0 GHz at SS | setup +9.8 ps at SS; hold +5.1 ps at FF | r11, r12 |
| Electrical | slew 320 ps | 1 pin at 332 ps at SS; none in r12 | release 1.0, open |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL (release 1.0); SIGNOFF PASS on r12's database, built in two parts | release 1.0, r12 |
| Placed cells | about 50,000 | 48,337 standard cells (52,155 with taps): 26,545 logic, 9,535 flops, 1,418 clock, 6,731 hold buffers, 3,826 repair buffers, 282 ties | release 1.0 |
| LANES | 16, or 8 after trial synthesis | 16 (LANES = 8 gives fewer cells, see `runs/lanes.rst`) | r4 |
| Utilization | 52% at floorplan | 52% of a 223.02 x 111.51 um core; 56.2% in the final database | release 1.0 |
| Die area (goal) | at most 26,340 um2 | 26,333 um2 (227.34 x 115.83 um) | release 1.0 |
| SLVT share | at most 32% | 0.7% (334 cells) | release 1.0 |
| Throughput (bench_throughput_pct) | at least 100 | 100 | release 1.0 |
| Uncontended latency (bench_latency_cycles) | at most 12 | 9 | release 1.0 |
| Coverage, lines and branches | 90% | 99.7% lines, 99.2% branches | release 1.0 |
| Mutants | 26 of 30, 14 of 20 | 100% and 95% killed | release 1.0 |
| Setup slack after placement | at least 100 ps | +9.9 ps | release 1.0, open |
| Setup slack after clock tree | at least 60 ps | +22.8 ps, hold +4.1 ps at FF | release 1.0, open |
| Setup slack after global route | at least 30 ps | +35.9 ps, hold -21.6 ps at FF | release 1.0 |
| Estimate against extraction | within 5% | 9 of 500 endpoints over, mean error 1.44%, worst +12.58% | release 1.0, open |
| Static IR drop | 3% per rail | 2.26% (15.8 mV) | release 1.0 |
| DRC, LVS | clean | no judged marker; LVS passes | release 1.0 |
| Port-register skew, clock-pin slew | 50 ps, 60 ps | 31.2 ps, 34.9 ps | release 1.0 |
| Power | | 81.16 mW at 1 GHz on the workload, 65.47 mW of it the macros | release 1.0 |
| Scan shift and flush | every chain | all 8 chains | release 1.0 |
| Scan capture against the RTL | every chain | all 8 chains, 9,509 flops compared | release 1.0 |
| Hand-off views | build and read back | all 12 views | release 1.0 |
| Early sign-off on the placed database | passes | passes | CI |

## Building

| Command | What it builds |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: `signoff run` on lock, design and bench, the flow through placement with the project's flow checks, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place` | synthesis, floorplan and grid, placement with scan stitching and repair |
| `make cts`, `make route`, `make eco`, `make final` | clock tree, global and detailed routing, repair on the routed database, fill, extraction and GDS |
| `make handoff` | the views for chip integration in `build/hiz_unit/handoff`: GDS, LEF abstract, Liberty for func and shift at SS, TT and FF, netlists with and without physical cells, SPEF and SDC by mode, each read back by the tool that consumes it |
| `make signoff` | the whole flow from a clean build, the hand-off views, the own checks (scan shift and capture, four-state reset, stage margins, correlation, cell count) and `signoff run signoff/hiz_unit.toml` |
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
