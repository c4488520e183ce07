# Paired-lookup bench: a lookup in the sweep's erase cycle

On commit 82988da `make hash-pair-mutant` missed three of the 14 planted
faults it runs, of which the known issues listed two. The specification
(section Tags and the sweep) cancels a sweep erase when a registered
request, head or second, asks for the row in the erase cycle, granted or
not, because a read of the row in the cycle of its write returns undefined
data. The fault no-lookup-cancel drops that request term from the bank's
erase, so a lookup granted in the erase cycle reads the row while the erase
writes it. The block RAM model returns such a read with the tag and
position inverted and the valid bit kept. The bench expects a miss, because
the row holds an entry of an earlier page, and saw the fault only when the
inverted tag happened to be the stream's current one. Its random traffic at
seed 1 made no such hit once the banks served heads first.

The fault arbiter-hand-back-kept drops the keep term from the arbiter's own
copy of the hand-back test, so a lookup is granted the port of a kept
insert. The bank then reads and writes one port in one cycle, and its own
check stopped the run before any check of the bench had failed.

## Directed erase-cycle lookups

Two tests, erase-even and erase-odd, now run in the default list at both
hand-back settings. A target stream (0, then 1) ends seven empty pages, writes
one entry under tag 7 on hash row 64 of banks 1, 5, 9 and 13 (bank row 64
for stream 0 and 192 for stream 1), and ends that page,
so the entries are stale under tag 8, whose inverse is 7. It then looks each
row up every 28 cycles without keeping the insert. The four streams of the
other phase issue a lookup on one of those banks every cycle. Their requests
are registered in every cycle of their phase, so the sweep reads the rows
only in the target's phase. In this unit a slot reads 16 cycles after the
last lookup of its row, and its erase 12 cycles later falls on the next
lookup. A lookup between the read and the erase cancels the erase, and the
slot's next read then comes 2 cycles later against the lookups, so each row
settles on a lookup in every erase cycle after at most five such cancels.
Every lookup of the stale rows must miss, and a hit fails the test with its
own message. With the fault, each of the eight rows gives one such hit:

    ERROR cycle 135550 stream 0: position 92 hash 0x409 grant 135546: expected a miss, got a hit on 4092
    ERROR cycle 138655 stream 0: lookup 92 of the stale row on bank 9, granted in 135546, hit, so the sweep erased the row under a request for it

A copy of the hash bank with a `$display` of each erase cycle (not
committed) showed how the rows settled. Each row's one erase came in the
first erase cycle after its lookups stopped, 28 cycles after the last.

| Test | Hand-back | Erases cancelled by a lookup between read and erase | Erase cycles with a lookup of the row registered | Erases done after the lookups stop |
| --- | --- | --- | --- | --- |
| erase-even, bank row 64 of banks 1, 5, 9, 13 | on | 8 | 424 | 4 |
| erase-odd, bank row 192 of banks 1, 5, 9, 13 | on | 8 | 240 | 4 |
| erase-even | off | 8 | 424 | 4 |
| erase-odd | off | 6 | 242 | 4 |

The tests catch the fault deterministically, because the inverted tag 7 is
the looked-up tag 8. They depend on the unit's sweep timing, though. If a
slot read at a different distance from the last lookup, the rows would not
settle on the erase cycle, the tests would still pass on the design and
would no longer catch the fault. Only the mutant run shows that they reach
the erase cycle.

## Faults stopped by the unit's own checks

The specification (section Grants and results) frees a booked port for a
lookup only when its insert arrives as squashed. With arbiter-hand-back-kept
a kept insert's port is given to a lookup, the write lands on the OR of the
two rows, and in the block RAM model the lookup gets the port's previous
read. The bank's check sees the port in the cycle after the grant, when no
port of the unit shows anything yet. A credit comes 2 cycles after the grant
and a result 4, so no check of the bench can see the fault first. A run stopped by the bank's check fails with
a clear message that names the broken rule, and the unit's own testbench
counts it (`make hash-mutant`). The paired-lookup bench, however, is there
to show that the specification alone finds each fault, so its target keeps
requiring a failed check of the bench. The run for this fault now lets up
to 100 of the unit's assertions through (`+verilator+error+limit+100`, list
`HASH_PAIR_ASSERTIONS_THROUGH` in mk/hash_pair.mk). The bench then fails in
its first test after 3 assertions at seed 1, 5 at seed 2 and 13 at seed 3:

    ERROR cycle 577 stream 2: position 30 hash 0x106 grant 573: expected a hit on 13, got a miss

The full target also showed a third failure, which 82988da has as well and
the known issues did not list. ahead-without-arrival leaves the arriving
entry out of the queue's cycle-ahead compare against the skip bound, and the
queue's check of that flag stopped the run in the skip-arrival test:

    %Error: lookup_queue.sv:463: Assertion failed in TOP.hash_pair_tb.unit.queues[0].queue.unnamedblk7: lookup_queue 0: front entry 0 flag differs from its compare

It is treated the same way. With the unit's assertions let through, the
skip-arrival test fails after 5 of them on the credits of a skip that drops
the whole queue:

    ERROR cycle 134192 stream 1: credit_count 1 in 134189, expected 0: credit with no grant or skip drop
    ERROR cycle 134193 stream 1: skip to 154 sent in 134188 with the request below it: 8 entries of the epoch dropped, 7 credited for skips by 134190

## Results

| Run | 82988da | This change |
| --- | --- | --- |
| `make hash-pair-test`, seed 1, hand-back on and off | 12 of 12 tests pass | 14 of 14 tests pass |
| erase-even and erase-odd, seeds 1 to 8, hand-back on and off | not run | pass |
| `make hash-pair-selftest` | not run | 8 of 8 inputs caught |
| `make hash-pair-mutant`, no-lookup-cancel | bench passed | caught, 4 hits in each erase test |
| the same fault, erase tests at seeds 1 to 8 | not run | 8 hits at every seed |
| `make hash-pair-mutant`, arbiter-hand-back-kept | stopped by the bank's check | caught by the bench after 3 assertions |
| `make hash-pair-mutant`, ahead-without-arrival | stopped by the queue's check | caught by the bench after 5 assertions |
| `make hash-pair-mutant`, all 14 faults | the three above missed, the other 11 not run | 14 caught |
| `make hash-test`, seeds 1 and 2, hand-back on and off | not run | 22 of 22 tests pass |

The 82988da column comes from runs of that commit's tree for the three
faults and for `make hash-pair-test`. The other column comes from the
committed bench, with the hand-back builds made from empty build folders.

## Not run

The mutant target runs seed 1 only, and the erase tests are the same at
every seed except for the rows of the other phase's lookups. The planted
faults are built with hand-back on, so at hand-back off only the copy of the
bank with a display shows that the tests reach the erase cycle. No planted
fault lets a slot read at a different distance from the last lookup, so the
tests were never seen to miss the erase cycle on the design.
