# Full-size runs of commit 2386688

Commit 2386688 changes only the transmitter against commit 12664fa
(runs/full-size-runs-12664fa.md): the snapshot visit steps through a shift
register of the occupancy copy, so no 32-way select is left between the
visit index and its next value (runs/tx-visit-copy.md, second step).

The runs were made from a clean clone into an empty folder with Yosys 0.69,
nextpnr-ecp5 0.11.1, Verilator 5.046 and Trellis 1.4-12, and nothing was
edited in the clone:

    make -j4 release-pnr
    make -j3 -k fullrate hammer saturate fullrate-selftest
    make coverage
    make netlist-smoke

All four commands passed. `.ci/run` passed on the same commit in a clean
clone with an empty HOME. `make model`, `make model-report` and
`make model-cycles-eight` were not repeated: they read only the C++ model and
the corpora, which this commit does not change (their runs on commit 12664fa
are in its record). Up to ten nextpnr runs and simulations shared the 15
cores, so router times are wall-clock times under load.

## Synthesis

`flow/synth.sh` gave 56,417 LUT4 in the flattened netlist, 39,969
flip-flops and 112 DP16KD. `flow/unit_utilization.py` gives 64,313 LUT
equivalents for the whole design and 2,045 for `link_tx` (2,019 at commit
12664fa, the 32 shift register flops and their load and shift selects);
every other unit has the figures of commit 12664fa.

## Place and route on grade 8

| Seed | Placed `core_clk` | `core_clk` (75) | `rx_clk` (125) | `tx_clk` (125) | `osc_clk` (25) | Router time (s) | Largest `rx_clk` to `core_clk` crossing (ns, bound 8.00) | Largest `core_clk` to `tx_clk` crossing (ns, bound 8.00) |
|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| 1 | 54.49 | 69.27, missed | 148.17 | 136.52 | 98.91 | 4,972 | 6.40 | 4.87 |
| 2 | 52.88 | 68.70, missed | 154.11 | 128.77 | 105.89 | 4,476 | 6.52 | 3.78 |
| 3 | 50.49 | 69.20, missed | 162.52 | 125.79 | 98.39 | 4,283 | 6.55 | 3.26 |
| 4 | 49.10 | 68.53, missed | 168.24 | 126.12 | 97.30 | 4,332 | 5.60 | 3.58 |

Figures in MHz. Every seed passed the pin check and the routed crossing
check (11 clock pairs, each within its bound), and nextpnr found no hold
violation on any of them. `rx_clk`, `tx_clk` and `osc_clk` are met on all
four seeds, hold included; `core_clk` misses 75 MHz on every seed.

### `tx_clk`

`tx_clk` is met on every seed, where commit 12664fa missed it on seeds 2 and
3 and commit 4132452 on all four. The margin is thin on seeds 3 and 4 (0.6%
and 0.9%). The visit select no longer appears. The worst path of every seed
now runs from the transmitter's state flops through the visit's step
decision into the enable of the shift register's flops, which the placer
pulls up to 55 tiles towards the far occupancy word, 7.32 to 7.95 ns with
6.0 to 6.7 ns of routing. Seed 4:

    clk-to-q   0.40   0.40 transmitter.state_next_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.Q
    routing    1.06   2.93 transmitter.entry_count_TRELLIS_FF_Q_CE_LUT4_Z_D[1] (120,8) -> (110,9)
    routing    1.81   5.43 transmitter.entry_count_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_Z[3] (110,9) -> (99,28)
    routing    2.32   7.93 transmitter.visit_next_..._LUT4_D_Z (99,28) -> (103,62)
    setup      0.00   7.93 transmitter.snapshot_occupied_..._TRELLIS_FF_Q.CE
    1.29 ns logic, 6.63 ns routing

The flops are named after the occupancy net they load from. Loading the
shift register straight from the occupancy word, or a tighter transmitter
region, would keep them beside the step logic; neither was run.

### `core_clk`

| Seed | From | To | Delay (ns) | Routing (ns) |
|---:|---|---|---:|---:|
| 1 | engine 7's match end | engine 7's command queue count | 14.44 | 11.08 |
| 2 | output unit 6's output slot flag | the completion queue's engine grant | 14.56 | 11.64 |
| 3 | queue 3's arrival position | bank 12's RAM write port flops | 14.45 | 11.53 |
| 4 | engine 5's forwarded keep flag | engine 5's command queue count | 14.59 | 11.84 |

The causes are those of commits 4132452 and 12664fa: the grant loop and the
sweep decision that waits for it (seed 3), and an engine's command push
routed to its command queue beside the output unit (seeds 1 and 4). Seed 2
adds a third: output unit 6's completion valid crosses the device to the
completion queue and runs through ten LUT levels of posting and engine
grant, 14.56 ns with one 4.11 ns net:

    clk-to-q   0.40   0.40 engines[6].packer.output_slot_free_..._TRELLIS_FF_Q.Q
    logic      0.18   2.54 engines[6].packer.completion_valid_LUT4_Z.F
    routing    4.11   6.65 completion_valid[6] (103,84) -> (100,7)
    logic      0.18   8.15 queue.post_LUT4_Z.F
    logic      0.18  14.44 queue.grant_engine_TRELLIS_FF_Q_DI_LUT4_Z.F
    setup      0.00  14.56 queue.grant_engine_TRELLIS_FF_Q.DI
    2.91 ns logic, 11.64 ns routing

![Placement of seed 1](pictures/placement-grade8-2386688-seed1.png)

## Full-rate runs, netlist and coverage

The full-rate runs gave the figures of commit 12664fa to the last digit:
`make fullrate` 120,000 pages a second at 120,000 offered with the largest
latency 86.4 us and the slowest page at 4,559 engine cycles, `make hammer`
120,007 with 66.9 us and 4,633 cycles, and `make saturate` 133,561 at
140,000 offered with 151.3 us and 4,681 cycles. No page exceeded the
5,237-cycle cap. `make fullrate-selftest` failed at the lowered 3,000-cycle
cap as it must, with 136 of 200 pages over it. `make netlist-smoke` passed on
the synthesized netlist. `make coverage` gave 2,919 of 2,941 RTL lines with
coverage points (99.3%) under the top-level bench and 2,925 (99.5%) with the
unit benches; over all 3,045 lines, 96.0% and 96.2%.
