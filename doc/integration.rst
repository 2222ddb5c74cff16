hiz_unit integration notes
==========================

The hiz_unit is a hard block with one copy in each shader core, so a GPU
places up to eight copies. Each copy is independent, with its own clocks,
resets, quad and result links, tile link to the memory system, APB window
and scan chains, and the copies have no signals in common. The block is
227.34 x 115.83 um, with its core of 223.02 x 111.51 um inset by 2.16 um on
every side, and its long side runs west to east. What happens at the ports
is specified in the hiz_unit interface. This note covers what the rest of
the chip must provide and what the hand-off views give it. Figures come from
the final database of run r14 (see the README) where not said otherwise.
Release 1.1's views were built from its own database, and where its figures
were read they are given beside r14's.

Pins
----

Every signal pin is a 0.032 x 0.192 um rectangle on the block's edge. Each
interface sits on its edge in bus order, alternating between the edge's two
layers, so that the pins of one layer are 0.192 um apart. Positions are in
um from the block's lower left corner, along the edge (y on the west and
east edges, x on the north and south edges), and give the first and last pin
centre of the group, as placed in the final databases of runs r9, release 1.0
and r14, which hold the same positions.

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 22 22

   * - Pins
     - Edge
     - Layers
     - From
     - To
   * - quad_in_valid, quad_in_ready, quad_in_op, quad_in_x, quad_in_y,
       quad_in_coverage, quad_in_depth (539)
     - west
     - M4, M6
     - 32.028
     - 83.792
   * - res_out_valid, res_out_ready, res_out_culled, res_out_x, res_out_y,
       res_out_mask (27)
     - east
     - M4, M6
     - 56.652
     - 59.148
   * - tile_out_valid, tile_out_ready, tile_out_last, tile_out_data (259)
     - north
     - M5, M7
     - 107.004
     - 131.772
   * - tile_in_valid, tile_in_ready, tile_in_last, tile_in_data (259)
     - north
     - M5, M7
     - 170.460
     - 195.228
   * - scan_in[n] and scan_out[n] for chains 0 to 3
     - south
     - M5, M7
     - 18.396 (chain 0)
     - 104.144 (chain 3)
   * - scan_en
     - south
     - M5
     - 104.268
     -
   * - core_rst_n, core_clk, test_mode
     - south
     - M5, M7
     - 113.580
     - 113.772
   * - scan_in[n] and scan_out[n] for chains 4 to 7
     - south
     - M5, M7
     - 132.684 (chain 4)
     - 210.192 (chain 7)
   * - apb_clk, apb_rst_n, apb_psel, apb_penable, apb_pwrite, apb_pready,
       apb_pslverr, apb_paddr, apb_pwdata, apb_prdata (79)
     - south
     - M5, M7
     - 214.908
     - 222.396

core_clk is on M7 at x = 113.680 and apb_clk on M5 at x = 214.908. Each
chain's scan_in is on M5 and its scan_out on M7, beside it. The supply pins
are the M9 straps described under Power. The abstract gives every pin
exactly.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 35 25 25

   * - Clock
     - Frequency
     - Insertion delay at SS
     - Insertion delay at FF
   * - core_clk
     - 1.0 GHz in func, 100 MHz in shift
     - 261.3 ps (228 to 306)
     - 163.5 ps (136 to 199)
   * - apb_clk
     - 100 MHz in both modes, asynchronous to core_clk
     - 71.1 ps (68 to 74)
     - 42.6 ps (41 to 44)

The insertion delay is the mean clock arrival at the block's registers,
measured from the clock pin on r14's extracted database in func mode. On
release 1.1's database the means are 271.9 ps at SS and 172.3 ps at FF for
core_clk, and 70.9 ps and 42.5 ps for apb_clk, and on release 1.2's 245.8 ps
and 149.5 ps for core_clk and 71.1 ps and 42.5 ps for apb_clk, and on
release 1.3's 250.5 ps and 153.3 ps for core_clk and 70.9 ps and 42.5 ps for
apb_clk, and on release 1.4's 250.1 ps and 153.0 ps for core_clk and 70.8 ps
and 42.5 ps for apb_clk, as their hand-off SDC heads give them. Release 1.2 routes its clock trunks on the
upper layers, which took about 25 ps off core_clk's insertion at SS.
The figures in parentheses are the earliest and latest rising arrival, as
the Liberty models carry them in their clock-tree-path arcs. The port budgets below count
from the mean, so the chip's tree must clock the registers on the other side
of each link at the block's mean arrival, which means reaching the block's
clock pin that much earlier than those registers. For example, a chip
register that talks to the quad input at SS must be clocked 261.3 ps after
core_clk reaches the block's pin. Each hand-off SDC repeats the means of its
mode at SS, TT and FF in its head.

.. list-table::
   :header-rows: 1
   :widths: 15 15 25 45

   * - Reset
     - Domain
     - Minimum length
     - Requirement
   * - core_rst_n
     - core_clk
     - 60 ns
     - active low, may assert asynchronously, with both clocks running
   * - apb_rst_n
     - apb_clk
     - 60 ns
     - active low, may assert asynchronously, with both clocks running

Both resets are released inside the block through two-flop synchronizers,
so the chip may drive them from any source. The minimum length is six
apb_clk periods, which covers the synchronizers and a register access that
is crossing between the clocks. Either reset may be applied alone. An APB
reset leaves the core, FUNC, CLEAR_DEPTH and the counters as they were,
except that a register write in flight may or may not take effect, and does
so before the reset ends. A core reset loses the open tile. quad_in_ready
rises within 8 core cycles after core_rst_n is released. apb_clk may stop
while no APB access is in progress, and core_clk while no quad, result,
packet or register access is in flight. An access made while core_clk is
stopped completes after it runs again.

What the rest of the core must do
---------------------------------

The quad source, the result sink and the tile memory system must be reset
with core_rst_n. On that reset they drop any partial packet and start again
at a packet boundary, because the unit drops its own side of every link. A
memory system that kept a half-received store packet would read the next
reload request as a store beat and never answer.

The memory system must serve the requests of one tile in the order in which
they leave on tile_out. A tile that is stored and later resumed must be
reloaded with the data of that store, so a reload request that follows a
store of the same tile must not overtake it. The reload answer is exactly the
544 beats of the store packet without its header, summaries first, with
tile_in_last on the final beat. The depth words are written back unchanged,
so they must be the words that this unit stored.

The APB master must not depend on the number of wait states, since every
access crosses into the core and back. While the core is in reset, every
access ends with apb_pslverr, except that one that starts within four
apb_clk cycles before the release may instead wait for it and complete
normally.

In functional operation test_mode and scan_en are held at 0.

Port timing
-----------

The budgets are the specification's and are taken outside the block, both
ways, from the mean clock arrival at the block's registers. Every core port
meets a register with no logic in between, with three kinds of exception:
res_out_ready also enables the result buffer's read side, tile_in_valid also
counts finished reloads in the tile streamer, and quad_in_ready,
res_out_valid, tile_out_valid and tile_in_ready each pass a gate that holds
the output low while its own port reset synchronizer is in reset. The sign-off constraints
drive every input with a BUFx2_ASAP7_75t_L cell and load every output with
4 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 12 15 43

   * - Interface
     - Side
     - Clock
     - Budget outside the block
   * - quad input (quad_in_*)
     - west
     - core_clk
     - 450 ps
   * - result output (res_out_*)
     - east
     - core_clk
     - 500 ps
   * - tile store and reload (tile_out_*, tile_in_*)
     - north
     - core_clk
     - 550 ps
   * - registers (apb_*)
     - south
     - apb_clk
     - 4 ns
   * - test (test_mode, scan_en, scan_in, scan_out)
     - south
     - both
     - 4 ns in shift

At the chip the block is timed by its Liberty models, one for each mode and
corner. The func models give setup and hold arcs from core_clk or apb_clk to
every functional input and clock-to-output arcs to every output, with the
block's own clock tree inside. The scan ports are held at 0 in func, so they
have arcs only in the shift models, which in turn have no arcs on the
functional inputs, because the scan flops ignore their data pins while
scan_en is 1. A chip mode therefore takes the model of its own mode. The
models were written with no driving cell on any input, so the chip's timer
adds its own drivers once.

Scan
----

The block has eight scan chains, stitched by location in the flow. Chains 0
to 6 are on core_clk and chain 7 on apb_clk, so no chain crosses between the
clocks. Shift runs at 100 MHz on both clocks from their own pins, with
scan_en and test_mode at 1. In test_mode the reset synchronizers are bypassed
and the tester drives core_rst_n and apb_rst_n directly. No chain ends on
the first stage of a synchronizer. The clock gates take scan_en on their SE
pins, so every register shifts. The flops are SDFHx1, which have only an
inverted output, so a bit may come out of a chain inverted. The chains were
shifted and flushed on the final database of run r14.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chain
     - Ports
     - Clock
     - Flops
   * - 0
     - scan_in[0], scan_out[0]
     - core_clk
     - 1,348
   * - 1 to 5
     - scan_in[n], scan_out[n]
     - core_clk
     - 1,349 each
   * - 6
     - scan_in[6], scan_out[6]
     - core_clk
     - 1,350
   * - 7
     - scan_in[7], scan_out[7]
     - apb_clk
     - 80

Power
-----

The block has one supply pair, VDD and VSS. Its grid runs from M1 and M2
rails through straps on each of M5 to M9, and its supply pins are the M9
straps, which run north to south, 1.6 um wide, with a VDD and a VSS strap in
every 5.4 um. The block keeps M1 to M7 for its own signals and M8 and M9 for
its grid, so no chip wiring crosses it.

The chip feeds the block from above on M9, through bumps or the chip's own
top straps landing on the block's M9 straps. We assume the provisional
pattern below, a 2 x 4 array for each rail, 43.2 um apart in x and 50 um in
y, with VSS 18.4 um east of VDD. Each point lies on an M9 strap of its own
net. The positions are in um from the block's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Net
     - x (um)
     - y (um)
   * - VDD
     - 32.36, 75.56, 118.76, 161.96
     - 27.5, 77.5
   * - VSS
     - 50.76, 93.96, 137.16, 180.36
     - 27.5, 77.5

We feed at points rather than over all of M9, because a chip grid reaches a
block only where its vias land, and a feed over every strap would hide the
drop across the block's own mesh. With eight points a rail, each point
carries about 15 mA. The block's static IR figures are computed with these
16 points as the only sources, and the block holds its drop to 3% per rail
from them (18.9 mV at 0.63 V, 21 mV at 0.7 V). The drop in the chip's grid
down to these points adds on top, so it comes out of the chip's own share.
If the feed lands elsewhere, the IR analysis is run again against the new
pattern. The pattern leaves the east 45 um of the block without a point, so
bank3 has the highest drop of the banks. A chip that can add a point on each
rail near x = 205 um would lower it.

Power and drop are estimates, since the macros' powers are abstract. Each
copy takes 81.1 mW at 1 GHz on the workload (run r14's sign-off,
0.7 V), 65.5 mW of it in the macros (the specification's 32 mW
and the macros' own Liberty power), and draws 116 mA. Eight copies take
about 0.65 W. From the 16 points above r14's database drops 2.26% (15.8 mV)
at its worst, so the block uses three quarters of the 3% limit. Release
1.1's sign-off reads 81.5 mW and the same 2.26% drop, release 1.2's 81.3 mW
and 2.26%, release 1.3's 81.5 mW and 2.29%, and release 1.4's 81.2 mW and
2.28%.


Hand-off views
--------------

``make handoff`` writes the views into ``build/hiz_unit/handoff`` from the
routed block's final database, and reads each one back in the tool that
consumes it (the GDS in KLayout, the abstract into a new OpenROAD database,
the netlist, SPEF, SDC and models in OpenSTA). A view that fails to load
fails the target.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``hiz_unit.gds``
     - the final layout, streamed with the platform's layer map. The eight
       SRAM macros are references to empty cells (fakeram_256x128,
       fakeregfile_64x64), because the kit has no layout for them, and the
       chip's GDS merge must fill them in
   * - ``hiz_unit.lef``
     - the abstract: outline, every signal pin with its layer, the supply
       pins as the M9 straps, and the whole outline obstructed on M1 to M8
   * - ``hiz_unit_func_ss.lib`` and the other five
     - timing models for func and shift at SS, TT and FF, written from the
       extracted database with one corner loaded in each session
   * - ``hiz_unit.v``
     - the final netlist with the scan chains stitched, without taps and
       fillers, for timing and simulation
   * - ``hiz_unit_physical.v``
     - the same netlist with every cell and its supply pins, for LVS
   * - ``hiz_unit_ss.spef``, ``_tt``, ``_ff``
     - the extracted parasitics of the final netlist. The kit has one set of
       extraction rules, so the three files hold the same extraction
   * - ``hiz_unit_func.sdc``, ``hiz_unit_shift.sdc``
     - the constraints of each mode as sign-off reads them, with
       propagated clocks and the port delays counted from a register at the
       mean clock arrival, headed by the insertion delays above

On run r14's final database every read-back passes. OpenSTA on the
hand-off netlist, SPEF and func SDC gives a worst setup slack of +19.6 ps at
SS and a worst hold slack of +5.0 ps at FF, the figures of that run's
sign-off. On release 1.1's every read-back passes too, at +8.7 ps setup at
SS and +5.6 ps hold at FF, on release 1.2's at +35.3 ps setup at SS and
+5.1 ps hold at FF, on release 1.3's at +36.6 ps and +5.0 ps, and on
release 1.4's at +38.8 ps and +4.0 ps. The
release figures are estimates, since their worst paths start or end at a
depth bank, whose timing views are typical only. Not yet tried are a chip placement with the abstract, a flat timing run of the
block inside a chip against its models, and a GDS merge with real macro
layouts.

The views leave out or estimate the following.

- The SRAM macros have a typical view only. Their timing is the same at
  every corner, derated by 10% in the SDC, so every path through a macro is
  an estimate at SS and FF.
- The macros' power is an abstract figure (6 mW for each fakeram_256x128
  and 2 mW for each fakeregfile_64x64 at 1 GHz), not a model.
- The Liberty models cover the paths from and to the ports only, with no
  power or leakage figures. They are written from run r14, which the
  sign-off command passed (see the README).
- The abstract has no antenna figures, since the kit's technology LEF has no
  antenna rules.
