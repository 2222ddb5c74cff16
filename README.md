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

<img src="runs/release-1.3_routed.png" alt="routed layout, release 1.3" width="480">

## Status

Release 1.3 is commit 18a7fea (`runs/release-1.3.rst`). One `make signoff
SIGNOFF_ARGS=--record` of that commit, from a clean checkout with an empty
build folder and HOME, ran synthesis to the verdict: the sign-off command
reads **SIGNOFF PASS**, 28 checks passed, with setup +36.6 ps at SS and hold
+5.0 ps at FF. Both are estimates, since the worst paths start or end at a
depth bank, whose timing views are typical only. All three stage margins are
met, the placement margin by 0.6 ps. `make signoff` ends with an error,
because two own checks fail: the correlation (below), and `make
hold-classes`, whose script stopped on an escaped cell name and was mended
in commit 0c94970, which then read build A's databases.
A second clean build of the same commit at another path read the same
figures at every stage and gave the same netlist, placed database, final
DEF, Verilog and layout.

Against release 1.2 (commit 85508cb, `runs/release-1.2.rst`), which also
signed off, release 1.3 mends two back-end faults that held quads past the
interface's Performance count: with LANES = 16 a rejected quad or a tile
command now takes a tested quad's write cycle when the cycle after the read
went idle, and a tile open passes the issue stage at once and waits for the
banks in a pending register, so a close with discard frees them as it
fires. The technology set-up now takes the larger of the kit's value and the
fitted table for every layer's and estimated wire's resistance and
capacitance, so it never runs below the kit. The testbench checks the
back-end schedule against the interface's count in both builds, and `make
ci` and `make signoff` run it with LANES = 8 (`runs/r17.rst`). Figures below
come from release 1.3, build A, unless another run is named; the
integration notes still give r14's figures where release 1.3's were not
read.

Open, with its figure in `signoff/pending`:

- correlation: 29 of the 500 worst endpoints are over 5% (mean error 1.37%,
  signed +0.75%, worst +7.60% at a result output register). With the kit's
  RC as a floor the estimate reads slow on average, and the RC set-up can
  no longer be lowered to follow extraction.
- hold buffers: 7,208, of which 3,732 lie outside the port and SRAM classes
  by the worst hold path through each chain, against an aim of hundreds,
  from the global route stage's hold repair (Known weaknesses).

Known weaknesses: the global route stage's incremental route after its
electrical repair, which is not resistance aware, put two clock tree nets
at 112 to 122 ps, and the hold repair inserted about 3,800 buffers against
that reading before the stage's second route restored the tree, so the
hold buffers stand well above what the final tree needs; a full
resistance-aware route in its place, replayed on build A's database, read
-0.4 ps hold instead of -156.8 ps, and is not in the flow yet
(`runs/release-1.3.rst`); the placement margin is 0.6 ps over its floor; the input
ports hold 2,668 hold buffers, since the port's 0 ps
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
capture cycle and the port reset skew are checked only outside CI (`make
signoff`), and the skew case only on the RTL.

## Targets and results

Figures marked (estimate) rest on the macros' typical-only timing views or
on their abstract powers.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, from one clean checkout | release 1.3 |
| Repeatable build | the same result each time | two clean builds at two paths: same netlist, placed database, figures, final DEF, Verilog and layout (the databases from the tree on differ as files, in one cell's mirroring at the tree) | release 1.3 |
| Clock, core | 1.0 GHz at SS | setup +36.6 ps at SS; hold +5.0 ps at FF (estimate) | release 1.3 |
| Electrical | slew 320 ps | no pin over; worst 297.4 ps at SS, under the flow's 300 ps aim | release 1.3 |
| Placed cells | about 50,000 | 49,273 standard cells (53,091 with taps) | release 1.3 |
| LANES | 16, or 8 after trial synthesis | 16 (LANES = 8 gives fewer cells, see `runs/lanes.rst`); the testbench passes in both builds | r4, release 1.3 |
| Utilization | 52% at floorplan | 52% of a 223.02 x 111.51 um core; 57% in the final database | release 1.3 |
| Die area (goal) | at most 26,340 um2 | 26,333 um2 (227.34 x 115.83 um) | release 1.3 |
| SLVT share | at most 32% | 2.6% (1,270 cells) | release 1.3 |
| Throughput (bench_throughput_pct) | at least 100 | 100 | release 1.3 |
| Uncontended latency (bench_latency_cycles) | at most 12 | 9; the schedule cases give 9 (LANES = 16) and 10 (LANES = 8) wherever the interface's count calls a quad uncontended | release 1.3 |
| Coverage, lines and branches | 90% | lines 99.7% (724 of 726), branches 99.2% (388 of 391) | release 1.3 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20; one control survivor as before | release 1.3 |
| Setup slack after placement | at least 100 ps | +100.6 ps | release 1.3 |
| Setup slack after clock tree | at least 60 ps | +73.6 ps, hold +7.1 ps at FF | release 1.3 |
| Setup slack after global route | at least 30 ps | +39.2 ps, hold +8.0 ps at FF | release 1.3 |
| Estimate against extraction | within 5% | 29 of 500 endpoints over, mean error 1.37%, worst +7.60% | release 1.3, open |
| Hold buffers | hundreds outside the port and SRAM classes | missed: 7,208; by the worst hold path through each chain 2,668 at input ports, 808 at SRAM inputs, 710 on shift paths and 3,022 between registers (3,732 outside the port and SRAM classes), after the global route stage's hold repair (see Known weaknesses) | release 1.3 |
| Static IR drop | 3% per rail | 2.29% (16.0 mV on VSS; VDD 2.12%) (estimate) | release 1.3 |
| DRC, LVS | clean | no judged marker (93,852 markers in 17 rules that stock blocks break too); LVS passes | release 1.3 |
| Port-register skew, clock-pin slew | 50 ps, 60 ps (54 ps aimed at) | the clocks check passes (16 of 16 items): port registers within 20.8 ps of the mean, worst clock-pin slew 34.6 ps at TT | release 1.3 |
| Power | | 81.45 mW at 1 GHz on the workload (estimate) | release 1.3 |
| Scan shift and flush | every chain | all 8 chains | release 1.3 |
| Scan capture against the RTL | every chain | all 8 chains (9,510 flops mapped; two flops that Yosys made for the result buffer's read address are shifted but not compared, `runs/r15.rst`) | release 1.3 |
| Port reset skew (design review row F2) | no port shows it | all 8 skewed releases pass (`make reset-skew`) | release 1.3 |
| Hand-off views | build and read back | all views built, 10 of 10 read-back checks pass, func timing read back at +36.6 ps setup and +5.0 ps hold (estimate) | release 1.3 |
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
