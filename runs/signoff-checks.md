# Hold and clock crossing checks on the routed runs

`make pnr` now reads two more things from the nextpnr log: the hold check that
nextpnr-ecp5 0.11.1 runs after routing, and every routed crossing between
clocks against the specification's crossing table. Both checks were run on
the logs of the eight routed whole-design seeds of commits 75f7034, 5ead0a8
and 93b51b4, and on planted logs.

## Hold

After routing, nextpnr analyses the shortest paths within each clock and
between clocks that share a source, and lists them only when one fails:

    Info: 1 Hold/min time violations (showing 10 worst paths):
    ERROR: Hold/min time violation for path 'posedge c[12]' -> 'posedge clk$TRELLIS_IO_IN':
    Info:       hold -0.23 -2.30 Source q2_TRELLIS_FF_Q.M

These lines come from a small design with a clock delayed through twelve
LUTs, built to see the message, where nextpnr also exits with an error. The
last column of the `hold` step is the hold slack. A run without a violation
prints no hold line at all, so it gives no slack figure. None of the eight
routed logs has a hold line, so hold is met on every one of them, by an
unknown margin. Crossings between the four unrelated clocks get no hold check
and are covered by the crossing table instead.

`flow/check_timing.py` now requires the final report after the last
`Info: Routing complete.` line (router time, checksum, the critical path
reports, every clock's frequency, the crossing delays, the slack histogram
and the normal exit), fails on any hold violation and prints the worst hold
slack. It also fails when a missed clock or a hold violation is only a
warning, which is what `--timing-allow-fail` produces, and `flow/pnr.sh`
refuses that option and the others that let a failure through.

| Log | Final report | Hold violations | `check_timing.py` |
|---|---|---:|---|
| 75f7034 seeds 2, 4 | found | 0 | fails on the missed clocks only |
| 5ead0a8 seeds 2, 3, 4 | found | 0 | fails on the missed clocks only |
| 93b51b4 seeds 2, 3, 4 | found | 0 | fails on the missed clocks only |
| 93b51b4 seed 1, stopped while routing | missing | | fails: no completed routing |
| planted, every clock met | found | 0 | passes |
| planted, two hold violations | found | 2 | fails, worst hold slack -0.12 ns |
| planted, cut before the path reports | missing | | fails: no critical path reports |

## Clock crossings

The specification's crossing table lists 45 crossings with the capture cells
that nextpnr names after packing and a bound of one period of the faster
clock. `flow/check_crossings.py` reads the table from the specification
itself. nextpnr prints one worst path per clock pair, so each pair's worst
path is matched by its capture cell and all other paths of the pair only by
the pair's bound.

| Log | Pairs | Result | Largest fabric crossing (ns) |
|---|---:|---|---:|
| 75f7034 seed 2 | 14 | pass | 6.70 |
| 75f7034 seed 4 | 14 | pass | 6.88 |
| 5ead0a8 seeds 2, 3, 4 | 14 | pass | 7.42 |
| 93b51b4 seeds 2, 3 | 14 | pass | 7.79 |
| 93b51b4 seed 4 | 14 | fails | 8.29 |

Seed 4 of commit 93b51b4 takes a held claim into `core_clk` 0.29 ns late:

    check_crossings: FAIL: rx_clk -> core_clk 8.29 ns at engines[0].slots.slot_page_id_TRELLIS_FF_Q_46 (claimed page identifier, opcode and slot, completed slot, CRC and status), bound 8.00 ns

The path runs from the held claim slot in `rx_clk` to the enables of the slot
page identifiers in `core_clk`, the same path that reached 7.77 and 7.79 ns on
seeds 2 and 3. The held word has settled for more than one `core_clk` period
before it is sampled, so the miss does not corrupt a claim, but the bound of
the table is one `rx_clk` period and is kept. The seed was not recorded in the
routed-run record, because it finished routing after that record was
written.

`make crossings-selftest` checks a planted log in which the write pointer of
the completion queue reaches `tx_clk` without its synchronizer, and the
earlier log with an 8.70 ns crossing:

    check_crossings: FAIL: core_clk -> tx_clk 3.10 ns at queue.write_pointer_synced_TRELLIS_FF_Q_2, a capture cell the crossing table lacks
    check_crossings: FAIL: rx_clk -> core_clk 8.70 ns at pair only, the log names no path (claim and complete requests), bound 8.00 ns

## Not checked

Only the worst path of each pair is printed, so the capture cells of most rows
appear in no log. Their patterns were matched against the cell names of the
synthesized netlist of commit 93b51b4, where every pattern names at least one
cell except the I/O cells, which are named only at packing. Of those,
`spi_miso$tr_io`, `rx_lane[9]$tr_io$IOL` and `tx_lane[9]$tr_io$IOL` appear in
the logs, and `irq_n$tr_io` and `tx_lane_clk$tr_io$IOL` follow the same
naming. The link supervisor's `sync_trained` and its three error counts are
listed, but their outputs are unused at the top and synthesis removes their
synchronizers. The held-data rows accept any transmitter register as a
capture cell, so a new unsynchronized path from `core_clk` into the
transmitter would pass unless it were its pair's worst path.
