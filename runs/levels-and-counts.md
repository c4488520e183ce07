# Locked-bit changes, synchronized levels and crossing counts

Release 2.0 (commit f2b59b4, netlist MD5 8dba59c4) had three faults at its
domain edges that no earlier simulation showed. Commits 9eb9bcf, e8d5537 and
6a3e43b mend them, and the netlist of commit 6a3e43b has MD5 a37fd5a8. The
runs used Yosys 0.69 and Verilator 5.046.

## Locked bit taken as part of the sequence

The framer's `word_advances`, the training controller's `word_good` and the
lane's slip test compared the whole nibble with the previous one stepped, so
a training word whose `locked` bit changed counted as a sequence break. A host
whose words turn locked after the device's receiver has trained therefore
caused a framing loss and a second training attempt, and a host whose locked
bit changed more often than every 16 words never got the receiver trained.
All three compares now take the sequence bits 2:0 alone. Every misaligned
slip of the lane test still fails on 32 words of training, for a locked bit
that is constant, alternating or dropped one word in 16. This was checked
by enumerating the slips of both bit orders in a short script run by hand,
which is not kept.

The top-level scenarios `latelock` and `lockgaps` were written from the
specification for this case:

| Scenario | Release 2.0 RTL | Commit 6a3e43b |
|---|---|---|
| `latelock`, words turn locked once status bit 1 is set | 11 passed, 4 failed | 15 passed, 0 failed |
| `lockgaps`, one unlocked word in 16 | 13 passed, 2 failed | 15 passed, 0 failed |

    [latelock] FAIL t=453.506 us: receiver trained in all 24 status reads after the words turned locked (12 untrained)
    [latelock] FAIL t=461.806 us: framing loss counter reads 1, 0 after the receive reset
    [lockgaps] FAIL t=1154.706 us: time-out after 1000.000000 us waiting for the receiver to train
    [latelock] t=262.606 us check: link up 0.6 us after the host's words turned locked

The receiver bench's case "locked training words left in flight" used the
switch to unlocked words as its framing loss between cases. It now skips a
sequence number for that, and passes as before (128 passed).

## Decoded levels into synchronizers

The transmitter's `link_up` was a decode of its 4-bit state register and the
slot handshakes' `slot_free` a decode of each slot's state, and both went
straight into synchronizers in other domains. The receiver's `trained` was a
decode too, which synthesis happened to map onto a one-hot state flop.
`trained` and `link_up` are now flops set and cleared with the state, so they
change in the same cycle as the decodes did, and a simulation check in each
unit compares them with the decode in every cycle. `slot_free` is registered a
cycle behind the slot state, far less than the claim handshake that a slot's
next claim waits for.

## Events into counters on another reset

The bank conflict count, the four receive event counts of the register block
and the link supervisor's three receive counts took their events from flops
cleared by `core_reset` or the receive reset into counters cleared only by
`rst_n`. Each event now passes a flop of the counter's own reset first, which
adds one cycle of latency to each count. The supervisor's three counts have
no load at the top level, so synthesis removes them and the netlist check
below cannot see them.

## Netlist check

`make sync-sources` (`flow/check_sync_sources.py`) finds every `sync_bit`
first flop and every counter flop of `gray_count_sync` and
`event_count_sync` by their source attributes in the synthesized netlist. A
first flop must take a flop, a pin, a PLL lock, a constant or a global buffer
fed by a flop. A counter flop must take, through combinational cells only,
flops on its own reset net or on none.

| Netlist | First flops | Counter flops | Failures |
|---|---:|---:|---:|
| release 2.0 (MD5 8dba59c4) | 212 | 143 in 10 counters | 46: 17 first flops fed by LUTs (`link_up`, 16 `slot_free`), 29 counter sources on `core_reset` or `rx_reset` |
| commit 6a3e43b (MD5 a37fd5a8) | 212 | 143 in 10 counters | 0 |

    check_sync_sources: FAIL: first synchronizer flop registers.sync_status.meta_TRELLIS_FF_Q_5 (registers.sync_status.meta[4]) has DI from LUT4 transmitter.link_up_LUT4_Z (tx_link_up), logic and not a flop
    check_sync_sources: FAIL: counter registers.conflict_sync on registers.core_count_reset takes source flop table_unit.queues[0].queue.conflict_TRELLIS_FF_Q (conflict[0]) on another reset, core_reset

`make sync-sources-selftest` synthesizes a small design with a decoded level
and with a counter fed across resets, sees both rejected and the registered
version accepted. The synthesized design has 57,403 LUT4 and 48,076
flip-flops against 57,437 and 48,054 at release 2.0.

## Not checked

The transmitter's levels from the receiver pass four flops (two at the top
level, two in the transmitter), which the check notes and accepts. Word
crossings under a handshake (`word_sync`) are outside both rules. The
`latelock` scenario cannot tell whether the host was counted as trained by its
16 locked words or by its first `IDLE` word, which follows 32 locked words.
