# Hash banks, leaner logic

The hash bank unit now needs 14,641 LUT equivalents instead of 16,916, which is
2,275 fewer (13%). Its function, its port timing, its grants and port choices
are unchanged cycle for cycle. The savings come from the arbiter, the insert
path, the tag tracking and the sweep's erase check. The crossbar between the
eight streams and the 32 bank ports is left as it was, because its one-hot
AND-OR form is already the cheapest LUT4 mapping of it.

## Where the LUTs go

The table below splits one bank (`BANK` 0, 877 LUT4 and 6 CCU2C in the final
RTL) by synthesizing it with one group of logic removed at a time. Some groups
were measured on intermediate RTL, within a few LUTs of the final figures. The
arbiter was synthesized on its own, and the top-level figures come from a run
with the banks kept as separate modules.

| Group | LUT4 |
|---|---:|
| insert position multiplexer, both ports | 159 |
| arbiter and round-robin pointer | 134 |
| row multiplexer and RAM address, both ports | 106 |
| results handed to the streams | 104 |
| tag multiplexer and tag compare | 45 |
| sweep erase check | 61 |
| sweep row watch | 40 |
| sweep staleness test | 28 |
| rest of the bank (RAM write side, slots, walker, reservation) | about 200 |
| top level, results gathered over the 16 banks | 520 |
| top level, tag counts and hold counters | about 200 |

The crossbar is about 5,700 LUTs of the unit: 12 position bits and 10 row and
tag bits, each an 8-way one-hot AND-OR of 5 LUTs, on 32 ports, and 13 result
bits for each of 8 streams, each a 32-way AND-OR of 21 LUTs. A LUT4 takes at
most two select and data pairs, so neither a binary select nor a different
split of the OR trees makes these smaller.

## Changes

1. Arbiter. Each stream's count of requesters served before it, saturating
   at two, is built from two running counts over the eight requests, one over
   the masked requests (those after the last grant) and one over all requests.
   It replaces the seven pair terms per stream. The round-robin pointer is
   enabled by "a request and a free port" and loaded from the first or second
   requester directly instead of from the selects. A Yosys SAT miter of the old
   and new arbiter over 6 cycles from reset, with free inputs, finds no
   difference, and every reachable pointer value appears after one cycle. In
   the synthesized bank the LUT depth from the request to `grant` stays at 9,
   to `refused` it falls from 10 to 9 and to the deepest flip-flop input from
   12 to 10.
2. Insert tag. The bank carries the tag it selects for the hit compare (the
   stream's tag in the grant cycle, from `granted_tag`) along its booking
   pipeline to the insert slot, so the insert multiplexer selects only the
   12-bit position. The top level's tag delay line shrinks to one stage. Both
   tags are the stream's tag in the grant cycle, so a `page_end` while the
   insert is in flight changes neither. The insert select is also held low for
   clears and erases, which then write a zero position without a gate per bit.
3. Tag tracking. The 2-bit state of every tag of every stream is replaced by
   two counts per stream, the dirty tags and the tags waiting for a pass. The
   dirty tags always lie just below the current tag and the waiting ones are
   the newest of them, so the counts give every tag's state, and `table_ready`
   is "fewer than eight dirty tags". A bounded Yosys SAT proof over 30 cycles
   from reset (one stream, free `page_end`, pass start and pass finish) finds
   `table_ready`, the current tag and all eight tag states equal to the old
   logic. A copy with the waiting count saturating at 7 fails it. The hash bank
   testbench rebuilds the tag states from the counts for its sweep check.
4. Erase check and slot timer. The erase check picks the request and hash
   bits of the erase row's stream out by the registered one-hot stream and
   compares them once, instead of comparing the hash bits of all eight streams.
   Each slot's watch age and flight count share one timer, because a slot uses
   only one of them in each state.
5. Sweep read. Only the stream and tag of the entry read by the sweep are
   registered, after the port choice.

## Figures

Synthesis of the unit alone, run in the repository root:

    yosys -p "read_verilog -sv rtl/pkg/lzo_pkg.sv rtl/hash/hash_bank_ram.sv \
      rtl/hash/hash_bank.sv rtl/hash/hash_banks.sv; \
      synth_ecp5 -top hash_banks -nowidelut; stat"

| Step | RTL | LUT4 | CCU2C | LUT equivalent | TRELLIS_FF | TRELLIS_DPR16X4 | DP16KD |
|---|---|---:|---:|---:|---:|---:|---:|
| 0 | before | 16,714 | 101 | 16,916 | 7,431 | 0 | 16 |
| 1 | arbiter from running counts | 15,549 | 101 | 15,751 | 7,431 | 0 | 16 |
| 2 | insert tag carried by the bank | 14,966 | 101 | 15,168 | 7,839 | 0 | 16 |
| 3 | tag tracking by counts | 14,832 | 101 | 15,034 | 7,775 | 0 | 16 |
| 4 | erase check and slot timer | 14,473 | 101 | 14,675 | 7,647 | 0 | 16 |
| 5 | sweep read narrowed | 14,439 | 101 | 14,641 | 7,551 | 0 | 16 |

With the hierarchy kept, as `flow/synth.sh` synthesizes the whole design, the
unit falls from 16,973 to 14,779 LUT4 with 101 CCU2C before and after. Each
bank falls from 972 to 1,005 LUT4 to 859 to 878, and the top level from 1,157
to 848. The flip-flops rise by 120 in all, because each bank now carries 36
tag bits that the top level held once for all banks.

## Behaviour at the ports

Nothing changes at the ports. Every grant, port choice, `conflict`, result,
`table_ready` and `clear_done` comes in the same cycle as before.

The old and new RTL were built into one Verilator model and driven with the
same random requests, positions, keeps, page ends and resets, and every output
was compared in every cycle. No cycle differed in three runs of 300,000
cycles (steady load, random resets, and a page end every 50 cycles per stream
on average) of the final RTL, and in runs of 100,000 cycles at three
intermediate stages. The same comparison with
a planted fault (port 1 given the first requester) differed in 11,936 of
20,000 cycles. The output of `make hash-test` is identical, line for line, to
the run before the changes, including the grant rates, the waits, the 59
sweep passes and the 469 entries inspected.

## Tests

| Command | Result line |
|---|---|
| `make lint` | `lint: clean` |
| `make hash-test` | `9 passed, 0 failed` |
| `make hash-test-long` | `9 passed, 0 failed` |
| `make hash-mutant` | `hash-mutant: mutant no-cancel caught`, `hash-mutant: mutant no-lookup-cancel caught` |
| `make sim` | `sim: all 7 scenarios passed` |
| `make xcheck-top-rtl` | `52 passed, 0 failed`, `xcheck-top-rtl: no unknown control signal after reset` |
| `python3 flow/mutate.py --table tests/mutation/faults.tsv run --id M002 --build build --jobs 8 --checks-passed`, after `make hash-test` passed | `M002  caught   hash-test`, `1 passed, 0 failed` |

The `booked_valid` line that row M002 names is unchanged, so the row is too.

## Timing

`make hash-ooc` times the unit inside its register ring at 100 MHz on grade 8,
seed 1, on one core. Routing took 41 minutes:

    ooc: core_clk: 97.5 MHz against 100.0 MHz MISSED
    ooc: DP16KD 16/208
    ooc: TRELLIS_COMB 14797/83640
    ooc: TRELLIS_FF 7896/83640

Run 7 of the out-of-context record reached 89.2 MHz with 16,941 logic cells on
the earlier RTL. The worst path (10.26 ns, 7 LUTs, 4.73 ns of routing) now
runs from a DP16KD output through the tag compare and the result gathering to
`result_hit`, and no longer through the arbiter. Only one seed was run, so
part of the gain may be placement noise. The target exits non-zero because
100 MHz is missed, as it did before.

## Tried without gain

- Prefix counts in two groups of four: 170 LUT4 for the arbiter alone against
  134, and one LUT deeper.
- A one-hot register of the last grant with the mask decoded from it: 140 LUT4
  against 134.
- The port 1 select formed from the grant: 136 LUT4 against 134.
- The insert stream decoded a cycle early into a registered one-hot select:
  the position multiplexer came down to 5 LUTs a bit, but the unit fell by
  only 9 LUT4 and gained 256 flip-flops, so the change was taken out.

## Not made

- `conflict` formed at the top level from `lookup_valid`, `clear_done` and
  `lookup_grant` would save about 160 LUTs, but it puts a LUT after the grant
  gathering on the `conflict` path, which run 5 of the out-of-context record
  took off that path.
- Arbitration computed once per stream and shared by the banks would need
  each bank's pointer and free ports multiplexed 16 ways on the grant path, for
  an estimated few hundred LUTs.
- Checking one stream bit instead of three in the hit compare and the
  staleness test would save about 2 LUTs a bank.
