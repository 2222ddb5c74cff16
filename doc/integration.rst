hiz_unit integration notes
==========================

The hiz_unit is a hard block with one copy in each shader core, so a GPU
places up to eight copies. Each copy is independent, with its own clocks,
resets, quad and result links, tile link to the memory system, APB window
and scan chains, and the copies have no signals in common. The outline is about
210 x 105 um, long side west to east, and is provisional until the trial
synthesis. What happens at the ports is specified in the hiz_unit interface.
This note covers what the rest of the chip must provide.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Pin
     - Side
     - Requirement
   * - core_clk
     - south, middle
     - 1.0 GHz in functional mode, 100 MHz in scan shift
   * - apb_clk
     - south
     - 100 MHz, asynchronous to core_clk, also 100 MHz in scan shift
   * - core_rst_n
     - south
     - active low, may assert asynchronously, at least 60 ns with both
       clocks running
   * - apb_rst_n
     - south
     - active low, may assert asynchronously, at least 60 ns with both
       clocks running

Both resets are released inside the block through two-flop synchronizers,
so the chip may drive them from any source. Either reset may be applied
alone. An APB reset leaves the core, FUNC, CLEAR_DEPTH and the counters as
they were, except that a register write in flight may or may not take
effect. A core reset loses the open tile. quad_in_ready rises within 8
core cycles after core_rst_n is released.

The clock insertion delay inside the block (about 200 ps at SS, estimate) is
part of the Liberty view, and the port budgets below are taken at the block's
pins.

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
access ends with apb_pslverr.

In functional operation test_mode and scan_en are held at 0.

Port timing
-----------

The budgets are the specification's and are taken outside the block, both
ways. Every port is driven and loaded as by a BUFx2_ASAP7_75t_L cell with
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

The 539 quad input pins are centred on the west edge on M4 and M6, next to
the input register. The result pins are on the east edge and the tile link
pins along the north edge over the middle 120 um. APB, clocks, resets and
scan are on the south edge, with core_clk at the middle.

Scan
----

The block has eight scan chains, stitched by location in the flow. Chains 0
to 6 are on core_clk and chain 7 on apb_clk, so no chain crosses between the
clocks. Shift runs at 100 MHz on both clocks from their own pins, with
scan_en and test_mode at 1. In test_mode the reset synchronizers are bypassed
and the tester drives core_rst_n and apb_rst_n directly. No chain ends on
the first stage of a synchronizer. The clock gates take scan_en on their SE
pins, so every register shifts.

The chain lengths will be reported by the scan stitching step. With about
9,000 flops (estimate, see the hiz_unit specification, Expected sizes), the
core chains hold about 1,300 flops each.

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

Each copy takes 83 mW at 1 GHz on the workload (run r8's sign-off, 0.7 V),
32 mW of it the specification's macro powers and 33 mW the macros' own
Liberty power, which is 118.5 mA. Eight copies take about 0.66 W.

Hand-off views
--------------

The hand-off views are build outputs of the Makefile, written from the
routed block. None of them has been built yet.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - View
     - Contents
   * - GDS
     - the final layout, build/hiz_unit/6_final.gds
   * - LEF
     - the abstract: outline, pins and obstructions
   * - Liberty
     - the block's timing model at SS and FF, with its port timing and
       clock insertion delay
   * - netlist
     - the final Verilog netlist with the scan chains stitched
   * - SPEF
     - the extracted parasitics of the final netlist
   * - SDC
     - the constraints of each mode, func and shift
