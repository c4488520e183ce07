reach-lzo clock and reset plan
==============================

The design runs on four clocks. A 25 MHz oscillator clocks the registers and
the supervisors, a PLL makes the 75 MHz core clock for the engines and the hash
unit, the host's forwarded clock gives the 125 MHz receive word clock, and a
second PLL gives the 125 MHz transmit clock. Every domain has its own reset,
asserted asynchronously and released synchronously, and every signal that
passes between domains goes through one of the synchronizers listed below.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Drives
   * - ``osc_clk``
     - 25 MHz oscillator pin
     - 25 MHz
     - SPI, registers, counters, reset and link supervisor
   * - ``core_clk``
     - PLL from ``osc_clk``
     - 75 MHz
     - engines, output units, hash banks, completion queue write side
   * - ``rx_eclk``
     - forwarded receive clock through ECLKSYNCB
     - 250 MHz
     - IDDRX2F only
   * - ``rx_clk``
     - CLKDIVF of ``rx_eclk``, divide by 2
     - 125 MHz
     - training, deskew, framing, dispatcher, CRC, page buffer write ports
   * - ``tx_eclk``
     - PLL from ``osc_clk``
     - 250 MHz
     - ODDRX2F only
   * - ``tx_clk``
     - CLKDIVF of ``tx_eclk``, divide by 2
     - 125 MHz
     - framing, credits, output buffer read ports

``rx_clk`` stops whenever the host's clock stops, so nothing that must survive a
link loss lives in its domain. A unit port on a divided clock takes ``rx_clk``
or ``tx_clk``, never an edge clock.

Clock crossings
---------------

The four fabric clocks are unrelated, so no path between two of them has a
setup or hold check of its own. Every signal that crosses is listed below with
the synchronizer that takes it. A level, a toggle or a Gray code passes two
flops in the receiving domain. A wider word is held still under a handshake,
so the receiving side may sample it directly once the synchronized request or
acknowledge has arrived. Reset requests are asserted asynchronously and
released through two flops of the receiving clock.

A synchronizer's first flop takes a flop of the sending domain directly, or a
pin or a PLL lock output, and never a decode, because a decode of several flops
can pulse while they change and the synchronizer can capture the pulse. A
counter that crosses counts events from flops cleared by its own reset alone.
An event flop on another reset can be cleared in the counter's setup window,
and the count can then load a value that is neither the old one nor the next.
``make sync-sources`` checks both rules on the synthesized netlist.

The routed delay of each crossing must stay within one period of the faster
clock of its pair, given in the last column. A Gray code whose bits arrive
further apart than that can be sampled with two bits in flight, and a held word
or a level can slip a cycle. Pins, the stops of the edge clocks and the
dual-clock block RAMs have no fabric path to bound. Their timing is given by
the interface budgets, by the start-up sequences in the sections Resets and
Link states and resynchronization, and by the pointer that orders each RAM.

The capture cells are the names that nextpnr gives the receiving cells after
packing, where ``*`` stands for any text. ``make pnr`` reads the crossing
report at the end of routing. It fails on a clock pair that the table lacks, on
a reported path whose capture cell matches no row of its pair, and on a delay
above the bound of its row. nextpnr reports only the worst path of each pair,
so the other paths of a pair are covered by its bound alone.

The clocks and their frequencies are the same on grade 7, so every bound in
the table holds for both grades, and ``make pnr SPEED=7`` applies the same
check. The largest routed delays of the two held-word crossings at release
1.1 (runs/release-runs-cae9c42.md) are these:

.. list-table:: Routed held-word crossings at release 1.1
   :header-rows: 1

   * - Crossing
     - Bound (ns)
     - Grade 8, seeds 1 to 4 (ns)
     - Grade 7, seeds 1 to 4 (ns)
   * - ``rx_clk`` to ``core_clk``
     - 8.00
     - 5.96 to 6.60
     - 6.94 to 7.48
   * - ``core_clk`` to ``tx_clk``
     - 8.00
     - 3.79 to 4.09
     - 4.35 to 5.19

Grade 7 leaves 0.52 ns of the ``rx_clk`` to ``core_clk`` bound on seed 1,
against 1.40 ns on grade 8, so a placement that stretches the slot
handshakes further from their engines is caught there first.

At release 2.0 (runs/release-runs-f2b59b4.md) the grade-7 routes give these
delays. Seed 2 leaves 0.29 ns of the ``rx_clk`` to ``core_clk`` bound, the
least of the four. On grade 8, seeds 1 and 3 of the same
netlist give 6.23 and 6.10 ns from ``rx_clk`` into ``core_clk`` and 3.81 and
4.11 ns from ``core_clk`` into ``tx_clk``.

.. list-table:: Routed held-word crossings at release 2.0, grade 7
   :header-rows: 1

   * - Crossing
     - Bound (ns)
     - Seed 1 (ns)
     - Seed 2 (ns)
     - Seed 3 (ns)
     - Seed 4 (ns)
   * - ``rx_clk`` to ``core_clk``
     - 8.00
     - 7.36
     - 7.71
     - 6.57
     - 7.38
   * - ``core_clk`` to ``tx_clk``
     - 8.00
     - 4.39
     - 4.42
     - 4.39
     - 4.51

Grade 7 differs from grade 8 only in these delays and in the margins they
leave. The clocks, the synchronizers, the reset plan and the bounds are the
same on both grades.

.. list-table:: Clock crossings
   :header-rows: 1
   :name: clock-crossings

   * - Signals
     - From
     - To
     - Synchronizer
     - Capture cells
     - Bound (ns)
   * - ``rst_n`` pin
     - asynchronous
     - ``osc_clk``
     - ``reset_sync`` (``osc_sync``)
     - ``registers.supervisor.osc_sync.*``
     - none
   * - PLL lock outputs
     - asynchronous
     - ``osc_clk``
     - ``sync_bit`` (``sync_locks``)
     - ``registers.supervisor.sync_locks.*``
     - none
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi`` pins
     - asynchronous
     - ``osc_clk``
     - ``sync_bit`` (``sync_pins``)
     - ``registers.spi.sync_pins.*``
     - none
   * - ``spi_cs_n`` to the ``spi_miso`` output enable
     - asynchronous
     - asynchronous
     - none, a pin-to-pin path timed by the SPI budget
     - ``spi_miso$tr_io``
     - none
   * - ``spi_miso``, ``irq_n``
     - ``osc_clk``
     - asynchronous
     - none, output pins timed by their budgets
     - ``spi_miso$tr_io``, ``irq_n$tr_io``
     - none
   * - receive edge clock stop
     - ``osc_clk``
     - asynchronous
     - sequenced by the link supervisor, 9 ``osc_clk`` cycles a step
     - ``receive_cells.*``
     - none
   * - transmit edge clock stop
     - ``osc_clk``
     - asynchronous
     - sequenced by the reset supervisor, 16 ``osc_clk`` cycles a step
     - ``transmit_cells.*``
     - none
   * - core reset requests
     - ``osc_clk``
     - ``core_clk``
     - ``reset_sync`` (``core_sync``, ``core_crossing_sync``)
     - ``registers.supervisor.core_sync.*``, ``registers.supervisor.core_crossing_sync.*``
     - 13.33
   * - ``osc_reset`` to the core counter reset
     - ``osc_clk``
     - ``core_clk``
     - ``reset_sync`` (``core_count_sync``)
     - ``registers.supervisor.core_count_sync.*``
     - 13.33
   * - ``receive_down``
     - ``osc_clk``
     - ``core_clk``
     - ``sync_bit`` (``sync_requests`` of each slot handshake)
     - ``engines[*].slots.sync_requests.*``
     - 13.33
   * - compression threshold
     - ``osc_clk``
     - ``core_clk``
     - ``word_sync`` (``threshold_sync``), held word under a handshake
     - ``registers.threshold_sync.*``
     - 13.33
   * - ``receive_down`` and ``osc_reset`` to the receive resets
     - ``osc_clk``
     - ``rx_clk``
     - ``reset_sync`` (``receive_reset_sync``, ``monitor_reset_sync``, ``rx_count_sync``)
     - ``supervisor.receive_reset_sync.*``, ``supervisor.monitor_reset_sync.*``, ``registers.supervisor.rx_count_sync.*``
     - 8.00
   * - receive divider and IDDRX2F reset
     - ``osc_clk``
     - ``rx_clk``
     - sequenced by the link supervisor with the edge clock stopped
     - ``rx_lane[*]$tr_io$IOL``, ``receive_cells.*``
     - 8.00
   * - lane delay handshake acknowledge
     - ``osc_clk``
     - ``rx_clk``
     - ``word_sync`` (``delay_sync``)
     - ``registers.delay_sync.*``
     - 8.00
   * - transmit reset requests and ``osc_reset``
     - ``osc_clk``
     - ``tx_clk``
     - ``reset_sync`` (``tx_sync``, ``tx_core_sync``, ``tx_count_sync``)
     - ``registers.supervisor.tx_sync.*``, ``registers.supervisor.tx_core_sync.*``, ``registers.supervisor.tx_count_sync.*``
     - 8.00
   * - transmit divider and ODDRX2F reset
     - ``osc_clk``
     - ``tx_clk``
     - sequenced by the reset supervisor with the edge clock stopped
     - ``tx_lane[*]$tr_io$IOL``, ``tx_lane_clk$tr_io$IOL``, ``transmit_cells.*``
     - 8.00
   * - payload byte count handshake acknowledge
     - ``osc_clk``
     - ``tx_clk``
     - ``word_sync`` (``bytes_out_sync``)
     - ``registers.bytes_out_sync.*``
     - 8.00
   * - ``clear_done``, ``core_reset``
     - ``core_clk``
     - ``osc_clk``
     - ``sync_bit`` (``sync_status``)
     - ``registers.sync_status.*``
     - 13.33
   * - lookup conflict count
     - ``core_clk``
     - ``osc_clk``
     - ``gray_count_sync`` (``conflict_sync``)
     - ``registers.conflict_sync.*``
     - 13.33
   * - threshold handshake acknowledge
     - ``core_clk``
     - ``osc_clk``
     - ``word_sync`` (``threshold_sync``)
     - ``registers.threshold_sync.*``
     - 13.33
   * - ``core_up``, ``next_claim``, ``slot_free``
     - ``core_clk``
     - ``rx_clk``
     - ``sync_bit`` (``sync_levels``)
     - ``engines[*].slots.sync_levels.*``
     - 8.00
   * - claim and complete acknowledges
     - ``core_clk``
     - ``rx_clk``
     - ``sync_bit`` (``sync_acknowledges``, reset to 1)
     - ``engines[*].slots.sync_acknowledges.*``
     - 8.00
   * - completion queue write pointer
     - ``core_clk``
     - ``tx_clk``
     - ``sync_bit`` on the Gray code (``sync_write_gray``)
     - ``queue.sync_write_gray.*``
     - 8.00
   * - completion records and posting order
     - ``core_clk``
     - ``tx_clk``
     - held from the write pointer update that announces them until the slot is freed. The queue's head registers (``head_index``, ``following_index``, ``head_length``) sample the order and length memories in every cycle. An entry is written at least two ``tx_clk`` edges before the valid flag that announces it, because its write pointer passes three flops first, so they are exact whenever the flag is high
     - ``transmitter.*``, ``queue.free_toggle*``, ``queue.head_index*``, ``queue.following_index*``, ``queue.head_length*``
     - 8.00
   * - credit count
     - ``core_clk``
     - ``tx_clk``
     - ``event_count_sync`` (``credit_sync``)
     - ``credit_sync.*``
     - 8.00
   * - resync snapshot acknowledge
     - ``core_clk``
     - ``tx_clk``
     - ``sync_bit`` (``sync_acknowledge``)
     - ``snapshot.sync_acknowledge.*``
     - 8.00
   * - snapshot occupancy, header count and page identifiers
     - ``core_clk``
     - ``tx_clk``
     - held from the acknowledge until the request drops; the transmitter copies the occupancy word into ``occupied_held`` every ``tx_clk`` cycle and the visit reads only the copy, which holds the word from the cycle after the synchronized acknowledge
     - ``transmitter.*``, ``engines[*].snapshot_ids.*``
     - 8.00
   * - output buffer words
     - ``core_clk``
     - ``tx_clk``
     - dual-clock DP16KD, ordered by the completion queue write pointer
     - no fabric path
     - none
   * - ``rx_trained``, ``host_trained``, ``rx_reset``
     - ``rx_clk``
     - ``osc_clk``
     - ``sync_bit`` (``sync_status``)
     - ``registers.sync_status.*``
     - 8.00
   * - page accepted, link CRC, framing loss and control CRC events
     - ``rx_clk``
     - ``osc_clk``
     - ``event_step_sync`` (``page_in_sync``, ``link_crc_sync``, ``framing_sync``, ``control_crc_sync``)
     - ``registers.page_in_sync.*``, ``registers.link_crc_sync.*``, ``registers.framing_sync.*``, ``registers.control_crc_sync.*``
     - 8.00
   * - lane delay taps
     - ``rx_clk``
     - ``osc_clk``
     - ``word_sync`` (``delay_sync``), held word under a handshake
     - ``registers.delay_sync.*``
     - 8.00
   * - receive clock activity
     - ``rx_clk``
     - ``osc_clk``
     - ``sync_bit`` (``sync_activity``)
     - ``supervisor.sync_activity.*``
     - 8.00
   * - ``rx_trained`` to the link supervisor
     - ``rx_clk``
     - ``osc_clk``
     - ``sync_bit`` (``sync_trained``)
     - ``supervisor.sync_trained.*``
     - 8.00
   * - any slot still claimed, to the link supervisor
     - ``core_clk``
     - ``osc_clk``
     - ``sync_bit`` (``sync_claimed``)
     - ``supervisor.sync_claimed.*``
     - 13.33
   * - ``osc_reset`` to the supervisor's slot watch
     - ``osc_clk``
     - ``core_clk``
     - ``reset_sync`` (``slot_reset_sync``)
     - ``supervisor.slot_reset_sync.*``
     - 13.33
   * - framing loss, control CRC and dispatch error counts of the link supervisor
     - ``rx_clk``
     - ``osc_clk``
     - ``gray_count_sync`` (``framing_loss_count``, ``control_crc_count``, ``dispatch_error_count``)
     - ``supervisor.framing_loss_count.*``, ``supervisor.control_crc_count.*``, ``supervisor.dispatch_error_count.*``
     - 8.00
   * - claim and complete requests
     - ``rx_clk``
     - ``core_clk``
     - ``sync_bit`` (``sync_requests``)
     - ``engines[*].slots.sync_requests.*``
     - 8.00
   * - claimed page identifier, opcode and slot, completed slot, CRC and status
     - ``rx_clk``
     - ``core_clk``
     - held from the request until the acknowledge returns
     - ``engines[*].slots.*``
     - 8.00
   * - page buffer words
     - ``rx_clk``
     - ``core_clk``
     - dual-clock DP16KD, ordered by the complete request
     - no fabric path
     - none
   * - ``rx_trained``, ``host_trained``, ``host_xon``
     - ``rx_clk``
     - ``tx_clk``
     - ``sync_bit`` (``receive_state_sync``, then ``sync_receive`` in the transmitter)
     - ``receive_state_sync.*``, ``transmitter.sync_receive.*``
     - 8.00
   * - ``link_up``, ``tx_reset``
     - ``tx_clk``
     - ``osc_clk``
     - ``sync_bit`` (``sync_status``)
     - ``registers.sync_status.*``
     - 8.00
   * - frame sent, raw and parity events
     - ``tx_clk``
     - ``osc_clk``
     - ``event_step_sync`` (``page_out_sync``, ``raw_sync``, ``parity_sync``)
     - ``registers.page_out_sync.*``, ``registers.raw_sync.*``, ``registers.parity_sync.*``
     - 8.00
   * - payload byte count
     - ``tx_clk``
     - ``osc_clk``
     - ``word_sync`` (``bytes_out_sync``), held word under a handshake
     - ``registers.bytes_out_sync.*``
     - 8.00
   * - completion queue read pointer
     - ``tx_clk``
     - ``core_clk``
     - ``sync_bit`` on the Gray code (``sync_read_gray``)
     - ``queue.sync_read_gray.*``
     - 8.00
   * - ``transmit_alive``
     - ``tx_clk``
     - ``core_clk``
     - ``sync_bit`` (``sync_transmit_alive``)
     - ``queue.sync_transmit_alive.*``
     - 8.00
   * - slot free toggles
     - ``tx_clk``
     - ``core_clk``
     - ``sync_bit`` (``sync_free_toggle``)
     - ``queue.sync_free_toggle.*``
     - 8.00
   * - resync snapshot request
     - ``tx_clk``
     - ``core_clk``
     - ``sync_bit`` (``sync_request``)
     - ``snapshot.sync_request.*``
     - 8.00

Link
----

Resets
------

``rst_n`` resets every domain. Each domain also has a soft reset in the
control register, which is a level, so the domain stays in reset until its bit
is written back to 0. Every reset is asserted asynchronously and released
synchronously in its own domain. Control state clears as soon as the reset is
asserted. Data registers that no load reads during a reset clear on the first
clock edge inside it, through the flops' synchronous set-reset input, so that
input stays free for their other clears. At a port this is seen only in the
receiver's slot CRC and status, the lane taps and the transmitter's read
address, and only while the reset is asserted. The output unit's slot records,
stream base, codes, code-word stages, packer head and held threshold are
always written before they are read and have no reset at all, which removes
the logic in front of their flops. None of them drives a port. The soft receive reset acts through the link
supervisor, which holds the receive domain in reset while the bit is 1 and then
runs the clock start-up sequence of the section Link states and
resynchronization.

After ``rst_n`` the reset supervisor starts the transmit clock. It holds the
divider, and with it every ODDRX2F, in reset until the transmit PLL locks. It
then stops the edge clock while it releases the divider, so that the divider
and the ODDRX2F cells start on the same edge, and it holds the transmit domain
in reset until the sequence has finished.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - receive
     - Training restarts. Claimed slots that have not completed complete with status 0x12. Slots already complete are compressed and sent normally.
   * - core
     - Every page in the engines is lost. The hash table is cleared. The completion queue and the transmitter are reset together with the core, and the link resynchronizes, listing no page that was in an engine. Claim and complete events that reach the core before the resync snapshot are dropped.
   * - transmit
     - The completion queue and the core side of every crossing to ``tx_clk`` are reset together. Output slots keep their pages, which are sent again after the resync.
   * - oscillator (``rst_n``)
     - Everything.

No port accepts a transfer while the logic behind it is in reset.

Each reset is applied alone at the top level, once in mid-traffic and once
followed by an access in the first cycle in which the interface allows one.
The table names the scenarios of ``make sim`` that do this. Every completion
in them is checked against the model and every stream is decoded, as in the
other scenarios. A link request is the access that reaches the receive and
core domains, and it can follow only the resync frame. The register port is
in ``osc_clk`` and answers during every domain reset, so after a domain reset
its access is a read queued right behind the write that ends the reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset alone
     - In mid-traffic
     - First access after it ends
   * - ``rst_n``
     - ``boardreset``: ``rst_n`` is held low for 1 us after three of twelve pages have completed, with pages in the engines, completions queued and frames on both links. Every page not completed is failed by the host, and the pages are sent again.
     - ``boardreset``: a register read starts in the first ``osc_clk`` cycle after the register block leaves reset and returns the identification, and the control, mask and counter registers read their reset values. The repeated pages go out as soon as the resync frame has arrived.
   * - core (soft)
     - ``resets``, core step: bit 2 is set after three of twelve pages have completed and held for 2 us.
     - ``resets``, core step: a read right behind the write that clears bit 2, and a page queued with it, which is sent as soon as the resync frame has arrived, followed by pages that would match stale table entries.
   * - transmit (soft)
     - ``resets``, transmit step, with completion frames in flight, and ``txrepost``, with eight completions posted and held back by XOFF. Every posted completion is sent after the resync.
     - ``resets``, transmit step: a read right behind the write that clears bit 3, and a page sent as soon as the resync frame has arrived.
   * - receive (soft)
     - ``resets``, receive step: bit 1 is set with request and completion frames in flight.
     - ``resets``, receive step: a read right behind the write that clears bit 1, and a page sent as soon as the resync frame has arrived.
   * - receive clock loss
     - ``clockstop``: the forwarded clock stops for 20 us at word 3, 400 and 824 of a request frame, with other pages compressing.
     - ``clockstop``: the pages still queued at each stop go out as soon as the resync frame has arrived.
