r9: both RTL changes, moved banks, full grid, leaf-driven clock tree
=====================================================================

Run r9 is the first run of everything that changed since r8, from commit 29fb2cd, on 8
threads: the front-end RTL change (range stages with one compare level, the summary loop's
forwarding choice registered in copies, the queue's late test result), the back-end RTL change
(per-lane bypass copies and ``word_select``, the output buffer written by every result, the
reload event by the streamer), the floorplan and grid of run fp1 (banks 17 um east, straps on
M5 to M9), the clock tree of run r8c (a leaf driver for every 12 registers within 32 um, a
BUFx12 tree on the two root nets, no balancing chains, scan chains stitched again by leaf), and
the per-layer RC table fitted on r8. The ECO stage was not in the chain (``runs/r8_eco.rst``).
Placement to global route ran with ``make signoff``, which was then stopped and restarted as
``make final`` so that the final stage would start from the routed database (commit 35ec0c1,
the same stage scripts as 29fb2cd). The hand-off views, the own checks and the sign-off command
then ran side by side in a checkout of 29fb2cd on the same build folder, whose stage keys held.
The later clear-depth copies and port reset synchronizers (commit 36b8fc8) are not in r9.

Placement and clock tree
------------------------

The RTL changes put the worst placed endpoint at +47.6 ps at SS (r8: +13.3 ps), with the
500th at +176 ps. What is left under 100 ps is the reset synchronizer's output to four gated
port outputs (+22.8 to +50.2 ps on the placement just before this one, with the same RTL) and
the bank clear depth into the lanes' old-word select (375 endpoints, +31.9 ps). Commit 36b8fc8
fixes both after r9 (reviewed as row F2), but its own placement put a lane's bank-word path at
+9.9 ps: the lane paths between the channels move by up to 70 ps from one placement of the
same netlist to the next.

The tree stage built 1,248 core_clk leaves and 8 apb_clk leaves with no balancing chains::

   [INFO FLW-0027] core_clk: 1248 clock leaves
   before repair: setup 33.50, hold -46.02
   core_clk leaves: 1248, mean arrival at SS 271.0 to 317.4 ps (median 298.1), worst clock pin slew 54.2 ps
   [INFO RSZ-0032] Inserted 5223 hold buffers.

After its repair, setup is +34.6 ps at SS and hold +4.1 ps at FF. The stage took 5 minutes
(r8: 26).

Global route
------------

The first route read -192.1 ps of setup. Repair brought the estimate to +40.9 ps, and the hold
repair stopped at its 2% cap (RSZ-0060) after 1,008 buffers. The second full route, which the
stage runs so that the saved guides are its own, then stretched lane nets again, and the stage
ended at -53.0 ps setup and -49.8 ps hold, with no overflow and a setup skew of 153.8 ps. The
worst path (32 endpoints) runs from one lane's write_data register through the old-word select
and the compare back into write_data. The register is an SDFHx1 whose output drives 38 fF,
at 502 ps of slew::

     2   38.0  502.1  202.4  493.1 ^ u_depth_lanes/write_data[326]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     2    1.5  116.1  175.3  668.4 v u_depth_lanes/_7484_/Y (INVx1_ASAP7_75t_L)
                                      -53.0   slack (VIOLATED)

Nothing repairs the design after the second route. Run fp1, on the frozen RTL with the same
floorplan, lost timing in the same place (``runs/fp1.rst``).

Detailed route and final stage
------------------------------

Detailed routing took 60 minutes and ended clean (violations by iteration: 18,474, 3,215,
2,284, 111, 31, 2, 2, 0), with 487,414 um of wire (r8: 493,148 um). On the extracted parasitics
setup is -81.9 ps at SS (TNS -1,035 ps) and hold -48.0 ps at FF (TNS -297 ps).

Own checks and hand-off views
-----------------------------

=================  ======  ==============================================================
Check              Result  Figure
=================  ======  ==============================================================
hand-off views     pass    all 12 views built and read back (GDS, LEF, 6 Liberty models,
                           netlists, SPEF, SDC of both modes)
scan flush         pass    all 8 chains shift and flush
scan capture       fail    the test stops before simulating: it maps
                           u_apb_registers/event_reloaded, which the back-end change moved
stage margins      fail    +47.6 ps placed, +34.6 ps after the tree, -53.0 ps at global route
correlation        pass    0 of 500 endpoints over 5%, mean error 2.11%, worst -4.98%
cell count         pass    47,547 standard cells (51,365 with taps)
SLVT share         pass    0.6% (307 cells)
four-state reset   pass    2,000 core and 200 APB samples, no unknown control output
=================  ======  ==============================================================

The correlation check stopped on its first try (STA-2204), on a wire into an output port,
which has no net inside the block in STA. The check's net list now takes the port's name
there, and the figure above is that corrected check on r9's final database. r9 is the first
run after the one the RC table was fitted on (r8).

The 47,547 cells are 26,306 logic cells, 9,437 flops, 1,420 clock cells (tree buffers and
gate copies), 6,231 hold buffers, 3,883 buffers of placement and repair and 270 ties
(``flow/checks/final_targets.tcl``). r8 had 17,648 hold buffers and 3,734 balancing buffers.

Sign-off
--------

The sign-off command ran for 42 minutes on r9's final database, GDS and netlist, from a
checkout of commit 29fb2cd with the pending list of that commit (``runs/r9_signoff.txt``,
worst paths in ``runs/r9_paths.txt``)::

   SIGNOFF FAIL hiz_unit (not signed off): 22 passed; failed: ir, drc, clocks, record;
   open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

ir, drc and clocks failed only because nothing failed under their pending rows, which are
removed. The lock check did not apply because that checkout's parent folder holds no lock;
CI compares it. record compares r9 with r8's reference row: the figures moved with the
design.

=============  ==================================================  ===========================
Check          r9                                                  r8
=============  ==================================================  ===========================
slack          setup -81.9 ps at SS (34 endpoints); hold -48.0 ps  -17.3 ps (9); -36.2 ps at
               at FF (82 endpoints), -23.9 ps at TT (1), none at   FF (339), -29.8 ps at SS
               SS                                                  (42)
electrical     87 pins over the 320 ps slew limit at SS (worst     9 pins (worst 359 ps)
               643 ps, a write_data register's output)
clocks         pass                                                93 ps port-register skew;
                                                                   178 ps clock-pin slew at TT
ir             pass                                                15.5% VDD, 14.0% VSS
drc            pass (no judged marker in the sampled windows)      91 M6.W.2, 23 V7.M7.EN.1
power          80.96 mW                                            82.98 mW
=============  ==================================================  ===========================

What r9 decided
---------------

- The grid of run fp1 closes the IR drop and the grid's DRC markers, and the leaf-driven tree
  closes the clocks check while it cut the hold buffers from 17,648 to 6,231 and the cells into
  the specification's band.
- Routed setup is worse than r8's, and the loss comes after the global route's repair: the
  second full route stretches lane nets between the channels, and nothing repairs them
  afterwards. The next change is a repair after that route (or the ECO stage, once its
  detailed route finishes), and the lane paths' spread between placements.
- The placed margin rose from +13.3 to +47.6 ps but stays short of 100 ps; the clear-depth and
  port-reset classes are fixed in commit 36b8fc8, after r9.
