# Full-size runs of commit 4132452

Commit 4132452 holds the RTL of commit 136d242 (runs/full-size-runs-136d242.md)
with two changes: `flow/synth.sh` synthesizes the hash unit flat (commit
5cad05c, runs/pnr-grade8-flat-hash.md), and the transmitter keeps two copies
of its snapshot index and of its returned payload word, one beside each set
of loads. Every unit's ports are unchanged cycle for cycle
(`make hash-lockstep`, `make link-tx-lockstep`).

The runs were made twice from clean clones into empty folders with Yosys
0.69, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus Verilog 13.0 and Trellis
1.4-12, and nothing was edited in either clone:

    make -j4 release-pnr
    make -j2 -k test model model-report model-cycles-eight fullrate hammer saturate \
      fullrate-selftest netlist-smoke
    make coverage

The first time in a clone of commit 4132452, whose logs were lost when the
machine was replaced; the figures were copied from them before that. The
second time `make -j4 release-pnr` alone in a clone of commit a643085, whose
RTL, constraints and flow are those of commit 4132452 (it reverts commit
0cd4674, and the commits between change only records). Every seed placed
to the same estimates and routed to the same figures to the last digit as
the first time, so the synthesis figures and the excerpts below come from
the second run.

## Synthesis

`flow/synth.sh` gave 56,394 LUT4 in the flattened netlist, 3,796 CCU2C,
39,904 flip-flops and 112 DP16KD.

| Unit | Instances | LUT equivalent | Flip-flops | DP16KD | Plan LUTs |
|---|---:|---:|---:|---:|---:|
| page_engine | 8 | 24,816 | 11,176 | 64 | 25,600 |
| hash_unit | 1 | 19,565 | 10,559 | 16 | 4,500 (about 6,000 expected) |
| output_unit | 8 | 11,544 | 9,912 | 32 | 7,200 |
| link_rx and slot_sync | 1 and 8 | 3,190 | 4,361 | 0 | 5,300 |
| link_tx, completion_queue, resync_snapshot, snapshot_slice | 1, 1, 1 and 8 | 3,704 | 2,284 | 0 | 2,200 |
| control, link_supervisor, counts | 1 each | 1,409 | 1,313 | 0 | 2,000 |
| whole design | | 64,290 | 40,240 | 112 | 52,000 |

The figures come from `python3 flow/unit_utilization.py
build/synth/hierarchy_stat.txt`. No unit was padded or cut.

## Place and route

`make -j4 release-pnr` placed seeds 1 to 4 side by side in the floorplan of
doc/floorplan.rst, beside up to eight other nextpnr runs and simulations on
the 15 cores, so router times are wall-clock times under load. The router
times are those of the second run.

| Seed | Placed `core_clk` | `core_clk` (75) | `rx_clk` (125) | `tx_clk` (125) | `osc_clk` (25) | Router time (s) | Largest `rx_clk` to `core_clk` crossing (ns, bound 8.00) | Largest `core_clk` to `tx_clk` crossing (ns, bound 8.00) |
|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| 1 | 53.41 | 69.69 | 153.70 | 122.53, missed | 111.41 | 6,169 | 5.85 | 7.80 |
| 2 | 48.96 | 66.75 | 152.84 | 121.54, missed | 105.03 | 4,102 | 5.63 | 7.01 |
| 3 | 53.06 | 70.31 | 152.56 | 119.22, missed | 92.80 | 3,929 | 5.68 | 7.96 |
| 4 | 53.23 | 70.70 | 144.30 | 102.39, missed | 101.82 | 4,883 | 5.29 | 7.57 |

Figures in MHz. `core_clk` misses 75 MHz on every seed.

Every seed passed the pin check and the routed crossing check (11 clock
pairs, each within its bound), and nextpnr found no hold violation on any of
them. `core_clk` gains 2.9 to 7.5 MHz on the same seeds of commit 136d242,
the flat hash unit's gain. `rx_clk` is met on every seed with 15% to 23% to
spare. `tx_clk` misses on all four seeds, where commit 136d242 met it on
seed 3.

### Worst `core_clk` paths

| Seed | From | To | Delay (ns) | Routing (ns) |
|---:|---|---|---:|---:|
| 1 | queue 0's arrival position | bank 12's RAM write port flops | 14.35 | 11.19 |
| 2 | engine 6's forwarded keep flag | engine 6's command queue count | 14.98 | 12.23 |
| 3 | queue 0's held skip bound | queue 4's grant state | 14.22 | 10.89 |
| 4 | queue 2's arrival position | queue 6's grant state | 14.14 | 10.86 |

Seeds 1, 3 and 4 end in the hash unit's grant loop, seed 1 going on through
bank 12's sweep decision into its RAM write port flops outside the lookup
region: a queue's arrival position
through its skip compare, its request, a bank's arbiter and sweep decision
and the grant back into another queue, about 13 LUTs and a carry chain inside
the lookup region, with every net 0.7 to 2.1 ns long. Seed 4:

    clk-to-q   0.40   0.40 table_unit.queues[2].queue.arrival_position_TRELLIS_FF_Q_10.Q
    routing    1.10   1.50 table_unit.queues[2].queue.arrival_position[2] (71,35) -> (80,35)
    logic      0.33   2.40 (skip compare, carry chain)
    routing    2.07   6.55 table_unit.queues[2].queue.arrival_store (76,41) -> (59,51)
    logic      0.18   9.20 table_unit.banks.banks[0].bank.sweep_read ... .F
    logic      0.18  10.88 table_unit.banks.banks[0].bank.select ... .F
    routing    0.88  13.85 ... (57,54) -> (56,55)
    setup      0.00  14.14 table_unit.queues[6].queue.zero_grant ... TRELLIS_FF_Q.DI
    3.28 ns logic, 10.86 ns routing

Seed 2 ends inside engine 6, whose match decision and command push run to
the command queue's write side, placed beside output unit 6 on the far side
of the device, and back to the count beside the engine:

    clk-to-q   0.40   0.40 engines[6].engine.flight_kept_TRELLIS_FF_Q_7.Q
    routing    1.69   2.08 engines[6].engine.flight_kept[8] (10,80) -> (21,91)
    logic      0.18   5.66 engines[6].engine.decide_extend_LUT4_D_Z_LUT4_D.F
    routing    3.53   9.19 engines[6].engine.decide_extend_LUT4_D_Z_LUT4_D_Z[1] (10,80) -> (82,86)
    logic      0.18   9.37 engines[6].engine.commands_push_LUT4_Z.F
    routing    3.01  12.38 engines[6].engine.commands_push (82,86) -> (21,83)
    setup      0.00  14.98 engines[6].engine.commands.count_TRELLIS_FF_Q.DI
    2.75 ns logic, 12.23 ns routing

### Worst `tx_clk` paths

Seeds 2 and 3 miss on the visit: the visit index through the 32-way select of
the snapshot's occupancy word into the index's next value, 8.23 and 8.39 ns,
with the select's LUTs placed 25 to 50 tiles from the index towards the
occupancy flops beside the engines. The same select is the reason the
`core_clk` to `tx_clk` crossing, from the occupancy flops into the index,
reaches 7.01 to 7.96 ns against its 8 ns bound. Seed 4 misses on a path of
the same shape, from a flop of the transmitter's state logic through LUTs
placed 16 to 48 tiles down the column and back into the state logic, 9.77 ns
with a 2.72 ns first net:

    clk-to-q   0.40   0.40 transmitter.state_next_..._TRELLIS_FF_Q_1.Q
    routing    2.72   3.12 transmitter.state_next_..._Z[1] (101,12) -> (101,60)
    routing    0.97   4.27 ... (101,60) -> (101,54)
    routing    1.27   5.72 ... (101,54) -> (101,39)
    routing    0.90   6.80 ... (101,39) -> (101,28)
    routing    1.39   8.37 ... (101,28) -> (107,11)
    setup      0.00   9.77 transmitter.state_next_..._TRELLIS_FF_DI.DI
    1.65 ns logic, 8.11 ns routing

Seed 1 misses on the end of a frame, eight LUT levels from the state flop
through the `FRAME_END` decode, `queue_done`, the completion queue's pop
and three more LUTs into the queue's entry valid flag:

    clk-to-q   0.40   0.40 transmitter.state_next_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
    logic      0.18   3.58 transmitter.queue_done_LUT4_Z.F
    routing    1.41   5.00 frame_sent (102,9) -> (113,5)
    logic      0.18   5.18 queue.pop_LUT4_Z.F
    routing    0.94   6.12 queue.pop (113,5) -> (121,6)
    setup      0.00   8.16 queue.tx_entry_valid_TRELLIS_FF_Q.DI
    1.84 ns logic, 6.33 ns routing

The next commit copies the occupancy word into `tx_clk` beside the
transmitter and flops the end-of-frame flag (runs/tx-visit-copy.md,
runs/full-size-runs-12664fa.md).

![Placement of seed 4](pictures/placement-grade8-4132452-seed4.png)

## Full-rate runs, models, netlist and coverage

These come from the first run, in the clone of commit 4132452. The engine
and hash unit keep their cycle timing, and the full-rate runs gave the
figures of commit 136d242 to the last digit: `make fullrate` 120,000 pages a
second with the largest latency 86.4 us and the slowest page at 4,559
engine cycles, `make hammer` 66.9 us and 4,633 cycles, and `make saturate`
151.3 us and 4,681 cycles, with no page over the 5,237-cycle cap.
`make fullrate-selftest` failed at the lowered 3,000-cycle cap as it must.
The netlist smoke test passed, and the smoke and lock-step self-tests
caught their planted faults. `make coverage` gave 99.5% of the RTL lines
with coverage points (96.2% of all lines, 2,914 of 3,030) with the unit
benches.
