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

The block is not signed off. The RTL, the reference model and the testbench are complete, and
every bench run passes. The flow runs from synthesis to a placed, scan-stitched and repaired
database at 1.0 GHz. The clock tree, routing and GDS stages (`flow/backend.mk`) have taken an
earlier placed database to a clean-routed GDS in run r5 (`runs/r5.rst`), but its timing fails
(setup -27.3 ps, hold -195.7 ps) because the first clock tree is unbalanced, so every check
that needs the layout is open in `signoff/pending`. The RTL is not frozen yet.

Flow figures below come from run r4 (`runs/r4.rst`): the RTL of commit 7929298 with the flow
of commit 7556051, from an empty build. Bench, coverage and mutant figures come from
`signoff run --only` on the bench of commits 12221ad and 852d8f2 (`runs/function.rst`).

Open items, each with its figure in `signoff/pending`:

- every layout, timing-after-routing and decks check, for want of a routed database;
- the stage margins (10%, 6% and 3% of the period after placement, clock tree and global
  route) and the estimate-to-extraction correlation: the placed margin is -0.3 ps against
  100 ps, and a trial global route of r4 gave -70.5 ps on the bank-valid fan-out into the lanes,
  whose RTL fix (a copy of the valid bit beside each bank) is open;
- the scan shift simulation and the clock-slew measurement, which wait for the clock tree.

Known weaknesses: two mutants survive, one that adds an unused bank read and one that takes
each APB command into the core twice, which the interface's free ordering hides
(`runs/function.rst`); the testbench judges "uncontended" latency conservatively, so few quads
outside the workload window count toward it; counter wrap, scan and test_mode are not
exercised by the bench.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, core | 1.0 GHz at SS | placed WNS -0.3 ps, TNS -0.3 ps | r4 |
| Placed cells | about 50,000 | 42,397 (LANES = 16; 41,604 at synthesis) | r4 |
| LANES | 16, or 8 after trial synthesis | 16 (LANES = 8 gives fewer cells, see `runs/lanes.rst`) | r4 |
| Utilization at floorplan | 52% | 52.0% of a 223.02 x 111.51 um core | r4 |
| SLVT share | at most 32% | 2 cells | r4 |
| Throughput (bench_throughput_pct) | at least 100 | 100 | bench, workload |
| Uncontended latency (bench_latency_cycles) | at most 12 | 9 | bench, workload |
| Coverage, lines and branches | 90% | passes (3 of 3 items) | coverage |
| Mutants | 26 of 30, 14 of 20 | 30 of 30 and 18 of 20; two survivors | mutants |
| Setup slack after placement | at least 100 ps | -0.3 ps | r4, open |
| Setup slack after clock tree | at least 60 ps | -5.0 ps, hold -75.7 ps at FF | r5, open |
| Setup slack after global route | at least 30 ps | -70.5 ps (trial global route) | r4, open |
| Estimate against extraction | within 5% | not measured | open |
| Static IR drop | 3% per rail | not measured | open |
| Early sign-off on the placed database | passes | PARTIAL, every judged check passes | r4 |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run` on lock, design and bench, the flow through placement with the project's flow checks, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place` | the flow stages, each writing its database under `build/hiz_unit` |
| `make model` | the two Murphi models (needs Debian's `rumur`), outside CI |
| `make signoff` | the whole flow from a clean checkout and `signoff run signoff/hiz_unit.toml`, outside CI |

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
| `tests/` | the project's own checks (`tests/xprop`), own inputs (`tests/cases`) and files from elsewhere (`tests/fixtures`) |
