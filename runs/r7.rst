r7: clock gate copies and leaf balancing, through to GDS
=========================================================

Run r7 takes the placed database of run r6 (RTL of commit a3ba5de, netlist differing only in
Yosys's ``src`` attributes) through the clock-tree stage of commit a8d938e and the later
stages, on 8 threads. Before the tree each clock gate gets a copy for every 1,000 um2 that its
registers cover, and the 17 widest of the 21 gates became 184 copies. After the tree the early leaves get BUFx2 chains
up to the latest leaf.

Clock-tree stage
----------------

The stage was run four times on the same placed database. Each row is one attempt; the last
one is the run.

===========================================  ==========  ===========  ===================
Balancing                                    Pads        Hold misses  Outcome
===========================================  ==========  ===========  ===================
to the 95th percentile of the leaves         1,988       8,881        stopped by hand
to the latest leaf                           3,467       6,957        stopped by hand
latest leaf, tree builder's delay bufs out   4,470       7,510        RSZ-0060, no output
to the latest leaf, repair past its cap      3,467       6,957        database written
===========================================  ==========  ===========  ===================

Hold misses are the endpoints that ``repair_timing`` found below the 8 ps margin at FF. The
third attempt's repair inserted 10,584 buffers, its last 1,200 or so without moving the hold
TNS (-240 ps), and then stopped the stage at the cap of 20% more cells. The fourth converged::

   final |       0 |    7707 |            0 |    +8.3% |   7.970 |   0.000 | ...
   [INFO RSZ-0032] Inserted 7708 hold buffers.

After balancing, the core_clk leaves lay between 503.5 and 522.0 ps at SS (mean arrival of each
leaf's pins), against 363 to 508 ps as the tree builder left them. Most of the hold misses
that remain are shift paths and direct register-to-register paths between different gate
copies. Their clocks part at the root tree, so the 5% early and late derates act on some
250 ps of unshared clock path, which costs more than the clock-to-output of a flop at FF. A
chain order that keeps neighbours on one leaf would remove most of the shift-path ones.

===========================  ==================  ==================  ==============
Stage                        Setup WNS (SS)      Hold WNS (FF)       Cells with taps
===========================  ==================  ==================  ==============
placed (r6)                  +13.3 ps            -                   46,378
clock tree and repair        -26.2 ps, TNS -45   -15.9 ps, TNS -85   67,778
===========================  ==================  ==================  ==============

The register clock pins spread from 418 to 587 ps at SS in the stage report, wider than the
leaf means, which was not traced further in this run.

Global route
------------

The global route has no overflow (584,088 um of wire). Its parasitics read setup and hold far
worse than the placement estimate after the tree::

   after global route: slow max slack -264.74 tns -53296.70
   after global route: fast min slack -78.41 tns -44131.55
   before repair: slow max slack -156.57 tns -48411.56
   before repair: fast min slack -113.96 tns -60809.79

The bounded setup repair (200 iterations) and the hold repair then ran for about 95 minutes.
The hold repair found 2,603 endpoints under the margin and took the hold TNS from -60.8 ns to
-0.4 ns, adding 4.8% of cell area; legalizing its buffers moved cells by 0.8 um on average
(19.9 um at most) and raised the wire length estimate by 10%. The stage had not written its
database when this record was committed, so detailed routing, extraction, the GDS and the
sign-off run of r7 are still to come, and its figures after global route are not yet known.

Not checked in this run so far: the estimate-to-extraction correlation, the scan shift
simulation on the final database, and every check of the sign-off command that needs the
final layout.
