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

<img src="runs/release-1.2_routed.png" alt="routed layout, release 1.2" width="480">

## Status

Release 1.2 is commit 85508cb (`runs/release-1.2.rst`). One `make signoff
SIGNOFF_ARGS=--record` of that commit, from a clean checkout with an empty
build folder and HOME, ran synthesis to the verdict: the sign-off command
reads **SIGNOFF PASS**, 28 checks passed, with setup +35.3 ps at SS and hold
+5.1 ps at FF. A second clean build of the same commit at another path read
the same figures at every stage, with the same netlist, the same databases
and the same DEF and layout. All three stage margins are met. `make signoff`
ends with an error, because one own check fails, the correlation (below).
Against release 1.1 (commit aa3ecae, `runs/release-1.1.rst`), which also
signed off, release 1.2 routes critical and clock nets on the upper layers
and clocks the SRAMs about 30 ps before the registers' median
(`runs/r16.rst`): the final setup slack went from +8.7 to +35.3 ps, the
global-route margin from -6.1 to +56.3 ps, and the hold buffers from 5,874 to
3,865. Figures below come from release 1.2 unless another run is named; the
integration notes still give r14's figures where release 1.2's were not read.

Open, with its figure in `signoff/pending`:

- correlation: 22 of the 500 worst endpoints are over 5% (mean error 2.19%,
  worst +6.98%); nine of the ten worst are result register inputs from
  res_out_ready, short port paths through chains of hold buffers.

Known weaknesses: the input ports hold 2,951 hold buffers (about 3.5 a port
register), since the port's 0 ps minimum delay from the registers' mean
arrival leaves a port buffer and its wire about 30 ps short at FF, and
neither offsetting the port registers' clocks nor sizing the tree's last
level cut them (`runs/r16.rst`); the leaf means spread by 42 ps at SS, from
the tree's upper branches, which were not balanced; the tree margin is
10.1 ps over its floor, on a path from the core reset port; the ECO's SRAM
input chains are counted on an estimate that misses where the round's
electrical repair rebuilt the path or a neighbour's chain unloaded a shared
driver (`runs/r15.rst`), which the second ECO round would repair and in
release 1.2 did not need to; one mutant of the frozen RTL survives, and
`runs/function.rst` argues that no order the interface allows shows it at the
ports; the Murphi model of the summary pipeline treats the eight use_merge
copies as one register and ends at the merge; counter wrap, the scan capture
cycle and the port reset skew are checked only outside CI (`make signoff`),
and the skew case only on the RTL.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, from one clean checkout | release 1.2 |
| Repeatable build | the same result each time | two clean builds at two paths: same netlist, databases, DEF and layout | release 1.2 |
| Clock, core | 1.0 GHz at SS | setup +35.3 ps at SS; hold +5.1 ps at FF | release 1.2 |
| Electrical | slew 320 ps | no pin over; worst 298.1 ps at SS, under the flow's 300 ps aim | release 1.2 |
| Placed cells | about 50,000 | 45,659 standard cells (49,477 with taps), of which 3,865 hold buffers | release 1.2 |
| LANES | 16, or 8 after trial synthesis | 16 (LANES = 8 gives fewer cells, see `runs/lanes.rst`) | r4 |
| Utilization | 52% at floorplan | 52% of a 223.02 x 111.51 um core; 56% in the final database | release 1.2 |
| Die area (goal) | at most 26,340 um2 | 26,333 um2 (227.34 x 115.83 um) | release 1.2 |
| SLVT share | at most 32% | 0.6% (276 cells) | release 1.2 |
| Throughput (bench_throughput_pct) | at least 100 | 100 | release 1.2 |
| Uncontended latency (bench_latency_cycles) | at most 12 | 9 | release 1.2 |
| Coverage, lines and branches | 90% | passes (3 of 3 items); the percentages were not read out of this run | release 1.2 |
| Mutants | 26 of 30, 14 of 20 | passes (2 of 2 items), one control survivor as before | release 1.2 |
| Setup slack after placement | at least 100 ps | +109.9 ps | release 1.2 |
| Setup slack after clock tree | at least 60 ps | +70.1 ps, hold +7.1 ps at FF | release 1.2 |
| Setup slack after global route | at least 30 ps | +56.3 ps, hold +8.0 ps at FF | release 1.2 |
| Estimate against extraction | within 5% | 22 of 500 endpoints over, mean error 2.19%, worst +6.98% | release 1.2, open |
| Hold buffers | hundreds outside the port and SRAM classes | 3,865; by the worst hold path through each chain 2,951 at input ports, 264 at SRAM inputs, 497 on shift paths and 153 between registers (650 outside the port and SRAM classes) | release 1.2 |
| Static IR drop | 3% per rail | 2.26% (15.8 mV on VSS; VDD 2.12%) | release 1.2 |
| DRC, LVS | clean | no judged marker (91,965 markers in 17 rules that stock blocks break too); LVS passes | release 1.2 |
| Port-register skew, clock-pin slew | 50 ps, 60 ps (54 ps aimed at) | the clocks check passes (16 of 16 items): port registers within 15.1 ps of the mean, worst clock-pin slew 36.4 ps at TT; worst register clock-pin slew 36.4 ps at TT by our own read of the routed database | release 1.2 |
| Power | | 81.32 mW at 1 GHz on the workload | release 1.2 |
| Scan shift and flush | every chain | all 8 chains | release 1.2 |
| Scan capture against the RTL | every chain | all 8 chains (9,509 flops mapped; two flops that Yosys made for the result buffer's read address are shifted but not compared, `runs/r15.rst`) | release 1.2 |
| Port reset skew (design review row F2) | no port shows it | all 8 skewed releases pass (`make reset-skew`); a release two edges late fails | release 1.2 |
| Hand-off views | build and read back | all 12 views, read back at +35.3 ps setup and +5.1 ps hold | release 1.2 |
| Early sign-off on the placed database | passes | passes | CI |

## Building

| Command | What it builds |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: `signoff run` on lock, design, bench, coverage and mutants, the four-state reset check, the testbench with LANES = 8, the flow through placement with the project's flow checks, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place` | synthesis, floorplan and grid, placement with scan stitching and repair |
| `make cts`, `make route`, `make eco`, `make final` | clock tree, global and detailed routing, repair on the routed database, fill, extraction and GDS |
| `make handoff` | the views for chip integration in `build/hiz_unit/handoff`: GDS, LEF abstract, Liberty for func and shift at SS, TT and FF, netlists with and without physical cells, SPEF and SDC by mode, each read back by the tool that consumes it |
| `make signoff` | the whole flow from a clean build, the hand-off views, the own checks (scan shift and capture, four-state reset, the testbench with LANES = 8, port reset skew, stage margins, correlation, cell count), the hold buffers by class, and `signoff run signoff/hiz_unit.toml` |
| `make reset-skew` | the testbench on the RTL with each port reset synchronizer released one edge before and after the core's (row F2 of `doc/design_review.rst`) |
| `make lanes8` | the testbench's twelve runs on a copy of the RTL with LANES = 8, in Verilator (`tests/lanes8/run.sh +test=schedule` runs the back-end schedule cases alone) |
| `make hold-classes` | hold buffers by class after the tree, global route, both ECO rounds and the final stage, by their wiring and by the worst hold path through each chain |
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
