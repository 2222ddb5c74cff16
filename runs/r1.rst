r1: first placement of the RTL
==============================

The first RTL synthesized to 42,987 cells (12,249 um2 with macros, 9,550 flops against the
plan's 7,000), so the outline grew from the plan's 210 x 105 um to 223.02 x 111.51 um to keep
cells and macros at 52% of the core. After scan replacement, placement, stitching and repair
the placed database held 45,729 cells (taps and macros aside).

Two supply faults were caught by the flow's own gates on the way. On the stand-in top, the tie
cells that ``repair_tie_fanout`` placed at the macro pins had no rail under them at the grid
stage (``PSM-0069 Check connectivity failed on VDD``), so the ties moved to the placement stage.
On this run the supply gate stopped the repair stage::

    [ERROR FLW-0030] u_summary_store/u_summary_range0/u_macro_9/VDD is not on a POWER net

because cells added after the grid (ties, port buffers, repair buffers) were never joined to
the supplies. Every stage that adds cells now ends with ``global_connect``.

Placed timing at SS, with ideal clocks:

====================================  ==========  ===================================
Group                                 WNS (ps)    Worst endpoint
====================================  ==========  ===================================
path delay (flow only)                -99.2       u_quad_input/s1_clear[7]/SE
core_clk                              -92.2       u_depth_range/s3_pixel_high[14]/D
apb_clk                               +5,651      u_apb_registers/apb_prdata_reg[24]/D
====================================  ==========  ===================================

The path-delay group is the flow's own view of ``scan_en``: free in the flow, it was timed
against the crossings' bound of one core period into all 9,554 SE pins. In sign-off the pin is
held by case analysis in both modes, so the bound was an artefact (fixed in r2).

The core_clk path is the RTL's stage 2 of the range tree, 29 cells from
``u_quad_input/s2_depth[6]`` to ``u_depth_range/s3_pixel_high[14]``: the normalization
compare against 1.0 and +Inf (OR4, OR3, OR3, about 210 ps with a 20 fF wire across the input
region), the 20-bit ceiling increment (XOR and carry, about 250 ps), then two levels of 20-bit
compare and select (about 400 ps), 1,034 ps in all against 942 ps. ``repair_timing`` took it
only to -75 ps with LVT. We passed the cause on: the ceiling is monotonic, so the range can be
reduced on the 30-bit normalized words and rounded once per pixel or quad, which takes the 16
incrementers out of stage 2.
