# I/O budgets on grades 8 and 7

The receive, transmit and SPI budgets of doc/interface.rst (section Timing
budgets) took the device's DDR cell figures from the worked examples of the
ECP5 and ECP5-5G High-Speed I/O Interface technical note unscaled, with no
statement of the grade they hold for. They now give a grade-8 and a grade-7
figure for every term. The cell figures of both grades come from the Project
Trellis timing database (`ECP5/timing/speed_8` and `speed_7`, `cells.json`),
which `flow/io_cell_delays.py` reads where it is installed.

    make io-delays
    make io-delays-selftest

Both run in under a second and are CI stages.

## Cell figures

The lowest and highest of each entry's three corner figures, in ps:

    Cell figure                          Grade 8 (ps)   Grade 7 (ps)   Change
    LVDS input buffer                             437       465..467      +30
    LVDS output buffer                       957..959     1011..1013      +54
    IDDRX2F data setup                            284            365      +81
    IDDRX2F data hold                              98             55      -43
    IDDRX2F edge clock pulse                     1250           1524     +274
    IDDRX2F word clock to output                  353            403      +50
    ODDRX2F edge clock to output             973..977     1131..1141     +164
    ODDRX2F word setup                             92            103      +11
    ODDRX2F edge clock pulse                     1250           1425     +175
    LVCMOS33 input buffer                    921..970      956..1055      +85
    LVCMOS33 output buffer                 1819..2193     1903..2433     +240
    LVCMOS33 output enable                 2113..2542     2158..2783     +241
    fabric flip-flop clock to output         329..395       379..460      +65

The database has no entry for DELAYF, ECLKSYNCB or CLKDIVF, and no jitter.
The edge clock's half period at 250 MHz (2,000 ps) is above the IDDRX2F and
ODDRX2F minimum pulse widths of both grades (1,524 ps at most, grade 7).

nextpnr-ecp5 0.11.1 does not use these entries. A probe of one fabric
flip-flop into an ODDRX2F, and of an IDDRX2F into a flip-flop, both on an
ECLKSYNCB and CLKDIVF from pin G3, was placed and routed on both grades:

    module top(input clk_in, input d, output q);
      wire eclk, sclk;
      ECLKSYNCB sync(.ECLKI(clk_in), .STOP(1'b0), .ECLKO(eclk));
      CLKDIVF #(.DIV("2.0")) div(.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(sclk));
      reg r = 0;
      always @(posedge sclk) r <= d;
      ODDRX2F cell(.SCLK(sclk), .ECLK(eclk), .RST(1'b0), .D0(r), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(q));
    endmodule

    nextpnr-ecp5 --85k --package CABGA381 --speed 7 --json top2.json --lpf top2.lpf --report r2_7.json

The IDDRX2F probe has an IDDRX2F on `d` in its place, with `Q0` into the
flip-flop. Both were synthesized with `synth_ecp5` and routed in build/,
with grades 8 and 7 read from the path reports of the JSON report:

| Arc in the nextpnr report | Grade 8 | Grade 7 | Database, grade 8 and 7 |
|---|---:|---:|---:|
| ODDRX2F `TXDATA0` setup | 0.10 ns | 0.10 ns | 92 and 103 ps |
| IDDRX2F `RXDATA0` clock to output | 0.50 ns | 0.50 ns | 353 and 403 ps |
| PIO input buffer (source at the pin) | 0 | 0 | 437 to 467 ps (LVDS) |
| fabric flip-flop clock to output | 0.395 ns | 0.46 ns | 395 and 460 ps |

nextpnr times the fabric with the grade's figures but the I/O logic with
fixed ones and the PIO buffers not at all, so the budgets take the database.
On grade 7 the ODDRX2F word setup is 3 ps above the 0.10 ns that nextpnr
charges, so a routed `tx_clk` path into an ODDRX2F is 3 ps optimistic there.

## Budgets

The technical note's aligned receive window (688 ps) and aligned transmit
skew (±160 ps) are taken as grade-8 figures and scaled for grade 7 by the
largest grade-7 to grade-8 ratio among the database figures of the cells in
their path. The script's derived lines:

    receive scale                               1.000          1.285   IDDRX2F data setup
    transmit scale                              1.000          1.168   ODDRX2F edge clock to output
    IDDRX2F setup plus hold                       382            420   ps
    LVDS input spread                               0              2   ps
    ODDRX2F and LVDS output spread                  6             12   ps
    SPI cells, pin to pin                        3558           3948   ps
    io_cell_delays: grade 7 receive: window 885 ps, eye 593 ps = 23 taps, margin 11 taps (275 ps), eye lies wholly inside the scan
    io_cell_delays: grade 7 receive: training accepts this eye for a tap step of 14.9 to 37.0 ps
    io_cell_delays: grade 7 transmit: skew +-187 ps, eye at the host's pins 1414 ps
    io_cell_delays: grade 7 SPI: cells 3948 ps of the 15000 ps device delay, 11052 ps left for routing
    io_cell_delays: every figure found on grades 8 and 7, the lane and SPI budgets hold

| Figure | Before | Grade 8 | Grade 7 |
|---|---:|---:|---:|
| receive capture window | 688 ps | 688 ps | 885 ps |
| receive LVDS buffer spread | not counted | 0 ps | 2 ps |
| receive eye | 792 ps (31 taps) | 792 ps (31 taps) | 593 ps (23 taps) |
| margin each side of the chosen tap | 15 taps (375 ps) | 15 taps (375 ps) | 11 taps (275 ps) |
| eye above the 16-tap minimum | 15 taps | 15 taps | 7 taps |
| transmit device skew | 320 ps | 320 ps | 374 ps |
| transmit cell spread | not counted | 6 ps | 12 ps |
| transmit eye at the host's pins | 1,480 ps | 1,474 ps | 1,414 ps |
| SPI device delay beyond the `osc_clk` cycles | 10 ns | 15 ns | 15 ns |
| `spi_miso` change after the rising edge | 80 to 130 ns | 80 to 135 ns | 80 to 135 ns |
| `spi_miso` setup at the host's next edge | 60 ns | 55 ns | 55 ns |

The SPI device delay was raised from 10 to 15 ns. Its cells alone take
3.56 ns on grade 8 and 3.95 ns on grade 7, and the routed grade-8 design
(runs/pnr-grade8-routed.md) takes up to 4.01 ns from an `osc_clk` flip-flop
to an asynchronous endpoint, so 10 ns left 2 ns or less for the input route
on grade 7, where the database's routing figures are about 16% slower (median
ratio over its pip classes). At 5 MHz the host's setup holds with up to 70 ns.

## Planted faults

`make io-delays-selftest` runs the script on four bad inputs, and each fails
as it must:

    io_cell_delays: FAIL: no Trellis timing database (ECP5/timing) under build/io-delays/none
    io_cell_delays: FAIL: grade 8: no cell IOLOGIC:MODE=IDDRX4F in the timing database
    io_cell_delays: FAIL: grade 7: no setup entry ECLK to DI for IOLOGIC:MODE=IDDRX2F
    io_cell_delays: grade 7 receive: window 2423 ps, eye -945 ps = -38 taps, margin -20 taps (-500 ps), eye lies wholly inside the scan
    io_cell_delays: FAIL: a budget does not hold
    io-delays-selftest: a missing database, cell and entry and a slow capture cell are each rejected

The cases are a missing database folder, a copy of the script asking for a
cell the database lacks, a copy of the grade-7 file without the IDDRX2F data
setup and hold, and a copy with that setup raised to 1,000 ps. The copies are
made in build/. A wrong `TRELLIS_DB` also stops `make io-delays`:

    $ TRELLIS_DB=/usr/share/trellis/no-database make io-delays
    io_cell_delays: FAIL: no Trellis timing database (ECP5/timing) under /usr/share/trellis/no-database
    make: *** [mk/flow.mk:119: io-delays] Error 1

## Not checked

- The DELAYF tap (25 ps) and its intrinsic delay are not in the database and
  stay assumed. Training accepts the grade-7 eye for a tap of 14.9 to 37.0 ps.
- The grade-7 figures of the data sheet's aligned interfaces (valid-after,
  hold-after, and invalid before and after the clock) were not read. The
  scaling stands in for them.
- Jitter of the edge clocks, the PLL and the host, intersymbol interference,
  skew between banks 2 and 3, and drift after training are assumed or not
  characterized, as before.
- No routed grade-7 run reports the SPI pin paths, so the 15 ns device delay
  rests on the grade-8 route figure and the database's routing ratio.
