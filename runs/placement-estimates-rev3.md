# Placement estimates of the revision-3 netlist

None of the six routes of commit 96fda14 finished in about 110 minutes
(runs/full-size-runs-96fda14.md), and nextpnr writes no path report for a
placement alone, so the cause of its low placed estimate for `core_clk`
(40.43 to 43.59 MHz, against 49.10 to 54.49 on commit 2386688) was not known.
`flow/placed_paths.py` now reads the netlist that `nextpnr-ecp5 --no-route
--write` gives and times it with the placer's own wire estimate for the ECP5,
0.2 ns a logic cell and the launching cells' clock-to-output. It ranks paths
and shows where their cells lie. Its figures run about a fifth above
nextpnr's estimate (27.47 ns against 23.0 ns on the first row below), because
carry chains are timed as ordinary cells.

    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --seed 1 --json NETLIST \
      --lpf constraints/reach_lzo.lpf --pre-place FLOORPLAN --placer static \
      --no-route --write placed.json
    python3 flow/placed_paths.py placed.json 8

`make placed-paths` runs both steps for a given `SEED` and `SPEED`.

## The cause

On seed 1 of commit 96fda14 the worst estimated path ran inside engine 2,
from its slot flags at (80,9) to its page start logic, which the placer had
put at (6,72), and back to the page start record at (101,7):

    27.47 ns  $glbnet$core_clk  6 nets
            from engines[2].slots.slot_complete_TRELLIS_FF_Q (TRELLIS_FF) at (80, 9)
        1.71  (80, 12)  engines[2].engine.slot_complete_LUT4_C_1_Z[1]
       13.08  (6, 72)  engines[2].engine.request_valid_LUT4_A_Z_LUT4_D_Z[2]
       15.00  (15, 72)  engines[2].engine.table_ready_TRELLIS_FF_DI_Q_LUT4_D_Z[3]
            to engines[2].engine.page_start_id_TRELLIS_FF_Q_17.CE at (101, 7)

A count of each engine's cells on a grid of 16 by 12 tiles showed every
engine split into two or three clusters up to 100 columns apart. The placer
had scattered each engine's eight page buffer block RAMs along a block RAM
row, and the output units' block RAMs along the right edge, and each engine's
logic followed them. The hash unit, held in its region, took the middle and
left of the device.

## Floorplan variants

Each variant was placed on seed 1 of grade 8 without routing, on the netlist
of commit 96fda14 unless noted. Figures are nextpnr's placed estimates in
MHz, and the wire length is the placer's last figure.

| Variant | `core_clk` | `rx_clk` | `tx_clk` | `osc_clk` | Wire length |
|---|---:|---:|---:|---:|---:|
| floorplan of commit 96fda14 | 43.48 | 104.37 | 89.57 | 102.09 | 601,644 |
| A: each engine's page buffer block RAMs on 13 sites of one row (y = 22 for engines 0 to 3, y = 70 for engines 4 to 7) | 62.76 | 118.27 | 105.36 | 91.70 | 585,075 |
| B: as A, with the output unit's block RAMs on the same stretch | 59.54 | 96.95 | 97.12 | 89.17 | 592,618 |
| C: as B, with the hash region narrowed to y = 28 to 64 | 56.80 | 103.81 | 89.12 | 92.23 | 593,946 |
| A on commit fe6f1f7 | 78.80 | 120.93 | 85.30 | 116.13 | 605,270 |

Variant A was kept. Holding the output units' block RAMs beside the engines
(B) pulled the `tx_clk` read side away from the transmitter, and narrowing
the hash region (C) cost `core_clk` as well.

`flow/unit_picture.py` paints each tile in the colour of the unit with most
cells there: the hash unit grey, its lookup queues black, the engines in
eight colours (each engine with its output unit and slot logic), the
receiver navy and the transmitter and completion queue maroon. Seed 1 of
commit 96fda14 in its floorplan, with engine 2 (blue) split between the
lower left and right corners:

![Units of seed 1, commit 96fda14](pictures/units-grade8-96fda14-seed1.png)

Seed 3 of commit 344f867 with the page buffer rows:

![Units of seed 3, commit 344f867](pictures/units-grade8-344f867-seed3.png)

## Fixes to the RTL

With variant A, the worst estimated paths were inside engines again, but
ended on the page start record (`page_start_id`, `page_start_crc`,
`page_start_threshold`, `page_start_status`), whose 85 flip-flops the placer
puts beside the output unit that reads them, with the start decision on their
enables. Commit fe6f1f7 loads the record from the next slot every cycle. The
output unit takes it only with `page_start`, which is loaded with it in the
same cycle, so the record it takes is unchanged.

The next estimated path of several engines ran from the lookup request's
position register, which the placer puts towards the hash unit's queue,
through the skip compare into the engine's store of issued positions. The
store now compares and stores a kept copy (`stored_position`).

In `tx_clk`, the byte sum of the register block and the page, raw and
parity counters took the transmitter's unregistered frame-sent pulse and
length across the device into a 32-bit carry chain and the counters' enables
(16.29 ns estimated on variant A). Commits fe6f1f7 and 344f867 register the
pulse, length and flags beside the counters, which now count a `tx_clk`
cycle later.

## Placements of commit 344f867

The worst estimated paths of seeds 3 (grade 8) and 1 (grade 7) of commit
344f867 still ran from an engine's slot flags and next slot into the start
decision. Synthesis had shared the next-slot select of the slot status
between the start decision and the page start record, and the placer put
that select beside the output unit with the record:

    16.32 ns  $glbnet$core_clk  8 nets
            from engines[4].engine.next_slot_TRELLIS_FF_Q (TRELLIS_FF) at (28, 79)
        5.84  (68, 63)  engines[4].engine.page_start_status_TRELLIS_FF_Q_DI[2]
        6.85  (68, 62)  engines[4].engine.table_ready_TRELLIS_FF_DI_Q[1]
       13.28  (23, 86)  engines[4].engine.commands_push_LUT4_Z_D[0]

Three changes followed. The output unit lands `page_start`, its record and
`page_error` in its own flops a cycle later (commit 3c54538), so the record
feeds one register each and stays with the engine. The engine takes
`slot_complete` through a register and decides a page's start from
registered flags of each slot's status (commits 3c54538 and 7b260ba), so a
page starts a cycle later than before. Both request position registers are
now kept (commit 8b4ad08), because synthesis had merged the request register
into its copy.

| Commit | Seed | `core_clk` | `rx_clk` | `tx_clk` |
|---|---|---:|---:|---:|
| 344f867 | grade 8, seed 2 | 68.72 | 114.09 | 112.98 |
| 344f867 | grade 8, seed 3 | 66.73 | 112.50 | 115.81 |
| 344f867 | grade 7, seed 1 | 66.40 | 98.21 | 89.67 |
| 344f867 | grade 7, seed 2 | 55.45 | 103.96 | 89.68 |
| 3c54538 | grade 8, seed 3 | 68.99 | 110.95 | 108.85 |
| 7b260ba | grade 8, seed 2 | 82.88 | 101.84 | 115.14 |
| 7b260ba | grade 8, seed 3 | 81.63 | 108.71 | 106.11 |
| 7b260ba | grade 7, seed 1 | 71.60 | 94.22 | 91.84 |
| 8b4ad08 | grade 8, seed 3 | 79.22 | 109.45 | 100.13 |
| 8b4ad08 | grade 7, seed 2 | 68.07 | 86.69 | 99.70 |

Figures in MHz, placed estimates from `make placed-paths`. The worst
estimated `core_clk` paths are now a lookup queue's own loop, from its front
index through a ring read, the drop compare's carry chain and the index step
(20 nets), and an engine's skip compare into its store (17 to 18 nets). A
floorplan that also takes every carry chain the lookup loop feeds into the
lookup region (720 cells) raised seed 3 of commit 7b260ba to 84.67 MHz, but
its wire length rose from about 592,000 to 621,000, and it was not adopted,
because routing time, not the estimate, is what now stops every run
(runs/full-size-runs-344f867.md).

`rx_clk` and `tx_clk` are estimated at 86.69 to 115.14 MHz against 125.
Commit 2386688 routed them at 148.17 to 168.24 MHz and 125.79 to 136.52 MHz
(runs/full-size-runs-2386688.md), but its placed estimates for these clocks
were not recorded, and none of these placements was routed, so whether they
close is not known.

## Not checked

The estimates are not routed figures, and no placement of commits 3c54538 to
8b4ad08 was routed. The routes of commit 344f867 did not finish
(runs/full-size-runs-344f867.md).
