# Transmitter, completion queue and snapshot out of context, grade 7

The four runs of `make link-tx-ooc` were repeated on speed grade 7 with the grade 8 sources, targets and script, on commit 5df9872 with Yosys 0.69 and nextpnr-ecp5 0.11.1. The transmitter is held to 166 MHz against its 125 MHz clock, the completion queue to 100 MHz on both clocks, and the resync snapshot and one snapshot slice to 166 MHz. Each seed had its own build folder, so the seeds ran side by side:

    make link-tx-ooc SPEED=7 SEED=1 BUILD=build/ooc-runs/g7-s1
    make link-tx-ooc SPEED=7 SEED=2 BUILD=build/ooc-runs/g7-s2

Seeds 3 and 4 of the transmitter alone were run with the script, as the make target runs it:

    SPEED=7 SEED=3 flow/ooc.sh link_tx 166 build/ooc-runs/g7-s3/link_tx/ooc $(LINK_TX_SOURCES)

## Result

| Unit | Clock | Target MHz | Grade 8, seed 1 | Grade 7, seed 1 | Grade 8, seed 2 | Grade 7, seed 2 |
|---|---|---:|---:|---:|---:|---:|
| `link_tx` | `tx_clk` | 166 | 168.4 | 150.8, missed | 177.1 | 139.3, missed |
| `completion_queue` | `core_clk` | 100 | 154.3 | 138.7 | 144.7 | 133.8 |
| `completion_queue` | `tx_clk` | 100 | 207.6 | 179.4 | 205.5 | 177.7 |
| `resync_snapshot` | `core_clk` | 166 | 707.7 | 663.6 | 697.8 | 618.4 |
| `resync_snapshot` | `tx_clk` | 166 | 1,282.1 | 1,207.7 | 1,230.0 | 1,218.0 |
| `snapshot_slice` | `core_clk` | 166 | 623.1 | 636.9 | 642.3 | 629.3 |

    ERROR: Max frequency for clock 'tx_clk': 150.78 MHz (FAIL at 166.00 MHz)
    ooc: tx_clk: 150.8 MHz against 166.0 MHz MISSED

`make link-tx-ooc SPEED=7` fails on both seeds, because the transmitter misses 166 MHz. The queue, the snapshot and the slice meet their targets.

| `link_tx` seed | `tx_clk` | Short of 166 MHz | Over 125 MHz |
|---|---:|---:|---:|
| 1 | 150.8 MHz | 15.2 MHz (9.2%) | 20.6% |
| 2 | 139.3 MHz | 26.7 MHz (16.1%) | 11.4% |
| 3 | 146.4 MHz | 19.6 MHz (11.8%) | 17.1% |
| 4 | 155.9 MHz | 10.1 MHz (6.1%) | 24.7% |

The netlists are the grade 8 netlists (2,256 TRELLIS_COMB, 707 TRELLIS_FF and 32 TRELLIS_RAMW for `link_tx`, 848 TRELLIS_COMB for the queue), so grade 7 adds no logic. A change that closes the transmitter on grade 7 may add at most a tenth of the unit, about 225 TRELLIS_COMB.

## Critical paths

On seeds 2 and 3 the worst path is the one that limits grade 8 seed 1. It starts at the `words_total` register, runs through the carry chain of `words_total - 10'd1`, which `feed_done` shares, and through the compare with `words_issued` to `issue_last`, and ends at a flop of the read block (`issue_done` or `read_enable_last`). On seed 2 it has five LUTs and a carry chain, 2.38 ns of logic and 4.80 ns of routing (67%), where grade 8 needs 5.94 ns for the same path.

On seed 1 the worst path starts at `visit_index` (the `snapshot_index` port) and runs through four LUTs of the 32-way select of `snapshot_occupied` and two LUTs of the `SNAP_VISIT` step into the clock enable of `visit_index`. It has 1.71 ns of logic and 4.92 ns of routing (74%):

    clk-to-q  0.46  0.46 Source snapshot_index_TRELLIS_FF_Q_4.Q
    routing   0.66  6.63 Net snapshot_index_TRELLIS_FF_Q_CE (66,64) -> (67,65)
    setup     0.00  6.63 Source snapshot_index_TRELLIS_FF_Q_2.CE
    1.71 ns logic, 4.92 ns routing

On seed 4 it runs from a gearbox register through six LUTs of `word_next` into `tx_word` (1.71 ns logic, 4.71 ns routing).

Routing takes two thirds to three quarters of every failing path, and no single structure fails on every seed, so the transmitter's control and word paths are all close to the grade 7 limit, not one path alone.

The queue's worst paths are those of grade 8. On `core_clk` a flop of the grant block feeds the post decode, the write enable of the order RAM, the carry chain of `write_pointer_next` and the room test into `open` (six LUTs and a carry chain, 2.49 ns logic and 4.72 ns routing on seed 1). On `tx_clk` the order RAM read at `read_pointer` feeds a carry chain and two LUTs into `free_toggle` (1.90 ns logic, 3.68 ns routing). The snapshot's worst paths are one LUT into `acknowledge` or `capture` on `core_clk` and its acknowledge synchronizer on `tx_clk`, and the slice's is the capture strobe into the clock enables of its word.

## Not checked

As on grade 8, the slice has no path within `tx_clk`, and the snapshot's read multiplexer and the queue's head record were not timed against the transmitter, because the joined run of the three units was not repeated on grade 7. `tx_phy` was not placed.

## Flopped visit controls (commit 256d9d1)

The visit's shift register now takes its load and shift from two flops,
`visit_load` and `visit_stepped`, and reads bit 1 in the cycle after a step
(runs/tx-visit-copy.md, third step). The transmitter alone was run before
and after on grade 7 and grade 8 with `flow/ooc.sh link_tx 166` (the first
stage of `make link-tx-ooc`), the before figures on commit 8b2cc91:

| Seed | Grade 7 before | Grade 7 after | Grade 8 before | Grade 8 after |
|---:|---:|---:|---:|---:|
| 1 | 155.5, missed | 153.9, missed | 179.5 | 186.4 |
| 2 | 160.3, missed | 163.3, missed | not run | 186.2 |
| 3 | 166.7 | 161.3, missed | not run | not run |

Figures in MHz against 166 MHz. The unit grows from 2,302 to 2,304
TRELLIS_COMB. Out of context the occupancy word is an unplaced port, so the
run cannot show the pull that the change removes, and the spread on grade 7
is placement noise of a few percent. The completion queue, snapshot and
slice were run once on grade 7 (seed 1): 100.2 MHz on `core_clk` and
196.4 MHz on `tx_clk` for the queue, unchanged, so `make link-tx-ooc
SPEED=7` still fails on the transmitter.

The worst paths on grade 7 are all five or six LUTs with 4.6 to 4.8 ns of
routing, and no structure is worst on two seeds:

| Run | From | To | Delay (ns) | Routing (ns) |
|---|---|---|---:|---:|
| before, seed 1 | head record | tail CRC block | 6.43 | 4.93 |
| before, seed 2 | head record | head record (same always block) | 6.24 | 4.74 |
| before, seed 3 | head record, `words_total` | read block, `issue_last` | 6.00 | 3.80 |
| after, seed 1 | `crc_data` | word data term of the payload CRC | 6.50 | 4.79 |
| after, seed 2 | gearbox register | `tx_word` through `word_next` | 6.12 | 4.62 |
| after, seed 3 | head record | tail CRC block | 6.20 | 4.70 |

    ooc: tx_clk: 163.3 MHz against 166.0 MHz MISSED

A second change was tried and dropped: the word data term registered in two
halves of the word, and the partial-last-word test registered with the
return. It gave 148.1, 159.4 and 158.6 MHz on seeds 1 to 3 with 14 more
TRELLIS_COMB, and the worst paths moved to `words_total` into `issue_last`,
the state into `tx_word` and the state into the tail block's enable. It is
not committed.

### Not done

The transmitter still misses 166 MHz on grade 7 out of context. Closing it
needs the head record's derived values (`words_total - 1`, the tail test)
and the state decode ahead of `word_next` registered a cycle earlier; none
of this was tried. Grade 8 seeds 3 and 4 and grade 7 seed 4 were not run.
