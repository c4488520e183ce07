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

## Earlier grade 7 runs

| Step of the grade 8 record | Seeds | core_clk | tx_clk | Cause |
|---|---|---|---|---|
| 8 | 1 | 101.9 MHz | 133.7 MHz | parity flag behind an eight-level XOR and OR chain |
| 9 | 1 | 97.8 MHz, missed | 134.2 MHz | the same chain with the slot select moved |
| 10 | 1 and 2 | 100.4 and 98.8 MHz, one missed | 118.8 and 124.4 MHz, required rate missed | byte checks straight behind the block RAM |
| 11 | 1 to 4 | 94.1 to 100.9 MHz, three seeds missed | 142.5 to 150.2 MHz | match code and stream length sum in one cycle |
| 13 | 1 to 4 | 112.6 to 113.9 MHz | 137.5 to 150.7 MHz | none, the block RAM output as above |
