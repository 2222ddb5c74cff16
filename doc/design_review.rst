hiz_unit design review
======================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and reported only faults that they could show with a
failing case. Rows R1 to R8 came from that review. Row C1 came from a second
reading of the plan. Row F1 is the review of a later change to the range
stages, the forwarding path and the queue's test result, row B1 that of a
change to the back end: the lanes' old-word select, the bank read path, the
streamer's drain address, the result buffer and the reload event, and row F2
that of the bank clear depth copies and the port reset synchronizers. Every fix
is now part of the hiz_unit specification and the hiz_unit interface, and
any later change to the architecture is reviewed the same way.

The tests are testbench runs, named by their plusargs, the Murphi models
tile_link and summary_pipeline run by make model, and flow runs, named as in
the run table.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 35 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Quads A, X, Y and D are accepted back to back, and A and D hit block 5.
       A's summary write and D's read fall on the same edge, and forwarding
       from only two quads misses A, so D writes back a summary without A's
       range and mask and later quads are culled wrongly.
     - serious
     - The read is sampled at the end of cycle k + 2 and the write made at
       k + 5. The three previous quads are forwarded, matched on pair and
       block with the youngest first. Quads k - 2 and k - 3, in the merge
       register and the history register, are matched in stage 3 into the
       fallback summary register, and the registered use_merge choice adds
       quad k - 1 from the merge register in stage 4. The loop starts and
       ends at flops.
     - test=forward, Murphi model summary_pipeline
   * - R2
     - With a four-entry queue and quad_in_ready taken from the queue state,
       eleven back-to-back tested quads overflow the queue. With four credits
       instead, rejected quads are accepted at only four in five cycles.
     - serious
     - quad_in_ready is a registered credit, and the queue has as many
       entries as the credit loop is long, six with the revised stages, as
       derived in the specification. Latency is judged on uncontended quads.
     - test=workload (throughput_pct and latency_cycles), test=bursts
   * - R3
     - Tile A closes with store and tile B opens with clear in the next
       cycle. Clearing the one bank valid vector sends A's written depths out
       as the clear depth, B's writes overtake the drain, and B's pair still
       holds an older tile's summaries, so a visible quad of B is culled.
     - serious
     - Each summary pair has its own block-valid vector and latched clear
       depth, and the banks have their own latched clear depth. The new
       tile's bank accesses wait until the streamer has read the previous
       tile's depth.
     - test=tiles, Murphi model tile_link
   * - R4
     - A quad merged under LESS waits in the queue while FUNC is written to
       GREATER. Its lanes write nothing, the summary claims 0.3 over a
       sample at 0.5, and a later LESS quad is culled. An APB reset alone
       also restored an APB-side copy of FUNC while the core kept the old
       one, and the clear depth was read at use.
     - serious
     - FUNC is one register in the core domain, reset by core_rst_n and
       reached over the crossing handshake. Each quad carries its function
       from cycle 1 to the lanes, and the clear depth is latched at each tile
       open.
     - test=registers, test=apb_reset (writes cut in every core cycle of
       the access)
   * - R5
     - A four-level 32-bit compare-and-select tree at about 310 ps a level
       needs about 1,430 ps with clock-to-output, masking, setup and derate,
       against 970 ps.
     - serious
     - The range is formed over two cycles (16 to 4, then 4 to 1), the
       summary read moves one cycle later, and the latency becomes 9 cycles
       (10 with LANES = 8).
     - placed timing at SS of runs r1 to r4 (r4: -0.3 ps)
   * - R6
     - Four banks of 16.72 um and two channels of 25 um need 116.9 um, not
       the 95 um given. The 84 um banks and a 20 um strip filled 104 of
       105 um, and the register-file group overlapped the strip.
     - serious
     - The bank region is about 120 um wide and the other regions narrower,
       the register files sit at y 30 to 86, and the floorplan script states
       the halo above the banks.
     - placements of runs r1 to r4, legal, and make flow-targets on the
       placed databases of runs r3 and r4
   * - R7
     - core_rst_n alone cuts a store after 200 depth beats. The memory
       system, which is not reset, takes the next reload request as beat 201
       and never answers.
     - serious
     - core_rst_n is the shader core's reset. The quad source, the result
       sink and the tile memory system are reset with it and drop any partial
       packet, as the hiz_unit interface (Resets) and the hiz_unit integration
       notes state.
     - test=core_reset (resets at 8 beats of a store and 8 of a reload,
       then a whole store and reload)
   * - R8
     - core_rst_n falls 200 ps before an edge while quad_in_valid and
       quad_in_ready are high. The registered ready, with its synchronous
       reset, stays high to the edge, so the source counts a quad that the
       reset then clears. The other readies and valids and apb_pready behave
       the same way.
     - serious
     - Every ready and valid output is gated by its domain's reset
       synchronizer output, which asserts asynchronously.
     - test=core_reset, test=apb_reset, test=both_resets, test=test_mode,
       whose monitors check every ready and valid 1 ps after each
       assertion
   * - C1
     - Tile A is draining when tile B opens with clear, and B's pair latches
       CLEAR_DEPTH (1.0). If the banks took their clear depth from the live
       register when A's depth has been read, over 500 cycles later, a legal
       write of 0.0 for a later tile would give B's banks 0.0, and a LESS
       quad at 0.5 in B would pass the summary but fail in the lanes.
     - serious
     - The banks load their clear depth from the value latched by the new
       tile's summary pair at its open, carried with the tile open command
       through the queue, never from the live register.
     - test=tiles (a CLEAR_DEPTH write during a drain), Murphi model
       tile_link
   * - F1
     - The change of commits 1133e86 to ff9e396 was read line by line against
       the hiz_unit specification (Pipeline, Summary loop, Forwarding, Credit
       loop and queue depth, Memories, Summary pairs) and the hiz_unit
       interface. Cases worked through: a same-block quad at distances 1, 2
       and 3 with a rejected quad of the block between, a block that still
       reads as clear, the pair swap at a tile open, a core reset with quads
       in stages 3 and 4, a queue pop in the cycle after its push, and ties
       in the one-hot range select. No failing case was found. Protocol
       models, Decisions, said that the RTL also flushes a pair's forwarding
       entries at a tile open, which no version of block_test does.
     - none (a documentation fault)
     - The RTL stays as it is. Protocol models now says that the RTL has the
       pair match and no flush, which its run with FLUSH_ON_OPEN=false shows
       is enough. The summary_pipeline model, which then followed the select
       of stage 4 with two history registers, now has the fallback register
       and the registered choice, and its faults are listed in Protocol
       models, Counterexamples. A
       SymbiYosys proof of the new block_test against that of commit
       11353da, with the stage 4 fields registered from stage 3, passed by
       k-induction at depth 14 (smtbmc, yices), and a yosys SAT proof showed
       the new 4 to 1 reductions equal to the masked compare trees for every
       value and coverage. The same comparison of quad_queue, fed within six
       credits, found no difference in the first 12 cycles after a reset,
       and its 13th cycle did not finish in 30 minutes. Seven edits of the new logic each failed
       test=forward: no history match, no merge register match in stage 3,
       the two matches in the wrong order, the merge match without its valid
       bit, use_merge without the reject, a pop after a push reading the
       entry, and a tie won by neither value.
     - the 12 testbench runs (throughput 100%, latency 9), make model (all
       three checks pass), make xprop
   * - B1
     - The change of commits 75f1cbd to 094a493 was read line by line against
       the hiz_unit specification (Back-end schedule, Memories, Bank
       ownership between tiles, Memory paths, Port budgets, Clock gating) and
       the hiz_unit interface (result port, tile link, registers and event
       counters). Cases worked through: a tested quad that reads in the cycle
       before the write of the same quad index, with that index written or
       not since the open and with the earlier quad passing no sample; a
       word that reads as clear in the lanes and in a drain; a drain stalled
       by tile_out_ready at each beat, its last pair at address 255 and a
       tile open applied at its last beat; a result into an empty, a full and
       a draining buffer under any res_out_ready pattern; a reload's last
       beat with a counter clear or a core reset in the next cycle; the hit
       copies before the first read and after a scan load. No failing case
       was found. The Units table did not list word_select or the clear
       select in depth_lanes.
     - none (a documentation fault)
     - The RTL stays as it is. The hit copies have no reset and can differ
       before the first read, but every use of the bank word follows a read
       that loads them all from one bit, and the bypass copies are loaded in
       every cycle. No new register sits behind a clock gate. The Units
       table and Bank ownership between tiles now describe the select. A
       SymbiYosys proof (abc pdr) showed the new result_output equal at every
       port to that of commit 11353da, with 4 and with 5 slots, for any
       res_out_ready and any results that keep to the credits. The same
       proof of tile_streamer against its old version with the reload event
       registered did not finish in 25 minutes, so the drain address and the
       reload event rest on the reading and the bench. Yosys synth of
       depth_lanes alone keeps all 16 lane_bypass and 8 bank_found flops.
     - the 12 testbench runs on commit 441b231 (throughput 100%, latency 9):
       test=forward for the bypass, test=functions and test=tiles for clear
       words in the lanes and in drains, test=bursts and test=random for
       res_out_ready patterns, and the closing register check of each run
       for RELOADED
   * - F2
     - The change of commits 17aabf7 to db1f5a0 was read against the hiz_unit
       interface (Resets) and the hiz_unit specification (Clocks, resets and
       modes, Memory paths, Port budgets). It gives each depth bank its own
       copy of the clear depth, and each gated ready and valid output its own
       core reset synchronizer. Cases worked through: each port synchronizer
       releasing one cycle before and one cycle after u_core_reset with a quad
       and a tile_in beat offered in every cycle, core_rst_n asserted while
       quad_in_ready is high, test_mode, and a tile open followed by a tested
       quad or by a drain. A port that releases early still shows its
       register, which the registers' reset holds low. A port that releases
       late rises on the same edge as its register, the first edge at which
       ready_q can be high, so quad_in_ready never hides a quad that
       quad_input takes. In test_mode all five synchronizers pass core_rst_n
       straight through. The four clear depth copies have the same enable
       and data and no reset, and no lane or streamer read uses them before
       the bank_apply that loads all four after a tile open, because the
       lanes wait for BANK_LANES and the streamer reads only after a close.
       A generic yosys synthesis of depth_banks keeps all 120 flops. No
       failing case was found.
     - none
     - The RTL stays as it is. A late release of quad_in_ready is safe with
       no cycle to spare, because quad_input takes a quad on ready_q and not
       on the gated port. The port synchronizer must therefore keep two
       stages, and ready_q must keep its reset to 0.
     - signoff run with design and bench (the 12 testbench runs pass,
       throughput 100%, latency 9), make xprop (passes). These runs release
       all five synchronizers on one edge. The skewed release is run by
       ``make reset-skew`` (``tests/reset_skew/run.sh``), which builds the
       testbench with each port synchronizer held to release one edge before
       and one edge after u_core_reset, with a tile open, 64 quads waiting and
       a tile_in beat offered through the release. All eight releases show
       the ports of an unskewed release for 16 cycles and lose no quad. A
       release two edges late (``+late_edges=2``) fails it. The crossings
       check passed on the release 1.0 database.
