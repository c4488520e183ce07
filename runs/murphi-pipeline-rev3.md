# Murphi run: lookup pipeline with two presentation phases

The pipeline model `formal/murphi/lookup_pipeline.m` steps three streams and two hash banks through the two-cycle grant loop. Streams 0 and 2 present in even cycles and stream 1 in odd cycles. In its presentation cycle a queue presents its head and its second (the arriving request counts as an entry), the requests are registered beside the arbiters, the banks grant in the next cycle from that request register, and the queue sees the grants a cycle later, at its next presentation. Each bank keeps one round-robin order per phase and grants a stream's head before its second. A second granted while its head is refused is discarded: no result, the entry stays queued, and its booking is handed back in its booked cycle. When a head and its second are kept on one row, only the second's insert is written. The sweep decides from the registered requests and the bookings, reads a bank only when no registered request asks for it, and cancels an erase for any registered request of the row in the erase cycle. Queues and credits are 8 deep.

The model runs at the delays of the block RAM with its output register. Times are counted from the grant `g`.

| Event | Head | Second |
|---|---|---|
| result in the engine's arrival register (`RESULT_LATENCY`) | `g+5` | `g+6` |
| decision (`DECISION_LATENCY`) | `g+8` | `g+9` |
| keep in the hash unit's arrival register (`KEEP_LATENCY` 3) | `g+11`, held a cycle | `g+12` |
| booked port (`INSERT_DELAY`) | `g+12` | `g+12` |
| restart granted | `g+12` (4 cycles after the decision) | `g+14` (5 cycles after the decision) |

A lookup forwards from its stream's grants of `g-12` to `g` (`FORWARD_WINDOW` 12), a second from its own head as well. The model reads the table in the grant cycle and writes an insert at the end of its booked cycle. Both are one cycle earlier than at the bank, which reads at the end of `g+1` and writes at the end of `g+13`, so reads and writes meet in the same order. The restart times are not set in the model. They follow from the hops and the phases: a head is decided in its stream's grant phase, so its restart reaches the queue in a presentation cycle, and a second's restart arrives off-phase and waits a cycle.

The engine starts a page 9 cycles after the decision that ended the previous one (`START_WAIT` 8). The new epoch reaches the queue in `d+3`, a second granted in `d+3` from the last presentation before it returns its result in `d+9`, and the page may start in the cycle of that last arrival, as in the earlier model.

Every kept decision is checked against the sequential parse (position, zero-run flag, hit or miss, candidate) with a table that is empty at the start of each page. A stream whose presented entries have all been taken since its last credit reset never waits for a credit, and a stream is never refused on a bank twice in a row while a stream of its own phase is granted there (forced refusals do not count). One check is new: a lookup never loses its port to a booking of the other phase. The round-robin order of a phase is fair only if the ports of that phase's grant cycles go to that phase's grants and bookings, and an even `INSERT_DELAY` puts every booking in its own phase's grant cycles.

## Scale

| Item | Model | Design |
|---|---|---|
| Streams | 3: streams 0 and 2 in the even phase, stream 1 in the odd phase | 8, four a phase |
| Banks and rows | 2 banks, the bank is the hash bit, one row a stream in each bank | 16 banks, 128 rows a stream in each |
| Pages | stream 0: 3 pages over every hash and byte pattern (32 x 64, the hash of position 5 is never used); streams 1 and 2: one page each, two fixed patterns each | any |
| Delays | as in the table above, forwarding window 12 | same |
| Queue and credits | 8 and 8 | same |
| Refusals | at most one forced refusal of a registered lookup head in a run, which also refuses a second on the head's bank | any |

The run `lookup_pipeline_short` scales the delays down: result `g+1`/`g+2`, decision `g+2`/`g+3`, keep 3 cycles after the decision, booking `g+6`, window 6, page start wait 4. It keeps the hops, the phases and the request and grant registers unscaled. It keeps the booking distance even, the decision latency even so that a head's restart is granted in its booked cycle, and the second's keep arriving exactly in its booked cycle. It therefore has the same orderings of grant, decision, restart, keep, booking and write, and it brings more rows of a page out of the forwarding window.

## Result

Rumur v2025.02.02-1, 2 threads, `cc -O2 -mcx16`, on a machine shared with other jobs. Every run of `make model` passed, with `make model-bad` and single probe runs beside it. The checkers took 868 s in all, builds not counted. The slot protocol model is unchanged (1,566,985 states, 29 s). Each pipeline run stays under five minutes, and `formal/run_model.sh` stops a run at 600 s as a failure.

| Run | Constants | States at `INSERT_DELAY` 11 | Time | States at `INSERT_DELAY` 12 | Rules fired | Time |
|---|---|---|---|---|---|---|
| `lookup_pipeline` | as in the tables above | 3,370,724 | 137 s | 3,737,618 | 3,837,024 | 186 s |
| `lookup_pipeline_long_epoch` | `SKIP_SHIFT=2` (5 lookups an epoch) | 3,721,858 | 162 s | 4,031,811 | 4,141,022 | 205 s |
| `lookup_pipeline_no_hand_back` | `HAND_BACK=0` | 3,369,693 | 145 s | 3,713,896 | 3,816,936 | 180 s |
| `lookup_pipeline_slow_sweep` | `SWEEP_INTERVAL=8` | 4,088,806 | 170 s | 4,040,634 | 4,140,932 | 176 s |
| `lookup_pipeline_short` | scaled delays as above | 2,359,028 | 90 s | 2,275,266 | 2,375,136 | 91 s |

The runs at `INSERT_DELAY` 11 are those of the earlier delays (result `g+4`/`g+5`, decision `g+7`/`g+8`, window 10, page start wait 7) and of the model before the two fixes below, and their short run booked at `g+5` with a window of 4. No counterexample of the design's rules came up at the new delays.

The new short run failed twice, both times in the model itself. First, the fairness check failed because a forced refusal took a stream's head and granted its second on the same bank, which no bank does, since it grants a stream's head before its second. The discarded second's grant then moved the bank's round-robin order past the stream. A forced refusal now refuses a second on the head's bank as well (421,399 states to the failure). Second, the check that no grant of a new page meets a pending insert of the previous page fired on a late grant of the ended page. The page end reaches the hash unit a cycle before the new epoch reaches the queue, so a grant in `d+3` from the last presentation before the flush takes the new tag, and it is never kept. The check now looks only at grants of the engine's current epoch (425,470 states to the failure). The runs at the design's delays reached neither case, because there a page's last decision comes 8 cycles after its grant, when its queue is already empty.

## What the model leaves out

- A 6-position page issues at most 4 lookups in an epoch (5 with a skip shift of 2). The one forwarding source that reaches the end of the window is a head whose decision restarts the stream. Its restart is granted in the head's booked cycle, so it reads in the cycle of the head's write, and a window of 11 ends in a counterexample. Sources between 7 and 11 cycles old were not looked for.
- Credits of 5 to 8 cannot be told apart. 4 credits with a skip shift of 2 fail the throughput check. That a never-refused stream issues every cycle with 8 credits is left to the unit tests.
- The page start wait is not bounded from below by the model. `START_WAIT=7` (3,574,345 states) and `START_WAIT=4` (3,447,504 states) pass, because no lookup of an ended page is still in flight that late, and `START_WAIT=2` fails with a hit or miss that differs from the sequential table (2,988,700 states). The value 8 comes from the timing above.
- Starvation. The pages are finite and Rumur's liveness property only asks that a good state can be reached, so a stream that is passed over for good cannot be shown. The bounded-wait check and the phase check of the bookings stand in for it.
- The sweep's watch of `INSERT_DELAY` cycles, its port reservation and its 16-cycle timer, and `HOLD_CYCLES`. The model books the erase 2 cycles after the read and cancels it on an insert booked or written in between, and a tag waits for a pass that starts after the last insert of its page.
- The engine's store of issued positions and the sharing of the result wires by head and second, beyond the check that results come back in issue order.
- The erase that is kept after an insert lands between the sweep's read and its erase (variant 2). It passed at the earlier delays and is not run by `make model-bad`.
- More than one forced refusal, more than one page for streams 1 and 2, and more streams, banks, rows and tags.

## Broken variants

`make model-bad` ran every variant to a counterexample, the five of the slot protocol model included. The checker searches on two threads, so another run can stop at another trace and state count.

| Variant | Constants | Caught by | States | Time |
|---|---|---|---|---|
| 1, squashed inserts written | | hit or miss differs from the sequential table | 1,370,046 | 71 s |
| 4, erase kept for a registered request of its row | | lookup read a row erased in the same cycle | 1,338,746 | 68 s |
| 5, page start without `table_ready` | `SWEEP_INTERVAL=8` | hit or miss differs | 3,367,303 | 158 s |
| 7, sweep reads a row written in the same cycle | | sweep read a row written in the same cycle | 686,951 | 34 s |
| 8, current tag live while `table_ready` is low | `SWEEP_INTERVAL=8` | hit or miss differs | 3,478,894 | 155 s |
| 11, skip cancels a granted entry's booking | | candidate differs | 1,478,417 | 71 s |
| 12, epoch flush cancels granted entries' bookings | | candidate differs | 1,332,814 | 66 s |
| 13, every booking handed back | | bank port used twice in a cycle | 689,014 | 34 s |
| 14, one round-robin order for both phases | | a stream was passed over twice in a row by a stream of its phase | 197,219 | 11 s |
| 15, both inserts of a pair on one row written, the head's last | | candidate differs | 1,473,320 | 63 s |
| 16, a discarded second's result delivered | | grant out of issue order | 139,841 | 7 s |
| 17, a discarded second's booking written | | lookup read a row written in the same cycle | 976,782 | 47 s |
| 18, a second does not forward from its own head | | candidate differs | 627,187 | 33 s |
| 19, the sweep ignores registered seconds | | bank port used twice in a cycle | 1,108,677 | 57 s |
| forwarding window of 11 | `FORWARD_WINDOW=11` | lookup read a row written in the same cycle | 809,228 | 39 s |
| queue below the credit loop | `QUEUE_DEPTH=4 CREDITS=4 SKIP_SHIFT=2` | stream waited for a credit with no entry refused | 56,978 | 3 s |
| keep after the booked cycle | `INSERT_DELAY=10 FORWARD_WINDOW=10` | insert decision reaches the bank after its booked cycle | 428,658 | 21 s |
| odd booking distance | `INSERT_DELAY=11 FORWARD_WINDOW=11 KEEP_LATENCY=2` | a lookup lost its port to a booking of the other phase | 807,754 | 39 s |

A delivered discarded result does not fail the data check, because the model's engine sees a position past the one it needs and restarts, which is safe. It is caught as a result out of issue order, which the engine's store of issued positions relies on.

`INSERT_DELAY` 11 with every other delay final fails at once, because the second's keep reaches the bank in `g+12` (625,706 states, 31 s, "insert decision reaches the bank after its booked cycle"). The variant `pipeline_odd_booking_distance` therefore also brings the keep a cycle earlier (`KEEP_LATENCY=2`), so that the only change is the booking distance. A copy of the model without the new phase check passed it (3,530,761 states, 172 s), the fairness check among the others. Its 6-position pages and single forced refusal cannot load a bank long enough to starve a stream, so the model catches an odd distance only by the phase check and not by any stall.

## Counterexamples

Cycle 1 is the first clock, "p" is a position, and a page is given as hash bits and byte bits, position 0 first.

The first two traces come from probe runs with the same constants, made before the two model fixes above. Neither refuses a second on its head's bank.

Forwarding window of 11. Stream 2: hash 000000, bytes 111000. p1 and p2 are granted together in cycle 6. p1 is decided in cycle 14 as a match of length 2 on p0, and because p3 was never issued the stream restarts there. p3 is granted in cycle 18 on the row of p1, 12 cycles after p1, and with a window of 11 it reads the row in the cycle of p1's write. An engine test should restart on a head's decision and check that the restart's lookup forwards from that head.

Odd booking distance. Stream 0: hash 00000, bytes 000100. Stream 1: hash 000000, bytes 000000. Stream 2: hash 000000, bytes 111000. Stream 1's p0 is granted on bank 0 in cycle 7 and kept, so with a distance of 11 it books a port of bank 0 in cycle 18, an even-phase grant cycle. In cycle 18 streams 0 and 2 both ask bank 0 for p3, and one of them is refused for the port that stream 1's insert holds. A hash unit test should keep every insert of one phase on one bank and bound the wait of a lone stream of the other phase on that bank.

The traces of variants 14 to 19 were taken at the earlier delays and were not traced again at the new ones. Their patterns, with the cycles of that run:

Variant 14 (shared order). Stream 0: hash 000000, bytes 100000. Stream 1: hash 010101, bytes 001100. Stream 2: hash 000000, bytes 010101. The one forced refusal delays stream 2's p0 in cycle 4. In cycle 5 stream 1's p0 is granted on bank 0, so the shared order restarts after stream 1, at stream 2. In cycle 6 stream 2's p0 and p1 take both ports of bank 0 and stream 0's p1 is refused. Stream 1 is granted on bank 0 again in cycle 7, and in cycle 8 stream 2's p2 and p4 take both ports and refuse stream 0's p1 a second time. With an order per phase, stream 0 goes first in cycle 8. A hash unit test should load bank 0 this way and bound the wait of stream 0.

Variant 15 (both writes of a pair). Stream 2: hash 000000, bytes 111000. p0 and p1 are presented together in cycle 5 and granted in cycle 6, and p1 takes p0 as its candidate by forwarding. p0 is kept as a literal and p1 as a match, and both inserts are booked on bank 0 row 2. Written head last, the row holds p0. p3 is granted after the restart, reads the row and gets candidate 0 where the sequential table has 1. A hash unit test should book a head and its second on one row under all four keep combinations and check the row.

Variant 17 (discarded booking written). Stream 0: hash 11000 (p0 and p1 on bank 1, p2 to p4 on bank 0), bytes 111000. In cycle 6 the forced refusal takes stream 0's head p1 on bank 1 and its second p2 is granted on bank 0 and discarded. p1 is a match of length 2 with p0, so p2 is never kept, but the variant writes the discarded booking into bank 0 row 0. The restart's p3 reads that row and finds p2, where the sequential table has nothing. A hash unit test should refuse a head on one bank while its second is granted on another and check that no insert lands for the second.

Variant 16 (discarded result delivered). Stream 1: hash 010101, bytes 001100. In cycle 5 stream 1's head p0 (bank 0) is refused and its second p1 (bank 1) is granted and discarded. Both are granted in cycle 7, and p1's result follows the discarded one. An engine test should check that a discarded second returns no result and no credit.

Variant 18 (second misses its head). Stream 2: hash 000000, bytes 010101. p1 and p2 are granted together in cycle 6, and p2, missing its head, forwards from p0 where the sequential table has p1. A hash and engine test should grant a head and its second on one row and check that the second's candidate is its head.

Variant 19 (sweep ignores seconds). Stream 0: hash 00010, bytes 000100. Stream 0 presents p3 (bank 1) and p4 (bank 0), bank 0 holds one kept booking of stream 1, and the sweep, which sees no head for bank 0, reads it. p4 is granted on the other port, so bank 0 serves three accesses. A hash unit test should present only a second to a bank with one port booked and check that the sweep stays off it.
