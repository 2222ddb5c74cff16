r17: the back-end schedule and the kit's RC as a floor, trial build
===================================================================

Run r17 is one ``make signoff`` of commit 41bdefe from a clean checkout in ``/work/rel13t``,
with an empty build folder and HOME, at the flow's fixed 8 threads. It is the first build
with the two changes that release 1.3 makes against release 1.2, so it shows what they do
to the layout before the release build. Nothing here is a sign-off figure of a release.

What changed
------------

Two faults in the back end held quads past the latency that the interface's Performance
count gives them:

- With LANES = 16 the issue stage held every entry in the cycle in which a tested quad's
  write lands, although only a tested quad's read needs the bank port. A tested quad in
  cycle 0 and a rejected quad arriving in cycle 2 gave that quad a latency of 10, where the
  count gives 9. The issue stage now charges a tested quad's second cycle to the first
  cycle after its read in which nothing starts, or else to its write cycle, which it then
  holds for every entry. Only tested quads wait for a write cycle.
- A tile open held the issue stage until the close ahead of it had reached the write stage,
  two stages after the close (three with LANES = 8), because the banks left the lanes only
  then. A tested quad, a close with discard, an open and a quad two cycles apart gave the
  last quad a latency of 13 with LANES = 8, over the specification's limit of 12. The open
  now passes the issue stage at once and waits in a pending register until the banks are
  free. A close with discard frees them as it fires, and a close with store at the end of
  its drain, as before. Tested quads and the close of the new tile wait while its open is
  pending.

The testbench's schedule cases (``+test=schedule``, also run at the start of
``+test=tiles``) give the inputs that showed the faults, in both builds (``make lanes8``).
On commit 5d219d3 they fail with latencies of 10 to 13. On the mended RTL every quad that
the count calls uncontended has latency 9 (10 with LANES = 8), and no result comes earlier
than the stated costs allow.

The technology set-up took the table fitted to run r8 in place of the kit's RC on M2 to M7
and for the estimated wires, and so ran below the kit's values on some of them. It now takes
the larger of the two, for resistance and capacitance apart:

=============  ===================  ===================  ===================
Layer or wire  fit of r8            kit                  set-up now
               (ohm/um, fF/um)      (ohm/um, fF/um)      (ohm/um, fF/um)
=============  ===================  ===================  ===================
M2             38.7, 0.160          46.2, 0.185          46.2, 0.185
M3             38.7, 0.169          36.3, 0.154          38.7, 0.169
M4             21.8, 0.221          20.3, 0.189          21.8, 0.221
M5             20.8, 0.191          19.3, 0.172          20.8, 0.191
M6             8.9, 0.154           11.9, 0.176          11.9, 0.176
M7             11.9, 0.200          12.5, 0.147          12.5, 0.200
signal wire    55.8, 0.219          32.3, 0.173          55.8, 0.219
clock wire     47.3, 0.185          51.4, 0.145          51.4, 0.185
=============  ===================  ===================  ===================

Results
-------

The stage times are from a machine of 15 cores, with a second build beside it for part of
the run.

=====================  ============================================  =========================
Figure                 r17                                           release 1.2
=====================  ============================================  =========================
placement margin       +111.3 ps setup at SS                         +109.9 ps
clock tree margin      +77.4 ps setup, +7.5 ps hold at FF            +70.1 ps, +7.1 ps
global route margin    +44.2 ps setup, +8.0 ps hold at FF            +56.3 ps, +8.0 ps
detailed route         0 DRC, +32.8 ps setup, +2.7 ps hold           +35.2 ps, +2.6 ps
final (sign-off)       +34.8 ps setup at SS, +5.2 ps hold at FF      +35.3 ps, +5.1 ps
correlation            63 of 500 over 5%, mean 2.25%, signed +1.85%  22, 2.19%, -1.39%
hold buffers           4,109                                         3,865
standard cells         45,850 (49,668 with taps), SLVT 289           45,659, SLVT 276
power                  81.23 mW                                      81.32 mW
stage times            place 5, tree 3, global route 13, detailed    8, 5, 17, 41, 23, 22, 3
                       route 29, ECO 16 and 17, final 2 min
=====================  ============================================  =========================

The global-route margin fell by 12 ps and stays 14 ps over its floor of 30 ps, since the
estimate now puts the kit's higher resistance and capacitance on M2 and M6. The correlation
check misses by more: the estimate, which read 1.39% fast on average in release 1.2, reads
1.85% slow now, and the worst ten endpoints are all slow, nine of them inputs of the
result output's registers (up to +9.25% at u_result_output/out_mask[6]). A floor at the
kit's values can only raise the estimate, so this stays in ``signoff/pending``.

Two checks failed:

- ``make scan-capture`` failed chain 5 with one unknown flop. The issue stage's new register
  owed_next had the same input and reset as tested_history[0], synthesis merged them, and
  the check, which loads each RTL register from its netlist flop by name, left owed_next
  unknown in the RTL copy, so owed_now's expected value was unknown. Commit 18a7fea uses
  tested_history[0] in its place.
- The sign-off command's record check failed on one figure: ``excepted_endpoints: 1818,
  recorded as 1816``. The RTL has new registers under the reset's exceptions, so the
  release build records the figure again.

The mutation check listed a control survivor in the new issue rule (``owed_now stuck at 0 in
'owed_now | fire'``), which lets a rejected quad behind two tested quads start a cycle early.
The build's testbench predates the schedule cases with a backlog and the check of every
result against the earliest start that the stated costs allow (commits c422c37 and
9dd23f9), which catch it. Every other check passed: 28 of the sign-off command's checks,
the hand-off views, scan flush, the four-state reset check, the port reset skew and the
cell count.
