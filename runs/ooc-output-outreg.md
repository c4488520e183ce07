# Output buffer read through the block RAM output register

The output unit with the transmitter's read flops was placed and routed out of
context on speed grade 7 at seeds 1, 2 and 3 and on grade 8 at seed 1, with
Yosys 0.69 and nextpnr-ecp5 0.11.1, each run in its own build folder:

    make output-ooc SPEED=7 SEED=1 BUILD=build/final-g7-s1

The figures before the change are those of commit e77bde4 in
runs/ooc-tx-grade7-rev3.md. The output unit's sources and its timing wrapper
did not change between that commit and 96e53b6, where this work starts. The
figures after it are from commit 5178d6f, and commit d5615aa, which differs
only in a tied-off output enable, gave the same figures.

## Cause

On every grade 7 seed the worst `tx_clk` path ran from the DP16KD's data
output, 5.05 ns after the clock, over one route into the fabric copy flop.
Yosys maps no output register into the DP16KD, so the copy sat in fabric and
the path closed only when that route stayed under 1.01 ns.

## Fix

The buffer's four DP16KD are now instantiated in synthesis, in the 36-bit mode
with `REGMODE_A` and `REGMODE_B` both `OUTREG`. In that mode the word is read
on port B, whose `CLKB`, `OCEB` and `RSTB` run the output register. `CEB` is
the slot's read enable, `OCEB` is tied high and `RSTB` low, so the register
loads the read latch in every cycle and is never reset, exactly as the fabric
copy did. `OCEA` is tied high and `RSTA` low as well, because no document at
hand says which port's controls the device takes for the low half of a 36-bit
word. nextpnr's ECP5 packer, converting a 36-bit PDPW16KD, sets both register
modes alike and wires the reset to both ports, but the output enable to port B
only. The block RAM model of the netlist tests already had this mode. The
simulation branch of the buffer keeps its arrays, with the read latch and a
flop standing for the output register, so the output unit's testbench flips
stored bits as before.

The first trial kept the parity check behind the slot select. With the
check's start points fixed at the block RAM sites, ABC mapped the select and
the check six LUTs deep, and `tx_clk` reached 149.4 and 160.5 MHz on seeds 1
and 2. Checking both slots straight from their registers, masked by a flop
that marks the answering slot, still came out six levels deep (152.2 and
153.4 MHz). The check now holds four LUT levels with keep attributes: two
4-bit parities per byte, the byte's error masked by its slot, and two levels
of OR. Each masking flop equals `copy_done` together with the old slot select
for its slot in every cycle, so the flag is unchanged.

A cheaper form was tried as well. It kept the check behind the shared slot
select and held select and check at five levels with keep attributes, for 6
more cells than before the change. It reached 167.6, 167.8 and 168.8 MHz on
seeds 1 to 3, but with `OCEA` tied high and the same logic written slightly
differently it fell to 161.2, 166.4 and 163.7 MHz (192.8 on grade 8), so its
slack of about 0.1 ns depends on placement alone. It was not kept.

Seed 1's worst path after the change:

    clk-to-q  0.84  0.84 Source unit.buffer.gen_slot[1].gen_half[0].block.DOB12
    setup     0.00  5.78 Source unit.buffer.read_parity_error_TRELLIS_FF_Q.DI
    1.67 ns logic, 4.12 ns routing
    Info: Max frequency for clock   'tx_clk': 172.86 MHz (PASS at 165.02 MHz)

On every run the worst `tx_clk` path is this one, from an output register
through the four levels into `read_parity_error`.

## Result

| Run | Clock | Target MHz | Before, seed 1 | Seed 2 | Seed 3 | Grade 8, seed 1 | After, seed 1 | Seed 2 | Seed 3 | Grade 8, seed 1 |
|---|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| `output_unit_ooc` | `tx_clk` | 165 | 162.3, missed | 159.2, missed | 162.4, missed | 185.9 | 172.9 | 189.6 | 200.4 | 212.7 |
| `output_unit_ooc` | `core_clk` | 100 | 128.7 | 127.7 | 128.8 | 154.7 | 125.2 | 132.5 | 129.1 | 147.5 |
| `output_unit` | `tx_clk` | 100 | 160.7 | 161.9 | 158.5 | 187.2 | 179.8 | 196.7 | 184.1 | 215.6 |
| `output_unit` | `core_clk` | 100 | 124.8 | 132.1 | 128.4 | 148.1 | 131.9 | 123.2 | 127.7 | 147.5 |

Figures in MHz. `make output-ooc SPEED=7` now passes on all three seeds. The
`core_clk` side did not change, and its figures move with placement only.

Packed alone (`synth_ecp5 -nowidelut` of the unit, then `nextpnr-ecp5 --85k
--package CABGA381 --out-of-context --pack-only`):

| Synthesis | TRELLIS_COMB before | After | TRELLIS_FF before | After |
|---|---:|---:|---:|---:|
| flattened | 1,423 | 1,446 | 1,491 | 1,348 |
| hierarchy kept | 1,428 | 1,443 | 1,491 | 1,348 |

The flops fall by 143: the 144 copy flops and `copy_done` are gone, and two
masking flops were added. The logic grows by 15 to 23 cells, which misses the
aim of a growth of no more than a few cells. Each slot's bytes now have their
own parity trees (16 instead of 8), where the old check shared the slot select
with the read data. The two forms that kept the shared select grew by 5 and 6
cells and missed timing or closed only by chance, as described above. Across
the eight output units the change adds 120 to 184 cells and removes 1,144
flops.

## Checks

Run on the final source:

| Check | Result |
|---|---|
| `make output-test` | 610 passed, 0 failed |
| `make output-lockstep` | 0 core and 0 tx edges with a difference on seeds 1, 2 and 3 (long) against commit 813bea6 |
| `make output-netlist-test` | 289 passed, 0 failed, with the four DP16KD as cells on the block RAM model |
| `make netlist-unit-test` | 5 units match their netlists, the output unit in 6,300,000 output samples with 23,332 changes of `output_read_data` |
| `make xcheck-top` | no unknown control signal after reset |
| `make lint` | clean |
| `make mutation-check` | table well formed, no row names the buffer |

The netlist test was seen to fail with the register modes set to `NOREG` in a
copy of the buffer (266 of 289 tests failed on wrong payload bytes). The
output test was seen to fail with the two masking flops swapped in a copy (8
tests failed with a flipped bit not flagged).

## Not run

The whole design was not synthesized, packed or routed with the change, so
the whole-design cell count and the grade-7 route are not known. The netlist
lock step drives no parity error, so the check's flag is exercised only in the
RTL simulation, on the simulation branch of the buffer. `make coverage`,
`make netlist-ram-test` and the top-level simulations were not run.
