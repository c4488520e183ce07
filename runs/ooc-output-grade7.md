# Output unit out of context, grade 7

The final output unit of the grade 8 record (step 14) was placed and routed for speed grade 7 with the same netlist and targets, the unit wrapped with the transmitter's read flops:

    nextpnr-ecp5 --85k --package CABGA381 --speed 7 --seed N --json build/output/ooc-clocks/output_unit_ooc.json \
      --out-of-context --placer static --pre-pack tb/output/ooc_clocks.py --report report.json
    python3 tb/output/check_clocks.py report.json core_clk=100 tx_clk=165

You get the same run from `make output-ooc SPEED=7`.

| Seed | core_clk (target 100 MHz) | tx_clk (target 165 MHz, required 125 MHz) |
|---|---|---|
| 1 | 111.6 MHz | 150.2 MHz, target missed |
| 2 | 110.8 MHz | 151.3 MHz, target missed |
| 3 | 116.2 MHz | 140.3 MHz, target missed |
| 4 | 113.4 MHz | 150.4 MHz, target missed |

The core clock meets its target on every seed. The transmit side meets the required 125 MHz but not the 165 MHz target. Its worst path is the block RAM output through the slot select, and the block RAM's clock-to-output alone is 5.05 ns on grade 7 (seed 3):

    clk-to-q  5.05  5.05 Source unit.buffer.gen_slot[1].odd_memory.0.0.DOB7
    logic     0.21  7.01 Source output_read_data_LUT4_Z_31.F
    setup     0.00  7.13 Source read_data_TRELLIS_FF_Q_55.DI
    5.25 ns logic, 1.88 ns routing

At 125 MHz between 0.9 and 1.4 ns remain for the transmitter's eight-engine select and its routing, which is not enough. The read port has to take a second cycle, with the block RAM's output register in use, before the transmitter closes on grade 7. That changes the read latency of the specification's `output_read_*` port, so it was not done here. No other change for grade 7 was tried.

## Remeasured at commit 5df9872

Both steps were run again on grade 7 on commit 5df9872, after the unit was rebuilt for size and its read data registered, with each seed in its own build folder:

    make output-ooc SPEED=7 SEED=1 BUILD=build/ooc-runs/g7-s1
    make output-ooc SPEED=7 SEED=2 BUILD=build/ooc-runs/g7-s2

| Run | Seed | core_clk before | core_clk after | tx_clk before | tx_clk after |
|---|---|---:|---:|---:|---:|
| bare unit, 100 MHz | 1 | not run | 131.7 MHz | not run | 161.7 MHz |
| bare unit, 100 MHz | 2 | not run | 132.1 MHz | not run | 161.8 MHz |
| with read flops, 100 and 165 MHz | 1 | 111.6 MHz | 128.8 MHz | 150.2 MHz | 164.5 MHz, missed |
| with read flops, 100 and 165 MHz | 2 | 110.8 MHz | 129.3 MHz | 151.3 MHz | 163.3 MHz, missed |

`make output-ooc SPEED=7` fails on both seeds:

    ERROR: Max frequency for clock   'tx_clk': 164.50 MHz (FAIL at 165.02 MHz)
    check_clocks: tx_clk: 164.5 MHz against 165.0 MHz MISSED

The core clock meets 100 MHz with 29% to spare. The transmit side misses 165 MHz by 0.5 MHz on seed 1 and 1.7 MHz on seed 2 (0.3% and 1.0%), and a 167 MHz figure by 1.5% and 2.2%. It is 31% over the required 125 MHz. The netlist is the grade 8 netlist, so the unit has the same size on both grades.

The worst `tx_clk` path is the DP16KD read port straight into the copy flop, with no LUT between them. The read port alone takes 5.05 ns on port B and 4.85 ns on port A, which leaves about 1.0 ns of a 165 MHz period and 0.9 ns of a 167 MHz period for one route:

    clk-to-q  5.05  5.05 Source unit.buffer.gen_slot[1].odd_memory.0.0.DOB17
    setup     0.00  6.12 Source unit.buffer.copied_odd_TRELLIS_FF_Q_71.M
    5.05 ns logic, 1.08 ns routing

No placement can shorten that path much, so the transmit target on grade 7 needs the DP16KD's own output register, which Yosys 0.69 does not map.

The worst `core_clk` path on seed 1 runs from the packer's `head` register through six LUTs of the lane rotation and byte enables into a DP16KD's write data (1.91 ns logic, 5.86 ns routing). On seed 2 it starts at a flop of the completion bookkeeping and runs through the completion slot and ready terms, the activate term and the command pipeline's `s2_final` and `s2_literal` terms into the clock enable of the packer's `head` (six LUTs, 1.71 ns logic, 6.02 ns routing, one net of 1.83 ns).

## Earlier grade 7 runs

| Step of the grade 8 record | Seeds | core_clk | tx_clk | Cause |
|---|---|---|---|---|
| 8 | 1 | 101.9 MHz | 133.7 MHz | parity flag behind an eight-level XOR and OR chain |
| 9 | 1 | 97.8 MHz, missed | 134.2 MHz | the same chain with the slot select moved |
| 10 | 1 and 2 | 100.4 and 98.8 MHz, one missed | 118.8 and 124.4 MHz, required rate missed | byte checks straight behind the block RAM |
| 11 | 1 to 4 | 94.1 to 100.9 MHz, three seeds missed | 142.5 to 150.2 MHz | match code and stream length sum in one cycle |
| 13 | 1 to 4 | 112.6 to 113.9 MHz | 137.5 to 150.7 MHz | none, the block RAM output as above |
