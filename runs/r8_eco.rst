r8_eco: timing and electrical repair on r8's routed database
=============================================================

Run r8 left its routed block 17.3 ps short of setup at SS, 36.2 ps short of hold at FF and
29.8 ps at SS, with 9 pins over the 320 ps slew limit. We added an ECO stage between detailed
routing and the final stage (``flow/eco.tcl``, ``make eco``). It reads r8's detailed-routed
database, puts the detailed route's SPEF into the slow and the fast corner, repairs slew,
capacitance, setup and hold there, legalizes only the new and resized cells, routes the changed
nets again and extracts once more. The final stage now starts from its database,
``5_3_eco.odb``.

Before the repair we looked at where the hold misses come from, since a class of misses that
shares one cause belongs to the stage that made it.

Hold at SS: clear_depth to s1_clear
-----------------------------------

The worst SS hold path is one flop and one inverter long, from the APB-written clear depth to
its copy in the west input stage. The sign-off command's SS hold report of r8's record run
gives both clock paths (fanout, load in fF, slew, delay and arrival in ns)::

   20  10.72  0.0162  0.0263  0.4135 ^ clkbuf_leaf_41_core_clk_regs/Y (BUFx24_ASAP7_75t_L)
              0.0166  0.0011  0.4146 ^ u_apb_registers/clear_depth_reg[21]$_SDFFE_PN0P_/CLK
    3   1.83  0.0363  0.0615  0.4761 ^ u_apb_registers/clear_depth_reg[21]$_SDFFE_PN0P_/QN
    2   6.55  0.0633  0.0357  0.5117 v u_apb_registers/_1766_/Y (INVx1_ASAP7_75t_L)
   ...
    1   3.61  0.0592  0.0668  0.3371 ^ u_quad_input/u_west_gate/u_icg_region13/GCLK (ICGx1_ASAP7_75t_R)
    4   9.00  0.0212  0.0411  0.3782 ^ clkbuf_0_u_quad_input/west_clk_region13/Y (BUFx12_ASAP7_75t_L)
   ...                        0.4833   five clock_balance BUFx2
   12  14.48  0.0239  0.0274  0.5106 ^ clkbuf_2_3__f_u_quad_input/west_clk_region13/Y (BUFx12_ASAP7_75t_L)
              0.0603  0.0184  0.5290 ^ u_quad_input/s1_clear[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0298   slack (VIOLATED)

The register tree clocks clear_depth at 414.6 ps, and the gated region-13 branch of the west
input stage clocks s1_clear 114.4 ps later (83.9 ps later at FF), while the data path takes
100 ps. That branch runs through the RTL's RVT clock gate (67 ps at SS), the five BUFx2 that
the leaf balancing put in front of it, and an 18 ps wire from its leaf buffer to the s1_clear
flops, which see a 60 ps clock slew. The leaf balancing aimed every leaf at the latest one on
placement parasitics, so on routed wires this branch came out late against the register
tree. The class is small. Of the 42 SS misses, 20 are s1_clear bits (30 at FF), and the rest
are scan-in pins and single bits of the quad queue and the depth range. Each s1_clear path has
about 500 ps of setup slack, so the ECO pads them with hold buffers. Other short paths from the
register tree into that branch have the same skew, so the clock-tree stage should still
balance the gated branches against the register tree on routed parasitics.

Hold at FF: the summary register files
--------------------------------------

The worst FF hold path ends at the read address of u_summary_range0::

   13   7.42  0.0092  0.0143  0.2337 ^ clkbuf_4_10__f_u_quad_input/s2_clk_region6/Y (BUFx12_ASAP7_75t_L)
              0.0099  0.0013  0.2350 ^ u_quad_input/s2_x[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   ...
   24 118.27  0.0136  0.0187  0.2703 ^ clkbuf_leaf_3_core_clk_regs/Y (BUFx24_ASAP7_75t_L)
              0.1920  0.0839  0.3542 ^ u_summary_store/u_summary_range0/u_macro/rclk (fakeregfile_64x64)
                      0.0500  0.4122   library hold time
                             -0.0362   slack (VIOLATED)

The macro's clock pin is clocked 119 ps after the launching flop, and 84 ps of that is the
wire from the leaf buffer to the pin, where the clock arrives with a 192 ps slew. The
clock-tree stage takes the macro clock pins off the clock net while the tree is built and
hangs each one on the nearest register leaf afterwards. Leaf 3 got all four clock pins of
u_summary_range0 and u_summary_mask0, 16 to 33 um from its driver, at 25 fF each, so the tree
builder and the leaf balancing never saw 100 fF of its 118 fF. The macros' single typical view
also keeps the 50 ps hold time at every corner, while the launching paths get faster at FF,
which is why this class shows at FF only. Of the 344 FF misses that the flow counts on r8's
routed database, 125 are macro inputs:

================  ============================  =========
Macro             Clock leaf                    Endpoints
================  ============================  =========
u_summary_range0  clknet_leaf_3_core_clk_regs   71
u_summary_mask0   clknet_leaf_3_core_clk_regs   40
u_bank0           clknet_leaf_15_core_clk_regs  10
u_summary_mask1   clknet_leaf_4_core_clk_regs   3
u_bank1           clknet_leaf_14_core_clk_regs  1
================  ============================  =========

This class goes back to the clock-tree stage, which should drive each macro's clock pins from
a buffer of their own next to the macro and balance that branch with the register leaves. The
ECO leaves it alone. During the hold repair it holds every net on the worst hold path into a
macro pin (1,315 nets), because a first try that held only the nets at the macro pins let the
repair pad the same paths further up.

The other 219 FF misses are spread over many leaves. Of these, 137 are scan-in pins, and most
are within 10 ps. The hold repair after global route stopped at its buffer cap (RSZ-0060 after
1,372 buffers), and these are what it left, so the ECO repairs them.

The ECO
-------

Each try ran ``make eco`` with the build's earlier stages marked as made (``make -f Makefile
-f flow/eco.mk eco -o $PWD/build/hiz_unit/5_2_route.odb``), on r8's database copied into the
worktree, 4 threads and 8 for detailed routing. The repair itself takes about five minutes::

   before repair: slow max -17.32, tns -68.80, slow min -29.80, tns -436.56, fast min -36.24, tns -2512.75
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO FLW-0060] 1315 nets on hold paths into macro pins held from repair
   [INFO RSZ-0046] Found 834 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   after repair: slow max 11.87, tns 0.00, slow min 6.43, tns 0.00, fast min -36.24, tns -1137.87
   [INFO FLW-0062] 867 new or resized cells
   [INFO FLW-0063] 1670 nets to route again

The figures after the repair are estimates, since the resizer times its new nets without
parasitics (EST-0027). The hold repair ran in three passes, and its closing message counts
only the last one (447 buffers). The 867 new or resized cells are the three slew buffers, the
Vt swap and the hold buffers of all passes.

=====  ========================================================  ===================================
Try    Change                                                    Outcome
=====  ========================================================  ===================================
1      macro nets held at the pins only                          the repair padded the macro paths
                                                                 further up (FF hold +5.0 ps
                                                                 estimated); DRT-1231 on two pins,
                                                                 and the retry could not find the
                                                                 instance (escaped name)
2      every net of the macro paths held; nets of cells within   DRT-1231 on the same two pins,
       0.2 um of a changed cell routed again too (7,616 nets)    retried; DRT-0206 after four
                                                                 iterations (14,249, 1,071, 632
                                                                 violations) on twelve quad_in_depth
                                                                 nets whose port had a hold buffer
3      port nets held from every repair (odb's do-not-touch      DRT-1231 on the same two pins,
       flag); only changed nets routed again (1,670 nets)        retried; DRT-0206 after four
                                                                 iterations (2,019, 188, 158, 9
                                                                 violations) on tile_in_data[187]
                                                                 and quad_in_depth[356]
=====  ========================================================  ===================================

In every try the router stopped in its first iteration with DRT-1231 on
``u_summary_store/valid0\[12\]$_SDFFE_PP0P_/SE`` (net7343) and
``u_quad_queue/gen_entry\[1\].data\[331\]$_DFF_P_/D`` (s4_depth[299]). Neither net was changed,
and in try 2 neither was among the nets of cells next to a changed cell. The stage removes
their wires and routes again, which costs another 18 minutes of pin access.

Try 3 stopped like try 2, with fewer nets::

   Error: tile_in_data[187] 1 pin not visited #guides = 27
   Error: quad_in_depth[356] 1 pin not visited #guides = 20
   INSTTERM: (INST/CELL/TERM/NET) hold17779 BUFx2_ASAP7_75t_L A tile_in_data[187]
   [ERROR DRT-0206] checkConnectivity error.

The router leaves a hold buffer's input unconnected on a net that also has a port. Setting
odb's do-not-touch flag on the port nets kept most hold buffers off them but not all, so the
flag is not what the hold repair reads. Holding them with ``set_dont_touch``, which did keep
the repair off the 1,315 macro-path nets, is the next step.

Results
-------

No try wrote ``5_3_eco.odb``, so the final stage was not run from it and the sign-off command's
slack and electrical checks were not run on an ECO database. The build still holds r8's
``6_final`` files. What the tries show:

=====================================  =====================  ==================================
Figure                                 r8 (extracted)         try 3 after repair (estimate)
=====================================  =====================  ==================================
setup at SS                            -17.32 ps (8 ends)     +11.87 ps
hold at SS                             -29.80 ps (42 ends)    +6.43 ps
hold at FF                             -36.24 ps (344 ends)   -36.24 ps (macro inputs only)
hold TNS at FF                         -2,512.75 ps           -1,137.87 ps
slew over 320 ps at SS                 9 pins                 3 slew repairs
new or resized cells                                          867
nets routed again                                             1,670
detailed route                                                DRT-0206 on 2 nets
=====================================  =====================  ==================================

The r8 column is the flow's own extraction of r8's routed     database, which gives the same worst
slacks as the sign-off command. The estimate column comes     before routing and leaves the new
nets without parasitics. Hold at TT, which sign-off also checks, is not seen by the flow.

Still open
----------

- The ECO stage does not finish. The port nets must be held with ``set_dont_touch`` (or their
  hold buffers removed) before the stage can write its database.
- Each detailed route of the ECO takes about 18 minutes of pin access, twice because of the
  DRT-1231 retry, and 25 to 30 minutes of routing on this loaded machine.
- The hold misses at the summary register files and banks 0 and 1 stay until the clock-tree
  stage gives the macro clock pins a branch of their own.
