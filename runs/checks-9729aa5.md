# Checks of commit 9729aa5

Commit 9729aa5 joins the size work of commit 9a686ad with the engine's second
size round (runs/size-engine-rev3.md), the transmitter's grade-7 timing work
(runs/ooc-tx-grade7-rev3.md) and the output buffer's block RAM output register
(runs/ooc-output-outreg.md). Each of these keeps its unit's ports unchanged
cycle by cycle. The runs below were made in a working copy of the commit.

    make synth pack-check
    make -j3 test
    make -j3 -k fullrate hammer saturate
    make coverage
    make netlist-smoke
    make -j3 -k engine-lockstep hash-lockstep output-lockstep link-tx-lockstep completion-queue-lockstep
    make SPEED=7 SEED=1 engine-ooc ; make SPEED=7 SEED=2 engine-ooc

The grade-7 out-of-context runs of the hash unit (seeds 1 and 3), output unit,
receiver, transmitter, completion queue and register block were made on
commits 9a686ad and edf1973, whose sources of those units equal this commit's
except where the transmitter and output unit records above give newer figures.

## Size

`flow/unit_utilization.py` on the synthesized netlist (56,787 LUT4, 3,037
CCU2C, 783 TRELLIS_DPR16X4, 48,393 flip-flops before the last flatten).
nextpnr packs it into 68,910 of 83,640 logic cells (82%) and 48,049
flip-flops, against 75,720 on commit f558445.

| Unit | Instances | LUT equivalent | Flip-flops | Release 1.0 | Change | Commit 813bea6 |
|---|---:|---:|---:|---:|---:|---:|
| page_engine | 8 | 24,688 | 13,040 | 24,816 | -0.5% | 26,920 |
| hash_unit | 1 | 19,183 | 15,129 | 19,499 | -1.6% | 21,188 |
| output_unit | 8 | 10,632 | 10,784 | 11,584 | -8.2% | 11,712 |
| link_rx and slot_sync | 1 and 8 | 3,204 | 4,363 | 3,174 | +0.9% | |
| link_tx, completion_queue, resync_snapshot, snapshot_slice | 1, 1, 1 and 8 | 3,662 | 3,113 | 3,686 | -0.7% | |
| control, link_supervisor, counts | 1 each | 1,428 | 1,335 | 1,409 | +1.3% | |
| whole design | | 62,861 | 48,393 | 64,230 | -2.1% | 68,239 |

No unit grows by more than a tenth and the whole design is smaller than at
release 1.0 in LUT equivalents. The flip-flops are 18.6% above release 1.0's
40,811.

## Tests

`make test` finished all 25 stages, its FAIL lines being the planted faults of
the self-tests. The four-state run (`xcheck-top`) showed no unknown control
signal after reset. `make netlist-smoke` passed on the synthesized netlist:

    netlist-smoke: the smoke scenario passed on the synthesized netlist

`make coverage`: the top-level bench hits 3,362 of the 3,385 RTL lines with
coverage points (99.3%, 96.5% of all 3,489 lines), and 3,368 (99.5%, 96.6%)
with the unit benches.

Every lock-step check matched its reference in every cycle compared:

    lockstep: 3379564 cycles compared, 1972025 requests, 176907 commands, 852 page starts, 0 cycles with a difference
    lockstep: 333680 cycles compared, 427102 results, 0 cycles with a difference
    lockstep: 1531069 core and 2551685 tx cycles compared, 325501 commands, 1140 completions, 412359 reads, 0 core and 0 tx edges with a difference
    lockstep link_tx: 4800000 output samples, 0 differences
    lockstep completion_queue: 2700000 output samples, 0 differences

## Full-rate runs

2,000 pages each, seed 1, 75 MHz `core_clk`. Every figure equals that of
commit 813bea6 (runs/checks-813bea6.md), as the lock-step checks lead one to
expect.

| Run | Offered | Completed (pages/s) | Largest latency | Slowest page | Over the cap | Result |
|---|---:|---:|---:|---:|---:|---|
| `make fullrate` (mixed) | 120,000 | 119,986 | 114.1 us | 4,814 | 0 | passed |
| `make hammer` | 120,000 | 120,006 | 72.0 us | 5,070 | 0 | passed |
| `make saturate` (hammer) | 140,000 | 128,131 | 132.4 us | 5,271 | 1 | failed |

The saturation run's page 69943 again passes the 5,234-cycle cap by its own
cycles.

## Out of context on grade 7

| Unit | Commit | Seeds | `core_clk` (target 100) | `rx_clk` or `tx_clk` (target about 166) |
|---|---|---|---:|---:|
| page_engine | 9729aa5 | 1, 2 | 97.0, 99.2 | |
| hash_unit | 9a686ad | 1, 3 | 81.0, 85.6 | |
| output_unit, read side | 9729aa5 | 1, 2, 3 | 125.2 to 132.5 | 172.9 to 200.4 |
| link_tx | 9729aa5 | 1, 2, 3 | | 169.6 to 175.0 |
| link_rx | edf1973 | 1 | | 169.3 |
| completion_queue | edf1973 | 1 | 111.0 | 183.7 |
| control | edf1973 | 1 | met at its 33 MHz setting | |

The engine's worst path on both seeds runs from the forwarding history's
distributed RAM into the decided length, 10.1 to 10.3 ns with 7.2 to 7.4 ns
of routing:

    Info:   clk-to-q  0.46  0.46 Source forward_row_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.Q
    Info:                          Sink decide_length_TRELLIS_FF_Q_3.LSR
    Info: 2.90 ns logic, 7.42 ns routing

The hash unit and the engine miss. Place and route of the whole design on this
commit was not run; the routes of commit 9a686ad did not finish
(runs/full-size-runs-9a686ad.md).
