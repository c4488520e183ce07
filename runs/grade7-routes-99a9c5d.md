# Grade-7 routes of commits 1f615fe and 99a9c5d

These routes were made from clean clones of commit 1f615fe (the RTL of
commit 6912a39) and commit 99a9c5d (the same with the completion queue's
registered head, runs/tx-paths-grade7.md), each into an empty build folder,
with `make pnr SPEED=7 SEED=n` on seeds 1 to 4 side by side. Commit 99a9c5d
also ran `make pnr SPEED=8 SEED=n` on seeds 1 and 3. The tools were Yosys 0.69
and nextpnr-ecp5 0.11.1 with router1. Up to thirteen nextpnr runs, the release
checks and other simulations shared the 15 cores, so router times are
wall-clock times under load.

## Results

| Commit | Grade | Seed | Placed `core_clk` | `core_clk` (75) | `rx_clk` (125) | `tx_clk` (125) | `osc_clk` (25) | Hold | Router time (s) |
|---|---:|---:|---:|---:|---:|---:|---:|---|---:|
| 1f615fe | 7 | 1 | 67.44 | 88.65 | 120.25, missed | 122.53, missed | 89.65 | no violation | 10,977 |
| 1f615fe | 7 | 2 | 64.89 | stopped with 13,618 arcs left | | | | | 11,208 |
| 1f615fe | 7 | 3 | 70.48 | stopped with 13,563 arcs left | | | | | 11,157 |
| 1f615fe | 7 | 4 | 64.30 | stopped with 15,753 arcs left | | | | | 11,310 |
| 99a9c5d | 7 | 1 | 68.35 | 79.55 | 137.48 | 111.42, missed | 94.80 | no violation | 11,032 |
| 99a9c5d | 7 | 2 | 65.01 | 81.79 | 134.21 | 112.66, missed | 91.21 | no violation | 7,787 |
| 99a9c5d | 7 | 3 | 70.45 | stopped with 36,837 arcs left | | | | | 10,035 |
| 99a9c5d | 7 | 4 | 68.69 | 86.53 | 140.11 | 125.68 | 89.46 | no violation | 11,539 |
| 99a9c5d | 8 | 1 | 80.41 | 93.55 | 158.30 | 137.59 | 104.76 | no violation | 9,052 |
| 99a9c5d | 8 | 3 | 83.66 | 94.36 | 160.98 | 144.03 | 95.00 | no violation | 9,663 |

Figures in MHz. The grade-8 routes of commit 1f615fe were stopped during
placement to free cores for the grade-7 routes. The stopped grade-7 routes had
fallen by only about 1,000 arcs in the last 1,700 seconds, and were stopped
once their commit's committed seed had missed. Every finished route passed the
pin and crossing checks. The largest crossings were 6.61 to 7.57 ns from
`rx_clk` into `core_clk` and 4.36 to 4.64 ns from `core_clk` into `tx_clk` on
grade 7, and 6.28 and 6.50 ns and 3.84 and 4.03 ns on grade 8, against 8 ns.

Both grade-8 seeds of commit 99a9c5d meet every clock with hold, at
`core_clk` 93.55 and 94.36 MHz against 84.46 to 86.81 for release 1.1. On
grade 7 every finished route of either commit meets `core_clk`, by 6% to 18%,
where the routes of commit cae9c42 missed it on three seeds. The engine's
command queue and literal read grant no longer lead. The worst `core_clk`
path of each is an engine's issue decision through its literal read ready
bits into the output unit's literal read registers (12.57 ns on seed 1 of
commit 99a9c5d, 10.03 ns of it routing).

Seed 4 of commit 99a9c5d meets every clock with hold on grade 7, but the
committed seed does not, so the commit does not close grade 7.

## Cause of the tx_clk misses of commit 99a9c5d

Seeds 1 and 2 miss `tx_clk` on the same path, and seed 4 meets it with 0.04
ns to spare on the same path (7.96 ns). The transmitter's
end strobe, late from the synchronized link level, forms the queue's pop, and
the pop reaches the read address of the order memory:

    clk-to-q  0.46  0.46 Source transmitter.sync_receive.out_TRELLIS_FF_Q_1.Q
    routing   1.89  5.32 Net frame_sent (121,43) -> (118,66)
    routing   0.73  6.26 Net queue.pop (118,66) -> (110,66)
    routing   0.80  7.26 Net queue.order.0.0_RAD[1] (110,66) -> (110,66)
    routing   1.17  8.65 Net queue.order.0.0_DO_2[2] (110,66) -> (120,64)
    setup     0.00  8.98 Source queue.following_index_TRELLIS_FF_Q_2.DI
    1.71 ns logic, 7.27 ns routing

The queue selects its next head index between two reads of the order memory,
and its next head length between two reads of the length memory, with the
pop. Yosys merges two reads of one memory whose outputs feed one multiplexer
into a single read with a multiplexed address. The queue synthesized alone
had 24 TRELLIS_DPR16X4, which is one read port for each memory. The run
record of the change had named the pop's extra loads as unchecked.

## Fix

Commit 7a60de1 reads each candidate through its own kept net and selects with
the pop in AND-OR gates, so every read keeps its own port and the pop only
reaches the flops' data through one LUT. The queue alone now synthesizes to
29 TRELLIS_DPR16X4 and 774 LUT4, against 24 and 767. Its logic is unchanged
at the ports. `make completion-queue-lockstep` matches commit 813bea6 on
seeds 1 to 3 with no difference, `make link-tx-lockstep` matches commit
96fda14 on seeds 1 and 2, and `make link-tx-test` passes 16 of 16.

Commit 1f615fe's seed 1 misses `rx_clk` on the framer's pair data into its
payload CRC (8.32 ns, 6.82 ns of it routing) and `tx_clk` on the gearbox's
output data into the transmit word (8.16 ns, 6.45 ns routing). Neither path
leads on any route of commit 99a9c5d, whose `rx_clk` passes by 7% to 10%.

Placement of seed 1 of commit 99a9c5d on grade 7, made with `python3
flow/placement_png.py build/pnr-grade7-seed1/placed.svg
runs/pictures/placement-grade7-99a9c5d-seed1.png 2`:

![Placement density, commit 99a9c5d, grade 7, seed 1](pictures/placement-grade7-99a9c5d-seed1.png)

## Not done

No per-unit count after placement was taken, because nextpnr reports packed
totals only (70,204 to 70,206 of 83,640 logic cells). The worst paths of the
stopped routes were not read.
