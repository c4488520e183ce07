# Hash unit out of context on grade 7, second attempt

The hash unit was placed and routed out of context at 100 MHz with Yosys 0.69
and nextpnr-ecp5 0.11.1, in the lookup floorplan, before the change on commit
117ec11 (its hash sources are those of commit 9729aa5) and after it. Each seed
had its own build folder, for example:

    make hash-ooc SPEED=7 SEED=2 BUILD=build/runC
    make hash-ooc SPEED=8 SEED=1 BUILD=build/runC

`flow/ooc.sh` now writes the detailed net timing into `report.json`
(`--detailed-timing-report`). Every port of the unit stays the same in every
cycle.

## Cause

On seeds 1 and 2 the worst path stayed inside one bank. It ran from the
stream bits of the sweep's booked row (`booked_row[4]`) and its port
(`booked_sweep[4]`) through the select of that stream's tag and
`table_ready`, the tag compare and the slot's next state into a slot
register, with 9 LUTs and 9.7 to 10.2 ns of routing across 45 rows:

    Info:   clk-to-q  0.46  0.46 Source banks.banks[15].bank.booked_row_TRELLIS_FF_Q_80.Q
    Info:    routing  3.45  12.02 Net ... (49,68) -> (59,23)
    Info: 2.12 ns logic, 10.22 ns routing

On seed 3 it ran from a queue's phase register through the count of entries
left (`stored - taken`), the second's row select and the pair OR into a
bank's `request_row`, 7 LUTs and 9.56 ns of routing. Every queue compare of a
position against the skip bound was a carry chain that the floorplan left to
the placer, and the bound in front of it was a two-level mux with the epoch
compare.

## Fix

| Step | Commit | Change |
|---|---|---|
| 1 | 3dc81c8 | The sweep's stale judgement (`found_stale`) is registered (`stale_found`) and used by the slot at count 5 instead of 4. The row's stream is registered beside the sweep entry (`sweep_stream`). |
| 2 | 146e102, 9f901b8 | `flow/floorplan.py` takes every carry chain whose inputs all come from the lookup region into it, as one piece with the packer's chain-end cell. |
| 3 | 0d7c7db | The queue tells how many entries are left from registered flags (`filled`, bit k set when more than k entries are stored), and compares positions against the bound without the flush term. |
| 4 | 862693c | The compare bound is a register (`compare_bound`) loaded with the arriving skip, or else the current bound, which replaces `skip_target` and `skip_bound`. |

Step 4 puts a 2-to-1 mux between the `skip_position` and `skip_valid` inputs
and their register. In the whole design that adds one LUT to the engine's
registered hop into the hash unit. The testbench's view of a slot's stale bit
shows `stale_found` at count 5, so the sweep test still sees it in the same
cycle.

The floorplan now takes the 40 queue compares (640 carry cells). On the whole
design of commit 9729aa5 it takes 2,841 registers, 960 ring cells, 4,790
logic cells and 640 carry cells (4,239 logic cells and no carry cells before),
and no other chain of the design.

## Result

| Sources | Grade 7, seed 1 | Seed 2 | Seed 3 | Grade 8, seed 1 | TRELLIS_COMB | TRELLIS_FF |
|---|---:|---:|---:|---:|---:|---:|
| before (117ec11) | 81.0 | 83.5 | 85.6 | not run | 20,495 | 15,129 |
| steps 1 and 2 (146e102) | 89.0 | 81.2 | 87.4 | not run | 20,460 | 15,193 |
| steps 1 to 4 (862693c) | 85.5 | 86.8 | 87.4 | 100.2 | 20,505 | 15,129 |

Figures in MHz for `core_clk` against 100 MHz. The cell counts come from
`nextpnr-ecp5 --85k --package CABGA381 --out-of-context --pack-only` on each
synthesized netlist. The unit has 10 more packed logic cells than before. Step
3 alone (0d7c7db) was not placed, because its runs were stopped by mistake.

Grade 7 is still missed on every seed. Grade 8 seed 1 now meets 100 MHz:

    Info: Max frequency for clock 'core_clk': 100.20 MHz (PASS at 100.00 MHz)

After the change no bank path is the worst on any seed. Every worst path is
in a queue and starts at a ring read:

| Seed | Path | Delay | LUTs | Routing |
|---|---|---:|---:|---:|
| 7/1 | queue 0 `read_index` through ring, compare chain, head valid, pair OR into bank 9's `request` | 11.69 ns | 6 and a chain | 8.67 ns |
| 7/2 | queue 1 `front_index` through ring, compare chain, head drop, `read_next` into `front_index` | 11.52 ns | 7 and a chain | 8.29 ns |
| 7/3 | queue 4 `front_index` through ring, compare chain, head valid, pair OR into bank 2's arbiter request register | 11.44 ns | 6 and a chain | 8.42 ns |
| 8/1 | queue 6 `front_index` through ring, compare chain, head request into bank 6's `request` | 9.98 ns | 7 and a chain | 7.18 ns |

    Info:   clk-to-q  0.46  0.46 Source queues[1].queue.front_index_TRELLIS_FF_Q_3.Q
    Info:    routing  1.58  3.25 Net queues[1].queue.ring.0.2_DO[1] ...
    Info: 3.22 ns logic, 8.29 ns routing

The next step would take the position compares off the loop, for example by
comparing the entries the ring will present in the next cycle against the
next bound and registering the result. It was not made.

## Checks

| Check | After step 1 | After step 4 |
|---|---|---|
| `make hash-lockstep` | 0 cycles with a difference, seeds 1 and 2, hand-back on and off, against commit 813bea6 | the same (also after step 3) |
| `make hash-test` | 22 passed, 0 failed, each bench and seed (on 0d7c7db) | 22 passed, 0 failed, each bench and seed |
| `make hash-pair-test` | all 12 tests passed, hand-back on and off (on 0d7c7db) | the same |
| `make hash-mutant-hold-clean-slot` | | caught (the row of the planted fault follows the rewritten line) |
| `make mutation-check` | | table well formed |

The other planted faults of `make hash-mutant` and the whole-design place and
route were not run.
