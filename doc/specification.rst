hiz_unit specification
======================

The hiz_unit is the hierarchical-depth and coverage summary unit of one
shader core in a tile-based GPU. It holds the depth of one 32 x 32-pixel tile
at 4x multisampling in four single-port depth banks, and keeps a conservative
summary of each of the tile's 64 blocks of 4 x 4 pixels in two small
two-port register files. Every quad is first tested against its block's
summary. A quad that the summary proves hidden is rejected in one cycle, and
every other quad is tested sample by sample in the depth lanes, which write
the samples that pass back to the banks. A tile streamer stores a finished
tile on a 256-bit link and reloads it when the tile resumes.

The unit runs at 1.0 GHz at the ASAP7 slow corner (SS, 0.63 V, 100 C). It is
implemented as one flat level of about 50,000 placed cells and eight SRAM
macros, so sign-off has a single configuration, hiz_unit. A cut through the
datapath would put a 512-bit depth bus on a partition edge with less than a
nanosecond of budget, and a flat run to GDS takes about two hours on eight
cores (estimate), so we keep it flat.

Everything seen at the ports and registers, including packet formats, the
merge rule, the compare functions and the resets, is fixed in the hiz_unit
interface, and this document does not repeat it. It explains how the design
meets that contract and derives its sizes and margins.

Operation
---------

The unit has a front end that takes one quad in every cycle and a back end
whose rate is the stated cost of each quad: one cycle for a rejected quad and
32/LANES cycles for a tested one. A queue decouples the two.

The front end registers the quad, forms the minimum and maximum of its
covered sample depths as 20-bit codes (qlo and qhi), reads the block's
summary, tests the quad against it and merges the quad into it. Both the test
and the update happen before the lanes run. After a quad under LESS, LEQUAL
or ALWAYS, every covered sample holds a depth no greater than the quad's own
maximum, and under the other functions we widen the block's range to the
quad's. The summary can therefore be updated from the quad's range and
coverage alone, and the front end stays in program order.

The back end reads the quad's four bank words, compares each covered sample
in the lanes, writes the new word and sends the pass mask to the east port.
A rejected quad passes the back end in one cycle with no bank access, and
results leave in the order of acceptance.

Each quad carries the FUNC value taken at its acceptance from cycle 1 to the
lanes, so the merge and the lanes always judge it by the same function. A
write of FUNC applies from the first quad accepted after the write reaches
the core.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Work
   * - hiz_unit
     - top level, wiring only
   * - quad_input
     - west port register, depth normalization and command decode
   * - depth_range
     - minimum and maximum over the covered samples, in two stages
   * - block_test
     - hierarchical test, summary merge and forwarding
   * - summary_select
     - one of the eight slices of the merge register select in block_test,
       each with its own registered use_merge
   * - quad_queue
     - six-entry queue between front end and back end, with the credit
       counter behind quad_in_ready
   * - depth_lanes
     - LANES per-sample compares, the write bypass and the write word, the
       read's hit registers, and the select of the clear depth for a bank
       word that was not written since the open, which the streamer also
       reads through
   * - word_select
     - one lane's old-word select in one AND-OR level, from the pending write
       word, the bank word and the clear depth
   * - depth_banks
     - four sram_256x128 wrappers, the bank valid vector and clear depth, and
       the port select between lanes and streamer
   * - summary_store
     - four regfile_64x64 wrappers as two pairs, with their block-valid
       vectors and clear depths
   * - tile_streamer
     - tile open and close, store and reload on the north link, lazy clear
   * - result_output
     - east port register and the result buffer behind it, with the result
       credits
   * - apb_registers
     - APB slave, FUNC, CLEAR_DEPTH, STATUS, counters and the crossing
       handshake
   * - clock_gate, sync_bit, reset_sync
     - wrappers around the ICG cells and the two-flop synchronizers
   * - sram_256x128, regfile_64x64
     - wrappers around fakeram_256x128 and fakeregfile_64x64

Pipeline
--------

The quad's acceptance at the west port is cycle 0. The table follows one
uncontended quad, that is one that finds the queue empty, the banks free to
take its read in the next cycle and the output ready.

.. list-table::
   :header-rows: 1
   :widths: 10 10 15 65

   * - LANES = 16
     - LANES = 8
     - Stage
     - Work
   * - 1
     - 1
     - input
     - The west port register holds the quad and its FUNC value. The quad
       index, block index and summary pair are decoded.
   * - 2
     - 2
     - range 1
     - Minimum and maximum over the covered samples, 16 to 4. The register
       file samples the summary read address at the end of the cycle.
   * - 3
     - 3
     - range 2
     - Minimum and maximum, 4 to 1, giving qlo and qhi. The summary word and
       its block-valid bit return. The fallback summary is taken from the
       history register, the merge register or the memory and registered.
   * - 4
     - 4
     - test and merge
     - The fallback summary, or the merge register when the quad just ahead
       hit the same block, is tested against qlo and qhi, and the block's new
       summary is registered in the merge register.
   * - 5
     - 5
     - queue
     - The merge register writes the summary memory. The quad enters the
       queue, or passes straight through when the queue is empty. Its test
       result is held in a register of the queue and reaches the entry at the
       end of the cycle.
   * - 6
     - 6
     - bank read
     - A tested quad presents its quad index to the four banks.
   * - 7
     - 7 and 8
     - lanes
     - The lanes compare every covered sample with the bank word, the bypass
       word or the clear depth, and form the write word and the pass mask.
   * - 8
     - 9
     - bank write
     - The write word is presented to the banks and the result is
       registered.
   * - 9
     - 10
     - output
     - The east port register holds the result and res_out_valid is high.

The uncontended latency is therefore 9 cycles with LANES = 16 and 10 with
LANES = 8. The specification's limit is 12, which leaves three cycles of
margin (two with LANES = 8), so a path outside the summary loop can be given
a stage of its own where it needs one. A stage in front of the queue also
lengthens the credit loop by one cycle, which costs one credit and one queue
entry, and a stage between the summary read and the merge widens the
forwarding window by one quad. The summary loop itself cannot take a stage,
because it must accept a same-block quad in every cycle. The pipeline above
adds none. The range stages and the test were shortened instead, as the
sections below explain.

Summary loop
~~~~~~~~~~~~

The merge of cycle 4 reads the summary that the previous quad left in the
merge register, so the loop from the merge register back to itself must
close in one cycle. It starts and ends at flops. The register file's
clock-to-output lies outside it, because the summary word is registered at
the end of cycle 3, together with anything forwarded from the two older
quads (see Forwarding). What remains on the loop is a 2:1 select between the
merge register and that fallback register, one level of 20-bit compares and
the select of the new summary word.

Whether quad k takes the merge register depends on the test of quad k - 1,
which ends in the same cycle. We register that choice (use_merge) at the end
of cycle 3 from the match of the two quads' pair and block and the reject of
quad k - 1, so in cycle 4 it comes straight from a flop. It is kept in eight
copies, each driving 15 or 16 of the 124 selects, and each copy sits in a
summary_select instance, which keeps synthesis from merging them. In run r8
the merge register's valid bit and the match drove all 124 selects through a
buffer tree, and the select was reached 320 ps after the clock edge.

We keep only one compare level on the loop by splitting the bound. The
upper bound zhi is pmax, zmax or their maximum depending on the mask, so a
test such as qlo >= zhi is formed as parallel compares of qlo with zmax and
with pmax, combined with the two mask flags (all covered bits set, none set).
The merge compares (min with zmin, max with pmax and zmax) run in parallel
with the test, and the full-mask check is a 64-bit AND of mask | C.

The test result leaves the loop only through registers. Besides the merge
register's valid bit and the eight use_merge copies, the queue keeps its own
copy for the entries (see Credit loop and queue depth).

The table follows the worst loop path after placement at commit ff9e396
(make place, 3_3_repair.odb, placement estimate of the wires, ideal clocks).
It runs from one use_merge copy through the test back to another copy. The
worst path from a merge register to a merge register has 238.9 ps of slack.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Summary loop at SS, use_merge copy to use_merge copy
     - ps
   * - clock-to-output of the copy and the buffer to its 16 loads
     - 136
   * - 2:1 select
     - 82
   * - 20-bit compares with the mask flags, reject and function combine
     - 405
   * - buffered reject, the match and the buffer to the eight copies
     - 159
   * - setup
     - 32
   * - total, against 970 ps (period less 30 ps uncertainty)
     - 813
   * - slack
     - 157

Forwarding
~~~~~~~~~~

A quad accepted in cycle k samples its read address at the end of cycle
k + 2 and its summary is written at the end of cycle k + 5. A quad j is
therefore in the memory when quad k reads only if j + 5 < k + 2, that is
j <= k - 4. Quads k - 1 and k - 2 have not written yet, and quad k - 3 writes
on the same edge as quad k reads. The macro model returns the old word in
that case and the RTL never depends on it, so three previous quads can be
missing from the memory.

In cycle k + 3, while quad k is in stage 3, quad k - 2 is in the merge
register and quad k - 3 in the history register. Quad k is matched against
both on pair and block, and the younger one that matches, or else the
memory word, is registered as its fallback summary. In cycle k + 4 the merge
takes the merge register, which now holds quad k - 1, if that quad hit the
same pair and block, and the fallback summary otherwise. The youngest wins
because each merged summary already includes every older one. The window is
the same three quads as with a merge register and two history registers
matched in cycle k + 4, and it needs one 124-bit register less.

The pair is part of the match because the two pairs swap roles at a tile
open while quads of the old tile are still in the front end, so block 5 of
the old tile must never forward into block 5 of the new one. The block-valid
bit is forwarded with the word, so a forwarded summary overrides a block
that still reads as clear.

For example, quads A, X, Y and D are accepted in cycles 0 to 3, and A and D
hit block 5 of the same pair. In cycle 6, D is in stage 3, X in the merge
register and A in the history register, so A's summary becomes D's fallback
summary. In cycle 7, Y in the merge register does not match either, and D's
merge takes A's summary.

A rejected quad leaves the summary unchanged. Its merge register is marked
not valid, so it is neither written nor forwarded, and the history register
keeps the older summary. A later quad of the same block then forwards from
the older quad or reads the memory, which is where the rejected quad found
its summary.

Credit loop and queue depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~

quad_in_ready is a registered credit, so it never depends on the queue in
the same cycle and the west port budget is kept. Every accepted quad or tile
command takes a credit at acceptance in cycle 0. Its payload is written to
the queue at the end of cycle 4, so it is in the queue in cycle 5 and leaves
at the end of cycle 5 at the earliest, which returns the credit to the
counter at that edge. The registered ready can use the returned credit from
cycle 6. One credit therefore serves one acceptance every six cycles, so six
credits are needed for an acceptance in every cycle.

A quad holding a credit is in stages 1 to 4 or in the queue. When the back
end stalls, all six credited quads can end up in the queue, so the queue has
six entries and can never overflow. With fewer credits the front end starves
on rejected quads. For example, with four credits it accepts four quads in
every six cycles, a throughput of 67%.

Each queue entry holds the quad's payload (depth, coverage, position, FUNC),
its test result, and for a tile command its fields and the clear depth that
its pair latched at the open.

The test result is the last signal of the summary loop, and the entries are
spread over the bank region next to the lanes that use them. The queue
therefore registers the result first, beside the test, and writes it to the
entry one cycle after the payload. A head that moves to the issue register
in cycle 5 takes the result from that register instead. The payload still
leaves at the end of cycle 5 at the earliest, so the credit loop keeps its
six cycles and the queue its six entries.

Back-end schedule
~~~~~~~~~~~~~~~~~

The banks are single-port macros with no write mask, so every tested quad
reads all four words once and writes all four back once. The lanes form the
full write word, taking the quad's depth where a covered sample passed and
the old word elsewhere.

With LANES = 16 the read is in cycle r, the lanes in r + 1 and the write in
r + 2. A tested quad starts its read only in a cycle in which no write lands.
The bank port is the bound, since a read and a write per quad make 2
cycles, which is the stated cost of 32/16. The write lands at an even
distance from the read, so tested quads pair up. For a run of tested quads
A, B, C and D the reads fall in cycles 0, 1, 4 and 5 and the writes in 2, 3,
6 and 7. B reads
in cycle 1 before A's write of cycle 2, so when both hit the same quad index
the one-entry bypass hands B's lanes A's write word instead of the stale bank
word. One entry is enough, because at most one write is pending between a
read and its lanes.

With LANES = 8 the lanes need two cycles for the 16 samples, and the write
lands three cycles after the read. We keep one tested quad in the back end at
a time, and its read, two lane cycles and write take 4 cycles, which is the
stated cost of 32/8. The next read follows the write, so the bypass is not
used in this build.

A rejected quad takes one back-end slot with no bank access and moves through
the back-end stages behind the quad ahead of it, so results stay in order.
With LANES = 16 the issue stage charges a tested quad's second cycle to the
first cycle after its read in which nothing starts, or else to its write
cycle, in which nothing starts then. A rejected quad or a tile command needs
no bank port, so it may start in the write cycle of a tested quad whose next
cycle went idle. Mixed streams keep the exact cost. For example, with
LANES = 16 the sequence tested, rejected, tested, tested starts in cycles 0,
1, 3 and 4 (the write of the first quad blocks cycle 2), and the next quad
starts in cycle 7, seven cycles for a stated cost of 2 + 1 + 2 + 2. A tested
quad in cycle 0 followed by a rejected quad that arrives in cycle 2 starts
them in cycles 0 and 2, since cycle 1 went idle.

A tested quad that arrives two cycles after another tested quad finds its
read cycle taken by that quad's write and waits one cycle, even with an
empty queue. Such a quad is contended in the sense of the pipeline table
above, and its latency is 10, or 11 when two writes are pending. With
LANES = 8 a tested quad accepted one cycle after another tested quad waits
for the whole four-cycle slot and sees a latency of 13. Both cases are
contention for the back end, so these quads do not count as uncontended in
the latency figure.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 20 14 23 23

   * - Instances
     - Macro
     - Size (um)
     - Use
     - Word layout
   * - u_bank0 to u_bank3
     - fakeram_256x128, single port
     - 16.72 x 84.0
     - bank b holds pixel b of every quad of the tile, at address = quad
       index (0 to 255)
     - 128 bits, sample s at [32 x s +: 32]
   * - u_summary_range0, u_summary_range1
     - fakeregfile_64x64, one read and one write port
     - 8.36 x 28.0
     - zmin, zmax and pmax of each block, at address = block index
     - [19:0] zmin, [39:20] zmax, [59:40] pmax, [63:60] 0
   * - u_summary_mask0, u_summary_mask1
     - fakeregfile_64x64
     - 8.36 x 28.0
     - partial-layer mask of each block
     - bit 16 x q + i, as in the hiz_unit interface, Tiles, quads and samples

The four banks hold 4 x 256 x 128 = 131,072 bits, exactly the tile's 4,096
samples of 32 bits. The macro area is 4 x 1,404.5 + 4 x 234.1 =
6,554 um2. The range and mask words have the layout of a summary beat of the
store packet, so the streamer moves them without reordering.

The kit's model of the register file has other ports, so the project keeps
its own behavioural model of both macros. A read of the address being written
returns the old word, and the RTL never depends on it. Both macros have a
typical view only (218 ps clock-to-output, 50 ps setup and hold), so every
timing figure that involves a macro is an estimate.

Summary pairs
~~~~~~~~~~~~~

Pair 0 is u_summary_range0 with u_summary_mask0, and pair 1 the other two.
One pair serves the active tile and the other the tile that is draining or
reloading, and they swap roles at each tile open. A tile open waits for a
free pair.

Each pair has a 64-bit block-valid vector and a clear depth, latched as the
normalized CLEAR_DEPTH value at the open of its tile. A block whose valid bit
is clear reads as the clear summary of that depth (zmin = floor(c),
zmax = pmax = ceil(c), empty mask), so opening a tile with clear costs one
cycle instead of 64 writes. The first write of a block sets its bit. A
reload writes all 64 blocks and sets every bit. The streamer drains a pair
with that pair's own vector and clear depth, so a write of CLEAR_DEPTH after
the open never reaches a tile already open or draining.

The open clears the vector when its pair is granted in stage 1 and latches
the clear depth at the end of its stage 4, and a quad forms its clear
summary in stage 3. A quad accepted in the cycle after the open would
therefore take the clear depth of the pair's previous tile. The low cycle of
quad_in_ready after every tile command (hiz_unit interface, Cost and order
of commands) keeps the first quad two cycles behind the open, which is
enough.

The banks have one 256-bit valid vector and their own clear depth, and an
address whose bit is clear reads as that depth. The banks load it from the
value that the new tile's pair latched at its open, carried with the tile
open command through the queue. They never load it from the live register,
because the banks change owner hundreds of cycles after the open and
CLEAR_DEPTH may have been written for a later tile in the meantime.

Bank ownership between tiles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The banks hold one tile. When tile A closes with store while tile B opens,
the banks stay A's until the streamer has read A's last depth word. B's bank
accesses wait until then: its tested quads, the clearing of the valid vector
with the load of B's clear depth, and for a resumed tile every reload write.
B's rejected quads go on, until the first tested quad of B, since results
leave in order. The tile open command itself passes the back end at once and
leaves the new clear depth pending, so it does not block those rejected
quads. A tile closed with discard releases the banks at once, as the close
leaves the issue stage. The issue rule puts the next open at least one cycle
behind the write of every tested quad ahead of the close, so the open takes
the banks in its own cycle.

The store packet is 545 beats: the header, 32 summary beats and 512 depth
beats. Each bank address gives 4 x 128 = 512 bits, two beats, so the
streamer reads the banks once every two beats and the last address is read
for beats 543 and 544. With tile_out_ready high, a tested quad of B therefore
waits up to about 590 cycles after the close. The streamer's bank reads share
the banks' pins with the lanes through the port select in depth_banks, and
they never meet, because the lanes of the new tile do not touch the banks
during the drain. The read data reaches the streamer through the lanes'
old-word select, which puts the clear depth in place of an unwritten word,
so the lanes and the streamer see a bank word in the same way.

On a resume the reload request leaves on tile_out after any store packet
ahead of it. The 32 summary beats go into the reloading pair while
quad_in_ready is low, and the 512 depth beats are written to the banks one
address every two beats, as they arrive and without normalization.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Clock
     - func
     - shift
     - Registers
   * - core_clk
     - 1.0 ns
     - 10 ns
     - pipeline, queue, memories, streamer, FUNC, CLEAR_DEPTH, STATUS and
       counters
   * - apb_clk
     - 10 ns, asynchronous to core_clk
     - 10 ns
     - APB slave and its side of the crossing handshake

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - scan_en
     - test_mode
     - Use
   * - func
     - 0
     - 0
     - functional operation, setup at SS and hold at SS and FF
   * - shift
     - 1
     - 1
     - scan shift with each clock at 100 MHz from its own pin

Uncertainty is 30 ps for setup and 8 ps for hold in both modes. Cells are
derated by 5%, and the macros by 10% because they have a typical view only.
Each mode has its own SDC, arranged by clock and then by interface.

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 50

   * - Reset
     - Domain
     - Minimum length
     - Clears
   * - core_rst_n
     - core_clk
     - 60 ns (6 apb_clk periods)
     - valid bits, state machines, pointers, credits, counters, FUNC and
       CLEAR_DEPTH
   * - apb_rst_n
     - apb_clk
     - 60 ns (6 apb_clk periods)
     - the APB slave and its side of the handshake

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. The synchronizers are the only flops with an
asynchronous reset, because no ASAP7 scan flop has a reset pin. Every other
control flop has a synchronous reset, and the datapath registers have none.
Every ready and valid output is gated by its domain's synchronizer, so it
falls as soon as the reset asserts, not at the next edge. In the core domain
the gates of quad_in_ready, res_out_valid, tile_out_valid and tile_in_ready
each have a synchronizer of their own, with its own test_mode bypass. The
registers' synchronizer resets every core register through a buffer tree,
and a port gate at the end of that tree left tile_out_valid at +52.4 ps
after placement at commit f5d3f12 (make place, 3_3_repair.odb). A port
synchronizer can release one cycle apart from the registers' one when the
reset's release meets a clock edge. The ports cannot show it, because the
register behind each gate is held low by the registers' reset until after
its release, so its output stays low in that cycle either way. Copies of
the second stage alone would not do, since a first stage must feed only its
own second stage for the crossing check. In test_mode the synchronizers are
bypassed and the tester drives both resets directly. What each reset does at
the ports is given in the hiz_unit interface, Resets.

The minimum length covers the synchronizer and a handshake in flight. The
synchronizer needs 2 cycles of its clock, and a request already launched
needs about 3 apb_clk and 3 core_clk cycles to be acknowledged and to clear,
which is about 5.3 apb_clk periods, rounded up to 6.

Register writes enter the core, and counter snapshots leave it, through one
request and acknowledge handshake with two-flop synchronizers. FUNC and
CLEAR_DEPTH live in the core domain and are reset by core_rst_n, so there is
no second copy for an APB reset to disturb. Each crossing is bounded by
set_max_delay of one core period with set_false_path -hold. The handshake
holds the data stable for several cycles before it is sampled, so the hold
check has no meaning there, and the bound keeps the data ahead of the
synchronized request.

Clock gating
~~~~~~~~~~~~

Clock gates (ICG cells, behind clock_gate) sit on the wide registers: the
payload registers of stages 1 to 4, the fallback, merge and history summary
registers, one gate for each queue entry, enabled when the entry is written,
the lanes' write word, and the streamer's link data registers. Their SE pins
take scan_en, so every gated register shifts in shift mode.

The gated registers do not stay together in placement. A bit of a stage or
queue entry sits near the lane and bank that use it, so the 512 registers
behind one gate cover most of the core, and the tree under a single gate
left up to 250 ps between its own registers (run r6). The clock tree stage
therefore splits the registers of each gate into groups of at most 12 that
span at most 20 um (width plus height), gives every group its own copy of
the gate at the centre of the group, and buffers the enables out to the
copies. The copies are the LVT ICGx5 rather than the RVT ICGx1 that the RTL
instantiates. Both load the clock with 2.4 fF, and the ICGx5 drives a full
group within the clock slew limit at SS. The 21 gates of the RTL become
about 1,230 copies, and each copy drives its registers directly, with no
buffer below it.

Clock plan
----------

Every register is clocked through the same sequence of cells, with about the
same load on each, so the tree is balanced by its structure and needs no
delay chains. For core_clk the sequence is:

#. a BUFx16f beside the clock pin, at the middle of the south edge;
#. an H-tree of BUFx12, each driving at most six loads, with the leaf
   drivers as its only sinks;
#. a cluster buffer (BUFx12) for every six leaf drivers within 40 um;
#. a leaf driver for every group of at most 12 registers spanning at most
   20 um: the group's copy of its clock gate, or a leaf buffer (BUFx2 to
   BUFx4f) for registers that the RTL clocks straight from the pin;
#. the registers.

The tree builder is given only the root nets, so it balances the gate copies
and leaf buffers as equal sinks and adds nothing below them. The SRAM clock
pins are taken off the clock net before the tree is built and get a BUFx12
each afterwards, fed from the earliest cluster net within 30 um of the pin
and then moved to the tree net that brings the pin nearest 30 ps before the
median leaf at SS (see SRAM clocks). apb_clk has the same leaves and one
cluster level.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 20 20 20

   * - Clock
     - Sinks
     - Leaves
     - Insertion at SS
     - Leaf spread at SS
     - Clock pin slew at SS
   * - core_clk
     - 9,446 registers and 12 SRAM pins
     - 1,323
     - 310 ps
     - 50 ps
     - 60 ps
   * - apb_clk
     - 82 registers
     - 8
     - 95 ps
     - 10 ps
     - 60 ps

The table gives the targets. Run r8c measured them after the tree and after
global route (leaf means on late derates, clock pins of registers and SRAMs):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure at SS
     - Target
     - After the tree (placement estimate)
     - After global route
   * - core_clk median leaf
     - 310 ps
     - 310 ps
     - 349 ps
   * - core_clk leaf means
     - within 25 ps of the median
     - 286 to 336 ps
     - 300 to 430 ps
   * - SRAM clock pins
     - level with the registers or ahead
     - 310 to 348 ps
     - 348 to 372 ps
   * - apb_clk leaf means
     - 95 ps
     - 91 to 93 ps
     - 95 to 97 ps
   * - worst clock pin slew
     - 60 ps
     - 52 ps
     - 54 ps

Leaf size
~~~~~~~~~

The clock pin slew limit is 60 ps at every register and SRAM clock pin. The
sign-off clocks check reads it at TT, and we build to 54 ps at TT so that a
repeat of the flow keeps room. An SDFHx1 clock pin loads 0.5 fF, so 12 of
them come to 6 fF. The leaf nets reach their pins on M2 and M3, whose
resistance makes the far end of a long leaf slow whatever drives it, so the
span decides the slew more than the driver does. On the routed leaves of run
r14, which spanned up to 32 um, every leaf up to 25 um read under 35 ps at
TT. Most of the 50 leaves beyond 25 um read 14 to 29 ps, but the four
slowest read 35.7 to 58.3 ps, and a BUFx3 leaf spanning 30 um read 65.6 ps
in a clean build of the same flow. The tree stage's
estimate, which puts every clock wire on M5, did not see this. A leaf
therefore spans at most 20 um, which costs about 140 leaves more (1,393 in a
trial of commit ca6db5a against 1,252 in r14).

The leaf driver is the group's copy of its clock gate (ICGx5) or, for
registers that the RTL clocks straight from the pin, a BUFx4f. A leaf buffer
is quicker than a gate copy with the same load, so a buffered leaf that
arrives more than 5 ps before the leaves' median takes the next smaller
buffer, down to BUFx2, as long as its estimated slew at SS stays under 55
ps. Gate copies keep the ICGx5. Matching them the same way, down to ICGx2,
was tried and gave nothing: the smaller gates load the tree less, so the
early leaves came earlier still (the spread went from 270.8 to 312.5 ps to
266.0 to 312.5 ps), and the tree stage added 139 more hold buffers.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

1,323 leaves in clusters of six give about 220 cluster buffers, and a
fanout of six needs four H-tree levels above them (6 x 6 x 6 = 216 is one
short) and a root. Every core_clk register is therefore behind the pin
buffer, at most six BUFx12 and its leaf driver. A BUFx12 with six loads and
up to 60 um of wire takes 30 to 50 ps at SS and a leaf driver 20 to 50 ps,
so we expect about 310 ps at SS, against 490 ps in run r8 with its delay
chains. apb_clk has two BUFx12 levels and a leaf buffer, about 95 ps.

The sign-off clocks check holds every register on a port path within 50 ps
of its clock's mean arrival at every corner. We aim for all leaf means
within 25 ps of the median at SS, which leaves the other 25 ps to routing.
The H-tree's branches are not all equally long, because its buffers are
legalized into the channels between the banks, so after the tree the leaves
spread by 50 ps. The spread is a property of the branches, not of the
leaves: within one leaf the registers lie within 5 ps of each other.

The global route adds about 40 ps to the median and widens the spread to 130
ps. 1,289 of the 1,323 leaves lie between 310 and 380 ps, 12 lie below and
22 above, the latest at 430 ps. The M5 estimate is optimistic for the leaf
nets, which reach their pins on M2 and M3, and the trunks detour around the
banks. The latest leaves are gated leaves of the lanes and the queue in the
bank channels, where the routing is most crowded. The slew limit holds at
global route (54 ps), but the spread does not yet meet its target, and the
tree should be estimated on the layers that the router gives it.

Trunks
~~~~~~

The tree is built with BUFx12 alone (1.4 fF input), so every level has the
same cell. Clock nets route on M4 to M7, and the tree is estimated on M5
(19.3 ohm/um, 0.23 fF/um) instead of the kit's 51 ohm/um average. A 60 um
segment of M5 has 1.16 kohm and 13.6 fF, about 8 ps of wire delay against
13 ps at the kit's average, and the tree builder places a buffer every 60 um.
The tree's own handling of blockages pushed whole branches to the banks'
north edge, with unbuffered wires of up to 150 um, so it is turned off, and
the buffers that land on a bank are legalized into the channel beside it.
The tree builder branches by the design's fanout limit, which the stage sets
to 6 while the tree is built.

SRAM clocks
~~~~~~~~~~~

Each SRAM clock pin loads 25 fF. Hung straight on a leaf net, as in run r8,
it slowed every leaf on that net and its own slew reached 190 ps. Behind its
own BUFx12 it sees under 35 ps of slew. The SRAM inputs need 50 ps of hold
and the read path (218 ps clock-to-output, about 660 ps to the lanes'
registers) is the tightest memory path, so an SRAM wants its clock ahead of
the registers rather than behind them. Fed from the earliest cluster net
near its pin, each SRAM is clocked within 40 ps of the registers' median,
between 310 and 348 ps at SS after the tree and between 348 and 372 ps at
global route (run r8c). Feeding it from a higher level put it 150 ps ahead,
and the long feed wires slowed whole branches by up to 40 ps.

Release 1.1 clocked the SRAMs at 288 to 317 ps at SS, about the leaves'
median of 295 ps. Bank 2's read path then set the block's final setup slack
(+8.7 ps), and the SRAM input paths took 1,329 of its hold buffers, while
every SRAM input kept 107 to 200 ps of setup. From commit 85508cb each SRAM
clock buffer is moved, after the tree, to the tree net whose arrival at its
load nearest the buffer brings the SRAM's pin nearest 30 ps before the
median leaf, choosing among the tree's nets with a load within 30 um of the
buffer and hanging at most two SRAM buffers on one net. The short feeds
leave the leaves as they were: from release 1.1's placed database the SRAM
pins came to 267.5 to 278.5 ps at SS with the leaf means unchanged (trial
r16se1, ``runs/r16.rst``).

Scan order
~~~~~~~~~~

The chains are stitched by location after placement, so that placement and
its checks see them, and stitched again after the tree. Each chain keeps its
flops, and they are ordered leaf by leaf: the leaves climb the west half of
the chain's strip and come back down the east half, and within a leaf each
flop is followed by the nearest one left. A shift path then runs between
registers of one leaf driver except at the 170 to 260 leaf changes of each
core_clk chain.

Floorplan
---------

The outline is a 2:1 core of 223.02 x 111.51 um, long side west to east
(see Outline below), and data flows from west to east. Positions below are
in um from the core's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Region
     - x (um)
     - Contents
   * - input
     - 0 to 49
     - west port register, normalization, depth range tree
   * - summary
     - 49 to 87
     - the four register files as a 2 x 2 group (16.72 x 56 um) at x 50 to
       67 and y 30 to 86, block test, merge and forwarding, the queue
   * - banks
     - 87 to 211
     - bank0 (MY) and bank1 (R0) facing channel A, bank2 (MY) and bank3 (R0)
       facing channel B, all flush with the south edge
   * - north strip
     - 87 to 211
     - above the banks: tile streamer and link registers
   * - output
     - 211 to 223
     - east of bank3, beside the result pins

Both macros have all signal pins on their west edge on M4. Within the bank
region, from west to east, we place bank0, channel A, bank1, bank2, channel B
and bank3. Bank0 is mirrored so that its pins face east into channel A, and
bank1 faces west into it, and the same holds for bank2 and bank3 around
channel B. Each channel holds the lanes and port selects of its two banks,
so every bank pin faces its own logic. Bank1 and bank2 stand back to back
with a 3 um placement blockage between them. In the register-file group the
west column is R0 and the east column MY, so both pin edges face logic.

The regions are sized from the placed cell area of each unit, read from the
instance names of the flat netlist in the repaired placement of run r8
(``3_3_repair.odb``), and from the data flow.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Unit
     - Cells (um2)
     - Where the data flow puts it
   * - quad_input, depth_range
     - 523, 1,031
     - input region, next to the west pins
   * - block_test, summary_store
     - 407, 345
     - around the register files
   * - quad_queue
     - 1,787
     - summary region, between the block test and bank0
   * - depth_lanes, depth_banks
     - 877, 382
     - channels A and B
   * - tile_streamer
     - 571
     - north strip, under the tile link pins
   * - result_output, apb_registers
     - 94, 273
     - channel B and the output region
   * - other (port buffers, ties, resets)
     - 217
     - spread
   * - total
     - 6,507
     - 37% of the 17,500 um2 of rows free of macros and halos

At an even 37%, the input and range logic needs about 4,200 um2 of rows, so
the input region keeps the full height over 49 um. The summary units and
the queue need about 6,900 um2, more than the summary region holds, so part
of the queue lies over channel A and the north strip, next to the lanes
that it feeds. Each channel gives the lanes and port selects of two banks
(about 630 um2) 27 x 85 um of rows. The result register and the APB
registers need only about 370 um2, so the bank row is pushed east until the
output region is 12 um wide. The bank region then takes 4 x 16.72 + 2 x 27
+ 3 = 123.9 um.

The placed density by region is measured on the repaired placement
(``3_3_repair.odb``) of run r8 and of run fp1, the first run of this
floorplan, with 5 x 5 um bins in the picture.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Region
     - r8 x (um)
     - r8 density
     - fp1 x (um)
     - fp1 density
   * - input
     - 0 to 40
     - 41%
     - 0 to 49
     - 37%
   * - summary
     - 40 to 70
     - 40%
     - 49 to 87
     - 45%
   * - channel A
     - 87 to 112
     - 57%
     - 104 to 131
     - 51%
   * - channel B
     - 148 to 173
     - 48%
     - 167 to 194
     - 37%
   * - north strip
     - 70 to 190
     - 52%
     - 87 to 211
     - 40%
   * - output
     - 190 to 223
     - 7%
     - 211 to 223
     - 5%

Channel A stays the densest region because the queue spreads into it. The
output region still holds almost nothing, since the result register is pulled
into channel B by the lanes. Moving bank3 flush with the east edge would give
each channel 6 um more, and it has not been tried yet.

Quad bus over the banks
~~~~~~~~~~~~~~~~~~~~~~~

The quad bus of about 540 bits (512 depth, 16 coverage, position, command and
handshake) crosses the block from the summary region to the two channels.
Over the banks, M1 to M4 are blocked by the macros, M5 and M7 are vertical,
and M8 carries power, so M6 is the only horizontal layer left. An M6 track
has a pitch of 0.064 um, so a bank of 84.0 um has 84.0 / 0.064 = 1,312
tracks across it. The grid's M6 straps (0.288 um for each net every 5.4 um)
take about 11 tracks in 84, or 170 over a bank. All 540 bits cross bank0 to
reach both channels, and they take 540 / 1,312 = 41% of its tracks. Only the
half for channel B (about 270 bits) crosses bank1 and bank2. The rest is
left for the result and control wires.

The pins are placed by script from the port table of the hiz_unit
interface. The 539 quad input pins are centred on the west edge on M4 and
M6, and the result pins are centred on the east edge. The tile store pins
are centred over channel A and the tile reload pins over channel B, both
on the north edge. APB, clocks, resets and scan are on the south edge, with
core_clk at the middle and APB under the output region.

Power grid
----------

The grid has M1 and M2 rails on the row boundaries and a strap layer on each
of M5 to M9. Every layer is joined only to the next, so each via stack lands
on a strap of every layer that it crosses. The M9 straps carry the block's
supply pins, and the chip feeds them at the points stated in the integration
notes.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 16 14 32

   * - Layer
     - Direction
     - Width (um)
     - Pitch per net (um)
     - Ohm/square
     - Vias to the layer above
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54 (rails)
     - 1.268, 0.832
     - M2 to M5 stacks at each M5 strap
   * - M5
     - vertical
     - 0.12
     - 5.4, over a bank 2.16, over a register file 1.08
     - 0.463
     - 2 cuts (0.024 x 0.288) to M6, 5.9 ohm
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - 0.380
     - 28 cuts to M7, 0.29 ohm
   * - M7
     - vertical
     - 0.544
     - 5.4
     - 0.401
     - 147 cuts to M8, 0.056 ohm
   * - M8
     - horizontal
     - 1.6
     - 5.4
     - 0.401
     - 196 cuts to M9, 0.032 ohm
   * - M9
     - vertical
     - 1.6
     - 5.4
     - 0.401
     - feed points
   * - M4 (macro pins)
     - horizontal
     - 0.096
     - 0.77 (bank), 1.54 (file)
     - 0.487
     - 2 cuts to each M5 strap, 5.9 ohm

The resistances are the kit's, per square and per cut (V4 and V5 11.8 ohm,
V6 and V7 8.2, V8 6.3). The kit gives none for M8 and M9, so they are taken
as M7's, which is also what the sign-off command uses. The deck sets the
widths: M6 and M7 at most 0.64 um and an odd multiple of 32 nm, M8 and M9 at
most 2 um with 1 um between wide straps. The cut pitches above M5 are spread
(0.078 um for V6 and V7, 0.114 um for V8), since pdngen's default arrays
break the deck's cut spacing there.

IR-drop budget
~~~~~~~~~~~~~~

Static drop is held to 3% per rail. We design for 3% of the slow corner's
0.63 V, which is 18.9 mV on VDD and on VSS, and the sign-off check measures at
the typical corner, where 3% of 0.7 V is 21 mV. The drop is measured from
the block's own M9 feed points. Any drop in the chip's grid above the block
adds to it and is the chip's share.

The load is the power of run r8's sign-off (82.98 mW at 0.7 V on the
workload), per instance from its power report, with the specification's
macro powers added to each macro's own.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Load
     - Power (mW)
     - Current (mA)
     - Density (uA/um2)
   * - each fakeregfile_64x64, Liberty 5.5 + 2.0
     - 7.5
     - 10.7
     - 46 over the 2 x 2 group
   * - each fakeram_256x128, Liberty 2.8 + 6.0
     - 8.8
     - 12.6
     - 9.0
   * - standard cells
     - 17.6
     - 25.1
     - 1.4 on average, 2 in channel A
   * - total
     - 83.0
     - 118.5
     - 4.8 over the core

The standard cells' current splits by region as their area does: input
7.7 mA, summary 5.1, channel A 4.0, channel B 3.0, north strip 4.9, output
0.2.

Each rail has eight feed points, so each point carries about 15 mA to an
area of 43.2 x 50 um, or a disc of radius b = 26 um. A mesh of straps of
width w at a pitch p per net has an effective sheet resistance of R x p / w,
and a disc fed at its centre over a radius a drops

   dV = I x R x p / w x (ln(b / a) - 0.5) / (2 pi)

From a 1.6 um feed (a = 0.8 um) that is 7.0 mV per ohm of effective sheet.
With 1.6 um straps every 21.6 um, as in run r8, the sheet is 5.4 ohm and the
mesh alone drops 38 mV. At every 5.4 um it is 1.35 ohm and 9.5 mV, half the
budget, and M8 and M9 then cover 59% of their layers, which they can since
they carry no signals.

The register files need the rest of the budget for their own path down.
Each file draws 10.7 mA through 18 M4 strips. Its own M5 straps at 1.08 um
give about 130 crossings of two cuts (0.5 mV), 37 crossings with the M6
straps (1.7 mV) and 5.4 um of M5 between them (0.8 mV). M6, M7 and their
vias add about 1.5 mV over the group. A bank draws 12.6 mA over 1,404 um2,
so M5 straps every 2.16 um keep its share under 2 mV. The standard cells
draw under 1 mV through their rails and stacks at a 5.4 um strap pitch.

Measured with ``analyze_power_grid`` on the repaired placement of run fp1,
with the resistances above, the powers above and the feed points of the
integration notes, the worst drop is 15.0 mV on VDD and 16.0 mV on VSS,
both at the register files. The banks drop 7 to 13 mV, bank3 the most, since
no feed point lies east of x = 180 um. A placement of this floorplan with run
r8's grid drops 96 mV in the same analysis. The routed figures are in the record of run fp1.

Timing budgets
--------------

All paths are budgeted against 1,000 - 30 = 970 ps at SS.

Range tree
~~~~~~~~~~

The range stages reduce the 16 samples to one minimum and one maximum per
pixel (range 1, cycle 2) and the four pixels to qlo and qhi (range 2,
cycle 3). The RTL normalizes in cycle 1, behind the west port register, and
carries 30-bit normalized words. The maximum compares each sample's floor
code with a bit that says whether its low ten bits are nonzero, which orders
samples exactly as their ceil codes do, and the one 20-bit increment that
forms ceil() is done on the quad's maximum in cycle 4.

A tree of 2:1 compare-and-select levels needs two levels for each 4 to 1
reduction, and range 1 also needs the coverage masking in front of the first
level. In run r8 that was the thinnest path of the block. A coverage bit
drove 41 masking selects, and with two 20-bit compare and select levels
behind it the path from s2_coverage to s3_pixel_top had 13.3 ps of setup
slack after placement. Range 2 had 66.4 ps.

Each 4 to 1 reduction is now one level of parallel compares and a one-hot
select. Each of the six pairs among four values is compared once, and a
value is selected when it is covered and beats every other covered value,
the lower index winning a tie. The result is an AND-OR of the four values,
and the coverage enters only the select terms, never the compares. For
example, take the codes 7, 3, 3 and 9 with sample 0 not covered. Sample 1
beats sample 2 on the tie and sample 3 on its value, so the minimum is 3,
and sample 3 alone beats both others for the maximum. With no sample
covered the minimum is the all-ones code and the maximum 0, which lose to
every covered pixel in range 2.

The reduction takes twice the compares of a tree (six instead of three), but
the tree's second select level and the masking selects go. After placement
at commit ff9e396 (make place, 3_3_repair.odb) the worst range 1 path has
244.4 ps of setup slack and range 2 has 286.0 ps. The synthesized
depth_range shrank from 7,611 cells in run r8 to 5,995.

Memory paths
~~~~~~~~~~~~

A bank read presents its address from a register in cycle 6 (setup 50 ps,
55 ps with the macro derate). In cycle 7 the lanes see the word 218 ps after
the edge (240 ps with derate). One AND-OR gate then picks the old word from
the pending write word (the bypass), the bank word and the clear depth, and
one 32-bit compare and the write-word select follow. That is about
240 + 60 + 310 + 50 + 20 = 680 ps (estimate).

The three selects of that gate come from registers loaded in cycle 6, so
they settle long before the bank word arrives. Each lane has its own copy of
the bypass bit, and each pair of lanes its own copy of the read's hit bit, so
a copy drives only the selects beside it. In run r8 one bypass register drove
1,141 pins through 40 buffers, reached the selects 387 ps after the edge, and
nine pins of that net were over the 320 ps slew limit at sign-off. The hit
copies trade the load on the valid lookup against the fanout of each copy.
With one for each bank the hit reached its selects 333 ps after the edge
(run b2), and with one for each lane the lookup closed at +76.1 ps
(run b3). The copies carry a keep attribute, since Yosys merges registers
that have the same input, so the synthesized netlist must show them by name
(``lane_bypass[0]`` to ``[15]`` and ``bank_found[0]`` to ``[7]``). Each
lane's select is a module of its own (``word_select``), because ABC, which
does not know that the bank word arrives late, put it five gates deep when
the select was flat (run b1).

The clear depth is the gate's third input. The banks keep a copy of it for
each bank (``clear_depth[0]`` to ``[119]``, 30 bits a bank), loaded with the
same enable and data, and each copy drives only the selects of its bank's
four lanes. A single register for all sixteen lanes reached the selects
through two levels of buffers, 377 ps after the edge, and left the write
word at +47.6 ps after placement at commit f5d3f12 (make place,
3_3_repair.odb). With the copies the selects see the clear depth 261 ps
after the edge (make place at commit 36b8fc8).

The streamer reads the banks through the same gate. It owns the banks only
after the close has left the write stage, and no tested quad issues after
the close, so the bypass bits are clear whenever it reads.

The hit is the valid bit at the read address. The lookup takes the lane's
read address directly, not the port address, because the issue rule never
puts a lane read in a cycle in which a lane write lands. That keeps the
write stage's mask test out of the lookup. A drain advances its address as
the low beat leaves, so the read of the next pair needs no adder in front
of the lookup either.

The macros' inputs need 50 ps of hold, so hold buffers are expected on the
macro input pins, which number about 140 on each bank and each register
file.

Port budgets
~~~~~~~~~~~~

Each interface's budget is taken outside the block, both ways, and the block
keeps the rest of the period less the uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Interface
     - Budget outside
     - Left inside
     - Inside the block
   * - quad input, west
     - 450 ps
     - 520 ps
     - pin to the west port register, and quad_in_ready from the credit
       register
   * - result output, east
     - 500 ps
     - 470 ps
     - east port register to the pins, and res_out_ready to its register
   * - tile store and reload, north
     - 550 ps
     - 420 ps
     - link registers in the north strip to and from the pins
   * - APB, south
     - 4 ns
     - 5.97 ns
     - APB slave on apb_clk
   * - every port in shift
     - 4 ns
     - 5.97 ns
     - scan_in to the first flop of a chain, last flop to scan_out

Every core port meets a register with no logic in between, except for the
normalization if it moves to the west input. Two inputs also drive control
logic, so each is kept off wide fanout. res_out_ready enables only the read
side of the result buffer, that is the port register, the read pointer and
the count. Every result is written into the buffer, including one that goes
straight to the port register and is popped in the same cycle, so none of
the buffer's write enables (75 with LANES = 16) waits for res_out_ready. The
result credits keep the entry at the write pointer free. tile_in_valid
counts a finished reload through a register in the streamer, next to the
north pins, instead of crossing the core to the counters by the APB pins in
the same cycle. Like every other counter, RELOADED is written at the second
edge after its event, here the take of the last reload beat.

An output path also carries the clock insertion delay of its register.
With an insertion delay of about 200 ps (estimate, to be measured after CTS)
and 55 ps clock-to-output, the north link keeps 420 - 200 - 55 = 165 ps for
its wire, so its registers must sit in the strip right under the pins. On
inputs the same delay works against hold, since the input budget has a
minimum of 0 ns, so the 539 west inputs and the 258 tile_in inputs need hold
buffering. The reset gate of a ready or valid output has the same
budget as the north link, from its own synchronizer and, in test_mode, from
the core_rst_n pin in the middle of the south edge.

Stage margins
~~~~~~~~~~~~~

The flow must show a worst setup slack of 10% of the period after placement
(100 ps), 6% after CTS (60 ps) and 3% after global route (30 ps), and a
pre-route estimated delay within 5% of extracted delay on the 500 worst
endpoints.

In run r8 the placed margin was 13.3 ps, on range 1 (s2_coverage to
s3_pixel_top). On the same database (3_3_repair.odb) the summary loop had
87.8 ps and the path from the test to the queue entries 35.2 ps. The RTL has
since changed in those three places (see Range tree, Summary loop and
Credit loop and queue depth). After placement at commit ff9e396 (make place,
3_3_repair.odb) the worst front-end path has 120.2 ps. No run since r8 has
measured the margins after CTS and global route.

After placement at commit 36b8fc8 (make place, 3_3_repair.odb) the worst
path has +9.9 ps, from bank2's read word through a lane's compare to
write_data, and the worst from a read hit copy (``bank_found``) has
+26.3 ps. These lane paths move by tens of picoseconds between placements
of the same lane netlist, so one placement does not settle them. The reset gates of the ready and valid outputs have +97.5 ps or
more in the same run, on the test_mode bypass from core_rst_n.

Correlation
~~~~~~~~~~~

The pre-route estimated delay must be within 5% of the extracted delay on
the 500 worst endpoints. The pre-route estimate is the global-route estimate
of the final netlist. It takes the routed block's final database with the
guides that global route left in it, and puts the flow's per-layer RC on
each guide. The extracted delay takes the same database with its extraction
by the kit's rules. Both are timed at SS.

The 500 endpoints are the 500 worst setup endpoints on the extracted timing,
each with the path that is worst at it. An endpoint's delay is that path's
data delay, from the clock pin of the launching register (so its
clock-to-output is included) or from the input port, to the endpoint. Clock
latency, setup time and input delay are left out. The estimated delay sums
the same cell and net arcs, with the same derate on each arc, under the
estimated parasitics, so only the parasitics differ. The error is
(estimated - extracted) / extracted, and every one of the 500 must lie
within plus or minus 5%. For example, a path of 275.5 ps extracted and
315.9 ps estimated has an error of +14.7% and fails.

Outline
-------

The outline follows from the cell and macro area at the starting utilization
of 52%, counting cells and macros over the core.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - um2
   * - macros, 4 x 1,404.5 + 4 x 234.1
     - 6,554
   * - standard cells (estimate)
     - 4,500 to 6,000
   * - core at 52%, (6,554 + 4,500 to 6,000) / 0.52
     - 21,260 to 24,140
   * - core at a cell area of 5,000 um2
     - 22,220

A 2:1 core of 22,220 um2 is 210.8 x 105.4 um, which was the first plan.
The trial synthesis gave 9,525 flops and about 6,500 um2 of cells after scan
replacement, so the floorplan script sizes the core for 52% utilization at
that area: 223.02 x 111.51 um (run r4). The regions are sized within it as
described under Floorplan.

Expected sizes
--------------

All figures in this section are estimates, to be replaced by the figures of
the trial synthesis and the placed runs.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Flops by group (estimate)
     - Flops
   * - stage 1, payload of about 545 bits
     - 545
   * - stage 2, payload and eight 30-bit partial minima and maxima
     - 785
   * - stage 3, payload, qlo, qhi and the 124-bit fallback summary
     - 720
   * - stage 4, payload, one-hot quarter, merge and history registers and the
       eight use_merge copies
     - 810
   * - queue, six entries of about 550 bits
     - 3,300
   * - lanes, read stage and write word (the bypass entry)
     - 1,090
   * - streamer, link registers and drain buffer
     - 800
   * - valid vectors and clear depths of pairs and banks
     - 480
   * - registers, counters, handshake and output
     - 380
   * - total
     - about 9,000

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Estimate
   * - flops
     - about 9,000, 3,300 um2 as SDFHx1 scan flops
   * - placed cells, LANES = 16, hold buffers and the six-entry queue
       included
     - 38,000 to 50,000
   * - standard-cell area
     - 4,500 to 6,000 um2
   * - macro area
     - 6,554 um2
   * - core at 52%
     - about 22,000 um2
   * - power at 1 GHz
     - 32 mW in macros and 20 to 40 mW in logic

Most of the flops carry the 512-bit depth through stages 1 to 4 and the
queue. The logic power will be measured from the workload run's activity on
the final netlist.
