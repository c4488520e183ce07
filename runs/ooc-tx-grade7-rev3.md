# Transmit clock out of context on grade 7, revision 3

The transmitter and the output unit's read side were placed and routed out of context on speed grade 7 at seeds 1, 2 and 3, before the change on commit edf1973 and after it on commit e77bde4, with Yosys 0.69 and nextpnr-ecp5 0.11.1. Each run had its own build folder, for example:

    make link-tx-ooc SPEED=7 SEED=2 BUILD=build/after-link-tx-ooc-g7-s2
    make output-ooc SPEED=7 SEED=2 BUILD=build/after-output-ooc-g7-s2

The transmitter is held to 166 MHz on `tx_clk` and the output unit with its read flops to 165 MHz.

## Cause

Every failing transmitter path had five or six LUTs and 4.6 to 5.0 ns of routing, and three of them ran through a select that a flop can stand in for. On seed 1 the compare of `entry_read` with `entry_count` fed the wide state enables into `entry_count`. On seed 2 a state flop ran through the same test and the entry list's read port into `tx_word`. On seed 3 the snapshot handshake (`snap_start`) reached the enables of `payload_crc` through `crc_restart`:

    ERROR: Max frequency for clock 'tx_clk': 153.02 MHz (FAIL at 166.00 MHz)
    clk-to-q  0.46  0.46 Source state_next_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_2.Q
    setup     0.00  6.53 Source tx_word_TRELLIS_FF_Q.DI
    1.50 ns logic, 5.03 ns routing

Once these were gone, the header CRC's seven-way pair select, the payload CRC's step select and the list's read port behind the next read index each became worst on one seed.

## Fix

Each select is now taken from a flop set a cycle earlier, and no port changes in any cycle:

| Flop | Stands for | Exact in |
|---|---|---|
| `entries_left` | `entry_read != entry_count` | `RESYNC_ENTRY` |
| `entry_fetch` | the list's read index, one entry ahead of the word | every cycle |
| `entry_id` | the list entry of the resync word | `RESYNC_ENTRY` with entries left |
| `header_pair` | the header pair of the current step | every header step |
| `tail_busy` | `tail_count != 0` | every cycle |

The entry count has its own enable, outside the request chain. The resync CRC restarts in every cycle of the request step instead of only at the handshake, because nothing reads the CRC or the tail before the step ends. The payload CRC's byte and word steps drop the `SNAP_LOAD` term, because no tail or word is pending when an entry is loaded. A simulation check flags any cycle in which one of the flops differs from what it stands for, or an entry is loaded while the CRC is still stepping. Each of the four checks was seen to fail in `make link-tx-test` on a copy with a planted fault (a wrong entries-left reset value, the list read one entry off, a tail flag cleared a step early, and the entry step left two bytes early), and the header pair read one step late failed the bench's header CRC test (14 tests failed).

## Result

| Run | Clock | Target MHz | Before, seed 1 | Seed 2 | Seed 3 | After, seed 1 | Seed 2 | Seed 3 | After, grade 8, seed 1 |
|---|---|---:|---:|---:|---:|---:|---:|---:|---:|
| `link_tx` | `tx_clk` | 166 | 163.1, missed | 153.0, missed | 158.9, missed | 170.7 | 169.6 | 175.0 | 197.0 |
| `completion_queue` | `core_clk` | 100 | 111.0 | 107.9 | 112.8 | 111.0 | 107.9 | 112.8 | 127.4 |
| `completion_queue` | `tx_clk` | 100 | 183.7 | 182.8 | 187.3 | 183.7 | 182.8 | 187.3 | 218.2 |
| `resync_snapshot` | `core_clk` | 166 | 519.8 | 445.0 | 447.2 | 519.8 | 445.0 | 447.2 | 599.2 |
| `resync_snapshot` | `tx_clk` | 166 | 1,109.9 | 1,207.7 | 1,218.0 | 1,109.9 | 1,207.7 | 1,218.0 | 1,406.5 |
| `snapshot_slice` | `core_clk` | 166 | 636.9 | 629.3 | 628.5 | 636.9 | 629.3 | 628.5 | 623.1 |
| `output_unit` | `core_clk` | 100 | 124.8 | 132.1 | 128.4 | 124.8 | 132.1 | 128.4 | 148.1 |
| `output_unit` | `tx_clk` | 100 | 160.7 | 161.9 | 158.5 | 160.7 | 161.9 | 158.5 | 187.2 |
| `output_unit_ooc` | `core_clk` | 100 | 128.7 | 127.7 | 128.8 | 128.7 | 127.7 | 128.8 | 154.7 |
| `output_unit_ooc` | `tx_clk` | 165 | 162.3, missed | 159.2, missed | 162.4, missed | 162.3, missed | 159.2, missed | 162.4, missed | 185.9 |

Figures in MHz. `make link-tx-ooc SPEED=7` now passes on all three seeds. The output unit's sources did not change, so its figures repeat exactly, and `make output-ooc SPEED=7` still fails.

    Info: Max frequency for clock 'tx_clk': 169.61 MHz (PASS at 166.00 MHz)

The transmitter's worst paths after the change still have five LUTs, with 4.2 to 4.4 ns of routing and 0.12 to 0.31 ns of slack: the head record into the tail block (seed 1), `payload_crc` into itself through the word step (seed 2) and the tail block into `payload_crc` (seed 3).

Packed alone (`synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package CABGA381 --out-of-context --pack-only`), the transmitter shrinks from 2,222 to 2,199 TRELLIS_COMB and grows from 843 to 893 TRELLIS_FF. The output unit stays at 1,423 TRELLIS_COMB.

## Output unit read side

On every grade 7 seed, with and without the read flops, the worst `tx_clk` path is the block RAM's own clock-to-output into the copy flop behind it, with no logic between:

    clk-to-q  5.05  5.05 Source unit.buffer.gen_slot[1].odd_memory.0.0.DOB17
    routing   1.24  6.28 Net unit.buffer.odd_entry[71] (53,22) -> (53,24)
    setup     0.00  6.28 Source unit.buffer.copied_odd_TRELLIS_FF_Q_71.M
    5.05 ns logic, 1.24 ns routing

The DP16KD without its output register takes 5.05 ns of the 6.06 ns period on grade 7, so the path closes only when the wire to the neighbouring slice is under 1.01 ns. The routing measured was 1.12 to 1.26 ns. No RTL change removes this, because the path already ends at the first flop. The DP16KD output register in place of the fabric copy would keep the read at two cycles and left a clock-to-output of 0.84 ns in a one-RAM trial on grade 7. Yosys does not infer that register, so the change needs a DP16KD instance in the buffer and a new way for the output unit's testbench to flip stored bits. It was not made.

## Checks

These were run on commit e77bde4, and every one passed:

| Check | Result |
|---|---|
| `make link-tx-test` | 16 passed, 0 failed, no simulation check fired |
| `make link-tx-lockstep` | 0 differences in 4,800,000 output samples on each of seeds 1 and 2 against commit 96fda14 |
| `make link-tx-selftest` | the held post is caught |
| `make netlist-unit-test` | 5 units match their netlists (the transmitter in 4,800,000 output samples) |
| `make output-test` | 610 passed, 0 failed |
| `make output-lockstep` | 0 core and 0 tx edges with a difference on seeds 1, 2 and 3 (long) against commit 813bea6 |
| `make mutation-check` | table is well formed |
| `make lint` | clean |

No row of the planted-fault table names a line that changed.

## Not run

Seeds 2 and 3 on grade 8 and seeds above 3 on grade 7 were not run. The transmitter was not run beside the completion queue and the snapshot, and it was not placed in the full design, where the list, CRC and FIFO paths meet the rest of the device's routing. The output register change in the output buffer was not tried beyond the one-RAM trial.
