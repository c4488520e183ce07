# Smoke test on the synthesized netlist

`make netlist-smoke` synthesizes the design with `flow/synth.sh`, the script that produces the netlist for place and route, writes that netlist as Verilog, and builds the project's top-level Verilator testbench on it instead of the RTL. It then runs the smoke scenario with seed 1. A flat `synth_ecp5 -top reach_lzo_top -nowidelut` of the whole design was tried first. It took 13.4 minutes against 4 for the flow's script, which synthesizes without flattening and flattens afterwards, and it gave a different netlist (37,269 flip-flops against 38,189), so the flow's script is used. It was run three times with Yosys 0.69, Verilator 5.046 and g++ 14.2, twice on the working tree over commit b5c1073 (the second time in an empty build folder) and once over commit 6bf1f39, which changed the top level and `link_tx`. All three runs passed with the figures below.

## Run on commit 51125c3: failed

`make netlist-smoke` failed on commit 51125c3, after the units were rebuilt
for size. The netlist runs the smoke scenario to its end, and every page gets
one completion with the model's status, length and header, so the pages are
received and compressed as on the RTL. The payload of every page after the
first differs from the model, from its first byte on (a zero page from byte
13), so the fault lies on the way from the output units to the pins.

    FAIL t=203.148 us: page 69633 (text): completion differs from the model [threshold 3584: expected status 0x00 length 2678, got 0x00 length 2678, header same, first payload difference at byte 0]
    3 passed, 7 failed

The same failure, with the same pages, came from commits 5ead0a8 and c7861d2
in clean worktrees. The run below passed on commit 6bf1f39, so the cause lies
in the size work between the two: the output unit (a92e1b1), the link units
(a7d911f) and the resync slices (5ead0a8) touch that path. The RTL passes
every scenario and the output unit's own netlist test passes, so this is a
difference between the RTL's simulation and the netlist's. It has not been
traced further.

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

Only the smoke scenario was run on the netlist. The simulation has no delays, so it shows logic equivalence in this scenario and nothing about timing. The netlist is the synthesized one, not the placed and routed one.
