# First place and route of the whole design, grade 8

The design routes since commit 75f7034, after the changes recorded in
runs/pnr-grade8-routed.md. This record keeps the first runs, which placed
but did not route.

The whole design was synthesized from commit bd9987f with `flow/synth.sh` and
placed with `flow/pnr.sh`, as `make pnr SEED=n` runs it (nextpnr-ecp5 0.11.1, `--85k --package CABGA381
--speed 8 --placer static --router router2`, no allow-fail or
allow-unconstrained option) on seeds 1 to 4 side by side, one process each.
Every seed placed. None of them finished routing: the router's overuse fell
from about 100,000 wires to a least value between 10,000 and 13,000 and then
rose again, and the runs were stopped after 18 to 26 iterations (about 55
minutes of routing). No routed timing report exists, so the figures below are the
placer's estimates. Timing closure on grade 8 is not met.

## Utilization

`python3 flow/unit_utilization.py build/synth/hierarchy_stat.txt` on the
netlist of this run gives the units below. LUT equivalent counts a carry cell
as two LUTs. The packer reports 72,844 of 83,640 logic cells (87%), 38,189
flip-flops (45%), 112 of 208 DP16KD, 9 DCCA (four clocks and five domain
resets) and 2 PLLs.

| Unit | Instances | LUT4 | CCU2C | LUT equivalent | FF | DP16KD | Plan LUTs | Plan DP16KD |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| page_engine | 8 | 22,400 | 2,040 | 26,480 | 13,120 | 64 | 25,600 | 64 |
| hash_banks | 1 | 17,066 | 101 | 17,268 | 7,431 | 16 | 4,500 (about 6,000 expected) | 16 |
| output_unit | 8 | 13,832 | 1,048 | 15,928 | 10,360 | 32 | 7,200 | 32 |
| link_rx and slot_sync | 1 and 8 | 3,991 | 242 | 4,475 | 4,328 | 0 | 5,300 | 0 to 2 |
| link_tx, completion_queue, resync_snapshot | 1 each | 3,860 | 70 | 4,000 | 2,030 | 0 | 2,200 | 1 |
| control, link_supervisor, counts | 1 each | 860 | 246 | 1,352 | 1,227 | 0 | 2,000 | 0 to 2 |
| whole design | | 62,045 | 3,753 | 69,551 | 38,525 | 112 | 52,000 | 114 |

The zero-run path and the page CRC are counted inside the engines and the
receiver. No unit was padded or cut to match the estimates.

## Placement

| Seed | Placement time (s) | core_clk (MHz) | rx_clk (MHz) | tx_clk (MHz) | osc_clk (MHz) | Least overuse (wires) | Overuse when stopped |
|---:|---:|---:|---:|---:|---:|---:|---|
| 1 | 919 | 34.10 | 79.43 | 90.80 | 104.13 | 9,997 | 14,922 at iteration 26 |
| 2 | 673 | 36.17 | 87.63 | 81.81 | 97.93 | 10,347 | 15,802 at iteration 26 |
| 3 | 915 | 31.58 | 81.02 | 76.18 | 121.43 | 13,028 | 16,663 at iteration 18 |
| 4 | 687 | 33.32 | 81.02 | 99.33 | 112.85 | 10,945 | 18,366 at iteration 23 |

The targets are 75 MHz for `core_clk`, 125 MHz for `rx_clk` and `tx_clk`
and 25 MHz for `osc_clk`. Log excerpt, seed 2:

    Info: Max frequency for clock                '$glbnet$rx_clk': 87.63 MHz (FAIL at 125.00 MHz)
    Info: Max frequency for clock                '$glbnet$tx_clk': 81.81 MHz (FAIL at 125.00 MHz)
    Info: Max frequency for clock              '$glbnet$core_clk': 36.17 MHz (FAIL at 75.00 MHz)
    Info: Max frequency for clock '$glbnet$osc_clk$TRELLIS_IO_IN': 97.93 MHz (PASS at 25.00 MHz)
    Info:     iter=1 wires=1230057 overused=100037 overuse=119487 archfail=NA
    Info:     iter=16 wires=1356434 overused=12130 overuse=12385 archfail=NA
    Info:     iter=26 wires=1379324 overused=15802 overuse=16221 archfail=NA

![Placement density, seed 2](pictures/placement-grade8-seed2.png)

The picture shades each tile by the share of its sites in use, made by
`python3 flow/placement_png.py build/pnr-grade8-seed2/placed.svg
runs/pictures/placement-grade8-seed2.png 4`. The device is filled almost
evenly, with no spare region for the router.

## Earlier attempts

| Run | Netlist | Router | Outcome |
|---|---|---|---|
| trial 1 | working tree after commit 4705e23, with uncommitted units | router1 | placed, core_clk 36.07 MHz estimated; 135,170 of 293,807 arcs still unrouted after 2,733 s, stopped |
| trial 2 | working tree after commit 46cfaf3, with uncommitted units | router2 | placed, core_clk 34.74 MHz estimated; overuse stalled near 16,000 wires at iteration 12, stopped |
| seeds 1 and 2 | commit 9f863a9, resets on general routing | router2 | overuse 14,016 and 17,606 wires after 19 and 17 iterations and rising, stopped |

Router2 cut the congestion far faster than router1, so the flow uses it. In
the netlist of commit 9f863a9 the core reset alone drove the asynchronous
resets of 15,310 flip-flops on general routing. Commit bd9987f moved the five
domain resets onto global networks through DCCA cells. The overuse after the
same number of router iterations fell from 14,000 to 18,000 wires to 11,000 to
13,000, which is not enough to route.

## Cause

Two causes are clear from these runs and the units' own records.

- Routing congestion. The logic cells are 87% used, against 62% in the plan.
  The hash banks take 17,268 LUT equivalents against 4,500, because 32 bank
  ports each select a row and an insert from eight streams and each stream
  selects a result from 32 ports (runs/ooc-hash-grade8.md). The output units
  take 15,928 against 7,200 (runs/ooc-output-grade8.md). The crossbar's wires
  run from every engine to every bank.
- The `core_clk` estimate of 31.6 to 36.2 MHz is less than half of what any
  unit reaches alone (engine 104.7 to 125.7 MHz, output unit 124 to 129 MHz,
  hash banks 89.2 MHz in a register ring). No routed path report exists, so
  the tool names no path. The specification grants a lookup in the cycle of
  its request, so the path from an engine's request register through a
  bank's arbiter and back into the engine's issue logic crosses the device
  twice in one cycle. A placement-only run tested that path: with the grant
  registered on its way back to the engines (wrong in function, timing only,
  in a scratch copy of commit bd9987f, seed 2), the estimate rose only from
  36.17 to 40.93 MHz, with `rx_clk` 88.50 and `tx_clk` 88.75 MHz. The grant
  round trip is therefore one limit but not the main one. The deepest
  `core_clk` logic in the netlist lies inside the engines (the copy A row
  select and its carry chain), which meet 100 MHz alone, so most of the loss
  comes from each unit being spread over a device that is 87% full.

## What follows

The device has to be emptied before any path can close. The hash bank
crossbar and the output units are the two units far above their estimates,
and smaller crossbars (for example four clusters of four banks, each reached
by two streams' ports) and a leaner packer would go furthest. A registered
grant with a short request queue per stream would then remove the round
trip, with the insert slot still a fixed number of cycles after the grant.
Both change the specification's lookup timing and need the same review and
model check as the original plan. Neither was attempted here. The receive page-buffer write path and the transmit read
path also run across the device in one cycle and would each take one more
register stage.

## Not run

Routed clock-crossing delays, grade 7, the bitstream and the release runs
from a clean checkout. None of these runs finished routing, so nextpnr's hold
check, which runs after routing, never ran.
