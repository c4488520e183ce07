# Literal read grant formed in the output unit

## Cause

On the grade-7 placements of commit e1fa016 (seeds 3 and 4) the worst
`core_clk` paths of the whole design started at an output unit's raw copy
address, formed the literal read request and slot, crossed to the engine's
page buffer side, where the engine formed `literal_read_grant` from the
request and its own arbitration state, and crossed back into the enables of
the output unit's read address, `raw_issued`, `next_pair`, `phase_end`,
`bound` and `s1_offset`. Since commit e1fa016 holds the output buffers beside
the transmitter, the output unit sits far from its engine, so this one cycle
crossed the device twice:

    21.99 ns  $glbnet$core_clk  9 nets
            from engines[4].packer.raw_issued_TRELLIS_FF_Q_9 (TRELLIS_FF) at (30, 83)
        4.42  (59, 84)  engines[4].packer.literal_read_request_LUT4_Z_C[3]
        5.61  (58, 84)  engine_literal_read_slot[4]
       10.51  (18, 84)  engines[4].engine.literal_read_grant_LUT4_Z_C_TRELLIS_FF_DI_Q[1]
       13.75  (36, 84)  engine_literal_read_grant[4]
       17.87  (62, 87)  engines[4].packer.literal_read_grant_LUT4_B_Z[0]
            to engines[4].packer.literal_read_address_LUT4_Z_9_B_TRELLIS_FF_Q.CE at (33, 87)

## Fix

Whether the engine grants a literal read of a slot depends on the request
only through the request itself. The engine now sends `literal_read_ready`,
one bit per slot formed from its own registers (a slot it is not scanning is
always ready, the scanned slot is ready when no extension reads and the
window fill does not take its turn). The output unit forms the grant as the
request and the ready bit of the requested slot, and the engine forms the
same grant for its window arbitration, `literal_stage` and `literal_turn`.
No cycle changes, and the grant path now crosses the device once, from the
engine's registers to the output unit's enables.

The top-level bench compares the grant of every engine with that of its
output unit at every `core_clk` edge and fails on a difference, or when it
cannot see both sides or compared no cycle. `make sim-grant-selftest`
builds the bench on an output unit with the ready bit of slot 1 held high,
and the bench rejects it:

    FAIL t=190.233 us: engine 0 literal read grant 0 but its output unit's 1
    sim-grant-selftest: the differing grant was caught

The engine and output unit benches check each unit's own grant against the
request and ready bits on its ports in every cycle.

## Cycle identity

Each run below used seed 1 unless a seed is given. Where a row compares
with commit cae9c42, that commit was run in a build folder of its own.

| Check | Result |
|---|---|
| `make engine-test` | 852 passed, output identical to commit cae9c42 line for line |
| `make output-test` | 610 passed, output identical to commit cae9c42 line for line (the bench draws the requested slot's ready bit where it drew the grant before, so its traffic is unchanged) |
| `make engine-lockstep` (reference commit 813bea6, seeds 1, 2 and 7 long) | 0 cycles with a difference in 3,379,564, 3,353,110 and 35,026,027 cycles |
| `make output-lockstep` (reference commit 813bea6, seeds 1, 2 and 3 long) | 0 core and 0 tx edges with a difference |
| `make hammer` | the log equals that of commit cae9c42 apart from the two new grant lines |
| `make fullrate` | the log equals that of commit cae9c42 apart from the two new grant lines (119,989 pages/s, largest latency 113.5 us, slowest page 4,819 cycles) |
| `make saturate` | 129,557 pages/s, largest latency 134.5 us, slowest page 5,111 cycles, the figures recorded for commit e1fa016 |
| `make sim-grant-selftest` | the planted difference is caught |
| `make test` | all 26 stages passed, with `pack-check` run on its own after the other 25. Its FAIL lines are those of the planted faults |

The lock-step references are older sources that take a grant. The output
unit's harness grants its reference from the reference's own request and
slot and the ready bits of the unit under test. The engine's harness forms
the grant from the request, slot and ready bits of the engine under test and
compares it with the reference engine's grant.

The hammer run, 2,000 pages, gives the figures of commit cae9c42 to the last
digit:

    t=16851.872 us check: completion rate 120008 pages/s holds 120000 within 1%
    t=16851.872 us check: 0 of 2000 pages over the 5234-cycle cap, the slowest page 70432 (pointer) at 4937 cycles
    literal read grants: 1263140 cycles compared, 865772 grants, 0 cycles with a difference

## Placement, grade 7

`make synth`, then `make placed-paths SPEED=7 SEED=3` and `SEED=4`, ranked with
`python3 flow/placed_paths.py build/placed-grade7-seedN/placed.json 7 400`.
The figures before are the placements of commit cae9c42 made the same way.
A round trip is a path that starts and ends in an output unit and passes
through its engine.

| Seed | nextpnr `core_clk` before | after | worst placed path before | after | round trips among 400 paths before | after |
|---|---:|---:|---:|---:|---:|---:|
| 3 | 57.98 MHz | 69.05 MHz | 21.99 ns | 17.97 ns | 76 | 0 |
| 4 | 49.09 MHz | 67.42 MHz | 26.30 ns | 17.48 ns | 79 | 0 |

Worst path families among the 400 `core_clk` paths (E is any engine's
instance):

| Seed | Before | ns | After | ns |
|---|---|---:|---|---:|
| 3 | `E.packer.raw_issued` through the engine's grant to `E.packer.literal_read_address` | 21.99 | `E.engine.jump_now` to `E.engine.expected_next` | 17.97 |
| 3 | `raw_issued` through the grant to `next_pair`, `raw_issued`, `phase_end` | 21.01 to 20.04 | `E.packer.page_error` to `E.packer.queue_id` | 17.38 |
| 3 | `phase_end` through the grant to `phase_end` | 19.65 | `E.engine.issue` and `jump_now` to `E.engine.issue` | 17.37 |
| 3 | `raw_issued` through the grant to `bound`, `s1_offset` | 19.25, 19.05 | `E.engine.flight_kept` to `E.engine.commands.count` | 17.10 |
| 3 | `E.engine.flight_kept` to `E.engine.commands.count` | 18.77 | engine ready bits to the output unit's enables (one way) | 16.61 |
| 4 | `E.packer.raw_issued` through the engine's grant to `E.packer.literal_read_address` | 26.30 | hash queues' `grant_head` to the bank arbiters' `reserved_next` and `order_other` | 17.48 |
| 4 | `raw_issued` through the grant to `next_pair`, `raw_issued`, `phase_end`, `bound`, `s1_offset` | 26.21 to 23.07 | `E.packer.page_error` to `E.packer.queue_id` | 17.48 |
| 4 | `E.engine.abort` to `E.engine.commands.count` | 19.16 | `E.engine.extend_compare_equal` to `E.engine.commands.count` | 17.01 |
| 4 | `E.engine.next_slot` to `E.engine.expected_next` | 18.94 | `E.engine.next_slot` to `E.engine.slot_complete` | 16.98 |

The literal read port no longer leads either placement. Its worst paths are
now one-way: the engine's ready bits into the output unit's enables at
16.61 ns on seed 3, and the output unit's own request, slot select and ready
select into its read address at 16.50 ns on seed 4. Every path above is
still longer than the 15.9 ns that a placed path must reach to meet 75 MHz
after routing, so the grade-7 `core_clk` is not closed by this change. The
next families are inside the engine (`jump_now`, `issue`, the command
count), the output unit's `page_error` to `queue_id`, and the hash unit's
grant loop.

## Out of context, grade 7

`make engine-ooc` and `make output-ooc` with `SPEED=7 SEED=1`, on this change
and on commit cae9c42. The output unit's grant path starts at its input port
here, so these runs do not see the crossing.

| Run | `core_clk` before | after | `tx_clk` before | after | Logic cells before | after |
|---|---:|---:|---:|---:|---:|---:|
| engine, 100 MHz | 100.7 MHz | 102.6 MHz | | | 3,585 | 3,600 |
| output unit alone, 100 MHz | 131.9 MHz | 130.4 MHz | 179.8 MHz | 192.3 MHz | 1,446 | 1,450 |
| output unit with the read flops, 100 and 165 MHz | 125.2 MHz | 123.3 MHz | 172.9 MHz | 185.8 MHz | 1,448 | 1,449 |

## Size

`flow/unit_utilization.py` on the whole-design synthesis of each commit.
Release 1.0 is the limit's base, and no unit may grow by more than a tenth
over it.

| Unit | Instances | LUT equivalent before | after | Release 1.0 | Change against release 1.0 |
|---|---:|---:|---:|---:|---:|
| page_engine | 8 | 25,096 | 25,184 | 24,816 | +1.5% |
| output_unit | 8 | 10,632 | 10,712 | 11,584 | -7.5% |
| whole design | | 63,862 | 64,016 | 64,230 | -0.3% |

Each engine gains 11 LUT4 and each output unit 10, and no flip-flop is added.
`make pack-check SPEED=7` packs the design into 70,129 of 83,640 logic cells, 154 more than the 69,975 recorded for commit e1fa016, and the same 47,433 flip-flops.

## Not run

No route was made, so the routed `core_clk` of this change is not known.
`make saturate` was run on this change alone and compared with the recorded
figures, not run again on commit cae9c42. The out-of-context runs used seed 1
only, and the placements seeds 3 and 4 only. The netlist smoke
test and coverage were not run.
