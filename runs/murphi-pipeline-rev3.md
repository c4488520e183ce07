# Murphi run: lookup pipeline with two presentation phases

The pipeline model `formal/murphi/lookup_pipeline.m` now steps three streams and two hash banks through the two-cycle grant loop. Streams 0 and 2 present in even cycles and stream 1 in odd cycles. In its presentation cycle a queue presents its head and its second (the arriving request counts as an entry), the requests are registered beside the arbiters, the banks grant in the next cycle from that request register, and the queue sees the grants a cycle later, at its next presentation. Each bank keeps one round-robin order per phase and grants a stream's head before its second. A second granted while its head is refused is discarded: no result, the entry stays queued, and its booking is handed back in its booked cycle. Both entries of a grant book a port 11 cycles after the grant (`INSERT_DELAY`). The head is decided in `g+7` and the second in `g+8`, and each keep reaches the bank by `g+11` named by its own kind. When a head and its second are kept on one row, only the second's insert is written. The sweep decides from the registered requests and the bookings, reads a bank only when no registered request asks for it, and cancels an erase for any registered request of the row in the erase cycle. Queues and credits are 8 deep.

Every kept decision is checked against the sequential parse (position, zero-run flag, hit or miss, candidate) with a table that is empty at the start of each page. The other checks are those of the earlier model, with two changes. The throughput check now says that a stream whose presented entries have all been taken since its last credit reset never waits for a credit, because entries now sit in the queue for 2 or 3 cycles even when nothing is refused. The fairness check is new: a stream is never refused on a bank twice in a row while a stream of its own phase is granted there (forced refusals do not count).

## Scale

| Item | Model | Design |
|---|---|---|
| Streams | 3: streams 0 and 2 in the even phase, stream 1 in the odd phase | 8, four a phase |
| Banks and rows | 2 banks, the bank is the hash bit, one row a stream in each bank | 16 banks, 128 rows a stream in each |
| Pages | stream 0: 3 pages over every hash and byte pattern (32 x 64, the hash of position 5 is never used); streams 1 and 2: one page each, two fixed patterns each | any |
| Delays | result `g+4`/`g+5`, decision `g+7`/`g+8`, keep at the bank `g+10`/`g+11`, booking `g+11`, forwarding window 10 | same |
| Queue and credits | 8 and 8 | same |
| Refusals | at most one forced refusal of a registered lookup head in a run | any |

The run `lookup_pipeline_short` scales the delays down: result `g+2`/`g+3`, decision `g+3`/`g+4`, keep one cycle after the decision, booking `g+5`, window 4, page start wait 5. It keeps the hops, the phases and the request and grant registers unscaled, keeps the booking distance odd so that a stream's grants never fall exactly one booking distance apart, and keeps the second's keep arriving exactly in its booked cycle. It therefore has the same orderings of grant, decision, keep, booking and write, and it brings more rows of a page out of the forwarding window.

## Result

Rumur v2025.02.02-1, 2 threads, `cc -O2 -mcx16`, on a machine shared with other jobs. Every run of `make model` passed, with `make model-bad` running beside it. The checkers took 729 s in all, builds not counted, and the slot protocol model is unchanged (1,566,985 states, 25 s). Each pipeline run stays under five minutes, and `formal/run_model.sh` stops a run at 600 s as a failure.

| Run | Constants | States | Rules fired | Time |
|---|---|---|---|---|
| `lookup_pipeline` | as in the table above | 3,370,724 | 3,469,313 | 137 s |
| `lookup_pipeline_long_epoch` | `SKIP_SHIFT=2` (5 lookups an epoch) | 3,721,858 | 3,830,698 | 162 s |
| `lookup_pipeline_no_hand_back` | `HAND_BACK=0` | 3,369,693 | 3,468,282 | 145 s |
| `lookup_pipeline_slow_sweep` | `SWEEP_INTERVAL=8` | 4,088,806 | 4,185,817 | 170 s |
| `lookup_pipeline_short` | scaled delays as above | 2,359,028 | 2,453,698 | 90 s |

No counterexample of the design's rules came up while the model was brought up. The only failure was in the model itself, a read of the undefined epoch of an empty presentation.

## What the model leaves out

- A 6-position page issues at most 4 lookups in an epoch (5 with a skip shift of 2), so no grant older than 6 cycles is ever the forwarding source. A window of 7 (3,370,724 states) and of 9 with a skip shift of 2 (3,721,858 states) pass, and a window of 5 fails. The model therefore does not show that the window must reach `g-10`. The hash and engine unit tests must.
- For the same reason, credits of 5 to 8 cannot be told apart. 6 credits pass (3,370,724 states), and 4 credits with a skip shift of 2 fail the throughput check. That a never-refused stream issues every cycle with 8 credits is left to the unit tests.
- The earlier variant that keeps an erase after an insert lands between the sweep's read and its erase passed here, at the real delays (6,720,706 states before the hash of position 5 was dropped), with short delays (2,339,373) and with short delays and `SWEEP_INTERVAL=8` (3,111,590). It is not run by `make model-bad`. The zero-run variant timed from its arrival has no counterpart, because a zero-run entry now passes through the request and grant registers like a lookup.
- Starvation. The pages are finite and Rumur's liveness property only asks that a good state can be reached, so a stream that is passed over for good cannot be shown. The bounded-wait check stands in for it.
- The sweep's port reservation and its 16-cycle timer, `HOLD_CYCLES` (a tag waits for a pass that starts after the last insert of its page), the engine's store of issued positions and the sharing of the result wires by head and second, beyond the check that results come back in issue order.
- More than one forced refusal, more than one page for streams 1 and 2, and more streams, banks, rows and tags.

## Broken variants

`make model-bad` ran every variant to a counterexample, the five of the slot protocol model included. The checker searches on two threads, so another run can stop at another trace and state count. The traces below come from runs with the same constants made while the model was written.

| Variant | Constants | Caught by | States | Time |
|---|---|---|---|---|
| 1, squashed inserts written | | candidate differs from the sequential table | 1,250,038 | 51 s |
| 4, erase kept for a registered request of its row | | lookup read a row erased in the same cycle | 1,185,407 | 50 s |
| 5, page start without `table_ready` | `SWEEP_INTERVAL=8` | hit or miss differs | 2,900,501 | 113 s |
| 7, sweep reads a row written in the same cycle | | sweep read a row written in the same cycle | 622,136 | 29 s |
| 8, current tag live while `table_ready` is low | `SWEEP_INTERVAL=8` | hit or miss differs | 3,227,378 | 128 s |
| 11, skip cancels a granted entry's booking | | candidate differs | 1,378,850 | 61 s |
| 12, epoch flush cancels granted entries' bookings | | candidate differs | 1,249,548 | 58 s |
| 13, every booking handed back | | bank port used twice in a cycle | 710,157 | 33 s |
| 14, one round-robin order for both phases | | a stream was passed over twice in a row by a stream of its phase | 196,100 | 10 s |
| 15, both inserts of a pair on one row written, the head's last | | candidate differs | 1,246,146 | 58 s |
| 16, a discarded second's result delivered | | grant out of issue order | 140,483 | 8 s |
| 17, a discarded second's booking written | | hit or miss differs | 1,373,626 | 60 s |
| 18, a second does not forward from its own head | | candidate differs | 560,615 | 27 s |
| 19, the sweep ignores registered seconds | | bank port used twice in a cycle | 820,728 | 38 s |
| forwarding window of 5 | `FORWARD_WINDOW=5` | hit or miss differs | 746,546 | 35 s |
| queue below the credit loop | `QUEUE_DEPTH=4 CREDITS=4 SKIP_SHIFT=2` | stream waited for a credit with no entry refused | 56,726 | 2 s |
| keep after the booked cycle | `INSERT_DELAY=10 FORWARD_WINDOW=9` | insert decision reaches the bank after its booked cycle | 555,334 | 25 s |

A delivered discarded result does not fail the data check, because the model's engine sees a position past the one it needs and restarts, which is safe. It is caught as a result out of issue order, which the engine's store of issued positions relies on.

## Counterexamples of the new variants

Cycle 1 is the first clock, even cycles present streams 0 and 2, "p" is a position, and a page is given as hash bits and byte bits, position 0 first.

Variant 14 (shared order). Stream 0: hash 000000, bytes 100000. Stream 1: hash 010101, bytes 001100. Stream 2: hash 000000, bytes 010101. The one forced refusal delays stream 2's p0 in cycle 4. In cycle 5 stream 1's p0 is granted on bank 0, so the shared order restarts after stream 1, at stream 2. In cycle 6 stream 2's p0 and p1 take both ports of bank 0 and stream 0's p1 is refused. Stream 1 is granted on bank 0 again in cycle 7, and in cycle 8 stream 2's p2 and p4 take both ports and refuse stream 0's p1 a second time. With an order per phase, stream 0 goes first in cycle 8. A hash unit test should load bank 0 this way and bound the wait of stream 0.

Variant 15 (both writes of a pair). Stream 2: hash 000000, bytes 111000. p0 and p1 are presented together in cycle 5 and granted in cycle 6, and p1 takes p0 as its candidate by forwarding. p0 is kept as a literal and p1 as a match, and both inserts are booked on bank 0 row 2 in cycle 17. Written head last, the row holds p0. p3 is granted in cycle 18 after the restart, reads the row and gets candidate 0 where the sequential table has 1. A hash unit test should book a head and its second on one row under all four keep combinations and check the row.

Variant 17 (discarded booking written). Stream 0: hash 11000 (p0 and p1 on bank 1, p2 to p4 on bank 0), bytes 111000. In cycle 6 the forced refusal takes stream 0's head p1 on bank 1 and its second p2 is granted on bank 0 and discarded. p1 is a match of length 2 with p0, so p2 is never kept, but the variant writes the discarded booking into bank 0 row 0 in cycle 16. The restart's p3 is granted in cycle 20, reads that row and finds p2, where the sequential table has nothing. A hash unit test should refuse a head on one bank while its second is granted on another and check that no insert lands for the second.

Variant 16 (discarded result delivered). Stream 1: hash 010101, bytes 001100. In cycle 5 stream 1's head p0 (bank 0) is refused and its second p1 (bank 1) is granted and discarded. Both are granted in cycle 7, and p1's result follows the discarded one. An engine test should check that a discarded second returns no result and no credit.

Variant 18 (second misses its head). Stream 2: hash 000000, bytes 010101. p1 and p2 are granted together in cycle 6, and p2, missing its head, forwards from p0 where the sequential table has p1. A hash and engine test should grant a head and its second on one row and check that the second's candidate is its head.

Variant 19 (sweep ignores seconds). Stream 0: hash 00010, bytes 000100. In cycle 18 stream 0 presents p3 (bank 1) and p4 (bank 0), bank 0 holds one kept booking of stream 1, and the sweep, which sees no head for bank 0, reads it. p4 is granted on the other port, so bank 0 serves three accesses. A hash unit test should present only a second to a bank with one port booked and check that the sweep stays off it.
