Function checks on the sources
==============================

These are ``signoff run signoff/hiz_unit.toml --only`` runs, the same checks that ``make ci``
runs, on the frozen RTL of commit a3ba5de and the bench of commit b045aad.

=========  ============================================================
Check      Result
=========  ============================================================
lock       not applicable, no lock folder beside the checkout
design     pass, 14 of 14 items
bench      pass, 12 runs in 7.2 s of simulation, 112 s with the build
coverage   99.7% of lines (695 of 697), 99.2% of branches (380 of 383), 212 s
mutants    30 of 30 caught over all modules, 18 of 20 in control logic, 467 s
=========  ============================================================

The workload run prints ``FIGURE throughput_pct 100.00`` (a stated cost of 2,607 cycles over
2,607 measured) and ``FIGURE latency_cycles 9``. Before commit b045aad the 11 runs took 6.7 s
of simulation, so the reset sweeps and the test_mode run add about 0.5 s to CI.

Before these runs passed, the bench found one RTL fault and several of its own. The first
tested quad after a tile open with clear had a latency of 10, because the banks changed hands
only when the open reached the write stage. The open is now applied when it issues with the
banks free. The other failures were the bench's: an APB write still in flight when the core
reset asserted was expected to fail, where the APB side sees the reset up to four apb_clk
cycles late (the interface now states that window), and quads accepted during a swept FUNC
write were checked against the old function, where the order is free (the bench now holds the
quads during that write). The first bench build also produced a 243 MB C++ file, because
Verilator inlined the bench's tasks with their loops unrolled at every call, so its loops now
carry ``unroll_disable``.

Resets
------

Each reset requirement of the specification and of the hiz_unit interface (Resets) is
covered as follows. The monitors run in every run, the rest in the runs named.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Requirement
     - Runs
     - How
   * - no transfer while the logic behind a port is in reset
     - all
     - quad_in_ready, tile_in_ready, res_out_valid and tile_out_valid must be low 1 ps after
       core_rst_n falls and at every edge while it is low, and apb_pready while apb_rst_n is
       low. An APB access that meets a core reset must end with apb_pslverr, unless it
       completes within four apb_clk cycles of the assertion.
   * - each reset alone in mid-traffic
     - core_reset, apb_reset, test_mode
     - 6 core resets in random traffic, 8 in store packets and 8 in reloads, 6 APB resets with
       a counter read in flight, and 3 of each in test_mode
   * - an access in the first cycle after each reset ends
     - core_reset, apb_reset, both_resets, test_mode
     - the quad source holds a tile open through every core reset, which must be taken within
       8 core cycles of the release, and an APB access is set up in the first apb_clk cycle
       after each release
   * - resets at the minimum length, alone and together
     - all reset runs
     - every reset lasts exactly 6 apb_clk periods, 60.0 ns or 60.084 ns on the 10.014 ns clock
       that drifts against core_clk
   * - from a random start state
     - core_reset, apb_reset, both_resets
     - every sweep step starts from 10 to 50 random quads on a newly opened tile, with a random
       FUNC or CLEAR_DEPTH write in some steps
   * - in each cycle of a transfer between the clocks
     - core_reset, apb_reset, both_resets
     - the reset, or both, falls 1.3 ns after the setup edge of a register write, then 1.02 ns
       later at each step, until the access has completed ahead of the reset three times.
       Every sweep took 61 steps, for a write and a read under each of the three kinds, 366
       resets in all
   * - both resets partly overlapping
     - both_resets
     - the APB reset falls 0.7 to 51.8 ns into a core reset, in 8 cases
   * - test_mode, with each reset pin acting directly
     - test_mode
     - traffic with stores, reloads and register reads, then each reset alone and both
       together in mid-traffic

Before commit b045aad the sweeps moved by 3.7, 2.9 and 1.3 ns, so they skipped core cycles of
the crossing, the core and APB resets alone were swept over writes only, and every reset was
60 ns, which is 0.084 ns short of the minimum on the drifting clock of three runs. test_mode was
never set. The new sweeps found one fault of the bench and none of the RTL: a read that
completes normally within the four-cycle window after a core reset returns the register's value
from before the reset, where the bench wanted 0. It now wants 0 only with apb_pslverr. No case
fails, so no reset case is listed as a miss.

Counter wrap
------------

No bench run can count to 2\ :sup:`32`, and the bench may not reach into the design, so the
wrap is checked by the scan capture test (Scan capture below), which loads every counter with
ffffffff through the chains and lets one event of each counter land.

Surviving mutants
-----------------

Two mutants survive, in the mutant runs of commits 852d8f2 and b045aad alike. Neither can change anything seen at the
ports in any order that the interface allows, so no test can kill either.

``rtl/tile_streamer.v:316``, ``~last_address`` stuck at 1, adds one bank read in the cycle in
which a store's last depth beat is taken, at address 255 + 1, which wraps to 0. A read changes
only the four macros' read registers and the four ``read_valid`` flops of ``bank_read``. It
writes no word and no valid bit. The beat itself is taken at that edge from the read before, so
it goes out unchanged, and the streamer then returns to idle with its beat valid low. The next
user of the bank output is the lanes or a later store, and each of them reads the banks itself
in the cycle before it uses the data. The lanes use ``bank_data`` only for a tested quad, one
cycle after that quad's own read, and the streamer uses it in its depth beats, after its own
read. While the streamer holds the banks the lanes have no tested quad of the old tile left
(the close must reach the write stage before the drain starts) and make no access, so the extra
read takes no access from them. With LANES = 8 the same holds, because the second half of a
quad also follows its own read with no streamer read between.

``rtl/apb_registers.v:112``, ``request_done || request_fail`` stuck at 1, drops the APB
request one apb_clk cycle after it rises. The access is still in progress, so it raises the
request again while the acknowledge has not come back, and the core takes the same held
command each time the request rises. Every take falls between the setup phase and the
completion. The completing request is raised one apb_clk edge before the edge at which
``request_done`` is seen, and its take follows three core cycles later, while the completion
comes one apb_clk cycle after ``request_done``. The paddr, pwrite and pwdata that each take
holds are those of the one access, which the master keeps stable. So:

* a FUNC or CLEAR_DEPTH write writes the same value again, which is the outcome of one write
  handled at the first take,
* COUNTER_CLEAR clears again, which is the outcome of one clear handled at the last take,
* a read returns the word of the last take, a count at a core cycle inside the access, where the
  interface leaves the order free,
* an access caught by a core reset fails after the four-cycle wait on the synchronized reset,
  with no effect, as without the mutant, only later,
* an APB reset drops the request as before, and a write then in flight may or may not land.

What changes is the number of wait states and the time an access takes to fail, and the
interface states neither, so a testbench must not depend on them.

Scan capture
------------

``make scan-capture`` runs ``tests/scan/capture.sh`` on the final database, after the scan shift
test. It is outside CI. The load, the capture and the unload are described with the test.

.. list-table::
   :header-rows: 1

   * - Database
     - Compared flops
     - Differences
     - Counters
     - Time
   * - r8 6_final, seed 1
     - 9,510 of 9,524
     - 0 at capture, 0 at unload
     - all six wrapped (QUADS 0, CULLED 0, PASSED 15, STORED 0, RELOADED 0, ERRORS 2)
     - 667 s, 227 s of it the flush
   * - r8 6_final, seed 7
     - 9,510 of 9,524
     - 0 at capture, 0 at unload
     - all six wrapped
     - 282 s, reusing the flush

The test was fed one bad input, a copy of r8's final netlist in which the D pin of
``u_apb_registers/passed[0]`` was moved to the flop's own QN net, so that the flop captures the
inverse of its loaded 1 where the RTL gives 1 (ffffffff + 16 = 0000000f). The flush test still
passed on it, and the capture test failed on that flop alone::

    MISMATCH capture chain 6 flop 111: 0, RTL 1
    MISMATCH unload chain 6 flop 111: 0, RTL 1
    chain  flops  compared  unknown  load  capture  unload  result
        6   1350      1348        0     0        1       1  FAIL
    CAPTURE FAIL
        capture chain 6 flop 111 \u_apb_registers/passed[0]$_SDFF_PP0_
        unload chain 6 flop 111 \u_apb_registers/passed[0]$_SDFF_PP0_
    CAPTURE FAIL (simulation)

The other seven chains passed, and the script exited with 1.

Not checked: the streamer's one-hot phase flops and the two flops that synthesis made in the
result buffer, which are loaded but not compared, the four reset synchronizer flops, which are on
no chain, and the capture paths' timing.
