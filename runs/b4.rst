b0 to b4: back-end paths closed at their cause in the RTL
=========================================================

Runs b0 to b4 are ``make place NUM_CORES=4`` from synthesis to the repaired placement
(``3_3_repair.odb``) on r8's floorplan, each on a step of the back-end RTL. They were judged by
``flow/checks/margins.tcl`` with ``MARGIN_STAGE=placement`` and by the worst path of each class
below, all at SS with the placement estimate and ideal clocks. None went on to the clock tree
or routing.

Cause
-----

In run r8 the lanes' old word was selected in two levels. One register (``lane_bypass``) chose
between the pending write word and the bank word for all 512 bits, and a read-valid bit in each
bank chose between the macro's word and the clear depth. The bypass bit reached its selects
through a tree of 40 buffers::

   u_depth_lanes/gen_lanes16.lane_bypass$_DFF_P_/QN   fan 2     67.0
   u_depth_lanes/place7123/Y (BUFx3)                  fan 9    128.4
   u_depth_lanes/_05398_/Y (INVx11)                   fan 11   162.4
   u_depth_lanes/place6899/Y (BUFx6f)                 fan 42   324.4
   u_depth_lanes/_06702_/Y (NAND2x1)                           441.2
   ...
   u_depth_lanes/write_data[363]$_DFF_P_/D                     881.1   slack 60.4

The same tree holds ``u_depth_lanes/place6909``, whose input was 359 ps at r8's sign-off, the
worst of the 9 pins over the 320 ps slew limit. Its root is the bypass register, with 1,141
leaf pins in r8's final database.

Three port paths had less than 100 ps for reasons of their own. res_out_ready entered the
result buffer's push condition and so all 75 write enables. tile_in_valid went from the north
pins to the RELOADED event register by the APB pins in one cycle. The streamer's drain address
had an adder and a phase select in front of the banks' 256-bit valid lookup.

Fix
---

Each lane keeps its own bypass register, each pair of lanes its own hit register, all marked
keep, and each lane selects its old word in one AO222 level in a module of its own
(``word_select``). The streamer reads through the same select, so the four ``bank_read``
modules are gone. The valid lookup takes the lane read address rather than the port address,
the drain address is the register itself, every result is written into the output buffer, and
the streamer registers the reload event.

Several steps did not stand. A copy of the reset synchronizer's second stage for the port
gates (b0, b1) was merged with ``second_stage`` by Yosys in b0, since keep was on the copy
alone, and in b1 the placer kept the copies beside the synchronizer in the south, so the port
paths got longer (``core_rst_n`` to tile_out_valid +62.4 ps). The copies were taken out. With
the select flat in the lanes (b1), ABC put the bank word five gates before the compare (bank 2
to write_data +80.1 ps). One hit copy for each bank (b2) reached its 128 selects 333 ps after
the edge (+88.6 ps), and one for each lane (b3) loaded the valid lookup so that it closed at
+76.1 ps.

Results
-------

Worst placed slack of each class in ps, at SS ("copy" marks b1, where the port gates had
their own reset copies):

========================================  =======  =======  =======  =======  =======
Class                                     r8       b1       b2       b3       b4
========================================  =======  =======  =======  =======  =======
lane_bypass to write_data                 60.4     120.5    177.4    170.7    172.1
lane_bypass to write_mask                 83.3     137.3    186.2    196.8    199.7
read hit register to write_data           96.9     123.9    88.6     152.9    167.7
bank macro to write_data                  101.2    80.1     136.9    131.6    139.8
clear_depth to write_data                 123.3    96.2     120.7    85.1     123.1
any register to the read hit register     103.2    117.5    140.5    76.1     160.5
res_out_ready to the buffer               60.7     no path  no path  no path  no path
res_out_ready to write_pointer            79.9     no path  no path  no path  no path
res_out_ready to any register             60.7     83.6     96.6     103.9    110.0
tile_in_valid to the reload event         69.4     127.3    253.6    262.2    264.1
tile_in_valid to any register             69.4     114.9    103.6    98.3     118.0
second_stage to tile_in_ready             100.4    copy     62.8     64.6     104.7
second_stage to tile_out_valid            111.8    copy     99.4     75.8     114.5
========================================  =======  =======  =======  =======  =======

In b4 every class of the back end is over 100 ps. The reset paths to the output ports did not
change in the RTL, and their spread from 62.8 ps (b2) to 104.7 ps (b4) comes from where the
placer puts the shared reset tree, so they stay to be watched. The placed design has 40,638
cells without taps, 1,549 fewer than r8's 42,187, and the worst setup slack is -2.2 ps on the
front end.

What is not checked
-------------------

No run went past placement, so the slew of the copies' nets at sign-off, the clock-tree and
global-route margins and the clock-domain crossings are not measured. The sign-off command's
lock, design, bench, coverage and mutant checks pass on b4's RTL (bench latency 9 cycles,
throughput 100%, one surviving mutant in the APB handshake as before). The worst setup slack of every run is on the front end
(``u_quad_input`` to ``u_depth_range``, ``u_block_test``), which these runs did not change.
