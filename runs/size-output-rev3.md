# Output unit size, revision 3

The output unit was made smaller with the same behaviour at its ports in
every cycle. It packs into 1,428 logic cells instead of 1,588, 10.1% fewer,
so the eight units save 1,280 cells. The core clock gained out of context on
every seed, and the transmit read side, whose logic did not change, stayed
within its placement spread. The completion queue went from 935 to 928
cells and the transmitter from 2,289 to 2,217, both level or faster out of
context.

## Whole design

The whole design was synthesized and packed by `make synth` and the pack of
`make pack-check` at the starting point and at commit 6537db4:

| Commit | TRELLIS_COMB | TRELLIS_FF |
|---|---:|---:|
| f558445 | 75,720 (90.5%) | 49,207 |
| 6537db4 | 74,392 (88.9%) | 49,295 |

The units' own figures below add up to 1,359 cells (1,280 for the eight
output units, 7 for the queue and 72 for the transmitter). The whole-design
run maps every module again, a few LUTs apart from the unit runs, and its
count fell by 1,328. The flop count grew by 88, 11 per output unit, mostly
for the packer's item word. Place and route of the whole design was not
run.

## Measure

Each figure is nextpnr's packed TRELLIS_COMB count of the unit alone, with
the hierarchy kept as the whole-design flow keeps it (Yosys 0.69,
nextpnr-ecp5 0.11.1):

    yosys -q -p "read_verilog -sv rtl/pkg/lzo_pkg.sv rtl/common/sync_bit.sv rtl/engine/output_buffer.sv \
      rtl/engine/output_packer.sv rtl/engine/output_unit.sv; \
      synth_ecp5 -top output_unit -noflatten -nowidelut -json unit.json; tee -o stat.txt stat"
    nextpnr-ecp5 --85k --package CABGA381 --json unit.json --out-of-context --pack-only --log pack.log --quiet

A logic cell is a LUT4, half a CCU2C or one of the six cells of a
TRELLIS_DPR16X4. Note that nextpnr adds four cells to every carry chain,
whatever its length, so an eight-bit adder costs twelve cells and a short
incrementer is cheaper in gates.

## Cause and fix

Most of the saving comes from flops that need no reset. A data register
that is always written before it is read (the slot records, the stream base,
the codes of a command, the code word stages, the packer's head) can take a
synchronous reset instead of the asynchronous one. Yosys then maps each
constant that the register is written with (a zero length, the start value 3,
the cleared bytes of a code word, the clamp of the threshold to 4,096) to the
flop's own reset or set input, and the LUT in front of every bit goes. The
registers that reach a port (`job_word` through `literal_read_address`, the
completion word and the counts) keep their reset.

The rest comes from shared or smaller logic. The packer's item word is one
register with the code mask as its reset. The short literal code comes from
the split's adder, because a short run leaves the split's sum equal to the
count. A merged literal run is told by its code length. Each output slot
keeps one write address for whichever of the packer and the raw copy owns
it, so the address select goes. The command queue tells empty from its
pointers, which carry a wrap bit.

| Commit | Change | Logic cells | LUT4 | CCU2C | DPR16X4 | FF |
|---|---|---:|---:|---:|---:|---:|
| f558445 | starting point | 1,588 | 1,348 | 58 | 13 | 1,480 |
| f398d5b | packer item word with the code mask as its reset | 1,563 | 1,323 | 58 | 13 | 1,511 |
| accfbef | slot records, base and raw read address without reset | 1,521 | 1,281 | 58 | 13 | 1,511 |
| 7b1b7f3 | packer head and write address without reset | 1,509 | 1,269 | 58 | 13 | 1,511 |
| 3a1691f | threshold clamped in its register, short match by the offset's top bit, short literal code from the split's adder | 1,487 | 1,259 | 54 | 13 | 1,511 |
| 223d8de | merged run told by its code length | 1,485 | 1,257 | 54 | 13 | 1,510 |
| 2e5b0e4 | code word stages without reset | 1,469 | 1,241 | 54 | 13 | 1,510 |
| 9c75775 | the command's two codes without reset | 1,457 | 1,229 | 54 | 13 | 1,510 |
| 1fd4e61 | one write address per output slot | 1,447 | 1,233 | 49 | 13 | 1,493 |
| 2fb0e7e | every zero of the slot records through the flops' reset | 1,437 | 1,223 | 49 | 13 | 1,493 |
| 3ad10bc | empty command queue told by its pointers | 1,431 | 1,217 | 49 | 13 | 1,491 |
| e81b512 | literal pair address stepped in gates | 1,428 | 1,228 | 44 | 13 | 1,491 |

Per module, `output_unit` went from 827 to 750 LUT4 and from 53 to 44 CCU2C,
`output_packer` from 366 to 323 LUT4 and from 5 to 0 CCU2C, and
`output_buffer` stayed at 155 LUT4 with 4 DP16KD. Yosys's LUT mapping moves
by a few LUTs between equivalent sources, so single steps of three or four
cells are within that noise.

## Timing

`make output-ooc` ran at the start and at the end, and the unit with the
transmitter's read flops was placed with seeds 2 and 3 by the same commands
(grade 8):

| Run | Seed | core_clk before | core_clk after | tx_clk before | tx_clk after |
|---|---|---:|---:|---:|---:|
| bare unit, `flow/ooc.sh` | 1 | 146.2 MHz | 148.1 MHz | 182.0 MHz | 187.2 MHz |
| with read flops | 1 | 145.4 MHz | 154.7 MHz | 187.8 MHz | 185.9 MHz |
| with read flops | 2 | 138.7 MHz | 144.4 MHz | 176.2 MHz | 190.4 MHz |
| with read flops | 3 | 134.4 MHz | 146.2 MHz | 172.7 MHz | 191.6 MHz |

Every run met 100 MHz on `core_clk` and 165 MHz on `tx_clk`. The
out-of-context flow flattens the unit, and flattened it packs into 1,423
cells against 1,547, 8.0% fewer, because Yosys then folds part of the old
logic across the module boundaries. The transmit
read path (block RAM, copy flops, slot select) is unchanged RTL, so its 1.9
MHz loss on seed 1 is placement. Grade 7 was not run.

## Checks

| Command | Result |
|---|---|
| `make output-lockstep` (against 813bea6), after every step | seeds 1 and 2 short and seed 3 long, 0 core and 0 tx edges with a difference |
| `make output-test` | 610 passed, 0 failed |
| `make output-netlist-test` | 289 passed, 0 failed |
| `make build/netlist-units/output_unit/run.log` | 6,300,000 output samples, 0 differences |
| `make lint` | clean |
| `make mutation-check` | table well formed, row M004 untouched |
| `make test` at commit 6537db4 | all 25 stages finished, 8 min 21 s |

The specification (section "Encoding") gives a match of at least 4 bytes at
a distance of 1 to 4,095, and the short match test relies on it: a distance
of 0 on a command that is not the last would now be coded as a longer match.

## Completion queue

The queue lands all eight engines' completion words and selects the granted
one with an AND-OR on the one-hot grant, about 425 LUTs. Landing only the
next granted engine's word, with the other words cleared through the flops'
reset, made the select a plain OR and the queue 756 cells instead of 935,
and it passed the lock-step check below. But the next grant then drives the
reset of 86 flops per engine, and the queue fell from 119.0, 115.4 and 119.3
MHz to 106.6, 101.4 and 103.5 MHz out of context (grade 8, seeds 1 to 3,
`flow/ooc.sh completion_queue 100`), so the change was taken back (commits
4f5eceb and 1b8d18b).

What stays is the write pointer stepped in gates, because a five-bit carry
chain costs ten cells with its ends:

| Commit | Change | Logic cells | LUT4 | CCU2C | DPR16X4 | FF |
|---|---|---:|---:|---:|---:|---:|
| f558445 | starting point | 935 | 745 | 15 | 23 | 881 |
| 21ac816 | write pointer stepped in gates | 928 | 748 | 12 | 23 | 881 |

| Seed | core_clk before | core_clk after | tx_clk before | tx_clk after |
|---|---:|---:|---:|---:|
| 1 | 119.0 MHz | 127.4 MHz | 199.8 MHz | 218.2 MHz |
| 2 | 115.4 MHz | 127.5 MHz | 216.5 MHz | 207.9 MHz |
| 3 | 119.3 MHz | 122.0 MHz | 208.4 MHz | 212.5 MHz |

Both clocks are held to 100 MHz by the shared script, and every run met it.

`make completion-queue-lockstep` is a new target. It builds the queue at
commit 813bea6 through the netlist flow and compares it with the current
source on seeds 1 to 3, 2,700,000 output samples each, with 0 differences
after both steps. It failed on two planted copies, one that landed the words
by the current grant instead of the next and one whose slot bit ignored the
grant. The README's target table does not list it yet.

## Transmitter

The transmitter's short counters and its frame byte count were carry chains
that cost more than their logic:

| Commit | Change | Logic cells | LUT4 | CCU2C | DPR16X4 | FF |
|---|---|---:|---:|---:|---:|---:|
| f558445 | starting point | 2,289 | 1,937 | 55 | 32 | 843 |
| 6f177dc | last word index instead of the word count | 2,276 | 1,938 | 50 | 32 | 843 |
| 3de5c7d | frame bytes counted without the header | 2,263 | 1,955 | 39 | 32 | 843 |
| 4502960 | word and entry counters stepped in gates | 2,223 | 1,963 | 23 | 32 | 843 |
| 6537db4 | last word index formed in gates | 2,217 | 1,975 | 16 | 32 | 843 |

The figures include `tx_gearbox` (342 LUT4, unchanged). The last word index
is (length - 1) / 8 and equals the old word count less one for every length,
0 included. The frame byte count now starts at the payload length, and the
test for at most 10 bytes left is a test of its top nine bits and a nibble.
Every step passed `make link-tx-lockstep` against 96fda14 (4,800,000 output
samples per seed, seeds 1 and 2) and `make link-tx-test` (16 passed), and
the first, second and last also passed the lock-step against 813bea6.

Out of context (`flow/ooc.sh link_tx 166`, grade 8):

| Seed | tx_clk before | tx_clk after |
|---|---:|---:|
| 1 | 187.0 MHz | 192.4 MHz |
| 2 | 184.3 MHz | 187.0 MHz |
| 3 | 175.4 MHz | 186.1 MHz |

The transmitter's largest blocks, the eight-way read data select (about 320
LUTs), the gearbox's byte select and the CRC trees, were not changed.
