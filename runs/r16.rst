r16: the global-route margin, the hold buffers and the clock tree, after release 1.1
====================================================================================

Run r16 is a set of trials and analyses on release 1.1's own databases (build A of commit
aa3ecae, runs/release-1.1.rst), made to find the causes of the two items that release 1.1
left in signoff/pending: the setup margin after global route and the correlation, with the
hold buffering behind it. Every trial ran on 8 threads from the database named, and nothing
here is a sign-off figure. The flow changes that did not help were made on scratch branches
and are not in the repository; each is described below with its figures. Three changes went
into the flow, and release 1.2 builds them: resistance-aware layer assignment in the global
route stage (r16ra1) and a second table in ``make hold-classes`` that files each hold buffer
chain by the worst hold path through it (both commit 0615cef), and SRAM clocks about 30 ps
before the median leaf (r16se1, commit 85508cb).

The global-route margin
-----------------------

Release 1.1's global-route stage ended at -6.13 ps setup at SS, on one endpoint,
u_depth_lanes/write_data[348], a lane's read of bank 2 (runs/release-1.1_paths.txt). Its
last net is u_depth_lanes/gen_lanes16.new_word[348], from the AO21x2 u_depth_lanes/_5167_ at
x = 113.5 um to the register's D pin at x = 175.1 um, both on the row at y = 72.4 um: 61 um
of fanout-1 net. Read from the databases:

====================================  ==============================  ==============================
new_word[348]                         first route (5_1_grt_repaired)  final route (5_1_grt)
====================================  ==============================  ==============================
guide boxes                           44                              109
extent of the guides (um)             x 113.4-175.6, y 72.4-98.0      x 112.9-184.1, y 72.4-103.7
layers of the guides                  mostly M4-M6                    29 on M2, 42 on M3, 27 on M4
====================================  ==============================  ==============================

Both routes take the net 26 to 31 um north of its pins, and the final one mostly on M2 and
M3. On that route the net carries 28.5 fF, the AO21x2's output slew is 166.6 ps and the D
pin's 255.9 ps, and the wire alone takes 72.3 ps. The stage's setup repair before its last
hold repair had read the path at +22.35 ps. A replay of the stage's second half from the
repaired database in a fresh session (same script, same thread count) routed the net with
20.0 fF and 18.6 ps of wire and ended the path at +27.6 ps. So the stage margin hangs on the
route of this one net, which the last incremental route, after the hold repair's
legalization, is free to change. Detailed routing gave -10.58 ps on it and the ECO stage
repaired it (+8.67 ps final).

Attempts:

- Timing-driven global route. ``global_route -critical_nets_percentage 10`` gave the very same
  first route (the same slack figures to the last digit) as the stage's own call. The router
  already takes 10% of the nets as critical by default, and the net was on that list, so this
  is not a lever at its default and was not swept.
- A last setup repair on the stage's final route (``repair_timing -setup -setup_margin 40``,
  legalization and an incremental route, run on release 1.1's 5_1_grt.odb): the path stayed at
  -6.16 ps. The repair swapped 29 cells to a faster Vt and inserted no buffer on the net.
- Electrical repair of long wires on the final route (``repair_design -max_wire_length 40``
  before that setup repair): the resizer warns that on its estimate a repeater distance under
  102 um only adds delay (RSZ-0065), since it times wires on the flow's average RC and not on
  the M2 and M3 that the route gave this net. That repair had not ended after 20 minutes
  (21 CPU minutes) and was stopped, unfinished, with no figure.
- Resistance-aware layer assignment (r16ra1): both full routes of the stage with
  ``-resistance_aware``, which sends the router's critical nets to the low-resistance upper
  layers, run from release 1.1's tree database:

  ====================================  ====================  ====================
  global route stage, setup at SS /     release 1.1           r16ra1
  hold at FF
  ====================================  ====================  ====================
  after the first route                 -137.74 / -65.78 ps   -17.12 / -3.68 ps
  after the second route                -97.64 / -52.46 ps    -45.08 / +1.03 ps
  stage end                             -6.13 / -27.44 ps     +26.32 / +8.03 ps
  hold buffers added by the stage       1,430 (59 + 1,371)    494 (414 + 80)
  core_clk setup skew (report)          174.88 ps             101.80 ps
  ====================================  ====================  ====================

  The clock nets went up too: their guides on M5 to M7 numbered 16,103 at the end of release
  1.2's stage against 1,498 in release 1.1's, and the tree's estimated arrivals came closer
  together (the capture register of write_data[348] at 249.2 ps where
  release 1.1 read 312.3 ps). write_data[348] is still the worst endpoint, at +26.3 ps, 3.7 ps
  under the stage floor: its lane select AO222 drives 30.0 fF with 86.8 ps of wire, and bank
  2's clock arrives 42.6 ps after the capturing register's. The change went into the flow
  (commit 0615cef) and release 1.2 builds it.

Where the hold buffers are
--------------------------

Release 1.1's tree stage was run again from its placed database up to its repair, on a
scratch copy of the stage script (the database before the repair equals the stage's own: the
log reads the same "before repair: setup -93.93, hold -35.83"). Endpoints under the repair's
8 ps hold margin at FF there, by the ends of their worst hold path:

==========================================  =========  ===================================
endpoint                                    count      hold slack at FF
==========================================  =========  ===================================
path from an input port (828 D, 7 SI)       835        mean -22.8 ps, worst -32.2 ps
SRAM input pin                              509        worst -18.6 ps
scan-in pin (shift path)                    320        worst -15.0 ps
register D pin, path from a register        72         worst -7.1 ps
==========================================  =========  ===================================

The 799 core_clk registers among them are clocked at FF at 158.9 ps on average, where the
mean over all registers is 157.7 ps, so their hold need is not a matter of late clocks: a
path of one port buffer and its wire is about 30 ps short of the 0 ps minimum input delay
plus hold time, uncertainty and margin. Register to register, only 72 endpoints miss before the repair.

``make hold-classes`` filed a chain by the cells it is wired between, so a chain that the
repair placed after a gate counted as register to register even where that gate lies on a
port path or feeds an SRAM pin. From commit 0615cef it also files each chain by the worst
hold path at FF through its first buffer, on the stage's parasitics. On release 1.1's
databases:

=============  =========  =========  =========  =========  =========  =========
stage          tree                  global route          final
-------------  --------------------  --------------------  --------------------
class          wiring     path       wiring     path       wiring     path
=============  =========  =========  =========  =========  =========  =========
input port     1,726      2,522      2,398      3,199      2,400      3,201
SRAM input     30         851        44         1,282      52         1,329
shift path     363        339        743        684        743        690
register       1,657      64         2,668      688        2,679      654
all            3,776      3,776      5,853      5,853      5,874      5,874
=============  =========  =========  =========  =========  =========  =========

The path columns come from ``flow/hold_classes.tcl`` of commit 0615cef, on the
placement estimate with the tree's clock wires, on the global route's guides and on the
final SPEF; 137 and 128 of the 3,552 and 3,563 chains of the last two were on no endpoint's
worst path under 100 ps and were timed alone. An earlier version that timed every chain
alone gave the same tree figures and, on the final database, 3,201, 1,337, 685 and 651.

Outside the port and SRAM classes the final database holds 1,344 hold buffers (690 on shift
paths, 654 register to register), not the 3,422 that the wiring classes gave, and not the
hundreds that release 1.1 aimed at. Most of the register class is added after the tree (64 at
the tree, 654 at the end), by the global route's and the ECO's repairs on routed clocks.

The clock leaves
----------------

From the same database before the repair, each core_clk leaf's mean arrival is the arrival at
its driver's clock pin (the tree) plus the leaf stage:

=========================  ========================  ========================
part of the leaf arrival   at SS                     at FF
=========================  ========================  ========================
tree, to the leaf driver   245.0-276.9 ps, sd 6.3    126.4-151.6 ps, sd 5.2
leaf stage                 21.7-44.3 ps, sd 3.6      10.4-19.7 ps, sd 1.6
whole leaf                 269.6-312.5 ps, sd 7.5    138.3-168.3 ps, sd 5.6
=========================  ========================  ========================

The spread is the tree's, between its branches.

Attempts on the hold buffers
----------------------------

Port register clock offset (r16o1, r16o2). The registers that capture a short path from an
input port (843, found on ideal clocks as the register endpoints of hold paths from non-clock
inputs under 40 ps at FF) were given leaves of their own, and after the tree each such leaf
driver was hung on an earlier tree net within reach, chosen so that its registers' mean
arrival at SS comes near 35 ps before the median leaf and never more than 45 ps before it
(the specification allows port registers 50 ps about the mean). Before the change, the worst
hold path that each of 828 of these registers launches (scan-in pins aside) read 11.8 ps at
FF at the least, 275 under 30 ps, so an offset of about 18 ps at FF costs those paths some
hold buffers while it saves the port paths theirs.

- r16o1: each leaf hung on the net whose driver's arrival predicted the aim best, within 40 um
  and at most two new leaves a net. 101 of 104 leaves moved; they ended 41.3 ps before to
  21.5 ps after the median, since the prediction left out the new wires, and the loads slowed
  the branches they joined, the SRAM clock buffers' feeds among them. 3,986 hold buffers at the
  tree (input port 1,638, SRAM input 150, shift path 422, register 1,776 by wiring).
- r16o2: within 25 um, one new leaf a net, never a net that feeds an SRAM clock buffer, and
  timed after the moves: a leaf that came out past the limit or gained under 3 ps went back.
  21 of 104 leaves moved, 4 to 43 ps earlier each. On those leaves the hold buffers at the D
  pins went from one a register to none (u_tile_streamer/u_in_gate leaves 0 and 1,
  u_quad_input/u_west_gate leaf 0), but the chains between each input port and its port
  buffer, which serve all of the port's registers, stayed. The tree builder, with 1,396 leaves
  instead of 1,393, built another tree. 3,889 hold buffers (input port 1,728, SRAM input 88,
  shift path 371, register 1,702).

Release 1.1 reads 3,776 at the tree. Neither version was taken to global route. Moving a leaf
driver onto another tree net cannot reach the 35 ps aim for most leaves without loading the
tree, and where it does, the port-side chains stay for the port's later registers.

Branch balance by sizing (r16b1). Each of the tree builder's last-level buffers
(clkbuf_leaf_*, 233) stepped through BUFx24 to BUFx3 until its leaves' mean came within 5 ps
of the median, keeping the leaf drivers' input slew under 60 ps and leaving the buffers that
feed an SRAM clock buffer alone: 35 size steps, and the leaf means went from 269.0-311.3 to
269.0-310.4 ps. The spread lies above that level, between the upper branches (such as
clkbuf_5_23_0, which r14's worst setup path crossed in 101.9 ps where its sibling
clkbuf_5_22_0 took 48.2 ps), which sizing the last level cannot reach.
The tree stage then held 3,998 hold buffers (input port 1,954, SRAM input 30, shift path 364,
register 1,650), 222 more than release 1.1. Balancing the upper branches by construction was
not attempted.

The correlation misses are short port paths through hold-buffer chains; none of these trials
cut those chains, so none was taken to routing, and the correlation was not measured again.

Early SRAM clocks (r16se1)
--------------------------

Release 1.1's final database, timed on its SPEF (scratch script), gives each SRAM's worst
setup slack into its inputs and out of its read port:

==============================  ===============  ===============  ===============
SRAM                            into the inputs  hold at inputs   out of the read
                                at SS            at FF            port at SS
==============================  ===============  ===============  ===============
depth bank 0                    +154.7 ps        +8.1 ps          +133.1 ps
depth bank 1                    +106.8 ps        +7.0 ps          +121.5 ps
depth bank 2                    +137.8 ps        +7.8 ps          +8.7 ps
depth bank 3                    +179.2 ps        +6.1 ps          +58.5 ps
summary mask 0, 1               +163.3, +200.1   +5.6, +9.2       +368.4, +403.7
summary range 0, 1              +128.7, +157.5   +8.3, +5.8       +386.9, +372.8
==============================  ===============  ===============  ===============

The SRAM clock pins arrived at 288 to 317 ps at SS after the tree, about the leaves' median
(295 ps). An SRAM clocked earlier gives its read paths the offset as extra time, takes it from
its inputs' setup and gives it to their hold. With 107 ps of input setup at the least, about
30 ps early leaves every input with room.

r16se1 moves each SRAM clock buffer, after the tree, to the tree net whose arrival at its load
nearest the buffer brings the pin nearest 30 ps before the median leaf, among the nets with a
load within 30 um of the buffer and at most two SRAM buffers a net (commit 85508cb). From
release 1.1's placed database, with both global routes resistance aware:

====================================  ====================  ====================
figure                                r16ra1                r16se1
====================================  ====================  ====================
SRAM clock pins at SS, tree           288-317 ps            267.5-278.5 ps
leaf means at SS, tree                269.0-311.3 ps        269.0-311.3 ps
tree stage end, setup / hold          +75.21 / +6.05 ps     +70.08 / +7.07 ps
hold buffers at the tree              3,776                 3,400
- by path: input port                 2,522                 2,749
- by path: SRAM input                 851                   250
- by path: shift path                 339                   340
- by path: register                   64                    61
after the first route, setup / hold   -17.12 / -3.68 ps     +26.56 / -3.14 ps
global route stage end                +26.32 / +8.03 ps     +56.32 / +8.02 ps
hold buffers added by the stage       494                   461
cells (with taps) at the stage end    49,900                49,469
====================================  ====================  ====================

The stage ends 26.3 ps over its 30 ps floor, on u_depth_lanes/write_data[341]. Release 1.2
builds it.

Figures
-------

==========================  ============  ============  ============  ============
tree stage, from release    release 1.1   r16o1         r16o2         r16b1
1.1's placed database
==========================  ============  ============  ============  ============
leaves (core_clk)           1,393         1,396         1,396         1,393
leaf means at SS (ps)       269.0-311.3   257.3-320.0   255.3-314.1   269.0-310.4
setup at SS, stage end      +75.21 ps     +73.64 ps     +74.76 ps     +75.21 ps
hold at FF, stage end       +6.05 ps      +6.84 ps      +4.60 ps      +7.07 ps
hold buffers                3,776         3,986         3,889         3,998
==========================  ============  ============  ============  ============
