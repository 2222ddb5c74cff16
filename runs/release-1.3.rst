Release 1.3
===========

Release 1.3 is commit 18a7fea. Against release 1.2 (``runs/release-1.2.rst``) its RTL lets
rejected quads and tile commands take a free write cycle and lets a tile open pass the
issue stage at once, its technology set-up never takes a per-layer or estimated-wire RC
below the kit's, its testbench checks the back-end schedule in both builds, and ``make
signoff`` and CI run the testbench with LANES = 8 as well. ``runs/r17.rst`` describes the
changes and the trial build of commit 41bdefe that preceded the release. It was built twice
from clean checkouts, each with an empty build folder and an empty HOME, at the flow's fixed
8 threads, side by side on one machine of 15 cores:

- build A in ``/work/rel13``: ``make signoff SIGNOFF_ARGS=--record``, synthesis to the
  verdict in one run of one commit;
- build B in ``/work/repeat/r13/hiz``: ``make signoff``.

Build A's sign-off command reads **SIGNOFF PASS**, 28 checks passed, with setup +36.6 ps at SS
and hold +5.0 ps at FF (``runs/release-1.3_signoff.txt``). Both figures are estimates, as the
sign-off report notes, since the worst setup path starts at depth bank 2's clock-to-output
and the worst hold path ends at bank 0's input, and the macros have typical views only
(``runs/release-1.3_paths.txt``). ``make signoff`` ends with an error, because two own checks
fail: the correlation, which stands in ``signoff/pending``, and ``make hold-classes``, whose
script failed on a cell name (below). All three stage margins are met, the placement margin
by 0.6 ps.

A first release build of commit f23c96e was stopped in its clock tree stage, when the trial
build had shown the scan capture failure that commit 18a7fea mends. Nothing of it was kept.

Stages
------

=================  ======  ==================================================================
Stage              Time    Build A
=================  ======  ==================================================================
floorplan, grid    1 min   52% utilization of a 223.02 x 111.51 um core
placement, scan,   6 min   +100.6 ps setup at SS (placement estimate, ideal clocks)
repair
clock tree         3 min   1,330 core_clk leaves, means 272.9 to 333.2 ps at SS (median
                           297.3), worst clock-pin slew 52.0 ps (estimate); +73.6 ps setup,
                           +7.1 ps hold; 3,341 hold buffers
global route       39 min  after the first route -3.3 ps setup and -0.1 ps hold; after the
                           electrical repair's incremental route -169.4 ps and -156.8 ps;
                           stage end +39.2 ps setup at SS, +8.0 ps hold at FF
detailed route     28 min  0 DRC; +35.4 ps setup at SS, +2.9 ps hold at FF
ECO round 1        19 min  18 hold buffers and 8 slew moves, 27 new or resized cells; +36.8 ps
                           setup at SS, +4.4 ps hold at FF after its route
ECO round 2        18 min  2 hold buffers, 5 new or resized cells; +36.8 ps, +5.0 ps
final              3 min   +36.6 ps setup at SS, +5.0 ps hold at FF (sign-off), 0 DRC
=================  ======  ==================================================================

The stage times are longer than release 1.2's in the global route, since build B ran beside
build A and the stage's hold repair inserted about 3,800 buffers (below).

Repeatability
-------------

The two builds read the same figures at every stage and in the sign-off run. The synthesized
netlist, the placed database, the final DEF and Verilog are byte for byte the same, the final
SPEF files differ only in their ``*DATE`` lines, and KLayout's LayoutDiff finds the two GDS
layouts the same. The databases from the tree on differ as files: at the tree one cell
(u_depth_lanes/_7106_) is mirrored MX in build A and R180 in build B, with the same
location, master and connections, and the final DEF is the same. Build B's sign-off run,
without --record, passed 27 checks and failed the record check against release 1.2's
recorded figures (cell area 7,423.1 against 7,159 um2, wire length 497,356 against
479,930 um, excepted endpoints 1,818 against 1,816), which build A renewed, and its lock
check was not applicable at that path.

The global route stage
----------------------

After its first, resistance-aware route the stage read -3.3 ps setup and -0.1 ps hold. After
the electrical repair, its detailed placement and the incremental route that follows them, it
read -169.4 ps setup and -156.8 ps hold at FF, on 1,048 hold endpoints. A replay of those
steps on build A's tree database gave the same figures and this worst hold path (the capture
clock; times in ps at FF):

.. code-block:: text

     Fanout   Cap   Slew  Delay   Time   Description
          8  66.5   17.8   29.4   77.8 ^ clkbuf_2_2_0_core_clk/Y (BUFx12_ASAP7_75t_L)
          2  47.1   20.4  121.6  199.4 ^ clkbuf_5_22_0_core_clk/Y (BUFx12_ASAP7_75t_L)
          4  19.4   22.9  111.6  311.1 ^ clkbuf_6_44__f_core_clk/Y (BUFx12_ASAP7_75t_L)
          6  17.8   16.1   26.7  337.7 ^ clkbuf_leaf_155_core_clk/Y (BUFx12_ASAP7_75t_L)
          8   6.0   11.3   20.4  358.2 ^ u_depth_lanes/u_lane_gate/u_icg_leaf21/GCLK
                          0.9  359.0 ^ u_depth_lanes/lane_depth[281]$_DFF_P_/CLK
                                       slack -156.8 (launch from u_quad_queue/issue_entry[312]
                                       at 156.3 ps)

Two tree nets below clkbuf_5_22_0_core_clk took 121.6 and 111.6 ps where their neighbours
take 16 to 37 ps, which points at the incremental route, which is not resistance aware, laying
those clock nets on the lower layers. The hold repair then inserted about 3,800 buffers
against that estimate before the stage's second, resistance-aware route brought the tree
back (+8.0 ps hold at the stage's end). In the trial build r17 the same steps read -35.2 and
-20.3 ps, and 462 buffers were inserted. The hold buffers of release 1.3 are therefore about
3,800 more than the final tree needs.

A second replay took the database after the incremental route and routed it again in full,
resistance aware, as the stage's first route does: it read -17.3 ps setup and -0.4 ps hold,
and the two nets took 33.5 and 25.4 ps (11.4 and 19.6 fF). A full route in place of that
incremental route is therefore the next change to the stage. It is not in the flow, since
release 1.3 was already built, and no build has run with it.

Hold classes
------------

``make hold-classes`` stopped on the global route database: a chain head inside a lane's
word_select instance (``u_depth_lanes/gen_lanes16.gen_lane\[5\].u_select/hold11403``) was
escaped a second time, so no cell was found and find_timing_paths failed (STA-0511).
Commit 0c94970 mends the script. It was then run on build A's databases from a checkout of
that commit (the loop of ``make hold-classes``, run by hand with build A's folder):

===========  ================  ====================================================
Database     hold buffers      by the worst hold path at FF through each chain
===========  ================  ====================================================
4_cts        3,341             input port 2,604, SRAM 218, shift 361, register 158
5_1_grt      7,188             input port 2,660, SRAM 789, shift 706, register 3,033
6_final      7,208             input port 2,668, SRAM 808, shift 710, register 3,022
===========  ================  ====================================================

Against release 1.2 (3,865, of which 650 outside the port and SRAM classes) the
register class grew by about 2,900 buffers in the global route stage, which the section
above explains. It stands in ``signoff/pending``.

Correlation
-----------

29 of the 500 worst endpoints are over 5% between the global-route estimate and extraction,
with a mean error of 1.37% (signed +0.75%), and the worst, +7.60%, at
u_result_output/out_mask[2]. The estimate now reads slow on average, since the kit's
resistance and capacitance on M2 and M6, which the set-up no longer goes below, are higher
than what extraction gives this block's routing.

Figures
-------

=====================  =================================================================
Figure                 Build A
=====================  =================================================================
verdict                SIGNOFF PASS, 28 passed (record: 15 figures written)
setup, hold            +36.6 ps at SS, +5.0 ps at FF (estimates, typical-only macro views)
worst data slew        297.4 ps at SS (u_summary_store/_4012_/A), limit 320 ps
clock-pin slew         34.6 ps at TT
port register skew     20.8 ps at SS (func, core_clk), limit 50 ps
power                  81.45 mW at TT on the workload (estimate: abstract macro powers)
static IR drop         2.29% on VSS (16.0 mV), 2.12% on VDD (estimate)
cells                  49,273 standard cells (53,091 with taps), SLVT 1,270 (2.6%)
synthesis              39,278 cells; bench throughput 100, latency 9
DRC                    no judged marker (93,852 markers in 17 rules that stock blocks
                       break too); LVS passes
own checks             scan flush and capture (8 chains), four-state reset, LANES = 8
                       (12 runs), port reset skew (8 of 8), the hand-off views (10 of
                       10 read-back checks, func timing read back at +36.6 ps setup
                       and +5.0 ps hold (estimate)), stage margins and cell count pass;
                       correlation and hold classes fail (above)
=====================  =================================================================
