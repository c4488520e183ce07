# Place and route on grade 8 with the registered crossbar

The netlist of the registered crossbar (RTL of commit 344dae3, unchanged up
to commit 397ff77) was placed in the floorplan of `flow/floorplan.py` and
routed with router1 on seeds 1 to 4, with `flow/pnr.sh` as `make pnr` runs
it. No seed finished routing before this record was written, so there is no
routed timing, hold or crossing result for this design yet.

## Runs

| Runs | Netlist | Where | Seeds | Floorplan | State at the stop |
|---|---|---|---|---|---|
| A | RTL of 344dae3, MD5 c489e5c8a33d7f2c7a1a70d773594017 | working tree over commit ee44092 with the crossbar changes, started 19:02 | 1 to 4 | yes | routing, 2.5 hours in |
| A, no floorplan | the same | the same | 1 and 2 | no | stopped after 30 minutes of routing to free cores |
| Release | the same netlist, synthesized again from a clean clone of 397ff77 | clean clone, `make -j4 release-pnr`, started 19:58 | 1 to 4 | yes | routing, 1.7 hours in |
| B | commit 969ee5b, hash unit grant loop cut | working tree of that commit, started 20:57 | 1 and 2 | yes | routing, under an hour in |

The clean clone synthesized a netlist identical to that of runs A, byte for
byte, and its placement gave the same wirelength and timing cost at every
logged iteration, so the release runs repeat runs A about an hour later.

## Placement

The packer reports 70,377 of 83,640 logic cells (84%), 41,467 flip-flops
(49%), 112 of 208 DP16KD and 487 distributed RAM write ports for runs A, and
72,816 logic cells (87%) and 42,595 flip-flops for runs B. Before the
crossbar change the design filled 69% (runs/pnr-grade8-routed.md).

nextpnr's estimates after placement, in MHz:

| Run | Seed | `core_clk` (75) | `rx_clk` (125) | `tx_clk` (125) | `osc_clk` (25) | Wirelength after legalising |
|---|---|---:|---:|---:|---:|---:|
| A | 1 | 37.88 | 106.62 | 87.15 | 107.52 | 656,873 |
| A | 2 | 37.02 | 98.42 | 86.26 | 95.50 | 678,767 |
| A | 3 | 43.56 | 99.63 | 87.76 | 91.70 | 649,725 |
| A | 4 | 39.69 | 89.66 | 83.62 | 99.63 | 649,696 |
| A, no floorplan | 1 | 37.12 | 100.82 | 99.51 | 132.22 | 632,992 |
| A, no floorplan | 2 | 38.55 | 102.03 | 90.21 | 122.20 | 612,837 |
| B | 1 | 38.16 | 102.87 | 86.77 | 94.38 | |
| B | 2 | 41.30 | 99.63 | 70.19 | 92.23 | |

The estimates after placement have run about a quarter below the routed
figures on this device: seed 2 of commit 93b51b4 was estimated at 34.69 MHz
for `core_clk` and routed at 46.34 MHz. The floorplan neither helped nor hurt
`core_clk` beyond the spread between seeds, and it lowered the `tx_clk`
estimate on both compared seeds.

## Routing

Router1 did not converge in the time available. The arcs left in its queue
(the log's "remaining" column, which an earlier version of this record called
overused wires) on runs A, by router time:

| Seed | 1 hour | 1.5 hours | 2 hours | 2.5 hours |
|---|---:|---:|---:|---:|
| 1 | 98,296 | 61,688 | 40,653 | 26,352 |
| 2 | 87,133 | 53,380 | 32,367 | 22,797 |
| 3 | 100,277 | 63,435 | 41,767 | 23,871 |
| 4 | 77,369 | 45,256 | 24,736 | 15,319 |

    Info:     818000 |   297540     516577 |  573   427 |     15319|      18.10    8901.38|

The count fell by a third to a half each half hour, so several more hours
would be needed. The design before the crossbar change routed in 15 to 40
minutes at 69% of the logic cells.

The floorplan made routing slower. After 29 to 30 minutes of routing the two
seeds without it had 74,862 and 83,923 arcs left to route, where the floorplanned
seeds had 138,392 to 176,357 after the same router time. The runs without the
floorplan were stopped at that point to free cores for the release runs, so
whether they would have finished is not known.

    A, no floorplan, seed 1:  Info:     407000 |   104798     300187 |  251   718 |     74862|       2.41    1760.83|
    A, seed 4:                Info:     262000 |    57709     203499 |  341   652 |    138392|       8.26    1761.98

## Cause and what follows

The registered crossbar added about 9,400 LUTs to the engines (the store of
issued positions, the history of forwarded bytes and the ten-cycle forwarding
window, runs/ooc-engine-grade8.md) and about 1,800 to the hash unit, which
took the packed design from 69% to 84% of the logic cells. That density
slows the router, and the floorplan's regions slow it further, because they
pack each unit closer than the placer would on its own; the hash region holds
about 30,700 cells in 3,075 tiles. The next place and route should loosen or
drop the regions (`FLOORPLAN=none` skips them) and measure both on the same
seeds.

`core_clk` cannot meet 75 MHz on this netlist anyway, because the hash unit
alone routes at only 51.10 MHz on grade 7 (runs/ooc-hash-grade7.md) and its
grant loop stays inside the unit. Commit 969ee5b cuts that loop to 68.83 MHz
for the unit alone on grade 8 and makes the design larger still. The next
steps are to shrink the engine's new stores (the issued-position bytes could
be read again from copy A, whose read port is idle in most cycles) and to
give the hash unit a grant that does not choose the next head in the same
cycle, which changes the lookup timing and needs the models and a review
again.

## Placement picture

![Placement density, runs A, seed 4](pictures/placement-grade8-crossbar-seed4.png)

Made with `python3 flow/placement_png.py placed.svg
runs/pictures/placement-grade8-crossbar-seed4.png 4` from seed 4 of runs A.
The lighter bands are the overlaps at the region borders.

## Not checked

No routed timing, hold analysis, routed crossing delays or bitstream exist
for this netlist. The crossing and timing checks of `make pnr` did not run.
