# Checks of commit 7a60de1

These are the checks of commit 7a60de1, which keeps each of the completion
queue's next-head reads on its own memory port (runs/grade7-routes-99a9c5d.md).
They were made from a clean clone into an empty build folder with the tools on
this machine (Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus Verilog
13.0 and the Trellis database on PATH). Nothing was edited in the clone. The
commands were:

    make synth
    make pnr SPEED=7 SEED=n        (n = 1 to 4, side by side)
    make -j3 -k test model model-report model-cycles-eight fullrate hammer saturate \
      fullrate-selftest netlist-smoke
    make coverage

`make ooc` was not repeated in the clone. The out-of-context figures of these
sources are in their run records (runs/ooc-engine-grade7-rev3.md,
runs/engine-paths-grade7.md, runs/ooc-hash-grade7-third.md,
runs/ooc-tx-grade7-rev3.md, runs/tx-paths-grade7.md,
runs/ooc-output-outreg.md).

## Synthesis

`flow/synth.sh` gave 57,741 LUT4, 3,162 CCU2C, 48,398 flip-flops and 112
DP16KD (MD5 of the netlist 616c3c14a71da7d971f4194b381cc28a). The same netlist
goes to both grades.

| Unit | Instances | LUT equivalent | Flip-flops | DP16KD | Release 1.0 | Change |
|---|---:|---:|---:|---:|---:|---:|
| page_engine | 8 | 25,168 | 13,640 | 64 | 24,816 | +1.4% |
| hash_unit | 1 | 19,763 | 14,513 | 16 | 19,499 | +1.4% |
| output_unit | 8 | 10,712 | 10,784 | 32 | 11,584 | -7.5% |
| link_rx and slot_sync | 1 and 8 | 3,204 | 4,363 | 0 | 3,174 | +0.9% |
| link_tx, completion_queue, resync_snapshot, snapshot_slice | 1, 1, 1 and 8 | 3,722 | 3,134 | 0 | 3,686 | +1.0% |
| control, link_supervisor, counts | 1 each | 1,428 | 1,335 | 0 | 1,409 | +1.3% |
| whole design | | 64,065 | 48,398 | 112 | 64,230 | -0.3% |

The figures come from `python3 flow/unit_utilization.py
build/synth/hierarchy_stat.txt`. No unit grows by more than a tenth over
release 1.0. The flip-flops are 18.6% above release 1.0 (40,811), the
registers of revision 3's hops and the engines' registered store writes.

## Full-rate runs

| Run | Offered (pages/s) | Completed (pages/s) | Largest latency (us) | Slowest page (cycles, cap 5,234) |
|---|---:|---:|---:|---:|
| `make fullrate` | 120,000 | 119,989 | 113.5 | 4,819 |
| `make hammer` | 120,000 | 120,008 | 70.2 | 4,937 |
| `make saturate` | 140,000 | 129,557 | 134.5 | 5,111 |

No page of any run passes the cap, and the figures are those of release 1.1
to the page, because no change since then alters a cycle at a port the
benches see.

    t=15624.488 us check: 0 of 2000 pages over the 5234-cycle cap, the slowest page 69943 (pointer) at 5111 cycles

`make fullrate-selftest` lowered the cap and the class mean limit to 3,000
cycles and failed as it must, with 136 of 200 pages over the cap.

## Models, tests, netlist, four-state run and coverage

`make test` finished all 26 stages, its FAIL lines being the planted faults
of the self-tests, among them the three broken port rules of the completion
queue's bench. `make model` passed every Murphi run, the longest in 205 s:

    model: lookup_pipeline_long_epoch: pass, 4098959 states in 205 s
    model: all runs passed

`make model-report` and `make model-cycles-eight` regenerated their records
with the same figures, only the revision line changing. `make netlist-smoke`
passed the smoke scenario on the synthesized netlist (10 passed, 0 failed).
The four-state run of `make xcheck-top` found none of its 48 control signals
unknown after reset. `make pinout-check` found the LPF's 29 ports with the
sites and I/O settings of release 1.0.

`make coverage` passed every scenario and unit bench. The first pair is the
top-level bench alone and the second adds the unit benches:

    coverage-summary: 3458 of 3581 RTL lines hit with nothing left out, 96.6%
    coverage-summary: 3454 of 3477 RTL lines hit, 99.3%
    coverage-summary: 3464 of 3581 RTL lines hit with nothing left out, 96.7%
    coverage-summary: 3460 of 3477 RTL lines hit, 99.5%

## Place and route on grade 7

The four grade-7 seeds were placed in the floorplan of doc/floorplan.rst. The
placer estimated `core_clk` at 69.36, 71.94, 71.16 and 70.76 MHz on seeds 1
to 4, against 68.35, 65.01, 70.45 and 68.69 for commit 99a9c5d.
The routes ran side by side with router1, at most four nextpnr runs sharing
the cores after the routes of runs/grade7-routes-99a9c5d.md ended.

| Seed | Placed `core_clk` | `core_clk` (75) | `rx_clk` (125) | `tx_clk` (125) | `osc_clk` (25) | Hold | Router time (s) |
|---:|---:|---:|---:|---:|---:|---|---:|
| 1 | 69.36 | stopped with 10,180 arcs left | | | | | 9,599 |
| 2 | 71.94 | 86.47 | 131.70 | 131.22 | 88.66 | no violation | 6,974 |
| 3 | 71.16 | 85.02 | 129.94 | 115.00, missed | 89.24 | no violation | 9,179 |
| 4 | 70.76 | 86.39 | 132.56 | 122.32, missed | 90.11 | no violation | 8,076 |

Figures in MHz. Seed 2 meets every clock with hold on grade 7, and every
finished seed meets `core_clk` and `rx_clk`. The route of seed 1, the
committed seed, had not finished when the runs were stopped, so grade 7 is
not closed on this commit and release 2.0 is not recorded. Every finished
seed passed the pin and crossing checks, with the largest crossings 6.95 to
7.24 ns from `rx_clk` into `core_clk` and 4.36 to 4.42 ns from `core_clk`
into `tx_clk`, against 8 ns.

No finished seed's worst `tx_clk` path runs through the completion queue. On
seeds 3 and 4 it runs from an output buffer's block RAM output register
through the transmitter's one-hot engine select of the read data into its CRC
data register, with most of it routing across the device:

    clk-to-q  0.84  0.84 Source engines[6].packer.buffer.gen_slot[0].gen_half[0].block.DOB16
    setup     0.00  8.70 Source transmitter.crc_data_TRELLIS_FF_Q_35.M
    1.67 ns logic, 7.03 ns routing

The same path is the worst on seed 2, at 7.62 ns. The worst `core_clk` path
of every finished seed is an engine's issue decision through its literal read
ready bits into the output unit (11.56 ns on seed 2, 8.82 ns of it routing).

## Not run

The route of seed 1 did not finish, so `make bitstream SPEED=7 SEED=1` and
`make flash-image SPEED=7 SEED=1` were not run on this commit, and no grade-8
route of this commit was made. No per-unit count after placement was taken,
because nextpnr reports packed totals only. No board was programmed.
