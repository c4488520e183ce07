# Output unit size, grade 8

The output unit was rebuilt for size with the same function and the same
timing at its ports. Every port of `output_unit` carries the same value in the
same cycle as before, including the completion fields while no completion is
offered. The block RAMs, the packer's ring and the slot records keep their
layout. The logic went from 1,980 to 1,443 LUT equivalents (LUT4 plus two per
CCU2C), 27% less. Out of context the core clock gained 16 to 29 MHz on seven
of eight placements, and the transmit read side, whose logic did not change,
met its target on seven of eight.

## Changes

The page queue no longer shifts. Pages take its two entries in turn, as they
take the output slots, so the head is always the entry of the next output slot
and a slot record loads from the entry with its own index. A page that finds
both entries taken replaces the younger one, as before. The slot records are
written per slot, and status and length come from two writers: the compressor
side, which never finishes a page in the cycle a page starts, and the raw copy.

Yosys maps a compare wider than four bits to a carry chain. The compares
with a constant (threshold below 3, run lengths against 3, 18, 238, match
length against 8 and 33, distance against 2,048) are now written a nibble at a
time and fold into a few LUTs each. The stream bound is kept with the end
marker already added, so one adder forms the bound of the next command and the
threshold test is the borrow of one subtraction. A threshold above 4,096 is
met by a second test of the bound against 4,096 instead of a clamp.

A long run or match length is split into zero bytes and a last byte without
first subtracting the base. With the count written as high × 256 + low, the
count less the base is high × 255 + (high + low − base), so only the sum
high + low is formed and compared with the base. The split was checked against
the old one for every count from the base to 4,096.

The code items carry fewer multiplexers. Bytes past a code's tail count are
never sent, so they are no longer cleared, and the last command's token only
has its length cleared. The tail of a long code goes out from byte 1 of the
code word through the packer's item offset. At most 15 zeros follow a lead and
7 go with it, so the zero stage always ends after one cycle.

One register captures the literal read data for both the packer and the raw
copy, since each read belongs to one of them, and the packer selects between
that register and the code word. The raw copy and the compressor step their
pair address with one incrementer, as only one of them is granted in a cycle.

## Synthesis figures

Each row is the whole unit synthesized flat with

    yosys -p "read_verilog -sv rtl/pkg/lzo_pkg.sv rtl/common/sync_bit.sv rtl/engine/output_buffer.sv \
      rtl/engine/output_packer.sv rtl/engine/output_unit.sv; synth_ecp5 -top output_unit -nowidelut; stat"

after the change named in the row and all rows above it (Yosys 0.69). No row
uses TRELLIS_DPR16X4, and every row uses 4 DP16KD.

| Change | LUT4 | CCU2C | LUT equivalent | TRELLIS_FF |
|---|---:|---:|---:|---:|
| starting point | 1,718 | 131 | 1,980 | 1,295 |
| page queue in turn, slot records per slot | 1,454 | 131 | 1,716 | 1,295 |
| code word masked by stage, tail from byte 1 | 1,448 | 131 | 1,710 | 1,296 |
| compares by nibble, bound with the end marker | 1,454 | 77 | 1,608 | 1,296 |
| one literal data register | 1,416 | 77 | 1,570 | 1,263 |
| slot status and length from two writers | 1,371 | 77 | 1,525 | 1,263 |
| split without the subtraction | 1,376 | 63 | 1,502 | 1,263 |
| last token length only, unsent code bytes kept | 1,351 | 63 | 1,477 | 1,263 |
| zero stage in one cycle | 1,329 | 63 | 1,455 | 1,263 |
| one pair incrementer | 1,330 | 58 | 1,446 | 1,263 |
| item select in the packer, threshold above 4,096 by compare | 1,327 | 58 | 1,443 | 1,263 |

The full-design flow synthesizes with `-noflatten`, where the three modules
are mapped one by one:

| Module | LUT4 before | CCU2C before | LUT4 after | CCU2C after | FF before | FF after |
|---|---:|---:|---:|---:|---:|---:|
| output_unit | 1,215 | 126 | 795 | 53 | 978 | 946 |
| output_packer | 336 | 5 | 366 | 5 | 149 | 149 |
| output_buffer | 171 | 0 | 171 | 0 | 166 | 166 |
| unit | 1,722 | 131 | 1,332 | 58 | 1,295 | 1,263 |

Eight units come to 11,584 LUT equivalents against 15,872 before, still above
the plan's 7,200. Most of what remains is the data path: the packer's rotation
and byte enables (about 260), the select of the raw copy or packer word into
each slot with its parity (about 270 with the packer's half select), the read
select and parity check (about 110), the length and match codes (about 150)
and the completion select (about 85).

## Tests

| Command | Result |
|---|---|
| `make lint` | `lint: clean` |
| `make output-test` | `610 passed, 0 failed` |
| `make output-test-long` | `1170 passed, 0 failed` |
| `make output-netlist-test` | `289 passed, 0 failed` |
| `make sim` | `sim: all 7 scenarios passed` |
| `python3 flow/mutate.py --table tests/mutation/faults.tsv run --id M004` | M004 caught by `output-test` |

Row M004 now names the line `queue_valid[entry] <= 1'b1;`, the append of a
new page, with the same change of constant.

The cycle-for-cycle claim rests on a lockstep run outside the repository. A
scratch wrapper held the old and the new unit side by side, drove both from
the unit testbench and stopped at the first cycle in which any output differed
(core outputs on `core_clk`, read data and parity flag on `tx_clk`). It passed
with seeds 1, 2 and 3 and with seeds 2 and 5 in the long run. The wrapper
builds the testbench's netlist variant, which leaves out the read-side bit
flips, so the parity flag on the read port was checked only by
`make output-test`, which tests the word and cycle of every flag. The wrapper
was seen to fail when the raw page's error length was changed from 0 to 1.

## Out-of-context timing

`make output-ooc` ran with seed 1. The unit with the transmitter's read flops
(`tb/output/output_unit_ooc.sv`) was then placed with seeds 2 to 8 by the same
nextpnr-ecp5 command as in that target, and the old unit with seeds 4 to 8 for
comparison (nextpnr-ecp5 0.11.1, grade 8, one core per run). The old figures
for seeds 1 to 3 are those of the output unit's grade 8 record.

| Run | Seed | core_clk, new | tx_clk, new | core_clk, old | tx_clk, old |
|---|---|---|---|---|---|
| bare unit, `flow/ooc.sh` | 1 | 138.9 MHz | 188.8 MHz (checked at 100 MHz only) | 128.7 MHz | 187.1 MHz |
| unit with read flops | 1 | 152.9 MHz | 172.6 MHz | 124.1 MHz | 177.7 MHz |
| unit with read flops | 2 | 142.2 MHz | 179.9 MHz | 125.9 MHz | 176.1 MHz |
| unit with read flops | 3 | 150.0 MHz | 180.1 MHz | 128.6 MHz | 177.5 MHz |
| unit with read flops | 4 | 125.9 MHz | 160.6 MHz, missed | 126.1 MHz | 176.6 MHz |
| unit with read flops | 5 | 149.1 MHz | 172.4 MHz | 132.3 MHz | 177.6 MHz |
| unit with read flops | 6 | 151.1 MHz | 178.5 MHz | 126.7 MHz | 175.2 MHz |
| unit with read flops | 7 | 149.9 MHz | 176.3 MHz | 131.4 MHz | 175.2 MHz |
| unit with read flops | 8 | 151.6 MHz | 175.3 MHz | 126.5 MHz | 168.2 MHz |

The core clock gained 16 to 29 MHz on seven of eight seeds and stayed level
on seed 4. The transmit
read side met 165 MHz on seven of eight seeds and missed it on seed 4. Its
worst path is unchanged RTL, the block RAM output through the slot select into
the read flop, 4.44 ns of logic and 1.78 ns of routing on seed 4, where the
placer put the select 14 rows from the block RAM. The old unit spread from
168.2 to 177.7 MHz on the same path, so the margin at 165 MHz remains a matter
of placement. The old unit's seed 4 gave 126.1 and 176.6 MHz here, against
128.3 and 176.2 MHz in the grade 8 record.

The bare unit packs into 1,489 TRELLIS_COMB against 2,073 before. Its worst
core path runs from the packer's emit state through the write data and its
parity into the block RAM.

## Tried and dropped

| Change | Effect | Why dropped |
|---|---|---|
| Copy only the selected slot's word for the parity check | 21 LUT4 and 82 FF fewer | `tx_clk` fell to 160.1 MHz (seed 1) with a LUT between the block RAM and the copy flops |
| Packer byte enables from the item's end, or from lane enables and a wrap flag | 3 to 9 LUT4 more | Yosys already maps the plain compare well |
| Packer head from its fill count | 3 LUT4 more | the adder was already shared |
| Code word selected and masked one-hot | within 1 LUT4 | not worth the longer code |
| Distance bytes in fixed code fields | wrong output in the lockstep run | a long code without zero bytes goes out as one item and needs its last byte beside the lead, which this layout cannot give without a further select on three bytes |

Some ideas were weighed and not built. A TRELLIS_DPR16X4 takes about six LUT
sites, so a record select in distributed RAM costs more than the 32 to 64 LUTs
it replaces. Parity formed once on the raw and packer words needs 24 + 24 + 16
LUTs against 48 per slot pair today. The packer's eight-lane rotation is three
stages of 64 two-input selects, the least a LUT4 without wide multiplexers
allows. Both slots in one set of 1,024 × 18 block RAMs would drop the write and
read slot selects (about 190 LUTs), but the raw copy and the packer can write
in the same cycle, and sharing one write port would move completions by
cycles.
