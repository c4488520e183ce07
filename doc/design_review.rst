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
     - TBD
   * - DR-02
     - high
     - A sweep read of a row just before a fresh insert to it sees the old tag and erases the new entry.
     - The erase is cancelled when an insert to the row is booked or written between the sweep's read and its write.
     - TBD
   * - DR-03
     - high
     - Pointer-array pages cost 10 to 11 cycles per 8 bytes with squash-all and a six-cycle match, below 0.82 bytes a cycle with bank stalls.
     - Selective squash, match lengths up to 5 resolved in the decision cycle, sweep on free ports, and a hammer run with different pages on every stream.
     - TBD
   * - DR-04
     - high
     - At threshold 4,096 a random page never aborts and its 4,116-byte stream overflows the slot, and at 2,048 a 2,050-byte stream goes out compressed.
     - The abort bound counts the held token, the run's length code and the end marker, and never decreases.
     - TBD
   * - DR-05
     - high
     - A receive reset after a link loss drops descriptor toggles, so the core sees an event never sent or the dispatcher overwrites a page in use.
     - Slot state is a level owned in ``core_clk``, events are four-phase handshakes with an idle reset state.
     - TBD
   * - DR-06
     - high
     - A frame lost before its header is accepted never returns its credit, and sixteen such losses deadlock the link.
     - Credits are cumulative counts, and the link-up word carries the accepted header count.
     - TBD
   * - DR-07
     - high
     - A core soft reset drops the completion queue's write pointer while the read side holds 13, so stale completions go out.
     - A core or transmit reset resets both ends of the shared crossings together and is a link event.
     - TBD
   * - DR-08
     - medium
     - The scan of a random page overtakes the arriving data and compares bytes of the previous page.
     - The slot is claimed at the header and completed at the end word, and the engine reads only complete slots.
     - TBD
   * - DR-09
     - medium
     - After a reset the tags restart while the bank contents survive, so stale rows produce matches the model never makes.
     - Every entry is cleared after a reset before the first credit, and a tag is reused only after a full sweep pass.
     - TBD
   * - DR-10
     - medium
     - The latency sum left out the page's own frame.
     - The budget adds it and rests on a cap of 4,700 cycles a page, 184.8 us in all.
     - TBD
   * - DR-11
     - medium
     - Two 512x36 blocks give only a 5-byte window at some offsets, and no cost counted the extra read.
     - One read guarantees a 5-byte window, sequential streams keep the last pair, and the start-up read is charged.
     - TBD
   * - DR-12
     - low
     - A threshold write while pages are in flight makes the raw-or-compressed choice depend on timing.
     - The threshold is latched into the slot at the claim.
     - TBD
   * - DR-13
     - low
     - The crossbar alone is about 4,900 LUTs against 4,500 for the whole hash unit.
     - About 6,000 LUTs is expected, and the grade-7 limit applies to measured grade-8 figures.
     - TBD
   * - DR-14
     - high
     - Pages that fall back late take the 512-cycle raw copy on top of their scan and pass 5,000 cycles.
     - The raw copy of one page overlaps the scan of the next, which has its own input and output slots.
     - TBD
   * - DR-15
     - high
     - A completion lost on the return link, or flushed by a reset, is never reported, and the host waits for it forever. A count of accepted headers cannot describe pages that finish out of order.
     - After every link event the device lists the identifiers of the pages it will still complete, and the host fails every other outstanding page.
     - TBD
   * - DR-16
     - high
     - A single bit error in a header or payload returns a good completion for the wrong page or with wrong data, and a flipped credit count grants slots that are not free.
     - A CRC-16 on every header, a CRC-32 of the payload in every end word and a CRC-8 on every control word. A bad header is a framing loss and a bad payload an error completion.
     - TBD
   * - DR-17
     - high
     - A sweep erase on a row looked up in the same cycle gives an undefined read, and an erase cancelled by an insert that is later squashed leaves a stale entry behind a finished pass.
     - The erase is also cancelled by a lookup of its row in the same cycle, a cancelled row is revisited, and a pass finishes only when every stale entry is erased.
     - TBD
   * - DR-18
     - high
     - A kept younger position is decided before a reissued older one, so the in-order rule breaks (page with ``xyabQababcR`` and later ``xyabababcS``).
     - Once a position is squashed every younger one is squashed too, and issue resumes at the oldest needed position.
     - TBD
