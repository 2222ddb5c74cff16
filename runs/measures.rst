Flow measurements on run r5
===========================

The flow's own targets that the sign-off command does not measure are checked by three scripts
in ``flow/checks/``. Each is run from the repository root on a build folder, prints one
``target met:`` or ``FAIL:`` line per target, and ends with an error when a target is missed
or can't be measured::

    BUILD_DIR=<build folder> openroad -no_init -exit flow/checks/margins.tcl
    BUILD_DIR=<build folder> openroad -no_init -exit flow/checks/correlation.tcl
    BUILD_DIR=<build folder> openroad -no_init -exit flow/checks/final_targets.tcl

We ran them on the databases of run r5 (``runs/r5.rst``), on 4 threads, one script at a time.

How they measure
----------------

``margins.tcl`` times three databases at SS for setup and at FF for hold, each in a session
of its own, since a session reads one database. The floor is 10%, 6% and 3% of the core_clk
period, which is read from the clock in ``constraints/func.sdc``. The placed database
(``3_3_repair.odb``) has ideal clocks and the placement estimate with the set-up's wire RC. The
clock tree database (``4_cts.odb``) has propagated clocks and the same estimate, with the clock
wires on the layer that ``flow/cts.tcl`` names. The global route database (``5_1_grt.odb``)
keeps the router's guides: 64,074 of its 64,086 nets have them, ``estimate_parasitics
-global_routing`` reads them back without a new ``global_route``, and the slacks it gives
(-109.27 ps setup, -242.02 ps hold) are the stage report's own. A database without guides
fails the check rather than being routed again.

``correlation.tcl`` reads ``6_final.odb`` and ``6_final.spef`` and takes the 500 worst setup
endpoints at SS from the extracted timing, with the worst path to each. That set is fixed
before anything else changes. Each path's data delay runs from the launch clock pin (or the
input port) to the endpoint, so that the clock-to-output arc is counted. The script then
replaces the extracted parasitics with ``estimate_parasitics -placement`` and sums the same
arcs of the same path, each with the OCV derate that the extracted path applied to it. On
the five worst endpoints these sums agree with OpenSTA's own path through the same pins to
0.01 ps. The error is (estimated - extracted) / extracted, and every endpoint must be within 5%.

``final_targets.tcl`` reads only ``6_final.odb``. Standard cells are placed instances of every
core class except spacers (fillers and decaps) and well taps. The SRAM macros are the
block-class masters. The count must lie between 40,000 and 60,000, and SLVT cells
(``*_ASAP7_75t_SL``) may be at most 32% of the standard cells. Utilization is reported, with
taps counted as cells and fillers left out.

==================  =========  ===========================================================
Script              Wall time  Most of it
==================  =========  ===========================================================
margins.tcl         4 min 16   three sessions, each reading the Liberty files and a database
correlation.tcl     2 min 38   reading the final database and the SPEF (about 2 min)
final_targets.tcl   7 s        reading the database
==================  =========  ===========================================================

Results on run r5
-----------------

Every target but the SLVT share fails on r5.

===============================  ===================  =================================  =======
Target                           Limit                r5                                 Verdict
===============================  ===================  =================================  =======
Setup after placement (SS)       at least 100 ps      -4.3 ps, hold -0.8 ps at FF        FAIL
Setup after clock tree (SS)      at least 60 ps       -5.0 ps, hold -73.1 ps at FF       FAIL
Setup after global route (SS)    at least 30 ps       -109.3 ps, hold -242.0 ps at FF    FAIL
Estimate against extraction      every endpoint 5%    166 of 500 over, worst -13.92%     FAIL
Standard cells                   40,000 to 60,000     62,706 (66,627 with taps)          FAIL
SLVT share                       at most 32%          1.5% (933 cells)                   met
Utilization                      none                 61.1% with macros, 47.1% without   shown
===============================  ===================  =================================  =======

The cell count agrees with the final report's cell usage, and the 61.1% with its 61%. Without
the macros, the cells are taken over the 18,314.7 um2 that the macros leave in the 24,869.0 um2
core. r5 carries 20,991 repair buffers and 1,476 clock buffers and inverters, which put it over
the band.

The correlation run printed::

    worst setup slack at SS: extracted -27.3 ps, placement estimate -57.9 ps
       -13.92%    791.4 ps   919.4 ps   36.6 ps  u_depth_lanes/write_data[216]$_DFF_P_/D
       -13.49%    662.7 ps   766.0 ps   43.5 ps  u_tile_streamer/out_data[112]$_DFF_P_/D
    FAIL: estimate against extraction: 166 of 500 endpoints over 5%, mean error 4.33%
    (signed -3.57%), worst -13.92% at u_depth_lanes/write_data[216]$_DFF_P_/D

The placement estimate is optimistic on wires. Over the 500 paths, the wire arcs add up to
52.2 ns extracted against 32.1 ns estimated, while the cell arcs come out 2% slower in the estimate
(341.4 ns against 333.9 ns). The gap sits on high-fanout and long nets. For example,
``u_depth_lanes/net12319`` has 68 pins in a 31.4 um box and is routed over 84.9 um of M2 to
M4 with 245 vias, and its wire delay to ``_08105_/A`` is 69.3 ps extracted against 29.8 ps
estimated. ``u_depth_lanes/net27988`` has 4 pins 87.5 um apart and is routed over 161.8 um, up
to M7 (50.6 ps against 23.5 ps). The estimate takes a Steiner tree at 32 ohm/um, the kit's
value, with no vias and no detour, but these nets run on M2 and M3 at 36 to 46 ohm/um and
take 17 ohm at every via. A larger signal wire resistance in ``setup.tcl`` and buffering of
fanouts above about 30 are the candidates to narrow the gap. Neither was tried here.

The hold slack after the clock tree (-73.1 ps) differs from the stage's own report (-75.7 ps).
We have not traced why. A likely cause is the register that the port budgets are referred to,
which ``flow/cts.tcl`` chooses after its estimate and this script before it.

Bad inputs
----------

Each script was run once on a bad input, made in a scratch folder outside the repository.
Scratch copies of a script differ from it only in the line named.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Input
     - What the run printed
   * - margins.tcl on r5
     - the three ``FAIL:`` lines above, then ``[ERROR FLW-0060] 3 of 3 stage margins missed or
       not measured``
   * - margins.tcl, placed database cut to 4 kB, the other two missing
     - ``FAIL: margin after placement not measured, the session on 3_3_repair.odb gave no
       verdict ([ERROR ORD-0054] odb file ... is invalid ...)``, ``FAIL: margin after clock tree
       not measured, 4_cts.odb can't be read``, and the same for global route
   * - margins.tcl copy, placement only, floor -1% of the period
     - ``target met: setup slack after placement -4.3 ps at SS, floor -10 ps ...``, ``all stage
       margins met``, exit 0
   * - correlation.tcl copy, signal wire RC doubled (0.0646, 0.458)
     - ``FAIL: estimate against extraction: 500 of 500 endpoints over 5%, mean error 31.92%
       (signed +31.92%), worst +57.42% at u_apb_registers/func_write$_SDFF_PN0_/D``
   * - correlation.tcl copy, SPEF read again in place of the estimate
     - ``target met: estimate against extraction: 0 of 500 endpoints over 5%, mean error
       0.00% ...``, exit 0
   * - final_targets.tcl, every second LVT standard cell swapped to its SLVT twin
     - ``FAIL: SLVT share 50.5% (31674 of 62706 standard cells), limit 32%`` next to the
       count's ``FAIL``, then ``[ERROR FLW-0080] 2 final targets missed``

Not measured
------------

The scripts have run only on the r5 databases. Hold is
reported at each stage but judged by none of them. The correlation uses the placement
estimate only. The global route estimate on r5 reads -109.3 ps against -27.3 ps extracted, so
it errs the other way, but its path by path error was not measured. Paths from input ports
start at the port, so the port's drive and external delay are outside the compared delay. Of
the 256 drivers that the SPEF leaves unannotated, 246 are the tree's dummy clock loads and
the rest are unused ports and macro outputs, none on a compared path.
