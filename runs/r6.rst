r6: bank read copies, and the clock tree that needed 27,000 hold buffers
========================================================================

The RTL of this run gives each depth bank its own copy of the read's valid bit (module
``bank_read``), so that no single register drives all 512 selects into the lanes. The run went
from synthesis to the clock tree in the flow, and stopped in the global-route stage.

==========================  =====================  =====================  ===============
Stage                       Setup WNS (SS)         Hold WNS (FF)          Cells
==========================  =====================  =====================  ===============
placed (r4, one valid bit)  -0.3 ps                0.2 ps                 42,397
placed (r6)                 +13.3 ps, TNS 0        -                      46,378 with taps
clock tree and repair       +20.7 ps               -48.1 ps, TNS -2.2 ns  70,848 with taps
global route                -121.4 ps              -117.2 ps              -
==========================  =====================  =====================  ===============

The bank read copies closed the placed margin from -0.3 to +13.3 ps (the target is 100 ps). The
netlist differs from the committed RTL only in Yosys's ``src`` attributes, since ``bank_read``
moved to a file of its own after this synthesis (checked by ``diff`` with the attributes taken
out).

Clock tree
----------

The tree builder makes one tree under each clock gate. The registers behind one gate cover most
of the core, because each bit sits next to the lane and bank that use it, so each of those trees
ends in long unbuffered leaf nets. Tracing the latest register of queue entry 2 shows it::

   clkbuf_leaf_19_u_quad_queue/gen_entry[2].entry_clk   BUFx24  (169.1, 80.9)  fan  9  504.9 ps
   clkbuf_1_1__f_u_quad_queue/gen_entry[2].entry_clk    BUFx12  (112.5, 78.2)  fan 17  347.0 ps
   clkbuf_0_u_quad_queue/gen_entry[2].entry_clk         BUFx12  ( 98.5, 58.7)  fan  3  301.1 ps
   u_quad_queue/gen_entry[2].u_entry_gate/u_icg         ICGx1   ( 98.9, 56.8)          266.8 ps

One BUFx12 drives 17 leaf buffers over some 60 um, and its far leaf arrives 158 ps after it.
Four settings of the tree builder were tried on the placed database of run r4, tree only, no
repair:

=====================================================  ==========  ==============  ==========
Leaf clustering, buffer distance                       Skew (SS)   Hold WNS (FF)   Clock cells
=====================================================  ==========  ==============  ==========
10 sinks within 30 um, 40 um                           215 ps      -131 ps         1,402
same, with -balance_levels                             215 ps      -131 ps         1,402
20 sinks within 50 um, 80 um                           217 ps      -104 ps         818
5 sinks within 15 um, 40 um                            250 ps      -168 ps         2,515
=====================================================  ==========  ==============  ==========

None changes the spread, which comes from the shape of the gated groups. The flow took the
third setting, since it needs half the buffers. Its repair then found 9,897 hold misses and
inserted 27,234 buffers, which took 70,848 cells (with taps) to 61% of the core, and still left
-48.1 ps. After global route the hold repair stopped at its 2% cap (``[ERROR RSZ-0060] Max
buffer count reached``), which ended the stage. Nothing was routed.

Fix
---

In run r7 each gate gets a copy for every 1,000 um2 that its registers cover, so that each copy
roots a local tree, and the leaves that arrive early after the tree are delayed with BUFx2
chains. In a trial on this placed database (tree only), the copies cut the median spread under
one gate to 2 ps, against 79 ps with the third setting above. The hold repair after global route now reports the cap instead of
stopping the stage.
