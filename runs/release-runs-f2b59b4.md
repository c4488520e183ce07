# Release runs of commit f2b59b4

Commit f2b59b4 is release 2.0, the grade-7 release of revision 3. Its RTL is
that of commit 7a60de1 (runs/checks-7a60de1.md) with the transmitter's
read-data select held to two LUT levels (runs/tx-read-select.md). The runs
were made from a clean clone into an empty build folder with the tools on
this machine (Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus
Verilog 13.0 and the Trellis database on PATH). Nothing was edited in the
clone. The commands were:

    make synth
    make pnr SPEED=7 SEED=n        (n = 1 to 4, side by side)
    make pnr SPEED=8 SEED=n        (n = 1 and 3, beside them)
    make -j3 -k test model model-report model-cycles-eight fullrate hammer saturate \
      fullrate-selftest netlist-smoke
    make coverage
    make bitstream SPEED=7 SEED=1 ; make flash-image SPEED=7 SEED=1

Up to seven nextpnr runs, the simulations and other work shared the 15
cores, so the router times are wall-clock times under load. `make ooc` was
not repeated in the clone. The out-of-context figures of these sources are
in their run records (runs/ooc-engine-grade7-rev3.md,
runs/engine-paths-grade7.md, runs/ooc-hash-grade7-third.md,
runs/ooc-tx-grade7-rev3.md, runs/tx-read-select.md,
runs/ooc-output-outreg.md).

## Synthesis

`flow/synth.sh` gave 57,693 LUT4, 3,162 CCU2C, 48,398 flip-flops and 112
DP16KD in the hierarchy (MD5 of the netlist
8dba59c4396fee62b06e4cf0ee124d86). The same netlist goes to both grades.
nextpnr packs it into 70,206 of 83,640 logic cells (83%), 48,054 flip-flops
and 112 of 208 DP16KD.

| Unit | Instances | LUT equivalent | Flip-flops | DP16KD | Release 1.0 | Change |
|---|---:|---:|---:|---:|---:|---:|
| page_engine | 8 | 25,168 | 13,640 | 64 | 24,816 | +1.4% |
| hash_unit | 1 | 19,763 | 14,513 | 16 | 19,499 | +1.4% |
| output_unit | 8 | 10,712 | 10,784 | 32 | 11,584 | -7.5% |
| link_rx and slot_sync | 1 and 8 | 3,204 | 4,363 | 0 | 3,174 | +0.9% |
| link_tx, completion_queue, resync_snapshot, snapshot_slice | 1, 1, 1 and 8 | 3,678 | 3,134 | 0 | 3,686 | -0.2% |
| control, link_supervisor, counts | 1 each | 1,428 | 1,335 | 0 | 1,409 | +1.3% |
| whole design | | 64,017 | 48,398 | 112 | 64,230 | -0.3% |

The figures come from `python3 flow/unit_utilization.py
build/synth/hierarchy_stat.txt`. No unit grows by more than a tenth over
release 1.0 (commit 921c21e). The flip-flops are 18.6% above release 1.0
(40,811), the registers of revision 3's hops and the engines' registered
store writes. Per-unit utilization after placement is that of this table,
because nextpnr reports packed totals only.

## Place and route on grade 7

The four grade-7 seeds were placed in the floorplan of doc/floorplan.rst and
routed side by side with router1.

| Seed | Placed `core_clk` | `core_clk` (75) | `rx_clk` (125) | `tx_clk` (125) | `osc_clk` (25) | Hold | Router time (s) |
|---:|---:|---:|---:|---:|---:|---|---:|
| 1 | 70.05 | 79.25 | 138.50 | 126.79 | 96.40 | no violation | 6,488 |
| 2 | 69.07 | 85.19 | 134.32 | 129.43 | 91.07 | no violation | 6,006 |
| 3 | 66.46 | 84.57 | 135.85 | 136.72 | 85.76 | no violation | 10,646 |
| 4 | 66.55 | 83.52 | 135.85 | 131.42 | 87.13 | no violation | 3,678 |

Figures in MHz. Seed 1, the committed seed (the default of `make pnr`),
meets every clock with hold on grade 7, and so do seeds 2, 3 and 4, which
passes the release condition. `make pnr` ran its pin, crossing and timing checks on
every seed and passed them:

    check_pins: 29 port bits, 29 located
    check_crossings: all 11 crossings listed and within their bounds
    check_timing: tx_clk ($glbnet$tx_clk) 126.79 MHz against 125.00 MHz met
    check_timing: hold: no violation after routing (nextpnr lists hold paths only when they fail, so no slack is given)

| Seed | Largest `rx_clk` to `core_clk` crossing (ns, bound 8.00) | Largest `core_clk` to `tx_clk` crossing (ns, bound 8.00) |
|---:|---:|---:|
| 1 | 7.36 | 4.39 |
| 2 | 7.71 | 4.42 |
| 3 | 6.57 | 4.39 |
| 4 | 7.38 | 4.51 |

Seed 2 leaves 0.29 ns of the `rx_clk` to `core_clk` bound, the least of any
finished seed.

No worst `tx_clk` path runs through the output buffers' read data any more.
On seeds 2, 3 and 4 it is the gearbox's output enable into the transmitted
word (7.73, 7.31 and 7.61 ns), and on seed 1 the synchronized link level into the
completion queue's valid flag, with 1.4% to spare:

    clk-to-q  0.46  0.46 Source transmitter.sync_receive.out_TRELLIS_FF_Q_1.Q
    setup     0.00  7.89 Source queue.tx_entry_valid_TRELLIS_FF_Q.DI
    1.29 ns logic, 6.59 ns routing

The worst `core_clk` path of seeds 1, 2 and 4 is an engine's issue decision
through its literal read ready bits into the output unit's read registers
(12.62, 11.74 and 11.97 ns), three quarters of it routing. On seed 3 it is an
engine's decision into its request load (11.82 ns). Seed 1:

    clk-to-q  0.46  0.46 Source engines[0].engine.jump_now_LUT4_Z_D_LUT4_D_Z_LUT4_Z_1_A_TRELLIS_FF_Q.Q
    setup     0.00 12.62 Source engines[0].packer.literal_read_parity_error_..._TRELLIS_FF_Q.CE
    2.75 ns logic, 9.87 ns routing

The worst `rx_clk` paths are the receiver's training state on seed 1
(7.22 ns), an engine's page buffer write enable into its block RAM on seed 2
(7.45 ns), the framer's pair data into its payload CRC on seed 3 (7.36 ns)
and a slot handshake into the framer's acceptance enable on seed 4
(7.36 ns).

The placement of grade-7 seed 1, made with `python3 flow/placement_png.py
build/pnr-grade7-seed1/placed.svg runs/pictures/placement-grade7-f2b59b4-seed1.png 2`:

![Placement density, commit f2b59b4, grade 7, seed 1](pictures/placement-grade7-f2b59b4-seed1.png)

## Place and route on grade 8

Seeds 1 and 3 of the same netlist were placed and routed on grade 8 beside
the grade-7 runs, to show that release 2.0 keeps grade 8. Seeds 2 and 4 were
not routed on grade 8.

| Seed | Placed `core_clk` | `core_clk` (75) | `rx_clk` (125) | `tx_clk` (125) | `osc_clk` (25) | Hold | Router time (s) |
|---:|---:|---:|---:|---:|---:|---|---:|
| 1 | 80.44 | 97.61 | 154.56 | 151.22 | 103.52 | no violation | 8,469 |
| 3 | 74.06 | 95.36 | 162.15 | 148.63 | 99.06 | no violation | 6,186 |

Figures in MHz. Both seeds meet every clock with hold and pass the pin,
crossing and timing checks. The largest crossings are 6.23 and 6.10 ns from
`rx_clk` into `core_clk` and 3.81 and 4.11 ns from `core_clk` into `tx_clk`,
against 8 ns. The worst `core_clk` path of seed 1 runs from a lookup queue's
arrival epoch into a bank arbiter's order register (10.24 ns) and that of
seed 3 from an engine's issue decision into the output unit's pair register
(10.49 ns), about four fifths of each routing.

## Full-rate runs

The full-rate, hammer and saturation runs give the figures of release 1.1
(runs/release-runs-cae9c42.md) to the last digit, because no change since
then alters a cycle at a port the benches see.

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

Every page stayed under the 5,234-cycle cap, which the specification's
section Throughput and latency derives from the completion frame spacing of
839 `tx_clk` cycles. The spacing is a cycle count of the transmitter and the
clocks are the same on both grades, so the cap holds for the grade-7 build.
The text and pointer means are within the 4,995-cycle limit in every run:

    t=15624.488 us check: 0 of 2000 pages over the 5234-cycle cap, the slowest page 69943 (pointer) at 5111 cycles

`make fullrate-selftest` lowered the cap and the class mean limit to 3,000
cycles and failed as it must, with 136 of 200 pages over the cap.

## Models, tests, netlist, four-state run and coverage

`make test` finished all 26 stages, its FAIL lines being the planted faults
of the self-tests. The two stages added after commit f2b59b4,
`tx-read-levels` and its self-test, passed in `.ci/run` on clean clones of
the commits that added them.
`make model` passed every Murphi run, the longest in 210 s:

    model: lookup_pipeline_long_epoch: pass, 4098959 states in 210 s
    model: all runs passed

`make model-report` and `make model-cycles-eight` regenerated their records
with the same figures, only the revision line changing, and the regenerated
records are committed. `make netlist-smoke` passed the smoke scenario on the
synthesized netlist (10 passed, 0 failed). The four-state run of
`make xcheck-top` found none of its 48 control signals unknown after reset.
`make pinout-check` found the LPF's 29 ports with the sites and I/O settings
of release 1.0:

    check_pinout: 29 ports with their sites and I/O settings match the release pinout

`make coverage` passed every scenario and unit bench. The first pair is the
top-level bench alone and the second adds the unit benches:

    coverage-summary: 3460 of 3583 RTL lines hit with nothing left out, 96.6%
    coverage-summary: 3456 of 3479 RTL lines hit, 99.3%
    coverage-summary: 3466 of 3583 RTL lines hit with nothing left out, 96.7%
    coverage-summary: 3462 of 3479 RTL lines hit, 99.5%

## Bitstream and flash image

`make bitstream SPEED=7 SEED=1` packed the routed grade-7 configuration of
seed 1 and `make flash-image SPEED=7 SEED=1` assembled and read back the
primary and golden images. No file is committed.

    check_flash: primary at 0x000000, 2187337 bytes, same configuration as the primary input, boot address 0x400000
    check_flash: golden at 0x400000, 2187337 bytes, same configuration as the golden input, boot address 0x800000
    check_flash: jump command at 0xffff00 reads from 0x400000
    check_flash: layout and every image read back as packed

## Earlier route of commit 7a60de1

Seed 1 of commit 7a60de1 on grade 7 was routed again beside these runs,
because its first route had been stopped unfinished. It had 17,115 arcs
left after 6,937 seconds of routing, against about 22,600 at that time in the
first route, when it was stopped because seed 1 of this commit had met every
clock.

## Not run

`make ooc` was not repeated in the clone, and grade-8 seeds 2 and 4 of this
commit were not routed. No board was programmed.
