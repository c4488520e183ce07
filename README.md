# reach-lzo

reach-lzo is an eight-stream LZO1X swap-page compressor for the Lattice
LFE5U-85F (CABGA381). A host sends 4 KiB pages over a ten-lane LVDS link at
500 Mb/s a lane, and each page comes back on a second ten-lane link as a
standard LZO1X stream that `lzo1x_decompress_safe` reads, or raw when the
stream would be longer than the threshold register. The target is 120,000
pages a second within 200 us of latency on speed grade 8, and then on grade 7
with the same pins, clocks and rates.

The design is described in doc/specification.rst, the ports, registers and
timing budgets in doc/interface.rst, and the review of the plan with the test
that covers each finding in doc/design_review.rst. The hand-off documents are
the pin and bank plan (doc/pin_plan.rst), the clock and reset plan
(doc/clock_reset_plan.rst) and the floorplan (doc/floorplan.rst). Run records
are in runs/.

## Building and testing

You need Yosys (with `synth_ecp5`), nextpnr-ecp5 with the Trellis database,
ecppack, Verilator 5, Icarus Verilog, g++ and Debian's liblzo2-dev. `make
model` also needs Debian's rumur. The test command, which CI runs through
`.ci/run` on a clean checkout, is:

    make test

It lints the RTL, checks the constraints, the pin plan and the flow settings,
runs the model and decoder tests, every unit testbench, the top-level
testbench through the pins and a four-state run of the top level, compares
the output-path units with their own netlists, synthesizes the whole design,
checks that no domain reset reaches a clock enable, shows the routed-run
checks and the flash image check rejecting planted faults, packs the netlist
for the device and runs the planted-fault table. Build products go to build/,
which you can make a link to a cache folder.

| Target | What it does | In CI |
|---|---|---|
| `make lint` | Verilator lint of the whole design | yes |
| `make constraints-check` | LPF against the pin and bank plan, the package database and the clock plan, flow settings against the device and grade | yes |
| `make pin-plan-selftest` | the pin plan check rejects a wrong complement pin and a wrong bank count | yes |
| `make pinout-check`, `make pinout-selftest` | the LPF's ports, sites and I/O settings against the release 1.0 pinout, and a moved pin and a changed standard rejected | yes |
| `make model-test` | bit-exact model tests, fixed vectors and the liblzo2 round trip | yes |
| `make decoder-test` | independent decoder tests and the round trip of every model stream | yes |
| `make unit-test` | unit testbenches of the engine, output unit, hash unit (its own bench and the paired-lookup bench written from the specification, `hash-pair-test`), receiver, transmitter and registers | yes |
| `make sim` | fourteen top-level scenarios through the pins | yes |
| `make synth` | Yosys `synth_ecp5` of the whole design | yes |
| `make resets` | no domain reset enables a flop in the netlist, and a planted case is rejected (`resets-selftest`) | yes |
| `make sync-sources`, `make sync-sources-selftest` | every synchronizer's first flop in the netlist is fed by a flop, a pin, a PLL lock or a constant, and every crossing counter only by flops on its own reset or none, and a state decode into `sync_bit` and a counter fed across resets rejected | yes |
| `make crossings-selftest` | the routed crossing check rejects an unlisted and a late crossing | yes |
| `make timing-selftest` | the routed timing check rejects a hold violation, a cut log, an allow-fail option and a speed grade other than 8 and 7 | yes |
| `make pack-check` | pin plan check, a planted pin fault, nextpnr pack | yes |
| `make io-delays`, `make io-delays-selftest` | the grade-8 and grade-7 I/O cell figures from the Trellis timing database and the link budgets worked from them, and a missing database, cell and entry and a slow capture cell rejected | yes |
| `make placed-paths-selftest` | the placement path report refuses a netlist without placement | yes |
| `make congestion-map-selftest` | the congestion map refuses a missing map and an unparsed value | yes |
| `make xcheck-top` | Icarus four-state run of the top level through reset | yes |
| `make netlist-ram-test` | block RAM netlist model against the RTL memories | yes |
| `make netlist-unit-test` | output unit, transmitter, completion queue and snapshot units in lock step with their own netlists, with a planted fault and the completion bench's seven broken port rules (`netlist-unit-selftest`) | yes |
| `make tx-read-levels`, `make tx-read-levels-selftest` | the transmitter's read-data select within two LUT levels of the output buffers' words in the unit's netlist, and a copy without the kept terms rejected | yes |
| `make flash-selftest` | the flash image check rejects a flipped golden byte and a wrong jump | yes |
| `make mutation-test` | planted faults in copies of the design, each must be caught | yes |
| `make model` | Murphi protocol and pipeline models | no |
| `make model-report` | compression and cycle estimate over 10,000 pages | no |
| `make model-cycle-compare` | single-stream cycle estimate against the engine RTL, page by page, within 2% per class | no |
| `make model-cycles-eight` | eight streams against the sixteen banks in the cycle model | no |
| `make fullrate`, `make hammer`, `make saturate` | full-rate Verilator runs, each page checked against the 5,234-cycle cap counted from the later of its engine's previous page end and its slot's completion (`fullrate-selftest` lowers the cap) | no |
| `make hash-pair-selftest`, `make hash-pair-mutant` | the paired-lookup bench rejects planted inputs, and the hash unit's planted faults | no |
| `make engine-start-selftest`, `make link-tx-selftest` | the engine bench rejects a page start with commands still on their way, and the transmit bench rejects a completion posted twice | no |
| `make sim-grant-selftest` | the top-level bench rejects an output unit whose literal read grant differs from its engine's | no |
| `make coverage` | line coverage of the RTL under the top-level bench | no |
| `make netlist-smoke` | smoke scenario on the synthesized netlist (about 20 minutes) | no |
| `make ooc` | out-of-context timing of each unit | no |
| `make engine-lockstep`, `make hash-lockstep`, `make output-lockstep` | the unit beside its own sources at commit 813bea6 (the hash unit at commit dfcd3fd) on its bench's traffic, every output compared in every cycle (the engine's page start record only with `page_start`) | no |
| `make link-tx-lockstep` | the transmitter beside the netlist of its sources at commit 96fda14 on the lock-step bench's traffic, every output compared in every cycle | no |
| `make completion-queue-lockstep` | the completion queue beside the netlist of its sources at commit 813bea6 on three seeds of the netlist bench's traffic, which keeps the port rules of the output units and of the transmitter's `tx_entry_done`. `tx_entry_valid`, `completion_taken` and `output_slot_free` are compared in every cycle and the entry fields in every cycle with `tx_entry_valid` high (runs/queue-lockstep-protocol.md) | no |
| `make pnr SEED=n SPEED=8` | place and route in the floorplan with router1, then the pin, crossing, timing and hold checks | no |
| `make bitstream`, `make flash-image` | pack the routed configuration, and assemble and read back the flash image | no |
| `make release-pnr` | place and route on seeds 1 to 4 (use `-j4`) | no |
| `make placed-paths SEED=n SPEED=8` | place without routing and rank the estimated worst paths (`flow/placed_paths.py`) | no |
| `make congestion-map SEED=n SPEED=8` | place, route five router2 iterations and sum the overuse by unit, net group and place (`flow/congestion_map.py`) | no |
| `make results`, `make release` | every recorded result from committed files, and with it the bitstream and flash image | no |

## Status

Commit f2b59b4 is release 2.0, the grade-7 release of revision 3. Its
release runs were made from a clean checkout: place and route on grade-7
seeds 1 to 4 and grade-8 seeds 1 and 3, the full-rate, hammer and saturation
runs, the models, the netlist smoke test, coverage, the four-state run, the
grade-7 bitstream and flash image (runs/release-runs-f2b59b4.md). On grade 7,
all four seeds meet every clock with hold, `core_clk` at 79.25 to 85.19 MHz
against 75.

The commits after release 2.0 mend three faults at the domain edges
(runs/levels-and-counts.md). The receiver compares only the sequence bits of
training words, so a host whose `locked` bit turns on after the device's
receiver has trained, or changes at any word, causes no framing loss, which
the top-level scenarios `latelock` and `lockgaps` show. The transmitter's
link level and the slot handshakes' free levels leave flops before their
synchronizers, and every crossing counter takes its events from a flop of
its own reset, which `make sync-sources` checks on the synthesized netlist.
The routes of commit 2cd1c2d met every clock on all four grade-8 seeds and on
grade-7 seeds 2 and 3, but grade-7 seeds 1 and 4 missed `tx_clk` at 121.80
and 118.62 MHz (runs/routes-2cd1c2d.md). Commit 64d2843 forms the
transmitter's link level in flops of its own, beside the logic it gates. Its
routes from a clean checkout meet every clock with hold on grade-7 seeds 1
and 2, `core_clk` 82.47 and 83.06 MHz and `tx_clk` 131.72 and 130.82, and on
grade-8 seeds 2 and 3, `core_clk` 96.43 and 97.55 MHz, with its full-rate
runs, models, netlist smoke test, coverage, four-state run and grade-7 flash
image (runs/routes-64d2843.md). Routed again from a clean checkout, grade-8
seed 1, the committed seed, meets every clock with hold, `core_clk` 93.93
MHz, `rx_clk` 147.41, `tx_clk` 156.13 and `osc_clk` 93.03, with all 11
crossings within their bounds, after 15,627 seconds of routing. So on this
commit each grade meets every clock on its committed seed and at least one
other. Grade-7 seed 3 finished too and misses `rx_clk` at 121.67 MHz, but
grade-8 seed 4 and grade-7 seed 4 had not finished routing when the runs were
ended, in four runs. In the last, the third route from a clean checkout, they had 1,629 and 9,690 arcs left after 19,412
and 19,454 seconds of routing; from the progress of the route before it they need at least
about 20,000 and 22,000 seconds on a 2.0 GHz machine. So not all four seeds of
each grade are reported and the commit is not declared a release.

Commit cae9c42 is release 1.1, the grade-8 release of revision 3. Its
release runs were made from a clean checkout: place and route on seeds 1 to
4 of both grades, the full-rate, hammer and saturation runs, the models, the
netlist smoke test, coverage, the four-state run, the bitstreams and the
flash images (runs/release-runs-cae9c42.md). On grade 8, every seed meets
every clock with hold, `core_clk` at 84.46 to 86.81 MHz against 75. On grade 7, seed 1 meets every clock with hold, `core_clk` at 75.41 MHz,
but seeds 2 to 4 miss `core_clk` (69.68 to 74.60 MHz) and seeds 2 and 3 miss
`tx_clk`, so grade 7 was not closed at release 1.1.

Commit 921c21e is release 1.0 (runs/release-runs-921c21e.md). The pinout is
frozen at that release, and `make pinout-check` holds the LPF to it.

This branch carries revision 3 of the lookup timing, which takes the grant
out of a single cycle. Streams present in two phases, each its queue's head
and the entry behind it, the requests are registered beside the bank
arbiters and the grants beside the queues, each bank keeps a round-robin
order per phase, and every insert is booked 12 cycles after its grant with a
decision that names its booking. The hash banks read through the block RAM's
output register, and the engine's command queue and the completion queue are
reached through registered hops with credits and one-cycle posts. The
specification, the eight-stream cycle model and the pipeline Murphi model
were brought to these rules before the RTL (runs/model-rev3-grant-loop.md,
runs/murphi-pipeline-rev3.md), and the design review's findings DR-23 to
DR-28 each name their test.

The first full-size runs of the revision are those of commit 96fda14
(runs/full-size-runs-96fda14.md). Its placements split every engine across
the device, which `flow/placed_paths.py` showed from the placed netlist, and
commit 344f867 holds each engine's page buffers on one stretch of a block RAM
row and moves the page start record and the transmit counters off the long
wires (runs/placement-estimates-rev3.md). Its placed `core_clk` estimates
rose from 40.43 to 43.59 MHz to 66.73 to 77.29 MHz, but none of its routes
finished either (runs/full-size-runs-344f867.md). Commits 3c54538 to 8b4ad08
land the page signals beside the output unit, take the slot flags into the
engine through registers and keep the request registers apart, which raised
the estimates to 79.22 to 82.88 MHz on the seeds placed. Commit ade8677
gives each stream 16 tags and frees a sweep slot on a clean read, after
which no page of the full-rate runs waits for `table_ready`
(runs/sweep-tags.md). Commit 813bea6 joins these, and its checks are in
runs/checks-813bea6.md. Commits up to 9a686ad then take the design from 90%
back to 83% of the logic cells with no change at any unit's ports, each step
checked in lock step against commit 813bea6 (runs/size-engine-rev3.md,
runs/size-hash-rev3.md, runs/size-output-rev3.md), but its routes did not
finish either (runs/full-size-runs-9a686ad.md). Commit 9729aa5 adds the
transmitter's grade-7 timing work, the output buffer's block RAM output
register and a second engine size round, and its checks are in
runs/checks-9729aa5.md. Commit c8760d6 then brings the engine to 100 MHz out
of context on grade 7, shortens the hash unit's grade-7 paths, and has each
bank serve every head before any second, which brings the saturation run
within the cap (runs/ooc-engine-grade7-rev3.md, runs/ooc-hash-grade7-rev3.md,
runs/saturate-cap-rev3.md). Its checks are in runs/checks-c8760d6.md. The
routes that did not finish were traced to the revision's wiring of the hash
banks and output units, not to the floorplan or the placer
(runs/routing-cause-rev3.md). A router2 congestion map then placed the
excess on the hash banks' result gathering and the output units' block RAMs
(runs/congestion-map-c8760d6.md), and commit e1fa016 takes most of it out,
with every unit's ports unchanged cycle by cycle, while the lookup queues
compare a cycle ahead for the hash unit's grade-7 timing
(runs/hash-bank-wiring.md, runs/output-unit-wiring.md,
runs/ooc-hash-grade7-third.md). Its checks are in runs/checks-e1fa016.md and
its routes in runs/full-size-runs-e1fa016.md: seed 1 on grade 8 is the
revision's first finished route. Commit cae9c42 carries the RTL of commit
e1fa016 and is release 1.1. Commit 6912a39, after it, shortens the paths
that limit grade 7 without changing a cycle at any unit's port: the output
unit forms the literal read grant from per-slot ready bits of its engine,
the engine's command queue, start values and position store leave its issue
paths, and the transmitter's FIFO counts select with the pop last
(runs/literal-read-grant.md, runs/engine-paths-grade7.md). Its routes are
in runs/grade7-routes-6912a39.md. Commit 99a9c5d registers the completion
queue's head index and length a cycle ahead, which takes two LUT-RAM reads
off the transmitter's `tx_clk` paths (runs/tx-paths-grade7.md). The head is
exact whenever its valid flag is high, which is when the transmitter reads
it, so the queue's lock-step bench now follows the output units' port rules
and compares the entry fields under that flag
(runs/queue-lockstep-protocol.md). Its grade-7 routes meet `core_clk` on every
finished seed, but the pop then reached the order memory's read address and
seeds 1 and 2 missed `tx_clk`, while seed 4 met every clock; on grade 8 seeds
1 and 3 meet every clock at `core_clk` 93.55 and 94.36 MHz
(runs/grade7-routes-99a9c5d.md). Commit 7a60de1 keeps each of those reads on
its own port, after which grade-7 seeds 3 and 4 missed `tx_clk` on the output
buffers' read data into the transmitter (runs/checks-7a60de1.md). Commit
f2b59b4 holds the transmitter's select of that data to two LUT levels
(runs/tx-read-select.md) and is release 2.0. Every figure below names the run that made
it, and each run record gives its commit.

### Met

- The whole product is built in SystemVerilog at full size: eight engines,
  the hash unit with sixteen shared banks behind the two-phase registered
  grant loop with one request queue per stream, ten lanes each way with
  DELAYF, IDDRX2F and ODDRX2F cells, two PLLs and the SPI register port.
- The RTL matches the bit-exact model byte for byte on every page of every
  top-level scenario and unit testbench, and every stream round-trips through
  the project's own decoder and liblzo2 (`make sim`, `make model-test`,
  `make decoder-test`).
- The model reports compression ratio and fallback share over 10,000
  generated pages: a stream ratio of 1.67 and 20.2% raw pages at the default
  threshold of 3,584 (runs/model-report.md).
- The eight-stream cycle model with the revision-3 timing, the sweep as
  the banks run it and heads granted before seconds meets the gate at
  120,000 pages a second: on 4,000 hammer pages text pages average 4,751
  cycles and pointer pages 4,487, the slowest 5,002, and on the mixed corpus
  4,617 and 4,348, the slowest 4,911, all under the 5,234-cycle cap and the
  4,995-cycle mean (runs/model-cycles-eight.md, generated on commit c8760d6,
  and runs/saturate-cap-rev3.md). Back to back on the mixed corpus one short
  page waits 4,219 cycles for `table_ready` and still ends within the cap.
- In Verilator at a 75 MHz `core_clk` on commit c8760d6, with 16 tags, the
  hammer corpus completes 120,008 pages a second at 120,000 offered with the
  largest latency 70.2 us and every page under the cap (slowest 4,937
  cycles), and the mixed corpus completes 119,989 pages a second with the
  largest latency 113.5 us and every page under the cap (slowest 4,819
  cycles). Text and pointer pages average 4,678 and 4,468 cycles on the
  hammer corpus and 4,537 and 4,321 on the mixed one, at grant rates of
  91.3% to 96.7%. The saturation run, at 140,000 pages a second offered,
  completes 129,557 with the largest latency 134.5 us and no page over the
  cap (slowest 5,111 cycles) (runs/checks-c8760d6.md,
  runs/saturate-cap-rev3.md).
- Both Murphi models pass within five minutes a run, and every broken variant
  ends in a counterexample, the revision-3 ones included: one round-robin
  order for both phases, both inserts of a head and its second on one row,
  a discarded second's booking written, a booking distance of 11 and a
  forwarding window of 11 (runs/murphi-pipeline-rev3.md,
  runs/murphi-protocol.md).
- The paired-lookup bench, written from the specification alone, passes on
  the hash unit with hand-back on and off: a never-refused stream issues one
  position a cycle, a head and its second on one row leave the entry the
  sequential table holds under every keep combination, no stream waits more
  than 20 cycles with four streams of one phase and one of the other on one
  bank, and discarded seconds return nothing (runs/hash-pair-rev3.md).
  Lookups of stale rows registered in their sweep erase cycles miss
  (runs/hash-pair-erase-lookup.md).
- The top-level bench covers 99.3% of the RTL lines with coverage points
  (96.5% of all lines), and 99.5% (96.6%) with the unit benches, on commit
  9729aa5. A four-state Icarus run shows no unknown control signal after
  reset, and the smoke scenario passes on the synthesized netlist
  (runs/checks-9729aa5.md).
- Grade 8 closes at release 1.1 (commit cae9c42, from a clean checkout):
  seeds 1 to 4 all meet every clock with hold, `core_clk` 84.46 to 86.81 MHz
  against 75, `rx_clk` 141.08 to 155.09 and `tx_clk` 141.76 to 150.06
  against 125, with all 11 crossings within their bounds, the largest 6.60
  ns from `rx_clk` into `core_clk` against 8 ns
  (runs/release-runs-cae9c42.md).
- On commit 64d2843 (from a clean checkout) grade-7 seed 1, the committed
  seed, meets every clock with hold, `core_clk` 82.47 MHz, `rx_clk`
  131.77, `tx_clk` 131.72 and `osc_clk` 84.85, and so does seed 2 (`core_clk`
  83.06 MHz), with the release 1.0 pinout, all 11 crossings within their
  bounds and no unit grown by more than a tenth over release 1.0. On
  grade 8 seed 1, the committed seed, meets every clock with hold,
  `core_clk` 93.93 MHz, `rx_clk` 147.41 and `tx_clk` 156.13, and so do seeds
  2 and 3 (`core_clk` 96.43 and 97.55 MHz) (runs/routes-64d2843.md).
- Grade 7 closes at release 2.0 (commit f2b59b4, from a clean checkout):
  seed 1, the committed seed, meets every clock with hold, `core_clk` 79.25
  MHz, `rx_clk` 138.50, `tx_clk` 126.79 and `osc_clk` 96.40, and so do seeds
  2, 3 and 4 (`core_clk` 85.19, 84.57 and 83.52 MHz), with the release 1.0 pinout and
  all 11 crossings within their bounds, the largest 7.71 ns from `rx_clk`
  into `core_clk` against 8 ns. On grade 8, seeds 1 and 3 of the same
  netlist meet every clock with hold, `core_clk` 97.61 and 95.36 MHz
  (runs/release-runs-f2b59b4.md).
- On grade 7, seed 1 of commit cae9c42, the committed seed, meets every clock
  with hold: `core_clk` 75.41 MHz, `rx_clk` 135.63, `tx_clk` 131.68 and
  `osc_clk` 87.54, with all 11 crossings within their bounds, the largest
  7.48 ns from `rx_clk` into `core_clk` (runs/release-runs-cae9c42.md).
- Every synchronizer's first flop in the synthesized netlist takes a flop, a
  pin, a PLL lock or a constant, and every crossing counter takes only flops
  on its own reset (`make sync-sources`, which fails on the release 2.0
  netlist with 46 findings, runs/levels-and-counts.md).
- Every clock crossing is listed in the clock and reset plan, and `make pnr`
  fails on a routed crossing whose capture cell the table lacks or whose delay
  exceeds a period of the faster clock, on any hold violation and on a log
  without the final timing report (runs/signoff-checks.md).
- Every port has its pin, bank, pair, I/O standard and VCCIO in the pin and
  bank plan, checked against the LPF and the Trellis database
  (`make constraints-check`), the LPF is the release 1.0 pinout
  (`make pinout-check`), and the netlist packs for the device.
- `make flash-image` assembles the primary and golden images of a routed
  configuration with `ecpmulti` and reads every image back, shown on the
  routed grade-8 and grade-7 configurations of seed 1 of release 1.1
  (runs/release-runs-cae9c42.md) and on the routed grade-7 configuration of
  seed 1 of release 2.0 (runs/release-runs-f2b59b4.md).
- The receive, transmit and SPI budgets of doc/interface.rst hold on grade 8
  and on grade 7 with the I/O cell figures that `make io-delays` reads from
  the Trellis timing database, each assumed figure marked
  (runs/io-budgets-grade7.md).
- On commit fe6f1f7 the engine, hash unit, output unit and transmitter each
  ran in lock step with their own sources at commit 96fda14 on their benches'
  traffic, and a planted off-by-one compare failed each check
  (runs/lockstep-rev3.md).
- At release 2.0 (commit f2b59b4) the whole design takes 64,017 LUT
  equivalents, 0.3% fewer than release 1.0, and no unit grows by more than a
  tenth over its release 1.0 figure, the engines and the hash unit most at
  +1.4% (runs/release-runs-f2b59b4.md).
- On commit e1fa016 the whole design takes 63,862 LUT equivalents, 0.6%
  fewer than release 1.0, and no unit grows by more than a tenth over its
  release 1.0 figure (runs/checks-e1fa016.md). The size work of commits up
  to 9729aa5 saved 6,810 logic cells with every unit's ports unchanged cycle
  by cycle against commit 813bea6 (runs/checks-9729aa5.md).
- Out of context on grade 7 the engine reaches 100.7 to 104.4 MHz against
  100 on five seeds (runs/ooc-engine-grade7-rev3.md), and the transmitter
  169.6 to 175.0 MHz and the output unit's read side 172.9 to 200.4 MHz
  against about 166, on three seeds each (runs/ooc-tx-grade7-rev3.md,
  runs/ooc-output-outreg.md). With its two-level read-data select the
  transmitter reaches 175.9 MHz on seed 1 (runs/tx-read-select.md).
- Planted faults in the engine, hash banks, output unit, receiver, pin
  constraints and flow settings are each caught (`make mutation-test`,
  tests/mutation/faults.tsv).

### Open

Grade 8 is closed at release 1.1 and grade 7 at release 2.0, each on its
committed seed and at least one other. With the domain-edge fixes, commit
64d2843 meets every clock on grade-7 seeds 1 and 2, seed 1 meeting `tx_clk`
with 5.1% of the period to spare, and on grade-8 seeds 1, 2 and 3. Its
grade-7 seed 3 misses `rx_clk` at 121.67 MHz, and grade-8 seed 4 and
grade-7 seed 4 did not finish routing in any of four runs, which were
ended after at most about 19,500 seconds of routing, so the commit is not yet
a release: all four seeds of each grade are to be reported, and these two
need runs of more than 20,000 seconds of routing on a 2.0 GHz machine. The grade-7 margins of release 2.0 are small: seed 1
meets `tx_clk` with 1.4% to spare and `core_clk` with 5.7%, and seed 2 leaves
0.29 ns of the 8 ns bound from `rx_clk` into `core_clk`. A grade-7 route
takes 1 to 3 hours of routing. The hash unit misses its grade-7 out-of-context target, the
flip-flops grow against release 1.0, and the page cap is met on the corpora
but not guaranteed, because nothing bounds the cycles a page loses to bank
conflicts. Everything open is in the known
issues below.

## Known issues

Every missed target, failing or missing check and unbuilt part is listed
here with its reason.

| Item | Status and reason |
|---|---|
| Timing closure on grade 8 | Met at release 1.1. From a clean checkout of commit cae9c42, seeds 1 to 4 all meet every clock with hold, `core_clk` 84.46 to 86.81 MHz against 75 (runs/release-runs-cae9c42.md). Every seed's worst `core_clk` path is an engine's issue decision into its command queue's count (11.52 to 11.84 ns), which commit 6912a39 shortens. Commit 99a9c5d meets every clock with hold on grade-8 seeds 1 and 3, `core_clk` 93.55 and 94.36 MHz, its worst path an engine's issue decision through its literal read ready bits into the output unit (runs/grade7-routes-99a9c5d.md). At release 2.0 (commit f2b59b4) grade-8 seeds 1 and 3 meet every clock with hold, `core_clk` 97.61 and 95.36 MHz, `rx_clk` 154.56 and 162.15, `tx_clk` 151.22 and 148.63 (runs/release-runs-f2b59b4.md). On commit 64d2843 seeds 1 to 3 meet every clock with hold, `core_clk` 93.93, 96.43 and 97.55 MHz, and seed 4 did not finish routing (runs/routes-64d2843.md). |
| Routing effort | Slow, and not every seed finishes in the time a run has. router1 finishes all four grade-8 seeds of commit cae9c42 in 7,087 to 14,381 seconds with up to sixteen nextpnr runs and simulations sharing the 15 cores, against 3,967 to 5,553 seconds for release 1.0, and the grade-7 seeds in 8,065 to 11,031 seconds (runs/release-runs-cae9c42.md). The earlier revision-3 netlists stalled, which runs/routing-cause-rev3.md and runs/congestion-map-c8760d6.md trace to the hash banks' result gathering and the spread of the output units' block RAMs, both changed in commit e1fa016. At release 2.0 the grade-7 seeds took 3,678 to 10,646 seconds of routing and the grade-8 seeds 1 and 3 took 8,469 and 6,186 seconds, with up to eight nextpnr runs sharing the cores (runs/release-runs-f2b59b4.md). Commit 2cd1c2d took 4,294 to 8,334 seconds on the eight seeds of both grades (runs/routes-2cd1c2d.md), and commit 64d2843 5,872 to 7,197 seconds on four of its seeds (runs/routes-64d2843.md). Its grade-8 seed 1 took 1,072,282 router iterations, 15,627 seconds with four runs on the cores of a slower machine, and its grade-8 seed 4 and grade-7 seed 4 still had 677 and 7,256 arcs left after about 18,500 seconds, and in a later run, which retraced the second iteration by iteration, 1,629 and 9,690 after 19,412 and 19,454 seconds, so routing effort is no longer met on every seed. A stop of the runs before they finish loses them, since nextpnr keeps no routing state. The insert position select of the banks and the output units' slot write data are the largest congested groups left. |
| Grade 7 | Met at release 2.0. From a clean checkout of commit f2b59b4, seed 1, the committed seed, meets every clock with hold on grade 7 (`core_clk` 79.25 MHz, `rx_clk` 138.50, `tx_clk` 126.79, `osc_clk` 96.40), and so do seeds 2, 3 and 4 (`core_clk` 85.19, 84.57 and 83.52 MHz), with the release 1.0 pinout, every crossing within its bound and no unit grown by more than a tenth (runs/release-runs-f2b59b4.md). The margins are small: seed 1 meets `tx_clk` with 1.4% to spare, on the synchronized link level into the completion queue's valid flag, and the worst `core_clk` path of every seed is an engine's issue decision through its literal read ready bits into the output unit (11.74 to 12.62 ns, three quarters routing). The way there: at release 1.1 (commit cae9c42) only seed 1 met every clock on grade 7 (`core_clk` 75.41 MHz), seeds 2 to 4 missing `core_clk` at 69.68 to 74.60 MHz on the engine's command queue count and the output unit's literal read grant, and seeds 2 and 3 missing `tx_clk` (runs/release-runs-cae9c42.md). Commit 6912a39 shortened those paths (runs/grade7-routes-6912a39.md), commit 99a9c5d took the completion queue's chained memory reads off `tx_clk` (runs/tx-paths-grade7.md, runs/grade7-routes-99a9c5d.md), commit 7a60de1 kept the queue's next-head reads on separate ports, after which seeds 3 and 4 missed `tx_clk` at 115.00 and 122.32 MHz on the output buffers' read data into the transmitter (runs/checks-7a60de1.md), and commit f2b59b4 holds that select to two LUT levels (runs/tx-read-select.md). |
| Grade 8 and 7 after release 2.0 | The commits after release 2.0 change the RTL at the domain edges (runs/levels-and-counts.md). Commit 2cd1c2d met every clock on all four grade-8 seeds and on grade-7 seeds 2 and 3, but grade-7 seed 1, the committed seed, missed `tx_clk` at 121.80 MHz on the transmitter's receive synchronizer and seed 4 at 118.62 MHz on an output buffer's parity check (runs/routes-2cd1c2d.md). Commit 64d2843 meets every clock with hold on grade-7 seeds 1 and 2 and on grade-8 seeds 1 (the committed seed, routed in a second run), 2 and 3 (runs/routes-64d2843.md). Grade-7 seed 3, routed in a second run, misses `rx_clk` at 121.67 MHz on a slot handshake's ready level into the framer. Grade-8 seed 4 and grade-7 seed 4 had not finished routing in any of four runs, with 677 and 7,256 arcs left after about 18,500 seconds in the second and 1,629 and 9,690 after 19,412 and 19,454 seconds in the last, so neither grade has all four seeds reported on this commit and it is not declared a release. The output buffer's parity check into `read_parity_error` was not changed and is the worst `tx_clk` path of grade-7 seeds 3 and 4 of commit 2cd1c2d (7.40 and 8.43 ns). |
| Transmit and receive clocks | Met on both grades at their releases. On grade 8 every seed of release 1.1 meets `rx_clk` (141.08 to 155.09 MHz) and `tx_clk` (141.76 to 150.06 MHz) against 125, hold included (runs/release-runs-cae9c42.md). On grade 7 every finished seed of release 2.0 meets `rx_clk` (134.32 to 138.50 MHz) and `tx_clk` (126.79 to 136.72 MHz) (runs/release-runs-f2b59b4.md). The first grade-7 routes missed `rx_clk` on the framer's header acceptance and `tx_clk` on the transmitter's visit of the snapshot (runs/pnr-grade7-first.md), and later ones missed `tx_clk` on the completion queue's record read and pop and on the output buffers' read data. Each was changed in the RTL (runs/tx-paths-grade7.md, runs/grade7-routes-99a9c5d.md, runs/tx-read-select.md). At release 2.0 `tx_clk` on grade-7 seed 1 has 1.4% to spare, and on commit 64d2843 5.1%. On commit 64d2843 grade-7 seed 3 misses `rx_clk` at 121.67 MHz, on the path from engine 6's slot handshake through its completion ready level to the framer's acceptance register, 6.51 ns of it routing, which a ready level formed in `rx_clk` flops next to the framer would shorten (runs/routes-64d2843.md). |
| Held data crossings | Within their bounds on every route of release 1.1: the largest held-word paths are 5.96 to 6.60 ns from `rx_clk` into `core_clk` and 3.79 to 4.09 ns from `core_clk` into `tx_clk` on grade 8, and 6.94 to 7.48 ns and 4.35 to 5.19 ns on grade 7, against 8 ns (runs/release-runs-cae9c42.md). The grade-7 margin into `core_clk` is 0.52 ns on seed 1. |
| Design size | Met in LUT equivalents, not in flip-flops. On commit e1fa016 the whole design takes 63,862 LUT equivalents against 64,230 at release 1.0 (-0.6%), and no unit grows by more than a tenth: engines 25,096 against 24,816 (+1.1%), hash unit 19,776 against 19,499 (+1.4%), output units 10,632 against 11,584, the receiver with its slot handshakes 3,204 against 3,174 (+0.9%), the transmitter with the completion queue and snapshots 3,662 against 3,686, the register block and supervisors 1,428 against 1,409 (+1.3%). It packs into 69,975 logic cells (83%). The flip-flops grew from 40,811 to 47,777 (+17.1%), the registers of revision 3's hops (runs/checks-e1fa016.md). On commit 6912a39 the whole design takes 64,051 LUT equivalents (-0.3%), the engines 25,168 (+1.4%), the output units 10,712 and the transmitter group 3,703 (+0.5%), with 48,377 flip-flops (+18.5%), the 600 more being the engines' registered store writes (runs/grade7-routes-6912a39.md). On commit 7a60de1 the whole design takes 64,065 LUT equivalents (-0.3%), the transmitter group 3,722 (+1.0%), with 48,398 flip-flops (+18.6%) (runs/checks-7a60de1.md). At release 2.0 (commit f2b59b4) the whole design takes 64,017 LUT equivalents (-0.3%), the transmitter group 3,678 (-0.2%), with 48,398 flip-flops (+18.6%), and packs into 70,206 logic cells (83%) (runs/release-runs-f2b59b4.md). On commit 64d2843 the whole design takes 64,043 LUT equivalents (-0.3%), the hash unit 19,809 (+1.6%) and the transmitter group 3,704 (+0.5%), with 48,425 flip-flops (+18.7%), and packs into 70,232 logic cells (84%) (runs/routes-64d2843.md). No function was cut and nothing was padded. |
| Out-of-context targets | Not met on grade 7 for the hash unit, after three attempts. The revision asks every `core_clk` unit to reach 100 MHz and every `rx_clk` and `tx_clk` unit about 166 MHz out of context on grade 7. The engine reaches 100.7 to 104.4 MHz on five seeds, with 0.7% margin on seed 1 (runs/ooc-engine-grade7-rev3.md), and 104.3 to 105.6 MHz on seeds 1 to 3 of commit 6912a39 (runs/engine-paths-grade7.md). The hash unit's first two attempts took the sweep's stale judgement and the queues' carry chains off its paths and reached 85.5 to 87.4 MHz alone and 76.7 to 85.6 MHz with the heads-first arbiter (runs/ooc-hash-grade7-rev3.md, runs/checks-c8760d6.md). The third compares each queue's entries against the next skip bound a cycle ahead, so no ring read or position carry chain is left between a register and the request wires, and reaches 93.3 and 98.3 MHz on seeds 1 and 3 (seed 2 did not finish placing in 33 minutes), at 700 more logic cells (runs/ooc-hash-grade7-third.md). Its worst paths now run through the bank arbiters and the grant OR into the queues' grant registers, from the grant registers into the arbiters' request registers, and inside the banks, each with about 8 ns of routing across the lookup region. The compares a cycle ahead put 12-bit carry chains on the engine-to-hash hop of the skip and request positions, which the out-of-context runs do not time. The transmitter reaches 169.6 to 175.0 MHz, and 175.9 MHz on seed 1 with its two-level read-data select (runs/tx-read-select.md), the output unit's read side 172.9 to 200.4 MHz, the receiver 169.3 MHz, the completion queue 111.0 MHz and the register block its target (runs/ooc-tx-grade7-rev3.md, runs/ooc-output-outreg.md, runs/checks-9729aa5.md). |
| Tag waits | Removed in the runs. With eight tags one page of `make fullrate` waited 9,374 cycles for `table_ready` and took 11,046 against the 5,234-cycle cap, because short zero and random pages spent a stream's tags within the two sweep passes, of about 13,800 cycles each, that free a tag. A stream now has 16 tags and a clean sweep read frees its slot, and neither `make fullrate`, `make hammer` nor `make saturate` has a page waiting for `table_ready`; the cycle model showed none at 120,000 pages a second, back to back or through the receiver's dispatch (runs/sweep-tags.md). Since heads are granted before seconds, one short page of the mixed corpus run back to back in the cycle model waits 4,219 cycles for `table_ready` and still ends within the cap (runs/saturate-cap-rev3.md). The latency derivation still does not cover such a wait, so a load that ends 16 pages a stream within two passes would again pass the cap. |
| Saturation run | Passes since the banks serve every head before any second. Before, `make saturate`, which offers 140,000 pages a second, above the engines' capacity, completed 128,131 pages a second with one page over the cap by its own cycles: pointer page 69943, 5,261 from its start and 5,271 in all, of which 1,128 were waits for credits after 373 refused heads against 144 on an average pointer page (runs/checks-813bea6.md). Its lookups fall on one bank 38% of the time, and so do those of a pointer page on another stream of its phase. Now the run completes 129,557 pages a second, the same page takes 5,111 cycles and no page passes the cap (runs/saturate-cap-rev3.md). |
| Bank-conflict term | Not bounded. A refused head costs its engine 2 issue cycles and a head granted without its second 1, and nothing in the latency derivation limits how many a page meets. The specification's section Throughput and latency gives the budget (about 1,090 cycles a page) and the feeds that pass it in the cycle model: four pointer pages of one phase with 28% of their lookups on one bank take up to 5,258 cycles at 120,000 pages a second, and their mean of 5,186 cycles is above the 4,995-cycle limit. The generated corpora do not reach it (runs/saturate-cap-rev3.md). |
| 16-tag entry | The hash entry holds a valid bit, a 4-bit tag and the position, in place of the stored stream and a 3-bit tag. It was specified, modelled and tested (runs/sweep-tags.md), and doc/design_review.rst now names the tests of DR-02, DR-09 and DR-17 that run on it. `make model` passes unchanged, because the pipeline model's two tags stand for any count. It was placed on grades 8 and 7 with commit 9a686ad, whose routes did not finish, so its routed timing is unknown. The freed slot adds a term to each sweep slot's next state, on logic that is already on the hash unit's worst grade-7 paths. |
| Design aim | Met in the RTL's hammer run, where text pages average 4,678 engine cycles, and missed in the cycle model, which gives them 4,751 against the 4,700-cycle aim. Both are within the 4,995-cycle limit (runs/saturate-cap-rev3.md). |
| Paired-lookup bench | `make hash-pair-mutant` catches all 14 faults it runs at seed 1 (runs/hash-pair-erase-lookup.md). The directed tests erase-even and erase-odd put lookups of stale rows in their sweep erase cycles and catch no-lookup-cancel at every seed tried, 1 to 8, without chance hits. They reach the erase cycle only through this unit's sweep timing and see the fault only through the block RAM model's inverted read, so a change of either can leave them passing on the design without reaching that cycle, and only the mutant run would show it. arbiter-hand-back-kept and ahead-without-arrival trip the unit's own checks (a port read and written in one cycle, a queue flag that differs from its compare) before their effect reaches a port. Their runs therefore let up to 100 of the unit's assertions through and still need a check of the bench to fail. On commit 82988da the queue's check also stopped the run of ahead-without-arrival before a check of the bench failed. Five faults of the hash unit's list are left out, each with its reason in mk/hash_pair.mk, among them hold-clean-slot, because the bench does not time sweep passes, and pair-order, because the bench checks no grant order (runs/sweep-tags.md, runs/saturate-cap-rev3.md). The bench's wait bounds for four streams of one phase and one of the other on one bank (96 and 14 cycles) were never seen to fail (runs/hash-pair-rev3.md). |
| Pipeline model limits | The pipeline model's 6-position pages cannot show that the forwarding window must reach 12 cycles or that 8 credits are needed: 5 to 8 credits pass alike. An odd booking distance is caught only by a check written for it, because the pages are too short to starve a stream. The sweep's port reservation, its 16-cycle timer and the tag hold are not modelled, and the page-start wait cannot be bounded from below. `formal/run_model.sh` stops a run at 600 s, so the five-minute limit is met by the recorded times, not enforced (runs/murphi-pipeline-rev3.md). |
| Lock-step checks | The engine and output unit checks take their references from commit 813bea6, and every step of the size work passed them with no difference. Since the banks serve every head before any second, the hash unit's grants differ from that commit by design, so `make hash-lockstep` now takes commit dfcd3fd, the first with the new order, as its reference; on commits c8760d6 and e1fa016 it passes at seeds 1 and 2 with and without hand-back (runs/checks-c8760d6.md, runs/checks-e1fa016.md). The order change itself is covered by the hash bench, its planted fault pair-order, the models and the full-rate runs, not by a lock-step check (runs/saturate-cap-rev3.md). The transmitter's check keeps commit 96fda14 and passed on the transmitter's grade-7 work, and the new `make completion-queue-lockstep` compares the completion queue with its netlist at commit 813bea6. The hash check and the transmitter's reference netlist read the current `lzo_pkg`, so a changed package constant reaches both sides unseen. The completion queue's bench keeps the transmitter's rule for `tx_entry_done` (one pulse, with `tx_entry_valid` high, no earlier than a frame's six words), so it no longer shows that the queue ignores a done pulse with the valid flag low; a planted queue that pops on such a pulse passes `make completion-queue-lockstep` and is caught only by the bench's own rule check when the rule is broken on purpose. Its six-cycle minimum frame is shorter than the transmitter's real one, and a frame resent after a link drop appears only as a long wait (runs/queue-lockstep-protocol.md). The checks run bench traffic and are not equivalence proofs (runs/lockstep-rev3.md). |
| Single-stream cycle estimate | `make model-cycle-compare` still passes within 2% per class, but the single-stream estimate models the timing before the crossbar, and the agreement is partly offsetting differences in the restart counts (runs/model-cycle-estimate.md). The eight-stream model has the revision-3 timing. |
| Resync snapshot and late headers | A header accepted more than 8 `rx_clk` cycles after a snapshot capture is claimed but not listed. The protocol relies on the host cutting such a frame, which is a framing loss and brings a second resync that lists the page. The bench host does not cut frames, so the receiver test reports these cases without failing (runs/protocol-findings.md). |
| Unreachable framer guard | `rx_framer.sv` completes a page on a framing loss after its header was accepted, but no such loss can occur in that state, so the branch is never reached (runs/coverage.md). |
| Bench seeds | The top-level bench stops at the first `core_clk` edge on most seeds other than 1, on simulation checks in `lookup_queue.sv` ("more than 8 entries") and `page_engine.sv` ("a skip removed entries that do not run from the read slot") that are not held off until the flops have taken their reset values, so they see the random start values of `--x-initial unique`. Of seeds 1 to 30, only 1, 22, 28 and 29 passed the bring-up. CI and every recorded run use seed 1. A copy of the queue's check held off for one edge moved the stop to the engine's check, which was run by hand and not kept. |
| Locked-bit scenarios | `latelock` cannot tell whether the host was counted as trained by its 16 locked words or by its first `IDLE` word, which follows 32 locked words. `lockgaps` trains in 107.0 us against the 110.7 us bound of one attempt, so a first attempt that fails for another reason would fail it (runs/levels-and-counts.md). |
| Link supervisor counts | The supervisor's framing loss, control CRC and dispatch error counts have no load at the top level, so synthesis removes them and `make sync-sources` cannot check their inputs. Their event flops on the monitor's reset are in the RTL. |
| Four-state run of the hash unit as RTL | Icarus cannot elaborate rtl/hash as written, so the four-state run takes that unit as Yosys writes it after `proc`, with the block RAM model for the DP16KD, which is the stricter form (runs/xcheck-top.md). The run sends no pages and applies no soft reset. |
| Hold timing | nextpnr-ecp5 0.11.1 checks hold after routing and prints the violating paths only when there are some, so a clean run gives no hold slack. `make pnr` fails on any hold violation (runs/signoff-checks.md). |
| Output unit block RAM | The output buffer reads its DP16KD through the output register, instantiated because Yosys does not map it, and its read side meets 165 MHz out of context on grade 7 on three seeds. The parity check behind it costs 15 to 23 more logic cells per output unit (runs/ooc-output-outreg.md). The whole design with the change packs into 68,910 logic cells but was not routed. |
| Slowest legal word rate | The specification gives no host clock tolerance, so the slow-host test uses 250 ppm. |
| Configuration flash | The flash image is assembled and read back, but no board was programmed, so the dual-boot fallback itself is not exercised. The flash images of release 1.1 were assembled from the routed grade-8 and grade-7 configurations of seed 1 (runs/release-runs-cae9c42.md), and that of release 2.0 from the routed grade-7 configuration of seed 1 (runs/release-runs-f2b59b4.md). |

Figures in this guide come from the runs named with them. The commit of each
run is given in its record in runs/.
