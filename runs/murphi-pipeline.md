# Murphi run: lookup pipeline with the registered crossbar

This record describes the earlier pipeline model, with one queue head a stream and a booking at `g+10`, which the model of the run record "Murphi run: lookup pipeline with two presentation phases" has replaced.

The pipeline model `formal/murphi/lookup_pipeline.m` steps two streams and two hash banks cycle by cycle through the registered lookup crossbar. Each stream has an engine and a request queue in the hash unit, joined by one-cycle hops. The engine issues one position a cycle while it holds a credit, on the assumption that every older position is a literal, and marks a zero-run position from its bytes. The request, the epoch level, the skip and the page end cross from the engine's output registers to the hash unit's arrival registers, and credits and `table_ready` cross back. The queue head is the oldest entry of the queue and the arrival register. A zero-run head is granted without a port, and a lookup head competes round-robin for the ports of its bank that no insert or erase has booked. A refused head stays and competes again.

Times are counted from the grant `g`. The result reaches the engine in `g+4` and the engine decides in `g+7`, in grant order. A position is kept when it is the next position of the sequential parse and the position it forwarded from was kept. A position below the next parse position lies inside a match and is squashed. Any other failure restarts at the next parse position with a new epoch. The restart request and a match's skip are formed in the decision cycle `d`, leave the engine's output registers in `d+2` and reach the hash unit in `d+3`, where the new epoch empties the queue and the skip drops the queued entries below its position. The insert decision reaches the bank in `g+10`, its booked cycle, and a booking that is not kept is handed back to lookups in that cycle. A lookup forwards from the stream's own grants of `g-10` to `g-1`. The sweep reads one row a bank on a port that is neither granted nor booked, books its erase 2 cycles later and cancels it as before, with the lookup cancel taken from the queue head.

Every kept decision is checked against the sequential parse with a table that is empty at the start of each page: the position, the zero-run flag, hit or miss, and the candidate.

## Scale

| Item | Model | Design |
|---|---|---|
| Page | 6 positions, lookups at 0 to 4 | 4,096 bytes, lookups at 0 to 4,092 |
| Hash | 1 bit, bank `hash ^ stream`, one row a stream in each bank | 11 bits, 16 banks, 128 rows a stream in each bank |
| Page data | 1 hash bit and 1 byte bit a position. A match needs 2 equal positions, a zero run the byte before and 2 zero bytes. | bytes, 4-byte minimum match, zero run of 5 bytes |
| Skip | `p + 1 + ((p - literal_start) >> 1)` | shift of 5 |
| Queue and credits | 6 and 6, loop of 4 cycles | same |
| Epoch | 2 bits | 2 bits |
| Tags | 2 values, 3 pages a stream | 8 values |
| Pages | stream 0 takes all 4,096 pages of the model, stream 1 one of four fixed pages. A stream's second page is all zeros (one lookup and a zero run), and its third page flips the hash bits of the first. | any |
| Refusals | at most `REFUSALS` forced refusals of a lookup head in a run, at any point, besides the refusals that bookings cause | any |
| Sweep | one row a bank every `SWEEP_INTERVAL` cycles at most | every free port |

The queue and credits run at their real figures in the main runs. A 6-position page issues at most 4 positions in an epoch with the model's skip, so the 6 credits never run out there. The run `lookup_pipeline_tight_queue` therefore sets the queue and credits to 4, the loop length and the smallest size at which a stream that is never refused still issues every cycle, and sets the skip shift to 2 so that an epoch can issue all 5 lookup positions. One refusal then makes the credits run out, and requests meet in the full queue. A probe copy of the model that stops when an engine waits for a credit stopped in this configuration after 166,519 states (a zero page with p0 refused once in cycle 3, and the engine out of credit in cycle 5). The same probe with 4 credits, the model's own skip and two refusals explored 15.7 million states in 600 s without a credit wait and without finishing, which is why the tight run changes the skip rather than the refusals.

## Checks

| Check | Kind |
|---|---|
| Every kept decision is the next position of the sequential parse, with its zero-run flag, hit or miss and candidate. | data, order |
| No insert decision reaches the bank after its booked cycle (`DECISION_LATENCY + 3 <= INSERT_DELAY`). | order |
| No lookup reads a row that is written or erased in the same cycle, and no sweep read a row that is written. | data |
| No bank port serves two accesses in a cycle (lookups, kept inserts, sweep reads and erases). | ownership |
| A stream's rows hold only its own entries. | ownership |
| Each queue keeps its entries in issue order, holds at most `QUEUE_DEPTH`, and grants at most one entry a cycle. Grants of one epoch come back in issue order. | order |
| A stream that wants to issue never lacks a credit while its queue is empty. | throughput |
| A page starts with no request queued and no result still to arrive, and no lookup meets a pending insert of the previous page. | order |
| Every stream keeps a position or starts a page within 64 cycles, and no state is stuck. | deadlock |

The throughput check stands for "a stream that is never refused issues one position every cycle". Without refusals the queue storage stays empty, and the entries not yet credited back are those in the request register, the arrival register and the credit hop, at most 3, so 4 credits are enough and 3 are not. The progress check replaces the liveness property of the earlier model. Rumur's liveness pass over 5.1 million states proved about 350 states a second with 3.1 million left, which would have taken hours.

## Result

Rumur v2025.02.02-1, 2 threads (`MODEL_THREADS`). Times are wall-clock on a machine shared with other jobs.

`make model` took 18 min 53 s in all, and the protocol model passed unchanged (1,566,985 states, 48 s on 2 threads, 18 s on 15 before).

| Run | Constants | States | Time | Result |
|---|---|---|---|---|
| `lookup_pipeline` | queue and credits 6, result 4, decision 7, insert 10, window 10, `HAND_BACK=1`, `REFUSALS=1`, `SWEEP_INTERVAL=1` | 5,284,798 | 219 s | no error |
| `lookup_pipeline_tight_queue` | as above, queue and credits 4, `SKIP_SHIFT=2` | 6,036,762 | 222 s | no error |
| `lookup_pipeline_no_hand_back` | `HAND_BACK=0` | 5,321,882 | 200 s | no error |
| `lookup_pipeline_slow_sweep` | `SWEEP_INTERVAL=8` | 5,778,298 | 193 s | no error |
| `lookup_pipeline_short` | result 2, decision 3, insert decision 1 cycle, insert 4, window 4 | 3,614,122 | 136 s | no error |

Each run stays under five minutes on 2 threads, and `formal/run_model.sh` stops a run at 600 s as a failure.

Earlier figures, with the one-cycle grant and 15 threads: `lookup_pipeline` (result 3, insert 8) 6,066,528 states in 123 s, `lookup_pipeline_slow_sweep` 6,533,728 in 103 s, `lookup_pipeline_short` (result 2, insert 3) 3,769,552 in 87 s, all with the liveness property proved.

The short run keeps the crossbar's structure with a result in `g+2`, a decision in `g+3`, the insert decision one cycle later and `INSERT_DELAY` and the forwarding window of 4. Its purpose is the one it had before: a later lookup of a row can fall outside the forwarding window within a six-position page.

## What the model found

The design's rules pass in every configuration. Three timing points came out of the counterexamples, and the specification should state them.

- The restart request of a decision in `d = g+7` is granted in `d+3 = g+10`, the booked cycle of the position that decided it. The restart lookup can hit the row that this insert writes in that cycle, so the forwarding window must cover exactly 10 grant cycles, and 9 fails.
- The epoch change of that restart and the skip of that match also arrive in `d+3`, the booked cycle of the deciding position. Drops act on queued entries only. A drop that also cancels bookings of granted entries loses the kept insert of the deciding position.
- A booking is handed back only when its insert decision arrives as not kept. Handing back a kept booking gives a bank three accesses in one cycle.

## What the model decides

The following points are not fixed by the plan or the crossbar interface, and the model settles them as stated. The specification should take them over.

- Each entry is decided alone, in its own cycle `g+7`. After a kept decision the engine looks at the first position it has issued in the current epoch at or after the next parse position. Speculation goes on when that position is the next parse position. When nothing at or after it is in flight and issue has not passed it, issue moves straight to it with no restart. In every other case the engine restarts there.
- A skip is sent for every kept match and zero run that does not end the page. It takes the restart request's path (output register in `d+2`, arrival in `d+3`). An arriving epoch change and an arriving skip act before arbitration, so a dropped entry is never granted in its drop cycle, and the arriving restart request can be granted in that cycle.
- The engine resets its credits to 6 on a restart and on a page stop, and ignores credits of another epoch. The request issued in the decision cycle still goes out with the old epoch and is dropped by the flush.
- The forwarding search passes over undecided entries of an older epoch of the same page, because they are never inserted, but not over decided kept ones. A kept position whose decision restarts the stream has its insert booked in `g+10 = d+3`, the same cycle in which the restart request is granted and reads the row, so the restart lookup must forward from it. This is why the window is exactly 10 grant cycles (`pipeline_forward_window_short`).
- The model takes a forwarded value at the grant, from grants not squashed by then, and squashes a position whose source is squashed later. The engine may pick its source when the result arrives in `g+4` instead, as long as it applies the same rule.
- A page stops at the decision `d` that ends the parse: the epoch advances, the credits are reset, and `page_end` is in the output register in `d+1`. The next page issues its first request from `d+7`, 6 cycles after the epoch change (2 for the epoch hop and 4 for a result), so the register holds it in `d+8`. By then every kept insert of the page has been written (the last one is booked in `d+3`), so the previous page's grants no longer need to be forwarded from. The model checks this instead of forwarding across pages.
- The sweep treats an entry as live only with its stream's current tag and the hash unit's own `table_ready`, in place of the engine's state between pages.
- A zero-run position is marked at issue from its bytes, speculation continues after it with the normal skip step, and its decision is a match with candidate `p - 1`, a skip and no booking.

## What the model leaves out

- Match extension past the candidate read, aborts and parity errors, the post-reset clear, the sweep's port reservation and the DP16KD output register on the result path.
- Back-pressure on issue other than credits. The earlier model stalled issue. This one refuses queue heads instead, which is the stall the crossbar adds.
- The 4-cycle restart (request register in `d+3`) allowed if the engine cannot reach `d+2`.
- More than two streams, two banks, one row a stream in a bank and two tag values, and more than one forced refusal in a run.
- The liveness property, replaced by the 64-cycle progress check.
- The tag rules need `SWEEP_INTERVAL=8` to fail. At `SWEEP_INTERVAL` 1 and 4 the 6-cycle page start wait covers a whole pass of the model's four rows, and variants 5 and 8 passed (5,284,798 and 5,870,312 states at interval 1 and 4 for variant 5). Variant 9 passed even at interval 8 (5,757,862 states, 211 s) and is not run by `make model-bad`. The page end now reaches the hash unit in `d+2` and the page's last kept insert is booked in `d+3`, so a wait that starts at the page end misses at most that one insert, and the sweep never reads a row in the cycle it is written. The rule that the wait starts after the last insert is kept, because it costs nothing and the model's four rows may hide a longer gap.

## Counterexamples of the broken variants

In the traces, cycle 1 is the first clock, `p` is a position and `h` its hash bit. Page data is given as hash bits and byte bits, position 0 first. Stream 0 uses bank `h` and stream 1 bank `1 - h`, and each stream has one row in each bank. "Request in n" means the engine's request register holds the position in cycle n. Every test below checks the stream's commands and inserts against the sequential parse.

`make model-bad` took 20 min 33 s and every run ended in its counterexample. The checker searches on two threads, so another run can report another trace, and the state count at the error varies. The traces below are the ones reported while the model was written, with the same constants.

| Variant | Constants | Error found | States at the error | Time |
|---|---|---|---|---|
| 1, squashed inserts written | | candidate differs from the sequential table | 1,814,503 | 69 s |
| 2, erase kept after an insert between read and erase | short latencies | hit or miss differs from the sequential table | 3,475,236 | 124 s |
| 4, erase kept when its row is a queue head in the erase cycle | | lookup read a row erased in the same cycle | 1,785,972 | 66 s |
| 5, page start without `table_ready` | `SWEEP_INTERVAL=8` | hit or miss differs from the sequential table | 5,091,660 | 171 s |
| 7, sweep reads a row written in the same cycle | | sweep read a row written in the same cycle | 1,072,889 | 40 s |
| 8, current tag live while `table_ready` is low | `SWEEP_INTERVAL=8` | hit or miss differs from the sequential table | 5,482,433 | 191 s |
| 10, zero-run position timed from its arrival | | two entries of a stream granted in one cycle | 93,358 | 3 s |
| 11, skip cancels a granted entry's booking | | candidate differs from the sequential table | 1,992,328 | 80 s |
| 12, epoch flush cancels granted entries' bookings | | candidate differs from the sequential table | 1,813,826 | 70 s |
| 13, every booking handed back, kept or not | | bank port used twice in a cycle | 1,195,178 | 45 s |
| forwarding window one cycle short | `FORWARD_WINDOW=9` | lookup read a row written in the same cycle | 1,197,270 | 47 s |
| queue shallower than the credit loop | `QUEUE_DEPTH=3`, `CREDITS=3` | stream waited for a credit with its queue empty | 94,773 | 3 s |
| insert decision after the booked cycle | `INSERT_DELAY=9`, `FORWARD_WINDOW=9` | insert decision reaches the bank after its booked cycle | 717,445 | 26 s |

The earlier model's variant 3 (younger positions kept after a needed one is squashed) and variant 6 (forwarding from the same page only) have no counterpart here. A restart now drops every younger entry through the epoch, and no insert of the previous page is pending when a page starts.

Variant 1 (squashed insert written). Stream 0 page: hash bits 000000, byte bits 111000. Requests p0, p1, p2, p4 in cycles 2 to 5, granted in 3 to 6, and p1 and p2 forward from the grant before them. Cycle 11 decides p1 a match of length 2 on p0, so p2 and p4 are in flight past the needed p3 and the stream restarts at p3 (request in 13, skip below 3 and epoch 1 arrive in 14, grant in 14). p2 is squashed in 12. The variant writes p2's insert in its booked cycle 15, and p3 forwarded from p2 in cycle 14, so p3 gets candidate 2 where the sequential table has 1. A test issues this page with no refusals and checks `insert_keep` 0 for p2 and p4 and candidate 1 for p3.

Variant 2 (erase kept after an insert between the sweep's read and its erase, short latencies). Stream 0 page data: hash bits 100100, byte bits 000100, so its third page (tag 0) has hash bits 011011. Its second page left p0 with tag 1 in bank 0 row 0, stale once the tag advanced in cycle 27. The third page's p0 is granted in cycle 32 on that row. The sweep reads the row in 34 and books the erase for 36, and p0 is kept in 35 and written in 36. The variant keeps the erase, which removes the new entry, so p3 (hash 0, granted in 39) misses where the sequential table has p0. A directed test forces a sweep read of a row in each cycle between a lookup of that row and its insert.

Variant 4 (erase kept when its row is a queue head). Stream 1 (hash bits 010101, zero bytes) ends its first page in cycle 12, and its tag advances when `page_end` arrives in 14. The sweep reads bank 1 row 1, which holds the first page's p0, in cycle 19 and books the erase for cycle 21. Stream 1 starts its second page in 19, and its p0 (bank 1 row 1) is requested in 20 and is the queue head in 21, the erase cycle. A test starts a page whose first lookup reaches the head in the erase cycle of its own row and checks that the erase is cancelled and the row visited again.

Variant 5 (page start without `table_ready`, `SWEEP_INTERVAL=8`). Stream 0 page 1 (tag 0): hash bits 100000, byte bits 000100. Its p0 insert lands in bank 1 row 0 in cycle 13. Page 2 (zeros, tag 1) ends in 40, `page_end` arrives in 42 and `table_ready` goes low in 43. Page 3 (tag 0, hash bits flipped) starts anyway in 47. Its p2 has hash 1, reads bank 1 row 0 in 51 and gets page 1's p0, where the sequential table has none.

Variant 7 (sweep read on a row being written). Both streams on zero pages: p0 granted in cycle 3 and kept in 10. The sweep reads bank 0 row 0 (stream 0) in cycle 13, p0's booked cycle, in which the insert is written.

Variant 8 (current tag live while `table_ready` is low, `SWEEP_INTERVAL=8`). Stream 0 page 1 (tag 0): hash bits 100000, byte bits 100000. Its p0 insert lands in bank 1 row 0 in cycle 13. Page 2 (zeros, tag 1) ends in 29, its `page_end` arrives in 31 and the tag comes round to 0 with `table_ready` low. The passes that follow compare bank 1 row 0 with tag 0, keep page 1's p0 and free the tag, and `table_ready` returns in 52. Page 3 (tag 0, hash bits flipped) starts in 53, and its p1 reads bank 1 row 0 in 56 and gets candidate 0, which the sequential table does not have. A test holds a stream between pages until its tag comes round and checks that the sweep erases the old page's entries before `table_ready` rises.

Variant 10 (zero-run position timed from its arrival, the case of the design review). Stream 0 on a zero page. Requests p0 in 2 and p1 (zero run) in 3. p0's head is refused in cycle 3 and stays queued, p1 arrives in 4 and is taken at once, and p0 is granted in 4 too: two entries of the stream are granted, and would be decided, in one cycle. A test refuses p0 of a zero page and of a pointer page once and twice and checks that the zero-run result comes back 4 cycles after its own grant, after p0's.

Variant 11 (skip cancels the booking of a granted entry). Stream 0 page: hash bits 000000, byte bits 111100. Requests p0, p1, p2, p4 in 2 to 5, granted in 3 to 6. Cycle 11 decides p1 a match of length 3 on p0. p4 is in flight and is the next needed position, so there is no restart, and the skip below 4 arrives in 14. That is p1's booked cycle (granted in 4), and the variant cancels p1's insert because p1 is below the skip position. p4 forwarded from the squashed p2, so it is squashed in 13 and reissued (request in 15, grant in 16), and it reads p0 from the bank where the sequential table has p1. A test checks that p1's insert is written in cycle 14 while the skip arrives.

Variant 12 (epoch flush cancels the bookings of granted entries). Stream 0 page: hash bits 000000, byte bits 111000, as for variant 1. p1 is kept in 11 and restarts the stream at p3. Epoch 1 arrives in 14, p1's booked cycle, and the variant cancels p1's insert with the old epoch's grants. p3 is granted in 14 and gets candidate 0 where the sequential table has 1. A test checks that a kept position's insert is written in the cycle its own restart arrives.

Variant 13 (every booking handed back). Stream 0 page: hash bits 000100, byte bits 111000, stream 1 on a zero page. Stream 1's p0 is refused once and granted in 4, kept, and booked on bank 1 in cycle 14. In 14 stream 0's restart lookup p3 (hash 1) is granted on bank 1 and the sweep reads bank 1 too, so the bank serves three accesses. A test checks that a kept booking is never given to a lookup or the sweep, and that a squashed one is (`HAND_BACK` on).

`FORWARD_WINDOW=9`. Stream 0 page: hash bits 000000, byte bits 111000. p1 (granted in 4) is kept in 11 and the restart lookup p3 is granted in 14, exactly 10 cycles later and in p1's booked cycle. With a 9-cycle window p3 reads the row that p1's insert writes. A test checks that p3 gets candidate 1 through forwarding.

`QUEUE_DEPTH=3`, `CREDITS=3`. Any page: requests in cycles 2, 3 and 4 are granted in 3, 4 and 5 with no refusal, and the first credit reaches the engine's arrival register in 5, so the request register is empty in 5 and the stream issues 3 positions in 4 cycles. A test runs a stream with no refusals and checks a request in every cycle.

`INSERT_DELAY=9`. The decision in `g+7` reaches the bank in `g+10`, after the booked cycle `g+9`. The run stops at the first decision.
