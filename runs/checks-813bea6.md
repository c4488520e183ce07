# Checks of commit 813bea6

Commit 813bea6 joins the three lines of work since commit 96fda14: the page
buffer rows and the moved long wires of commits fe6f1f7 and 344f867, the
landed page signals, registered slot flags and kept request registers of
commits 3c54538 to 8b4ad08 (runs/placement-estimates-rev3.md), and the 16
tags with freed sweep slots of commit ade8677 (runs/sweep-tags.md). The
commits after it change documents, run records and one bench setting. The
runs below were made in a working copy of the commit.

    make -j4 test
    make -j3 fullrate hammer saturate
    make coverage
    make netlist-smoke

## Tests

`make test` finished all 25 stages. Its FAIL lines are the planted faults of
the self-tests, each rejected as intended.

`make coverage`: the top-level bench hits 3,286 of the 3,309 RTL lines with
coverage points (99.3%, 96.4% of all 3,413 lines), and 3,292 (99.5%, 96.6%)
with the unit benches.

`make netlist-smoke` passed on the synthesized netlist (a 39 s run), and the
four-state run of `make test` (`xcheck-top`) showed no unknown control signal
after reset.

## Full-rate runs

2,000 pages each, seed 1, 75 MHz `core_clk`.

| Run | Offered | Completed (pages/s) | Largest latency | Text mean | Pointer mean | Slowest page | Own slowest | Over the cap | Result |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---|
| `make fullrate` (mixed) | 120,000 | 119,986 | 114.1 us | 4,557 | 4,347 | 4,814 | 4,812 | 0 | passed |
| `make hammer` | 120,000 | 120,006 | 72.0 us | 4,723 | 4,523 | 5,070 | 5,068 | 0 | passed |
| `make saturate` (hammer) | 140,000 | 128,131 | 132.4 us | 4,777 | 4,582 | 5,271 | 5,261 | 1 | failed |

No page waited for `table_ready` in any run. The bench reports a sweep pass
every 12,125 cycles on average on the mixed corpus (longest 13,624), 12,558
on the hammer corpus and 12,711 in the saturation run. The one page over the
cap in the saturation run is page 69943, a pointer page on engine 5, which
took 5,261 cycles from its own start.

The engines start a page a cycle after they see its slot complete since
commit 3c54538. Without the 16 tags that shift alone moved the tag waits onto
other pages: on commit 3c54538 `make hammer` had one page over the cap (7,166
cycles, 2,963 of them waiting for `table_ready`) and `make fullrate` one
(5,281 cycles), where commit 344f867 had none and one.

## Size

From `flow/unit_utilization.py` on the synthesized netlist (59,447 LUT4,
4,244 CCU2C, 783 TRELLIS_DPR16X4, 49,207 flip-flops and 112 DP16KD after
flattening):

| Unit | Instances | LUT equivalent | Flip-flops | DP16KD | Release 1.0 | Growth |
|---|---:|---:|---:|---:|---:|---:|
| page_engine | 8 | 26,920 | 13,160 | 64 | 24,816 | 8.5% |
| hash_unit | 1 | 21,188 | 15,161 | 16 | 19,499 | 8.7% |
| output_unit | 8 | 11,712 | 11,840 | 32 | 11,584 | 1.1% |
| whole design | | 68,239 | 49,551 | 112 | 64,230 | 6.2% |

The output units' 704 added flip-flops are the landed page signals.

## Not run

Place and route, out-of-context timing and the lock-step checks were not run
on this commit. The placed estimates of its engine changes are in
runs/placement-estimates-rev3.md.
