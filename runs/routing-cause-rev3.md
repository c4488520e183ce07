# Why the revision-3 netlist does not route

The revision-3 netlist of commit 9729aa5 packs into 68,910 logic cells (82%),
the density at which release 1.0 routed, and still leaves router1 with
five to seven times as many arcs after an hour (runs/full-size-runs-9a686ad.md).
These runs separate the floorplan, the placer and the netlist as causes. All
of them used the synthesized netlist of commit 9729aa5 (MD5
83b196b6b5023bdfcf0389be0a4f6785), grade 8, seed 3 and router1 unless a row
says otherwise, with `flow/pnr.sh` and a changed copy of `flow/floorplan.py`
passed as `FLOORPLAN`. Up to seven runs shared the machine, so the router
times below are wall-clock under the same load for every row.

## Release 1.0 beside it

The netlist of release 1.0 (commit 921c21e, synthesized again from that
commit's sources with its own flow and floorplan) was placed and routed in
the same session as a reference. It routed in 4,070 seconds with 46.01 MHz
placed and 55.09 MHz routed `core_clk`, as in its release record.

## Arcs left in router1's queue

| Run | Regions | Placer | Placed wirelength | Placed `core_clk` (MHz) | 600 s | 1,200 s | 1,800 s | 3,600 s |
|---|---|---|---:|---:|---:|---:|---:|---:|
| release 1.0 | its own | static | 531,542 | 46.01 | 92,259 | 54,942 | 35,885 | 11,669 |
| floorplan of doc/floorplan.rst | lookup, hash, links, page buffer rows | static | 589,918 | 81.54 | 159,694 | 120,689 | 104,414 | 86,806 |
| no lookup region | hash, links, page buffer rows | static | 594,253 | 58.54 | 154,866 | 115,209 | 95,214 | |
| no page buffer rows | lookup, hash, links | static | 613,560 | 53.48 | 153,755 | 113,278 | | |
| regions of release 1.0 | hash, links | static | 649,614 | 47.31 | 165,645 | 134,054 | | |
| no regions (`FLOORPLAN=none`) | none | static | 573,438 | 59.64 | 156,532 | 114,572 | 95,243 | |
| output buffers held with their engine's page buffers | as the first row, and the output buffers | static | 615,283 | 58.06 | 165,987 | | | |
| floorplan of doc/floorplan.rst | as the first row | HeAP | | | 255,291 | | | |

The run of the current floorplan was stopped after 7,042 seconds with 71,285
arcs left. The others were stopped once they were clearly behind release 1.0.
A run that also held the hash banks' block RAMs on the middle row was stopped
during placement, and HeAP's `--placer-heap-beta 0.7` placed exactly as its
default did.

No floorplan comes near release 1.0. Every region set leaves 113,000 to
134,000 arcs after 1,200 seconds, against 55,000, while the lookup region
alone is worth 23 MHz of placed `core_clk` (81.54 against 58.54 MHz). The floorplan is therefore kept, and
the cause lies in the netlist.

## What the netlist adds

Both netlists have almost the same number of sinks (310,276 pins on
117,280 nets against 294,636 on 110,688, 5% more), but the revision-3
netlist's wires are longer. `flow/wire_by_unit.py` sums each net's
half-perimeter box on the placed netlists of both, by the unit that drives
the net (tiles):

| Unit | Release 1.0 | Commit 9729aa5 | Change |
|---|---:|---:|---:|
| engines | 186,959 | 171,221 | -15,738 |
| hash banks | 100,590 | 127,827 | +27,237 |
| output units | 106,042 | 127,532 | +21,490 |
| hash unit top (positions, results) | 8 | 11,051 | +11,043 |
| completion queue | 4,563 | 10,286 | +5,723 |
| resync identifiers beside the engines | 9,041 | 13,307 | +4,266 |
| whole design | 530,440 | 587,452 | +57,012 |

    wire_by_unit: 587452 tiles of half-perimeter wire in placed_r3/placed.json
       171221  engines[i].engine
       127827  table_unit.banks
       127532  engines[i].packer

The engines lost wire with their size work, and the hash unit and the output
units gained about 60,000 tiles between them. In the hash banks the longest
groups are the RAM pins, the registered request rows loaded into every bank
(11,688 tiles on 896 nets), the result gathering (`port_hit`, 10,038) and the
booking pipeline. In the output units they are the buffer write data (15,259
tiles on 1,536 nets against 10,005 on 1,024), the slot page identifiers sent
to the resync snapshot (11,226 tiles against 5,902 on the same 512 nets) and
the buffer blocks' pins. The same places carried most of the overuse in
router2's heat map of commit 9a686ad.

Both placements put the hash unit left of the middle and the output units
near the transmitter on the right, so the placement shape is not new:

![Units of commit 9729aa5 placed on grade 8, seed 3](pictures/units-grade8-9729aa5-seed3.png)

The picture is from `python3 flow/unit_picture.py placed_r3/placed.json
runs/pictures/units-grade8-9729aa5-seed3.png 3`.

## Outcome

The routing problem follows the revision-3 wiring of the hash banks and the
output units, not the density, the regions or the placer. The next attempt
must take wire out of those two units at unchanged behaviour, for example a
request row register shared by a group of banks instead of one in every
bank, a per-port result bus gathered at the queues instead of a per-pair one
gathered at the banks, and output buffer write data that leaves the packer
once. The 32-bit page identifiers and CRCs that travel from the receiver
through the slot logic, engine, output unit and resync identifiers are
another candidate: the net groups named after them take 73,510 tiles on the
placement of commit c8760d6 against 55,537 at release 1.0, and a slot
number could travel in their place. `flow/wire_by_unit.py` can check each
change on a placed netlist in about 15 minutes, before a route is tried. It refuses a netlist without
placement:

    wire_by_unit: FAIL: 0 of 108822 cells are placed in build/synth/reach_lzo.json

## Commit c8760d6

The netlist of commit c8760d6, whose lookup region also takes the queues'
carry chains (9,117 cells), was placed and routed in the same way, once in
the floorplan of doc/floorplan.rst and once with the lookup region widened
by four columns and two rows on each side (x 40 to 91, y 31 to 61). Both
were stopped after about 30 minutes.

| Run | Placed wirelength | Placed `core_clk` (MHz) | 600 s | 1,200 s | 1,500 s |
|---|---:|---:|---:|---:|---:|
| lookup region x 44 to 87, y 33 to 59 | 587,238 | 76.29 | 173,281 | 127,596 | 115,933 |
| lookup region x 40 to 91, y 31 to 61 | 576,686 | 72.20 | 165,396 | 116,427 | 106,978 |

The wider region routes a little faster and costs 4 MHz of placed
`core_clk`, and neither comes near release 1.0, so the region stays as it is.

## router2

The same netlist, regions and seed were placed again (the same placement,
81.54 MHz estimated) and routed with router2 on three threads, once with its
default weights and once with `--router2-alt-weights`. The default weights
stopped falling at an overuse of about 35,000 from the sixth iteration, and
the alternate weights fell by less than 1,000 an iteration from the tenth,
as on the 90% netlist of commit f558445. Both were stopped, after 8 and 12
iterations:

| Iteration | 1 | 2 | 4 | 6 | 8 | 12 |
|---|---:|---:|---:|---:|---:|---:|
| default weights | 134,286 | 81,672 | 44,933 | 36,037 | 35,370 | |
| alternate weights | 80,923 | 64,719 | 49,796 | 43,061 | 38,642 | 34,462 |

    Info:     iter=8 wires=1476370 overused=34403 overuse=35370 archfail=NA

## Not run

Seeds other than 3 and grade 7 were not tried for the floorplan variants,
and no variant was routed to the end.
