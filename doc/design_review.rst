Design review
=============

The plan was reviewed before design work began, from the customer's
requirements and the plan alone, and a second set of cases was worked through
it later. Each finding below gives the failing case, its severity, the fix
taken into the specification, and the test or run that covers it. A row whose
test is not yet written says so.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - high
     - Positions issued behind a match have their inserts land before the squash is known, so a later lookup matches where the sequential algorithm emits literals, and how many land depends on other streams' stalls.
     - The insert slot is a fixed ``INSERT_DELAY`` after the grant, at least the decision latency, and a squashed position leaves its port idle.
     - ``make engine-test``, group dense matches (every insert checked against the sequential lookups and 10 cycles after its grant, under three stall plans). ``make model``, run lookup_pipeline, and ``make model-bad``, run pipeline_squashed_insert.
   * - DR-02
     - high
     - A sweep read of a row just before a fresh insert to it sees the old tag and erases the new entry.
     - The erase is cancelled when an insert to the row is booked or written between the sweep's read and its write.
     - ``make hash-test``, check "inserts racing the sweep at every phase keep their entries", and ``make hash-mutant``, mutant no-cancel. ``make model-bad``, run pipeline_erase_after_insert.
   * - DR-03
     - high
     - Pointer-array pages cost 10 to 11 cycles per 8 bytes with squash-all and a six-cycle match, below 0.82 bytes a cycle with bank stalls.
     - Selective squash, match lengths up to 5 resolved in the decision cycle, sweep on free ports, and a hammer run with different pages on every stream.
     - ``make hammer``, check "completion rate ... holds 120000 within 1%" (preview in runs/sim-fullrate.md). runs/model-report.md, cycle estimate, and ``make model-test``, check "5-byte match every 8 bytes takes 8 cycles per 8 bytes".
   * - DR-04
     - high
     - At threshold 4,096 a random page never aborts and its 4,116-byte stream overflows the slot, and at 2,048 a 2,050-byte stream goes out compressed.
     - The abort bound counts the held token, the run's length code and the end marker, and never decreases.
     - ``make output-test``, groups thresholds and near (status, length and payload against the model at thresholds 0 to 8,191). ``make model-test``, group threshold decisions. ``make sim``, scenario threshold.
   * - DR-05
     - high
     - A receive reset after a link loss drops descriptor toggles, so the core sees an event never sent or the dispatcher overwrites a page in use.
     - Slot state is a level owned in ``core_clk``, events are four-phase handshakes with an idle reset state.
     - ``make link-rx-test``, checks "claim cut N cycles after its strobe", "complete event cut N cycles after its strobe" and "clock stop at frame word N" (12 phases, two busy slots), and for the registered claim decision "registered claim at phase N", "complete strobed N cycles after a registered claim" and "claim after N idle cycles, complete of the other slot N cycles behind it". ``make sim``, scenarios clockstop and resets. ``make model``, run slot_protocol.
   * - DR-06
     - high
     - A frame lost before its header is accepted never returns its credit, and sixteen such losses deadlock the link.
     - Credits are cumulative counts, and the link-up word carries the accepted header count.
     - ``make sim``, scenarios errors (bad header CRC, flipped start word) and clockstop (stop in the header). ``make link-rx-test``, checks "bad header CRC: framing loss, no claim" and the two start word cases. ``make model-bad``, run slot_sent_count_kept.
   * - DR-07
     - high
     - A core soft reset drops the completion queue's write pointer while the read side holds 13, so stale completions go out.
     - A core or transmit reset resets both ends of the shared crossings together and is a link event.
     - ``make link-tx-test``, tests "core reset alone in mid-traffic", "transmit reset alone in mid-traffic" (no page delivered twice) and "access in the first cycle after a reset ends". ``make sim``, scenario resets. ``make output-test``, groups transmit-reset and core-reset.
   * - DR-08
     - medium
     - The scan of a random page overtakes the arriving data and compares bytes of the previous page.
     - The slot is claimed at the header and completed at the end word, and the engine reads only complete slots.
     - ``make engine-test``, every group (a slot is marked complete two cycles after its last pair write, and an early scan fails the model compare). ``make link-rx-test``, check "eight pages to eight idle engines, data and CRC". ``make sim``, scenarios classes and flow (host clock 250 ppm slow).
   * - DR-09
     - medium
     - After a reset the tags restart while the bank contents survive, so stale rows produce matches the model never makes.
     - Every entry is cleared after a reset before the first credit, and a tag is reused only after a full sweep pass.
     - ``make hash-test``, checks "reset in mid-traffic clears the table and grants nothing until clear_done" and "24 pages per stream reuse tags with no alias hit". ``make sim``, scenario resets. ``make model-bad``, runs pipeline_start_before_ready and pipeline_waiting_tag_live. The variant that let a stream wait for its tag before the last insert of the page landed no longer ends in a counterexample at the registered crossbar's timing and was taken out (runs/murphi-pipeline.md).
   * - DR-10
     - medium
     - The latency sum left out the page's own frame.
     - The budget adds it and rests on a cap of 4,700 cycles a page, 185.7 us in all.
     - ``make fullrate`` and ``make hammer``, check "largest latency ... is within 200 us" (preview in runs/sim-fullrate.md). Not yet covered: a check of the 4,700-cycle cap, which pointer and text pages pass at g = 0.86 in runs/model-report.md.
   * - DR-11
     - medium
     - Two 512x36 blocks give only a 5-byte window at some offsets, and no cost counted the extra read.
     - One read guarantees a 5-byte window, sequential streams keep the last pair, and the start-up read is charged.
     - ``make engine-test``, every group (each lookup's hash is checked against the bytes at its position, at all four word offsets, and every command against the model). runs/model-report.md, cycle estimate, with the start-up read charged. The reader is tested only inside the engine.
   * - DR-12
     - low
     - A threshold write while pages are in flight makes the raw-or-compressed choice depend on timing.
     - The threshold is latched into the slot at the claim.
     - ``make link-rx-test``, check "threshold latched at the claim". ``make sim``, scenario threshold (a write in mid-traffic, with pages in the settling window checked against both values).
   * - DR-13
     - low
     - The crossbar alone is about 4,900 LUTs against 4,500 for the whole hash unit.
     - About 6,000 LUTs is expected, and the grade-7 limit applies to measured grade-8 figures.
     - runs/ooc-hash-grade8.md, Summary, runs/slim-hash.md and runs/pnr-grade8-routed.md, Utilization, which measure 15,275 LUT equivalents in the routed design against the 6,000 expected (17,268 before the unit was rebuilt for size), and runs/release-runs-397ff77.md, which measures 17,088 with the request queues. runs/ooc-hash-grade7.md times the unit alone on grade 7. Not yet covered: a grade-7 run of the whole design.
   * - DR-14
     - high
     - Pages that fall back late take the 512-cycle raw copy on top of their scan and pass 5,000 cycles.
     - The raw copy of one page overlaps the scan of the next, which has its own input and output slots.
     - ``make output-test``, group overlap (late fallbacks back to back, fails if no raw copy overlaps the next page). Not yet covered: a limit on the cycles of such pages, which the group only prints.
   * - DR-15
     - high
     - A completion lost on the return link, or flushed by a reset, is never reported, and the host waits for it forever. A count of accepted headers cannot describe pages that finish out of order.
     - After every link event the device lists the identifiers of the pages it will still complete, and the host fails every other outstanding page.
     - ``make sim``, scenarios errors, clockstop and resets (the host fails every unlisted page and rejects a listed page or completion it does not expect). ``make link-tx-test``, test "cut frame resent after resync". ``make model``, run slot_protocol.
   * - DR-16
     - high
     - A single bit error in a header or payload returns a good completion for the wrong page or with wrong data, and a flipped credit count grants slots that are not free.
     - A CRC-16 on every header, a CRC-32 of the payload in every end word and a CRC-8 on every control word. A bad header is a framing loss and a bad payload an error completion.
     - ``make link-rx-test``, checks "bad control CRC dropped and counted", "bad header CRC: framing loss, no claim" and "payload CRC error 0x11, ...". ``make sim``, scenario errors. ``make model-test``, check "control word CRC-8 catches every single-bit error".
   * - DR-17
     - high
     - A sweep erase on a row looked up in the same cycle gives an undefined read, and an erase cancelled by an insert that is later squashed leaves a stale entry behind a finished pass.
     - The erase is also cancelled by a lookup of its row in the same cycle, a cancelled row is revisited, and a pass finishes only when every stale entry is erased.
     - ``make hash-test``, checks "a lookup in the erase cycle cancels the erase and the row is revisited" and "a squashed insert cancels the erase, the row is revisited and erased before the pass ends". ``make hash-mutant``, mutant no-lookup-cancel. ``make hash-pair-test``, tests erase-even and erase-odd, and ``make hash-pair-mutant``, mutant no-lookup-cancel. ``make model-bad``, run pipeline_erase_on_head.
   * - DR-18
     - high
     - A kept younger position is decided before a reissued older one, so the in-order rule breaks (page with ``xyabQababcR`` and later ``xyabababcS``).
     - Positions inside the match are squashed. From the first younger position off the restart path, every younger one is squashed too, and issue resumes at the oldest needed position.
     - ``make engine-test``, group squash case (the finding's page under four stall plans, inserts and commands against the sequential parse). A restart now advances the epoch, which drops every younger queued position, so the pipeline model's variant that kept them has no counterpart at the registered crossbar's timing (runs/murphi-pipeline.md).

Registered lookup crossbar
--------------------------

The change to a registered crossbar with request queues was worked through the
same way, from the requirements, the revised plan and the specification of the
design built before it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-19
     - high
     - A zero page's position 0 is refused at its bank. A zero-run position timed from its own issue is then decided beside or ahead of it, above the next parse position, and forces a restart while position 0 is still in flight. Pointer pages meet this at most of their zero runs.
     - A zero-run position enters the queue as an entry that needs no bank port, is granted in turn at the head and returns a zero-run result at the fixed latency, so every decision keeps its place in grant order.
     - ``make engine-test``, group refusals before zero runs (zero, pointer and zero-run pages with one to three forced refusals of the lookup before each run, byte for byte against the model, fails if no such refusal occurs). ``make hash-test``, check of zero entries in order between lookups, and ``make hash-mutant``, mutant zero-before-clear. ``make model``, run lookup_pipeline, and ``make model-bad``, run pipeline_zero_from_arrival.
   * - DR-20
     - high
     - The two hops add a cycle to every restart loop, and a text page restarts about 39 times, which puts text pages at 4,920 to 5,040 cycles against the 5,000-cycle budget.
     - The restart request is formed in the decision cycle and sent with the epoch that empties the queue, and it resets the credits, so a restart reaches its grant 3 cycles after the decision. Bookings of squashed positions are handed back to lookups. The eight-stream cycle model measured each step before the RTL.
     - ``make model-cycles-eight`` (runs/model-cycle-eight-streams.md: text 4,609 and pointer 4,463 cycles a page on 4,000 hammer pages with hand-back, against 4,925 and 4,889 without). ``make hash-test``, grant rate with and without ``HAND_BACK``. ``make fullrate``, ``make hammer`` and ``make saturate`` (runs/sim-fullrate.md).
   * - DR-21
     - medium
     - The gate bounded the mean of a class, but the latency derivation needs every page within its cap, and the slowest text page already took 4,797 cycles against 4,700.
     - Every page is bounded by 5,237 cycles, the cap that 200 us leaves after one page ahead in its engine, eight frames ahead and its own frame at 6.704 us each. The mean of text and of pointer pages is bounded by 4,995 cycles, with 4,700 as the design aim.
     - ``make model-cycles-eight``, slowest page per class against the cap. ``make fullrate``, ``make hammer`` and ``make saturate``, which fail on any page over 5,237 engine cycles or a class mean over 4,995, and ``make fullrate-selftest``, which lowers both limits and must fail.
   * - DR-22
     - medium
     - With four queue entries and a credit loop of exactly four cycles, one more register at either end makes the loop five cycles, and a stream that is never refused issues only four positions in five cycles.
     - Each queue holds 6 entries against a 4-cycle credit loop, and the loop length is stated in the specification and used by the pipeline model, the hash testbench and the cycle model.
     - ``make engine-test``, group unrefused stream (no credit wait with no refusals, 4,093 positions in consecutive cycles), and ``make hash-test``, one and eight streams issuing every cycle for 20,000 cycles with no credit stall, and ``make hash-mutant``, mutant late-credit. ``make model-test``, crossbar_tests (fails with fewer credits than the loop). ``make model-bad``, run pipeline_queue_below_loop.

Two-cycle grant loop
--------------------

The change to a grant loop with a register at each end was worked through the
plan, the specification and the cycle model of the paired loop. The findings
below were fixed in the specification before the hash unit's RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 28 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-23
     - high
     - One stream alone on a text page. With the request register a pair is granted a cycle after it is presented, so with six credits the credits spent in the first six cycles come back only from the eighth, and one cycle in eight issues nothing. A head's restart also reaches its queue outside its phase. The earlier paired cycle model granted in the presentation cycle, so its margin did not describe this design.
     - Queues and credits of 8 against a credit loop of 6 or 7 cycles, the engine's store of issued positions to match (10 entries), and the restart stated from each kind of decision. The cycle model carries the request register, and the gate is judged on it.
     - ``make model-test``, crossbar_tests group request register, one stream (fails with 6 credits). ``make engine-test``, group unrefused stream (no credit wait, fails with 6 credits). ``make hash-test``, one and eight streams that are never refused issue every cycle, and ``make hash-pair-test``, a lone stream in each phase issues 4,096 positions in 4,096 cycles (fails with 6 credits). ``make model-cycles-eight`` (runs/model-rev3-grant-loop.md).
   * - DR-24
     - high
     - A run of spaces starts at a head ``p`` with ``p + 1`` its second on the same row. ``p`` is kept as a literal and ``p + 1`` matches by forwarding, so both inserts are booked on the two ports of one address in one cycle, which the block RAM leaves undefined.
     - When both ports of a bank are booked for one row by a head and its second, the bank writes the second's insert when it is kept and otherwise the head's.
     - ``make hash-test``, check that a head and its second booked on one row write the second's insert when kept, else the head's, and ``make hash-mutant``, mutant both-write. ``make hash-pair-test``, the same row under all four keep combinations, read back by a later lookup. ``make engine-test``, text pages with a head and its second kept on one address. ``make model-bad``, the pipeline variant that writes both inserts. crossbar_tests, a head and its second on one row write once.
   * - DR-25
     - high
     - An engine holds ``completion_valid`` until it sees ``completion_ready``. Through a hop each way the queue still sees the valid in the two cycles after it posts, and posts the same page again, so two frames go out for one page and its slot is freed twice.
     - A one-cycle post pulse with its word, a waiting bit per engine at the queue, and a taken pulse back, with no further post before it arrives.
     - ``make link-tx-test``, tests one engine posting back to back and eight engines posting in one cycle (every page delivered once, every post answered by one taken pulse), and ``make link-tx-selftest``, which holds the post until taken and must fail. ``make sim``, every page has exactly one outcome.
   * - DR-26
     - high
     - Even streams 0, 2, 4 and 6 and odd stream 7 on one bank, each presenting a head and a second every time. With one round-robin order per bank, the last stream granted before each even arbitration is 7, so the order starts at stream 0 every time and streams 4 and 6 can wait without bound.
     - One round-robin order per phase in each bank. The cycle model then showed a second starvation, through the inserts. An insert booked an odd number of cycles after its grant lands in the other phase's arbitration cycle, so a phase that keeps its inserts holds the ports the other phase needs. Inserts are therefore booked 12 cycles after the grant, in the stream's own phase. Within each order every head is served before any second, because a head that lost its port to another stream's second cost a pointer page of the saturation run its place under the cap.
     - ``make hash-test``, no stream of either phase starves on one bank (longest wait within 48 cycles), and ``make hash-mutant``, mutant single-order. crossbar_tests group random pages on streams 0, 2, 4 and 6 and text on stream 7, all on one bank (fails with one order and with a booking 11 cycles after the grant). ``make model-bad``, the pipeline variant with one order for both phases. ``make hash-mutant``, mutant pair-order (a head and its second granted in one turn), and ``make saturate``, no page over the cap.
   * - DR-27
     - high
     - Page N's last command is queued and page N + 1 waits in the other slot. The output unit takes the command before the last and the last leaves the registered queue two cycles later, so the engine sees an empty queue and starts page N + 1, and the output unit's abort for page N ends page N + 1.
     - The engine starts a page only when its command queue is empty and every command credit is back, and ``abort`` carries the slot of its page, which the engine ignores for a slot it is not scanning.
     - ``make engine-test``, group abort on the last command (an abort raised while the output unit holds a page's last command and the next page waits), and ``make engine-start-selftest``, which leaves the credit condition out and must fail.
   * - DR-28
     - low
     - The page cap was derived from frames 838 ``tx_clk`` cycles apart, but the transmitter's read register made them 839, and counted from its own start a page's wait behind the previous page in its engine was left out of the bound.
     - The cap is derived from the measured frame spacing, 839 cycles, which gives 5,234 cycles, and a page is counted from the later of the end of the previous page in its engine and its slot's completion.
     - ``make link-tx-test``, back-to-back full-size frames at most 839 cycles apart (fails at 838). ``make fullrate``, ``make hammer`` and ``make saturate``, every page against 5,234 cycles counted that way. ``make model-cycles-eight``, slowest page per class against the cap.

The 16-tag entry
----------------

The hash entry changed after the findings above were written. It now holds a
valid bit, a 4-bit tag and the position, in place of the stored stream and a
3-bit tag, so each stream has 16 tags, and a sweep read that finds nothing
stale frees its slot at once instead of holding it to the erase cycle. Three
findings rest on the entry and the sweep, and their tests run on the new
entry:

- DR-02. ``make hash-test``, check "inserts racing the sweep at every phase
  keep their entries", and ``make hash-mutant``, mutant no-cancel.
- DR-09. ``make hash-test``, check "24 pages per stream reuse tags with no
  alias hit", which still wraps every stream's tags because 24 pages pass 16
  tags, and the mid-traffic reset checks, which run at seeds 1 and 2.
- DR-17. The freed slot is a new way out of the sweep. ``make hash-test``,
  check "a sweep pass over an idle table frees each slot 6 cycles after its
  read", and ``make hash-mutant``, mutant hold-clean-slot, which keeps a clean
  row's slot to its erase cycle and lengthens the idle pass from 9,733 to
  13,317 cycles.

The pipeline Murphi model's two tags stand for any count, because the rule it
checks, that a tag is reused only after a pass that began after the tag's last
insert, does not depend on it, so ``make model`` runs unchanged.
