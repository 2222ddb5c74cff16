hiz_unit interface
==================

This document fixes what is seen at the ports and registers of hiz_unit,
fully enough to build a testbench and a reference model from it. Where two
requests can meet on one address or resource, it gives the outcome, or says
that the order is free.

Ports
-----

All core ports are sampled and driven on the rising edge of core_clk. The
APB ports belong to apb_clk. A transfer on a valid/ready link happens in a
cycle in which both valid and ready are high. An output holds valid and its
data until the transfer, except that a core reset drops it. An input offer
may change or be withdrawn until it is taken. No ready depends on the valid
of its own link in the same cycle, and every ready and valid output comes
from a register, gated low by its domain's reset. apb_clk may stop while no
APB access is in progress, and core_clk while no quad, result, packet or
register access is in flight. An access made while core_clk is stopped
completes after it runs again.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - core_clk
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - apb_clk
     - in
     - 1
     -
     - register clock, 100 MHz, asynchronous to core_clk
   * - apb_rst_n
     - in
     - 1
     - async
     - register interface reset, active low
   * - quad_in_valid
     - in
     - 1
     - core_clk
     - a quad or tile command is offered
   * - quad_in_ready
     - out
     - 1
     - core_clk
     - the unit takes it in this cycle
   * - quad_in_op
     - in
     - 2
     - core_clk
     - 0 quad, 1 tile open, 2 tile close, 3 reserved
   * - quad_in_x, quad_in_y
     - in
     - 4 each
     - core_clk
     - quad position in the tile, 0 to 15
   * - quad_in_coverage
     - in
     - 16
     - core_clk
     - sample coverage, bit 4 x pixel + sample
   * - quad_in_depth
     - in
     - 512
     - core_clk
     - sample depths, word 4 x pixel + sample at bits [32 x index +: 32]
   * - res_out_valid
     - out
     - 1
     - core_clk
     - a result is offered
   * - res_out_ready
     - in
     - 1
     - core_clk
     - the sink takes it
   * - res_out_mask
     - out
     - 16
     - core_clk
     - covered samples that passed and were written
   * - res_out_x, res_out_y
     - out
     - 4 each
     - core_clk
     - the quad's position
   * - res_out_culled
     - out
     - 1
     - core_clk
     - the hierarchical test rejected the quad
   * - tile_out_valid, tile_out_ready
     - out, in
     - 1 each
     - core_clk
     - tile store and reload request link
   * - tile_out_last
     - out
     - 1
     - core_clk
     - final beat of a packet
   * - tile_out_data
     - out
     - 256
     - core_clk
     - beat data
   * - tile_in_valid, tile_in_ready
     - in, out
     - 1 each
     - core_clk
     - tile reload data link
   * - tile_in_last
     - in
     - 1
     - core_clk
     - final beat of a reload
   * - tile_in_data
     - in
     - 256
     - core_clk
     - beat data
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - apb_clk
     - APB3 control
   * - apb_paddr
     - in
     - 8
     - apb_clk
     - byte address, bits [1:0] ignored
   * - apb_pwdata
     - in
     - 32
     - apb_clk
     - write data
   * - apb_prdata
     - out
     - 32
     - apb_clk
     - read data, valid in the completing cycle of a read
   * - apb_pready
     - out
     - 1
     - apb_clk
     - access completes in this cycle
   * - apb_pslverr
     - out
     - 1
     - apb_clk
     - access failed, valid with apb_pready
   * - test_mode
     - in
     - 1
     - static
     - 1 bypasses the reset synchronizers for the tester
   * - scan_en
     - in
     - 1
     - both
     - 1 shifts the scan chains
   * - scan_in, scan_out
     - in, out
     - 8 each
     - both
     - scan chains 0 to 6 on core_clk, 7 on apb_clk

In functional operation test_mode and scan_en are 0. The RTL ties scan_out
to 0, and the chains are stitched into the netlist by the flow.

Tiles, quads and samples
------------------------

A tile is 32 x 32 pixels with 4 samples a pixel. It is addressed in quads of
2 x 2 pixels, so quad_in_x and quad_in_y each run from 0 to 15. Pixel p of a
quad (0 to 3) lies at pixel column 2 x quad_in_x + (p mod 2) and pixel row
2 x quad_in_y + (p div 2), so pixel 0 is the top left one and the order is
raster order. Sample index i = 4 x p + s covers coverage bit i and depth word
i, where s is the sample number within the pixel.

A block is 4 x 4 pixels, that is 2 x 2 quads. The tile has 64 blocks.

.. list-table::
   :header-rows: 1

   * - Name
     - Value
   * - quad index
     - 16 x quad_in_y + quad_in_x (0 to 255), the depth bank address
   * - block index
     - 8 x (quad_in_y div 2) + (quad_in_x div 2) (0 to 63)
   * - quad within block
     - q = 2 x (quad_in_y mod 2) + (quad_in_x mod 2)
   * - block mask bit of sample i
     - 16 x q + i

Depth values
------------

Depths are IEEE 754 single-precision words. Every depth that enters the
unit, from a quad or from the clear depth register, is first normalized:

.. list-table::
   :header-rows: 1

   * - Input word
     - Normalized value
   * - +0.0 and positive values up to 1.0, denormals included
     - unchanged
   * - -0.0 and every negative value, -Inf included
     - +0.0 (0x00000000)
   * - values above 1.0 and +Inf
     - 1.0 (0x3F800000)
   * - NaN of either sign
     - 1.0 (0x3F800000)

Denormals are kept exactly. A normalized depth is at most 0x3F800000, so
bits [31:30] are 0 and two depths compare as unsigned integers of their low
30 bits. All compares in this document are on normalized values. Reloaded
depth words (tile_in) are written to the banks as they arrive, with no
normalization, and must be words that this unit stored.

The summaries keep 20-bit depth codes. For a normalized depth d, the code
rounded down is floor(d) = d[29:10] and the code rounded up is
ceil(d) = d[29:10] + (d[9:0] != 0). A code c stands for the depth c x 1024.
At the ends of the range, floor(+0.0) = ceil(+0.0) = 0 and
floor(1.0) = ceil(1.0) = 0xFE000, so no code overflows. For example,
0x3F7FFFFF has floor 0xFDFFF and ceil 0xFE000, and the smallest denormal
0x00000001 has floor 0 and ceil 1.

Compare functions
-----------------

The compare function register FUNC selects how a sample's depth q is tested
against the stored depth d. A covered sample that passes is written, so d
becomes q.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Pass when
   * - 0
     - NEVER
     - never
   * - 1
     - LESS
     - q < d
   * - 2
     - EQUAL
     - q = d
   * - 3
     - LEQUAL
     - q <= d
   * - 4
     - GREATER
     - q > d
   * - 5
     - NOTEQUAL
     - q != d
   * - 6
     - GEQUAL
     - q >= d
   * - 7
     - ALWAYS
     - always

A quad takes the value of FUNC at its acceptance and keeps it to the end,
for both the hierarchical test and the lanes.

Quads and results
-----------------

Every accepted quad (op 0) gives exactly one result on res_out, in the order
of acceptance. Tile commands give no result. The result carries the quad's
position, res_out_culled, and res_out_mask with bit i set when sample i was
covered, passed and was written.

The outcome of a quad is exactly that of handling the quads of a tile one at
a time in acceptance order. This holds for quads of the same block and the
same quad position at any distance, including back to back and up to four
apart, and for any mix of compare functions. The order is never free for
quads.

A quad accepted while no tile is open gives a result with res_out_culled = 1
and an empty mask, changes no state and counts one error.

Hierarchical test
-----------------

Each block has a summary (zmin, zmax, pmax, mask): 20-bit codes zmin, zmax
and pmax, and a 64-bit partial-layer mask. It bounds every stored depth of
the block:

* every sample's depth is at least zmin x 1024,
* a sample whose mask bit is set has a depth of at most pmax x 1024,
* a sample whose mask bit is clear has a depth of at most zmax x 1024.

For a quad, let C be its coverage placed at the block mask bits of its
samples, qlo the minimum of floor(d) and qhi the maximum of ceil(d) over its
covered samples. The bound over the covered samples is

* zhi = pmax, where every covered sample's mask bit is set,
* zhi = zmax, where no covered sample's mask bit is set,
* zhi = max(zmax, pmax) otherwise,

and zlo = zmin. The quad is rejected (culled) when its coverage is empty, or
when its function and range satisfy the condition below.

.. list-table::
   :header-rows: 1

   * - Function
     - Rejected when
   * - NEVER
     - always
   * - LESS
     - qlo >= zhi
   * - LEQUAL
     - qlo > zhi
   * - GREATER
     - qhi <= zlo
   * - GEQUAL
     - qhi < zlo
   * - EQUAL
     - qhi < zlo or qlo > zhi
   * - NOTEQUAL, ALWAYS
     - never

Each condition implies that no covered sample can pass, so a rejected quad's
mask is empty, exactly as the lanes would have found. A rejected quad gives
res_out_culled = 1, writes nothing and leaves the summary unchanged. Every
other quad is tested: the lanes test each covered sample, and res_out_culled
is 0 even where no sample passes.

Summary merge
-------------

A tested quad updates its block's summary before the lanes run, from its
range and coverage alone. This is the masked two-layer rule. Let
(zmin, zmax, pmax, mask) be the summary before the quad and FULL the mask
with all 64 bits set.

Under LESS, LEQUAL and ALWAYS, every covered sample is left at a depth of at
most qhi x 1024, so the covered samples join the partial layer:

* zmin' = min(zmin, qlo)
* m = mask | C
* p = qhi where mask is empty, else max(pmax, qhi)
* where m = FULL: zmax' = p, pmax' = p, mask' = 0
* otherwise: zmax' = zmax, pmax' = p, mask' = m

Under EQUAL, NOTEQUAL, GREATER and GEQUAL the range is widened to the
quad's, and the mask is kept:

* zmin' = min(zmin, qlo)
* zmax' = max(zmax, qhi)
* pmax' = max(pmax, qhi)
* mask' = mask

For example, a block at the clear depth 1.0 (zmin = zmax = pmax = 0xFE000,
empty mask) that takes four LESS quads at 0.5 (code 0xFC000) covering all 64
samples ends with zmin = 0xFC000, zmax = pmax = 0xFC000 and an empty mask,
so that a later LESS quad at 0.75 is culled.

A block that has not been written since its tile was opened with clear reads
as the clear summary: zmin = floor(c), zmax = pmax = ceil(c), empty mask,
where c is the tile's clear depth.

Tile commands
-------------

quad_in_op 1 and 2 are tile commands. Their fields lie in the low bits of
quad_in_depth, and the other bits of quad_in_depth, quad_in_x, quad_in_y and
quad_in_coverage are ignored.

.. list-table::
   :header-rows: 1

   * - Command
     - quad_in_depth[15:0]
     - quad_in_depth[16]
   * - tile open (op 1)
     - tile number
     - 1 resume (reload from tile_in), 0 clear
   * - tile close (op 2)
     - ignored
     - 1 store on tile_out, 0 discard

A tile open while a tile is open, or a tile close while none is, is ignored
and counts one error. A reserved command (op 3) is accepted, ignored and
counts one error. For quad_in_ready and for cost it counts as a tile command.

At a tile open with clear, the tile's clear depth is the normalized value of
CLEAR_DEPTH at that moment, and every depth and summary of the tile reads as
that depth until written. A write of CLEAR_DEPTH after the open affects only
later tiles, even while the previous tile is still being stored. At a tile
open with resume, the unit sends a reload request on tile_out and takes the
tile's summaries and depths from tile_in.

A tile close ends the tile. Quads accepted before it belong to it. A quad
accepted after it and before the next open finds no tile open (see Quads and
results). With store, the unit sends the tile's
packet on tile_out. With discard, the tile is lost.

The unit has two summary pairs, so a tile can be opened while the previous
one is still being stored. The pairs alternate: a tile open always takes the
pair that the previous tile did not use, and waits until that pair is free,
that is until the store packet of the tile before the previous one has been
sent. This holds after a discard too, so an open after a discard may wait for
an older store.

Cost and order of commands
~~~~~~~~~~~~~~~~~~~~~~~~~~

After any tile command is accepted, quad_in_ready is low for at least one
cycle. After a tile open it stays low until a summary pair is free, and
after a resume until the 32 summary beats of the reload have been taken.

The depth banks hold one tile, and pass to a new tile only after every quad
of the previous tile has been handled. A tested quad of a new tile waits
until the previous tile's depth has been read for its store packet, and for a
resumed tile until all of its depth beats have been taken. The close of a
resumed tile waits until its reload has taken the last depth beat, so a
store packet never carries a half-reloaded tile. The 32 summary beats of a
store packet take two cycles each, because each summary memory has one read
port, and the depth is then read at one bank address every two beats, so with
tile_out_ready high a tested quad waits up to about 590 cycles after the
close. Rejected quads of
the new tile go on during that time, until the first tested quad, since
results leave in order.

Tile packets
------------

Store packet
~~~~~~~~~~~~

A stored tile is one packet of 545 beats on tile_out, with tile_out_last on
the final beat.

.. list-table::
   :header-rows: 1

   * - Beat
     - Contents
   * - 0
     - header: [15:0] tile number, [17:16] = 1 (store), other bits 0
   * - 1 to 32
     - summaries of blocks 2k and 2k + 1 at beat 1 + k
   * - 33 to 544
     - depth of quad index a, at beats 33 + 2a (pixels 0 and 1) and 34 + 2a (pixels 2 and 3)

A summary beat holds two blocks, each as a range word and a mask word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Contents
   * - [19:0], [39:20], [59:40]
     - block 2k zmin, zmax, pmax
   * - [63:60]
     - 0
   * - [127:64]
     - block 2k mask
   * - [191:128]
     - block 2k + 1 range word, as bits [63:0]
   * - [255:192]
     - block 2k + 1 mask

A depth beat holds two pixels of one quad: [127:0] the lower pixel and
[255:128] the higher one, each as four samples with sample s at bits
[32 x s +: 32]. Depths and summaries that were never written go out as the
clear summary and the clear depth of the stored tile.

Reload
~~~~~~

A tile open with resume sends a one-beat request on tile_out: [15:0] the tile
number, [17:16] = 2 (reload), other bits 0, tile_out_last = 1. The memory system answers on
tile_in with 544 beats, the 32 summary beats and then the 512 depth beats of
the store packet without its header, with tile_in_last on the final beat. The
memory system serves the requests of one tile in the order in which they
leave on tile_out, so a reload after a store of the same tile returns the
stored data.

The unit takes exactly 544 beats for a reload. A beat whose tile_in_last does
not match its position (set before beat 544, or clear on it) counts one
error, and its data is used. tile_in_ready is low whenever no reload is
expected.

Order on tile_out
~~~~~~~~~~~~~~~~~

Packets leave in the order of the commands that made them. A reload request
waits until the store packet before it has been sent. A packet is never
interleaved with another.

Registers
---------

The registers are reached over APB3 on apb_clk. Every register lives in the
core domain, so every access crosses to core_clk and back through one
request and acknowledge handshake, and takes several wait states. A testbench
must not depend on their number.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - FUNC
     - RW
     - 1 (LESS)
     - [2:0] compare function, other bits read 0
   * - 0x04
     - CLEAR_DEPTH
     - RW
     - 0x3F800000 (1.0)
     - [31:0] clear depth, as written
   * - 0x08
     - STATUS
     - RO
     - 0
     - [0] tile open, [1] from the acceptance of a close with store until the
       last beat of its packet has been taken, [2] from the acceptance of an
       open with resume until its last reload beat has been taken, each up to
       2 core cycles late. Other bits read 0. Bits 0 and 2 may read either
       value while a tile open waits.
   * - 0x0C
     - COUNTER_CLEAR
     - WO
     - 
     - any write sets every counter to 0, reads 0
   * - 0x10
     - QUADS
     - RO
     - 0
     - quads accepted (op 0)
   * - 0x14
     - CULLED
     - RO
     - 0
     - results sent with res_out_culled = 1
   * - 0x18
     - PASSED
     - RO
     - 0
     - sum of the set bits of res_out_mask over the results sent
   * - 0x1C
     - STORED
     - RO
     - 0
     - store packets sent whole
   * - 0x20
     - RELOADED
     - RO
     - 0
     - reloads taken whole
   * - 0x24
     - ERRORS
     - RO
     - 0
     - command errors and reload framing errors

Counters are 32 bits and wrap. QUADS counts at acceptance, CULLED and PASSED
when the result is transferred on res_out, STORED at the transfer of a store
packet's last beat and RELOADED at the last reload beat. ERRORS counts a
command error or a quad with no tile open at its acceptance, and a framing
error at its beat.

An access to any other address, or a write to a read-only register, ends
with apb_pslverr = 1 and has no effect. A read of COUNTER_CLEAR returns 0
with no error. A failed read returns 0.

Timing of register accesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An access is handled in the core at one core cycle between its setup phase
and its completion. A counter read returns the count at that cycle, so counts
made during the access may or may not be included: the order is free. A
write of FUNC applies to every quad accepted after the access completes and
to none accepted before its setup phase. For quads accepted during the
access, the order is free. A write of CLEAR_DEPTH applies to every tile
opened after the access completes.

Resets
------

Each reset is asserted asynchronously and released synchronously, through a
two-flop synchronizer in its own domain. In test_mode the synchronizers are
bypassed and the pins act directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - core_rst_n
     - 6 apb_clk periods (60 ns), both clocks running
     - the open tile is lost, both pairs become free, the pipeline, queue and
       any packet in progress on tile_out or tile_in are dropped, FUNC,
       CLEAR_DEPTH and the counters return to their reset values
   * - apb_rst_n
     - 6 apb_clk periods (60 ns), both clocks running
     - the APB interface returns to idle. FUNC, CLEAR_DEPTH, the counters
       and the core are unchanged, except that a write already in flight
       may or may not take effect, and does so before the reset ends

While core_rst_n is low, quad_in_ready, tile_in_ready, res_out_valid and
tile_out_valid are low, from the moment it asserts, and no transfer happens
on those links. Every APB access that starts or is in progress while the
core is in reset ends with apb_pslverr = 1 and no effect, except that the APB
side sees the core reset through a synchronizer, up to four apb_clk cycles
late, at both its assertion and its release. An access that completes within
four apb_clk cycles after core_rst_n asserts may therefore complete normally,
and a write that completes so is undone by the reset. An access that starts
within four apb_clk cycles after the release may still end with
apb_pslverr = 1. An access that starts within four apb_clk cycles before the
release may instead wait for it and complete normally. tile_out_last is 0
from the first core_clk edge after core_rst_n asserts until the first beat
is offered on tile_out after the reset. While apb_rst_n is
low, apb_pready is low. After each reset ends, the first access may be
offered in the first cycle: quad_in_ready rises within 8 core cycles of the
release of core_rst_n, and an APB access that starts in the first apb_clk
cycle after the release of apb_rst_n completes normally.

The quad source, the result sink and the tile memory system are reset with
core_rst_n. They drop any partial packet, and after the reset the link starts
at a packet boundary.

Performance
-----------

A rejected quad costs one core cycle and a tested quad 32/LANES cycles
(2 with LANES = 16). With a resident tile, the output always ready and a
quad offered in every cycle, the unit takes quads at exactly that cost.

The latency of a quad is the cycle of its result's transfer on res_out less
the cycle of its acceptance. The back end takes quads in order, each for its
stated cost, and a quad reaches it five cycles after its acceptance. A quad
accepted in cycle t is uncontended when every earlier quad's stated cost has
run out by cycle t + 5 (counting each cost from the later of that quad's own
t + 5 and the end of the previous one), and res_out_ready is high from its
acceptance to its result. Tile commands count as a cost of one cycle here,
except that the waits stated under Cost and order of commands make a quad
contended. With LANES = 16 a tested quad writes the banks two cycles after
it starts, and no tested quad starts in that cycle: one that would waits a
cycle and is contended. A quad is also contended when, at its acceptance,
the unit still holds an earlier quad that res_out_ready low, a wait under
Cost and order of commands or a wait for a write held up, or an earlier quad
that is contended in this way. An uncontended quad has a latency of 9 cycles with LANES = 16 and
10 with LANES = 8, against the specification's limit of 12.

The testbench's workload run prints two figures over a window of one
resident tile with the output always ready. ``FIGURE throughput_pct P`` is
100 times the stated cost of the window's quads over the core cycles from
the acceptance of its first quad to that of the first quad after it.
``FIGURE latency_cycles L`` is the largest latency of the uncontended quads
in the window.
