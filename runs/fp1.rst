fp1: banks moved east, a strap on every layer from M5 to M9
=============================================================

Run fp1 takes run r8's synthesized netlist (frozen RTL, commit a3ba5de) through the floorplan,
grid and placement of commit 3162e2e and then the clock-tree, global-route, detailed-route and
final stages of the current flow, each started by hand on the database before it. Placement,
repair and the clock tree ran on 4 threads, the two routing stages on 8.

Floorplan
---------

In r8 the east fifth of the core (x 190 to 223 um) held only the APB registers, while the
queue filled channel A and the north strip. We sized the regions from each unit's placed cell
area in r8 and moved the bank row 17 um east, so the output region shrinks to 12 um, the
summary region grows to 38 um and each channel to 27 um. The tile link pins follow the
channels, and the APB pins follow the output region. The placer's target density went from
0.60 to 0.55.

=============  ==================  ==================
Region         r8 placed density   fp1 placed density
=============  ==================  ==================
input          41%                 37%
summary        40%                 45%
channel A      57%                 51%
channel B      48%                 37%
north strip    52%                 40%
output         7%                  5%
=============  ==================  ==================

The densities are placed cell area over the free row area of each region, on each run's
``3_3_repair.odb``, with the region bounds of the specification's floorplan section for each
run. Channel A is still the densest, because the queue spreads into it, and the 12 um output
region still holds almost nothing, because the lanes pull the result register into channel B.

Grid and static drop
--------------------

r8's grid joined its 0.12 um M5 straps straight to 1.6 um M8 straps every 21.6 um. The stacks
got 1.536 um M6 pads (91 markers of M6.W.2, 23 of V7.M7.EN.1), and the thin mesh and the few
M5 straps over the register files dropped 15.5% on VDD. The new grid has straps on M5, M6, M7,
M8 and M9, each joined only to the next, M8 and M9 every 5.4 um, and M5 straps of the macros'
own over each register file and bank. The derivation is in the specification's power grid
section.

Before the routed run we checked the grid on the placed database. ``analyze_power_grid``, with
the kit's resistances, r8's sign-off power per instance and the 16 feed points of
``[power]``, gave these drops:

=====================================  ============  ============
Placed database                        VDD           VSS
=====================================  ============  ============
fp1 floorplan, r8's grid               96.0 mV       not run
fp1 floorplan, new grid (fp1)          15.0 mV       16.0 mV
=====================================  ============  ============

The kit's DRC deck, run with KLayout on a GDS of the grid and macros alone, found only the
via rules V4.M5.AUX.2 to V7.M8.AUX.2, which stock blocks break too.

On the routed database, ``signoff run signoff/hiz_unit.toml --only ir,grid,drc`` (commit
1729979) gave::

   PASS  grid         7 of 7 items passed, 205 s
   pass drop/VDD: 2.1884 % (at most 3), 15.3 mV at clkbuf_leaf_3_core_clk_regs (48.222, 52.65)
   pass drop/VSS: 2.516 % (at most 3), 17.6 mV at clkbuf_leaf_3_core_clk_regs (48.222, 52.92)
   pass deck: ran 258 rules
   note: 88696 markers lie in 18 rules that stock blocks break too, and are not judged

Both checks failed only on their pending rows (hiz_unit:ir and hiz_unit:drc), under which
nothing fails any more. The deck ran on 56 of 276 windows, as in r8, and the stock markers rose
from 29,169 in 16 rules to 88,696 in 18, most of them the via rules that the checked grid
alone shows.

=============  ============================  ==========================
Check          r8                            fp1
=============  ============================  ==========================
ir, VDD        15.5% (109 mV)                2.19% (15.3 mV)
ir, VSS        14.0% (97.8 mV)               2.52% (17.6 mV)
drc            91 M6.W.2, 23 V7.M7.EN.1      none judged
=============  ============================  ==========================

Timing
------

========================  ==============  ==============
Stage                     r8              fp1
========================  ==============  ==============
placed setup at SS        +13.3 ps        +11.3 ps
placed hold at FF         not recorded    -1.9 ps
clock tree setup / hold   -21.6 / -19.0   +21.0 / -5.9
hold buffers at the tree  8,729           6,346
balancing buffers         3,734           2,851
global route setup        -29.6 ps        -159.3 ps
global route hold         -37.1 ps        -54.7 ps
final setup at SS         -17.3 ps        -61.2 ps
final hold at FF          -36.2 ps        -48.6 ps
========================  ==============  ==============

The placed figures are ``flow/checks/margins.tcl`` on ``3_3_repair.odb``, the others the
stages' own reports, the final ones on the extracted parasitics of ``6_final.odb`` (r8's from
its sign-off). The clock tree gained 42 ps of setup, but global route lost it again.
Before the second route, the repair had reached -11.0 ps. The route after the repair
stretched a few lane nets, and the worst path now runs from bank2's read data across to
``u_depth_lanes/write_mask[10]``, with two wires of 136 and 94 ps behind BUFx2 and BUFx10
drivers, and the bank's clock 168 ps later than the register's::

   582.4  582.4   clock network delay (propagated)
   499.9  135.8 1071.7 ^ u_depth_lanes/_07062_/A2 (OAI21x1_ASAP7_75t_L)
   283.4   94.0 1515.7 ^ u_depth_lanes/write_mask[10]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
   -159.3   slack (VIOLATED)

Only three endpoints are below -80 ps at global route. Detailed routing ended clean
(violations by iteration: 18,975, 2,884, 2,239, 66, 12, 1, 1, 0) with 512,413 um of wire, and
the extracted setup came back to -61.2 ps (TNS -1,503 ps), still 44 ps worse than r8. The
floorplan therefore does not yet pay for itself in routed timing. The lane paths between
the channels want a look before the next floorplan change.

Stage times
-----------

=========  =======  =======
Stage      r8       fp1
=========  =======  =======
floorplan  36 s     42 s
pdn        74 s     109 s
place      265 s    432 s
scan       29 s     33 s
repair     168 s    188 s
cts        1589 s   1917 s
grt        1370 s   2411 s
drt        3383 s   4153 s
final      286 s    329 s
=========  =======  =======

fp1 ran at a low priority beside other jobs on a shared machine, and the stages to placement
and the tree on 4 threads against r8's 8. The stages from the clock tree to the final
database ran from 21:54 to 00:21 UTC.
