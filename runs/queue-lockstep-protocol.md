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
