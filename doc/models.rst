Protocol models
===============

Two explicit-state models in Murphi check the parts of hiz_unit where
requests meet on a shared resource. The first follows the tile store and
reload messages on the north link with the two summary pairs and the depth
banks. The second follows the summary pipeline and its forwarding cycle by
cycle. Both are checked with rumur by ``make model``, which runs
``model/run.sh``, and neither is part of CI.

``model/run.sh`` writes the generated C, the verifiers and their logs to
the folder given as its first argument, else to ``$MODEL_BUILD``, else to
``build/model``. It runs three checks with two threads each and a limit of
five minutes each, prints the state count and verdict of each, and exits
non-zero when a check finds an error or does not finish. A ``NAME=VALUE``
argument overrides a constant in the build copy of the models, which is how
each counterexample below is reproduced::

  model/run.sh /var/cache/hiz_unit/model FORWARD_REGISTERS=2

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Model and set-up
     - States
     - Run time
     - Result
   * - tile_link
     - tile_link.m
     - 1,279,454
     - 28 s
     - no error
   * - summary_forwarding
     - summary_pipeline.m, two blocks, quads back to back
     - 311,082
     - 17 s
     - no error
   * - summary_merge
     - summary_pipeline.m, one block, every function and depth
     - 1,552,062
     - 110 s
     - no error

The figures are from ``make model`` at commit 6c2af2b, which took 3 minutes
28 seconds with generation and compilation. Run times are with two threads
on a machine running other jobs, and vary by about a third with its load.
The forwarding run had 1,591,644 states at commit ef92eb6, when the model
still had the single select of stage 4 with two history registers.

Tile link model
---------------

``model/tile_link.m`` follows the tile messages. The front end issues tile
opens with clear or resume, tested quads and tile closes with store or
discard, whenever quad_in_ready allows. The unit has two summary pairs,
each free, reloading, active or storing, a back-end queue, the four banks
as one resource with a valid bit per word and a latched clear depth, and
the streamer. The memory system takes store packets and reload requests on
tile_out, holds the last whole copy of each tile, and answers a reload
request on tile_in. Software may write CLEAR_DEPTH in any state. One core
reset may hit in any state, and the memory side is reset with it as
hiz_unit interface, Resets, states.

Every message is checked against what its receiver expects. The memory
raises an error for a data beat outside a packet, a packet start inside
one, a beat out of place, a misplaced last flag or a second reload request
in flight. The unit raises an error for reload data while it expects none.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - ownership of pairs
     - The open tile is on an active or reloading pair, and no other pair is
       active or reloading. An open asserts that its pair is free, so no
       pair is reused before its store packet has been sent.
   * - ownership of banks
     - A takeover asserts that the previous tile's depth has been read and
       that no reload still writes the banks. Every bank write and every
       store depth read asserts that its tile owns the banks.
   * - data
     - A one-at-a-time reference keeps the content of the open tile and the
       last stored content of each tile number. The open tile's summary and
       depth words must match it, and every store packet must equal it when
       the memory takes the last beat.
   * - order
     - The reference lists the packets in command order, and each header
       and reload request must be the next one in that list.
   * - deadlock
     - From every state, a state with every pair free, the queue empty and
       both links idle must be reachable without a reset (a rumur liveness
       property).

Size
~~~~

The model has two tile numbers, two pairs, a tile of one summary block and
two depth words, two depth values, a back-end queue of two entries and a
memory with one reload in flight. A store packet is a header, one summary
beat and two depth beats, and a reload is three beats.

This is the smallest size at which the requests collide. Two tile numbers
let a tile be resumed while its own store is still on the link, and let a
reload return the wrong tile. Two depth words let a store or a reset stop
between depth beats. Two values let the latched clear depth differ from the
live register. Two queue entries let a tested quad of the old tile still
wait when the new tile opens. With two pairs and strict alternation, every
role of one pair meets every role of the other.

One reset covers any number of resets. A reset returns the unit to its
reset state and the memory keeps only whole tiles, so the states after a
second reset are states after a first one. A reset in the first step also
gives a copy of the whole state space with no reset left, and the deadlock
property is checked there.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The model leaves out cycle timing, rejected quads, the summary merge (the
summary pipeline model covers it) and the low cycle of quad_in_ready after
each command. It also leaves out reload framing errors, ignored and
reserved commands, the APB crossing (a CLEAR_DEPTH write is one step), a
reload of a tile number that was never stored, and a memory that queues
more than one reload request.

Summary pipeline model
----------------------

``model/summary_pipeline.m`` is the front end of hiz_unit specification,
Pipeline, one clock edge per step, with the summary loop as the RTL builds
it (hiz_unit specification, Summary loop and Forwarding). A quad accepted
in cycle k goes through these steps:

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Cycle
     - Stage
     - Work in the model
   * - k+1
     - stage1
     - A tile open in this stage clears its pair's block-valid vector at
       the end of the cycle.
   * - k+2
     - stage2
     - The read address and the block-valid bit are sampled at the end of
       the cycle.
   * - k+3
     - stage3
     - The quad is matched on pair and block with the merge register (quad
       k-2) and the history register (quad k-3). The younger match, or else
       the macro's word, or the pair's clear summary when the valid bit was
       clear, is loaded into the fallback register. The use_merge choice is
       registered from the match with quad k-1 in stage4 and that quad's
       test.
   * - k+4
     - stage4
     - The quad is tested and merged from the merge register when use_merge
       is set and from the fallback register otherwise. A tile open in this
       stage latches its pair's clear depth.
   * - k+5
     - merge register
     - The merge register writes the memory and sets the block's valid bit
       at the end of the cycle.
   * - k+6
     - history register
     - The entry is matched by the quad three behind it.

The model keeps the summary memory of both pairs and each pair's
block-valid vector and latched clear depth. The front end offers a quad, a
bubble or a tile command in every cycle and never stalls. The eight copies
of use_merge in the RTL share one input, so the model has one.

A quad draws its function, coverage and depths when it reaches the test,
because no stage before it uses them. The states of the first three stages
therefore differ only in pair and block.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - data
     - At the test, the summary that the quad sees equals the summary of a
       one-at-a-time reference that applies the quads in order.
   * - bound
     - Shadow depths, written by the lane rule of every tested quad, stay
       within the reference summary's bounds.
   * - culling
     - A rejected quad has no covered sample that would pass against the
       shadow depths.
   * - idle data
     - The memory word of a block that is not valid, the word of a quad
       that a forwarding register matches, the fallback register while
       use_merge is set, and every table of a closed tile are undefined, so
       any use of them is an error.

A read of the address written on the same edge may return the old or the
new word in the model, and the design must give the same results with
either. The behavioural model of the macro gives the old word. The
block-valid bit is a flop, so its read always gives the old value.

Size and the cut
~~~~~~~~~~~~~~~~

A block is one quad position with two samples, so its partial-layer mask
has two bits and a quad can cover one sample or both. In the merge run,
depths are in units of 0.25 and a code stands for a multiple of 0.5, so
0.25 and 0.75 round down and up to different codes. The tables have two
pairs. Two blocks let a
forwarding entry of another block sit between two quads of one block, and
four quads in flight cover every distance from one to four.

With every function, coverage and depth and quads back to back (the
forwarding set-up with ``ALL_QUADS=true MAX_DEPTH=4``, at commit 6c2af2b),
the check had explored 22 million states after five minutes, with 3.8
million still queued, so the model runs twice.

* summary_forwarding takes quads back to back on two blocks, under LESS and
  GREATER only, at depths 0 and 1.0, with a clear depth of 1.0. It checks
  the data property. The forwarding selects a register by pair, block and
  validity and never by value, and both functions give tested and rejected
  quads, so the other functions add no path through it.
* summary_merge takes every function, coverage, depth and clear depth on
  one block, one quad at a time, and checks all four properties. Blocks are
  independent in the reference, so one block is enough for the merge rule.

The cut leaves out the other six functions and the rounded depths while
quads overlap, and a second block in the merge run. Tile opens with resume
and quads accepted while no tile is open are also left out. A resume fills
the pair before any quad of the tile is accepted, and a quad with no tile
open changes no table. The model ends at the merge register, so the queue,
and the copy of the test result that it takes a cycle after the payload,
are not in it.

The merge run needs codes of more than one bit. With one-bit codes, a
merge rule that joins GREATER quads to the partial layer passed, because a
tested GREATER quad then always has the top code, which bounds every depth.
With codes 0 to 2 that rule fails the bound. Two other faulty rules were
also seen to fail: the quad minimum taken with the code rounded up, and
LEQUAL culling on an equal code.

Design review finding R1
~~~~~~~~~~~~~~~~~~~~~~~~

With ``FORWARD_REGISTERS=2``, stage3 matches the merge register only and
the forwarding run fails within a second. In its trace a quad of block 1 is
accepted in cycle k, a bubble follows, and quads of block 1 are accepted in
cycles k+2 and k+3, the first of them rejected. The first quad writes the
memory at the end of cycle k+5 as the third samples its address. The memory
gives the old word, the rejected quad sets no use_merge, and the first quad
is in the history register, which stage3 no longer matches. The third quad
therefore sees the block's clear summary. This is the read-during-write
edge of design review R1.

With the new word on that edge (``FORWARD_REGISTERS=2
OLD_WORD_ON_COLLISION=false``) the run fails as well, with a quad of block 1
in cycle k and the next in cycle k+3, on the first write of the block. The
valid bit sampled on that edge is still clear, so the quad
takes the clear summary whatever the macro returns. The history match is
therefore needed with either word, and the design with it passes with
either.

Decisions
---------

The specification leaves these points open. The models take the reading
given here, and the RTL must follow it or give the same outcome.

.. list-table::
   :header-rows: 1

   * - Point
     - Decision
   * - pair for a tile open
     - Pairs alternate strictly. After a discard, an open still waits for
       the store packet of the tile before the previous one, although the
       discarded tile's pair is already free.
   * - bank takeover after a discard
     - The new tile takes the banks (clears the valid vector and latches
       its clear depth) only after every older tested quad has written
       them, as if the open passed through the back-end queue.
   * - bank takeover after a resume
     - The new tile also waits for the last depth beat of a reload in
       progress, even when the reloaded tile has been discarded. Those
       beats are taken and written to the banks that the reload still
       holds.
   * - store of a resumed tile
     - A tile can be closed with store once its summary beats are in. The
       header and summary beats may leave, and the depth beats wait for the
       reload's last beat.
   * - start of a store's depth
     - The depth beats wait until every tested quad of the tile has
       written the banks.
   * - clear depth of the banks
     - The banks latch the value taken at the tile open and carried with
       it, never CLEAR_DEPTH at the takeover.
   * - memory after a core reset
     - The memory keeps the last whole copy of each tile. A store cut by
       the reset is lost, and a later resume returns the copy before it.
   * - forwarding registers
     - The merge register and the history register hold the merge results
       of the last two cycles. Bubbles, commands and rejected quads shift in
       empty entries, because the read and write edges are fixed in cycles.
   * - rejected quads
     - A rejected quad makes no memory write, no valid bit and no
       forwarding entry.
   * - block-valid vector
     - A bit is set by the memory write at the end of cycle k+5 and sampled
       with the read address at the end of cycle k+2, so it always belongs
       to the word that returns. A block that is not valid reads as the
       clear summary, formed in stage3 from the pair's latched clear depth.
   * - tile open in the pipeline
     - The open clears its pair's valid vector as it leaves stage1, once the
       pair is granted, and latches the pair's clear depth at the end of its
       stage4, in order with the quads. It does not flush the forwarding
       registers.

At the specification's timing the pair match never changes a result,
because quad_in_ready is low for a cycle after each command. The first quad
of a new tile is accepted at least five cycles after the last quad of the
previous tile, by which time the previous tile has left the merge and
history registers. The forwarding run passes with ``PAIR_MATCH=false``. The
RTL keeps the pair match, which costs a comparator, and has no flush. A
flush would be needed only if a pair could be opened again right after its
own close, which alternation rules out.

The low cycle after a tile open is needed for the clear summary. The open
latches its pair's clear depth at the end of its stage4, and a quad accepted
in the next cycle would form its clear summary in stage3 of that same
cycle, from the depth of the pair's previous tile. With no low cycle after
commands (``COMMAND_GAP=false``) both summary runs fail at once on that
quad. The model holds the clear depth of a pair between tiles undefined, so
the run stops at a read of an undefined value. The earlier form of the
model, which latched the depth and formed the clear summary in the same
stage, passed without the low cycle.

Counterexamples
---------------

Each design rule in the models has a constant, and setting it to the value
in the first column gives the counterexample. Every run below was seen to
fail. The first two rows are gaps in the specification's own wording, and
the others are faults that the design review or the plan already rules out.

.. list-table::
   :header-rows: 1

   * - Constant
     - Counterexample
     - Test that covers it
   * - ``TAKEOVER_IN_ORDER=false``
     - Tested quads of a tile wait in the back-end queue, the tile is closed
       with discard and the next is opened with clear. The takeover needs no
       drain because nothing is stored, and a waiting quad of the discarded
       tile writes the new tile's bank.
     - Tested quads with res_out_ready low, close with discard, open with
       clear, close with store. The stored words must be the clear depth.
   * - ``TAKEOVER_AFTER_RELOAD=false``
     - A resumed tile is discarded after its summary beats and the next is
       opened with clear. The banks are taken while the rest of the reload
       still writes them.
     - Resume with tile_in slowed, discard after the summary beats, open
       with clear, close with store. The stored words must be the clear
       depth.
   * - ``TAKEOVER_AFTER_DRAIN=false``
     - A tile is closed with store and the next opened with clear. The banks
       are taken before the stored tile's depth has been read (design
       review R3).
     - Close with store, then open with clear in the next cycle, with
       tile_out_ready low. Both tiles must match the reference.
   * - ``BANKS_LATCH_AT_OPEN=false``
     - A tile is opened with clear and CLEAR_DEPTH is written before the
       banks are free. The banks take the new value.
     - Close with store, open with clear, write CLEAR_DEPTH while the store
       drains, and store the new tile. Its unwritten words must carry the
       value at its open.
   * - ``REQUEST_AFTER_STORE=false``
     - A tile is closed with store and opened again with resume. The reload
       request leaves ahead of the store packet.
     - Close with store and resume the same tile at once, with
       tile_out_ready low at first. The reload must return the stored data.
   * - ``OPEN_WAITS_FOR_PAIR=false``
     - Tile A is closed with store, tile B opened and discarded, and tile C
       opened on A's pair before A's packet has left.
     - Store, open and discard, then open, with tile_out_ready low. The
       third open must wait for the first packet.
   * - ``MEMORY_RESET_WITH_CORE=false``
     - A core reset cuts a store after its header, and the memory takes the
       next header as a data beat (design review R7).
     - Core reset at several beats of a store and of a reload, then a
       whole store and reload.
   * - ``FORWARD_REGISTERS=2``
     - Same-block quads three cycles apart miss each other (design review
       R1, above).
     - Same-block quads at distances 1 to 4 under every function, with
       bubbles and other-block quads between (test=forward).
   * - ``YOUNGER_FIRST=false``
     - Quads of block 1 in cycles k, k+1 and k+3. The third matches both
       in stage3, takes the older one from the history register and misses
       the quad two ahead.
     - The same spacing, with a different summary after each of the first
       two quads (test=forward, which failed with this edit as design
       review F1 records).
   * - ``CHOICE_AFTER_REJECT=false``
     - Quads of block 1 back to back, the first rejected. use_merge is set
       without the reject, and the second quad takes the merge register,
       which holds no valid summary.
     - A rejected quad followed at once by a quad of the same block
       (test=forward, which failed with this edit as design review F1
       records).
   * - ``CHOICE_REGISTERS=2``
     - The choice is taken one cycle late. Of two quads of block 1 back to
       back, the second uses the choice made for the first, takes the
       fallback register and misses the first quad.
     - Same-block quads back to back (test=forward, distance 1).
   * - ``FALLBACK_ENABLE_STAGE=4``
     - The fallback register is enabled by a quad in stage4 instead of
       stage3, so it is not loaded for a quad behind a bubble or a command.
       The first quad after a tile open already takes a summary that was
       never loaded for it.
     - Quads with idle cycles between them (test=forward, the pattern with
       idle cycles).
   * - ``COMMAND_GAP=false``
     - A quad accepted in the cycle after a tile open takes the clear depth
       of its pair's previous tile (above).
     - Open with a new clear depth and offer a quad in every cycle. The
       first quad must be judged against the new depth, and quad_in_ready
       must be low in the cycle after the open.
