# Smoke test on the synthesized netlist

`make netlist-smoke` synthesizes the design with `flow/synth.sh`, the script that produces the netlist for place and route, writes that netlist as Verilog, and builds the project's top-level Verilator testbench on it instead of the RTL. It then runs the smoke scenario with seed 1. A flat `synth_ecp5 -top reach_lzo_top -nowidelut` of the whole design was tried first. It took 13.4 minutes against 4 for the flow's script, which synthesizes without flattening and flattens afterwards, and it gave a different netlist (37,269 flip-flops against 38,189), so the flow's script is used. It was run three times with Yosys 0.69, Verilator 5.046 and g++ 14.2, twice on the working tree over commit b5c1073 (the second time in an empty build folder) and once over commit 6bf1f39, which changed the top level and `link_tx`. All three runs passed with the figures under the run on commit 6bf1f39.

## Run with the completion queue fix: passed

`make netlist-smoke` passed on the working tree over commit d4b543a with the
completion queue fix below. The bench was built with 6 compile jobs instead
of one per core, which is why the build took longer than before.

```
t=108.524 us bench: link up 81.8 us after the link was enabled
t=376.724 us check: every page has exactly one outcome
class        sent completed   raw  ratio  mean(us)   max(us)    slowest   bytes/cyc
pointer         2         2     0  0.602     60.24     60.85      69638       0.907
random          2         2     2  1.000     20.13     20.14      69639       2.713
text            2         2     0  0.655     61.99     62.26      69637       0.881
zero            2         2     0  0.009     10.32     10.63      69632       5.293
10 passed, 0 failed
```

| Step | Wall time | Notes |
|---|---:|---|
| Synthesis (`flow/synth.sh`) | 167 s | 50,254 LUT4, 38,269 TRELLIS_FF, 2,745 CCU2C, 159 TRELLIS_DPR16X4, 112 DP16KD |
| Verilator build | 1,123 s | `--build-jobs 6` given on the command line |
| Smoke scenario | 31 s | 377 us simulated |

In an empty build folder the whole target took 22 minutes, the model and decoder libraries included.

| Commit | Smoke scenario on the netlist | Lock-step check of the completion queue |
|---|---|---|
| 6bf1f39 | 10 passed, 0 failed | not run |
| 5ead0a8, c7861d2, 51125c3 | 3 passed, 7 failed | 0 passed, 1 failed (5ead0a8) |
| d4b543a with the fix | 10 passed, 0 failed | 1 passed, 0 failed |

## Cause

The completion queue picks the next engine to post with a function that
returns the engine number above a one-hot grant. Since the link units were
rebuilt for size (commit a7d911f), it writes the grant as
`{3'(index), lzo_pkg::STREAMS'(1) << index}` inside a loop over the engines.
The loop index is a constant once the loop is unrolled, and Yosys's Verilog
front end folds the shifted constant to 32 bits, ignoring its 8-bit cast.
The function's 11 bits are then taken from the low end of the 32-bit
shift, so the engine number always reads 0 while the one-hot grant stays
right. The same construct with a 3-bit variable as the shift amount, as
before commit a7d911f, is sized correctly.

```
assign a = {3'd5, 8'(1) << 3};   // Yosys read_verilog: 11'h008, SystemVerilog: 11'h508
assign c = {3'd5, 8'(1) << s};   // both 11'h508 for s = 3
```

In the netlist every record was therefore written at engine 0, every frame
read its payload from engine 0's output buffer, and every sent frame freed
a slot of engine 0. The smoke scenario sends one or two pages to each
engine, so no engine ran out of slots. Under its light traffic the record
of each slot was still the one just written, so every page got the right
header. Only a page compressed by engine 0 could get the right payload.
Two zero pages compress alike at the start, which would explain the zero
page that differed only from byte 13. Simulators and the slang front end follow the language,
so the RTL passed every scenario.

## Fix

The function now sets the grant bit by index in an 8-bit variable, with no
sized constant in a shift. Only lines 84 and 88 to 96 of
`rtl/link/completion_queue.sv` changed, all inside the function `pick`.
Read with the slang front end, the queue before and after the change is
equivalent (`equiv_make`, `equiv_simple -seq 2`, `equiv_induct`: 2,044 of
2,044 `$equiv` cells proven), so the RTL's behaviour is unchanged to the
cycle. Read with `read_verilog -sv`, as the flow reads it, the two differ
in `engine_after_post` (6 of 1,952 cells unproven).

## Per-unit netlist check

`make netlist-unit-test` synthesizes the output unit, `link_tx` with its
gearbox, the completion queue, a snapshot slice and the resync snapshot,
each alone with the flow's synthesis steps (`synth_ecp5 -noflatten
-nowidelut`, then `flatten`). `tb/netlist/lockstep.py` writes a bench for
each that runs the RTL and the netlist side by side in Verilator on the
same random inputs, at 100 and 166 MHz with random reset pulses, and
compares every output each nanosecond. The netlist runs on the cell models
of the smoke test. A run also fails if an output never changes, so that
stimulus which misses a unit cannot pass. The output unit's parity flag is
exempt, because only a flipped bit in the buffer raises it.

| Unit | Simulated | Output samples | Differences with the fix | Differences on commit 5ead0a8 |
|---|---:|---:|---:|---:|
| `output_unit` | 300 us | 6,000,000 | 0 | 0 |
| `link_tx` | 400 us | 4,800,000 | 0 | 0 |
| `completion_queue` | 300 us | 2,700,000 | 0 | 1,768,363 |
| `snapshot_slice` | 100 us | 100,000 | 0 | 0 |
| `resync_snapshot` | 100 us | 700,000 | 0 | 0 |

In the `link_tx` run `frame_sent` pulsed 71 times, and both the raw and the
error flags changed. Seeds 2 to 4 also passed on every unit. The target and its
self-test took 1 minute 49 seconds with `make -j3` in an empty folder, and
both run in CI.

On commit 5ead0a8 the queue's first difference came at 96 ns, 56 ns after
reset:

```
t=9600 FAIL: completion_queue tx_entry_page_id: RTL fe116762, netlist ce762235
lockstep completion_queue: FAIL: tx_entry_engine differs in 261441 samples
0 passed, 1 failed
```

`make netlist-unit-selftest` writes the old grant back into a copy of the
queue and must see the run fail with a differing engine number. It printed
`netlist-unit-selftest: the lost engine number was caught`.

The page engine, its page buffer and the hash banks are left out of the
per-unit check, because they are being rebuilt. Their block RAMs are
covered by `make netlist-ram-test`. The hash bank has two loop-index casts
in concatenations (`{3'(s), granted_hash[s]}` and `{clear_row, 1'(p)}`),
which Yosys sizes correctly because no shift follows the cast.

## Failed run on commit 51125c3

`make netlist-smoke` failed on commit 51125c3, after the units were rebuilt
for size. The netlist ran the smoke scenario to its end, and every page got
one completion with the model's status, length and header. The payload of
every page after the first differed from the model from its first byte on
(a zero page from byte 13).

    FAIL t=203.148 us: page 69633 (text): completion differs from the model [threshold 3584: expected status 0x00 length 2678, got 0x00 length 2678, header same, first payload difference at byte 0]
    3 passed, 7 failed

The same failure, with the same pages, came from commits 5ead0a8 and c7861d2
in clean worktrees.

## Run on commit 6bf1f39

### Result

The smoke scenario passed on the netlist with the same figures as on the RTL. Every completion was compared byte for byte with the model and decoded, as in `make sim`.

```
t=108.508 us bench: link up 81.8 us after the link was enabled
t=379.564 us check: every page has exactly one outcome
class        sent completed   raw  ratio  mean(us)   max(us)    slowest   bytes/cyc
pointer         2         2     0  0.602     60.44     61.25      69638       0.904
random          2         2     2  1.000     20.12     20.13      69639       2.715
text            2         2     0  0.655     63.94     64.19      69633       0.854
zero            2         2     0  0.009     10.33     10.64      69632       5.289
10 passed, 0 failed
```

| Step | Wall time | Notes |
|---|---:|---|
| Synthesis (`flow/synth.sh`) | 231 to 276 s | 61,789 LUT4, 38,189 TRELLIS_FF, 3,729 CCU2C, 159 TRELLIS_DPR16X4, 112 DP16KD |
| JSON to Verilog | 11 s | 70 MB netlist |
| Verilator build | 690 to 696 s | 398 s converting, 217 s compiling at `-O1` on 15 threads, 4.4 GB peak |
| Smoke scenario | 43 to 52 s | 380 us simulated, against 3 s for the RTL bench |

In the empty build folder, `make BUILD=build/netlist/clean xcheck-top netlist-smoke` took 19 minutes in all, the model and decoder libraries included.

## Cell models

The bench drives the PLL outputs and reads the DELAYF taps through public variables of the project's models in `sim/ecp5`, and finds them by variable name in every scope. The primitives stay instances in the flattened netlist, so the bench needed no change and keeps every check. The LUT4, TRELLIS_FF, CCU2C and TRELLIS_DPR16X4 models are Yosys's own, read in place from its `ecp5` share folder.

Yosys's `cells_sim.v` declares DP16KD only as an empty black box, so a netlist built on it would read zeros from every block RAM. `tb/netlist/DP16KD.v` is a behavioural model of the two settings the netlist uses, 96 blocks as 512x36 with one write and one read port (the page and output buffers) and 16 blocks as two 1Kx18 ports in NORMAL write mode (the hash banks). It stops with an error on any other setting. `cells_sim.v` is not read as a whole, because its DP16KD stub would then be defined twice. Its two include files with the other cells are read instead. The one tristate cell on `spi_miso` is taken from Yosys's `simcells.v`. The build stops if any module is defined twice in the files it reads.

`make netlist-ram-test` checks the DP16KD model before the build. It synthesizes `page_buffer_ram` and `hash_bank_ram` alone and compares them with the RTL memories on random traffic in Icarus. It compared 4,300 reads with no difference.

## Check self-tests

| Target | Fault planted | Outcome |
|---|---|---|
| `netlist-smoke-selftest` | third completion's payload corrupted by the bench (`--corrupt-completion`) | `FAIL t=271.836 us: page 69634 (pointer): completion differs from the model`, 9 passed, 1 failed |
| `netlist-ram-selftest` | model reads the upper half of a 36-bit word from the lower row | `FAIL: page buffer reads f4aabd2aa, the RTL 55513d2aa`, 1 passed, 1 failed |
| bench build with `cells_sim.v` added to the cell list | DP16KD defined twice | `netlist-smoke: FAIL: modules defined twice: DP16KD` |

## Stale flow netlist

The netlist in `build/synth` was written at 09:08, before the top level gained its five DCCA reset buffers, and has none of them. `make synth` still reports it up to date, because `mk/flow.mk` is read before `mk/rtl.mk` sets `RTL_SOURCES`, so the netlist target has no RTL prerequisites. For this reason `netlist-smoke` runs `flow/synth.sh` into its own folder with the RTL as prerequisites. The netlist it simulated has all five DCCA cells.

## Not covered

Only the smoke scenario was run on the whole netlist. The per-unit check uses
random stimulus, so it is no proof of equivalence, and it never raises the
output unit's parity flag. The simulation has no delays, so it shows logic equivalence in this scenario and nothing about timing. The netlist is the synthesized one, not the placed and routed one.
