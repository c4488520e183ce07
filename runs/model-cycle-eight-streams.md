# Eight-stream cycle model of the registered crossbar

The registered lookup crossbar puts a hop on every signal between an engine and the hash unit. The result reaches the engine 4 cycles after the grant, the decision comes 7 cycles after it and the insert port is booked 10 cycles after it. Before the RTL changes, `lzo_model eight-report` ran eight engines against the sixteen banks with the real bank mapping, the request queues of 6 entries and their credits, the round-robin grant, the booked insert ports and the sweep, and measured how many cycles each recovery step gives back. Every engine is the single-stream cycle estimate stepped one cycle at a time, so the parse rules are the same code. The model is described in the model's README, section Crossbar model, and its figures are in `runs/model-cycles-eight.md`, which `make model-cycles-eight` writes from committed files.

The corpora were the committed `tests/cases/hammer.bin` (8 pages, one a stream), 4,000 hammer pages and 4,000 fullrate pages from `corpus_gen --seed 1`, with page i on stream i mod 8. A page's cycles run from the end of the stream's previous page to its own `page_end`, so the 4-cycle page boundary and any wait for `table_ready` count against it.

## Derivation of the page cap

A request or completion frame is a `START` word, a 16-byte header, the payload packed five bytes to a 40-bit word and an end word. A full-size completion is (16 + 4,096) / 5 = 822.4, so 823 payload words, and 1 + 823 + 1 = 825 words, 6.60 us at one word a `tx_clk` cycle of 8 ns. The frame alone is therefore 6.60 us and not 6.70 us. The transmitter starts a frame only after the header CRC-16 and six payload words are ready, so full-size frames start 838 cycles apart (specification, section Throughput and latency), and each takes 838 x 8 ns = 6.704 us of the link. That is the 6.70 us figure.

A page can wait behind one page in its own engine, then compress, then wait for eight frames ahead of it and send its own. With a cap of C `core_clk` cycles at 75 MHz (13.33 ns) on each of the two engine pages:

    2 x C / 75 MHz + 9 x 6.704 us <= 200 us
    9 x 6.704 us = 60.336 us
    C <= (200 - 60.336) us / 2 x 75 cycles/us = 69.832 us x 75 = 5,237.4 cycles

The cap is 5,237 cycles with the exact frame spacing. Rounding the spacing to 6.70 us gives (200 - 60.30) / 2 x 75 = 5,238.75, the 5,238 cycles of the gate, so the specification should use 5,237. No page below falls between the two. The mean limit is 4,096 / 0.82 = 4,995 cycles.

## Results on the hammer corpus

These are the 4,000 generated hammer pages. R is the restart latency from the decision to the next grant. The grant rate is lookup grants over cycles with a lookup at the queue head.

| Step | R | Text mean | Text slowest | Pointer mean | Pointer slowest | Grant rate text, pointer | Gate |
|---|---:|---:|---:|---:|---:|---|---|
| a, baseline | 3 | 4,925 | 5,150 | 4,889 | 5,535 | 85.3%, 83.9% | missed |
| b, hand-back | 3 | 4,614 | 4,800 | 4,465 | 4,685 | 92.2%, 92.3% | met, aim met |
| c, skip drops alone | 3 | 4,908 | 5,114 | 4,849 | 5,373 | 85.4%, 84.0% | missed |
| b and c | 3 | 4,609 | 4,783 | 4,463 | 4,660 | 92.2%, 92.3% | met, aim met |
| a, baseline | 4 | 4,950 | 5,173 | 4,892 | 5,549 | 85.4%, 83.9% | missed |
| b, hand-back | 4 | 4,638 | 4,833 | 4,467 | 4,698 | 92.2%, 92.4% | met, aim met |
| c, skip drops alone | 4 | 4,933 | 5,158 | 4,851 | 5,250 | 85.4%, 84.0% | missed |
| b and c | 4 | 4,635 | 4,850 | 4,465 | 4,637 | 92.2%, 92.4% | met, aim met |

The baseline misses the 5,237-cycle cap on pointer pages by 298 cycles (5,535) and stays under the 4,995 mean limit but above the 4,700 aim on both classes. Hand-back recovers 311 cycles a text page and 424 a pointer page. About 55% of the granted lookups are squashed, and with hand-back 16% of their booked ports are then taken by a lookup in the same cycle. Refusals fall from 2.93 million to 1.36 million. Skip drops alone recover only 17 cycles a text page and 40 a pointer page, and 5 and 2 on top of hand-back. A queued entry inside a match is rare, because the queue is nearly empty at these grant rates and the skip arrives 9 cycles after the match's grant. A 4-cycle restart costs 26 cycles a text page with hand-back and skip drops.

With hand-back, skip drops and R = 3 the slowest hammer page is 4,783 cycles, 454 under the cap, and the text and pointer means are 4,609 and 4,463, 91 and 237 under the aim. With R = 4 the margins are 387 cycles on the slowest page and 65 on the text mean. The committed 8-page `hammer.bin` agrees (text 4,573, pointer 4,444, slowest 4,616 with b and c at R = 3). Bytes per cycle with b and c at R = 3 are 0.889 for text and 0.918 for pointer pages.

## Results on the fullrate corpus

Counted from each page's own start, hand-back meets the gate and its aim here too. Counted from the previous page's end, every step misses the cap, and the slowest page of each class takes 9,473 to 17,472 cycles. The wait is for `table_ready`.

| Step, R = 3 | Zero mean from start | Text mean from start | Text slowest from start | Pointer mean from start | Pointer slowest from start | Text mean with the wait | Slowest with the wait |
|---|---:|---:|---:|---:|---:|---:|---:|
| a, baseline | 761 | 4,805 | 5,060 | 4,748 | 5,271 | 5,138 | 17,362 |
| b, hand-back | 759 | 4,556 | 4,777 | 4,405 | 4,611 | 4,913 | 16,335 |
| b and c | 759 | 4,553 | 4,779 | 4,403 | 4,559 | 4,926 | 15,752 |
| b and c, sweep left out | 759 | 4,549 | 4,727 | 4,399 | 4,548 | 4,552 | 4,731 |

The longest sweep pass of each run took 14,400 to 17,800 cycles. Each of the two slots of a bank watches a row for `INSERT_DELAY` cycles and then waits another `INSERT_DELAY` cycles for its erase, so a bank visits a row at best every 11 cycles, 11,300 cycles for 1,024 rows even with no lookups at all. A stream reuses a tag only after a pass that starts after the page with that tag ended, so eight pages must take about two passes, near 30,000 cycles. Back to back, zero and random pages (760 and 460 cycles) bring a stream to its eighth tag well before that, and the next page waits. The mean wait is 260 to 440 cycles for every class. The last row (`lzo_model eight --hand-back --skip-drop --no-sweep`) shows that the waits disappear without the tag rule.

The engines here take pages back to back, faster than 120,000 pages a second would bring them. At that rate an engine gets a page every 5,000 cycles on average, 40,000 cycles for eight pages, so the wait would come only after bursts of short pages. The latency derivation does not cover it yet. The model does not pace the pages, so this was not checked. The fix is either more sweep slots a bank or more tags a stream, and either one needs the pipeline model and the review again.

## Single-stream estimate at the new latencies

`lzo_model eight-report` also runs the single-stream estimate, with grants drawn at a fixed rate, over the first 4,000 fullrate pages. The new timing adds 35 cycles a text page at g = 1.00 and 36 at g = 0.90. The eight-stream figures are far worse than g = 0.90 without hand-back, because the measured grant rate is 84% to 88%.

| Timing | g | Text mean | Text slowest | Pointer mean | Pointer slowest |
|---|---:|---:|---:|---:|---:|
| decision 6, insert 8 | 1.00 | 4,268 | 4,411 | 4,134 | 4,206 |
| decision 6, insert 8 | 0.90 | 4,669 | 4,805 | 4,566 | 4,658 |
| decision 7, insert 10 | 1.00 | 4,303 | 4,467 | 4,143 | 4,231 |
| decision 7, insert 10 | 0.90 | 4,705 | 4,868 | 4,573 | 4,673 |

## Checks

`crossbar_tests` (in `make model-test`) runs in 2 seconds. With one stream and no other load it checks that no head is refused, that issue never waits for a credit and that every lookup head is granted at once, and that a random page takes the single-stream cycles plus 1 for the request hop (447 against 446). With eight streams on identical pages in lock step it checks that nothing is refused and every stream is granted in every cycle it has a lookup head. With different hammer pages it checks that the kept positions repeat the sequential parse with and without hand-back. With queues and credits of 4, the length of the credit loop, it still passes. With 3 it fails:

    build/model/crossbar_tests --credits 3
      FAIL issue never waits for a credit (2656 cycles)
      FAIL random page takes the single-stream cycles plus the request hop (464 against 446)
    15 passed, 2 failed

The refactor of the estimate into a stepped engine left its output unchanged. `lzo_model cycles` gave byte-identical output before and after on 300 fullrate pages, at g = 1.00 and 0.90 and at D = 8 with `--steps`. The run also found and fixed a read through a stale pointer in the estimate: an extension start took the decided position after the vector of entries could have grown. All values read were still correct, and AddressSanitizer found nothing after the fix.

## Not modelled

The sweep is simplified in the three ways listed in the model's README. The output unit's back-pressure and the command queue are not modelled, as in the single-stream estimate. A restart's epoch reaches the queue with the restart request, R cycles after the decision, so old entries can be granted in between. An epoch sent a cycle after the decision would waste fewer grants, and that case was not run. The DP16KD output register on the result path was not modelled. The single-stream estimate's agreement with the engine RTL (`make model-cycle-compare`) was not rerun, because no RTL has the new timing yet.
