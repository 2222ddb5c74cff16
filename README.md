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

![routed layout, run r8](runs/r8_routed.png)

## Status

The block is not signed off. The RTL is frozen at commit a3ba5de (see below), the reference
model and testbench pass every run, and `make signoff` runs from a clean checkout through
synthesis, scan, clock tree, routing and GDS to the project's own checks and the full
`signoff run signoff/hiz_unit.toml` (both modes, slow, typical and fast corners, power, IR
drop, DRC and LVS). Run r8 (`runs/r8.rst`) is that command on a clean checkout of commit
cfb254e, the flow of the current head: SIGNOFF FAIL, with slack, electrical, clocks, IR drop
and DRC open and every other check passing, LVS, equivalence, gate-level simulation and
crossings included (the failed list of its report holds only stale pending rows, since
removed). Read again with the current pending list and `--record` (`runs/r8_record.txt`), the
same databases give SIGNOFF OPEN: 23 checks pass, and ir, drc, slack, clocks and electrical
stay open; that run's figures are the reference in `runs/signoff.csv`. Run r7 (`runs/r7.rst`), the first pass of the frozen RTL to GDS, found the clock
wire that r8 fixes. Every check that fails stands in `signoff/pending` with its figure.

Figures below name their run. r8 is commit cfb254e throughout; later commits change only
records and the pending list. r7 ran the clock-tree stage of commit a8d938e and the later
stages of commit cfb254e without its clock-tree change. Bench, coverage and mutant figures come
from the sign-off runs of r7 and r8 and from `signoff run --only lock,design,bench,coverage,mutants`
on the frozen RTL.

RTL freeze: commit a3ba5de. Later RTL changes need a reason from a report, a review finding or
a failing test, and name it in their commit.

Open items, each with its figure in `signoff/pending`:

- slack on the routed r8: setup -17.3 ps at SS (9 endpoints) and hold -36.2 ps at FF (339
  endpoints); nothing repairs the routed database yet;
- electrical (9 pins over the slew limit), clock-pin slew (178 ps at TT against 60 ps) and
  port-register skew (93 ps at SS against 50 ps);
- the static IR drop, 15.5% on VDD against 3%, at a summary register file, and 114 DRC
  markers of two M6 and V7 rules on the power grid's via stacks from M5 to M8 (`runs/r7.rst`);
- the stage margins (+13.3, -18.4 and -29.6 ps on r8 against 100, 60 and 30 ps), the
  correlation (310 of 500 endpoints over 5%, worst +14.7%) and the cell count (69,937 with
  taps against about 50,000).

Known weaknesses: two mutants survive, one that adds an unused bank read and one that takes
each APB command into the core twice, and `runs/function.rst` argues that no order the interface
allows shows either at the ports; the testbench judges "uncontended" latency conservatively;
counter wrap and the scan capture cycle are checked only on the final netlist by `make
scan-capture` (outside CI), since no bench run can count to 2^32, and the bench covers
test_mode in one run of resets and traffic; the scan chains were stitched before
the clock tree, so most hold buffers sit on shift paths between different clock gate copies;
the right fifth of the core holds few cells while the logic between the banks is dense
(`runs/r7_routed.png`).

hiz_unit is one flat level, so flat timing across a hierarchy does not apply. Skew and
insertion delay at the port registers are judged by the sign-off command's clocks check, so
the project has no script of its own for them. The SDC sets no clock-path slew limit, so the
own clock-slew measurement that such a limit would call for does not apply; the clocks check
holds the clock pins to its own limit.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, core | 1.0 GHz at SS | routed setup -17.3 ps at SS, hold -36.2 ps at FF | r8 sign-off, open |
| Placed cells | about 50,000 | 46,378 placed; 69,937 with taps in the final database | r6, r8, open |
| LANES | 16, or 8 after trial synthesis | 16 (LANES = 8 gives fewer cells, see `runs/lanes.rst`) | r4 |
| Utilization at floorplan | 52% | 52% of a 223.02 x 111.51 um core; 61% in the final database | r8 |
| SLVT share | at most 32% | 0.6% (408 cells) in the final database | r8 |
| Throughput (bench_throughput_pct) | at least 100 | 100 | r8 sign-off |
| Uncontended latency (bench_latency_cycles) | at most 12 | 9 | r8 sign-off |
| Coverage, lines and branches | 90% | passes (3 of 3 items), in CI | r8 sign-off |
| Mutants | 26 of 30, 14 of 20 | 30 of 30 and 18 of 20; two survivors | mutants |
| Setup slack after placement | at least 100 ps | +13.3 ps | r8, open |
| Setup slack after clock tree | at least 60 ps | -18.4 ps, hold -19.0 ps at FF | r8, open |
| Setup slack after global route | at least 30 ps | -29.6 ps, hold -37.1 ps at FF (r7: -597.5 ps) | r8, open |
| Estimate against extraction | within 5% | 310 of 500 endpoints over, worst +14.7% | r8, open |
| Static IR drop | 3% per rail | 15.5% VDD, 14.0% VSS | r8 sign-off, open |
| DRC, LVS | clean | DRC 114 markers in two rules; LVS passes | r8 sign-off, open |
| Clock skew at port registers | 50 ps (sign-off clocks check) | 93 ps at SS | r8 sign-off, open |
| Scan shift and flush | every chain | all 8 chains pass on the final database | r8 |
| Scan capture against the RTL | every chain | 9,510 flops match, all six counters wrap | r8 |
| Early sign-off on the placed database | passes | PARTIAL, every judged check passes | r6 |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run` on lock, design and bench, the flow through placement with the project's flow checks, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place` | the flow stages, each writing its database under `build/hiz_unit` |
| `make model` | the two Murphi models (needs Debian's `rumur`), outside CI |
| `make cts`, `make route`, `make final` | clock tree, global and detailed routing, fill, extraction and GDS |
| `make handoff` | the hand-off views from the final database into `build/hiz_unit/handoff`: GDS, LEF abstract, Liberty models for func and shift at SS, TT and FF, netlists with and without physical cells, SPEF and SDC by mode, each read back by the tool that consumes it |
| `make signoff` | the whole flow from a clean checkout to GDS, the own checks (scan shift and capture simulations, four-state reset check, stage margins, correlation, cell count and SLVT share), then `signoff run signoff/hiz_unit.toml`, outside CI |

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
