r4: scan ports gated, flow from an empty build
==============================================

This run has r3's RTL and the scan port fix, and ran ``make ci-flow`` from an empty build
folder: synthesis, the five stages, the flow's target check and the early sign-off run. The
same command in ``build/hiz_unit`` gave the same database and figures.

==========================  =============================================
Synthesis                   41,604 cells, 12,101 um2 with macros
Floorplan                   52.0% of the 223.02 x 111.51 um core
Placed database             42,397 cells (taps and macros aside), 2 SLVT
Cell area                   6,508 um2, 53.0% of the core with macros
WNS / TNS at SS             -0.3 ps / -0.3 ps (placement estimate)
Hold at FF                  +0.2 ps, ideal clocks (global-route estimate)
Chains                      7 x 1,348 to 1,350 core_clk flops, 80 apb_clk
Early sign-off              PARTIAL, lock, placement, exceptions,
                            constrained and sdc pass
==========================  =============================================

Stage times on 8 threads, with other runs on the machine: synthesis 1 min 53 s, floorplan 26 s,
grid 90 s, placement 236 s, scan 36 s, repair 193 s, and the target check and early run about
2 min together, 13 min 41 s in all.

.. image:: r4_placed.png

The picture shows the units in colour (input register red, range tree orange, block test
yellow, summary store green-yellow, queue green, lanes cyan, bank selects blue, streamer
purple, result magenta, registers grey) around the white macros. The range tree fills the
input region, the queue spreads from the summary region into the north strip and both
channels, and the result register sits in channel B beside the lanes. The output region east
of bank3 holds only the registers, so it could give about 8 um to the input side, but neither
timing nor routing asks for that yet.

A global route of this database, run for analysis only, found no overflow (22.5% of the M2 to
M7 resources, M3 busiest at 36%, 506 mm of wire). With its parasitics the worst slack falls to
-70.5 ps on a path that the placement estimate put at +2.4 ps::

    Startpoint: u_depth_banks/read_valid$_DFFE_PP_
    Endpoint: u_depth_lanes/write_data[333]$_DFF_P_
        8   33.7  127.2   86.9  195.7 ^ u_depth_banks/_2251_/Y (INVx4_ASAP7_75t_L)
       12   41.8   82.0   50.0  342.9 v u_depth_banks/place7200/Y (BUFx5_ASAP7_75t_L)
        5    8.9   51.3  140.0  482.9 v u_depth_banks/place7199/Y (BUFx2_ASAP7_75t_L)
        4   10.6   99.9   76.2  559.1 v u_depth_banks/_2504_/Y (AO21x1_ASAP7_75t_L)
                            1011.5   data arrival time            -70.5   slack (VIOLATED)

One flop, ``read_valid``, chooses between the bank word and the latched clear depth for all
512 bits in both channels. Its buffer tree spans about 60 um and takes 480 ps before the lanes'
compare and write-word mux (8 cells, 450 ps). The fix belongs in the RTL and is still open: a copy of the valid bit
registered beside each bank (marked so that synthesis keeps the copies), so that each drives
128 local bits.

Not checked: hold with a clock tree, routed parasitics, and the correlation of the placement
estimate with extraction. The requirements' margin after placement (10% of the period) is not
met: the placed slack is -0.3 ps.
