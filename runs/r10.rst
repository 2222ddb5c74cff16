r10: repair on the final global route, the ECO stage in the chain
==================================================================

Run r10 takes the RTL of commit 36b8fc8 (clear-depth copies per bank and a reset synchronizer
for each gated port output, row F2) to GDS for the first time. It reused the placed database
that the branch of that change had made with the same stage scripts and 8 threads, and ran the
clock tree, both routes, the ECO stage and the final stage of commit faa4e78 on it. The release
run later repeated every stage up to detailed routing from a clean checkout and read the same
slacks at each stage (``runs/release-1.0.rst``), since the stages repeat exactly at a fixed
thread count.

Placement and clock tree
------------------------

The placed worst setup slack is +9.9 ps at SS, on a lane's bank-word path into write_data
(r9, on the RTL before 36b8fc8: +47.6 ps). The tree stage built 1,252 core_clk leaves and
inserted 2,709 hold buffers (r9: 5,223), ending at +22.8 ps setup and +4.1 ps hold at FF::

   core_clk leaves: 1252, mean arrival at SS 273.5 to 317.2 ps (median 296.1), worst clock pin slew 54.1 ps
   [INFO RSZ-0032] Inserted 2709 hold buffers.
   worst slack max 22.78 (slow)

Global route
------------

In r9 the stage's second full route, after the hold repair, took setup from +40.9 to
-53.0 ps and nothing repaired after it. The stage now runs electrical and setup repair again
on that route, with an incremental route after it (commit de22e33). The hold repair's cap
went from 2% to 3% of the cells::

   after global route: slow max slack -121.59 tns -6309.25
   before repair: slow max slack -221.93 tns -6477.28
   [INFO RSZ-0032] Inserted 1509 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   after second route: slow max slack -58.74 tns -1091.16
   after second route: fast min slack -21.61 tns -455.89
   [INFO RSZ-0038] Inserted 15 buffers in 11 nets.
   [INFO RSZ-0051] Resized 83 instances: 0 up, 0 up match, 0 down, 83 VT
   after repair: slow max slack 35.94 tns 0.00
   after repair: fast min slack -21.61 tns -473.79

The repair after the second route needed only 83 Vt swaps and 15 slew buffers, and the stage
ends at +35.9 ps, above the specification's 30 ps margin for global route. Hold stays at
-21.6 ps at FF because the hold repair stopped at its cap again, on scan shift paths into the
streamer's skid registers and on bank2's wd_in pins. The route has no overflow (27.8% of the
resources used, M3 the fullest at 40.5%), and the stage took 23 minutes.

Detailed route
--------------

Detailed routing took 62 minutes and ended with no violation, 494,705 um of wire. On the
extracted parasitics setup is +9.7 ps at SS with no failing endpoint (r9: -81.9 ps) and hold
-23.8 ps at FF (TNS -598 ps)::

   drc violations 0
   worst slack max 9.69 (slow)
   worst slack min -23.78 (fast)

ECO stage
---------

The ECO stage now sits between detailed routing and the final stage (commit 87ed188). Its
first form on r10 removed any new buffer on a port net (none was made), held the macro paths
from the general hold repair and then buffered the SRAM inputs in rounds, judging each round
by the estimate of the new nets::

   [INFO FLW-0060] 110 nets on hold paths into macro pins held from repair
   [INFO RSZ-0032] Inserted 298 hold buffers.
   [INFO FLW-0070] 42 hold buffers at macro inputs
   after macro hold: slow max 9.69, tns 0.00, slow min 18.57, tns 0.00, fast min 0.32, tns 0.00
   [INFO FLW-0062] 346 new or resized cells
   [INFO FLW-0063] 658 nets to route again

The incremental detailed route needed no second try, with no DRT-1231 and no DRT-0206 (the
failures of r8's ECO), and ended clean after six iterations (622, 99, 84, 5, 5, 0
violations) in 15 minutes. The whole stage took 28 minutes. Extracted again::

   after route: slow max 9.79, tns 0.00, slow min 18.59, tns 0.00, fast min -20.80, tns -54.52

Four bank2 wd_in pins fail hold at FF (-20.8, -16.0, -9.0 and -8.7 ps) that the estimate had
put at +1 ps or more. The new nets have no parasitics before they are routed, so the rounds
judged them wrongly. The worst of them, wd_in[46], has one new buffer, and its launching lane
register is clocked at 159.4 ps at FF while bank2's clock pin is reached at 220.0 ps, 46 ps of
it on one tree wire (clkbuf_2_3_0 to clkbuf_5_29_0, 140 ps of slew at FF). The stage was then
changed to size each pin's chain from its extracted slack, to 20 ps at 12 ps a buffer (commit
de76a1c), which the release run carries.

An earlier attempt at this stage on r10 was lost: flow/eco.tcl was edited in the worktree
while the stage was running it, and OpenROAD, which reads the script as it goes, stopped at
its end (STA-0341) after the detailed route had ended clean (606, 108, 85, 5, 1, 0
violations).

Own checks and sign-off
-----------------------

``make signoff`` then ran the rest of the chain on the closure worktree's build: hand-off views
(all pass), scan flush and capture (both pass on all 8 chains; capture maps 9,419 flops to the
RTL), the four-state reset check (pass), cell count (48,318 standard cells, 52,136 with taps)
and SLVT share (0.7%). The stage margins fail at placement (+9.9 ps) and after the tree
(+22.8 ps) and meet the floor at global route (+35.9 ps). The correlation check fails on 9 of
500 endpoints (mean error 1.44%, worst +12.58% at tile_in_ready, see the flow set-up
document).

The sign-off command took 33 minutes::

   SIGNOFF OPEN hiz_unit (not signed off): 25 passed; open: slack, electrical, record;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults

=============  ==================================================  ===========================
Check          r10                                                 r9
=============  ==================================================  ===========================
slack          setup passes at every corner; hold -20.8 ps at FF   setup -81.9 ps at SS; hold
               (4 bank2 wd_in pins, TNS -54.5 ps), TT and SS pass  -48.0 ps at FF, -23.9 ps TT
electrical     1 pin over the 320 ps slew limit at SS              87 pins (worst 643 ps)
               (u_tile_streamer/_2486_/B2, 332 ps)
record         figures moved from r8's reference row               the same
power          81.16 mW                                            80.96 mW
=============  ==================================================  ===========================

lock did not apply because the worktree's parent folder holds no lock.

A further try of the ECO stage
------------------------------

Because a repeater from the ECO's electrical repair sat on the worst wd_in[46] path, one more
form of the stage held every net on the hold paths into macro pins under 20 ps from all the
repairs, not only from the hold repair, so that those paths would keep their extracted delays
until the pins' chains were sized. It ran on r10's routed database in a worktree of its own
(``flow/eco.tcl`` of de76a1c with that change), and read worse once routed::

   [INFO FLW-0060] 102 nets on hold paths into macro pins held from repair
   [INFO FLW-0070] 55 hold buffers at 19 macro inputs
   after macro hold: slow max 9.69, tns 0.00, slow min 18.57, tns 0.00, fast min 5.02, tns 0.00
   after route: slow max 9.79, tns 0.00, slow min 18.59, tns 0.00, fast min -18.23, tns -41.67

The electrical repair still inserted its 6 buffers in 8 nets, so the repeater was not what
moved those pins. The change was not kept. Why the routed hold at these four pins comes out
15 to 30 ps below what their chains were sized for is not known yet.

What r10 decided
----------------

- The repair after the second global route closes routed setup (r9: -81.9 ps, r10: +9.8 ps
  extracted) and all but one slew pin, at the cost of 83 Vt swaps and 15 buffers.
- The ECO stage's incremental detailed route works in the chain (no DRT-1231 or DRT-0206).
- Hold at the SRAM inputs is the last timing class. Its cause is the late macro clock pin on
  bank2 (a 46 ps tree wire at FF), and sizing chains at the pins from estimates does not settle
  it.
