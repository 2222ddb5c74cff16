# Scan shift simulation

hiz_unit has eight scan chains, stitched by `flow/scan.tcl` after global placement. Chains 0 to
6 take the core_clk flops and chain 7 the apb_clk flops, each from `scan_in[n]` to `scan_out[n]`.
The clock tree stage stitches every chain again, with the same flops, in the order of their
clock leaves, so a database from before the tree and one from after it have different orders.
The flops are ASAP7 SDFH cells, which have only a QN output, so every flop inverts the bit it
passes on and a chain's polarity follows the parity of its length. `run.sh` shifts a pattern
through every chain in a four-state gate-level simulation of a database and checks what comes
out.

## Running

```
BUILD_DIR=build/hiz_unit bash tests/scan/run.sh build/hiz_unit/3_3_repair.odb
```

`BUILD_DIR` must hold the `kit.tcl` of the run that made the database, since the Liberty files
are taken from it. A netlist (`.v`) can be given in place of a database. The output goes to
`$SCAN_DIR`, by default `$BUILD_DIR/scan`, and `chains.txt` there lists every chain's flops in
order with the inversions up to each. The script exits non-zero when a chain fails, a tool or
file is missing, or any step fails.

## How it works

1. `netlist.tcl` writes the flat netlist with OpenROAD, without fillers, decaps and taps.
2. Yosys `read_liberty` turns the kit's slow-corner Liberty files into cell models. It leaves
   out the clock gates (ICGx1_ASAP7_75t_R in the RTL, ICGx5_ASAP7_75t_L after the clock tree),
   whose models are in `icg.v`, and the macros use the models in `model/`.
3. `trace.tcl` follows each chain in the netlist from `scan_in` through SI and QN to the next
   SI, through any buffers and inverters, to the AND with scan_en that drives `scan_out`. A
   chain fails when it breaks, forks, loops, holds no flop, ends on another port or has flops
   on more than one clock, and the run fails when a scan flop is on no chain.
4. `scan_tb.v` runs the netlist in Icarus with scan_en and test_mode high (as in
   `constraints/shift.sdc`), both resets inactive and both clocks at 100 MHz. Each `scan_in`
   gets an 8-bit marker holding the chain number, then 0011 repeated.
5. Once the longest chain is loaded, every flop is read and must hold the expected known bit.
   The shift then goes on for 32 more edges, and from the edge equal to a chain's length
   onwards its `scan_out` must equal the input delayed by that length, inverted when the
   inversion count is odd.

## Results

| Chain | Clock | Placed database (3_3_repair, current RTL) | Routed database of run r5 (6_final) | Clock-tree database of run r8c (4_cts, by leaf) |
|---|---|---|---|---|
| 0 | core_clk | 1349 flops, 1349 inversions, PASS | 1352 flops, 1352 inversions, PASS | 1349 flops, 1349 inversions, PASS |
| 1 | core_clk | 1349 flops, 1349 inversions, PASS | 1352 flops, 1352 inversions, PASS | 1349 flops, 1349 inversions, PASS |
| 2 | core_clk | 1349 flops, 1349 inversions, PASS | 1353 flops, 1353 inversions, PASS | 1349 flops, 1349 inversions, PASS |
| 3 | core_clk | 1349 flops, 1349 inversions, PASS | 1352 flops, 1352 inversions, PASS | 1349 flops, 1349 inversions, PASS |
| 4 | core_clk | 1349 flops, 1349 inversions, PASS | 1353 flops, 1353 inversions, PASS | 1349 flops, 1349 inversions, PASS |
| 5 | core_clk | 1349 flops, 1349 inversions, PASS | 1352 flops, 1352 inversions, PASS | 1349 flops, 1349 inversions, PASS |
| 6 | core_clk | 1350 flops, 1350 inversions, PASS | 1354 flops, 1354 inversions, PASS | 1350 flops, 1350 inversions, PASS |
| 7 | apb_clk | 80 flops, 80 inversions, PASS | 80 flops, 80 inversions, PASS | 80 flops, 80 inversions, PASS |
| Run time | | 180 s | 198 s | 169 s |

Every inversion comes from a flop. No inverter sits on a scan path, and the placed database has
only the port buffers and the scan_out gate there. In run r5 the hold repair put 938 to 1591
buffers on each core_clk chain, about one per flop. The three synchronizers of the register
block are chained first stage then second stage, so no chain ends on a first stage. The twelve
reset synchronizer flops (the core's five synchronizers and the APB's one) have no scan twin and
are on no chain. Most of the run time is the
Icarus simulation, about 1,400 edges of 42,465 cells placed or 62,714 routed.

Not covered: timing of the shift paths (a zero-delay simulation, so hold is left to timing
analysis), the capture cycle with scan_en low, and `scan_out` held at 0 in functional mode.

## Failing input

One flop of chain 3 was skipped in a copy of the placed netlist, by moving the SI of
`\u_quad_queue/issue_entry[55]$_DFF_P_` onto the net that also feeds the SI of the flop before
it (`\u_depth_lanes/lane_depth[58]$_DFF_P_`):

```
BUILD_DIR=build/hiz_unit bash tests/scan/run.sh skip.v
chain 3: forks after \u_quad_queue/gen_entry[0].data[210]$_DFF_P_ to \u_depth_lanes/lane_depth[58]$_DFF_P_, \u_quad_queue/issue_entry[55]$_DFF_P_
1250 scan flops on no chain, such as \u_depth_banks/clear_depth[10]$_DFFE_PP_
chain  flops  inversions  clock     result
    3     99           -  -         FAIL (trace)
1250 scan flops are on no chain
SCAN FAIL
SCAN FAIL (simulation)
```

The other chains passed. In a second copy the SE of flop 700 of chain 5 was tied to a TIELO
output, which the trace cannot see, and the simulation caught it:

```
chain 5: flop 701 is 0 after loading, expected 1
chain 5: scan_out is 0 after 1352 edges, expected 1
    5   1349        1349  core_clk  FAIL (34 samples, 0 unknown, 16 wrong, flops 0 unknown, 324 wrong)
SCAN FAIL
```

Both runs exited with 1.

# Scan capture simulation

`capture.sh` checks the capture cycle that the shift simulation leaves out. It loads a state
through every chain of the gate-level netlist, lets one functional edge of each clock capture
with scan_en low, unloads the chains and compares every flop with the RTL started from the same
state. It is run by `make scan-capture` on `build/hiz_unit/6_final.odb`, and by `make signoff`
after `scan-flush`.

```
BUILD_DIR=build/hiz_unit bash tests/scan/capture.sh build/hiz_unit/6_final.odb [+seed=N]
```

It takes the netlist, cell models and `chains.txt` of `run.sh` from `$SCAN_DIR`, and runs
`run.sh` first when they are missing, older than the database or traced from another netlist.
Its output goes to `$SCAN_DIR/capture`. It exits non-zero when a flop differs, a step fails or
a file is missing.

## How it works

1. `capture.tcl` maps each chained flop to its RTL register by the name that synthesis gave it
   (`u_apb_registers/quads[5]$_SDFF_PP0_` is `u_apb_registers.quads[5]`) and writes the load
   pattern, the inversions before and after each flop and the RTL assignments.
2. `capture_tb.v` holds the netlist, renamed `hiz_unit_gates`, and the RTL side by side, both
   with test_mode high, both resets inactive and the same random functional inputs.
3. Every flop gets a random bit from `+seed` (1 by default), except that each of the six counters
   is loaded with ffffffff and its event register set, the counter clear is 0 and the result
   buffer is empty. The load is read back from every flop.
4. The RTL copy is given the same state, and the eight macro models of both copies the same
   random words and read registers, since neither is on a chain.
5. One core_clk edge and then one apb_clk edge reach both copies with scan_en low. Each flop of
   the netlist must then equal its RTL register, and each counter must have wrapped to its
   event count (QUADS, CULLED, STORED and RELOADED to 0, PASSED to 15, ERRORS to 2).
6. The chains are shifted out, and each scan_out bit must equal the RTL value of the flop it
   carries, with the inversions after that flop.

Synthesis recodes the streamer's phase register as one-hot (12 flops for 4 RTL bits). Its flops
are loaded with 0 and the RTL copy with the unused code 12, so that no state decode is true on
either side, and neither is compared. Synthesis also made two flops of its own in the result
buffer (`u_result_output/_1265_` and `_1266_`), which are loaded and shifted but not compared.
The empty buffer keeps them out of every compared flop.

## Results

| Database | Flops compared | Differences (capture, unload) | Counters wrapped | Run time |
|---|---|---|---|---|
| r8 6_final, seed 1 | 9,510 of 9,524 | 0, 0 | all six | 667 s, 227 s of it the flush |
| r8 6_final, seed 7 | 9,510 of 9,524 | 0, 0 | all six | 282 s, reusing the flush |
| r8 6_final.v with the D of `u_apb_registers/passed[0]` on its own QN, seed 1 | 9,510 of 9,524 | 1, 1 (that flop), CAPTURE FAIL, exit 1 | all six | 622 s |

Not covered: timing of the capture paths (zero delay), the twelve reset synchronizer flops, which
are on no chain and are bypassed by test_mode, and any functional state that the random load
does not reach.
