# Protocol model findings in the RTL

The message model of the page slot protocol (runs/murphi-protocol.md) found five rules that the RTL of commit d4b543a did not follow. Each counterexample was turned into a directed test in the receive link testbenches, each test was run on the RTL of that commit, and each rule was then built into the RTL. The runs were made on the working tree that follows commit d4b543a.

## How the runs were made

```
make link-rx-test                          # lint, four-state check, slot_sync and link_rx benches
build/link_rx/slot_sync/Vslot_sync         # slot handshake bench alone
build/link_rx/sim/Vtb_link_rx              # receive link bench alone
```

For the runs before the fix, the five link files of commit d4b543a (`slot_sync`, `rx_framer`, `link_rx`, `resync_snapshot`, `link_supervisor`) were given the new ports and nothing else: the new inputs are unused, `events_busy` and `complete_owed` are tied to 0, and `capture` is the capture register that the file already had. The same testbenches were built on those copies with the same Verilator 5.046 command.

## Results

| Rule | Test | Before | After |
|---|---|---|---|
| The resync snapshot waits until no slot event is crossing or owed | `tb_link_rx`: snapshot requested at frame words 0 to 40 of a page, and a core reset in mid-frame followed by a snapshot | 24 of 41 word cases fail, and the core reset case fails | 41 of 41 pass, the core reset case passes |
| The core drops claim and complete events from its reset until the resync | `tb_slot_sync`: core reset 1 to 16 cycles after a claim strobe and after a complete strobe | 5 of 32 fail | 32 of 32 pass |
| A complete event waits for its claim handshake | `tb_slot_sync`: complete strobed as soon as `complete_ready` allows behind its claim, at 10 clock phases | 3 of 10 fail | 10 of 10 pass |
| The receive clock counts as back only when no slot is left claimed | `tb_link_rx`: core clock held through a clock loss | fails | passes |
| Locked training words left in flight do not finish the next training | `tb_link_rx`: the host stops its locked words 0 and 3 words after the receiver trains again | fails, the host is counted as trained in both cases | passes, and a full run of locked words still brings the link up |
| Whole bench | `Vslot_sync` | 82 passed, 8 failed | 90 passed, 0 failed |
| Whole bench | `Vtb_link_rx` | 46 passed, 28 failed | 74 passed, 0 failed |

## Snapshot against events in flight

The snapshot was taken as soon as its request was seen. With the request raised at frame word 17 to 20, the header was accepted just before the capture and the claim landed after it, so the page was claimed but not listed:

```
    error at 3313.812 us: page 00001070 accepted before the snapshot and claimed, but not listed
FAIL: snapshot requested at frame word 17: header before the snapshot, page claimed, not listed (3313.8 us)
    error at 3344.961 us: snapshot lists page 00001074 without counting its header
    error at 3344.961 us: snapshot taken while page 00001074 still owed its complete event
FAIL: snapshot requested at frame word 21: header before the snapshot, page listed (3345.0 us)
```

At word 21 the capture fell between the slot state change and the header count, which follows a cycle later, so `LINKUP` and the list disagreed. From word 21 on every snapshot was taken while the page's complete event was still owed, which is the model's variant 1.

The fix has three parts. `rx_framer` reports `complete_owed` for an engine from the acceptance of a header until the `complete` pulse. Each `slot_sync` folds that level, its strobes and its requests into one level that crosses to `core_clk`, and reports `events_busy` until the core has acted on the event and counted the claim. `resync_snapshot` captures in the first cycle after the request in which no engine is busy. A header accepted within a crossing of the capture still lands after it, so `slot_sync` drops every claim in the capture cycle and the 7 cycles after it. In the run after the fix, requests at words 7 to 20 dropped the page, and requests from word 21 on listed it and waited for its complete event:

```
PASS: snapshot requested at frame word 16: header before the snapshot, page dropped (3446.5 us)
PASS: snapshot requested at frame word 21: header before the snapshot, page listed (3541.9 us)
```

Requests at words 0 to 6 were captured well before the header, and the page was claimed after the snapshot and not listed. The protocol allows this only because a host that sends a frame while the device trains sees the training words and cuts its frame, and the framing loss that follows brings a new resync that lists the page. The bench host does not cut its frame, so these cases are reported and not failed.

## Events across a core reset

The receive side of `slot_sync` is not reset with the core. A claim strobed up to 5 `rx_clk` cycles before a core reset was still requested after it, and the fresh core claimed the slot for it:

```
    error: page 4000 claimed after the core reset by a request raised before it
    error: slot occupied after the core reset
FAIL: core reset 1 cycles after the claim strobe, stale event taken
```

The core now acknowledges and drops every claim and complete event from its reset until the `resync` pulse, which is the snapshot's `capture`. The same bench drops a complete event strobed before the reset, which the RTL before the fix also ignored because the slot was free.

## Complete event behind its claim

A complete strobe one cycle behind its claim reached the core in the same cycle as the claim at some clock phases. The complete event then saw the slot still free and was acknowledged and lost, and the slot stayed claimed:

```
    error: page 3000 left claimed: its complete event was lost behind the claim
FAIL: complete strobed behind its claim after 0 idle cycles, page left claimed
```

The framer never strobes a complete event this soon, because a request frame is 825 words, so no top-level case reaches it. `slot_sync` now holds a complete strobe while the claim request is up or its acknowledge is still seen, and raises the request once the claim handshake has closed.

## Receive clock return

With the core clock held from the clock stop until 20 us after the clock returned, the core never saw `receive_down`, the supervisor released the receive domain with slot 1 of engine 2 still claimed, and the page never completed:

```
    error at 3507.340 us: receive clock counted as back with slots 0020 still claimed
    error at 3664.350 us: claimed page did not complete with 0x12
```

The supervisor now registers the claimed slots of every engine in `core_clk`, synchronizes the level into `osc_clk`, and waits in a new state before `RUN` while any slot is claimed. When no slot is claimed at the end of the probe, it goes to `RUN` as before, so the 285-cycle start-up figure is unchanged. With a running core the slots complete a few cycles after `receive_down` rises, so the wait is only reached with a held core clock.

## Training word tail

The framer set the host's trained state from the `locked` bit of every training word. After a retraining, the host's locked words still in flight counted the host as trained before the switch to unlocked words, which is itself a framing loss:

```
    error at 1166.720 us: locked words in flight with 0 more sent counted the host as trained
  locked words in flight and 0 more, then unlocked: host counted as trained 1 times
```

The framer now counts the host as trained only after 16 consecutive training words with `locked` at 1, or from the host's first good `IDLE` or `START` word, and an unlocked training word clears the count. The tail that one training leaves must then be shorter than 16 words. The device's own tail is at most 6 `tx_clk` cycles after its receiver loses training, counted from the flops on the path (two synchronizers and the output register) and not measured. The host's tail is not checked here.

## Top level and models

`make sim` ran all seven scenarios after the fixes. `make model` ran both models unchanged, because the model already followed every rule. The results are in the table below.

| Run | Result |
|---|---|
| `make sim` (seed 1) | all seven scenarios pass: smoke 10, classes 94, threshold 119, flow 35, errors 26, clockstop 42 and resets 71 checks, none failed |
| `make model`, on 2 of the 15 threads | `slot_protocol` passes with 1,566,985 states in 36 s, and the three pipeline runs pass with 6,066,528, 6,533,728 and 3,769,552 states in 213 s, 209 s and 136 s |

## Not checked

- No top-level scenario replays a counterexample. The core reset, snapshot and supervisor cases are shown only in the unit benches.
- The drop window of 8 `core_clk` cycles after a snapshot was checked against the bench's clock ratio of 75 to 125 MHz only.
- The interface description still says that the host's training words with `locked` set count the host as trained.
- The whole mutation table was not run. Fault M008 in `slot_sync` still finds its line and is caught by `make link-rx-test` in 46 s (`flow/mutate.py run --id M008`).
- `make xcheck-top` and `make resets` pass on the changed RTL. Place and route, the coverage run and the full-rate runs were not repeated.
