# Link units made smaller

The receiver, the slot handshake, the transmitter, the completion queue, the
resync snapshot and the register block were rewritten in places to use fewer
LUTs for the same function. Every change keeps the behaviour at the ports of
each module cycle for cycle once its reset has been applied. The only
difference at a port lies inside a reset, as described under Behaviour at the
ports.

## Changes

Most of the saving comes from flops that clear to a constant. A flop with an
asynchronous reset can take its other clears only through a LUT in front of
its data input, while a flop without one takes a synchronous clear on its
set-reset input for free. Registers whose reset value never reaches a port,
because a clear always comes first, lost their reset. Registers whose reset
value is seen at a port clear synchronously while a flag is low, and the flag
is low in every cycle of the reset and in the one after it, a cycle in which
none of their loads can happen.

| Module | Change |
|---|---|
| `slot_sync` | CRC and status of each slot cleared through the flops' synchronous reset. A claim sets the status to 0x00, so the claim and the reset share that input. |
| `rx_training` | The centre target is kept and compared with the tap, which replaces the count of moves left. Every lane steps to one shared next tap. A run never grows past the best run, so the `>=` compare became an equality. Run, eye, tap, slip and word delay registers clear synchronously. The timer is sized from the parameters (12 bits instead of 17). |
| `rx_framer` | The pair buffer is 56 bits wide, since it never holds more than seven bytes between pairs, and clears synchronously. The word and pair counters clear synchronously. The payload CRC is set to all ones in the cycle of the first payload pair instead of through a multiplexer before its state term. |
| `link_tx` | The read data is selected with a one-hot copy of the frame's engine. The header CRC takes each 16-bit step from the held record instead of a 112-bit shift register. The bytes past the payload are zeroed through the synchronous reset of the returned word. The read counters and the payload CRC clear synchronously. |
| `completion_queue` | The posted record is selected with the registered one-hot grant. The round-robin pick masks the requests below the start engine instead of rotating them. |
| `resync_snapshot` | The read index is decoded to one-hot in a small module of its own, so that the read becomes an AND-OR of one-hot selects. |
| `control` | The byte count of received pages is the page count times 4,096 and has no adder of its own. |

## Synthesis figures

Each module was synthesized alone with

    yosys -p "read_verilog -sv <sources>; synth_ecp5 -top <module> -nowidelut; stat"

before and after the changes. LUT equivalent counts a CCU2C as two LUTs.
`link_tx` includes its `tx_gearbox`, `link_rx` includes `rx_framer`,
`rx_training` and ten `rx_lane`, and `control` includes `spi_target` and
`reset_supervisor`.

| Module | LUT4 before | CCU2C before | FF before | LUT equivalent before | LUT4 after | CCU2C after | FF after | LUT equivalent after |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| `link_tx` | 2,132 | 55 | 789 | 2,242 | 1,885 | 55 | 705 | 1,995 |
| `rx_framer` | 1,341 | 18 | 837 | 1,377 | 1,189 | 18 | 797 | 1,225 |
| `rx_training` | 929 | 224 | 691 | 1,377 | 618 | 106 | 687 | 830 |
| `completion_queue` | 875 | 15 | 168 | 905 | 660 | 12 | 163 | 684 |
| `resync_snapshot` | 857 | 0 | 1,073 | 857 | 836 | 0 | 1,073 | 836 |
| `control` | 552 | 183 | 912 | 918 | 560 | 173 | 892 | 906 |
| `tx_gearbox` | 342 | 0 | 131 | 342 | 342 | 0 | 131 | 342 |
| `slot_sync` (one of 8) | 153 | 0 | 285 | 153 | 57 | 0 | 285 | 57 |
| `rx_lane` (one of 10) | 49 | 0 | 52 | 49 | 49 | 0 | 52 | 49 |
| `link_rx` | 2,761 | 242 | 2,044 | 3,245 | 2,312 | 124 | 1,999 | 2,560 |
| `link_supervisor` | 157 | 53 | 254 | 263 | 157 | 53 | 254 | 263 |

The distributed RAM is unchanged (32 TRELLIS_DPR16X4 in `link_tx`, 23 in
`completion_queue`), and no unit uses block RAM. Over the link side
(`link_rx`, `link_tx`, `completion_queue`, `resync_snapshot`, `control`,
`link_supervisor` and the eight `slot_sync`), the LUT equivalents fall from
9,654 to 7,700, by 1,954 or 20%.

The whole-design flow (`flow/synth.sh`) synthesizes with `-noflatten`, so a
submodule is optimized on its own there. The snapshot's one-hot decode only
pays in that flow: with `-noflatten` the snapshot falls from 850 to 712 LUT4,
while a flattened run merges the decode back into the read and gives 836.
With `-noflatten` the link side falls from 9,702 to 7,623 LUT equivalents,
by 2,079 or 21% (`link_rx` 3,235 to 2,539, `link_tx` 2,257 to 2,012,
`completion_queue` 888 to 689, `control` 986 to 945, `slot_sync` 153 to
58).

## Behaviour at the ports

No port, width or latency changed. A flop that clears synchronously takes
its reset value at the first clock edge inside a reset instead of at once,
so these outputs can differ from before only while their domain's reset is
high: `slot_crc` and `slot_status` of `slot_sync`, `lane_tap`, `bit_offset`
and `word_delay` of `rx_training`, and `output_read_address` of `link_tx`.
After the reset they match cycle for cycle. Each domain reset is released
by its synchronizer only two edges of its own clock after its source drops,
so these flops always see clock edges inside the reset. Where the clock
itself stops during the reset (`rx_clk` and `tx_clk` while their dividers
are held), the old value stays until the clock returns, and nothing reads it
in that time.

## Tests

Run in the changed tree:

| Command | Result |
|---|---|
| `make lint` | `lint: clean` |
| `make link-rx-test` | `link-rx-lint: clean`, `3 passed, 0 failed`, `48 passed, 0 failed`, `31 passed, 0 failed` |
| `make link-rx-netlist-test` | `31 passed, 0 failed` |
| `make link-tx-test` | `2 passed, 0 failed`, `14 passed, 0 failed` |
| `make control-test` | `12 passed, 0 failed` |
| `make sim` | `sim: all 7 scenarios passed` |
| `flow/mutate.py run --id M003 --id M008` | M008 caught by `link-rx-test`, M003 skipped as equivalent, `1 passed, 0 failed` |

The lines named by M003 and M008 were not touched, so the table is
unchanged.

Each changed module was also simulated in lock step with its previous
version in a scratch bench that is not part of the repository. The bench
drives both with the same random inputs, with all clocks tied together, for
one to three million cycles per seed and compares every output in both clock
phases. The receiver's framer got generated frames with good and bad header
and payload CRCs, back-to-back frames included. Outside the reset cycles no
output differed. A planted fault in each of the rewritten paths (centre
target, word delay, slot status, tail masking, round-robin pick and the
framer's completion CRC) was caught by the bench within a few thousand cycles.

## Timing out of context

`flow/ooc.sh` on grade 8 with the static placer, as in
`runs/ooc-rx-grade8.md` and `runs/ooc-tx-grade8.md`:

| Unit | Clock | Target MHz | Seed | Before MHz | After MHz |
|---|---|---:|---:|---:|---:|
| `link_rx` | `rx_clk` | 166 | 1 | 201.5 | 202.2 |
| `link_rx` | `rx_clk` | 166 | 2 | 192.1 | 198.5 |
| `link_rx` | `rx_clk` | 166 | 3 | 183.0 | 186.3 |
| `link_tx` | `tx_clk` | 166 | 1 | 168.5 | 169.0 |
| `link_tx` | `tx_clk` | 166 | 2 | 166.9 | 174.2 |
| `link_tx` | `tx_clk` | 166 | 3 | 178.3 | 172.0 |
| `completion_queue` | `core_clk` | 100 | 1 | 120.8 | 159.2 |
| `completion_queue` | `tx_clk` | 100 | 1 | 213.9 | 203.9 |
| `resync_snapshot` | `core_clk` | 166 | 1 | 351.6 | 316.9 |
| `control` | `osc_clk` | 33 | 1 | 119.8 | 125.8 |

The receiver now packs into 2,667 logic cells (`TRELLIS_COMB`) against
3,477 before. On every seed the worst receiver path is again the payload
CRC-32 data term. The worst transmitter path is the word multiplexer in
front of `tx_word` on seeds 1 and 3 and the FIFO occupancy update on seed
2. The transmitter's seed 3 is slower than before but inside the
spread of the earlier seeds, and its slowest seed rose from 166.9 to 169.0
MHz.

## Tried without gain

- A one-hot byte offset in `tx_gearbox` saved 2 LUTs for 5 more flops and was
  taken out. Synthesis already maps the 8:1 byte select of the window about
  as well.
- Merging the `IDLE` and `LINKUP` words of `link_tx` into one register with
  one CRC-8 saved one LUT and was taken out.
- A masked round-robin pick in the dispatcher of `rx_framer` saved 6 LUTs for
  8 more flops and was taken out, since the three-stage form was tuned for
  timing.
- A one-hot address decode for the register read multiplexer of `control`
  took 14 LUTs more.
- The completion CRC of `rx_framer` cleared through the synchronous reset
  saved 14 LUTs, but put the framing-loss term on the set-reset input of 32
  flops, which became the worst path (189.7 MHz on seed 1). It was taken
  out.
- Holding the snapshot in distributed RAM was not built. The entries must
  all be captured in one `core_clk` cycle, so filling a RAM over several
  cycles would need its own 32-way write multiplexer, which costs as much as
  the read multiplexer it replaces, or else a check that no entry changes
  during the fill.
- The payload CRCs of the receiver and the transmitter were already built
  once per word from parity masks. Their data terms (about 250 and 280 LUTs)
  and state terms (about 150 LUTs) remain the largest single items.
