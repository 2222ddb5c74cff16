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

![routed layout, run r9](runs/r9_routed.png)

## Status

The block is not signed off. Run r9 (`runs/r9.rst`, commit 29fb2cd) is the latest run to
GDS and sign-off. It carries the two RTL changes made for the stage margins after the freeze,
the floorplan with the banks 17 um further east and a grid strapped on every layer from M5 to
M9, a clock tree built from one leaf driver per 12 registers, and a per-layer RC table fitted
on r8. Its sign-off read SIGNOFF FAIL: 22 checks pass, LVS, equivalence, gate-level simulation,
crossings, grid, IR drop and clocks among them, slack and electrical stay open, and ir, drc,
clocks and record failed only on pending rows that r9 left with nothing under them (since
removed) and on its figures' drift from r8's reference row (`runs/r9_signoff.txt`).

RTL freeze: commit a3ba5de. The RTL has since changed three times, each for the stage-margin
report and each reviewed against the specification by a reader who did not write it (rows F1,
B1 and F2 of `doc/design_review.rst`). The third change (commit 36b8fc8: the clear depth
copied for each bank and a reset synchronizer for each gated port output) came after r9 and
has been run only through placement and in CI.

Figures below name their run. r9 ran the stages of commit 29fb2cd (its final stage from
commit 35ec0c1, with the same scripts). Bench, coverage and mutant figures come from the CI run
of commit 98997cc.

Open items, each with its figure in `signoff/pending`:

- slack on the routed r9: setup -81.9 ps at SS (34 endpoints) and hold -48.0 ps at FF (82
  endpoints). The global route's repair reached +40.9 ps, and the stage's second full route
  then stretched lane nets that nothing repairs; the ECO stage (`make eco`, `runs/r8_eco.rst`)
  does not yet finish its detailed route (DRT-0206), so the final stage starts from the routed
  database;
- electrical: 87 pins over the slew limit at SS, from the same stretched lane nets;
- the record figures, which moved from r8's reference row with the RTL and floorplan;
- the stage margins (+47.6, +34.6 and -53.0 ps on r9 against 100, 60 and 30 ps);
- the scan capture test, which still maps a register that the back-end change moved.

Closed since r8: the static IR drop (15.5% in r8; the grid of runs fp1 and r9 passes the
sign-off ir, grid and drc checks), the 114 DRC markers on the old grid's via stacks, and the
cell count (69,937 with taps in r8, 51,365 in r9, with 6,231 hold buffers against r8's 17,648
and no clock balancing chains), the clocks check (port-register skew and clock-pin slew), and the correlation (310 of 500 endpoints over 5% in r8, none
in r9, whose parasitics the RC table was not fitted on).

Known weaknesses: two mutants of the frozen RTL survived, and `runs/function.rst` argues that
no order the interface allows shows either at the ports; the testbench judges "uncontended"
latency conservatively; counter wrap and the scan capture cycle are checked only on the final
netlist by `make scan-capture` (outside CI), since no bench run can count to 2^32; the
Murphi model of the summary pipeline has the fallback register and the registered choice,
but holds the eight use_merge copies as one register and ends at the merge, so the queue's
late copy of the test result is not in it; a port reset synchronizer that
releases a cycle apart from the core's is checked only by reasoning and a scratch simulation
(row F2); the lane paths between the channels move by up to 70 ps from one placement of the
same netlist to the next.

hiz_unit is one flat level, so flat timing across a hierarchy does not apply. Skew and
insertion delay at the port registers are judged by the sign-off command's clocks check, so
the project has no script of its own for them. The SDC sets no clock-path slew limit, so the
own clock-slew measurement that such a limit would call for does not apply; the clocks check
holds the clock pins to its own limit.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, core | 1.0 GHz at SS | routed setup -81.9 ps at SS, hold -48.0 ps at FF | r9 sign-off, open |
| Placed cells | about 50,000 | 47,547 standard cells (51,365 with taps) in the final database: 26,306 logic, 9,437 flops, 1,420 clock, 6,231 hold buffers, 3,883 repair buffers, 270 ties | r9 |
| LANES | 16, or 8 after trial synthesis | 16 (LANES = 8 gives fewer cells, see `runs/lanes.rst`) | r4 |
| Utilization at floorplan | 52% | 52% of a 223.02 x 111.51 um core; 55.9% in the final database | r9 |
| Die area (goal) | at most 26,340 um2 | 26,333 um2 (227.34 x 115.83 um) | r9 |
| SLVT share | at most 32% | 0.6% (307 cells) in the final database | r9 |
| Throughput (bench_throughput_pct) | at least 100 | 100 | CI of 98997cc |
| Uncontended latency (bench_latency_cycles) | at most 12 | 9 | CI of 98997cc |
| Coverage, lines and branches | 90% | passes (3 of 3 items) | CI of 98997cc |
| Mutants | 26 of 30, 14 of 20 | passes (2 of 2 items) | CI of 98997cc |
| Setup slack after placement | at least 100 ps | +47.6 ps | r9, open |
| Setup slack after clock tree | at least 60 ps | +34.6 ps, hold +3.5 ps at FF | r9, open |
| Setup slack after global route | at least 30 ps | -53.0 ps, hold -49.8 ps at FF | r9, open |
| Estimate against extraction | within 5% | 0 of 500 endpoints over, mean error 2.11%, worst -4.98%, with the RC table fitted on r8 | r9 |
| Static IR drop | 3% per rail | passes (fp1: 2.19% VDD, 2.52% VSS) | r9 and fp1 sign-off |
| DRC, LVS | clean | no judged marker in the deck's sampled windows; LVS passes | r9 sign-off |
| Clock skew at port registers, clock-pin slew | 50 ps, 60 ps (sign-off clocks check) | both pass (r8: 93 ps skew, 178 ps slew at TT) | r9 sign-off |
| Scan shift and flush | every chain | all 8 chains pass on the final database | r9 |
| Scan capture against the RTL | every chain | the test stops on a register that moved (r8: 9,510 flops match) | r9, open |
| Hand-off views | build and read back | all 12 views pass their read-back | r9 |
| Early sign-off on the placed database | passes | passes in CI | CI of 98997cc |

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
