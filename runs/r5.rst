r5: first pass from placement to GDS
====================================

This run took an earlier placed database (worst setup slack -4.3 ps at SS, RTL of commit
7929298 before the r4 flow fixes) through the clock tree, routing and GDS stages of
``flow/backend.mk``, on 8 threads, to prove the scripts. It routes clean, but timing fails
after every stage, and the cause is the clock tree.

=====================  ============  ======================  ======================
Stage                  Wall time     Setup WNS / TNS (SS)    Hold WNS / TNS (FF)
=====================  ============  ======================  ======================
placed input           -             -4.3 / -43 ps           -0.8 ps
clock tree             42 min        -5.0 / -50 ps           -75.7 ps / -23.7 ns
global route           3 min         -133.7 / -40.5 ns       -189.8 ps / -112 ns
detailed route         53 min        -27.3 / -861 ps         -195.7 ps / -111.6 ns
final, extracted       4.4 min       -27.3 / -861 ps         -195.7 ps / -111.6 ns
=====================  ============  ======================  ======================

Global route had no overflow (26% of the resources). Detailed routing went from 19,328
markers after its first pass to 0, with 0 antenna violations, and the GDS merged. The final
database has 66,635 cells before fill at 61% utilization.

The timing repair in ``flow/grt.tcl`` never finished. At full scope it would have taken over
an hour, and a bounded hold repair was still at -274 ps after 20 minutes, so it was stopped
three times and the routed database was built from a global route without repair. The
Makefile's gate (no detailed route below -30 ps at global route) would have refused this
route; detailed routing was started by hand only to prove ``flow/drt.tcl`` and
``flow/final.tcl``. ``flow/final.tcl`` first stopped with DPL-0050 (no SLVT fillers) and now
takes the fillers of every Vt.

The cause is the clock tree. The queue's registers spread over the whole die, so each gated
clock net spans most of the core, and its last branch drives about 14 leaf buffers over some
450 um of wire. core_clk latency spreads by about 200 ps at SS after the tree, skew reaches
297 ps for hold and 343 ps for setup after routing, the worst leaf arrives at 738 ps, and
one leaf buffer input slews 542 ps against the 320 ps limit. Smaller clusters and a buffer
every 40 um did not help. The next run must shorten the gated nets (the queue kept together
in placement, or one clock gate per region) or buffer the leaf nets, before more routing.

Not measured: the estimate-to-extraction correlation (setup read -109 ps at global route and
-27 ps extracted, which already shows the global-route estimate is far too pessimistic here),
and no sign-off check was run on this database.

.. image:: r5_routed.png
