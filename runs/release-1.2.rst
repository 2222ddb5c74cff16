Release 1.2
===========

Release 1.2 is commit 85508cb. Against release 1.1 (``runs/release-1.1.rst``) its flow
assigns the global routes' layers by resistance as well (commit 0615cef), clocks the SRAMs
about 30 ps before the median leaf (commit 85508cb), and files the hold buffers by the worst
hold path through them as well as by their wiring; the RTL, the constraints and every other
stage are as they were. ``runs/r16.rst`` gives the trials behind the changes. It was built
twice from clean checkouts, each with an empty build folder and an empty HOME, at the flow's
fixed 8 threads, side by side on one machine:

- build A in ``/work/rel12``: ``make signoff SIGNOFF_ARGS=--record``, synthesis to the
  verdict in one run of one commit;
- build B in ``/work/repeat/r12/hiz``: ``make final margins correlation hold-classes``, then
  ``make hold-classes`` after the correlation check had failed, and ``make final-picture``.

Build A's sign-off command reads **SIGNOFF PASS**, 28 checks passed, with setup +35.3 ps at SS
and hold +5.1 ps at FF (``runs/release-1.2_signoff.txt``), both estimates, since the worst
paths start or end at a depth bank, whose timing views are typical only. ``make signoff`` ends with an
error, because one own check fails, the correlation, which stands in ``signoff/pending``. All
three stage margins are met, each at least 9.9 ps over its floor in both builds.

A first pair of builds, of commit 0615cef, was stopped in its clock tree stage by a mistaken
command: a stop meant for a trial's tree stage matched every tree stage on the machine. The
pair was started again from empty folders and stopped once more in its global route stage,
when trial r16se1 had shown the early SRAM clocks at global route. Release 1.2 is the third
start, at commit 85508cb. Nothing of the stopped builds was kept.

Repeatability
-------------

The two builds read the same figures at every stage. The synthesized netlist, every database
from the floorplan on (the placed database too, which differed in five cells' mirroring in
release 1.1), the final DEF and Verilog are byte for byte the same. The SPEF files of the
detailed route, both ECO rounds and the final stage differ only in their ``*DATE`` lines. The
two GDS files differ as files, and KLayout's LayoutDiff finds the two layouts the same. The netlist is
release 1.1's, byte for byte.

===================  ======  =================================================================
Stage                Time    A and B
===================  ======  =================================================================
floorplan, grid      2 min   52% utilization of a 223.02 x 111.51 um core
placement, scan,     8 min   +109.9 ps setup at SS (placement estimate, ideal clocks)
repair
clock tree           5 min   1,393 core_clk leaves, means 269.0 to 311.3 ps at SS (median
                             295.2), worst clock-pin slew 52.1 ps (estimate); SRAM clock pins
                             267.5 to 278.5 ps; +70.1 ps setup, +7.1 ps hold; 3,400 hold buffers
global route         17 min  after the first route +26.6 ps setup and -3.1 ps hold; 461 hold
                             buffers added; stage end +56.3 ps setup at SS, +8.0 ps hold at FF
detailed route       41 min  0 DRC; +35.2 ps setup at SS, +2.6 ps hold at FF
ECO round 1          23 min  4 hold buffers and 2 slew moves, 8 new or resized cells, 16 nets
                             and 283 window-edge nets routed again, no DRT-1231; +35.3 ps setup
                             at SS, +5.05 ps hold at FF
ECO round 2          22 min  no change; 200 window-edge nets routed again; +35.3 ps, +5.05 ps
final                3 min   +35.31 ps setup at SS, +5.05 ps hold at FF, 0 DRC
===================  ======  =================================================================

Against release 1.1 the global route stage ends 62 ps better in setup (+56.3 against -6.1 ps)
and 35 ps better in hold (+8.0 against -27.4 ps), the detailed route starts the ECO with
hold at +2.6 ps instead of -21.8 ps, and the first ECO round adds 4 hold buffers instead of
21. The final setup slack is +35.3 ps against +8.7 ps.

Hold buffers by class
---------------------

``make hold-classes`` of build B (build A's run of it is part of ``make signoff``). The
first figure of each cell files the chains by their wiring, the second by the worst hold path
at FF through them (``runs/r16.rst``):

============  ==============  ==============  ==============  ==============
Class         tree            global route    ECO 1, ECO 2,   release 1.1
                                              final           final
============  ==============  ==============  ==============  ==============
input port    1,953 / 2,749   2,152 / 2,950   2,153 / 2,951   2,400 / 3,201
SRAM input    0 / 250         0 / 260         0 / 264         52 / 1,329
shift path    355 / 340       516 / 501       516 / 497       743 / 690
register      1,092 / 61      1,193 / 150     1,196 / 153     2,679 / 654
total         3,400           3,861           3,865           5,874
============  ==============  ==============  ==============  ==============

By path, 650 hold buffers lie outside the port and SRAM classes (497 on shift paths, 153
register to register), against 1,344 in release 1.1. The SRAM input paths hold 264 instead of
1,329, since the SRAMs capture earlier, and the global route stage adds 461 buffers instead of
2,077. The input ports still hold 2,951, about 3.5 a port register: their minimum input delay
of 0 ps from the registers' mean arrival is the integration contract, and a port buffer and
its wire come about 30 ps short of it at FF.

Sign-off and own checks
-----------------------

=============================  ====================================================================
Check                          Build A
=============================  ====================================================================
sign-off command               SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt,
                               levels, faults, record
setup at SS, hold at FF        +35.3 ps (u_depth_lanes/write_data[341], from bank 2's read port),
                               +5.1 ps (write_data[441] into bank 3's macro), estimates
worst data slew                298.1 ps at SS (u_depth_banks/_2825_/A2), against 320 ps
clock-pin slew, port skew      clocks check 16 of 16; 36.4 ps at TT at worst
                               (u_depth_banks/clear_depth[11]); port registers within 15.1 ps of
                               the mean at SS, 12.3 at TT and 10.8 at FF, against 50 ps
power, IR drop                 81.32 mW on the workload; 2.26% on VSS, 2.12% on VDD (estimates:
                               the macros' powers are abstract)
DRC, LVS                       no judged marker (91,965 markers in 17 rules that stock blocks break
                               too); LVS passes
hand-off views                 12 of 12 built and read back; +35.3 ps setup, +5.1 ps hold
scan flush, scan capture       all 8 chains; capture maps 9,509 flops and leaves out the two that
                               ``runs/r15.rst`` names
four-state reset, reset skew   pass; 8 of 8 skewed releases
cells, SLVT                    45,659 standard cells (49,477 with taps), SLVT 0.6% (276)
stage margins                  +109.9 / +70.1 / +56.3 ps against 100 / 60 / 30: met
correlation                    22 of 500 endpoints over 5%, mean error 2.19% (signed -1.39%),
                               worst +6.98% at u_apb_registers/event_passed[3]: FAIL
=============================  ====================================================================

Build B's margins and correlation checks read the same figures. The worst setup path at
sign-off is again a lane's read of bank 2, now into write_data[341], with bank 2 clocked at
251.2 ps and the register at 246.1 ps; the worst hold path runs from a lane register
into bank 3's data input (``runs/release-1.2_paths.txt``). Of the 22 correlation misses, nine
of the ten worst are result register inputs from res_out_ready, read 6.5 to 7.0% slow, the
same class of short port path through hold-buffer chains as in release 1.1; the worst path
of the block reads 55.6 ps on the global-route estimate against 35.3 ps extracted.
``signoff run --release`` was not run, since the correlation check fails.
