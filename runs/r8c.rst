r8c: clock tree built from its leaves
=====================================

Run r8c takes run r8's placed database (``3_3_repair.odb`` of commit cfb254e, the frozen RTL)
and runs the clock-tree stage of this commit and then r8's global-route stage, on 4 threads for
the tree and 8 for the global route. Nothing before the tree changed, so every difference from
r8 comes from the tree.

Cause
-----

In r8 the tree builder put the 188 gate copies on a macro tree of their own and the ungated
registers behind six delay buffers at the root. Each copy then rooted its own small tree of
one to three levels, so the leaves arrived about 145 ps apart, and 3,734 BUFx2 cells in chains
of up to seven padded the early ones. The chains more than doubled the hold work (8,729 hold
buffers after the tree) and the global route read 364 ps of skew::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 188 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 1146 sinks.
   [INFO FLW-0026] core_clk: 3734 balancing buffers
   before repair: setup -71.54, hold -110.31
   [INFO RSZ-0032] Inserted 8729 hold buffers.

Fix
---

Every register now has a leaf driver next to it (a copy of its gate, or a leaf buffer where
the RTL clocks it from the pin), with at most 12 registers within 32 um. The tree builder is
given only the two root nets, so it balances the 1,331 leaf drivers as equal sinks and puts
nothing below them. The tree is BUFx12 only, estimated on M5, with the fanout held to six,
and a BUFx16f drives it from the pin. The SRAM clock pins get a BUFx12 each after the tree.
The scan chains are stitched again leaf by leaf, and the scan flush passes on every chain of
the tree's database (169 s). The plan is in the specification, Clock plan::

   [INFO FLW-0027] core_clk: 1323 clock leaves
   [INFO CTS-0016]     Fanout distribution for the current clock = 3:35, 4:30, 5:1, 6:219..
   [INFO CTS-0017]     Max level of the clock tree: 6.
   before repair: setup -12.61, hold -51.69
   core_clk leaves: 1323, mean arrival at SS 288.9 to 340.0 ps (median 313.5), worst clock pin slew 53.1 ps
   [INFO RSZ-0046] Found 1864 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4733 hold buffers.

Trials
------

The tree trials ran the tree alone on the same database and read the leaves on placement
estimates at SS (their scripts and logs were scratch files and are not kept).

=======================================================  ===================  ==================
Trial                                                    Leaf means at SS     Worst input slew
                                                                              of a tree buffer
=======================================================  ===================  ==================
24 registers a leaf, clusters of 10, tree's own          229 to 438 ps        not read
obstruction handling, long wires buffered afterwards
16 registers within 40 um, clusters of 6, 60 um          289 to 408 ps        272 ps
fanout limit 6 added                                     267 to 380 ps        213 ps
obstruction handling off, BUFx16f at the pin             272 to 335 ps        125 ps
the same, long clock wires buffered after the tree       294 to 395 ps        43 ps
=======================================================  ===================  ==================

In the second and third trials a branch ran 154 um without a buffer from the banks' north
edge, where the obstruction handling had put its buffer, to the south-east corner. Buffering
long wires after the tree shortens some branches and not others, so it widens the spread.

With 16 registers within 40 um, three ways of hanging the SRAM clock pins were run through the
whole stage:

=====================================================  ===============  ==============  ============
SRAM clock pin                                         SRAM arrival     Leaf means      Hold buffers
                                                       at SS            at SS
=====================================================  ===============  ==============  ============
BUFx4f fed from the nearest leaf driver's net          307 to 348 ps    268 to 334 ps   5,826
BUFx12, fed up to three levels higher until 30 ps      155 to 291 ps    281 to 374 ps   4,162
ahead of the median
BUFx12 fed from the earliest leaf net within 30 um     292 to 324 ps    270 to 332 ps   4,972
(kept)
=====================================================  ===============  ==============  ============

Clocking the SRAMs early cut the hold buffers on their inputs from 509 to 58, but the long
feed wires slowed whole branches and pushed the latest leaves 40 ps further out, past what the
port registers' 50 ps limit can take, so the kept version clocks them near the registers.

The kept version was then taken through global route with 16 registers within 40 um and with
12 within 32 um (the commit):

==========================================  ========================  ========================
Leaf size                                   16 within 40 um           12 within 32 um
==========================================  ========================  ========================
core_clk leaves                             923                       1,323
worst clock pin slew at SS, estimate        60.3 ps                   52.0 ps
worst clock pin slew at SS, global route    78.9 ps                   54.0 ps
leaf means at SS, global route              334 to 474 ps             300 to 430 ps
hold buffers, tree / global route           4,972 / 1,055 (cap)       4,733 / 449
setup at SS after the first global route    -121.6 ps                 -59.2 ps
setup / hold after the global route stage   -33.5 / -28.8 ps          -84.8 / -34.1 ps
==========================================  ========================  ========================

The smaller leaves meet the slew limit at global route and halve the first route's setup miss,
but end the global-route stage 51 ps worse. That stage repairs setup in 200 iterations and then
routes the repaired design again, and its slack moved from -50.2 ps before repair to -84.8 ps
after it, so the loss is in that second route rather than in the tree.

Results
-------

==========================================  ========================  ========================
Clock-tree stage (``4_cts``)                r8                        r8c
==========================================  ========================  ========================
leaf drivers                                188 gate copies, then     1,170 gate copies, 153
                                            the tree builder's        leaf buffers (core_clk),
                                            own trees                 8 leaf buffers (apb_clk)
balancing buffers                           3,734                     0
clock tree buffers                          1,514                     326 and 12 for the SRAMs
core_clk latency at SS (early to late)      409 to 612 ps             248 to 344 ps
core_clk skew at SS (report_clock_latency)  202.6 ps                  95.5 ps
core_clk setup skew at SS                   352.5 ps                  106.5 ps
core_clk hold skew at FF                    -136.4 ps                 -73.8 ps
before repair, setup at SS / hold at FF     -71.5 / -110.3 ps         -12.6 / -51.7 ps
hold buffers                                8,729                     4,733
after repair, setup at SS / hold at FF      -21.6 / -19.0 ps          +21.8 / +5.7 ps
cells (with taps)                           68,519                    52,977
stage time                                  26 min (8 threads)        6 min (4 threads)
==========================================  ========================  ========================

The latency columns come from ``report_clock_latency``, which reads the earliest register on
early derates and the latest on late ones, so about 25 ps of each skew figure is the 5% derate,
and the latest pin is an SRAM clock pin. The leaf means on late derates spread from 286.1 to
336.1 ps (median 310.3). Within one leaf the registers lie within 5 ps of each other, so the
spread is between branches of the H-tree. The worst clock pin slew at SS is 52.0 ps on the
placement estimate, and the SRAM clock pins see under 30 ps.

The drop in setup slack from the placed database to the built tree, before the tree stage's
own repair, is from +13.3 ps (r8's placed database) to -12.6 ps, 26 ps. The stage's repair then
brings it to +21.8 ps, which misses the 60 ps stage margin after the tree.

Where the hold buffers go
-------------------------

Before repair, 1,864 endpoints were under the 8 ps hold margin at FF. A trial with BUFx12 SRAM
drivers on the nearest leaf driver's net and 16 registers a leaf had 1,873, and its pre-repair
database was read in full:

==========================================  =========  ================================
Endpoint                                    Count      Slack at FF before repair
==========================================  =========  ================================
register D from an input port               825        mostly -25 to -10 ps
SRAM input                                  623        mostly -35 to -15 ps
shift path (SI)                             271        median skew 3 ps
register D from a register                  145        median skew 12 ps
==========================================  =========  ================================

The input ports are the largest group. Their minimum input delay is 0 ps from the registers'
mean arrival, and the path from the pin is one port buffer and its wire, so most of them need
two hold buffers whatever the skew. Clocking the port registers one level early was tried in
the stage and made it worse (2,297 endpoints), since the same registers then launch early into
their own short paths. The SRAM inputs need 50 ps of hold. Together these two groups are most
of the 4,733 buffers, so the stage's target of a few hundred hold buffers is not met.

Global route
------------

The global-route stage of commit cfb254e ran unchanged on the new tree, on 8 threads. Both
routes are free of overflow::

   after global route: slow max slack -59.17 tns -3863.66
   before repair: slow max slack -50.20 tns -1621.04
   [INFO RSZ-0046] Found 415 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 449 hold buffers.
   after repair: slow max slack -84.82 tns -6588.13
   after repair: fast min slack -34.12 tns -1147.12

===========================================  ======================  ======================
Global route estimate                        r8                      r8c
===========================================  ======================  ======================
after the first route, setup at SS           -91.6 ps                -59.2 ps
after the first route, hold at FF            -32.8 ps                -31.8 ps
before timing repair, setup / hold           -83.9 / -42.0 ps        -50.2 / -19.8 ps
endpoints under the hold margin              1,883                   415
hold buffers inserted                        1,372                   449
wire after the repair and second route       602,121 um              556,286 um
after repair, setup at SS                    -29.6 ps (TNS -373)     -84.8 ps (TNS -6,588)
after repair, hold at FF                     -37.1 ps (TNS -1,963)   -34.1 ps (TNS -1,147)
core_clk setup skew at SS                    363.9 ps                141.1 ps
core_clk hold skew at FF                     -152.1 ps               -117.1 ps
cells with taps                              69,937                  53,462
stage time                                   23 minutes              14 minutes
===========================================  ======================  ======================

Read again on the global route's parasitics (a session on ``5_1_grt.odb``, log
``logs/grt_clock_leaves.log`` in the build folder), the core_clk leaf means lie from 300.0 to
429.9 ps at SS (median 349.2 ps), 1,289 of the 1,323 between 310 and 380 ps, the SRAM clock
pins from 348 to 372 ps, and apb_clk from 94.8 to 97.3 ps. The worst register clock pin slew
at SS is 54.0 ps. The median grew by 40 ps over the placement estimate, because the leaf nets
reach their pins on M2 and M3 where the estimate assumes M5, and the trunks detour around the
banks. The latest leaves are gated leaves of the lanes and the queue in the bank channels.

Not run
-------

Detailed route, the final stage and the sign-off clocks check were not run on r8c. Detailed
routing takes about an hour on 8 threads and twice that on the 4 that this run was held to,
which the time left did not allow. The port register skew and the clock pin slew on extracted
parasitics are therefore not measured. On the global route's estimate the leaf means spread by
130 ps, more than the port registers' 50 ps limit allows if port registers sit in the tails,
so the clocks check may still fail on port skew. The global route's setup slack (-84.8 ps)
misses the 30 ps stage margin by 114.8 ps.
