# Page engine, smaller implementation

The page engine was reworked to use fewer logic cells with the same function. Its ports behave cycle for cycle as before, and the page buffer still holds each slot in two copies of even and odd blocks with a parity bit per byte. The largest savings come from four changes.

- The page buffer returns the stored pairs unswapped. The engine selects the slot first and swaps only the literal data, so one swap serves both slots, and the parity checks take the pairs as stored.
- The candidate compare and the match extension share one set of eight byte comparators. Copy B holds only one of their reads in a cycle, and a candidate whose read was taken by the extension is never used. Copy B is rotated by the difference of the two start lanes, so neither side needs its own swap and byte select.
- The bytes at the issue position are taken from the scan window by a shift in three steps (four, two and one bytes), and the zero-run test reads the shifted bytes.
- Several sums and tests of the decision were narrowed or shared: the end-of-scan test uses the sums that the decision forms anyway, the distance to the youngest issued position gives its own sign, the command word is selected from registered state with one subtractor for the literal length, and the match distance of an extension is kept from the decision.

## Synthesis figures

Each figure comes from

    yosys -p "read_verilog -sv rtl/pkg/lzo_pkg.sv rtl/engine/page_buffer_ram.sv rtl/engine/page_buffer.sv \
      rtl/engine/command_fifo.sv rtl/engine/page_engine.sv; synth_ecp5 -top page_engine -nowidelut; stat"

(Yosys 0.69, flattened, so the page buffer and the command queue are included). Every row keeps 13 TRELLIS_DPR16X4 and 8 DP16KD. LUT equivalent counts a CCU2C as two LUTs. The rows are cumulative.

| Step | Change | LUT4 | CCU2C | FF | LUT equivalent |
|---|---|---:|---:|---:|---:|
| 0 | starting point | 2,851 | 255 | 1,640 | 3,361 |
| 1 | page buffer returns stored pairs, slot selected before the swap | 2,639 | 255 | 1,640 | 3,149 |
| 2 | one parity tree per copy for window fills and extension reads | 2,632 | 255 | 1,632 | 3,142 |
| 3 | candidate and extension share the byte comparators | 2,545 | 255 | 1,568 | 3,055 |
| 4 | window bytes shifted in three steps | 2,409 | 251 | 1,568 | 2,911 |
| 5 | step choice shared, sign of the issue distance reused, command word from registered state, extension distance kept | 2,391 | 225 | 1,568 | 2,841 |
| 6 | forwarded position selected by the index of the youngest match | 2,340 | 225 | 1,568 | 2,790 |
| 7 | restart offset in one adder, issue offset from the low three bits | 2,326 | 225 | 1,568 | 2,776 |
| 8 | extension page end taken from the top nine position bits | 2,323 | 207 | 1,568 | 2,737 |
| 9 | below test back to two comparators, for timing | 2,341 | 213 | 1,568 | 2,767 |
| 10 | zero-run test on the shifted bytes | 2,320 | 213 | 1,568 | 2,746 |
| 11 | pair unpacking without index arithmetic, layout only | 2,326 | 213 | 1,568 | 2,752 |
| 12 | end-of-scan test on the sums of the decision | 2,319 | 204 | 1,555 | 2,727 |
| 13 | copy B rotated onto the lanes of the current side | 2,167 | 204 | 1,557 | 2,575 |
| 14 | comments and names only | 2,173 | 204 | 1,557 | 2,581 |
| 15 | window offset kept as four bits and a far flag | 2,152 | 199 | 1,550 | 2,550 |

The engine drops from 3,361 to 2,550 LUT equivalents, 811 fewer or 24%, and 6,488 fewer for eight engines. Alone, the page buffer now maps to 26 LUT4 and the command queue to 25 LUT4, 3 CCU2C and 13 TRELLIS_DPR16X4.

The mapping moves by 20 to 40 LUTs after changes that leave the logic as it was, such as a moved declaration (rows 11 and 14), so you should read a step of that size as noise.

## Out-of-context timing

`make engine-ooc` (flow/ooc.sh, nextpnr-ecp5, grade 8, 100 MHz target, one process per seed) gives the figures below. The starting point was run again with the same tools.

| Source | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB |
|---|---:|---:|---:|---:|
| starting point | 109.7 MHz | 114.3 MHz | 104.7 MHz | 3,621 |
| final source | 117.2 MHz | 113.1 MHz | 116.4 MHz | 2,770 |

At all three seeds the worst path of the final source runs from the position compares of the decision through the flush into the enable of the request register (8.53 ns to 8.84 ns). This is the path that limited the starting point at seed 1. At step 13 the rotation and byte compare into `decide_extend` showed up once as the worst path (8.91 ns at seed 2).

## Tests

These were run on the final source:

| Command | Result line |
|---|---|
| `make lint` | `lint: clean` |
| `make engine-test` | `708 passed, 0 failed` |
| `make engine-test-long` | `6412 passed, 0 failed` |
| `make engine-selftest` | `engine-selftest: the bench rejects an engine without forwarding` (`419 passed, 289 failed` with the planted fault) |
| `make sim` | `sim: all 7 scenarios passed` |
| `python3 flow/mutate.py --table tests/mutation/faults.tsv run --id M001 --build build --jobs 4` | `M001  caught   engine-test`, `1 passed, 0 failed` |
| `make engine-ooc` | `ooc: core_clk: 117.2 MHz against 100.0 MHz met` |

Every output port of the unit bench was also recorded in every cycle, with the lookup and command fields masked by their valid signals, and compared with the starting point. The records were identical for seeds 1, 2 and 3 (7.26 million cycles) and for the long run at seed 7. With the M001 fault planted the comparison fails at line 660 of the record, where `lookup_hash` differs.

## Tried without benefit

| Attempt | Outcome |
|---|---|
| One target mux ahead of a single below comparator | 30 LUTs fewer, but the mux sat in front of the carry chain on the decision path and seed 1 fell to 102.9 MHz. Row 9 restores two comparators and reuses one of them for the flush. |
| End-of-scan test with the mux ahead of one constant compare | 39 LUTs fewer than the chosen form, but `keep_short` then passes through the sum and the compare. Row 12 keeps the parallel form. |
| Forwarded position indexed from the whole flight array | 139 LUTs more than the loop. Indexing an eight-entry copy (row 6) saves 51. |
| Byte select functions for the compare, with zero or undefined fill | 33 and 71 LUTs more |
| Upper half and four-byte shift merged into one four-way step | 37 and 63 LUTs more, as the four-way select maps to more LUTs than the two steps |
| Narrow tests for the issue distance against a length or a step | 4 LUTs fewer, inside the noise, not kept |

## Internal changes

The ports of `page_engine` are unchanged. The ports of `page_buffer` changed: `read_a_words` and `read_b_words` carry both stored words of each slot with their parity bits, and `read_a_swap` and `read_b_swap` give the pair order of the last read. `window_offset` is now four bits wide with `window_far` beside it, so the bench's `--trace` listing shows only the low four bits. `extend_candidate` became `extend_distance`, and `decide_tail` is gone.
