# Hash unit size at the revision-3 timing

The hash unit now packs into 20,472 logic cells instead of 22,870, which is
2,398 fewer (10.5%). Its ports behave exactly as on commit f558445 in every
cycle, and the lock-step check against commit 813bea6 shows no difference.
The grant loop keeps its LUT depth, and out of context on grade 8 the unit
routed at 92.6 MHz (seed 1) and 99.0 MHz (seed 2), against 96.95 MHz and
95.6 MHz before.

## Where the cells went

Most of the saving is in the lookup queues. Each queue selected a one-hot
bank line for each of its four front entries and its arrival, sixteen lines
each, and decoded every one of them through a shift that Yosys built on an
adder, so five carry chains per queue served only as decoders. The queue now
selects the four bank bits with the row and decodes once. The decode itself
then moved to the hash unit, once per pair of streams, since only the stream
of the phase drives its bank number.

In the banks, several selects and compares carried bits whose value is known.
A lookup's row carries the phase of its presentation, so the sweep watch, the
same-row test of a head and its second, the granted row's phase bit and the
keep of a head booking use the phase register. A port that writes is never
granted a read, so the write address, the sweep row and the granted row meet
in an OR. The clear row and the sweep walk left their carry chains: the clear
follows a 9-bit feedback shift sequence over all 512 rows (row 0 to row 256,
still 512 cycles), and the walk counts in a ripple of LUTs that also takes the
restart at a pass start.

## Steps

Each figure is nextpnr's packed TRELLIS_COMB count of the unit alone, after
`flatten` and `synth_ecp5 -nowidelut` as in the whole-design flow. The
out-of-context figure is `make hash-ooc` (grade 8, seed 1, 100 MHz target).

| Commit | Change | Logic cells | LUT4 | CCU2C | DPR16X4 | FF | Grade 8 |
|---|---|---:|---:|---:|---:|---:|---:|
| f558445 | before | 22,870 | 20,182 | 541 | 192 | 15,161 | 96.95 MHz |
| 4864fee | queue decodes its bank after the select | 21,470 | 19,182 | 421 | 192 | 15,161 | not run |
| fda1340 | RAM address by OR, no clear gate on the insert position | 21,290 | 19,002 | 421 | 192 | 15,129 | not run |
| 669c6f1 | one bank decode per pair of streams | 21,084 | 18,796 | 421 | 192 | 15,129 | 90.0 MHz |
| 68dab4d | clear row by shift register, tag by the row's pair bits | 20,857 | 18,807 | 336 | 192 | 15,129 | not run |
| baf62b5 | head booking's keep picked by the phase register | 20,671 | 18,621 | 336 | 192 | 15,129 | not run |
| a8d9acf | known phase bits out of the row compares and select | 20,527 | 18,477 | 336 | 192 | 15,129 | not run |
| 3ddb9dc | pair's decoded bank kept as a net | 20,642 | 18,592 | 336 | 192 | 15,129 | 97.1 MHz |
| f185bf3 | sweep walk counted in LUTs | 20,472 | 18,678 | 240 | 192 | 15,129 | 92.6 MHz |

With `synth_ecp5` run straight on the sources, without the `flatten` first,
the unit goes from 22,909 to 20,495 logic cells.
Kept as modules, a bank went from 845 LUT4 and 11 CCU2C to 787 and none, a
queue from about 425 and 45 to 255 and 30, and the arbiter stayed at 157.

## Timing of the pair decode

The run after 669c6f1 missed the earlier figure by 7%. Its worst path (11.11
ns, 8.60 ns routing) ran from queue 0's epoch compare through the skip bound,
a carry chain and the head's valid flag into the request flag, and then
through two LUTs instead of one before bank 4's arbiter:

    routing 1.96 9.09 Net head_request[0] (86,35) -> (65,48)
    routing 1.28 10.54 Net queues[0].queue.head_request_LUT4_D_Z[3] (65,48) -> (78,43)

Synthesis had folded the OR of the pair's two request flags into the bank
decode. Commit 3ddb9dc keeps the decoded bank as a net, so each request line
is one LUT of the decoded bank and the two flags. This costs 115 cells, and
the run after it routed at 97.1 MHz with the same kind of worst path as before
the change (10.30 ns against 10.31 ns).

The last step does not touch the grant loop, yet seed 1 routed at 92.6 MHz. Its
worst path (10.80 ns, 8.29 ns routing) is the same hop as before, from queue
5's epoch compare through the skip bound, a carry chain and five LUTs to bank
11's arbiter, with the same LUT count as on commit f558445 and 0.4 ns more
routing. Seed 2 was run on both ends to separate the change from placement:

| Commit | Seed 1 | Seed 2 |
|---|---:|---:|
| f558445 | 96.95 MHz | 95.6 MHz |
| f185bf3 | 92.6 MHz | 99.0 MHz |

On seed 2 the worst path of f185bf3 (10.10 ns, 9 LUTs) stays inside bank 7,
from a booking row register through the sweep's staleness test, and that of
f558445 (10.46 ns) inside bank 9, from the sweep to the RAM's write enable.
The grant loop is not the worst path on either. Since the same RTL moved by
6.4 MHz between seeds, the 4.4 MHz lost on seed 1 is taken as placement and
not as a longer path.

## Checks

`make hash-lockstep` compares against commit 813bea6. It stops with a failure
at hand-back on, seed 2, on this branch as on commit f558445, because at that
seed the bench's own tests "core reset in mid-traffic clears the table and
queues and grants nothing until clear_done" and "requests arriving at the end
of the clear are granted at their first presentation after it" fail. The
compare itself was judged from the bench's summary line, run after every
step for seeds 1 to 3 (1 to 4 for some) with hand-back on and off, except
after 3ddb9dc, whose attribute changes no logic. `make hash-lockstep
HASH_LOCKSTEP_SEEDS=1` passes.

    lockstep: 335376 cycles compared, 439173 results, 0 cycles with a difference
    lockstep: 334843 cycles compared, 440984 results, 0 cycles with a difference

The second line is seed 2 with hand-back on. The same two tests fail there on
commit f558445 with the same summary, and no other test fails at any seed run.

`make hash-test` passes 22 of 22 tests with hand-back on and with it off,
`make hash-pair-test` passes, `make hash-mutant` catches all 17 planted
faults and `make mutation-check` passes. These ran on commit 3ddb9dc, and the
later mutants on f185bf3. `make test` passed all 25 stages on f185bf3 (the
next commit rewords comments only) in 14 minutes, and its whole-design pack
reports

    pack-check: TRELLIS_COMB:   73388/  83640    87%

against 75,720 (90%) on commit f558445.

The change adds three simulation checks to the bank: a port given a write and
a read in one cycle, a port given a lookup and a sweep read, and a lookup
booking whose row carries the other phase. A fourth stops the simulation if
the row width no longer suits the clear sequence. Each was planted once in a
copy under `build/plant/` and fired on seed 1: the arbiter treating booked
ports as free, a sweep read beside waiting requests, the phase flip of an odd
delay, and a check for 11 row bits.

The top-level testbench counted presented lookups from the queues' sixteen
bank lines, which no longer exist. It now reads the request flags
`head_request` and `second_request` of the hash unit.

## Not done

Grade 7 was not routed, nor seeds other than 1 and 2, nor the steps other
than 669c6f1, 3ddb9dc and f185bf3. Carrying the arbiter's one-hot
select down the booking pipeline would save about 15 LUTs per bank at 160
flip-flops per bank and was left out. Three other rewrites were measured and
dropped because they grew the unit: comparing the erase row with each of the
eight requests (204 cells more), testing each stream's tag before the
staleness select (72 more) and counting the tag states with shared increments
(no change).
