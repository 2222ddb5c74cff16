hiz_unit flow
=============

The hiz_unit is built flat. OpenROAD-flow-scripts synthesizes the RTL on its
asap7 platform, and every later stage is one of our own OpenROAD scripts in
``flow/``, which reads the database of the stage before and writes its own
under ``build/hiz_unit``. The Makefile runs a stage again only when the
content of its inputs changes.

Every stage runs at eight threads (four in the ECO's repairs) and repeats
exactly from the same input: two runs of the global route stage from r14's
tree database agreed at every command, down to the placement of each cell
and the route guides. Synthesis is given the sources by their paths in the
checkout, because Yosys writes those paths into src attributes and into the
names of some nets, and a checkout at another path gave a netlist with
other names. Two syntheses from two paths now give the same netlist.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Stage
     - Writes
     - Work
   * - synthesis
     - ``1_synth.v``
     - ORFS synthesis, hierarchical, LVT, with the tightened don't-use list
   * - floorplan, pdn
     - ``2_1_floorplan.odb``, ``2_2_pdn.odb``
     - scan flops, outline, macros, pins, taps, power grid
   * - place, scan, repair
     - ``3_1`` to ``3_3``
     - global placement, chains stitched by location, repair at SS up to
       110 ps (the 100 ps stage margin and 10 ps of room), legal rows
   * - cts
     - ``4_cts.odb``
     - clock gate copies, clock tree, SRAM clocks about 30 ps before the
       median leaf, leaf balancing, setup repair up to 70 ps (the 60 ps
       stage margin and 10 ps of room) and hold repair
   * - grt, drt
     - ``5_1_grt.odb``, ``5_2_route.odb``
     - global route with resistance-aware layer assignment and repair, a
       second global route with setup repair up to 40 ps (the 30 ps stage
       margin and 10 ps of room), detailed route
   * - eco, eco2
     - ``5_3_eco.odb``, ``5_4_eco.odb``
     - setup, hold and electrical repair on extracted parasitics, incremental
       routing, extraction again. The second round starts from the first
       round's database and repairs whatever the first left, which should be
       nothing
   * - final
     - ``6_final.*``
     - fill, extraction, reports, GDS
   * - handoff
     - ``handoff/``
     - the views for chip integration (see the hiz_unit integration notes)

Technology set-up
-----------------

Every stage starts by sourcing ``flow/setup.tcl``. It takes the kit's files
and lists as ORFS resolves them for our configuration (the Makefile writes
them to ``build/hiz_unit/kit.tcl``), and only narrows them. The lists it
builds are written to ``build/hiz_unit/setup`` on every run, so a run's
set-up can be read back after the fact. Setup is timed at SS and hold at FF.
The SRAM macros have one typical view, which is read into both corners.

.. list-table::
   :header-rows: 1
   :widths: 18 37 45

   * - Item
     - Value
     - Chosen because
   * - don't-use
     - the kit's list (``*x1p*``, ``*xp*``, ``SDF*``, ``ICG*``), plus
       ``DFFHQx4_ASAP7_75t_*``, every RVT cell (``*_ASAP7_75t_R``) and every
       SLVT cell (``*_ASAP7_75t_SL``)
     - DFFHQx4 has no scan twin. LVT is the working Vt. The RVT clock gate
       that the clock_gate wrapper instantiates stays, since don't-use
       binds only new cells
   * - SLVT cap
     - SLVT is freed only for setup repair (after placement, after the tree
       and at global route), and each of those stages stops when SLVT is
       over 32% of the standard cells
     - the specification's limit, counted where cells are added
   * - clock buffers
     - ``BUFx*`` of the tap cell's Vt that no don't-use pattern bars: twelve
       cells, ``BUFx2`` to ``BUFx24`` with the ``f`` variants
     - one Vt for the whole tree, so the tree's corners track each other
   * - hold buffer
     - ``BUFx2_ASAP7_75t_R``, freed from the don't-use list for the hold
       repairs alone. The SRAM input chains of the ECO keep the kit's
       ``BUFx2_ASAP7_75t_L``, whose delay their sizing was measured with
     - hold repair takes the slowest buffer that it may use, and at FF the
       RVT BUFx2 is slower than any LVT buffer. In the tree stage of a trial
       it cut the hold buffers from 4,655 to 3,895 (input ports 2,334 to
       1,843)
   * - tie cells
     - ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``, one for each load
     - the kit's, placed beside their loads
   * - fillers
     - the kit's fillers and decaps of the tap cell's Vt in the set-up's
       list. The final stage places only the plain ``FILLER`` cells of every
       Vt, after routing
     - decaps placed after routing can break spacing to the wires
   * - tap cell
     - ``TAPCELL_ASAP7_75t_L``
     - the kit's
   * - layers
     - signals M2 to M7, clocks M4 to M7, M8 and M9 for the grid only
     - the specification's layer rule. M1 carries pin access only
   * - per-layer RC
     - the larger of the kit's value and the table below, for resistance
       and capacitance apart
     - the set-up only tightens the kit. The table, measured on our own
       routing with the kit's extraction rules, raises it where it is higher
   * - slew
     - ``set_max_transition 300`` on the design in every stage
     - the repairs keep 20 ps under the kit's 320 ps, which sign-off reads on
       extracted parasitics. r14 signed off with its worst pin at 317.4 ps
   * - constraints
     - ``constraints/func.sdc``, read again after every new estimate or
       extraction once the tree exists
     - the SDC's port budgets count from the register nearest its clock's
       mean arrival, as timed when the file is read

Per-layer RC
~~~~~~~~~~~~

The table in ``flow/rc_table.txt`` is written by ``flow/rc_table.py`` from a
routed run, and gives each of M2 to M7 a resistance and a capacitance per um
of estimated wire. We fit it to what the estimate must reproduce:

#. ``flow/rc_lengths.tcl`` runs the global-route estimate on the final
   database once for each layer, with 1 kohm/um and 1 fF/um on that layer
   and next to nothing elsewhere. The SPEF of each run then gives every
   net's estimated length on that layer. One more run gives the estimate's
   own via resistance at the kit's values, and one the placement estimate's
   Steiner length.
#. ``flow/checks/correlation.tcl`` lists the nets of the 500 worst setup
   paths at SS on the extracted timing.
#. ``flow/rc_table.py`` fits, by least squares over those nets, each net's
   extracted capacitance to its estimated lengths, and its extracted
   resistance, less the estimate's own vias, to the same lengths. The two
   ``wire`` rows are fitted the same way to the Steiner length, over the
   same nets and over every clock net.

For run r8 the commands were::

   BUILD_DIR=build/hiz_unit RC_LENGTHS=build/hiz_unit/rc_lengths openroad -no_init -exit flow/rc_lengths.tcl
   BUILD_DIR=build/hiz_unit openroad -no_init -exit flow/checks/correlation.tcl
   python3 flow/rc_table.py build/hiz_unit/6_final.def build/hiz_unit/6_final.spef \
       build/hiz_unit/rc_lengths build/hiz_unit/reports/correlation_nets.txt r8 > flow/rc_table.txt

The estimate puts a via only where its route changes layer, and none in the
pin access stacks, so the fit spreads the resistance of the missing vias
over the wires, and the vias keep the kit's values. A first fit over all
36,929 signal nets with 2 um or more of estimated wire matched the total
capacitance and resistance of every class of nets over 10 um within 4%, but
left the worst paths about 3% optimistic (see below). Their wires run in
the densest channels, where the longest nets had up to 15% more resistance
and capacitance than that fit gave them, so the table is fitted over the
1,332 nets of the worst paths instead. Most of those nets are
short, so a single net's fit is loose (47% at the median), and the long nets
set the values.

.. list-table:: Wire RC of run r8 (1,332 nets of the 500 worst paths), against the set-up that r8 used
   :header-rows: 1
   :widths: 14 14 14 18 20 20

   * - Layer
     - R (ohm/um)
     - C (fF/um)
     - Estimated (um)
     - r8 set-up R (ohm/um)
     - r8 set-up C (fF/um)
   * - M2
     - 38.7
     - 0.160
     - 3,676
     - 46.2
     - 0.196
   * - M3
     - 38.7
     - 0.169
     - 2,952
     - 36.3
     - 0.202
   * - M4
     - 21.8
     - 0.221
     - 660
     - 20.3
     - 0.224
   * - M5
     - 20.8
     - 0.191
     - 780
     - 19.3
     - 0.227
   * - M6
     - 8.9
     - 0.154
     - 662
     - 11.9
     - 0.249
   * - M7
     - 11.9
     - 0.200
     - 139
     - 12.5
     - 0.275
   * - signal wire
     - 55.8
     - 0.219
     - 6,850 (Steiner)
     - 32.3
     - 0.229
   * - clock wire
     - 47.3
     - 0.185
     - 31,530 (Steiner)
     - 51.4
     - 0.145

M1, M8 and M9 carry no estimated signal wire, so they take the larger of
the kit's value and its extraction rules. On M2 to M7 and for the two wires
the set-up takes the larger of the kit's value and the table, so the kit's
value stands where the table is lower: on M2 (46.2 ohm/um, 0.185 fF/um), on
M6 (11.9 ohm/um, 0.176 fF/um), for M7's resistance (12.5 ohm/um) and for the
clock wire's resistance (51.4 ohm/um). The table is higher in resistance on
M3 to M5, in capacitance on M3, M4, M5 and M7, and much higher for the
signal wire, which carries the pin access vias and the detour of the route
over the Steiner tree. A first version of the ``wire`` rows, the extracted
totals over the total Steiner length, gave 69.1 ohm/um, since short nets
with their via stacks weigh as much there as long ones, and read the
placement margin on r8 at -87.9 ps. Each stage writes the values it used to
``setup/rc_table.txt`` in the build folder.

Estimates in the flow
~~~~~~~~~~~~~~~~~~~~~

Placement, scan, repair and the clock tree work on the placement estimate,
which puts the ``wire signal`` or ``wire clock`` value on a Steiner tree of
each net. The clock tree stage estimates its clock wires on M5 instead
(``set_wire_rc -clock -layer M5``). Global route and its repair work on the
global-route estimate, which puts each layer's value on the router's guides.
Every route of the stage, full or incremental, assigns layers by resistance
as well (``-resistance_aware``), which puts the router's critical nets, the
clock nets among them, on the low-resistance upper layers, so that no repair
reads an estimate of nets laid lower than the final route lays them. An
incremental route takes the flag afresh at ``-start_incremental`` and
``-end_incremental``. From release 1.1's tree
that took the stage from -6.1 to +26.3 ps setup at SS and from -27.4 to
+8.0 ps hold at FF, with 494 hold buffers added instead of 1,430 (trial
r16ra1, ``runs/r16.rst``).

Repair on the routed database
-----------------------------

The ECO stage (``flow/eco.tcl``) repairs on the detailed route's extracted
parasitics, and runs in two rounds, of which the second should find nothing.
Each round does, in order:

#. electrical repair, then each pin still over the slew limit moved onto a
   BUFx6f at its driver;
#. setup repair at SS to 5 ps, with SLVT under its cap;
#. hold repair at FF to 5 ps with the RVT BUFx2, with the nets of the paths
   into the SRAM inputs and the block's port nets held;
#. a chain of BUFx2 in front of every SRAM input under 5 ps of hold at FF,
   placed next to the input's driver and sized buffer by buffer to 20 ps;
#. legalization of the new and resized cells around the others, which are
   locked;
#. incremental global and detailed routing, and extraction again.

The SRAM input chains are timed on the placement estimate, which can time
the buffers that the round adds, plus each input's extracted slack less its
estimated slack as it was before the round changed anything. A count of
12 ps a buffer from the slack after the electrical repair, whose new nets
had no parasitics, left an input at -12.1 ps in r14 (``runs/r15.rst``).

Before the detailed route, the stage removes the wires of every untouched
net that has a wire ending exactly on one of its pins at an edge of the
detailed router's windows (7 global-routing cells, at every offset that its
iterations use), and routes those nets again from their guides. The
incremental route otherwise finds such a pin in the window beside its access
points and stops with DRT-1231, as it did three times in r13. Should it
still stop, the net on that pin loses its wires too and the route runs
again, at most three times, each retry reported as FLW-0065. Each round
writes the cells that its legalization moved to
``build/hiz_unit/reports/5_3_eco_moved.txt`` (and ``5_4_eco_moved.txt``)
and the nets it routed again for a window edge to
``5_3_eco_window_edge_nets.txt``.

Hold buffers by class
---------------------

``make hold-classes`` counts the hold buffers that the repairs inserted in
the databases after the tree, global route, both ECO rounds and the final
stage, in two tables. The first files each chain by the cells it is wired
between: driven by a block input, ending on a block output, ending on an
SRAM input, ending on a scan-in pin (shift path), or any other register
input. The second files each chain by the worst hold path at FF through its
first buffer, on the stage's own parasitics: a path from a block input, else
by the path's endpoint (block output, SRAM input, scan-in pin), else register
to register. The first table files a chain that the repair put after a gate
under register even where that gate lies on a port path or feeds an SRAM
pin; on release 1.1's final database it read 2,679 buffers between registers
where the second reads 654 (``runs/r16.rst``). The aim is hundreds of hold
buffers outside the port and SRAM classes, so the target fails on any
database where the second table files 1,000 or more under shift path,
register and none together. ``make signoff`` writes both tables to
``build/hiz_unit/reports/hold_classes.txt``.

Stage margins and correlation
-----------------------------

``make signoff`` measures both flow targets with the project's own checks
(``flow/checks/margins.tcl`` and ``flow/checks/correlation.tcl``). The
floors and the method are given in the hiz_unit specification, Stage margins
and Correlation.

.. list-table:: Stage margins (flow/checks/margins.tcl), setup at SS and hold at FF
   :header-rows: 1
   :widths: 12 16 7 9 9 9 9 9 9 9 9

   * - After
     - Estimate
     - Floor
     - r8
     - r9
     - release 1.0
     - r14
     - release 1.1
     - release 1.2
     - release 1.3
     - release 1.4
   * - placement
     - placement, ideal clocks
     - 100 ps
     - +13.3, -1.4 ps
     - +47.6 ps
     - +9.9, -2.2 ps
     - +100.8, -2.2 ps
     - +109.9, -2.8 ps
     - +109.9, -2.8 ps
     - +100.6, -2.5 ps
     - +100.6, -2.5 ps
   * - clock tree
     - placement, propagated
     - 60 ps
     - -18.4, -19.0 ps
     - +34.6, +3.5 ps
     - +22.8, +4.1 ps
     - +67.5, +4.1 ps
     - +75.2, +6.1 ps
     - +70.1, +7.1 ps
     - +73.6, +7.1 ps
     - +73.6, +7.1 ps
   * - global route
     - global route
     - 30 ps
     - -29.6, -37.1 ps
     - -53.0, -49.8 ps
     - +35.9, -21.6 ps
     - +36.7, -14.3 ps
     - -6.1, -27.4 ps
     - +56.3, +8.0 ps
     - +39.2, +8.0 ps
     - +42.0, +7.9 ps

The global-route margin is met from release 1.0 on, since the stage repairs
again after its second full route. Up to release 1.0 the repairs after
placement and after the tree stopped at the first positive slack and at
20 ps, so the placement and clock-tree margins were missed although the
repairs had room: the release RTL placed at +9.9 ps on a lane's bank-word
path, within the 70 ps by which that path class moves between placements.
From commit fc56b80 the two repairs aim at the specification's margins
(``repair_timing -setup_margin 100`` and ``60``). On r14 the placement
repair took that path to +100.8 ps with 81 resized cells (79 of them Vt
swaps) and 3 buffers, and the tree stage ended at +67.5 ps with the same
2,709 hold buffers as before. Both margins are met, the placement one by
0.8 ps.

Release 1.1 aims every repair 10 ps over its floor (110, 70 and 40 ps) and
meets the placement and tree margins with +9.9 and +15.2 ps to spare. Its
global route stage misses on one endpoint, u_depth_lanes/write_data[348]
at -6.1 ps, whose last net (28.5 fF from an AO21x2) was long at the end of
the stage; the next endpoint reads +31.7 ps. The stage's last hold repair,
after the second route, inserted 1,371 buffers while keeping 40 ps of setup,
and the legalization and incremental route after it are the likely cause,
which was not examined further. The ECO stage repaired the path, and the
block ends at +8.67 ps. The path's last net, 61 um long, was taken 26 to 31 um
round the banks' north ends by both routes, the last time mostly on M2 and
M3 (``runs/r16.rst``).

Release 1.2 meets all three margins, the global route one with +56.3 ps,
26.3 ps over its floor. Two changes did it: both full global routes assign
layers by resistance (``-resistance_aware``), which put the critical nets and
the clock nets on the upper layers and took the stage from -6.1 to +26.3 ps
from release 1.1's tree, and the SRAMs are clocked about 30 ps before the
median leaf, which gives their read paths, bank 2's among them, that much
more time (+56.3 ps). The tree margin is 10.1 ps over its floor, 5.1 ps
less than release 1.1's: its worst endpoint is now a path from the core reset
port into u_depth_banks/valid[85] (+70.1 ps, +81.4 ps in release 1.1), which
the stage's repair, aiming at 70 ps, left at its aim.

Release 1.3 meets all three margins with the kit's RC as a floor of the
set-up, the placement one by 0.6 ps. The global route margin fell to +39.2
ps, since the estimate now puts the kit's higher resistance and capacitance
on M2 and M6 (``runs/r17.rst``).

Release 1.4 meets all three margins from release 1.3's placed and tree
databases, the global route one with +42.0 ps (``runs/release-1.4.rst``).

On release 1.1 the estimate misses the target on 19 endpoints (mean error
1.63%, worst +6.59%), result register inputs from res_out_ready read slow,
which is the same class of short port path as before. On release 1.2 it
misses on 22 (mean error 2.19%, signed -1.39%, worst +6.98% at
u_apb_registers/event_passed[3]); nine of the ten worst are result register
inputs, read 6.5 to 7.0% slow, and the worst path of the block reads 55.6 ps
on the estimate against 35.3 ps extracted. On release 1.3, with the kit's RC
as a floor, it misses on 29 (mean error 1.37%, signed +0.75%, worst +7.60%
at u_result_output/out_mask[2]), and the estimate reads slow on average. On
release 1.4 it misses on 76 (mean error 2.06%, signed +1.89%, worst +7.80%
at u_tile_streamer/u_out_gate/u_icg_leaf21/ENA). 65 of the 76 are paths from
input ports (tile_out_ready 50, res_out_ready 10, tile_in_valid 5), where a
per-layer table cannot follow the port net's coupling: on the ten worst the
estimate reads tile_out_ready at 6.04 fF of wire against 3.66 fF extracted,
which puts 10.0 ps of the 11.7 ps error in that net and its BUFx2 input
buffer. The other 11 are u_summary_range1 write data from
u_tile_streamer/in_valid (net u_summary_store/net5488, 7.5 ps slow)
(``runs/release-1.4_correlation.txt``).

On r14 the estimate misses the target on 20 endpoints (mean error 2.04%,
worst +9.95% at tile_in_ready), all read slow, on paths from res_out_ready,
tile_in_valid and to tile_in_ready. ``runs/correlation.rst`` gives the
attempts and the cause: a per-net error of up to 2 fF either way on the
short nets of the hold-buffer chains at the ports, which a per-layer table
cannot follow.

On the release run the global-route estimate is within 5% of extraction on
491 of the 500 worst endpoints, with a mean error of 1.44% (signed -0.87%),
and misses the target on 9. The output tile_in_ready reads 12.6% slow
(292.4 ps estimated, 259.7 ps extracted), one result register input
(out_mask[12]) 5.4% slow, and seven input paths from tile_in_data into the
streamer's in_data registers 5.2% to 7.4% fast. Those input paths arrive at
235 to 310 ps from a port with little logic in between, which points to
chains of hold buffers on short nets, a kind of net that the table, fitted
on the worst paths' long nets, was not fitted on. The class has not been
examined path by path. On r9, the first run after the fit, no endpoint was
over 5% (mean 2.11%, worst -4.98%).

The correlation of r8 was measured four times on its final database, each
time with ``flow/checks/correlation.tcl`` and a different RC set-up. The
last three tables were fitted to r8 itself, so their figures show how well
the estimate can follow this block's routing, not how well it predicts a new
run. r9 and the release run were measured with the last of them. Each row
gives the endpoints over 5% of the 500, the mean error, the mean signed
error and the worst error.

.. list-table:: Correlation on run r8 (extracted worst setup slack at SS -17.3 ps)
   :header-rows: 1
   :widths: 28 36 36

   * - RC set-up
     - Global-route estimate (judged)
     - Placement estimate (reported)
   * - r8's own (kit's values or the rules' worst case)
     - 61 over, 2.54%, +1.99%, worst +16.37%, WNS -29.3 ps
     - 310 over, 5.22%, -3.79%, worst +14.67%, WNS -18.2 ps
   * - fit over all signal nets, against routed length
     - 238 over, 3.77%, -2.90%, worst -8.55%, WNS -12.6 ps
     - 330 over, 6.71%, -6.35%, worst -11.69%, WNS -15.6 ps
   * - fit over all signal nets, against estimated length
     - 177 over, 3.45%, -3.00%, worst -7.56%, WNS -12.1 ps
     - 196 over, 4.21%, -3.35%, worst +14.39%, WNS -23.9 ps
   * - fit over the worst paths' nets, against estimated length
       (``flow/rc_table.txt``)
     - 18 over, 2.47%, -1.68%, worst +7.89%, WNS -12.5 ps
     - 79 over, 2.33%, -0.12%, worst +21.64%, WNS -51.1 ps

The first row is r8's figure under the specification's method. ``make
signoff`` of r8 ran the earlier form of the check, which judged the
placement estimate and gave the same 310 endpoints over 5%. With the
committed table the target is still missed on r8, by 18 endpoints. The
worst of them are paths into the tile streamer, the APB registers and the
result register, which the estimate puts up to 7.9% too slow, and the lanes'
write-word paths, up to 5.5% too fast. The placement estimate, with its
single signal wire, puts the result register's paths up to 22% too slow and
reads a worst slack of -51.1 ps against -17.3 ps extracted.

Hand-off
--------

``make handoff`` writes the views for chip integration into
``build/hiz_unit/handoff`` from the final database, and reads each one back
in the tool that consumes it. Both are done by ``flow/handoff.tcl`` (one
OpenROAD session for each view), ``flow/handoff_check.tcl`` and
``flow/handoff_gds.py``, as ``flow/handoff.mk`` orders them. A view that
fails to load fails the target. What the views contain is described in the
hiz_unit integration notes, Hand-off views.
