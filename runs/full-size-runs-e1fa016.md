# Full-size runs of commit e1fa016

Commit e1fa016 takes routing demand out of the two places where the routes
of commit c8760d6 were congested (runs/congestion-map-c8760d6.md): the hash
banks' results are gathered in four kept groups and their request rows are
registered once per group (runs/hash-bank-wiring.md), and each output unit's
four buffer block RAMs are held on neighbouring sites beside the transmitter
(runs/output-unit-wiring.md). It also carries the lookup queues' compares a
cycle ahead (runs/ooc-hash-grade7-third.md). Its checks are in
runs/checks-e1fa016.md.

The netlist was synthesized in the working copy of the commit (MD5
c007c67d33198603fb9f4778889b7de0) and placed and routed with `flow/pnr.sh`
and router1, once with the floorplan of commit c8760d6 and once with the
commit's own, which adds the output buffer stretches. Up to eight nextpnr
runs and simulations shared the 15 cores, so router times are wall-clock
times under load.

## Routes of commit c8760d6 for comparison

Seeds 1 and 4 of commit c8760d6 were routed for about two hours before this
change and stopped:

| Seed | Placed `core_clk` (MHz) | Arcs left, 1,200 s | 3,600 s | 5,400 s | At the stop |
|---:|---:|---:|---:|---:|---|
| 1 | 69.48 | 126,818 | 93,551 | 76,992 | 70,065 after 7,017 s |
| 4 | 69.48 | 121,178 | 77,383 | 70,194 | 68,382 after 7,136 s |
| release 1.0, seed 3 | 46.01 | 54,942 | 11,669 | | finished in 4,070 s |

## Congestion

`make congestion-map` on the new netlist and floorplan (grade 8, seed 3)
gives an overuse of 30,450 after the fifth router2 iteration, against 39,130
for commit c8760d6 and 25,140 for release 1.0:

    Info:     iter=5 wires=1440535 overused=29762 overuse=30450 archfail=NA

| Unit (driving the net) | Release 1.0 | Commit c8760d6 | Commit e1fa016 |
|---|---:|---:|---:|
| hash banks | 15,249 | 27,624 | 16,760 |
| output units | 10,568 | 18,370 | 14,378 |
| engines | 9,898 | 9,524 | 10,013 |
| lookup queues | 1,019 | 4,524 | 4,261 |

The result gathering no longer ranks (`bank.port_hit`, 5,086 before). The
largest groups left are the insert position select (`bank.write_position`,
2,193), the output units' slot write data (3,539 in two groups) and the
banks' read data (`bank.ram_q`, 1,350).

## Place and route on grade 8 and grade 7

Grade 8 seeds 1 to 4 and grade 7 seed 1 were placed in the commit's
floorplan and routed, seeds 2 and 4 and grade 7 starting 40 minutes after
seeds 1 and 3. Seed 1 finished after 10,115 seconds of routing, the first route of
revision 3 to finish, and met every clock with hold. The others had not
finished when the runs were stopped:

| Grade | Seed | Placed wirelength | Placed `core_clk` (MHz) | Arcs left, 1,200 s | 2,400 s | 3,600 s | 4,800 s | At the stop |
|---:|---:|---:|---:|---:|---:|---:|---:|---|
| 8 | 1 | 560,045 | 73.12 | 78,419 | 54,675 | 43,149 | 32,690 | routed in 10,115 s |
| 8 | 2 | 566,198 | 75.93 | 80,799 | 58,348 | 50,157 | 46,700 | 36,028 after 7,070 s |
| 8 | 3 | 561,877 | 66.21 | 79,628 | 56,362 | 43,570 | 35,806 | 4,806 after 10,152 s |
| 8 | 4 | 552,711 | 61.19 | 82,608 | 56,774 | 51,990 | 45,690 | 33,342 after 7,121 s |
| 7 | 1 | 562,016 | 62.62 | 81,241 | 60,350 | 46,339 | 43,480 | 27,586 after 7,247 s |

    Info:     997058 |   401941     591150 |    4    48 |         0|       2.00   10115.26|

Beside the rows of commit c8760d6 above, seed 1 is left with about a quarter
of the arcs after the same routing time (19,564 after 6,797 s against 70,065
after 7,017 s), and every seed of the commit is ahead of
commit c8760d6 at every mark, but behind release 1.0, which finished in
4,070 seconds. Seeds 1 and 3 fell fastest in their last 1,000 seconds, seed 1 from 13,643
to none.

### Grade 8, seed 1

| Clock | Target (MHz) | Routed (MHz) |
|---|---:|---:|
| `core_clk` | 75 | 86.81 |
| `rx_clk` | 125 | 146.09 |
| `tx_clk` | 125 | 150.06 |
| `osc_clk` | 25 | 106.25 |

The checks of `make pnr` were run on the result by hand, with the same
commands: the pin check passed, all 11 crossings are listed and within their
bounds (the largest held-word paths 6.60 ns from `rx_clk` into `core_clk` and
4.09 ns from `core_clk` into `tx_clk`, against 8 ns), and the timing check
found every clock met and no hold violation:

    check_timing: core_clk ($glbnet$core_clk) 86.81 MHz against 75.00 MHz met
    check_timing: hold: no violation after routing (nextpnr lists hold paths only when they fail, so no slack is given)

The worst `core_clk` path, 11.52 ns with 8.59 ns of routing, stays inside
engine 4, from its extend compare into its command queue count. The routed
figure is 19% above the placer's estimate of 73.12 MHz. The design packs
into 69,975 logic cells (83%), 47,433 flip-flops and 112 of 208 DP16KD.

The same netlist in the floorplan of commit c8760d6, without the output
buffer stretches, routed as slowly as commit c8760d6 and was stopped after
about 20 minutes:

| Seed | Placed wirelength | Placed `core_clk` (MHz) | Arcs left, 600 s | 1,200 s |
|---:|---:|---:|---:|---:|
| 1 | 568,091 | 75.61 | 148,904 | 114,929 |
| 3 | 574,333 | 74.18 | 163,819 | 133,569 after 1,123 s |

The hash changes alone therefore leave router1 where it was, and the block
RAM stretches of the output units make most of the gain, at a cost in the
placed `core_clk` estimate: 73.12 and 66.21 MHz on seeds 1 and 3 against
75.61 and 74.18 without the stretches. The worst placed path of seed 3 runs
from an output unit's literal read request to its engine's page buffers and
back in one cycle (runs/output-unit-wiring.md).

No bitstream or flash image was made.

![Placement of commit e1fa016, grade 8, seed 1](pictures/placement-grade8-e1fa016-seed1.png)

The picture is from `python3 flow/placement_png.py placed.svg
runs/pictures/placement-grade8-e1fa016-seed1.png 2` on the placement of
seed 1.

## Not run

Only seed 1 finished. The others, grade 7 included, have no routed figure,
and grade 7 seed 2 was not run. The routed seed was not repeated from a clean
checkout, the per-unit utilization after placement was not taken, and no
bitstream or flash image was made from it.
