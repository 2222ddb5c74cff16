r15: repeatability, clock leaves, hold buffers and the ECO, before release 1.1
==============================================================================

A clean checkout of e0ceecb, the flow of r14, built with the same tree figures as r14 but
another global route, and failed sign-off on the clock-pin slew (65.6 ps at TT on a BUFx3
leaf). Run r15 is the set of trials that found the causes and chose the fixes that release 1.1
builds. Every trial ran on 8 threads from the databases named below. Nothing here is a
sign-off figure.

Repeatability
-------------

The global route stage ran twice, side by side, from r14's tree database, with a digest after
every command: each cell's name, master, location and orientation, the worst setup and hold
slack, and the route guides after each route. The two runs agreed at every command, and so did
two runs of the stage's second half from r14's repaired database; both ended at r14's figures
(+36.7 ps setup at SS, -14.3 ps hold at FF). The stage does not vary between runs at one path.

The checkout path does. r14's netlist, synthesized at ``/work/rel3``, names that path 17,854
times: in every src attribute and in the names of nets such as
``\highest$func$/work/rel3/rtl/depth_range.v:165$13689.$result[0]``. A checkout at another
path gives nets with other names, and the clean build's global route was the first stage to
show it. From commit ca6db5a the Makefile gives Yosys the sources by their paths in the
checkout, and two syntheses from ``/work/wt/p1`` and ``/work/wt/p2/deeper`` gave the same
netlist byte for byte. Release 1.1 is built from two such paths, and its record compares them.

Clock leaves
------------

On r14's routed database at TT, every leaf up to 25 um (width plus height of its pins and
driver) read under 35 ps of clock-pin slew. Of the 50 leaves beyond 25 um most read 14 to 29
ps, and the four slowest 35.7 to 58.3 ps (an ICGx5 leaf of u_quad_queue's entry 4 with four
registers over 29.2 um, and core_clk_leaf_net59, a BUFx3 over 30.1 um at 49.1 ps, which read
65.6 ps in the clean build). The leaf span limit went from 32 to 20 um (commit ca6db5a).

Three tree trials from the same placed database (commit ca6db5a and two variants):

===============================  ===========  ==============  ===========  ===========
Tree stage, SS                   r14          r15a (ca6db5a)  r15b         r15c
===============================  ===========  ==============  ===========  ===========
core_clk leaves                  1,252        1,393           1,393        1,393
leaf means after the tree (ps)   273.5-317.2  269.0-311.3     264.8-311.3  264.8-311.3
worst clock-pin slew (estimate)  54.1 ps      52.1 ps         46.0 ps      46.0 ps
setup, stage end                 +74.3 ps     +73.6 ps        +73.3 ps     +73.3 ps
hold buffers at the tree         4,924        4,516           4,655        3,895
- input port                     2,262        2,242           2,334        1,843
- SRAM input                     140          144             137          30
- shift path                     385          386             398          369
- register                       2,137        1,744           1,786        1,653
===============================  ===========  ==============  ===========  ===========

r15b matched the gate copies' sizes to the leaf median as the leaf buffers are (ICGx5 down to
ICGx2, 1,054 steps). The smaller gates load the tree less, so the early leaves came earlier
still, and the tree stage added 139 more hold buffers. It was dropped. r15c is r15b with the
RVT BUFx2 freed for the hold repairs: 16% fewer hold buffers, most of them at the input ports.
It was kept (commit db551c1). The counts are ``flow/hold_classes.tcl`` on each database, which
matches hold buffers inside the hierarchy too; the stage logs' RSZ-0032 counts differ from
them.

Constraints and the global route
--------------------------------

The SDC measures the port budgets from the register nearest the clock's mean arrival, chosen
when the file is read. The global route stage read it once, before any estimate. In r15b and
r15c the stage ended with 7,998 and 8,775 ps of hold misses at FF, almost all on the tile_in
inputs (worst -32.7 and -47.6 ps, every in_data register within 2 ps of the worst): the
reference register's clock had moved with the second route, and every input budget with it.
r15g ran the stage of commit 606a2d9 without its last hold repair, reading the SDC again after
every estimate, on r15a's tree: after the second route the hold misses were 345 ps (worst
-37.1 ps on a shift path into write_data[418]), and setup ended at +41.8 ps. The stage now
also repairs hold after its second route (commit 606a2d9).

The first release 1.1 build, of commit 762b48c, showed that this last hold repair needs a
setup margin of its own. Its first hold repair saw only 2,175 ps of misses on the incremental
route and added 59 buffers; the second full route, which routes the clock nets again, showed
6,642 ps (worst -52.5 ps). The last repair then stopped at its 1% buffer cap (RSZ-0060) and,
run without ``-setup_margin``, took setup from the 40 ps of the setup repair down to +14.3 ps,
under the stage floor of 30 ps; hold was left at -44.6 ps (2,217 ps in all, worst at bank 2's
wd_in[46]). Both builds were stopped in detailed routing, and release 1.1 was started again
at commit aa3ecae, whose last hold repair keeps ``-setup_margin 40`` and may add 3%.

The same cause explains the margins check's clock-tree figure of r14 (+67.5 ps against the
stage's +74.3 ps): the check read the SDC before its estimate and took a reference whose
arrival sat 6.8 ps off. Read after the estimate, the check gives +74.9 ps on r15b's tree,
where the stage reported +73.3 ps.

ECO: hold at the SRAM inputs
----------------------------

r14's first ECO round left bank 2's wd_in[87] at -12.1 ps at FF after routing, and the second
round repaired it. The path shows why. The round's electrical repair put a wire buffer
(BUFx3) behind the INVx1 that drove the input's 24 fF net, and the chain of three BUFx2 in
front of the pin took the wire off the AO21 that drove it. The path sped up by 40 ps, while the
chain was counted at 12 ps a buffer from the slack just after the electrical repair, whose new
nets had no parasitics yet. A first trial, r15e1, put the chain at the driver, so that the
last buffer carries the wire, but still counted it on those mixed parasitics.

From commit 58522b9 each input's hold is timed on the placement estimate plus its offset to
extraction taken before the round changes anything, so the chain is counted on one model. A
second trial, r15e2, found 630 inputs under 20 ps at FF on that model and gave them 1,100
buffers. Release 1.0's path search had been given the 20 ps in seconds, so it had taken only
the inputs at or under 0 ps, and r14 signed off with the rest as they were. Release 1.1 chains
only the inputs under 5 ps and pads them to 20 ps (commit 762b48c), which was built before
r15e2 had routed.

r15e2 routed clean (no DRT-1231, 0 DRC) and missed on three inputs of bank 2: wd_in[85] at
-18.0 ps, wd_in[87] at -14.5 ps and wd_in[86] at -7.3 ps at FF, where the rule had expected
23.2, 26.4 and 28.4 ps. Their offsets were large (+9.4, +17.6 and +13.9 ps), and they were
measured on paths that the round's electrical repair then rebuilt: the wire buffer behind the
INVx1 replaced the very stage whose estimate the offset corrected. Every other chained input
met hold. A third trial, r15e3, gave no offset to an input whose worst path held a cell that the round
had added or resized (137 of the inputs under 40 ps), and chained the inputs under 5 ps: 96
buffers at 27 inputs. wd_in[87] and wd_in[86] then routed at met and +0.5 ps, but wd_in[85],
which had not been chained (+18.3 ps before the chains), routed at -19.0 ps: it shares its
driver with the other two, and their chains took the wire load off that driver. The chain step
should therefore time every input again after its chains and chain again where one fell under
the floor. Neither change is in release 1.1, whose second ECO round repairs such misses on the
first round's extraction.

==============================================  =================================
ECO round 1 on r14's routed database            worst hold at FF, routed
==============================================  =================================
r14: 12 ps a buffer, 53 buffers at 23 inputs    -12.05 ps (bank 2 wd_in[87])
r15e1: chain at the driver, counted on the      -1.39 ps (bank 2 wd_in[87], 4
mixed parasitics, 89 buffers at 25 inputs       buffers, +21.4 ps expected)
r15e2: estimate plus offset, every input under  -17.99 ps (bank 2 wd_in[85], 1
20 ps, 1,100 buffers at 630 inputs              buffer, +23.2 ps expected)
r15e3: r15e2 with no offset on changed paths,   -18.99 ps (bank 2 wd_in[85], not
inputs under 5 ps, 96 buffers at 27 inputs      chained, +18.3 ps before the chains)
==============================================  =================================

ECO: DRT-1231
-------------

r13's ECO route stopped three times, on u_quad_queue/gen_entry[2].data[220]/SE,
gen_entry[4].data[127]/SE and u_depth_lanes/lane_depth[299]/SI. The router's pin access in
the ECO gave every existing pin the access point it had in the first route (the preferred
access points of all 167,992 pins agreed before and after ``pin_access``), so the points had
not moved. The wires had. Each of the three pins is crossed by a routing window edge of the
detailed router (windows of 7 global-routing cells, 3,990 nm, at offsets of 0, 2 and 5 cells in
the first three iterations), and each is reached by an M2 wire that the first route cut
exactly at that edge, at x = 63,840, 31,920 and 116,850 nm. In the ECO's iterations every
window reads the existing wires again; the window beside the pin's access points finds the
pin through the wire's end, holds none of its access points, and the worker stops with
DRT-1231. The retry removed one such net at a time.

From commit 58522b9 the ECO removes, before routing, the wires of every untouched net with a
wire that ends on one of its pins exactly at a window edge of any offset, and routes them from
their guides. The scan finds 224 nets in r13's routed database, the three above among them,
and 110 in r14's. The retry stays as a reported fallback (FLW-0065 is now a warning). Each
round also writes the cells that its legalization moved to
``reports/<round>_moved.txt``; in r15e2 that was 1,305 new or resized cells and no other, and
the route, with 208 nets routed again for a window edge, did not stop.

Scan capture
------------

The scan capture check of r14 maps 9,509 flops to RTL registers and reports two not mapped,
``u_result_output/_1269_`` and ``_1270_``. They are DFFHQNx1 without reset in the synthesized
result_output, whose every RTL register is otherwise present by name (75 buffer bits,
out_mask, out_x, out_y, out_culled, out_valid, count, slots, space, read_pointer and
write_pointer). Their inverted outputs drive, through BUFx2, the OA211 select terms of the
result buffer's read multiplexer, so by reading the netlist they are a copy that Yosys made of
the buffer's read address when it folded the output registers into the buffer's read port.
They have no RTL name, so the check shifts them with their chain but does not compare them.
This rests on reading the netlist; no equivalence run was made for the two flops alone.
