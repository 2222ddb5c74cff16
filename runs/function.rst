Function checks on the sources
==============================

These are ``signoff run signoff/hiz_unit.toml --only`` runs on commit 12221ad (RTL of commit
7929298, the testbench and reference model of commit 12221ad), the same checks that ``make
ci`` runs.

=========  ============================================================
Check      Result
=========  ============================================================
lock       pass
design     pass, 14 of 14 items
bench      pass, 11 runs in 6.7 s of simulation, about 4 min to build
coverage   99.7% of lines, 99.0% of branches
mutants    29 of 30 caught over all modules, 18 of 20 in control logic
=========  ============================================================

The workload run prints ``FIGURE throughput_pct 100.00`` (a stated cost of 2,607 cycles over
2,607 measured) and ``FIGURE latency_cycles 9``.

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

Three mutants survived and are getting better tests:

* ``rtl/tile_streamer.v:482``, the reset of the register behind tile_out_last lost,
* ``rtl/tile_streamer.v:316``, ``~last_address`` stuck at 1 in the bank read of a store,
* ``rtl/apb_registers.v:112``, ``request_done || request_fail`` stuck at 1, so the APB
  request drops at once.
