# Release runs of commit 921c21e

These are the full-size runs of commit 921c21e, the registered crossbar with
the smaller page engine (runs/ooc-engine-grade8.md, run 15), made from a clean
clone into an empty folder with the tools on this machine (Yosys 0.69,
nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus Verilog 13.0, Trellis 1.4-12).
Nothing was edited in the clone. The commands were:

    make -j4 release-pnr
    make -j2 -k test model model-report model-cycles-eight fullrate hammer saturate \
      fullrate-selftest netlist-smoke
    make coverage
    make bitstream SEED=4
    make flash-image SEED=4

`make test`, the CI stages, passed in the clone (21 stages). The out-of-context
runs of `make ooc` were not repeated in the clone. The engine's own runs of
this source are in runs/ooc-engine-grade8.md (run 15), and the other units are
unchanged from the commits of their records.

## Synthesis

`flow/synth.sh` gave 56,038 LUT4 in the flattened netlist, 3,916 CCU2C,
40,443 flip-flops and 112 DP16KD (MD5 bddeb920e92549593a08eb9c48564ec0).
nextpnr packs it into 69,815 of 83,640 logic cells (83%), against 72,816 (87%)
for commit 23149ca.

| Unit | Instances | LUT equivalent | Flip-flops | DP16KD | Plan LUTs |
|---|---:|---:|---:|---:|---:|
| page_engine | 8 | 24,816 | 11,176 | 64 | 25,600 |
| hash_unit | 1 | 19,499 | 11,015 | 16 | 4,500 (about 6,000 expected) |
| output_unit | 8 | 11,584 | 10,104 | 32 | 7,200 |
| link_rx and slot_sync | 1 and 8 | 3,174 | 4,353 | 0 | 5,300 |
| link_tx, completion_queue, resync_snapshot, snapshot_slice | 1, 1, 1 and 8 | 3,686 | 2,215 | 0 | 2,200 |
| control, link_supervisor, counts | 1 each | 1,409 | 1,319 | 0 | 2,000 |
| whole design | | 64,230 | 40,811 | 112 | 52,000 |

The figures come from `python3 flow/unit_utilization.py
build/synth/hierarchy_stat.txt`. No unit was padded or cut.

## Place and route

`make -j4 release-pnr` placed and routed seeds 1 to 4 side by side in the
floorplan of doc/floorplan.rst.

| Seed | `core_clk` (75) | `rx_clk` (125) | `tx_clk` (125) | `osc_clk` (25) | Router time (s) | Largest `rx_clk` to `core_clk` crossing (ns, bound 8.00) |
|---:|---:|---:|---:|---:|---:|---:|
| 1 | 53.84 | 131.22 | 113.28, missed | 104.67 | 5,553 | 7.26 |
| 2 | 54.33 | 128.67 | 115.66, missed | 104.44 | 4,200 | 7.29 |
| 3 | 55.09 | 128.63 | 115.77, missed | 104.55 | 5,019 | 6.64 |
| 4 | 55.40 | 142.53 | 129.77 | 107.33 | 3,967 | 6.46 |

Figures in MHz. Placement took about 20 minutes on each seed.

Every seed passed the pin check and the routed crossing check (11 clock pairs,
each within its bound), and nextpnr found no hold violation after routing.
`core_clk` misses on every seed. `tx_clk` misses on seeds 1 to 3.

The `core_clk` path is the hash unit's grant loop on every seed, from a
queue's skip compare and head select across to a bank arbiter and back
through the grant gathering into another queue's credit or departure
register, with 14.2 to 14.7 ns of routing in 18.0 to 18.6 ns:

    Info:   clk-to-q  0.40  0.40 Source table_unit.queues[3].queue.restart_..._TRELLIS_FF_Q.Q
    Info:      setup  0.00 18.41 Source table_unit.queues[0].queue.credit_count_TRELLIS_FF_Q_1.DI
    Info: 3.88 ns logic, 14.53 ns routing

The `tx_clk` path of seeds 1 to 3 runs from an output buffer's parity check
flops through the flag's OR, across the device and through the transmitter's
engine select into its payload error register (8.64 to 8.83 ns, 7.16 to 7.35
ns of it routing). Commit a86a8c9 sends the flag from a flop to take the two LUTs at
its start off that net.

    Info:   clk-to-q  0.40  0.40 Source engines[0].packer.buffer.byte_error_TRELLIS_FF_Q_10.Q
    Info:    routing  1.90  4.53 Net output_read_parity_error[0] (119,28) -> (119,55)
    Info:    routing  2.83  8.18 Net transmitter.output_read_parity_error_..._Z[2] (119,55) -> (116,8)
    Info:      setup  0.00  8.65 Source transmitter.output_read_parity_error_..._TRELLIS_FF_CE.CE
    Info: 1.48 ns logic, 7.17 ns routing

The `rx_clk` path of seeds 2 and 3 is met with 3% to spare. It runs from a
slot handshake's synchronized level through the claim decision into the
enable of the held claim identifier, which sits beside its engine at the far
side of the device (7.77 ns, 3.5 to 4.1 ns of it on the last net).

The placement of seed 4, made with `python3 flow/placement_png.py
build/pnr-grade8-seed4/placed.svg runs/pictures/placement-grade8-921c21e-seed4.png 3`:

![Placement density, commit 921c21e, seed 4](pictures/placement-grade8-921c21e-seed4.png)

## Full-rate runs

The engine's ports are unchanged cycle for cycle against commit 23149ca, and
the full-rate runs gave the figures of commit 397ff77
(runs/release-runs-397ff77.md) to the last digit.

| Run | Offered | Completed pages/s | Largest latency | Class | Mean engine cycles | Slowest page | Grant rate |
|---|---:|---:|---:|---|---:|---:|---:|
| `make fullrate` | 120,000 | 120,000 | 86.4 us | text | 4,356 | 4,559 | 96.8% |
| | | | | pointer | 4,244 | 4,452 | 96.9% |
| | | | | zero | 755 | 1,036 | 97.1% |
| | | | | random | 463 | 470 | 97.5% |
| `make hammer` | 120,000 | 120,007 | 66.9 us | text | 4,475 | 4,633 | 93.9% |
| | | | | pointer | 4,366 | 4,537 | 94.1% |
| `make saturate` | 140,000 | 133,561 | 151.3 us | text | 4,535 | 4,681 | 92.5% |
| | | | | pointer | 4,432 | 4,562 | 92.6% |

Every page stayed under the 5,237-cycle cap. `make fullrate-selftest`
lowered the cap and the class mean limit to 3,000 cycles and failed as it
must, with 136 of 200 pages over the cap.

## Models, netlist, four-state run and coverage

`make model` passed every Murphi run, the longest in 196 s.
`make model-cycles-eight` and `make model-report` ran to the end.
`make netlist-smoke` built the top-level bench on the synthesized netlist and
passed the smoke scenario (10 passed, 0 failed). `make xcheck-top`, part of
`make test`, found no unknown control output after reset. `make coverage`
passed every scenario and unit bench:

    coverage-summary: 2852 of 2975 RTL lines hit with nothing left out, 95.9%
    coverage-summary: 2848 of 2871 RTL lines hit, 99.2%
    coverage-summary: 2859 of 2975 RTL lines hit with nothing left out, 96.1%
    coverage-summary: 2855 of 2871 RTL lines hit, 99.4%

The first pair is the top-level bench alone and the second adds the unit
benches.

## Bitstream and flash image

`make bitstream SEED=4` packed the routed configuration of seed 4, the one
seed that meets `rx_clk` and `tx_clk`, and `make flash-image SEED=4`
assembled and read back the flash image. Neither file is committed.

    bitstream: build/pnr-grade8-seed4/reach_lzo.bit
    check_flash: primary at 0x000000, 2187337 bytes, same configuration as the primary input, boot address 0x400000
    check_flash: golden at 0x400000, 2187337 bytes, same configuration as the golden input, boot address 0x800000
    check_flash: jump command at 0xffff00 reads from 0x400000
    check_flash: layout and every image read back as packed
