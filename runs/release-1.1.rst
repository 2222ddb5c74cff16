Release 1.1
===========

Release 1.1 is commit aa3ecae. It was built twice from clean checkouts, each with an empty
build folder and an empty HOME, at the flow's fixed 8 threads, side by side on one machine:

- build A in ``/work/rel11``: ``make signoff SIGNOFF_ARGS=--record``, synthesis to the
  verdict in one run of one commit;
- build B in ``/work/repeat/second/hiz``: ``make final margins correlation hold-classes``,
  then ``make correlation hold-classes`` after the margins check had failed.

Build A's sign-off command reads **SIGNOFF PASS**, 28 checks passed, with setup +8.7 ps at SS
and hold +5.6 ps at FF (``runs/release-1.1_signoff.txt``). ``make signoff`` ends with an error,
because two own checks fail: the stage margin after global route and the correlation. Both
stand in ``signoff/pending``.

A first pair of builds, of commit 762b48c, was stopped in detailed routing after its global
route stage ended at +14.3 ps setup and -44.6 ps hold (``runs/r15.rst``). Nothing of it was
kept.

Repeatability
-------------

The two builds read the same figures at every stage. The synthesized netlist, every database
from the tree on, the final DEF and Verilog, and the detailed route's SPEF are byte for byte
the same. The final SPEF differs only in its ``*DATE`` line and the GDS only in the date
stamps of its records: KLayout's LayoutDiff finds the two layouts the same. The placed
database (``3_3_repair.odb``) differs in the orientation of five cells of u_block_test (three
INVx1 and two flops, MX against R180 and MY against R0), which the mirroring pass after
placement set differently in the two builds. The tree stage's own mirroring pass set them the
same, and every figure of the placement stage agreed.

===================  ======  =================================================================
Stage                Time    A and B
===================  ======  =================================================================
floorplan, grid      3 min   52% utilization of a 223.02 x 111.51 um core
placement, scan,     11 min  +109.9 ps setup at SS (placement estimate, ideal clocks)
repair
clock tree           5 min   1,393 core_clk leaves, means 269.0 to 311.3 ps at SS (median
                             294.9), worst clock-pin slew 52.1 ps (estimate); +75.2 ps setup,
                             +6.1 ps hold
global route         24 min  -6.1 ps setup at SS on one endpoint (write_data[348], next
                             +31.7 ps), -27.4 ps hold at FF on one SRAM input (next +8.0 ps)
detailed route       42 min  0 DRC; -10.6 ps setup, -21.8 ps hold, each on one endpoint
ECO round 1          27 min  13 hold buffers, 8 buffers at 2 SRAM inputs, 27 new or resized
                             cells, 51 nets and 228 window-edge nets routed again, no DRT-1231;
                             +8.67 ps setup at SS, +5.63 ps hold at FF
ECO round 2          25 min  no change; 157 window-edge nets routed again; +8.67 ps, +5.57 ps
final                3 min   +8.67 ps setup at SS, +5.57 ps hold at FF, 0 DRC
===================  ======  =================================================================

The first ECO round closed hold on its own: the second found nothing to repair. It still
routed 157 nets again whose wires the first round's route had cut at a window edge on a pin.
No detailed route of either build stopped on DRT-1231. The first round's legalization moved
the 27 cells that it added or resized and no other (``reports/5_3_eco_moved.txt``); one of
them, the wire buffer u_summary_store/wire12603, went 17.5 um east.

Hold buffers by class
---------------------

``make hold-classes``, the same in A and B (buffers, with the endpoints in parentheses):

==========  =============  =============  =============  =============  =============
Class       tree           global route   ECO 1          ECO 2          r14 final
==========  =============  =============  =============  =============  =============
input port  1,726 (834)    2,398 (841)    2,400 (841)    2,400 (841)    2,992 (843)
SRAM input  30 (30)        44 (44)        52 (46)        52 (46)        198 (158)
shift path  363 (357)      743 (503)      743 (503)      743 (503)      603 (435)
register    1,657 (1,664)  2,668 (2,232)  2,679 (2,241)  2,679 (2,241)  2,601 (2,001)
total       3,776          5,853          5,874          5,874          6,394
==========  =============  =============  =============  =============  =============

The RVT hold buffer cut the input-port chains by a fifth and the SRAM chains by three
quarters against r14. The register and shift classes stayed at 3,422 buffers, against the
hundreds that the release aimed at: the global route stage adds 1,400 of them after its
second route, which moves the clock wires, and the leaf means still spread by 42 ps at SS.

Sign-off and own checks
-----------------------

=============================  ====================================================================
Check                          Build A
=============================  ====================================================================
sign-off command               SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt,
                               levels, faults, record
setup at SS, hold at FF        +8.7 ps (u_depth_lanes/write_data[348], from bank 2's read port),
                               +5.6 ps (an input of u_summary_mask0's macro)
worst data slew                299.5 ps at SS (u_summary_store/_3686_/A), against 320 ps
clock-pin slew                 clocks check passes; our own read of the routed database at TT gives
                               36.3 ps at worst on the register clock pins (r14: 58.3 ps), over
                               leaves of at most 20.7 um
power, IR drop                 81.51 mW on the workload; 2.26% on VSS, 2.12% on VDD
hand-off views                 12 of 12 built and read back; +8.7 ps setup, +5.6 ps hold
scan flush, scan capture       all 8 chains; capture maps 9,509 flops and leaves out the two that
                               ``runs/r15.rst`` names
four-state reset, reset skew   pass; 8 of 8 skewed releases
cells, SLVT                    47,714 standard cells (51,532 with taps), SLVT 0.7% (328)
stage margins                  +109.9 / +75.2 / -6.1 ps against 100 / 60 / 30: FAIL after global
                               route, on one endpoint
correlation                    19 of 500 endpoints over 5%, mean error 1.63% (signed -0.92%),
                               worst +6.59% at u_result_output/out_mask[9]: FAIL
=============================  ====================================================================

The worst setup path at sign-off is the one that missed the global route margin, a lane's
read of bank 2 into write_data[348]; ``runs/release-1.1_paths.txt`` gives it and the worst hold
path. The ten worst correlation endpoints are all result register inputs from res_out_ready,
read 6.0 to 6.6% slow by the estimate, the same class of short port path as in r14.
``signoff run --release`` was not run, since two own checks fail.
