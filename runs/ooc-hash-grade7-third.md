# Hash unit out of context on grade 7, third attempt

The hash unit was placed and routed out of context at 100 MHz with Yosys 0.69
and nextpnr-ecp5 0.11.1 in the lookup floorplan. The runs covered commit
c8760d6 and each step below, with each seed in its own build folder:

    make hash-ooc SPEED=7 SEED=1 BUILD=build/q4   (seeds 2 and 3 the same)
    make hash-ooc SPEED=8 SEED=1 BUILD=build/q3

Every port of the unit stays the same in every cycle. All four steps change
only `rtl/hash/lookup_queue.sv`.

## Cause

On commit c8760d6 the worst path on seeds 1 and 3 started at a queue's
`front_index`. It ran through a ring read and the carry chain of the position
compare against `compare_bound`, then the head selection, `head_request`,
the pair OR and the bank decode, and ended in a bank arbiter's register. Seed 3:

    Info:   clk-to-q  0.46  0.46 Source queues[1].queue.front_index_TRELLIS_FF_Q_1.Q
    Info:    routing  1.02  2.57 Net queues[1].queue.ring.0.3_DO_3[1] (79,38) -> (79,37)
    Info:    routing  1.95 10.53 Net head_request[1] (80,43) -> (62,52)
    Info: 3.16 ns logic, 9.88 ns routing

## Change

| Step | Commit | Change |
|---|---|---|
| 1 | 86e0662 | Each queue compares every entry that can be a front entry in the next cycle against the next cycle's bound (`bound_next`, the value `compare_bound` loads) and registers the results (`front_below`, `tail_below`). The compares use the four ring reads, and the arriving entry stands in for the slot it is written to. |
| 2 | 8ac064c | The arriving request is compared with `bound_next` as it arrives, and the result is registered beside the arrival registers (`arrival_below`). |
| 3 | 2b451f2 | The request, bank and row wires are formed from registered fields for each number of entries taken (none, the head, or the head and its second) and kept as nets (`head_request_after` and the others). The grant register then chooses among them last. The zero-run takes are delayed on their own and joined after the grant register. |
| 4 | 18a7f97 | A flush is told by `epoch_changed`, a flag registered from the arriving epoch beside the arrival registers. |

Four reads cover every flag that is used. Outside the stream's phase, no
grant is taken and the queue moves by one entry at most. In the cycle after a
presentation, only the first front entry's flag is read. After a flush or a
dropped tail, the arriving entry stands alone at the front.

In a simulation, the queue checks in every cycle that each registered flag
equals the direct compare it replaces. The checked flags are
`front_below[0]` while an entry is stored, `front_below[1]` and
`front_below[2]` in presentation cycles while those entries are stored,
`tail_below`, `arrival_below` and `epoch_changed`. The new planted fault
`ahead-without-arrival` leaves the arriving entry out of the compare a cycle
ahead. `make hash-mutant-ahead-without-arrival` fails in the random
traffic test on the check, before any other check of the bench:

    [0] %Error: lookup_queue.sv:463: Assertion failed in TOP.hash_banks_tb.unit.queues[2].queue.unnamedblk7: lookup_queue 2: front entry 0 flag differs from its compare

The change adds logic on the input side of a port register. `skip_position`
goes through the bound mux into six 12-bit compares, and `request_position`
into one. In the whole design these inputs come from the engines' output
registers, so the engine-to-hash hop for them now contains a carry chain,
which the out-of-context runs do not time. The floorplan takes a chain into
the lookup region only when all of its inputs come from the loop. In the
whole design the new chains are fed from the engines, so they stay with the
placer. Neither effect was measured.

## Result

| Sources | Grade 7, seed 1 | Seed 2 | Seed 3 | Grade 8, seed 1 | TRELLIS_COMB | TRELLIS_FF |
|---|---:|---:|---:|---:|---:|---:|
| c8760d6 | 80.7 | 85.6 | 76.7 | not run | 20,537 | 15,129 |
| step 1 | 91.2 | 91.8 | 88.4 | not run | 20,949 | 15,161 |
| steps 1 and 2 | 94.5 | 91.7 | 89.9 | 109.6 | 20,991 | 15,169 |
| steps 1 to 3 | 92.3 | 90.1 | 95.9 | 103.7 | 21,258 | 15,177 |
| steps 1 to 4 | 93.3 | not finished | 98.3 | not run | 21,237 | 15,185 |

All figures are MHz for `core_clk` against 100 MHz. Seeds 1 and 3 of commit c8760d6 were
run again here and gave the same figures, and seed 2 is taken from the checks
of commit c8760d6. The cell counts are the routed runs' utilisation. For commit c8760d6 and
steps 1 to 4 they were confirmed with `nextpnr-ecp5 --85k --package CABGA381
--out-of-context --pack-only` on the synthesized netlist, which gave the same
figures.
Compared with commit c8760d6, the unit has 700 more logic cells (3.4%) and
56 more flip-flops. Most
of them are the two extra compares in each queue (step 1) and the candidate
request wires (step 3).

Grade 7 is still missed on every seed tried. None of the remaining worst
paths passes a ring read or a position compare:

| Sources | Seed | Path | Delay | Routing |
|---|---|---|---:|---:|
| steps 1 and 2 | 7/1 | bank 7's arbiter state (`head_kept`) through port free, select and the grant OR of the banks into queue 0's grant register | 10.58 ns | 8.25 ns |
| steps 1 and 2 | 7/2 | queue 4's grant register through the second's select into bank 4's arbiter request register | 10.90 ns | 8.57 ns |
| steps 1 and 2 | 7/3 | bank 3's block RAM output through the hit compare into `result_hit` | 11.13 ns | 8.61 ns |
| steps 1 to 3 | 7/1 | bank 9's sweep read and erase phase into its arbiter's `lookup_enable` | 10.84 ns | 8.51 ns |
| steps 1 to 3 | 7/2 | queue 5's epoch compare through `arrival_store` and the second's request into bank 11's arbiter | 11.10 ns | 8.77 ns |
| steps 1 to 3 | 7/3 | bank 1's arbiter through the grant OR into queue 4's grant register | 10.43 ns | 8.10 ns |
| steps 1 to 4 | 7/3 | bank 4's erase phase through its arbiter's reserved and enable terms into a clock enable | 10.17 ns | 7.84 ns |
| steps 1 to 4 | 7/1 | queue 4's grant register through the take, the head selection and the pair OR into bank 3's arbiter | 10.72 ns | 8.38 ns |

Routing makes up about 8 ns of every path. The request and grant hops between
the queues and the bank arbiters each cross 10 to 20 columns of the lookup
region, and the sweep and hit paths run inside the banks.

## Checks

After each step:

| Check | Result |
|---|---|
| `make hash-lockstep` | 0 cycles with a difference at seeds 1 and 2, with and without hand-back, against commit dfcd3fd |
| `make hash-test` | 22 passed, 0 failed, for each bench and seed |
| `make hash-pair-test` | all 12 tests passed, with and without hand-back |
| `make mutation-check` | table well formed (run after steps 1 and 4) |

On the last step, `make hash-mutant-ahead-without-arrival`,
`hash-mutant-keep-arriving-below-skip`, `hash-mutant-forget-flushed-arrival`
and `hash-mutant-second-without-head` were caught.

## Not run

These were not run: the other planted faults of `make hash-mutant`, grade 8
for step 1 and step 4, grade 7 seed 2 for commit c8760d6, and the
whole-design placement and its route. Grade 7 seed 2 of step 4 was still in
placement after 33 minutes (the other seeds took about 16 minutes in all),
so it was stopped without a result. Steps 3 and 4 were measured
only together with the steps before them. Step 3 alone did not raise the
lowest seed (90.1 MHz against 89.9), and it lowered grade 8 seed 1 from
109.6 to 103.7 MHz. It is kept because it shortens the queue-side
request path, but a step 4 without it was not run. The README's known issues
still describe the state of commit c8760d6.
