r2: test pins and SLVT in repair
================================

Two fixes from r1 went into this run.

* The flow times ``scan_en`` and ``test_mode`` against ``apb_clk`` only, and bounds them by
  the shift cycle less its 4 ns port budget (``set_max_delay 6000`` from the two pins, declared
  only when the flow sets ``free_test_pins``). Timed against both clocks they had also put a
  core_clk launch on the APB outputs, which the crossings' bound turned into a required time
  of -3,000 ps.
* ``repair_timing`` may now use SLVT, and the stage stops if SLVT passes 32% of the cells.

The RTL had changed meanwhile, so the netlist is not r1's.

=================  =========  ========
                   r1         r2
=================  =========  ========
WNS (ps)           -99.2      -4.3
TNS (ps)           -27,692.8  -43.0
SLVT cells         0          201 (0.4%)
cells placed       45,729     46,050
=================  =========  ========

``repair_timing`` ended at +0.003 ps, and legalization gave back 4 ps on the same range-tree
endpoints::

    u_depth_range/s3_pixel_high[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  941.61  945.91   -4.30 (VIOLATED)
    [INFO RSZ-0051] Resized 263 instances: 39 up, 0 up match, 0 down, 224 VT
