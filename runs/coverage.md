# Line coverage of the RTL

## Run on commit d9151a6

`make -j4 coverage` and `make coverage-check` ran again on commit d9151a6,
after the units were rebuilt for size. Every scenario passed. The bench hits
2,570 of 2,606 counted RTL lines (98.6%), and 2,575 of 2,711 with no line left
out (95.0%), against 98.0% and 94.3% below. The least covered files are
rtl/link/rx_training.sv (94.7%) and rtl/link/rx_framer.sv (96.1%). The
sections below describe the earlier run on commit b5c1073.

## Run on commit b5c1073

The top-level testbench was built with Verilator line coverage and run on the seven CI scenarios (smoke, classes, threshold, flow, errors, clockstop and resets) at seed 1. The RTL, the bench and the ECP5 models were those of commit b5c1073, unchanged in the working tree, with Verilator 5.046. Every scenario passed. The counts were merged with `verilator_coverage` and summarized per file by `flow/coverage_summary.py`. The build and the seven runs took 2 minutes 20 seconds with `make -j8 coverage`.

The testbench hits 2,454 of the 2,503 counted RTL lines (98.0%). With no line left out it hits 2,459 of 2,608 (94.3%). Both figures meet the release bar of 90%.

## Running it

```
make -j8 coverage
make coverage-check
```

`make coverage` rebuilds the bench into `build/coverage/top/obj` with `--coverage-line` added to the simulation flags, runs each scenario, and writes the files below. It fails when a scenario fails, when a scenario leaves no coverage file, or when a coverage file or the merged tracefile has a line the summary cannot parse. `make coverage-check` also fails when either figure is below `COVERAGE_BAR` (90 by default). Neither target is part of `make test`.

| Output | Contents |
|---|---|
| `build/coverage/top/summary.md` | Per-file table for the top-level bench, lines left out, least covered files |
| `build/coverage/top/top.info` | Merged lcov tracefile of the seven scenarios |
| `build/coverage/top/annotated/` | Sources annotated by `verilator_coverage`, unhit points marked `%00` |
| `build/coverage/top/<scenario>.log` | Bench output of each scenario |
| `build/coverage/combined.md` | The same table for the top-level bench and the hash bank unit bench together |

The bench has no call that writes the counts. A small bound module, generated into `build/coverage` from `mk/coverage.mk`, writes them from its `final` block, which runs when the bench's destructor calls `final()`. The file name is taken from the `COVERAGE_FILE` environment variable, because the bench sets the simulator's own plusargs itself. A scenario that stops at its time limit exits without calling `final()`, so it leaves no file and the target fails.

## How lines are counted

Verilator places a point on each block and branch of procedural code (`always`, `initial` and function bodies). The tracefile gives each source line the highest count of any point and instance on it, so a line is hit when any instance runs it. Continuous assignments, declarations and port connections carry no points. For that reason `lzo_pkg.sv`, `link_rx.sv`, `rx_phy.sv` and `tx_phy.sv`, which hold only those, have no points, and their logic counts only through the modules they instantiate. Toggle and expression coverage were not measured. The ECP5 models and the bound writer also have points, and the summary lists them apart without counting them.

## Lines left out

Two kinds of line are left out of the first figure. The summary finds both in the sources and lists every line it drops, and the second figure counts them again.

| File | Lines | Reason | Hit |
|---|---|---|---:|
| `rtl/common/gray_count_sync.sv` | 19 | Initial value under `` `ifdef VERILATOR `` | 1 of 1 |
| `rtl/common/pulse_sync.sv` | 16 | Initial value under `` `ifdef VERILATOR `` | 1 of 1 |
| `rtl/common/reset_sync.sv` | 14 | Initial value under `` `ifdef VERILATOR `` | 1 of 1 |
| `rtl/common/word_sync.sv` | 21-22 | Initial values under `` `ifdef VERILATOR `` | 2 of 2 |
| `rtl/link/link_tx.sv` | 44-112 | Functions `crc32_serial`, `crc16_serial`, `crc8_serial`, `crc32_masks`, `crc16_masks` and `crc8_masks`, called only in parameter values | 0 of 50 |
| `rtl/link/rx_framer.sv` | 37-106 | Functions `crc8_serial`, `crc16_serial`, `crc32_serial`, `crc8_masks`, `crc16_masks` and `crc32_masks`, called only in parameter values | 0 of 50 |

The initial values exist only in the cycle simulator and always run, so they would raise the figure without testing anything. The CRC functions build the XOR masks of the CRC trees. Verilator evaluates them while elaborating the parameters, so their lines can never be hit at run time. The summary treats a function as elaboration-only when every call to it is in a `localparam` or `parameter` line or in another such function.

## Results

| File | Lines with points | Hit | Coverage |
|---|---:|---:|---:|
| rtl/common/event_count_sync.sv | 7 | 7 | 100.0% |
| rtl/common/gray_count_sync.sv | 11 | 11 | 100.0% |
| rtl/common/pulse_sync.sv | 6 | 6 | 100.0% |
| rtl/common/reset_sync.sv | 3 | 3 | 100.0% |
| rtl/common/sync_bit.sv | 7 | 7 | 100.0% |
| rtl/common/word_sync.sv | 16 | 16 | 100.0% |
| rtl/control/control.sv | 75 | 73 | 97.3% |
| rtl/control/reset_supervisor.sv | 38 | 38 | 100.0% |
| rtl/control/spi_target.sv | 28 | 28 | 100.0% |
| rtl/engine/command_fifo.sv | 15 | 15 | 100.0% |
| rtl/engine/output_buffer.sv | 38 | 38 | 100.0% |
| rtl/engine/output_packer.sv | 56 | 56 | 100.0% |
| rtl/engine/output_unit.sv | 410 | 391 | 95.4% |
| rtl/engine/page_buffer.sv | 26 | 26 | 100.0% |
| rtl/engine/page_buffer_ram.sv | 4 | 4 | 100.0% |
| rtl/engine/page_engine.sv | 424 | 424 | 100.0% |
| rtl/hash/hash_bank.sv | 215 | 214 | 99.5% |
| rtl/hash/hash_bank_ram.sv | 14 | 14 | 100.0% |
| rtl/hash/hash_banks.sv | 90 | 90 | 100.0% |
| rtl/link/completion_queue.sv | 80 | 79 | 98.8% |
| rtl/link/link_rx.sv | 0 | 0 | no points |
| rtl/link/link_supervisor.sv | 69 | 68 | 98.6% |
| rtl/link/link_tx.sv | 256 | 254 | 99.2% |
| rtl/link/resync_snapshot.sv | 12 | 12 | 100.0% |
| rtl/link/rx_framer.sv | 279 | 268 | 96.1% |
| rtl/link/rx_lane.sv | 33 | 33 | 100.0% |
| rtl/link/rx_phy.sv | 0 | 0 | no points |
| rtl/link/rx_training.sv | 193 | 183 | 94.8% |
| rtl/link/slot_sync.sv | 74 | 72 | 97.3% |
| rtl/link/tx_gearbox.sv | 14 | 14 | 100.0% |
| rtl/link/tx_phy.sv | 0 | 0 | no points |
| rtl/pkg/lzo_pkg.sv | 0 | 0 | no points |
| rtl/top/reach_lzo_top.sv | 10 | 10 | 100.0% |
| **Total, lines left out as above** | **2,503** | **2,454** | **98.0%** |
| Total, nothing left out | 2,608 | 2,459 | 94.3% |

### Combined with the unit testbenches

The hash bank unit testbench (`make hash-test`, seed 1) was built and run the same way, and its counts were merged with the top-level ones. The combined figure is the same as the top-level one, 2,454 of 2,503 lines (98.0%), because the unit bench reaches no hash bank line that the top level misses. The other unit testbenches (engine, output unit, link receiver and slot handshake, link transmitter, control) were not measured. Their harnesses delete the model without calling `final()`, so the bound writer never runs, and writing the counts needs a change to each harness.

## Unhit lines

Most unhit lines are error and retry paths that the seven scenarios never reach. The ranges below are the ones you are most likely to want a test for.

| File | Lines | Unhit behaviour |
|---|---|---|
| `output_unit.sv` | 894-898 | Reposting unsent completions after the transmit side loses its queue |
| `completion_queue.sv` | 135 | The matching repost write into the order table |
| `rx_framer.sv` | 566-571 | A framing loss inside a frame whose header was already accepted, which completes the page with `STATUS_LINK_LOST` |
| `output_unit.sv` | 196-197, 858-862 | A parity error while compressing, from the page engine (`page_error`) or the output stages, which completes the page with `STATUS_PARITY` |
| `output_unit.sv` | 222-229 | A second page queued behind the first |
| `rx_framer.sv` | 256, 311-312, 344 | A start word with a good CRC that is not a request, a control word with a bad CRC outside a frame, and a dispatch error |
| `rx_training.sv` | 280-281, 308-309, 347, 351-352 | Training retries after a narrow eye, a failed slip test or a failed verify |
| `slot_sync.sv` | 191 | The bad-opcode status |
| `control.sv` | 307 | A read of the bytes-out register |

The repost lines show that the resets scenario's transmit reset never meets a completion that was posted but not yet sent, so the repost path of the transmit reset is not exercised at the top level.

`slot_sync.sv` line 203 (a started slot moving to `COMPRESSING`) cannot be hit in the assembled design, because `reach_lzo_top` ties `slot_start` to zero. The remaining unhit lines are the `default` arms of fully decoded state machines and register decoders (`control.sv` 353, `link_supervisor.sv` 149, `link_tx.sv` 376-377, `hash_bank.sv` 469, `rx_framer.sv` 340, `rx_training.sv` 358-360), which only a state upset could reach.

## Checks of the coverage run

The failure paths were tried by hand once, on the finished data:

| Damage | Result |
|---|---|
| Line 5 of `flow.dat` replaced by `C garbage line` | `coverage-summary: FAIL: build/coverage/top/flow.dat:5: unparsed line: C garbage line`, exit 2 |
| `flow.dat` emptied | `coverage-summary: FAIL: build/coverage/top/flow.dat has no coverage header`, exit 2 |
| A `DA:x,1` line in a tracefile | `coverage-summary: FAIL: ...: unparsed DA line: DA:x,1`, exit 2 |
| `make coverage-check COVERAGE_BAR=99` | `coverage-summary: FAIL: the lower figure, 94.3%, is below the 99% bar`, exit 1 |

The data files are checked by the summary because `verilator_coverage` reads a damaged or empty file as one with no points, without an error. The check for a scenario that leaves no file at all was not provoked.
