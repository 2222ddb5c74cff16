Function checks on the sources
==============================

These are ``signoff run signoff/hiz_unit.toml --only`` runs, the same checks that ``make ci``
runs, with the RTL of commit 7929298. Coverage and the first mutant run used the bench of
commit 12221ad, and the last bench and mutant run the bench of commit 852d8f2.

=========  ============================================================
Check      Result
=========  ============================================================
lock       pass
design     pass, 14 of 14 items
bench      pass, 11 runs in 6.7 s of simulation, about 4 min to build
coverage   99.7% of lines, 99.0% of branches
mutants    30 of 30 caught over all modules, 18 of 20 in control logic
           (29 of 30 before the tile_out_last check below)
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

Three mutants survived the first mutant run. We traced each one's effect at the ports by
hashing every output of a bench copy every 5,000 cycles, with and without the mutant:

* ``rtl/tile_streamer.v:482``, the reset of the register behind tile_out_last lost. It shows
  only in tile_out_last while tile_out_valid is low after a reset. The interface now states
  that tile_out_last is 0 from a reset until the next beat, and the bench checks it in every
  run.
* ``rtl/tile_streamer.v:316``, ``~last_address`` stuck at 1. It adds one bank read at
  address 0 in the cycle of a store's last depth beat. Nothing ever uses that read, since
  every later user of the bank output issues its own read first, so no port shows it. It
  stays a survivor.
* ``rtl/apb_registers.v:112``, ``request_done || request_fail`` stuck at 1. Each APB command
  is then taken into the core twice, which moves a counter read's sample later and delays
  the failure of an access caught by a core reset. Both stay within what the interface
  allows (the order of counting against a read is free, and a testbench must not depend on
  the number of wait states). A bound on the failure time would catch it, but the RTL itself
  took up to 129 ns to fail an access that the reset met in its crossing, so we stated no
  such bound. It stays a survivor.
