# Two-cycle grant loop in the eight-stream cycle model

The hash unit's grant loop closes in one `core_clk` cycle. Each stream's queue head goes to its bank's arbiter, and the grant comes back and chooses the next head in the same cycle. A loop in which the grant does not feed the next head until the following cycle was run in the crossbar cycle model before any RTL or specification change, to measure its cost in cycles. The variant is called paired requests on a two-cycle grant loop, and `CrossbarParams::paired` (`lzo_model eight --paired`) selects it. With the option off, every figure and test of the model is unchanged.

## Variant

Even streams present to the banks in even cycles and odd streams in odd cycles. In its cycle a stream presents its queue head and, if the queue holds one, the entry behind it (its second), each to the bank of its own hash. Each bank arbitrates over up to eight requests, from four streams, for its two ports. The port rules are those of the current loop (booked, reserved, hand-back), and the order is round-robin over the streams from the one after the stream granted last, with the head ahead of the second within a stream. A bank cannot see another bank's decision in the same cycle, so a second can be granted while its head is refused elsewhere. Such a grant is discarded. It returns no result, its booked insert port is treated like that of a squashed insert (idle, or handed back to lookups with hand-back), and the entry stays in the queue.

| Rule | Current loop | Two-cycle loop |
|---|---|---|
| Presentation | every cycle, head only | every second cycle, head and second |
| Queue learns its grants | in the grant cycle | one cycle later |
| Credit at the engine | 2 cycles after the grant | 3 cycles after the grant |
| Result at the engine | 4 cycles after the grant | head 4, second 5 cycles after the grant |
| Insert port booked | 10 cycles after the grant | 11 cycles after the grant |
| Page start after the last epoch change | 6 cycles | 7 cycles |

Note that an engine takes one result a cycle, so the second's result leaves a cycle after its head's. Its decision therefore comes 8 cycles after the grant, and the insert decision after its hop would no longer reach the bank before a port booked 10 cycles after the grant. Every insert of the variant is booked 11 cycles after the grant. A zero-run entry needs no port. As a head it is taken whenever it is presented, and as a second it is taken exactly when its head is. Skip drops, restarts, epoch changes and credits land as in the current loop, and the queue sees them at its next presentation. A restart request that arrives in the other phase waits a cycle.

The grant rate is lookup grants over lookup requests presented, with a discarded second counted as refused. For the current loop this is the grant rate of `runs/model-cycles-eight.md`, because each cycle with a lookup at the head presents one request.

## Runs

The model ran from commit 136d242 with the option added in the working tree. The rows below come from the following commands, on the corpora and seed of `make model-cycles-eight` (4,000 hammer pages and 4,000 fullrate pages from `corpus_gen --seed 1`).

    make model-cycles-eight
    make model-test
    build/model/lzo_model eight --streams 1 [--paired] --hand-back --skip-drop --pages 800 build/model/cycles-eight/hammer.bin
    build/model/lzo_model eight --paired --insert-delay 10 --hand-back --skip-drop build/model/cycles-eight/hammer.bin
    build/model/lzo_model eight [--paired] --hand-back --skip-drop build/model/cycles-eight/fullrate.bin

`make model-cycles-eight` now adds two rows to each corpus of `runs/model-cycles-eight.md`, the two-cycle loop with hand-back and skip drops at R = 3 with queues of 6 and of 8, and a table of requests, discarded grants and credit stalls at the end. Every earlier row is identical. The run took 5 min 53 s against 4 min 51 s before, on a loaded machine.

## Results on the hammer corpus

Both loops have hand-back and skip drops at R = 3. Cycles run from the end of the stream's previous page, as in the gate.

| Loop | Queue | Class | Mean | Slowest | Grant rate % | Bytes per cycle | Discarded grants a page | Credit stalls a page |
|---|---:|---|---:|---:|---:|---:|---:|---:|
| current | 6 | text | 4,609 | 4,783 | 92.2 | 0.889 | 0 | 263 |
| current | 6 | pointer | 4,463 | 4,660 | 92.3 | 0.918 | 0 | 312 |
| two-cycle | 6 | text | 4,762 | 4,997 | 89.5 | 0.860 | 135 | 451 |
| two-cycle | 6 | pointer | 4,597 | 4,992 | 89.6 | 0.891 | 130 | 450 |
| two-cycle | 8 | text | 4,760 | 5,005 | 89.5 | 0.861 | 137 | 379 |
| two-cycle | 8 | pointer | 4,588 | 4,960 | 89.5 | 0.893 | 132 | 435 |

The two-cycle loop costs 153 cycles a text page and 134 a pointer page on the mean, and 214 and 332 on the slowest page. It still meets the gate, with the slowest page 241 cycles under the 5,238-cycle cap (233 with queues of 8) and both means under 4,995, but it misses the 4,700-cycle aim on text pages by 62 cycles (60 with queues of 8). The committed 8-page `hammer.bin` agrees (text 4,723 and pointer 4,572 against 4,573 and 4,444).

One stream alone on the first 800 hammer pages separates the loop's own cost from contention. Alone, the two-cycle loop takes 4,349 cycles a text page against 4,311 and 4,155 a pointer page against 4,148. It takes 0.994 lookup grants a cycle with a lookup queued on text pages. Most of the 38 cycles on text pages should come from the 28 to 31 restarts a page, because a restart request can wait a cycle for its phase and a decision on a second comes a cycle later, but this split was not measured. The remaining 115 cycles a text page and 127 a pointer page come from contention. About 130 seconds a page are granted and then discarded, and each takes a bank port that another stream's request could have had.

| Run, hand-back and skip drops, R = 3 | Text mean | Text slowest | Pointer mean | Pointer slowest |
|---|---:|---:|---:|---:|
| current loop, one stream, 800 pages | 4,311 | 4,492 | 4,148 | 4,224 |
| two-cycle loop, one stream, 800 pages | 4,349 | 4,519 | 4,155 | 4,236 |
| two-cycle loop, inserts 10 cycles after the grant | 4,781 | 4,996 | 4,605 | 5,055 |

Booking the insert port 10 cycles after the grant, as in the current loop, gives nothing back (last row, against 4,762 and 4,597 at 11 cycles). The differences of up to 60 cycles between these rows on the slowest page show the spread of one seed.

## Credits and queue depth

The credit loop is not what limits the variant. A credit now comes back 5 or 6 cycles after its issue, depending on the phase in which the request lands, so 6 entries cover it. With one stream and no other load, queues of 6 show no credit stall, and queues of 5 do:

    build/model/crossbar_tests --credits 5
      FAIL issue never waits for a credit (1601 cycles)
      FAIL one grant a cycle on average on text and pointer pages (7967 grants in 9562 cycles with a lookup queued)
      FAIL random page takes at most the single-stream cycles plus 2 (457 against 446)
    29 passed, 3 failed

Under contention a text page waits 451 cycles for a credit against 263 in the current loop, because a refused head holds the entries behind it. Queues of 8 cut that to 379 cycles, but the mean stays at 4,760, since the extra entries cannot pass the refused head.

## Results on the fullrate corpus

| Loop, queue 6 | Class | Mean from start | Slowest from start | Mean | Slowest | Table wait a page | Grant rate % | Bytes per cycle |
|---|---|---:|---:|---:|---:|---:|---:|---:|
| current | zero | 759 | 1,065 | 1,127 | 13,633 | 364 | 93.6 | 3.634 |
| current | text | 4,553 | 4,779 | 4,926 | 15,752 | 369 | 93.4 | 0.831 |
| current | pointer | 4,403 | 4,559 | 4,790 | 14,943 | 383 | 93.6 | 0.855 |
| current | random | 459 | 473 | 881 | 9,791 | 417 | 94.0 | 4.651 |
| two-cycle | zero | 762 | 1,085 | 1,202 | 11,140 | 435 | 91.6 | 3.407 |
| two-cycle | text | 4,679 | 4,923 | 5,210 | 17,647 | 526 | 91.3 | 0.786 |
| two-cycle | pointer | 4,515 | 4,784 | 4,945 | 16,591 | 425 | 91.2 | 0.828 |
| two-cycle | random | 463 | 479 | 1,026 | 14,090 | 558 | 93.6 | 3.991 |

Counted from each page's own start, the two-cycle loop meets the gate and, narrowly, the aim (text 4,679). Counted from the previous page's end, both loops miss the cap because of the wait for `table_ready`, as recorded in `runs/model-cycle-eight-streams.md`. The two-cycle loop also takes the text mean to 5,210, above the 4,995 limit. The wait grows because sweep passes take longer. The banks see more requests, so fewer cycles leave a port idle for the sweep. Sweep reads fall from 2,428,008 to 2,337,752 over a longer run, and the run makes 141 passes in 1,863,240 cycles (13,210 cycles a pass) against 147 in 1,788,152 (12,160 a pass). Queues of 8 give the same picture (text 4,680 from start and 5,213 with the wait).

## Checks

`crossbar_tests` has two new groups for the option. With one stream and no other load, no request is refused or discarded, issue never waits for a credit, the text and pointer pages take one grant a cycle on average, and the random page takes at most the single-stream cycles plus 2. With eight streams on 32 hammer pages, with and without hand-back, the kept positions repeat the sequential parse, seconds are discarded, a stream presents at most two entries once every two cycles, and a second is never granted ahead of its head (every second's result follows its head's by a cycle, and within an epoch results come in issue order). The first 17 checks print exactly what they printed before. `make model-test` passes (1,205 and 32 checks).

Each new check was seen to fail on a bug planted in a copy of the option:

| Planted bug | Check that fails |
|---|---|
| only the head is presented | one grant a cycle on average (7,805 grants in 15,618 cycles) |
| a refused head presents again in the next cycle | a stream presents at most two entries once every two cycles (20,478 early) |
| a second granted under a refused head is taken | a second is never granted ahead of its head (8,783 without their head, 7,428 out of order) |
| credits come back 4 cycles after the grant | issue never waits for a credit (1,149 cycles) |

## Not modelled

The model gives each bank any two of up to eight requests in a cycle. The RTL would need a request path for the second of each stream, a result register for the second's result, skip compares on both front entries, and a way for the bank to learn of a discarded second before its booked port, which the queue's registered grant allows. None of this was sized or timed. A discarded second is counted as a lookup of its row by the sweep. The sweep keeps the simplifications listed in the model's README, section Crossbar model. Grants out of order, the other way to break the loop, were not modelled.

Only R = 3 and seed 1 were run for the variant, so the spread between seeds is unknown, and the difference between queues of 6 and 8 lies within the spread of one seed. The insert booking at 11 cycles follows from one result a cycle at the engine and was not checked against any RTL. The pipeline model was not extended to pairs, and the specification was not changed.
