# Checks of commit c8760d6

Commit c8760d6 joins three changes to the RTL of commit 9729aa5:

- the engine's grade-7 timing work, with its ports unchanged cycle by cycle
  (runs/ooc-engine-grade7-rev3.md),
- the hash unit's second grade-7 round, with its ports unchanged cycle by
  cycle, and the queues' carry chains taken into the lookup region
  (runs/ooc-hash-grade7-rev3.md),
- each bank's arbiter serving every head before any second, which changes
  the grants (runs/saturate-cap-rev3.md).

The runs below were made in the working copy of the commit, with the
README and these records uncommitted.

    make -j3 test
    make hash-lockstep
    make -k engine-lockstep output-lockstep completion-queue-lockstep
    make -j3 -k fullrate hammer saturate
    make model ; make model-cycles-eight
    make netlist-smoke ; make coverage
    make placed-paths SPEED=8 SEED=3 ; make placed-paths SPEED=7 SEED=1
    make hash-ooc SPEED=7 SEED=1   (and seeds 2 and 3)

## Size

`flow/unit_utilization.py` on the synthesized netlist (56,952 LUT4, 3,013
CCU2C, 783 TRELLIS_DPR16X4, 48,049 flip-flops after the last flatten).
`make pack-check` packs it into 69,331 of 83,640 logic cells (83%), 421 more
than commit 9729aa5.

| Unit | Instances | LUT equivalent | Flip-flops | Release 1.0 | Change | Commit 9729aa5 |
|---|---:|---:|---:|---:|---:|---:|
| page_engine | 8 | 25,096 | 13,040 | 24,816 | +1.1% | 24,688 |
| hash_unit | 1 | 19,196 | 15,129 | 19,499 | -1.6% | 19,183 |
| output_unit | 8 | 10,632 | 10,784 | 11,584 | -8.2% | 10,632 |
| link_rx and slot_sync | 1 and 8 | 3,204 | 4,363 | 3,174 | +0.9% | 3,204 |
| link_tx, completion_queue, resync_snapshot, snapshot_slice | 1, 1, 1 and 8 | 3,662 | 3,113 | 3,686 | -0.7% | 3,662 |
| control, link_supervisor, counts | 1 each | 1,428 | 1,335 | 1,409 | +1.3% | 1,428 |
| whole design | | 63,282 | 48,393 | 64,230 | -1.5% | 62,861 |

No unit grows by more than a tenth over release 1.0, and the whole design
stays below it.

## Tests and models

`make test` finished all 25 stages, its FAIL lines being the planted faults
of the self-tests, and the four-state run showed no unknown control signal
after reset. `make netlist-smoke` passed on the synthesized netlist. Both
Murphi models passed every run of `make model`, the longest in 219 s.

`make coverage`: the top-level bench hits 3,358 of the 3,381 RTL lines with
coverage points (99.3%, 96.5% of all 3,485 lines), and 3,364 (99.5%, 96.6%)
with the unit benches.

## Lock-step checks

The hash unit's reference is now commit dfcd3fd, the first with heads
granted first, so the check compares the hash unit's timing changes under
the grant order it runs. The other references are unchanged.

    hash-lockstep: ... against commit dfcd3fd
    lockstep: 333031 cycles compared, 437722 results, 0 cycles with a difference
    hash-lockstep: hand-back 0, seed 2 matches the reference
    lockstep: 35026027 cycles compared, 20512570 requests, 1802171 commands, 8212 page starts, 0 cycles with a difference
    lockstep: 1531069 core and 2551685 tx cycles compared, 325501 commands, 1140 completions, 412359 reads, 0 core and 0 tx edges with a difference
    lockstep completion_queue: 2700000 output samples, 0 differences

The hash check passed at seeds 1 and 2 with hand-back on and off, the engine
check at seeds 1 and 2 and the long seed-7 run, the output unit check at
seeds 1, 2 and the long seed-3 run, and the completion queue at seeds 1 to 3.

## Full-rate runs

2,000 pages each, seed 1, 75 MHz `core_clk`.

| Run | Offered | Completed (pages/s) | Largest latency | Text / pointer mean | Slowest page | Over the cap | Result |
|---|---:|---:|---:|---:|---:|---:|---|
| `make fullrate` (mixed) | 120,000 | 119,989 | 113.5 us | 4,537 / 4,321 | 4,819 | 0 | passed |
| `make hammer` | 120,000 | 120,008 | 70.2 us | 4,678 / 4,468 | 4,937 | 0 | passed |
| `make saturate` (hammer) | 140,000 | 129,557 | 134.5 us | 4,730 / 4,528 | 5,111 | 0 | passed |

    t=15624.488 us check: 0 of 2000 pages over the 5234-cycle cap, the slowest page 69943 (pointer) at 5111 cycles

Grant rates are 90.3% to 96.7% by class. `make model-cycles-eight`
regenerated runs/model-cycles-eight.md with the new order: on 4,000 hammer
pages at 120,000 pages a second text and pointer pages average 4,751 and
4,487 cycles, the slowest 5,002, and on the mixed corpus 4,617 and 4,348,
the slowest 4,911.

## Placement estimates

nextpnr's estimates after placement, in MHz, with the floorplan of
doc/floorplan.rst (the lookup region now holds 9,117 cells, 640 of them the
queues' carry chains, in 1,188 tiles):

| Grade, seed | `core_clk` (75) | `rx_clk` (125) | `tx_clk` (125) | Commit 9729aa5, same seed |
|---|---:|---:|---:|---:|
| 8, 3 | 76.29 | 102.49 | 113.10 | 81.54 |
| 7, 1 | 66.52 | 90.59 | 98.15 | 64.91 (commit 9a686ad) |

No route was started for this commit, because the routes of its wiring do
not finish (runs/routing-cause-rev3.md).

`flow/placed_paths.py` first ranked a 49.82 ns path on the grade-8
placement, through 78 CCU2C in a row, and ranked the same path on commit
9729aa5. The chain is the engine's skip compare, which packs the stored
position and every pending position into one subtraction on purpose, and
the script had charged each carry hop a routing delay although carries run
on the chain's own wires. With the carry hops taken at the cell delay alone,
the worst estimated path is 14.33 ns, from engine 4's extension compare
through its command push, against nextpnr's 13.11 ns:

     14.33 ns  $glbnet$core_clk  14 nets
            from engines[4].engine.extend_compare_equal_TRELLIS_FF_Q_7 (TRELLIS_FF) at (7, 93)
            to engines[4].engine.commands.count_TRELLIS_FF_Q_1.DI at (23, 90)

Rankings made by the script before this fix overstate paths through long
carry chains.

## Hash unit out of context on grade 7

| Seed | Commit 117ec11 | Hash unit's second round alone | Commit c8760d6 |
|---:|---:|---:|---:|
| 1 | 81.0 | 85.5 | 80.7 |
| 2 | 83.5 | 86.8 | 85.6 |
| 3 | 85.6 | 87.4 | 76.7 |

The heads-first arbiter adds a head count in front of each second's count
and 79 logic cells, and on seed 3 the worst path (13.04 ns) runs from queue
1's front index through a ring read, the position compare's carry chain and
the head selection into bank 2's arbiter. Seeds vary by about 4 MHz, so the
loss against the second round alone is not fully explained by the arbiter.

## Not run

Place and route, the out-of-context runs of the engine (whose source equals
that of runs/ooc-engine-grade7-rev3.md) and of the other units, and
`make hash-pair-mutant` (two faults escape it, listed in the README).
