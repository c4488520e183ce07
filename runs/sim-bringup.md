# Top-level testbench bring-up

The first runs of `make sim` against the assembled top level, on the uncommitted working tree over commit 4705e23, while the engine, output unit and top level were still changing. Seed 1 unless stated, Verilator 5.046, random initial state (`+verilator+rand+reset+2`). The seven CI scenarios and the build took 1 minute 44 seconds with `make -j8 -k sim`.

## Pages never complete

Every scenario failed. The link trained in 82 us and accepted pages, and the engines compressed them, but no page of an otherwise idle engine was ever posted to the completion queue. A page was posted only when a later page reached the same engine, by which time the host had timed it out.

```
FAIL t=517.610 us: time-out after 400.000000 us waiting for every page to complete
```

The cause is in `output_unit`. The completion queue and the transmitter come out of reset after the core, because the crossing reset also waits for the transmit clocks to start, and `completion_repost` follows the crossing reset. While repost is held with both output slots free, the rule that picks the oldest unsent slot sets `post_pointer` to the slot that is not `assign_pointer`. The first page then goes into `assign_pointer`'s slot while the posting side watches the other one. Choosing `assign_pointer` when both slots are free fixes it.

```systemverilog
post_pointer <= (slot_state[assign_pointer] != SLOT_FREE || slot_state[!assign_pointer] == SLOT_FREE)
                ? assign_pointer : !assign_pointer;
```

The runs below used a scratch copy of `output_unit.sv` with this line changed. The change is not in the repository, and `make sim` fails on the repository's `output_unit` until it is made there.

## Results with the posting fix

| Scenario | Checks passed | Failed | Failure |
|---|---:|---:|---|
| smoke | 10 | 0 | |
| classes | 93 | 1 | pages-out counter reads 87 after 85 completions |
| threshold | 119 | 0 | |
| flow | 35 | 0 | |
| errors | 25 | 1 | page 69645 completes with status 0x10 |
| clockstop | 42 | 0 | |
| resets | 71 | 0 | |

Every completion was compared byte for byte with the model's `complete_page()` and, where compressed, decoded by the project's decoder. No completion differed. The link came up 82 us after it was enabled, 99 to 120 us after a framing loss or a domain reset, and 107 us after the forwarded clock returned from a 20 us stop at the header, the payload or the end word of a frame, all within the specification's 1 ms.

### Status 0x10 after a framing loss

In the errors scenario the page just ahead of the frame with a flipped start word was listed in the resync frame and then completed with status 0x10. A probe on the page write port showed that the page's last pair (address 511) was never written. The receiver sent the complete event with status 0 right after the framing loss that the next word caused, so the engine read an unwritten pair and found a parity error. A framing loss in the cycles after an end word must not drop the final pair write. The page was fully received, so the specification requires a normal completion.

### Pages-out counter

The pages-out register read 87 after 85 completions, with no link event in the run. With random initial state the transmit domain runs its first clock cycle before its reset synchronizer output rises, because the synchronizer's input was already high when simulation started and gave it no edge. A probe showed the completion queue offering an entry from engine 7 at 12.6 us, long before any page was sent, and the transmitter taking it while it trained, which counts as a frame sent. In the device, GSR starts every flip-flop in its reset state, so this is a simulation start-up effect, but it also shows that the counter counts frames that never reached the host. Initial values on the reset synchronizers equal to their reset state would make simulation match the device.

### Counts after a transmit reset

An earlier run of the resets scenario failed because the top level reset its credit and accepted-header counters with `core_crossing_reset`, which a transmit reset also asserts. After the transmit reset the device sent `LINKUP` with 21 credits and 0 accepted headers while 6 pages were still in the engines. The top level now resets both counters with `core_reset` alone, and the later run above passes.

## Lane skew

The first skew model placed every lane up to 3 words and a fraction of a bit from the forwarded clock, so two lanes could be nearly 7 words apart. With seed 3 (lanes at -22.3 ns and +25.0 ns) the receiver never trained, because it measures each lane's lead over lane 0 in a signed 3-bit count. The specification gives no skew tolerance. The bench now places lane 0 within a bit of the clock and every other lane up to 3 words and a fraction of a bit from lane 0. Seeds 1 to 8 of the smoke and clockstop scenarios passed with that model.

## Checker self-test

`make sim-selftest` runs the classes scenario with one payload byte of the third completion inverted and the end word's CRC-32 recomputed, so only the content checks can see it. It failed as it should:

```
FAIL t=147.396 us: page 69634 (zero): completion differs from the model [threshold 3584: expected status 0x00 length 24, got 0x00 length 24, header same, first payload difference at byte 12]
```

## Not covered

The Icarus four-state run and the netlist smoke test were not run. The threshold write in mid-traffic checked the 8 pages whose headers went out between the start of the register write and 2 us after its end against both threshold values, so DR-12 is covered only for the pages outside that window. A register access and a page "in the first cycle after each reset ends" are approximated at the pins: the register read follows the releasing write back to back on the SPI port, and the page goes out as soon as the link is up again.
