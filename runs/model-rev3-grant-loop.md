# Request register in the two-cycle grant loop

The crossbar cycle model carries the register between the request queues and the bank arbiters. `CrossbarParams::registered` (`lzo_model eight --registered`) selects it on top of the paired requests of runs/model-two-cycle-grant.md. A pair presented in cycle P is arbitrated in P + 1 from the registered requests, and the queue takes the granted entries out in P + 2, its next presentation. Credits come back to the engine 3 cycles after the grant, so the loop from issue to reuse is 6 or 7 cycles, and queues and credits are 8 deep. Each bank keeps one round-robin order for each phase. Every lookup, a discarded second included, books its insert port `INSERT_DELAY` cycles after the grant. The engine's keep names its position and entry kind and is held at the hash unit until the booked cycle, and a booking is written only with the keep of its own kind, so a discarded second's booking is handed back like a squashed one. When a head and its second are booked on one row, only the second's insert is written if it is kept. The engine counts its store of issued positions and stops the run above 10 entries. The sweep decides from the registered requests. With the option off, every earlier row of runs/model-cycles-eight.md is identical.

## Booking distance

The first runs booked every insert 11 cycles after its grant. A stream is granted in the cycle after its presentation, so an odd distance puts each insert in a cycle in which the other phase is arbitrated. A phase whose inserts are kept then holds the ports of the other phase's cycles, and the per-phase round-robin orders cannot help. With random pages on streams 0, 2, 4 and 6 (nearly every insert kept) and text on stream 7, all on bank 0, stream 7 waited up to 647 cycles for a grant and the 64 pages took 282,613 cycles. At 12 cycles each phase's inserts land in its own arbitration cycles, every stream waits at most 19 cycles and the same pages take 55,551 cycles. The registered variant now books at 12 (`CrossbarParams::registered_engine`), the head's keep is held 2 cycles and the second's 1, and the forwarding window reaches 12 arrival cycles back from a head and 13 from a second, since the insert of a grant 12 cycles back is written in the cycle of the read.

The cost is that a stream can be refused by its own inserts. One stream alone, with no other load, is refused or discarded on 92 of its 8,301 lookups (1.1%), and waits 66 cycles for a credit over four pages, against none at 11. These figures were taken before the block RAM output register below was added.

## Block RAM output register

The hash unit's block RAMs run with their output registers, because their clock-to-output delay limits the unit on grade 7 (runs/ooc-hash-rev3.md). Every result then reaches the engine a cycle later, 5 cycles after the grant for a head and 6 for a second, and decisions come at 8 and 9. The booking stays at 12, a head's keep is held one cycle and a second's is taken in the booked cycle. A head is now decided outside its phase, so its restart is granted 4 cycles after the decision and a second's 5. The store of issued positions peaks at 10. The figures below include the register.

## Runs

Seed 1, 4,000 hammer and 4,000 fullrate pages, R = 3, hand-back and skip drops on:

    make model-cycles-eight        # adds the two request register rows
    make model-test                # crossbar_tests 56 passed, 0 failed
    build/model/lzo_model eight --registered [--interval 625] --hand-back --skip-drop build/model/cycles-eight/hammer.bin
    build/model/lzo_model eight --registered [--interval 625] --hand-back --skip-drop build/model/cycles-eight/fullrate.bin

"Back to back" starts each page as soon as its engine is free, as every other row of the report does. "Full rate" (`--interval 625`) starts page i no earlier than cycle 625 x i, which is 120,000 pages a second at 75 MHz. A page is counted from its arrival, or from the end of the previous page in its engine when it was already waiting, and "from start" counts from the page's own start.

| Corpus, feed | Class | Mean | Slowest | Slowest from start | Grant rate % | Discarded grants a page | Credit stalls a page |
|---|---|---:|---:|---:|---:|---:|---:|
| hammer, back to back | text | 4,849 | 6,513 | 5,057 | 89.4 | 137.7 | 425.9 |
| hammer, back to back | pointer | 4,601 | 5,326 | 5,100 | 89.7 | 127.2 | 441.4 |
| hammer, full rate | text | 4,802 | 5,041 | 5,041 | 90.3 | 124.8 | 384.0 |
| hammer, full rate | pointer | 4,547 | 5,067 | 5,067 | 90.7 | 113.8 | 395.1 |
| fullrate, back to back | text | 5,419 | 17,640 | 5,070 | 91.2 | 111.6 | 341.9 |
| fullrate, back to back | pointer | 5,115 | 17,185 | 4,909 | 91.5 | 102.8 | 358.6 |
| fullrate, full rate | zero | 766 | 1,087 | 1,087 | 94.3 | 0.6 | 1.4 |
| fullrate, full rate | text | 4,641 | 5,002 | 5,002 | 94.2 | 70.5 | 211.1 |
| fullrate, full rate | pointer | 4,377 | 4,801 | 4,801 | 94.5 | 64.0 | 224.1 |
| fullrate, full rate | random | 463 | 481 | 481 | 95.5 | 1.6 | 2.9 |

The cap is (200 us - 9 x 839 x 8 ns) / 2 = 69.796 us, 5,234 cycles at 75 MHz, and the report judges every row against it.

| Gate, means within 4,995, slowest within 5,234 | Slowest | Text mean | Pointer mean | Gate | Aim 4,700 |
|---|---:|---:|---:|---|---|
| hammer, full rate | 5,067 | 4,802 | 4,547 | met | missed by 102 on text |
| fullrate, full rate | 5,002 | 4,641 | 4,377 | met | met |
| hammer, back to back, from start | 5,100 | 4,840 | 4,593 | met | missed |
| hammer, back to back | 6,513 | 4,849 | 4,601 | missed on 5 pages | missed |
| fullrate, back to back | 17,640 | 5,419 | 5,115 | missed | missed |

At 120,000 pages a second, the rate of the requirement, both corpora meet the gate. Fed back to back, faster than the requirement, pages wait for `table_ready`. On the hammer corpus 5 of 4,000 pages waited 612 to 1,624 cycles, four of them on different streams at the end of one sweep pass (passes take up to 18,504 cycles against about 33,000 for seven pages). On the fullrate corpus zero and random pages spend a stream's eight tags faster than a pass frees them, as recorded in runs/model-two-cycle-grant.md. Against the booking at 12 without the output register, the register adds 45 cycles to the text mean at full rate on the hammer corpus and 44 on the fullrate corpus.

## Checks

`crossbar_tests` has three groups for the registered variant. One stream alone with 8 credits is refused on under 2% of its lookups (98 of 8,364), waits for a credit at most two cycles a refusal, is granted a position in nearly every cycle with a lookup queued (8,189 grants in 8,365 cycles), is granted the cycle after its presentation, and its store peaks at 10. Random pages on streams 0, 2, 4 and 6 and text on stream 7, all on bank 0, finish with every stream granted and no entry waiting longer than 64 cycles (29 at most). Eight streams on 32 hammer pages, with and without hand-back, repeat the sequential parse, put no keep on another position's booking, lose none, write a head and its second on one row once, and keep the store within 10. Each check failed on a bug planted in a copy of the model:

| Planted bug | Check that fails |
|---|---|
| credits 6 (queues of 8) | credit wait at most two cycles a refusal (1,207 cycles), one position a cycle (8,018 grants in 9,276 cycles) |
| credits back 2 cycles late | issue never waits for a credit, one position a cycle |
| a skip does not prune the store | the store check stops the run (overflow) |
| grant in the presentation cycle, no request register | granted in P + 1 (8,376 early) |
| one round-robin order for both phases | every stream granted within 64 cycles (streams 4 and 6 waited 367 and 487, pointer pages) |
| inserts booked 11 cycles after the grant | every stream granted within 64 cycles (stream 7 waited 647) |
| a second's booking takes the head's held keep | keep on another position's booking (13,841), keeps lost (26,809) |
| both inserts of a head and its second written | a head and its second on one row write once (17 written twice) |

The rows for credits 2 cycles late, the skip, the request register, the single order and the held keep were run at a distance of 11, before the change to 12. Credits 7 pass, because the longer loop is exactly 7 cycles and 8 credits leave one spare.

## Not run

Only seed 1 and R = 3 were run. The restart distances of 5 and 4 cycles follow from the model's timing and are not checked on their own. The drain before a page start is 8 cycles after the last epoch change, derived from the latest second's result. The sweep keeps the simplifications listed in model/README.md.
