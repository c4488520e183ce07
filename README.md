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
| `make sim` | twelve top-level scenarios through the pins | yes |
| `make synth` | Yosys `synth_ecp5` of the whole design | yes |
| `make resets` | no domain reset enables a flop in the netlist, and a planted case is rejected (`resets-selftest`) | yes |
| `make crossings-selftest` | the routed crossing check rejects an unlisted and a late crossing | yes |
| `make timing-selftest` | the routed timing check rejects a hold violation, a cut log, an allow-fail option and a speed grade other than 8 and 7 | yes |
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
| `make fullrate`, `make hammer`, `make saturate` | full-rate Verilator runs, each page checked against the 5,234-cycle cap counted from the later of its engine's previous page end and its slot's completion (`fullrate-selftest` lowers the cap) | no |
| `make hash-pair-selftest`, `make hash-pair-mutant` | the paired-lookup bench rejects planted inputs, and the hash unit's planted faults | no |
| `make engine-start-selftest`, `make link-tx-selftest` | the engine bench rejects a page start with commands still on their way, and the transmit bench rejects a completion posted twice | no |
| `make coverage` | line coverage of the RTL under the top-level bench | no |
| `make netlist-smoke` | smoke scenario on the synthesized netlist (about 20 minutes) | no |
| `make ooc` | out-of-context timing of each unit | no |
| `make engine-lockstep`, `make hash-lockstep`, `make output-lockstep` | the unit beside its own sources at an earlier commit on its bench's traffic, every output compared in every cycle (their references predate the final revision-3 timing and ports and no longer match, see the known issues) | no |
| `make link-tx-lockstep` | the transmitter beside the netlist of its sources at commit d7f6ad3 on the lock-step bench's traffic, every output compared in every cycle | no |
| `make pnr SEED=n SPEED=8` | place and route in the floorplan with router1, then the pin, crossing, timing and hold checks | no |
| `make bitstream`, `make flash-image` | pack the routed configuration, and assemble and read back the flash image | no |
| `make release-pnr` | place and route on seeds 1 to 4 (use `-j4`) | no |
| `make results`, `make release` | every recorded result from committed files, and with it the bitstream and flash image | no |

## Status

Commit 921c21e is release 1.0. Its release runs were made from a clean
checkout: place and route on seeds 1 to 4, the full-rate, hammer and
saturation runs, the models, the netlist smoke test, coverage, the four-state
run, the bitstream and the flash image (runs/release-runs-921c21e.md). The
pinout is frozen at this release. Commits after 921c21e shrink the hash and
output units, place the lookup queues and the bank arbiters in a region of
their own, synthesize the hash unit flat, and shorten the transmitter's
paths, each with the unit's ports unchanged cycle for cycle. The one
exception is the slot handshake, which registers its claim decision and
raises the claim request one `rx_clk` cycle later (specification, section
Page slots). The latest full-size runs are those of commit 2386688
(runs/full-size-runs-2386688.md) and of commit 12664fa
(runs/full-size-runs-12664fa.md). The design and flow files on this branch
are those of commit 2386688; the commits after it change only run records
and this guide. Every figure below names the run that made it, and each run
record gives its commit.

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
  threshold of 3,584 (runs/model-report.md, commit 12664fa, the figures of
  commit 75f7034).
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
  rates of 92.5% to 96.9% (runs/full-size-runs-12664fa.md, commit 12664fa;
  the same figures on release 1.0 and on commit 2386688).
- Both Murphi models pass, and each reviewed failure case, the crossbar's
  included, ends in a counterexample with its fix removed
  (runs/murphi-protocol.md, runs/murphi-pipeline.md). The four findings of the
  protocol model are in the RTL, each with a directed test that fails on the
  earlier RTL (runs/protocol-findings.md).
- The top-level bench covers 99.3% of the RTL lines with coverage points
  (96.0% of all lines), and 99.5% (96.2%) with the unit benches, on commit
  12664fa. A four-state Icarus run shows no unknown control signal after
  reset, and the smoke scenario passes on the synthesized netlist
  (runs/full-size-runs-12664fa.md, runs/release-runs-921c21e.md,
  runs/netlist-smoke.md).
- The whole design routes on grade 8 on every seed run, with no hold
  violation, every pin where the pin plan puts it and every routed clock
  crossing within its bound. On all four seeds of commit 2386688, `rx_clk`
  (148.17 to 168.24 MHz), `tx_clk` (125.79 to 136.52) and `osc_clk` are met
  with hold, and only `core_clk` misses (runs/full-size-runs-2386688.md).
  `make bitstream` and
  `make flash-image` packed seed 4 of release 1.0 into a bitstream and a
  read-back flash image (runs/release-runs-921c21e.md).
- The engine, hash unit and output unit each have a lock-step check against
  their own sources at an earlier commit, every port compared in every cycle,
  and each check fails on a planted change (runs/ooc-engine-grade8.md,
  runs/ooc-hash-grade8.md, runs/ooc-output-grade8.md). The transmitter is
  compared the same way with the netlist of its sources at commit d7f6ad3
  (`make link-tx-lockstep`, runs/tx-visit-copy.md).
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

Timing closure on grade 8 is open. `core_clk` misses 75 MHz on every seed:
the best routed figure is 71.81 MHz (seed 3 of commit 5cad05c,
runs/pnr-grade8-flat-hash.md), and the four seeds of commit 12664fa reach
67.02 to 70.83 MHz, limited by the hash unit's grant loop and the sweep
decision that hangs on it, and by an engine's command push routed to its
command queue beside the output unit. The four seeds of commit 2386688 reach
68.53 to 69.27 MHz with every other clock met, `tx_clk` by only 0.6% and
0.9% on seeds 3 and 4 (runs/full-size-runs-2386688.md). Grade 7 is routed only to its
first figures. Everything open is in the known issues below.

## Known issues

Every missed target, failing or missing check and unbuilt part is listed
here with its reason.

| Item | Status and reason |
|---|---|
| Timing closure on grade 8 | Not met: `core_clk` misses 75 MHz on every seed. Four well-founded changes were each routed on several seeds. The size work and registered unit ports brought the one-cycle grant round trip through the engines to 47.26 MHz (runs/pnr-grade8-routed.md). The registered crossbar took the engines off the loop with hops, request queues and a floorplan: 53.84 to 55.40 MHz on release 1.0 and 52.48 to 56.81 MHz on commit a86a8c9 (runs/release-runs-921c21e.md, runs/full-size-runs-a86a8c9.md). The lookup region for the queues and arbiters gave 62.83 to 64.63 MHz (commit 136d242, runs/full-size-runs-136d242.md). Synthesizing the hash unit flat gave 70.42 and 71.81 MHz, the best figure, on seeds 1 and 3 of commit 5cad05c (runs/pnr-grade8-flat-hash.md), and 66.75 to 70.83 MHz on the four seeds each of commits 4132452, 12664fa and 2386688, whose changes touch only the transmitter (runs/full-size-runs-4132452.md, runs/full-size-runs-12664fa.md, runs/full-size-runs-2386688.md). The worst paths are 14.1 to 15.0 ns, 11 to 12 ns of it routing, at 83% of the logic cells. Most run through the grant loop: a queue's entry through its skip compare, its request, a bank's arbiter, and the grant back into another queue, or on through the bank's sweep decision, which waits for the same cycle's requests, into a bank's flops outside the lookup region. The rest run from an engine's match decision to its command push, placed beside the engine's output unit up to 75 tiles away, because the output unit reads the command queue's RAM without a register. Seed 2 of commit 2386688 adds an output unit's completion valid across the device into the completion queue's ten LUT levels of posting and engine grant (14.56 ns). The next steps are a grant that does not feed the next head in the same cycle and a sweep decision taken from registered requests, which change the specification's lookup timing and need the models and a review again, a register between the engine's command queue and its output unit, and a registered completion valid at the completion queue. |
| Routing effort | Router1 needs 65 to 103 minutes on each seed of commits 4132452, 12664fa and 2386688 at 83% of the logic cells, measured while up to eleven runs shared the machine (runs/full-size-runs-4132452.md, runs/full-size-runs-12664fa.md, runs/full-size-runs-2386688.md), against 15 to 40 minutes at 69% before the crossbar change. A router2 congestion map shows the overuse spread over the whole device, with the output units about 1.4 times as congested as their size (runs/pnr-grade8-congestion.md). The first floorplan's engine regions halved the router's progress and were dropped (doc/floorplan.rst). Router2 turned back up after five iterations on the one seed tried. |
| Grade 7 | Not closed. Seeds 1 and 2 of commit 12664fa route on grade 7 with `core_clk` at 59.69 and 59.62 MHz, `rx_clk` at 107.55 (missed, on the framer's header acceptance into the held completion CRC's enable) and 129.37, `tx_clk` at 112.45 and 95.30 (missed, on the visit select that commit 2386688 removes) and `osc_clk` met, with no hold violation and every crossing within its bound (runs/full-size-runs-12664fa.md); the earlier first routes had the held claim crossing over its bound (runs/pnr-grade7-first.md). Out of context on grade 7 the engine reaches 93.1 MHz, the hash unit 57.82 to 59.52, the receiver 171.9 to 175.8, the transmitter 139.3 to 155.9 against about 166 and the output unit's read side 163.3 to 164.5 against 165 (runs/ooc-*-grade7.md). |
| Hash unit out of context | Synthesized flat in its lookup region, the unit alone routes at 69.26 MHz on seed 1 of grade 8 (70.55 and 73.77 MHz without the region at commit 760c00c) against the 100 MHz aim, and at 57.82 to 59.52 MHz on grade 7 at commit 969ee5b, below `core_clk` on both grades (runs/ooc-hash-grade8.md, runs 10 and 11, runs/ooc-hash-grade7.md). See the timing closure row. |
| Unit sizes against the estimates | Recorded, not padded or cut. In LUT equivalents at commit 2386688: engines 24,816 against 25,600, hash unit 19,570 against 4,500 (about 6,000 expected), output units 11,544 against 7,200, receiver and slot handshakes 3,190 against 5,300, transmitter, queue and snapshot 3,723 against 2,200, control 1,409 against 2,000. The whole design is 64,313 against 52,000, 83% of the logic cells once packed (runs/full-size-runs-2386688.md, runs/full-size-runs-12664fa.md). The hash unit is large because of its crossbar, about 7,000 LUTs of multiplexers between eight streams and 32 RAM ports, and its sixteen arbiters and sweeps (runs/ooc-hash-grade8.md). |
| Tag waits for back-to-back short pages | The eight-stream cycle model, fed pages back to back faster than 120,000 a second, makes streams wait for `table_ready` after runs of short zero and random pages, because a sweep pass takes 11,300 to 17,800 cycles and a stream reuses a tag only after two (runs/model-cycle-eight-streams.md). The full-rate runs at the real rate show no page over the cap, and the latency derivation does not cover such bursts. More sweep slots or more tags would need the pipeline model and a review again. |
| Single-stream cycle estimate | `make model-cycle-compare` still passes within 2% per class, but the single-stream estimate models the timing before the crossbar, and the agreement is partly offsetting differences in the restart counts (runs/model-cycle-estimate.md). The eight-stream model has the new timing. |
| Pipeline model limits | The pipeline model checks progress over 64 cycles in place of a liveness property, which did not finish. The variant that let a stream wait for its tag before the last insert of a page landed no longer fails at the new timing and was removed. The queue-order, grant-order and page-start checks were never seen to fire, because no broken variant targets them. `formal/run_model.sh` stops a run at 600 s, so the five-minute limit is met by the recorded times, not enforced (runs/murphi-pipeline.md). |
| Resync snapshot and late headers | A header accepted more than 8 `rx_clk` cycles after a snapshot capture is claimed but not listed. The protocol relies on the host cutting such a frame, which is a framing loss and brings a second resync that lists the page. The bench host does not cut frames, so the receiver test reports these cases without failing (runs/protocol-findings.md). |
| Unreachable framer guard | `rx_framer.sv` completes a page on a framing loss after its header was accepted, but no such loss can occur in that state, so the branch is never reached (runs/coverage.md). |
| Four-state run of the hash unit as RTL | Icarus cannot elaborate rtl/hash as written, so the four-state run takes that unit as Yosys writes it after `proc`, which is the stricter form (runs/xcheck-top.md). The run sends no pages and applies no soft reset. |
| Hold timing | nextpnr-ecp5 0.11.1 checks hold after routing and prints the violating paths only when there are some, so a clean run gives no hold slack. `make pnr` fails on any hold violation (runs/signoff-checks.md). No routed seed of grade 8 since release 1.0 has one, the four of commit 2386688 included, nor the two grade-7 seeds of commit 12664fa (runs/full-size-runs-2386688.md, runs/full-size-runs-12664fa.md). |
| Held data crossings | The crossing check bounds a word held under a handshake by one period of the faster clock, like a Gray count. On commits 12664fa and 2386688 the largest such paths are 5.46 to 6.55 ns from `rx_clk` into `core_clk` on the held claim and completion words, and 2.89 to 4.87 ns from `core_clk` into `tx_clk`, against the 8 ns bound (runs/full-size-runs-2386688.md); commit 4132452, whose visit read the far occupancy word directly, reached 7.01 to 7.96 ns on the latter (runs/full-size-runs-12664fa.md, runs/full-size-runs-4132452.md). On grade 7 the held claim data exceeded the bound by 0.2 to 0.5 ns on the RTL before the registered claim decision (runs/pnr-grade7-first.md). |
| Output unit on grade 7 | The read side reaches 163.3 to 164.5 MHz out of context against 165, limited by the block RAM's own 5 ns read delay, because Yosys 0.69 maps no DP16KD output register (runs/ooc-output-grade7.md). |
| Slowest legal word rate | The specification gives no host clock tolerance, so the slow-host test uses 250 ppm. |
| Configuration flash | The flash image is assembled and read back, but no board was programmed, so the dual-boot fallback itself is not exercised. |
| Transmit clock | Met on all four seeds of commit 2386688 at 125.79 to 136.52 MHz, with only 0.6% and 0.9% to spare on seeds 3 and 4. The worst path of every seed runs from the transmitter's state flops through the visit's step decision into the enable of the visit's shift register, whose flops the placer pulls up to 55 tiles towards the far occupancy word (runs/full-size-runs-2386688.md). Loading the shift register straight from the occupancy word or a tighter transmitter region would keep them local; neither was run. Before it, release 1.0 missed on three seeds on the parity flag, commit a86a8c9 met all four, commit 136d242 missed three and commit 4132452 all four on the visit's 32-way occupancy select and the end-of-frame strobe, and commit 12664fa, with an occupancy copy and a flopped strobe, met seeds 1 and 4 and missed seeds 2 and 3 at 118.12 and 112.46 MHz on the select (runs/release-runs-921c21e.md, runs/full-size-runs-a86a8c9.md, runs/full-size-runs-136d242.md, runs/full-size-runs-4132452.md, runs/full-size-runs-12664fa.md). |
| Receive clock margin | `rx_clk` is met on every routed seed since the claim decision was registered (commit 05467db): 133.64 to 168.24 MHz on the four seeds each of commits 136d242, 4132452, 12664fa and 2386688 and two of 5cad05c (runs/full-size-runs-2386688.md, runs/full-size-runs-136d242.md, runs/full-size-runs-4132452.md, runs/full-size-runs-12664fa.md, runs/pnr-grade8-flat-hash.md). Before it, seed 4 of commit a86a8c9 missed at 121.51 MHz on the held claim identifier's enable (runs/full-size-runs-a86a8c9.md). |
| Lock-step checks | The engine, hash unit, output unit and transmitter lock-step checks compare each unit with its earlier sources on their own bench's traffic. They are not equivalence proofs. The transmitter's bench changes the snapshot's occupancy word only while the snapshot handshake is idle, as the snapshot's contract gives, so the visit's copy is not compared under a broken contract; a simulation check stops any bench in which the word changes during a visit (runs/tx-visit-copy.md). The engine's store of issued positions has 8 entries, which the hash unit's credit and result timing bounds, and a simulation-only check stops any bench on an overflow (runs/ooc-engine-grade8.md). |

Figures in this guide come from the runs named with them. The commit of each
run is given in its record in runs/.
