# Where the revision-3 routes are congested

The netlist of commit c8760d6 and the netlist of release 1.0 (commit 921c21e,
synthesized from that commit's sources with its own flow) were placed on
grade 8, seed 3, each in its own floorplan, and routed with router2 on three
threads with `--router2-heatmap`. Both were stopped after a few iterations,
when their congestion maps had been written. The maps were summed with
`flow/congestion_map.py`, which `make congestion-map` now runs after
`flow/congestion_run.sh`. Both runs shared the machine with two other
place-and-route runs.

| Netlist | Placed wirelength | Placed `core_clk` (MHz) | Overuse, iteration 1 | 3 | 5 | 6 |
|---|---:|---:|---:|---:|---:|---:|
| release 1.0 | 531,542 | 46.01 | 121,596 | 43,506 | 25,140 | 21,805 |
| commit c8760d6 | 587,238 | 76.29 | 133,999 | 56,777 | 39,130 | 36,638 |

    Info:     iter=5 wires=1444497 overused=37837 overuse=39130 archfail=NA
    Info:     iter=5 wires=1342015 overused=24609 overuse=25140 archfail=NA

Release 1.0 falls by a seventh from the fifth iteration to the sixth, the
revision-3 netlist by a sixteenth. The difference of about 14,000 is all in
three units:

| Unit (driving the net) | Release 1.0 | Commit c8760d6 | Change |
|---|---:|---:|---:|
| hash banks | 15,249 | 27,624 | +12,375 |
| output units | 10,568 | 18,370 | +7,802 |
| lookup queues | 1,019 | 4,524 | +3,505 |
| engines | 9,898 | 9,524 | -374 |
| all nets | 51,386 | 80,932 | +29,546 |

Overuse here is the map's count of overused wires by the net that takes
them, summed over the nets of a unit, so it is larger than the router's own
total.

## Places

Release 1.0 spreads its overuse thinly, with the worst 8 by 8 tile block at
1,489, beside the transmitter. The revision-3 netlist has two dense spots.
One is the hash banks (x 16 to 31, y 48 to 71, 1,460 to 1,916 a block). The
other is the output units beside the transmitter (x 80 to 103, y 24 to 55,
1,299 to 1,975 a block).

## Net groups

| Group | Overuse | Logic |
|---|---:|---|
| `bank.port_hit` | 5,086 | the result gathering of all banks |
| `bank.write_position` | 3,693 | each port's booked insert position |
| `bank.ram_q` | 3,050 | the banks' read data on its way to the gathering |
| output unit `buffer_write_data` | 3,984 | the per-slot choice of raw copy or packer data into the block RAMs |
| output buffer `held_even`, `held_odd` | 3,054 | the block RAMs' output registers into the slot select and parity check |
| `bank.port_select` | 1,504 | the ports' requester selects |
| `banks.head_position` | 1,394 | the positions brought to all 16 banks |
| `bank.erase_phase` | 1,378 | the sweep's compare of its row against the request rows |

On the placement of commit 9729aa5, bank 5 holds 2,627 cells named after
`port_hit`, against about 20 in every other bank. Synthesis has merged each
bank's per-pair result selection with the 16-way OR of `hash_banks.sv` into
one block of about 2,600 LUTs, and the placer puts that block among the
banks, where the read data, hits and selects of all 16 banks meet it. In
release 1.0 the corresponding group (`stream_hit`) takes 1,934.

The output units' four block RAMs are spread over three block RAM rows
(y 22, 46 and 70), away from the unit's logic, for example engine 0's logic
at x 65, y 26 and its RAMs at (64, 22), (75, 46), (78, 22) and (80, 22).

## Outcome

The next changes aim at the result gathering of the hash banks, the insert
position select and the output units' block RAM wiring, and are judged by
this map before any full route.

## Not run

Other seeds, grade 7 and later iterations were not mapped. A map of commit 9a686ad at
iteration 4, made in an earlier run, also puts the hash banks first (30,807)
and the output units second (23,161), with `bank.port_hit` (5,820) and
`bank.write_position` (4,023) the largest groups.
