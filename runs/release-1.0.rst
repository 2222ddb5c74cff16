Release 1.0
===========

Release 1.0 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of the repository, on
8 threads, with its build folder empty at the start. The clone was taken at commit 87ed188 and
ran synthesis to detailed routing there. It was then brought forward to commit de76a1c, whose
only flow change is the ECO stage (``flow/eco.tcl``, the rest are documents and the Murphi
model), and ``make signoff`` was started again in the same clone, so that the stages up to
detailed routing were kept by their keys and the ECO stage and everything after it ran at
de76a1c. A first ECO run at e14ed82 was stopped once run r10 had shown its SRAM hold sizing to
be wrong (``runs/r10.rst``). The release commit is de76a1c. **The block is not signed off.**

Every stage up to detailed routing read the same slacks as run r10, which ran the same
scripts on the same RTL, as the stages repeat exactly at a fixed thread count.

=====================  ======  =================================================================
Stage                  Time    Result
=====================  ======  =================================================================
floorplan, grid        2 min   52% utilization of a 223.02 x 111.51 um core
placement, scan,       12 min  +9.9 ps setup at SS (placement estimate, ideal clocks)
repair
clock tree             6 min   1,252 core_clk leaves, 2,709 hold buffers, +22.8 ps setup,
                               +4.1 ps hold at FF
global route           23 min  +35.9 ps setup after the repair on the second route, hold
                               -21.6 ps at FF (hold repair at its 3% cap), no overflow
detailed route         60 min  no violation, setup +9.7 ps and hold -23.8 ps extracted
ECO                    22 min  61 hold buffers at 21 SRAM inputs, 365 cells changed, 677 nets
                               routed again, no violation; setup +9.8 ps, hold -10.8 ps at FF
final                  3 min   fill, extraction, GDS
=====================  ======  =================================================================

Own checks
----------

=================  ======  ==============================================================
Check              Result  Figure
=================  ======  ==============================================================
hand-off views     pass    all 12 views built and read back
scan flush         pass    all 8 chains (1,348 to 1,350 flops, and 80 on apb_clk)
scan capture       pass    9,509 flops mapped to the RTL; every counter wraps in the
                           capture cycle and every chain unloads as the RTL predicts
stage margins      fail    +9.9 ps placed (floor 100), +22.8 ps after the tree (60),
                           +35.9 ps at global route (30, met)
correlation        fail    9 of 500 endpoints over 5%, mean error 1.44%, worst +12.58% at
                           tile_in_ready (see the flow set-up document)
cell count         pass    48,337 standard cells (52,155 with taps)
SLVT share         pass    0.7% (334 cells)
four-state reset   pass    2,000 core and 200 APB samples
=================  ======  ==============================================================

The 48,337 cells are 26,545 logic cells, 9,535 flops, 1,418 clock cells, 6,731 hold
buffers, 3,826 buffers of placement and repair and 282 ties
(``flow/checks/final_targets.tcl``).

Sign-off
--------

The sign-off command took 30 minutes (``runs/release-1.0_signoff.txt``, worst paths in
``runs/release-1.0_paths.txt``)::

   SIGNOFF FAIL hiz_unit (not signed off): 26 passed; failed: record; open: slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults

record failed only because the run, with ``--record``, wrote its own figures to
``runs/signoff.csv`` as the new reference, which left nothing under the pending row for
record. That row is removed. The lock check passed.

=============  ==========================================================================
Check          Release 1.0
=============  ==========================================================================
slack          setup +9.8 ps at SS, +144.0 ps at TT; hold -10.8 ps at FF on 4 of 21,001
               endpoints (bank2 wd_in[46], [77], [68], [91], TNS -34.4 ps), +10.4 ps at
               TT, +18.6 ps at SS
electrical     1 pin over the 320 ps slew limit at SS: u_tile_streamer/_2486_/B2 at
               332 ps, on bank_data[465], which runs from lane 14's select to the
               streamer's reload mux
clocks         pass: port-register skew 31.2 ps, clock-pin slew 34.9 ps
ir             pass: 2.26% (15.8 mV)
drc, lvs       pass
power          81.16 mW, 65.47 mW of it the macros
=============  ==========================================================================

What stays open
---------------

- Hold at the four bank2 data inputs. bank2's clock pin hangs on a tree branch that is 46 ps
  late at FF on one wire, so the lane registers launch 61 ps before it. The ECO sizes a chain
  of buffers at each pin from the slack it reads before routing, and the four pins came out
  6 to 11 ps short once routed. A second ECO round on this database (run r11,
  ``runs/r11.rst``) closes them; it is in the flow after this release.
- The slew pin on bank_data[465]: the ECO's electrical repair finds it and changes nothing.
  A step that moves such a pin onto a buffer at its driver clears it (run r12,
  ``runs/r12.rst``), and with it the sign-off command reads SIGNOFF PASS on that copy of the
  release database.
- Stage margins after placement and after the tree, and the correlation's 9 endpoints.
