r18: resistance-aware incremental routes in the global route stage, trials
===========================================================================

Runs r18a and r18b are the global route stage alone, each in a build folder of its own that
held only release 1.3's tree database (commit 18a7fea, build A, ``4_cts.odb``) and the kit's
set-up, at the flow's fixed 8 threads, side by side on a machine of 15 cores. They test the
change that release 1.4 makes to ``flow/grt.tcl``. Nothing here is a sign-off figure.

What changed
------------

An incremental global route takes ``-resistance_aware`` afresh at ``-start_incremental`` and
at ``-end_incremental``. The stage gave it to its two full routes only, so the incremental
route after the electrical repair and its detailed placement laid the nets that it rerouted,
two clock tree nets among them, on the lower layers, and the setup and hold repairs then
trusted that estimate. In release 1.3 that route read -169.4 ps setup and -156.8 ps hold at
FF on 1,048 endpoints, and the hold repair inserted about 3,800 buffers.

- r18a: both incremental routes of the stage carry ``-resistance_aware`` and the full routes'
  100 congestion iterations (commit 05fc07f, which release 1.4 keeps).
- r18b: as r18a, with a full resistance-aware route in place of the first incremental route.
  It was stopped during its setup repair after the second route, once r18a had been chosen.

Results
-------

The figures are the stage's own reports at SS (setup) and FF (hold) on the global route
estimate, and ``flow/hold_classes.tcl`` of commit affeb86 on r18a's database.

===================================  ====================  ====================  ====================
Step                                 release 1.3           r18a                  r18b
===================================  ====================  ====================  ====================
first full route                     -3.3 / -0.1 ps        -3.3 / -0.1 ps        -3.3 / -0.1 ps
before the timing repair             -169.4 / -156.8 ps    +25.5 / -0.3 ps       -3.1 / -4.5 ps
hold endpoints found                 1,048                 134                   224
hold buffers, first hold repair      about 3,750           133                   223
after the second full route          -105.3 / -0.6 ps      -128.0 / -1.8 ps      not reached
hold buffers, second hold repair     98                    201                   not reached
end of the stage                     +39.3 / +8.0 ps       +42.0 / +7.9 ps       not reached
SLVT cells at the end                1,270 (2.4%)          190 (0.4%)            not reached
stage time                           39 minutes            18 minutes            stopped
===================================  ====================  ====================  ====================

Hold buffers in r18a's global route database: 3,675, of which by the worst hold path at FF
through each chain 2,646 at input ports, 421 at SRAM inputs, 429 on shift paths and 179
between registers, 608 outside the port and SRAM classes (release 1.3: 7,188 in the same
database; its table by path was not written, since the script then stopped on an escaped
cell name). Most of the 3,675 come from the tree stage, whose database the three runs share.

r18a was kept: it mends the cause in every incremental route, reads better setup before the
repair than r18b, and inserts fewer hold buffers. The setup miss after the second full route
(-128.0 ps) is of the same kind and size as release 1.3's (-105.3 ps), and the stage's last
repair met its 40 ps aim in both.
