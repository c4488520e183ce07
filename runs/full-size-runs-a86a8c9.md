# Full-size runs of commit a86a8c9

These are the full-size runs of commit a86a8c9, made after release 1.0 from a
clean clone into an empty folder with the tools on this machine (Yosys 0.69,
nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus Verilog 13.0, Trellis 1.4-12).
Nothing was edited in the clone. Against commit 921c21e, release 1.0
(runs/release-runs-921c21e.md), it registers the hash queues' skip compares
and holds half of each bank's round-robin matrix (runs/ooc-hash-grade8.md,
run 10), trims the output unit, and sends the output buffer's parity flag
from a flop (runs/ooc-output-grade8.md), each with the unit's ports unchanged
cycle for cycle. The commands were:

    make -j4 release-pnr
    make -j2 -k test model model-report model-cycles-eight fullrate hammer saturate \
      fullrate-selftest netlist-smoke
    make coverage

`make test`, the CI stages, passed in the clone (21 stages). The out-of-context
runs of `make ooc` were not repeated in the clone. The changed units' own runs
are in their records.

## Synthesis

`flow/synth.sh` gave 55,785 LUT4 in the flattened netlist, 3,796 CCU2C,
39,827 flip-flops and 112 DP16KD (MD5 e217bea870eff54269a5034286429438).
nextpnr packs it into 69,306 of 83,640 logic cells (82%), against 69,815
for commit 921c21e and 72,816 (87%) for commit 23149ca.

| Unit | Instances | LUT equivalent | Flip-flops | DP16KD | Plan LUTs |
|---|---:|---:|---:|---:|---:|
| page_engine | 8 | 24,816 | 11,176 | 64 | 25,600 |
| hash_unit | 1 | 19,084 | 10,591 | 16 | 4,500 (about 6,000 expected) |
| output_unit | 8 | 11,544 | 9,912 | 32 | 7,200 |
| link_rx and slot_sync | 1 and 8 | 3,174 | 4,353 | 0 | 5,300 |
| link_tx, completion_queue, resync_snapshot, snapshot_slice | 1, 1, 1 and 8 | 3,688 | 2,215 | 0 | 2,200 |
| control, link_supervisor, counts | 1 each | 1,409 | 1,319 | 0 | 2,000 |
| whole design | | 63,777 | 40,195 | 112 | 52,000 |

The figures come from `python3 flow/unit_utilization.py
build/synth/hierarchy_stat.txt`. No unit was padded or cut.

## Place and route

`make -j4 release-pnr` placed seeds 1 to 4 side by side in the floorplan of
doc/floorplan.rst. Placement took about 20 minutes on each seed.

| Seed | `core_clk` (75) | `rx_clk` (125) | `tx_clk` (125) | `osc_clk` (25) | Router time (s) | Largest `rx_clk` to `core_clk` crossing (ns, bound 8.00) |
|---:|---:|---:|---:|---:|---:|---:|
| 1 | 52.48 | 126.09 | 128.16 | 102.05 | 3,649 | 7.28 |
| 2 | 55.63 | 141.30 | 131.75 | 112.36 | 5,949 | 6.62 |
| 3 | 56.51 | 133.51 | 141.82 | 106.93 | 6,776 | 6.87 |
| 4 | 56.81 | 121.51, missed | 138.60 | 118.65 | 5,820 | 7.24 |

Figures in MHz.

Every seed passed the pin check and the routed crossing check (11 clock
pairs, each within its bound), and nextpnr found no hold violation on any of
them. `tx_clk` is met on every seed (128.16 to 141.82 MHz), where three of the four
seeds of commit 921c21e missed it on the parity flag path. Its worst path on
seed 1 now runs from the transmitter's frame status to the raw-page event
counter in the register block (7.80 ns, 6.69 ns of it routing), a path that
commit 921c21e also has.

`core_clk` routes at 52.48 to 56.81 MHz on the four seeds, against 53.84 to 55.40 MHz for
commit 921c21e. The path is the same grant loop. On seed 1 it runs from
queue 0's arrival register through its store decision and head select,
across to the arbiter of bank 10 and back to queue 2, with 15.35 ns of
routing in 19.06 ns. The registered skip compares shortened the logic of the
loop out of context (runs/ooc-hash-grade8.md, run 10), but in the whole
design the placement of the queues and banks decides the figure.

    Info:   clk-to-q  0.40  0.40 Source table_unit.queues[0].queue.arrival_position_TRELLIS_FF_Q_8.Q
    Info:    routing  2.72  6.35 Net table_unit.queues[0].queue.arrival_store (49,21) -> (34,55)
    Info:    routing  2.02  8.54 Net table_unit.queues[0].queue.lookup_request_LUT4_Z_11_B[3] (34,55) -> (15,65)
    Info:    routing  2.69 18.02 Net table_unit.lookup_grant[2] (40,57) -> (59,25)
    Info:      setup  0.00 19.06 Source table_unit.queues[2].queue.request_valid_..._TRELLIS_FF_DI.DI
    Info: 3.71 ns logic, 15.35 ns routing

`rx_clk` misses on seed 4 (121.51 MHz) and has 0.9% to spare on seed 1, on
the path that had 3% to spare on seeds 2 and 3 of commit 921c21e: from a slot
handshake's synchronized level through the claim decision into the enable of
a held claim identifier, which sits beside its engine at the far side of the
device.

    Info:   clk-to-q  0.40  0.40 Source engines[0].slots.sync_levels.out_TRELLIS_FF_Q_1.Q
    Info:    routing  4.23  8.23 Net engines[0].slots.rx_claim_LUT4_C_Z (40,15) -> (112,39)
    Info:      setup  0.00  8.23 Source engines[0].slots.claim_page_id_held_TRELLIS_FF_Q_9.CE
    Info: 0.94 ns logic, 7.30 ns routing

The enable net alone takes 4.23 ns. The held identifier must stay beside its
engine, where `core_clk` captures it within the crossing bound, so the claim
decision needs a register stage near the held flops, which changes the slot
handshake's timing and was not made.

## Full-rate runs

Every unit's ports are unchanged cycle for cycle against commit 23149ca, and
the full-rate runs gave the figures of commits 397ff77 and 921c21e to the
last digit.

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

`make model` passed every Murphi run, the longest in 210 s.
`make model-cycles-eight` and `make model-report` ran to the end.
`make netlist-smoke` built the top-level bench on the synthesized netlist and
passed the smoke scenario (10 passed, 0 failed). `make xcheck-top`, part of
`make test`, found no unknown control output after reset. `make coverage`
passed every scenario and unit bench:

    coverage-summary: 2873 of 2996 RTL lines hit with nothing left out, 95.9%
    coverage-summary: 2869 of 2892 RTL lines hit, 99.2%
    coverage-summary: 2880 of 2996 RTL lines hit with nothing left out, 96.1%
    coverage-summary: 2876 of 2892 RTL lines hit, 99.4%

The first pair is the top-level bench alone and the second adds the unit
benches.

## Bitstream and flash image

Not made for this commit. The bitstream and flash image of release 1.0 come
from seed 4 of commit 921c21e.
