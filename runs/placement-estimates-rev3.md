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

## Not checked

The estimates are not routed figures. The routed runs of commit 344f867 are
in runs/full-size-runs-344f867.md.
