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
| `make model-test` | bit-exact model tests, fixed vectors and the liblzo2 round trip | yes |
| `make decoder-test` | independent decoder tests and the round trip of every model stream | yes |
| `make unit-test` | unit testbenches of the engine, output unit, hash banks, receiver, transmitter and registers | yes |
| `make sim` | twelve top-level scenarios through the pins | yes |
| `make synth` | Yosys `synth_ecp5` of the whole design | yes |
| `make resets` | no domain reset enables a flop in the netlist, and a planted case is rejected (`resets-selftest`) | yes |
| `make crossings-selftest` | the routed crossing check rejects an unlisted and a late crossing | yes |
| `make timing-selftest` | the routed timing check rejects a hold violation, a cut log and an allow-fail option | yes |
| `make pack-check` | pin plan check, a planted pin fault, nextpnr pack | yes |
| `make xcheck-top` | Icarus four-state run of the top level through reset | yes |
| `make netlist-ram-test` | block RAM netlist model against the RTL memories | yes |
| `make netlist-unit-test` | output unit, transmitter, completion queue and snapshot units in lock step with their own netlists, with a planted fault (`netlist-unit-selftest`) | yes |
| `make flash-selftest` | the flash image check rejects a flipped golden byte and a wrong jump | yes |
| `make mutation-test` | planted faults in copies of the design, each must be caught | yes |
| `make model` | Murphi protocol and pipeline models | no |
| `make model-report` | compression and cycle estimate over 10,000 pages | no |
| `make model-cycle-compare` | single-stream cycle estimate against the engine RTL, page by page, within 2% per class | no |
| `make model-cycles-eight` | eight streams against the sixteen banks in the cycle model | no |
| `make fullrate`, `make hammer`, `make saturate` | full-rate Verilator runs, each page checked against the 5,237-cycle cap (`fullrate-selftest` lowers the cap) | no |
| `make coverage` | line coverage of the RTL under the top-level bench | no |
| `make netlist-smoke` | smoke scenario on the synthesized netlist (about 20 minutes) | no |
| `make ooc` | out-of-context timing of each unit | no |
| `make engine-lockstep`, `make hash-lockstep`, `make output-lockstep` | the unit beside its own sources at an earlier commit on its bench's traffic, every output compared in every cycle | no |
| `make pnr SEED=n SPEED=8` | place and route in the floorplan with router1, then the pin, crossing, timing and hold checks | no |
| `make bitstream`, `make flash-image` | pack the routed configuration, and assemble and read back the flash image | no |
| `make release-pnr` | place and route on seeds 1 to 4 (use `-j4`) | no |
| `make results`, `make release` | every recorded result from committed files, and with it the bitstream and flash image | no |

## Status

Commit 921c21e is release 1.0. Its release runs were made from a clean
checkout: place and route on seeds 1 to 4, the full-rate, hammer and
saturation runs, the models, the netlist smoke test, coverage, the four-state
run, the bitstream and the flash image (runs/release-runs-921c21e.md). The
pinout is frozen at this release. `core_clk` misses its 75 MHz target on every
seed and `tx_clk` misses on three of four, so the release carries the misses
listed in the known issues. Commits after 921c21e shrink the hash and output
units and take the `tx_clk` miss off its path, with every unit's ports
unchanged cycle for cycle. The one exception is the slot handshake, which
registers its claim decision and raises the claim request one `rx_clk` cycle
later (specification, section Page slots). Every figure below names the run
that made it, and each run record gives its commit.

### Met

- The whole product is built in SystemVerilog at full size: eight engines,
  the hash unit with sixteen shared banks behind a registered crossbar with
  one request queue per stream, ten lanes each way with DELAYF, IDDRX2F and
  ODDRX2F cells, two PLLs and the SPI register port.
- The RTL matches the bit-exact model byte for byte on every page of every
  top-level scenario and unit testbench, and every stream round-trips through
  the project's own decoder and liblzo2 (`make sim`, `make model-test`,
  `make decoder-test`).
- The model reports compression ratio and fallback share over 10,000
  generated pages: a stream ratio of 1.67 and 20.2% raw pages at the default
  threshold of 3,584 (runs/model-report.md, commit 75f7034).
- The eight-stream cycle model, run before the crossbar RTL, gives text pages
  4,609 cycles and pointer pages 4,463 on 4,000 hammer pages, with the slowest
  page at 4,783 against the 5,237-cycle cap and both means under the 4,700
  aim (runs/model-cycle-eight-streams.md, commit e71397d).
- In Verilator at a 75 MHz `core_clk`, the full-rate mixed corpus completes
  120,000 pages a second at 120,000 offered with the largest latency 86.4 us,
  the hammer corpus 120,007 with 66.9 us, and the hammer corpus offered at
  140,000 completes 133,561 pages a second with 151.3 us. Every page stays
  under the 5,237-cycle cap, the slowest at 4,681 engine cycles, and text and
  pointer pages average 4,356 to 4,535 and 4,244 to 4,432 cycles at grant
  rates of 92.5% to 96.9% (runs/release-runs-921c21e.md, commit 921c21e, the
  same figures as commit 397ff77).
- Both Murphi models pass, and each reviewed failure case, the crossbar's
  included, ends in a counterexample with its fix removed
  (runs/murphi-protocol.md, runs/murphi-pipeline.md). The four findings of the
  protocol model are in the RTL, each with a directed test that fails on the
  earlier RTL (runs/protocol-findings.md).
- The top-level bench covers 95.9% of all RTL lines (99.2% of the lines with
  coverage points), and 96.1% with the unit benches. A four-state Icarus run
  shows no unknown control signal after reset, and the smoke scenario passes
  on the synthesized netlist (runs/release-runs-921c21e.md,
  runs/netlist-smoke.md).
- The whole design routes on grade 8 in 66 to 93 minutes of router time on
  every seed of commit 921c21e, with no hold violation, every pin where the
  pin plan puts it and every routed clock crossing within its bound
  (runs/release-runs-921c21e.md). `rx_clk` and `osc_clk` are met on all four
  seeds, and `tx_clk` on seed 4, which `make bitstream` and
  `make flash-image` packed into a bitstream and a read-back flash image.
- The engine, hash unit and output unit each have a lock-step check against
  their own sources at an earlier commit, every port compared in every cycle,
  and each check fails on a planted change (runs/ooc-engine-grade8.md,
  runs/ooc-hash-grade8.md, runs/ooc-output-grade8.md).
- The output unit, transmitter, completion queue and snapshot units match
  their own netlists in lock step in CI, which catches the Yosys front-end
  fault that had made the netlist send engine 0's payload for every page
  (runs/netlist-smoke.md).
- Every clock crossing is listed in the clock and reset plan, and `make pnr`
  fails on a routed crossing whose capture cell the table lacks or whose delay
  exceeds a period of the faster clock, on any hold violation and on a log
  without the final timing report (runs/signoff-checks.md).
- Every port has its pin, bank, pair, I/O standard and VCCIO in the pin and
  bank plan, checked against the LPF and the Trellis database
  (`make constraints-check`), and the netlist packs for the device.
- `make flash-image` assembles the primary and golden images of a routed
  configuration with `ecpmulti` and reads every image back (doc/interface.rst,
  section Configuration flash), shown on the routed configuration of release
  1.0 (runs/release-runs-921c21e.md). CI shows the flow and its check on an
  empty configuration.
- Planted faults in the engine, hash banks, output unit, receiver, pin
  constraints and flow settings are each caught (`make mutation-test`,
  tests/mutation/faults.tsv).

### Open

Timing closure on grade 8 is open. `core_clk` routes at 53.84 to 55.40 MHz
against 75 on the four seeds of release 1.0, limited by the hash unit's own
grant loop, and `tx_clk` misses on seeds 1 to 3 of that commit on the output
buffers' parity flag, which commit a86a8c9 sends from a flop. On that commit
`rx_clk` misses on one of four seeds on the slot handshake's claim
enable. Grade 7 has not been started beyond the units out of context.
Everything open is in the known issues below.

## Known issues

Every missed target, failing or missing check and unbuilt part is listed
here with its reason.

| Item | Status and reason |
|---|---|
| Timing closure on grade 8 | Not met. On the four seeds of release 1.0, commit 921c21e, `core_clk` routes at 53.84 to 55.40 MHz against 75 (runs/release-runs-921c21e.md). Seed 4 of commit 23149ca, before the smaller engine, routed at 56.23 MHz (runs/pnr-grade8-congestion.md), and the best routed figure before the crossbar change was 47.26 MHz (runs/pnr-grade8-routed.md). The cause is the hash unit's grant loop. Every cycle each stream's queue head goes to its bank's arbiter and the grant comes back to choose the next head, across the whole 19,000-LUT unit, with 14.2 to 14.7 ns of the 18.0 to 18.6 ns path in routing. Three attempts were made before the release. The size work and registered unit ports brought the one-cycle grant round trip through the engines to 47.26 MHz. The registered crossbar took the engines off the loop, with hops, request queues and a floorplan (runs/pnr-grade8-crossbar.md, runs/pnr-grade8-congestion.md). Taking the queue update and the round-robin prefix off the loop lifted the unit alone from 51.10 to 57.82 MHz on grade 7 and to 68.83 MHz on grade 8 (runs/ooc-hash-grade8.md, runs/ooc-hash-grade7.md). After the release, commit 760c00c registers the front entries' skip compares, and the unit alone routes at 70.55 and 73.77 MHz on seeds 1 and 2 of grade 8, still below the 100 MHz aim, and the four seeds of commit a86a8c9, which includes it, reach 52.48 to 56.81 MHz in the whole design, the best at seed 4 (runs/full-size-runs-a86a8c9.md). The next step is a grant that does not feed the next head in the same cycle, for example two heads a stream or grants out of order, which changes the specification's lookup timing and needs the models and a review again. |
| Routing effort | Router1 needs 66 to 93 minutes on commit 921c21e at 83% of the logic cells, and 2.2 hours on the one seed of commit 23149ca (87%) that was routed to the end, against 15 to 40 minutes at 69% before the crossbar change. A router2 congestion map shows the overuse spread over the whole device, with the output units about 1.4 times as congested as their size (runs/pnr-grade8-congestion.md). The first floorplan's engine regions halved the router's progress and were dropped (doc/floorplan.rst). Router2 turned back up after five iterations on the one seed tried. |
| Grade 7 | Not built. Out of context on grade 7 the engine reaches 93.1 MHz, the hash unit 57.82 to 59.52, the receiver 171.9 to 175.8, the transmitter 139.3 to 155.9 against about 166 and the output unit's read side 163.3 to 164.5 against 165 (runs/ooc-*-grade7.md). |
| Hash unit out of context | 70.55 and 73.77 MHz routed on seeds 1 and 2 of grade 8 at commit 760c00c against the 100 MHz aim, and 57.82 to 59.52 MHz on grade 7 at commit 969ee5b, below `core_clk` on both grades (runs/ooc-hash-grade8.md, runs/ooc-hash-grade7.md). See the timing closure row. |
| Unit sizes against the estimates | Recorded, not padded or cut. In LUT equivalents at commit 921c21e: engines 24,816 against 25,600, hash unit 19,499 against 4,500 (about 6,000 expected), output units 11,584 against 7,200, receiver and slot handshakes 3,174 against 5,300, transmitter, queue and snapshot 3,686 against 2,200. The whole design is 64,230 against 52,000, 77% of the LUTs (runs/release-runs-921c21e.md). The hash unit is large because of its crossbar, about 7,000 LUTs of multiplexers between eight streams and 32 RAM ports, and its sixteen arbiters and sweeps (runs/ooc-hash-grade8.md). The later commits up to a86a8c9 take the design to 63,777. |
| Tag waits for back-to-back short pages | The eight-stream cycle model, fed pages back to back faster than 120,000 a second, makes streams wait for `table_ready` after runs of short zero and random pages, because a sweep pass takes 11,300 to 17,800 cycles and a stream reuses a tag only after two (runs/model-cycle-eight-streams.md). The full-rate runs at the real rate show no page over the cap, and the latency derivation does not cover such bursts. More sweep slots or more tags would need the pipeline model and a review again. |
| Single-stream cycle estimate | `make model-cycle-compare` still passes within 2% per class, but the single-stream estimate models the timing before the crossbar, and the agreement is partly offsetting differences in the restart counts (runs/model-cycle-estimate.md). The eight-stream model has the new timing. |
| Pipeline model limits | The pipeline model checks progress over 64 cycles in place of a liveness property, which did not finish. The variant that let a stream wait for its tag before the last insert of a page landed no longer fails at the new timing and was removed. The queue-order, grant-order and page-start checks were never seen to fire, because no broken variant targets them. `formal/run_model.sh` stops a run at 600 s, so the five-minute limit is met by the recorded times, not enforced (runs/murphi-pipeline.md). |
| Resync snapshot and late headers | A header accepted more than 8 `rx_clk` cycles after a snapshot capture is claimed but not listed. The protocol relies on the host cutting such a frame, which is a framing loss and brings a second resync that lists the page. The bench host does not cut frames, so the receiver test reports these cases without failing (runs/protocol-findings.md). |
| Unreachable framer guard | `rx_framer.sv` completes a page on a framing loss after its header was accepted, but no such loss can occur in that state, so the branch is never reached (runs/coverage.md). |
| Four-state run of the hash unit as RTL | Icarus cannot elaborate rtl/hash as written, so the four-state run takes that unit as Yosys writes it after `proc`, which is the stricter form (runs/xcheck-top.md). The run sends no pages and applies no soft reset. |
| Hold timing | nextpnr-ecp5 0.11.1 checks hold after routing and prints the violating paths only when there are some, so a clean run gives no hold slack. `make pnr` fails on any hold violation (runs/signoff-checks.md). No seed of release 1.0 has one (runs/release-runs-921c21e.md). |
| Held data crossings | The crossing check bounds a word held under a handshake by one period of the faster clock, like a Gray count. On release 1.0 the largest such path, from `rx_clk` into `core_clk` on the held claim and completion words, is 6.46 to 7.29 ns against that 8 ns bound (runs/release-runs-921c21e.md). |
| Output unit on grade 7 | The read side reaches 163.3 to 164.5 MHz out of context against 165, limited by the block RAM's own 5 ns read delay, because Yosys 0.69 maps no DP16KD output register (runs/ooc-output-grade7.md). |
| Slowest legal word rate | The specification gives no host clock tolerance, so the slow-host test uses 250 ppm. |
| Configuration flash | The flash image is assembled and read back, but no board was programmed, so the dual-boot fallback itself is not exercised. |
| Transmit clock on release 1.0 | `tx_clk` misses 125 MHz on seeds 1 to 3 of commit 921c21e (113.28 to 115.77 MHz) on the path from an output buffer's parity check through the flag's OR and the transmitter's engine select into its payload error register, and meets it on seed 4 (129.77 MHz), whose configuration is the release bitstream (runs/release-runs-921c21e.md). Commit a86a8c9 sends the flag from a flop, a cycle after its data as before, and all four seeds of that commit meet `tx_clk` at 128.16 to 141.82 MHz (runs/full-size-runs-a86a8c9.md). |
| Receive clock margin | `rx_clk` is met on every seed of release 1.0, with 3% to spare on seeds 2 and 3, and misses on seed 4 of commit a86a8c9 at 121.51 MHz (0.9% to spare on its seed 1). The path runs from a slot handshake's synchronized level through the claim decision into the enable of a held claim identifier beside its engine at the far side of the device, with 4.1 to 4.2 ns on that one net (runs/release-runs-921c21e.md, runs/full-size-runs-a86a8c9.md). The claim decision is now registered, so the enable of the held flops comes straight from a flop, but no full place and route has been run with that change. |
| Lock-step checks | The engine, hash unit and output unit lock-step checks compare each unit with its earlier sources on their own bench's traffic. They are not equivalence proofs. The engine's store of issued positions has 8 entries, which the hash unit's credit and result timing bounds, and a simulation-only check stops any bench on an overflow (runs/ooc-engine-grade8.md). |

Figures in this guide come from the runs named with them. The commit of each
run is given in its record in runs/.
