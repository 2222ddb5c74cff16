r3: rounding moved in the RTL, first early run on the placed database
=====================================================================

The RTL now reduces the normalized words and makes the ceiling's increment once, as r1
suggested. Synthesis gave 41,604 cells (12,101 um2), the floorplan 52.0% utilization, and the
placed database 42,420 cells with one SLVT cell. The range tree left the worst paths:

=================  ========  ========
                   r2        r3
=================  ========  ========
WNS (ps)           -4.3      -2.0
TNS (ps)           -43.0     -7.4
worst endpoint     range     lanes
=================  ========  ========

The worst endpoint is now ``u_depth_lanes/write_data[118]``. The flow's target check
(``make flow-targets``) first missed two targets of its own making: bank0 sits at x 69.98 um,
snapped down to the site, against a region edge of 70 (the check now allows one site), and the
SE walk stopped at 20 buffers, while ``repair_design`` had built the scan_en net as a chain of
up to 25 BUFx12f (the walk now allows 100). A first version also took 15 minutes, nearly all in
reading every special-wire box of the grid; it now checks the supplies' block pins and runs
in under a minute.

The early sign-off run on the stitched database failed::

    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns
    fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: no [[timing.port]] gives output_ns

The specification gives the scan ports a budget in shift only. In func, sign-off now holds
``scan_in`` at 0 by case analysis, and the stitching puts an AND with ``scan_en`` ahead of each
``scan_out`` buffer, so that in functional mode scan_out reads 0, exactly as the RTL drives it,
and needs no budget. The flow alone still times both, at one cycle, for hold repair.
