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
and decoder tests, every unit testbench and the top-level testbench through
the pins, synthesizes the whole design, checks the pin plan, packs the
netlist for the device and runs the planted-fault table. Build products go to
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
| `make pack-check` | pin plan check, a planted pin fault, nextpnr pack | yes |
| `make mutation-test` | planted faults in copies of the design, each must be caught | yes |
| `make model` | Murphi protocol and pipeline models | no |
| `make model-report` | compression and cycle estimate over 10,000 pages | no |
| `make fullrate`, `make hammer` | full-rate Verilator runs | no |
| `make ooc` | out-of-context timing of each unit | no |
| `make pnr SEED=n SPEED=8` | place and route, pin and timing check | no |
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
  threshold of 3,584 (runs/model-report.md).
- Both Murphi models pass, and each reviewed failure case is shown as a
  counterexample with its fix removed (runs/murphi-protocol.md,
  runs/murphi-pipeline.md).
- Every port has its pin, bank and I/O standard, checked against the Trellis
  database (`make pack-check`).

### Open

See the known issues below. The main open items are timing closure of the
whole device on grade 8, the grade-7 build, and the release runs from a
clean checkout.

## Known issues

| Item | Status and reason |
|---|---|
| Timing closure on grade 8 | Not met. See runs/pnr-grade8.md for the achieved frequency per clock and the cause. |
| Grade 7 | Not built. It follows grade-8 closure. |
