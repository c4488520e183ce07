# Routing congestion of the registered crossbar on grade 8

The registered crossbar's netlist (commit 23149ca, the RTL of commit 969ee5b,
MD5 63171d33b049398fe38279eed80d66c2) fills 72,816 of 83,640 logic cells
(87%). On the first floorplan, router1 still had 15,319 to 26,352 arcs in its
queue after 2.5 hours (runs/pnr-grade8-crossbar.md). The runs below find where
the congestion sits and what the floorplan does to it.

## Congestion map

The netlist was placed on seed 1 without the floorplan and routed with router2
and `--router2-heatmap`, only to read the map:

    ROUTER=router2 FLOORPLAN=none SEED=1 flow/pnr.sh NETLIST constraints/reach_lzo.lpf OUT \
      --router2-heatmap OUT/heat

Router2's overuse fell from 127,604 to 33,373 over five iterations and then
rose again (39,053 at iteration 12), as it did on the earlier netlists, so the
run was stopped there.

    Info:     iter=5 wires=1399668 overused=32224 overuse=33373 archfail=NA
    Info:     iter=12 wires=1462747 overused=37611 overuse=39053 archfail=NA

The overused wires by the unit of their net, against each unit's share of the
LUT equivalents in the synthesis:

| Unit | Iteration 1 | Iteration 3 | Share of LUT equivalents |
|---|---:|---:|---:|
| engines (`engines[i].engine`) | 31.0% | 22.5% | 41% |
| hash banks (`table_unit.banks`) | 22.5% | 22.2% | 24% |
| output units (`engines[i].packer`) | 18.7% | 24.1% | 17% |
| receiver | 3.5% | 3.0% | 4% |
| transmitter | 2.9% | 4.1% | 3% |
| hash queues | 3.1% | 2.2% | 4% |

No single net stands out. The busiest were the snapshot index (237 wires at
iteration 3), the completion queue's grant and the transmitter's engine
select, each under 100. The pattern is that of a device whose slices are
nearly all full, as on the 87% netlist before the size work
(runs/pnr-grade8-routed.md), with the output units about 1.4 times and the
engines about half as congested as their size. By place, 38% of the
overuse at iteration 3 lies in the upper right fifth of the device (x from 72,
y below 48), on the side of the transmit pins.

## Floorplan

Seeds 1 and 2 were placed and routed without the floorplan, and seeds 1 to 4
with a looser one (the hash unit in x 8 to 118, y 16 to 78, the receiver in
x 1 to 40, the transmitter in x 86 to 125, the engines free), from a clean
clone of commit 23149ca with `make -j4 release-pnr`. Arcs left in router1's
queue by router time:

| Floorplan | Seed | 15 minutes | 30 minutes | 1 hour | 1.5 hours | Last |
|---|---:|---:|---:|---:|---:|---|
| none | 1 | 160,499 | 144,895 | | | 129,543 at 56 minutes, stopped |
| none | 2 | 120,970 | 82,948 | 55,496 | | 47,236 at 73 minutes, stopped |
| loose | 1 | 118,648 | 82,044 | 55,883 | 37,699 | 31,592 at 114 minutes, stopped |
| loose | 2 | 126,505 | 91,104 | 57,108 | 44,782 | 37,298 at 116 minutes, stopped |
| loose | 3 | 115,032 | 73,528 | 46,404 | 30,417 | 29,580 at 115 minutes, stopped |
| loose | 4 | 108,517 | 60,257 | 28,955 | 15,388 | routed in 7,752 s (2.2 hours) |
| first (runs A) | 1 to 4 | | | 77,369 to 100,277 | 45,256 to 63,435 | 15,319 to 26,352 at 2.5 hours |

The loose regions route at least as fast as no regions on the two seeds run
both ways and faster than the first floorplan at every seed, so
`flow/floorplan.py` now sets them. Their placement estimates for `core_clk`
are also higher, 41.73 to 45.72 MHz against 35.95 to 38.54 without regions
and 37.02 to 43.56 with the first floorplan. The `rx_clk` estimates fell
instead, to 68.03 to 97.70 MHz against 106.69 to 117.74 without regions.
A variant that kept the hash region off the receiver region (x 42 to 110)
was placed on seeds 1 and 2 of commit 921c21e and gave 75.69 MHz for
`rx_clk` and more wire (621,776 to 658,759 against 540,903 to 579,505), so
it was stopped.

| Floorplan | Seed | `core_clk` (75) | `rx_clk` (125) | `tx_clk` (125) | Wirelength |
|---|---:|---:|---:|---:|---:|
| none | 1 | 38.54 | 106.69 | 100.76 | 527,746 |
| none | 2 | 35.95 | 113.68 | 102.22 | 525,489 |
| none | 3 (placement only) | 36.59 | 117.74 | 96.02 | 521,645 |
| loose | 1 | 45.72 | 83.54 | 103.53 | 573,998 |
| loose | 2 | 45.24 | 68.03 | 99.02 | 567,757 |
| loose | 3 | 41.73 | 77.14 | 99.02 | 551,278 |
| loose | 4 | 44.71 | 97.70 | 98.96 | 549,203 |

All figures are nextpnr's estimates after placement, in MHz.

## Routed result

Seed 4 of the loose floorplan finished routing after 7,752 seconds of router
time, the first routed run of the registered crossbar. Seeds 1 to 3 were
stopped after about 115 minutes of routing with 29,580 to 37,298 arcs still
queued, to free cores for the smaller netlists.

| Clock | Target (MHz) | Routed (MHz) | Worst path | Outcome |
|---|---:|---:|---|---|
| `core_clk` | 75 | 56.23 | hash unit grant loop, 17.78 ns (3.88 logic, 13.91 routing) | missed |
| `rx_clk` | 125 | 144.89 | slot handshake level into the claim identifier's enable, 6.90 ns | met |
| `tx_clk` | 125 | 128.92 | output buffer parity flag into the transmitter's state enable, 7.76 ns | met |
| `osc_clk` | 25 | 107.55 | register block | met |

nextpnr found no hold violation after routing. `make pnr`'s checks passed the
pins and all 11 routed clock crossings, the largest 6.88 ns from `rx_clk`
into `core_clk` on a held claimed page identifier (bound 8.00 ns), and failed
on `core_clk` alone. `make bitstream SEED=4` and `make flash-image SEED=4`
packed the configuration and read the flash image back.

The `core_clk` path is the hash unit's grant loop, as out of context: from
queue 7's skip compare (a carry chain) through its arrival store and head
select, across to the arbiter of bank 9 at column 18, through the grant
gathering and back to queue 2's departure register at column 61.

    Info:   clk-to-q  0.40  0.40 Source table_unit.queues[7].queue.restart_..._TRELLIS_FF_Q.Q
    Info:    routing  1.94  5.95 Net table_unit.queues[7].queue.arrival_store (58,47) -> (41,61)
    Info:    routing  1.66  7.79 Net table_unit.queues[7].queue.lookup_request_LUT4_Z_11_B[3] (41,61) -> (17,64)
    Info:    routing  1.64 14.10 Net table_unit.banks.lookup_grant_LUT4_Z_2_D[0] (18,61) -> (41,59)
    Info:    routing  2.49 16.77 Net table_unit.lookup_grant[2] (41,59) -> (61,31)
    Info:      setup  0.00 17.78 Source table_unit.queues[2].queue.granted_LUT4_D_Z_TRELLIS_FF_DI.DI
    Info: 3.88 ns logic, 13.91 ns routing

Before the crossbar change the best routed `core_clk` was 47.26 MHz
(runs/pnr-grade8-routed.md). The placement of this run:

![Placement density, commit 23149ca, seed 4](pictures/placement-grade8-loose-seed4.png)

Made with `python3 flow/placement_png.py build/pnr-grade8-seed4/placed.svg
runs/pictures/placement-grade8-loose-seed4.png 3` in the clean clone.

## Smaller engine

Commit 921c21e shrinks each engine by 440 LUT equivalents with its ports
unchanged (runs/ooc-engine-grade8.md, run 15), which takes the packed design
from 87% to 83% of the logic cells. In the same floorplan, from a clean clone
with `make -j4 release-pnr`, every seed routed (runs/release-runs-921c21e.md).
Arcs left in router1's queue by router time:

| Commit | Seed | 15 minutes | 30 minutes | 1 hour | Routed after |
|---|---:|---:|---:|---:|---:|
| 23149ca | 1 | 118,648 | 82,044 | 55,883 | stopped at 114 minutes |
| 921c21e | 1 | 109,425 | 62,063 | 21,801 | 5,553 s |
| 23149ca | 2 | 126,505 | 91,104 | 57,108 | stopped at 116 minutes |
| 921c21e | 2 | 79,100 | 41,578 | 13,103 | 4,200 s |
| 23149ca | 3 | 115,032 | 73,528 | 46,404 | stopped at 115 minutes |
| 921c21e | 3 | 88,966 | 48,867 | 20,970 | 5,019 s |
| 23149ca | 4 | 108,517 | 60,257 | 28,955 | 7,752 s |
| 921c21e | 4 | 82,441 | 40,490 | 3,818 | 3,967 s |

Four points of cell use halved the router time on the one seed routed both
ways.

## Not checked


The map was read on one seed and one router, in its first iterations only.
Seeds 3 and 4 were not run without regions, and the loose regions were not
tried on seeds 5 and above.
