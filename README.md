# reach-lzo

reach-lzo is an eight-stream LZO1X swap-page compressor for the Lattice
LFE5U-85F (CABGA381). A host sends 4 KiB pages over a ten-lane LVDS link at
500 Mb/s a lane, and each page comes back on a second ten-lane link as a
standard LZO1X stream that `lzo1x_decompress_safe` reads, or raw when the
stream would be longer than the threshold register. The target is 120,000
pages a second within 200 us of latency on speed grade 8, and then on grade 7
with the same pins, clocks and rates.

The design is described in doc/specification.rst, the ports, pins, registers
and timing budgets in doc/interface.rst, and the review of the plan with the
test that covers each finding in doc/design_review.rst. Run records are in
runs/.

## Building and testing

You need Yosys (with `synth_ecp5`), nextpnr-ecp5 with the Trellis database,
ecppack, Verilator 5, Icarus Verilog, g++ and Debian's liblzo2-dev. `make
model` also needs Debian's rumur. The test command, which CI runs through
`.ci/run` on a clean checkout, is:

    make test

It lints the RTL, checks the constraints and flow settings, runs the model
and decoder tests, every unit testbench, the top-level testbench through the
pins and a four-state run of the top level, synthesizes the whole design,
checks that no domain reset reaches a clock enable,
checks the pin plan, packs the netlist for the device and runs the
planted-fault table. Build products go to
build/, which you can make a link to a cache folder.

| Target | What it does | In CI |
|---|---|---|
| `make lint` | Verilator lint of the whole design | yes |
| `make constraints-check` | LPF against the pin table and clock plan, flow settings against the device and grade | yes |
| `make model-test` | bit-exact model tests, fixed vectors and the liblzo2 round trip | yes |
| `make decoder-test` | independent decoder tests and the round trip of every model stream | yes |
| `make unit-test` | unit testbenches of the engine, output unit, hash banks, receiver, transmitter and registers | yes |
| `make sim` | seven top-level scenarios through the pins | yes |
| `make synth` | Yosys `synth_ecp5` of the whole design | yes |
| `make resets` | no domain reset enables a flop in the netlist, and a planted case is rejected (`resets-selftest`) | yes |
| `make crossings-selftest` | the routed crossing check rejects a planted late crossing | yes |
| `make pack-check` | pin plan check, a planted pin fault, nextpnr pack | yes |
| `make xcheck-top` | Icarus four-state run of the top level through reset | yes |
| `make netlist-ram-test` | block RAM netlist model against the RTL memories | yes |
| `make mutation-test` | planted faults in copies of the design, each must be caught | yes |
| `make model` | Murphi protocol and pipeline models | no |
| `make model-report` | compression and cycle estimate over 10,000 pages | no |
| `make model-cycle-compare` | cycle estimate against the engine RTL, page by page, within 2% per class | no |
| `make fullrate`, `make hammer`, `make saturate` | full-rate Verilator runs | no |
| `make coverage` | line coverage of the RTL under the top-level bench | no |
| `make netlist-smoke` | smoke scenario on the synthesized netlist (about 17 minutes) | no |
| `make ooc` | out-of-context timing of each unit | no |
| `make pnr SEED=n SPEED=8` | place and route with router1, pin, crossing and timing checks | no |
| `make release-pnr` | place and route on seeds 1 to 4 (use `-j4`) | no |
| `make results` | every recorded result from committed files | no |

## Status

Figures below come from the runs named with them, made on the commit given in
each run record.

### Met

- The whole product is built in SystemVerilog at full size: eight engines,
  sixteen shared hash banks, ten lanes each way with DELAYF, IDDRX2F and
  ODDRX2F cells, two PLLs and the SPI register port.
- The RTL matches the bit-exact model byte for byte on every page of every
  top-level scenario and unit testbench, and every stream round-trips through
  the project's own decoder and liblzo2 (`make sim`, `make model-test`,
  `make decoder-test`).
- The model reports compression ratio and fallback share over 10,000
  generated pages: a stream ratio of 1.67 and 20.2% raw pages at the default
  threshold of 3,584 (runs/model-report.md, commit 75f7034). Its cycle
  estimate is within 0.2% of the engine RTL for every page class
  (`make model-cycle-compare`, runs/model-cycle-estimate.md).
- In Verilator at a 75 MHz `core_clk`, the full-rate mixed corpus completes
  119,985 pages a second at 120,000 offered with the largest latency 108.9
  us, the hammer corpus 119,994 with 88.6 us, and the hammer corpus offered
  at 140,000 completes 122,598 pages a second with 143.1 us
  (runs/sim-fullrate.md, commit b381d4c).
- Text pages take 4,671 cycles on average at a 90% grant rate, under the
  4,700-cycle cap of the latency derivation (runs/ooc-engine-grade8.md).
- Both Murphi models pass, and each reviewed failure case is shown as a
  counterexample with its fix removed (runs/murphi-protocol.md,
  runs/murphi-pipeline.md).
- The top-level bench covers 95.0% of the RTL's lines (runs/coverage.md,
  commit d9151a6), and a four-state Icarus run shows no unknown control
  signal after reset (runs/xcheck-top.md). The smoke scenario passed on the
  synthesized netlist of commit 6bf1f39 but fails on the current one (see
  the known issues).
- Every clock crossing is listed in the specification's crossing table, and
  `make pnr` fails on a routed crossing whose clock pair or capture cell the
  table lacks or whose delay exceeds a period of the faster clock. Seven of
  the eight routed seeds of commits 75f7034, 5ead0a8 and 93b51b4 pass. Seed 4
  of commit 93b51b4 has an 8.29 ns path from `rx_clk` into `core_clk` against
  8 ns (runs/signoff-checks.md).
- Every port has its pin, bank and I/O standard, checked against the Trellis
  database (`make pack-check`), and the netlist packs for the device.
- Planted faults in the engine, hash banks, output unit, receiver, pin
  constraints and flow settings are each caught (`make mutation-test`,
  tests/mutation/faults.tsv).

### Open

The design places and routes on grade 8 with router1 (runs/pnr-grade8-routed.md).
On commit 93b51b4, which registers the page writes beside each engine and
the output buffer reads, seed 2 meets `rx_clk` (161.37 MHz), `tx_clk` (129.79
MHz) and `osc_clk`, and seed 3 meets `rx_clk` (136.57 MHz) and misses
`tx_clk` by 0.33 MHz (124.67 MHz). `core_clk` reaches 46.34 and 47.26 MHz
against 75 on those seeds, and 42.85 to 46.61 MHz on the five routed seeds of
the earlier commits 75f7034 and 5ead0a8. Grade 7 has not been started. The
units alone meet their out-of-context aims except the hash banks. Everything
open is in the known issues below.

## Known issues

Every missed target, failing or missing check and unbuilt part is listed
here with its reason.

| Item | Status and reason |
|---|---|
| Timing closure on grade 8 | Not met. `core_clk` reaches 42.85 to 47.26 MHz against 75 on the seven routed seeds of commits 75f7034, 5ead0a8 and 93b51b4 (runs/pnr-grade8-routed.md). Its path is the lookup grant's round trip from an engine across the device to a bank's arbiter and back to another engine in one cycle, with about 18 of its 21 to 22 ns in routing. A registered grant would change the specification's lookup timing. On commit 93b51b4 `rx_clk` and `tx_clk` are met on seed 2 and `tx_clk` misses by 0.33 MHz on seed 3. Seeds 1 and 4 of that commit had not finished routing when this was written. |
| Smoke test on the netlist | Fails on commits 5ead0a8, c7861d2 and 51125c3, and passed on commit 6bf1f39 (runs/netlist-smoke.md). Every page gets the model's status, length and header, but the payloads after the first page differ from their first byte, so the netlist's path from the output units to the pins differs from the RTL's. The cause lies in the size work on the output unit, the link units or the resync slices and has not been traced. |
| Grade 7 | Not built. It follows grade-8 closure. |
| Hash banks out of context | 97.5 MHz on one seed against the 100 MHz aim, a third above `core_clk` (runs/slim-hash.md, earlier 89.2 MHz in runs/ooc-hash-grade8.md). The worst path runs from the DP16KD output through the tag compare and the result gathering. A fourth result cycle would change the specification's timing and was not made. |
| Unit sizes against the estimates | Recorded, not padded or cut. After the units were rebuilt for size (runs/slim-engine.md, runs/slim-hash.md, runs/slim-output.md, runs/slim-link.md), in LUT equivalents at commit 75f7034: engines 21,144 against 25,600, hash banks 15,275 against 4,500 (about 6,000 expected), output units 11,584 against 7,200, transmitter, queue and snapshot 3,435 against 2,200. The whole design is 55,798 against 52,000, down from 69,551. |
| Engine cycles per page | Text pages average 4,671 cycles at a 90% grant rate, under the 4,700-cycle cap of the latency derivation, but the slowest of 150 reaches 4,797, so the cap does not hold for every page (runs/ooc-engine-grade8.md). The full-rate runs stay within 200 us, with 143.1 us the largest latency at 140,000 pages a second offered (runs/sim-fullrate.md). |
| Hold timing | nextpnr-ecp5 0.11.1 checks hold after routing on every path within a clock and between related clocks, and prints the violating paths only when there are some. None of the eight routed seeds of commits 75f7034, 5ead0a8 and 93b51b4 has a hold violation, and no hold slack is printed for them. `make pnr` now fails on any hold violation (runs/signoff-checks.md). |
| Line coverage | 95.0% of all RTL lines under the top-level bench (commit d9151a6). In the run on commit b5c1073 a transmit reset with a posted but unsent completion, a framing loss after a header was accepted and a parity error while compressing were never reached (runs/coverage.md). The 36 lines unhit on commit d9151a6 have not yet been traced to cases. The unit benches other than the hash banks write no coverage data yet. |
| Four-state run of the hash banks as RTL | Icarus cannot elaborate rtl/hash as written, so the four-state run takes that unit as Yosys writes it after `proc`, which is the stricter form (runs/xcheck-top.md). The run sends no pages and applies no soft reset. |
| Bitstream | `ecppack` packs the routed configuration of commit 75f7034 (runs/pnr-grade8-routed.md). No bitstream of a design that meets timing exists. |
| Resync snapshot timing | The protocol model requires the snapshot to wait until no slot handshake is in flight, and the RTL does not wait (runs/murphi-protocol.md). A claim crossing at that moment could complete a page that the host has already failed. |
| Core reset against slot events | The protocol model requires the core side of each slot handshake to discard claim and complete events after a core reset until the next LINKUP. The RTL acts on them from the first cycle after the reset. |
| Complete event after its claim | The protocol model requires a frame's complete event to wait for its claim handshake. The receiver relies on the timing margin of a frame cut just after its header, which has not been proven. |
| Receive clock return | The protocol model counts the receive clock as back only when no slot is left claimed. The link supervisor does not look at the slot states. |
| Training word rounds | The protocol model shows that leftover locked training words of one training could finish the next. The RTL relies on the leftover tail being shorter than the 16 good words that lock a receiver. |
| Event counters | Two events of one kind within one `osc_clk` period cancel in the pulse crossing, so both are lost. Only control-word CRC errors can come that close. |
| SPI across a reset release | A transfer in progress when `rst_n` releases is counted from its middle. The interface description asks for a 0.2 us gap. |
| Output unit on grade 7 | The read side reaches 140 to 151 MHz out of context against the 165 MHz aim (runs/ooc-output-grade7.md). |
| Slowest legal word rate | The specification gives no host clock tolerance, so the slow-host test uses 250 ppm. |
| Release runs | Not yet made from a clean checkout. |
| Configuration flash | The dual-boot image arrangement is a board and programming matter and is not exercised here. |

Figures in this guide come from the runs named with them. The commit of each
run is given in its record in runs/.
