# Release runs of commit cae9c42

These are the release runs of commit cae9c42, whose RTL is that of commit
e1fa016 (runs/checks-e1fa016.md, runs/full-size-runs-e1fa016.md). They were
made from a clean clone into an empty build folder with the tools on this
machine (Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus Verilog
13.0 and the Trellis database on PATH). Nothing was edited in
the clone. The commands were:

    make -j4 release-pnr
    make pnr SPEED=7 SEED=n        (n = 1 to 4, side by side with the above)
    make -j2 -k test model model-report model-cycles-eight fullrate hammer saturate \
      fullrate-selftest netlist-smoke
    make coverage
    make bitstream SEED=1 ; make flash-image SEED=1
    make bitstream SPEED=7 SEED=1 ; make flash-image SPEED=7 SEED=1

Up to fourteen nextpnr runs, the simulations and other work shared the 15 cores, so
the router times are wall-clock times under load. `make ooc` was not repeated
in the clone; the out-of-context figures of these sources are in their run
records (runs/ooc-engine-grade7-rev3.md, runs/ooc-hash-grade7-third.md,
runs/ooc-tx-grade7-rev3.md, runs/ooc-output-outreg.md).

## Synthesis

`flow/synth.sh` gave the netlist routed before in the working copy of commit
e1fa016, byte for byte (MD5 c007c67d33198603fb9f4778889b7de0): 57,596 LUT4,
3,133 CCU2C, 47,777 flip-flops and 112 DP16KD. nextpnr packs it into 69,975
of 83,640 logic cells (83%) and 47,433 flip-flops.

| Unit | Instances | LUT equivalent | Flip-flops | DP16KD | Release 1.0 | Change |
|---|---:|---:|---:|---:|---:|---:|
| page_engine | 8 | 25,096 | 13,040 | 64 | 24,816 | +1.1% |
| hash_unit | 1 | 19,776 | 14,513 | 16 | 19,499 | +1.4% |
| output_unit | 8 | 10,632 | 10,784 | 32 | 11,584 | -8.2% |
| link_rx and slot_sync | 1 and 8 | 3,204 | 4,363 | 0 | 3,174 | +0.9% |
| link_tx, completion_queue, resync_snapshot, snapshot_slice | 1, 1, 1 and 8 | 3,662 | 3,113 | 0 | 3,686 | -0.7% |
| control, link_supervisor, counts | 1 each | 1,428 | 1,335 | 0 | 1,409 | +1.3% |
| whole design | | 63,862 | 47,777 | 112 | 64,230 | -0.6% |

The figures come from `python3 flow/unit_utilization.py
build/synth/hierarchy_stat.txt`. No unit grows by more than a tenth over
release 1.0, and the same netlist goes to both grades.

## Place and route on grade 8

`make -j4 release-pnr` placed and routed seeds 1 to 4 side by side in the
floorplan of doc/floorplan.rst, with router1. The placements are those of
runs/full-size-runs-e1fa016.md, seed for seed, because the netlist and the
floorplan are the same.

| Seed | Placed `core_clk` (MHz) | `core_clk` (75) | `rx_clk` (125) | `tx_clk` (125) | `osc_clk` (25) | Hold | Router time (s) |
|---:|---:|---:|---:|---:|---:|---|---:|
| 1 | 73.12 | 86.81 | 146.09 | 150.06 | 106.25 | no violation | 7,087 |
| 2 | 75.93 | 84.46 | 141.08 | 146.65 | 105.52 | no violation | 14,381 |
| 3 | 66.21 | 85.03 | 155.09 | 143.41 | 99.68 | no violation | 7,820 |
| 4 | 61.19 | 85.71 | 153.89 | 141.76 | 102.38 | no violation | 10,760 |

Figures in MHz. Every seed meets every clock with hold, which passes the
release condition: the committed seed (1, the default of `make pnr`) and at
least one of the three others. Seed 1 repeats the route of the working copy to the
last figure, in 7,087 seconds of routing against 10,115 there under a
heavier load. Seed 2, whose placement the placer estimated best, took the
longest to route, with about 10,000 arcs left after 10,800 seconds that fell
by about 300 a minute.

`make pnr` ran its checks on every seed and passed them: the pin
check, the crossing check and the timing check.

    check_crossings: all 11 crossings listed and within their bounds
    check_timing: core_clk ($glbnet$core_clk) 85.03 MHz against 75.00 MHz met
    check_timing: hold: no violation after routing (nextpnr lists hold paths only when they fail, so no slack is given)

| Seed | Largest `rx_clk` to `core_clk` crossing (ns, bound 8.00) | Largest `core_clk` to `tx_clk` crossing (ns, bound 8.00) |
|---:|---:|---:|
| 1 | 6.60 | 4.09 |
| 2 | 6.29 | 3.79 |
| 3 | 5.96 | 3.96 |
| 4 | 6.58 | 3.93 |

The worst `core_clk` path of every seed is the one of
runs/full-size-runs-e1fa016.md: an engine's issue decision into its command
queue's push and through the queue's count carry chain (engine 4 on seed 1,
engine 5 on seed 3), with three quarters of it routing (11.52, 11.84, 11.76
and 11.67 ns on seeds 1 to 4):

    Info:      setup  0.00 11.76 Source engines[5].engine.commands.count_TRELLIS_FF_Q.DI
    Info: 2.93 ns logic, 8.83 ns routing

The design packs into 69,975 of 83,640 logic cells, 47,433 flip-flops and
112 of 208 DP16KD on every seed, from `check_timing`:

    check_timing: TRELLIS_COMB 69975 of 83640
    check_timing: DP16KD 112 of 208

Per-unit utilization is that of the synthesis table above. nextpnr reports
the packed totals only, so no per-unit count after placement was taken.

The placement of seed 3, made with `python3 flow/placement_png.py
build/pnr-grade8-seed3/placed.svg runs/pictures/placement-grade8-cae9c42-seed3.png 2`:

![Placement density, commit cae9c42, grade 8, seed 3](pictures/placement-grade8-cae9c42-seed3.png)

## Place and route on grade 7

`make pnr SPEED=7 SEED=n` placed and routed seeds 1 to 4 of the same
netlist in the same floorplan, beside the grade-8 runs. These are the first
finished grade-7 routes of revision 3.

| Seed | Placed `core_clk` (MHz) | `core_clk` (75) | `rx_clk` (125) | `tx_clk` (125) | `osc_clk` (25) | Hold | Router time (s) |
|---:|---:|---:|---:|---:|---:|---|---:|
| 1 | 62.62 | 75.41 | 135.63 | 131.68 | 87.54 | no violation | 10,665 |
| 2 | 59.45 | 74.60, missed | 130.50 | 119.82, missed | 84.60 | no violation | 9,846 |
| 3 | 57.98 | 73.83, missed | 135.23 | 120.11, missed | 79.72 | no violation | 8,065 |
| 4 | 49.09 | 69.68, missed | 136.28 | 125.09 | 91.68 | no violation | 11,031 |

Seed 1, the committed seed, meets every clock with hold on grade 7, with
0.5% to spare on `core_clk`. No other seed meets every clock, so grade 7 is
not closed on this commit and release 2.0 is not recorded. The routed figures
stand 20% to 42% above the placer's estimates on this grade.

| Seed | Largest `rx_clk` to `core_clk` crossing (ns, bound 8.00) | Largest `core_clk` to `tx_clk` crossing (ns, bound 8.00) |
|---:|---:|---:|
| 1 | 7.48 | 4.76 |
| 2 | 6.94 | 4.35 |
| 3 | 7.23 | 5.19 |
| 4 | 7.24 | 4.70 |

Every crossing of every finished grade-7 seed is within its bound, and the
pin check passed on each. The first grade-7 routes (runs/pnr-grade7-first.md)
missed `rx_clk` on the slot handshake's claim decision and `tx_clk` on the
resync snapshot's index into the transmitter. Every seed now meets `rx_clk`,
the worst path of seed 1 being 7.37 ns from a slot handshake's acknowledge
into the framer's acceptance enable, and no seed's worst `tx_clk` path runs
through the transmitter's visit of the snapshot.

The `core_clk` misses of seeds 2 and 3 are the command queue path of the
grade-8 seeds, 13.41 and 13.54 ns against 13.33, with 10.15 ns of routing on
seed 3, where the LUT that forms the push sits beside the queue's memory
across the device from the decision:

    Info:    routing  2.51  8.83 Net engines[0].engine.commands_push_LUT4_Z_D[1] (31,5) -> (63,15)
    Info:    routing  1.72 10.76 Net engines[0].engine.commands_push (63,15) -> (43,7)
    Info:      setup  0.00 13.54 Source engines[0].engine.commands.count_TRELLIS_FF_Q.DI

The `tx_clk` misses are two different paths. On seed 3 the synchronized
link level runs through the gearbox's ready into the payload FIFO's count
carry chain (8.33 ns). On seed 2 the completion queue's read pointer runs
through its order and record memories into the transmitter's issue logic
(8.35 ns, 6.64 ns of it routing):

    Info:    routing  1.83  2.29 Net queue.read_pointer[3] (118,57) -> (107,53)
    Info:    routing  0.87  4.62 Net queue_length[2] (108,53) -> (108,54)
    Info:      setup  0.00  8.35 Source transmitter.host_xon_synced_LUT4_B_Z_LUT4_Z_1_A_TRELLIS_FF_Q.DI

The `core_clk` miss of seed 4 (14.35 ns, 12.23 ns of it routing) is the
output unit's literal read request, which goes to its engine and returns as
the grant in the same cycle, across the device twice:

    Info:    routing  2.97  7.88 Net engine_literal_read_slot[4] (57,80) -> (12,84)
    Info:    routing  2.16 11.89 Net engine_literal_read_grant[4] (29,84) -> (60,87)
    Info:      setup  0.00 14.35 Source engines[4].packer.literal_read_address_LUT4_Z_4_B_TRELLIS_FF_Q.CE

Commit 6912a39 forms that grant in the output unit and takes the command
queue's push off its count (runs/literal-read-grant.md,
runs/engine-paths-grade7.md).

The worst paths of seed 1 are the same command queue path (13.26 ns), the
completion queue's read pointer into its free toggles (7.59 ns) and the slot
handshake into the framer (7.37 ns).

The placement of grade-7 seed 1, made with `python3 flow/placement_png.py
build/pnr-grade7-seed1/placed.svg runs/pictures/placement-grade7-cae9c42-seed1.png 2`:

![Placement density, commit cae9c42, grade 7, seed 1](pictures/placement-grade7-cae9c42-seed1.png)

## Full-rate runs

The full-rate, hammer and saturation runs give the figures of commit e1fa016
(runs/checks-e1fa016.md) to the last digit.

| Run | Offered | Completed (pages/s) | Largest latency | Class | Mean engine cycles | Slowest page (cycles) | Grant rate |
|---|---:|---:|---:|---|---:|---:|---:|
| `make fullrate` | 120,000 | 119,989 | 113.5 us | text | 4,537 | 4,773 | 94.7% |
| | | | | pointer | 4,321 | 4,819 | 95.3% |
| | | | | zero | 765 | 1,067 | 95.5% |
| | | | | random | 469 | 490 | 96.7% |
| `make hammer` | 120,000 | 120,008 | 70.2 us | text | 4,678 | 4,877 | 91.3% |
| | | | | pointer | 4,468 | 4,937 | 92.0% |
| `make saturate` | 140,000 | 129,557 | 134.5 us | text | 4,730 | 4,910 | 90.3% |
| | | | | pointer | 4,528 | 5,111 | 90.9% |

Every page stayed under the 5,234-cycle cap, and the text and pointer means
are within the 4,995-cycle limit in every run:

    t=15624.488 us check: 0 of 2000 pages over the 5234-cycle cap, the slowest page 69943 (pointer) at 5111 cycles

`make fullrate-selftest` lowered the cap and the class mean limit to 3,000
cycles and failed as it must, with 136 of 200 pages over the cap.

## Models, tests, netlist, four-state run and coverage

`make test` finished all 26 stages, its FAIL lines being the planted faults
of the self-tests. `make model` passed every Murphi run, the longest in
200 s:

    model: lookup_pipeline_long_epoch: pass, 4098959 states in 200 s
    model: all runs passed

`make model-report` and `make model-cycles-eight` ran to the end and
regenerated their records with the same figures, only the revision line
changing. `make netlist-smoke` passed the smoke scenario on the synthesized
netlist (10 passed, 0 failed). The four-state run of `make xcheck-top`, part
of `make test`, found none of its 48 control signals unknown after reset.
`make pinout-check`, also part of `make test`, found the LPF's 29 ports with
the sites and I/O settings of release 1.0:

    check_pinout: 29 ports with their sites and I/O settings match the release pinout

`make coverage` passed every scenario and unit bench:

    coverage-summary: 3429 of 3552 RTL lines hit with nothing left out, 96.5%
    coverage-summary: 3425 of 3448 RTL lines hit, 99.3%
    coverage-summary: 3435 of 3552 RTL lines hit with nothing left out, 96.7%
    coverage-summary: 3431 of 3448 RTL lines hit, 99.5%

The first pair is the top-level bench alone and the second adds the unit
benches.

## Bitstream and flash image

`make bitstream SEED=1` packed the routed grade-8 configuration of seed 1
and `make flash-image SEED=1` assembled and read back its flash image. The
same two targets with `SPEED=7` did so for the routed grade-7 configuration
of seed 1. Both checks gave the same lines. No file is committed.

    check_flash: primary at 0x000000, 2187337 bytes, same configuration as the primary input, boot address 0x400000
    check_flash: golden at 0x400000, 2187337 bytes, same configuration as the golden input, boot address 0x800000
    check_flash: jump command at 0xffff00 reads from 0x400000
    check_flash: layout and every image read back as packed

## Not run

`make ooc` was not repeated in the clone. No board was programmed.
