# Routed place and route, grade 8

The first routed result of the whole design on grade 8 came from the netlist
of commit 75f7034, placed on seed 2 and routed with router1 in 22 minutes. It
meets `rx_clk` and `osc_clk` and misses `core_clk` and `tx_clk`. The runs of
runs/pnr-grade8.md had placed the design but never finished routing. Three
changes led here: the units were rebuilt for size, the last congested nets
were taken apart, and the router was changed.

## Routed result

Commit 75f7034, `flow/pnr.sh` with `SEED=2 ROUTER=router1` (nextpnr-ecp5
0.11.1, `--85k --package CABGA381 --speed 8 --placer static --router router1`,
no allow-fail or allow-unconstrained option). Placement took 12 minutes and
routing 1,304 seconds, 446,213 router iterations over 242,584 arcs.

| Clock | Target (MHz) | Routed (MHz) | Worst path (ns) | Result |
|---|---:|---:|---:|---|
| `core_clk` | 75 | 46.61 | 21.46 | missed |
| `rx_clk` | 125 | 130.65 | 7.65 | met |
| `tx_clk` | 125 | 110.85 | 9.02 | missed |
| `osc_clk` | 25 | 104.23 | 9.59 | met |

    Info: Max frequency for clock                '$glbnet$rx_clk': 130.65 MHz (PASS at 125.00 MHz)
    ERROR: Max frequency for clock                '$glbnet$tx_clk': 110.85 MHz (FAIL at 125.00 MHz)
    ERROR: Max frequency for clock              '$glbnet$core_clk': 46.61 MHz (FAIL at 75.00 MHz)
    Info: Max frequency for clock '$glbnet$osc_clk$TRELLIS_IO_IN': 104.23 MHz (PASS at 25.00 MHz)

Seed 4 of the same commit routed as well, in 1,576 seconds:

| Seed | core_clk (MHz) | rx_clk (MHz) | tx_clk (MHz) | osc_clk (MHz) | Routing (s) |
|---:|---:|---:|---:|---:|---:|
| 2 | 46.61 | 130.65 | 110.85 | 104.23 | 1,304 |
| 4 | 45.83 | 118.68 | 104.89 | 110.17 | 1,576 |

`ecppack` packs the routed configuration of seed 2 into a bitstream in 5
seconds. The bitstream is not kept.

### Commit 5ead0a8

The same flow ran on commit 5ead0a8, which holds the resync identifiers
beside each engine, on seeds 1 to 4 side by side. Placement took 12 to 15
minutes, and three seeds routed.

| Seed | core_clk (MHz) | rx_clk (MHz) | tx_clk (MHz) | osc_clk (MHz) | Routing (s) | Largest crossing delay (ns) |
|---:|---:|---:|---:|---:|---:|---:|
| 2 | 42.85 | 121.94 | 112.42 | 96.75 | 2,450 | 7.42 |
| 3 | 44.72 | 124.19 | 110.18 | 103.79 | 2,297 | 7.21 |
| 4 | 46.08 | 122.79 | 107.35 | 112.22 | 1,783 | 7.16 |

Seed 1 still had 38,972 arcs to route after 2,803 seconds and was stopped.

The packer reports 58,559 logic cells (70%). The worst path of each clock is
the same as on commit 75f7034: the grant round trip on `core_clk` (22.36 ns
on seed 3, 19.26 ns of it routing), the output buffer read on `tx_clk` and
the page write data on `rx_clk` (8.05 ns on seed 3, 7.17 ns of it routing),
which now misses on all three routed seeds. Every crossing is within its bound.

### Commit 93b51b4

Commit 93b51b4 writes each page buffer from a register beside its engine
(runs/rx-write-register.md) and reads the output buffers through one more
register (runs/tx-read-register.md). It ran on seeds 1 to 4 side by side.
Seeds 2 and 3 routed in 883 and 1,043 seconds, and seeds 1 and 4 were still
routing when this record was written.

| Seed | core_clk (MHz) | rx_clk (MHz) | tx_clk (MHz) | osc_clk (MHz) | Routing (s) | Largest crossing delay (ns) |
|---:|---:|---:|---:|---:|---:|---:|
| 2 | 46.34 | 161.37 | 129.79 | 95.91 | 883 | 7.77 |
| 3 | 47.26 | 136.57 | 124.67 | 105.31 | 1,043 | 7.79 |

The packer reports 58,586 logic cells (70%). The page write path and the
block RAM read are gone from the worst paths. The `tx_clk` path of seed 3
now runs from the transmitter's next-state register into the completion
queue's entry flag (2.21 ns logic, 5.81 ns routing), and the `rx_clk` path of
seed 2 lies inside the framer (6.20 ns). `core_clk` keeps the grant round
trip.

### Worst paths

The `core_clk` path is the lookup grant's round trip, 3.63 ns of logic and
17.82 ns of routing. It starts at the request register of engine 2 at column
119, crosses to bank 9 at column 83, runs through the bank's round-robin
arbiter (about 5 ns of LUTs), gathers the grant over the sixteen banks, and
crosses again to engine 6 at column 8, where the grant enables the issue
registers. The specification grants a lookup in its request cycle, and the
placer spreads the eight engines over the whole width of the device.

    Info:   clk-to-q  0.40  0.40 Source engines[2].engine.request_advance_LUT4_A_Z_TRELLIS_FF_CE.Q
    Info:    routing  2.28  6.22 Net lookup_valid[2] (43,65) -> (83,67)
    Info:    routing  2.76 14.64 Net table_banks.lookup_grant_LUT4_Z_6_D[0] (72,69) -> (20,66)
    Info:    routing  2.15 16.96 Net lookup_grant[6] (20,66) -> (8,35)
    Info: 3.63 ns logic, 17.82 ns routing

The `tx_clk` path runs from an output buffer's DP16KD read port (4.26 ns
clock to output, the block's output register unused) through the slot select
and the transmitter's engine select into its return data register, 4.98 ns
of logic and 4.04 ns of routing. The `rx_clk` path is the page write data
from the framer to a page buffer's DP16KD data input in engine 0, 0.93 ns of
logic and 6.72 ns of routing, met with 0.35 ns to spare.

### Clock crossings

The routed delays of the paths between domains, as nextpnr reports them
after routing, are below. Every crossing is synchronized, so none of these is
a setup path, but each must arrive within a period of the faster clock of
its pair, or a Gray-coded count can be sampled with two bits in flight.
`flow/check_crossings.py`, which `make pnr` runs, checks that bound, and both
routed seeds pass it (seed 2 below, seed 4 at most 6.88 ns).

| From | To | Largest routed delay (ns) |
|---|---|---:|
| `rx_clk` | `core_clk` | 6.70 |
| `core_clk` | `tx_clk` | 5.81 |
| `osc_clk` | asynchronous outputs | 4.01 |
| `osc_clk` | `rx_clk`, `tx_clk`, `core_clk` | 2.94, 2.96, 2.74 |
| `core_clk` | `osc_clk` | 2.73 |
| `tx_clk` | `osc_clk` | 2.21 |
| `core_clk` | `rx_clk` | 1.58 |
| `rx_clk` | `osc_clk` | 1.50 |
| `tx_clk` | `core_clk` | 1.15 |
| `rx_clk` | `tx_clk` | 1.13 |

### Utilization

The packer reports 58,415 of 83,640 logic cells (69%), 37,396 flip-flops
(44%), 112 of 208 DP16KD, 159 distributed RAM write ports, 9 DCCA and 2 PLLs.
`python3 flow/unit_utilization.py build/synth/hierarchy_stat.txt` on the
netlist of commit 75f7034 gives the units below (LUT equivalent counts a
carry cell as two LUTs).

| Unit | Instances | LUT4 | CCU2C | LUT equivalent | FF | DP16KD | Plan LUTs | Before (bd9987f) |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| page_engine | 8 | 17,768 | 1,688 | 21,144 | 12,440 | 64 | 25,600 | 26,480 |
| hash_banks | 1 | 14,913 | 181 | 15,275 | 7,727 | 16 | 4,500 (about 6,000 expected) | 17,268 |
| output_unit | 8 | 10,656 | 464 | 11,584 | 10,104 | 32 | 7,200 | 15,928 |
| link_rx and slot_sync | 1 and 8 | 2,753 | 124 | 3,001 | 4,284 | 0 | 5,300 | 4,475 |
| link_tx, completion_queue, resync_snapshot | 1 each | 3,301 | 67 | 3,435 | 1,941 | 0 | 2,200 | 4,000 |
| control, link_supervisor, counts | 1 each | 839 | 236 | 1,311 | 1,207 | 0 | 2,000 | 1,352 |
| whole design | | 50,266 | 2,766 | 55,798 | 37,732 | 112 | 52,000 | 69,551 |

No unit was padded or cut. The size work kept every port cycle-exact
(runs/slim-engine.md, runs/slim-hash.md, runs/slim-output.md,
runs/slim-link.md), and the full-rate runs on commit 8f87ae6 gave exactly the
figures of the earlier RTL (runs/sim-fullrate.md).

![Placement density, seed 2, commit 75f7034](pictures/placement-grade8-seed2-routed.png)

The picture was made with `python3 flow/placement_png.py
build/pnr-grade8-seed2-router1/placed.svg runs/pictures/placement-grade8-seed2-routed.png 4`,
where `flow/pnr.sh` had written that run.

## How the routing was reached

### Congestion map

The netlist of the first runs was placed again on seed 2 with
`--router2-heatmap`. Its overuse was spread over the whole device, with the
busiest tenth of the grid holding 2% of it. Most overused wires were the
local input multiplexers of the logic tiles and the two-tile wires, the
pattern of a device whose slices are nearly all full. A few nets stood out:

| Net | Overused wires, iteration 2 | Cause | Fix |
|---|---:|---|---|
| `core_reset` | 618 | 576 flops per design used the reset as a clock enable, off the global network | fill data taken out of the reset block (commit 4739c67), `make resets` |
| `snapshot_index` | 1,035 | 32 words of 32 bits read through one select on the transmit side | per-engine slices (commit 5ead0a8) |
| hash bank clear row | 233 | one counter drove all sixteen banks | a counter in each bank (commit 75f7034) |

### Smaller units

The units were then rebuilt for size with the same port timing, which took
the design from 69,551 to 55,798 LUT equivalents and the packed logic cells
from 87% to 69%. The least overuse of router2 fell from 10,000 to 13,000
wires to 1,200 to 3,100.

### Router

Router2 still did not finish. On every seed its overuse fell to a least value
and then rose steadily, with timing-driven placement and routing on or off.
Its alternative weights made the overuse fall slowly without turning, but not
fast enough. A heat map of the smaller netlist placed on seed 4 put the
remaining overuse in one region on the transmit side, where the completion
records, the output read data and the snapshot words of all eight engines
meet. Router1, which on the first netlist left 135,170 arcs unrouted after 45
minutes, finished the smaller one in 22 minutes.

| Netlist (commit) | Placement seed | Router | Least overuse (wires, iteration) | Outcome |
|---|---:|---|---|---|
| 8f87ae6 | 1, 2, 3, 4 | router2 | 2,391 (19), 3,078 (15), 1,754 (26), 1,197 (25) | rising when stopped after 28 to 42 iterations |
| 8f87ae6 | 1, 2 | router2, `--no-tmdriv` | 2,960 (13), 1,845 (16) | rising when stopped |
| 75f7034 | 1, 2, 3, 4 | router2, `--router2-alt-weights` | 6,129 (72), 1,800 (171), 3,463 (111), 2,488 (136) | falling slowly, stopped after 72 to 180 iterations |
| 75f7034 | 2 | router1 | | routed in 1,304 s |

The flow therefore routes with router1 (`flow/pnr.sh`, `ROUTER` overrides it).

## Not run

Grade 7 and the release runs from a clean checkout. nextpnr-ecp5 0.11.1 did
check hold after routing on every run above. It prints the violating paths
only when there are some, and none of these logs has any, so hold is met on
every routed seed but no hold slack is known (runs/signoff-checks.md).
