r12: the second ECO round with the slew step
============================================

Run r12 repeats run r11 with one more step in the ECO stage (commit 8f2cd12). After the
electrical repair, each load pin still over the slew limit is moved onto a BUFx6f placed at
its driver. On the release database the electrical repair had reported the one such pin, on
bank_data[465] from lane 14's select into the streamer (332 ps at SS against 320 ps), as
repaired without changing it. Like r11, r12 starts from a copy of the release's first ECO
database, so it is not a clean build. The hand-off views and the own checks were not run on
it.

The second round, on 8 threads for routing in a worktree of its own, took 25 minutes::

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO FLW-0072] 1 load pins over the slew limit moved onto a buffer at their driver
   [INFO FLW-0070] 12 hold buffers at 4 macro inputs
   [INFO FLW-0062] 14 new or resized cells
   [INFO FLW-0063] 20 nets to route again
   after route: slow max 9.83, tns 0.00, slow min 18.59, tns 0.00, fast min 5.08, tns 0.00

Sign-off
--------

The worktree held the release's reference figures in ``runs/signoff.csv`` and a pending list
without the release's slack and electrical rows, which describe the release database and not
this one. Neither file was committed in that form.

The sign-off command took 28 minutes (``runs/r12_signoff.txt``)::

   SIGNOFF PASS hiz_unit: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup is +9.8 ps at SS and hold +5.1 ps at FF and +10.4 ps at TT, every slew within the limit,
cell area 7,310.0 um2 (48,351 cells), power 81.16 mW, IR drop 2.26%, port-register skew
31.2 ps, and record passes against the release's figures. lock did not apply, because the
worktree's parent folder holds no lock. This verdict is for a database that was built in
two parts, the release run to its first ECO round and this run from there, so it does not
sign off the block. The next step is ``make signoff`` from a clean checkout of a commit that
holds both ECO changes.
