Release 1.4
===========

Release 1.4 is commit affeb86. Against release 1.3 (``runs/release-1.3.rst``) the RTL, the
constraints and every stage but one are unchanged: in the global route stage both incremental
routes now assign layers by resistance, as the full routes do, so that the stage's repairs
read an estimate of the clock tree as the final route lays it, and ``make hold-classes``
fails at 1,000 hold buffers outside the port and SRAM classes. ``runs/r18.rst`` gives the
trials of the stage that preceded the release. It was built twice from clean checkouts, each
with an empty build folder and an empty HOME, at the flow's fixed 8 threads, side by side on
one machine of 15 cores:

- build A in ``/work/rel14``: ``make signoff SIGNOFF_ARGS=--record``, synthesis to the
  verdict in one run of one commit;
- build B in ``/work/repeat/r14/hiz``: the same command.

Build A's sign-off command reads **SIGNOFF PASS**, 28 checks passed, with setup +38.8 ps at
SS and hold +4.0 ps at FF (``runs/release-1.4_signoff.txt``). Both figures are estimates, as
the sign-off report notes for every path that touches a depth bank, whose views are typical
only: the worst setup path starts at bank 2's clock-to-output, and the worst hold path runs
between two registers (u_quad_input/s2_live to a scan-in pin of u_quad_queue/issue_entry),
but the paths into the banks are timed on the same typical views (``runs/release-1.4_paths.txt``). ``make signoff`` ends with an error,
because one own check fails: the correlation, which stands in ``signoff/pending``. ``make
hold-classes`` passes, with 619 hold buffers outside the port and SRAM classes. All three
stage margins are met, the placement margin by 0.6 ps.

A first pair of release builds of commit 05fc07f was stopped in its clock tree stage, when
the hold buffer aim became a check (commit affeb86). Nothing of it was kept.

Stages
------

=================  ======  ==================================================================
Stage              Time    Build A
=================  ======  ==================================================================
floorplan, grid    2 min   52% utilization of a 223.02 x 111.51 um core
placement, scan,   6 min   +100.6 ps setup at SS (placement estimate, ideal clocks); the
repair                     placed database is byte for byte release 1.3's
clock tree         3 min   as release 1.3: +73.6 ps setup, +7.1 ps hold; 3,341 hold buffers
global route       18 min  after the first route -3.3 ps setup and -0.1 ps hold; after the
                           electrical repair's incremental route +25.5 ps and -0.3 ps; 133
                           hold buffers, then 201 after the second full route; stage end
                           +42.0 ps setup at SS, +7.9 ps hold at FF
detailed route     29 min  0 DRC; +38.0 ps setup at SS, -3.7 ps hold at FF
ECO round 1        19 min  5 hold buffers, 24 hold buffers at 6 SRAM inputs and 5 slew
                           moves, 119 new or resized cells; +38.8 ps setup at SS, +4.0 ps
                           hold at FF after its route
ECO round 2        17 min  1 new or resized cell; +38.8 ps, +4.0 ps
final              2 min   +38.8 ps setup at SS, +4.0 ps hold at FF (sign-off), 0 DRC
=================  ======  ==================================================================

The global route stage took 18 minutes, against release 1.3's 39, since its hold repairs
inserted 334 buffers instead of 3,847.

Repeatability
-------------

The two builds read the same figures at every stage and in the sign-off run, and the same
hold buffer tables. The synthesized netlist, the placed database and the tree database, the
final DEF and Verilog are byte for byte the same, the final SPEF files differ only in their
``*DATE`` lines, and KLayout's LayoutDiff finds the two GDS layouts the same. The databases
from global route on differ as files, at the same size; in the global route database every
instance's master, orientation and location and every net's pin count read the same in
both. Build B's sign-off run passed 27 checks, with its lock check not applicable at that
path.

Hold buffers
------------

``make hold-classes`` in build A (by the worst hold path at FF through each chain):

===========  ================  ======================================================
Database     hold buffers      by the worst hold path at FF through each chain
===========  ================  ======================================================
4_cts        3,341             input port 2,604, SRAM 218, shift 361, register 158
5_1_grt      3,675             input port 2,646, SRAM 421, shift 429, register 179
6_final      3,784             input port 2,646, SRAM 519, shift 435, register 184
===========  ================  ======================================================

Outside the port and SRAM classes: 519, 608 and 619, under the check's 1,000 (release 1.3:
3,732 in the final database, release 1.2: 650). The global route stage added 334 buffers,
against 3,847 in release 1.3. The input ports hold 2,646 (release 1.3: 2,668).

Correlation
-----------

76 of the 500 worst endpoints are over 5% between the global-route estimate and extraction,
with a mean error of 2.06% (signed +1.89%), and the worst, +7.80%, at
u_tile_streamer/u_out_gate/u_icg_leaf21/ENA (estimated 162.4 ps of data path, extracted
150.7 ps). ``runs/correlation_steps.tcl`` times each step of the 76 paths both ways, with the
check's paths, arcs, parasitics and derates (``runs/release-1.4_correlation.txt``; the same
script on release 1.3: ``runs/release-1.3_correlation.txt``):

- 65 of the 76 start at input ports: tile_out_ready 50, res_out_ready 10, tile_in_valid 5.
  The estimate puts more wire on each port net than extraction finds: 6.04 against 3.66 fF on
  tile_out_ready, 6.50 against 4.37 fF on res_out_ready, 2.90 against 1.67 fF on
  tile_in_valid. On the ten worst, all from tile_out_ready, the port net reads 20.2 ps against
  13.4 ps and its input buffer input1134, a BUFx2, 33.0 against 29.8 ps: 10.0 ps of the 11.7 ps
  error.
- The other 11 run from u_tile_streamer/in_valid to u_summary_range1's write data: net
  u_summary_store/net5488 reads 7.5 ps slow, and the BUFx2 and NAND2x2 after it 4.4 and
  9.4 ps.
- In release 1.3 tile_out_ready started 69 of the 500 paths, none over 5% (worst 3.60%). Its
  net had the same estimate, 6.04 fF, and extracted 5.91 fF, 3.51 fF of it coupling to
  tile_out_valid (``runs/spef_coupling.py``), whose route no longer runs beside it; input1134 was a
  BUFx12f. Release 1.3's 29 misses all start at res_out_ready.

So the miss is the class of short paths from the ports whose port net's coupling a per-layer
table cannot follow (``runs/correlation.rst``), now on more endpoints after a changed route
and input buffer. It stands in ``signoff/pending``.

Figures
-------

=====================  =================================================================
Figure                 Build A
=====================  =================================================================
verdict                SIGNOFF PASS, 28 passed (record: 15 figures written)
setup, hold            +38.8 ps at SS, +4.0 ps at FF (estimates, typical-only macro views)
worst data slew        293.0 ps at SS (u_summary_store/place4539/A), limit 320 ps
clock-pin slew         35.8 ps at TT
port register skew     22.7 ps at SS (func, core_clk), limit 50 ps
power                  81.22 mW at TT on the workload (estimate: abstract macro powers)
static IR drop         2.28% on VSS (15.9 mV), 2.12% on VDD (estimate)
cells                  45,822 standard cells (49,640 with taps), SLVT 190 (0.4%); cell
                       area 7,173.0 um2, 56% of the core in the final database
wire length            484,097 um
synthesis              39,278 cells; bench throughput 100, latency 9
coverage, mutants      lines 99.7%, branches 99.2%; mutants 30 of 30 and 19 of 20
DRC                    no judged marker (92,705 markers in 17 rules that stock blocks
                       break too); LVS passes
own checks             scan flush and capture (8 chains), four-state reset, LANES = 8
                       (12 runs), port reset skew (8 of 8), the hand-off views (10 of
                       10 read-back checks, func timing read back at +38.8 ps setup
                       and +4.0 ps hold (estimate)), stage margins, cell count and hold
                       classes pass; correlation fails (above)
=====================  =================================================================
