# Output unit out of context, grade 8

The output unit was placed and routed alone on the LFE5U-85F, CABGA381, speed grade 8, with nextpnr-ecp5 0.11.1 and Yosys 0.69. The core clock is checked at 100 MHz against its 75 MHz requirement. The transmit read side is checked at 165 MHz against its 125 MHz requirement.

You run both steps with `make output-ooc`. The first step is the shared script on the bare unit:

    flow/ooc.sh output_unit 100 build/output/ooc rtl/pkg/lzo_pkg.sv rtl/common/sync_bit.sv \
      rtl/engine/output_buffer.sv rtl/engine/output_packer.sv rtl/engine/output_unit.sv

The script gives every clock the same target, and in the bare unit the read data leaves through ports that nextpnr does not time. The second step therefore wraps the unit in `tb/output/output_unit_ooc.sv`, which adds the transmitter's flops on the read port, and gives each clock its own target:

    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --seed 1 --json build/output/ooc-clocks/output_unit_ooc.json \
      --out-of-context --placer static --pre-pack tb/output/ooc_clocks.py --report build/output/ooc-clocks/report.json
    python3 tb/output/check_clocks.py build/output/ooc-clocks/report.json core_clk=100 tx_clk=165

Per-clock targets are set by `ctx.addClock()` in a pre-pack Python script. An LPF `FREQUENCY PORT` line was tried too, but with `--lpf` nextpnr requires every port of the unit to be constrained and stops otherwise, so it is not used. The check script fails when a named clock is missing from the report, so a clock without flop-to-flop paths never passes.

## Final figures

| Run | Seed | core_clk (target 100 MHz) | tx_clk (target 165 MHz) |
|---|---|---|---|
| bare unit, `flow/ooc.sh` | 1 | 128.7 MHz | 187.1 MHz (checked at 100 MHz only) |
| unit with read flops | 1 | 124.1 MHz | 177.7 MHz |
| unit with read flops | 2 | 125.9 MHz | 176.1 MHz |
| unit with read flops | 3 | 128.6 MHz | 177.5 MHz |
| unit with read flops | 4 | 128.3 MHz | 176.2 MHz |

| Resource | One unit | Eight units | Plan for eight units |
|---|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 2,073 | 16,584 | 7,200 |
| TRELLIS_FF | 1,295 | 10,360 | not planned |
| DP16KD | 4 | 32 | 32 |

The block RAM count matches the plan. The logic is 2.3 times the plan's 7,200 LUTs. Yosys reports 1,717 LUT4 and 131 CCU2C for the unit, shared out roughly as follows: the packer 340, the output buffer's parity and read select 200, the length and match codes with the stream length sum 280, the code item generator and the item capture 200, the raw copy write select 110, and about 600 for the page queue, slot records, completion select, sequencer and command pipeline. No further reduction was tried.

Worst core path, bare unit, seed 1 (the literal run's length code, through the split of a long count into zero bytes):

    clk-to-q  0.40  0.40 Source p0_literal_TRELLIS_FF_Q_10.Q
    logic     0.35  1.48 Source literal_code$func$rtl/engine/output_unit.sv:373$348.$result_LUT4_Z_17_B_LUT4_C_Z_CCU2C_S1_COUT_
    ...
    logic     0.18  7.66 Source literal_code$func$rtl/engine/output_unit.sv:373$348.$result_LUT4_Z_21.F
    setup     0.00  7.77 Source p1_length_code_TRELLIS_FF_Q_7.DI
    3.42 ns logic, 4.36 ns routing

Worst transmit path, unit with read flops, seed 1 (block RAM output through the slot select):

    clk-to-q  4.26  4.26 Source unit.buffer.gen_slot[1].even_memory.0.0.DOB12
    logic     0.18  5.51 Source output_read_data_LUT4_Z_9.F
    setup     0.00  5.63 Source read_data_TRELLIS_FF_Q_27.DI
    4.44 ns logic, 1.19 ns routing

## Runs that changed the design

| Step | Run | Grade, seeds | core_clk | tx_clk | Change that followed |
|---|---|---|---|---|---|
| 1 | bare unit, first version | 8, 1 | 97.6 MHz, missed | no interior path | threshold test registered |
| 2 | bare unit | 8, 1 | 108.8 MHz | no interior path | read flops added around the unit |
| 3 | with read flops | 8, 1 | 116.6 MHz | 105.6 MHz, missed | parity flag moved a cycle after the data |
| 4 | with read flops | 8, 1 | 120.1 MHz | 147.0 MHz, missed | parity checked from a copy in flops |
| 5 | with read flops | 8, 1 | 115.8 MHz | 159.3 MHz, missed | both slots copied, no select before the flops |
| 6 | with read flops | 8, 1 to 4 | 107.0 to 114.0 MHz | 163.8 to 180.1 MHz, seed 4 missed | packer and code items rebuilt to save logic |
| 7 | with read flops | 8, 1 to 4 | 105.1 to 115.9 MHz | 162.0 to 175.3 MHz, seeds 3 and 4 missed | none for timing |
| 8 | with read flops | 8, 1 to 4 | 114.8 to 121.3 MHz | 168.2 to 179.2 MHz | grade 7 tried |
| 8 | with read flops | 7, 1 | 101.9 MHz | 133.7 MHz | flag select moved after the XOR |
| 9 | with read flops | 7, 1 and 8, 1 | 97.8 and 113.4 MHz | 134.2 and 174.8 MHz | byte checks straight into flops |
| 10 | with read flops | 8, 1 and 2 | 117.2 and 117.6 MHz | 139.4 and 145.8 MHz, missed | reverted, byte checks from the copy |
| 11 | with read flops | 8, 1 to 4 | 111.2 to 117.1 MHz | 174.2 to 180.3 MHz | stream length sum given its own cycle |
| 12 | with read flops | 8, 1 to 4 | 120.6 to 137.0 MHz | 167.2 to 179.0 MHz | repost request synchronized |
| 13 | with read flops | 8, 1 to 4 | 125.0 to 135.0 MHz | 170.0 to 180.1 MHz | threshold clamped to 4,096 |
| 14 | with read flops, final | 8, 1 to 4 | 124.1 to 128.6 MHz | 176.1 to 177.7 MHz | none |

The first version used 1,988 LUT4 in Yosys and the final one 1,717. Between steps 7 and 8 only a redundant term in the page queue was removed, so the transmit margin at 165 MHz lies within the spread between placements.

In step 1 the threshold comparison drove the kill of the whole compressor pipeline in the same cycle, so the adder, the compare and a fan-out of about 200 flops sat on one 10.2 ns path. The comparison now ends in a flop, and the abort starts from it one cycle later.

In step 3 the parity check sat behind the block RAM's 4.1 ns clock-to-output, the slot select and a seven-level XOR and OR chain, 9.5 ns in all, which fails even at 125 MHz. The read data still arrives one cycle after the enable, but the parity flag was moved a cycle later. The check first used a selected copy of the word (steps 4 and 5). In step 5 the slot select between the block RAM and the copy flops cost 1.7 ns of routing, so both slots are now copied and the slot is selected after the check.

While the packer was rebuilt after step 6, one version with a size cast inside a constant index synthesized wrongly. Yosys 0.69 ignores the cast in `item_data[8 * 3'(lane - 1) +: 8]` and drops the bytes as out of range, while Verilator wraps the index, so the Verilator testbench passed. The same testbench on the Yosys netlist (`make output-netlist-test`) failed at once. The lanes now wrap with a plain modulo. One intermediate run of the bare unit (110.0 MHz, 2,120 TRELLIS_COMB) used the wrong netlist and is not counted.

In step 8 on grade 7 the parity flag path ran from the copy flops through the eight-level XOR and OR chain that Yosys builds for the check, 7.5 ns, and left no time for the transmitter. Selecting the slot after a per-slot OR (step 9) did not shorten it. Checking each byte straight from the block RAM into flops (step 10) put the XOR behind the block RAM's clock-to-output and lost 30 MHz, so it was reverted. Since step 11 each byte is checked from the copy into a flop, and the flag comes two cycles after its data. The grade 7 core clock then missed 100 MHz on the path from the command through the match code and the stream length sum. From step 12 on, the sum takes its own cycle in the command pipeline, and the pipeline refills in the cycle it hands a command on, so the rate per command is unchanged. Step 13 only adds the two-flop synchronizer on the repost request, which the top level drives from a reset that is asserted without regard to the core clock, and step 14 clamps a threshold above 4,096 to 4,096, so a compressed stream can never outgrow its slot.

## Remeasured at commit 5df9872

Both steps were run again on commit 5df9872, seeds 1 and 2, with the same tools. The unit had since been rebuilt for size and its read data registered (see the registered output buffer read), so the figures above no longer describe the current unit. Each run had its own build folder, so the seeds could run side by side:

    make output-ooc SPEED=8 SEED=1 BUILD=build/ooc-runs/g8-s1
    make output-ooc SPEED=8 SEED=2 BUILD=build/ooc-runs/g8-s2

| Run | Seed | core_clk before | core_clk after | tx_clk before | tx_clk after |
|---|---|---:|---:|---:|---:|
| bare unit, 100 MHz | 1 | 128.7 MHz | 145.9 MHz | 187.1 MHz | 195.0 MHz |
| bare unit, 100 MHz | 2 | not run | 138.0 MHz | not run | 189.5 MHz |
| with read flops, 100 and 165 MHz | 1 | 124.1 MHz | 155.1 MHz | 177.7 MHz | 194.4 MHz |
| with read flops, 100 and 165 MHz | 2 | 125.9 MHz | 133.5 MHz | 176.1 MHz | 194.4 MHz |

Every clock meets its target on both seeds, and `tx_clk` also clears 167 MHz by 16%. The bare unit now takes 1,488 TRELLIS_COMB and 1,263 TRELLIS_FF (2,073 and 1,295 before) and still 4 DP16KD.

The worst `tx_clk` path on both seeds has no LUT at all. It runs from a DP16KD read port of the output buffer straight into the flop copy of the entry (`copied_even` or `copied_odd`), so 194.4 MHz is the block RAM's own limit rather than a placement result:

    clk-to-q  4.26  4.26 Source unit.buffer.gen_slot[0].even_memory.0.0.DOB2
    setup     0.00  5.14 Source unit.buffer.copied_even_TRELLIS_FF_Q_20.M
    4.26 ns logic, 0.88 ns routing

The worst `core_clk` path of the run with read flops starts at the packer's `head` register and runs through the lane rotation and byte enables into the write data of a DP16KD (`buffer_write_data`). It has six LUTs on seed 1 and seven on seed 2, and routing takes three quarters of it (1.65 ns logic and 4.79 ns routing on seed 1, 1.83 and 5.66 ns on seed 2). The bare unit ends on the same path on seed 2. On seed 1 its worst path runs from a flop of the code item stage through five LUTs and a carry chain to a flop of the literal read stage (2.11 ns logic, 4.74 ns routing).

## Trimmed with its ports unchanged

The unit was made smaller with every output port unchanged in every cycle of both clocks, against the sources of commit 921c21e. Three changes remain:

- The parity of a read word is checked after the slot select, on the one word that leaves the unit, instead of on the copies of both slots. The check trees are built once, and 8 check flops replace the 16 of both slots and the slot register that selected them. The flag still follows its data by a cycle.
- A code word is no longer masked when it is issued. Its two byte masks (lead and tails) travel with it through the item pipeline, and the packer applies them in the LUT that already selects between the literal word and the code word.
- The length of a finished stream is taken from the base of the stream length sum, which the last command load sets to the same value. No page starts between that load and the done, so the separate 13-bit length register is dropped.

You compare the unit with the reference sources with `make output-lockstep`. The sources of commit 921c21e are taken with `git show` into the build folder, renamed and bound into the unit, so the unit testbench drives both with the same inputs and its probes stay as they are. A bit flipped in the output buffer by the testbench is flipped in both. All 20 output ports (250 bits) are compared at every edge of the core clock and of the transmit clock, from the first cycle on, and the testbench's own checks must pass as well.

| Run | Core edges | Transmit edges | Commands | Completions | Reads | Edges with a difference |
|---|---:|---:|---:|---:|---:|---:|
| seed 1 | 635,418 | 1,058,983 | 97,165 | 580 | 212,262 | 0 |
| seed 2 | 641,720 | 1,069,486 | 100,706 | 580 | 210,765 | 0 |
| seed 3, `--long` | 1,543,833 | 2,572,957 | 325,139 | 1,140 | 412,542 | 0 |

A copy of the new unit that drives `completion_crc` to zero while `completion_valid` is low passes the testbench (610 of 610), because the testbench reads the checksum only with a completion. The lock-step rejects it from the first page on:

    ERROR lockstep: tx cycle 16: ports differ from the reference: ... completion 0/0 00001000/00001000 00/00 0000/0000 00000000/329a6288 ...
    lockstep: 635418 core and 1058983 tx cycles compared, 97165 commands, 580 completions, 212262 reads, 634556 core and 1057552 tx edges with a difference
    FAIL: lockstep against the reference output unit

`make output-test` (610 passed), `make output-test-long` (1,170 passed), `make output-netlist-test` (289 passed), `make netlist-unit-test` (5 units match their netlists), `make lint` and `make resets` pass on the new sources.

| Resource, bare unit | Commit 921c21e | Now |
|---|---:|---:|
| LUT4 (Yosys) | 1,326 | 1,292 |
| CCU2C (Yosys) | 58 | 58 |
| TRELLIS_FF | 1,263 | 1,247 |
| TRELLIS_DPR16X4 | 0 | 0 |
| DP16KD | 4 | 4 |
| TRELLIS_COMB after packing | 1,488 | 1,454 |
| Routed arcs, seeds 1 to 3 | 6,188 to 6,231 | 6,091 to 6,103 |

The unit loses 34 LUT4 (2.6%) and 16 flip-flops, so eight units save 272 LUT4 and 128 flip-flops. Most of the logic is set by the two slots and the byte lanes. Going by the names of their outputs, the lane rotation, the half select of the packer and the write select of each slot take about 420 LUT4, the parity of both slots 48, and the read select and its check about 100. Each slot needs its own write data, because the raw copy of one page and the packer of the next can write in the same cycle. One-hot slot states (4 LUT4 fewer, 2 flip-flops more) and a registered write select for the raw copy (3 fewer, 2 more) were tried and left out. Plain compares in place of the nibble compares add 38 CCU2C.

Each seed ran in its own build folder:

    make output-ooc SEED=1 BUILD=build/ooc-new-s1

| Run | Seed | core_clk before | core_clk after | tx_clk before | tx_clk after |
|---|---|---:|---:|---:|---:|
| bare unit, 100 MHz | 1 | 145.9 MHz | 151.6 MHz | 195.0 MHz | 187.6 MHz |
| bare unit, 100 MHz | 2 | 138.0 MHz | 149.7 MHz | 189.5 MHz | 190.5 MHz |
| bare unit, 100 MHz | 3 | 142.6 MHz | 140.2 MHz | 188.6 MHz | 195.7 MHz |
| with read flops, 100 and 165 MHz | 1 | 155.1 MHz | 139.1 MHz | 194.4 MHz | 193.8 MHz |
| with read flops, 100 and 165 MHz | 2 | 133.5 MHz | 152.3 MHz | 194.4 MHz | 194.1 MHz |
| with read flops, 100 and 165 MHz | 3 | 141.7 MHz | 142.4 MHz | 190.6 MHz | 192.0 MHz |

Every clock meets its target on the three seeds. The worst `tx_clk` path is still a DP16KD read port straight into a copy flop, with no LUT. The worst `core_clk` path with read flops runs from the packer's `head` register through six LUTs of the lane rotation and byte enables into the write data of a DP16KD on seeds 1 and 3. On seed 2 it starts at a control flop and ends, through the byte enables, at the clock enable of a ring byte. Routing still takes three quarters of it:

    clk-to-q  0.40  0.40 Source unit.packer.head_TRELLIS_FF_Q_DI_LUT4_Z_2_C_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
    logic     0.18  5.86 Source unit.buffer.gen_slot[1].even_memory.0.0_DIB8_LUT4_Z.F
    setup     0.18  7.19 Source unit.buffer.gen_slot[1].even_memory.0.0.DIA8
    1.65 ns logic, 5.53 ns routing

    clk-to-q  0.40  0.40 Source page_error_LUT4_D_C_TRELLIS_FF_Q.Q
    logic     0.18  5.85 Source unit.packer.byte_enable_LUT4_Z_9.F
    setup     0.00  6.56 Source unit.buffer.write_data_LUT4_Z_50_D_LUT4_Z_B_TRELLIS_FF_Q_1.CE
    1.48 ns logic, 5.09 ns routing

Not checked: the congestion map of the whole design was not made again, so the effect on its overused wires is not known, and the placer's wirelength estimate varies more between seeds than between the two sources. Grade 7 was not run. The lock-step covers the testbench's traffic only and is no proof of equivalence.

## Parity flag from a flop

In the routed whole design of commit 921c21e, `tx_clk` missed on seeds 1 to 3
on the path from an output buffer's parity check flops through the flag's OR,
across the device and through the transmitter's engine select
(runs/release-runs-921c21e.md). Commit a86a8c9 forms the flag before its flop,
a cycle after its data as before, so the unit's port leaves from a register.
`make output-lockstep` against commit 921c21e passed on seeds 1 and 2 and the
long run of seed 3 with no difference on either clock, and `make output-test`,
`make output-netlist-test` and `make netlist-unit-test` passed. Out of
context on seed 1 (`make output-ooc SEED=1`):

    ooc: core_clk: 153.7 MHz against 100.0 MHz met
    ooc: tx_clk: 190.4 MHz against 100.0 MHz met
    check_clocks: core_clk: 144.3 MHz against 100.0 MHz met
    check_clocks: tx_clk: 185.8 MHz against 165.0 MHz met

Seeds 2 and 3 were not run for this change.

## Not checked

The grade 7 figures are in the grade 7 record. The transmit path after the unit's read port, through the transmitter's eight-engine select, is not part of this run. With the block RAM's clock-to-output at 4.3 ns and one slot select, 2.4 ns of the 8 ns period remain for that select and its routing.
