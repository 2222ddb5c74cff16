Flow checks against bad inputs
==============================

The flow's gates live in flow/checks/ and are sourced by the stages: ``sdc.tcl`` after every
``read_sdc``, ``macros.tcl`` in the floorplan, ``supply.tcl`` after the grid and after repair,
``endpoints.tcl`` after stitching and after repair. ``targets.tcl`` is run by ``make
flow-targets`` on the placed database. Each was fed one bad input, in a copy of the scripts
with the r4 databases, and each stopped the run as shown.

=================================  =======================================================================================
Bad input                          What the run printed
=================================  =======================================================================================
func.sdc names ``quad_in_redy``    ``[ERROR FLW-0010] constraints/func.sdc read with 1 warnings, first: [WARNING STA-0366]
                                   port 'quad_in_redy' not found.``
result output delays removed       ``[ERROR FLW-0011] check_setup is not clean: Warning: There are 26 output ports missing
                                   set_output_delay.``
bank1 at x 80 um over bank0        ``[ERROR MPL-0041] ... Found overlap with other macros``; with ``-allow_overlap`` the gate
                                   printed ``[ERROR FLW-0024] u_depth_banks/u_bank0/u_macro overlaps
                                   u_depth_banks/u_bank1/u_macro``
bank3 moved to x 208 um            ``[ERROR MPL-0034] ... outside of the core``; moved there by odb instead, the gate printed
                                   ``[ERROR FLW-0021] u_depth_banks/u_bank3/u_macro lies outside the core``
range0 moved up by 10 nm           ``[ERROR FLW-0023] u_summary_store/u_summary_range0/u_macro/rdata_out[0] is off the M4
                                   tracks`` (place_macro snaps to the tracks itself, so the move was made by odb)
bank0 VSS pin disconnected         ``[ERROR FLW-0030] u_depth_banks/u_bank0/u_macro/VSS is not on a GROUND net``
no VSS global connection           ``[ERROR PDN-1004] Unable to find ground net: VSS``
bank2 turned to R0                 ``FAIL: u_depth_banks/u_bank2/u_macro is MY``, with the rows and the blockage then
                                   missing their keep-outs, and ``[ERROR FLW-0040] 3 flow targets missed``
=================================  =======================================================================================

The manufacturing grid of ASAP7 is the database unit (1 nm), so no macro can be placed off it;
the gate tests it all the same, and the track test is the one that can fail.

Four-state reset check
----------------------

``make xprop`` (tests/xprop) samples quad_in_ready, res_out_valid, res_out_culled,
tile_out_valid, tile_out_last and tile_in_ready at every falling core_clk edge, and apb_pready
and apb_pslverr at every falling apb_clk edge, from 60 ns after the resets fall. It was run on
the RTL of commit 5d219d3 and on two bad inputs.

===============================================  ===========================================================
Input                                            What the run printed
===============================================  ===========================================================
RTL as committed                                 ``XPROP PASS 2000 core and 200 apb samples``
``+reset_ns=0`` (resets never asserted)          ``XPROP FAIL tile_out_last is x at 60 ns``, ``XPROP FAIL
                                                 apb_pready is x at 61 ns``, ``XPROP FAIL 8200 unknown
                                                 samples``
scratch tile_streamer without out_last's reset   ``XPROP FAIL tile_out_last is x at 60 ns``, ``XPROP FAIL
                                                 2000 unknown samples``
===============================================  ===========================================================

Before tile_out_last was sampled, the scratch copy passed (``XPROP PASS 2000 core and 200 apb
samples``).

Hold buffer aim
---------------

``make hold-classes`` fails on any database where 1,000 or more hold buffers lie outside the
port and SRAM classes by the worst hold path at FF through each chain (``FLW-86``). The
script, in the commit that added the check, was run on release 1.3's final database (commit
18a7fea, build A) as the bad input:

==============================  ================================================================
Input                           What the run printed
==============================  ================================================================
release 1.3, ``6_final``        ``outside the port and SRAM classes: 3732 hold buffers (fails at
                                1000)``, ``[ERROR FLW-0086] 3732 hold buffers outside the port
                                and SRAM classes on 6_final, against the aim of hundreds``
==============================  ================================================================
