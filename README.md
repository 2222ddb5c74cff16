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

![placed layout, run r4](runs/r4_placed.png)

## Status

The block is not signed off. The RTL is frozen at commit a3ba5de (see below), the reference
model and testbench pass every run, and the flow runs from synthesis through scan, clock tree,
routing and GDS. Run r7 (`runs/r7.rst`) is the first pass of the current RTL and flow beyond
placement. Every check that fails, or that has not yet run on a final layout of this RTL, stands
in `signoff/pending` with its figure.

Figures below name their run. Flow figures come from runs r6 and r7 on the RTL of commit
a3ba5de (`runs/r6.rst`, `runs/r7.rst`), with the clock-tree stage of commit a8d938e. Bench,
coverage and mutant figures come from `signoff run --only lock,design,bench,coverage,mutants`
on the same RTL.

RTL freeze: commit a3ba5de. Later RTL changes need a reason from a report, a review finding or
a failing test, and name it in their commit.

Open items, each with its figure in `signoff/pending`:

- the stage margins: +13.3 ps after placement against 100 ps, -26.2 ps after the clock tree
  against 60 ps, and a global-route estimate far below the 30 ps target;
- the estimate-to-extraction correlation, which failed on run r5 (166 of 500 endpoints over
  5%, the placement estimate reading long and high-fanout wires short);
- the cell count: 67,778 cells with taps after the clock tree, against about 50,000, of which
  7,708 are hold buffers and 3,467 clock balancing buffers (`runs/r7.rst`);
- every check that needs the final layout of this RTL, until the sign-off run of r7 is read.

Known weaknesses: two mutants survive, one that adds an unused bank read and one that takes
each APB command into the core twice, which the interface's free ordering hides
(`runs/function.rst`); the testbench judges "uncontended" latency conservatively; counter wrap,
scan capture and test_mode are not exercised by the bench; the scan chains were stitched before
the clock tree, so most hold buffers sit on shift paths between different clock gate copies.

hiz_unit is one flat level, so flat timing across a hierarchy does not apply. Skew and
insertion delay at the port registers are judged by the sign-off command's clocks check, so
the project has no script of its own for them. The SDC sets no clock-path slew limit, so the
own clock-slew measurement that such a limit would call for does not apply; the clocks check
holds the clock pins to its own limit.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, core | 1.0 GHz at SS | placed WNS +13.3 ps; after the tree -26.2 ps | r6, r7 |
| Placed cells | about 50,000 | 46,378 placed, 67,778 after the tree (with 3,921 taps) | r6, r7, open |
| LANES | 16, or 8 after trial synthesis | 16 (LANES = 8 gives fewer cells, see `runs/lanes.rst`) | r4 |
| Utilization at floorplan | 52% | 52% of a 223.02 x 111.51 um core | r6 |
| SLVT share | at most 32% | 0.1% (79 cells) after the tree | r7 |
| Throughput (bench_throughput_pct) | at least 100 | 100 | bench, workload |
| Uncontended latency (bench_latency_cycles) | at most 12 | 9 | bench, workload |
| Coverage, lines and branches | 90% | passes (3 of 3 items), in CI | coverage |
| Mutants | 26 of 30, 14 of 20 | 30 of 30 and 18 of 20; two survivors | mutants |
| Setup slack after placement | at least 100 ps | +13.3 ps | r6, open |
| Setup slack after clock tree | at least 60 ps | -26.2 ps, hold -15.9 ps at FF | r7, open |
| Setup slack after global route | at least 30 ps | see `runs/r7.rst` | r7, open |
| Estimate against extraction | within 5% | 166 of 500 endpoints over (r5) | open |
| Static IR drop | 3% per rail | not yet read | open |
| Early sign-off on the placed database | passes | PARTIAL, every judged check passes | r6 |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run` on lock, design and bench, the flow through placement with the project's flow checks, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place` | the flow stages, each writing its database under `build/hiz_unit` |
| `make model` | the two Murphi models (needs Debian's `rumur`), outside CI |
| `make cts`, `make route`, `make final` | clock tree, global and detailed routing, fill, extraction and GDS |
| `make signoff` | the whole flow from a clean checkout to GDS, the own checks (scan shift simulation, four-state reset check, stage margins, correlation, cell count and SLVT share), then `signoff run signoff/hiz_unit.toml`, outside CI |

The test command is `make ci`, which `.ci/run` calls.

Tools: the `signoff` command installed on the machine is the project's
sign-off, and only its SIGNOFF PASS counts as signed off. The flow also needs
OpenROAD, OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`),
Yosys, Verilator, Icarus Verilog and KLayout, as installed on the machine,
and Debian's `rumur` for `make model`.

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/` | the SystemVerilog reference model, own macro models, the Murphi models |
| `tb/` | the self-checking testbench |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | ORFS synthesis settings, one OpenROAD script per stage, the project's flow checks |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | the specification (`specification.rst`), the interface (`interface.rst`), the review table, the integration notes and the model notes |
| `runs/` | the run table, records of runs that decided something, and layout pictures |
| `tests/` | the project's own checks (`tests/xprop`, `tests/scan`), own inputs (`tests/cases`) and files from elsewhere (`tests/fixtures`) |
