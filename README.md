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

<img src="runs/release-1.4_routed.png" alt="routed layout, release 1.4" width="480">

## Status

Release 1.4 is commit affeb86 (`runs/release-1.4.rst`). One `make signoff
SIGNOFF_ARGS=--record` of that commit, from a clean checkout with an empty
build folder and HOME, ran synthesis to the verdict: the sign-off command
reads **SIGNOFF PASS**, 28 checks passed, with setup +38.8 ps at SS and hold
+4.0 ps at FF. Both are estimates: the worst setup path starts at a depth
bank, and the paths into the banks, which are timed on the banks'
typical-only views, bound the hold figure too. All three stage margins are
met, the placement margin by 0.6 ps. The block is not signed off, because
one of its own checks, the correlation, fails (below), and `make signoff`
ends with an error. `make hold-classes`
passes, with 619 hold buffers outside the port and SRAM classes.
A second clean build of the same commit at another path read the same
figures at every stage and gave the same netlist, placed and tree
databases, final DEF, Verilog and layout.

Against release 1.3 (commit 18a7fea, `runs/release-1.3.rst`), which also
signed off from the same RTL and placed database, every route of the
global route stage, the incremental ones too, now assigns layers by
resistance, so the stage's repairs read the clock tree as the final route
lays it: the stage inserts 334 hold buffers instead of 3,847, and the block
holds 3,784 instead of 7,208 (`runs/r18.rst`). `make hold-classes` now fails
at 1,000 hold buffers outside the port and SRAM classes. Figures below come
from release 1.4, build A, unless another run is named; the integration
notes still give r14's figures where release 1.4's were not read.

Open, with its figure in `signoff/pending`:

- correlation: 76 of the 500 worst endpoints are over 5% (mean error 2.06%,
  signed +1.89%, worst +7.80% at a clock gate enable in the tile
  streamer). The estimate reads slow on short paths from input ports,
  chiefly tile_out_ready, whose port net's coupling to the wires beside it
  a per-layer table cannot follow.

Known weaknesses: the placement margin is 0.6 ps over its floor; the input
ports hold 2,646 hold buffers, since the port's 0 ps
minimum delay from the registers' mean arrival leaves a port buffer and its
wire about 30 ps short at FF (`runs/r16.rst`); the leaf means spread by
60 ps at SS after the tree, from the tree's upper branches, which were not
balanced; the ECO's SRAM input chains are counted on an estimate that
misses where the round's electrical repair rebuilt the path
(`runs/r15.rst`); one mutant of the frozen RTL survives, and
`runs/function.rst` argues that no order the interface allows shows it at
the ports; the Murphi model of the tile link keeps a tile open at the head
of the back-end queue until the banks are free, where the RTL lets it pass
and wait in a pending register, and it was not run again; the model of the
summary pipeline treats the eight use_merge copies as one register and ends
at the merge; the workload's throughput figure reads 100.19 with LANES = 8,
over the stated cost, because its window is counted between acceptances,
while the results leave at exactly the stated cost; counter wrap, the scan
capture cycle, the port reset skew and the hold buffer aim are checked only
outside CI (`make signoff`), and the skew case only on the RTL. No ECO or
metal-change script is tied to one layout: the two ECO rounds
(`flow/eco.tcl`) repair whatever the routed database holds, and they run
in every build.

## Targets and results

Figures marked (estimate) rest on the macros' typical-only timing views or
on their abstract powers.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, from one clean checkout (not signed off: correlation) | release 1.4 |
| Repeatable build | the same result each time | two clean builds at two paths: same netlist, placed and tree databases, figures, final DEF, Verilog and layout (the databases from global route on differ as files, with the same instances, orientations, locations and nets in the global route database) | release 1.4 |
| Clock, core | 1.0 GHz at SS | setup +38.8 ps at SS; hold +4.0 ps at FF (estimate) | release 1.4 |
| Electrical | slew 320 ps | no pin over; worst 293.0 ps at SS, under the flow's 300 ps aim | release 1.4 |
| Placed cells | about 50,000 | 45,822 standard cells (49,640 with taps) | release 1.4 |
| LANES | 16, or 8 after trial synthesis | 16 (LANES = 8 gives fewer cells, see `runs/lanes.rst`); the testbench passes in both builds | r4, release 1.4 |
| Utilization | 52% at floorplan | 52% of a 223.02 x 111.51 um core; 56% in the final database | release 1.4 |
| Die area (goal) | at most 26,340 um2 | 26,333 um2 (227.34 x 115.83 um) | release 1.4 |
| SLVT share | at most 32% | 0.4% (190 cells) | release 1.4 |
| Throughput (bench_throughput_pct) | at least 100 | 100 | release 1.4 |
| Uncontended latency (bench_latency_cycles) | at most 12 | 9; the schedule cases give 9 (LANES = 16) and 10 (LANES = 8) wherever the interface's count calls a quad uncontended | release 1.4 |
| Coverage, lines and branches | 90% | lines 99.7% (724 of 726), branches 99.2% (388 of 391) | release 1.4 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20; one control survivor as before | release 1.4 |
| Setup slack after placement | at least 100 ps | +100.6 ps | release 1.4 |
| Setup slack after clock tree | at least 60 ps | +73.6 ps, hold +7.1 ps at FF | release 1.4 |
| Setup slack after global route | at least 30 ps | +42.0 ps, hold +7.9 ps at FF | release 1.4 |
| Estimate against extraction | within 5% | 76 of 500 endpoints over, mean error 2.06%, worst +7.80% | release 1.4, open |
| Hold buffers | hundreds outside the port and SRAM classes | 3,784; by the worst hold path through each chain 2,646 at input ports, 519 at SRAM inputs, 435 on shift paths and 184 between registers: 619 outside the port and SRAM classes (`make hold-classes` passes) | release 1.4 |
| Static IR drop | 3% per rail | 2.28% (15.9 mV on VSS; VDD 2.12%) (estimate) | release 1.4 |
| DRC, LVS | clean | no judged marker (92,705 markers in 17 rules that stock blocks break too); LVS passes | release 1.4 |
| Port-register skew, clock-pin slew | 50 ps, 60 ps (54 ps aimed at) | the clocks check passes (16 of 16 items): port registers within 22.7 ps of the mean, worst clock-pin slew 35.8 ps at TT | release 1.4 |
| Power | | 81.22 mW at 1 GHz on the workload (estimate) | release 1.4 |
| Scan shift and flush | every chain | all 8 chains | release 1.4 |
| Scan capture against the RTL | every chain | all 8 chains (9,510 flops mapped; two flops that Yosys made for the result buffer's read address are shifted but not compared, `runs/r15.rst`) | release 1.4 |
| Port reset skew (design review row F2) | no port shows it | all 8 skewed releases pass (`make reset-skew`) | release 1.4 |
| Hand-off views | build and read back | all views built, 10 of 10 read-back checks pass, func timing read back at +38.8 ps setup and +4.0 ps hold (estimate) | release 1.4 |
| Early sign-off on the placed database | passes | passes | CI |

## Building

| Command | What it builds |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: `signoff run` on lock, design, bench, coverage and mutants, the four-state reset check, the testbench with LANES = 8, the flow through placement with the project's flow checks, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place` | synthesis, floorplan and grid, placement with scan stitching and repair |
| `make cts`, `make route`, `make eco`, `make final` | clock tree, global and detailed routing, repair on the routed database, fill, extraction and GDS |
| `make handoff` | the views for chip integration in `build/hiz_unit/handoff`: GDS, LEF abstract, Liberty for func and shift at SS, TT and FF, netlists with and without physical cells, SPEF and SDC by mode, each read back by the tool that consumes it |
| `make signoff` | the whole flow from a clean build, the hand-off views, the own checks (scan shift and capture, four-state reset, the testbench with LANES = 8, port reset skew, stage margins, correlation, cell count), the hold buffers by class against their aim, and `signoff run signoff/hiz_unit.toml` |
| `make reset-skew` | the testbench on the RTL with each port reset synchronizer released one edge before and after the core's (row F2 of `doc/design_review.rst`) |
| `make lanes8` | the testbench's twelve runs on a copy of the RTL with LANES = 8, in Verilator (`tests/lanes8/run.sh +test=schedule` runs the back-end schedule cases alone) |
| `make hold-classes` | hold buffers by class after the tree, global route, both ECO rounds and the final stage, by their wiring and by the worst hold path through each chain; fails where 1,000 or more lie outside the port and SRAM classes |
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
