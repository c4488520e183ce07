# Request register in the two-cycle grant loop

The crossbar cycle model now carries the register between the request queues and the bank arbiters. `CrossbarParams::registered` (`lzo_model eight --registered`) selects it on top of the paired requests of runs/model-two-cycle-grant.md. A pair presented in cycle P is arbitrated in P + 1 from the registered requests, and the queue takes the granted entries out in P + 2, its next presentation. Credits come back to the engine 3 cycles after the grant, so the loop from issue to reuse is 6 or 7 cycles, and queues and credits are 8 deep. Each bank keeps one round-robin order for each phase. Every lookup, a discarded second included, books its insert port 11 cycles after the grant. The engine's keep names its position and entry kind, a head's keep is held one cycle at the hash unit, and a booking is written only with the keep of its own kind, so a discarded second's booking is handed back like a squashed one. When a head and its second are booked on one row, only the second's insert is written if it is kept. The engine counts its store of issued positions and stops the run above 10 entries. The sweep decides from the registered requests. With the option off, `crossbar_tests` prints its first 38 lines unchanged, and every earlier row of runs/model-cycles-eight.md is identical.

## Runs

Commit d25a1b2, seed 1, 4,000 hammer and 4,000 fullrate pages, R = 3, hand-back and skip drops on:

    make model-cycles-eight        # 3 min 50 s, adds the two request register rows
    make model-crossbar-test       # 56 passed, 0 failed
    build/model/lzo_model eight --registered [--interval 625] --hand-back --skip-drop build/model/cycles-eight/hammer.bin
    build/model/lzo_model eight --registered [--interval 625] --hand-back --skip-drop build/model/cycles-eight/fullrate.bin

"Back to back" starts each page as soon as its engine is free, as every other row of the report does. "Full rate" (`--interval 625`) starts page i no earlier than cycle 625 x i, which is 120,000 pages a second at 75 MHz. A page is then counted from its arrival, or from the end of the previous page in its engine when it was already waiting. In the back-to-back runs every page is waiting. Slowest is counted that way, and "from start" counts from the page's own start.

| Corpus, feed | Class | Mean | Slowest | Slowest from start | Grant rate % | Discarded grants a page | Credit stalls a page |
|---|---|---:|---:|---:|---:|---:|---:|
| hammer, back to back | text | 4,791 | 5,036 | 5,030 | 89.7 | 132.6 | 406.2 |
| hammer, back to back | pointer | 4,604 | 5,082 | 5,076 | 89.5 | 129.8 | 450.0 |
| hammer, full rate | text | 4,737 | 4,945 | 4,945 | 90.8 | 116.3 | 353.8 |
| hammer, full rate | pointer | 4,544 | 4,941 | 4,941 | 90.6 | 113.8 | 395.6 |
| fullrate, back to back | zero | 1,230 | 13,145 | 1,102 | 92.3 | 0.8 | 2.1 |
| fullrate, back to back | text | 5,269 | 17,399 | 4,979 | 91.5 | 107.1 | 326.4 |
| fullrate, back to back | pointer | 4,929 | 15,014 | 4,951 | 91.2 | 106.3 | 370.9 |
| fullrate, back to back | random | 948 | 11,982 | 476 | 94.1 | 1.9 | 3.7 |
| fullrate, full rate | zero | 763 | 1,076 | 1,076 | 95.8 | 0.4 | 0.9 |
| fullrate, full rate | text | 4,564 | 4,894 | 4,894 | 95.0 | 58.2 | 171.7 |
| fullrate, full rate | pointer | 4,355 | 4,708 | 4,708 | 94.9 | 57.9 | 204.7 |
| fullrate, full rate | random | 461 | 474 | 474 | 96.8 | 1.0 | 1.7 |

The cap is (200 us - 9 x 839 x 8 ns) / 2 = 69.796 us, which is 5,234.7 cycles at 75 MHz, so 5,234. The report now judges every row against 5,234 in place of 5,238, and no earlier verdict changes. The specification's section Throughput and latency still derives 5,237 from frames 838 cycles apart.

| Gate, text and pointer means within 4,995, slowest within 5,234 | Slowest | Text mean | Pointer mean | Gate | Aim 4,700 |
|---|---:|---:|---:|---|---|
| hammer, back to back | 5,082 | 4,791 | 4,604 | met | missed by 91 on text |
| hammer, full rate | 4,945 | 4,737 | 4,544 | met | missed by 37 on text |
| fullrate, back to back, from the previous page's end | 17,399 | 5,269 | 4,929 | missed | missed |
| fullrate, back to back, from start | 4,979 | 4,711 | 4,520 | met | missed by 11 on text |
| fullrate, full rate | 4,894 | 4,564 | 4,355 | met | met |

The one miss is the back-to-back fullrate feed counted from the previous page's end, and its cause is the wait for `table_ready` (552 cycles a text page), as in runs/model-two-cycle-grant.md. Fed back to back, zero and random pages finish in 460 to 760 cycles, so a stream spends its eight tags in a few thousand cycles, and a sweep pass takes about 16,000. At 120,000 pages a second no page waits for a tag and every class meets the gate. Against the two-cycle loop with queues of 8 and no request register, the request register costs 31 cycles on the hammer text mean (4,760 to 4,791), 16 on the pointer mean and 77 on the slowest page (5,005 to 5,082). One stream alone on the first 200 hammer pages takes 4,391 cycles a text page against 4,349 without the register, mostly because a head's restart is now granted 5 cycles after its decision.

## Checks

`crossbar_tests` gained three groups. One stream alone with 8 credits never waits for a credit, issues and is granted a position in nearly every cycle (8,115 grants in 8,193 cycles with a lookup queued), is granted the cycle after its last presentation, and its store peaks at 8. Streams 0, 2, 4, 6 and 7 sharing bank 0 on 32 pointer pages are all granted, and no entry waits longer than 25 cycles against a bound of 64. Eight streams on 32 hammer pages, with and without hand-back, repeat the sequential parse, put no keep on another position's booking (0 of 58,373), lose none, write a head and its second on one row once (25 and 45 pairs), and keep the store within 10 (peak 9). Each check failed on a bug planted in a copy of the model:

| Planted bug | Check that fails |
|---|---|
| credits 6 (queues of 8) | issue never waits for a credit (1,151 cycles), one position a cycle (8,021 grants in 9,211 cycles) |
| credits back 2 cycles late | issue never waits for a credit (889 cycles), one position a cycle |
| a skip does not prune the store | the store check stops the run (overflow) |
| grant in the presentation cycle, no request register | granted in P + 1 (8,376 early), every grant follows its presentation by one cycle (134,018 off) |
| one round-robin order for both phases | every stream granted within 64 cycles (streams 4 and 6 wait 367 and 487) |
| a second's booking takes the head's held keep | keep on another position's booking (13,841), keeps lost (26,809) |
| both inserts of a head and its second written | a head and its second on one row write once (17 written twice) |

Credits 7 and credits 1 cycle late both pass, because the longer loop is exactly 7 cycles and 8 credits leave one spare. A second booked 10 cycles after its grant collides with the stream's own grants and stops the run on the bank's port check before the named-decision group runs.

## Weakness found

The orders for each phase do not cover the other phase. An insert booked 11 cycles after a grant falls in the other phase's arbitration cycle, so a phase whose inserts are all kept holds the ports of the other phase's cycles, and a phase that squashes gives them up. With streams 0, 2, 4 and 6 on random pages (every insert kept) and stream 7 on text pages on one bank, stream 7 waits up to 655 cycles and gets 9,602 grants against 49,000 for each even stream. Streams 1, 3 and 5, which reach that bank only now and then, wait up to 621 cycles there. The gate runs do not show it. The arbiter cannot remove it on its own, because the booking distance is fixed at 11 cycles. This load was run with a scratch program and is not a test.

## Not run

Only seed 1 and R = 3 were run. The restart distances of 5 and 4 cycles follow from the model's timing and are not checked on their own. The drain before a page start is 8 cycles after the last epoch change, derived here from the latest second's result. The sweep keeps the simplifications listed in model/README.md. The pipeline Murphi model and the specification were not changed.
