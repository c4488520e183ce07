# Resync snapshot split per engine

The page identifiers of the resync snapshot are held beside the engines, in
one `snapshot_slice` per engine, instead of in `resync_snapshot`. Each slice
holds the two input-slot and two output-slot identifiers of its engine and
returns one registered 32-bit word in `tx_clk`. Only these eight words reach
the transmit side, where `resync_snapshot` merges them. Before the split, all
32 identifiers (1,024 bits) ran from the engines to the snapshot, and the
router's congestion map showed the last congested region on the transmit
side, where those wires from all eight engines meet.

## Design

`resync_snapshot` keeps the four-phase handshake, the occupancy bits and the
header count. When the synchronized request rises it raises `capture_early`
for one `core_clk` cycle. The snapshot and every slice register that strobe
and capture in the next cycle, which is also the cycle that raises the
acknowledge, so the slots, the identifiers and the header count still
describe one moment. Each slice keeps its own copy of the strobe, so the
enable of its 128 capture flops stays local.

The entry index of the transmitter is split as `{output, engine, slot}`. The
snapshot sends `{index[4], index[0]}` to every slice and one bit of the
one-hot engine decode to each. A slice registers the selected identifier, or
clears the word through the flops' synchronous reset when its engine is not
selected, so the snapshot returns the OR of the eight words.

| Signal | Width | Direction | Clock |
|---|---:|---|---|
| `capture_early` | 1 | snapshot to slices | `core_clk` |
| `tx_slot_select` | 2 | snapshot to slices | `tx_clk` |
| `tx_engine_select` | 8 (1 a slice) | snapshot to slices | `tx_clk` |
| `tx_slice_page_id` | 8 x 32 | slices to snapshot | `tx_clk` |

The identifiers still cross from `core_clk` to `tx_clk` without
synchronizers. They last change in the cycle that raises the acknowledge, the
transmitter reads nothing before the synchronized acknowledge arrives, and
they hold until the request drops. The registered word of a slice samples the
identifiers in every `tx_clk` cycle, including the capture cycle, but it is
reloaded every cycle and read only after the acknowledge.

## Read timing

The index now reaches the slices in one `tx_clk` cycle and the word returns
in the next, so each of the two paths crosses the device once a cycle. The
word for an index appears at `tx_page_id` one cycle after the index. The
transmitter holds the index of an occupied entry for one more cycle, in a new
step `SNAP_FETCH` between `SNAP_VISIT` and `SNAP_LOAD`, before it loads
`fetch_id`. Each occupied entry takes eight `tx_clk` cycles of the visit
instead of seven, and the handshake takes one more `core_clk` cycle. The
resync frame and the handshake are otherwise unchanged. In the top-level
scenarios `LINKUP` goes out 16 ns later (108.508 us before, 108.524 us
after), and every resync frame lists as many pages, of which the host fails
as many, as before.

## Synthesis figures

The snapshot alone was synthesized before the change, and the snapshot with
its eight slices after it, with

    yosys -p "read_verilog -sv <sources>; synth_ecp5 -top <module> -nowidelut; stat"

once flat and once with `-noflatten`, as the flow synthesizes the design.

| Synthesis | LUT4 before | FF before | LUT4 after | FF after |
|---|---:|---:|---:|---:|
| flat | 836 | 1,073 | 874 | 1,331 |
| with `-noflatten` | 712 | 1,073 | 882 | 1,339 |

With `-noflatten` the slice takes 97 LUT4 and 161 flops, and
`resync_snapshot` 106 LUT4 and 47 flops. The 4:1 select of a slice costs
three LUT4 a bit without the wide multiplexers, so the eight slices take 776
LUT4 and the merge 96. The flat figure rises by 38 LUT4 (4.5%). Against the
hierarchical figure, where the old one-hot decode paid off, the rise is 170
LUT4. The 258 new flops are the registered words and the strobe copies.

In the whole design (`flow/synth.sh`, flattened after a hierarchical
synthesis), LUT4 rise from 50,002 to 50,146 and flops from 37,396 to 37,663.
The CCU2C count (2,742) is unchanged.

Out of context at 166 MHz on grade 8 (`flow/ooc.sh` as `make link-tx-ooc`
runs it, seed 1),
`resync_snapshot` reaches 707.7 MHz on `core_clk` and 1,282.1 MHz on `tx_clk`
with 107 LUT and 51 flop cells, and `snapshot_slice` 623.1 MHz on `core_clk`
with 98 and 161. The slice has no path within `tx_clk`.

Selecting the engine in `resync_snapshot` with a registered one-hot AND-OR
instead of the slices' synchronous reset took 938 LUT4 and was not kept.

## Tests

| Target | Result |
|---|---|
| `make lint` | clean |
| `make link-tx-test` | 14 passed, 0 failed |
| `make sim` | all 7 scenarios passed |
| `make xcheck-top` | 52 passed, 0 failed |
| `make synth` | 50,146 LUT4 in the flattened netlist |
| `make resets` | all 5 domain resets enable no flop |
| `make mutation-check` | table is well formed |
| `make constraints-check` | flow pass |

With `SNAP_FETCH` left out of the visit, `make link-tx-test` fails the resync
frame tests (12 passed, 2 failed), so the bench sees the read timing.
