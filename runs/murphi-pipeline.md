# Murphi run: lookup, insert and sweep pipeline

The pipeline model `formal/murphi/lookup_pipeline.m` steps two streams and two hash banks cycle by cycle. Each bank has two ports. Each stream issues one position a cycle when granted, on the assumption that every older position is a literal, and its lookup is granted round-robin against the ports that inserts and sweep erases have booked. The result comes `RESULT_LATENCY` cycles after the grant, and a lookup forwards from the stream's own grants of the last `INSERT_DELAY` cycles. Positions are decided in order, one a cycle, and the decision applies the squash rules of the specification and restarts issue at the first needed position not in flight. A kept position's insert is written exactly `INSERT_DELAY` cycles after its grant, and a squashed one leaves its port idle. The sweep reads one row a bank on a port that is neither granted nor booked, books its erase `ERASE_DELAY` cycles later, and cancels it as the specification says. Tags advance at page end and wait for a full sweep pass before reuse.

Every decision is checked against the sequential parse of the specification with a table that is empty at the start of each page: the position decided, hit or miss, and the candidate.

## Scale

| Item | Model | Design |
|---|---|---|
| Page | 6 positions, lookups at 0 to 4 | 4,096 bytes, lookups at 0 to 4,092 |
| Hash | 1 bit, bank `hash ^ stream`, one row a stream in each bank | 11 bits, 16 banks, 128 rows a stream in each bank |
| Page data | 1 hash bit and 1 byte bit a position. A match needs 2 equal positions and extends while the next positions are equal. | bytes, 4-byte minimum match |
| Skip | `p + 1 + ((p - literal_start) >> 1)` | shift of 5 |
| Tags | 2 values, 3 pages a stream | 8 values |
| Pages | stream 0 takes all 4,096 pages of the model, stream 1 one of four fixed pages. A stream's second page is all zeros, and its third page flips the hash bits of the first, so entries of the first page can outlive the second and alias in the third. | any |
| Back-pressure | at most `STALLS` stalled issue cycles in a run, at any point | any |
| Sweep | one row a bank every `SWEEP_INTERVAL` cycles at most | every free port |

## Result

Rumur v2025.02.02-1, 15 threads. Times are wall-clock on a machine shared with other jobs, and they vary by a factor of about two from run to run.

| Run | Constants | States | Time | Result |
|---|---|---|---|---|
| `lookup_pipeline` | `RESULT_LATENCY=3`, `INSERT_DELAY=8`, `ERASE_DELAY=2`, `STALLS=1`, `SWEEP_INTERVAL=1` | 6,066,528 | 123 s | no error, liveness proved |
| `lookup_pipeline_slow_sweep` | as above, `SWEEP_INTERVAL=4` | 6,533,728 | 103 s | no error, liveness proved |
| `lookup_pipeline_short` | `RESULT_LATENCY=2`, `INSERT_DELAY=3` | 3,769,552 | 87 s | no error, liveness proved |
| `lookup_pipeline_two_stalls`, outside `make model` | `STALLS=2` | 35,176,176 | 244 s | no error, before the liveness property was added |

The specification's latencies run at full size. The short run keeps the same hazards with a smaller window: the insert slot is still later than the decision, and the forwarding window still equals `INSERT_DELAY`. It lets a later lookup of a row fall outside the forwarding window within a six-position page, which the 8-cycle window hides.

Besides the decisions, the model checks that no insert slot arrives before its position is decided, that no lookup uses bank data from a row written or erased in the same cycle, and that no sweep read uses a row written in the same cycle. A liveness property requires that every state can still reach the end of the run with every page finished, so a stream that waits forever for its tag fails. With the sweep switched off in a copy of the model, that property failed as expected (3,247,744 states).

## What the model found in the specification

Two tag rules of the specification, as written, let a page see entries of the earlier page that had the same tag. Both were found with the design's rules in the model, and the model now carries the fix.

- A stream between pages keeps its advanced tag as its current tag. The sweep then takes the entries of the page that last used that tag as current and keeps them, the pass finishes, and the next page aliases with them. The fix is that the sweep treats every entry of a stream that is between pages as stale.
- The wait for a sweep pass began when the page's last position was decided, but its inserts are written up to `INSERT_DELAY` cycles later. A pass can start and finish in between, and the late inserts then alias with the next page that uses the tag. The fix is that a tag's wait begins when the last insert of its page has been written.

The model also fixes three points that the specification leaves open.

- An insert is written with the tag of its page, taken at the grant, because the stream's tag can advance before the insert lands.
- Forwarding also covers the previous page's grants of the last `INSERT_DELAY` cycles. When the youngest in-flight grant with the same hash belongs to the previous page, the lookup takes a miss instead of the bank data, because that grant's insert may be written in the same cycle as the read.
- The sweep does not read a row that an insert writes in the same cycle. The read would return undefined data in the DP16KD.

## Counterexamples of the broken variants

`make model-bad` runs each variant, and each must end in a counterexample. The traces below are the ones the checker reported in one run. It searches on several threads, so another run can report a different trace, and the state count at the error varies. In the traces, cycle 1 is the first clock, `p` is a position, and `h` its hash bit. A stream's page data is given as hash bits and byte bits, position 0 first. Stream 0 uses bank `h`, and stream 1 bank `1 - h`.

| Variant | Run | Error found | States at the error |
|---|---|---|---|
| 1, squashed inserts written | spec latencies | hit or miss differs | 560,482 |
| 2, erase kept after an insert between read and write | short latencies | hit or miss differs | 2,605,782 |
| 3, younger positions kept after a needed one is squashed | spec latencies | decision out of sequence | 503,837 |
| 4, erase kept when its row is looked up in the erase cycle | spec latencies | lookup read a row erased in the same cycle | 3,052,434 |
| 5, tag reused without a sweep pass | spec latencies | hit or miss differs | 2,478,795 |
| 6, forwarding from the same page only | spec latencies | lookup read a row written in the same cycle | 866,107 |
| 7, sweep reads a row written in the same cycle | spec latencies | sweep read a row written in the same cycle | 750,137 |
| 8, advanced tag live while the stream waits | spec latencies | hit or miss differs | 2,897,336 |
| 9, tag wait starts before the last insert | spec latencies | hit or miss differs | 2,253,680 |
| `INSERT_DELAY=2` below the result latency | spec latencies | insert slot reached before the decision | 105,570 |

Variant 1 (squashed insert landing). Stream 0 page: hash bits 000000, byte bits 000010. Grants: p0 in cycle 1, p1 in 2 (forwarded p0), p2 in 3 (forwarded p1), p4 in 4 (forwarded p2, skip 2). Cycle 4 decides p0 a miss. Cycle 5 decides p1 a match of length 3 on p0, so p2 is squashed inside the match and p4 is squashed because it forwarded from p2. Issue restarts at p4 in the same cycle. With squashed positions treated as written, the new p4 takes the squashed p4 as its candidate, and the sequential table gives p1. The check fails at p4's decision in cycle 8. A directed test issues this page with no stalls and checks that `insert_keep` is 0 for both squashed grants and that the reissued p4 gets candidate 1.

Variant 2 (sweep erase racing an insert, short latencies). Stream 1 starts its third page (tag 0) in cycle 16. Its page 2 left a stale tag-1 entry in bank 1 row 1. Grants: p0 in cycle 17 and p1 in 18, both to that row. Stream 1 is stalled in cycle 19, and the sweep reads bank 1 row 1 and books an erase for cycle 21. p0's insert lands in cycle 20, between the read and the erase, and p1's in cycle 21 together with the erase, which the variant does not cancel. The row is empty when p2 is looked up in cycle 22, outside p1's 3-cycle forwarding window, so p2 misses where the sequential table gives p1. A directed test forces a sweep visit to a row in the cycles between a stream's lookup of the row and its insert.

Variant 3 (kept younger position decided before a reissued older one). Stream 0 page: hash bits 000000, byte bits 000100. Grants: p0 to p2 in cycles 1 to 3 and p4 in 4. Cycle 5 decides p1 a match of length 2 on p0, so the next needed position is p3, which is not in flight. The variant squashes only p2 and keeps p4 in flight while p3 is issued in cycle 5. p4 reaches its decision in cycle 7 ahead of p3. In the design p4 is squashed with its wrong skip step.

Variant 4 (sweep erase on a row looked up in the erase cycle). Stream 1 starts its third page in cycle 20, and in the same cycle the sweep reads bank 1 row 1 (a stale entry of its second page) and books the erase for cycle 22. Stream 1 is stalled in cycle 21, and its p0 lookup is granted to bank 1 row 1 in cycle 22, the erase cycle. The lookup reads a row being written. In the design the erase is cancelled and the row is visited again.

Variant 5 (tag reuse without a pass). Stream 0 page 1 (tag 0): hash bits 100000, byte bits 100000. Its p0 insert is written to bank 1 row 0 in cycle 9. Page 2 (all zeros, tag 1) ends in cycle 11, and page 3 (tag 0, hash bits flipped) starts at once. Its p1 has hash 1 and reads bank 1 row 0 in cycle 13, where page 1's p0 still sits with tag 0. p1 gets candidate 0, and the sequential table has none.

Variant 6 (forwarding from the same page only). Stream 1 ends its first page in cycle 7 and starts its second. Its first page's p0 insert (granted in cycle 1) is written to bank 1 row 1 in cycle 9, and in the same cycle the second page's p0 is looked up in that row. The variant does not forward from the previous page and reads the row while it is written.

Variant 7 (sweep read of a row being written). Stream 1's first-page p0 insert (granted in cycle 1) is written to bank 1 row 1 in cycle 9, and the sweep reads that row in the same cycle.

Variant 8 (advanced tag live while the stream waits). Stream 0 page 1 (tag 0): hash bits 100111, byte bits 100001. Its p0 insert lands in bank 1 row 0 in cycle 9. Page 2 (all zeros, tag 1) ends in cycle 11, the stream's tag advances to 0 and it waits. The sweep pass of cycles 12 to 14 compares bank 1 row 0 with the stream's tag 0, keeps page 1's p0, and frees tag 0. Page 3 (tag 0, hash bits flipped) starts in cycle 15, and its p1 reads bank 1 row 0 in cycle 17 and gets candidate 0, which the sequential table does not have.

Variant 9 (tag wait starting before the last insert). Stream 0 page 1 (tag 0): hash bits 100010, byte bits 100000. p0 is granted in cycle 1 and its insert lands in bank 1 row 0 in cycle 9. The page's last decision is in cycle 6, and the variant starts the tag's wait then. A pass finishes in cycle 8, before the insert lands, and frees tag 0. Page 2 (all zeros) ends in cycle 11, page 3 (tag 0, hash bits flipped) starts, and its p1 reads bank 1 row 0 in cycle 13 and gets page 1's p0.

`INSERT_DELAY=2`. Stream 0 page: hash bits 000000, byte bits 010000. p0 is granted in cycle 1 and its insert slot comes in cycle 3, when its result is not yet back.

## What the model leaves out

- The zero-run path, which takes a distance-1 match with no lookup and no insert.
- Page bytes, the compare of up to 5 bytes in the decision cycle and the output side. A match length is counted in model positions.
- More than two streams and two banks, more than one row a stream in a bank, and more than two tag values.
- The post-reset clear of the table.
- Stream 1's page content, which is one of four fixed pages. Stream 0 takes every page the model allows.
- More than one stall a run in `make model`. The run with two stalls is kept outside it because of its length.
