r13: make final from a clean checkout of e998319, stopped in the ECO stage
==========================================================================

Run r13 is ``make final`` from a clean clone of commit e998319 (both ECO rounds and the slew
step), on 8 threads with an empty build folder and an empty HOME. It was meant to repeat
release 1.0 up to detailed routing and to be the first run of the two ECO rounds from a clean
checkout. It ran beside run r14 on the same machine and stopped in the first ECO round, so
``make signoff`` never ran on it.

Stages
------

Placement and the tree read the release run's figures (+9.9 ps after placement; +22.8 ps setup
and +4.1 ps hold at FF after the tree). Global route did not: its first route read -194.9 ps
setup where the release read -121.6 ps, and the stage ended at +15.7 ps setup and -50.5 ps
hold (release: +35.9 and -21.6 ps). Detailed routing ended clean at +14.5 ps setup and -42.8 ps
hold at FF (release: +9.7 and -23.8 ps). Runs r10 and release 1.0 had given the same figures at
every stage; r13 differed from them in its checkout path (which only Yosys's source attributes
carry) and in running beside another route. Which of the two moved the global route was not
examined::

   after global route: slow max slack -194.95 tns -5354.66
   after second route: slow max slack -39.53 tns -1261.37
   after repair: slow max slack 15.73 tns 0.00
   after repair: fast min slack -50.52 tns -3679.37

ECO stage
---------

The first ECO round moved 7 load pins onto buffers (the slew step), put 95 hold buffers on 28
SRAM inputs and reached +15.7 ps setup and +0.9 ps hold at FF on its estimate. Its incremental
detailed route then stopped three times with DRT-1231, each time on another pin that no change
had touched, and the stage gives up after three tries::

   [ERROR DRT-1231] Pin u_quad_queue/gen_entry\[2\].data\[220\]$_DFF_P_/SE does not have access point
   [INFO FLW-0065] routing net6195 again for u_quad_queue/gen_entry\[2\].data\[220\]$_DFF_P_/SE
   [ERROR DRT-1231] Pin u_quad_queue/gen_entry\[4\].data\[127\]$_DFF_P_/SE does not have access point
   [INFO FLW-0065] routing net6226 again for u_quad_queue/gen_entry\[4\].data\[127\]$_DFF_P_/SE
   [ERROR DRT-1231] Pin u_depth_lanes/lane_depth\[299\]$_DFF_P_/SI does not have access point
   [ERROR FLW-0064] detailed route failed: DRT-1231

Each retry cleared the pin before it, so the stage's limit of three tries, not the method,
ended the run. This is an open weakness of the ECO stage: a clean checkout can stop here on
a netlist whose pins the router cannot reach in three tries. Run r14, of the next commit, passed
the same step on its first try.
