r14: SIGNOFF PASS from a clean checkout
=======================================

Run r14 is ``make final`` and then ``make signoff SIGNOFF_ARGS=--record`` in one clean clone
of the repository, on 8 threads, with an empty build folder and an empty HOME. The clone was
taken at commit fc56b80. Against release 1.0 its flow adds the second ECO round and the slew
step (runs r11 and r12), and against e998319, the commit of run r13, its one change is that the
repairs after placement and after the tree aim at the specification's stage margins
(``repair_timing -setup_margin 100`` and ``60``). ``make final`` ran synthesis to the final
GDS there. The clone was then brought forward to commit 0a8f997, which changes no stage
script: it mends the correlation check's endpoint set and removes the pending rows that r14's
figures had closed (slack, electrical, both stage margins), on the evidence of
``signoff run --only slack,electrical`` on r14's final database and of the margins check.
``make signoff`` then found every stage up to the GDS current by its keys, and built the
hand-off views, ran the own checks and the sign-off command at 0a8f997.

The sign-off command reads **SIGNOFF PASS**, 28 checks passed. One own check fails, the
correlation, and stands in ``signoff/pending``.

Run r13, of the commit before (e998319), ran beside this one and stopped in its ECO stage
(``runs/r13.rst``).

Stages
------

=====================  ======  =================================================================
Stage                  Time    Result
=====================  ======  =================================================================
floorplan, grid        2 min   52% utilization of a 223.02 x 111.51 um core
placement, scan,       8 min   +100.8 ps setup at SS (placement estimate, ideal clocks); the
repair                         repair resized 81 cells (79 Vt swaps) and added 3 buffers
clock tree             6 min   1,252 core_clk leaves, 2,709 hold buffers, +74.3 ps setup and
                               +4.1 ps hold at FF in the stage's report
global route           19 min  1,224 hold buffers (none stopped at the cap), +36.7 ps setup
                               after the repair on the second route, hold -14.3 ps at FF,
                               no overflow (27.7% of the resources, M3 40.3%)
detailed route         52 min  no violation, 492,898 um; setup +20.0 ps and hold -9.9 ps at
                               FF extracted
ECO, first round       30 min  7 slew pins moved onto buffers, 189 hold buffers, then 53 at
                               23 SRAM inputs, 255 cells changed, 473 nets routed again,
                               no violation; extracted: setup +19.6 ps, hold -12.1 ps at FF
ECO, second round      25 min  3 hold buffers at one SRAM input, 6 nets routed again, no
                               violation; extracted: setup +19.6 ps, hold +5.0 ps at FF
final                  4 min   fill, extraction, GDS
=====================  ======  =================================================================

Stage times are wall times with run r13 on the same 15 cores until r13 stopped. The detailed
route's violations by iteration were 18,477, 3,126, 2,399, 121, 39, 18, 11, 2 and 0. The second
ECO round is what closed the one SRAM input that the first round's estimate left short::

   after route: slow max 19.62, tns 0.00, slow min 17.22, tns 0.00, fast min -12.05, tns -12.05
   [INFO FLW-0070] 3 hold buffers at 1 macro inputs
   after route: slow max 19.62, tns 0.00, slow min 17.22, tns 0.00, fast min 5.02, tns 0.00

Own checks
----------

=================  ======  ==============================================================
Check              Result  Figure
=================  ======  ==============================================================
hand-off views     pass    all 12 views built and read back; the hand-off netlist, SPEF
                           and func SDC read +19.6 ps setup at SS and +5.0 ps hold at FF
scan flush         pass    all 8 chains (1,348 to 1,350 flops, and 80 on apb_clk)
scan capture       pass    every chain unloads as the RTL predicts; counter wrap passes
stage margins      pass    +100.8 ps placed (floor 100), +67.5 ps after the tree (60),
                           +36.7 ps at global route (30)
correlation        fail    20 of 500 endpoints over 5%, mean error 2.04%, worst +9.95% at
                           tile_in_ready (``runs/correlation.rst``)
cell count         pass    47,924 standard cells (51,742 with taps)
SLVT share         pass    0.5% (248 cells)
four-state reset   pass    2,000 core and 200 APB samples
=================  ======  ==============================================================

The 47,924 cells are 26,548 logic cells, 9,535 flops, 1,418 clock cells, 6,338 hold buffers,
3,803 buffers of placement and repair and 282 ties (``flow/checks/final_targets.tcl``).

The placed margin is met by 0.8 ps. The tree stage's report reads +74.3 ps and the margins
check +67.5 ps on the same database; the check takes the clock wire setting from the tree
stage's script but not the rest of its session, and the difference was not traced further.

Before the fix in 0a8f997 the correlation check stopped on r14 with 493 distinct endpoints
among its 500 paths (FLW-0070), since the search gives each path group its own worst paths;
it now keeps the worst path at each endpoint.

Sign-off
--------

The sign-off command took 34 minutes (``runs/r14_signoff.txt``, worst paths in
``runs/r14_paths.txt``)::

   SIGNOFF PASS hiz_unit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============  ==========================================================================
Check          r14
=============  ==========================================================================
slack          setup +19.6 ps at SS (bank_found[4] to a lane's write_data), +162.5 ps at
               TT; hold +5.0 ps at FF (merge_range[45] into u_summary_range1's wdata_in),
               +10.0 ps at TT, +17.2 ps at SS
electrical     no pin over a limit; worst slew 317.4 ps at SS against 320 ps
               (u_depth_lanes/_4556_/A2)
clocks         port-register skew 38.4 ps at SS against 50 ps, clock-pin slew 58.3 ps at
               TT against 60 ps
ir             2.26% (15.8 mV) on VSS at u_summary_mask0, 2.12% on VDD
drc, lvs       pass
power          81.13 mW at TT on the workload, 65.47 mW of it the macros
mutants        pass; one survivor (apb_registers.v line 112), argued in
               ``runs/function.rst``
=============  ==========================================================================

record was not applicable, because the run wrote its figures to ``runs/signoff.csv`` as the
new reference (``--record``); that file is committed with this record.

What stays open
---------------

- Correlation: 20 of 500 endpoints over 5%, all read slow by the estimate, on short paths from
  or to ports through chains of hold buffers (``runs/correlation.rst``, four RC set-ups
  tried).
- Hold buffers: the tree stage still inserts 2,709 and the block holds 6,338, against the
  hundreds that the clock plan aims at.
- Thin figures: the clock-pin slew (58.3 ps of 60), the worst data slew (317.4 of 320 ps) and
  the placed margin (+0.8 ps over its floor) pass with little room, so a small change to the
  netlist or placement can move them over.
- The ECO stage's detailed route gives up after three DRT-1231 stops, which ended run r13.
- Global route read different figures in r13 than in release 1.0 on a tree database with the
  same slacks (``runs/r13.rst``), so a repeat of r14 may not give the same figures.
