# Paired lookup test at the final grant timing

The paired lookup testbench (`make hash-pair-test`) now checks the hash unit
at the timing with the block RAM output register. A head's result is in the
output registers 4 cycles after its grant and a second's 5, inserts are
booked 12 cycles after the grant and written at the end of the 13th, and a
lookup granted in `g` sees the inserts granted up to `g - 13`. A read that
meets a kept insert of its own row granted in `g - 12` is left to the
engine's forwarding and not checked. The bench was run against the hash unit
sources of commit de14d3c, which are unchanged at 5eae013, with
`HASH_PAIR_RTL` pointing at that tree.

## Results

Seed 1, both hand-back settings, all 12 tests passed.

| Test | Hand-back on | Hand-back off |
| --- | --- | --- |
| single-even, single-odd: positions a cycle, 8 credits | 4096 in 4096 cycles, no refusal | 4096 in 4096 cycles, no refusal |
| lone-even: heads refused by the stream's own inserts | 51 of 14,347 (0.36%) | 92 of 13,666 (0.67%) |
| lone-odd | 38 of 13,220 (0.29%) | 79 of 12,602 (0.63%) |
| shared-bank, every insert kept: longest wait, even streams / stream 7 | 20 / 14 cycles | 20 / 14 cycles |
| shared-bank-90 | 20 / 14 cycles | 20 / 14 cycles |

The never-refused test keeps consecutive positions on different banks, so a
grant books at most one port of a bank and no refusal can occur. It asserts
that none did and that every grant but the first and last carried a second.
The lone-stream test uses random hashes over about 20 pages and checks that
every refused head found both ports of its bank taken by its own grants of
`g - 12`. The refusal rate is lower than the 1% of the cycle model because
only refused heads are counted here.

## Checks seen to fail

| Input or fault | Check that failed |
| --- | --- |
| 6 credits | 585 of 4681 cycles without a credit, 585 grants without a second |
| neighbouring positions allowed on one bank | lone stream refused 6 and 4 times |
| a second stream of the phase beside the lone one | head refused with 0 or 1 own ports booked |
| inserts seen by a read in the write's cycle | expected a hit on 10, got a miss |
| inserts seen one grant late | expected a miss, got a hit on 10 |
| hand-back off, checked as on | position 80 granted 2 cycles late |
| insert decisions named for the wrong entry, wrong position | candidate mismatches |
| the sources of 6ebafac (INSERT_DELAY 11) | four package constants, then result timing and credits |

`make hash-pair-mutant` takes its faults from mk/hash.mk of the tree under
test and leaves out three (reasons in mk/hash_pair.mk). Of the other 13,
12 were caught by checks of the bench. `single-order` broke the bound of 3
other grants between an even stream's own grants, and `early-result` and
`late-result` the grant phase of the results.

## Misses

`no-lookup-cancel` is not caught at seed 1. The fault lets a sweep erase go
ahead while a lookup reads the row, and the block RAM model then returns a
word with the tag inverted, which reads as a miss unless the inverted tag
happens to be the current one. In random traffic this is rare. Seed 4 with
400,000 cycles of traffic caught it once (position 590, grant 279897,
expected a miss, got a hit on 3956). The target still fails, and a directed
test of a lookup in the erase cycle is needed to make the fault visible.

The shared-bank wait bounds (96 cycles for any stream, 14 for stream 7) were
not seen to fail. No planted fault of the list and no bench input used here
lengthens the waits past them.
