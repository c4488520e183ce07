# Sweep passes and tag reuse

A stream may start a page with a tag only after a sweep pass has finished that
began at least 13 cycles after the arriving `page_end` of the tag's last page.
Each bank sweeps with two slots. A slot takes a row, watches it for 12 cycles
without a grant, reads it and holds it until its erase cycle 12 cycles later,
so it spends 26 cycles on a row and a pass takes at least 1,024 x 26 / 2 =
13,312 cycles. A tag is reusable one to two passes after its page ends, and a
stream with eight tags that ends eight pages within that time waits for
`table_ready`. Short zero and random pages (about 770 and 470 cycles) make
such runs on the mixed corpus.

## Pass length in the RTL

The top-level bench taps `pass_start` and the banks' `pass_done` (commit
81b4c86). On the RTL of commit 344f867, `make fullrate` reports:

    sweep passes 91, 13792 cycles from one pass_start to the next on average, longest 14814; a bank's pass 13543 cycles on average, longest 14812
    page 70403 (pointer) on engine 4 took 11046 engine cycles, over the 5234-cycle cap, 4323 from its page_start and 9374 idle without table_ready before it

The passes are bound by the slots: a bank's mean is 1.7% above 13,312, the
rest being reads that wait for a cycle without a request for their bank. On
the hammer corpus a pass took 14,098 cycles on average and 15,180 at the
longest, and at 140,000 pages a second 14,206 and 16,094.

## Why the cycle model missed it

The model's sweep of runs/model-rev3-grant-loop.md differed from the bank in
three ways that together hid the waits at 120,000 pages a second. Its slots
saw a grant in the grant's own cycle and took their next row in the cycle they
went idle, 24 cycles a row. It stored each entry's tag as the stream's running
page count and compared it with the current tag modulo 8, so from a stream's
ninth page on every current entry looked stale and booked an erase port. And
stream `s` took the pages `8k + s` of the corpus, one every 5,000 cycles at
120,000 pages a second, where the receiver gives a page to an idle engine
first, so an engine running short pages collects more of them.

The model's sweep now follows the bank cycle by cycle (commit db4f1db, model
README section Sweep and tags), and `--dispatch` hands pages out as the
receiver does. Over an idle table the hash bench and the model both give
13,317 cycles a pass with clean rows held to their erase cycle (the bench
with the planted fault hold-clean-slot, the model with `--sweep-hold`). Under
load the model gives 13,830 cycles a pass on the mixed corpus at 120,000 pages
a second against the bench's 13,792. With eight tags it then shows 2 of 4,000
pages over the cap on the fixed feed, the longest after 3,089 cycles waiting
for `table_ready`, and 3 of make fullrate's 2,000 pages with the receiver's
dispatch, one after 10,906 cycles (the bench: 9,374).

## Candidates

Each candidate was run in the model on five feeds, all seed 1: the mixed
(fullrate) corpus of 4,000 pages at 120,000 pages a second, the 2,000 pages of
`make fullrate` through the receiver's dispatch at that rate, the hammer corpus
of 4,000 pages at that rate, and both 4,000-page corpora back to back. A page
is over the cap when it takes more than 5,234 cycles from the later of its
arrival and the end of the page before it in its engine. Its cost is the hash
unit alone through `synth_ecp5 -nowidelut`, LUT4 plus twice CCU2C, against
20,996 for commit 344f867 and the unit's limit of 21,449. The slot counts are
the RTL's own `SWEEP_SLOTS` parameter, and candidates marked sketch were
written only to be synthesized and were not simulated. The same RTL
synthesized as a sketch and as committed came out 42 apart, which is the
noise of these figures.

| Candidate | Hash unit | Change | Pass, mixed at 120k | Over cap: mixed 120k | dispatched 120k | hammer 120k | mixed back to back | hammer back to back |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| before: 8 tags, clean rows held | 20,996 | | 13,830 | 2 | 3 | 4 | 411 | 1 |
| three slots a bank | 22,164 | +1,168 | 9,250 | 0 | 0 | 0 | 108 | 0 |
| four slots a bank | 23,465 | +2,469 | 6,975 | 0 | 0 | 0 | 27 | 0 |
| clean row frees its slot, sketch | 21,097 | +101 | 12,038 | 0 | 1 | 1 | 312 | 5 |
| two rows a read on both ports, sketch | 21,081 | +85 | 7,817 | 0 | 0 | 0 | 69 | 0 |
| next row watched during the flight, sketch | 22,559 | +1,563 | 7,712 | 0 | 0 | 0 | 47 | 0 |
| watch of 11, next row taken in the erase cycle, sketch | 21,005 | +9 | 12,751 | 1 | 2 | 1 | 360 | 0 |
| clear a stream out of tags, sketch | 21,217 | +221 | 13,830 | 0 | 0 | 0 | 6 | 0 |
| 16 tags, counts as plain 5-bit adds, sketch | 21,406 | +410 | 13,832 | 0 | 0 | 0 | 1 | 0 |
| 16 tags, counts in LUTs, sketch | 21,175 | +179 | 13,832 | 0 | 0 | 0 | 1 | 0 |
| 16 tags and clearing, sketch | 21,514 | +518 | 13,832 | 0 | 0 | 0 | 0 | 0 |
| 16 tags and the shorter watch | not synthesized | | 12,750 | 0 | 0 | 0 | 1 | 0 |
| 16 tags and freed slots, committed | 21,303 | +307 | 12,038 | 0 | 0 | 0 | 0 | 0 |

The corpora come from `corpus_gen --seed 1 --mix fullrate|hammer --count
4000|2000`, and each figure from one run of

    lzo_model eight --registered --hand-back --skip-drop [--interval 625 [--dispatch]] OPTIONS CORPUS.bin

with these options, on the model of commit db4f1db:

| Candidate | Options |
|---|---|
| before | `--tags 8 --sweep-hold` |
| three or four slots | `--tags 8 --sweep-hold --sweep-slots 3` or `4` |
| clean row frees its slot | `--tags 8` |
| two rows a read | `--tags 8 --sweep-hold --sweep-pairs` |
| next row watched during the flight | `--tags 8 --sweep-hold --sweep-overlap` |
| watch of 11 | `--tags 8 --sweep-hold --sweep-quick` |
| clearing | `--tags 8 --sweep-hold --flush` |
| 16 tags | `--sweep-hold`, with `--flush` or `--sweep-quick` for the combinations |
| 16 tags and freed slots | none |

The hash unit was sized with

    yosys -p "read_verilog -sv rtl/pkg/lzo_pkg.sv rtl/hash/*.sv; chparam -set SWEEP_SLOTS 3 hash_unit; synth_ecp5 -top hash_unit -nowidelut; stat"

(the `chparam` only for the slot counts), on the committed sources and on
copies edited for each sketch.

More slots and the overlapped watch shorten passes most but cost three to six
times what is left. Reading two rows at once is cheap but needs both ports in
a cycle without requests, and its reservations take both ports from lookups,
so text pages average 50 cycles more on the mixed corpus. Clearing a stream
that has no clean tag left stops every bank for 76 cycles (12 to let the
bookings land, 64 to clear 128 rows on both ports). Back to back on the mixed
corpus that happened 384 times and pushed 6 text pages over the cap by their
own cycles. The tag count and the freed slot each leave pages over the cap
back to back, and together they leave none: with 16 tags a stream must end 16
pages within two passes before it waits, and freed slots shorten a loaded pass
by 11 to 13% and an idle one from 13,317 to 9,733 cycles.

With 16 tags and freed slots the model meets the gate on every feed, with no
page waiting for `table_ready`:

| Feed | Text mean | Pointer mean | Slowest page | Passes, mean |
|---|---:|---:|---:|---:|
| mixed, 120,000 pages/s | 4,639 | 4,377 | 4,950 | 12,038 |
| mixed, dispatched, 120,000 pages/s | 4,634 | 4,371 | 4,924 | 12,072 |
| hammer, 120,000 pages/s | 4,793 | 4,543 | 5,107 | 12,638 |
| mixed, back to back | 4,822 | 4,578 | 5,058 | 12,621 |
| hammer, back to back | 4,838 | 4,594 | 5,108 | 12,768 |
| hammer, dispatched, 140,000 pages/s | 4,838 | 4,595 | 5,200 | 12,762 |

## Fix

The specification (commit a231adc) gives each stream 16 tags and lets a clean
sweep read free its slot. The entry becomes `{valid, tag[3:0],
position[11:0]}`: the row names the stream, so the stream field gives way to a
valid bit and a fourth tag bit, and the word still fits the one 1Kx18 block
RAM of each bank. A slot whose read finds nothing stale is free again 6 cycles
after the read, when the entry has been judged and its erase booking given
back. The tag counts of `hash_banks` count to 16 through a function that keeps
them in LUTs, where plain 5-bit adds took 72 CCU2C. In the whole design's
hierarchical synthesis (`make synth`, `flow/unit_utilization.py`) the hash unit
grows from 20,922 to 21,251 LUT equivalents and from 14,829 to 15,161
flip-flops, and the whole design from 68,269 to 68,598.

## Full-rate runs

2,000 pages each, seed 1. Before is commit 344f867 with the bench of commit
81b4c86, after is commit ade8677.

| Run | Completed (pages/s) | Largest latency | Slowest page | Own slowest | Over the cap | Text mean | Pointer mean | Pass mean | Pass longest |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| `make fullrate`, before | 119,991 | 155.6 us | 11,046 | 4,829 | 1 | 4,552 | 4,359 | 13,792 | 14,814 |
| `make fullrate`, after | 119,987 | 113.7 us | 4,818 | 4,817 | 0 | 4,557 | 4,346 | 12,110 | 13,503 |
| `make hammer`, before | 120,008 | 72.9 us | 5,134 | 5,133 | 0 | 4,719 | 4,516 | 14,098 | 15,180 |
| `make hammer`, after | 120,010 | 72.3 us | 5,094 | 5,093 | 0 | 4,723 | 4,524 | 12,623 | 14,698 |
| `make saturate`, before | 128,148 | 254.4 us | 14,970 | 5,243 | 3 | 4,781 | 4,582 | 14,206 | 16,094 |
| `make saturate`, after | 128,191 | 134.2 us | 5,264 | 5,254 | 1 | 4,776 | 4,581 | 12,632 | 13,766 |

No page of the three runs waited for `table_ready` after the change. `make
saturate` still fails, on one page:

    page 69943 (pointer) on engine 7 took 5264 engine cycles, over the 5234-cycle cap, 5254 from its page_start and 0 idle without table_ready before it

That page took 5,243 cycles of its own before the change, so this is the
engines' own rate at 140,000 pages a second, above their capacity, and not a
tag wait. The run's latency now stays within 200 us, because no engine stalls
thousands of cycles on a tag.

## Checks

    make hash-test                   # 22 passed, 0 failed, with and without hand-back
    make -j3 hash-mutant hash-pair-test   # 17 of 17 mutants caught; pair bench all 12 tests, both hand-back settings
    make model-test                  # crossbar_tests 58 passed, 0 failed
    make -j3 test                    # all 24 stages finished
    make -j3 fullrate hammer saturate
    make model
    make model-cycles-eight
    make -j3 hash-pair-mutant        # 13 of 13 run faults caught

The new hash bench test measures a pass over an idle table (9,733 cycles) and
fails on the planted fault hold-clean-slot, which keeps a clean row to its
erase cycle (13,317 cycles). The paired-lookup bench does not time passes and
passed with that fault, so `make hash-pair-mutant` leaves it out with its
reason in mk/hash_pair.mk. The same run now catches no-lookup-cancel at seed 1,
which it missed before, through two false hits in its random traffic where the
block RAM model's corrupted read of a row being erased gave the looked-up tag. The new crossbar test checks the model's idle
pass at 9,733 and, with `--sweep-hold`, 13,317 cycles; with the release a
cycle late in a copy of the model it failed at 10,245 cycles.

The pipeline Murphi model covers the changed rules at its own scale. Its sweep
has no slots, and a read that finds nothing stale already finishes its row at
once, which is the freed slot. Its entries carry a valid flag, and its two
tags stand for any number, because the rule it checks, that a tag is reused
only after a pass that began after the tag's last insert, does not depend on
the count. `make model` was rerun unchanged, and every run
passed within five minutes with the same state counts as in
runs/murphi-pipeline-rev3.md:

    model: slot_protocol: pass, 1566985 states in 31 s
    model: lookup_pipeline: pass, 3737618 states in 179 s
    model: lookup_pipeline_long_epoch: pass, 4031811 states in 195 s
    model: lookup_pipeline_no_hand_back: pass, 3713896 states in 173 s
    model: lookup_pipeline_slow_sweep: pass, 4040634 states in 169 s
    model: lookup_pipeline_short: pass, 2275266 states in 98 s

`make model-bad` was not rerun, because the model did not change.
`make model-cycles-eight` regenerated runs/model-cycles-eight.md, in which only
the request register rows change.

## Not run

Out-of-context timing of the hash unit and place and route were not run on
the change. The sweep's reservation and read logic were among the hash unit's
worst paths on grade 7 (runs/ooc-hash-rev3.md), and the freed slot adds a term
to each slot's next state. The lock-step checks, whose references
predate revision 3, and the netlist smoke test were not run. The whole design, already above its
release 1.0 size, grows by 329 more LUT equivalents. The shorter watch and two
rows a read were not combined with 16 tags in the RTL, and the clearing
candidate was only sized, not simulated in the RTL.
