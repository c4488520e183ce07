# Routes of commit 2cd1c2d

Commit 2cd1c2d carries the receiver's sequence-only compare, the registered
link and free levels and the counters' own event flops
(runs/levels-and-counts.md). Its netlist (MD5
a37fd5a8d419f872f15d84039e563996) was placed and routed from a clean clone
on seeds 1 to 4 of both grades, eight nextpnr runs side by side with the
simulations of runs/levels-and-counts.md on the 15 cores:

    make synth
    make -j4 release-pnr SPEED=7 ; make -j4 release-pnr SPEED=8   (side by side)

| Grade | Seed | Placed `core_clk` | `core_clk` (75) | `rx_clk` (125) | `tx_clk` (125) | `osc_clk` (25) | Router time (s) |
|---:|---:|---:|---:|---:|---:|---:|---:|
| 7 | 1 | 68.69 | 79.00 | 132.31 | **121.80** | 90.71 | 7,985 |
| 7 | 2 | 65.80 | 84.83 | 125.98 | 126.26 | 83.59 | 6,939 |
| 7 | 3 | 65.19 | 80.49 | 131.56 | 135.17 | 84.78 | 6,244 |
| 7 | 4 | 65.19 | 82.22 | 128.83 | **118.62** | 79.13 | 5,153 |
| 8 | 1 | 71.43 | 93.87 | 150.44 | 158.73 | 95.00 | 8,334 |
| 8 | 2 | 74.40 | 98.69 | 159.92 | 148.94 | 97.46 | 4,661 |
| 8 | 3 | 74.74 | 96.87 | 145.31 | 143.78 | 108.23 | 5,831 |
| 8 | 4 | 75.19 | 95.86 | 151.22 | 153.33 | 94.98 | 4,294 |

Figures in MHz. Every finished seed passed the pin check, listed all 11
crossings within their bounds and had no hold violation. Grade-7 seeds 2
and 3 and all four grade-8 seeds meet every clock. Grade-7 seed 1, the
committed seed, and seed 4 miss `tx_clk`, so this netlist does not close
grade 7. Grade-8 seed 1 finished after the fix below was made.

The placement of grade-7 seed 1, made with `python3 flow/placement_png.py
build/pnr-grade7-seed1/placed.svg runs/pictures/placement-grade7-2cd1c2d-seed1.png 2`:

![Placement density, commit 2cd1c2d, grade 7, seed 1](pictures/placement-grade7-2cd1c2d-seed1.png)

## Cause

On grade-7 seed 1 the worst `tx_clk` path leaves the transmitter's receive
synchronizer, whose output flop sits 33 rows from the logic it feeds, and
passes the link level's AND, the gearbox enable, the gearbox ready and the
FIFO pop into the FIFO count's enable:

    clk-to-q  0.46  0.46 Source transmitter.sync_receive.out_TRELLIS_FF_Q_1.Q
    routing   2.68  3.14 Net transmitter.host_trained_synced_LUT4_C_1_Z[1] (107,16) -> (118,49)
    logic     0.21  3.35 Source transmitter.host_trained_synced_LUT4_C.F
    ...
    setup     0.00  8.21 Source transmitter.fifo_count_TRELLIS_FF_Q_1.CE
    1.50 ns logic, 6.71 ns routing

The same synchronizer output leads `tx_clk` on grade-8 seed 3 (6.95 ns) and
led it on grade-7 seed 1 of release 2.0 (7.89 ns into the completion queue's
valid flag, runs/release-runs-f2b59b4.md). The synchronizer's flops also
feed the training words, so the placer keeps them between the word register
and the top-level synchronizer, away from the gearbox and the FIFO.

On grade-7 seed 4 the worst path is an output buffer's parity check, from
its block RAM's output register through four LUT levels into
`read_parity_error` (8.43 ns, 6.74 ns of it routing). It is the worst
`tx_clk` path on seed 3 too (7.40 ns).

## Fix

Commit 64d2843 forms the link level in a pipeline of two flops of its own,
fed by the AND of the transmitter's level inputs, which are `tx_clk` flops
at the top level. Its output equals the AND of the synchronizer's outputs
in every cycle, which a simulation check in the unit compares, and
`make link-tx-lockstep` matches commit 96fda14 on seeds 1 and 2 with no
difference. The parity check was left as it is, because the release needs
seed 1 and one other seed.

## Simulations of the same RTL

A clean clone of commit 3fa5abb, whose RTL is that of commit 2cd1c2d, ran
`make -k -j5 model model-report model-cycles-eight fullrate hammer saturate
fullrate-selftest coverage netlist-smoke link-tx-lockstep
completion-queue-lockstep`, then `make ooc` and the grade-7 runs of the
transmitter, receiver and register block out of context:

| Run | Result |
|---|---|
| `make fullrate` | 119,989 pages/s, largest latency 113.5 us, slowest page 4,819 cycles against the 5,234 cap |
| `make hammer` | 120,008 pages/s, 70.2 us, slowest 4,937 cycles |
| `make saturate` | 129,614 pages/s at 140,000 offered, 131.9 us, slowest 5,111 cycles |
| `make fullrate-selftest` | fails as it must, 136 of 200 pages over a 3,000-cycle cap |
| `make model` | every run passes, the longest 212 s |
| `make coverage` | 99.3% of the RTL lines with points (96.6% of all lines), 99.5% (96.8%) with the unit benches |
| `make netlist-smoke` | the smoke scenario passes on the synthesized netlist |
| `make link-tx-lockstep`, `make completion-queue-lockstep` | 0 differences against commits 96fda14 and 813bea6 |
| `make ooc`, grade 8 | every unit meets its target, the hash unit 103.3 MHz against 100 |
| out of context, grade 7 | transmitter 176.5 MHz and receiver 173.0 MHz against 166, completion queue 104.5 MHz against 100, register block met |

The fullrate and hammer runs give the figures of release 2.0 to the last
digit. The saturation run completes 57 pages a second more, with its largest
latency 2.6 us lower. The registered free levels are the one change of
these commits that moves when the receive side may claim a slot, which is
the likely cause. It was not isolated by a run.

## Not checked

The seed-4 parity path was not changed.
