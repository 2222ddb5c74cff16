r0: constraints on a stand-in top
=================================

While the RTL was being written, both SDCs were brought up on a port-compatible stand-in top
(the eight macros behind the project's own wrappers and a few register slices, kept outside the
repository) and judged with ``signoff run signoff/hiz_unit.toml --early`` on its synthesized
netlist.

The first version gave the two resets no input delay, only the crossings' bound. That passed,
with the note "timed by set_max_delay alone, with no port budget: apb_rst_n, core_rst_n", but a
placement-style timing of the same SDC showed the path from ``apb_rst_n`` through the reset
synchronizer's clear arc to the gated ``apb_pready``::

    apb_pready (output)                  -3000.00  100.77 -3100.77 (VIOLATED)

since a ``set_max_delay`` of one core period that ends on an output loses that output's 4 ns
budget. We then gave each reset an input delay against its own clock and bounded only its paths
into registers. With the hold cut on every path from the port, the early run failed::

    fail port_hold: 2 ports are timed against a clock for setup, with hold cut (give an
    asynchronous one a set_max_delay): apb_rst_n, core_rst_n

The hold cut now covers only the paths into registers, like the bound, and the paths to the
gated ready and valid outputs keep their port budgets for setup and hold. The early run then
passed lock, exceptions, constrained and sdc.

Unchecked here: the scan ports, since the stand-in's chains were not stitched (see r3).
