# Completion queue lock-step on port-rule stimulus

## Cause

`make completion-queue-lockstep` and the completion queue's part of
`make netlist-unit-test` run the bench that `tb/netlist/lockstep.py` writes.
That bench drove `completion_post`, `completion_slot` and the completion
words at random, and drew the queue's four resets independently. Real output
units never do this. The specification's section "Hops to the output unit
and the completion queue" and its table "`output_unit` to
`completion_queue`" make `completion_post` a one-cycle pulse, sent again
only after its `completion_taken`, with the word and slot held from the post
until the next post. An output unit keeps a posted slot until its
`output_slot_free` pulse (`SLOT_POSTED` to `SLOT_FREE` in `output_unit`), so
a record is never posted while the queue still holds it. The random bench
held its posts high for several cycles, posted again before the taken pulse
and posted into held records. A core reset in the bench could also clear the
queue's held records while the transmit side kept their entries, which the
reset supervisor never allows, because a core reset request resets both
sides of the queue (interface description, table "Contention and ordering",
row "a soft reset written while another is held").

The transmitter reads `tx_entry_engine`, `tx_entry_slot`,
`tx_entry_page_id`, `tx_entry_status`, `tx_entry_length` and `tx_entry_crc`
only while `tx_entry_valid` is high. `link_tx` registers `prepare` from
`queue_valid` and takes the fields in the next cycle, when the flag is still
high, and the top level has no other reader of these fields. A queue that
registers its head's index and length a cycle ahead (commit d9c481e) is
exact in those cycles as long as no record is posted while held. On the
random stimulus it stopped at its own simulation check, and with that check
let through it differed from commit 813bea6 in thousands of samples (table
below).

## Fix

The bench now drives the completion ports of the eight output units by their
rules. At each `core_clk` edge it lands `completion_taken` and
`output_slot_free` from the samples taken before the edge, as the output
unit's registers do. An engine posts with a chance of 0.3 a cycle, only
after the taken pulse of its last post and only into a slot that it holds
free, with a fresh word that stays on its ports until the next post. The
slot is busy from its post until its free pulse. A core reset clears every
engine's posts and slots. The resets now follow two requests, as in the
reset supervisor. A core request (1e-5 per ns) holds all four resets, and a
transmit request (2e-5 per ns) holds `core_crossing_reset` and
`tx_crossing_reset`. Each reset is released up to 15 ns after its request,
standing in for the synchronizers. `tx_entry_done` keeps its old random
traffic.

`tb/netlist/completion_port_check.sv` watches the same ports at every
`core_clk` edge, written from the specification's rules and apart from the
driver. It fails a post held for two cycles, a post before the last one's
taken pulse, a post into a slot not yet freed, a word or slot changed between
posts, and a post during a core reset. Every violation fails the run.
`make netlist-unit-rule-selftest`, now run by `make netlist-unit-selftest`,
builds the bench and runs it with `+break=held`, `+break=early` and
`+break=words`, which break one rule each on purpose.

The bench compares `tx_entry_valid`, `completion_taken` and
`output_slot_free` in every sample and the six entry fields only in samples
with the RTL's `tx_entry_valid` high. It also counts field samples that
differ while the flag is low, without failing on them. The benches of the
other units are written exactly as before, apart from the name of a sample
counter and one comment.

The specification now states the slot rule in the table "`output_unit` to
`completion_queue`", what a core reset clears, and the ports of the new
table "`completion_queue` to `link_tx`", whose fields are defined only while
`tx_entry_valid` is high.

## Results

All runs used the branch sources in a fresh build folder. Samples are taken
once a nanosecond over 300 us.

| Seed | Core and transmit requests | Posts | Cycles with all 16 slots busy | `tx_entry_valid` changes | Samples of 3 outputs, every cycle | Samples of 6 fields, valid high | Differences |
|---|---:|---:|---:|---:|---:|---:|---:|
| 1 | 3, 1 | 14,776 | 6,654 of 29,986 | 325 | 900,000 | 1,789,632 | 0 |
| 2 | 0, 6 | 14,835 | 6,756 of 29,996 | 315 | 900,000 | 1,788,504 | 0 |
| 3 | 2, 6 | 15,061 | 6,568 of 29,992 | 435 | 900,000 | 1,784,322 | 0 |

Each seed wraps the 16-entry posting order more than 900 times. Seed 1 is
also the seed of `make netlist-unit-test`, with the same figures against the
queue's own netlist.

| Check | Result |
|---|---|
| `make netlist-unit-test` | 5 passed, 0 failed |
| `make netlist-unit-selftest` | the lost engine number caught (`tx_entry_engine differs in 258756 samples`), and the three broken rules caught |
| `make completion-queue-lockstep` (813bea6, seeds 1 2 3) | 0 differences on each seed |
| `make link-tx-lockstep` (96fda14, seeds 1 2) | 4,800,000 samples, 0 differences on each seed |
| `make sim` | all 12 scenarios passed |

    t=12500 FAIL: completion port rule: engine 0 posts slot 0 before its output_slot_free
    lockstep completion_queue: FAIL: 5324 port rule violations in the stimulus
    netlist-unit-rule-selftest: the broken held rule was caught
    t=6500 FAIL: completion port rule: engine 0 holds its post for more than one cycle
    lockstep completion_queue: FAIL: 60 port rule violations in the stimulus
    netlist-unit-rule-selftest: the broken early rule was caught
    t=50500 FAIL: completion port rule: engine 5 changes its completion word or slot between posts
    lockstep completion_queue: FAIL: 2394 port rule violations in the stimulus
    netlist-unit-rule-selftest: the broken words rule was caught

## Planted faults

Each fault was planted by hand in a copy of `rtl/link/completion_queue.sv`
outside the repository and run with
`make completion-queue-lockstep QUEUE_LOCKSTEP_RTL=<copy>`.

| Copy | Result |
|---|---|
| `tx_entry_length` read from the record of the entry after the head | FAIL on seed 1, `tx_entry_length differs in 297882 samples` |
| `completion_taken` sent to `grant_after_post` instead of `grant` | FAIL on seed 1, `completion_taken differs in 430 samples` |
| `tx_entry_length` forced to 0 while `tx_entry_valid` is low | passes seeds 1 2 3, with 1,637, 1,785 and 2,528 field samples differing while the flag is low, not counted |

The last copy changes only values that no reader takes, and shows that
those samples are left out.

## Before and after

The old bench was written by the generator of commit 1f615fe, with the
checker added to it by hand, and built against the current queue and the
813bea6 netlist, and against the queue of commit d9c481e.

| Seed 1 unless noted | Random stimulus | Port-rule stimulus |
|---|---|---|
| Port rule violations | 438,893 | 0 |
| `tx_entry_valid` changes | 47 | 325 |
| Samples compared | 2,700,000, every output in every cycle | 900,000 in every cycle and 1,789,632 with valid high |
| Current queue against 813bea6, seeds 1 2 3 | 0 differences | 0 differences |
| Queue of commit d9c481e against 813bea6, seeds 1 2 3 | stops at its check `record 11 posted again while still held` at 19.5 us (seeds 2 and 3 at 17.5 and 14.5 us). With the check let through, 3,535, 3,622 and 3,628 differences, 3,325 of seed 1 in `tx_entry_length` | 0 differences, with 651, 713 and 1,326 field samples differing while valid is low |

## Not run

The bench drives `tx_entry_done` at random, including while
`tx_entry_valid` is low, which the transmitter never does. The queue ignores
it then. Reposts after a transmit reset and the queue's room test are
covered only as far as the random resets reach them (1 to 6 transmit
requests a seed). The checker watches the stimulus side of the completion
ports, not the queue's answers. The old bench figures come from a bench
built by hand, not from a make target. No synthesis of the whole design, no
placement and no full-size run were made, and `make test` was not run as a
whole.

## Transmitter-side port rules

### Cause

The bench above still drove `tx_entry_done` at random, with a new value at a
chance of 0.1 a nanosecond and a one at 0.3. It pulsed the strobe while
`tx_entry_valid` was low, held it for several cycles and popped an entry in
the cycle after it appeared. The transmitter does none of these. It raises
`queue_done` from its registered `at_frame_end` for the one `FRAME_END`
cycle, and only for a frame of the entry that it took in its `prepare` step
while the flag was high. Each seed also saw only 1 to 6 transmit reset
requests.

### Fix

The specification's table "`completion_queue` to `link_tx`" now states the
rule in one sentence. The pulse lasts one cycle, comes only while
`tx_entry_valid` is high, and comes no earlier than the sixth cycle in which
its entry is at the head with the flag high, because a completion frame
takes at least its `START` word, four words of its 16-byte header and its
end word. The transmitter's own prepare step and the seven steps of its
header CRC come on top of these words, so the bound is safe but not tight.

A new driver block in `tb/netlist/lockstep.py` drives `tx_entry_done` by
this rule. At each `tx_clk` edge it counts the cycles of the head entry and
draws a frame length for each new head, at least 6 cycles. The pace changes
with a chance of 0.0005 a cycle between short frames of 6 to 9 cycles, mixed
frames of 6 to 45 and long frames of 6 to 905, which cover a full-size frame
and its gap of 839 cycles. The three take 50, 35 and 15 in 100 of the
changes. A transmit reset ends the frame without a pulse, because it also
resets the transmitter. The output units' posts now come in busy spells at
the old chance of 0.3 a cycle and quiet spells at 0.01, changed with a
chance of 0.0005 a `core_clk` cycle. Without the quiet spells the queue
never drained, because a slot is posted again sooner than six frames of the
shortest length. A 300 us trial of the bench without them had no pulse that
emptied the queue on seeds 1, 2 and 3. The run is four times longer, 1.2 ms,
and the transmit request rate rose from 2e-5 to 5e-5 per ns, which gives 55
to 65 transmit resets a seed.

The new checker `tb/netlist/entry_done_check.sv` watches the strobe at every
`tx_clk` edge, apart from the driver. It fails a pulse while
`tx_entry_valid` is low, a pulse held for two cycles, a pulse before the
sixth cycle of its head entry, and a pulse during a transmit reset. The rule
self-test gains `+break=empty` (pulses with the flag low), `+break=doubled`
(a pulse held for a second cycle), `+break=soon` (frames of 1 to 5 cycles)
and `+break=reset` (pulses during a transmit reset). The broken held and
early rules now stop first at the queue's check of its registered head
rather than at its check of a record posted twice, so the self-test accepts
a stop at any of the queue's own checks after the checker's FAIL line. The benches of the other four units
are written byte for byte as before, checked by writing them with the
generator of commit d9568b3 on the same netlists and comparing.

### Results

All runs used the branch sources in the branch's own build folder. Samples
are taken once a nanosecond over 1.2 ms. The log lines print times in units
of 10 ps.

| Seed | Core and transmit requests | Posts | Done pulses | Frames, cycles | Cycles with all 16 slots busy | Queue emptied by a pulse | `tx_entry_valid` changes | Samples of 3 outputs, every cycle | Samples of 6 fields, valid high | Differences |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| 1 | 10, 55 | 12,190 | 12,069 | 6 to 880 | 33,153 of 119,970 | 2,081 | 4,267 | 3,600,000 | 5,586,474 | 0 |
| 2 | 11, 62 | 12,591 | 12,503 | 6 to 903 | 28,853 of 119,968 | 1,796 | 3,715 | 3,600,000 | 5,736,840 | 0 |
| 3 | 3, 65 | 11,322 | 11,302 | 6 to 904 | 43,106 of 119,988 | 1,358 | 2,829 | 3,600,000 | 6,121,302 | 0 |

Seed 1 is also the seed of `make netlist-unit-test`, with the same figures
against the queue's own netlist.

| Check | Result |
|---|---|
| `make netlist-unit-test` | 5 passed, 0 failed |
| `make netlist-unit-selftest` | the lost engine number caught (`tx_entry_engine differs in 810920 samples`), and the seven broken rules caught |
| `make completion-queue-lockstep` (813bea6, seeds 1 2 3) | 0 differences on each seed |
| `make link-tx-lockstep` (96fda14, seeds 1 2) | 4,800,000 samples, 0 differences on each seed |

    t=10500 FAIL: completion port rule: engine 1 posts slot 1 before its output_slot_free
    [1422900] %Error: completion_queue.sv:395: Assertion failed in lockstep_completion_queue.rtl: completion_queue: the registered head length differs from the record
    netlist-unit-rule-selftest: the broken held rule was caught
    t=7129500 FAIL: completion port rule: tx_entry_done pulses while tx_entry_valid is low
    lockstep completion_queue: FAIL: 451 entry port rule violations in the stimulus
    netlist-unit-rule-selftest: the broken empty rule was caught
    t=121500 FAIL: completion port rule: tx_entry_done is held for more than one cycle
    lockstep completion_queue: FAIL: 1399 entry port rule violations in the stimulus
    netlist-unit-rule-selftest: the broken doubled rule was caught
    t=30300 FAIL: completion port rule: tx_entry_done pulses in cycle 5 of its head entry, before a frame's 6 words
    lockstep completion_queue: FAIL: 1369 entry port rule violations in the stimulus
    netlist-unit-rule-selftest: the broken soon rule was caught
    t=1500 FAIL: completion port rule: tx_entry_done pulses during a transmit reset
    lockstep completion_queue: FAIL: 35 entry port rule violations in the stimulus
    netlist-unit-rule-selftest: the broken reset rule was caught

### Planted faults

Each fault was planted by hand in a copy of `rtl/link/completion_queue.sv`
outside the repository and run with `make completion-queue-lockstep
QUEUE_LOCKSTEP_RTL=<copy>`. For comparison the same copies were run on the
bench written by the generator of commit d9568b3, built by hand against the
same 813bea6 netlist.

| Copy | Random `tx_entry_done` (d9568b3 bench) | Transmitter rule (this bench) |
|---|---|---|
| pop only when `tx_entry_done` was also high in the cycle before, a two-sample filter | FAIL on seeds 1 2 3 with 1,769,406, 1,765,725 and 1,764,475 differences. The queue still pops on held strobes and keeps moving (`output_slot_free differs in 104270 samples` on seed 1) | FAIL on seed 1 with 7,111,617 differences. No pulse is ever taken, and the queue fills and stops after 96 posts (`output_slot_free never changed`, `tx_entry_valid differs in 1184600 samples`) |
| pop on `tx_entry_done` without `tx_entry_valid` | stops at the queue's own check on seeds 1 2 3 (`the registered head index differs from the order` at 145.9 and 16.0 us, `the registered head length differs from the record` at 156.6 us) | passes seeds 1 2 3 with 0 differences. With `+break=empty` on seed 1, `tx_entry_valid` differs at 71.296 us and the queue's head index check stops the run at 71.307 us |

The second copy shows what this bench gives up. The table's "ignored while
`tx_entry_valid` is low" is no longer exercised by the lock-step target,
because the transmitter never sends such a pulse.

### Not run

The frame lengths are drawn, not taken from `link_tx`, and the
transmitter's own shortest time from the valid flag to its pulse was not
measured. A link drop that aborts a frame and sends it again is covered only
as a long wait. The checkers watch the stimulus side of the ports, not the
queue's answers. The bench of commit d9568b3 was built by hand, not by a
make target. `make test`, `make sim`, the whole design's synthesis and any
placement were not run.
