# Transmitter read-data select in two LUT levels

The grade-7 routes of commit 7a60de1 missed `tx_clk` (125 MHz, 8.00 ns) at
115.00 MHz on seed 3 and 122.32 MHz on seed 4, and the same path was the
worst on seed 2, which met at 7.62 ns (runs/checks-7a60de1.md). Commit
f2b59b4 changes only `rtl/link/link_tx.sv`. The runs used Yosys 0.69,
nextpnr-ecp5 0.11.1 and Verilator 5.046.

## Cause

The path starts at an output buffer's block RAM output register, passes the
buffer's slot select, crosses the device to the transmitter and ends at the
CRC copy of the returned word. Seed 3:

    clk-to-q  0.84  0.84 Source engines[6].packer.buffer.gen_slot[0].gen_half[0].block.DOB16
    routing   1.57  2.40 Net engines[6].packer.buffer.held_even[34] (105,82) -> (104,81)
    logic     0.21  2.61 Source engines[6].packer.buffer.read_data_LUT4_Z_31.F
    routing   3.38  5.99 Net output_read_data[415] (104,81) -> (100,51)
    logic     0.21  6.20 Source transmitter.read_data_LUT4_Z_44_D_LUT4_Z_1_D_LUT4_Z.F
    routing   0.81  7.01 Net transmitter.read_data_LUT4_Z_44_D_LUT4_Z_1_D[3] (100,51) -> (100,51)
    logic     0.21  7.22 Source transmitter.read_data_LUT4_Z_44_D_LUT4_Z_1.F
    routing   0.53  7.75 Net transmitter.read_data_LUT4_Z_44_D[3] (100,51) -> (100,51)
    logic     0.21  7.96 Source transmitter.read_data_LUT4_Z_44.F
    routing   0.74  8.70 Net transmitter.read_data[31] (100,51) -> (100,51)
    setup     0.00  8.70 Source transmitter.crc_data_TRELLIS_FF_Q_35.M
    1.67 ns logic, 7.03 ns routing

The transmitter selects the answering engine's word with an AND-OR over its
one-hot copy of the frame's engine, which is 16 inputs a bit and fits two
LUT4 levels. ABC mapped 78 of the 128 bits of the two word registers
(`return_data` and `crc_data`) three levels deep, so the long route was
followed by three LUTs and two local routes.

## Fix

The select is now written as four kept pair terms, each the AND-OR of two
engines' selects and bits, and their OR. The keep attribute stops ABC from
merging the levels, so every bit is two LUT levels from the port. The logic
function is unchanged. `flow/lut_levels.py` counts the LUT levels from
`output_read_data` to every flop in the unit's netlist:

| Netlist of `link_tx` | Flop inputs at 2 levels | at 3 levels | LUT4 |
|---|---:|---:|---:|
| commit 7a60de1 | 50 | 78 | 1,966 |
| commit f2b59b4 | 128 | 0 | 1,936 |
| commit f2b59b4 without the keep (planted) | 44 | 84 | |

`make tx-read-levels` runs the count in CI with a limit of two levels, and
`make tx-read-levels-selftest` removes the keep from a copy and must see it
rejected at three, which it is.

## Checks

`make link-tx-test` passed (16 passed, 0 failed). `make link-tx-lockstep`
matched commit 96fda14 on seeds 1 and 2, 4,800,000 output samples each with
no difference. `make link-tx-ooc SPEED=7` gave the transmitter 175.9 MHz
against 166 on seed 1, against 169.6 to 175.0 MHz before
(runs/ooc-tx-grade7-rev3.md). The whole design loses 48 LUT4.

## Routes

The grade-7 routes of both commits came from clean clones
(runs/checks-7a60de1.md, runs/release-runs-f2b59b4.md). Each netlist places
differently on the same seed, so a seed's change is not the select's alone.

| Grade-7 seed | `tx_clk` at 7a60de1 (MHz) | `tx_clk` at f2b59b4 (MHz) |
|---:|---:|---:|
| 1 | not finished | 126.79 |
| 2 | 131.22 | 129.43 |
| 3 | 115.00, missed | 136.72 |
| 4 | 122.32, missed | 131.42 |

On commit f2b59b4 no seed's worst `tx_clk` path runs through the read data.

## Not run

Only seed 1 of the out-of-context run was made. The check counts LUT levels
in the unit's own netlist, not in the flattened netlist of the whole design,
where the kept net `transmitter.read_pair` is present but not counted.
