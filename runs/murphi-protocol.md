# Murphi run: page slot and link protocol

The message model `formal/murphi/slot_protocol.m` covers one engine with two input slots and two output slots, the claim and complete events of `slot_sync` as four-phase handshakes, the completion queue and transmitter, cumulative credits, and the resynchronization after a link event. The host is modelled with its credit count, its sent count and the pages it still waits for. Messages in flight on each link direction sit in a bounded FIFO, and a message that the receiving state does not expect stops the run with an error.

## How to run

```
make model        # every model, must pass
make model-bad    # every broken variant, must give a counterexample
```

Each run copies the model to `build/formal/NAME.m` with its constants set, builds the checker with `rumur --deadlock-detection stuck` and `cc -O2 -mcx16 ... -lpthread`, and keeps the checker's output in `build/formal/NAME.log`. The tool was Rumur v2025.02.02-1 from the Debian package, and the machine had 15 threads. Times are wall-clock on a machine shared with other jobs, and they vary by a factor of about two from run to run.

## Result

| Run | Constants | States | Time | Result |
|---|---|---|---|---|
| `slot_protocol` | 2 slots, 3 identifiers, 3 pages, queue 2, channels 4 and 3, 3 faults | 1,566,985 | 18 s | no error, liveness proved |
| same, 4 pages | `PAGES=4` | 7,447,722 | 130 s | no error, liveness proved |

A fault is any one of: a framing loss on the request link (a bad request header when a header is next, a bad payload or end word inside a frame, a bad idle word between frames), a framing loss on the completion link, a receive clock stop or receive reset, a transmit reset and a core reset. The run allows any three of them at any point.

The checks are the following.

| Check | Kind |
|---|---|
| The free slots equal the credit count less the accepted header count. | invariant |
| A page is in at most one input or output slot, and every page the device holds is the host's latest use of its identifier. | invariant |
| The queue holds distinct posted output slots. | invariant |
| The host's usable credits never exceed the slots. | invariant |
| A completion that the host accepts is for a page it has outstanding, of the same use of the identifier, and a good status only for a page whose end word arrived. | assertion in the host |
| A claim lands on a free slot, and a complete event on a claimed slot. | assertion in the core |
| A request header always finds its slot free. | assertion in the receiver |
| Every state can reach the end of the run with nothing outstanding. | liveness |
| No state other than the end of the run is without a move. | deadlock detection |

## Decisions the model had to make

- Training is one step. Training takes far longer than a word's flight on the link, so the model finishes training in one step in which both ends are trained and every word still in flight is dropped. An earlier version sent training words as messages with only the locked bit, and it could not finish. A locked word from the tail of a finished training ended the next training before the host had seen it, and the host then got a link-up word in normal operation. The training word of the specification carries nothing that would tell two trainings apart, so the device counts the host as trained only after 16 consecutive locked training words, and the tail of one training must be shorter than that.
- The resync snapshot waits until both slot handshakes are idle and the receiver owes no complete event of a cut frame. Otherwise a claim still crossing lands after the snapshot, and the page it adds is missing from the list.
- The core discards claim and complete events from its own reset until the next link-up word. The receive side of `slot_sync` is not reset with the core, so a request raised before the reset is seen again afterwards.
- The claim event carries the slot number, and the complete event of a frame is raised only after the claim's handshake has finished.
- After a transmit reset the output unit posts every occupied output slot again, because the queue that held them was reset.
- The core completes a claimed slot with status 0x12 while the receive domain is in reset, and the receive clock is taken as back only when no slot is left claimed.
- The slot levels are read by the receiver without delay. The synchronizer's two cycles are far shorter than the path from a freed slot through the credit count, an idle word and the host to a new request header.

The RTL now follows the snapshot, core reset, claim order, receive clock and training word rules above. The directed tests that replay the counterexamples in the receive link testbenches, with their results before and after the RTL was changed, are in runs/protocol-findings.md.

## Counterexamples of the broken variants

Each variant breaks one rule. The traces below are the ones the checker reported in one run, written as steps that a directed top-level test can follow. The checker searches on several threads, so another run can report a different trace of about the same length, and the state count at the error varies too.

| Variant | Error found | States at the error |
|---|---|---|
| 1, snapshot while a slot event is crossing | complete event for a slot that is not claimed | 923 |
| 2, core acts on slot events after its reset | complete event for a slot that is not claimed | 312 |
| 3, host keeps its own sent count | deadlock | 653 |
| 4, no status 0x12 for a slot cut by a receive reset | deadlock | 1,513 |
| 5, input slot released before the output slot is filled | a page held by the device is not the host's latest use of its identifier | 1,274 |

Variant 1. The host sends page A. A core reset follows, and after the resync the host sends page A again. The receiver takes A's header, the core claims slot 0 and acknowledges. A second core reset frees slot 0 while the receiver is inside A's frame, so the receiver owes a complete event with status 0x12. Training finishes and the link-up word goes out before that event has crossed. The event then lands on the free slot 0.

Variant 2. The host sends page A. A core reset and a resync follow, and A is sent again. Its claim lands in slot 0 and is acknowledged. A second core reset follows, and the cut frame's complete event arrives at the core after its reset, for a slot that is now free.

Variant 3. The host sends A and B. A framing loss on the completion link starts a training, which drops both request frames before their headers are accepted. The resync lists neither page and the link-up word says that no header was accepted, but the host keeps its sent count of 2. With two credits it can send no further page, and the run stops with a page left to send.

Variant 4. After a resync the host sends A. Its claim lands in slot 0. The receive clock stops inside A's frame. Without the completion with status 0x12 the slot stays claimed, the engine waits on it forever and the receiver never comes back.

Variant 5. The host sends A, and its claim lands in slot 0. The receive clock stops and the core completes slot 0 with status 0x12. The engine starts the page and frees the input slot before the output slot is filled. The resync snapshot is taken in between, so it does not list A and the host fails A. The host then reuses identifier A for a new page while the device still holds the old one.

## What the model leaves out

- Page data, CRCs and the XON bit of the host's idle words. A completion frame is a header message and an end message.
- Training words and their timing, as described above.
- More than one engine. Engines only add more slots to the same snapshot.
- A host reset, and the supervisor's timing.
- Counts wrap at 8 instead of 4,096. The difference between two counts never reaches 8 in the model.
