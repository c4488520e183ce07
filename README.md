# reach-lzo

reach-lzo is an eight-stream LZO1X swap-page compressor for the Lattice
LFE5U-85F (CABGA381). A host sends 4 KiB pages over a ten-lane LVDS link at
500 Mb/s a lane, and each page comes back on a second ten-lane link as a
standard LZO1X stream that `lzo1x_decompress_safe` reads, or raw when the
stream would be longer than the threshold register. The target is 120,000
pages a second within 200 us of latency on speed grade 8, and then on grade 7
with the same pins, clocks and rates.

The design is described in doc/specification.rst, the ports, pins and
registers in doc/interface.rst, and the review of the plan in
doc/design_review.rst.

## Building and testing

You need Yosys, nextpnr-ecp5 with the Trellis database, ecppack, Verilator,
g++ and Debian's liblzo2-dev. The test command, which CI runs through
`.ci/run`, is:

    make test

It lints the RTL, runs the model and decoder tests, the unit testbenches and
the short top-level testbench, synthesizes the whole design and packs it for
the device.

| Target | What it does | In CI |
|---|---|---|
| `make test` | everything below marked yes | yes |
| `make lint` | Verilator lint of the whole design | yes |
| `make model-test` | bit-exact model unit tests and liblzo2 round trip | yes |
| `make decoder-test` | independent decoder tests and round trip | yes |
| `make unit-test` | unit testbenches of every RTL unit | yes |
| `make sim` | short top-level testbench through the pins | yes |
| `make synth` | Yosys `synth_ecp5` of the whole design | yes |
| `make pack-check` | pin plan check and nextpnr pack | yes |
| `make model` | Murphi protocol and pipeline models | no |
| `make pnr SEED=n SPEED=8` | place and route, timing check | no |
| `make fullrate`, `make hammer` | full-rate Verilator runs | no |

## Status

This section is updated with every change that moves a figure.
