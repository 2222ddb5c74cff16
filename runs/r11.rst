r11: a second ECO round on the release database
================================================

Run r11 starts from the release's first ECO database (``5_3_eco.odb`` and its extraction,
copied into a build folder of its own) and runs the ECO stage a second time, as commit fc0ef48
puts it into the flow (``flow/eco2.tcl``, ``5_4_eco.odb``), then the final stage and the
sign-off command. It is not a clean build, so it does not stand in for a release run, and
the hand-off views and own checks were not run on it.

The first round had left four bank2 wd_in pins at -10.8 to -6.4 ps of hold at FF. The second
round reads them from extraction, so it sizes their chains from routed delays::

   before repair: slow max 9.80, tns 0.00, slow min 18.59, tns 0.00, fast min -10.80, tns -34.44
   [INFO FLW-0060] 24 nets on hold paths into macro pins held from repair
   [INFO FLW-0070] 12 hold buffers at 4 macro inputs
   [INFO FLW-0062] 13 new or resized cells
   [INFO FLW-0063] 18 nets to route again
   drc violations 0
   after route: slow max 9.81, tns 0.00, slow min 18.59, tns 0.00, fast min 5.08, tns 0.00

The round took 21 minutes, most of it the router's pin access for the whole block.

Sign-off
--------

The sign-off command ran on r11's final database, GDS and netlist in the worktree of commit
fc0ef48, for 33 minutes::

   SIGNOFF FAIL hiz_unit (not signed off): 25 passed; failed: slack; open: electrical, record;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its slack check passed every item at every corner and mode (setup +9.8 ps at SS, hold
+5.1 ps at FF, +10.4 ps at TT, +18.6 ps at SS), and failed only on the pending row that the
release had left with nothing under it. electrical stayed open on the release's one slew pin
(u_tile_streamer/_2486_/B2, 332 ps at SS). record compared r11 with the r8 reference row that
the worktree still held, and lock did not apply there. Cell area is 7,309.9 um2 (48,350
cells), power 81.16 mW, IR drop 2.26%.
