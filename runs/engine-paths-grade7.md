# Page engine paths in the whole design on grade 7

Out of context on grade 7 the page engine meets 100 MHz on every seed
(runs/ooc-engine-grade7-rev3.md), but in the whole design its paths were
among the worst after placement. The placements of commit cae9c42 (grade 7,
seeds 3 and 4, `flow/placed_paths.py` ranking 400 paths a clock) put them at
16.4 to 19.2 ns against the 13.33 ns of 75 MHz. This change shortens them
without changing any cycle at the engine's ports. It touches
`rtl/engine/page_engine.sv` and `rtl/engine/command_fifo.sv`, and leaves the
literal read arbitration and the output unit as they were. The runs used
Yosys 0.69, nextpnr-ecp5 0.11.1 and Verilator 5.046.

## Causes

The command queue's push drove the write enable of the queue's 52-bit
distributed RAM (13 TRELLIS_DPR16X4) and the carry chain of its count. The
placer put the LUT that forms the push beside the RAM, so the push came from
the decision across the engine and went back to the count. Seed 4:

    19.16 ns  from engines[0].engine.abort_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1 at (40, 4)
        8.26  (38, 5)  engines[0].engine.commands_push_LUT4_Z_D[1]
       13.17  (62, 16)  engines[0].engine.commands_push
       17.29  (48, 3)  engines[0].engine.commands.pop_LUT4_C_1_Z
        to engines[0].engine.commands.count_TRELLIS_FF_Q.DI at (47, 2)

The page start decision (`next_slot`, the slot flags and the arrived
`table_ready`) enabled the start values of the issue position, the window
offset, the expected position and the literal start, so it reached their
enables across the engine. Seed 4:

    18.94 ns  from engines[4].engine.next_slot_TRELLIS_FF_Q at (57, 80)
        4.13  (57, 52)  engines[4].engine.table_ready_TRELLIS_FF_DI_Q[1]
       13.05  (20, 91)  engines[4].engine.commands_push_LUT4_Z_D[0]
        to engines[4].engine.current_bytes_..._TRELLIS_FF_Q_1.CE at (7, 93)

The arrival test read the head's position from the store's 87-bit memory
(22 TRELLIS_DPR16X4), whose read address spreads over the whole width. Seed 3:

    17.57 ns  from engines[0].engine.pending_read_TRELLIS_FF_Q_2 at (45, 5)
        4.42  (14, 5)  engines[0].engine.pending_memory.0.18_DO[0]
       12.57  (46, 3)  engines[0].engine.arrival_live
        to engines[0].engine.candidate_read5_TRELLIS_FF_Q.DI at (22, 12)

The same memory was written in the issue cycle with the shifted bytes and
their hash, so the path from the issue state through the byte shift and the
hash ended at a memory that its readers had pulled away. Seed 4:

    17.48 ns  from engines[7].engine.jump_now_LUT4_Z_D_LUT4_Z_B_TRELLIS_FF_Q at (121, 72)
       12.87  (97, 77)  engines[7].engine.current_hash[4]
       17.18  (119, 86)  engines[7].engine.pending_memory.0.17$RAMW_SLICE$conn$WADO3
        to engines[7].engine.pending_memory.0.17$DPRAM_COMB3.WAD3 at (119, 86)

## Fix

| Change | Path it shortens | Why no port moves |
|---|---|---|
| The queue writes the entry at its write pointer in every cycle in which that entry is free (not full, or a pop), and the count takes `push ? count + 1 - pop : count - pop`, both formed from registers. | decision into the push and the count | The free entry is read only after a push has written it, and a full queue writes only with a pop, as before. |
| The issue position, window offset, expected position, literal start and the expected position's order flags take their start values throughout the idle time (`!scan_active`) instead of on the start decision. | start decision into enables | Nothing reads or moves these registers outside a scan, and the start decision is made only while the scan is idle, so each takes its start value at the same edge as before. |
| The store's hash and bytes are registered in every cycle and written into the free slot a cycle after the issue, at the store's write slot, from registers alone. | issue state into the store memory | A stored request takes the slot in the cycle it is written, and its result reads the slot no sooner than the cycle after. |
| The stored positions have a memory of their own, three blocks wide. | head read into the arrival test | The memory holds the same position in every slot that waits. |

The credit and epoch paths into issue (16.6 to 17.0 ns) were not changed. A
credit ready flag registered a cycle ahead would need the hash unit's credit
wires combined with the engine's epoch before their arrival register, which
would put logic on that hop.

Three simulation checks cover what the argument above rests on. Each was
seen to fail on a planted copy of the sources with the engine bench, seed 1:

| Check | Planted fault | Result |
|---|---|---|
| `command_fifo`: no push into a full queue without a pop | issue never stops for the queue (`QUEUE_ROOM` 31) | `command_fifo: a push into a full queue` |
| `page_engine`: the store's write slot never waits | store ring of 8 slots instead of 11 | `page_engine: the store wrote a slot that still waits` |
| `page_engine`: no issue, restart, extension, redirect or move of the expected position or literal start outside a scan | a parity or abort stop leaves issue active | `page_engine: scan state moved outside a scan` |

The checks wait for the first reset, because the top-level bench starts
every flop at a random value.

## Failures on the way

The first form of the store check had no such wait. Every top-level
scenario of `make test` and `make hammer` then stopped at t = 10.007 us, before
the first core reset, on `page_engine: the store wrote a slot that still
waits`. The next form tested `core_reset` in a clocked block, which `make
lint` refused (SYNCASYNCNET). The checks now use a flag set by the reset
itself.

The first form of the head read selected the position from the stored
position registers by the one-hot read slot. It grew the engines to 25,888
LUT equivalents in the whole-design synthesis, 792 above commit e1fa016, and
put the whole design above release 1.0 (64,603 against 64,230). It was
replaced by the position memory before any placement was made of it.

The first form of the queue wrote its free entry in every cycle and took for
granted that the queue never fills. The specification gives the queue 16
entries, and a full queue that pushes and pops in one cycle is legal, so the
write now stops while the queue is full unless it pops. Only this final form
was placed, run out of context and run through the checks below.

## Results

Worst estimated path of each group in the engine, in ns, from
`flow/placed_paths.py` on the placements of `make placed-paths SPEED=7
SEED=n`. The figures of commit cae9c42 come from its 400 ranked paths a
clock. After the change a group that is not among the 400 was looked up in
6,000 ranked paths, and "below 10.0" means that it is not among those either.

| Group | Seed 3, cae9c42 | Seed 3, after | Seed 4, cae9c42 | Seed 4, after |
|---|---:|---:|---:|---:|
| Decision into the command count | 18.77 | 13.26 | 19.16 | 11.80 |
| Start decision (`next_slot`, `table_ready`) into the engine | 15.50 | 14.33 | 18.94 | 14.62 |
| Head read (`pending_read`) into the arrival test | 17.57 | 13.46 | 15.22 | 13.07 |
| Issue state into the store memory | 16.59 | below 10.0 | 17.48 | below 9.9 |
| Credit and epoch into issue, not changed | 16.60 | 15.81 | 16.99 | 15.23 |
| Scan slot and abort into the stop decision, not changed | 14.94 | 15.22 | 19.16 | 15.12 |
| Worst engine path, reset net and literal read left out | 18.77 | 15.81 | 19.16 | 16.39 |
| Reset net into the engine, not changed | 16.66 | 16.57 | 16.66 | 16.56 |
| Literal read arbitration, not changed | 21.99 | 18.65 | 26.30 | 17.59 |
| `core_clk` estimate of the placer (MHz) | 57.98 | 67.05 | 49.09 | 67.70 |

The 19.16 ns path of seed 4 at commit cae9c42 starts at the scan slot and
ends in the count, so it stands in both rows. After the change the push
reaches the count through one LUT beside it:

    11.80 ns  from engines[3].engine.commands.count_TRELLIS_FF_Q_2
        ... engines[3].engine.queue_not_empty, the pop, the count's carry chain
        to engines[3].engine.commands.count_TRELLIS_FF_Q_4.DI

The arrival test now starts at the position memory:

    13.46 ns  from engines[2].engine.pending_read_TRELLIS_FF_Q_1
        ... engines[2].engine.position_memory.0.2_DO_3[0], engines[2].engine.arrival_live
        to engines[2].engine.pending_read_TRELLIS_FF_Q_3.CE

The engine's worst placed path is now 15.81 ns on seed 3 (request epoch into
the credit test) and 16.39 ns on seed 4, where the start decision still
reaches `issue_active` across the engine:

    16.39 ns  from engines[0].engine.flight_valid_TRELLIS_FF_Q at (44, 6)
       10.12  (46, 25)  engines[0].engine.start_scan
       16.10  (22, 3)  engines[0].engine.start_scan_LUT4_C_Z
        to engines[0].engine.start_scan_LUT4_C_Z_TRELLIS_FF_DI.DI at (22, 3)

Against the target of about 15.9 ns placed for 75 MHz after routing, seed 3
meets it in the engine and seed 4 misses by 0.5 ns. The reset net paths
(16.6 ns) are the global reset on general routing into the engine's
flip-flops, which this change does not touch. The placer's estimate moves by
several MHz between placements of nearly the same netlist. A placement of
the form that wrote the queue in every cycle (see below) gave 61.78 and
68.40 MHz on seeds 3 and 4. The literal read paths,
which are not changed here, moved from 21.99 and 26.30 ns to 18.65 and
17.59 ns, so the gain in the `core_clk` estimate is not the engine's alone.

Out of context on grade 7 (`SPEED=7 SEED=n flow/ooc.sh page_engine 100 OUT`
with the sources of `make engine-ooc`, each seed in its own folder), against
the figures of commit 8de0ac0, whose engine differs from commit cae9c42 in
comments only:

| Sources | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB | TRELLIS_FF |
|---|---:|---:|---:|---:|---:|
| cae9c42 | 100.7 | 104.4 | 103.5 | 3,585 | 1,630 |
| this change | 105.6 | 104.9 | 104.3 | 3,598 | 1,705 |

Seed 1 of commit cae9c42 was run again here from its sources and gave 100.7
MHz, 3,585 logic cells and 1,630 flip-flops. Seeds 2 and 3 are from the
record of commit 8de0ac0. After the change the worst paths run from the
issue state into `request_zero` (seeds 1 and 3, 9.47 and 9.59 ns) and
from the extension compare into the extension read address (seed 2, 9.54 ns).
At cae9c42, seed 1 ran into `expected_equal` (9.93 ns).

## Size

`flow/unit_utilization.py` on `build/synth/hierarchy_stat.txt` of `make
synth`:

| Unit | LUT4 | CCU2C | LUT equivalent | Flip-flops | Commit e1fa016 | Release 1.0 | Change over release 1.0 |
|---|---:|---:|---:|---:|---:|---:|---:|
| page_engine, 8 instances | 20,936 | 2,072 | 25,080 | 13,640 | 25,096 | 24,816 | +1.1% |
| whole design | 57,479 | 3,157 | 63,793 | 48,377 | 63,862 | 64,230 | -0.7% |

The engines take 16 LUT equivalents fewer than at commit e1fa016 and stay
1.1% above release 1.0, within the tenth that a unit may grow. The 75 new
flip-flops of each engine (600 in all) are the stored hash and bytes. The
flip-flops of the whole design, already 17.1% above release 1.0, rise to
18.5%. The store memories together keep the 22 TRELLIS_DPR16X4 of the old
store memory.

## Checks

| Command | Result |
|---|---|
| `make test` | all 26 stages finished, its FAIL lines being the planted faults of the self-tests |
| `make engine-lockstep` (against commit 813bea6, seeds 1 and 2 short, seed 7 long) | 0 cycles with a difference in 3,379,564, 3,353,110 and 35,026,027 cycles |
| `make hammer` | 120,008 pages/s, largest latency 70.2 us, slowest page 4,937 cycles |
| `make fullrate` | 119,989 pages/s, largest latency 113.5 us, slowest page 4,819 cycles |
| `make saturate` | 129,557 pages/s, largest latency 134.5 us, slowest page 5,111 cycles |

The logs of the three full-rate runs match those of the same runs on commit
cae9c42 line for line, apart from the wall-clock stamps, and their figures
are those of runs/checks-e1fa016.md.

    t=16851.872 us check: completion rate 120008 pages/s holds 120000 within 1%
    t=16851.872 us check: 0 of 2000 pages over the 5234-cycle cap, the slowest page 70432 (pointer) at 4937 cycles
    lockstep: 35026027 cycles compared, 20512570 requests, 1802171 commands, 8212 page starts, 0 cycles with a difference

## Not run

No routed run was made, so the figures above are the placer's estimates and
the out-of-context routes. Grade 8 was not placed or run out of context. The
coverage, netlist smoke and model runs were not repeated. The credit and
epoch paths, the scan slot path into the stop decision and the start
decision into `issue_active` are left as they were. `issue_active` could be
held as `scan_active` and a flag that idles at one, which would take the
start decision off its input, but that was not tried. One comment of the
store was brought up to date after the runs.
