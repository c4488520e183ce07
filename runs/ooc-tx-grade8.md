# Transmitter, completion queue and registers out of context, grade 8

These runs place and route the transmit path and the register block alone on the LFE5U-85F, CABGA381, speed grade 8, with the static placer and seed 1 unless noted. The transmitter is held to 166 MHz against its 125 MHz clock. The queue is held to 100 MHz on both of its clocks, which covers its core side at the 75 MHz `core_clk` with the same margin, and the register block to 33 MHz against its 25 MHz clock. You can repeat every figure below with `make link-tx-ooc` and `make control-ooc`.

```
flow/ooc.sh link_tx 166 build/link_tx/ooc $(LINK_TX_SOURCES)
flow/ooc.sh completion_queue 100 build/link_tx/ooc-queue $(LINK_TX_SOURCES)
flow/ooc.sh resync_snapshot 166 build/link_tx/ooc-snapshot $(LINK_TX_SOURCES)
flow/ooc.sh control 33 build/control/ooc $(CONTROL_SOURCES)
```

## Results

| Unit | Clock | Target MHz | Achieved MHz | LUT4 | CCU2C | DPR16X4 | FF |
|---|---|---|---|---|---|---|---|
| `link_tx` with `tx_gearbox` | `tx_clk` | 166 | 168.5 | 2,156 | 55 | 32 | 789 |
| `completion_queue` | `core_clk` | 100 | 120.8 | 875 | 15 | 23 | 168 |
| `completion_queue` | `tx_clk` | 100 | 213.9 | | | | |
| `resync_snapshot` | both | 166 | 351.6 and 1,412 | 857 | 0 | 0 | 1,073 |
| `control` | `osc_clk` | 33 | 119.8 | 550 | 183 | 0 | 912 |

```
Info: Max frequency for clock 'tx_clk': 168.52 MHz (PASS at 166.00 MHz)
Info: Max frequency for clock 'core_clk': 120.82 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock  'osc_clk': 119.82 MHz (PASS at 33.00 MHz)
```

The transmitter also met 166 MHz on seeds 2 and 3 (166.9 and 178.3 MHz), so the margin is small but not a single lucky placement. The snapshot's tx-side figure is meaningless on its own, because its read multiplexer ends at an output port. To time that multiplexer and the queue's head record against the transmitter, the three units were also run together through the testbench top (`flow/ooc.sh tb_link_tx 125 build/link_tx/ooc-path ...`). Both clocks were held to 125 MHz there, and it reached 136.1 MHz on `tx_clk` and 127.1 MHz on `core_clk` with 3,889 LUT4.

## Area against the plan

The plan allows 2,200 LUTs for the transmitter and the completion queue and 2,000 for the registers. The register block uses 550 LUT4 and 183 carry cells and is inside its figure. The transmit path is not. Together with the resync snapshot it uses 3,888 LUT4, 70 carry cells and 55 distributed RAM cells, 77% over the figure. The target stays as it is and is listed as missed.

Most of the excess is in four structures that the specification's interfaces require. The figures are estimated from their widths:

- the snapshot's 32-way read of 32-bit page identifiers (about 850 LUT4), which the plan did not have, because the resync frame once carried only a count;
- the 8-way selection of the 85-bit completion record in the queue (about 600 LUT4);
- the 8-way selection of the 65-bit output buffer read data (about 450 LUT4);
- the 8-byte CRC-32 that keeps up with the 64-bit reads (about 500 LUT4).

The run uses `-nowidelut`, as the whole-design flow does, so every multiplexer is built from LUT4 alone.

## Changes that decided the figures

The first transmitter reached 70.2 MHz. The payload CRC was written as 64 chained bit steps and fed straight from the read-data multiplexer, and synthesis kept it as a chain about fifteen LUTs deep. Every CRC is now built from parity masks derived from the serial form, and the read data is registered before the CRC and the payload FIFO.

The gearbox first accepted words of 1 to 8 bytes at any fill level, so its input select came from an adder on the frame length. Bytes past the payload are now zeroed as the last word is read, and the gearbox always takes whole words into a two-word window with a 3-bit offset.

The snapshot scan first isolated the lowest pending entry with a two's complement carry chain, which became the worst path at 152.8 MHz. The transmitter now visits the 32 entries in order while it computes the resync CRC and copies the occupied ones to a small list, so the resync frame reads the list back with a counter.

The completion queue's core side first reached 83.2 MHz. The round-robin grant was chosen from the same cycle's requests and drove the record multiplexer. The grant, the open flag and the repost choice are now registered, and both candidate grants are picked in parallel.

| Step | Worst clock | Before | After |
|---|---|---|---|
| CRC masks, registered read data | `tx_clk` | 70.2 | 94.6 |
| Whole-word gearbox, precomputed length terms | `tx_clk` | 94.6 | 141.0 |
| Read occupancy counter, registered frame-ready and last-word flags | `tx_clk` | 141.0 | 172.1 |
| List instead of carry-chain scan, registered frame clears | `tx_clk` | 152.8 | 170.1 |
| CRC word term registered, data state flag registered (seeds 1, 2, 3) | `tx_clk` | 161.8 | 168.5, 166.9, 178.3 |
| Registered grant, open flag and repost choice | `core_clk` (queue) | 83.2 | 120.8 |
| Registered head valid in the queue (joined run at 125 MHz) | `tx_clk` | 118.9 | 136.1 |

Each registered flag costs a cycle between completion frames. Frames now start 838 cycles apart for 4,096-byte payloads (825 words), 13 cycles of gap, which the testbench checks against a limit of 15.

## Completion queue valid flag

Seed 3 of commit 93b51b4 missed `tx_clk` by 0.33 MHz in the whole design (124.67 against 125 MHz). Its worst path started at the transmitter's state register, decoded the end of a frame into `queue_done`, crossed into the completion queue as `tx_entry_done`, ran through the carry chain that adds the pop to the read pointer and through the comparison with the synchronized write pointer, and ended at `tx_entry_valid`. It had 2.21 ns of logic and 5.81 ns of routing.

The queue now forms both outcomes of the valid flag and the incremented read pointer from flops, and the pop only selects between them. The read pointer and its Gray copy load on the pop, and the slot free toggle uses the same pop. The queue behaves exactly as before at every port and in every cycle, so the specification is unchanged. The joined run of the transmitter, the queue and the snapshot shows the effect. Before the change its worst `tx_clk` path was this one. After it, the worst path lies inside the transmitter's payload select, and the latest queue register on `tx_clk` (a free toggle) is reached at 5.13 ns.

    before: Info:      setup  0.00  6.77 Source queue.tx_entry_done_LUT4_D_C_TRELLIS_FF_Q.DI
    after:  Info: Max frequency for clock   'tx_clk': 153.52 MHz (PASS at 125.00 MHz)

| Run (seed 1, grade 8) | Clock | Target MHz | Before (d4b543a) | After | LUT4 before, after |
|---|---|---|---|---|---|
| `link_tx` alone | `tx_clk` | 166 | 168.4 | 168.4 | 2,256, 2,256 |
| `completion_queue` alone | `tx_clk` | 100 | 203.9 | 207.6 | 840, 848 |
| `completion_queue` alone | `core_clk` | 100 | 159.2 | 154.3 | |
| `tb_link_tx` joined | `tx_clk` | 125 | 147.8 | 153.5 | 3,950, 3,957 |
| `tb_link_tx` joined | `core_clk` | 125 | 169.2 | 164.4 | |
| worst queue endpoint on `tx_clk`, joined | | | 6.77 ns | 5.13 ns | |

The `core_clk` side of the queue was not changed, and its lower figures are a different placement of the same logic. `make link-tx-test` (14 tests) and `make sim` (7 scenarios) pass with the change. The whole design was not placed and routed again, so the seed-3 figure itself has not been remeasured.

## Remeasured at commit 5df9872

All four runs of `make link-tx-ooc` were repeated on commit 5df9872, seeds 1 and 2 side by side, each seed in its own build folder:

    make link-tx-ooc SPEED=8 SEED=1 BUILD=build/ooc-runs/g8-s1
    make link-tx-ooc SPEED=8 SEED=2 BUILD=build/ooc-runs/g8-s2

| Unit | Clock | Target MHz | Before, seed 1 | After, seed 1 | Before, seed 2 | After, seed 2 |
|---|---|---:|---:|---:|---:|---:|
| `link_tx` | `tx_clk` | 166 | 168.4 | 168.4 | 166.9 | 177.1 |
| `completion_queue` | `core_clk` | 100 | 154.3 | 154.3 | not run | 144.7 |
| `completion_queue` | `tx_clk` | 100 | 207.6 | 207.6 | not run | 205.5 |
| `resync_snapshot` | `core_clk` | 166 | 351.6 | 707.7 | not run | 697.8 |
| `resync_snapshot` | `tx_clk` | 166 | 1,412 | 1,282.1 | not run | 1,230.0 |
| `snapshot_slice` | `core_clk` | 166 | not run | 623.1 | not run | 642.3 |

Every unit meets its target on both seeds. The netlists are unchanged since the registered pop (2,256 TRELLIS_COMB for `link_tx`, 848 for the queue), and the snapshot figures changed when the identifiers moved into the slices (107 and 98 TRELLIS_COMB). The slice has no flop-to-flop path within `tx_clk`, and the snapshot's `tx_clk` figure is only its acknowledge synchronizer, so neither says anything about the transmit read.

The margin of `link_tx` on seed 1 is 1.4%. Its worst path starts at the `words_total` register, runs through the carry chain of `words_total - 10'd1`, which `feed_done` shares, and through three LUTs of the compare with `words_issued` to `issue_last`. One more LUT feeds a flop of the read block (`issue_done` or `read_enable_last`). It has four LUTs and a carry chain, 1.93 ns of logic and 4.01 ns of routing (67%):

    clk-to-q  0.40  0.40 Source issue_last_LUT4_Z_D_LUT4_Z_2_D_CCU2C_S1_S0_CCU2C_S1_A1_TRELLIS_FF_Q.Q
    routing   1.00  5.64 Net issue_last (76,55) -> (75,59)
    setup     0.00  5.94 Source issue_last_LUT4_D_Z_TRELLIS_FF_DI.DI

On seed 2 the worst path runs from `return_data` through six LUTs of the payload CRC-32 word term (1.48 ns logic, 4.17 ns routing, 74%).

The queue's worst `core_clk` path starts at a flop of its grant block and runs through three LUTs of the post decode, the write enable of the order RAM, the carry chain of `write_pointer_next` and the room test against `read_pointer_synced` into `open`. It has six LUTs and a carry chain, with 2.21 ns of logic and 4.27 ns (seed 1) or 4.70 ns (seed 2) of routing. Its worst `tx_clk` path reads `head_index` from the order RAM at `read_pointer` and runs through a carry chain and two LUTs into `free_toggle` (1.58 ns logic, 3.23 ns routing).

## Not checked

`tx_phy` was synthesized and simulated but not placed, because its I/O cells need the pin constraints of the whole design. nextpnr's hold check ran after routing in every run above and reported no violation. The crossing paths between `core_clk` and `tx_clk` are not bounded by these runs.
