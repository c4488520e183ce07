# Full-size runs of commit 9a686ad

Commit 9a686ad is the third full-size attempt on the revision-3 RTL. It
brings the design back to the logic-cell density at which earlier commits
routed, with no change in behaviour at any unit's ports. The size work is
recorded per unit in runs/size-engine-rev3.md, runs/size-hash-rev3.md and
runs/size-output-rev3.md, each step checked by its unit's lock-step run
against commit 813bea6 with no difference. Synthesis settings alone could
not do it (runs/synthesis-variants-rev3.md).

The runs were made in a working copy of the commit with Yosys 0.69 and
nextpnr-ecp5 0.11.1:

    make synth pack-check
    make -j4 release-pnr
    make pnr SPEED=7 SEED=1 ; make pnr SPEED=7 SEED=2

## Density

| Commit | Logic cells | Share | Flip-flops | Routing arcs (grade 8) | Placed wirelength (grade 8) |
|---|---:|---:|---:|---:|---:|
| 344f867 | 75,750 | 90% | 48,043 | 315,482 to 315,533 | 590,556 to 604,237 |
| f558445 (RTL of 813bea6), seed 3 only | 75,720 | 90% | 49,207 | | 622,916 |
| engine and output unit size work (edf1973) | 72,264 | 86% | 49,183 | 313,362 to 313,446 | 634,072 to 651,450 |
| 9a686ad, hash unit size work added | 69,890 | 83% | 49,151 | 306,703 to 306,738 | 622,471 to 635,249 |

Release 1.0 packed into 69,815 logic cells (83%) with 40,811 flip-flops, and
its four seeds routed in 70 to 93 minutes (runs/release-runs-921c21e.md).

## Place and route

Four seeds on grade 8 and two on grade 7 were placed and routed side by side
with router1 in the floorplan of doc/floorplan.rst. Placement took about 14
minutes. The placer's estimates, in MHz:

| Grade, seed | `core_clk` (75) | `rx_clk` (125) | `tx_clk` (125) | `osc_clk` (25) |
|---|---:|---:|---:|---:|
| 8, 1 | 79.61 | 115.73 | 97.30 | 112.88 |
| 8, 2 | 77.59 | 119.15 | 80.34 | 121.29 |
| 8, 3 | 76.46 | 117.41 | 97.30 | 114.40 |
| 8, 4 | 73.12 | 114.90 | 100.33 | 113.73 |
| 7, 1 | 64.91 | 105.52 | 84.30 | 107.11 |
| 7, 2 | 59.48 | 91.77 | 85.84 | 103.30 |

No route finished. Arcs left in router1's queue by router time:

| Grade, seed | 15 minutes | 30 minutes | 1 hour | 1.5 hours | At the stop |
|---|---:|---:|---:|---:|---:|
| 8, 1 | 168,305 | 138,367 | 104,841 | 93,085 | 87,396 at 122 minutes |
| 8, 2 | 143,657 | 119,070 | 97,006 | 94,438 | 86,415 at 122 minutes |
| 8, 3 | 148,010 | 122,592 | 101,437 | 90,573 | 84,393 at 122 minutes |
| 8, 4 | 144,213 | 125,405 | 104,375 | 94,112 | 87,415 at 123 minutes |
| 7, 1 | 166,557 | 132,663 | 98,319 | 89,391 | 83,247 at 122 minutes |
| 7, 2 | 144,926 | 111,349 | 92,079 | 81,254 | 75,584 at 120 minutes |
| release 1.0, grade 8, seeds 1 and 2 | 79,100 to 109,425 | 41,578 to 62,063 | 13,103 to 21,801 | | routed in 70 and 93 minutes |

The netlist of commit edf1973 (86%, before the hash unit's size work) was
placed and routed in the same way first and stopped after about 33 minutes of
routing, with 117,641 to 133,895 arcs left on grade 8 and 124,876 on grade 7
seed 1, for the smaller netlist. Its placed `core_clk` estimates were 72.22
to 79.69 MHz on grade 8 and 64.34 MHz on grade 7.

## Outcome

At the density of release 1.0 the revision-3 netlist routes no faster than
it did at 90%: after an hour each seed still has 92,000 to 105,000 arcs in the
queue, five to seven times as many as release 1.0 at the same time, and in
the last half hour before the stop the queue fell by only 5,700 to 8,000
arcs. Density is therefore
not the only cause, and the conclusion of runs/full-size-runs-344f867.md that
fewer cells would be enough does not hold. The netlist has 7,500 more
flip-flops than release 1.0, most of them registered hops that cross the
device (the request and grant registers of the lookup loop, the arbiters'
local copies of bank state, the command and completion hops), and the
placer's wirelength rose from 590,000 to 605,000 on commit 344f867 to
623,000 on commit f558445 and stayed at 622,000 to 635,000 here, although
the logic cells fell by 5,800. The router2 heat map
below puts most of the overuse on the hash banks' result and insert wires and
the output units' buffer writes.

With no route finished there is no routed figure, worst path, hold result,
crossing delay or configuration for this commit.

The placement of seed 3 of grade 8, from `python3 flow/placement_png.py
build/pnr-grade8-seed3/placed.svg runs/pictures/placement-grade8-9a686ad-seed3.png 3`:

![Placement density, commit 9a686ad, grade 8, seed 3](pictures/placement-grade8-9a686ad-seed3.png)

## Congestion map

The netlist was placed again on seed 3 of grade 8 and routed with router2 and
`--router2-heatmap`, only to read where the overuse sits, as was done for
commit 23149ca (runs/pnr-grade8-congestion.md). Overuse by the unit of the
net, against the unit's share of the LUT equivalents:

| Unit | Iteration 1 | Iteration 3 | Iteration 5 | Share of LUT equivalents |
|---|---:|---:|---:|---:|
| hash banks (`table_unit.banks`) | 23.8% | 27.3% | 29.7% | about 24% |
| output units (`engines[i].packer`) | 19.5% | 21.2% | 23.4% | 16% |
| engines (`engines[i].engine`) | 29.5% | 21.8% | 14.8% | 40% |
| lookup queues (`table_unit.queues`) | 4.4% | 5.0% | 5.2% | 4% |
| transmitter | 2.6% | 2.9% | 3.0% | 3% |

    Info:     iter=5 wires=1482154 overused=43154 overuse=44699 archfail=NA

The overused wires concentrate on the hash banks' result and insert side,
not on the grant loop: at iteration 5 the busiest nets are each bank's
`port_hit` (5,498), its insert position select `write_position` (3,597), its
read data `ram_q` (2,679) and the head positions brought to every bank
(1,490), then the output units' buffer write data (4,479 over two names). By
place, the densest 10 by 10 tile windows lie right of the lookup region
(x 85 to 100, y 30 to 50, 4.0% of the overuse in one window) and on the
left at x 15 to 30, y 55 to 65. The positions of every pair go to all
sixteen banks and every bank's results to every pair, so these nets cross
the hash region whatever the placement, and the next attempt should start
there: fewer position bits carried to the banks or a local copy per group of
banks.

## Router2 on the 90% netlist

The netlist of commit f558445 was placed on seed 3 and routed with router2
and `--router2-alt-weights` on two threads. Its overuse fell from 86,990 at
iteration 1 to 42,579 at iteration 10 and then only to 34,724 at iteration 39,
after about 40 minutes, where the run was stopped. Without the option,
router2 had diverged from iteration 8 (runs/full-size-runs-344f867.md).
