reach-lzo specification
=======================

reach-lzo is an eight-stream LZO1X page compressor for the LFE5U-85F in the
CABGA381 package. The host sends 4 KiB pages over a ten-lane source-synchronous
LVDS link, and each page comes back on a second ten-lane link as a standard
LZO1X stream, or raw when the stream would be longer than the threshold
register. The design closes on speed grade 8 first and then on grade 7 with the
same pins, clocks and rates.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Count
     - Clock
   * - Page engine: page buffer, issue, lookup pipeline, match compare, zero-run path
     - ``page_engine``
     - 8
     - ``core_clk`` (buffer write port on ``rx_clk``)
   * - Output unit: token emit, packer, abort and raw fallback, output buffer
     - ``output_unit``
     - 8
     - ``core_clk`` (buffer read port on ``tx_clk``)
   * - Shared hash banks, tags, arbiter, crossbar, sweep
     - ``hash_unit`` (queues) and ``hash_banks``
     - 1
     - ``core_clk``
   * - Slot handshake between receiver and engine
     - ``slot_sync``
     - 8
     - ``rx_clk`` and ``core_clk``
   * - Receive I/O cells: ECLKSYNCB, CLKDIVF, DELAYF, IDDRX2F
     - ``rx_phy``
     - 1
     - ``rx_eclk`` and ``rx_clk``
   * - Link receiver: training, deskew, framing, CRC, dispatcher
     - ``link_rx``
     - 1
     - ``rx_clk``
   * - Receive clock monitor and start-up
     - ``link_supervisor``
     - 1
     - ``osc_clk``
   * - Completion queue, resync snapshot and link transmitter
     - ``completion_queue``, ``resync_snapshot``, ``link_tx``
     - 1
     - ``core_clk`` and ``tx_clk``
   * - Resync snapshot slice: the held page identifiers of one engine
     - ``snapshot_slice``
     - 8
     - ``core_clk`` and ``tx_clk``
   * - Transmit I/O cells: ECLKSYNCB, CLKDIVF, ODDRX2F
     - ``tx_phy``
     - 1
     - ``tx_eclk`` and ``tx_clk``
   * - Registers, SPI, counters, clock and reset supervisor
     - ``control``
     - 1
     - ``osc_clk``

The plan's size estimates hold for the link units but not for the engines,
the hash unit and the output units, whose measured sizes are recorded with
each routed run. About half of the hash unit is the crossbar's multiplexers,
because a LUT4 holds at most two select-and-data pairs while each of the 32
bank ports selects 22 bits from eight queue heads and each stream selects 13
result bits from 32 ports. The rest is the sixteen banks' arbiters, sweeps and
RAM port logic and the eight request queues, so the unit is near 21,000 LUT
equivalents rather than the 6,000 expected. Each engine needs about 3,360
against 3,200, including the bytes of every issued position kept until its
result returns and a history of the bytes that forwarding compares. Each
output unit needs about 1,460 against 900, most of them in the packer's
rotation and byte enables, the slot selects with their parity and the length
and match codes. The whole design comes to about 68,000 LUT equivalents and
48,000 flip-flops, and the packer fills about 89% of the logic cells, which
slows routing. The registers of the two-cycle grant loop and the hops added
about 7,500 flip-flops against release 1.0.

The floorplan differs from the plan. The plan gives each engine a region with
its page buffers and output unit around the hash unit. On the registered
crossbar's netlist those regions packed every engine closer than the placer
would and halved the router's progress, so only the hash unit, the receiver
and the transmitter have regions, and the engines are placed freely
(reach-lzo floorplan, section Effect on routing).

Link
----

Lanes and words
^^^^^^^^^^^^^^^

Each direction has ten data lanes and a forwarded clock. A lane carries
500 Mb/s, two bits per cycle of the 250 MHz forwarded clock. The sender
forwards its clock through the same DDR output cell as the data, as the pattern
1010, so clock edges line up with data transitions, and the receiver places
each lane's sampling point with its delay taps. The I/O cells gear each lane 4:1, so the link moves
one 40-bit word per cycle of the 125 MHz word clock (625 MB/s).

Lane ``i`` carries word bits ``4i`` to ``4i+3``, bit ``4i`` first in time. A
word carries five bytes, byte ``k`` in bits ``8k`` to ``8k+7``, byte 0 first in
the byte stream.

The receiver delays each data lane in a DELAYF of 128 taps of 25 ps and gears
it in an IDDRX2F. DIRECTION 0 adds delay and LOADN reloads DEL_VALUE, which is
0. The IDDRX2F output Q0 is the earliest bit, so it carries word bit ``4i``.
Training then aligns each lane by a bit slip of 0 to 3 bits and a delay of 0
to 7 words. The word delay compares 3-bit training sequences, so each lane must
arrive between 3 words ahead of lane 0 and 4 words behind it, counted after the
bit slip. A lane outside that range aliases by 8 words.

Control words
^^^^^^^^^^^^^

Outside frames only training and control words are legal. A control word has
an 8-bit code in bits 39:32, a 24-bit payload in bits 31:8 and a CRC-8 in bits
7:0. The CRC-8 uses the polynomial 0x07 with initial value 0, over the bytes
in bits 39:32, 31:24, 23:16 and 15:8 in that order. Outside frames, a word
with the code of ``IDLE`` or ``START`` and a bad CRC-8 is dropped and counted.
Any other word that is not a training word, and a word with a good CRC-8 and an
unknown code or frame type, is a framing loss. A start word with a flipped bit
is therefore either a framing loss itself or dropped, and then its first header
word is one.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Payload, host to device
     - Payload, device to host
   * - 0x5C
     - ``IDLE``
     - bit 0: host accepts completions (XON)
     - bits 11:0: cumulative credit count
   * - 0xFB
     - ``START``
     - bits 7:0: frame type
     - bits 7:0: frame type
   * - 0x3C
     - ``LINKUP``
     - not sent
     - bits 11:0: cumulative credit count, bits 23:12: accepted header count

Frame types are 0x01 (request, host to device), 0x02 (completion, device to
host) and 0x03 (resync, device to host).

Training word
^^^^^^^^^^^^^

A training word has every one of its ten nibbles equal to
``{locked, sequence[2:0]}``, where ``sequence`` advances by one each word and
``locked`` says that the sender's own receiver is trained. Training words are
recognized only outside frames. Nibble alignment is found where the sequence
of successive nibbles of a lane advances by exactly one, and lane alignment
where all ten lanes show the same sequence value. The ``locked`` bit is not
part of the sequence. It can change at any word, and the receiver's tests
compare only ``sequence``, so the host's words turning locked after the
device's receiver has trained cause no framing loss. While the transmit domain is in reset the
transmitter sends the all-zero word, which is the training word with sequence
0 and ``locked`` at 0.

The word carries no round number, so locked words left over from one training
could finish the next. The device therefore counts the host as trained only
after 16 consecutive training words with ``locked`` at 1, or from the host's
first good ``IDLE`` or ``START`` word, and a training word with ``locked`` at 0
clears the count. The locked words that one training leaves in flight or still
to be sent must be fewer than 16. The device sends locked words for at most 6
``tx_clk`` cycles after its receiver loses training, the time its trained
level takes through two synchronizers and the output register, plus the words
already in the transmit cells.

Frames
^^^^^^

A frame is a ``START`` word, a byte stream packed five bytes to a word with
zero padding in the last word, and an end word. The end word has the code in
bits 39:32 and the CRC-32 of the payload bytes (header excluded) in bits 31:0.
The end code is 0xE0 for a good frame and 0xE1 when the sender found an error
while the payload was being sent.

A request frame is a ``START`` word, a 16-byte request header, 4,096 payload
bytes and the end word, 825 words in all (1 + 823 + 1).

.. list-table:: Request header (multi-byte fields little-endian)
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 3
     - page identifier
   * - 4
     - opcode, 0x01 compress
   * - 5
     - reserved, 0
   * - 6 to 7
     - payload length, 4,096
   * - 8 to 13
     - reserved, 0
   * - 14 to 15
     - CRC-16 of bytes 0 to 13, low byte first

The header check is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value
0xFFFF, no reflection, no final XOR). A request header with a bad CRC-16, or
with a payload length other than 4,096, is a framing loss and the page is not
accepted. A header with a good check is accepted, and from then on the page
gets exactly one completion. The receiver decodes the request's end word as
follows.

.. list-table::
   :header-rows: 1

   * - End word
     - Outcome
   * - 0xE0 and a CRC-32 that matches the payload
     - the page is compressed (receive status 0x00)
   * - 0xE0 and a CRC-32 that does not match, or 0xE1
     - status 0x11
   * - any other code
     - framing loss, and the page completes with status 0x12

Status 0x13 is set on the core side from the opcode that travels with the
claim. A receive status of 0x11 or 0x12 takes priority over it.

A completion frame is a ``START`` word, a 16-byte completion header, the
payload given by its length and the end word.

.. list-table:: Completion header (multi-byte fields little-endian)
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 3
     - page identifier
   * - 4
     - status
   * - 5
     - engine number
   * - 6 to 7
     - payload length, 0 to 4,096
   * - 8 to 11
     - CRC-32 of the page as received, 0 for status 0x12
   * - 12 to 13
     - reserved, 0
   * - 14 to 15
     - CRC-16 of bytes 0 to 13, low byte first

.. list-table:: Completion status
   :header-rows: 1

   * - Value
     - Meaning
     - Payload
   * - 0x00
     - compressed
     - LZO1X stream
   * - 0x01
     - raw, the stream would pass the threshold
     - the 4,096 page bytes
   * - 0x10
     - parity error in a page or output buffer
     - none
   * - 0x11
     - the request end word's CRC-32 did not match the payload
     - none
   * - 0x12
     - the page was cut by a clock or framing loss
     - none
   * - 0x13
     - unknown opcode
     - none

An end code of 0xE1 on a completion overrides its header status, so a parity
error found while the payload streams out still fails the page. CRC-32 is the
IEEE 802.3 CRC (reflected polynomial 0xEDB88320, initial value and final XOR
0xFFFFFFFF), the same as zlib's ``crc32``.

Credits and flow control
^^^^^^^^^^^^^^^^^^^^^^^^

The device has sixteen page slots, two in each engine. The credit count is
the number of slots that have become free since the last core reset, the
sixteen free after the reset included, modulo 4,096. Every device ``IDLE`` and
``LINKUP`` word carries it, so a lost or corrupted idle word loses no credit.
The host may send a page while the pages it has sent since that reset are
fewer than the count. ``LINKUP`` also carries the number of request headers
accepted since the core reset, modulo 4,096, and the host takes it as its count
of pages sent. The transmitter starts a completion frame only while the host's
last ``IDLE`` word had XON set. XON is sampled only before the ``START`` word of
a completion frame, so a frame once started runs to its end word, and the
resync frame does not wait for XON.

Link states and resynchronization
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each side sends training words while its own receiver is untrained, or while
the peer's training words say the peer is untrained. A receiver is trained when
its lanes are nibble- and lane-aligned and it has seen 16 consecutive good
training words. The device's receiver counts the link as up from the first
good ``IDLE`` or ``START`` word after it is trained. Until then the host's
training words set the host's trained state as the section Training word
describes, and after it a training word is a framing loss.

.. list-table:: Receiver training
   :header-rows: 1

   * - Step
     - Figure
   * - wait for host training words
     - 2,048 ``rx_clk`` cycles (16.4 us)
   * - each tap
     - 8 settling words and 64 test words
   * - tap scan
     - 128 taps x 75 cycles = 9,600 cycles (76.8 us)
   * - smallest eye accepted
     - 16 taps
   * - good training words needed
     - 16 in a row within 256 words
   * - one full attempt
     - 12,412 cycles (99.3 us)

A failure at any step restarts the whole attempt. The link supervisor detects
a stopped forwarded clock within 0.73 us (0.52 to 0.64 us in simulation).
``rx_clk`` stops while the divider is held in reset, so the supervisor finds a
returning clock by releasing the divider and probing for ``rx_clk`` activity.
It then runs the start-up sequence once more on the running clock (ECLKSYNCB
STOP high, CLKDIVF and IDDRX2F reset, reset released, STOP released) before it
releases the receive reset. After the clock returns, the supervisor takes up to
285 ``osc_clk`` cycles (11.4 us) and training up to 99.3 us, 110.7 us in all
(106.7 us in simulation), so about nine attempts fit in the 1 ms limit. The
supervisor waits longer only while a slot claimed before the loss has not yet
completed (section Page slots), which the core does within a few cycles of
seeing ``receive_down``.

When both sides are trained the device sends ``LINKUP`` and a resync frame and
then idles. The resync frame holds one ``ENTRY`` word per page that the device
will still complete, with code 0x7C in bits 39:32 and the page identifier in
bits 31:0. The host fails every outstanding page not listed. A count of
accepted headers, as first planned, cannot describe pages that complete out of
order, so the device lists identifiers instead.

The transmitter keeps sending training words with ``locked`` at 1 while it takes
the snapshot. It then sends ``LINKUP``, a ``START`` word with frame type 0x03,
the ``ENTRY`` words, the end word and ``IDLE`` words. The header count in
``LINKUP`` is captured in the same ``core_clk`` cycle as the snapshot, so
``LINKUP`` and the list describe the same moment. The snapshot is taken only
when no engine has a claim or complete event crossing and the receiver owes no
complete event. Otherwise a claim still crossing lands after the snapshot, and
its page completes after the host has failed it. The receiver owes a page's
complete event from the acceptance of its header until the event is raised, so
a frame that is still arriving holds the snapshot until its end word, at most
825 words (6.6 us). Each ``slot_sync`` reports an event as busy from the
receiver's strobe until the core has acted on it, through one level that
crosses to ``core_clk`` in two flops.

A header accepted in the last cycles before the snapshot can still be crossing
when it is taken. The core therefore drops every claim that it sees in the
cycle of the snapshot and the 7 cycles after it, and such a page is neither
listed nor counted. The host cannot have sent a header after ``LINKUP`` by
then, because ``LINKUP`` follows the snapshot by the visit of all 32 entries.
The snapshot has 32 entries in a fixed order.

.. list-table:: Resync snapshot entries
   :header-rows: 1

   * - Entry
     - Holds
   * - ``2 x engine + slot``
     - input slot ``slot`` of engine ``engine``
   * - ``16 + 2 x engine + slot``
     - output slot ``slot`` of engine ``engine``

Occupied entries are listed in entry order. A page that is in both an input
and an output slot is listed twice, and the host ignores the duplicate. The
end word has code 0xE0 and the CRC-32 of all five bytes of every ``ENTRY``
word, bits 7:0 first and the code byte last. An empty list gives a CRC-32 of
0x00000000.

A clock loss, a framing loss, a bad request header or training words from the
host inside normal operation take the receiver back to training. A
completion frame cut by a link event is sent again in full after the resync.
The completion queue keeps one record per engine and output slot until the
transmitter frees the slot after its end word. After a transmit reset every
record not yet freed is queued once more, in index order (``2 x engine +
slot``), ahead of new completions. The slot-free toggles from ``tx_clk`` to
``core_clk`` are reset only by a core reset, so a free already sent when a
transmit reset arrives still reaches its output unit.

Engine rules
------------

The engine and the model implement exactly the sequential algorithm below. The
RTL's speculative pipeline must produce the same output for every page.

Hash
^^^^

For position ``p`` let ``v`` be the little-endian 32-bit word of bytes ``p`` to
``p+3``. The hash is ``(v ^ (v >> 11) ^ (v >> 21)) & 0x7FF``.

Parse
^^^^^

Each stream has a table of 2,048 entries that is empty at the start of every
page. Position ``p`` runs from 0 to 4,092 (the last position with four bytes)::

    literal_start = 0
    p = 0
    while p <= 4092:
        if p >= 1 and bytes p-1 to p+3 are all zero:
            length = number of zero bytes from p, at most 4096 - p
            emit literals(literal_start, p), then match(length, distance 1)
            p = p + length ; literal_start = p
            continue                       # no lookup, no insert
        h = hash(p)
        candidate = table[h] ; table[h] = p
        if candidate is valid and bytes candidate to candidate+3 equal bytes p to p+3:
            length = 4, extended while p + length < 4096 and
                     byte candidate+length equals byte p+length
            emit literals(literal_start, p), then match(length, p - candidate)
            p = p + length ; literal_start = p
        else:
            p = p + 1 + ((p - literal_start) >> 5)
    emit literals(literal_start, 4096), then the end marker

Only positions that are looked up are inserted. Positions inside a match and
positions skipped after a miss are neither looked up nor inserted. The last
position looked up is 4,092, so no match has a distance above 4,092.

Encoding
^^^^^^^^

The stream uses only the literal run, M2, M3 and end-of-stream instructions of
LZO1X. A literal run of ``t`` bytes (``t`` at least 1) is encoded as follows,
and followed by its bytes.

.. list-table::
   :header-rows: 1

   * - Condition
     - Encoding
   * - first instruction of the stream and ``t`` at most 238
     - one byte ``17 + t``
   * - ``t`` at most 3
     - OR ``t`` into the low two bits of the byte two back (the last match's distance byte)
   * - ``t`` at most 18
     - one byte ``t - 3``
   * - otherwise
     - byte 0, then one 0 byte per 255 while the rest ``t - 18`` is above 255, then the rest

A match of length ``L`` (at least 4) at distance ``d`` (1 to 4,095) is encoded
with ``d1 = d - 1``.

.. list-table::
   :header-rows: 1

   * - Condition
     - Encoding
   * - ``L`` at most 8 and ``d`` at most 2,048 (M2)
     - ``((L - 1) << 5) | ((d1 & 7) << 2)``, then ``d1 >> 3``
   * - ``L`` at most 33 (M3)
     - ``32 | (L - 2)``, then ``(d1 & 63) << 2``, then ``d1 >> 6``
   * - otherwise (M3)
     - byte 32, one 0 byte per 255 while the rest ``L - 33`` is above 255, the rest, then the two distance bytes

The end marker is the three bytes 17, 0, 0. The first byte of a stream is
always ``17 + t`` for a first run of ``t`` from 1 to 238, or 0 for a longer
one, so it is never 17, which the Linux decompressor would read as an LZO-RLE
version marker. Position 0 can never start a match, so every stream starts with
a literal run.

Because of the skip step, the parse never gives a first literal run of exactly
238 or 239 bytes or a run of 273 or 274 bytes before a match. These lengths sit
on the boundaries of the literal encodings, so the model's unit tests cover them
with hand-made command lists.

Lookup pipeline
^^^^^^^^^^^^^^^

The engine issues positions in order, at most one a cycle, assuming every
older position is a literal, so the next position is always known. Every
position, a zero-run position included, leaves through the engine's request
register to its queue in ``hash_unit``, and its result comes back in issue
order. The hash unit grants a stream at most two positions together, the head
of its queue and the entry behind it (the second), and the second's result
follows the head's by one cycle. A lookup sees every older insert, from the
bank or forwarded from the stream's own positions still in flight. Decisions
are made in order, 3 cycles after the result arrives. In the decision cycle
the candidate ``c`` is compared over the two words of copy B that hold it,
which is up to ``8 - c mod 4`` bytes, and a longer match is extended by further
reads of both copies.

.. list-table:: Timing of one position, in ``core_clk`` cycles from its grant ``g``
   :header-rows: 1

   * - Cycle
     - Head
     - Second
   * - ``g - 2`` or earlier
     - the request register holds the position
     - the request register holds the position
   * - ``g + 5``
     - the result is in the arrival register and copy B is read at the candidate
     -
   * - ``g + 6``
     -
     - the result is in the arrival register and copy B is read at the candidate
   * - ``g + 8``
     - decision
     -
   * - ``g + 9``
     -
     - decision
   * - ``g + 10``
     - the insert decision is in the output register
     -
   * - ``g + 11``
     -
     - the insert decision is in the output register, so both reach the booked slot at ``g + 12`` (``INSERT_DELAY``)

Issue spends a credit for each position. The engine starts a page with 8
credits and adds ``credit_count`` whenever ``credit_epoch`` equals its own
epoch. A credit returns 6 or 7 cycles after the request register held its
position when the position is granted at once (section Request queues), so a
stream that is never refused issues a position every cycle. A refused position
waits at the head of its queue, and issue stops only when all 8 credits are
spent.

The engine keeps the hash and the eight bytes of every issued position in a
10-entry store in issue order. A position stays stored from its issue until
its result arrives, which is 2 cycles after its credit for a head and 3 for a
second, so up to two granted positions whose credits are back can still be
stored beside the eight that hold credits. The eight-stream cycle model
stores at most 10. A simulation check
stops the engine's testbenches if the store ever overflows. An arriving result
belongs to the oldest entry when its position and epoch match. A result of another epoch, or
of an entry that a skip removed, is squashed and gets ``insert_keep`` at 0.

A lookup granted in ``g`` reads its bank at the end of ``g + 1``, and an insert
granted in ``g'`` is written at the end of ``g' + 13``. The stream's own
positions granted in ``g - 12`` to ``g`` are therefore still in flight when the
lookup reads, the head granted with a second included, and the insert of
``g - 12`` is written in the cycle of the read. A stream is granted only in
every second cycle, so what it was granted before ``g - 12`` is in the bank.
In arrival cycles, a head forwards from the positions whose results arrived
in the 12 cycles before its own, and a second from those in the 13 cycles
before its own.
``result_second`` tells the engine which window applies. A forwarded
candidate is compared with the bytes its source was issued with, up to 8 of
them, instead of a copy B read. A second whose hash equals its head's thus
takes the head's position as its candidate.

A decided position is kept only when all of the following hold:

* it is the next position of the sequential parse,
* the position it took a forwarded value from, if any, was kept,
* its candidate data was not displaced by a match extension.

A position below the next sequential position lies inside a match and is
squashed with no restart. Any other failure squashes every younger position as
well, and issue restarts at the next sequential position. While a match
extension is unfinished, positions past the end confirmed so far are flushed.
An insert is written only for a kept position.

Every decision leaves the engine 2 cycles after it is made, as ``insert_keep``
with ``insert_second`` and ``insert_position``, whether the position is kept or
not. ``insert_second`` names the booking the decision answers, and the hash
unit writes the position it carries.

A restart is formed in its decision cycle ``d``. The engine advances
``request_epoch``, so its queue is emptied, resets its credits to 8 and drops
every stored position. When the scan window holds the target, the request
register holds it in ``d + 2`` and the hash unit's arrival register in
``d + 3``. A head is decided outside its stream's presentation phase, so its
restart arrives in the phase and is granted in ``d + 4``. A second's restart
arrives outside the phase and is granted in ``d + 5``. When the window must read the
target's pair first, the read is in ``d + 1``, the request follows in
``d + 5`` at the earliest and the grant in ``d + 8`` after a head's decision
or ``d + 7`` after a second's. A flush that waits for a match extension also
advances the epoch.

A match at ``p`` of length ``L`` that is settled without a restart, by the
candidate compare or by the end of its extension, sends ``skip_valid`` with
``skip_position`` at ``p + L`` in the cycle after the decision. The hash unit
drops the queued positions below it, and the engine removes them from its store
as well. Positions inside the match that were
granted before the skip arrived return and are squashed.

A zero run is handled like a match with candidate ``p - 1``, with no insert,
and its first position is issued and queued like any other. The command queue
holds 16 commands, and issue stops while more than 6 are waiting.

.. list-table:: Engine costs in ``core_clk`` cycles
   :header-rows: 1

   * - Event
     - Cost
   * - issued position, kept or squashed
     - 1, and 2 more for a refused head and 1 for a head granted without the entry behind it (section Request queues)
   * - match settled by the candidate read (up to ``8 - c mod 4`` bytes)
     - 1 for each position issued inside it. Issue that has not reached ``p + L`` moves straight to it, and a restart follows only when issue stepped past ``p + L`` without issuing it
   * - match settled by the first extension read
     - known 13 cycles after the grant of ``p`` (14 for a second), and a restart only if issue has not reached ``p + L``
   * - longer match
     - issue stops, the extension runs at 5 to 8 bytes a cycle, then a restart at ``p + L``
   * - restart
     - 4 from a head's decision to the next grant and 5 from a second's, or 8 and 7 when the scan window must be fetched again
   * - grant to decision
     - 8 for a head, 9 for a second
   * - grant to insert slot (``INSERT_DELAY``)
     - 12

Page sequence
^^^^^^^^^^^^^

The engine sends ``page_start`` only after every command of the previous page
has left its command queue and the output unit has taken each of them, which
the engine knows when all 8 command credits are back. ``page_end`` pulses in
the cycle after the final command is queued. Finishing, aborting or failing a page advances the epoch,
which empties the stream's queue. The next page starts only when all of the
following hold:

* at least 3 cycles have passed since ``page_end``, and ``table_ready`` is
  sampled from its arrival register at that point,
* 10 cycles have passed since the epoch advanced, so no result of the previous
  page can still arrive. The hash unit sees the new epoch 2 cycles after it
  advances, a grant from an older presentation can still follow 2 cycles
  later, and a second's result arrives 6 cycles after its grant,
* all 8 credits are back,
* the slot's ``slot_complete`` is high in the engine's register, which takes it
  from the slot logic a cycle after it rises.

A page with a non-zero receive status gets ``page_start`` only, with no
commands and no ``page_end``, and the engine does not wait for ``table_ready``
for it.

The engine acts on ``abort`` only while it scans the page that ``abort_slot``
names, and an abort that arrives after the final command is queued is ignored
(the output unit drops that command). The abort lands in a register beside the
engine and takes effect a cycle later. On an abort, positions not yet decided
get ``insert_keep`` at 0 and positions already kept still get 1. The command
queue is cleared, and ``page_end`` follows one cycle later. Commands already
sent stay on their way and are dropped by the output unit.

Parity is checked a cycle after each read. A failed engine read of the scanned
slot ends the page, even a speculative read whose data would not have been
used. ``page_error`` and ``page_end`` then pulse together and the command queue
is cleared.

The engine sends one ready bit for each slot, formed from its own state
alone, and a literal read is granted in the cycle in which it is requested and
the ready bit of its slot is 1. The engine and the output unit each form this
grant, and both must give the same value in every cycle. The output unit's
grant therefore never waits on a reply from the engine, which sits across the
device. Data and parity flag are valid two cycles after the grant and hold until
the next read. A slot that the engine is not scanning is always ready. On the
scanned slot a match extension is served first, and the output unit and the
window fill take turns.

Threshold and raw fallback
^^^^^^^^^^^^^^^^^^^^^^^^^^

The threshold register holds 0 to 4,096, and a write above 4,096 stores 4,096.
The value is latched into the slot when the page's header is accepted, and the
model treats a threshold above 4,096 as 4,096. A page is sent compressed when
its complete stream, end marker included, is at most the latched threshold, and
raw otherwise. A threshold of 0 sends every page raw. The RTL aborts a page as
soon as a lower bound on the final stream length passes the threshold. The
bound is the bytes already written, plus a held match token, plus the pending
literal run with its length code, plus the 3-byte end marker. It never
decreases, so an early abort gives the same decision as the finished stream.
A threshold below 3 aborts the page as soon as it starts.

The output unit sends ``abort`` as a one-cycle pulse with ``abort_slot``, the
input slot of the page, only while the engine is still on that page, that is
before the page's last command is taken. Commands taken between an abort or a
``page_error`` and the next ``page_start`` are dropped.
The unit then copies the page from copy A into the output slot and checks the
parity of copy A itself. ``page_error`` applies to the most recent
``page_start``, and one that arrives after an abort is ignored. The raw copy of
one page overlaps the compression of the next, which the two input and two
output slots allow. The unit alternates its literal reads between the
compressor and the raw copy.

Hops to the output unit and the completion queue
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The engine and its output unit sit apart on the device, and so do the output
units and the completion queue. Every signal between them leaves a register in
one unit and lands in a register in the other, with no logic between.

The command queue stays beside the engine. The engine sends its head from its
command register whenever it holds one of 8 command credits. The output unit
lands the command in its arrival register and writes it into its own 8-entry
receive queue in the next cycle, and takes commands from there. Each take sets
``command_taken`` for one cycle, which lands beside the engine and returns the
credit a cycle later. The loop is 6 cycles.

.. list-table:: Command credit loop
   :header-rows: 1

   * - Cycle
     - Step
   * - ``t``
     - the output unit takes a command from its receive queue
   * - ``t + 1``
     - ``command_taken`` leaves the output unit's register
   * - ``t + 2``
     - it is in the engine's arrival register
   * - ``t + 3``
     - the credit is counted and the engine sends the next command
   * - ``t + 4``
     - the command leaves the engine's command register
   * - ``t + 5``
     - it is in the output unit's arrival register
   * - ``t + 6``
     - it heads the receive queue and can be taken

``page_start`` with its record and ``page_error`` leave the engine's registers
and land together in the output unit's registers a cycle later, so the unit
sees them in the order the engine sent them. A page's first command follows
its ``page_start`` by far more than that cycle, because the page's first
decision alone comes 8 cycles after its first grant, so no command reaches the
unit ahead of its page.

The 8 credits cover the 6 cycles, so the unit can take a command every cycle,
as it does when it drops the rest of an aborted page. While it compresses, its
own pipeline takes at most one command in three cycles.

Because commands are still on their way when the engine's queue is empty, the
engine starts a page only when its queue is empty and all 8 credits are back.
The output unit then has taken every command of the page before, and it sends
``abort`` only before it takes a page's last command. An abort raised in cycle
``a`` leaves the unit's register in ``a + 1`` and acts in the engine in
``a + 2``. The last command is taken in ``a + 1`` at the earliest, so its credit
is counted in ``a + 4`` and the next page starts in ``a + 4`` at the earliest.
The engine also ignores an abort whose ``abort_slot`` is not the slot it
scans, so an abort can never end the page after the one it was meant for. A
command sent in the cycle the engine clears its queue still goes, and the
output unit drops it.

An output unit posts a finished page with a one-cycle ``completion_post`` and
holds the completion word in its registers until its next post. The
completion queue lands the pulse and the word, sets a waiting bit for the
engine, grants one waiting engine in a cycle from those bits and posts the
granted entry in the next. Posting clears the bit and sends ``completion_taken``
for one cycle. The output unit lands the pulse and posts again in the cycle
after that at the earliest, so one engine posts at most once in 7 cycles and
never has a page queued twice. The waiting bits and their registers are reset
only by a core reset, so a post that arrives during a transmit reset waits and
is posted once the transmit side is up. Every post is answered by exactly one
taken pulse.

Page slots
----------

Each engine has two slots, and the dispatcher claims, fills and the engine
compresses and releases them in strict alternation, 0, 1, 0, 1. Each slot holds
two copies of the page, each split into even and odd 32-bit words with one
parity bit per byte (even parity, so each byte and its parity bit have an even
number of ones). Copy A serves the sequential scan, the current side of match
extension and the literal and raw copies. Copy B serves candidate reads and the
candidate side of match extension.

Copy A is two 512x36 block RAMs per slot, because the output unit can read the
literals of one slot while the engine scans the other. Only the scanned slot
ever reads copy B, so the copy B halves of both slots share one 1024x36 memory
per half (two block RAMs in 1024x18 mode), with the slot as the top row bit.
This removes the slot select from the candidate path. Every engine uses eight
block RAMs either way.

The slot state (free, claimed, complete, compressing) is a level owned in
``core_clk`` and synchronized into ``rx_clk``. Two events cross from the
receiver per page, each a four-phase request and acknowledge whose reset
state is idle. The claim event is sent when the header is accepted, 8
``rx_clk`` cycles after the start word, and carries the slot index, the page
identifier and the opcode. The core ignores a claim for a slot that is not free
or not next in turn. The complete event carries the CRC-32 and the receive
status. The last payload pair reaches the framer's write port 4 cycles after
the end word and the page buffer one cycle later, through a register beside
each engine, and the complete event follows 3 cycles after that write, so the
engine, which reads a slot only when it is complete, never reads an unwritten
pair. The
receiver computes the CRC-32 on the packed 8-byte pairs, one pair a cycle. When
the receive domain is reset or loses its clock, every claimed slot that has not
completed is completed on the core side with status 0x12. The link supervisor
counts the receive clock as back only when no slot is left claimed. It reads
the claimed slots of every engine through a register in ``core_clk`` and two
flops in ``osc_clk``, and if a slot is still claimed when the clock has been
found, it holds the receive domain in reset until the slot has completed. An
engine takes a slot again only after it has seen the slot's ``slot_complete``
low.

A frame's complete event is raised only after its claim handshake has
finished. ``slot_sync`` holds a complete strobe that arrives while the claim
request is up, or while its acknowledge is still seen, and raises the request
once the claim handshake has closed. The core therefore never sees a complete
event ahead of the claim of its slot, or in the same cycle.

The claim decision is registered before it reaches the held claim data. In
the ``rx_clk`` cycle in which ``claim`` meets ``claim_ready``, ``slot_sync``
records the claim in one flop. In the next cycle it loads the page identifier,
the opcode and the slot index into the held registers beside the engine and
raises the claim request, both at one clock edge. The dispatcher keeps ``claim_page_id`` and ``claim_opcode``
from a claim until its next claim, which comes at least a frame later, and the
engine's next slot index changes only after the core has seen the request, so
the held registers take the same values a cycle late. ``claim_ready`` is low
from the cycle after the claim until the handshake closes, with no gap in the
cycle of the recorded claim, and a complete event also waits while a claim is
recorded but not yet requested. Without this register the enable of the 41
held flops ran from the synchronized slot levels through the ready logic and
across the device in one 8 ns cycle, and missed ``rx_clk`` on one of four
routed seeds (runs/full-size-runs-a86a8c9.md).

The receive side of ``slot_sync`` is not reset with the core, so a request
raised before a core reset is seen again after it. From its reset until the
resync snapshot is taken, the core acknowledges claim and complete events and
drops them, so a dropped claim is neither counted nor listed. The snapshot
then waits until no event is crossing or owed (section Link states and
resynchronization), so a complete event left over from before the reset is
dropped too.

The output unit has two output slots, used in strict alternation. Every
completion takes one, a zero-length error completion included, and completions
are posted in page order. The output slot is marked occupied in the same cycle
as the input slot of the page is released, so a page is never missing from a
snapshot. Bytes past the end of the stream in its last word are written as
zero.

Shared hash banks
-----------------

Sixteen 1Kx18 true dual-port banks hold the entries. An entry is
``{valid, tag[3:0], position[11:0]}`` in the low 17 bits of the word, and
the top bit is written as 0. Stream ``s`` uses bank ``hash[3:0] ^ (2 * s)``
and row ``{s, hash[10:4]}``, so each stream owns 128 rows in every bank and no
stream's output depends on another's traffic. The row already names its
stream, so the entry does not hold it. An erased entry has ``valid`` at 0 and
the rest of the word at 0.

The banks sit in the hash unit (``hash_unit``) behind one request queue per
stream. Every input from an engine lands in an arrival register and every
output leaves from a register, so each wire between an engine and the hash unit
has a whole cycle. The grant loop between the queues and the banks' arbiters
holds two registers, one beside the arbiters for the requests and one beside
the queues for the grants, so each of its wires has a whole cycle too. Cycle
numbers below count from the grant ``g`` of a position.

Request queues
^^^^^^^^^^^^^^

Each queue holds up to 8 entries (``QUEUE_DEPTH``) in issue order, and the
engine holds one credit for each (``CREDITS``). You spend a credit for every
position you issue, zero-run positions included, and you get it back through
``credit_count`` when the entry leaves the queue by a grant or a skip.
``credit_count`` is registered, so it reports the entries whose departure the
queue saw in the cycle before, with ``credit_epoch`` the epoch they belonged
to.

The streams present to the banks in two phases. A phase bit is 0 while the
core reset is held and toggles at every rising edge of ``core_clk`` after the
release, and stream ``s`` presents in the cycles in which it equals
``s mod 2``. In such a cycle the queue presents its first two entries,
the head and the second, each to the bank of its own hash. The arriving request
counts as an entry in the cycle its arrival register holds it, so a request can
be presented in its arrival cycle. Off-phase cycles present nothing. A stream's
grants therefore fall in the cycles after its presentation cycles.

.. list-table:: Credit loop of a request issued in cycle ``i``
   :header-rows: 1

   * - Cycle
     - Step
   * - ``i``
     - the engine's request register holds the position and spends a credit
   * - ``i + 1``
     - the arrival register holds it. It is presented in this cycle when the cycle is the stream's phase and it is among the first two entries, and otherwise in ``i + 2`` at the earliest
   * - ``i + 2``
     - the request register beside the bank's arbiter holds it, and the bank grants it (``g``)
   * - ``i + 3``
     - the grant register beside the queue holds the grant, and the entry leaves
   * - ``i + 4``
     - ``credit_count`` returns the credit
   * - ``i + 5``
     - the engine's arrival register holds the credit
   * - ``i + 6``
     - the engine may spend it on the position in its request register

The loop is 6 cycles when ``i + 1`` is a presentation cycle of the stream and
7 otherwise. Eight credits cover it, so a stream that is never refused issues
one position every cycle. They leave no room to catch up, though. A queue
hands out at most two entries per presentation, which is the issue rate, so
an entry that leaves late delays every entry behind it, and the engine waits
for credits until the delay is made up. A refused head therefore costs its
engine 2 issue cycles and a head granted without its second costs 1. In the
saturation run these two terms predict a page's credit waits to within 1%
(1,139 against 1,128 cycles on its slowest page, runs/saturate-cap-rev3.md).

A zero-run head (``request_zero``) is taken whenever it is presented, once
``clear_done`` is high, and uses no bank port. A zero-run second is taken
exactly when its head is taken. Every other entry asks its bank for a port. A
refused head stays at the head and is presented again in the stream's next
phase, with the entry behind it.

Banks decide independently, so a second can be granted by its bank while its
head is refused by another. The queue discards such a grant. The entry stays
queued and returns no credit and no result, and the port booked for its insert
gets no insert decision, so it is left idle, or handed back with ``HAND_BACK``,
in its booking cycle ``g + 12``, exactly as for a squashed insert.

When ``request_epoch`` arrives with a value other than the one the queue holds,
every queued entry is dropped and no credit is returned for it. The arriving
request then enters an empty queue and can be presented as its head in the same
cycle. A ``skip_valid`` drops every entry below ``skip_position``, the request
arriving with it included, and returns a credit for each. The queue keeps the
last skip position of its epoch and drops entries against it. Positions rise
along the queue, so when the newest entry is below the skip position the whole
queue goes at once. Otherwise the entries below it go from the head, and how
fast they go is free. An entry below the skip position is not presented after
the skip arrives, so the queue presents nothing while one is at its head. An
epoch change or a skip that arrives in an off-phase cycle acts on the
queue in that cycle and is seen at the next presentation, so a restart request
that arrives off-phase waits one cycle. A dropped entry never returns a
result. An epoch change, or a skip above every entry stored before its cycle
(the request arriving with it is not counted), that arrives in the grant cycle
``g`` of presented entries drops them too. Their grants are discarded, so they
return no result, and a head refused in ``g`` still counts a conflict, since
the refusal happened; only a head that was granted and then discarded counts
none. A skip returns their credits while an epoch change does not. A skip that
leaves stored entries takes back no grant of the cycle it arrives in, so those
entries return results, which their engine squashes. You must therefore issue
positions in rising order within an epoch and never issue a position below a
skip position you have sent in the same epoch.

Grants and results
^^^^^^^^^^^^^^^^^^

The requests of a presentation cycle are registered beside each bank's arbiter,
one head bit and one second bit for each stream with the row of each, and the
bank grants in the next cycle ``g``. Each bank grants at most two requests a
cycle, from the four streams of the phase, on ports that are neither booked
for an insert or erase due in that cycle nor reserved for the sweep. Every
head is served before any second. Among the heads, and then among the
seconds, the order is round-robin, and each bank keeps one order for each
phase, which starts from the stream after the last requester of that phase
that the bank granted, head or second, whether or not its queue keeps the
grant. A single order would nearly always start after a stream of the other
phase and could starve two streams of one phase for good.

Heads go first because a refused head costs its engine twice what a refused
second costs (section Request queues). When a head and its second took one
turn together, another stream's second took the port that a head needed in
57% of the refusals of the slowest page of the saturation run, whose lookups
fall on one bank 38% of the time.

A granted lookup books a port of its bank exactly ``INSERT_DELAY`` (12) cycles
after the grant, and the insert decision of its position says in that cycle
whether the insert is written. The decision names its booking by
``insert_second``, so a decision only ever lands on the booking of the head or
the second it was made for. A head's decision arrives 1 cycle before its
booked cycle and is held for that cycle, and a second's arrives in the booked
cycle itself. A
squashed insert leaves the port idle. With ``HAND_BACK`` set (the default) that
port is free for a lookup in the same cycle. A port booked for a sweep erase is
never handed back.

The distance is even, so an insert lands in a cycle in which its own phase is
arbitrated. An odd distance puts every insert in the other phase's cycles, and
a phase that keeps its inserts then books both ports of a bank in every cycle
in which the other phase could be granted there. With the even streams on
random pages and stream 7 on a text page, all on one bank, a distance of 11
let stream 7 wait up to 647 cycles for a grant, against 19 cycles at 12
(runs/model-rev3-grant-loop.md). The cost is that a stream can now be refused
by its own inserts, which a lone stream meets on about 1% of its lookups.

A head and its second with equal hashes are granted on the two ports of one
bank and booked on one address in one cycle, which the block RAM leaves
undefined. The bank then writes only the second's insert when the second is
kept, and otherwise the head's. The second takes the head's position as its
candidate by forwarding, so when both are kept the second's entry is the one
the sequential table holds.

The grants are registered beside the queues. The queue sees them in ``g + 1``,
which is its next presentation cycle, and presents the entries that remain.
Each arbiter is an instance of its own (``bank_arbiter``). It takes its bank's
booking state from flops of the bank and returns its port selects to flops of
the bank, so only one-way paths cross between the two. Its own copy of the
hand-back test leaves out the bank's clear, because lookups are disabled while
a bank clears.

A lookup hits when the entry is valid and holds the tag the stream had at the
grant. An insert is written with the tag taken at its grant, because the
stream's tag can advance before the insert lands. Results of one stream return
in grant order, the head's before its second's, and results of an old epoch
are returned as well. The bank holds a second's port result for one cycle and
then sends it on the stream's result wires, which are free in that cycle
because a stream is granted only in every second cycle.

Each bank's DP16KD is instantiated with its output register on both ports,
because on grade 7 the block RAM's own clock-to-output delay, 5.05 ns, left too
little of the cycle for the hit compare and the result gathering across the
sixteen banks (runs/ooc-hash-rev3.md). The register adds one cycle to every
result, and the timing below includes it.

.. list-table:: Timing of a position granted in cycle ``g``
   :header-rows: 1

   * - Cycle
     - Event
   * - ``g - 1``
     - presented by its queue, in the stream's phase
   * - ``g``
     - in the request register beside the arbiter, and granted
   * - ``g + 1``
     - the grant register beside the queue, and the bank read, at the end of the cycle
   * - ``g + 2``
     - the entry in the block RAM's output register. A head refused in ``g`` instead shows as ``conflict`` on the port in this cycle
   * - ``g + 4`` (``HASH_RESULT_LATENCY``)
     - a head's result in the hash unit's output registers, a second's in ``g + 5``
   * - ``g + 5`` (``RESULT_LATENCY``)
     - a head's result in the engine's arrival registers, a second's in ``g + 6``
   * - ``g + 10``
     - a head's insert decision in the engine's output register, a second's in ``g + 11``
   * - ``g + 11``
     - a head's insert decision in the arrival register, held for a cycle
   * - ``g + 12`` (``INSERT_DELAY``)
     - a second's insert decision in the arrival register, and the booked port
   * - ``g + 13``
     - the insert written, at the end of the cycle

Every bank read and write takes place one cycle after its grant or booking, so
the order seen at the ports is kept. A read and a write of one address in the
same cycle return undefined data, so the engine forwards from its own positions
granted in cycles ``g - 12`` to ``g``. Streams never share rows, so forwarding
is per stream. The window would also cover grants of the stream's previous
page, whose inserts can be written in the cycle of the read. The engine avoids
this by starting a page only when no grant of its previous page is in flight.

``conflict`` is high for one cycle for each presentation whose lookup head was
refused, and for a head refused in ``g`` it is on the port in ``g + 2``. It is
held low until ``clear_done``.
``table_ready`` is registered from the arriving ``page_end``, so it is up to
date in the engine's arrival register 3 cycles after ``page_end`` left the
engine.

Tags and the sweep
^^^^^^^^^^^^^^^^^^

Each stream has a current 4-bit page tag (``TAG_BITS``), which advances with
its ``page_end``. An entry is stale when it is valid and does not have both
the stream's current tag and ``table_ready``. While a stream waits for
``table_ready``, every entry in its rows is therefore stale. Comparing the tag
alone is not enough, because a stream's tag can come round to ``t`` again while
a pass is running, and the pass would then keep the entries of the earlier page
with tag ``t``.

A sweep walks every row of every bank, with two rows in progress in each bank,
each held by a slot. A slot reads its row only after watching it for
``INSERT_DELAY`` cycles with no lookup granted to it, so no insert granted
before the read can land between the read and the erase. A discarded second
counts as a lookup of its row. The sweep decides from the registered requests.
It reads only in a cycle in which no registered request, head or second, asks
for its bank and the port is not booked. After waiting 16 cycles it reserves a
port for one cycle, which lookups then lose, so a bank under constant requests
cannot starve the sweep. The read books its port ``INSERT_DELAY`` cycles later
for the erase. A read that finds nothing stale gives that booking back 5
cycles after the read, when the entry has been judged, and its slot takes the
next row a cycle later, because there is nothing left for it to erase or to
cancel.

.. list-table:: Sweep erase cancelled
   :header-rows: 1

   * - Event
     - Reason
   * - a lookup of the row granted between the sweep's read and its erase
     - the lookup's insert would be erased (the only inserts that can land in between come from such lookups)
   * - a registered request, head or second, for the row in the erase cycle, granted or not
     - a read of the row in the cycle of its write returns undefined data

A cancelled row that was stale is watched and visited again. A bank's pass
finishes only when every row has been read and, where stale, erased. Passes run
back to back, and the end of a pass is seen 2 cycles late. A pass counts for a
tag only if it starts at least ``INSERT_DELAY + 1`` cycles after the arriving
``page_end`` of the page that last used the tag, so that every insert of that
page is written before the pass begins. A stream may start a page with tag
``t`` only after such a pass has finished, and ``table_ready`` reports this.

A slot spends at least 26 cycles on a stale row: one to take it, 12 watching
it, the read and 12 more until the erase. Two slots a bank therefore take about
1,024 x 26 / 2 = 13,312 cycles a pass, and a tag comes free one to two passes
after its page ends. With eight tags and every row holding its slot to the
erase cycle, the top-level bench measured passes of 13,792 cycles on average
at 120,000 pages a second on the mixed corpus, and a stream that ended eight
short zero and random pages within two passes waited up to 9,374 cycles for
``table_ready`` before its next page (runs/sweep-tags.md). Two changes remove
these waits. A stream has 16 tags, so it must end 16 pages within two passes
before it waits, and a 4-bit tag fits the 18-bit word because the entry no
longer holds its stream. A clean row frees its slot 6 cycles after the read,
which shortens a pass over an idle table from 13,317 to 9,733 cycles and a
loaded pass by 11 to 13%. With both, the cycle model shows no page waiting for
``table_ready`` on the hammer and mixed corpora at 120,000 pages a second,
back to back and through the receiver's dispatch. A third slot a bank would
shorten passes by a third, but it costs about 1,170 LUT equivalents, more than
the hash unit has left below its size limit.

Reset
^^^^^

A core reset clears the queues, the credits, the phase, the request and grant
registers, the arrival and output registers and the tags. Every entry is then
cleared, 512 cycles on both ports of the sixteen banks, because the bank
contents survive a reset. ``clear_done`` and ``table_ready`` rise together at
the end of the clear, so you issue nothing before it. A request that arrives
during the clear waits in its queue and counts no conflict. The arbiters
follow the clear's own end flag, which reaches the ``clear_done`` port a cycle
later, so a lookup head waiting at the end of the clear is presented from the
cycle before ``clear_done`` rises at the port and can be granted in the cycle
it rises. A zero-run head is taken only from a presentation with
``clear_done`` high. The table then behaves exactly as if it were cleared
before every page.

Grant rate
^^^^^^^^^^

In the hash unit testbench (``make hash-test``), random load on all eight
streams gave each stream 90.2% to 91.6% of its presented lookups as grants,
and 85.1% to 86.8% with ``HAND_BACK`` off. With all eight streams on one bank
the figures were 20.1% to 20.3% and 13.3%. With streams 0, 2, 4 and 6 and
stream 7 on one bank, each presenting a head and a second every time, no head
waited more than 18 cycles. At 120,000 pages a second the top-level bench
measured grant rates of 94.3% on text pages and 94.7% on pointer pages of the
mixed corpus, and 90.4% and 91.0% on the hammer corpus (runs/full-size-runs-96fda14.md).

Unit interfaces
---------------

These ports join the units inside ``core_clk`` unless noted. Buses indexed by
stream are packed arrays ``[7:0]``.

.. list-table:: ``hash_unit``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``request_valid``, ``request_zero``
     - in
     - 1, 1 per stream
     - a position is issued this cycle, and it is a zero-run position that needs no bank port
   * - ``request_position``, ``request_hash``
     - in
     - 12, 11 per stream
     - the position and its hash (the hash is ignored for a zero-run position)
   * - ``request_epoch``
     - in
     - 2 per stream
     - level, the stream's restart count. A new value flushes the queue
   * - ``skip_valid``, ``skip_position``
     - in
     - 1, 12 per stream
     - pulse: drop every entry below the position, the arriving request included
   * - ``insert_keep``, ``insert_second``, ``insert_position``
     - in
     - 1, 1, 12 per stream
     - the decision of one result, ``g + 10`` for a head and ``g + 11`` for a second in the engine's output register: 1 writes the position into the booking that ``insert_second`` names, 0 leaves the port idle
   * - ``page_end``
     - in
     - 1 per stream
     - pulse: the stream's page is finished and its tag advances
   * - ``credit_count``, ``credit_epoch``
     - out
     - 4, 2 per stream
     - entries whose departure the queue saw in the cycle before, 0 to 8, and their epoch
   * - ``result_valid``, ``result_zero``, ``result_hit``, ``result_second``
     - out
     - 1 each per stream
     - ``g + 4`` for a head and ``g + 5`` for a second: a result, from a zero-run entry (no hit), a hit, and the result of a second
   * - ``result_position``, ``result_candidate``, ``result_epoch``
     - out
     - 12, 12, 2 per stream
     - the requested position, the stored position (with a hit) and the request's epoch
   * - ``table_ready``
     - out
     - 1 per stream
     - the stream may start its next page
   * - ``clear_done``
     - out
     - 1
     - the post-reset clear has finished
   * - ``conflict``
     - out
     - 1 per stream
     - pulse in ``g + 2``: the lookup head presented in ``g - 1`` was refused in ``g``. Held low until ``clear_done``

Every input is registered on arrival and every output leaves from a register.
The parameter ``HAND_BACK`` (default 1) lets a lookup take a booked port whose
insert is squashed.

.. list-table:: ``rx_phy``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rx_lane_clk``, ``rx_lane``
     - in
     - 1, 10
     - the receive pins
   * - ``eclk_stop``, ``divider_reset``
     - in
     - 1, 1
     - ECLKSYNCB STOP, and the CLKDIVF and IDDRX2F reset, from ``link_supervisor`` in ``osc_clk``
   * - ``delay_load_n``, ``delay_move``, ``delay_direction``
     - in
     - 10 each
     - DELAYF controls from ``link_rx`` in ``rx_clk``
   * - ``delay_limit``
     - out
     - 10
     - DELAYF CFLAG, not used
   * - ``rx_clk``
     - out
     - 1
     - the 125 MHz word clock
   * - ``rx_nibbles``
     - out
     - 40
     - lane ``i`` in bits ``4i`` to ``4i+3``, bit ``4i`` earliest, not yet aligned

.. list-table:: ``link_rx`` to ``slot_sync`` (``rx_clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``claim_ready``
     - in
     - 1 per engine
     - the core is up, no claim is in flight and the engine's next slot is free
   * - ``next_slot``, ``engine_idle``
     - in
     - 1, 1 per engine
     - index of the engine's next slot, and both slots free
   * - ``claim``
     - out
     - 1 per engine
     - pulse: a header was accepted for this engine
   * - ``claim_page_id``, ``claim_opcode``
     - out
     - 32, 8
     - shared by the engines, valid with ``claim``
   * - ``complete_ready``
     - in
     - 1 per engine
     - the core is up and no complete event is held or in flight
   * - ``complete``
     - out
     - 1 per engine
     - pulse: the page's end word was checked or its frame was cut
   * - ``complete_slot``, ``complete_crc``, ``complete_status``
     - out
     - 1, 32, 8
     - shared by the engines, valid with ``complete``
   * - ``complete_owed``
     - out
     - 1 per engine
     - level: a header was accepted for this engine and its ``complete`` pulse has not yet been sent

.. list-table:: ``slot_sync`` core side
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``receive_down``
     - in
     - 1
     - level from ``link_supervisor`` in ``osc_clk``, synchronized inside: every claimed slot completes with status 0x12
   * - ``resync``
     - in
     - 1
     - ``capture`` of ``resync_snapshot``: ends the dropping of events after a core reset, and drops claims for 7 more cycles
   * - ``events_busy``
     - out
     - 1
     - level to ``resync_snapshot``: an event is owed, crossing or not yet counted
   * - ``threshold``
     - in
     - 13
     - the threshold register in ``core_clk``, latched at the claim
   * - ``slot_start``
     - in
     - 2
     - complete to compressing, may be tied to 0
   * - ``slot_occupied``
     - out
     - 2
     - level to the resync snapshot: the slot is claimed and not yet released
   * - ``claim_pulse``
     - out
     - 1
     - pulse: a claim was taken, counted as an accepted header
   * - ``release_pulse``
     - out
     - 2
     - pulse, one bit per slot: the slot is free again, counted as a credit
   * - ``slot_complete``, ``slot_page_id``, ``slot_crc``, ``slot_threshold``, ``slot_status``, ``slot_release``
     - out, in
     -
     - to ``page_engine`` and from ``output_unit``, as in the next table

.. list-table:: ``page_engine`` slot side (from ``slot_sync``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``slot_complete``
     - in
     - 2
     - level: the slot holds a complete page
   * - ``slot_page_id``
     - in
     - 2 x 32
     - page identifier
   * - ``slot_crc``
     - in
     - 2 x 32
     - CRC-32 of the page as received
   * - ``slot_threshold``
     - in
     - 2 x 13
     - threshold latched at the claim
   * - ``slot_status``
     - in
     - 2 x 8
     - 0 for a good page, otherwise the error status of the completion
   * - ``slot_release``
     - in to ``slot_sync``, from ``output_unit``
     - 2
     - pulse: the output unit has read the slot for the last time
   * - ``page_write_*``
     - in
     - enable, slot, pair address (9), data (64)
     - ``rx_clk`` write port. Data bits 31:0 are the even word ``2a`` and bits 63:32 the odd word ``2a+1`` of pair ``a``, byte 0 of each word in bits 7:0. Both copies are written.

.. list-table:: ``page_engine`` to ``output_unit``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``command_valid``
     - out
     - 1
     - one-cycle pulse from the command register: a command is sent against a credit
   * - ``command_taken``
     - in
     - 1
     - one-cycle pulse: the output unit took a command from its receive queue, which returns one of the 8 credits
   * - ``command_last``
     - out
     - 1
     - the final literal run of the page, no match follows
   * - ``command_literal_start``, ``command_literal_length``
     - out
     - 13, 13
     - literal run before the match, length may be 0
   * - ``command_match_length``, ``command_match_distance``
     - out
     - 13, 12
     - the match
   * - ``page_start``
     - out
     - 1
     - pulse with the slot, page identifier, CRC, threshold and status of the next page, sent once the previous page's commands have left the queue and every command credit is back
   * - ``abort``, ``abort_slot``
     - in
     - 1, 1
     - one-cycle pulse before the page's last command is taken, with the page's input slot: the stream passed the threshold and the engine drops the rest of the page if it still scans that slot
   * - ``page_error``
     - out
     - 1
     - pulse with ``page_end``: a parity error was read in the current page, no further command follows
   * - ``literal_read_*``
     - in/out
     - request, slot, word address (10), ready (2), data (64), parity error
     - reads two words ``w`` and ``w+1`` of copy A. ``literal_read_ready`` is out, one bit per slot from the engine's state alone, and never depends on the request. The read is granted when ``literal_read_request`` is 1 and the ready bit of ``literal_read_slot`` is 1, and both units form this grant on their own side, with the same value in every cycle. The request need not be held until granted, and data and parity flag come two cycles after the grant and hold until the next read

.. list-table:: ``page_engine`` to ``hash_unit``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``request_valid``, ``request_zero``
     - out
     - 1, 1
     - a position is issued, one a cycle at most, and whether it is a zero-run position
   * - ``request_position``, ``request_hash``
     - out
     - 12, 11
     - the position and its hash
   * - ``request_epoch``
     - out
     - 2
     - level, advanced by every restart, flush and page stop
   * - ``skip_valid``, ``skip_position``
     - out
     - 1, 12
     - pulse: queued positions below ``skip_position`` are no longer needed
   * - ``insert_keep``, ``insert_second``, ``insert_position``
     - out
     - 1, 1, 12
     - 2 cycles after each decision (``g + 10`` for a head, ``g + 11`` for a second): 1 keeps the insert of the position, and whether it was the second of its grant
   * - ``page_end``
     - out
     - 1
     - pulse: the page is finished
   * - ``credit_count``, ``credit_epoch``
     - in
     - 4, 2
     - credits returned, counted only in the engine's current epoch
   * - ``result_valid``, ``result_zero``, ``result_hit``, ``result_second``, ``result_position``, ``result_candidate``, ``result_epoch``
     - in
     - 1, 1, 1, 1, 12, 12, 2
     - the result of a granted position, in issue order, 4 cycles after the grant for a head and 5 for a second
   * - ``table_ready``
     - in
     - 1
     - the next page may start

Every output is driven from a register and every input lands in a register, so
the engine sees a head's result 5 cycles after its grant, a second's 6 cycles
after it, and a credit 3 cycles after it.

.. list-table:: ``output_unit`` to ``completion_queue``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``completion_post``
     - out
     - 1
     - one-cycle pulse: a finished page is posted, sent again only after its ``completion_taken``. A slot is posted again only after its ``output_slot_free``
   * - ``completion_taken``
     - in
     - 1
     - one-cycle pulse: the queue has queued the posted page
   * - ``completion_page_id``, ``completion_status``, ``completion_length``, ``completion_crc``, ``completion_slot``
     - out
     - 32, 8, 13, 32, 1
     - the completion, from registers held from its post until the next post
   * - ``output_slot_free``
     - in
     - 2
     - one-cycle pulse: the transmitter has sent the slot's end word, and the slot may take a new page
   * - ``completion_repost``
     - in
     - 1
     - tied low at the top level. While it is high no completion is posted, and slots posted and not freed are posted again when it ends
   * - ``output_slot_occupied``, ``output_slot_page_id``
     - out
     - 2, 2 x 32
     - to the resync snapshot: the slot holds a finished page from the end of compression until it is freed
   * - ``count_page_out``, ``count_raw_fallback``, ``count_parity_error``, ``count_bytes_out``
     - out
     - 1, 1, 1, 13
     - one-cycle pulses per posted page (``count_bytes_out`` is the length in that cycle and 0 otherwise), not used by the top level, whose counters count frames at the transmitter
   * - ``output_read_*``
     - in/out
     - enable, slot, address (9), data (64), parity error
     - ``tx_clk`` read port, data two cycles after the enable and parity error one cycle after its data, reset by ``tx_reset``

The data of ``output_read_*`` leaves the block RAM's output register (each
DP16KD is instantiated with ``REGMODE`` ``OUTREG`` on its read port), so the
block RAM's clock-to-output and the slot select take separate cycles. Without
the register, the 5.05 ns clock-to-output on grade 7 left too little of the
``tx_clk`` cycle for the route to a fabric flop (runs/ooc-output-outreg.md). The
register loads in every ``tx_clk`` cycle and is never reset, so a word read
stays there until its slot is read again. The parity flag trails its data by a
cycle, because each byte of both slots is checked from that register and the
answering slot's result is kept. The transmitter registers the word and checks
the flag in the following cycle, together with the registered word. It
selects the answering engine's word with its one-hot copy of the frame's
engine in two LUT levels, four kept terms of two engines each and their OR,
because the word of the farthest engine crosses most of the device in that
cycle (runs/tx-read-select.md).
``completion_repost`` is tied low because the completion queue keeps its own
record for each output slot and queues the unsent ones again after a transmit
reset. Each completion not yet freed is then queued once.

The output unit holds a posted slot until its ``output_slot_free`` arrives and
claims only a free slot for a new page, so a record is never posted while the
queue still holds it. A core reset resets the output units and both sides of
the queue together. It clears the queue's waiting posts, taken pulses, held
records and slot-free toggles, and every output slot returns to free.

.. list-table:: ``completion_queue`` to ``link_tx`` (``tx_clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``tx_entry_valid``
     - out
     - 1
     - the queue has an entry at its head, from a register
   * - ``tx_entry_engine``, ``tx_entry_slot``
     - out
     - 3, 1
     - the engine and output slot of the head entry
   * - ``tx_entry_page_id``, ``tx_entry_status``, ``tx_entry_length``, ``tx_entry_crc``
     - out
     - 32, 8, 13, 32
     - the head entry's completion
   * - ``tx_entry_done``
     - in
     - 1
     - pulse: the end word of the head entry's frame is sent, and the head is removed. Ignored while ``tx_entry_valid`` is low

The fields of the head entry are defined only while ``tx_entry_valid`` is
high, and may take any value while it is low. The transmitter (ports
``queue_*`` of ``link_tx``) is their only reader. It registers its prepare
step from ``tx_entry_valid`` and takes the fields in the next cycle, and the
flag is still high then, because only a removed head or a transmit reset
lowers it. It raises ``tx_entry_done`` only at the end of a frame it took.
The pulse lasts one cycle, comes only while ``tx_entry_valid`` is high, and
comes no earlier than the sixth cycle in which its entry is at the head with
the flag high, because a completion frame takes at least its ``START`` word,
four words of header and its end word.

.. list-table:: ``resync_snapshot``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``input_occupied``
     - in
     - 16
     - ``slot_occupied`` of every engine, index ``2 x engine + slot``
   * - ``output_occupied``
     - in
     - 16
     - ``output_slot_occupied`` of every engine
   * - ``header_count``
     - in
     - 12
     - accepted headers since the core reset, counted from ``claim_pulse``
   * - ``events_busy``
     - in
     - 8
     - ``events_busy`` of every ``slot_sync``
   * - ``capture_early``
     - out
     - 1
     - to every ``snapshot_slice``: one-cycle pulse in the cycle before the capture
   * - ``capture``
     - out
     - 1
     - to every ``slot_sync`` as ``resync``: one-cycle pulse in the cycle of the capture
   * - ``tx_request``, ``tx_acknowledge``
     - in, out
     - 1, 1
     - ``tx_clk`` four-phase handshake. The snapshot, the identifiers in the slices and the header count are captured in one ``core_clk`` cycle, the first after the request is seen in which ``events_busy`` is 0, and held until the request drops
   * - ``tx_occupied``, ``tx_header_count``
     - out
     - 32, 12
     - the captured entries and count, stable while the request is high
   * - ``tx_index``, ``tx_page_id``
     - in, out
     - 5, 32
     - page identifier of the captured entry that ``tx_index`` gave in the previous cycle
   * - ``tx_slot_select``, ``tx_engine_select``
     - out
     - 2, 8
     - to the slices: ``{tx_index[4], tx_index[0]}`` to all, and bit ``engine`` of the one-hot ``tx_index[3:1]`` to each
   * - ``tx_slice_page_id``
     - in
     - 8 x 32
     - the registered word of each slice

.. list-table:: ``snapshot_slice``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``capture_early``
     - in
     - 1
     - from ``resync_snapshot``. The slice registers it and captures its identifiers in the next cycle
   * - ``input_page_id``, ``output_page_id``
     - in
     - 2 x 32, 2 x 32
     - ``slot_page_id`` and ``output_slot_page_id`` of the slice's engine
   * - ``tx_slot_select``, ``tx_engine_select``
     - in
     - 2, 1
     - ``{output, slot}`` of the entry, and whether the entry belongs to this engine
   * - ``tx_page_id``
     - out
     - 32
     - registered in ``tx_clk``: the selected identifier, or 0 when the engine is not selected

.. list-table:: Top-level ports of ``reach_lzo_top``
   :header-rows: 1

   * - Port
     - Dir
     - Standard
     - Meaning
   * - ``osc_clk``
     - in
     - LVCMOS33
     - 25 MHz oscillator
   * - ``rst_n``
     - in
     - LVCMOS33
     - board reset, active low
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - in
     - LVCMOS33
     - register port, SPI mode 0
   * - ``spi_miso``
     - out
     - LVCMOS33
     - register port, high impedance while ``spi_cs_n`` is high
   * - ``irq_n``
     - out
     - LVCMOS33
     - interrupt, active low
   * - ``rx_lane_clk``
     - in
     - LVDS
     - forwarded receive clock, 250 MHz, on a PCLK pair of bank 7
   * - ``rx_lane[9:0]``
     - in
     - LVDS
     - receive lanes, bank 7
   * - ``tx_lane_clk``
     - out
     - LVDS
     - forwarded transmit clock, 250 MHz
   * - ``tx_lane[9:0]``
     - out
     - LVDS
     - transmit lanes, banks 2 and 3

Each LVDS port names the true pin of its pair. Sites, pairs and banks are
given in the pin and bank plan, and link timing in the interface description,
section Link timing. The credit count is kept in ``core_clk`` and crosses to ``tx_clk`` as a Gray count that steps once a cycle,
and the accepted header count crosses with the snapshot.

Registers
---------

The registers, the SPI port and the counters live in ``osc_clk``. The transfer
format, the register map and the meaning of each counter are given in the
interface description, section SPI register port. Counters and the crossings
that feed them are reset only by ``rst_n``, so a domain reset neither clears
nor disturbs them.

Each event counter is fed by a 4-bit Gray count in the event's own domain
(``event_step_sync``). The register adds the difference between two samples
in ``osc_clk``, so events closer together than an ``osc_clk`` period are all
counted. A 125 MHz source gives at most six events between two samples, with
the one that can be in flight at a sample, so four bits leave room. Only
control CRC errors come that close in practice, as a burst of corrupted
``IDLE`` words.

The SPI pins are synchronized by flops that no reset clears, so in the first
``osc_clk`` cycle after the register block leaves reset the port already sees
the pins as the host drives them. A transfer that began before that is
ignored until ``spi_cs_n`` is seen high.

Throughput and latency
----------------------

A request frame is 1 + 823 + 1 = 825 words, 6.60 us at 125 MHz. At 120,000
pages a second the request link is 825 x 120,000 / 125,000,000 = 79.2% busy.
Each engine then has 8 / 120,000 = 66.7 us, 5,000 ``core_clk`` cycles, per
page, which is 4,096 / 5,000 = 0.82 bytes a cycle.

The transmitter starts a completion frame once the frame's header CRC-16 is
done and either six payload words are buffered or the whole payload has been
read. Full-size completion frames, 825 words like the request frames, then
start 839 ``tx_clk`` cycles apart, a gap of 14 cycles, which the link
transmitter bench measures on back-to-back frames and checks against this
figure. Each frame therefore takes 839 x 8 ns = 6.712 us of the transmit link.
If every page went out raw, 120,000 pages a second would keep the transmit link
839 x 120,000 / 125,000,000 = 80.5% busy.

A page's compression time is counted from the later of two cycles, the end of
the previous page in its engine and the cycle in which its own slot became
complete, to its ``page_end``. A page that was already waiting is thus counted
from the end of the page before it, and every wait for ``table_ready`` and for
the old epoch to drain is included. A page's latency is then bounded by the
previous page in its engine, its own compression, up to eight completion
frames ahead of it and its own frame. The 200 us limit leaves each of the two engine pages
(200 - 9 x 6.712) / 2 = 69.80 us, which is 5,234 ``core_clk`` cycles, and every
page must compress within that cap, counted as above. Each further cycle of
frame spacing lowers the cap by 3 or 4 cycles (5,232 at 840). The mean of text
pages and of pointer pages must also stay within 4,995 cycles, the 0.82 bytes
a cycle of the requirement, and the design aims at 4,700 cycles so that bursts
of slow pages leave room.

The model's eight-stream cycle estimate (``make model-cycles-eight``) runs the
engine rules of this specification for all eight streams against the sixteen
banks with the real bank mapping, the request queues and credits, the two
presentation phases with the request and grant registers, the per-phase
round-robin orders, the booked insert ports, the block RAM output register
and the sweep as the banks run it. At 120,000 pages a second on 4,000 hammer
pages it gives text pages 4,751 cycles on average and pointer pages 4,487, with
the slowest page at 5,002, and on the mixed fullrate corpus 4,617 and 4,348,
with the slowest at 4,911. Both meet the cap and the 4,995-cycle mean, and text
pages on the hammer corpus miss the 4,700-cycle aim by 51 cycles in the model
(the RTL's hammer run gives 4,678). Fed back to back, faster than the
requirement, the slowest page takes 5,038 cycles on the hammer corpus and
5,000 on the mixed one, where one short page waits 4,219 cycles for
``table_ready`` and still ends within the cap. The figures are in
runs/saturate-cap-rev3.md. The full-rate runs check every page against the
cap at the real rate.

Nothing above bounds the cycles that a page loses to refusals, and the cap is
met on the corpora rather than guaranteed. A page's own cycles are about 4,100
issued positions, 10 between pages and a few dozen for extensions and the
tail, which leaves about 1,090 cycles for refusals at 2 cycles a refused head
and 1 a lone head. Refusals depend on how the lookups of the streams of one
phase fall on the banks. A pointer page whose repeated high bytes put a third
of its lookups on one bank, beside another such page of the same phase on the
same bank, comes near that budget. In the model at 120,000 pages a second such
a pair now takes 5,015 cycles at the slowest (5,274 with a head and its second
served together), and four such pages of one phase on one bank take 5,258,
with 11 of 160 pointer pages over the cap and a pointer mean of 5,186 cycles,
above the 4,995-cycle limit (model/tools/hot_bank_feed.py builds these feeds,
runs/saturate-cap-rev3.md).

Protocol and pipeline models
----------------------------

Two Murphi models check the rules of this specification where requests meet.
``make model`` runs them and must pass, and ``make model-bad`` runs one broken
variant per rule, each of which must end in a counterexample. The runs are
recorded in runs/murphi-protocol.md and runs/murphi-pipeline-rev3.md.

.. list-table::
   :header-rows: 1

   * - Model
     - Covers
     - Size
     - Checks
   * - ``formal/murphi/slot_protocol.m``
     - claim and complete events, completion queue, transmitter, credits and resynchronization, with the host
     - one engine with two input and two output slots, 3 identifiers, 3 pages, any 3 faults
     - slot ownership, credit count, each page in at most one slot, completions accepted only for outstanding pages, deadlock, and that every state can finish
   * - ``formal/murphi/lookup_pipeline.m``
     - request queues with credits, the hops, the two presentation phases with head and second, the request and grant registers, a round-robin order per phase, discarded seconds, epoch and skip drops arriving in either phase, zero-run entries, lookup, forwarding, squash, named inserts, the single write for a pair on one row, hand-back, the sweep and tags, cycle by cycle
     - three streams (two in one phase), two banks, 6-position pages, 8 queue entries and credits, 1-bit hash, 2 tags, the design's delays (``RESULT_LATENCY`` 5, ``DECISION_LATENCY`` 8, ``INSERT_DELAY`` 12, a window of 12), at most one forced refusal of a registered head and of its second on the same bank
     - every decision against the sequential parse, no insert decision after its booked cycle, no read of a row written or erased in the same cycle, no more accesses than ports, results in issue order, no credit wait without a refused entry, no stream refused twice in a row on a bank while a stream of its phase is granted there, no lookup refused for a booking of the other phase, and that every stream makes progress within 64 cycles

The protocol run takes 29 s with 1.6 million states. The five pipeline runs
of ``make model`` take 91 s to 205 s each on two threads, with 2.3 to 4.0
million states: the design, and one run each with a skip shift of 2 (five
lookups an epoch), without hand-back, with a slow sweep and with short
latencies. The short run scales the result, decision and keep delays, the
booking distance (6) and the window (6), but not the hops, the phases or the
registers. Its booking distance and decision latency stay even, so its grants,
decisions, restarts, keeps and writes come in the same order as at the
design's delays. The broken variants reproduce the failing cases of the design
review, and the models pass with each fix. A single round-robin order for both
phases lets a stream be passed over twice in a row, writing both inserts of a
pair on one row or the booking of a discarded second fails the data check, a
discarded second's result breaks the result order, and a forwarding window of
11 cycles, an ``INSERT_DELAY`` of 10 and 4 credits each end in a
counterexample.

A head is decided in its stream's grant phase, so its restart reaches the
queue in a presentation cycle and is granted 4 cycles after the decision, at
``g + 12``. That is the head's booked cycle, so the restart's read meets the
head's write and the window must reach ``g - 12``. A second's restart arrives
off-phase and is granted 5 cycles after its decision, at ``g + 14``, after the
write. The drops may act only on entries still queued. An odd ``INSERT_DELAY``
puts every booking in the other phase's grant cycles, where it takes ports
from streams that the phase's round-robin order cannot protect. With 11, and
the keep brought a cycle earlier so that it is still on time, every other check
passes, the bounded wait among them, and only the check that no lookup loses
its port to a booking of the other phase ends in a counterexample.

The protocol model leaves out page data, CRCs, XON, the supervisor's timing, a
host reset and more than one engine. Training is a single step in which both
ends become trained and every word in flight is dropped. The pipeline model
leaves out page bytes, match extension, aborts and parity errors, the restart
that must fetch its scan window again, the post-reset clear, the sweep's port
reservation, the engine's store of issued positions and more than one row a
stream in a bank. Streams 1 and 2 run one page each on two fixed patterns. It
checks progress over 64 cycles in place of a liveness property, and fairness as
a bounded wait, because its pages are finite and a stream that is passed over
for good cannot be shown. Its pages issue at most 5 lookups an epoch, so
credits of 5 to 8 behave alike, and the 8 credits are left to the engine unit
tests. For the same reason the model cannot show the engine's page start wait
of 9 cycles after its last decision, and waits of 5 and 8 cycles pass as well.
It books
the sweep erase 2 cycles after the read and cancels it on an insert between
read and erase, which the RTL reaches with the watch of ``INSERT_DELAY``
cycles and the lookup cancel of the section Shared hash banks. The variant that
keeps such an erase does not fail in this model and is not run.

The models found the following rules, which are given in the sections named.

.. list-table::
   :header-rows: 1

   * - Rule
     - Section
     - RTL
   * - the resync snapshot waits for idle slot handshakes and no owed complete event
     - Link states and resynchronization
     - done, and claims seen in the 8 cycles from the snapshot are dropped
   * - events are discarded after a core reset until the next ``LINKUP`` word
     - Page slots
     - done, until the resync snapshot that ``LINKUP`` carries
   * - the claim event carries the slot index
     - Page slots
     - done
   * - a complete event waits for its claim handshake to finish
     - Page slots
     - done, ``slot_sync`` holds the complete strobe
   * - claimed slots complete with status 0x12 while the receive domain is down, and the receive clock counts as back only when no slot is left claimed
     - Page slots
     - done
   * - the leftover tail of locked training words stays shorter than the 16 good words that lock a receiver
     - Training word
     - done, the device counts the host as trained after 16 consecutive locked words
   * - unsent completions are queued again after a transmit reset
     - Link states and resynchronization
     - done by the completion queue's own records (the model has the output unit post them)
   * - every entry of a stream between pages is stale
     - Shared hash banks
     - done
   * - a tag's wait starts when the last insert of its page is written
     - Shared hash banks
     - done
   * - an insert carries the tag taken at its grant
     - Shared hash banks
     - done
   * - forwarding covers the previous page's grants in the window
     - Shared hash banks
     - avoided, no page starts while a grant of the previous page is in flight
   * - the sweep never reads a row written in the same cycle
     - Shared hash banks
     - done by the watch before each read
   * - a head's restart is granted in the head's booked cycle, so forwarding covers the grants of ``g - 12`` to ``g``
     - Lookup pipeline
     - done, the engine forwards over 12 arrival cycles before a head and 13 before a second
   * - ``INSERT_DELAY`` is even, so every booking falls in a grant cycle of its own phase
     - Grants and results
     - done, inserts are booked 12 cycles after the grant
