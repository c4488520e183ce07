# Four-state reset check of the top level

`make xcheck-top` runs the whole top level in Icarus Verilog 13 with four-state values. The testbench holds `rst_n` low for 1 us from an unknown power-up value, then releases it with `spi_cs_n` high, `osc_clk` at 25 MHz, the forwarded clock at 250 MHz and every receive lane at 0. The project's ECP5 models run the PLLs, which lock after 64 oscillator cycles. From the release of `rst_n` to the end of the run at 44.3 us, 48 pins and internal control signals are sampled every nanosecond, and any X or Z fails the signal. Halfway through, the identification register is read over SPI, so `spi_miso` is also checked while it is driven.

The runs were made on the working tree over commit 6bf1f39 with Yosys 0.69 and Icarus Verilog 13.0. `make xcheck-top` took 69 s, of which 35 s went to Yosys, and `make xcheck-top-rtl` took 58 s.

## Design as run

Icarus cannot elaborate the hash bank unit as written. Its loops index packed two-dimensional ports with a loop variable and then take a part-select, and Icarus stops with 625 errors in the three hash files:

```
rtl/hash/hash_bank.sv:97: error: A reference to a net or variable (`s') is not allowed in a constant expression.
```

Over commit b5c1073 it also stopped on two lines that commit 6bf1f39 has since changed: `rx_link_crc_error` was used in the top level before its declaration, and `link_tx` assigned a conditional of enum values without a cast.

`make xcheck-top` therefore runs the whole design as Yosys writes it after `proc` and `memory -nomap`, with the hierarchy and every named signal kept and no optimization or technology mapping. Each `if` and `case` then becomes a multiplexer, and a multiplexer with an unknown select gives X wherever its inputs differ. An `if` on an unknown condition in the RTL takes the `else` branch instead, so this run is the stricter of the two. `make xcheck-top-rtl` runs the same testbench with only the hash bank unit taken from Yosys and every other unit as RTL. In both, flip-flops without a reset and memories start at X, and the primitives are the project's models in `sim/ecp5`.

## Result

```
t=21.000 us PASS: core and transmit resets released
t=21.000 us PASS: receive reset released
t=21.000 us PASS: hash table clear finished
t=29.300 us PASS: identification register reads 0x4c5a4f31
48 of 48 signals never unknown from rst_n release to t=44.300 us
52 passed, 0 failed
```

| Group | Signals checked |
|---|---|
| Pins | `irq_n`, `tx_lane`, `tx_lane_clk`, `spi_miso` while `spi_miso_enable` is high |
| Clocks and resets | both PLL locks, `core_clk`, `tx_clk`, `rx_clk`, `osc_reset` and its local source, `core_reset`, `core_crossing_reset`, `tx_reset`, `tx_core_reset`, `rx_reset`, both edge clock stops and divider resets, `link_enable`, `soft_rx_reset`, `spi_miso_enable` |
| Table and link state | `clear_done`, `table_ready`, `receive_down`, `rx_clock_present`, `rx_trained`, `host_trained`, `host_xon`, `rx_framing_loss`, `tx_link_up`, `clock_loss_event` |
| Handshakes | `claim`, `complete`, `page_write_enable`, `claim_pulse`, `release_pulse`, `lookup_valid`, `lookup_grant`, `result_valid`, the engine command valid and page start, `completion_valid`, `queue_valid`, `output_read_enable`, `snapshot_request`, `frame_sent` |

Every domain reset was released by 11 us and the hash table clear had finished by then. The transmit link stayed in training, because no host answers on the bench.

Both runs gave the same result. Over commit b5c1073 the whole-design run and a run by hand on scratch copies of the two changed files gave it as well.

## Check self-test

`make xcheck-top-selftest` copies the testbench with one line added after the release of `rst_n`, `force dut.clear_done = 1'bx;`, and expects the run to fail:

```
t=1.000 us FAIL: clear_done is unknown (0000000000000000000000000000000x)
t=2.734 us FAIL: table_ready is unknown (000000000000000000000000xxxxxxxx)
t=21.000 us FAIL: hash table clear finished
FATAL: build/xcheck/tb_planted.sv:196: four-state check failed
xcheck-top-selftest: the unknown clear_done was caught
```

## Not covered

The hash bank unit was not run as RTL in Icarus, for the reason above. The run starts only from `rst_n` and sends no page, and no soft domain reset is applied, so control signals that change only under traffic or after a soft reset are checked only in their idle state.
