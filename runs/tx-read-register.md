# Registered output buffer read

The output buffer now returns its read data from flops instead of straight
from the block RAM, so the read port takes one more `tx_clk` cycle. The
change was made because the routed grade 8 design of runs/pnr-grade8-routed.md
missed `tx_clk` at 110.85 MHz (seed 2) and 104.89 MHz (seed 4). Its worst path
ran from an output buffer's DP16KD read port (4.26 ns clock to output) through
the buffer's slot select and the transmitter's engine select into the
transmitter's return data register, 4.98 ns of logic and 4.04 ns of routing.

## Design

The buffer already copied the read entries of both slots into flops every
cycle, for the parity check. The read data is now selected from that copy, with
the slot delayed to match, so the DP16KD output reaches only flops and the slot
select and the engine select share the next cycle. No flop was added in the
buffer. The parity flag is still produced in the same cycle as before, which is
now one cycle after its data instead of two.

Yosys 0.69 does not map the stage into the DP16KD's own output register. Its
ECP5 block RAM library has no output register option, and the mapping sets
`REGMODE_A` and `REGMODE_B` to `NOREG`. All 112 DP16KD cells of the synthesized
netlist carry `NOREG` on both ports, the 32 of the output buffers included, so
the stage is in fabric flops.

The transmitter adds one stage (`read_staged`) between the issued read and the
cycle in which it registers the returned word. It now checks the parity flag
in the cycle the registered word is valid (`return_valid`), not a cycle later.

| Cycles after the read enable | Before | After |
|---|---:|---:|
| read data at the buffer | 1 | 2 |
| parity flag at the buffer | 3 | 3 |
| returned word registered in the transmitter | 2 | 3 |
| parity flag checked by the transmitter | 3 | 3 |

Frames, CRCs and the end word are unchanged. A parity error in any payload word
still turns the frame's end word into 0xE1, and the check now comes a cycle
earlier relative to the word. The read occupancy counts a read from its issue
to its removal from the payload FIFO, so the FIFO bound does not depend on the
read latency. Each frame's payload arrives one cycle later after its record is
taken, which shows in back-to-back full-size frames: 839.0 cycles from start to
start, against 838.0 before (link transmitter bench, seed 1).

## Tests

The runs were made on the working tree over commit 5bcbe1a with Yosys 0.69,
Verilator 5.046 and nextpnr-ecp5 0.11.1. The output unit bench and the link
transmitter bench both model the read latency, so both were changed to data two
cycles after the enable and the flag one cycle after its data. Built against
the previous buffer and transmitter, the changed benches fail (output unit
`36 passed, 574 failed`, link transmitter `3 passed, 11 failed`).

| Target | Result |
|---|---|
| `make lint` | `lint: clean` |
| `make output-test` | `610 passed, 0 failed`, counters `parity 12/12` |
| `make output-netlist-test` | `289 passed, 0 failed` |
| `make link-tx-test` | `14 passed, 0 failed` |
| `make sim` | `sim: all 7 scenarios passed` |
| `make xcheck-top` | `52 passed, 0 failed`, 48 of 48 signals never unknown |
| `make synth` | `synth: 50173 LUT4 in the flattened netlist` |
| `make resets` | `check_resets: all 5 domain resets enable no flop` |
| mutation M004 | `M004  caught   output-test`, `1 passed, 0 failed` |

## Area and timing

| Netlist | LUT4 | TRELLIS_FF | DP16KD |
|---|---:|---:|---:|
| whole design, before | 50,146 | 37,663 | 112 |
| whole design, after | 50,173 | 37,664 | 112 |
| `output_buffer`, before and after | 171 | 166 | 4 |
| `link_tx`, before | 1,554 | 569 | 0 |
| `link_tx`, after | 1,581 | 570 | 0 |

`make output-ooc` places the output unit with the transmitter's read flops
around it. On seed 1 its `tx_clk` went from 172.6 MHz to 194.4 MHz. The worst
transmit path is now the DP16KD read port into a copy flop, 4.26 ns clock to
output and 0.88 ns of routing.

The whole design was placed and routed once with `make pnr SEED=2`
(`ROUTER=router1`), routing in 1,788 seconds. `tx_clk` now meets 125 MHz.
`rx_clk` missed on this placement, although it met on the same seed with the
previous netlist, and no other seed was run. All 11 clock crossings stay within
a period of their faster clock.

| Clock | Target (MHz) | Before, seed 2 (MHz) | After, seed 2 (MHz) | Result |
|---|---:|---:|---:|---|
| `core_clk` | 75 | 46.61 | 46.14 | missed |
| `rx_clk` | 125 | 130.65 | 121.18 | missed |
| `tx_clk` | 125 | 110.85 | 131.98 | met |
| `osc_clk` | 25 | 104.23 | 100.96 | met |

The worst `tx_clk` path now runs from a parity check flop in engine 6's output
buffer through the flag select into the transmitter's error flag, 1.48 ns of
logic and 6.10 ns of routing.
