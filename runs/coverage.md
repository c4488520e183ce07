# Line coverage of the RTL

## Run with the reset and error scenarios, over commit d4b543a

`make -j2 coverage` and `make coverage-check` ran on commit d4b543a with the
changes that add the `boardreset`, `txrepost`, `framing`, `parity` and
`training` scenarios, the Gray-coded event counter crossing and the SPI port
that ignores a transfer begun before `rst_n` rose. Seed 1, Verilator 5.046.
Every one of the twelve scenarios and all seven unit benches passed. The
whole run took about 4 minutes on two cores.

| Run | Benches | Counted lines hit | All lines hit |
|---|---|---:|---:|
| commit d4b543a | top level, 7 scenarios | 2,570 of 2,606 (98.6%) | 2,575 of 2,711 (95.0%) |
| this run | top level, 12 scenarios | 2,588 of 2,607 (99.3%) | 2,592 of 2,711 (95.6%) |
| this run | top level and 7 unit benches | 2,595 of 2,607 (99.5%) | 2,599 of 2,711 (95.9%) |

```
coverage-summary: 2592 of 2711 RTL lines hit with nothing left out, 95.6%
coverage-summary: 2588 of 2607 RTL lines hit, 99.3%
coverage-summary: both figures meet the 90% bar
```

The engine and the hash banks are given as counts only, because the
registered crossbar replaced both right after this run. Under the top-level bench `page_engine.sv` hits 474 of 474
lines, `page_buffer.sv`, `page_buffer_ram.sv` and `command_fifo.sv` all of
theirs (29), `hash_banks.sv` 84 of 84, `hash_bank_ram.sv` 14 of 14 and
`hash_bank.sv` 248 of 249. The unit benches add no hit in these files.

### Where the 36 lines unhit on commit d4b543a are now reached

| File | Lines on d4b543a | Behaviour | Reached by |
|---|---|---|---|
| `rx_training.sv` | 306-307 | eye narrower than 16 taps, retry | `training` |
| `rx_training.sv` | 334-335 | slip test fails, retry | `training` |
| `rx_training.sv` | 370, 374-375 | bad word during verification, verification limit, retry | `training` |
| `rx_framer.sv` | 256 | `START` with a good CRC and a frame type other than request | `framing` |
| `rx_framer.sv` | 310-311 | `IDLE` word with a bad CRC-8 | `framing`, receiver unit bench |
| `rx_framer.sv` | 341 | request with no free slot | receiver unit bench only |
| `control.sv` | 309, 355 (now 313, 359) | read of bytes out, write to a read-only register | `framing` |
| `slot_sync.sv` | 225 | unknown opcode, status 0x13 | `framing`, receiver unit bench |
| `slot_sync.sv` | 191 | slot start, tied low at the top level | receiver unit bench only |
| `output_unit.sv` | 224 | parity error in a page waiting behind posted pages | `parity`, second part |
| `output_unit.sv` | 958-961 | repost input, tied low at the top level | output unit bench only |
| `completion_queue.sv` | 152 | repost of an unsent completion after a transmit reset | `txrepost`, transmitter unit bench |
| `link_tx.sv` | 465 | resync snapshot whose entry 31 is occupied | transmitter unit bench only |
| `link_tx.sv` | 400-401 | `default` arm of the state decode | every scenario, see below |

`link_tx.sv` 400-401 are hit only at time zero, while the state register
holds its random power-up value and before the reset reaches it. The hit
tests nothing, and it appeared because the bench's added public signals
changed the order of the random initial values.

### Lines still unhit at the top level

| File | Lines | Why |
|---|---|---|
| `rx_framer.sv` | 587-592 | Cannot be reached. A framing loss in state `FRAME` after the header was accepted would complete the page here, but inside a frame the only loss is the header check itself, and the end-code loss is decided three cycles after the end word, when the state is `UP` or a new frame has cleared `accepted`. A bad end code is completed by the branch above it, which `framing` reaches. |
| `rx_framer.sv` | 337 | `default` arm of a fully decoded state |
| `rx_framer.sv` | 341 | A request when no slot is free. The host model never breaks the credit rule. Reached by the receiver unit bench. |
| `rx_training.sv` | 381-383 | `default` arm of the training state |
| `link_supervisor.sv` | 149 | `default` arm of the supervisor state |
| `slot_sync.sv` | 191 | `slot_start` is tied low in `reach_lzo_top`. Reached by the receiver unit bench. |
| `output_unit.sv` | 958-961 | `completion_repost` is tied low in `reach_lzo_top`, because the completion queue reposts from its own records. Reached by the output unit bench. |
| `link_tx.sv` | 465 | The snapshot ends on entry 31 only when output slot 1 of engine 7 holds a page at a resync, which no scenario arranges. Reached by the transmitter unit bench. |
| `hash_bank.sv` | 527 | one line, counted only |

A `default` arm can be reached only by a state upset, so these lines stay
unhit by design.

## Scenarios added in this run

| Scenario | What it does |
|---|---|
| `boardreset` | `rst_n` low for 1 us in mid-traffic, register reads from the first `osc_clk` cycle after the register block leaves reset, requests as soon as the link is up |
| `txrepost` | transmit reset with eight completions posted and held back by XOFF, all sent after the resync |
| `framing` | six corrupted `IDLE` words in a row (five within one `osc_clk` period) counted exactly, an unknown opcode, an unknown end code after an accepted header, a `START` of the completion type, the bytes-out counter and a write to a counter |
| `parity` | one data bit of a page buffer row flipped from the bench while its page compresses, then while it waits behind two posted pages under XOFF. Both pages complete with status 0x10 and no payload |
| `training` | three training attempts failed on purpose, by a narrow eye, a lane broken in the slip test and in verification, then a clean one |

The bench flips the page buffer bit and reads the register block's reset and
the training step through public signals named in `tb/top/bench.vlt`, so the
RTL is unchanged. The flip is made only in the copy whose row holds the
page's bytes, and the scenario fails unless exactly one copy does.

## Unit benches

Every unit bench built with Verilator now writes coverage data, and `make
coverage` merges them with the top-level counts into
`build/coverage/combined.md`. Most unit harnesses delete their model without
calling `final()`, so the bound writer also writes from its class destructor,
and it is kept out of inlining for that. The engine and output unit harnesses
read signals flattened into the top, which a module kept apart would stop, so
there the writer is bound into a leaf (`command_fifo`, `output_packer`) and
the modules above it are inlined by a generated configuration file.

## Checks of the coverage run

| Damage | Result |
|---|---|
| Control unit bench replaced by `/bin/true` | `coverage: control unit test wrote no coverage data`, make fails |
| Line 5 of `flow.dat` replaced by `C garbage line` (commit b5c1073) | `coverage-summary: FAIL: ... unparsed line`, exit 2 |
| `make coverage-check COVERAGE_BAR=99` (commit b5c1073) | `coverage-summary: FAIL: the lower figure, 94.3%, is below the 99% bar`, exit 1 |

## Running it

```
make -j2 coverage
make coverage-check
```

`make coverage` rebuilds the top-level bench into `build/coverage/top/obj`
with `--coverage-line`, runs each scenario of `make sim`, builds and runs each
unit bench in `build/coverage/<unit>`, and writes the files below. It fails
when a bench fails, leaves no coverage file, or when a coverage file or
tracefile has a line the summary cannot parse. `make coverage-check` also
fails when either top-level figure is below `COVERAGE_BAR` (90 by default).
Neither target is part of `make test`.

| Output | Contents |
|---|---|
| `build/coverage/top/summary.md` | per-file table for the top-level bench, lines left out, least covered files |
| `build/coverage/top/top.info` | merged lcov tracefile of the scenarios |
| `build/coverage/top/annotated/` | sources annotated by `verilator_coverage`, unhit points marked `%00` |
| `build/coverage/combined.md` | the same table for the top-level bench and the unit benches together |

## How lines are counted

Verilator places a point on each block and branch of procedural code. The
tracefile gives each source line the highest count of any point and instance
on it, so a line is hit when any instance runs it. Continuous assignments,
declarations and port connections carry no points, so `lzo_pkg.sv`,
`link_rx.sv`, `rx_phy.sv` and `tx_phy.sv` have none. Toggle and expression
coverage were not measured.

The first figure leaves out the initial values under `` `ifdef VERILATOR ``
(4 lines), which exist only in the cycle simulator and always run, and the
CRC mask functions of `link_tx.sv` and `rx_framer.sv` (100 lines), which
Verilator evaluates while it elaborates the parameters, so they never run in
simulation. The second figure counts them.
